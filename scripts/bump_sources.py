#!/usr/bin/env python3
"""Supply bumps of the top and the feed points that model them for the static IR-drop check.

Each rail's bumps stand on a 50 um grid: VDD at 8.125 um plus multiples of 50 um in both axes,
VSS at 30 um plus multiples of 50 um. A bump lands on a 16 um square pad above M9, joined by
vias to each M9 strap of its own rail that lies wholly under the pad; the other rail's straps
pass under it unconnected. The M9 straps (flow/top/pdn.tcl) are 2 um wide, run north-south and
repeat every 6.25 um: the first VDD strap at 7.125 um, the first VSS strap at 4.0 um. A pad is modelled as feed points on
the centre line of each such strap, every 3.5 um along the pad's height.

  bump_sources.py toml     prints the sources.VDD and sources.VSS lines of signoff/eca_common.toml
  bump_sources.py csv      prints the bump map (rail, x, y of each bump centre, pad side), in um
  bump_sources.py check    exits 1 unless signoff/eca_common.toml holds exactly the printed lines
"""
import sys

DIE_X, DIE_Y = 342.144, 467.1
PITCH = 50.0
PAD = 16.0
STRAP_PITCH, STRAP_WIDTH = 6.25, 2.0
STRAP_START = {"VDD": 7.125, "VSS": 4.0}
BUMP_START = {"VDD": 8.125, "VSS": 30.0}
ALONG = (-7.0, -3.5, 0.0, 3.5, 7.0)


def bumps(rail):
    """Bump centres whose whole pad lies inside the die."""
    out = []
    x = BUMP_START[rail]
    while x + PAD / 2 <= DIE_X:
        y = BUMP_START[rail]
        while y + PAD / 2 <= DIE_Y:
            out.append((x, y))
            y += PITCH
        x += PITCH
    return out


def straps_under(rail, x):
    """Centres of the rail's M9 straps that lie wholly under a pad centred at x."""
    lo, hi = x - PAD / 2, x + PAD / 2
    centres = []
    k = 0
    while True:
        left = STRAP_START[rail] + k * STRAP_PITCH
        if left > hi:
            break
        if left >= lo and left + STRAP_WIDTH <= hi:
            centres.append(left + STRAP_WIDTH / 2)
        k += 1
    return centres


def points(rail):
    out = []
    for x, y in bumps(rail):
        for cx in straps_under(rail, x):
            for dy in ALONG:
                out.append((cx, y + dy))
    return out


def toml_lines():
    lines = []
    for rail in ("VDD", "VSS"):
        body = ", ".join('["M9", %g, %g]' % (round(px, 4), round(py, 4)) for px, py in points(rail))
        lines.append("sources.%s = [%s]" % (rail, body))
    return lines


def main():
    what = sys.argv[1] if len(sys.argv) > 1 else "toml"
    if what == "toml":
        print("\n".join(toml_lines()))
    elif what == "csv":
        print("rail,x_um,y_um,pad_um")
        for rail in ("VDD", "VSS"):
            for x, y in bumps(rail):
                print("%s,%g,%g,%g" % (rail, x, y, PAD))
    elif what == "check":
        path = sys.argv[2] if len(sys.argv) > 2 else "signoff/eca_common.toml"
        text = open(path).read().splitlines()
        missing = [line[:40] for line in toml_lines() if line not in text]
        if missing:
            print("bump sources: %s does not hold the generated line(s): %s" % (path, missing))
            sys.exit(1)
        print("bump sources: %s holds the generated lines (%d VDD and %d VSS points)" %
              (path, len(points("VDD")), len(points("VSS"))))
    else:
        print(__doc__)
        sys.exit(2)


if __name__ == "__main__":
    main()
