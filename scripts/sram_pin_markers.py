# DRC markers on the SRAMs' own supply pins

import argparse
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from block_database import Unusable, read_block, say  # noqa: E402

SRAM_PREFIX = "fakeregfile_"
RULES = ("M4.W.3",)
SLACK_UM = 0.001


def placed_box(inst, box):
    """A box of a master, in the coordinates of the block that holds inst."""
    placed = inst.getBBox()
    width, height = placed.getDX(), placed.getDY()
    xs = [box.xMin(), box.xMax()]
    ys = [box.yMin(), box.yMax()]
    orient = inst.getOrient()
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        raise Unusable(f"{inst.getName()} is turned by 90 degrees")
    if orient in ("R180", "MY"):
        xs = [width - x for x in xs]
    if orient in ("R180", "MX"):
        ys = [height - y for y in ys]
    return (placed.xMin() + min(xs), placed.yMin() + min(ys), placed.xMin() + max(xs), placed.yMin() + max(ys))


def sram_boxes(block, partitions):
    """Outlines of every SRAM in the block, its partitions' included, in um."""
    scale = block.getDbUnitsPerMicron()
    boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(SRAM_PREFIX):
            box = inst.getBBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        elif master.getName() in partitions:
            for inner in partitions[master.getName()].getInsts():
                if inner.getMaster().getName().startswith(SRAM_PREFIX):
                    boxes.append(placed_box(inst, inner.getBBox()))
    return [tuple(value / scale for value in box) for box in boxes]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("violations", help="the sign-off run's drc/violations.txt")
    parser.add_argument("database", help="the level's database")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=DATABASE")
    args = parser.parse_args()
    try:
        if not os.path.isfile(args.violations):
            raise Unusable(f"no marker file {args.violations}")
        block = read_block(args.database)
        partitions = {}
        for entry in args.partition:
            name, _, path = entry.partition("=")
            partitions[name] = read_block(path)
        srams = sram_boxes(block, partitions)
        markers, lines = [], 0
        with open(args.violations) as text:
            for number, line in enumerate(text, 1):
                fields = line.split()
                if not fields:
                    continue
                lines += 1
                if len(fields) != 5:
                    raise Unusable(f"{args.violations}:{number} is not 'RULE X0 Y0 X1 Y1'")
                if fields[0] in RULES:
                    markers.append((number, fields[0], *map(float, fields[1:])))
        if lines == 0:
            raise Unusable(f"{args.violations} holds no marker at all, so the deck's output was not read")
        outside = []
        for number, rule, x0, y0, x1, y1 in markers:
            if not any(left - SLACK_UM <= min(x0, x1) and max(x0, x1) <= right + SLACK_UM
                       and bottom - SLACK_UM <= min(y0, y1) and max(y0, y1) <= top + SLACK_UM
                       for left, bottom, right, top in srams):
                outside.append(f"line {number}: {rule} ({x0}, {y0}) ({x1}, {y1})")
        say(f"{len(markers)} markers of {', '.join(RULES)} among {lines}; {len(srams)} SRAMs; "
            f"{len(markers) - len(outside)} on an SRAM, {len(outside)} elsewhere")
        for miss in outside[:20]:
            say(f"  off the SRAMs: {miss}")
        if outside:
            say("SRAM PIN MARKERS FAIL")
            return 1
        say("SRAM PIN MARKERS PASS")
        return 0
    except (Unusable, ValueError) as error:
        say(f"FAIL: {error}")
        say("SRAM PIN MARKERS FAIL")
        return 1
    except Exception:
        traceback.print_exc(file=sys.stdout)
        say("FAIL: the check crashed")
        say("SRAM PIN MARKERS FAIL")
        return 2


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
