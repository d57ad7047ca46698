# Hand-off views of Whitney-RBR

import argparse
import csv
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ["rbr_port", "rbr_switch"]
TOP = "whitney_rbr"
LEVELS = PARTITIONS + [TOP]
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
SOURCE_FILES = ["final.odb", "final.def", "final.v", "final.gds", "final.spef"]
VIEWS_SCRIPT = os.path.join(ROOT, "flow", "handoff_views.tcl")
STREAM_SCRIPT = os.path.join(ROOT, "flow", "gds.py")
GDS_SCRIPT = os.path.join(ROOT, "scripts", "handoff_gds.py")
SESSION_TIMEOUT = 3 * 3600
MANIFEST_FIELDS = ["file", "level", "view", "mode", "corner", "bytes", "sha256", "commit", "worktree", "source", "note"]

SPEF_NOTE = ("one extraction for every corner: the ASAP7 platform holds a single extraction rule set "
             "(rcx_patterns.rules), so this is final.spef under the corner's name")
LIBERTY_NOTE = ("write_timing_model on final.odb and final.spef, this corner's libraries alone in the session, "
                "from constraints/{level}_func.sdc without set_driving_cell")
LEF_NOTE = "write_abstract_lef -bloat_occupied_layers on final.odb"
VERILOG_NOTE = "final.v, the routed netlist without the physical-only cells"
SDC_NOTE = "as committed; it sources the sign-off tool's sdc.tcl for its port budgets"


class HandoffError(Exception):
    pass


def say(text):
    print(text, flush=True)


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def require_file(path, what):
    if not os.path.isfile(path):
        raise HandoffError(f"missing {what}: {relative(path)}")
    if os.path.getsize(path) == 0:
        raise HandoffError(f"empty {what}: {relative(path)}")
    return path


def require_tool(name):
    if shutil.which(name) is None:
        raise HandoffError(f"missing tool: {name} is not on the PATH")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected_views(level):
    """(file name, view, mode, corner) of every view of a level."""
    views = [(f"{level}.gds", "gds", "", ""), (f"{level}.lef", "lef", "", "")]
    views += [(f"{level}_{corner}.lib", "liberty", "", corner) for corner in CORNERS]
    views += [(f"{level}.v", "verilog", "", "")]
    views += [(f"{level}_{corner}.spef", "spef", "", corner) for corner in CORNERS]
    views += [(f"{level}_{mode}.sdc", "sdc", mode, "") for mode in MODES]
    return views


# Views step

def clear_level(folder, level, source_dir):
    if os.path.realpath(folder) == os.path.realpath(source_dir) or os.path.exists(os.path.join(folder, "final.odb")):
        raise HandoffError(f"{relative(folder)} is a build folder of the flow, not a hand-off folder")
    os.makedirs(folder, exist_ok=True)
    for name in [view[0] for view in expected_views(level)] + ["manifest.csv", "views.done"]:
        path = os.path.join(folder, name)
        if os.path.lexists(path):
            os.remove(path)
    shutil.rmtree(os.path.join(folder, "work"), ignore_errors=True)
    os.makedirs(os.path.join(folder, "work"))


def model_constraints(source, target):
    """Copy an SDC without its set_driving_cell commands and return how many were dropped."""
    kept = []
    dropped = 0
    continued = False
    with open(source) as handle:
        for line in handle.read().split("\n"):
            starts = re.match(r"\s*set_driving_cell\b", line) is not None
            if starts or continued:
                dropped += starts
                continued = line.rstrip().endswith("\\")
                continue
            kept.append(line)
    left = [line for line in kept if "set_driving_cell" in line and not line.lstrip().startswith("#")]
    if left:
        raise HandoffError(f"{relative(source)} names set_driving_cell where a line filter can't drop it: {left[0].strip()}")
    with open(target, "w") as handle:
        handle.write(f"# Written by scripts/handoff.py from {relative(source)} without set_driving_cell\n")
        handle.write("\n".join(kept))
    return dropped


