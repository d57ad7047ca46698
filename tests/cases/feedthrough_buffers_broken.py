# Feedthrough buffers on a broken copy

import argparse
import os
import subprocess
import sys
import tempfile

import odb

OPENROAD = os.environ.get("OPENROAD", "openroad")
SCRIPT = "scripts/feedthrough_buffers.py"
PIN = "ring_in_flit[0]"


def say(text):
    print(text, flush=True)


def run_check(top, port, switch):
    command = [OPENROAD, "-python", "-no_splash", "-threads", "1", SCRIPT, top,
               "--partition", f"rbr_port={port}", "--partition", f"rbr_switch={switch}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout


def break_port(block):
    """Turn the port buffer behind PIN into an inverter."""
    net = block.findBTerm(PIN).getNet()
    cell = next(iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal())
    inverter = block.getDataBase().findMaster("INVx2_ASAP7_75t_R")
    if inverter is None or not cell.swapMaster(inverter):
        raise ValueError(f"cannot turn {cell.getName()} into an inverter")
    return cell.getName()


def main():
    parser = argparse.ArgumentParser(description="Turn a port buffer of the ring port into an inverter in a copy "
                                                 "and check that scripts/feedthrough_buffers.py fails on it.")
    parser.add_argument("--top", default="build/whitney_rbr/final.odb")
    parser.add_argument("--port", default="build/rbr_port/final.odb")
    parser.add_argument("--switch", default="build/rbr_switch/final.odb")
    arguments = parser.parse_args()
    for path in (arguments.top, arguments.port, arguments.switch):
        if not os.path.isfile(path):
            say(f"FAIL no database {path}")
            say("BROKEN FEEDTHROUGH BUFFERS FAIL")
            return 1

    # Check the unchanged databases first
    say("checking the unchanged databases")
    code, output = run_check(arguments.top, arguments.port, arguments.switch)
    if code != 0 or "FEEDTHROUGH BUFFERS PASS" not in output:
        say(f"FAIL the unchanged databases do not pass (exit code {code}), so the case shows nothing")
        say(output)
        say("BROKEN FEEDTHROUGH BUFFERS FAIL")
        return 1

    # Break a scratch copy of the port and check again
    with tempfile.TemporaryDirectory() as scratch:
        database = odb.dbDatabase.create()
        odb.read_db(database, arguments.port)
        cell = break_port(database.getChip().getBlock())
        broken = os.path.join(scratch, "broken.odb")
        odb.write_db(database, broken)
        odb.dbDatabase.destroy(database)
        say(f"checking a port copy with {cell} behind {PIN} turned into an inverter")
        code, output = run_check(arguments.top, broken, arguments.switch)
    named = [line for line in output.splitlines() if f"/{PIN} {cell} is a INVx2" in line]
    if code != 0 and "FEEDTHROUGH BUFFERS FAIL" in output and named:
        for line in named[:4]:
            say(f"    {line.strip()}")
        say(f"PASS the copy fails and names {len(named)} ports on {cell}")
        say("BROKEN FEEDTHROUGH BUFFERS PASS")
        return 0
    say(f"FAIL the copy was not failed as it should be (exit code {code})")
    say(output)
    say("BROKEN FEEDTHROUGH BUFFERS FAIL")
    return 1


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
