#!/usr/bin/env python3
# Patched copy of the sources for the ECO

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ("rtl", "tb", "constraints", "model", "tests", "design.json")


def rebase(path, out):
    """Point a design file entry at the patched copy where the copy holds it."""
    copied = out / path
    return str(copied) if copied.exists() else path


def main():
    parser = argparse.ArgumentParser(description="Copy the sources and apply the change request's patches to the copy.")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()
    out = pathlib.Path(args.out)

    # Copy the released sources
    print(f"eco source: copying {' '.join(COPIED)} to {out}")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = pathlib.Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)

    # Apply each patch, and stop on the first that does not apply cleanly
    for patch in args.patches:
        print(f"eco source: applying {patch}")
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", str(out),
                                 "-i", str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"eco source: {patch} does not apply")

    # Point the design description at the copy
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())
    design["files"] = [rebase(name, out) for name in design["files"]]
    design["bench"]["files"] = [rebase(name, out) for name in design["bench"]["files"]]
    design["model"] = rebase(design["model"], out)
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco source: {design_path} lists {len(design['files'])} design and {len(design['bench']['files'])} bench files")


if __name__ == "__main__":
    main()