def check_session_log(log, corner):
    with open(log, errors="replace") as handle:
        text = handle.read()
    errors = re.findall(r"^(?:\[ERROR.*|Error.*)$", text, re.M)
    if errors:
        raise HandoffError(f"the {corner} session reported {errors[0]} (see {relative(log)})")
    lost = re.findall(r"\.spef line \d+, .*not found.*", text)
    if lost:
        raise HandoffError(f"final.spef does not match final.odb: {len(lost)} names not found, first {lost[0]} "
                           f"(see {relative(log)})")


def check_annotation(report, corner):
    """Fail on a driver with loads and no parasitics, and return the loadless ones by kind."""
    with open(require_file(report, f"{corner} annotation report")) as handle:
        lines = handle.read().splitlines()
    counts = re.fullmatch(r"unannotated (\d+) partial (\d+)", lines[0]) if lines else None
    if counts is None:
        raise HandoffError(f"{relative(report)} holds no annotation counts")
    loaded = []
    kinds = {}
    for line in lines[1:]:
        found = re.fullmatch(r"driver (\S+) (\d+) (\w+)", line)
        if found is None:
            raise HandoffError(f"{relative(report)} line not understood: {line}")
        name, loads, kind = found.groups()
        if int(loads):
            loaded.append(name)
        kinds[kind] = kinds.get(kind, 0) + 1
    if len(lines) - 1 != int(counts.group(1)):
        raise HandoffError(f"{relative(report)} counts {counts.group(1)} unannotated drivers and lists {len(lines) - 1}")
    if loaded or int(counts.group(2)):
        raise HandoffError(f"final.spef misses wires: {len(loaded)} drivers with loads and no parasitics "
                           f"and {counts.group(2)} partially annotated ({relative(report)})")
    return ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none"


def run_session(level, corner, folder, source_dir, model_sdc, extra_liberty, threads):
    work = os.path.join(folder, "work")
    log = os.path.join(work, f"views_{corner}.log")
    environment = dict(os.environ, DESIGN_NAME=level, HANDOFF_CORNER=corner, SOURCE_DIR=source_dir,
                       OUTPUT_DIR=folder, BUILD_DIR=work, SDC_FILE=model_sdc, EXTRA_LIBERTY=" ".join(extra_liberty),
                       OPENROAD_THREADS=str(threads), PLATFORM_DIR=platform_dir(), LIBRARY_DIR=library_dir())
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-log", log, VIEWS_SCRIPT]
    say(f"  {corner}: openroad with {threads} threads, log {relative(log)}")
    start = time.time()
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=SESSION_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise HandoffError(f"the {corner} session of {level} ran past {SESSION_TIMEOUT} s")
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        raise HandoffError(f"the {corner} session of {level} ended with exit code {result.returncode} "
                           f"(see {relative(log)}):\n{tail}")
    check_session_log(log, corner)
    require_file(os.path.join(folder, f"{level}_{corner}.lib"), f"{corner} Liberty view")
    loadless = check_annotation(os.path.join(work, "reports", f"annotation_{corner}.rpt"), corner)
    say(f"  {corner}: wrote {level}_{corner}.lib in {time.time() - start:.0f} s, "
        f"loadless drivers without parasitics: {loadless}")


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    if os.environ.get("FLOW_HOME"):
        return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    raise HandoffError("neither PLATFORM_DIR nor FLOW_HOME is set, so the ASAP7 platform can't be found")


def library_dir():
    folder = os.environ.get("LIBRARY_DIR") or os.path.join(ROOT, "build", "asap7")
    for tag in ("SS", "TT", "FF"):
        if not glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{tag}_*.lib")):
            raise HandoffError(f"no unpacked {tag} Liberty views in {relative(folder)}: run make {relative(folder)}/libraries.done")
    return folder


def read_masters(path):
    """{master: (width, height, {pin: shapes})} from the session's listing of the level's partitions."""
    masters = {}
    with open(require_file(path, "partition master listing")) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["MASTER"] and len(words) == 4:
                current = masters.setdefault(words[1], (round(float(words[2]), 3), round(float(words[3]), 3), {}))
            elif words[:1] == ["PIN"] and len(words) == 7 and masters:
                shape = (words[2],) + tuple(round(float(value), 3) for value in words[3:])
                current[2].setdefault(words[1], set()).add(shape)
            else:
                raise HandoffError(f"{relative(path)} line {number} is not understood: {line.strip()}")
    return masters


