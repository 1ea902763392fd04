#!/usr/bin/env python3
# ============================================================================
# critical_paths.py  Summary of each clock's critical path
# ============================================================================
"""Summarise the critical paths of a nextpnr report.

One row a clock pair: the path delay, its logic levels, the split between
cell and routing delay, the longest routing hop with its length in tiles, and
the top-level instances that the path leaves and reaches. The script fails
when the report has no critical path section or a path it cannot read.
"""

import argparse
import json
import re
import sys


def instance(cell):
    name = cell.lstrip("\\")
    parts = re.split(r"\.(?![^\[]*\])", name)
    return parts[0] if len(parts) > 1 else "(top)"


def summarise(entry):
    steps = entry["path"]
    if not steps:
        raise ValueError("empty path")
    logic = sum(step["delay"] for step in steps if step["type"] == "logic")
    levels = sum(1 for step in steps if step["type"] == "logic")
    routing = [step for step in steps if step["type"] == "routing"]
    route_total = sum(step["delay"] for step in routing)
    total = sum(step["delay"] for step in steps)
    other = total - logic - route_total
    longest = max(routing, key=lambda step: step["delay"]) if routing else None
    hop = ""
    if longest is not None:
        (x0, y0), (x1, y1) = longest["from"]["loc"], longest["to"]["loc"]
        hop = f"{longest['delay']:.2f} ns over {abs(x1 - x0) + abs(y1 - y0)} tiles"
    start = steps[0]["from"]["cell"]
    end = steps[-1]["to"]["cell"]
    return {
        "clocks": f"{entry['from']} -> {entry['to']}",
        "total": total,
        "levels": levels,
        "logic": logic,
        "routing": route_total,
        "other": other,
        "hop": hop,
        "hop_net": longest.get("net", "") if longest else "",
        "start": start,
        "end": end,
        "path": f"{instance(start)} -> {instance(end)}",
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--cells", action="store_true", help="print start and end cells")
    arguments = parser.parse_args()

    try:
        report = json.load(open(arguments.report))
        paths = report["critical_paths"]
        if not paths:
            raise KeyError("critical_paths is empty")
        rows = [summarise(entry) for entry in paths]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"critical_paths: cannot read {arguments.report}: {error}", file=sys.stderr)
        return 1

    print("| Clocks | Delay (ns) | Levels | Cells (ns) | Routing (ns) | Clock and setup (ns) "
          "| Longest hop | Path |")
    print("|---|---|---|---|---|---|---|---|")
    for row in rows:
        print(f"| {row['clocks']} | {row['total']:.2f} | {row['levels']} | {row['logic']:.2f} "
              f"| {row['routing']:.2f} | {row['other']:.2f} | {row['hop']} | {row['path']} |")
    if arguments.cells:
        print()
        for row in rows:
            print(f"{row['clocks']}\n  from {row['start']}\n  to   {row['end']}\n"
                  f"  hop  {row['hop_net']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
