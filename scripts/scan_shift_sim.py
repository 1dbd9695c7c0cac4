#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist through every chain."""

import argparse
import pathlib
import random
import re
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
from gate_netlist import NetlistError, run_logged, trace_back  # noqa: E402


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--build", default="build/netlist_sims/scan_shift")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--period", type=float, default=5.0, help="shift clock period in ns")
    parser.add_argument("--extra-bits", type=int, default=16)
    parser.add_argument("--domains", help="expected clock port of each chain, comma separated")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    return parser.parse_args()


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.domains = set()
        self.problem = None
        self.compared = None
        self.mismatches = None
        self.first_mismatch = None

    @property
    def complete(self):
        return self.problem is None

    @property
    def domain(self):
        return ",".join(sorted(self.domains)) or "-"

    @property
    def polarity(self):
        return "inverted" if self.inversions % 2 else "direct"


def is_scan_flop(cell):
    return cell.kind.startswith("SDFH")


def is_spare(name):
    return name.lstrip("\\").startswith("spare_")


def port_bit(netlist, port, index):
    return f"{port}[{index}]" if netlist.ports[port][1] else port


def scan_endpoints(netlist, library, net):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    scan_outputs = set(netlist.port_bits("scan_out"))
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                if net in scan_outputs:
                    found.append(("port", net, inversions))
                continue
            cell = netlist.cells[name]
            model = library.model(cell.kind)
            if model.function in ("buffer", "inverter"):
                output = [p for p, direction in model.directions.items() if direction == "output"][0]
                for onward in cell.pins.get(output, []):
                    frontier.append((onward, inversions + (model.function == "inverter")))
            elif is_scan_flop(cell) and pin == "SI":
                found.append(("flop", name, inversions))
    return found


def clock_root(netlist, library, cell):
    """The clock port behind a flop's clock pin, through buffers, inverters and clock gates."""
    net = cell.pins["CLK"][0] if cell.pins.get("CLK") else None
    inversions = 0
    for _ in range(1000):
        if net is None:
            return None, inversions
        driver, pin, more = trace_back(netlist, library, net)
        inversions += more
        if driver == "port":
            return pin, inversions
        if driver in netlist.cells and netlist.cells[driver].kind.startswith("ICG") and pin == "GCLK":
            gate = netlist.cells[driver]
            net = gate.pins["CLK"][0] if gate.pins.get("CLK") else None
            continue
        return None, inversions
    return None, inversions


