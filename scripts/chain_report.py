#!/usr/bin/env python3
"""Chain report of a stitched netlist, traced from its scan ports, for a netlist that the stitching step did not write."""

import argparse
import json
import os
import sys

from scan_shift_sim import CHAIN_COUNT, FLOP_OUTPUTS, Failure, Nets, read_netlist, scan_input, scan_source


def is_flop(pins):
    return "CLK" in pins and "D" in pins and any(pin in pins for pin in FLOP_OUTPUTS)


def trace(netlist):
    """Chains from scan_in[i] to scan_out[i]. Besides the flops whose scan
    input scan_shift_sim accepts, a flop may follow a chain flop straight
    from its output through buffers, as it then shifts in both modes. Such
    a follower is only taken where the chain has no other way on."""
    ports, instances, aliases = read_netlist(netlist)
    nets = Nets(instances, aliases)
    inputs = {}
    for name in instances:
        net = scan_input(nets, instances, name)
        if net is not None:
            inputs[name] = net
    flops = {name for name, (cell, pins) in instances.items() if is_flop(pins)}
    followers = {}
    for name in sorted(flops - set(inputs)):
        source, inverted = scan_source(nets, instances, instances[name][1]["D"][0], flops)
        if source[0] == "flop":
            followers.setdefault(source, []).append((name, inverted))

    # Scan sources against every chain flop and follower
    chained = set(inputs) | {name for entries in followers.values() for name, _ in entries}
    following = {}
    for name, net in inputs.items():
        source, inverted = scan_source(nets, instances, net, chained)
        following.setdefault(source, []).append((name, inverted))

    chains = {}
    for index in range(CHAIN_COUNT):
        errors = []
        added = []
        out_source, out_inverted = scan_source(nets, instances, f"scan_out[{index}]", chained)
        members = []
        inverted = False
        current = ("port", nets.find(f"scan_in[{index}]"))
        while current != out_source:
            step = following.get(current, [])
            if not step:
                step = followers.get(current, [])
                added += [name for name, _ in step]
            if len(step) != 1:
                errors.append(f"{len(step)} scan inputs hang on {current[1]} after {len(members)} flops")
                break
            name, step_inverted = step[0]
            if name in members:
                errors.append(f"the chain loops at {name}")
                break
            members.append(name)
            inverted ^= step_inverted
            current = ("flop", name)
        chains[index] = {"flops": members, "inverted": inverted ^ out_inverted, "errors": errors,
                         "followers": added}
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--base", required=True,
                        help="chain report of the netlist that this one was patched from, for clocks and order")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    for path in (args.netlist, args.base):
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    with open(args.base) as stream:
        base = {entry["index"]: entry for entry in json.load(stream)["chains"]}
    chains = trace(args.netlist)

    faults = []
    entries = []
    for index in range(CHAIN_COUNT):
        chain = chains[index]
        faults += [f"chain {index}: {error}" for error in chain["errors"]]
        if index not in base:
            faults.append(f"chain {index} is not in {args.base}")
            continue
        if chain["inverted"]:
            faults.append(f"chain {index} inverts")

        # The base chain must stand in the traced one in its own order
        listed = [name.replace("\\", "") for name in base[index]["flops"]]
        position = 0
        for name in chain["flops"]:
            if position < len(listed) and name == listed[position]:
                position += 1
        if position != len(listed):
            faults.append(f"chain {index}: {listed[position]} of the base chain missing or out of order")
        added = [name for name in chain["flops"] if name not in set(listed)]
        print(f"chain {index}: {len(chain['flops'])} flops, {len(listed)} in the base report, {len(added)} added"
              + (f" ({', '.join(added)})" if added else "")
              + (f", {len(chain['followers'])} without a scan input" if chain["followers"] else ""))
        entries.append({
            "index": index, "length": len(chain["flops"]), "clock": base[index]["clock"],
            "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
            "first": chain["flops"][0] if chain["flops"] else None,
            "last": chain["flops"][-1] if chain["flops"] else None,
            "flops": chain["flops"], "added": added,
        })

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as stream:
        json.dump({"netlist": os.path.basename(args.netlist), "chains": entries}, stream, indent=1)
    total = sum(entry["length"] for entry in entries)
    print(f"PASS  chains traced: {CHAIN_COUNT} chains, {total} flops, "
          f"{sum(len(entry['added']) for entry in entries)} more than the base report")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL  {error}")
        sys.exit(1)
