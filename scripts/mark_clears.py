#!/usr/bin/env python3
# ============================================================================
# mark_clears.py  Picks large synchronous-clear groups for the LSR
# ============================================================================
"""List the flip-flops of large synchronous-clear groups for yosys.

The input is an RTLIL dump of the synchronous-reset flip-flops alone. Every
flip-flop whose reset net drives at least --min-group of them is written to a
selection file that `select -read` takes. The script fails when it finds no
such flip-flop, no group large enough, or a cell it cannot parse.
"""

import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="RTLIL of the synchronous-reset flip-flops")
    parser.add_argument("selection", help="selection file to write")
    parser.add_argument("--min-group", type=int, default=8)
    arguments = parser.parse_args()

    # ---- Clear net of each flip-flop ---------------------------------------------
    cells = {}
    module = None
    current = None
    for number, line in enumerate(open(arguments.dump), start=1):
        words = line.split()
        if len(words) == 2 and words[0] == "module":
            module = words[1].lstrip("\\")
        elif len(words) == 3 and words[0] == "cell" and words[1].startswith("$_SDFF"):
            if module is None:
                print(f"mark_clears: cell outside a module at line {number}", file=sys.stderr)
                return 1
            current = f"{module}/{words[2][1:] if words[2].startswith(chr(92)) else words[2]}"
            cells[current] = None
        elif current is not None and len(words) >= 3 and words[:2] == ["connect", "\\R"]:
            cells[current] = " ".join(words[2:])
        elif words == ["end"]:
            current = None

    if not cells:
        print("mark_clears: no synchronous-reset flip-flop in the dump", file=sys.stderr)
        return 1
    unparsed = [name for name, net in cells.items() if net is None]
    if unparsed:
        print(f"mark_clears: no reset connection found for {unparsed[0]}", file=sys.stderr)
        return 1

    groups = collections.Counter(cells.values())
    large = {net for net, size in groups.items() if size >= arguments.min_group}
    marked = sorted(name for name, net in cells.items() if net in large)
    if not marked:
        print(f"mark_clears: no clear net drives {arguments.min_group} or more flip-flops",
              file=sys.stderr)
        return 1

    with open(arguments.selection, "w") as selection:
        for name in marked:
            selection.write(name + "\n")

    # ---- Summary ------------------------------------------------------------------
    buckets = collections.Counter()
    for size in groups.values():
        bound = 1
        while bound < size:
            bound *= 2
        buckets[bound] += size
    spread = ", ".join(f"{count} in groups up to {bound}" for bound, count in sorted(buckets.items()))
    print(f"mark_clears: {len(cells)} synchronous-reset flip-flops on {len(groups)} clear nets "
          f"({spread}); {len(marked)} on {len(large)} nets of {arguments.min_group} or more "
          f"go to the LSR, {len(cells) - len(marked)} stay in the LUTs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
