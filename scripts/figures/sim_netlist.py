#!/usr/bin/env python3
"""Run-time copy of a netlist for the power simulation, and the Verilator settings it needs."""

import argparse
import re
import sys
from pathlib import Path

# Verilator leaves names that begin with an underscore out of its dumps, so those names get a
# prefix. The prefix is undone where the dump is matched to the database.
PREFIX = "pcu_n"
TOKEN = re.compile(r"(\\\S+\s)|(?<![\w$\\])(_[\w$]*)")
MODULE = re.compile(r"^module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
DECLARATION = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s*)?(\\\S+\s|\w+)\s*;", re.M)
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_(SL|L|R)$")


def write_if_changed(path, text):
    path = Path(path)
    if not path.exists() or path.read_text() != text:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--vlt", required=True, help="Verilator settings to write")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if re.search(rf"(?<![\w$\\]){PREFIX}_", text):
        sys.exit(f"sim_netlist: {args.netlist} already has names beginning with {PREFIX}_")
    renamed = [0]

    def replace(match):
        if match.group(1):
            return match.group(1)
        renamed[0] += 1
        return PREFIX + match.group(2)

    text = TOKEN.sub(replace, text)
    modules = MODULE.findall(text)
    if len(modules) != 1:
        sys.exit(f"sim_netlist: {len(modules)} modules in {args.netlist}, one expected")

    # The clock tree can name a cell after the net it drives, which Verilog does not allow, so
    # such a cell is renamed. No script refers to cells of this copy by name.
    nets = {name.strip() for name in DECLARATION.findall(text)}
    clashes = [0]

    def rename_cell(match):
        name = match.group(2).strip()
        if name not in nets:
            return match.group(0)
        clashes[0] += 1
        new_name = name + "_cell"
        if new_name in nets:
            sys.exit(f"sim_netlist: cannot rename cell {name}")
        return match.group(1) + new_name + (" " if name.startswith("\\") else "") + match.group(3)

    text = re.sub(r"^(\s*\w+\s+)(\\\S+\s|\w+)(\s*\()", rename_cell, text, flags=re.M)

    # Clock nets below the clock gates. Dumping them makes Verilator fail with an internal error
    # (V3Localize) unless they are public, so each one is made public.
    drives = {}
    gated = set()
    for master, _, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        if master.startswith("ICG") and "GCLK" in pins:
            gated.add(pins["GCLK"])
        elif REPEATER.match(master) and "A" in pins and "Y" in pins:
            drives.setdefault(pins["A"], []).append(pins["Y"])
    if not gated:
        sys.exit(f"sim_netlist: no clock gate in {args.netlist}")
    pending = list(gated)
    while pending:
        for net in drives.get(pending.pop(), []):
            if net not in gated:
                gated.add(net)
                pending.append(net)

    write_if_changed(args.out, text)
    lines = ["`verilator_config"]
    for net in sorted(gated):
        lines.append(f'public_flat_rw -module "{modules[0]}" -var "{net.lstrip(chr(92))}"')
    write_if_changed(args.vlt, "\n".join(lines) + "\n")
    print(f"sim_netlist: {renamed[0]} names given the prefix {PREFIX}, {clashes[0]} cells renamed, "
          f"{len(gated)} gated clock nets public, {args.out}")


if __name__ == "__main__":
    main()
