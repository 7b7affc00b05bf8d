"""Read back the GDS"""

import argparse
import collections
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

problems = []


def problem(message):
    problems.append(message)
    if len(problems) <= 20:
        print(f"problem: {message}")


def read_facts(path):
    facts = {"die": None, "macros": [], "masters": {}}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "DIE":
                facts["die"] = tuple(float(value) for value in fields[1:5])
            elif fields[0] == "MACRO":
                facts["macros"].append((fields[2], tuple(round(float(value), 3) for value in fields[4:8])))
            elif fields[0] == "MASTER":
                name, kind, count, width, height = fields[1:6]
                facts["masters"][name] = (kind, int(count), float(width), float(height))
    if facts["die"] is None or not facts["masters"]:
        sys.exit(f"VIEWS FAIL: gds: {path} lacks the die or the masters")
    return facts


def main():
    parser = argparse.ArgumentParser(description="Read back the GDS of the design")
    parser.add_argument("gds")
    parser.add_argument("facts")
    parser.add_argument("--design", default="afbin")
    arguments = parser.parse_args()
    facts = read_facts(arguments.facts)

    # Read the layout
    print(f"gds: reading {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        sys.exit(f"VIEWS FAIL: gds: {arguments.gds} does not read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.design]:
        sys.exit(f"VIEWS FAIL: gds: top cells {tops}, not {arguments.design} alone")
    top = layout.cell(arguments.design)

    # Outline
    x0, y0, x1, y1 = facts["die"]
    box = top.dbbox()
    tolerance = 0.001
    if box.left < x0 - tolerance or box.bottom < y0 - tolerance or box.right > x1 + tolerance or box.top > y1 + tolerance:
        problem(f"top cell spans {box}, beyond the die {facts['die']}")

    # Instances of the top cell by master, and the macros' boxes
    counts = collections.Counter()
    boxes = collections.defaultdict(list)
    macro_masters = {name for name, fields in facts["masters"].items() if fields[0] == "macro"}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] += instance.size()
        if name in macro_masters:
            kind, count, width, height = facts["masters"][name]
            placed = instance.dcplx_trans * db.DBox(0, 0, width, height)
            boxes[name].append(tuple(round(value, 3) for value in (placed.left, placed.bottom, placed.right, placed.top)))

    # Every master, as often as the layout places it
    # The kit has no drawn layout for its SRAM macros, so their cells may be empty.
    empty_macros = []
    for name, (kind, count, width, height) in sorted(facts["masters"].items()):
        cell = layout.cell(name)
        if cell is None:
            problem(f"no cell {name}")
            continue
        if counts[name] != count:
            problem(f"{counts[name]} instances of {name}, the layout has {count}")
        if cell.is_empty():
            if kind == "macro":
                empty_macros.append(name)
            else:
                problem(f"cell {name} is empty")

    # Macros where the layout puts them
    expected = collections.defaultdict(list)
    for name, placed in facts["macros"]:
        expected[name].append(placed)
    for name in sorted(macro_masters):
        if sorted(boxes[name]) != sorted(expected[name]):
            missing = sorted(set(expected[name]) - set(boxes[name]))
            extra = sorted(set(boxes[name]) - set(expected[name]))
            problem(f"{name} placed at {extra[:3]} where the layout has {missing[:3]}")

    others = sorted(name for name in counts if name not in facts["masters"])
    macros = sum(len(placed) for placed in expected.values())
    standard = sum(fields[1] for fields in facts["masters"].values() if fields[0] != "macro")
    summary = (f"top cell {arguments.design}, {standard} cells of {len(facts['masters']) - len(macro_masters)} masters "
               f"and {macros} macros of {len(macro_masters)} masters where the layout places them, "
               f"{len(others)} via cells; macros without drawn layout: {' '.join(empty_macros) or 'none'}")
    if problems:
        print(f"VIEWS FAIL: gds: {len(problems)} problems; {summary}")
        return 1
    print(f"VIEWS PASS: gds: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
