#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_order_swap.py   Chain list with two neighbouring flops swapped
# ------------------------------------------------------------------------------
# Usage: scan_order_swap.py CHAINS_IN CHAINS_OUT CHAIN

import sys

source, target, chain = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().splitlines()
for index, line in enumerate(lines):
    words = line.split()
    if words and words[0] == chain:
        words[1], words[2] = words[2], words[1]
        lines[index] = " ".join(words)
        break
else:
    sys.exit(f"scan_order_swap: no chain {chain} in {source}")
open(target, "w").write("\n".join(lines) + "\n")
