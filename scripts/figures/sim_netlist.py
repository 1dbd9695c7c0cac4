#!/usr/bin/env python3
"""Run-time copy of a netlist for the power simulation, with no name that begins with an underscore."""

import argparse
import re
import sys
from pathlib import Path

# Verilator leaves names that begin with an underscore out of its dumps, and its option to keep
# them fails with an internal error on this bench, so those names get a prefix. The prefix is
# undone where the dump is matched to the database.
PREFIX = "pcu_n"
TOKEN = re.compile(r"(\\\S+\s)|(?<![\w$\\])(_[\w$]*)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if re.search(rf"(?<![\w$\\]){PREFIX}_", text):
        sys.exit(f"sim_netlist: {args.netlist} already has names beginning with {PREFIX}_")
    renamed = [0]

    def replace(match):
        if match.group(1):
            return match.group(1)
        renamed[0] += 1
        return PREFIX + match.group(2)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(TOKEN.sub(replace, text))
    print(f"sim_netlist: {renamed[0]} names given the prefix {PREFIX}, {args.out}")


if __name__ == "__main__":
    main()
