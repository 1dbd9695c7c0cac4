"""Small drawing layer over klayout for the layout, clock and drop pictures, in microns."""

import klayout.db as db
import klayout.lay as lay

# klayout's sans-serif stroke font, scaled with the text size
TEXT_FONT = "3"


class Drawing:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.layers = {}
        self.masks = {}

    def layer(self, name, fill=None, frame=None, width=1, pattern=0):
        """A drawing layer, drawn in the order of creation. fill or frame None leaves that part out."""
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.layers[name] = index
        self.styles.append((index, fill, frame, width, pattern))
        return name

    def shapes(self, name):
        return self.top.shapes(self.layers[name])

    def box(self, name, x0, y0, x1, y1):
        self.shapes(name).insert(db.DBox(x0, y0, x1, y1))

    def region(self, name, region):
        self.shapes(name).insert(region)

    def line(self, name, x0, y0, x1, y1):
        self.shapes(name).insert(db.DEdge(x0, y0, x1, y1))

    def text(self, name, string, x, y, size, rotate=False, background=0xffffff):
        """Text that starts at (x, y), centred on y, or reading upward from there when rotated."""
        # klayout marks the origin of every text with a dot. The text starts one space to the
        # right of its origin, and a patch in the background colour covers the dot.
        trans = db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y))
        text = db.DText(" " + string, trans)
        text.size = size
        text.halign = 0
        text.valign = 1
        self.shapes(name).insert(text)
        patch = 0.25 * size
        self.masks.setdefault(background, []).append(db.DBox(x - patch, y - patch, x + patch, y + patch))

    def save(self, path, window, width, oversampling=3):
        """Writes the window (x0, y0, x1, y1) as a PNG of the given width."""
        for colour, boxes in self.masks.items():
            name = self.layer(f"mask {colour:06x}", fill=colour)
            for box in boxes:
                self.shapes(name).insert(box)
        self.masks = {}

        x0, y0, x1, y1 = window
        height = int(round(width * (y1 - y0) / (x1 - x0)))
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", TEXT_FONT)
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("no-stipple", "false")
        cellview = view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, line_width, pattern in self.styles:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = cellview
            node.width = line_width
            node.dither_pattern = pattern if fill is not None else 1
            if fill is not None:
                node.fill_color = fill
            if frame is not None:
                node.frame_color = frame
            else:
                node.frame_color = fill if fill is not None else 0xffffff
                node.width = 0
            node.text_color = frame if frame is not None else (fill or 0)
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, oversampling, 0, db.DBox(x0, y0, x1, y1), False)
        return width, height


def mix(colour, weight, background=0xffffff):
    """The colour faded toward the background, weight 1 keeping it as it is."""
    channels = []
    for shift in (16, 8, 0):
        front = (colour >> shift) & 0xff
        back = (background >> shift) & 0xff
        channels.append(int(round(back + (front - back) * weight)) << shift)
    return channels[0] | channels[1] | channels[2]


def ramp(fraction, stops=((0.0, 0x2c7bb6), (0.25, 0x00a6ca), (0.5, 0x90eb9d), (0.75, 0xf9d057), (1.0, 0xd7191c))):
    """A colour from blue (0) to red (1)."""
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low) if high > low else 0.0
            return mix(high_colour, weight, low_colour)
    return stops[-1][1]
