#!/usr/bin/env python3
# Writes a copy of an ECO layout's DEF with one instance moved east, which the ECO
# touch check must refuse: KIND is cell (the first placed logic cell) or fakeram.

import re
import sys

kind, distance, source, target = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

if kind == "cell":
    pattern = r"^(    - \S+ (?!FILLER|DECAP|TAPCELL|fakeram)\S+_ASAP7_75t_\S+ .*?\+ PLACED \(\s*)(-?\d+)"
else:
    pattern = r"^(    - \S+ fakeram_\S+ .*?\+ (?:FIXED|PLACED|FIRM) \(\s*)(-?\d+)"
moved, count = re.subn(pattern, lambda m: m.group(1) + str(int(m.group(2)) + round(distance * units)),
                       text, count=1, flags=re.M)
if count != 1:
    sys.exit("eco_touch_bad: found no %s to move" % kind)
open(target, "w").write(moved)
