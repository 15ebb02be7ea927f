#!/usr/bin/env python3
"""Stand-in for the layout flow: writes each called step's result files and logs the call."""

import os
import sys
from pathlib import Path

# Result files of each flow target that the layout rules call
WRITES = {
    "do-1_synth": ["1_synth.odb", "1_synth.sdc"],
    "do-floorplan": ["2_1_floorplan.odb", "2_2_floorplan_macro.odb", "2_3_floorplan_tapcell.odb",
                     "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"],
    "do-3_1_place_gp_skip_io": ["3_1_place_gp_skip_io.odb"],
    "do-3_2_place_iop": ["3_2_place_iop.odb"],
    "do-3_3_place_gp": ["3_3_place_gp.odb"],
    "do-3_4_place_resized": ["3_4_place_resized.odb"],
    "do-3_5_place_dp": ["3_5_place_dp.odb", "3_place.v"],
    "do-3_place": ["3_place.odb"],
    "do-3_place.sdc": ["3_place.sdc"],
    "do-cts": ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
    "do-5_1_grt": ["5_1_grt.odb", "5_1_grt.sdc"],
    "do-5_2_route": ["5_2_route.odb"],
    "do-5_3_fillcell": ["5_3_fillcell.odb"],
    "do-5_route": ["5_route.odb"],
    "do-5_route.sdc": ["5_route.sdc"],
    "do-finish": ["6_1_fill.odb", "6_final.odb", "6_final.def", "6_final.v", "6_final.sdc"],
    "do-gds": ["6_final.gds"],
}

settings = {}
targets = []
arguments = iter(sys.argv[1:])
for argument in arguments:
    if argument in ("-f", "-o"):
        next(arguments)
    elif argument.startswith("-"):
        continue
    elif "=" in argument:
        name, _, value = argument.partition("=")
        settings[name] = value
    else:
        targets.append(argument)

work = Path(settings["WORK_HOME"])
results = work / "results/ihp-sg13g2/sitges_trp/base"
logs = work / "logs/ihp-sg13g2/sitges_trp/base"
results.mkdir(parents=True, exist_ok=True)
logs.mkdir(parents=True, exist_ok=True)
calls = work / "stand_in_calls.txt"
count = len(calls.read_text().splitlines()) if calls.exists() else 0

for target in targets:
    count += 1
    with calls.open("a") as stream:
        stream.write(target + "\n")
    if target == os.environ.get("STAND_IN_FAIL"):
        sys.exit(f"stand-in flow: {target} fails as asked")
    if target == "run":
        for name in ("ECO_OUTPUT", "ECO_DEF"):
            Path(settings[name]).write_text(f"stand-in {count}\n")
        (logs / (settings["RUN_LOG_NAME_STEM"] + ".log")).write_text("ECO: stand-in, 0 edits\n")
    elif target.endswith(".odb.def"):
        (results / target).write_text(f"stand-in {count}\n")
    elif target in WRITES:
        for name in WRITES[target]:
            (results / name).write_text(f"stand-in {count}\n")
    else:
        sys.exit(f"stand-in flow: no results known for target {target}")
