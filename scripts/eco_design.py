#!/usr/bin/env python3
"""Write the design file of a patched copy, with its paths under the copy.

Sign-off reads a design file's paths from the project's root, so each file,
include folder, data folder and the model of the copy gets the copy's folder
in front, and every bench run reads its vectors there (+cases=). The spec and
the flow's files are not patched and keep their paths. A copy that a flow of
its own implements names that flow's setup and SDC (--flow-config, --flow-sdc).
"""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the copy's own design file")
    parser.add_argument("copy", help="the copy's folder, from the project's root")
    parser.add_argument("out")
    parser.add_argument("--flow-config", help="the flow setup that implements the copy")
    parser.add_argument("--flow-sdc", nargs="+", help="the SDC files that the flow reads")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    copy = args.copy.rstrip("/")

    def moved(path):
        target = f"{copy}/{path}"
        if not Path(target).exists():
            print(f"eco design: FAIL, {target} does not exist")
            sys.exit(1)
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [f"{plusargs} +cases={copy}/tests/cases" for plusargs in bench["plusargs"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    for path in [args.flow_config or ""] + (args.flow_sdc or []):
        if path and not Path(path).exists():
            print(f"eco design: FAIL, {path} does not exist")
            sys.exit(1)
    if args.flow_config:
        design["flow"]["config"] = args.flow_config
    if args.flow_sdc:
        design["flow"]["sdc"] = args.flow_sdc
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco design: {args.out}, {len(design['files'])} files under {copy}")


if __name__ == "__main__":
    main()
