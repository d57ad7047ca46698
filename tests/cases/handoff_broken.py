# Hand-off manifest check on broken copies

import argparse
import os
import shutil
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "scripts", "handoff.py")


def say(text):
    print(text, flush=True)


def run_manifest(folder, level):
    command = [sys.executable, SCRIPT, "manifest", level, "--out", folder]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def empty(path):
    open(path, "w").close()
    return "emptied"


def remove(path):
    os.remove(path)
    return "removed"


def cut(path):
    size = os.path.getsize(path)
    with open(path, "r+b") as handle:
        handle.truncate(size // 2)
    return "cut to half its size"


def main():
    parser = argparse.ArgumentParser(description="Break copies of one level's hand-off views and check that the "
                                                 "manifest step of scripts/handoff.py fails on each.")
    parser.add_argument("handoff", help="hand-off folder holding the level's views")
    parser.add_argument("level")
    arguments = parser.parse_args()
    level = arguments.level
    source = os.path.join(arguments.handoff, level)
    if not os.path.isfile(os.path.join(source, "work", "sources.json")):
        say(f"FAIL no finished hand-off of {level} in {arguments.handoff}")
        say("BROKEN HANDOFF FAIL")
        return 1

    # Break one view at a time, each on a fresh copy
    cases = [(f"{level}_fast.lib", empty, f"empty liberty view of {level}"),
             (f"{level}_typical.spef", remove, f"missing spef view of {level}"),
             (f"{level}.lef", cut, "holds no complete macro")]
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        copy = os.path.join(scratch, level)

        # Check an unchanged copy
        shutil.copytree(source, copy, ignore=shutil.ignore_patterns("manifest.csv", "views.done", "handoff.sum"))
        say(f"checking an unchanged copy of {source}")
        code, output = run_manifest(scratch, level)
        if code != 0 or "HANDOFF PASS" not in output or not os.path.isfile(os.path.join(copy, "manifest.csv")):
            say(f"FAIL the unchanged copy does not pass (exit code {code}), so the cases show nothing")
            say(output)
            say("BROKEN HANDOFF FAIL")
            return 1
        say("  the unchanged copy passes and has a manifest")

        for name, breaks, expected in cases:
            path = os.path.join(copy, name)
            shutil.copyfile(os.path.join(source, name), path)
            what = breaks(path)
            say(f"checking a copy with {name} {what}")
            code, output = run_manifest(scratch, level)
            lines = [line for line in output.splitlines() if "FAIL" in line]
            named = [line for line in lines if expected in line and name in line]
            kept = os.path.exists(os.path.join(copy, "manifest.csv"))
            if code != 0 and named and not kept:
                say(f"  PASS exit code {code}: {named[0].strip()}")
            else:
                say(f"  FAIL exit code {code}, {'a manifest was written' if kept else 'no manifest'}, "
                    f"expected a line naming {name} with '{expected}'")
                say(output)
                failures += 1
            if os.path.exists(path):
                os.remove(path)
            shutil.copyfile(os.path.join(source, name), path)

    say(f"{len(cases) - failures} passed, {failures} failed")
    say(f"BROKEN HANDOFF {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
