#!/usr/bin/env python3
"""Idle standard-cell power against full load, from the workload run on the final netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

IDLE_LIMIT = 0.15
WINDOWS = ("load", "idle_empty", "idle_stalled")
SCOPE = "pcu_power_top.bench.dut"
HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent


class Miss(Exception):
    pass


def run(command, log, env=None, cwd=None):
    """Run a command into a log file; returns the wall time in seconds."""
    start = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=cwd)
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Miss(f"{command[0]} failed with code {result.returncode}, log {log}:\n  " + "\n  ".join(tail))
    return elapsed


def read_toml(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"(\w+) = (.*)", line)
        if match:
            value = match.group(2)
            values[match.group(1)] = value.strip('"') if value.startswith('"') else float(value)
    return values


def simulate(args, build, figures):
    design = __import__("json").loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    if bench["timescale"] != "1ns/1ps" or "+test=workload" not in bench["plusargs"]:
        raise Miss("design.json: the bench has no workload run at 1ns/1ps")
    # $readmemh opens tests/cases/ relative to the working directory, so every run starts in the root.
    for folder in bench["data"]:
        if not (ROOT / folder / "workload_vertex.hex").exists():
            raise Miss(f"no workload case in {folder}")

    cells = build / "cells.v"
    run([sys.executable, str(HERE / "cell_models.py"), "--kit", args.cell_models, "--out", str(cells)],
        build / "cell_models.log")
    netlist = build / "netlist.v"
    public = build / "public.vlt"
    run([sys.executable, str(HERE / "sim_netlist.py"), args.netlist, str(netlist), "--vlt", str(public)],
        build / "sim_netlist.log")

    # Icarus cannot compile the bench (unpacked structs), so the netlist runs on Verilator.
    binary = build / "obj_dir" / "sim"
    sources = ([HERE / "trace.vlt", public, HERE / "power_top.sv"] + [ROOT / f for f in bench["files"]]
               + [cells, netlist] + sorted((ROOT / "rtl" / "models").glob("*.sv")))
    if binary.exists() and all(binary.stat().st_mtime > source.stat().st_mtime for source in sources):
        figures["simulator_build_s"] = 0.0
        print("simulator: up to date")
    else:
        shutil.rmtree(build / "obj_dir", ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "--trace", "--trace-max-width", "2048", "-j", "4",
                   "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "--top-module", "pcu_power_top", "-Mdir", str(build / "obj_dir"), "-o", "sim"]
        figures["simulator_build_s"] = round(run(command + [str(s) for s in sources], build / "verilator.log",
                                                 cwd=build), 1)
        print(f"simulator: Verilator build {figures['simulator_build_s']} s")

    # full run: the bench must pass on the netlist, and it names the windows
    log = build / "workload.log"
    figures["workload_run_s"] = round(run([str(binary), "+test=workload"], log, cwd=ROOT), 1)
    text = log.read_text(errors="replace")
    if "BENCH PASS" not in text:
        raise Miss(f"the workload run on the netlist did not pass, log {log}")
    windows = {}
    for name in WINDOWS:
        found = []
        for edge in ("from", "to"):
            match = re.search(rf"^FIGURE {name}_{edge}_ns (\S+)$", text, re.M)
            if not match:
                raise Miss(f"the workload run printed no FIGURE {name}_{edge}_ns")
            found.append(float(match.group(1)))
        if found[1] <= found[0]:
            raise Miss(f"window {name} is empty")
        windows[name] = found
    print(f"simulator: workload run passed in {figures['workload_run_s']} s")

    # one dump per window, each run stopped at the end of its window
    for name, (start, end) in windows.items():
        log = build / f"dump_{name}.log"
        dump = build / f"{name}.vcd"
        elapsed = run([str(binary), "+test=workload", f"+dump_file={dump}", f"+dump_from_ns={start}",
                       f"+dump_to_ns={end}"], log, cwd=ROOT)
        figures[f"{name}_dump_run_s"] = round(elapsed, 1)
        figures[f"{name}_dump_mb"] = round(dump.stat().st_size / 1e6, 1)
        if not re.search(r"^DUMP from_ns", log.read_text(errors="replace"), re.M):
            raise Miss(f"no dump started, log {log}")
    lines = [f"{name} {start} {end}\n" for name, (start, end) in windows.items()]
    (build / "windows.txt").write_text("".join(lines))
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--libs", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--build", required=True)
    parser.add_argument("--dumps", help="folder with windows.txt and one dump per window; skips the simulation")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    out = Path(args.out)
    out.unlink(missing_ok=True)
    figures = {}
    misses = []
    print("Idle power against full load")
    try:
        for path in (args.netlist, args.db, args.sdc):
            if not Path(path).is_file():
                raise Miss(f"cannot read {path}")
        if args.dumps:
            dumps = Path(args.dumps).resolve()
            windows = {}
            for line in (dumps / "windows.txt").read_text().splitlines():
                name, start, end = line.split()
                windows[name] = (float(start), float(end))
            if set(windows) != set(WINDOWS):
                raise Miss(f"{dumps}/windows.txt does not name the three windows")
            print(f"dumps from {dumps}, no simulation")
        else:
            windows = simulate(args, build, figures)
            dumps = build

        env = dict(os.environ, FIGURES_DB=args.db, FIGURES_PINS=str(build / "pins.tsv"))
        run(["openroad", "-exit", "-no_init", "-threads", "4", str(HERE / "netlist_pins.tcl")],
            build / "pins.log", env=env)

        # OpenSTA carries activity only out of cells with a sequential group, which the kit's
        # memory views lack, so the power runs read copies that have one.
        liberty = build / "liberty"
        run([sys.executable, str(HERE / "memory_liberty.py"), "--out-dir", str(liberty),
             "--list", str(liberty / "libs.txt")] + args.libs.split(), build / "memory_liberty.log")
        libs = (liberty / "libs.txt").read_text().strip()

        power = {}
        for name, (start, end) in windows.items():
            saif = build / f"{name}.saif"
            run([sys.executable, str(HERE / "vcd_saif.py"), "--vcd", str(dumps / f"{name}.vcd"),
                 "--pins", str(build / "pins.tsv"), "--scope", SCOPE, "--from-ns", str(start),
                 "--to-ns", str(end), "--out", str(saif)], build / f"{name}_saif.log")
            print((build / f"{name}_saif.log").read_text().strip())
            record = build / f"power_{name}.toml"
            env = dict(os.environ, FIGURES_WINDOW=name, FIGURES_DB=args.db, FIGURES_LIBS=libs,
                       FIGURES_SDC=args.sdc, FIGURES_SPEF=args.spef, FIGURES_ACTIVITY=str(saif),
                       FIGURES_SCOPE=SCOPE.replace(".", "/"), FIGURES_OUT=str(record))
            elapsed = time.monotonic()
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4",
                                     str(HERE / "window_power.tcl")], env=env,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            (build / f"power_{name}.log").write_text(result.stdout)
            if not record.exists():
                raise Miss(f"no power figures for {name}, log {build}/power_{name}.log")
            values = read_toml(record)
            if values.get("result") != "PASS":
                for line in result.stdout.splitlines():
                    if "MISS" in line or "partly" in line:
                        print(f"{name}:{line}")
                raise Miss(f"power of {name} failed its own checks, log {build}/power_{name}.log")
            power[name] = values
            figures[f"{name}_from_ns"] = start
            figures[f"{name}_to_ns"] = end
            figures[f"{name}_activity_coverage"] = values["activity_coverage"]
            figures[f"{name}_macro_outputs_missed"] = int(values["macro_outputs_missed"])
            figures[f"{name}_total_w"] = values["total_w"]
            figures[f"{name}_macro_w"] = values["macro_w"]
            figures[f"{name}_standard_cell_w"] = values["standard_cell_w"]
            print(f"{name}: {start} to {end} ns, standard cells {values['standard_cell_w']:.4e} W, "
                  f"macros {values['macro_w']:.4e} W, coverage {values['activity_coverage']}, "
                  f"{time.monotonic() - elapsed:.0f} s")
            table = record.with_suffix(".rpt").read_text().splitlines()
            print("\n".join(line for line in table if line.strip()))
        figures["parasitics"] = power["load"]["parasitics"]
        print(f"  {figures['parasitics']}")

        load = power["load"]["standard_cell_w"]
        if load <= 0:
            raise Miss("no standard-cell power under load")
        for name in WINDOWS[1:]:
            share = power[name]["standard_cell_w"] / load
            figures[f"{name}_share"] = round(share, 4)
            ok = share <= IDLE_LIMIT
            if not ok:
                misses.append(name)
            print(f"  {name + '_share':<44} {share:<12.4f} bound at most {IDLE_LIMIT}  {'ok' if ok else 'MISS'}")
    except (Miss, OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        print("FAIL")
        return 1

    result = "FAIL" if misses else "PASS"
    lines = ["# Idle power against full load", f'result = "{result}"']
    for key, value in figures.items():
        lines.append(f'{key} = "{value}"' if isinstance(value, str) else f"{key} = {value}")
    lines.append(f'idle_share_bound = "at most {IDLE_LIMIT}"')
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"figures in {out}")
    print(result)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
