#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# liberty_arcs_bad.py   Liberty view copy with one setup arc moved
# ------------------------------------------------------------------------------
# Usage: liberty_arcs_bad.py VIEW.lib OUT.lib

import re
import sys

PORT = "in_data[5]"
SHIFT_PS = 10.0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_arcs_bad.py VIEW.lib OUT.lib")
    text = open(sys.argv[1]).read()

    # The rising setup table of the port's setup_rising group, every entry
    # later by the shift
    start = text.find('pin("%s")' % PORT)
    if start < 0:
        sys.exit("liberty_arcs_bad: no pin %s" % PORT)
    setup = text.find("timing_type : setup_rising;", start)
    table = text.find("rise_constraint(", setup)
    begin = text.find("values(", table)
    end = text.find(");", begin)
    following = text.find('pin("', start + 1)
    if min(setup, table, begin, end) < 0 or (following >= 0 and end > following):
        sys.exit("liberty_arcs_bad: %s has no rising setup table" % PORT)

    def later(match):
        return "%.2f" % (float(match.group(0)) + SHIFT_PS)

    values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", later, text[begin + len("values("):end])
    out = text[:begin + len("values(")] + values + text[end:]
    open(sys.argv[2], "w").write(out)


if __name__ == "__main__":
    main()
