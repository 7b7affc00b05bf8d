"""SLVT share of standard cells"""

import argparse

import inventory

# The specification's limit: SLVT at most 25% of cells
LIMIT_PCT = 25.0


def main():
    parser = argparse.ArgumentParser(description="Judge the SLVT share of a layout inventory")
    parser.add_argument("inventory")
    arguments = parser.parse_args()
    report = inventory.load("slvt_share", arguments.inventory)

    # Count standard cells by threshold
    cells, cell_area = report["kinds"]["standard"]
    counted = sum(count for count, _ in report["thresholds"].values())
    if counted != cells:
        inventory.fail("slvt_share", f"thresholds count {counted} cells, the inventory {cells}")
    print(f"slvt_share: {report.get('layout', arguments.inventory)}")
    print(f"{'threshold':<10} {'cells':>8} {'share %':>8} {'area um2':>10} {'area %':>8}")
    for vt in ("R", "L", "SL", "none"):
        count, area = report["thresholds"][vt]
        print(f"{vt:<10} {count:>8} {100.0 * count / cells:>8.2f} {area:>10.1f} {100.0 * area / cell_area:>8.2f}")

    share = 100.0 * report["thresholds"]["SL"][0] / cells
    if share > LIMIT_PCT:
        print(f"slvt_share: FAIL: {share:.2f}% of {cells} standard cells are SLVT, the limit is {LIMIT_PCT}%")
        return 1
    print(f"slvt_share: PASS: {share:.2f}% of {cells} standard cells are SLVT, at most {LIMIT_PCT}%")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
