#!/usr/bin/env python3
"""Static IR drop of the slice and the top added per rail, from the sign-off command's reports."""
import argparse
import hashlib
import json
import re
import sys

DROP = re.compile(r"^([0-9]+(?:\.[0-9]+)?) %")


class Unreadable(Exception):
    pass


def load(path, level):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise Unreadable(f"{level}: no report at {path} ({error.strerror})")
    try:
        report = json.loads(data)
    except ValueError as error:
        raise Unreadable(f"{level}: {path} is not JSON ({error})")
    if report.get("top") != level:
        raise Unreadable(f"{level}: {path} is the report of {report.get('top')!r}")
    return report, hashlib.sha256(data).hexdigest()


def check_status(report, path, check):
    entry = report.get("checks", {}).get(check)
    if entry is None:
        raise Unreadable(f"{path} has no {check} check")
    if entry.get("status") != "pass":
        failing = [item.get("text", "") for item in entry.get("items", []) if item.get("status") != "pass"]
        raise Unreadable(f"{path}: its {check} check did not pass ({entry.get('status')}: {'; '.join(failing)})")
    return entry


def rail_drops(report, path):
    drops = {}
    for item in check_status(report, path, "ir").get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise Unreadable(f"{path}: no percentage in {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise Unreadable(f"{path}: the ir check lists no drop per rail")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--limit", type=float, default=3.0, help="percent per rail, both levels together")
    arguments = parser.parse_args()

    try:
        slice_report, slice_hash = load(arguments.slice, "twe_slice")
        top_report, _ = load(arguments.top, "twe_top")
        slice_drops = rail_drops(slice_report, arguments.slice)
        top_drops = rail_drops(top_report, arguments.top)

        # Without a passing levels check the top's run counted no power in the slices,
        # so its drop would leave them out
        check_status(top_report, arguments.top, "levels")
        counted = [digest for name, digest in top_report.get("inputs", {}).items()
                   if name.endswith("twe_slice/report.json")]
        if counted != [slice_hash]:
            raise Unreadable(f"{arguments.top} did not count the slice report {arguments.slice}")
        if set(slice_drops) != set(top_drops):
            raise Unreadable(f"rails differ: slice {sorted(slice_drops)}, top {sorted(top_drops)}")
    except Unreadable as error:
        print(f"ir_split: FAIL, {error}")
        return 1

    failed = False
    for rail in sorted(slice_drops):
        total = slice_drops[rail] + top_drops[rail]
        verdict = "PASS" if total <= arguments.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} ir_split {rail}: slice {slice_drops[rail]:.3f}% + top {top_drops[rail]:.3f}% "
              f"= {total:.3f}% (limit {arguments.limit:g}%)")
    print(f"ir_split: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
