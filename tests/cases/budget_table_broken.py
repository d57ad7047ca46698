# Budget table on broken copies

import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "budget_table.py")

# inputs and their options
INPUTS = {"--port-sdc": "constraints/rbr_port_func.sdc",
          "--switch-sdc": "constraints/rbr_switch_func.sdc",
          "--port-toml": "signoff/rbr_port.toml",
          "--switch-toml": "signoff/rbr_switch.toml"}

# Each case changes one text in one copy, and the failure must name the port group.
CASES = [("signoff/rbr_switch.toml", "input_ns = [0.080, 0.330]", "input_ns = [0.080, 0.340]",
          "a maximum of 340 ps for req_head_ready in the functional mode",
          "rbr_switch req_head_ready*: maximum 330 ps"),
         ("constraints/rbr_port_func.sdc", "set_budget output 40 613 [get_ports event_pulse*]\n", "",
          "the budget of event_pulse removed",
          "rbr_port event_pulse: entry"),
         ("constraints/rbr_port_func.sdc", "set_budget input 40 350 [get_ports pass_clear]",
          "set_budget input 40 350 [get_ports -quiet pass_clear]",
          "the budget of pass_clear unreadable",
          "cannot read the budget in")]


def say(text):
    print(text, flush=True)


def run_table(scratch, output):
    command = [sys.executable, SCRIPT, "--out", output]
    for option, path in INPUTS.items():
        command += [option, os.path.join(scratch, path)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def copy_inputs(scratch):
    for path in INPUTS.values():
        os.makedirs(os.path.dirname(os.path.join(scratch, path)), exist_ok=True)
        shutil.copyfile(os.path.join(ROOT, path), os.path.join(scratch, path))


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        output = os.path.join(scratch, "budgets.rst")
        for path, original, changed, what, expected in CASES:
            copy_inputs(scratch)

            # Change the copy, and fail where the text to change is not there once
            copy = os.path.join(scratch, path)
            with open(copy) as handle:
                text = handle.read()
            if text.count(original) != 1:
                say(f"FAIL {path} holds '{original.strip()}' {text.count(original)} times, so the case cannot run")
                failures += 1
                continue
            with open(copy, "w") as handle:
                handle.write(text.replace(original, changed))

            say(f"checking copies with {what} in {path}")
            code, report = run_table(scratch, output)
            named = [line for line in report.splitlines() if line.startswith("FAIL") and expected in line]
            written = os.path.exists(output)
            if code != 0 and named and "BUDGET TABLE FAIL" in report and not written:
                say(f"    {named[0]}")
                say(f"  PASS the copies fail (exit code {code}) and write no table")
            else:
                say(f"  FAIL exit code {code}, {'a table was written' if written else 'no table'}, "
                    f"expected a line with '{expected}'")
                say(report)
                failures += 1
            if written:
                os.remove(output)

        # Check the unchanged copies
        copy_inputs(scratch)
        say("checking unchanged copies")
        code, report = run_table(scratch, output)
        if code == 0 and "BUDGET TABLE PASS" in report and os.path.isfile(output):
            say(f"  PASS the unchanged copies pass (exit code {code}) and write the table")
        else:
            say(f"  FAIL the unchanged copies gave exit code {code}, so the cases show nothing")
            say(report)
            failures += 1

    cases = len(CASES) + 1
    say(f"{cases - failures} passed, {failures} failed")
    say(f"BROKEN BUDGET TABLE {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