def compare_partitions(level, folder, out):
    """Hold the top's partition masters to the partitions' hand-off abstracts."""
    masters = read_masters(os.path.join(folder, "work", "reports", "partition_masters.txt"))
    for partition in PARTITIONS:
        if partition not in masters:
            raise HandoffError(f"{level}'s final.odb holds no master {partition}")
        width, height, pins = masters[partition]
        abstract = read_lef(os.path.join(out, partition, f"{partition}.lef"), partition)
        problems = []
        if (width, height) != abstract["size"]:
            problems.append(f"outline {width} x {height} um in {level}, {abstract['size'][0]} x {abstract['size'][1]} um "
                            f"in the partition's final database")
        signal = {name: shapes for name, shapes in abstract["pins"].items() if name not in abstract["power"]}
        missing = sorted(set(signal) - set(pins))
        extra = sorted(set(pins) - set(signal))
        moved = sorted(name for name in set(signal) & set(pins) if signal[name] != pins[name])
        for what, names in (("pins only in the partition", missing), ("pins only in the top", extra), ("moved pins", moved)):
            if names:
                problems.append(f"{len(names)} {what}, first {names[0]}")
        if problems:
            raise HandoffError(f"{level} was built on another abstract of {partition}: " + "; ".join(problems)
                               + f". Build {level} again on the current {partition} before its hand-off.")
        say(f"  {partition} in {level} matches the partition's final abstract ({len(pins)} pins)")


def check_gds(gds, level, components, partition_gds, log):
    command = ["klayout", "-zz", "-rd", f"gds={gds}", "-rd", f"design={level}", "-rd", f"components={components}",
               "-rd", "partitions=" + " ".join(f"{name}={path}" for name, path in partition_gds.items()),
               "-r", GDS_SCRIPT]
    result = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_TIMEOUT)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    verdict = re.search(r"^checked .*: (\d+) errors, differing partitions: (.*)$", result.stdout, re.M)
    if verdict is None:
        raise HandoffError(f"the GDS check of {relative(gds)} ended with exit code {result.returncode} and no verdict "
                           f"(see {relative(log)})")
    errors = re.findall(r"^error: (.*)$", result.stdout, re.M)
    if result.returncode != 0 or int(verdict.group(1)) or errors:
        raise HandoffError(f"{relative(gds)}: " + "; ".join(errors or ["the check failed"]) + f" (see {relative(log)})")
    return [] if verdict.group(2) == "none" else verdict.group(2).split()


def def_components(path):
    with open(path, errors="replace") as handle:
        for line in handle:
            found = re.match(r"COMPONENTS (\d+) ;", line)
            if found:
                return int(found.group(1))
    raise HandoffError(f"{relative(path)} has no COMPONENTS section")


def stream_top(level, folder, source_dir, out, build):
    """Stream the top again with the partitions' current layouts and return the new GDS."""
    stream_dir = os.path.join(folder, "work", "stream")
    os.makedirs(stream_dir)
    os.symlink(os.path.abspath(os.path.join(source_dir, "final.def")), os.path.join(stream_dir, "final.def"))
    lefs = " ".join(os.path.abspath(os.path.join(out, partition, f"{partition}.lef")) for partition in PARTITIONS)
    layouts = " ".join(os.path.abspath(os.path.join(build, partition, "final.gds")) for partition in PARTITIONS)
    log = os.path.join(folder, "work", "stream.log")
    command = ["klayout", "-zz", "-rd", f"design={level}", "-rd", f"build_dir={stream_dir}",
               "-rd", f"platform_dir={platform_dir()}", "-rd", f"extra_lefs={lefs}", "-rd", f"extra_gds={layouts}",
               "-r", STREAM_SCRIPT]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT)
    if result.returncode != 0:
        raise HandoffError(f"streaming {level} again failed with exit code {result.returncode} (see {relative(log)})")
    return require_file(os.path.join(stream_dir, "final.gds"), f"streamed GDS of {level}")


