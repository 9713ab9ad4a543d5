#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

root = pathlib.Path(__file__).resolve().parent.parent
rtl = root / "rtl"
package = "rtl/pls_pkg.sv"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def module_files():
    return {path.stem: path for path in sorted(rtl.glob("*.sv"))}


def reached(top):
    files = module_files()
    if top not in files:
        sys.exit(f"rtl_files: no file rtl/{top}.sv")
    seen = []
    todo = [top]
    while todo:
        name = todo.pop()
        if name in seen:
            continue
        seen.append(name)
        text = strip_comments(files[name].read_text())
        for other in files:
            if other == name or other in seen:
                continue
            if re.search(rf"\b{other}\s*(#\s*\(|[A-Za-z_]\w*\s*(\[[^\]]*\]\s*)*\()", text):
                todo.append(other)
    listed = [f"rtl/{name}.sv" for name in sorted(seen) if f"rtl/{name}.sv" != package]
    return [package] + listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--check", metavar="JSON", help="fail unless this design file lists exactly these files")
    args = parser.parse_args()
    files = reached(args.top)
    if not args.check:
        print(" ".join(files))
        return
    listed = json.loads((root / args.check).read_text())["files"]
    missing = [name for name in files if name not in listed]
    extra = [name for name in listed if name not in files]
    for name in missing:
        print(f"{args.check}: {name} is missing")
    for name in extra:
        if (root / name).exists():
            print(f"{args.check}: {name} is not reached from {args.top}")
        else:
            print(f"{args.check}: {name} does not exist")
    if listed and listed[0] != package:
        print(f"{args.check}: {package} must come first")
        sys.exit(1)
    sys.exit(1 if missing or extra else 0)


if __name__ == "__main__":
    main()
