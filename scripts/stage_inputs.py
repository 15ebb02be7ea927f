#!/usr/bin/env python3
"""Inputs and stamps of the layout stages, compared by content."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

STAGES = ["netlist", "floorplan", "gp", "place", "cts", "route", "eco", "final"]

# Headings of flow/config.mk; None is every stage
HEADINGS = {
    "design inputs": None,
    "corners": None,
    "floorplan": "floorplan",
    "placement": "gp",
    "clock tree": "cts",
    "routing": "route",
    "eco stage": "eco",
    "finishing": "final",
}

# Steps of the stock flow, named as in its PRE_<STEP>_TCL and POST_<STEP>_TCL hooks
STEP_HOOKS = {
    "SYNTH": "netlist",
    "FLOORPLAN": "floorplan",
    "MACRO_PLACE": "floorplan",
    "TAPCELL": "floorplan",
    "PDN": "floorplan",
    "GLOBAL_PLACE_SKIP_IO": "gp",
    "IO_PLACEMENT": "gp",
    "GLOBAL_PLACE": "gp",
    "RESIZE": "place",
    "DETAIL_PLACE": "place",
    "REPAIR_TIMING_POST_PLACE": "place",
    "CTS": "cts",
    "GLOBAL_ROUTE": "route",
    "DETAIL_ROUTE": "route",
    "FILLCELL": "route",
    "DENSITY_FILL": "final",
    "FINAL_REPORT": "final",
}

# Other scripts that the stock flow sources
NAMED_HOOKS = {
    "PLATFORM_TCL": "netlist",
    "LAYER_PARASITICS_FILE": "netlist",
    "MAKE_TRACKS": "floorplan",
    "FASTROUTE_TCL": "floorplan",
    "FOOTPRINT_TCL": "floorplan",
    "IO_CONSTRAINTS": "floorplan",
    "MACRO_PLACEMENT_TCL": "floorplan",
    "TAPCELL_TCL": "floorplan",
    "PDN_TCL": "floorplan",
}

# The stock flow reads these before their heading's stage. The floorplan
# sets the routing layers, and the route stage ends with the fill cells.
EARLY_READS = {
    "MIN_ROUTING_LAYER": "floorplan",
    "MAX_ROUTING_LAYER": "floorplan",
    "FILL_CELLS": "route",
}

# Result files by stage: what is deleted before the stage runs, and what
# must be there for the stage to count as built
CLEAN = {
    "netlist": ["1_synth.*"],
    "floorplan": ["2_*"],
    "gp": ["3_1_*", "3_2_*", "3_3_*", "3_global_place.rpt", "scan_chains.json"],
    "place": ["3_4_*", "3_5_*", "3_place.*", "3_detailed_place.rpt", "3_resizer.rpt", "3_match_loop.rpt"],
    "cts": ["4_*"],
    "route": ["5_1_*", "5_2_*", "5_3_*", "5_route.*", "5_global_route.rpt", "5_route_drc.rpt",
              "route.guide", "output_guide.mod", "updated_clks.sdc", "congestion*.rpt",
              "grt_antennas.log", "drt_antennas.log"],
    "eco": ["5_4_eco*"],
    "final": ["6_*"],
}
RESULTS = {
    "netlist": ["1_synth.odb", "1_synth.sdc"],
    "floorplan": ["2_floorplan.odb", "2_floorplan.sdc", "2_floorplan.odb.def"],
    "gp": ["3_3_place_gp.odb", "3_3_place_gp.odb.def"],
    "place": ["3_place.odb", "3_place.sdc", "3_place.odb.def", "3_place.v"],
    "cts": ["4_cts.odb", "4_cts.sdc", "4_cts.odb.def"],
    "route": ["5_1_grt.odb.def", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc", "5_route.odb.def"],
    "eco": ["5_4_eco.odb", "5_4_eco.odb.def"],
    "final": ["6_final.def", "6_final.gds", "6_final.v"],
}
FINAL_COPIES = ["sitges_trp.def", "sitges_trp.gds", "sitges_trp.v"]

ASSIGNMENT = re.compile(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:=|:=|::=|\?=|\+=)(.*)$")
CONDITIONAL = re.compile(r"^(ifeq|ifneq|ifdef|ifndef|else|endif)\b")
MAKE_MESSAGE = re.compile(r"^\$\((error|warning|info)\s")
ENV_READ = re.compile(r"(?:::)?env\(([A-Za-z_][A-Za-z0-9_]*)\)")
SOURCE = re.compile(r"(?:^|;|\}\s*\{|\belse\s*\{|\bthen\s*\{)\s*(?:log_cmd\s+)?source\s+(.*)$")


class InputError(Exception):
    pass


def read_config(path):
    """Variable names of the config and the headings they stand under."""
    names = {}
    heading = "preamble"
    lines = path.read_text().split("\n")
    number = 0
    while number < len(lines):
        start = number
        line = lines[number]
        while line.endswith("\\") and number + 1 < len(lines):
            number += 1
            line = line[:-1] + " " + lines[number].strip()
        number += 1
        text = line.strip()
        if not text:
            continue
        if text.startswith("#"):
            title = text.lstrip("#").strip().lower()
            if title in HEADINGS:
                heading = title
            continue
        if CONDITIONAL.match(text) or MAKE_MESSAGE.match(text):
            continue
        match = ASSIGNMENT.match(text)
        if not match:
            raise InputError(f"{path}:{start + 1}: unparsed line: {text}")
        names.setdefault(match.group(1), set()).add(heading)
    return names


def expand(config, names, defines):
    """Values of the names as make expands them, with the flow's own settings given."""
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    with tempfile.TemporaryDirectory() as folder:
        printer = Path(folder) / "values.mk"
        printer.write_text(
            f"include {config}\n"
            "$(foreach name,$(STAGE_INPUT_NAMES),$(info stage-input $(name)=$($(name))))\n"
            "stage-input-values: ; @:\n")
        command = ["make", "-s", "--no-print-directory", "-f", str(printer),
                   f"STAGE_INPUT_NAMES={' '.join(sorted(names))}"]
        command += [f"{name}={value}" for name, value in defines.items()]
        command.append("stage-input-values")
        run = subprocess.run(command, capture_output=True, text=True, env=environment)
    if run.returncode != 0:
        raise InputError(f"{config}: make could not expand it: {run.stderr.strip()}")
    values = {}
    for line in run.stdout.splitlines():
        if not line.startswith("stage-input "):
            raise InputError(f"{config}: unexpected output while expanding: {line}")
        name, _, value = line[len("stage-input "):].partition("=")
        values[name] = " ".join(value.split())
    missing = set(names) - set(values)
    if missing:
        raise InputError(f"{config}: no value printed for {', '.join(sorted(missing))}")
    return values


