#!/usr/bin/env python3
"""Design description of the ECO's patched RTL copy."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the base's design.json")
    parser.add_argument("copy", help="folder that holds the patched rtl/")
    parser.add_argument("--run", action="append", default=[], help="a bench run that the ECO adds")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    files = []
    for name in design["files"]:
        patched = Path(args.copy) / name
        if not patched.is_file():
            raise SystemExit(f"eco_design: {patched} is missing from the patched copy")
        files.append(str(patched))
    design["files"] = files
    design["bench"]["plusargs"] = design["bench"]["plusargs"] + args.run
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
