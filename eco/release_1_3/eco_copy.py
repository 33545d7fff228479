#!/usr/bin/env python3
"""Copy the sources into a folder of their own, apply release 1.3's patch there, write every
case's expected result again with the patched model, and write the copy's design.json.

usage: eco_copy.py PATCH COPY_FOLDER DESIGN_JSON PATH...
"""
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    patch, copy, design_out, *paths = sys.argv[1:]
    copy = ROOT / copy
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for path in paths:
        source = ROOT / path
        if source.is_dir():
            shutil.copytree(source, copy / path, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            (copy / path).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, copy / path)
    # The patch must apply whole, with no offset or fuzz
    run = subprocess.run(["patch", "-p1", "-F0", "--no-backup-if-mismatch", "-i", str(ROOT / patch)],
                         cwd=copy, capture_output=True, text=True)
    print(run.stdout, end="")
    if run.returncode != 0 or "offset" in run.stdout or "fuzz" in run.stdout:
        print(run.stderr, end="")
        sys.exit(f"eco_copy: {patch} does not apply cleanly")
    # Expected results of release 1.3 for every case, from the patched model
    cases = subprocess.run(ECO_CASES + [str(copy / "tests" / "cases")], cwd=copy, capture_output=True, text=True)
    print(cases.stdout[-2000:], end="")
    if cases.returncode != 0:
        print(cases.stderr[-2000:], end="")
        sys.exit("eco_copy: the patched model could not write the cases")
    # The copy's design.json names the copied files from the project's root
    prefix = copy.relative_to(ROOT).as_posix()
    design = json.loads((copy / "design.json").read_text())
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
    bench["data"] = [f"{prefix}/{name}" for name in bench["data"]]
    bench["plusargs"] = [f"{arguments} {ECO_PLUSARGS}".strip() for arguments in bench["plusargs"]]
    design["spec"] = f"{prefix}/{design['spec']}"
    design["model"] = f"{prefix}/{design['model']}"
    Path(ROOT / design_out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_copy: {prefix} patched, cases written, {design_out} written")


# The patched model's case writer and the bench's arguments for the copy's cases
ECO_CASES = [sys.executable, "model/gen_cases.py", "--release", "1.3", "--out"]
ECO_PLUSARGS = "+cases=build/eco/src/tests/cases"

if __name__ == "__main__":
    main()
