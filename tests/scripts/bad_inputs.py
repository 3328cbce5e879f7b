#!/usr/bin/env python3
# =============================================================================
# bad_inputs.py  Faulty netlists for the project's own checks
# =============================================================================

import argparse
import pathlib
import re
import sys

# One instance statement of a netlist that OpenROAD wrote
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) +\((.*?)\);", re.S | re.M)


def escaped(name):
    return name if re.fullmatch(r"\w+", name) else "\\" + name + " "


def find_instance(text, name):
    for match in INSTANCE.finditer(text):
        if match.group(2).strip() == escaped(name).strip():
            return match
    sys.exit(f"bad_inputs: no instance {name}")


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not match:
        sys.exit(f"bad_inputs: no pin {pin} in {statement[:80]}")
    return match.group(1)


def set_pin(text, name, pin, net):
    match = find_instance(text, name)
    statement = match.group(0)
    changed = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: "." + pin + "(" + net + ")", statement, count=1)
    return text[:match.start()] + changed + text[match.end():]


def declare(text, nets):
    first = text.index("\n wire ")
    lines = "".join(f"\n wire {net};" for net in nets)
    return text[:first] + lines + text[first:]


def chain_member(members, chain, position):
    for line in members:
        fields = line.split()
        if int(fields[0]) == chain and int(fields[1]) == position:
            return fields[2]
    sys.exit(f"bad_inputs: chain {chain} has no flop {position}")


# =============================================================================
# Cases
# =============================================================================

def scan_broken(text, members):
    """Chain 5 cut after its 100th flop."""
    flop = chain_member(members, 5, 100)
    return declare(set_pin(text, flop, "SI", "scan_break"), ["scan_break"])


def scan_swapped(text, members):
    """Flop 10 of chain 3 and flop 10 of chain 15 trade places."""
    core = chain_member(members, 3, 10)
    apb = chain_member(members, 15, 10)
    core_in = pin_net(find_instance(text, core).group(0), "SI")
    apb_in = pin_net(find_instance(text, apb).group(0), "SI")
    text = set_pin(text, core, "SI", apb_in)
    return set_pin(text, apb, "SI", core_in)


def scan_enable_low(text, members):
    """Flop 200 of chain 7 has its scan enable tied low."""
    tie = re.search(r"^ TIELOx1_ASAP7_75t_\w+ \S+ +\(\.L\(([^()]*)\)\);", text, re.M)
    if not tie:
        sys.exit("bad_inputs: no TIELO cell")
    return set_pin(text, chain_member(members, 7, 200), "SE", tie.group(1))


def strip_deep(text, members):
    """Five more AND2 gates between strip buffer 0's rd_out[0] and one load."""
    macro = find_instance(text, "u_tile_former.u_strip_ram0.u_macro").group(0)
    bus = re.search(r"\.rd_out\(\{(.*?)\}\)", macro, re.S)
    if not bus:
        sys.exit("bad_inputs: strip buffer 0 has no rd_out bus")
    read_net = bus.group(1).split(",")[-1].strip()
    load = None
    for match in INSTANCE.finditer(text):
        if match.group(1).startswith(("fakeram", "SDF", "DFF")):
            continue
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)):
            if net.strip() == read_net and pin not in ("Y", "QN"):
                load = (match.group(2).strip().lstrip("\\"), pin)
                break
        if load:
            break
    if not load:
        sys.exit("bad_inputs: rd_out[0] of strip buffer 0 has no gate load")
    nets = [f"strip_deep_{i}" for i in range(5)]
    gates = []
    source = read_net + " " if read_net.startswith("\\") else read_net
    for i, net in enumerate(nets):
        gates.append(f" AND2x2_ASAP7_75t_R strip_deep_gate_{i} (.A({source}), .B({source}), .Y({net}));\n")
        source = net
    text = set_pin(text, load[0], load[1], nets[-1])
    text = declare(text, nets)
    end = text.rindex("endmodule")
    return text[:end] + "".join(gates) + text[end:]


def vt_slvt(text, members):
    """Every RVT cell swapped to its SLVT twin."""
    return re.sub(r"^( \w+_ASAP7_75t_)R ", r"\1SL ", text, flags=re.M)


CASES = {
    "scan_broken": scan_broken,
    "scan_swapped": scan_swapped,
    "scan_enable_low": scan_enable_low,
    "strip_deep": strip_deep,
    "vt_slvt": vt_slvt,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path, help="netlist written by OpenROAD")
    parser.add_argument("members", type=pathlib.Path, help="chain members from check_scan_shift.tcl")
    parser.add_argument("out", type=pathlib.Path)
    options = parser.parse_args()
    text = options.netlist.read_text()
    members = options.members.read_text().splitlines()
    options.out.mkdir(parents=True, exist_ok=True)
    for name, make in CASES.items():
        (options.out / f"{name}.v").write_text(make(text, members))
        print(f"{name}: {make.__doc__}")


if __name__ == "__main__":
    main()
