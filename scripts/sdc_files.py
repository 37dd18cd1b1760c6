#!/usr/bin/env python3
"""Constraint files of a stage"""

import argparse
import os
import re
import sys
import tempfile

RELATIVE = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]$")
ABSOLUTE = re.compile(r"^source (/\S+)$")


# A constraint file sources another relative to its own folder, or by an absolute path such as
# the sign-off command's SDC helper. Any other source line, a missing file or a loop stops the
# script, so that no stage key is written from a list that could not be read.
def closure(paths):
    """Every file that the SDC files read, themselves first, each once"""
    order = []
    seen = set()

    def visit(path, chain):
        if path in chain:
            raise ValueError(f"{path} sources itself through {' -> '.join(chain)}")
        if path in seen:
            return
        if not os.path.isfile(path):
            raise ValueError(f"{path} is missing" + (f", sourced by {chain[-1]}" if chain else ""))
        seen.add(path)
        order.append(path)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not re.match(r"^source\b", line):
                    continue
                match = RELATIVE.match(line)
                if match:
                    visit(os.path.normpath(os.path.join(os.path.dirname(path), match.group(1))), chain + [path])
                    continue
                match = ABSOLUTE.match(line)
                if match:
                    visit(match.group(1), chain + [path])
                    continue
                raise ValueError(f"{path}:{number}: a source line that this script cannot follow: {line}")

    for path in paths:
        visit(os.path.normpath(path), [])
    return order


def self_test():
    """The closure of a small tree, and a failure on each bad input"""
    with tempfile.TemporaryDirectory() as folder:
        def write(name, text):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)
            return os.path.join(folder, name)

        common = write("common.sdc", "set_load 0.01 [all_outputs]\n")
        ports = write("ports.sdc", "source [file join [file dirname [info script]] common.sdc]\n")
        top = write("top.sdc", "# a comment\nsource [file join [file dirname [info script]] ports.sdc]\n"
                    "source [file join [file dirname [info script]] common.sdc]\n")
        if closure([top]) != [top, ports, common]:
            return f"closure of top.sdc is {closure([top])}"
        bad = {
            "missing": write("missing.sdc", "source [file join [file dirname [info script]] none.sdc]\n"),
            "unfollowed": write("unfollowed.sdc", "source $env(HELPER)\n"),
            "loop": write("loop.sdc", "source [file join [file dirname [info script]] loop.sdc]\n"),
        }
        for name, path in bad.items():
            try:
                closure([path])
            except ValueError:
                continue
            return f"the {name} case was not refused"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="check the script on known cases first")
    parser.add_argument("sdc", nargs="*", help="constraint files that the stage reads")
    args = parser.parse_args()
    if args.self_test:
        fault = self_test()
        if fault:
            print(f"sdc-files: self-test FAIL: {fault}", file=sys.stderr)
            return 1
    try:
        files = closure(args.sdc)
    except ValueError as error:
        print(f"sdc-files: {error}", file=sys.stderr)
        return 1
    for path in files:
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
