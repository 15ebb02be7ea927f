#!/usr/bin/env python3
"""Decap cells placed in a DEF, and their capacitance from a SPICE AC analysis."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

FREQUENCY_HZ = 1e6
DECK = """* decap capacitance of {cell} at {voltage} V
.lib cornerMOSlv.lib mos_{corner}
.include sg13g2_stdcell.spice
.temp {temperature}
vsupply vdd 0 dc {voltage} ac 1
xcell vdd 0 {cell}
.control
ac lin 1 {frequency} {frequency}
let capacitance = -imag(i(vsupply)) / (2 * pi * {frequency})
print capacitance
.endc
.end
"""


def decap_counts(path):
    counts = {}
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(sg13g2_decap_\d+)\s", line)
                if match:
                    counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def capacitance(cell, corner, voltage, temperature, work):
    pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    shutil.copy(os.path.join(pdk, "libs.tech/ngspice/.spiceinit"), work)
    deck = os.path.join(work, f"{cell}.cir")
    with open(deck, "w") as stream:
        stream.write(DECK.format(cell=cell, corner=corner, voltage=voltage, temperature=temperature,
                                 frequency=FREQUENCY_HZ))
    env = dict(os.environ, PDK="ihp-sg13g2")
    result = subprocess.run(["ngspice", "-b", deck], cwd=work, env=env, capture_output=True, text=True,
                            timeout=120)
    match = re.search(r"^capacitance\s*=\s*([-+0-9.eE]+)", result.stdout, re.M)
    if result.returncode != 0 or not match:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit(f"decap: no capacitance from the simulation of {cell}")
    value = float(match.group(1))
    if not math.isfinite(value) or value <= 0:
        raise SystemExit(f"decap: {cell} gave {value} F")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--corner", default="tt")
    parser.add_argument("--voltage", default="1.2")
    parser.add_argument("--temperature", default="25")
    args = parser.parse_args()
    if "PDK_ROOT" not in os.environ:
        raise SystemExit("decap: PDK_ROOT is not set")

    counts = decap_counts(args.def_file)
    if not counts:
        raise SystemExit(f"decap: no decap cells in {args.def_file}")
    total = 0.0
    with tempfile.TemporaryDirectory() as work:
        print(f"{'cell':16} {'count':>8} {'fF each':>9} {'nF':>8}")
        for cell in sorted(counts):
            each = capacitance(cell, args.corner, args.voltage, args.temperature, work)
            total += counts[cell] * each
            print(f"{cell:16} {counts[cell]:8d} {each * 1e15:9.2f} {counts[cell] * each * 1e9:8.3f}")
    print(f"FIGURE decap_capacitance_nf {total * 1e9:.3f} ({args.corner}, {args.voltage} V, {args.temperature} C)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