def source_argument(rest):
    """Words of a source command's argument, up to the end of the command."""
    words = []
    word = ""
    depth = 0
    for character in rest:
        if character in "[{":
            depth += 1
        elif character in "]}":
            if depth == 0:
                break
            depth -= 1
        elif character == ";" and depth == 0:
            break
        elif character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
            continue
        word += character
    if word:
        words.append(word)
    if len(words) == 3 and words[0] == "-encoding":
        words = words[2:]
    return words


def resolve_source(word, script, values):
    script_folder = r"\[file\s+dirname\s+\[info\s+script\]\]"
    env_value = r"\$(?:::)?env\(([A-Za-z_][A-Za-z0-9_]*)\)"
    match = re.fullmatch(r"\[file\s+join\s+" + script_folder + r"\s+([^\s\[\]$]+)\]", word)
    if match:
        return script.parent / match.group(1)
    match = re.fullmatch(r"\[file\s+join\s+" + env_value + r"\s+([^\s\[\]$]+)\]", word)
    if match and values.get(match.group(1)):
        return Path(values[match.group(1)]) / match.group(2)
    match = re.fullmatch(env_value + r"([^\s\[\]$]*)", word)
    if match and values.get(match.group(1)):
        return Path(values[match.group(1)] + match.group(2))
    match = re.fullmatch(r"\"?(/[^\s\[\]$\"]+)\"?", word)
    if match:
        return Path(match.group(1))
    return None


def scan_script(path, values, seen):
    """The script and every file that it sources, with the variables they read."""
    if path in seen:
        return
    if not path.is_file():
        raise InputError(f"hook {path} does not exist")
    seen[path] = set()
    text = path.read_text(errors="replace")
    for number, line in enumerate(text.split("\n"), 1):
        code = line.strip()
        if code.startswith("#"):
            continue
        seen[path].update(ENV_READ.findall(code))
        match = SOURCE.search(code)
        if not match:
            continue
        words = source_argument(match.group(1))
        target = resolve_source(words[0], path, values) if len(words) == 1 else None
        if target is None:
            raise InputError(f"{path}:{number}: cannot resolve: {code}")
        target = Path(os.path.normpath(target))
        if not target.is_file():
            raise InputError(f"{path}:{number}: sources {target}, which does not exist")
        scan_script(target, values, seen)