def build_views(level, out, build, threads):
    start = time.time()
    source_dir = os.path.join(build, level)
    folder = os.path.join(out, level)
    say(f"hand-off views of {level} from {relative(source_dir)} into {relative(folder)}")

    # Check the tools and inputs
    for tool in ("openroad", "klayout"):
        require_tool(tool)
    for name in SOURCE_FILES:
        require_file(os.path.join(source_dir, name), f"{level} {name}")
    for mode in MODES:
        require_file(os.path.join(ROOT, "constraints", f"{level}_{mode}.sdc"), f"{mode} SDC of {level}")
    extra_liberty = {corner: [] for corner in CORNERS}
    partition_gds = {}
    if level == TOP:
        for partition in PARTITIONS:
            require_file(os.path.join(out, partition, "work", "sources.json"),
                         f"record of {partition}'s finished hand-off (build the partitions' views first)")
            require_file(os.path.join(out, partition, f"{partition}.lef"), f"hand-off abstract of {partition}")
            partition_gds[partition] = require_file(os.path.join(build, partition, "final.gds"), f"{partition} final.gds")
            for corner in CORNERS:
                extra_liberty[corner].append(os.path.abspath(require_file(
                    os.path.join(out, partition, f"{partition}_{corner}.lib"), f"{corner} hand-off Liberty of {partition}")))
    clear_level(folder, level, source_dir)
    work = os.path.join(folder, "work")
    sources = {}

    # Write the timing views, slow first with the abstract
    func_sdc = os.path.join(ROOT, "constraints", f"{level}_func.sdc")
    model_sdc = os.path.join(work, f"{level}_func_model.sdc")
    dropped = model_constraints(func_sdc, model_sdc)
    say(f"  dropped {dropped} set_driving_cell commands from {relative(func_sdc)}")
    for corner in CORNERS:
        run_session(level, corner, folder, source_dir, model_sdc, extra_liberty[corner], threads)
        sources[f"{level}_{corner}.lib"] = (f"{relative(source_dir)}/final.odb", LIBERTY_NOTE.format(level=level))
        if corner == "slow":
            require_file(os.path.join(folder, f"{level}.lef"), "abstract")
            sources[f"{level}.lef"] = (f"{relative(source_dir)}/final.odb", LEF_NOTE)
            if level == TOP:
                compare_partitions(level, folder, out)

    # Check the layout and reuse it, or stream the top again when it holds older partitions
    gds = os.path.join(source_dir, "final.gds")
    components = def_components(os.path.join(source_dir, "final.def"))
    say(f"  checking {relative(gds)}")
    differing = check_gds(gds, level, components, partition_gds, os.path.join(work, "gds_check.log"))
    gds_note = "flow/gds.py stream of final.def"
    if partition_gds:
        gds_note += ", with " + " and ".join(PARTITIONS) + " identical to their final.gds"
    if differing:
        say(f"  {relative(gds)} holds other layouts of {' and '.join(differing)}, so streaming {level} again")
        gds = stream_top(level, folder, source_dir, out, build)
        again = check_gds(gds, level, components, partition_gds, os.path.join(work, "gds_check_stream.log"))
        if again:
            raise HandoffError(f"the top streamed again still differs in {' and '.join(again)}")
        gds_note += f"; streamed again because {relative(source_dir)}/final.gds held older layouts of {' and '.join(differing)}"
        sources[f"{level}.gds"] = (f"{relative(source_dir)}/final.def", gds_note)
    else:
        sources[f"{level}.gds"] = (f"{relative(source_dir)}/final.gds", gds_note)
    shutil.copyfile(gds, os.path.join(folder, f"{level}.gds"))

    # Copy the netlist, the parasitics and the constraints
    shutil.copyfile(os.path.join(source_dir, "final.v"), os.path.join(folder, f"{level}.v"))
    sources[f"{level}.v"] = (f"{relative(source_dir)}/final.v", VERILOG_NOTE)
    for corner in CORNERS:
        shutil.copyfile(os.path.join(source_dir, "final.spef"), os.path.join(folder, f"{level}_{corner}.spef"))
        sources[f"{level}_{corner}.spef"] = (f"{relative(source_dir)}/final.spef", SPEF_NOTE)
    for mode in MODES:
        shutil.copyfile(os.path.join(ROOT, "constraints", f"{level}_{mode}.sdc"), os.path.join(folder, f"{level}_{mode}.sdc"))
        sources[f"{level}_{mode}.sdc"] = (f"constraints/{level}_{mode}.sdc", SDC_NOTE)

    with open(os.path.join(work, "sources.json"), "w") as handle:
        json.dump({name: {"source": source, "note": note} for name, (source, note) in sources.items()}, handle, indent=1)
    say(f"wrote {len(sources)} views of {level} in {time.time() - start:.0f} s")


