#!/usr/bin/env python3
"""Toggle counts of the netlist's nets over one window, written as SAIF on the pins of every cell."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"vcd_saif: {message}", file=sys.stderr)
    sys.exit(1)


class Signal:
    __slots__ = ("value", "since", "high", "toggles")

    def __init__(self):
        self.value = None
        self.since = 0
        self.high = 0
        self.toggles = 0


def read_header(stream, scope):
    """Variables directly in the scope: scalar name -> code, vector name -> (code, msb, lsb)."""
    path = []
    scalars = {}
    vectors = {}
    timescale = None
    text = ""
    for line in stream:
        text += line
        if "$end" not in line:
            continue
        tokens = text.split()
        text = ""
        if not tokens:
            continue
        if tokens[0] == "$timescale":
            timescale = "".join(tokens[1:-1])
        elif tokens[0] == "$scope":
            path.append(tokens[2])
        elif tokens[0] == "$upscope":
            path.pop()
        elif tokens[0] == "$var" and path == scope:
            width, code, name = int(tokens[2]), tokens[3], tokens[4]
            if width == 1 and (len(tokens) == 6 or re.fullmatch(r"\[\d+\]", tokens[5])):
                scalars[name + (tokens[5] if len(tokens) == 7 else "")] = code
            else:
                match = re.fullmatch(r"\[(\d+):(\d+)\]", tokens[5]) if len(tokens) == 7 else None
                if not match or int(match.group(1)) - int(match.group(2)) + 1 != width:
                    fail(f"unreadable vector {' '.join(tokens)}")
                vectors[name] = (code, int(match.group(1)), int(match.group(2)))
        elif tokens[0] == "$enddefinitions":
            return scalars, vectors, timescale
    fail("no $enddefinitions")


# A name that holds the divider, as the kept adders' cells do, is no SAIF identifier. The reader
# takes the quoted form of an instance name, with its escapes, as the name itself.
def saif_instance(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*", name):
        return name
    quoted = name.replace("\\", "\\\\").replace('"', '\\"')
    return f'"{quoted}" cell'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--pins", required=True, help="instance, pin and net, tab separated")
    parser.add_argument("--scope", required=True, help="scope of the netlist in the dump, dot separated")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.vcd) as stream:
        scalars, vectors, timescale = read_header(stream, args.scope.split("."))
        if timescale != "1ps":
            fail(f"timescale {timescale}, 1ps expected")
        if not scalars:
            fail(f"no nets under {args.scope} in {args.vcd}")
        start = round(args.from_ns * 1000)
        end = round(args.to_ns * 1000)
        if end <= start:
            fail("empty window")

        # one counter per scalar code and per vector bit
        counters = {}
        for code in scalars.values():
            counters[code] = Signal()
        for code, msb, lsb in vectors.values():
            counters[code] = [Signal() for _ in range(msb - lsb + 1)]

        def update(signal, value, time):
            if signal.value is None:
                signal.value = value
                signal.since = time
                return
            if value == signal.value:
                return
            if time > start:
                if signal.value == "1":
                    signal.high += time - max(signal.since, start)
                signal.toggles += 1
            signal.value = value
            signal.since = time

        time = None
        first_time = None
        for line in stream:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                if first_time is None:
                    first_time = time
                if time > end:
                    break
                continue
            if head in "01xz":
                signal = counters.get(line[1:].rstrip("\n"))
                if signal is not None:
                    update(signal, head, time)
            elif head == "b":
                value, code = line[1:].split()
                bits = counters.get(code)
                if bits is not None:
                    value = value.rjust(len(bits), "0")
                    for index, signal in enumerate(bits):
                        update(signal, value[len(bits) - 1 - index], time)
            elif head == "$" or head == "\n":
                continue
            elif head == "r":
                fail(f"real variable in the dump: {line.strip()}")
        if first_time is None or first_time > start:
            fail(f"the dump starts at {first_time} ps, after the window start {start} ps")
        if time is None or time < end:
            fail(f"the dump ends at {time} ps, before the window end {end} ps")

    def durations(signal):
        if signal.value is None:
            return None
        high = signal.high + (end - max(signal.since, start) if signal.value == "1" else 0)
        return end - start - high, high, signal.toggles

    # the simulation netlist's prefix on names that begin with an underscore
    def lookup(net):
        name = net.replace("\\", "")
        if name.startswith("_"):
            name = "pcu_n" + name
        code = scalars.get(name)
        if code is not None:
            return counters[code]
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match and match.group(1) in vectors:
            code, msb, lsb = vectors[match.group(1)]
            return counters[code][int(match.group(2)) - lsb]
        return None

    # pins grouped by instance; the ports sit on the netlist's own top instance
    instances = {}
    missing = []
    pins = 0
    for line in Path(args.pins).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"unreadable pin line {line!r}")
        instance, pin, net = fields
        pins += 1
        signal = lookup(net)
        found = durations(signal) if signal is not None else None
        if found is None:
            missing.append(net)
            continue
        instances.setdefault(instance, []).append((pin, found))

    with open(args.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {end - start})\n")
        scope = args.scope.split(".")
        for name in scope:
            out.write(f"(INSTANCE {name}\n")
        for instance, entries in instances.items():
            if instance:
                out.write(f"(INSTANCE {saif_instance(instance)}\n")
            out.write("  (NET\n")
            for pin, (low, high, toggles) in entries:
                pin_name = pin.replace("[", "\\[").replace("]", "\\]")
                out.write(f"    ({pin_name} (T0 {low}) (T1 {high}) (TX 0) (TC {toggles}))\n")
            out.write("  )\n")
            if instance:
                out.write(")\n")
        out.write(")" * len(scope) + "\n)\n")

    distinct = sorted(set(missing))
    print(f"vcd_saif: {pins} pins, {pins - len(missing)} with activity, {len(distinct)} nets not in the dump"
          + (f" (first {', '.join(distinct[:5])})" if distinct else ""))
    print(f"vcd_saif: window {start} to {end} ps, {args.out}")


if __name__ == "__main__":
    main()
