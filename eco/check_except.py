#!/usr/bin/env python3
# ECO exception list check

import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    # Names the patch adds to the clock tree or removes, against the frozen table's exceptions
    with open(args.edits) as handle:
        edits = json.load(handle)
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    listed = set(config.get("frozen", {}).get("except", []))
    changed = set(edits["remove"]) | {cell["name"] for cell in edits["cells"] if cell["register"]}
    print(f"eco-except: {len(changed)} cells added to the clock tree or removed, {len(listed)} names under except")

    missing = sorted(changed - listed)
    stale = sorted(listed - changed)
    for name in missing:
        print(f"eco-except: FAIL {name} is changed by the patch but not listed")
    for name in stale:
        print(f"eco-except: FAIL {name} is listed but the patch does not change it")
    if missing or stale:
        print("eco-except: FAIL")
        sys.exit(1)
    print("eco-except: PASS")


if __name__ == "__main__":
    main()
