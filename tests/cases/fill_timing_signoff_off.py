#!/usr/bin/env python3
# Sign-off figures with func setup at the slow corner 10 ps off, for fill-timing-fault

import json
import sys

source, target = sys.argv[1:]
with open(source) as file:
    figures = json.load(file)["figures"]

key = "setup_slack_func_slow_1p08V_125C_ns"
if key not in figures:
    sys.exit("fill-timing-fault: %s has no %s" % (source, key))
figures[key] = round(figures[key] + 0.010, 6)
with open(target, "w") as file:
    json.dump(figures, file, indent=0)
print("fill-timing-fault: %s %+.6f ns" % (key, figures[key]))
