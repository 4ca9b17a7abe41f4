#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_sources.py  Patched copy of the sources for an ECO
# ------------------------------------------------------------------

import argparse
import json
import os
import shutil
import subprocess
import sys

SOURCES = ["rtl", "tb", "model", "tests", "design.json"]


def fail(message):
    print(f"eco_sources: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copies the sources and applies the ECO patches in name order")
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    # Fresh copy
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for source in SOURCES:
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(args.out, source))
        elif os.path.isfile(source):
            shutil.copy2(source, args.out)
        else:
            fail(f"no {source} to copy")

    # Patches in name order; a rejected hunk stops the copy
    for patch in sorted(args.patches, key=os.path.basename):
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", args.out, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            fail(f"{patch} does not apply")
        print(f"applied {patch}")
    rejects = [os.path.join(root, name) for root, _, names in os.walk(args.out) for name in names
               if name.endswith((".rej", ".orig"))]
    if rejects:
        fail(f"rejected or fuzzy hunks: {' '.join(rejects)}")

    # Paths in design.json count from the project's root, so those of copied files get the copy's folder
    design_path = os.path.join(args.out, "design.json")
    with open(design_path) as handle:
        design = json.load(handle)

    def relocate(path):
        copied = os.path.join(args.out, path)
        return copied if os.path.exists(copied) else path

    design["files"] = [relocate(path) for path in design["files"]]
    design["inc"] = [relocate(path) for path in design.get("inc") or []]
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            bench[key] = [relocate(path) for path in bench.get(key) or []]

        # The patched testbench reads its vectors from CASE_ROOT, and the bench runs from the project's root
        cases = os.path.join(os.path.relpath(args.out), "tests", "cases", "")
        bench["defines"] = {"CASE_ROOT": f'"{cases}"'}
    if design.get("model"):
        design["model"] = relocate(design["model"])
    for path in design["files"]:
        if not os.path.isfile(path):
            fail(f"design.json names {path}, which does not exist")
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"patched sources in {args.out}: {len(args.patches)} patches, {len(design['files'])} RTL files")


if __name__ == "__main__":
    main()
