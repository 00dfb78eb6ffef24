#!/usr/bin/env python3
"""Static IR drop of the lane and the top together."""

import argparse
import json
import os
import re
import sys

# The specification's limit for both levels together, in percent of the supply
LIMIT_PCT = 3.0


def figure(value):
    return float(value["value"] if isinstance(value, dict) else value)


def read_drops(path):
    """The level's static drop on each rail, and its worst, from its sign-off report."""
    if not os.path.isfile(path):
        raise ValueError(f"missing sign-off report {path}")
    report = json.load(open(path))
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        raise ValueError(f"{path}: the ir check was not run (verdict {report.get('verdict', 'none')})")
    check = report["checks"]["ir"]
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    if "ir_drop_pct" not in figures:
        raise ValueError(f"{path}: no figure ir_drop_pct")
    worst = figure(figures["ir_drop_pct"])

    # Read each rail's drop from its item, such as drop/VDD: '0.77929 % (at most 1), ...'
    rails = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: unread item {item['name']}: {item.get('text', '')!r}")
        rails[item["name"][5:]] = float(match.group(1))
    if rails and abs(max(rails.values()) - worst) > 1e-3:
        raise ValueError(f"{path}: the rails' worst drop {max(rails.values())}% is not ir_drop_pct {worst}%")
    return report.get("name", "?"), check.get("status", "none"), worst, rails


def main():
    parser = argparse.ArgumentParser(description="Adds the lane's and the top's static IR drop on each rail against the limit.")
    parser.add_argument("lane_report")
    parser.add_argument("top_report")
    arguments = parser.parse_args()

    levels = []
    for path in (arguments.lane_report, arguments.top_report):
        try:
            name, status, worst, rails = read_drops(path)
        except (ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
            print(f"FAIL: {error}", flush=True)
            print("0 passed, 1 failed", flush=True)
            return 1
        by_rail = ", ".join(f"{rail} {drop:.3f}%" for rail, drop in sorted(rails.items())) or "no rail items"
        print(f"{name}: worst drop {worst:.3f}% of the supply ({by_rail}; its own ir check: {status})", flush=True)
        levels.append((worst, rails))

    # Add the drops rail by rail where both levels name their rails, else add the worst of each
    (lane_worst, lane_rails), (top_worst, top_rails) = levels
    if lane_rails and top_rails and set(lane_rails) == set(top_rails):
        totals = {rail: lane_rails[rail] + top_rails[rail] for rail in sorted(lane_rails)}
        basis = "rail by rail"
    else:
        totals = {"every rail": lane_worst + top_worst}
        basis = "each level's worst rail, since the rails are not given alike"
    failed = 0
    for rail, total in totals.items():
        ok = total <= LIMIT_PCT
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'}: {rail}: lane and top together {total:.3f}%, at most {LIMIT_PCT}% ({basis})",
              flush=True)
    print(f"{len(totals) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
