#!/usr/bin/env python3
"""Copy of a patched netlist whose used spare flops carry their RTL registers' names.

The used-spare list says which register each spare flop holds. The equivalence
run reads this copy, so that its flops pair with the reference by name as the
released ones do. With --synth, the name is the one that synthesis of the
patched RTL gave the register.
"""

import argparse
import re
import sys

import spare_logic as sl


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="used-spare list")
    parser.add_argument("--synth", help="netlist of the patched RTL, for the registers' instance names")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        _, rows = sl.read_spares(arguments.spares)
    except (sl.LogicError, OSError) as error:
        print(f"spare names: {error}", file=sys.stderr)
        return 1
    synthesized = ""
    if arguments.synth:
        with open(arguments.synth) as stream:
            synthesized = stream.read()
    names = {}
    for row in rows:
        if sl.spare_kind(row["instance"]) != "flop":
            continue
        register = row["register"]
        if not re.search(r"\[\d+\]$", register) and "[" in register:
            print(f"spare names: {row['instance']} holds '{register}', not one bit", file=sys.stderr)
            return 1
        name = register
        found = re.search(r"\\" + re.escape(register) + r"(\$\S*)? ", synthesized)
        if found and found.group(1):
            name = register + found.group(1)
        names[row["instance"]] = "\\" + name + " "

    with open(arguments.netlist) as stream:
        text = stream.read()

    # Every spare flop that the patch wired must be in the list, or the
    # proof would take it for a register of the released design
    for instance, clock in re.findall(r"sg13g2_dfrbp_1\s+(spare_g\d+_flop_\d+)\s*\((?:[^;]*?)\.CLK\(([^()]*)\)", text):
        if not clock.strip().startswith("tie_") and instance not in names:
            print(f"spare names: {instance} is wired (clock {clock.strip()}) but not in {arguments.spares}",
                  file=sys.stderr)
            return 1
    for instance, name in names.items():
        text, count = re.subn(rf"(\s){re.escape(instance)} \(", lambda m: m.group(1) + name + "(", text)
        if count != 1:
            print(f"spare names: {instance} is in the netlist {count} times", file=sys.stderr)
            return 1
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"spare names: {len(names)} flops renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
