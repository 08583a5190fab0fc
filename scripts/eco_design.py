#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py
# Design file of a change, pointing at its patched sources
# ----------------------------------------------------------------------

import argparse
import json
import os


def moved(path, root):
    return os.path.normpath(os.path.join(root, path))


def main():
    parser = argparse.ArgumentParser(description="Writes a design file whose sources lie in ROOT.")
    parser.add_argument("--design", required=True, help="design file of the patched copy")
    parser.add_argument("--root", required=True, help="patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)

    design["files"] = [moved(path, args.root) for path in design["files"]]
    design["inc"] = [moved(path, args.root) for path in design.get("inc", [])]
    bench = design.get("bench", {})
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [moved(path, args.root) for path in bench[key]]
    for key in ("spec", "model"):
        if key in design:
            design[key] = moved(design[key], args.root)

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")


if __name__ == "__main__":
    main()
