#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chain_order.py   Scan chain order of an ECO against its start
# ------------------------------------------------------------------------------
"""usage: scan_chain_order.py trace NETLIST CHAINS_OUT
       scan_chain_order.py compare START_CHAINS FINAL_CHAINS --grown N --new NAME ...

trace writes each chain's flops, from scan_in to scan_out, one chain a line.
compare passes when every chain keeps its start order and length, except one
that holds the start's flops in their order with the N new flops inserted
next to each other.
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

def trace(netlist, output):
    text = open(netlist).read()
    loads = defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        pins = dict(CONNECTION.findall(body))
        if master.startswith("SDF") and "SI" in pins:
            loads[pins["SI"]].append(("flop", plain(name), pins.get("QN")))
        elif REPEATER.match(master) and "A" in pins and "Y" in pins:
            loads[pins["A"]].append(("repeater", plain(name), pins["Y"]))

    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not width:
        sys.exit("scan_chain_order: FAIL no scan_in port in the netlist")
    chains = range(int(width.group(1)) + 1)
    # Repeaters on a link can also feed logic, so the next scan input is
    # searched breadth first through them.
    def successor(net, end):
        queue, seen = [net], set()
        while queue:
            net = queue.pop(0)
            if net == end:
                return None, None
            if net in seen:
                continue
            seen.add(net)
            flops = [(name, output) for kind, name, output in loads.get(net, []) if kind == "flop"]
            if len(flops) > 1:
                sys.exit(f"scan_chain_order: FAIL net {net} reaches {len(flops)} scan inputs")
            if flops:
                return flops[0]
            queue += [output for kind, name, output in loads.get(net, []) if kind == "repeater"]
        return "", None

    lines = []
    for chain in chains:
        net = f"scan_in[{chain}]"
        flops = []
        while True:
            name, net = successor(net, f"scan_out[{chain}]")
            if name is None:
                break
            if not name or net is None or len(flops) > 100000:
                sys.exit(f"scan_chain_order: FAIL chain {chain} breaks after {len(flops)} flops")
            flops.append(name)
        lines.append(f"{chain} " + " ".join(flops))
        print(f"scan_chain_order: chain {chain}: {len(flops)} flops")
    open(output, "w").write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if words:
            chains[int(words[0])] = words[1:]
    return chains


def compare(start_path, final_path, grown, new):
    start, final = read_chains(start_path), read_chains(final_path)
    failures = []
    if sorted(start) != sorted(final):
        failures.append(f"chains {sorted(start)} at the start, {sorted(final)} at the end")
    changed = []
    for chain in sorted(set(start) & set(final)):
        if start[chain] == final[chain]:
            continue
        changed.append(chain)
        kept = [name for name in final[chain] if name not in new]
        inserted = [index for index, name in enumerate(final[chain]) if name in new]
        if kept != start[chain]:
            failures.append(f"chain {chain} changes its start order or length "
                            f"({len(start[chain])} flops, {len(kept)} kept)")
        elif len(inserted) != grown or inserted != list(range(inserted[0], inserted[0] + grown)) \
                or sorted(final[chain][inserted[0]:inserted[0] + grown]) != sorted(new):
            failures.append(f"chain {chain} takes {len(inserted)} new flops at {inserted}, "
                            f"not the {grown} new flops together")
        else:
            before = final[chain][inserted[0] - 1] if inserted[0] else f"scan_in[{chain}]"
            after = final[chain][inserted[-1] + 1] if inserted[-1] + 1 < len(final[chain]) else f"scan_out[{chain}]"
            print(f"scan_chain_order: chain {chain} grows from {len(start[chain])} to {len(final[chain])} flops, "
                  f"new flops between {before} and {after}")
    if len(changed) != 1:
        failures.append(f"{len(changed)} chains changed, not one: {changed}")
    for failure in failures:
        print(f"scan_chain_order: FAIL {failure}")
    unchanged = len(set(start) & set(final)) - len(changed)
    print(f"scan_chain_order: {'FAIL' if failures else 'PASS'}, {unchanged} chains unchanged")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("mode", choices=["trace", "compare"])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--grown", type=int, default=0)
    parser.add_argument("--new", nargs="*", default=[])
    arguments = parser.parse_args()
    if arguments.mode == "trace":
        trace(arguments.first, arguments.second)
        return 0
    if not arguments.grown or len(arguments.new) != arguments.grown:
        sys.exit("scan_chain_order: compare needs --grown N and N names after --new")
    return compare(arguments.first, arguments.second, arguments.grown, set(arguments.new))


if __name__ == "__main__":
    sys.exit(main())
