#!/usr/bin/env python3
"""Idle windows that carry the load window's activity, shifted in time, so every clock runs as under load."""

import argparse
import shutil
import sys
from pathlib import Path


def shifted(source, target, start_ps, offset_ps, end_ps):
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            out.write(line)
            if line.startswith("$enddefinitions"):
                break
        for line in stream:
            if line.startswith("#"):
                time = int(line[1:]) + offset_ps
                if time > end_ps:
                    out.write(f"#{end_ps}\n")
                    return
                out.write(f"#{time}\n")
            else:
                out.write(line)
    sys.exit(f"idle_clocks_running: {source} ends before {end_ps - offset_ps} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dumps", required=True, help="folder with windows.txt and the dumps of the three windows")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dumps = Path(args.dumps)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    windows = {}
    for line in (dumps / "windows.txt").read_text().splitlines():
        name, start, end = line.split()
        windows[name] = (round(float(start) * 1000), round(float(end) * 1000))
    load_start, load_end = windows["load"]
    shutil.copy(dumps / "load.vcd", out / "load.vcd")
    for name in ("idle_empty", "idle_stalled"):
        start, end = windows[name]
        if end - start > load_end - load_start:
            sys.exit(f"idle_clocks_running: the {name} window is longer than the load window")
        shifted(dumps / "load.vcd", out / f"{name}.vcd", start, start - load_start, end)
    shutil.copy(dumps / "windows.txt", out / "windows.txt")
    print(f"idle_clocks_running: both idle windows replaced by load activity in {out}")


if __name__ == "__main__":
    main()
