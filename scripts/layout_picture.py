"""Draws the layout for the README: cells coloured by unit, the spare modules, the macros with their names, the pins."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "reports"))
import klayout.db as db  # noqa: E402

import drawing  # noqa: E402
import layout_table  # noqa: E402

UNIT_COLOURS = {
    "input and queues": 0x4e79a7,
    "snap and position buffer": 0xf28e2b,
    "lane 0": 0x59a14f,
    "lane 1": 0x76b7b2,
    "compaction": 0xedc948,
    "record store": 0xb07aa1,
    "AHB and configuration": 0xe15759,
    "top level": 0x9c755f,
}
GREY = 0xbab0ac
SPARE = 0x000000
CORE = 0xf2f2f2
MACRO = 0xe4e4e4

# Cells are drawn this much larger on each side, so that a unit reads as one area and not as a
# speckle of single cells between the fill. A spare module, two rows high, is drawn larger still.
GROWTH = 0.2
SPARE_GROWTH = 0.8

# width of a character of the text font, as a share of the text size
CHARACTER_WIDTH = 0.85

# pin groups by name, with the unit whose colour they take
PIN_GROUPS = (
    ("west pins (geo_)", ("geo_",), UNIT_COLOURS["input and queues"]),
    ("east pins (rast_)", ("rast_",), UNIT_COLOURS["record store"]),
    ("north pins (ahb_, hclk, hresetn)", ("ahb_", "hclk", "hresetn"), UNIT_COLOURS["AHB and configuration"]),
    ("south pins (clk, rst_n, scan_)", ("clk", "rst_n", "scan_"), 0x303030),
)


def pin_group(name):
    for label, prefixes, _ in PIN_GROUPS:
        for prefix in prefixes:
            if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
                return label
    raise SystemExit(f"port {name} belongs to no pin group")


def macro_label(name, characters):
    """The instance name on one line, or broken after the wrapper when it is too long."""
    wrapper, _, leaf = name.partition(".")
    whole = f"{wrapper}/{leaf}"
    return [whole] if len(whole) + 1 <= characters else [wrapper + "/", leaf]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="table written by scripts/reports/layout_table.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--caption", default="")
    arguments = parser.parse_args()

    layout = layout_table.Layout(arguments.table)
    die_x0, die_y0, die_x1, die_y1 = layout.die
    picture = drawing.Drawing()

    # layers, back to front
    picture.layer("core", fill=CORE)
    picture.layer("mesh", frame=drawing.mix(0x6f8fb8, 0.35, CORE))
    picture.layer("grey", fill=GREY)
    for unit in layout_table.UNIT_NAMES:
        picture.layer(unit, fill=UNIT_COLOURS[unit])
    picture.layer("spare", fill=SPARE)
    picture.layer("macro", fill=MACRO, frame=0x404040)
    picture.layer("swatch", frame=0x808080)
    picture.layer("die", frame=0x404040)
    for label, _, colour in PIN_GROUPS:
        picture.layer(label, fill=colour)
    picture.layer("text", frame=0x000000)

    picture.box("core", *layout.core)
    picture.box("die", *layout.die)

    # standard cells
    regions = {name: db.Region() for name in ["grey"] + layout_table.UNIT_NAMES}
    spares = db.Region()
    spare_modules = set()
    dbu = picture.layout.dbu
    for cell in layout.cells.values():
        if cell.kind in ("physical", "macro"):
            continue
        if cell.name.startswith("spare_"):
            spares.insert(db.DBox(*cell.box).to_itype(dbu))
            spare_modules.add(cell.name.split("_")[1])
            continue
        target = "grey" if cell.kind in ("clock", "repair") else cell.unit
        regions[target].insert(db.DBox(*cell.box).to_itype(dbu))
    for name, region in regions.items():
        picture.region(name, region.sized(int(round(GROWTH / dbu))).merged())
    picture.region("spare", spares.sized(int(round(SPARE_GROWTH / dbu))).merged())

    # supply mesh, drawn as outlines only
    for _, _, box in layout.straps:
        picture.box("mesh", *box)

    # macros and their names, reading upward in the tall ones
    size = 1.9
    step = size * 1.4
    inset = 0.8
    for macro in layout.macros():
        x0, y0, x1, y1 = macro.box
        picture.box("macro", x0, y0, x1, y1)
        rotate = (y1 - y0) > 2 * (x1 - x0)
        length = y1 - y0 if rotate else x1 - x0
        lines = macro_label(macro.name, (length - 2 * inset) / (CHARACTER_WIDTH * size))
        start = (length - CHARACTER_WIDTH * size * (max(map(len, lines)) + 1)) / 2
        for index, line in enumerate(lines):
            across = (index - (len(lines) - 1) / 2) * step
            if rotate:
                picture.text("text", line, (x0 + x1) / 2 + across, y0 + start, size, rotate=True, background=MACRO)
            else:
                picture.text("text", line, x0 + start, (y0 + y1) / 2 - across, size, background=MACRO)

    # pins, as ticks outside the die edge
    tick = 2.4
    half = 0.16
    counts = {label: 0 for label, _, _ in PIN_GROUPS}
    for name, _, _, box in layout.ports:
        if name in ("VDD", "VSS"):
            continue
        label = pin_group(name)
        counts[label] += 1
        x0, y0, x1, y1 = box
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        edge = min(distances, key=distances.get)
        if edge == "west":
            picture.box(label, die_x0 - tick, y - half, die_x0, y + half)
        elif edge == "east":
            picture.box(label, die_x1, y - half, die_x1 + tick, y + half)
        elif edge == "south":
            picture.box(label, x - half, die_y0 - tick, x + half, die_y0)
        else:
            picture.box(label, x - half, die_y1, x + half, die_y1 + tick)

    # legend below the die
    margin = 5.0
    entries = [(unit, unit) for unit in layout_table.UNIT_NAMES]
    entries += [("grey", "clock tree and repair buffers"), ("spare", f"spare modules, {len(spare_modules)}"),
                ("core", "fill, decap and tap cells"), ("macro", "macro"),
                ("mesh", "M8 and M9 supply mesh")]
    entries += [(label, f"{label}, {counts[label]}") for label, _, _ in PIN_GROUPS]
    columns = 2
    rows = (len(entries) + columns - 1) // columns
    row_height = 5.4
    column_width = (die_x1 - die_x0 + 2 * margin) / columns
    legend_top = die_y0 - tick - 4.0
    text_size = 2.8
    for index, (layer, text) in enumerate(entries):
        column, row = divmod(index, rows)
        x = die_x0 - margin + 2.0 + column * column_width
        y = legend_top - (row + 0.5) * row_height
        if layer == "mesh":
            picture.box(layer, x + 0.8, y - 1.6, x + 2.0, y + 1.6)
            picture.box(layer, x + 3.0, y - 1.6, x + 4.2, y + 1.6)
        else:
            picture.box(layer, x, y - 1.6, x + 5.0, y + 1.6)
            picture.box("swatch", x, y - 1.6, x + 5.0, y + 1.6)
        picture.text("text", text, x + 6.0, y, text_size)
    caption_y = legend_top - (rows + 0.6) * row_height
    caption = f"{layout.design}, {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um"
    if arguments.caption:
        caption += f", {arguments.caption}"
    picture.text("text", caption, die_x0 - margin + 2.0, caption_y, text_size)

    window = (die_x0 - margin, caption_y - row_height / 2 - 1.0, die_x1 + margin, die_y1 + margin)
    width, height = picture.save(arguments.out, window, arguments.width)
    print(f"{arguments.out}: {width} x {height}, {os.path.getsize(arguments.out)} bytes")


if __name__ == "__main__":
    main()
