#!/usr/bin/env python3
"""Copy of a hand-off timing model with one pin's clock-to-output arc moved by a number of ps.

usage: handoff_moved_arc.py MODEL PIN SHIFT_PS COPY
"""
import re
import sys


def main():
    model, pin, shift, copy = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    lines = open(model).read().split("\n")

    # the first rising_edge group of the pin, up to the end of its cell_fall table
    in_pin = in_arc = False
    table = None
    moved = 0
    for number, line in enumerate(lines):
        found = re.match(r'\s*pin\("(.+)"\)', line)
        if found:
            if in_arc:
                break
            in_pin = found.group(1) == pin
            continue
        if not in_pin:
            continue
        if re.match(r"\s*timing_type : rising_edge;", line):
            in_arc = True
        elif in_arc and re.match(r"\s*cell_(rise|fall)\(", line):
            table = True
        elif in_arc and table and re.match(r'\s*values\("', line):
            head, values, tail = re.match(r'(\s*values\(")(.*)("\);)$', line).groups()
            values = ",".join("%.5f" % (float(value) + shift) for value in values.split(","))
            lines[number] = head + values + tail
            table = None
            moved += 1
            if moved == 2:
                break

    if moved != 2:
        sys.exit("handoff_moved_arc.py: no clock-to-output arc of %s in %s" % (pin, model))
    open(copy, "w").write("\n".join(lines))
    print("handoff_moved_arc.py: %s with the arc to %s moved by %+.1f ps" % (copy, pin, shift))


if __name__ == "__main__":
    main()
