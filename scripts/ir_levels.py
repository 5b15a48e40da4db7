#!/usr/bin/env python3
# Static IR drop across both levels

import csv
import json
import os
import re
import sys

# The IR analysis of both levels is made at the nominal 0.7 V supply.
SUPPLY_V = 0.7
LIMIT_PCT = 2.0
LANE_SHARE_PCT = 0.8
TOP_SHARE_PCT = 1.2
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
RAILS = ["VDD", "VSS"]
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Failure(Exception):
    pass


def setting(name, default):
    value = os.environ.get(name, "")
    return value if value else default


def read_voltages(path, rail):
    """Rows of a sign-off voltage file as (instance, volts)."""
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise Failure(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER) or row[1] != rail:
                raise Failure(f"{path} line {number}: unreadable row {row}")
            try:
                volts = float(row[5])
            except ValueError:
                raise Failure(f"{path} line {number}: unreadable voltage {row[5]!r}")
            rows.append((row[0], volts))
    if not rows:
        raise Failure(f"{path} holds no voltages")
    return rows


def drop_mv(volts, rail):
    """A rail's drop in mV: below the supply for VDD, above 0 for VSS."""
    return (SUPPLY_V - volts if rail == "VDD" else volts) * 1000.0


def read_report(folder):
    """The ir items of a sign-off run as {rail: (status, mV)}, and the run's verdict."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
        ir = report["checks"]["ir"]
        verdict = report["verdict"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no ir check ({error})")
    items = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        found = re.search(r"(\d+)(?:\.(\d+))? mV", item.get("text", ""))
        percent = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if match and found and percent:
            places = len(found.group(2) or "")
            value = float(found.group(0)[:-3])
            items[match.group(1)] = (item.get("status", "?"), value, 0.5 * 10.0 ** -places + 1e-9,
                                     float(percent.group(1)))
    for rail in RAILS:
        if rail not in items:
            raise Failure(f"{path}: no drop/{rail} item with a figure in % and in mV")
    return items, verdict


def check_supply(items, folder, rail):
    """Stop where a run's drop in mV and in percent give a supply other than the nominal one."""
    status, millivolts, tolerance, percent = items[rail]
    if percent <= 0.0:
        return
    volts = millivolts / percent / 10.0
    if abs(volts - SUPPLY_V) > 0.01 * SUPPLY_V:
        raise Failure(f"{folder}: the {rail} drop of {millivolts} mV is {percent}%, "
                      f"a supply of {volts:.3f} V, not {SUPPLY_V} V")


def main():
    top = setting("TOP_SIGNOFF", os.path.join(setting("BUILD", "build"), "signoff", "imlay_frr"))
    lane = setting("LANE_SIGNOFF", os.path.join(setting("BUILD", "build"), "signoff", "frr_lane"))
    out_dir = setting("OUT_DIR", os.path.join(setting("BUILD", "build"), "checks"))
    print(f"Reading the top's IR from {top} and the partition's from {lane}")

    # Read both runs' reports
    top_items, top_verdict = read_report(top)
    lane_items, lane_verdict = read_report(lane)
    print(f"Top run {top_verdict}, partition run {lane_verdict}")

    lines = [f"Static IR drop across both levels at {SUPPLY_V} V (limit {LIMIT_PCT}% per rail)",
             f"Top run {top}, partition run {lane}",
             f"{'instance':8} {'rail':4} {'top mV':>7} {'top %':>6} {'lane mV':>8} {'lane %':>7} {'sum mV':>7} {'sum %':>6}"]
    misses = []
    for rail in RAILS:
        check_supply(top_items, top, rail)
        check_supply(lane_items, lane, rail)

        # Find the partition's own worst drop
        lane_rows = read_voltages(os.path.join(lane, "ir", f"{rail}.voltage.csv"), rail)
        lane_worst = max(drop_mv(volts, rail) for _, volts in lane_rows)
        status, reported, tolerance, _ = lane_items[rail]
        if abs(lane_worst - reported) > tolerance:
            raise Failure(f"the partition's {rail} file gives {lane_worst:.3f} mV, its report {reported} mV")

        # Find the top's worst drop at each partition's supply pins
        top_rows = read_voltages(os.path.join(top, "ir", f"{rail}.voltage.csv"), rail)
        top_worst = max(drop_mv(volts, rail) for _, volts in top_rows)
        status, reported, tolerance, _ = top_items[rail]
        if abs(top_worst - reported) > tolerance:
            raise Failure(f"the top's {rail} file gives {top_worst:.3f} mV, its report {reported} mV")
        for name in LANES:
            drops = [drop_mv(volts, rail) for instance, volts in top_rows if instance == name]
            if not drops:
                raise Failure(f"the top's {rail} file has no terminal of {name}")
            at_pins = max(drops)
            total = at_pins + lane_worst
            percent = total / (SUPPLY_V * 10.0)
            lines.append(f"{name:8} {rail:4} {at_pins:7.2f} {at_pins / (SUPPLY_V * 10.0):6.3f} "
                         f"{lane_worst:8.2f} {lane_worst / (SUPPLY_V * 10.0):7.3f} {total:7.2f} {percent:6.3f}")
            if percent > LIMIT_PCT:
                misses.append(f"{name} {rail} {percent:.2f}% ({at_pins:.2f} mV at its pins and "
                              f"{lane_worst:.2f} mV inside)")

    lines.append(f"Shares of the limit: {LANE_SHARE_PCT}% inside a partition, {TOP_SHARE_PCT}% at the top; "
                 "only their sum is judged here")
    os.makedirs(out_dir, exist_ok=True)
    report = os.path.join(out_dir, "ir_levels.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"Wrote {report}")
    if misses:
        raise Failure(f"over {LIMIT_PCT}% across both levels: " + "; ".join(misses))


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"FAIL ir_levels: {error}")
        sys.exit(1)
    print("PASS ir_levels")
