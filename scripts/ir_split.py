#!/usr/bin/env python3
import argparse
import json
import re
import sys

SHARES = {"vfu_slice": 2.0, "vfu": 1.0}
RAIL_LIMIT = 3.0


class Unreadable(Exception):
    pass


def rail_drops(path, name):
    """The static drop of each rail in percent, from the ir check of one level's report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    # revision B's configurations carry the level's name with _eco
    if report.get("name") not in (name, f"{name}_eco"):
        raise Unreadable(f"{path} is the report of {report.get('name')!r}, not {name} or {name}_eco")
    check = report.get("checks", {}).get("ir")
    if check is None:
        state = "was not run" if "ir" in report.get("not_run", []) else "is missing"
        raise Unreadable(f"{path}: the ir check {state}")
    # an open check ran and failed, with its miss on the pending list
    if check.get("status") not in ("pass", "fail", "open"):
        raise Unreadable(f"{path}: the ir check is {check.get('status')!r}: {check.get('notes')}")

    figures = {key: figure["value"] if isinstance(figure, dict) else figure
               for key, figure in check.get("figures", {}).items()}
    worst = figures.get("ir_drop_pct")
    if worst is None:
        raise Unreadable(f"{path}: the ir check has no ir_drop_pct figure")

    drops = {}
    for key, value in figures.items():
        match = re.fullmatch(r"ir_drop_(\w+?)_pct", key)
        if match:
            drops[match.group(1)] = float(value)
    if not drops:
        for item in check.get("items", []):
            numbers = re.findall(r"(-?\d+(?:\.\d+)?) ?%", item.get("text", ""))
            if not numbers:
                raise Unreadable(f"{path}: can't read a drop in the ir item {item}")
            rail = item["name"].split("/")[-1]
            drops[rail] = max(drops.get(rail, 0.0), float(numbers[0]))

    # Figures read per rail must give back the level's own worst figure, or
    # they were not read as meant.
    if drops and abs(max(drops.values()) - float(worst)) > 0.01:
        raise Unreadable(f"{path}: rails {drops} don't give the worst drop {worst}%")
    if not drops:
        print(f"note: {path} gives no drop per rail, so its worst drop, {worst}%, stands for every rail")
        drops = {"worst": float(worst)}
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/signoff/vfu_slice/report.json")
    parser.add_argument("--top", default="build/signoff/vfu/report.json")
    args = parser.parse_args()

    failures = 0

    def result(name, passed, text):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name:<34} {text}")

    levels = {}
    for name, path in (("vfu_slice", args.slice), ("vfu", args.top)):
        try:
            levels[name] = rail_drops(path, name)
        except Unreadable as error:
            result(f"ir_{name}", False, str(error))
    if len(levels) < 2:
        print(f"{failures} failed")
        return 1

    for name, drops in levels.items():
        for rail, drop in sorted(drops.items()):
            result(f"ir_{name}_{rail}", drop <= SHARES[name], f"{drop:.3f}%, its share at most {SHARES[name]}%")

    slice_drops = levels["vfu_slice"]
    top_drops = levels["vfu"]
    rails = sorted((set(slice_drops) | set(top_drops)) - {"worst"}) or ["worst"]
    for rail in rails:
        parts = [drops.get(rail, drops.get("worst")) for drops in (slice_drops, top_drops)]
        if None in parts:
            result(f"ir_sum_{rail}", False, f"the rail is missing at one level: slice {slice_drops}, top {top_drops}")
            continue
        total = sum(parts)
        result(f"ir_sum_{rail}", total <= RAIL_LIMIT,
               f"{total:.3f}% (slice {parts[0]:.3f} + top {parts[1]:.3f}), at most {RAIL_LIMIT}%")

    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
