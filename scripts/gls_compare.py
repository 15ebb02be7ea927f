#!/usr/bin/env python3
"""Gate-level cases of the final netlist, zero-delay against back-annotated, compared cycle by cycle."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

CASES = ("reset", "sweep", "workload", "scan")
MODE = {"reset": "func", "sweep": "func", "workload": "func", "scan": "scan_shift"}
CHAIN_COUNT = 8
SHIFT_MARGIN = 128
GATE_CELL = "sg13g2_slgcp_1"
# up_ready and lo_ready rise this many clk cycles after the first edge that sees rst_n high
READY_CYCLES = (258, 266)
SPARE_PREFIX = "spare_"
CHECK_ROW = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE)\s")


class Failure(Exception):
    pass


def early_corner(corner):
    """The hold corner takes the early delays of its SDF, the others the late ones."""
    return "min" if corner.split("_")[0] == "fast" else "max"


# Timing of the SDF session: periods, derates and uncertainty of the constraints

TIMING_NAMES = ("clk_period", "axi_clk_period", "early", "late", "setup_uncertainty", "hold_uncertainty",
                "setup_slack", "hold_slack", "setup_slack_one_factor", "hold_slack_one_factor")


def read_timing(path, mode):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    values = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 2:
                raise Failure(f"{path}: line unparsed: {line.strip()[:80]}")
            values[fields[0]] = fields[1]
    try:
        timing = {name: float(values[name]) for name in TIMING_NAMES}
    except (KeyError, ValueError):
        raise Failure(f"{path} lacks one of {', '.join(TIMING_NAMES)}")
    # The bench makes axi_clk from clk: half its rate in func, the same in scan shift.
    ratio = 2.0 if mode == "func" else 1.0
    if abs(timing["axi_clk_period"] - ratio * timing["clk_period"]) > 1e-6:
        raise Failure(f"{path}: axi_clk {timing['axi_clk_period']} ns and clk {timing['clk_period']} ns, "
                      f"the bench runs axi_clk at {ratio:g} times the clk period")
    return timing


def corner_period(timing, corner):
    """Views with the derated SDF run at the period less the setup uncertainty."""
    if corner.endswith("_ocv"):
        return round(timing["clk_period"] - timing["setup_uncertainty"], 4)
    return timing["clk_period"]


# SDF contents, counted without the simulator

def count_sdf(path):
    counts = {"cells": 0, "paths": 0, "wires": 0, "port_wires": 0, "checks": 0}
    with open(path) as stream:
        for line in stream:
            stripped = line.lstrip()
            if stripped.split(None, 1)[0] == "(CELL":
                counts["cells"] += 1
            elif stripped.startswith("(INTERCONNECT"):
                counts["wires"] += 1
                if "/" not in stripped.split()[2]:
                    counts["port_wires"] += 1
            elif "(IOPATH" in stripped:
                counts["paths"] += 1
            elif CHECK_ROW.match(line):
                counts["checks"] += 1
    if counts["cells"] == 0:
        raise Failure(f"{path} holds no cell")
    return counts


def annotation_faults(annotation, counts):
    if annotation is None:
        return ["no annotation summary"]
    faults = []
    expected = [
        ("cells_matched", counts["cells"], "cells matched"),
        ("cells", counts["cells"], "cells read"),
        ("paths_applied", counts["paths"], "paths applied"),
        ("checks_applied", counts["checks"], "timing checks applied"),
    ]
    for key, value, what in expected:
        if annotation.get(key) != value:
            faults.append(f"{what}: {annotation.get(key)} of {value} in the SDF")
    for key in ("cells_not_found", "cells_mismatched", "wires_unresolved", "parse_errors", "skipped"):
        if annotation.get(key, 0) != 0:
            faults.append(f"{key.replace('_', ' ')}: {annotation[key]}")
    # Wires that end on the top's own output ports have no load in the bench.
    if annotation.get("wires_applied", 0) < counts["wires"] - counts["port_wires"]:
        faults.append(f"wires applied: {annotation.get('wires_applied')} of "
                      f"{counts['wires'] - counts['port_wires']} inside the block")
    return faults


# Netlist and chains

def clock_gates(netlist):
    with open(netlist) as stream:
        text = stream.read()
    gates = {}
    for match in re.finditer(rf"\b{GATE_CELL}\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        name = match.group(1).lstrip("\\")
        if name.startswith(SPARE_PREFIX):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)", match.group(2)))
        if "GCLK" in pins and "CLK" in pins:
            gates[name] = (pins["CLK"].lstrip("\\"), pins["GCLK"].lstrip("\\"))
    return gates


def gate_states(gates, toggles):
    """Gates that opened and closed, stayed closed or stayed open, by their clock toggles."""
    states = {"switched": [], "closed": [], "open": [], "unread": []}
    for name, (clock_net, gated_net) in sorted(gates.items()):
        if clock_net not in toggles or gated_net not in toggles:
            states["unread"].append(name)
        elif toggles[gated_net] == 0:
            states["closed"].append(name)
        elif toggles[gated_net] >= toggles[clock_net]:
            states["open"].append(name)
        else:
            states["switched"].append(name)
    return states


def read_saif(path):
    toggles = {}
    entry = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)")
    with open(path) as stream:
        for line in stream:
            match = entry.match(line.strip())
            if match:
                toggles[match.group(1).replace("\\", "")] = int(match.group(2))
    return toggles


def chain_lengths(path):
    with open(path) as stream:
        chains = {entry["index"]: entry["length"] for entry in json.load(stream)["chains"]}
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise Failure(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    return chains


# Traces

def read_trace(path):
    if not os.path.isfile(path):
        raise Failure(f"trace {path} is missing")
    with open(path) as stream:
        return [line.rstrip("\n") for line in stream]


TRACE_FIELDS = {
    "c": ("kind", "cycle", "up_ready", "lo_ready", "valve_valid", "valve_data", "raw_out", "scan_out[6:0]"),
    "a": ("kind", "cycle", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready",
          "s_axi_rvalid", "s_axi_rdata", "s_axi_rresp", "scan_out[7]"),
    "s": ("kind", "shift", "scan_in"),
}


def first_difference(zero, timed):
    for number, (left, right) in enumerate(zip(zero, timed), start=1):
        if left != right:
            names = TRACE_FIELDS.get(left.split()[0], ())
            for index, (one, other) in enumerate(zip(left.split(), right.split())):
                if one != other:
                    name = names[index] if index < len(names) else f"field {index}"
                    return f"line {number} ({left.split()[0]} {left.split()[1]}), {name} {one} zero-delay, {other} timed"
            return f"line {number}: '{left[:80]}' zero-delay, '{right[:80]}' timed"
    if len(zero) != len(timed):
        return f"{len(zero)} lines zero-delay, {len(timed)} timed"
    return None


def shift_faults(trace, chains):
    """Every chain returns its input after exactly as many shifts as it has flops."""
    sent = {}
    seen = {}
    for line in trace:
        fields = line.split()
        if fields[0] == "s":
            sent[int(fields[1])] = fields[2]
        elif fields[0] == "c":
            seen.setdefault(int(fields[1]), {})["low"] = fields[-1]
        elif fields[0] == "a":
            seen.setdefault(int(fields[1]), {})["high"] = fields[-1]
    faults = []
    for index, length in chains.items():
        compared = 0
        polarity = set()
        for shift, bits in sent.items():
            sample = seen.get(shift + length, {})
            column = sample.get("high") if index == 7 else sample.get("low")
            if column is None:
                continue
            out = column if index == 7 else column[CHAIN_COUNT - 2 - index]
            given = bits[CHAIN_COUNT - 1 - index]
            if out not in "01":
                polarity.add("x")
            else:
                polarity.add("same" if out == given else "inverted")
            compared += 1
        if compared < SHIFT_MARGIN or len(polarity) != 1 or "x" in polarity:
            faults.append(f"chain {index} ({length} flops): {compared} shifts compared, seen {sorted(polarity)}")
    return faults


def bench_faults(work, case):
    log = os.path.join(work, "run.log")
    if not os.path.isfile(log):
        return ["no simulation log"]
    with open(log) as stream:
        text = stream.read()
    faults = [line for line in text.splitlines() if line.startswith("ERROR")]
    if not re.search(r"^DONE case ", text, re.M):
        faults.append("the bench did not reach its end")
    if case in ("sweep", "workload"):
        ready = re.search(r"^READY (\d+) cycles", text, re.M)
        if ready is None or not READY_CYCLES[0] <= int(ready.group(1)) <= READY_CYCLES[1]:
            faults.append(f"ingress ready {ready.group(1) if ready else 'never'}, "
                          f"expected {READY_CYCLES[0]} to {READY_CYCLES[1]} cycles after the reset release")
    return faults


# Runs

def read_result(work, kind):
    """The run's result.txt and violations.tsv, as the make include leaves them."""
    result = {"status": None, "seconds": None, "annotation": None, "violations": [], "errors": []}
    path = os.path.join(work, "result.txt")
    if not os.path.isfile(path):
        result["errors"].append("the run left no result")
        return result
    values = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 2:
                result["errors"].append(f"result line unparsed: {line.strip()[:80]}")
                continue
            values[fields[0]] = fields[1]
    try:
        result["status"] = int(values["status"])
        result["seconds"] = float(values["seconds"])
    except (KeyError, ValueError):
        result["errors"].append("the result has no status or run time")
        return result
    if result["status"] != 0:
        result["errors"].append(f"simulation ended with status {result['status']}")
        return result
    if kind == "zero":
        return result

    if values.get("annotations") != "1":
        result["errors"].append(f"{values.get('annotations', 'no')} annotation summaries in the log, expected one")
    else:
        result["annotation"] = {key: int(value) for key, value in values.items()
                                if key not in ("status", "seconds", "report", "annotations")}
    if values.get("report") != "read":
        result["errors"].append("timing-check report " + ("missing" if "report" not in values else values["report"]))
        return result
    if values.get("report_unparsed") != "0":
        result["errors"].append(f"{values.get('report_unparsed')} report lines unparsed")
    with open(os.path.join(work, "violations.tsv")) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            result["violations"].append(dict(zip(header, line.rstrip("\n").split("\t"))))
    counted = values.get("violations_counted")
    if counted is None:
        result["errors"].append("the log counts no violations")
    elif int(counted) != len(result["violations"]) or values.get("report_rows") != counted:
        result["errors"].append(f"the log counts {counted} violations, the report lists {len(result['violations'])}")
    return result