def structure(netlist, library, expected_domains, reset_synchronizers):
    problems = []
    scan_flops = {}
    synchronizers = []
    plain = []
    for cell in netlist.cells.values():
        model = library.model(cell.kind)
        if not model.register:
            continue
        if is_scan_flop(cell):
            scan_flops[cell.name] = cell
        elif gate_netlist.is_synchronizer(cell.name, reset_synchronizers):
            synchronizers.append(cell.name)
        else:
            plain.append(f"{cell.name} ({cell.kind})")
    if plain:
        problems.append(f"{len(plain)} flops are neither scan flops nor synchronizers, first {'; '.join(plain[:3])}")

    # shift enable and clock gates
    unopened = {"scan flop": [], "clock gate": []}
    for cell in netlist.cells.values():
        if not (is_scan_flop(cell) or cell.kind.startswith("ICG")):
            continue
        net = cell.pins["SE"][0] if cell.pins.get("SE") else None
        driver, source, inversions = trace_back(netlist, library, net) if net else (None, "nothing", 0)
        if driver != "port" or source != "scan_en" or inversions % 2:
            if driver in netlist.cells:
                source = f"{netlist.cells[driver].kind} {driver}"
            what = "clock gate" if cell.kind.startswith("ICG") else "scan flop"
            unopened[what].append(f"{cell.name} (from {'inverted ' if inversions % 2 else ''}{source})")
    for what, names in unopened.items():
        if names:
            problems.append(f"{len(names)} {what}s do not take SE from scan_en, first {'; '.join(names[:3])}")

    # clock domains
    domain_of = {}
    unclocked = []
    inverted = []
    for name, cell in scan_flops.items():
        root, inversions = clock_root(netlist, library, cell)
        if root is None:
            unclocked.append(name)
        elif inversions % 2:
            inverted.append(f"{name} ({root})")
        domain_of[name] = root
    if unclocked:
        problems.append(f"{len(unclocked)} scan flops have a clock that reaches no input port through buffers, "
                        f"inverters and clock gates, first {', '.join(unclocked[:3])}")
    if inverted:
        problems.append(f"{len(inverted)} scan flops see an inverted clock, first {', '.join(inverted[:3])}")

    # chains
    width = len(netlist.port_bits("scan_in"))
    chains = []
    owner = {}
    reached_outputs = {}
    for index in range(width):
        chain = Chain(index)
        chains.append(chain)
        net = port_bit(netlist, "scan_in", index)
        while chain.problem is None:
            endpoints = scan_endpoints(netlist, library, net)
            where = f"after {chain.flops[-1]}" if chain.flops else f"at {net}"
            if not endpoints:
                chain.problem = f"stops {where}, which reaches no scan input"
                break
            if len(endpoints) > 1:
                chain.problem = f"forks {where} into {', '.join(point[1] for point in endpoints[:3])}"
                break
            kind, target, inversions = endpoints[0]
            chain.inversions += inversions
            if kind == "port":
                reached_outputs[target] = index
                if target != port_bit(netlist, "scan_out", index):
                    chain.problem = f"ends at {target}"
                break
            if target in owner:
                chain.problem = f"runs into {target}, which chain {owner[target]} holds" \
                    if owner[target] != index else f"loops at {target}"
                break
            owner[target] = index
            chain.flops.append(target)
            chain.inversions += 1
            if gate_netlist.is_synchronizer(target, reset_synchronizers):
                chain.problem = f"holds synchronizer {target}"
            if domain_of.get(target):
                chain.domains.add(domain_of[target])
            outputs = netlist.cells[target].pins.get("QN", [])
            if not outputs:
                chain.problem = f"stops at {target}, whose QN is open"
                break
            net = outputs[0]
        if chain.complete and not chain.flops:
            chain.problem = "holds no flop"
        if chain.complete and len(chain.domains) > 1:
            chain.problem = f"crosses domains {chain.domain}"
        if chain.complete and expected_domains and chain.domain != expected_domains[index]:
            chain.problem = f"is on {chain.domain}, the specification puts it on {expected_domains[index]}"

    unreached = []
    for bit in netlist.port_bits("scan_out"):
        driver, source, inversions = trace_back(netlist, library, bit)
        if driver in netlist.cells and gate_netlist.is_synchronizer(driver, reset_synchronizers):
            problems.append(f"{bit} ends on synchronizer {driver}")
        elif bit not in reached_outputs:
            shown = source if driver in (None, "constant", "port") else f"{netlist.cells[driver].kind} {driver}"
            unreached.append(f"{bit} (from {shown})")
    if unreached:
        problems.append(f"{len(unreached)} scan outputs are reached by no chain: {'; '.join(unreached)}")

    # The spare modules' flops (flow/spare_cells.tcl) stand on no chain until a metal-only ECO that
    # uses one stitches it in; they are counted apart, and any other scan flop on no chain fails.
    unchained = sorted(set(scan_flops) - set(owner))
    spares = [name for name in unchained if is_spare(name)]
    others = [name for name in unchained if not is_spare(name)]
    chained_spares = sum(1 for name in owner if is_spare(name))
    print(f"scan flops: {len(owner)} on the chains ({chained_spares} of them spare), {len(spares)} spare flops "
          f"on no chain, {len(others)} other scan flops on no chain")
    if others:
        problems.append(f"{len(others)} of {len(scan_flops)} scan flops are on no chain and not spare, "
                        f"first {', '.join(others[:3])}")
    return chains, problems, scan_flops, synchronizers, domain_of


