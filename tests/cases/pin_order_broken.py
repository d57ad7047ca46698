# Pin order on broken copies

import argparse
import os
import subprocess
import sys
import tempfile

import odb

OPENROAD = os.environ.get("OPENROAD", "openroad")
SCRIPT = "scripts/pin_order.py"

# Pins broken in the copies, present at every level
MOVED_PIN = "clk"
MOVED_BY_UM = 2.0
REMOVED_PIN = "rst_n"


def say(text):
    print(text, flush=True)


def run_order(database, output):
    command = [OPENROAD, "-python", "-no_splash", "-threads", "1", SCRIPT, database, output]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout


def move_inwards(block, name, distance_um):
    """Replace the pin's shape by one moved the given distance from its edge towards the die's centre."""
    bterm = block.findBTerm(name)
    if bterm is None:
        raise ValueError(f"no pin {name}")
    die = block.getDieArea()
    step = round(distance_um * block.getDbUnitsPerMicron())
    pin = bterm.getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    shift_x = step if x0 == die.xMin() else -step if x1 == die.xMax() else 0
    shift_y = step if y0 == die.yMin() else -step if y1 == die.yMax() else 0
    status = pin.getPlacementStatus()
    odb.dbBPin_destroy(pin)
    moved = odb.dbBPin_create(bterm)
    odb.dbBox_create(moved, layer, x0 + shift_x, y0 + shift_y, x1 + shift_x, y1 + shift_y)
    moved.setPlacementStatus(status)
    return f"{name} moved {distance_um} um inwards on {layer.getName()}"


def remove_shape(block, name):
    """Take every shape off the pin, so that it is left unplaced."""
    bterm = block.findBTerm(name)
    if bterm is None:
        raise ValueError(f"no pin {name}")
    for pin in bterm.getBPins():
        odb.dbBPin_destroy(pin)
    return f"{name} without a shape"


def check_copy(source, scratch, label, breaker, expected):
    """Break a copy of the database and check that the order fails on it and names the pin."""
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    what = breaker(database.getChip().getBlock())
    broken = os.path.join(scratch, f"{label}.odb")
    output = os.path.join(scratch, f"{label}.csv")
    odb.write_db(database, broken)
    odb.dbDatabase.destroy(database)
    say(f"checking a copy with {what}")
    code, text = run_order(broken, output)
    named = [line for line in text.splitlines() if line.startswith(f"FAIL {expected}")]
    if code != 0 and "PIN ORDER FAIL" in text and named and not os.path.exists(output):
        for line in named:
            say(f"    {line}")
        say(f"PASS the copy fails (exit code {code}) and writes no order")
        return True
    say(f"FAIL the copy gave exit code {code}, named the pin {len(named)} times "
        f"and {'wrote' if os.path.exists(output) else 'did not write'} an order")
    say(text)
    return False


def main():
    parser = argparse.ArgumentParser(description="Move one pin's shape off the edge and take another's away in "
                                                 "copies of a database, and check that scripts/pin_order.py fails "
                                                 "on each. Run it from the project root.")
    parser.add_argument("database", nargs="?", default="build/rbr_port/2_floorplan.odb")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.database):
        say(f"FAIL no database {arguments.database}")
        say("BROKEN PIN ORDER FAIL")
        return 1

    with tempfile.TemporaryDirectory() as scratch:
        # Order the unchanged database first
        say(f"checking the unchanged {arguments.database}")
        code, text = run_order(arguments.database, os.path.join(scratch, "unchanged.csv"))
        if code != 0 or "PIN ORDER PASS" not in text:
            say(f"FAIL the unchanged database does not pass (exit code {code}), so the case shows nothing")
            say(text)
            say("BROKEN PIN ORDER FAIL")
            return 1

        # Break one copy for each fault
        results = [
            check_copy(arguments.database, scratch, "moved",
                       lambda block: move_inwards(block, MOVED_PIN, MOVED_BY_UM), f"{MOVED_PIN}: shape"),
            check_copy(arguments.database, scratch, "removed",
                       lambda block: remove_shape(block, REMOVED_PIN), f"{REMOVED_PIN}: no placed shape"),
        ]
    passed = all(results)
    say(f"BROKEN PIN ORDER {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
