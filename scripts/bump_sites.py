#!/usr/bin/env python3
"""Prints the [power] sources of signoff/malchin_kct.toml: the chip's bump sites over the block."""

# M9 straps of each rail (centre x in um) and the rows of bumps on them, as doc/integration.rst gives them
STRAPS = {"VSS": [8.052, 48.052, 88.052, 128.052], "VDD": [28.052, 68.052, 108.052, 148.052]}
ROWS = {"VSS": [20.0, 60.0, 100.0], "VDD": [40.0, 80.0, 120.0]}

# a 16 um pad lands on the strap over its middle 12 um
OFFSETS = [-6.0, 0.0, 6.0]

for net in ("VDD", "VSS"):
    points = [f'["M9", {x:.3f}, {y + offset:.3f}]' for x in STRAPS[net] for y in ROWS[net] for offset in OFFSETS]
    print(f"sources.{net} = [")
    for number in range(0, len(points), 4):
        print("  " + ", ".join(points[number:number + 4]) + ",")
    print("]")
