#!/usr/bin/env python3
# Patched copy of the sources

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["design.json", "rtl", "tb", "tests/cases", "model"]
IGNORED = shutil.ignore_patterns("__pycache__", "*.pyc")


def fail(message):
    print(f"eco copy: {message}", file=sys.stderr)
    sys.exit(1)


def prefixed(path, prefix):
    return f"{prefix}/{path}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="copy folder, relative to the project root")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    root = Path.cwd()
    out = Path(args.out)
    if out.is_absolute():
        fail("give the copy folder relative to the project root, since the design description names it")

    # copy the release 1.1 sources
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for source in SOURCES:
        path = root / source
        if not path.exists():
            fail(f"{source} is missing")
        if path.is_dir():
            shutil.copytree(path, out / source, ignore=IGNORED)
        else:
            (out / source).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(path, out / source)
    print(f"eco copy: copied {', '.join(SOURCES)} to {out}")

    # apply the patches, stopping at the first one that does not apply cleanly
    for patch in args.patches:
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-r", "-", "-d", str(out),
             "-i", str(root / patch)],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            fail(f"{patch} does not apply exactly to release 1.1's files")
        print(f"eco copy: applied {patch}")

    # regenerate the testbench cases from the patched model
    result = subprocess.run([sys.executable, str(out / "tests/cases/make_cases.py")], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        fail("the case generator failed")
    print("eco copy: regenerated the cases")

    # point the design description at the copy
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())
    prefix = out.as_posix()
    design["files"] = [prefixed(name, prefix) for name in design["files"]]
    design["inc"] = [prefixed(name, prefix) for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefixed(name, prefix) for name in bench[key]]
    design["model"] = prefixed(design["model"], prefix)
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco copy: wrote {design_path}")


if __name__ == "__main__":
    main()