def write_testbench(path, netlist, chains, clocks, period, cycles, memories):
    width = len(chains)
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam real HALF_PERIOD = {period / 2};",
        "",
    ]
    lines += [f"  logic {clock} = 1'b0;" for clock in clocks]
    lines += [
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire  [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] stimulus [CYCLES];",
        "  logic [CHAINS-1:0] expected [CYCLES];",
        "  logic [CHAINS-1:0] checked [CYCLES];",
        "  int compared [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int first_mismatch [CHAINS];",
        "",
    ]
    for clock in clocks:
        lines.append(f"  always #(HALF_PERIOD) {clock} = ~{clock};")
    lines.append("")

    connections = []
    for port in netlist.port_order:
        direction, bits = netlist.ports[port]
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            value = "1'b1" if port in ("scan_en", "scan_mode", "rst_n", "hresetn") else "'0"
            connections.append(f".{port}({value})")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {netlist.top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines += [
        "",
        "  initial begin",
        f'    $readmemb("{memories["stimulus"]}", stimulus);',
        f'    $readmemb("{memories["expected"]}", expected);',
        f'    $readmemb("{memories["checked"]}", checked);',
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      compared[chain] = 0;",
        "      mismatches[chain] = 0;",
        "      first_mismatch[chain] = -1;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = stimulus[cycle];",
        f"      @(posedge {clocks[0]});",
        "      #(HALF_PERIOD);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (checked[cycle][chain]) begin",
        "          compared[chain]++;",
        "          if (scan_out[chain] !== expected[cycle][chain]) begin",
        "            mismatches[chain]++;",
        "            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;",
        "          end",
        "        end",
        "      end",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        '      $display("scan chain %0d compared %0d mismatches %0d first %0d",',
        "               chain, compared[chain], mismatches[chain], first_mismatch[chain]);",
        '    $display("scan shift done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def write_memories(build, chains, pattern_bits, cycles, seed):
    """Stimulus and expected values per shift cycle, one bit per chain, chain 0 rightmost."""
    generator = random.Random(seed)
    stimulus = [[generator.randrange(2) for _ in chains] for _ in range(cycles)]
    expected = [[0] * len(chains) for _ in range(cycles)]
    checked = [[0] * len(chains) for _ in range(cycles)]
    for chain in chains:
        if not chain.complete:
            continue
        length = len(chain.flops)
        # After edge k the chain's output holds the bit driven before edge k - length + 1.
        for bit in range(pattern_bits):
            cycle = bit + length - 1
            expected[cycle][chain.index] = stimulus[bit][chain.index] ^ (chain.inversions % 2)
            checked[cycle][chain.index] = 1
    paths = {}
    for name, rows in (("stimulus", stimulus), ("expected", expected), ("checked", checked)):
        path = build / f"{name}.mem"
        path.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in rows))
        paths[name] = path.resolve()
    return paths


def simulate(arguments, build, sources, testbench):
    if arguments.simulator == "verilator":
        if not shutil.which("verilator"):
            return None, "verilator is not on PATH", {}
        objects = build / "verilator"
        shutil.rmtree(objects, ignore_errors=True)
        # The kit's models carry specify blocks and Liberate's UDP tables, which Verilator warns about.
        # At this size the C++ compile dominates: -O0 took 211 s against 493 s for the default -Os,
        # and the shift itself 90 s against 25 s.
        command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs),
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
                   "--top-module", "scan_shift_tb", "-Mdir", str(objects),
                   "-o", "scan_shift_tb", str(testbench)] + [str(source) for source in sources]
        compile_log = build / "compile.log"
        code, compile_seconds = run_logged(command, compile_log)
        if code != 0:
            return None, f"verilator failed (exit {code}), see {compile_log}", {"compile": compile_seconds}
        code, run_seconds = run_logged([str(objects / "scan_shift_tb")], build / "simulation.log")
    else:
        if not shutil.which("iverilog"):
            return None, "iverilog is not on PATH", {}
        image = build / "scan_shift_tb.vvp"
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image),
                   str(testbench)] + [str(source) for source in sources]
        compile_log = build / "compile.log"
        code, compile_seconds = run_logged(command, compile_log)
        if code != 0:
            return None, f"iverilog failed (exit {code}), see {compile_log}", {"compile": compile_seconds}
        code, run_seconds = run_logged(["vvp", "-n", str(image)], build / "simulation.log")
    times = {"compile": compile_seconds, "run": run_seconds}
    log = build / "simulation.log"
    if code != 0:
        return None, f"simulation failed (exit {code}), see {log}", times
    return log.read_text(), None, times


