#!/usr/bin/env python3
"""Run-time copies of the memory macros' Liberty views with the read data modelled as register outputs."""

import argparse
import gzip
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, name, argument, start, open_brace):
        self.name = name
        self.argument = argument
        self.start = start
        self.open_brace = open_brace
        self.close_brace = None
        self.children = []

    def own_text(self, text):
        """The group's body without its child groups."""
        parts = []
        position = self.open_brace + 1
        for child in self.children:
            parts.append(text[position:child.start])
            position = child.close_brace + 1
        parts.append(text[position:self.close_brace])
        return "".join(parts)

    def attribute(self, text, name):
        match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*?)\"?\s*;", self.own_text(text))
        return match.group(1).strip() if match else None


def parse(text):
    root = Group("", "", 0, -1)
    stack = [root]
    statement = 0
    position = 0
    while position < len(text):
        char = text[position]
        if text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise Unreadable("comment never closed")
            position = end + 2
            continue
        if char == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise Unreadable("string never closed")
            position = end + 1
            continue
        if char == "{":
            # a complex attribute may end without a semicolon, so the header is the last call before the brace
            match = re.search(r"(\w+)\s*\(([^()]*)\)\s*$", text[statement:position])
            if not match:
                raise Unreadable(f"unreadable group header {text[statement:position].strip()[:60]!r}")
            group = Group(match.group(1), match.group(2).strip().strip('"'), statement + match.start(), position)
            stack[-1].children.append(group)
            stack.append(group)
            statement = position + 1
        elif char == "}":
            if len(stack) == 1:
                raise Unreadable("closing brace without a group")
            stack.pop().close_brace = position
            statement = position + 1
        elif char == ";":
            statement = position + 1
        position += 1
    if len(stack) != 1:
        raise Unreadable(f"group {stack[-1].name}({stack[-1].argument}) never closed")
    return root


def clocked_outputs(text, cell):
    """Output pins and buses of a cell whose only arcs start at a clock edge, with that edge."""
    found = []
    for port in cell.children:
        if port.name not in ("pin", "bus") or port.attribute(text, "direction") != "output":
            continue
        edges = set()
        for timing in (child for child in port.children if child.name == "timing"):
            kind = timing.attribute(text, "timing_type")
            clock = timing.attribute(text, "related_pin")
            if kind not in ("rising_edge", "falling_edge") or not clock:
                raise Unreadable(f"{cell.argument}/{port.argument}: arc {kind} from {clock} is no clock edge")
            edges.add((clock, kind))
        if len(edges) != 1:
            raise Unreadable(f"{cell.argument}/{port.argument}: {len(edges)} clock edges, expected exactly one")
        if port.attribute(text, "function") is not None:
            raise Unreadable(f"{cell.argument}/{port.argument} already has a function")
        found.append((port, *edges.pop()))
    return found


def registered_copy(text):
    """The Liberty text with a flip-flop group for every read clock of every memory cell."""
    insertions = []
    memories = 0
    for library in parse(text).children:
        for cell in (child for child in library.children if child.name == "cell"):
            if not any(child.name == "memory" for child in cell.children):
                continue
            memories += 1
            if any(child.name in ("ff", "latch", "ff_bank", "latch_bank", "statetable") for child in cell.children):
                raise Unreadable(f"{cell.argument} already has a sequential group")
            outputs = clocked_outputs(text, cell)
            if not outputs:
                raise Unreadable(f"{cell.argument} has no output clocked by an edge")
            states = {}
            for port, clock, kind in outputs:
                state = states.setdefault((clock, kind), f"IQ_{clock}_{'rise' if kind == 'rising_edge' else 'fall'}")
                insertions.append((port.open_brace + 1, f'\n        function : "{state}";'))
            groups = []
            for (clock, kind), state in states.items():
                edge = clock if kind == "rising_edge" else f"!{clock}"
                # The outputs hold their state as far as the estimate goes, because the
                # read data's own activity comes from the simulation dump.
                groups.append(f'\n    ff ({state}, {state}N) {{\n        clocked_on : "{edge}";\n'
                              f'        next_state : "{state}";\n    }}')
            insertions.append((cell.open_brace + 1, "".join(groups)))
    for position, addition in sorted(insertions, reverse=True):
        text = text[:position] + addition + text[position:]
    return text, memories


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--list", required=True, help="file for the Liberty set with the copies in place")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    Path(args.list).unlink(missing_ok=True)
    libraries = []
    copies = 0
    for lib in args.libs:
        path = Path(lib)
        try:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as stream:
                text = stream.read()
            if "memory" not in text:
                libraries.append(str(path))
                continue
            copy, memories = registered_copy(text)
        except (OSError, UnicodeDecodeError, Unreadable) as error:
            print(f"memory_liberty: {path}: {error}", file=sys.stderr)
            return 1
        if memories == 0:
            libraries.append(str(path))
            continue
        target = out_dir / path.name.removesuffix(".gz")
        target.write_text(copy)
        libraries.append(str(target.resolve()))
        copies += 1
        print(f"memory_liberty: {memories} memory cell(s) of {path.name} registered in {target}")
    if copies == 0:
        print("memory_liberty: no memory cell in the Liberty set", file=sys.stderr)
        return 1
    Path(args.list).write_text(" ".join(libraries) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
