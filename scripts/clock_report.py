# Clock report of Whitney-RBR

import argparse
import concurrent.futures
import copy
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing
from flat_timing import CORNER_TAGS, INSTANCES, TOP, Unusable, number, region, say, table

PARTITIONS = sum(INSTANCES.values(), [])
REGIONS = ["top"] + PARTITIONS
SESSION_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
CUT_CASE = "tests/cases/clock_cut.toml"
RECORD_FIELDS = {"session": 4, "clock": 3, "register": 4, "cone": 6, "end": 1}


# Sessions

def run_session(arguments, inputs, corner, stem):
    """Run one sta session and return its records, run time and peak memory."""
    data_path, log_path = f"{stem}.data", f"{stem}.log"
    if os.path.exists(data_path):
        os.remove(data_path)
    environment = flat_timing.session_environment(inputs, corner, arguments.mode)
    environment["CLOCK_DATA"] = data_path
    label = f"{corner} {os.path.basename(stem)}"
    returncode, seconds, memory_mb = flat_timing.run_sta(inputs, SESSION_SCRIPT, environment, log_path, label)
    session = {"corner": corner, "seconds": seconds, "memory_mb": memory_mb, "log": log_path, "error": None}
    try:
        if returncode != 0:
            raise Unusable(f"sta exited with code {returncode}: {flat_timing.last_error(log_path)}")
        session.update(parse_records(data_path))
    except Unusable as error:
        session["error"] = str(error)
    return session


def identifiers(field):
    return [int(value) for value in field.split(",")] if field else []


def parse_records(path):
    if not os.path.isfile(path):
        raise Unusable(f"no session output {path}")
    parsed = {"names": {}, "latency": {}, "cones": []}
    complete = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if RECORD_FIELDS.get(kind) != len(fields) or complete:
                raise Unusable(f"{path} line {line_number} cannot be parsed: {line.strip()}")
            try:
                if kind == "clock":
                    parsed["clock"], parsed["period_ps"] = fields[1], float(fields[2])
                elif kind == "register":
                    identifier = int(fields[1])
                    parsed["names"][identifier] = fields[3]
                    parsed["latency"][identifier] = None if fields[2] == "none" else float(fields[2])
                elif kind == "cone":
                    parsed["cones"].append({"owner": fields[1], "port": fields[2], "direction": fields[3],
                                            "inside": identifiers(fields[4]), "outside": identifiers(fields[5])})
                elif kind == "end":
                    complete = True
            except ValueError:
                raise Unusable(f"{path} line {line_number} cannot be parsed: {line.strip()}")
    if not complete:
        raise Unusable(f"{path} stops before its end line")
    if "period_ps" not in parsed:
        raise Unusable(f"{path} has no clock line")
    if not parsed["names"]:
        raise Unusable(f"{path} lists no register")
    return parsed


# Evaluation

def spread(values):
    """Count, minimum, mean and maximum, or None for an empty list."""
    if not values:
        return None
    return {"count": len(values), "min": min(values), "mean": statistics.fmean(values), "max": max(values)}


