#!/usr/bin/env python3
"""Design description of a metal fix: the released one with the revision define."""

import argparse
import json
import sys
from pathlib import PurePosixPath


def moved(path, root):
    return str(PurePosixPath(root) / path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="released design description")
    parser.add_argument("--revision", type=int, required=True, help="metal revision, 1 to 15")
    parser.add_argument("--root", help="folder of a patched copy of the sources, relative to the project root; "
                                       "the RTL, bench, bench data and model are taken from it")
    parser.add_argument("--own-cases", action="store_true",
                        help="every bench run reads the cases of the copy named by --root (+cases=), rather "
                             "than the folder that the revision's bench names by default")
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

    # The bench checks the revision that PARAM reports
    bench_defines = [d for d in design["bench"].get("defines") or [] if not d.startswith("TRP_EXPECT_METAL_REV")]
    bench_defines.append(f"TRP_EXPECT_METAL_REV={arguments.revision}")
    design["bench"]["defines"] = bench_defines

    if arguments.root:
        root = arguments.root.rstrip("/")
        if PurePosixPath(root).is_absolute():
            print(f"metal fix: {root} must be relative to the project root", file=sys.stderr)
            return 1
        design["files"] = [moved(path, root) for path in design["files"]]
        design["inc"] = [moved(path, root) for path in design.get("inc") or []]
        bench = design["bench"]
        for key in ("files", "inc", "data"):
            bench[key] = [moved(path, root) for path in bench.get(key) or []]
        if design.get("model"):
            design["model"] = moved(design["model"], root)
        if arguments.own_cases:
            cases = f"+cases={moved('tests/cases', root)}/"
            bench["plusargs"] = [f"{run} {cases}" for run in bench.get("plusargs") or []]
    elif arguments.own_cases:
        print("metal fix: --own-cases needs --root", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
