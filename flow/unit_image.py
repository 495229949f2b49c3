"""Layout picture by unit"""

import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# Legend entries with their colour and the instance names that seed them
UNITS = [
    ("Mesh input", 0xd62728, ("u_mesh_in", "u_rsp_in")),
    ("Transaction table", 0x1f77b4, ("u_txn_table",)),
    ("Directory pipeline", 0x2ca02c, ("u_dir_pipe", "u_dir_init")),
    ("Replay queue", 0xff7f0e, ("u_park_queue",)),
    ("Transaction payload", 0x9467bd, ("u_payload_store",)),
    ("Snoop issue", 0xe377c2, ("u_snoop_issue", "u_snoop_credit")),
    ("Completion, memory issue", 0x8c564b, ("u_completion_issue", "u_completion_credit", "u_memory_issue")),
    ("Memory command queue", 0x17becf, ("u_cmd_fifo",)),
    ("Register port", 0xbcbd22, ("u_cfg_port", "u_regs")),
]
NEUTRAL = len(UNITS)
UNASSIGNED = NEUTRAL + 1
NEUTRAL_ENTRY = ("Clock tree, resets, taps", 0xe2dccb)
UNASSIGNED_ENTRY = ("Not assigned", 0x808080)
UNIT_OF_PREFIX = {prefix: unit for unit, (_, _, prefixes) in enumerate(UNITS) for prefix in prefixes}

# Short macro names by instance name
MACRO_NAMES = [
    (r"u_dir_pipe\.g_bank\\\[(\d)\\\]\.g_macro\\\[(\d)\\\]", "dir\n{}.{}"),
    (r"u_park_queue\.g_ram\\\[(\d)\\\]", "park {}"),
    (r"u_payload_store\.u_row_(a|b)", "payload {}"),
]


def read(path):
    die, units, source, cells, nets = None, 0, "", {}, []
    with open(path) as data:
        for line in data:
            fields = line.split()
            if fields[0] == "die":
                die = [int(value) for value in fields[1:5]]
                units = int(fields[5])
            elif fields[0] == "source":
                source = fields[1]
            elif fields[0] == "inst":
                cells[int(fields[1])] = (fields[2], fields[3], [int(value) for value in fields[4:8]])
            elif fields[0] == "net":
                nets.append([int(value) for value in fields[1:]])
    if die is None or not cells:
        sys.exit(f"image: {path} holds no die or no cells")
    return die, units, source, cells, nets


def macro_label(name):
    for pattern, label in MACRO_NAMES:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    sys.exit(f"image: no short name for macro {name}")


def seed(cells):
    unit_of, by_name = {}, 0
    for index, (name, kind, _) in cells.items():
        prefix = name.split(".")[0]
        if kind in ("fill", "tap"):
            unit_of[index] = NEUTRAL
        elif prefix in UNIT_OF_PREFIX:
            unit_of[index] = UNIT_OF_PREFIX[prefix]
            by_name += 1
        elif kind == "macro":
            sys.exit(f"image: macro {name} belongs to no unit")
        elif kind == "clock" or prefix.endswith(("_mux", "_reset")):
            unit_of[index] = NEUTRAL
        elif prefix.startswith("u_"):
            sys.exit(f"image: {name} belongs to no unit of the legend")
    return unit_of, by_name


def spread(cells, nets, unit_of):
    nets_of = {index: [] for index in cells}
    for number, members in enumerate(nets):
        for index in members:
            nets_of[index].append(number)

    # Spread the units breadth first over the nets, in both directions. A
    # cell reached by several units in one step takes the one with most
    # neighbours there.
    frontier = [index for index, unit in unit_of.items() if unit < NEUTRAL]
    levels, contested = [], 0
    while frontier:
        votes = {}
        for index in frontier:
            unit = unit_of[index]
            for number in nets_of[index]:
                for other in nets[number]:
                    if other not in unit_of:
                        votes.setdefault(other, Counter())[unit] += 1
        for index, counter in votes.items():
            ranked = counter.most_common()
            if len(ranked) > 1:
                contested += 1
            unit_of[index] = ranked[0][0]
        frontier = list(votes)
        if frontier:
            levels.append(len(frontier))
    return levels, contested


def frame(x0, y0, x1, y1, width):
    corners = [db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)]
    return db.Path(corners, width)


def text(string, height, dbu):
    generator = db.TextGenerator.default_generator()
    lines = string.split("\n")
    region = db.Region()
    for row, line in enumerate(lines):
        shape = generator.text(line, dbu, height / generator.dheight())
        region += shape.moved(0, round(-row * 1.4 * height / dbu))
    return region