def analyse(session):
    """Boundary registers, the register pairs across each partition boundary and their figures."""
    latency = session["latency"]
    regions = {identifier: region(name) for identifier, name in session["names"].items()}
    boundary = {name: set() for name in REGIONS}
    pairs = {}
    for cone in session["cones"]:
        owner = cone["owner"]
        own = {identifier for identifier in cone["inside"] if regions[identifier] == owner}
        boundary[owner] |= own
        for other in cone["outside"]:
            partner = regions[other]
            if partner == owner:
                continue
            if cone["direction"] == "input":
                pairs.setdefault((partner, owner), set()).update((other, mine) for mine in own)
            else:
                pairs.setdefault((owner, partner), set()).update((mine, other) for mine in own)

    result = {"regions": {}, "pairs": {}, "failures": [], "notes": []}
    corner = session["corner"]
    for name in REGIONS:
        registers = [identifier for identifier in regions if regions[identifier] == name]
        clocked = [latency[identifier] for identifier in boundary[name] if latency[identifier] is not None]
        unclocked = len(boundary[name]) - len(clocked)
        result["regions"][name] = {"registers": len(registers), "boundary": len(boundary[name]),
                                   "figures": spread(clocked)}
        if not boundary[name]:
            result["failures"].append(f"{corner}: no boundary register found in {name}")
        elif unclocked:
            result["failures"].append(f"{corner}: {unclocked} of the {len(boundary[name])} boundary registers of "
                                      f"{name} have no clock arrival")
        others = sum(1 for identifier in registers if latency[identifier] is None and identifier not in boundary[name])
        if others:
            result["notes"].append(f"{corner}: {others} registers of {name} off the boundary have no clock arrival")
    for key, found in sorted(pairs.items(), key=lambda item: (REGIONS.index(item[0][0]), REGIONS.index(item[0][1]))):
        skews = [latency[capture] - latency[launch] for launch, capture in found
                 if latency[launch] is not None and latency[capture] is not None]
        result["pairs"][key] = {"pairs": len(found), "figures": spread(skews)}
        if len(skews) < len(found):
            result["failures"].append(f"{corner}: {len(found) - len(skews)} of the {len(found)} register pairs from "
                                      f"{key[0]} to {key[1]} have a register without clock arrival")
    for name in PARTITIONS:
        if not any(name in key for key in pairs):
            result["failures"].append(f"{corner}: {name} talks to no register outside it")

    everything = [value for value in latency.values() if value is not None]
    on_boundary = [latency[identifier] for name in REGIONS for identifier in boundary[name]
            if latency[identifier] is not None]
    result["all"], result["boundary"] = spread(everything), spread(on_boundary)
    if result["all"] is None:
        result["failures"].append(f"{corner}: the clock reaches no register")
    return result


# Report

def corner_columns(results, key_figures):
    cells = []
    for result in results:
        figures = key_figures(result)
        cells += [number(figures[name]) if figures else "-" for name in ("min", "mean", "max")]
    return cells


