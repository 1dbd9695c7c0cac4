#!/usr/bin/env python3
"""Zero-delay simulation models of the ASAP7 cells under the name of every threshold flavour."""

import argparse
import pathlib
import re
import sys

# The kit ships its models under the RVT names only. The sequential functions are user-defined
# primitives, which Verilator does not simulate, so each primitive instance becomes a behavioural
# module of the same function. Timing checks and notifiers go, because every delay is zero.
PRIMITIVES = """
module pcu_cell_dff (output reg q, input clk, input d);
  always @(posedge clk) q <= d;
endmodule

module pcu_cell_dff_r (output reg q, input clk, input d, input r);
  always @(posedge clk or posedge r)
    if (r) q <= 1'b0;
    else q <= d;
endmodule

module pcu_cell_dff_s (output reg q, input clk, input d, input s);
  always @(posedge clk or posedge s)
    if (s) q <= 1'b1;
    else q <= d;
endmodule

module pcu_cell_dff_sr_0 (output reg q, input clk, input d, input s, input r);
  always @(posedge clk or posedge s or posedge r)
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else q <= d;
endmodule

module pcu_cell_dff_sr_1 (output reg q, input clk, input d, input s, input r);
  always @(posedge clk or posedge s or posedge r)
    if (s) q <= 1'b1;
    else if (r) q <= 1'b0;
    else q <= d;
endmodule

module pcu_cell_latch (output reg q, input clk, input d);
  always @* if (clk) q = d;
endmodule

module pcu_cell_latch_r (output reg q, input clk, input d, input r);
  always @*
    if (r) q = 1'b0;
    else if (clk) q = d;
endmodule

module pcu_cell_latch_s (output reg q, input clk, input d, input s);
  always @*
    if (s) q = 1'b1;
    else if (clk) q = d;
endmodule

module pcu_cell_latch_sr_0 (output reg q, input clk, input d, input s, input r);
  always @*
    if (r) q = 1'b0;
    else if (s) q = 1'b1;
    else if (clk) q = d;
endmodule

module pcu_cell_latch_sr_1 (output reg q, input clk, input d, input s, input r);
  always @*
    if (s) q = 1'b1;
    else if (r) q = 1'b0;
    else if (clk) q = d;
endmodule
"""

# Pin order of each primitive: output, notifier, clock, data, then set and reset as named.
# The trailing cross-check input of the flops is dropped.
PRIMITIVE_PINS = {
    "altos_dff": ("dff", ["q", None, "clk", "d", None]),
    "altos_dff_r": ("dff_r", ["q", None, "clk", "d", "r", None]),
    "altos_dff_s": ("dff_s", ["q", None, "clk", "d", "s", None]),
    "altos_dff_sr_0": ("dff_sr_0", ["q", None, "clk", "d", "s", "r", None]),
    "altos_dff_sr_1": ("dff_sr_1", ["q", None, "clk", "d", "s", "r", None]),
    "altos_latch": ("latch", ["q", None, "clk", "d"]),
    "altos_latch_r": ("latch_r", ["q", None, "clk", "d", "r"]),
    "altos_latch_s": ("latch_s", ["q", None, "clk", "d", "s"]),
    "altos_latch_sr_0": ("latch_sr_0", ["q", None, "clk", "d", "s", "r"]),
    "altos_latch_sr_1": ("latch_sr_1", ["q", None, "clk", "d", "s", "r"]),
}

MODULE = re.compile(r"^module\s.*?^endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*(altos_\w+)\s*\(([^;]*)\);", re.M)


def convert(module, index):
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", module)
    ports = {port.strip() for port in header.group(1).split(",")} if header else set()
    module = re.sub(r"^\s*// Timing\b.*?(?=^endmodule)", "", module, flags=re.S | re.M)
    module = re.sub(r"^\s*reg notifier;\n", "", module, flags=re.M)

    # the timing checks' delayed copies of the pins become the pins themselves
    def drop_delayed(match):
        names = [name.strip() for name in match.group(1).split(",")]
        return "" if all(name[len("delayed_"):] in ports for name in names) else match.group(0)

    module = re.sub(r"^\s*wire (delayed_\w+(?:, delayed_\w+)*);\n", drop_delayed, module, flags=re.M)
    module = re.sub(r"\bdelayed_(\w+)\b", lambda m: m.group(1) if m.group(1) in ports else m.group(0), module)

    def replace(match):
        name = match.group(1)
        if name.endswith("_err"):
            return ""
        if name not in PRIMITIVE_PINS:
            raise SystemExit(f"cell_models: primitive {name} has no behavioural module")
        kind, pins = PRIMITIVE_PINS[name]
        nets = [net.strip() for net in match.group(2).split(",")]
        if len(nets) != len(pins):
            raise SystemExit(f"cell_models: {name} with {len(nets)} pins")
        connections = ", ".join(f".{pin}({net})" for pin, net in zip(pins, nets) if pin)
        index[0] += 1
        return f"\tpcu_cell_{kind} u_state{index[0]} ({connections});"

    return INSTANCE.sub(replace, module)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--out", required=True, help="file to write")
    parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"])
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    modules = []
    for source in sources:
        text = source.read_text()
        found = MODULE.findall(text)
        if not found:
            raise SystemExit(f"cell_models: no module in {source}")
        modules += found
    names = [re.match(r"module\s+(\w+)", module).group(1) for module in modules]
    if len(set(names)) != len(names):
        raise SystemExit("cell_models: a cell is defined twice in the kit's models")

    index = [0]
    converted = [convert(module, index) for module in modules]
    left = [name for name, module in zip(names, converted)
            if re.search(r"\baltos_|\bnotifier\b|specify", module)]
    if left:
        raise SystemExit(f"cell_models: not converted: {left[:5]}")

    output = ["// Generated from the ASAP7 cell models, zero delay, one copy per threshold flavour",
              "`timescale 1ns/1ps", PRIMITIVES]
    for flavour in args.flavours:
        for module in converted:
            output.append(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    out = pathlib.Path(args.out)
    text = "\n".join(output) + "\n"
    if not out.exists() or out.read_text() != text:
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(text)
    print(f"cell_models: {len(modules)} cells in {len(args.flavours)} flavours, {index[0]} state elements, "
          f"{args.out}")


if __name__ == "__main__":
    sys.exit(main())
