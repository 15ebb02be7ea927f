#!/usr/bin/env python3
"""Checksums of a release's hand-off views: write the list from a views folder, or check a build against it."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")


class ListError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_list(path):
    """[(checksum, name)] of a checksum list; comments and blank lines aside, every line must parse."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ListError(f"{path}: {error.strerror}") from error
    entries = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            raise ListError(f"{path}:{number}: unparsed line '{line}'")
        entries.append((match.group(1), match.group(2)))
    names = [name for _, name in entries]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise ListError(f"{path}: listed more than once: {', '.join(repeated)}")
    if not entries:
        raise ListError(f"{path}: no checksums")
    return entries


def write(args):
    views = Path(args.views)
    recorded = dict((name, checksum) for checksum, name in read_list(args.recorded))
    rewritten = set(args.rewritten)
    unknown = rewritten - set(recorded)
    if unknown:
        raise ListError(f"--rewritten names views that {args.recorded} does not list: {', '.join(sorted(unknown))}")
    lines = [
        f"# Hand-off views of release {args.release} (run {args.run}), one SHA-256 checksum a view.",
        f"# Written by scripts/release_views.py write from the views of run {args.run}'s layout;",
        f"# make {args.target} compares a build's views folder with it.",
    ]
    for name, checksum in recorded.items():
        path = views / name
        if not path.is_file():
            raise ListError(f"{path} is missing")
        value = digest(path)
        if name in rewritten:
            if value == checksum:
                raise ListError(f"{name} equals the recorded checksum, so it was not written anew")
            lines.append(f"# {name}: run {args.run} recorded {checksum} with the build time in its header;")
            lines.append("# the value below is the same view written without it, as make views writes it now.")
        elif value != checksum:
            raise ListError(f"{name}: {value} differs from the recorded {checksum}")
        lines.append(f"{value}  {name}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"release views: {len(recorded)} views of release {args.release} in {args.output}, "
          f"{len(rewritten)} written without the build time")
    return 0


def check(args):
    views = Path(args.views)
    failures = 0
    entries = read_list(args.list)
    for checksum, name in entries:
        path = views / name
        if not path.is_file():
            print(f"FAIL {name}: missing from {views}")
            failures += 1
            continue
        value = digest(path)
        if value != checksum:
            print(f"FAIL {name}: {value}, the release has {checksum}")
            failures += 1
        else:
            print(f"equal {name}")
    if failures:
        print(f"FAIL release views: {failures} of {len(entries)} views of {views} differ from {args.list}")
        return 1
    print(f"PASS release views: {len(entries)} of {len(entries)} views of {views} equal {args.list}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="the list of a release, from its views folder")
    writer.add_argument("views", help="views folder of the release's layout")
    writer.add_argument("--recorded", required=True, help="checksums that the release run recorded")
    writer.add_argument("--rewritten", action="append", default=[],
                        help="a view that is now written without the build time (repeated)")
    writer.add_argument("--release", required=True)
    writer.add_argument("--run", required=True, help="the release run")
    writer.add_argument("--target", default="release-views-check", help="make target that checks a build against it")
    writer.add_argument("-o", "--output", required=True)
    checker = commands.add_parser("check", help="a build's views against the list")
    checker.add_argument("views", help="views folder of the build")
    checker.add_argument("--list", required=True, help="checksums of the release")
    args = parser.parse_args()
    try:
        return write(args) if args.command == "write" else check(args)
    except (ListError, OSError) as error:
        print(f"ERROR release views: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