def write_report(arguments, inputs, sessions, report):
    """Write the report and return the failures that it lists."""
    lines = [f"Clock report of {TOP}", "",
             "Generated by scripts/clock_report.py from the sta sessions of scripts/clock_report.tcl.", ""]
    failures = []
    notes = []
    for session in sessions:
        if session["error"]:
            failures.append(f"{session['corner']}: {session['error']}")
    good = [session for session in sessions if not session["error"]]
    lines += flat_timing.describe_inputs(arguments, inputs)
    if good:
        lines += [f"Clock        {good[0]['clock']}, period {good[0]['period_ps']:.1f} ps, {arguments.mode} mode"]
    lines += [""]
    results = [analyse(session) for session in good]
    for result in results:
        failures += result["failures"]
        notes += result["notes"]
    tags = [CORNER_TAGS[session["corner"]] for session in good]
    columns = [f"{tag} {figure}" for tag in tags for figure in ("min", "mean", "max")]

    lines += ["Insertion delay is the clock arrival at a register's clock pin, midway between its early and late",
              "arrival. A partition's boundary registers have a D or Q that reaches one of its pins through",
              "combinational logic only, and the top's reach one of the top's ports. Skew is the capture",
              "register's insertion delay less the launch register's, over every register pair that a",
              "partition pin joins. All times are in ps.", ""]

    # Tabulate the boundary registers
    if results:
        lines += ["Insertion delay of the boundary registers", ""]
        rows = []
        for name in REGIONS:
            counts = results[0]["regions"][name]
            rows.append([name, str(counts["registers"]), str(counts["boundary"])]
                        + corner_columns(results, lambda result: result["regions"][name]["figures"]))
        lines += table(["Region", "Registers", "Boundary"] + columns, rows, "lrr" + "r" * len(columns)) + [""]

    # Tabulate the skew across each boundary
    if results:
        lines += ["Skew from launch to capture region", ""]
        keys = sorted({key for result in results for key in result["pairs"]},
                      key=lambda key: (REGIONS.index(key[0]), REGIONS.index(key[1])))
        rows = []
        for key in keys:
            found = [result["pairs"].get(key) for result in results]
            rows.append([key[0], key[1], str(max(entry["pairs"] if entry else 0 for entry in found))]
                        + corner_columns(results, lambda result: (result["pairs"].get(key) or {}).get("figures")))
        lines += table(["Launch", "Capture", "Pairs"] + columns, rows, "llr" + "r" * len(columns)) + [""]

    # Give the overall spread
    if results:
        lines += ["Overall spread of the insertion delay", ""]
        rows = []
        for session, result in zip(good, results):
            for label, figures in (("all registers", result["all"]), ("boundary registers", result["boundary"])):
                if figures is None:
                    rows.append([CORNER_TAGS[session["corner"]], label, "0", "-", "-", "-", "-"])
                    continue
                rows.append([CORNER_TAGS[session["corner"]], label, str(figures["count"]), number(figures["min"]),
                             number(figures["mean"]), number(figures["max"]),
                             number(figures["max"] - figures["min"])])
        lines += table(["Corner", "Registers", "Count", "Min", "Mean", "Max", "Spread"], rows, "llrrrrr") + [""]

    # Record the sessions and the result
    lines += ["Sessions", ""]
    rows = [[session["corner"], f"{session['seconds']:.0f}", f"{session['memory_mb']:.0f}", session["log"]]
            for session in sessions]
    lines += table(["Corner", "Time s", "Peak MB", "Log"], rows, "lrrl") + [""]
    if notes:
        lines += ["Notes", ""] + [f"- {note}" for note in notes] + [""]
    if failures:
        lines += [f"Result: FAIL ({len(failures)})", ""] + [f"- {failure}" for failure in failures]
    else:
        lines += ["Result: PASS"]
    os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return failures


# Driver

def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew at the partition boundaries")
    flat_timing.add_input_arguments(parser)
    parser.add_argument("--mode", default="func", choices=flat_timing.MODES)
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--report", default=None, help="default OUT/clock_report.rpt")
    parser.add_argument("--jobs", type=int, default=2, choices=[1, 2], help="sessions run side by side")
    parser.add_argument("--self-test", "--selftest", dest="selftest", action="store_true",
                        help=f"expect a missing parasitics file and the clock cut of {CUT_CASE} to fail")
    arguments = parser.parse_args(argv)
    flat_timing.settle_input_arguments(parser, arguments)
    if arguments.ideal_clocks:
        parser.error("the report needs propagated clocks, so --placed and --ideal-clocks do not apply")
    arguments.corners = [corner for corner in arguments.corners.split(",") if corner]
    if not arguments.corners or not set(arguments.corners) <= set(CORNER_TAGS):
        parser.error("corners are slow and fast")
    arguments.modes = [arguments.mode]
    if arguments.report is None:
        arguments.report = os.path.join(arguments.out, "clock_report.rpt")
    return arguments


