#!/usr/bin/env python3
# Generated test files against their generators

import argparse
import filecmp
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = Path("tests/cases")

# Generator, the folder under tests/cases that it writes, and its own files there.
# The pin order check's small case is written by hand, so the model's cases leave it out.
GENERATORS = [
    ("model/make_cases.py", ".", ["unit", "pin_order"]),
    ("tests/cases/unit/decoder/make_vectors.py", "unit/decoder", ["make_vectors.py"]),
    ("tests/cases/unit/front/make_vectors.py", "unit/front", ["make_vectors.py"]),
    ("tests/cases/unit/transform/generate.py", "unit/transform", ["generate.py"]),
]

# Copies of a reference, which are reported and never rewritten
LOCKED = {"workload/beats.hex", "workload/expected.hex"}

# Seconds that every generator together may take
TIME_LIMIT = 300


def files_below(folder, skipped):
    """Relative paths of the files below folder, leaving out the skipped top-level names."""
    found = set()
    for path in folder.rglob("*"):
        relative = path.relative_to(folder)
        if relative.parts[0] in skipped or "__pycache__" in relative.parts or not path.is_file():
            continue
        found.add(relative.as_posix())
    return found


def compare(committed, written, skipped, prefix):
    """Print every file that differs or lies on one side only, and return their count."""
    faults = 0
    have = files_below(committed, skipped)
    made = files_below(written, skipped)
    for name in sorted(have | made):
        shown = f"{prefix}{name}"
        note = " (locked copy of a reference, do not regenerate)" if shown in LOCKED else ""
        if name not in made:
            print(f"  not written by the generator: {CASES / shown}{note}")
        elif name not in have:
            print(f"  missing from {CASES}: {CASES / shown}")
        elif not filecmp.cmp(committed / name, written / name, shallow=False):
            print(f"  differs: {CASES / shown}{note}")
        else:
            continue
        faults += 1
    print(f"  {len(made)} files written, {len(have)} committed, {faults} faults", flush=True)
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check that every generated file under tests/cases is what its "
                                                 "generator writes now.")
    parser.add_argument("--root", type=Path, default=ROOT, help="repository to check")
    arguments = parser.parse_args()
    root = arguments.root.resolve()
    start = time.monotonic()

    with tempfile.TemporaryDirectory(prefix="check_generated_") as scratch:
        scratch = Path(scratch)

        # Start every generator at once, each into its own folder
        runs = []
        for script, folder, _ in GENERATORS:
            output = scratch / "out" / folder
            output.mkdir(parents=True, exist_ok=True)
            log = open(scratch / f"{Path(script).parent.name}_{Path(script).stem}.log", "w")
            command = [sys.executable, str(root / script), "--output", str(output)]
            print(f"check-generated: running {script}", flush=True)
            runs.append((script, subprocess.Popen(command, cwd=root, stdout=log, stderr=subprocess.STDOUT), log))

        # Report each generator as it ends, with the end of its log if it fails
        failed = 0
        while runs:
            time.sleep(0.2)
            if time.monotonic() - start > TIME_LIMIT:
                for script, process, log in runs:
                    process.kill()
                    process.wait()
                    log.close()
                    failed += 1
                    print(f"check-generated: {script} FAILED, stopped after {TIME_LIMIT} s", flush=True)
                break
            for run in [run for run in runs if run[1].poll() is not None]:
                script, process, log = run
                runs.remove(run)
                log.close()
                seconds = time.monotonic() - start
                if process.returncode == 0:
                    print(f"check-generated: {script} done after {seconds:.0f} s", flush=True)
                    continue
                failed += 1
                print(f"check-generated: {script} FAILED with exit {process.returncode}", flush=True)
                for line in Path(log.name).read_text().splitlines()[-10:]:
                    print(f"  {line}")

        # Compare byte for byte with what is committed
        faults = 0
        for script, folder, skipped in GENERATORS:
            print(f"check-generated: comparing {CASES / folder} with {script}", flush=True)
            prefix = "" if folder == "." else f"{folder}/"
            faults += compare(root / CASES / folder, scratch / "out" / folder, skipped, prefix)

    seconds = time.monotonic() - start
    if failed or faults:
        print(f"check-generated: FAIL, {failed} generators failed and {faults} files differ or lie on one "
              f"side only, in {seconds:.0f} s")
        sys.exit(1)
    print(f"check-generated: PASS, every generated file reproduced, in {seconds:.0f} s")


if __name__ == "__main__":
    main()
