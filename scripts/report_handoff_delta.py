#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# report_handoff_delta.py    Hand-off views of two releases compared
# ------------------------------------------------------------------------------
# report_handoff_delta.py OLD_VIEWS NEW_VIEWS [--rules FILE] [--out FILE]

import argparse
import os
import re
import subprocess
import sys
import textwrap

CORNERS = ("ss", "tt", "ff")
CLOCKS = ("core_clk", "pclk")
CHAINS = 16

# Port groups by prefix, in the order of the tables
GROUPS = (
    ("``s_axis_*``", ("s_axis_",)),
    ("``m_ref_*``", ("m_ref_",)),
    ("``m_out_*``", ("m_out_",)),
    ("``apb_*``", ("apb_",)),
    ("``scan_*``, ``test_mode``", ("scan_", "test_mode")),
    ("clocks, resets, ``irq``", ("core_clk", "pclk", "core_rst_n", "presetn", "irq")),
)

RULE_SECTIONS = ("APB", "Resets", "Clocks")
RULE_KEYS = ("rule", "before", "after", "source")


class Unparsed(Exception):
    pass


def bits(ports):
    total = 0
    for port in ports:
        match = re.search(r"\[(\d+):(\d+)\]", port)
        total += abs(int(match.group(1)) - int(match.group(2))) + 1 if match else 1
    return total


def group_of(port):
    base = port.split("[")[0]
    for name, prefixes in GROUPS:
        for prefix in prefixes:
            if base.startswith(prefix):
                return name
    raise Unparsed(f"port {port} belongs to no port group")


# ------------------------------------------------------------------------------
# Netlist: ports and scan chains
# ------------------------------------------------------------------------------

DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(.+)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s?|[^()\s]+)?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", re.S)


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = []
    cells = {}
    aliases = {}
    statements = text.split(";")
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("module ") or statement.startswith("endmodule"):
            continue
        match = DECLARATION.match(statement)
        if match:
            kind, width, names = match.groups()
            if kind != "wire":
                for name in names.split(","):
                    ports.append(f"{kind} {(width or '').strip()} {net_name(name)}".replace("  ", " "))
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases.setdefault(net_name(match.group(2)), []).append(net_name(match.group(1)))
            continue
        match = INSTANCE.match(statement)
        if match:
            master, instance, body = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(body):
                pins[pin] = net_name(net) if net else None
            if body.strip() and not pins:
                raise Unparsed(f"{path}: instance {instance} has no readable pins")
            cells[net_name(instance)] = (master, pins)
            continue
        raise Unparsed(f"{path}: cannot read the statement '{statement[:60]}'")
    return ports, cells, aliases


