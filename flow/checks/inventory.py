"""Layout inventory reader"""

import sys


class Unparsed(Exception):
    pass


# Exit 2 when the input cannot be read, 1 when a figure misses its target
def fail(program, message):
    print(f"{program}: FAIL: {message}")
    sys.exit(2)


def number(text, line):
    try:
        return float(text)
    except ValueError:
        raise Unparsed(f"not a number '{text}' in: {line}")


# Read the report of inventory.tcl
# Every line must parse, and the closing line must count the hold buffers.
def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error}")
    inventory = {"die": None, "core": None, "kinds": {}, "thresholds": {}, "holds": [], "end": None}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if inventory["end"] is not None:
            raise Unparsed(f"line after END: {line}")
        key = fields[0]
        if key == "INVENTORY" and len(fields) == 3:
            inventory["layout"] = fields[2]
        elif key in ("DIE", "CORE") and len(fields) == 5:
            inventory[key.lower()] = [number(field, line) for field in fields[1:]]
        elif key == "KIND" and len(fields) == 4:
            inventory["kinds"][fields[1]] = (int(number(fields[2], line)), number(fields[3], line))
        elif key == "VT" and len(fields) == 4:
            inventory["thresholds"][fields[1]] = (int(number(fields[2], line)), number(fields[3], line))
        elif key == "HOLD" and len(fields) == 5:
            inventory["holds"].append({"name": fields[1], "master": fields[2], "area": number(fields[3], line),
                                       "class": fields[4]})
        elif key == "END" and len(fields) == 4 and fields[2:] == ["hold", "buffers"]:
            inventory["end"] = int(number(fields[1], line))
        else:
            raise Unparsed(f"unparsed line: {line}")
    missing = [name for name in ("die", "core", "end") if inventory[name] is None]
    missing += [f"KIND {kind}" for kind in ("standard", "macro", "tap", "filler") if kind not in inventory["kinds"]]
    missing += [f"VT {vt}" for vt in ("R", "L", "SL", "none") if vt not in inventory["thresholds"]]
    if missing:
        raise Unparsed(f"{path} lacks {', '.join(missing)}")
    if inventory["end"] != len(inventory["holds"]):
        raise Unparsed(f"{path} lists {len(inventory['holds'])} hold buffers, its END line says {inventory['end']}")
    if inventory["kinds"]["standard"][1] <= 0:
        raise Unparsed(f"{path} has no standard-cell area")
    return inventory


def load(program, path):
    try:
        return read(path)
    except Unparsed as error:
        fail(program, str(error))
