#!/usr/bin/env python3
"""Group the rows of runs/24-hold-buffers.tcl into the kinds of the run records' tables.

    python3 runs/24-hold-kinds.py < study.log

The study prints one row for each set of sink kinds that a chain of hold buffers reaches. A chain
whose sinks are of several kinds is counted with the first of them in this order: memory write
data, memory address and enables, scan link, register D, logic gate inputs only, and clock gate or
scan enable pins. A scan flop's SE pin (SDFHx1/SE) counts as a scan enable, and a chain that reaches
no input pin (the study's kind "mixed:" with no sinks) is counted on its own. A kind with no timed
sink shows - as its least slack. The script stops on any row that it cannot read or place, and when
the rows' buffers do not add up to the study's count.
"""
import re
import sys

ORDER = ["memory write data", "memory address and enables", "scan link", "register D",
         "logic gate inputs only", "clock gate and scan enable pins", "no input reached"]


def sink_class(sink):
    if sink in ("memory wd", "memory wdata"):
        return 0
    if sink.startswith("memory "):
        return 1
    if sink == "scan link":
        return 2
    if sink == "register D":
        return 3
    if sink.startswith("clock gate") or sink == "other SDFHx1/SE":
        return 5
    if sink.startswith("other "):
        return 4
    raise SystemExit(f"hold-kinds: unknown sink kind '{sink}'")


def main():
    total = None
    rows = []
    header = False
    for line in sys.stdin:
        if not line.startswith("study "):
            continue
        m = re.match(r"study \w+, parasitics .*: (\d+) hold buffers in (\d+) chains$", line.strip())
        if m:
            if total is not None:
                raise SystemExit("hold-kinds: two study counts in the input")
            total = int(m.group(1))
            continue
        if line.split()[1] == "kind":
            header = True
            continue
        fields = line.split()
        # kind, then chains, buffers, mW, mean slack, least slack, launch, capture, skew, require
        if len(fields) < 11:
            raise SystemExit(f"hold-kinds: unread row: {line.rstrip()}")
        kind = " ".join(fields[1:-9])
        chains, buffers = int(fields[-9]), int(fields[-8])
        watts = float(fields[-7])
        least = float("inf") if fields[-5] == "-" else float(fields[-5])
        if kind == "mixed:":
            # a chain that reaches no input pin at all
            rows.append((6, chains, buffers, watts, least))
            continue
        sinks = kind[len("mixed: "):].split(", ") if kind.startswith("mixed: ") else [kind]
        rows.append((min(sink_class(s) for s in sinks), chains, buffers, watts, least))
    if total is None or not header or not rows:
        raise SystemExit("hold-kinds: no study table in the input")
    if sum(r[2] for r in rows) != total:
        raise SystemExit(f"hold-kinds: rows hold {sum(r[2] for r in rows)} buffers, the study counts {total}")
    print(f"{'kind':34s} {'chains':>7s} {'buffers':>8s} {'mW':>7s} {'least slack ps':>15s}")
    for index, name in enumerate(ORDER):
        group = [r for r in rows if r[0] == index]
        if not group:
            print(f"{name:34s} {0:7d} {0:8d} {0.0:7.2f} {'-':>15s}")
            continue
        least = min(r[4] for r in group)
        least = "-" if least == float("inf") else f"{least:.1f}"
        print(f"{name:34s} {sum(r[1] for r in group):7d} {sum(r[2] for r in group):8d} "
              f"{sum(r[3] for r in group):7.2f} {least:>15s}")
    print(f"{'all':34s} {sum(r[1] for r in rows):7d} {sum(r[2] for r in rows):8d} {sum(r[3] for r in rows):7.2f}")


main()