# Manifest step

def read_lef(path, design):
    """Outline, pins with their shapes, and power pin names of one macro, from a LEF written by write_abstract_lef."""
    size = None
    pins = {}
    power = set()
    state = "library"
    with open(require_file(path, "abstract")) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            unparsed = False
            if state == "library":
                if words[:2] == ["MACRO", design]:
                    state = "macro"
                elif words[0] == "MACRO":
                    raise HandoffError(f"{relative(path)} line {number}: macro {words[1]}, expected {design}")
                elif words == ["END", "LIBRARY"]:
                    state = "end"
            elif state == "macro":
                if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                    pass
                elif words[0] == "SIZE" and len(words) == 4:
                    size = (round(float(words[1]), 3), round(float(words[3]), 3))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    pins[pin] = set()
                    state = "pin"
                elif words == ["OBS"]:
                    state = "obstruction"
                elif words == ["END", design]:
                    state = "library"
                else:
                    unparsed = True
            elif state == "pin":
                if words[0] in ("DIRECTION", "SHAPE") or words[0].startswith("ANTENNA"):
                    pass
                elif words[0] == "USE" and len(words) == 2:
                    if words[1] in ("POWER", "GROUND"):
                        power.add(pin)
                elif words == ["PORT"]:
                    state = "port"
                elif words == ["END", pin]:
                    state = "macro"
                else:
                    unparsed = True
            elif state in ("port", "obstruction"):
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5:
                    if state == "port":
                        pins[pin].add((layer,) + tuple(round(float(value), 3) for value in words[1:]))
                elif words == ["END"]:
                    state = "pin" if state == "port" else "macro"
                else:
                    unparsed = True
            elif state == "end":
                unparsed = True
            if unparsed:
                raise HandoffError(f"{relative(path)} line {number} is not understood: {line}")
    if state != "end" or size is None or not pins:
        raise HandoffError(f"{relative(path)} holds no complete macro {design} (outline, pins and END LIBRARY)")
    empty = sorted(name for name, shapes in pins.items() if not shapes)
    if empty:
        raise HandoffError(f"{relative(path)}: pin {empty[0]} has no shape")
    return {"size": size, "pins": pins, "power": power}


def read_liberty(path, design, corner):
    with open(require_file(path, "Liberty view")) as handle:
        text = handle.read()
    if not re.match(rf"library \({re.escape(design)}_{corner}\) {{", text):
        raise HandoffError(f"{relative(path)} does not open library {design}_{corner}")
    if text.count("{") != text.count("}"):
        raise HandoffError(f"{relative(path)} has unbalanced braces, so it is cut short")
    cells = re.findall(r'^\s*cell \("?([^")]+)"?\)', text, re.M)
    if cells != [design]:
        raise HandoffError(f"{relative(path)} holds cells {cells}, expected [{design}]")
    pins = re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M)
    arcs = len(re.findall(r"timing_type : rising_edge;", text))
    delays = [float(value) for value in re.findall(
        r'timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([-\d.]+)', text)]
    if not arcs or len(delays) != arcs:
        raise HandoffError(f"{relative(path)}: read {len(delays)} clock-to-output delays of {arcs} rising_edge arcs")
    return {"pins": set(pins), "clock_to_output": sum(delays) / len(delays), "arcs": arcs}


