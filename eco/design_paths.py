#!/usr/bin/env python3
"""Re-root the file paths of a design.json.

signoff reads a design's file paths from the project's root, and runs the
bench there. The design.json of the ECO's copy (build/eco1/src) therefore
names its files with the copy's folder in front (--prefix), and sets the
bench's ANTHEM_CASES to the copy's vector folder. --strip takes both back
out, for a tree that holds the copy's files at its own root.
"""

import argparse
import json
import sys

CASES_DEFINE = "ANTHEM_CASES"
CASES_FOLDER = "tests/cases/"


def path_fields(design):
    """(container, key) of every field that holds one path or a list of paths."""
    fields = [(design, "files"), (design, "inc"), (design, "spec"), (design, "model")]
    bench = design.get("bench") or {}
    fields += [(bench, "files"), (bench, "inc"), (bench, "data")]
    flow = design.get("flow") or {}
    fields += [(flow, "config"), (flow, "sdc")]
    return [(container, key) for container, key in fields if container.get(key) is not None]


def rewrite(design, change):
    for container, key in path_fields(design):
        value = container[key]
        if isinstance(value, list):
            container[key] = [change(path) for path in value]
        else:
            container[key] = change(value)


def add_prefix(design, prefix):
    def change(path):
        if path.startswith("/"):
            sys.exit(f"design_paths: {path} is absolute")
        return prefix + path

    rewrite(design, change)
    bench = design["bench"]
    defines = [d for d in bench.get("defines") or [] if not d.startswith(CASES_DEFINE + "=")]
    defines.append(f'{CASES_DEFINE}="{prefix}{CASES_FOLDER}"')
    bench["defines"] = defines


def strip_prefix(design, prefix):
    def change(path):
        if not path.startswith(prefix):
            sys.exit(f"design_paths: {path} does not start with {prefix}")
        return path[len(prefix):]

    rewrite(design, change)
    bench = design["bench"]
    defines = [d for d in bench.get("defines") or [] if not d.startswith(CASES_DEFINE + "=")]
    if defines:
        bench["defines"] = defines
    else:
        bench.pop("defines", None)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--prefix", help="folder to put in front of every path, ending in /")
    action.add_argument("--strip", help="folder to take off every path, ending in /")
    parser.add_argument("design", help="design.json to read")
    parser.add_argument("--out", help="file to write (default: the design file itself)")
    arguments = parser.parse_args()

    folder = arguments.prefix or arguments.strip
    if not folder.endswith("/"):
        sys.exit("design_paths: the folder must end in /")
    with open(arguments.design) as handle:
        design = json.load(handle)
    if arguments.prefix:
        add_prefix(design, folder)
    else:
        strip_prefix(design, folder)
    with open(arguments.out or arguments.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
