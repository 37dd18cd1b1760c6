#!/usr/bin/env python3
"""ECO source tree"""

import argparse
import io
import json
import os
import shutil
import subprocess
import sys
import tarfile

PATCHED_FOLDERS = ("rtl", "tb")
# The design description of each grade: the same RTL and bench, each with its clock
DESCRIPTIONS = ("design.json", "design_144.json")


def log(text):
    print(text, flush=True)


def committed_files(tree, paths):
    """Unpack the committed content of the given paths into the tree, leaving the work tree aside"""
    archive = subprocess.run(["git", "archive", "--format=tar", "HEAD", "--", *paths], check=True,
                             capture_output=True)
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as files:
        members = [member for member in files.getmembers() if member.isfile()]
        files.extractall(tree, members=members)
    return [member.name for member in members]


def moved(path, tree):
    if path.split("/")[0] in PATCHED_FOLDERS:
        return f"{tree}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", default="build/eco/src", help="folder of the patched copy")
    parser.add_argument("patches", nargs="*", help="patches for patch -p1, applied in the order given")
    args = parser.parse_args()

    # Copy the committed RTL, bench and design description into a work folder beside the copy,
    # which takes the copy's place once it is complete, so that a run that is stopped leaves no
    # copy that the build would take as up to date. The files name the copy's own folder.
    work = args.tree + ".part"
    shutil.rmtree(args.tree, ignore_errors=True)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    files = committed_files(work, [*PATCHED_FOLDERS, *DESCRIPTIONS])
    log(f"eco-tree: {len(files)} committed files copied to {args.tree}")

    def in_work(path):
        return work + path[len(args.tree):] if path.startswith(args.tree + "/") else path

    # Apply every patch, stopping on the first that does not fit
    for patch in args.patches:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                     "-r", "-", "-d", work], stdin=handle, capture_output=True, text=True)
        for line in result.stdout.splitlines():
            log(f"  {line}")
        if result.returncode != 0:
            log(f"eco-tree: {patch} does not apply")
            return 1
        log(f"eco-tree: {patch} applied")

    # Point each grade's design description and the synthesis file list into the copy
    descriptions = []
    for name in DESCRIPTIONS:
        description_path = os.path.join(args.tree, name)
        with open(in_work(description_path)) as handle:
            description = json.load(handle)
        for section in (description, description["bench"]):
            section["files"] = [moved(path, args.tree) for path in section["files"]]
            section["inc"] = [moved(path, args.tree) for path in section.get("inc", [])]
        with open(in_work(description_path), "w") as handle:
            json.dump(description, handle, indent=2)
            handle.write("\n")
        descriptions.append((description_path, description))
    file_list = os.path.join(args.tree, "rtl", "rtl.f")
    with open(in_work(file_list)) as handle:
        lines = [moved(line.strip(), args.tree) for line in handle if line.strip()]
    with open(in_work(file_list), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Stop where a listed file is missing
    for description_path, description in descriptions:
        listed = description["files"] + description["bench"]["files"] + lines
        missing = [path for path in listed if not os.path.isfile(in_work(path))]
        if missing:
            log(f"eco-tree: {len(missing)} listed files are missing, first {missing[0]}")
            return 1
        if sorted(description["files"]) != sorted(lines):
            log(f"eco-tree: {description_path} and rtl/rtl.f list different RTL files")
            return 1
        log(f"eco-tree: {description_path} lists {len(description['files'])} RTL and "
            f"{len(description['bench']['files'])} bench files in the copy")
    os.replace(work, args.tree)
    return 0


if __name__ == "__main__":
    sys.exit(main())
