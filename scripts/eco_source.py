#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "tb", "tests/cases"]


def fail(message):
    print(f"ECO SOURCE FAIL: {message}")
    sys.exit(1)


def bench_tests(bench):
    return re.findall(r'name\s*==\s*"(\w+)"', bench.read_text())


def main():
    parser = argparse.ArgumentParser(description="Patch a copy of the sources for the ECO revision.")
    parser.add_argument("patches", nargs="*", type=Path)
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="the base's design file")
    parser.add_argument("--out", type=Path, default=ROOT / "build/eco")
    parser.add_argument("--runs", type=Path, default=ROOT / "eco/bench_plusargs.txt")
    args = parser.parse_args()
    out = args.out if args.out.is_absolute() else ROOT / args.out
    if not args.patches:
        fail("no patch given (eco/*.patch is empty)")

    # COPY
    source = out / "source"
    shutil.rmtree(source, ignore_errors=True)
    for folder in COPIED:
        shutil.copytree(ROOT / folder, source / folder)

    # PATCH
    changed = set()
    for patch in args.patches:
        text = patch.read_text()
        changed.update(re.findall(r"^\+\+\+ b/(\S+)", text, re.M))
        run = subprocess.run(["patch", "-p1", "--forward", "--batch", "--fuzz=0", "-i", str(patch.resolve())],
                             cwd=source, capture_output=True, text=True)
        print(run.stdout, end="")
        if run.returncode != 0:
            fail(f"{patch} does not apply:\n{run.stderr}")
    rejected = sorted(str(path.relative_to(source)) for path in source.rglob("*.rej"))
    if rejected:
        fail(f"rejected hunks in {', '.join(rejected)}")
    outside = sorted(path for path in changed if not any(path.startswith(folder + "/") for folder in COPIED))
    if outside:
        fail(f"the patch touches files outside the copied sources: {', '.join(outside)}")

    # DESIGN
    base = json.loads((ROOT / args.design).read_text())
    design = json.loads(json.dumps(base))
    prefix = source.relative_to(ROOT) if source.is_relative_to(ROOT) else source
    design["files"] = [str(prefix / name) for name in base["files"]]
    bench = base["bench"]
    design["bench"]["files"] = [str(prefix / name) for name in bench["files"]]
    for name in design["files"] + design["bench"]["files"]:
        if not (ROOT / name).is_file():
            fail(f"{name} is missing from the patched copy")

    # The ECO bench's runs are listed in the run list, and each test that a
    # run names must be one that the patched bench has.
    runs = [line.strip() for line in args.runs.read_text().splitlines() if line.strip()]
    if not runs:
        fail(f"{args.runs} lists no run")
    tests = set(bench_tests(source / bench["files"][0]))
    for run in runs:
        names = [name for item in run.split() if item.startswith("+test=") for name in item[len("+test="):].split(",")]
        unknown = [name for name in names if name not in tests]
        if not names or unknown:
            fail(f"run '{run}' names no test of the patched bench" + (f": {', '.join(unknown)}" if unknown else ""))
    design["bench"]["plusargs"] = runs

    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"ECO SOURCE: {len(args.patches)} patch(es), {len(changed)} file(s) changed: {', '.join(sorted(changed))}")
    print(f"ECO SOURCE: {len(runs)} bench runs from {args.runs.name}")


if __name__ == "__main__":
    main()
