# Budget table of the partitions

import argparse
import difflib
import fnmatch
import os
import re
import sys
import textwrap
import tomllib
from decimal import Decimal, InvalidOperation

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODE = "func"
OUTPUT = "doc/budgets.rst"

# inputs of each partition
PARTITIONS = {
    "rbr_port": {"option": "port", "sdc": "constraints/rbr_port_func.sdc", "toml": "signoff/rbr_port.toml"},
    "rbr_switch": {"option": "switch", "sdc": "constraints/rbr_switch_func.sdc", "toml": "signoff/rbr_switch.toml"},
}

# SDC forms
BUDGET_WORDS = re.compile(r"\b(set_budget|set_input_delay|set_output_delay)\b")
BUDGET_LINE = re.compile(r"set_budget\s+(input|output)\s+(\S+)\s+(\S+)\s+"
                         r"\[get_ports\s+(\{[^{}\[\]]*\}|[^\s{}\[\]]+)\]\s*(;\s*#.*)?")
PROCEDURE = ["proc set_budget {direction min_ps max_ps ports} {",
             "upvar 1 outside outside",
             "set_${direction}_delay {*}$outside -max $max_ps $ports",
             "set_${direction}_delay {*}$outside -min $min_ps $ports",
             "}"]

# toml forms
TOML_BUDGETS = {"input_ns": "input", "output_ns": "output"}
TOML_PERCENT = ("input_pct", "output_pct")
MINUS = "\u2212"


def say(text):
    print(text, flush=True)


def shown(path):
    """The path from the repository root where it lies inside the repository."""
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    return path if relative.startswith("..") else relative


def picoseconds(value):
    text = format(value.normalize(), "f")
    return MINUS + text[1:] if text.startswith("-") else text


def read_sdc(partition, path, faults):
    """The budgets of the SDC in their order, each with its ports, direction, figures and line."""
    where = shown(path)
    try:
        with open(path) as handle:
            raw = handle.read().splitlines()
    except OSError as error:
        faults.append(f"{partition}: cannot read {where}: {error.strerror}")
        return None

    # join continued lines
    lines = []
    number = 0
    while number < len(raw):
        start = number
        text = raw[number]
        while text.endswith("\\") and number + 1 < len(raw):
            number += 1
            text = text[:-1] + " " + raw[number].strip()
        lines.append((start + 1, text.strip()))
        number += 1

    # read the budget lines
    budgets = []
    procedure = []
    depth = 0
    for number, text in lines:
        if depth:
            procedure.append(" ".join(text.split()))
            depth += text.count("{") - text.count("}")
            continue
        if not text or text.startswith("#"):
            continue
        if text.startswith("proc set_budget"):
            if procedure:
                faults.append(f"{partition}: {where} line {number} defines set_budget a second time")
            procedure = [" ".join(text.split())]
            depth = text.count("{") - text.count("}")
            continue
        if not BUDGET_WORDS.search(text):
            continue
        match = BUDGET_LINE.fullmatch(text)
        if not match:
            faults.append(f"{partition}: cannot read the budget in {where} line {number}: {text}")
            continue
        direction, low, high, ports = match.group(1, 2, 3, 4)
        patterns = ports.strip("{}").split()
        try:
            minimum, maximum = Decimal(low), Decimal(high)
        except InvalidOperation:
            faults.append(f"{partition}: cannot read the figures in {where} line {number}: {text}")
            continue
        if not patterns or not minimum.is_finite() or not maximum.is_finite():
            faults.append(f"{partition}: cannot read the budget in {where} line {number}: {text}")
            continue
        budgets.append({"patterns": patterns, "direction": direction, "minimum": minimum, "maximum": maximum,
                        "label": " ".join(patterns), "where": f"{where} line {number}"})

    # The figures mean minimum and maximum only through this definition.
    if procedure != PROCEDURE:
        found = "is not defined" if not procedure else "is defined differently"
        faults.append(f"{partition}: set_budget {found} in {where}, so its figures cannot be read as "
                      f"direction, minimum, maximum and ports")
    say(f"  {len(budgets)} budgets in {where}")
    return budgets


