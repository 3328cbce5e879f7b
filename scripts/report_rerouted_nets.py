#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# report_rerouted_nets.py    Routed nets of two DEFs compared
# ------------------------------------------------------------------------------
# report_rerouted_nets.py START_DEF FINAL_DEF [--edited CHANGES_TSV]

import argparse
import sys


def read_nets(path):
    nets = {}
    name = None
    inside = False
    parts = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                return nets
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                parts = []
            if name is None:
                continue
            parts.append(text)
            if text.endswith(";"):
                joined = " ".join(parts)
                split = joined.find("+ ROUTED")
                if split < 0:
                    nets[name] = (joined, "")
                else:
                    nets[name] = (joined[:split], joined[split:])
                name = None
    sys.exit(f"{path}: no END NETS")


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--edited", help="the ECO's change table, rows 'rerouted NET'")
args = parser.parse_args()

start = read_nets(args.start)
final = read_nets(args.final)
if not start or not final:
    sys.exit("a DEF holds no nets")

added = set(final) - set(start)
removed = set(start) - set(final)
changed = {net for net in final if net in start and start[net][1] != final[net][1]}
same_pins = {net for net in changed if start[net][0] == final[net][0]}

print(f"nets added           {len(added):6d}")
print(f"nets removed         {len(removed):6d}")
print(f"nets rerouted        {len(changed):6d}")
print(f"  pins unchanged     {len(same_pins):6d}")
print(f"all three            {len(added) + len(removed) + len(changed):6d}")

if args.edited:
    edited = set()
    with open(args.edited) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "rerouted":
                edited.add(fields[1].replace("\\", ""))
    if not edited:
        sys.exit(f"{args.edited}: no rerouted rows")
    print(f"edited               {len(edited):6d}")
    print(f"  added              {len(edited & added):6d}")
    print(f"  rerouted           {len(edited & changed):6d}")
    print(f"  unchanged          {len(edited - added - changed):6d}")
    print(f"added, not edited    {len(added - edited):6d}")
    for net in sorted(added - edited):
        print(f"  {net}")
    print(f"rerouted, not edited {len(changed - edited):6d}")
    for net in sorted(changed - edited):
        pins = "pins unchanged" if net in same_pins else "pins changed"
        print(f"  {net}  {pins}")
