import re
import sys

import klayout.db as kdb
import klayout.lay as klay

def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def placed_cells(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for entry in components.split(";"):
        match = pattern.search(entry)
        if match:
            name, master, x, y, orient = match.groups()
            yield name, master, int(x) / units, int(y) / units, orient


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 2 or "--" not in arguments:
        sys.exit("usage: cell_picture.py PATTERN DEF LEF... -- IMAGE X0 Y0 X1 Y1 [IMAGE X0 Y0 X1 Y1 ...]")
    split = arguments.index("--")
    marked = re.compile(arguments[0])
    def_file, lef_files = arguments[1], arguments[2:split]
    windows = arguments[split + 1:]
    sizes = master_sizes(lef_files)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("txfb")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["cell", "macro", "new"], 1)}
    for name, master, x, y, orient in placed_cells(def_file):
        if master.startswith("sg13g2_fill"):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "new" if marked.match(name) else ("macro" if master.startswith("RM_") else "cell")
        top.shapes(layers[kind]).insert(kdb.DBox(x, y, x + width, y + height))

    view = klay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("txfb").cell_index(), index)
    for kind, colour, pattern in (("cell", 0xd8d8d8, 0), ("macro", 0x8080a0, 0), ("new", 0xe01010, 0)):
        properties = klay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (list(layers).index(kind) + 1, index + 1)
        properties.fill_color = colour
        properties.frame_color = 0x404040 if kind != "new" else colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    for position in range(0, len(windows), 5):
        image, x0, y0, x1, y1 = windows[position:position + 5]
        view.zoom_box(kdb.DBox(float(x0), float(y0), float(x1), float(y1)))
        width = 600 if float(x1) - float(x0) < 1000 else 1200
        height = int(width * (float(y1) - float(y0)) / (float(x1) - float(x0)))
        view.save_image(image, width, height)


if __name__ == "__main__":
    main()
