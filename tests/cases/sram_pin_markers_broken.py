# SRAM pin markers on a broken copy

import argparse
import os
import subprocess
import sys
import tempfile

OPENROAD = os.environ.get("OPENROAD", "openroad")
SCRIPT = "scripts/sram_pin_markers.py"
STRAY = "M4.W.3 1.0 1.0 1.0 1.096"


def say(text):
    print(text, flush=True)


def run_check(violations, extra):
    command = [OPENROAD, "-python", "-no_splash", "-threads", "1", SCRIPT, violations, *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Add an M4.W.3 marker off every SRAM to a copy of a sign-off "
                                                 "run's markers and check that scripts/sram_pin_markers.py fails.")
    parser.add_argument("violations")
    parser.add_argument("extra", nargs=argparse.REMAINDER, help="the database and --partition arguments")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.violations):
        say(f"FAIL no marker file {arguments.violations}")
        say("BROKEN SRAM PIN MARKERS FAIL")
        return 1

    # Check the unchanged markers first
    say(f"checking the unchanged {arguments.violations}")
    code, output = run_check(arguments.violations, arguments.extra)
    if code != 0 or "SRAM PIN MARKERS PASS" not in output:
        say(f"FAIL the unchanged markers do not pass (exit code {code}), so the case shows nothing")
        say(output)
        say("BROKEN SRAM PIN MARKERS FAIL")
        return 1

    # Add a stray marker in a scratch copy and check again
    with tempfile.TemporaryDirectory() as scratch:
        broken = os.path.join(scratch, "violations.txt")
        with open(arguments.violations) as source, open(broken, "w") as copy:
            copy.write(source.read().rstrip("\n") + f"\n{STRAY}\n")
        say(f"checking a copy with '{STRAY}' added")
        code, output = run_check(broken, arguments.extra)
    if code != 0 and "SRAM PIN MARKERS FAIL" in output and "off the SRAMs" in output:
        say("PASS the copy fails and names the stray marker")
        say("BROKEN SRAM PIN MARKERS PASS")
        return 0
    say(f"FAIL the copy was not failed as it should be (exit code {code})")
    say(output)
    say("BROKEN SRAM PIN MARKERS FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
