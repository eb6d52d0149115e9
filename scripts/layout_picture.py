import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

METALS = {"M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
BOUNDARY = (100, 0)
DIEAREA = (235, 0)

# Signal wires are at most 0.032 um wide on M4 to M7, and the narrowest power strap is 0.12 um.
SIGNAL_WIDTH = 0.05

PHYSICAL_CELLS = ("FILLER*", "DECAP*", "TAPCELL*")
MEMORIES = ("fakeregfile_64x64", "fakeram7_256x32")

# Metals of each level's own signal wires, and pieces to cut its outline into
LEVELS = {
    "quad": (["M5", "M6", "M7"], 1),
    "ingress": (["M6"], 1),
    "crossbar": (["M5", "M6"], 5),
}
PARTITIONS = {"quad": ["ingress", "crossbar"]}

# Picture layers, listed top first as the view paints them. Cells have a frame because a row
# thinner than a pixel is otherwise not filled at all.
STYLE = [
    # name, fill, frame, dither, frame width
    ("die", None, 0x303030, 1, 2),
    ("partition", None, 0x000000, 1, 3),
    ("route", 0xd06000, 0xd06000, 0, 1),
    ("memory", 0xc03030, 0x801818, 5, 2),
    ("cells", 0x90b4dc, 0x90b4dc, 0, 1),
]


def memory_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as lef:
            text = lef.read()
        pattern = r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)"
        for name, width, height in re.findall(pattern, text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def is_empty(cell):
    return cell.is_empty() and cell.child_instances() == 0


def read_design(gds, level, partitions):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(level)
    if top is None:
        sys.exit(f"{gds} holds no cell {level}")

    # PARTITION LAYOUT
    # Only a partition that the top holds as an empty cell is read in. Overwriting keeps the
    # standard cells that both files carry from being drawn twice.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in partitions:
        name = os.path.splitext(os.path.basename(path))[0]
        index = layout.cell_by_name(name)
        if index is None:
            sys.exit(f"{gds} does not place {name}")
        if is_empty(layout.cell(index)):
            layout.read(path, options)
            print(f"{name}: read from {path}")
        else:
            print(f"{name}: already in {gds}")
    return layout, top


def picture_regions(layout, top, sizes, route_layers):
    dbu = layout.dbu
    regions = {}

    # MEMORY OUTLINES
    # The kit's memories have no layout, so their abstract's size is drawn at each instance.
    outline = layout.layer()
    memories = []
    for cell in layout.each_cell():
        if cell.name in sizes and is_empty(cell):
            width, height = sizes[cell.name]
            cell.shapes(outline).insert(db.DBox(0, 0, width, height))
            memories.append(cell.name)
    regions["memory"] = db.Region(top.begin_shapes_rec(outline))
    count = {}
    for name in memories:
        iterator = top.begin_shapes_rec(outline)
        iterator.unselect_all_cells()
        iterator.select_cells(name)
        count[name] = db.Region(iterator).count()

    # CELL AREA
    iterator = top.begin_shapes_rec(layout.find_layer(*BOUNDARY))
    for pattern in PHYSICAL_CELLS:
        iterator.unselect_cells(pattern)
    regions["cells"] = db.Region(iterator).merged()

    # OUTLINES
    diearea = layout.find_layer(*DIEAREA)
    regions["die"] = db.Region(top.shapes(diearea))
    iterator = top.begin_shapes_rec(diearea)
    iterator.min_depth = 1
    regions["partition"] = db.Region(iterator)

    # TOP ROUTING
    regions["route"] = db.Region()
    for name in route_layers:
        metal = layout.find_layer(METALS[name], 0)
        if metal is None:
            continue
        wires = db.Region(top.shapes(metal))
        wires.merged_semantics = False
        regions["route"] += wires.with_bbox_min(0, int(round(SIGNAL_WIDTH / dbu)), False)

    return regions, count


# A narrow outline is cut into pieces along its height, set side by side with the south end on the left.
def fold(regions, pieces):
    die = regions["die"].bbox()
    height = (die.height() + pieces - 1) // pieces
    gap = die.width() // 4
    folded = {name: db.Region() for name in regions}
    for piece in range(pieces):
        window = db.Box(die.left, die.bottom + piece * height, die.right, die.bottom + (piece + 1) * height)
        shift = db.Trans(piece * (die.width() + gap), -piece * height)
        for name, region in regions.items():
            folded[name] += (region & db.Region(window)).transformed(shift)
    return folded


def render(regions, dbu, png, size):
    layout = db.Layout()
    layout.dbu = dbu
    cell = layout.create_cell("picture")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, fill, frame, dither, width) in enumerate(STYLE, start=1):
        cell.shapes(layout.layer(number, 0)).insert(regions[name])
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.frame_color = frame
        props.fill_color = fill if fill is not None else frame
        props.dither_pattern = dither
        props.width = width
        view.insert_layer(view.end_layers(), props)
    view.active_cellview().cell = cell
    view.max_hier()

    box = cell.dbbox()
    margin = 0.01 * max(box.width(), box.height())
    box = box.enlarged(margin, margin)
    scale = size / max(box.width(), box.height())
    width, height = round(box.width() * scale), round(box.height() * scale)
    view.save_image_with_options(png, width, height, 0, 2, 0, box, False)
    print(f"{png}: {width} x {height} px")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--build", default="build", help="build folder of the run")
    parser.add_argument("--gds", help="final GDS of the level, by default from the build folder")
    parser.add_argument("--views", help="folder of the partitions' views, by default from the build folder")
    parser.add_argument("--lef", action="append", help="abstract of a memory without layout")
    parser.add_argument("--png", help="by default runs/LEVEL_layout.png")
    parser.add_argument("--size", type=int, default=800, help="long side in pixels")
    args = parser.parse_args()

    level = args.level
    gds = args.gds or f"{args.build}/flow/{level}/results/asap7/{level}/base/6_final.gds"
    views = args.views or f"{args.build}/views"
    partitions = [f"{views}/{name}/{name}.gds" for name in PARTITIONS.get(level, [])]
    lefs = args.lef or [f"{os.environ['FLOW_HOME']}/platforms/asap7/lef/{name}.lef" for name in MEMORIES]
    png = args.png or f"runs/{level}_layout.png"
    route, pieces = LEVELS[level]

    layout, top = read_design(gds, level, partitions)
    regions, count = picture_regions(layout, top, memory_sizes(lefs), route)
    for name, placed in sorted(count.items()):
        print(f"{name}: {placed} placed")
    print(f"memories: {sum(count.values())} placed")
    if pieces > 1:
        regions = fold(regions, pieces)
    render(regions, layout.dbu, png, args.size)


if __name__ == "__main__":
    main()
