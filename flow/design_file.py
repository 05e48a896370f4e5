#!/usr/bin/env python3
"""Design file of a layout that takes another's sources with constraints of its own"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file whose sources the layout takes")
    parser.add_argument("--sdc", required=True, nargs="+", help="the layout's functional constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    if "flow" not in design or "sdc" not in design["flow"]:
        sys.exit(f"design file: {args.design} names no constraints to replace")
    for sdc in args.sdc:
        if not Path(sdc).is_file():
            sys.exit(f"design file: no {sdc}")
    print(f"design file: {args.out} from {args.design}, constraints {' '.join(args.sdc)} "
          f"in place of {' '.join(design['flow']['sdc'])}")
    design["flow"]["sdc"] = list(args.sdc)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