def read_verilog_ports(path, design):
    with open(require_file(path, "netlist")) as handle:
        text = handle.read()
    header = re.search(rf"^module {re.escape(design)}\s*\(([^;]*)\);\n", text, re.M)
    if header is None:
        raise HandoffError(f"{relative(path)} has no module {design}")
    if not re.search(r"^endmodule\s*$", text[header.end():], re.M):
        raise HandoffError(f"{relative(path)}: module {design} has no endmodule, so it is cut short")
    names = [name.strip() for name in header.group(1).split(",")]
    bits = set()
    declared = set()
    for line in text[header.end():].split("\n"):
        if not re.match(r"\s*(input|output|inout)\b", line):
            if line.strip():
                break
            continue
        found = re.fullmatch(r"\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;\s*", line)
        if found is None:
            raise HandoffError(f"{relative(path)}: port declaration not understood: {line.strip()}")
        msb, lsb, name = found.groups()
        declared.add(name)
        if msb is None:
            bits.add(name)
        else:
            low, high = sorted((int(msb), int(lsb)))
            bits.update(f"{name}[{index}]" for index in range(low, high + 1))
    if declared != set(names):
        raise HandoffError(f"{relative(path)}: the ports of {design} and their declarations differ "
                           f"({sorted(set(names) ^ declared)[:3]})")
    return bits


def check_spef(path, design):
    with open(require_file(path, "SPEF"), "rb") as handle:
        head = handle.read(4096)
        if f'*DESIGN "{design}"'.encode() not in head:
            raise HandoffError(f"{relative(path)} is not the SPEF of {design}")
        seen = b""
        while b"*D_NET" not in seen:
            block = handle.read(1 << 20)
            if not block:
                raise HandoffError(f"{relative(path)} holds no net")
            seen = seen[-8:] + block
        handle.seek(max(0, os.path.getsize(path) - 4096))
        tail = handle.read().split()
    if not tail or tail[-1] != b"*END":
        raise HandoffError(f"{relative(path)} does not end on *END, so it is cut short")


def check_gds_stream(path):
    with open(require_file(path, "GDS"), "rb") as handle:
        head = handle.read(4)
        handle.seek(max(0, os.path.getsize(path) - 2048))
        tail = handle.read()
    if head != b"\x00\x06\x00\x02":
        raise HandoffError(f"{relative(path)} does not open with a GDSII header")
    if b"\x00\x04\x04\x00" not in tail:
        raise HandoffError(f"{relative(path)} has no ENDLIB record, so it is cut short")


def check_sdc(path):
    with open(require_file(path, "SDC")) as handle:
        if not re.search(r"^\s*create_clock\b", handle.read(), re.M):
            raise HandoffError(f"{relative(path)} creates no clock")


def check_level(level, folder):
    """Check every view of a level, and return their rows without the checkout fields."""
    problems = []
    sources = {}
    record = os.path.join(folder, "work", "sources.json")
    try:
        with open(require_file(record, f"record of the views of {level} (the views step did not finish)")) as handle:
            sources = json.load(handle)
    except (HandoffError, ValueError) as error:
        problems.append(str(error))

    def attempt(check, *arguments):
        try:
            return check(*arguments)
        except (HandoffError, OSError, ValueError) as error:
            problems.append(str(error))

    rows = []
    for name, view, mode, corner in expected_views(level):
        path = os.path.join(folder, name)
        if attempt(require_file, path, f"{view} view of {level}") is None:
            continue
        if name not in sources and sources:
            problems.append(f"{relative(record)} does not name {name}")
        entry = sources.get(name, {"source": "", "note": ""})
        rows.append({"path": path, "level": level, "view": view, "mode": mode, "corner": corner,
                     "bytes": os.path.getsize(path), "source": entry["source"], "note": entry["note"]})
    if problems:
        return rows, problems

    # Check each view's content
    abstract = attempt(read_lef, os.path.join(folder, f"{level}.lef"), level)
    timing = {corner: attempt(read_liberty, os.path.join(folder, f"{level}_{corner}.lib"), level, corner)
              for corner in CORNERS}
    ports = attempt(read_verilog_ports, os.path.join(folder, f"{level}.v"), level)
    for corner in CORNERS:
        attempt(check_spef, os.path.join(folder, f"{level}_{corner}.spef"), level)
    attempt(check_gds_stream, os.path.join(folder, f"{level}.gds"))
    for mode in MODES:
        attempt(check_sdc, os.path.join(folder, f"{level}_{mode}.sdc"))
    if problems:
        return rows, problems

    # Check the views against each other
    signal = set(abstract["pins"]) - abstract["power"]
    if signal != ports:
        problems.append(f"{level}: LEF and netlist ports differ, {sorted(signal ^ ports)[:3]}")
    for corner in CORNERS:
        liberty_pins = timing[corner]["pins"] - abstract["power"]
        if liberty_pins != ports:
            problems.append(f"{level}: {corner} Liberty and netlist ports differ, {sorted(liberty_pins ^ ports)[:3]}")
    delays = [timing[corner]["clock_to_output"] for corner in CORNERS]
    arcs = {timing[corner]["arcs"] for corner in CORNERS}
    summary = ", ".join(f"{corner} {delay:.1f} ps" for corner, delay in zip(CORNERS, delays))
    if len(arcs) != 1:
        problems.append(f"{level}: the corners' Liberty views have {sorted(arcs)} clock-to-output arcs")
    if not delays[0] > delays[1] > delays[2]:
        problems.append(f"{level}: mean clock-to-output is not slow > typical > fast ({summary})")
    if not problems:
        say(f"  {level}: {len(ports)} ports alike in LEF, Liberty and netlist; mean clock-to-output {summary}")
    return rows, problems