def main():
    data_path, image_path = sys.argv[1], sys.argv[2]
    die, units, source, cells, nets = read(data_path)

    # Assign by name, then by connectivity
    unit_of, by_name = seed(cells)
    levels, contested = spread(cells, nets, unit_of)
    for index in cells:
        unit_of.setdefault(index, UNASSIGNED)

    # Report the shares over the macros and logic cells
    kinds = Counter(kind for _, kind, _ in cells.values())
    logic = [index for index, (_, kind, _) in cells.items() if kind not in ("fill", "tap")]
    counts = Counter(unit_of[index] for index in logic)
    by_connection = sum(levels)
    neutral = counts[NEUTRAL]
    unassigned = counts[UNASSIGNED]
    total = len(logic)
    print(f"image: {len(cells)} instances, {total} macros and logic cells, {kinds['tap']} tap cells, "
          f"{kinds['fill']} filler and decap cells, which are not drawn")
    print(f"image: {by_name} ({100 * by_name / total:.2f}%) assigned by name, "
          f"{by_connection} ({100 * by_connection / total:.2f}%) by connectivity, "
          f"{neutral} ({100 * neutral / total:.2f}%) clock tree and resets, "
          f"{unassigned} ({100 * unassigned / total:.2f}%) not assigned")
    connected = {index for members in nets for index in members}
    isolated = sum(1 for index in logic if unit_of[index] == UNASSIGNED and index not in connected)
    print(f"image: {isolated} of the cells not assigned are on no net besides scan and clock nets")
    steps = ", ".join(str(count) for count in levels[:6])
    print(f"image: cells reached in each step {steps}{' ...' if len(levels) > 6 else ''} "
          f"({len(levels)} steps), {contested} reached by more than one unit at once")
    counts[NEUTRAL] += kinds["tap"]
    for unit, (label, _, _) in enumerate(UNITS):
        print(f"image: {label:<30} {counts[unit]:>7}")

    # Put the cells on one layer for each class, in database units
    layout = db.Layout()
    layout.dbu = 1 / units
    top = layout.create_cell("units")
    entries = UNITS + [NEUTRAL_ENTRY + ((),), UNASSIGNED_ENTRY + ((),)]
    layers = [layout.layer(unit + 1, 0) for unit in range(len(entries))]
    outline = layout.layer(100, 0)
    labels = layout.layer(101, 0)
    for index, (name, kind, box) in cells.items():
        if kind not in ("macro", "fill"):
            top.shapes(layers[unit_of[index]]).insert(db.Box(*box))

    # Outline the die and the macros, and name each macro in its upper end
    micron = units
    left, bottom, right, upper = die
    top.shapes(outline).insert(frame(left, bottom, right, upper, micron // 2))
    macros = 0
    for name, kind, (x0, y0, x1, y1) in cells.values():
        if kind != "macro":
            continue
        macros += 1
        top.shapes(outline).insert(frame(x0, y0, x1, y1, micron // 2))
        width = x1 - x0
        if width > 12 * micron:
            shape = text(macro_label(name), 4.0, layout.dbu)
            box = shape.bbox()
            shape.move(x0 + (width - box.width()) // 2 - box.left, y1 - 2 * micron - box.top)
        else:
            # Stand the name upright in the narrow two-port macros
            shape = text(macro_label(name), min(3.6, 0.6 * width / micron), layout.dbu)
            shape.transform(db.Trans(db.Trans.R90))
            box = shape.bbox()
            shape.move(x0 + (width - box.width()) // 2 - box.left, (y0 + y1 - box.height()) // 2 - box.bottom)
        top.shapes(labels).insert(shape)
    print(f"image: {macros} macros outlined")

    # Legend under the die, three entries to a row, with the source database
    columns = 3
    pitch = (right - left) // columns
    row_height = 6 * micron
    for entry, (label, _, _) in enumerate(entries):
        count = counts[entry]
        x = left + (entry % columns) * pitch
        y = bottom - 5 * micron - (entry // columns + 1) * row_height
        top.shapes(layers[entry]).insert(db.Box(x, y, x + 4 * micron, y + 4 * micron))
        top.shapes(outline).insert(frame(x, y, x + 4 * micron, y + 4 * micron, micron // 4))
        top.shapes(labels).insert(text(f"{label} {count:,}", 3.0, layout.dbu).moved(x + 6 * micron, y + micron // 3))
    rows = (len(entries) + columns - 1) // columns
    caption_y = bottom - 5 * micron - (rows + 1) * row_height
    top.shapes(labels).insert(text(f"ha_slice {source}, standard cells by unit", 3.0, layout.dbu)
                              .moved(left, caption_y + micron // 3))

    # Draw and save
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(unit + 1, colour) for unit, (_, colour, _) in enumerate(entries)] + [(100, 0x000000), (101, 0x000000)]
    for number, colour in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = 2 * micron
    window = db.DBox(left - margin, caption_y - margin, right + margin, upper + margin) * layout.dbu
    width = 1000
    height = round(width * window.height() / window.width())
    view.save_image_with_options(image_path, width, height, 0, 2, 0, window, False)
    print(f"image: wrote {image_path}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
