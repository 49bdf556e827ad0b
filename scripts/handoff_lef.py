#!/usr/bin/env python3
import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size or "\n  OBS\n" not in text:
    sys.exit(f"{source}: no SIZE or OBS in the abstract")
width, height = float(size.group(1)), float(size.group(2))

straps = []
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
    if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
        continue
    layer = None
    for line in pin.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "met5":
            straps.append(tuple(float(word) for word in words[1:5]))
if not straps:
    sys.exit(f"{source}: no met5 supply pins")

left = min(strap[0] for strap in straps)
right = max(strap[2] for strap in straps)
straps.sort(key=lambda strap: strap[1])
gaps = [(left, lower[3], right, upper[1]) for lower, upper in zip(straps, straps[1:]) if upper[1] > lower[3]]

# obstructions
# the whole block on met1 to met4, and on met5 only the gaps between the straps, which
# stay open as the supply pins
obstruction = ["  OBS"]
for layer in ("met1", "met2", "met3", "met4"):
    obstruction += [f"    LAYER {layer} ;", f"      RECT 0 0 {width:g} {height:g} ;"]
obstruction.append("    LAYER met5 ;")
obstruction += [f"      RECT {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in gaps]
obstruction.append("  END")

head, tail = text.split("\n  OBS\n", 1)
tail = tail.split("\n  END\n", 1)[1]
target.write_text(head + "\n" + "\n".join(obstruction) + "\n" + tail)
print(f"{target}: {len(straps)} met5 straps, {len(gaps)} met5 obstructions between them")