def read_toml(partition, path, faults):
    """The budgets of the sign-off file's port entries in the functional mode, in picoseconds."""
    where = shown(path)
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle, parse_float=Decimal)
    except OSError as error:
        faults.append(f"{partition}: cannot read {where}: {error.strerror}")
        return None
    except tomllib.TOMLDecodeError as error:
        faults.append(f"{partition}: cannot read {where}: {error}")
        return None

    entries = data.get("timing", {}).get("port", [])
    if not isinstance(entries, list):
        faults.append(f"{partition}: cannot read the [[timing.port]] entries of {where}")
        return None
    budgets = []
    for index, entry in enumerate(entries, 1):
        names = entry.get("name")
        names = [names] if isinstance(names, str) else names
        modes = entry.get("modes")
        label = ", ".join(names) if isinstance(names, list) and all(isinstance(name, str) for name in names) else None
        if label is None or not names or not (modes is None or isinstance(modes, list)):
            faults.append(f"{partition}: cannot read the names or modes of [[timing.port]] {index} in {where}")
            continue

        # Take entries without modes as entries of every mode
        if modes is not None and MODE not in modes:
            continue
        for key in TOML_PERCENT:
            if key in entry:
                faults.append(f"{partition} {label}: {key} in {where} gives no figure in ps to compare")
        for key, direction in TOML_BUDGETS.items():
            if key not in entry:
                continue
            value = entry[key]
            if (not isinstance(value, list) or len(value) != 2
                    or not all(isinstance(part, (int, Decimal)) and not isinstance(part, bool) for part in value)):
                faults.append(f"{partition} {label}: cannot read {key} = {value!r} in {where}")
                continue
            budgets.append({"names": names, "direction": direction, "minimum": Decimal(value[0]) * 1000,
                            "maximum": Decimal(value[1]) * 1000, "label": label,
                            "where": f"{where} [[timing.port]] entry {index}"})
    say(f"  {len(budgets)} budgets in the {MODE} mode in {where}")
    return budgets


def same_ports(sdc, toml):
    """Whether the two name the same ports, a trailing * in the SDC standing for the bits of a bus."""
    stems = [pattern[:-1] if pattern.endswith("*") else pattern for pattern in sdc["patterns"]]
    names = toml["names"]
    return (all(any(fnmatch.fnmatchcase(stem, name) for name in names) for stem in stems)
            and all(any(fnmatch.fnmatchcase(stem, name) for stem in stems) for name in names))


def compare(partition, sdc_budgets, toml_budgets, faults):
    """Pair every SDC budget with one toml budget and compare their figures."""
    partners = {index: [] for index in range(len(toml_budgets))}
    pairs = 0
    for sdc in sdc_budgets:
        found = [index for index, toml in enumerate(toml_budgets) if same_ports(sdc, toml)]
        for index in found:
            partners[index].append(sdc)
        if not found:
            faults.append(f"{partition} {sdc['label']}: budget in {sdc['where']} has no entry in the {MODE} mode "
                          f"of the sign-off file")
            continue
        if len(found) > 1:
            entries = " and ".join(f"{toml_budgets[index]['label']} ({toml_budgets[index]['where']})"
                                   for index in found)
            faults.append(f"{partition} {sdc['label']}: budget in {sdc['where']} matches {len(found)} entries, "
                          f"{entries}")
            continue

        # compare the paired figures
        toml = toml_budgets[found[0]]
        pairs += 1
        for field, unit in (("direction", ""), ("minimum", " ps"), ("maximum", " ps")):
            left, right = sdc[field], toml[field]
            if left != right:
                if unit:
                    left, right = picoseconds(left), picoseconds(right)
                faults.append(f"{partition} {sdc['label']}: {field} {left}{unit} in {sdc['where']}, "
                              f"{right}{unit} in {toml['where']} ({toml['label']})")

    # find entries without one budget
    for index, toml in enumerate(toml_budgets):
        if not partners[index]:
            faults.append(f"{partition} {toml['label']}: entry in {toml['where']} has no budget in the SDC")
        elif len(partners[index]) > 1:
            groups = " and ".join(sdc["label"] for sdc in partners[index])
            faults.append(f"{partition} {toml['label']}: entry in {toml['where']} matches "
                          f"{len(partners[index])} SDC budgets, {groups}")
    say(f"  {pairs} of {len(sdc_budgets)} SDC budgets paired with {len(toml_budgets)} sign-off entries")


