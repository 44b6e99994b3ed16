#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# route_result.py   Router markers and routed slack against the open items
# ------------------------------------------------------------------------------
# Usage: route_result.py ECO_LOG PENDING

import re
import sys

# Figure, pattern in the ECO stage's log, open-item key that may excuse a miss
FIGURES = (
    ("router markers", r"^eco: (\d+) router markers left$", "router_markers"),
    ("wiring faults", r"^eco: (\d+) wiring faults$", "wiring_faults"),
    ("setup slack (ps)", r"^worst slack max (-?[\d.]+)$", "routed_setup"),
    ("hold slack (ps)", r"^worst slack min (-?[\d.]+)$", "routed_hold"),
)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: route_result.py ECO_LOG PENDING")
    log_lines = open(sys.argv[1]).read().splitlines()
    open_items = set()
    for line in open(sys.argv[2]):
        fields = line.split()
        if fields and not line.startswith("#"):
            open_items.add(fields[0])

    failures = 0
    for name, pattern, key in FIGURES:
        values = [m.group(1) for m in (re.match(pattern, line) for line in log_lines) if m]
        if not values:
            print("route_result: FAIL %s not found in the log" % name)
            failures += 1
            continue
        value = float(values[-1])
        missed = value < 0 if "slack" in name else value > 0
        if not missed:
            print("route_result: %-18s %10g" % (name, value))
        elif key in open_items:
            print("route_result: %-18s %10g  open item %s" % (name, value, key))
        else:
            print("route_result: FAIL %-13s %10g  and no open item %s" % (name, value, key))
            failures += 1
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
