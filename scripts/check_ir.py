#!/usr/bin/env python3
# Static IR drop of a partition and the top added

import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITIONS = ["fec_slice", "fec_seq"]
TOP = "dunlin_fec"
RAILS = ["VDD", "VSS"]
LIMIT_PCT = 3.0

os.chdir(ROOT)
signoff = Path(os.environ.get("SIGNOFF_DIR", "build/signoff"))
problems = []


# Read each rail's worst drop from a level's sign-off report
# The ir check gives one item a rail, such as
# "drop/VDD: 0.31571 % (at most 2), 2.21 mV at u_crossbar.word[15]$_DFF_P_ (5.319, 74.79)".
def drops(level):
    path = signoff / level / "report.json"
    if not path.exists():
        problems.append(f"{path} does not exist; run the sign-off of {level} first")
        return {}
    report = json.loads(path.read_text())
    if report.get("top") != level:
        problems.append(f"{path} is a run of {report.get('top')}, not {level}")
        return {}
    check = report.get("checks", {}).get("ir", {})
    if check.get("status") not in ("pass", "fail"):
        problems.append(f"{level}: the ir check did not measure ({check.get('status', 'not run')})")
        return {}
    found = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if match and value:
            found[match.group(1)] = float(value.group(1))
            print(f"ir: {level:10} {item['name']:9} {item['text']}")
    for rail in RAILS:
        if rail not in found:
            problems.append(f"{level}: no drop figure for {rail} in {path}")
    return found


# Read the top's drop from the project's own check (scripts/top_ir.tcl)
# Sign-off feeds each partition's current into one node row at the centre of
# its supply pins, which is listed as a tool limitation in signoff/pending, so
# the top's figure comes from the check that spreads it along the pins.
def own_top_drops():
    path = Path(os.environ.get("TOP_IR_JSON", f"build/{TOP}/ir/drop.json"))
    if not path.exists():
        problems.append(f"{path} does not exist; run make ir-{TOP} first")
        return {}
    found = json.loads(path.read_text())
    for rail in RAILS:
        if rail not in found:
            problems.append(f"{TOP}: no drop figure for {rail} in {path}")
        else:
            print(f"ir: {TOP:10} drop/{rail:4} {found[rail]:.3f} % on {found.get('odb')} ({path})")
    return found


levels = {level: drops(level) for level in PARTITIONS}
levels[TOP] = own_top_drops()
for problem in problems:
    print(f"ir: FAIL {problem}")
if problems:
    print("IR FAIL")
    sys.exit(1)

# Add the worst partition's drop to the top's, rail by rail
failed = 0
for rail in RAILS:
    worst = max(PARTITIONS, key=lambda level: levels[level][rail])
    total = levels[worst][rail] + levels[TOP][rail]
    ok = total <= LIMIT_PCT
    failed += not ok
    print(f"ir: {'PASS' if ok else 'FAIL'} {rail}: {worst} {levels[worst][rail]:.3f}% + {TOP} "
          f"{levels[TOP][rail]:.3f}% = {total:.3f}% (at most {LIMIT_PCT:g}%)")
print("IR " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