def run_sessions(arguments, runs):
    """Run (inputs, corner, stem) sessions side by side."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_session, arguments, inputs, corner, stem) for inputs, corner, stem in runs]
        return [future.result() for future in futures]


def clock_report(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    inputs = flat_timing.gather_inputs(arguments)
    runs = [(inputs, corner, os.path.join(arguments.out, f"clock_{corner}")) for corner in arguments.corners]
    sessions = run_sessions(arguments, runs)
    return write_report(arguments, inputs, sessions, arguments.report)


def cut_clock(source, target, instance, pin):
    """Copy a netlist with one pin of one instance left unconnected."""
    with open(source) as handle:
        text = handle.read()
    found = list(re.finditer(rf"^\s*\S+\s+{re.escape(instance)}\s*\((.*?)\);", text, re.M | re.S))
    if len(found) != 1:
        raise Unusable(f"{source}: expected one instance {instance}, found {len(found)}")
    body, count = re.subn(rf"\.{re.escape(pin)}\s*\([^()]*\)", f".{pin}()", found[0].group(1))
    if count != 1:
        raise Unusable(f"{source}: expected one connection of {instance}/{pin}, found {count}")
    start, end = found[0].span(1)
    with open(target, "w") as handle:
        handle.write(f"// Generated by scripts/clock_report.py from {source}, with {instance}/{pin} unconnected\n")
        handle.write(text[:start] + body + text[end:])


def selftest(arguments):
    """Expect a missing parasitics file to be refused, and the cut clock to fail where the intact one passes."""
    folder = os.path.join(arguments.out, "clock_selftest")
    os.makedirs(folder, exist_ok=True)
    problems = []

    # Refuse a missing parasitics file
    absent = os.path.join(folder, "absent.spef")
    say(f"== self-test: every level's parasitics named {absent}, which does not exist")
    missing = copy.copy(arguments)
    missing.no_spef = False
    for key in flat_timing.SPEF_LEVELS:
        setattr(missing, f"{key}_spef", absent)
        for corner in CORNER_TAGS:
            setattr(missing, f"{key}_spef_{corner}", None)
    try:
        flat_timing.gather_inputs(missing)
        problems.append(f"the missing {absent} was not refused")
    except Unusable as error:
        if absent not in str(error):
            problems.append(f"refused for another reason: {error}")
        else:
            say(f"refused as it must: {error}")

    # Cut the clock of one instance in a copy of the top netlist
    case = flat_timing.read_toml(CUT_CASE, "test case")
    if case.get("instance") not in PARTITIONS or not case.get("pin"):
        raise Unusable(f"{CUT_CASE} names no partition instance and pin")
    instance, pin = case["instance"], case["pin"]
    arguments.corners = ["slow"]
    inputs = flat_timing.gather_inputs(arguments)
    cut_netlist = os.path.join(folder, f"{TOP}_{instance}_{pin}_cut.v")
    cut_clock(inputs["netlists"][2], cut_netlist, instance, pin)
    cut_inputs = dict(inputs, netlists=inputs["netlists"][:2] + [cut_netlist])
    say(f"== self-test: slow corner with the intact netlist and with {instance}/{pin} cut ({CUT_CASE})")
    intact_session, cut_session = run_sessions(arguments, [(inputs, "slow", os.path.join(folder, "intact")),
                                                           (cut_inputs, "slow", os.path.join(folder, "cut"))])
    intact_report = os.path.join(folder, "clock_report.rpt")
    cut_report = os.path.join(folder, "clock_report_cut.rpt")
    intact = write_report(arguments, inputs, [intact_session], intact_report)
    cut = write_report(arguments, cut_inputs, [cut_session], cut_report)
    if intact:
        problems.append(f"the intact netlist already fails ({intact_report}), so the cut shows nothing")
    wanted = [failure for failure in cut if instance in failure]
    if not wanted:
        problems.append(f"the cut clock of {instance} was not flagged; see {cut_report}")
    else:
        say(f"flagged as it must: {wanted[0]}")

    if problems:
        for problem in problems:
            say(f"SELFTEST FAIL: {problem}")
        return 1
    say(f"SELFTEST PASS: the missing parasitics were refused, the cut clock fails ({cut_report}) "
        f"and the intact netlist passes ({intact_report})")
    return 0


def main(argv):
    arguments = parse_arguments(argv)
    try:
        if arguments.selftest:
            return selftest(arguments)
        failures = clock_report(arguments)
    except Unusable as error:
        say(f"CLOCK REPORT ERROR: {error}")
        return 2
    for failure in failures:
        say(f"FAIL {failure}")
    say(f"CLOCK REPORT {'FAIL' if failures else 'PASS'}: report {arguments.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
