#!/usr/bin/env python3
# Planted fault: a partition's VDD drop raised to 2.6% in a copy of its report

import json
import sys

source, target = sys.argv[1:3]
report = json.load(open(source))
for item in report["checks"]["ir"]["items"]:
    if item["name"] == "drop/VDD":
        item["text"] = "2.60000 % (at most 2), planted"
        print(f"fault: {item['name']} of {report['top']} set to 2.6%")
json.dump(report, open(target, "w"), indent=1)