def render(tables, inputs):
    names = [shown(path) for path in inputs]
    header = (f"Generated by scripts/budget_table.py from {', '.join(names[:-1])} and {names[-1]}. "
              f"Do not edit this file. Change the budgets in the SDC and the sign-off files, then run "
              f"make budget-table.")
    lines = textwrap.wrap(header, 79, initial_indent=".. ", subsequent_indent="   ", break_on_hyphens=False)
    lines.append("")
    for partition, budgets in tables:
        lines += [f".. list-table:: Input and output budgets of ``{partition}`` in the functional mode",
                  "   :header-rows: 1",
                  "",
                  "   * - Ports",
                  "     - Direction",
                  "     - Minimum (ps)",
                  "     - Maximum (ps)"]
        for budget in budgets:
            ports = ", ".join(f"``{pattern}``" for pattern in budget["patterns"])
            lines += [f"   * - {ports}",
                      f"     - {budget['direction']}",
                      f"     - {picoseconds(budget['minimum'])}",
                      f"     - {picoseconds(budget['maximum'])}"]
        lines.append("")
    return "\n".join(lines[:-1]) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Check the partitions' port budgets in their functional SDC "
                                                 "against their sign-off files and write them as tables.")
    for partition, inputs in PARTITIONS.items():
        parser.add_argument(f"--{inputs['option']}-sdc", default=os.path.join(ROOT, inputs["sdc"]),
                            help=f"functional SDC of {partition}")
        parser.add_argument(f"--{inputs['option']}-toml", default=os.path.join(ROOT, inputs["toml"]),
                            help=f"sign-off file of {partition}")
    parser.add_argument("--out", default=os.path.join(ROOT, OUTPUT), help="table to write or check")
    parser.add_argument("--check", action="store_true", help="compare with the written table instead of writing it")
    arguments = parser.parse_args()

    # Read and pair each partition's budgets
    faults = []
    tables = []
    inputs = []
    for partition, names in PARTITIONS.items():
        sdc_path = getattr(arguments, f"{names['option']}_sdc")
        toml_path = getattr(arguments, f"{names['option']}_toml")
        inputs += [sdc_path, toml_path]
        say(f"reading the budgets of {partition}")
        sdc_budgets = read_sdc(partition, sdc_path, faults)
        toml_budgets = read_toml(partition, toml_path, faults)
        if sdc_budgets is not None and toml_budgets is not None:
            compare(partition, sdc_budgets, toml_budgets, faults)
        tables.append((partition, sdc_budgets))
    if faults:
        for fault in faults:
            say(f"FAIL {fault}")
        say(f"{len(faults)} faults, so {shown(arguments.out)} is neither written nor checked")
        say("BUDGET TABLE FAIL")
        return 1

    inputs = inputs[0::2] + inputs[1::2]
    text = render(tables, inputs)
    count = sum(len(budgets) for _, budgets in tables)
    if not arguments.check:
        # write the table
        with open(arguments.out, "w") as handle:
            handle.write(text)
        say(f"wrote {count} budgets to {shown(arguments.out)}")
        say("BUDGET TABLE PASS")
        return 0

    # Compare with the committed table
    try:
        with open(arguments.out) as handle:
            committed = handle.read()
    except OSError as error:
        say(f"FAIL cannot read {shown(arguments.out)}: {error.strerror}")
        say("BUDGET TABLE FAIL")
        return 1
    if committed != text:
        difference = list(difflib.unified_diff(committed.splitlines(), text.splitlines(), shown(arguments.out),
                                               "generated", lineterm=""))
        for line in difference[:40]:
            say(f"    {line}")
        say(f"FAIL {shown(arguments.out)} differs from the {count} budgets of the SDC, run make budget-table")
        say("BUDGET TABLE FAIL")
        return 1
    say(f"{shown(arguments.out)} holds the {count} budgets of the SDC")
    say("BUDGET TABLE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
