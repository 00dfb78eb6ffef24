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


def read_period(path, report):
    """The sclk periods in ns of the power check's workload and of the mode that it signs off."""
    if "power" in report.get("not_run", []) or "power" not in report.get("checks", {}):
        raise ValueError(f"{path}: the power check was not run, so the power behind the drop is unknown")
    items = [item for item in report["checks"]["power"].get("items", []) if item.get("name") == "period/sclk"]
    if len(items) != 1:
        raise ValueError(f"{path}: {len(items)} items period/sclk in the power check, not 1")
    # Such as 'the workload ... runs sclk at 0.834 ns, and the mode func signs it off at 0.833 ns'
    match = re.search(r"runs sclk at ([0-9.]+) ns, and the mode \S+ signs it off at ([0-9.]+) ns", items[0].get("text", ""))
    if not match:
        raise ValueError(f"{path}: unread item period/sclk: {items[0].get('text', '')!r}")
    return float(match.group(1)), float(match.group(2))


def read_lane_power(path, report):
    """The power in mW with which the top's power check counts each lane."""
    if "power" in report.get("not_run", []) or "power" not in report.get("checks", {}):
        raise ValueError(f"{path}: the power check was not run, so the power behind the drop is unknown")
    # Such as 'each bgcal_lane counts with the 34.61 mW of its own run'
    found = [float(match.group(1)) for note in report["checks"]["power"].get("notes", [])
             for match in [re.search(r"each bgcal_lane counts with the ([0-9.]+) mW of its own run", note)] if match]
    if len(found) != 1:
        raise ValueError(f"{path}: the power check does not count the lanes with the power of their own run, so the "
                         f"top's drop leaves out the lanes' current")
    return found[0]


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
    return report.get("name", "?"), check.get("status", "none"), worst, rails, report


def main():
    parser = argparse.ArgumentParser(description="Adds the lane's and the top's static IR drop on each rail against the limit.")
    parser.add_argument("lane_report")
    parser.add_argument("top_report")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of the supply, both levels together")
    parser.add_argument("--lane-power", action="store_true",
                        help="the top's power must count each lane with the power of the lane's run given")
    parser.add_argument("--period", type=float,
                        help="the sclk period in ns at which each level's power must have been taken, such as a grade's")
    arguments = parser.parse_args()

    levels = []
    for path in (arguments.lane_report, arguments.top_report):
        try:
            name, status, worst, rails, report = read_drops(path)
            if arguments.period is not None:
                workload, signed = read_period(path, report)
                if abs(signed - arguments.period) > 0.0005 or abs(workload - arguments.period) > 0.01 * arguments.period:
                    raise ValueError(f"{path}: the power was taken with sclk at {workload} ns and signed off at "
                                     f"{signed} ns, not at {arguments.period} ns")
                print(f"{name}: power taken with sclk at {workload} ns, signed off at {signed} ns "
                      f"(its own power check: {report['checks']['power'].get('status', 'none')})", flush=True)
        except (ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
            print(f"FAIL: {error}", flush=True)
            print("0 passed, 1 failed", flush=True)
            return 1
        by_rail = ", ".join(f"{rail} {drop:.3f}%" for rail, drop in sorted(rails.items())) or "no rail items"
        print(f"{name}: worst drop {worst:.3f}% of the supply ({by_rail}; its own ir check: {status})", flush=True)
        levels.append((worst, rails, report))

    # Check that the top counted each lane with the lane run's own power
    if arguments.lane_power:
        try:
            counted = read_lane_power(arguments.top_report, levels[1][2])
            figures = dict(levels[0][2].get("figures", {}))
            figures.update(levels[0][2]["checks"].get("power", {}).get("figures", {}))
            if "power_mw" not in figures:
                raise ValueError(f"{arguments.lane_report}: no figure power_mw")
            lane_power = figure(figures["power_mw"])
            if abs(counted - lane_power) > 0.01 * lane_power:
                raise ValueError(f"{arguments.top_report}: the top counts each lane with {counted} mW, but "
                                 f"{arguments.lane_report} gives {lane_power:.2f} mW")
        except (ValueError, KeyError, TypeError) as error:
            print(f"FAIL: {error}", flush=True)
            print("0 passed, 1 failed", flush=True)
            return 1
        print(f"the top counts each lane with {counted} mW, the lane's run {lane_power:.2f} mW", flush=True)

    # Add the drops rail by rail where both levels name their rails, else add the worst of each
    (lane_worst, lane_rails, _), (top_worst, top_rails, _) = levels
    if lane_rails and top_rails and set(lane_rails) == set(top_rails):
        totals = {rail: lane_rails[rail] + top_rails[rail] for rail in sorted(lane_rails)}
        basis = "rail by rail"
    else:
        totals = {"every rail": lane_worst + top_worst}
        basis = "each level's worst rail, since the rails are not given alike"
    failed = 0
    for rail, total in totals.items():
        ok = total <= arguments.limit
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'}: {rail}: lane and top together {total:.3f}%, at most {arguments.limit}% ({basis})",
              flush=True)
    print(f"{len(totals) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
