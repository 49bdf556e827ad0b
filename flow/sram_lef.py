"""Run-time LEF of the SRAM macro, written from the kit's LEF.

Usage: python3 flow/sram_lef.py KIT_LEF OUT_LEF

The macro's drawing is the kit's; the changes below tell the router and the antenna
repair what the kit's abstract leaves out.
- Every input pin gets a gate area of 0.06 um2, so that antenna repair protects the
  nets into the macro.
- Every met4 signal pin on the two long edges is cut to its outer 0.32 um. The kit's
  pin is a stub 1.06 um deep, and the router's pin access took points along all of
  it, up to 0.53 um in, where a wire leaving the stub passes the kit's obstructions
  beside it. On a stub of 0.32 um the router takes its centre line, 0.16 um in. The
  metal of the stub is unchanged in the layout; the part left out of the abstract
  lies between the kit's obstructions, too narrow for another net's wire.
- The met4 obstructions take a design-rule width of 3 um. In the drawing the boxes
  beside each stub join the macro's wide met4, so a wire passing them needs met4's
  wide spacing of 0.4 um, but the router read each box on its own and spaced its
  wires 0.3 um from them, and the check that followed counted the difference.
From route-10b's global route, five iterations of detailed routing left 1,277
faults with the kit's LEF (1,044 at the pin edges), 1,243 with the cut pins alone
(1,096) and 250 with both changes; a sixth left 91 (78) (runs/route-11.rst).
"""
import re
import sys

TRIM = 0.32
DESIGN_RULE_WIDTH = 3.0


def main(kit_lef, out_lef):
    lines = open(kit_lef).read().split("\n")
    height = None
    out = []
    in_pin = False
    in_obs = False
    layer = None
    trimmed = 0
    inputs = 0
    wide = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            height = float(words[3])
        if words[:1] == ["PIN"]:
            in_pin = True
        elif words[:1] == ["OBS"]:
            in_obs = True
        elif words[:1] == ["END"] and len(words) == 1 and in_obs:
            in_obs = False
        elif words[:1] == ["END"] and len(words) == 2 and in_pin and words[1] != "PORT":
            in_pin = False
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if in_obs and layer == "met4":
                line = line.replace(";", f"DESIGNRULEWIDTH {DESIGN_RULE_WIDTH} ;")
                wide += 1
        if in_pin and layer == "met4" and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if round(y1 - y0, 3) == 1.06 and y0 == 0.0:
                line = re.sub(r"RECT.*", f"RECT  {words[1]} 0.0 {words[3]} {TRIM} ;", line)
                trimmed += 1
            elif round(y1 - y0, 3) == 1.06 and height is not None and round(y1, 3) == height:
                line = re.sub(r"RECT.*", f"RECT  {words[1]} {height - TRIM:.2f} {words[3]} {words[4]} ;", line)
                trimmed += 1
        out.append(line)
        if "DIRECTION INPUT" in line:
            out.append("      ANTENNAGATEAREA 0.06 ;")
            inputs += 1
    if height is None or trimmed == 0 or inputs == 0 or wide != 1:
        sys.exit(f"sram_lef.py: in {kit_lef} read size {height}, cut {trimmed} pins, "
                 f"{inputs} inputs, {wide} met4 obstruction layers (one expected)")
    open(out_lef, "w").write("\n".join(out))
    print(f"sram_lef.py: {trimmed} met4 pins cut to {TRIM} um, gate area on {inputs} inputs, "
          f"met4 obstructions at a rule width of {DESIGN_RULE_WIDTH} um")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
