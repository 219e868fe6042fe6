#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import glob
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Rewrite design.json of a copy of the sources to the copy's paths.")
    parser.add_argument("source", help="design.json of the copy")
    parser.add_argument("--copy", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--folders", required=True, nargs="+", help="the folders that were copied")
    parser.add_argument("--cases", required=True, help="plusarg that names the bench's case folder, as NAME=PATH")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.source).read_text())
    prefix = re.compile(rf"^(?:{'|'.join(map(re.escape, args.folders))})/")
    moved = []

    # Point every path into a copied folder at the copy, and check that it is there
    def rewrite(value):
        if isinstance(value, dict):
            return {key: rewrite(item) for key, item in value.items()}
        if isinstance(value, list):
            return [rewrite(item) for item in value]
        if isinstance(value, str) and prefix.match(value):
            path = f"{args.copy}/{value}"
            if not glob.glob(path):
                sys.exit(f"design json: FAIL, {value} is not in the copy")
            moved.append(value)
            return path
        return value

    design = rewrite(design)

    # Point paths in the bench's plusargs at the copy, and its case folder
    # where a run names none
    # The bench runs from the project's root, so its default case folder
    # would be the unpatched one.
    name, folder = args.cases.split("=", 1)
    if not Path(args.copy, folder).is_dir():
        sys.exit(f"design json: FAIL, {folder} is not in the copy")
    argument = re.compile(rf"(\+\w+=)((?:{'|'.join(map(re.escape, args.folders))})/\S*)")
    bench = design.get("bench") or {}
    runs = [argument.sub(rf"\1{args.copy}/\2", run) for run in bench.get("plusargs") or []]
    bench["plusargs"] = [run if f"+{name}=" in run else f"{run} +{name}={args.copy}/{folder}" for run in runs]

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"design json: {len(moved)} paths point at {args.copy}, {len(runs)} bench runs read {args.copy}/{folder}")


if __name__ == "__main__":
    main()
