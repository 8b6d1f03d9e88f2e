#!/usr/bin/env python3
"""Share of SLVT cells per level and over the assembled design, from the final DEFs."""
import argparse
import os
import re
import sys

LIMIT_PCT = 35.0
CELL = re.compile(r"^\s*-\s+\S+\s+(\S+)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Taps, fill and decap carry no logic, so they are left out of the count
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(def_path):
    counts = {"R": 0, "L": 0, "SL": 0}
    in_components = False
    if not os.path.isfile(def_path):
        raise SystemExit(f"slvt_share: FAIL, no DEF at {def_path}, so the stage it judges is not built")
    with open(def_path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = CELL.match(line)
            if not match:
                continue
            master = match.group(1)
            flavor = FLAVOR.search(master)
            if flavor and not SKIPPED.match(master):
                counts[flavor.group(1)] += 1
    if not in_components or sum(counts.values()) == 0:
        raise SystemExit(f"slvt_share: FAIL, no standard cells read from {def_path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="layout stage that the DEFs hold")
    parser.add_argument("--slice", required=True, help="DEF of the slice")
    parser.add_argument("--top", required=True, help="DEF of the top")
    parser.add_argument("--slices", type=int, default=8)
    arguments = parser.parse_args()

    for path in (arguments.slice, arguments.top):
        if os.path.splitext(os.path.basename(path))[0] != arguments.stage:
            raise SystemExit(f"slvt_share: FAIL, {path} is not the {arguments.stage} stage")
    print(f"slvt_share at {arguments.stage}: {arguments.slice} and {arguments.top}")
    slice_counts = count_cells(arguments.slice)
    top_counts = count_cells(arguments.top)
    assembled = {flavor: top_counts[flavor] + arguments.slices * slice_counts[flavor] for flavor in slice_counts}

    failed = False
    for name, counts in (("slice", slice_counts), ("top", top_counts), ("all", assembled)):
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total
        verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} slvt_share {name:5s} {share:5.1f}% of {total} cells (limit {LIMIT_PCT:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
