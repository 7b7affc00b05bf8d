"""Hold-buffer area share"""

import argparse
import collections

import inventory

# The specification's limit: hold buffers under 7% of standard-cell area
LIMIT_PCT = 7.0


def main():
    parser = argparse.ArgumentParser(description="Judge the hold-buffer area share of a layout inventory")
    parser.add_argument("inventory")
    arguments = parser.parse_args()
    report = inventory.load("hold_buffers", arguments.inventory)

    # Share in total and per macro class
    cell_area = report["kinds"]["standard"][1]
    by_class = collections.defaultdict(lambda: [0, 0.0])
    for hold in report["holds"]:
        by_class[hold["class"]][0] += 1
        by_class[hold["class"]][1] += hold["area"]
    total = sum(hold["area"] for hold in report["holds"])
    share = 100.0 * total / cell_area
    print(f"hold_buffers: {report.get('layout', arguments.inventory)}")
    print(f"hold_buffers: standard-cell area {cell_area:.1f} um2")
    print(f"{'class':<28} {'buffers':>8} {'area um2':>10} {'share %':>8}")
    for name in sorted(by_class):
        count, area = by_class[name]
        print(f"{name:<28} {count:>8} {area:>10.2f} {100.0 * area / cell_area:>8.3f}")
    print(f"{'total':<28} {len(report['holds']):>8} {total:>10.2f} {share:>8.3f}")

    if share >= LIMIT_PCT:
        print(f"hold_buffers: FAIL: {share:.2f}% of standard-cell area, the limit is under {LIMIT_PCT}%")
        return 1
    print(f"hold_buffers: PASS: {share:.2f}% of standard-cell area, under {LIMIT_PCT}%")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
