#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco1_report.py   Cells and nets that an ECO changed
# ------------------------------------------------------------------------------
"""usage: eco1_report.py START_DEF FINAL_DEF

Compares the components and the routed nets of two DEF files. Filler and
decap cells are counted apart, since the ECO refills the rows it opened.
"""

import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def sections(path):
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            fields = body.split()
            if fields[0] != "-":
                continue
            if section == "components":
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", body)
                components[fields[1]] = (fields[2], placed.groups() if placed else None)
            else:
                routing = body.split("+ ROUTED", 1)
                connections = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", routing[0])))
                nets[fields[1]] = (connections, routing[1] if len(routing) > 1 else "")
    return components, nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start_cells, start_nets = sections(sys.argv[1])
    final_cells, final_nets = sections(sys.argv[2])

    def logic(cells):
        return {name for name, (master, _) in cells.items() if not PHYSICAL.match(master)}

    added = sorted(logic(final_cells) - logic(start_cells))
    removed = sorted(logic(start_cells) - logic(final_cells))
    kept = logic(start_cells) & logic(final_cells)
    resized = sorted(n for n in kept if start_cells[n][0] != final_cells[n][0])
    moved = sorted(n for n in kept if start_cells[n][1] != final_cells[n][1])
    fill_added = len(set(final_cells) - set(start_cells)) - len(added)
    fill_removed = len(set(start_cells) - set(final_cells)) - len(removed)
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    rerouted = sorted(n for n in set(start_nets) & set(final_nets) if start_nets[n][1] != final_nets[n][1])
    rewired = sorted(n for n in set(start_nets) & set(final_nets) if start_nets[n][0] != final_nets[n][0])

    rows = (
        ("cells added", added),
        ("cells removed", removed),
        ("cells resized", resized),
        ("cells moved", moved),
        ("nets added", new_nets),
        ("nets removed", gone_nets),
        ("nets with changed pins", rewired),
        ("nets rerouted", rerouted),
    )
    for label, names in rows:
        print(f"eco_report: {label:24s} {len(names):6d}")
    print(f"eco_report: {'filler cells added':24s} {fill_added:6d}")
    print(f"eco_report: {'filler cells removed':24s} {fill_removed:6d}")
    for label, names in rows:
        if names:
            print(f"eco_report: {label}: {' '.join(names)}")
    untouched = sorted(set(rerouted) - set(rewired))
    print(f"eco_report: {len(untouched)} rerouted nets kept their pins: {' '.join(untouched[:40])}"
          f"{' ...' if len(untouched) > 40 else ''}")


if __name__ == "__main__":
    main()