def hook_stage(name):
    if name in NAMED_HOOKS:
        return NAMED_HOOKS[name]
    match = re.fullmatch(r"(?:PRE|POST)_([A-Z0-9_]+)_TCL", name)
    if match and match.group(1) in STEP_HOOKS:
        return STEP_HOOKS[match.group(1)]
    if name.endswith("_TCL"):
        raise InputError(f"hook variable {name} belongs to no stage of the stock flow")
    return None


def stage_table(arguments):
    """For each stage: its variables, its scripts with what they source, and its other files."""
    config = Path(arguments.config).resolve()
    defines = dict(item.split("=", 1) for item in arguments.define)
    names = read_config(config)
    values = expand(config, names, defines)
    values.update(defines)

    table = {stage: {"values": {}, "hooks": {}, "files": set()} for stage in STAGES}

    def add_value(stage, name, value):
        table[stage]["values"][name] = value

    def add_script(stage, path):
        scripts = {}
        scan_script(Path(os.path.normpath(path)), values, scripts)
        for script, reads in scripts.items():
            table[stage]["hooks"][script] = reads

    for name, headings in names.items():
        value = values[name]
        stages = set()
        for heading in headings:
            home = HEADINGS.get(heading)
            stages.update(STAGES if home is None else [home])
        hook = hook_stage(name)
        if hook:
            stages.add(hook)
        if name in EARLY_READS:
            stages.add(EARLY_READS[name])
        for stage in stages:
            add_value(stage, name, value)
        if hook and value:
            for word in value.split():
                add_script(hook, word)
            continue
        for word in value.split():
            if not word.startswith("/") or not Path(word).is_file():
                continue
            if word.endswith((".tcl", ".sdc")):
                for stage in stages:
                    add_script(stage, word)
            else:
                for stage in stages:
                    table[stage]["files"].add(Path(word))

    # The netlist and constraints enter at the first stage.
    netlist = values.get("SYNTH_NETLIST_FILES", "").split()
    if not netlist:
        raise InputError(f"{config}: SYNTH_NETLIST_FILES is empty")
    for word in netlist:
        if not Path(word).is_file():
            raise InputError(f"netlist {word} does not exist")
        table["netlist"]["files"].add(Path(word))
    for name in ("SDC_FILE", "CONSTRAINTS_SDC"):
        if values.get(name):
            add_script("netlist", values[name])

    for item in arguments.setting:
        stage, _, setting = item.partition(":")
        name, _, value = setting.partition("=")
        check_stage(stage)
        add_value(stage, name, " ".join(value.split()))
    for item in arguments.hook:
        stage, _, path = item.partition(":")
        check_stage(stage)
        add_script(stage, path)
    for item in arguments.input:
        stage, _, path = item.partition(":")
        check_stage(stage)
        if not Path(path).is_file():
            raise InputError(f"input {path} of stage {stage} does not exist")
        table[stage]["files"].add(Path(os.path.normpath(path)))

    # A variable that a stage's script reads is part of that stage.
    for stage in STAGES:
        for reads in table[stage]["hooks"].values():
            for name in reads:
                if name in values and name in names:
                    add_value(stage, name, values[name])
    return table


def check_stage(stage):
    if stage not in STAGES:
        raise InputError(f"no stage named {stage}; the stages are {' '.join(STAGES)}")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(table, stage, previous):
    entry = table[stage]
    lines = ["previous " + previous]
    for name in sorted(entry["values"]):
        lines.append(f"value {name}={entry['values'][name]}")
    for path in sorted(set(entry["hooks"]) | entry["files"]):
        lines.append(f"file {path} {file_digest(path)}")
    return lines


def stamp_path(arguments, stage, suffix):
    return Path(arguments.stamps) / f"{stage}.{suffix}"


def previous_stamp(arguments, stage):
    """The stamp of the stage before, or None where that stage has none."""
    index = STAGES.index(stage)
    if index == 0:
        return "none"
    stamp = stamp_path(arguments, STAGES[index - 1], "sha256")
    return stamp.read_text().strip() if stamp.is_file() else None


def result_folders(arguments):
    return [Path(folder) for folder in (arguments.results, arguments.logs, arguments.reports)]


def missing_results(arguments, stage):
    paths = [Path(arguments.results) / name for name in RESULTS[stage]]
    if stage == "final":
        paths += [Path(arguments.final) / name for name in FINAL_COPIES]
    return [path.name for path in paths if not path.is_file() or path.stat().st_size == 0]


