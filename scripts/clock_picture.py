"""Draws the clock trees: buffers and gates coloured by level, flight lines from each driver to its loads."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "reports"))

import drawing  # noqa: E402
import layout_table  # noqa: E402

TREE_LINE = 0x8c8c8c
LEAF_LINE = drawing.mix(0x8c8c8c, 0.3)
REGISTER = drawing.mix(0x909090, 0.35)
MACRO = 0xeeeeee
CHARACTER_WIDTH = 0.85

# Tree cells are drawn as squares of this size, far larger than the cells, so that each can be seen.
MARK = 1.4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="table written by scripts/reports/layout_table.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--caption", default="")
    arguments = parser.parse_args()

    layout = layout_table.Layout(arguments.table)
    die_x0, die_y0, die_x1, die_y1 = layout.die
    for port, cells in layout.trees.items():
        if not any(layout_table.REPEATER.match(cell.master) for cell in cells):
            raise SystemExit(f"{arguments.table}: no clock buffer is reached from {port}, so there is no tree to draw")
    tree = [cell for cell in layout.cells.values() if cell.kind == "clock"]
    deepest = max(cell.level for cell in tree)
    picture = drawing.Drawing()

    # layers, back to front
    picture.layer("core", fill=0xf6f6f6)
    picture.layer("macro", fill=MACRO, frame=0xa0a0a0)
    picture.layer("register", fill=REGISTER)
    picture.layer("leaf line", frame=LEAF_LINE)
    picture.layer("tree line", frame=TREE_LINE)
    for level in range(deepest + 1):
        picture.layer(f"level {level}", fill=drawing.ramp(level / max(deepest, 1)), frame=0x303030)
    picture.layer("gate", frame=0x000000, width=2)
    picture.layer("die", frame=0x404040)
    picture.layer("port", fill=0x000000)
    picture.layer("text", frame=0x000000)

    picture.box("core", *layout.core)
    picture.box("die", *layout.die)
    for macro in layout.macros():
        picture.box("macro", *macro.box)
    for cell in layout.cells.values():
        if cell.kind == "register":
            picture.box("register", *cell.box)

    # flight lines, from the port or the driver to every load
    ports = {name: box for name, _, _, box in layout.ports}
    counts = {"tree line": 0, "leaf line": 0}
    for net in layout.nets.values():
        if net.driver is not None and net.driver[0].kind == "clock":
            start = net.driver[0].centre
        elif any(port in layout_table.CLOCK_PORTS for port in net.ports):
            x0, y0, x1, y1 = ports[net.ports[0]]
            start = ((x0 + x1) / 2, (y0 + y1) / 2)
        else:
            continue
        for load, _ in net.loads:
            layer = "tree line" if load.kind == "clock" else "leaf line"
            counts[layer] += 1
            picture.line(layer, *start, *load.centre)

    # buffers and gates
    gates = 0
    for cell in tree:
        x, y = cell.centre
        picture.box(f"level {cell.level}", x - MARK / 2, y - MARK / 2, x + MARK / 2, y + MARK / 2)
        if layout_table.CLOCK_GATE.match(cell.master):
            gates += 1
            picture.box("gate", x - MARK, y - MARK, x + MARK, y + MARK)

    # clock pins with their names
    size = 3.0
    for port in layout_table.CLOCK_PORTS:
        x0, y0, x1, y1 = ports[port]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        picture.box("port", x - 0.6, y - 0.6, x + 0.6, y + 0.6)
        if y < (die_y0 + die_y1) / 2:
            picture.text("text", port, x - size, die_y0 - 2.5 - size * CHARACTER_WIDTH * (len(port) + 1),
                         size, rotate=True)
        else:
            picture.text("text", port, x - size, die_y1 + 2.5, size, rotate=True)

    # legend below the die: the level scale, then the marks and lines
    margin = 6.0
    text_size = 2.8
    row = 5.4
    top = die_y0 - 14.0
    picture.text("text", "level: buffers and gates between the clock pin and the cell", die_x0 - margin + 2.0,
                 top, text_size)
    scale_width = (die_x1 - die_x0) * 0.8
    step = scale_width / (deepest + 1)
    for level in range(deepest + 1):
        x = die_x0 - margin + 2.0 + level * step
        picture.box(f"level {level}", x, top - row - 1.6, x + step, top - row + 1.6)
        if level % 5 == 0 or level == deepest:
            picture.text("text", str(level), x + step / 2 - 0.9 * text_size, top - 2 * row, text_size)
    entries = (
        ("gate", f"clock gate ({gates})"),
        ("tree line", f"net between tree cells ({counts['tree line']} loads)"),
        ("leaf line", f"net to a register or macro ({counts['leaf line']} loads)"),
        ("register", "register"),
    )
    for index, (layer, text) in enumerate(entries):
        y = top - (3 + index) * row
        x = die_x0 - margin + 2.0
        if layer == "gate":
            picture.box("level 0", x + 1.8, y - 0.7, x + 3.2, y + 0.7)
            picture.box(layer, x + 1.1, y - 1.4, x + 3.9, y + 1.4)
        elif layer.endswith("line"):
            picture.line(layer, x, y, x + 5.0, y)
        else:
            picture.box(layer, x, y - 1.6, x + 5.0, y + 1.6)
        picture.text("text", text, x + 6.0, y, text_size)
    bottom = top - (3 + len(entries)) * row
    caption = f"{layout.design} clock trees, {len(tree)} buffers and gates, levels 0 to {deepest}"
    if arguments.caption:
        caption += f", {arguments.caption}"
    picture.text("text", caption, die_x0 - margin + 2.0, bottom, text_size)

    window = (die_x0 - margin, bottom - row, die_x1 + margin, die_y1 + 16.0)
    width, height = picture.save(arguments.out, window, arguments.width)
    print(f"{arguments.out}: {width} x {height}, {len(tree)} tree cells, {gates} gates, levels 0 to {deepest}")


if __name__ == "__main__":
    main()