def scan_chains(path, cells, aliases):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if (master.startswith("SDF") and pin == "SI") or \
               (re.match(r"^(BUF|HB|INV)", master) and pin == "A"):
                loads.setdefault(net, []).append((name, master))

    # SI pins and scan_out ports behind a net, through buffers and inverters
    def successors(net, depth=0):
        found = []
        if depth > 64:
            return found
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net))
        for alias in aliases.get(net, []):
            found.extend(successors(alias, depth + 1))
        for name, master in loads.get(net, []):
            if master.startswith("SDF"):
                found.append(("flop", name))
            else:
                output = cells[name][1].get("Y")
                if output:
                    found.extend(successors(output, depth + 1))
        return found

    lengths = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        seen = set()
        while True:
            following = successors(net)
            if len(following) != 1:
                raise Unparsed(f"{path}: chain {chain} has {len(following)} next stages after {length} flops")
            kind, name = following[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise Unparsed(f"{path}: chain {chain} ends at {name}")
                break
            if name in seen:
                raise Unparsed(f"{path}: chain {chain} loops at {name}")
            seen.add(name)
            length += 1
            net = cells[name][1].get("QN")
            if net is None:
                raise Unparsed(f"{path}: scan flop {name} drives no QN net")
        lengths[chain] = length
    return lengths


# ------------------------------------------------------------------------------
# Liberty: port arcs
# ------------------------------------------------------------------------------

GROUP_OPEN = re.compile(r'^(\w+)\s*\(([^()]*)\)\s*\{$')
# write_timing_model leaves the semicolon off the area line alone
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;$|^(area)\s*:\s*([\d.]+)$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')


def read_liberty(path):
    """{pin: {arc key: [values]}} for every pin of the cell"""
    arcs = {}
    stack = []
    pin = None
    timing = None
    table = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            match = GROUP_OPEN.match(line)
            if match:
                kind, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "pin":
                    pin = argument
                    arcs.setdefault(pin, {})
                elif kind == "timing":
                    timing = {}
                elif timing is not None:
                    table = kind
                continue
            if line == "}":
                if not stack:
                    raise Unparsed(f"{path}:{number}: unbalanced brace")
                kind = stack.pop()
                if kind == "pin":
                    pin = None
                elif kind == "timing":
                    timing = None
                elif timing is not None and kind == table:
                    table = None
                continue
            match = COMPLEX.match(line)
            if match:
                name, argument = match.groups()
                if name == "values" and timing is not None and table is not None and pin is not None:
                    numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", argument)]
                    if not numbers:
                        raise Unparsed(f"{path}:{number}: no numbers in '{line}'")
                    key = " ".join(filter(None, (timing.get("related_pin", "").strip('"'),
                                                  timing.get("timing_type"), timing.get("timing_sense"), table)))
                    arcs[pin][key] = numbers
                continue
            match = SIMPLE.match(line)
            if match:
                name, value = match.group(1) or match.group(3), match.group(2) or match.group(4)
                if timing is not None and table is None:
                    timing[name] = value
                continue
            raise Unparsed(f"{path}:{number}: cannot read '{line}'")
    if stack:
        raise Unparsed(f"{path}: {len(stack)} groups left open")
    if not arcs:
        raise Unparsed(f"{path}: no pins")
    return arcs


def compare_arcs(old, new):
    rows = {name: {"ports": set(), "old": 0, "new": 0, "largest": 0.0, "where": "", "added": 0, "removed": 0}
            for name, _ in GROUPS}
    for pin in sorted(set(old) | set(new)):
        row = rows[group_of(pin)]
        row["ports"].add(pin)
        before = old.get(pin, {})
        after = new.get(pin, {})
        row["old"] += len(before)
        row["new"] += len(after)
        for key in set(before) | set(after):
            if key not in after:
                row["removed"] += 1
            elif key not in before or len(before[key]) != len(after[key]):
                row["added"] += 1
            else:
                change = max(abs(b - a) for a, b in zip(before[key], after[key]))
                if change > abs(row["largest"]) or not row["where"]:
                    signed = max((b - a for a, b in zip(before[key], after[key])), key=abs)
                    row["largest"] = signed
                    row["where"] = f"{pin} {key}"
    return rows


# ------------------------------------------------------------------------------
# Clock latency with OpenSTA
# ------------------------------------------------------------------------------

LATENCY_TCL = """\
foreach lib [glob {kit}/lib/asap7sc7p5t_*_{corner_upper}_*.lib] {{ read_liberty $lib }}
read_liberty {kit}/lib/fakeram_256x64.lib
read_verilog {views}/fbc.v
link_design fbc
read_spef {views}/fbc_{corner}.spef
read_sdc {views}/fbc_func.sdc
source /opt/signoff/sdc.tcl
foreach clock {{{clocks}}} {{
  puts "latency $clock [mean_clock_arrival $clock]"
}}
"""


def start_latency(views, corner, kit, work):
    script = os.path.join(work, f"latency_{os.path.basename(os.path.normpath(views))}_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write(LATENCY_TCL.format(kit=kit, corner=corner, corner_upper=corner.upper(),
                                        views=views, clocks=" ".join(CLOCKS)))
    log = open(script[:-4] + ".log", "w")
    process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                               stdout=log, stderr=subprocess.STDOUT)
    return process, log


def finish_latency(process, log, timeout):
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        raise Unparsed(f"OpenSTA did not finish in {timeout} s, see {log.name}")
    log.close()
    with open(log.name) as handle:
        text = handle.read()
    found = dict(re.findall(r"^latency (\S+) (-?[\d.]+(?:e[-+]?\d+)?)$", text, re.M))
    if process.returncode != 0 or set(found) != set(CLOCKS):
        raise Unparsed(f"OpenSTA gave no latency of {' and '.join(CLOCKS)}, see {log.name}")
    return {clock: float(value) for clock, value in found.items()}


def tree_path(arcs, clock):
    pin = arcs.get(clock, {})
    values = [pin.get(f"{kind}_clock_tree_path positive_unate cell_rise") for kind in ("min", "max")]
    if None in values:
        raise Unparsed(f"the Liberty view has no clock tree path on {clock}")
    return values[0][0], values[1][0]


