# SLVT share of the standard cells of a placed or routed level
# Usage: openroad -python -exit -no_init scripts/check_vt_share.py ODB LIMIT_PCT REPORT
# Fill, tap and other physical-only cells are not counted.

import re
import sys

import odb

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")


def fail(message):
    print(f"FAIL vt share: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: check_vt_share.py ODB LIMIT_PCT REPORT")
odb_path, limit, report_path = sys.argv[1], float(sys.argv[2]), sys.argv[3]

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()

counts = {"R": 0, "L": 0, "SL": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in PHYSICAL or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    match = FLAVOUR.search(master.getName())
    if match is None:
        fail(f"{inst.getName()} is a {master.getName()} of no known flavour")
    counts[match.group(1)] += 1

total = sum(counts.values())
if total == 0:
    fail("no standard cell found")
share = 100.0 * counts["SL"] / total
with open(report_path, "w") as report:
    report.write(f"{'flavour':8} {'cells':>7} {'share_pct':>10}\n")
    for name, key in (("SLVT", "SL"), ("LVT", "L"), ("RVT", "R")):
        report.write(f"{name:8} {counts[key]:7d} {100.0 * counts[key] / total:10.1f}\n")
    report.write(f"{'total':8} {total:7d}\n")
print(open(report_path).read(), end="")
if share > limit:
    fail(f"SLVT is {share:.1f}% of {total} cells, above {limit:g}%")
print(f"PASS vt share: SLVT is {share:.1f}% of {total} cells, limit {limit:g}%")
