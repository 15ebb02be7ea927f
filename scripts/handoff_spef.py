#!/usr/bin/env python3
"""Hand-off copy of a sign-off extraction with a blank *DATE, or the check of such a copy."""

import argparse
import re
import sys

# The header of an extraction is a dozen lines; *DATE must be among them.
HEADER_LINES = 40
DATE = re.compile(rb'^\*DATE\s+"[^"]*"\s*$')
BLANK_DATE = b'*DATE ""\n'


class SpefError(Exception):
    pass


def date_line(header, path):
    """Index of the one *DATE line of a header."""
    found = [index for index, line in enumerate(header) if line.startswith(b"*DATE")]
    if len(found) != 1:
        raise SpefError(f"{path}: {len(found)} *DATE lines in the first {HEADER_LINES} lines, expected 1")
    if not DATE.match(header[found[0]]):
        raise SpefError(f"{path}: unparsed date line {header[found[0]].strip().decode(errors='replace')}")
    return found[0]


def read_header(stream, path):
    header = []
    for line in stream:
        header.append(line)
        if len(header) == HEADER_LINES:
            break
    if not header or not header[0].startswith(b"*SPEF"):
        raise SpefError(f"{path}: no *SPEF line at the start")
    return header


def open_binary(path, mode):
    try:
        return open(path, mode)
    except OSError as error:
        raise SpefError(f"{path}: {error.strerror}") from error


def write(source, output):
    with open_binary(source, "rb") as reader, open_binary(output, "wb") as writer:
        header = read_header(reader, source)
        header[date_line(header, source)] = BLANK_DATE
        writer.writelines(header)
        for block in iter(lambda: reader.read(1 << 20), b""):
            writer.write(block)
    print(f"handoff spef: {output}, *DATE left blank")


def check(source, copy):
    """The copy must be the source line for line, its date line blank."""
    with open_binary(source, "rb") as original, open_binary(copy, "rb") as handed:
        source_header = read_header(original, source)
        copy_header = read_header(handed, copy)
        source_date = date_line(source_header, source)
        copy_date = date_line(copy_header, copy)
        if copy_header[copy_date] != BLANK_DATE:
            return f"{copy}: line {copy_date + 1} is {copy_header[copy_date].strip().decode()}, not a blank *DATE"
        if copy_date != source_date:
            return f"{copy}: *DATE on line {copy_date + 1}, {source} has it on line {source_date + 1}"
        copy_header[copy_date] = source_header[source_date]
        if len(copy_header) != len(source_header):
            return f"{copy}: {len(copy_header)} lines, {source} has {len(source_header)}"
        for number, (left, right) in enumerate(zip(source_header, copy_header), 1):
            if left != right:
                return f"{copy}: line {number} differs from {source}"
        for number, left in enumerate(original, len(source_header) + 1):
            right = handed.readline()
            if left != right:
                return f"{copy}: line {number} differs from {source}"
        if handed.readline():
            return f"{copy}: longer than {source}"
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="extraction written by the sign-off")
    parser.add_argument("output", help="hand-off copy")
    parser.add_argument("--check", action="store_true", help="compare an existing copy with its source")
    args = parser.parse_args()
    try:
        if not args.check:
            write(args.source, args.output)
            return 0
        difference = check(args.source, args.output)
    except SpefError as error:
        print(f"ERROR handoff spef: {error}")
        return 2
    if difference:
        print(f"FAIL spef copy: {difference}")
        return 1
    print(f"PASS spef copy: {args.output} equals {args.source} but for its blank *DATE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