# ------------------------------------------------------------------------------
# Hand-written rules
# ------------------------------------------------------------------------------

def read_rules(path):
    sections = {}
    current = None
    entry = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = re.match(r"^section\s+(\S+)\s*$", line)
            if match:
                current = match.group(1)
                if current not in RULE_SECTIONS:
                    raise Unparsed(f"{path}:{number}: unknown section {current}")
                sections[current] = []
                entry = None
                continue
            match = re.match(r"^  (\w+)\s+(\S.*)$", line)
            if match and current and match.group(1) in RULE_KEYS:
                key, text = match.groups()
                if key == "rule":
                    entry = {}
                    sections[current].append(entry)
                elif entry is None or key in entry:
                    raise Unparsed(f"{path}:{number}: {key} outside a rule")
                entry[key] = text.strip()
                continue
            match = re.match(r"^\s{4,}(\S.*)$", line)
            if match and entry:
                last = list(entry)[-1]
                entry[last] += " " + match.group(1).strip()
                continue
            raise Unparsed(f"{path}:{number}: cannot read '{line.strip()}'")
    for name in RULE_SECTIONS:
        if name not in sections:
            raise Unparsed(f"{path}: no section {name}")
        if not sections[name]:
            raise Unparsed(f"{path}: section {name} holds no rule")
        for entry in sections[name]:
            missing = [key for key in RULE_KEYS if key not in entry]
            if missing:
                raise Unparsed(f"{path}: rule '{entry.get('rule', '?')}' has no {', '.join(missing)}")
    return sections


