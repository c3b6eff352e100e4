"""Layout picture from a DEF and its LEFs."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Cell classes by name, first match wins, each with its colour
CLASSES = [
    ("fill", re.compile(r"^(TAPCELL|FILLER|DECAP)"), 0x283028),
    ("flops", re.compile(r"^(SDF|DFF|DHL|DLL)"), 0x40c0ff),
    ("clock gates", re.compile(r"^ICG"), 0xff40ff),
    ("buffers", re.compile(r"^(BUF|HB|CKINV)"), 0xffc040),
    ("logic", re.compile(r"_ASAP7_"), 0x40d060),
    ("memories", re.compile(r"^fake"), 0xb04040),
    ("blocks", re.compile(r"."), 0xc0c0c0),
]

# Only the top strap layer is drawn, as outlines over the cells, since signal wires would hide them
STRAPS = {"M7": 0xc8c850}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--mark", help="file of instance names to draw in white, one a line")
    args = parser.parse_args()
    marked = set()
    if args.mark:
        with open(args.mark) as handle:
            marked = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    # The cells name a GDS with FOREIGN, so take their LEF geometry instead
    config.macro_resolution_mode = 1
    config.produce_blockages = True
    config.instance_property_name = 1
    options.lefdef_config = config
    source = db.Layout()
    source.read(args.def_file, options)
    placed = source.top_cell()

    # Copy each placed cell as a box on the layer of its class
    layout = db.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell(placed.name)
    layers = {name: layout.layer(1000 + index, 0, name) for index, (name, _, _) in enumerate(CLASSES)}
    counts = dict.fromkeys(layers, 0)
    mark_layer = layout.layer(3000, 0, "marked")
    found = set()
    for inst in placed.each_inst():
        if inst.cell.name.upper().startswith("VIA"):
            continue

        # Draw a marked cell as a white square a few pixels wide around it
        name = str(inst.property(1) or "").replace("\\", "")
        if name in marked:
            halo = int(1.2 / layout.dbu)
            top.shapes(mark_layer).insert(inst.bbox().enlarged(halo, halo))
            found.add(name)
        for name, pattern, _ in CLASSES:
            if pattern.search(inst.cell.name):
                top.shapes(layers[name]).insert(inst.bbox())
                counts[name] += 1
                break

    # Draw the cells first, then the straps, blockages and pins over them
    colours = {name: colour for name, _, colour in CLASSES}
    styles = {index: (colours[name], 2 if name == "blocks" else 0) for name, index in layers.items()}
    for index in source.layer_indexes():
        name = source.get_info(index).name or ""
        if name in STRAPS:
            style = (STRAPS[name], 1)
        elif name.endswith("BLK"):
            style = (0xff8080, 9)
        elif name.endswith(".PIN"):
            style = (0xffffff, 0)
        else:
            continue
        target = layout.layer(2000 + len(styles), 0, name)
        top.shapes(target).insert(placed.shapes(index))
        styles[target] = style

    if marked:
        missing = marked - found
        if missing:
            raise SystemExit("layout_image: no cell " + " ".join(sorted(missing)[:5]))
        styles[mark_layer] = (0xffffff, 0)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    cellview = view.create_layout(True)
    view.cellview(cellview).layout().assign(layout)
    view.cellview(cellview).cell = view.cellview(cellview).layout().top_cell()
    for index, (colour, pattern) in styles.items():
        info = layout.get_info(index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)

    view.max_hier_levels = 1
    box = top.dbbox()
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    height = int(args.width * box.height() / box.width()) + 1
    view.save_image(args.out, args.width, height)
    summary = ", ".join(f"{count} {name}" for name, count in counts.items() if count)
    if marked:
        summary += f", {len(found)} marked"
    print(f"layout_image: {args.out} ({args.width} x {height}), {summary}")


if __name__ == "__main__":
    main()
