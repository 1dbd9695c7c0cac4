#!/usr/bin/env python3
"""Four-state simulation of a gate-level netlist from an all-X start through reset and idle cycles."""

import argparse
import math
import pathlib
import re
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
from gate_netlist import NetlistError, run_logged  # noqa: E402

# Output ports by class, after the interface page. Control and known-data outputs must be known in
# every sample of the window. rast_record is undefined from reset until a slot's first record, and
# scan_out shows the last flop of each chain, a data register without reset.
OUTPUTS = {
    "geo_vtx_ready": ("control", "clk"),
    "geo_prim_ready": ("control", "clk"),
    "rast_valid": ("control", "clk"),
    "ahb_hreadyout": ("control", "hclk"),
    "ahb_hresp": ("control", "hclk"),
    "ahb_hrdata": ("data, known", "hclk"),
    "scan_out": ("don't care", "clk"),
    "rast_record": ("don't care", "clk"),
}

# Input ports and their idle values. The clocks and resets are driven apart.
INPUTS = {
    "geo_vtx_valid": "'0", "geo_vtx_mask": "'0", "geo_vtx_data": "'0",
    "geo_prim_valid": "'0", "geo_prim_mask": "'0", "geo_prim_data": "'0",
    "rast_ready": "1'b1",
    "ahb_hsel": "'0", "ahb_haddr": "'0", "ahb_htrans": "'0", "ahb_hwrite": "'0",
    "ahb_hsize": "3'd2", "ahb_hwdata": "'0", "ahb_hready": "1'b1",
    "scan_en": "1'b0", "scan_mode": "1'b0", "scan_in": "'0",
}
CLOCKS = ("clk", "hclk")
RESETS = ("rst_n", "hresetn")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--build", default="build/netlist_sims/four_state")
    parser.add_argument("--clk-period", type=float, default=0.8888)
    parser.add_argument("--hclk-period", type=float, default=2.5)
    # The minimum low times of the interface page: 16 ns for rst_n, 4 hclk cycles for hresetn.
    parser.add_argument("--rst-n-low", type=float, default=16.0, help="ns")
    parser.add_argument("--hresetn-low", type=float, default=10.0, help="ns")
    # The interface page gives about 350 clk cycles for the copy of the configuration after reset.
    parser.add_argument("--copy-cycles", type=int, default=350)
    parser.add_argument("--idle-cycles", type=int, default=300)
    return parser.parse_args()


