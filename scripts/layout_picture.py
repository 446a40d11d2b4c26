# ==============================================================================
# layout_picture.py : shared drawing of the project's layout pictures
# ==============================================================================
# The pictures of the clock tree and of the ECO patch build a KLayout layout
# of plain shapes, one layer per colour, and save it as an image.
import klayout.db as db
import klayout.lay as lay


class Picture:
    def __init__(self, name):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.canvas = self.layout.create_cell(name)
        self.layers = []
        self.font = db.TextGenerator.default_generator()
        self.text_shapes = None

    def layer(self, colour, dither=0, width=0, fill=True):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, dither, width, fill))
        return self.canvas.shapes(index)

    def text(self, string, x, y, size):
        if self.text_shapes is None:
            self.text_shapes = self.layer(0x202020)
        region = self.font.text(string, self.layout.dbu, size / self.font.dheight())
        self.text_shapes.insert(region.moved(db.Point(round(x / self.layout.dbu), round(y / self.layout.dbu))))

    def save(self, path, box, width=1400, height=1000):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, colour, dither, line_width, fill in self.layers:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = 0
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = dither if fill else 1
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.max_hier()
        view.zoom_box(box)
        view.save_image(path, width, height)


def box(x, y, size):
    half = size / 2
    return db.DBox(x - half, y - half, x + half, y + half)
