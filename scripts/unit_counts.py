"""Cell counts by unit on a database

Reads a cell list written by flow/unit_dump.tcl. Each cell is given a unit
as in the unit picture (flow/unit_image.py): by its instance name where the
name keeps the RTL hierarchy, otherwise by connectivity, so that the split
of the unnamed cells between neighbouring units is an estimate. Flops keep
their RTL names. Cells that a flow step added are counted by the prefix of
their name. Prints the counts as a reStructuredText table.
"""

import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from unit_image import NEUTRAL, NEUTRAL_ENTRY, UNASSIGNED, UNASSIGNED_ENTRY, UNIT_OF_PREFIX, UNITS, seed, spread  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
ADDED = re.compile(r"^([A-Za-z]+)")


def read(path):
    cells, nets, source = {}, [], ""
    with open(path) as data:
        for line in data:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "source":
                source = fields[1]
            elif fields[0] == "inst":
                if len(fields) != 9:
                    sys.exit(f"counts: {path}: an instance line without its master: {line.strip()}")
                cells[int(fields[1])] = (fields[2], fields[3], fields[8])
            elif fields[0] == "net":
                nets.append([int(value) for value in fields[1:]])
            elif fields[0] != "die":
                sys.exit(f"counts: {path}: unread line: {line.strip()}")
    if not cells:
        sys.exit(f"counts: {path} holds no cells")
    return source, cells, nets


def assign(cells, nets):
    shaped = {index: (name, kind, None) for index, (name, kind, _) in cells.items()}
    unit_of, _ = seed(shaped)
    spread(shaped, nets, unit_of)
    for index in cells:
        unit_of.setdefault(index, UNASSIGNED)
    return unit_of


def origin(name):
    """The flow step that added a cell, or None for a synthesized cell"""
    if "." in name or name.startswith(("_", "\\", "ha_slice")):
        return None
    match = ADDED.match(name)
    return match.group(1) if match else None


def tally(path):
    source, cells, nets = read(path)
    unit_of = assign(cells, nets)
    flops, logic, added, classes = Counter(), Counter(), Counter(), Counter()
    for index, (name, kind, master) in cells.items():
        if kind in ("fill", "tap", "macro"):
            continue
        unit = unit_of[index]
        step = origin(name)
        if step is None:
            logic[unit] += 1
            if FLOP.match(master):
                flops[unit] += 1
        else:
            added[unit] += 1
            classes[step] += 1
    return source, flops, logic, added, classes


def synthesis(path):
    """Flops and cells by unit from Yosys's statistics of a hierarchical
    synthesis, where each module's local counts exclude its submodules"""
    flops, cells = Counter(), Counter()
    module, in_counts, modules = None, False, 0
    with open(path) as data:
        for line in data:
            header = re.match(r"^=== (\S+) ===$", line.strip())
            if header:
                module = header.group(1)
                in_counts = module != "design"
                if in_counts:
                    modules += 1
                continue
            if module is None or not in_counts:
                continue
            fields = line.split()
            if len(fields) == 3 and fields[2] == "cells":
                cells[unit_of_module(module)] += int(fields[0])
            elif len(fields) == 3 and re.match(r"^[A-Z][A-Za-z0-9_]*_ASAP7_", fields[2]):
                if FLOP.match(fields[2]):
                    flops[unit_of_module(module)] += int(fields[0])
            elif "Chip area for module" in line:
                module = None
    if not modules:
        sys.exit(f"counts: {path} holds no module statistics")
    return flops, cells


def unit_of_module(module):
    """The legend entry of a module, by its first instance below the top"""
    if module == "ha_slice":
        return "Top level"
    path = module.split("$", 1)[1] if "$" in module else module
    parts = path.split(".")
    if len(parts) < 2:
        sys.exit(f"counts: no instance path in module name {module}")
    prefix = parts[1]
    if prefix in UNIT_OF_PREFIX:
        return UNITS[UNIT_OF_PREFIX[prefix]][0]
    if prefix.endswith(("_mux", "_reset")):
        return NEUTRAL_ENTRY[0]
    return prefix.removeprefix("u_").replace("_", " ").capitalize()


def print_synthesis(path):
    flops, cells = synthesis(path)
    print(f"Flops and cells by unit in {path}, from scripts/unit_counts.py")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Unit\n     - Flops\n     - Cells")
    order = [label for label, _, _ in UNITS] + sorted(set(cells) - {label for label, _, _ in UNITS})
    for label in order:
        if cells[label]:
            print(f"   * - {label}\n     - {flops[label]:,}\n     - {cells[label]:,}")
    print(f"   * - Total\n     - {sum(flops.values()):,}\n     - {sum(cells.values()):,}")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--synthesis":
        print_synthesis(sys.argv[2])
        return
    if len(sys.argv) != 2:
        sys.exit("usage: unit_counts.py CELLS | unit_counts.py --synthesis STATISTICS")
    source, flops, logic, added, classes = tally(sys.argv[1])
    labels = [label for label, _, _ in UNITS] + [NEUTRAL_ENTRY[0], UNASSIGNED_ENTRY[0]]
    print(f"Cells of {source} by unit, from scripts/unit_counts.py")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["Unit", "Flops", "Synthesized cells", "Cells added by the flow", "Placed cells"]
    print("   * - " + "\n     - ".join(header))
    totals = [0] * 4
    for unit, label in enumerate(labels):
        row = [flops[unit], logic[unit], added[unit], logic[unit] + added[unit]]
        if not any(row):
            continue
        totals = [a + b for a, b in zip(totals, row)]
        print("   * - " + "\n     - ".join([label] + [f"{value:,}" for value in row]))
    print("   * - " + "\n     - ".join(["Total"] + [f"{value:,}" for value in totals]))
    print()
    print("Cells added by the flow, by the prefix of their name:")
    print()
    for step, count in classes.most_common():
        print(f"- ``{step}``: {count:,}")


if __name__ == "__main__":
    main()
