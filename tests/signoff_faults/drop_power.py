#!/usr/bin/env python3
# Planted fault: a partition's power figure missing from a copy of its report

import json
import sys

source, target = sys.argv[1:3]
report = json.load(open(source))
del report["figures"]["power_mw"]
print(f"fault: power_mw of {report['top']} removed")
json.dump(report, open(target, "w"), indent=1)
