#!/usr/bin/env python3
"""Compare two finished runs of the flow, file by file, leaving out only the dates that the writers stamp.

    python3 runs/25-compare-results.py RESULTS_A RESULTS_B REPORT_A REPORT_B

RESULTS_* are the flow's results folders (results/asap7/pcu/base) and REPORT_* sign-off's report.json
of each run. The DEF and the netlist are compared byte for byte, the SPEF without its *DATE line, and
the GDS record by record without the dates of BGNLIB and BGNSTR. Sign-off's figures are compared
one by one, and those that measure run time are printed but not compared. Prints one line a file and
ends with status 1 on any difference or on a file that is missing or cannot be read.
"""
import hashlib
import json
import struct
import sys

TIMES = {"rtl_simulation_s"}


def plain(path):
    with open(path, "rb") as f:
        return hashlib.sha256(f.read()).hexdigest()


def spef(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for line in f:
            if not line.startswith(b"*DATE"):
                h.update(line)
    return h.hexdigest()


def gds(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        data = f.read()
    i = 0
    ended = False
    while i + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[i:i + 4])
        if length < 4 or i + length > len(data):
            raise ValueError(f"unreadable GDS record at byte {i}")
        if kind not in (0x0102, 0x0502):  # BGNLIB, BGNSTR carry the dates
            h.update(data[i:i + length])
        i += length
        if kind == 0x0400:  # ENDLIB
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    return h.hexdigest()


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    a, b, report_a, report_b = sys.argv[1:]
    differ = 0
    for name, digest in (("6_final.def", plain), ("6_final.v", plain), ("6_final.spef", spef),
                         ("6_final.gds", gds)):
        try:
            same = digest(f"{a}/{name}") == digest(f"{b}/{name}")
        except (OSError, ValueError) as error:
            print(f"compare: {name}: {error}")
            differ += 1
            continue
        print(f"compare: {name} {'same' if same else 'DIFFERS'}")
        differ += not same
    try:
        fa = json.load(open(report_a))["figures"]
        fb = json.load(open(report_b))["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"compare: sign-off figures: {error}")
        raise SystemExit(1)
    for key in sorted(set(fa) | set(fb)):
        if fa.get(key) != fb.get(key):
            if key in TIMES:
                print(f"compare: figure {key} {fa.get(key)} and {fb.get(key)} (run time, not compared)")
            else:
                print(f"compare: figure {key} DIFFERS: {fa.get(key)} and {fb.get(key)}")
                differ += 1
    print(f"compare: {len(set(fa) | set(fb))} sign-off figures, {differ} differences")
    raise SystemExit(1 if differ else 0)


main()
