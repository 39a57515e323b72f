#!/usr/bin/env python3
# ============================================================================
# kit_setup.py  Run-time copy of the ASAP7 platform
# ============================================================================
"""Run-time copy of the ASAP7 platform for the project."""

import argparse
import os
import re
import shutil
import sys

WITHDRAWN = re.compile(r"256x128", re.IGNORECASE)

# Stock bars the scan flops and clock gates; the project needs both
STOCK_BAR = re.compile(r"^export DONT_USE_CELLS\s*\+=\s*SDF\* ICG\*\s*$", re.MULTILINE)
PROJECT_BAR = "export DONT_USE_CELLS          += DFFHQx4_* DFFLQx4_*"


def withdrawn(name):
    return bool(WITHDRAWN.search(name))


def copy_platform(source, target):
    if os.path.islink(target) or os.path.isfile(target):
        sys.exit(f"kit: {target} is not a folder")
    if os.path.isdir(target):
        shutil.rmtree(target)

    # Every view of the withdrawn macro stays behind
    def skip(folder, names):
        return [name for name in names if withdrawn(name)]

    shutil.copytree(source, target, ignore=skip, symlinks=False)


def adapt_config(target):
    config = os.path.join(target, "config.mk")
    with open(config) as handle:
        text = handle.read()
    text, count = STOCK_BAR.subn(PROJECT_BAR, text)
    if count != 1:
        sys.exit(f"kit: {config} has no single line barring SDF* and ICG*; the platform changed")
    with open(config, "w") as handle:
        handle.write(text)


def left_over(target):
    found = []
    for folder, _, names in os.walk(target):
        found += [os.path.join(folder, name) for name in names if withdrawn(name)]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the stock ASAP7 platform folder")
    parser.add_argument("--out", required=True, help="the run-time copy to make")
    args = parser.parse_args()

    if not os.path.isfile(os.path.join(args.platform, "config.mk")):
        sys.exit(f"kit: {args.platform} holds no platform")
    copy_platform(args.platform, args.out)
    adapt_config(args.out)

    found = left_over(args.out)
    if found:
        sys.exit("kit: withdrawn views remain:\n  " + "\n  ".join(found))
    print(f"kit: {args.out} made from {args.platform}")


if __name__ == "__main__":
    main()
