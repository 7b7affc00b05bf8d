"""Outline aspect and core utilisation"""

import argparse

import inventory

# The specification's outline: 2.2:1 width to height, fixed from 63% starting utilisation
ASPECT = 2.2
ASPECT_TOLERANCE_PCT = 2.0
STARTING_UTILISATION_PCT = 63.0
# The starting figure is judged on the floorplan's database within one point.
UTILISATION_TOLERANCE_PCT = 1.0


def main():
    parser = argparse.ArgumentParser(description="Judge the outline and utilisation of a layout inventory")
    parser.add_argument("inventory")
    parser.add_argument("--starting", action="store_true",
                        help="the inventory is of the floorplan, so its utilisation is the starting one")
    arguments = parser.parse_args()
    report = inventory.load("outline", arguments.inventory)

    # Outline and utilisation
    x0, y0, x1, y1 = report["die"]
    width, height = x1 - x0, y1 - y0
    cx0, cy0, cx1, cy1 = report["core"]
    core_area = (cx1 - cx0) * (cy1 - cy0)
    if width <= 0 or height <= 0 or core_area <= 0:
        inventory.fail("outline", f"empty outline {report['die']} or core {report['core']}")
    aspect = width / height
    used = sum(report["kinds"][kind][1] for kind in ("standard", "macro", "tap"))
    utilisation = 100.0 * used / core_area
    print(f"outline: {report.get('layout', arguments.inventory)}")
    print(f"outline: die {width:.3f} x {height:.3f} um, aspect {aspect:.4f}:1")
    print(f"outline: core {cx1 - cx0:.3f} x {cy1 - cy0:.3f} um, {core_area:.1f} um2")
    for kind in ("standard", "macro", "tap"):
        print(f"outline: {kind} {report['kinds'][kind][1]:.1f} um2")
    print(f"outline: utilisation {utilisation:.2f}% of the core")

    failures = 0
    deviation = 100.0 * abs(aspect - ASPECT) / ASPECT
    if deviation > ASPECT_TOLERANCE_PCT:
        print(f"outline: FAIL: aspect {aspect:.4f}:1 is {deviation:.2f}% from {ASPECT}:1, "
              f"the limit is {ASPECT_TOLERANCE_PCT}%")
        failures += 1
    else:
        print(f"outline: aspect {aspect:.4f}:1 is {deviation:.2f}% from {ASPECT}:1, within {ASPECT_TOLERANCE_PCT}%")
    if arguments.starting:
        if abs(utilisation - STARTING_UTILISATION_PCT) > UTILISATION_TOLERANCE_PCT:
            print(f"outline: FAIL: starting utilisation {utilisation:.2f}%, the target is "
                  f"{STARTING_UTILISATION_PCT} +- {UTILISATION_TOLERANCE_PCT}%")
            failures += 1
        else:
            print(f"outline: starting utilisation {utilisation:.2f}%, within {UTILISATION_TOLERANCE_PCT} point "
                  f"of {STARTING_UTILISATION_PCT}%")
    else:
        print("outline: utilisation after the floorplan has no target; it is printed only")
    if failures:
        return 1
    print("outline: PASS")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
