#!/usr/bin/env python3
# Writes a copy of a placed DEF with one signal pin moved to the north edge and
# one bank turned round, which the floorplan targets check must refuse.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
die_top = re.search(r"DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+(-?\d+)\s*\)", text).group(1)

pins = re.search(r"^PINS.*?^END PINS", text, re.S | re.M)
moved = re.sub(r"(- in_valid .*?\+ (?:PLACED|FIXED) \(\s*-?\d+\s+)(-?\d+)", r"\g<1>" + die_top, pins.group(0), count=1, flags=re.S)
text = text[:pins.start()] + moved + text[pins.end():]

text, turned = re.subn(r"(fakeram_256x64 \+ (?:FIXED|FIRM|PLACED) \(\s*-?\d+\s+-?\d+\s*\)\s*)(N|FN)\b",
                       lambda m: m.group(1) + ("FN" if m.group(2) == "N" else "N"), text, count=1)
if moved == pins.group(0) or turned != 1:
    sys.exit("floorplan_bad: found nothing to break")
open(target, "w").write(text)
