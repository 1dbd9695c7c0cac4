#!/usr/bin/env python3
"""The synthesized netlist with the spare modules that placement adds (flow/spare_cells.tcl).

Sign-off's equivalence check compares the final netlist with this one. A register of the final
netlist that the synthesized netlist lacks is left undecided there (run 26, where the spare flops fed
the chains' next flops), so the spare cells are written into the synthesized netlist as
placement made them: each module's tie cells, its clock gate on clk with its enable tied low and its
test enable on scan_en, its two scan flops behind the gate with their data tied low, and its logic
cells with every input tied low and their outputs open; the flops' scan inputs are tied low too,
since they stand on no chain. The cells and their order come from the manifest that
placement wrote (spare_cells.tsv), the pins from the kit's LEF. Fails on an unreadable manifest
line, an unknown master or kind, a netlist without the module or the ports named here, or a netlist
that holds spare cells already.
"""

import argparse
import pathlib
import re
import sys
from collections import OrderedDict

KIND = re.compile(r"^(spare_x\d+y\d+)_([a-z0-9]+)_(\d+)$")
SPECIAL = {"flop", "icg", "tielo", "tiehi"}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--manifest", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--top", default="pcu")
    return parser.parse_args()


def lef_pins(path):
    """{master: [(pin, direction)]} for the signal pins of every macro of the LEF."""
    masters = {}
    macro = pin = None
    direction = use = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            masters[macro] = []
        elif words[0] == "PIN" and macro:
            pin, direction, use = words[1], None, "SIGNAL"
        elif words[0] == "DIRECTION" and pin:
            direction = words[1]
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
            if use not in ("POWER", "GROUND"):
                masters[macro].append((pin, direction))
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    return masters


def main():
    options = arguments()
    pins = lef_pins(options.lef)
    modules = OrderedDict()
    for number, line in enumerate(options.manifest.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"{options.manifest}:{number}: unreadable manifest line: {line}")
        name, master = fields[0], fields[1]
        match = KIND.match(name)
        if not match:
            sys.exit(f"{options.manifest}:{number}: {name} is no spare cell name")
        if master not in pins:
            sys.exit(f"{options.manifest}:{number}: {master} is not in {options.lef}")
        modules.setdefault(match.group(1), []).append((name, match.group(2), master))
    if not modules:
        sys.exit(f"{options.manifest}: no spare cell")

    text = options.netlist.read_text()
    if "spare_x" in text:
        sys.exit(f"{options.netlist} holds spare cells already")
    start = re.search(r"^module\s+" + re.escape(options.top) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"{options.netlist} has no module {options.top}")
    end = text.find("\nendmodule", start.end())
    if end < 0:
        sys.exit(f"{options.netlist}: module {options.top} has no end")
    header = text[start.start():text.find(";", start.end())]
    for port in ("clk", "scan_en"):
        if not re.search(r"\b" + port + r"\b", header):
            sys.exit(f"{options.netlist}: module {options.top} has no port {port}")

    lines = [f"  // spare modules of placement (flow/spare_cells.tcl), written by scripts/synth_with_spares.py"]
    count = 0
    for module, cells in modules.items():
        low = [f"{module}_tielo_net_0", f"{module}_tielo_net_1"]
        lines.append(f"  wire {low[0]}, {low[1]}, {module}_tiehi_net_0, {module}_gated_clock;")
        turn = 0
        for name, kind, master in cells:
            connections = []
            if kind == "tielo":
                connections.append(f".L({module}_tielo_net_{name[-1]})")
            elif kind == "tiehi":
                connections.append(f".H({module}_tiehi_net_0)")
            elif kind == "icg":
                connections += [".CLK(clk)", f".ENA({low[0]})", ".SE(scan_en)", f".GCLK({module}_gated_clock)"]
            elif kind == "flop":
                connections += [f".CLK({module}_gated_clock)", f".D({low[0]})", ".SE(scan_en)", f".SI({low[0]})", ".QN()"]
            else:
                for pin, direction in pins[master]:
                    if direction == "INPUT":
                        connections.append(f".{pin}({low[turn % 2]})")
                        turn += 1
                    else:
                        connections.append(f".{pin}()")
            expected = {pin for pin, _ in pins[master]}
            named = {re.match(r"\.(\w+)\(", c).group(1) for c in connections}
            if named != expected:
                sys.exit(f"{name}: pins {sorted(named)} written, {master} has {sorted(expected)}")
            lines.append(f"  {master} {name} ({', '.join(connections)});")
            count += 1
    out = text[:end] + "\n" + "\n".join(lines) + text[end:]
    options.out.write_text(out)
    print(f"synth_with_spares: {count} spare cells in {len(modules)} modules added to {options.out}")


if __name__ == "__main__":
    main()