def write_testbench(path, netlist, checked, options, window_start, end):
    lines = [
        "`timescale 1ns/100fs",
        "",
        "module four_state_tb;",
        f"  localparam real WINDOW_START = {window_start:.4f};",
        "",
        "  logic clk = 1'b0;",
        "  logic hclk = 1'b0;",
        "  logic rst_n;",
        "  logic hresetn;",
    ]
    for port in netlist.port_order:
        direction, bits = netlist.ports[port]
        if direction == "output":
            width = f"[{bits[0]}:{bits[1]}] " if bits else ""
            lines.append(f"  wire {width}{port};")
    lines += [
        f"  realtime last_unknown [{len(checked)}];",
        f"  realtime last_change [{len(checked)}];",
        f"  int unknown_in_window [{len(checked)}];",
        "  int samples_in_window;",
        "",
        f"  always #({options.clk_period / 2:.5f}) clk = ~clk;",
        f"  always #({options.hclk_period / 2:.5f}) hclk = ~hclk;",
        "",
        "  // Both resets are asserted at time 0 from X, so every reset path sees an edge.",
        "  initial begin",
        "    rst_n = 1'b0;",
        f"    #({options.rst_n_low:.4f}) rst_n = 1'b1;",
        "  end",
        "",
        "  initial begin",
        "    hresetn = 1'b0;",
        f"    #({options.hresetn_low:.4f}) hresetn = 1'b1;",
        "  end",
        "",
    ]
    connections = []
    for port in netlist.port_order:
        direction, bits = netlist.ports[port]
        if direction == "input" and port in INPUTS:
            connections.append(f".{port}({INPUTS[port]})")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {netlist.top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]

    lines += ["  task automatic sample;"]
    for index, port in enumerate(checked):
        lines += [
            f"    if ($isunknown({port})) begin",
            f"      last_unknown[{index}] = $realtime;",
            f"      if ($realtime >= WINDOW_START) unknown_in_window[{index}]++;",
            "    end",
        ]
    lines += [
        "    if ($realtime >= WINDOW_START) samples_in_window++;",
        "  endtask",
        "",
    ]
    lines += [f"  always @({port}) last_change[{index}] = $realtime;" for index, port in enumerate(checked)]
    lines += [
        "",
        "  always @(posedge clk) sample();",
        "  always @(posedge hclk) sample();",
        "",
        "  initial begin",
        f"    for (int index = 0; index < {len(checked)}; index++) begin",
        "      last_unknown[index] = -1.0;",
        "      last_change[index] = -1.0;",
        "      unknown_in_window[index] = 0;",
        "    end",
        "    samples_in_window = 0;",
        f"    #({end:.4f});",
    ]
    for index, port in enumerate(checked):
        bits = netlist.ports[port][1]
        radix = "h" if bits and abs(bits[0] - bits[1]) >= 16 else "b"
        lines.append(f'    $display("output {port} last_unknown %0.4f last_change %0.4f unknown_in_window %0d '
                     f'final %{radix}", last_unknown[{index}], last_change[{index}], unknown_in_window[{index}], '
                     f'{port});')
    lines += [
        '    $display("samples_in_window %0d", samples_in_window);',
        '    $display("four state done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def first_edge_after(time, period, release):
    """Index of the first rising edge after a time, counted from the first edge after the release."""
    edge = math.floor((time - period / 2) / period) + 1
    first_after_release = math.floor((release - period / 2) / period) + 1
    return edge - first_after_release


def main():
    options = arguments()
    build = pathlib.Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    problems = []

    try:
        library = gate_netlist.Library()
        netlist = gate_netlist.Netlist(options.netlist)
        netlist.connect(library)
    except (NetlistError, OSError) as error:
        gate_netlist.die(str(error))

    for port in netlist.port_order:
        direction, bits = netlist.ports[port]
        known = OUTPUTS if direction == "output" else (INPUTS.keys() | set(CLOCKS) | set(RESETS))
        if port not in known:
            problems.append(f"port {port} ({direction}) has no class in this check")
    for port in list(OUTPUTS) + list(INPUTS) + list(CLOCKS) + list(RESETS):
        if port not in netlist.ports:
            problems.append(f"the netlist has no port {port}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL: four-state simulation of {options.netlist}")
        return 1

    checked = [port for port in netlist.port_order if port in OUTPUTS and OUTPUTS[port][0] != "don't care"]
    watched = checked + [port for port in netlist.port_order if OUTPUTS.get(port, ("",))[0] == "don't care"]
    release = max(options.rst_n_low, options.hresetn_low)
    window_start = release + options.copy_cycles * options.clk_period
    end = window_start + options.idle_cycles * options.clk_period
    testbench = build / "four_state_tb.sv"
    write_testbench(testbench, netlist, watched, options, window_start, end)
    sources = library.write_models(netlist, build / "models")
    sources += sorted(gate_netlist.MACRO_MODELS.glob("*.sv")) + [pathlib.Path(options.netlist).resolve()]

    print(f"netlist {options.netlist}: {len(netlist.cells)} cells")
    print(f"rst_n low for {options.rst_n_low} ns, hresetn for {options.hresetn_low} ns from an all-X start; "
          f"outputs must be known from {window_start:.1f} ns ({options.copy_cycles} clk cycles after "
          f"the release) to {end:.1f} ns")

    times = {}
    output = None
    if not shutil.which("iverilog") or not shutil.which("vvp"):
        problems.append("iverilog or vvp is not on PATH")
    else:
        image = build / "four_state_tb.vvp"
        code, times["compile"] = run_logged(
            ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image), str(testbench)] +
            [str(source) for source in sources], build / "compile.log")
        if code != 0:
            problems.append(f"iverilog failed (exit {code}), see {build / 'compile.log'}")
        else:
            code, times["run"] = run_logged(["vvp", "-n", str(image)], build / "simulation.log")
            if code != 0:
                problems.append(f"vvp failed (exit {code}), see {build / 'simulation.log'}")
            else:
                output = (build / "simulation.log").read_text()

    results = {}
    if output is not None:
        if "four state done" not in output:
            problems.append("the simulation did not finish")
        results = {match.group(1): match.groups()[1:] for match in re.finditer(
            r"^output (\w+) last_unknown (-?[\d.]+) last_change (-?[\d.]+) unknown_in_window (\d+) final (\S+)$",
            output, re.M)}
        samples = re.search(r"^samples_in_window (\d+)$", output, re.M)
        if not samples or int(samples.group(1)) == 0:
            problems.append("no sample fell in the window")

    print(f"{'output':<15} {'class':<12} {'first known edge':>16}  {'last change':>11}  "
          f"{'unknown in window':>17}  final")
    for port in watched:
        kind, clock = OUTPUTS[port]
        if port not in results:
            problems.append(f"no result for {port} in the simulation log")
            print(f"{port:<15} {kind:<12} {'-':>16}  {'-':>11}  {'-':>17}  -")
            continue
        last_unknown, last_change, unknown, final = results[port]
        last_unknown, last_change, unknown = float(last_unknown), float(last_change), int(unknown)
        period = options.clk_period if clock == "clk" else options.hclk_period
        reset_release = options.rst_n_low if clock == "clk" else options.hresetn_low
        if last_unknown < 0:
            first = "from the start"
        elif last_unknown >= end - period:
            first = "never"
        else:
            first = f"{clock} {first_edge_after(last_unknown, period, reset_release):+d}"
        change = f"{clock} {first_edge_after(last_change, period, reset_release) - 1:+d}" \
            if last_change >= 0 else "-"
        if len(final) > 16:
            final = final[:16] + "..."
        print(f"{port:<15} {kind:<12} {first:>16}  {change:>11}  {unknown:>17}  {final}")
        if kind != "don't care" and unknown:
            problems.append(f"{port} is unknown in {unknown} samples of the window")
    print(f"Edges count from the first {' or '.join(CLOCKS)} edge after the release of {' or '.join(RESETS)}, "
          f"and a negative count is during reset. The last change is given by the edge that caused it.")
    for problem in problems:
        print(f"  {problem}")
    if times:
        print("time: " + ", ".join(f"{step} {seconds:.1f} s" for step, seconds in times.items()))
    if problems:
        print(f"FAIL: four-state simulation of {options.netlist}")
        return 1
    print(f"PASS: four-state simulation of {options.netlist}, {len(checked)} outputs known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
