#!/usr/bin/env python3
# Sign-off figures 10 ps off for path-classes-fault

import json
import sys

source, target = sys.argv[1:]
with open(source) as file:
    figures = json.load(file)["figures"]

# Shift the func figures at the slow corner by 10 ps
shifted = {}
for key in ("setup_slack_func_slow_1p08V_125C_ns", "hold_slack_func_slow_1p08V_125C_ns"):
    if key not in figures:
        sys.exit("path-classes-fault: %s has no %s" % (source, key))
    shifted[key] = round(figures[key] + 0.010, 6)
with open(target, "w") as file:
    json.dump(shifted, file, indent=0)
print("path-classes-fault: %s" % ", ".join("%s %+.6f" % item for item in shifted.items()))
