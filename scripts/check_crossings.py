#!/usr/bin/env python3
# ============================================================================
# check_crossings.py  Routed delay check of clock-domain crossings
# ============================================================================

import argparse
import csv
import json
import re
import sys

from clock_table import read_clocks

CLOCK_TO_OUTPUT_NS = 0.395
UNCLOCKED          = "<async>"

# Bounds in terms of the source period Ts and destination period Td
FORMULAS = {
    "min(Ts,Td)": lambda source, destination: min(source, destination),
    "Td":         lambda source, destination: destination,
    "2Td":        lambda source, destination: 2 * destination,
}


# ---- Rules ------------------------------------------------------------------
def read_rules(path):
    rules = []
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.reader(handle, delimiter="\t"), 1):
            if not row or row[0].startswith("#"):
                continue
            if len(row) != 8:
                raise SystemExit(f"{path}:{number}: expected 8 columns, got {len(row)}")
            source, destination, driver_cell, endpoint_cell, endpoint_port, driver, bound, name = row
            if bound not in FORMULAS and bound not in ("none", "pin"):
                try:
                    bound = float(bound)
                except ValueError:
                    raise SystemExit(f"{path}:{number}: bound {bound!r} is neither a number, "
                                     f"none, pin nor one of {', '.join(FORMULAS)}")
            rules.append({
                "source": re.compile(source),
                "destination": re.compile(destination),
                "driver_cell": re.compile(driver_cell),
                "endpoint_cell": re.compile(endpoint_cell),
                "endpoint_port": re.compile(endpoint_port),
                "driver": driver,
                "bound": bound,
                "name": name,
                "hits": 0,
            })
    if not rules:
        raise SystemExit(f"{path}: no rules")
    return rules


def clock_of(event):
    if event == UNCLOCKED:
        return UNCLOCKED
    match = re.fullmatch(r"(posedge|negedge) (.+)", event or "")
    return match.group(2) if match else None


def matches(rule, source, destination, net, endpoint):
    return (rule["source"].search(source) and rule["destination"].search(destination)
            and rule["driver_cell"].search(net["driver"])
            and rule["endpoint_cell"].search(endpoint["cell"])
            and rule["endpoint_port"].search(endpoint.get("port", "")))


# ---- Check ------------------------------------------------------------------
def check(report, rules, periods):
    if "detailed_net_timings" not in report:
        return ["report has no detailed_net_timings section (run nextpnr with --detailed-timing-report)"], [], []
    errors, rows, pins = [], [], []
    for net in report["detailed_net_timings"]:
        source = clock_of(net.get("event"))
        for endpoint in net.get("endpoints", []):
            destination = clock_of(endpoint.get("event"))
            if source is None or destination is None:
                errors.append(f"net {net['net']}: event not understood "
                              f"({net.get('event')} -> {endpoint.get('event')})")
                continue

            # An unclocked end is taken only at a pin or clock cell port of a pin rule
            if UNCLOCKED in (source, destination):
                rule = next((r for r in rules if r["bound"] == "pin"
                             and matches(r, source, destination, net, endpoint)), None)
                if rule is None:
                    errors.append(f"net {net['net']}: unclocked end not at a listed pin "
                                  f"({net.get('event')} -> {endpoint.get('event')}) from "
                                  f"{net['driver']} into {endpoint['cell']}.{endpoint.get('port')}")
                    continue
                rule["hits"] += 1
                pins.append((rule["name"], net["net"], net["driver"],
                             f"{endpoint['cell']}.{endpoint.get('port')}"))
                continue

            if source == destination:
                continue
            rule = next((r for r in rules if r["bound"] != "pin"
                         and matches(r, source, destination, net, endpoint)), None)
            if rule is None:
                errors.append(f"net {net['net']}: unlisted crossing {source} -> {destination} "
                              f"from {net['driver']} into {endpoint['cell']}")
                continue
            rule["hits"] += 1
            if rule["driver"] == "flop" and net.get("port") != "Q":
                errors.append(f"net {net['net']}: {rule['name']} driven from port "
                              f"{net.get('port')} of {net['driver']}, not from a flop")

            bound = rule["bound"]
            if bound in FORMULAS:
                missing = [clock for clock in (source, destination) if clock not in periods]
                if missing:
                    errors.append(f"net {net['net']}: {rule['name']} needs the period of "
                                  f"{' and '.join(missing)}, which the clock table does not list")
                    continue
                bound = FORMULAS[bound](periods[source], periods[destination])
            delay = max(endpoint["delay"]) + CLOCK_TO_OUTPUT_NS
            if bound != "none" and delay > bound:
                errors.append(f"net {net['net']}: {rule['name']} {source} -> {destination} "
                              f"into {endpoint['cell']} delay {delay:.3f} ns exceeds {bound:.3f} ns")
            rows.append((rule["name"], net["net"], endpoint["cell"], delay,
                         None if bound == "none" else bound))
    return errors, rows, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--rules", default="flow/crossings.tsv")
    parser.add_argument("--table", help="write the per-rule summary here")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"check_crossings: cannot read report: {error}")
        return 1
    rules = read_rules(arguments.rules)
    periods = {clock["name"]: 1000.0 / clock["mhz"] for clock in read_clocks()}
    errors, rows, pins = check(report, rules, periods)

    # Each rule is summarized by its endpoint with the least margin
    summary = ["rule                              ends  delay ns  bound ns"]
    for rule in rules:
        bounded = [row for row in rows if row[0] == rule["name"] and row[4] is not None]
        if bounded:
            closest = min(bounded, key=lambda row: row[4] - row[3])
            figures = f"{closest[3]:8.3f}  {closest[4]:8.3f}"
        elif isinstance(rule["bound"], float):
            figures = f"       -  {rule['bound']:8.3f}"
        else:
            figures = f"       -  {rule['bound']:>8s}"
        summary.append(f"{rule['name']:32s} {rule['hits']:5d}  {figures}")

    # Every unclocked net is listed with the rule that took it
    for name, net, driver, endpoint in pins:
        summary.append(f"unclocked  {name}: {net} ({driver} -> {endpoint})")
    print("\n".join(summary))
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(summary) + "\n")

    if not rows and not errors:
        errors.append("no crossing nets found, so the report cannot be the full design")
    for error in errors:
        print(f"FAIL {error}")
    print(f"check_crossings: {len(rows)} crossing endpoints, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
