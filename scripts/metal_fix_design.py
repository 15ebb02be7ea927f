#!/usr/bin/env python3
"""Design description of a metal fix: the released one with the revision define."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="released design description")
    parser.add_argument("--revision", type=int, required=True, help="metal revision, 1 to 15")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    if not 1 <= arguments.revision <= 15:
        print(f"metal fix: revision {arguments.revision} is not 1 to 15", file=sys.stderr)
        return 1
    with open(arguments.design) as stream:
        design = json.load(stream)
    defines = [d for d in design.get("defines") or [] if not d.startswith("TRP_METAL_REV")]
    defines.append(f"TRP_METAL_REV={arguments.revision}")
    design["defines"] = defines
    with open(arguments.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