def checkout():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    status = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain", "--untracked-files=no"],
                            cwd=ROOT, capture_output=True, text=True)
    if commit.returncode != 0 or status.returncode != 0:
        raise HandoffError(f"git can't name the checkout's commit: {(commit.stderr + status.stderr).strip()}")
    return commit.stdout.strip(), "modified" if status.stdout.strip() else "clean"


def write_manifest(levels, out, manifest):
    start = time.time()
    say(f"checking the hand-off views of {', '.join(levels)} in {relative(out)}")
    if os.path.lexists(manifest):
        os.remove(manifest)
    rows = []
    problems = []
    for level in levels:
        level_rows, level_problems = check_level(level, os.path.join(out, level))
        rows += level_rows
        problems += level_problems
    if problems:
        for problem in problems:
            say(f"  FAIL {problem}")
        raise HandoffError(f"{len(problems)} problems in the hand-off views, so no manifest is written")

    commit, worktree = checkout()
    folder = os.path.dirname(os.path.abspath(manifest))
    with open(manifest + ".new", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=MANIFEST_FIELDS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({"file": os.path.relpath(row["path"], folder),
                             "level": row["level"], "view": row["view"], "mode": row["mode"], "corner": row["corner"],
                             "bytes": row["bytes"], "sha256": sha256(row["path"]), "commit": commit,
                             "worktree": worktree, "source": row["source"], "note": row["note"]})
    os.replace(manifest + ".new", manifest)
    say(f"wrote {relative(manifest)}: {len(rows)} views of commit {commit[:12]} ({worktree} checkout) "
        f"in {time.time() - start:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Build and check the hand-off views of the routed levels.")
    parser.add_argument("step", choices=["views", "manifest"])
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help=" ".join(LEVELS))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "handoff"), help="hand-off folder")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="folder of the levels' final views")
    parser.add_argument("--manifest", help="manifest file (default: OUT/manifest.csv, or OUT/LEVEL/manifest.csv for one level)")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    build = os.path.abspath(arguments.build)
    levels = arguments.levels or LEVELS
    os.chdir(ROOT)
    try:
        unknown = [level for level in levels if level not in LEVELS]
        if unknown:
            raise HandoffError(f"unknown level {unknown[0]}, expected one of {', '.join(LEVELS)}")
        if arguments.step == "views":
            if len(levels) != 1:
                raise HandoffError("the views step takes one level")
            build_views(levels[0], out, build, arguments.threads)
        else:
            manifest = arguments.manifest
            if manifest is None:
                manifest = os.path.join(out, levels[0], "manifest.csv") if len(levels) == 1 else os.path.join(out, "manifest.csv")
            write_manifest(levels, out, os.path.abspath(manifest))
    except HandoffError as error:
        say(f"HANDOFF FAIL {error}")
        return 1
    say("HANDOFF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
