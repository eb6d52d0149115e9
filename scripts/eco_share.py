#!/usr/bin/env python3
import argparse
import sys

import odb_summary

# LIMITS OF THE ECO
CHANGED_SHARE_MAX = 0.03  # of the base's logic cells, added or resized
MOVE_MAX_UM = 2.0         # of any cell or block that the base has


def moves(base, eco):
    cells = {cell[0]: cell for cell in eco["cells"]}
    largest = (0.0, "")
    for name, _, _, x, y, _ in base["cells"]:
        if name in cells:
            move = abs(cells[name][3] - x) + abs(cells[name][4] - y)
            largest = max(largest, (move, name))
    blocks = {block["name"]: block for block in eco["blocks"]}
    for block in base["blocks"]:
        if block["name"] in blocks:
            box = blocks[block["name"]]["box"]
            move = abs(box[0] - block["box"][0]) + abs(box[1] - block["box"][1])
            largest = max(largest, (move, block["name"]))
    return largest


def main():
    parser = argparse.ArgumentParser(description="Cells that an ECO added, resized or moved")
    parser.add_argument("--base", required=True, help="the base's final database")
    parser.add_argument("--eco", required=True, help="the ECO's final database")
    args = parser.parse_args()

    try:
        base = odb_summary.read(args.base)
        eco = odb_summary.read(args.eco)
    except odb_summary.SummaryError as error:
        print(f"FAIL {error}")
        return 1
    if base["design"] != eco["design"]:
        print(f"FAIL the base holds {base['design']} and the ECO {eco['design']}")
        return 1
    if not base["cells"]:
        print(f"FAIL {args.base} has no cells")
        return 1

    base_masters = {cell[0]: cell[1] for cell in base["cells"]}
    eco_masters = {cell[0]: cell[1] for cell in eco["cells"]}
    added = [name for name in eco_masters if name not in base_masters]
    removed = [name for name in base_masters if name not in eco_masters]
    resized = [name for name, master in eco_masters.items()
               if name in base_masters and base_masters[name] != master]
    share = (len(added) + len(resized)) / len(base_masters)
    move, mover = moves(base, eco)

    print(f"{eco['design']}: {len(base_masters)} cells in the base, {len(eco_masters)} in the ECO")
    print(f"added {len(added)}, resized {len(resized)} (threshold swaps included), removed {len(removed)}")
    passed = True
    verdict = "PASS" if share <= CHANGED_SHARE_MAX else "FAIL"
    passed &= verdict == "PASS"
    print(f"{verdict} added or resized {share:.2%} of the cells, limit {CHANGED_SHARE_MAX:.0%}")
    verdict = "PASS" if move <= MOVE_MAX_UM else "FAIL"
    passed &= verdict == "PASS"
    print(f"{verdict} largest move of an existing cell {move:.3f} um (Manhattan){f' at {mover}' if move else ''}, "
          f"limit {MOVE_MAX_UM:.1f} um")
    verdict = "PASS" if not removed else "FAIL"
    passed &= verdict == "PASS"
    print(f"{verdict} cells removed {len(removed)}{f', e.g. {removed[:3]}' if removed else ''}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
