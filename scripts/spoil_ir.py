# Spoiled top IR run for the IR sum's own failure test

import csv
import json
import os
import re
import sys

folder = sys.argv[1]
spoiled_mv = 15.0
supply_v = 0.7

# Put 15 mV on every ground terminal of lane 3
path = os.path.join(folder, "ir", "VSS.voltage.csv")
with open(path, newline="") as handle:
    rows = list(csv.reader(handle))
changed = 0
for row in rows[1:]:
    if row[0] == "u_lane3":
        row[5] = f"{spoiled_mv / 1000.0:.6f}"
        changed += 1
if changed == 0:
    sys.exit(f"spoil_ir: {path} has no terminal of u_lane3")
with open(path, "w", newline="") as handle:
    csv.writer(handle, lineterminator="\n").writerows(rows)
print(f"spoil_ir: {changed} terminals of u_lane3 at {spoiled_mv} mV in {path}")

# Give the run's report the same worst drop
path = os.path.join(folder, "report.json")
with open(path) as handle:
    report = json.load(handle)
percent = spoiled_mv / (supply_v * 10.0)
found = 0
for item in report["checks"]["ir"]["items"]:
    if item.get("name") == "drop/VSS":
        item["text"] = re.sub(r"^\s*[0-9.]+ %(.*?), [0-9.]+ mV", f"{percent:.5f} %\\1, {spoiled_mv:.2f} mV", item["text"])
        found += 1
if found != 1:
    sys.exit(f"spoil_ir: {path} has {found} drop/VSS items")
with open(path, "w") as handle:
    json.dump(report, handle, indent=1)
print(f"spoil_ir: drop/VSS in {path} reads {spoiled_mv} mV")
