#!/usr/bin/env python3
"""Print the top's bump array as sign-off power sources, for the [power] table of the top's configuration."""

import argparse

# the M9 mesh: first strap centre, strap pitch and the step to the other rail, in um
core_margin = 0.54
strap_offset = 5.4
strap_pitch = 10.8
rail_step = 1.6 + 2.0

parser = argparse.ArgumentParser()
parser.add_argument("--die", type=float, default=362.88)
# at 43.2 um the die's south-east corner lay 33 um from the nearest VSS bump, and the top's own drop there read 2.31%
# with the partitions' current spread over their pins (run 89); at 32.4 um, 1.58%
parser.add_argument("--bump-pitch", type=float, default=32.4)
parser.add_argument("--pad", type=float, default=12.0, help="length of strap under a bump, in um")
arguments = parser.parse_args()

first = {"VSS": core_margin + strap_offset}
first["VDD"] = first["VSS"] + rail_step
pitch = arguments.bump_pitch

# each rail has a bump on every third strap, the two rails staggered by about half the bump pitch, and each bump feeds
# its strap at three points under the pad
lines = []
for net, shift in (("VDD", 0.0), ("VSS", pitch / 2)):
    points = []
    x = first[net] + (2 * strap_pitch if net == "VSS" else 0.0)
    while x < arguments.die:
        y = pitch / 2 + shift
        while y < arguments.die:
            for offset in (-arguments.pad / 2, 0.0, arguments.pad / 2):
                points.append(f'["M9", {x:.2f}, {y + offset:.2f}]')
            y += pitch
        x += pitch
    lines.append(f"sources.{net} = [\n  " + ",\n  ".join(points) + ",\n]")
print("\n".join(lines))