def main():
    options = arguments()
    build = pathlib.Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    expected_domains = options.domains.split(",") if options.domains else None
    problems = []

    try:
        library = gate_netlist.Library()
        netlist = gate_netlist.Netlist(options.netlist)
        netlist.connect(library)
        for port in ("scan_in", "scan_out", "scan_en", "scan_mode"):
            if port not in netlist.ports:
                raise NetlistError(f"{options.netlist} has no port {port}")
    except (NetlistError, OSError) as error:
        gate_netlist.die(str(error))

    chain_count = len(netlist.port_bits("scan_in"))
    if expected_domains and len(expected_domains) != chain_count:
        gate_netlist.die(f"--domains names {len(expected_domains)} chains, the netlist has {chain_count}")
    reset_synchronizers = gate_netlist.reset_synchronizer_instances()
    chains, problems, scan_flops, synchronizers, domain_of = structure(
        netlist, library, expected_domains, reset_synchronizers)
    print(f"netlist {options.netlist}: {len(netlist.cells)} cells, {len(scan_flops)} scan flops, "
          f"{len(synchronizers)} synchronizer flops kept plain")

    # simulation of the complete chains
    complete = [chain for chain in chains if chain.complete]
    times = {}
    if complete:
        longest = max(len(chain.flops) for chain in complete)
        pattern_bits = longest + options.extra_bits
        cycles = pattern_bits + longest - 1
        clocks = sorted({domain_of[flop] for chain in complete for flop in chain.flops})
        memories = write_memories(build, chains, pattern_bits, cycles, options.seed)
        testbench = build / "scan_shift_tb.sv"
        write_testbench(testbench, netlist, chains, clocks, options.period, cycles, memories)
        sources = library.write_models(netlist, build / "models")
        sources += sorted(gate_netlist.MACRO_MODELS.glob("*.sv")) + [pathlib.Path(options.netlist).resolve()]
        print(f"shifting {pattern_bits} bits into {len(complete)} chains, {cycles} cycles at "
              f"{options.period} ns on {', '.join(clocks)}, {options.simulator}")
        output, error, times = simulate(options, build, sources, testbench)
        if error:
            problems.append(error)
        else:
            results = {int(match.group(1)): match.groups()[1:] for match in re.finditer(
                r"^scan chain (\d+) compared (\d+) mismatches (\d+) first (-?\d+)$", output, re.M)}
            if "scan shift done" not in output:
                problems.append("the simulation did not finish")
            for chain in complete:
                if chain.index not in results:
                    problems.append(f"no result for chain {chain.index} in the simulation log")
                    continue
                chain.compared, chain.mismatches, chain.first_mismatch = map(int, results[chain.index])
                if chain.compared != pattern_bits:
                    problems.append(f"chain {chain.index}: {chain.compared} bits compared, {pattern_bits} expected")
                if chain.mismatches:
                    problems.append(f"chain {chain.index}: {chain.mismatches} mismatches, first after edge "
                                    f"{chain.first_mismatch}")
    else:
        problems.append("no chain is complete, nothing to simulate")

    # report
    print(f"{'chain':>5}  {'domain':<8} {'length':>6}  {'polarity':<9} {'compared':>8}  {'mismatches':>10}")
    for chain in chains:
        length = len(chain.flops) if chain.complete else "-"
        polarity = chain.polarity if chain.complete else "-"
        compared = "-" if chain.compared is None else chain.compared
        mismatches = "-" if chain.mismatches is None else chain.mismatches
        note = "" if chain.complete else f"   broken: {chain.problem}"
        print(f"{chain.index:>5}  {chain.domain:<8} {length:>6}  {polarity:<9} {compared:>8}  {mismatches:>10}{note}")
    broken = [chain for chain in chains if not chain.complete]
    if broken:
        problems.insert(0, f"{len(broken)} of {len(chains)} chains are broken")
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  and {len(problems) - 40} more")
    if times:
        print("time: " + ", ".join(f"{step} {seconds:.1f} s" for step, seconds in times.items()))
    if problems:
        print(f"FAIL: scan shift of {options.netlist}")
        return 1
    print(f"PASS: scan shift of {options.netlist}, {len(chains)} chains, {len(scan_flops)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
