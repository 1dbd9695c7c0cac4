#!/usr/bin/env python3
"""Bad input for the four-state simulation: the flop behind geo_vtx_ready takes D from its own QN and never leaves X."""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import gate_netlist  # noqa: E402

source, target = sys.argv[1], pathlib.Path(sys.argv[2])
library = gate_netlist.Library()
netlist = gate_netlist.Netlist(source)
netlist.connect(library)

driver, pin, inversions = gate_netlist.trace_back(netlist, library, "geo_vtx_ready")
if driver not in netlist.cells or not library.model(netlist.cells[driver].kind).register:
    sys.exit(f"geo_vtx_ready is not driven from a flop ({driver}/{pin})")
flop = netlist.cells[driver]
state = flop.pins[pin][0]

text = pathlib.Path(source).read_text()
name = re.escape("\\" + flop.name + " ") if not re.fullmatch(r"\w+", flop.name) else re.escape(flop.name)
instance = re.compile(rf"(\b{re.escape(flop.kind)}\s+{name}\s*\()(.*?)(\);)", re.S)
match = instance.search(text)
if not match:
    sys.exit(f"instance {flop.name} not found in the text of {source}")
state_text = state + " " if state.startswith("\\") else state
pins, count = re.subn(r"\.D\((.*?)\)(?=,|\s*$)", f".D({state_text})", match.group(2), flags=re.S)
if count != 1:
    sys.exit(f"{flop.name}: D pin not found")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:match.start(2)] + pins + text[match.end(2):])
print(f"{target}: {flop.kind} {flop.name} takes D from its own {pin} ({state})")
