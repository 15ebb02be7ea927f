#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into inner wires."""
import argparse
import re
import sys


def find_module(text, top):
    start = re.search(r"^\s*module\s+\\?%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"remove_ports: module {top} not found")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start.end())
    if not end:
        sys.exit(f"remove_ports: module {top} has no endmodule")
    return start.start(), end.end()


def remove_ports(module, names):
    header_end = module.index(";")
    header, body = module[:header_end], module[header_end:]

    for name in names:
        # ANSI header: "output [7:0] name," becomes a wire declared in the body
        ansi = re.compile(r"(,\s*)?\boutput\b(\s+(?:wire|logic|reg))?\s*(\[[^\]]*\])?\s*%s\b(\s*,)?" % re.escape(name))
        match = ansi.search(header)
        if match:
            width = match.group(3) or ""
            keep_comma = match.group(1) and match.group(4)
            header = header[:match.start()] + ("," if keep_comma else "") + header[match.end():]
            body = ";\n  wire %s %s;" % (width, name) + body[1:]
            continue

        # Port list: drop the name, then the declaration in the body
        listed = re.compile(r"(,\s*)?(?<![\w\\$])%s(?![\w$])(\s*,)?" % re.escape(name))
        match = listed.search(header)
        if not match:
            sys.exit(f"remove_ports: port {name} not found")
        keep_comma = match.group(1) and match.group(2)
        header = header[:match.start()] + ("," if keep_comma else "") + header[match.end():]

        declaration = re.compile(r"^(\s*)output\b(\s+(?:wire|logic|reg))?(\s*\[[^\]]*\])?\s*%s\s*;" % re.escape(name), re.M)
        match = declaration.search(body)
        if not match:
            sys.exit(f"remove_ports: no output declaration for {name}")
        has_wire = re.search(r"^\s*wire\b(\s*\[[^\]]*\])?\s*%s\s*;" % re.escape(name), body, re.M)
        replacement = "" if has_wire else "%swire%s %s;" % (match.group(1), match.group(3) or "", name)
        body = body[:match.start()] + replacement + body[match.end():]

    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*\)", ")", header)
    return header + body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to remove, repeatable")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.input) as handle:
        text = handle.read()
    start, end = find_module(text, args.top)
    text = text[:start] + remove_ports(text[start:end], args.port) + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