def clean_from(arguments, stage):
    removed = 0
    for later in STAGES[STAGES.index(stage):]:
        for folder in result_folders(arguments):
            for pattern in CLEAN[later]:
                for path in folder.glob(pattern):
                    if path.is_file():
                        path.unlink()
                        removed += 1
        if later == "final":
            for name in FINAL_COPIES:
                path = Path(arguments.final) / name
                if path.is_file():
                    path.unlink()
                    removed += 1
        for suffix in ("sha256", "inputs", "pending"):
            stamp_path(arguments, later, suffix).unlink(missing_ok=True)
    return removed


def changes(old_lines, new_lines):
    """Names of the values and files that differ between two manifests."""
    def key(line):
        return line.rsplit(" ", 1)[0] if line.startswith("file ") else line.split("=", 1)[0]

    differing = set(old_lines) ^ set(new_lines)
    changed = sorted({key(line) for line in differing})
    more = f" and {len(changed) - 6} more" if len(changed) > 6 else ""
    return ", ".join(changed[:6]) + more


def begin(arguments):
    stage = arguments.stage
    table = stage_table(arguments)
    previous = previous_stamp(arguments, stage)
    lines = manifest(table, stage, previous or "missing")
    text = "\n".join(lines) + "\n"
    digest = hashlib.sha256(text.encode()).hexdigest()
    stamp = stamp_path(arguments, stage, "sha256")
    inputs = stamp_path(arguments, stage, "inputs")
    pending = stamp_path(arguments, stage, "pending")
    current = stamp.read_text().strip() if stamp.is_file() else None

    # Without the earlier stage's stamp nothing vouches for this stage's
    # input database, so the stage runs.
    missing = missing_results(arguments, stage)
    if previous and current == digest and not missing:
        pending.unlink(missing_ok=True)
        print(f"stage {stage}: inputs unchanged, kept")
        return
    if not previous:
        reason = f"stage {STAGES[STAGES.index(stage) - 1]} has no stamp"
    elif current is None:
        reason = "no stamp"
    elif current != digest:
        old = inputs.read_text().splitlines() if inputs.is_file() else []
        reason = "changed: " + (changes(old, lines) or "stamp")
    else:
        reason = "missing: " + " ".join(missing)
    removed = clean_from(arguments, stage)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    pending.write_text(digest + "\n" + text)
    print(f"stage {stage}: runs ({reason}); {removed} older result files removed")


def end(arguments):
    stage = arguments.stage
    pending = stamp_path(arguments, stage, "pending")
    if not pending.is_file():
        return
    missing = missing_results(arguments, stage)
    if missing:
        raise InputError(f"stage {stage} finished without {' '.join(missing)}")
    digest, _, text = pending.read_text().partition("\n")
    stamp_path(arguments, stage, "inputs").write_text(text)
    stamp_path(arguments, stage, "sha256").write_text(digest + "\n")
    pending.unlink()
    print(f"stage {stage}: stamp written")


def show(arguments):
    table = stage_table(arguments)
    root = Path.cwd()

    def name(path):
        return str(path.relative_to(root)) if path.is_relative_to(root) else str(path)

    def inputs(stage):
        entry = table[stage]
        return (set(entry["values"]), {name(path) for path in entry["hooks"]},
                {name(path) for path in entry["files"]})

    common = [set.intersection(*parts) for parts in zip(*(inputs(stage) for stage in STAGES))]
    for stage in ["every stage"] + STAGES:
        parts = common if stage == "every stage" else [
            part - shared for part, shared in zip(inputs(stage), common)]
        print(stage)
        for label, items in zip(("variables", "scripts", "files"), parts):
            if items:
                print(f"  {label}: {' '.join(sorted(items))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--stamps", default="")
    parser.add_argument("--results", default="")
    parser.add_argument("--logs", default="")
    parser.add_argument("--reports", default="")
    parser.add_argument("--final", default="")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a variable that the flow gets on its command line")
    parser.add_argument("--setting", action="append", default=[], metavar="STAGE:NAME=VALUE")
    parser.add_argument("--hook", action="append", default=[], metavar="STAGE:SCRIPT")
    parser.add_argument("--input", action="append", default=[], metavar="STAGE:FILE")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("begin", "end"):
        command = commands.add_parser(name)
        command.add_argument("stage", choices=STAGES)
    commands.add_parser("table")
    arguments = parser.parse_args()
    if arguments.command in ("begin", "end") and not all(
            (arguments.stamps, arguments.results, arguments.logs, arguments.reports, arguments.final)):
        parser.error(f"{arguments.command} needs --stamps, --results, --logs, --reports and --final")

    try:
        {"begin": begin, "end": end, "table": show}[arguments.command](arguments)
    except (InputError, OSError) as error:
        print(f"stage inputs: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
