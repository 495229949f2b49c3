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
from unit_image import NEUTRAL, NEUTRAL_ENTRY, UNASSIGNED, UNASSIGNED_ENTRY, UNITS, seed, spread  # noqa: E402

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


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_counts.py CELLS")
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
