# Pin order of a level

import argparse
import csv
import os
import sys
import traceback

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from block_database import Unusable, read_block, say  # noqa: E402

LEVELS = {"rbr_port", "rbr_switch", "whitney_rbr"}
SIDES = ["north", "east", "south", "west"]
SUPPLY_TYPES = {"POWER", "GROUND"}
COLUMNS = ["pin", "direction", "side", "layer", "x_um", "y_um", "offset_um"]


def microns(value, dbu):
    """A coordinate in um, with a fourth decimal only where a centre falls between database units."""
    return f"{value / dbu:.3f}" if float(value).is_integer() else f"{value / dbu:.4f}"


def touched_sides(box, die):
    """The die edges that a shape reaches from inside the die."""
    sides = []
    if box.yMax() == die.yMax():
        sides.append("north")
    if box.xMax() == die.xMax():
        sides.append("east")
    if box.yMin() == die.yMin():
        sides.append("south")
    if box.xMin() == die.xMin():
        sides.append("west")
    return sides


def pin_rows(block):
    """One row for each shape of each signal terminal, and the faults that stop the order."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    rows = []
    faults = []
    supplies = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in SUPPLY_TYPES:
            supplies += 1
            continue
        direction = bterm.getIoType().lower()
        shapes = [box for pin in bterm.getBPins() if pin.getPlacementStatus() != "NONE"
                  for box in pin.getBoxes()]
        if not shapes:
            faults.append(f"{name}: no placed shape")
            continue
        for box in shapes:
            layer = box.getTechLayer().getName() if box.getTechLayer() is not None else "none"
            where = (f"{layer} ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) - "
                     f"({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})")
            inside = (box.xMin() >= die.xMin() and box.yMin() >= die.yMin()
                      and box.xMax() <= die.xMax() and box.yMax() <= die.yMax())
            sides = touched_sides(box, die) if inside else []
            if not inside:
                faults.append(f"{name}: shape {where} leaves the die")
                continue
            if not sides:
                faults.append(f"{name}: shape {where} lies on no edge of the die")
                continue
            if len(sides) > 1:
                faults.append(f"{name}: shape {where} lies on the {' and '.join(sides)} edges, so its side is unclear")
                continue
            side = sides[0]
            center_x = (box.xMin() + box.xMax()) / 2
            center_y = (box.yMin() + box.yMax()) / 2
            offset = center_x - die.xMin() if side in ("north", "south") else center_y - die.yMin()
            rows.append({
                "pin": name,
                "direction": direction,
                "side": side,
                "layer": layer,
                "x_um": microns(center_x, dbu),
                "y_um": microns(center_y, dbu),
                "offset_um": microns(offset, dbu),
                "key": (SIDES.index(side), offset, name),
            })
    rows.sort(key=lambda row: row["key"])
    return rows, faults, supplies


def main():
    parser = argparse.ArgumentParser(
        description="Write the pin order of a level: every signal terminal's side, layer and position on the die "
                    "outline, sorted by side and position. Run it from the project root with "
                    "'openroad -python -no_splash'. It fails on a terminal without a placed shape and on a shape "
                    "that lies on no edge of the die.")
    parser.add_argument("database")
    parser.add_argument("output")
    arguments = parser.parse_args()
    stage = os.path.splitext(os.path.basename(arguments.database))[0]

    # Read the database
    try:
        say(f"reading {arguments.database}")
        block = read_block(arguments.database)
    except Unusable as error:
        say(f"FAIL database: {error}")
        say("PIN ORDER FAIL")
        return 1
    level = block.getName()
    if level not in LEVELS:
        say(f"FAIL level: {level} is no level of Whitney-RBR")
        say("PIN ORDER FAIL")
        return 1

    # Find each shape's side and position
    say(f"ordering the {len(block.getBTerms()):,} terminals of {level} at stage {stage}")
    rows, faults, supplies = pin_rows(block)
    if faults:
        for fault in faults:
            say(f"FAIL {fault}")
        say(f"{len(faults):,} terminals or shapes have no place on the outline, so {arguments.output} is not written")
        say(f"PIN ORDER FAIL {level}")
        return 1
    for side in SIDES:
        on_side = [row for row in rows if row["side"] == side]
        if on_side:
            layers = sorted({row["layer"] for row in on_side})
            say(f"  {side}: {len(on_side):,} pins on {', '.join(layers)}, "
                f"offsets {on_side[0]['offset_um']} to {on_side[-1]['offset_um']} um")

    # Write the order
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/pin_order.py from {arguments.database} "
                     f"(level {level}, stage {stage}). Do not edit.\n")
        handle.write(f"# Die {microns(die.xMax() - die.xMin(), dbu)} x {microns(die.yMax() - die.yMin(), dbu)} um. "
                     f"Positions are shape centres in um from the die origin. The offset runs from the west end "
                     f"of the north and south sides and from the south end of the east and west sides. "
                     f"{supplies} supply terminals are left out.\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    say(f"wrote {len(rows):,} pins to {arguments.output}")
    say(f"PIN ORDER PASS {level}")
    return 0


if __name__ == "__main__":
    try:
        code = main()
    except Exception as error:
        traceback.print_exc(file=sys.stdout)
        say(f"FAIL crash: {type(error).__name__}: {error}")
        say("PIN ORDER FAIL")
        code = 2
    sys.stdout.flush()
    os._exit(code)