# ------------------------------------------------------------------------------
# Text
# ------------------------------------------------------------------------------

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def paragraph(block):
    if block.startswith(("=", "+")) or "\n" in block.strip() or len(block) <= 76:
        return block
    lead = "\n" if block.startswith("\n") else ""
    tail = "\n" if block.endswith("\n") else ""
    return lead + textwrap.fill(block.strip(), 76, break_on_hyphens=False) + tail


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def line_differences(old_lines, new_lines):
    rows = []
    for index in range(max(len(old_lines), len(new_lines))):
        before = old_lines[index] if index < len(old_lines) else "(none)"
        after = new_lines[index] if index < len(new_lines) else "(none)"
        if before != after:
            rows.append((index + 1, " ".join(before.split()), " ".join(after.split())))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old_views")
    parser.add_argument("new_views")
    parser.add_argument("--rules", default="eco/handoff_rules.txt")
    parser.add_argument("--out", default="build/handoff_delta/changes.rst")
    parser.add_argument("--old-release", default="1.1")
    parser.add_argument("--new-release", default="1.2")
    parser.add_argument("--section", default="10")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    def fail(text):
        print(f"FAIL handoff delta: {text}")
        sys.exit(1)

    names = ["fbc.v", "fbc_north_pins.txt", "fbc_func.sdc"] + \
            [f"fbc_{corner}.lib" for corner in CORNERS] + [f"fbc_{corner}.spef" for corner in CORNERS]
    missing = [os.path.join(folder, name) for folder in (args.old_views, args.new_views) for name in names
               if not os.path.isfile(os.path.join(folder, name))]
    missing += [path for path in (args.rules,) if not os.path.isfile(path)]
    missing += [f"{args.kit}/lib"] if not os.path.isdir(f"{args.kit}/lib") else []
    for path in missing:
        print(f"FAIL handoff delta: missing file {path}")
    if missing:
        sys.exit(1)
    same = os.path.realpath(args.old_views) == os.path.realpath(args.new_views)
    old_name, new_name = args.old_release, args.new_release
    number = args.section
    work = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(work, exist_ok=True)
    text = [heading(f"{number}. Changes since release {old_name}", "=")]
    text.append(f"Release {new_name} is compared with release {old_name} view by view. "
                f"A figure of 0.0 means that the two views agree.\n")

    running = []
    try:
        # OpenSTA runs first, two sessions at a time, while the files are read
        jobs = []
        for views in ((args.old_views,) if same else (args.old_views, args.new_views)):
            for corner in CORNERS:
                jobs.append((views, corner))
        latencies = {}
        pending = list(jobs)

        def advance(limit):
            while pending and len(running) < limit:
                views, corner = pending.pop(0)
                running.append(((views, corner), *start_latency(views, corner, args.kit, work)))

        advance(2)
        rules = read_rules(args.rules)

        # Ports and north-edge order
        old_ports, old_cells, old_aliases = read_netlist(os.path.join(args.old_views, "fbc.v"))
        if same:
            new_ports, new_cells, new_aliases = old_ports, old_cells, old_aliases
        else:
            new_ports, new_cells, new_aliases = read_netlist(os.path.join(args.new_views, "fbc.v"))
        if not old_ports or not new_ports:
            raise Unparsed("a netlist declares no ports")
        pin_lines = {}
        for views in (args.old_views, args.new_views):
            with open(os.path.join(views, "fbc_north_pins.txt")) as handle:
                lines = handle.read().splitlines()
            if not lines or lines[0].split() != ["index", "pin", "x_um", "layer"]:
                raise Unparsed(f"{views}/fbc_north_pins.txt has no header line")
            for count, line in enumerate(lines[1:], 2):
                if not re.fullmatch(r"\d+\s+\S+\s+-?[\d.]+\s+\S+", line.strip()):
                    raise Unparsed(f"{views}/fbc_north_pins.txt:{count}: cannot read '{line}'")
            pin_lines[views] = lines[1:]
        port_changes = line_differences(old_ports, new_ports)
        pin_changes = line_differences(pin_lines[args.old_views], pin_lines[args.new_views])

        text.append(heading(f"{number}.1 Ports and north-edge order", "-"))
        text.append(f"The netlist declares {len(new_ports)} ports ({bits(new_ports)} bits) in release {new_name} "
                    f"against {len(old_ports)} ({bits(old_ports)} bits) in release {old_name}, and the north-edge order holds "
                    f"{len(pin_lines[args.new_views])} pins against {len(pin_lines[args.old_views])}.")
        for label, changes in (("port list", port_changes), ("north-edge order", pin_changes)):
            if not changes:
                text.append(f"The {label} is identical line by line.")
            else:
                text.append(f"\nThe table gives the {len(changes)} lines of the {label} that differ "
                            f"(the first 20).\n")
                text.append(table(("Line", f"Release {old_name}", f"Release {new_name}"), changes[:20]))
        text.append("")
        print(f"ports: {len(port_changes)} of {len(new_ports)} lines differ")
        print(f"north pins: {len(pin_changes)} of {len(pin_lines[args.new_views])} lines differ")

        # Port arcs
        text.append(heading(f"{number}.2 Port timing", "-"))
        text.append("The tables give, for each port group, the largest change of any value of the Liberty "
                    "view's timing arcs at the corner, with the arc where it occurs. Arcs that exist in one "
                    "release only are counted as added or removed.\n")
        trees = {}
        for corner in CORNERS:
            old_arcs = read_liberty(os.path.join(args.old_views, f"fbc_{corner}.lib"))
            new_arcs = old_arcs if same else read_liberty(os.path.join(args.new_views, f"fbc_{corner}.lib"))
            trees[corner] = {clock: (tree_path(old_arcs, clock), tree_path(new_arcs, clock)) for clock in CLOCKS}
            rows = compare_arcs(old_arcs, new_arcs)
            body = []
            for name, _ in GROUPS:
                row = rows[name]
                if not row["ports"]:
                    raise Unparsed(f"fbc_{corner}.lib has no port of the group {name.replace('``', '')}")
                body.append((name, len(row["ports"]), f"{row['old']} / {row['new']}",
                             f"{row['added']} / {row['removed']}", f"{row['largest']:+.1f}",
                             row["where"] if row["largest"] else "-"))
            text.append(f"At {corner.upper()}:\n")
            text.append(table(("Group", "Ports", "Arcs", "Added / removed", "Largest (ps)", "Arc"), body))
            text.append("")
            largest = max((rows[name] for name, _ in GROUPS), key=lambda row: abs(row["largest"]))
            print(f"liberty {corner}: largest arc change {largest['largest']:+.1f} ps"
                  + (f" ({largest['where']})" if largest["largest"] else ""))

        # Clock latency
        while running or pending:
            (views, corner), process, log = running.pop(0)
            latencies[(views, corner)] = finish_latency(process, log, args.timeout)
            advance(2)
        text.append(heading(f"{number}.3 Clock latency", "-"))
        text.append("The mean clock arrival is the figure against which the port budgets count. It was "
                    "computed by OpenSTA from each release's netlist, SPEF and functional SDC, with "
                    "mean_clock_arrival of the sign-off's SDC procedures, because the views do not carry it "
                    "as a number. The Liberty views' clock tree paths give the arrival at the earliest and the "
                    "latest register. "
                    "The table gives both, in ps.\n")
        body = []
        for clock in CLOCKS:
            for corner in CORNERS:
                before = latencies[(args.old_views, corner)][clock]
                after = latencies[(args.new_views if not same else args.old_views, corner)][clock]
                (old_min, old_max), (new_min, new_max) = trees[corner][clock]
                body.append((clock, corner.upper(), f"{before:.1f}", f"{after:.1f}", f"{after - before:+.1f}",
                             f"{old_min:.1f} to {old_max:.1f}", f"{new_min:.1f} to {new_max:.1f}"))
                print(f"clock latency {clock} {corner}: {before:.1f} to {after:.1f} ps")
        text.append(table(("Clock", "Corner", f"Mean {old_name}", f"Mean {new_name}", "Change",
                           f"Tree path {old_name}", f"Tree path {new_name}"), body))
        text.append("")

        # Scan chains
        old_lengths = scan_chains(os.path.join(args.old_views, "fbc.v"), old_cells, old_aliases)
        new_lengths = old_lengths if same else \
            scan_chains(os.path.join(args.new_views, "fbc.v"), new_cells, new_aliases)
        text.append(heading(f"{number}.4 Scan chains", "-"))
        text.append("Each chain is followed in the netlist from ``scan_in[i]`` through the SI pins of its "
                    "scan flip-flops to ``scan_out[i]``. The table gives the lengths.\n")
        body = [(chain, old_lengths[chain], new_lengths[chain], f"{new_lengths[chain] - old_lengths[chain]:+d}")
                for chain in range(CHAINS)]
        text.append(table(("Chain", f"Flops {old_name}", f"Flops {new_name}", "Change"), body))
        text.append("")
        changed = [chain for chain in range(CHAINS) if old_lengths[chain] != new_lengths[chain]]
        print(f"scan chains: {len(changed)} of {CHAINS} lengths differ, "
              f"{sum(old_lengths.values())} to {sum(new_lengths.values())} flops")

        # Rules
        text.append(heading(f"{number}.5 APB, reset and clock rules", "-"))
        text.append("The table lists the rules of the APB slave, the resets and the clocks that the ECO "
                    "changes or leaves open.\n")
        body = []
        for name in RULE_SECTIONS:
            for entry in rules[name]:
                body.append((name, entry["rule"], entry["before"], entry["after"], entry["source"]))
        text.append(grid_table(("Area", "Rule", f"Release {old_name}", f"Release {new_name}", "Source"), body))
        text.append("")
        print(f"rules: {sum(len(rules[name]) for name in RULE_SECTIONS)} in {len(RULE_SECTIONS)} sections")

    except (Unparsed, OSError, ValueError) as error:
        for _, process, log in running:
            process.kill()
            process.wait()
            log.close()
        fail(str(error))

    sections = sum(1 for line in text if re.match(rf"^{number}\.\d ", line))
    if sections != 5:
        fail(f"{sections} of 5 sections written")
    with open(args.out, "w") as handle:
        handle.write("\n".join(paragraph(block) for block in text) + "\n")
    print(f"PASS handoff delta: {args.out}")


def grid_table(headers, rows, width=28):
    columns = list(zip(headers, *rows))
    widths = [min(width, max(len(str(cell)) for cell in column)) for column in columns]
    widths = [max(w, len(h)) for w, h in zip(widths, headers)]

    def border(mark):
        return "+" + "+".join(mark * (w + 2) for w in widths) + "+"

    def cells(row):
        wrapped = [textwrap.wrap(str(cell), w, break_on_hyphens=False) or [""] for cell, w in zip(row, widths)]
        height = max(len(lines) for lines in wrapped)
        out = []
        for index in range(height):
            out.append("|" + "|".join(f" {(lines[index] if index < len(lines) else ''):<{w}} "
                                      for lines, w in zip(wrapped, widths)) + "|")
        return out

    lines = [border("-")] + cells(headers) + [border("=")]
    for row in rows:
        lines += cells(row) + [border("-")]
    return "\n".join(lines)


if __name__ == "__main__":
    main()