def simulate(simulator, kind, args, case, work, sdf=None, delays=None, activity=None, extra=()):
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    plusargs = [f"case={case}", f"trace={os.path.join(work, 'trace.txt')}", *extra]
    command = shlex.split(simulator) + [
        f"GLS_RUN_KIND={kind}", f"GLS_RUN_WORK={work}", f"GLS_BENCH={os.path.abspath(args.bench)}",
        f"GLS_NETLIST={os.path.abspath(args.netlist)}", f"GLS_RUN_TIMEOUT={int(args.timeout)}",
        f"GLS_RUN_ARGS={' '.join(plusargs)}"]
    if sdf:
        command += [f"GLS_RUN_SDF={os.path.abspath(sdf)}", f"GLS_RUN_DELAYS={delays}"]
    if activity:
        command += [f"GLS_RUN_ACTIVITY={os.path.abspath(activity)}"]
    done = subprocess.run(command, capture_output=True, text=True)
    result = read_result(work, kind)
    if done.returncode != 0:
        result["errors"].insert(0, f"run ended with {done.returncode}: {(done.stdout + done.stderr).strip()[-300:]}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="command of one run, from the make include")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report (JSON) of the stitching step")
    parser.add_argument("--sdf-dir", required=True, help="folder of MODE_CORNER.sdf")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default="tests/gls_tb.sv")
    parser.add_argument("--workload", default="tests/cases/workload")
    parser.add_argument("--traffic-cycles", type=int, default=1000)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "slow_ocv", "fast_ocv"],
                        choices=["slow", "fast", "slow_ocv", "fast_ocv"],
                        help="SDF as written, or its copy with derates and hold uncertainty (_ocv)")
    parser.add_argument("--cases", nargs="+", default=list(CASES), choices=CASES)
    parser.add_argument("--timeout", type=float, default=1800.0, help="wall seconds a run")
    args = parser.parse_args()

    for path in (args.netlist, args.chains, args.bench, os.path.join(args.workload, "params.hex")):
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    chains = chain_lengths(args.chains)
    gates = clock_gates(args.netlist)
    if not gates:
        raise Failure(f"the netlist has no {GATE_CELL}")
    sdfs = {}
    timings = {}
    for case in args.cases:
        for corner in args.corners:
            path = os.path.join(args.sdf_dir, f"{MODE[case]}_{corner}.sdf")
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing")
            if path not in sdfs:
                sdfs[path] = count_sdf(path)
            name = f"{MODE[case]}_{corner.split('_')[0]}"
            if name not in timings:
                timings[name] = read_timing(os.path.join(args.sdf_dir, f"{name}.timing"), MODE[case])
    for path, counts in sorted(sdfs.items()):
        print(f"SDF   {os.path.basename(path)}: {counts['cells']} cells, {counts['paths']} paths, "
              f"{counts['wires']} wires ({counts['port_wires']} to output ports), {counts['checks']} timing checks")
    for name, timing in sorted(timings.items()):
        print(f"timer {name}: clk {timing['clk_period']:g} ns, setup slack {timing['setup_slack']:.3f} ns "
              f"({timing['setup_slack_one_factor']:.3f} with x{timing['late']:g} on both clock paths), "
              f"hold slack {timing['hold_slack']:.3f} ns "
              f"({timing['hold_slack_one_factor']:.3f} with x{timing['early']:g} on both clock paths)")
    if any(corner.endswith("_ocv") for corner in args.corners):
        timing = next(iter(timings.values()))
        print(f"      _ocv views: delays x{timing['early']:g} (min) and x{timing['late']:g} (max), "
              f"hold and removal limits +{timing['hold_uncertainty']:g} ns, "
              f"period less {timing['setup_uncertainty']:g} ns")

    extra = {
        "workload": [f"case_dir={os.path.abspath(args.workload)}", f"traffic_cycles={args.traffic_cycles}"],
        "scan": [f"shifts={max(chains.values()) + SHIFT_MARGIN}"],
    }
    results = []
    rows = []

    def verdict(what, faults):
        results.append(not faults)
        print(f"{'PASS' if not faults else 'FAIL'}  {what}" + (": " + "; ".join(faults[:8]) if faults else ""))

    for case in args.cases:
        # Zero-delay reference of the case
        work = os.path.join(args.work, case, "zero")
        activity = os.path.join(work, "activity.saif") if case == "workload" else None
        nominal = next(timing for name, timing in timings.items() if name.startswith(MODE[case] + "_"))
        zero = simulate(args.simulate, "zero", args, case, work, activity=activity,
                        extra=[*extra.get(case, ()), f"period_ns={nominal['clk_period']:g}"])
        faults = zero["errors"] + bench_faults(work, case)
        zero_trace = read_trace(os.path.join(work, "trace.txt")) if not faults else []
        if not faults and case == "scan":
            faults += shift_faults(zero_trace, chains)
            print(f"      {CHAIN_COUNT} chains of {min(chains.values())} to {max(chains.values())} flops, "
                  f"{max(chains.values()) + SHIFT_MARGIN} shifts")
        if not faults and case == "workload":
            if not any(line.startswith("c ") and line.split()[4] == "1" for line in zero_trace):
                faults.append("no valve word offered")
            toggles = read_saif(activity) if os.path.isfile(activity) else {}
            if not toggles:
                faults.append("no switching activity")
            states = gate_states(gates, toggles)
            print(f"      clock gates in the workload: {len(states['switched'])} opened and closed, "
                  f"{len(states['closed'])} stayed closed, {len(states['open'])} stayed open, "
                  f"{len(states['unread'])} unread")
            for state in ("closed", "open", "unread"):
                for name in states[state]:
                    print(f"      {state:8} {name}")
            if states["unread"] or not states["switched"]:
                faults.append("clock gate activity not shown")
        verdict(f"{case} zero-delay ({zero['seconds']} s)", faults)

        for corner in args.corners:
            sdf = os.path.join(args.sdf_dir, f"{MODE[case]}_{corner}.sdf")
            work = os.path.join(args.work, case, corner)
            period = corner_period(timings[f"{MODE[case]}_{corner.split('_')[0]}"], corner)
            timed = simulate(args.simulate, "timed", args, case, work, sdf=sdf, delays=early_corner(corner),
                             extra=[*extra.get(case, ()), f"period_ns={period:g}"])
            faults = timed["errors"] + bench_faults(work, case)
            faults += annotation_faults(timed["annotation"], sdfs[sdf])
            if zero_trace and not timed["errors"]:
                difference = first_difference(zero_trace, read_trace(os.path.join(work, "trace.txt")))
                if difference:
                    faults.append(f"traces differ at {difference}")
            elif not zero_trace:
                faults.append("no zero-delay trace to compare")
            if len(timed["violations"]) > 4:
                faults.append(f"{len(timed['violations'])} timing checks violated, the first")
            for violation in timed["violations"][:4]:
                faults.append(f"{violation.get('check')} at {violation.get('instance')} ({violation.get('cell')}), "
                              f"{violation.get('time_ps')} ps, short by {violation.get('short_ps')} ps")
            annotation = timed["annotation"] or {}
            counts = sdfs[sdf]
            port_wires = (annotation["wires_applied"] - counts["wires"] + counts["port_wires"]
                          if "wires_applied" in annotation else None)
            rows.append((case, corner, f"{period:g}", zero["seconds"], timed["seconds"],
                         annotation.get("paths_applied"), annotation.get("wires_applied"), port_wires,
                         annotation.get("checks_applied"),
                         len(timed["violations"]) if not timed["errors"] else "-", len(zero_trace)))
            verdict(f"{case} {corner} ({MODE[case]}, {early_corner(corner)} delays, {period:g} ns, "
                    f"{timed['seconds']} s)", faults)

    print()
    widths = (7, 7, 8, 8, 8, 10, 8, 8, 11)
    print(f"{'case':10} {'corner':8} " + " ".join(
        f"{title:>{width}}" for title, width in zip(("period", "zero s", "timed s", "paths", "wires", "port wires",
                                                     "checks", "violated", "trace lines"), widths)))
    for row in rows:
        print(f"{row[0]:10} {row[1]:8} " + " ".join(f"{str(value):>{width}}" for value, width in zip(row[2:], widths)))
    passed = sum(results)
    print(f"gls: {passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL  {error}")
        print("gls: 0 passed, 1 failed")
        sys.exit(1)
