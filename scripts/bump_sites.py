#!/usr/bin/env python3
"""Bump sites of the controller's supply mesh, as feed points for static IR analysis."""

import argparse
import os
import re
import sys

PAD_UM = 16.0
POINT_OFFSETS_UM = (-6.0, 0.0, 6.0)


def read_straps(path, layer):
    """Vertical stripes of each supply net on one layer, as (x, y0, y1) in um."""
    straps = {}
    net = None
    dbu = 1000.0
    in_special = False
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(stripped.split()[3])
        elif stripped.startswith("SPECIALNETS"):
            in_special = True
        elif stripped.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special:
            start = re.match(r"- (\S+)", stripped)
            if start:
                net = start.group(1)
            match = re.search(rf"(?:ROUTED|NEW) {layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)",
                              stripped)
            if match and net:
                x0, y0, x1, y1 = (float(value) / dbu for value in match.groups())
                if x0 == x1:
                    straps.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--rows", type=int, default=1, help="rows of bumps")
    parser.add_argument("--pitch", type=float, default=21.6, help="bump pitch along a row in um")
    args = parser.parse_args()

    straps = read_straps(args.def_file, args.layer)
    if not straps.get("VDD") or not straps.get("VSS"):
        print(f"bump_sites: no {args.layer} stripes of VDD and VSS in {args.def_file}", file=sys.stderr)
        return 1
    vdd = sorted(straps["VDD"])
    vss = sorted(straps["VSS"])

    # Centre the rows of bumps on the block. The rails alternate along each row from both ends inwards, so that
    # each rail has a bump within one pitch of either end, and from row to row.
    left = min(x for x, _, _ in vdd + vss)
    right = max(x for x, _, _ in vdd + vss)
    bottom = min(y0 for _, y0, _ in vdd)
    top = max(y1 for _, _, y1 in vdd)
    count = int((right - left) // args.pitch) + 1
    first = (left + right - (count - 1) * args.pitch) / 2

    # Move the row onto the middle of a VDD and VSS stripe pair, so that the pads of both rails cover as many
    # stripes of their own net
    pair = min(vdd, key=lambda stripe: abs(stripe[0] - first))[0]
    partner = min(vss, key=lambda stripe: abs(stripe[0] - pair))[0]
    first = (pair + partner) / 2
    count = min(count, int((right - first) // args.pitch) + 1)
    sites = {"VDD": [], "VSS": []}
    for row in range(args.rows):
        y = round(bottom + (row + 0.5) * (top - bottom) / args.rows, 3)
        for index in range(count):
            rank = index if index < count // 2 else count - index
            sites["VDD" if (rank + row) % 2 == 0 else "VSS"].append((round(first + index * args.pitch, 3), y))

    # Feed each bump at several points on every stripe of its net under the pad
    print(f"# Bump sites from {os.path.basename(args.def_file)}, written by scripts/bump_sites.py")
    print(f"# {PAD_UM:.0f} um pads on {args.layer} in {args.rows} row(s) at a pitch of {args.pitch} um, "
          f"{len(POINT_OFFSETS_UM)} points on each stripe under a pad")
    for net, stripes in (("VDD", vdd), ("VSS", vss)):
        points = []
        for site_x, site_y in sites[net]:
            under = [stripe for stripe in stripes if abs(stripe[0] - site_x) <= PAD_UM / 2]
            if not under:
                print(f"bump_sites: no {net} stripe under the pad at x {site_x:.1f}", file=sys.stderr)
                return 1
            for stripe_x, stripe_y0, stripe_y1 in under:
                points += [f'["{args.layer}", {round(stripe_x, 3)}, {round(site_y + offset, 3)}]'
                           for offset in POINT_OFFSETS_UM if stripe_y0 <= site_y + offset <= stripe_y1]
        rows = ", ".join(f"{y:.1f}" for y in sorted({y for _, y in sites[net]}))
        print(f"# {net}: {len(sites[net])} bumps at x " + ", ".join(f"{x:.1f}" for x, _ in sites[net]) +
              f" (y {rows}), {len(points)} points")
        lines = [", ".join(points[start:start + 4]) for start in range(0, len(points), 4)]
        print(f"sources.{net} = [\n    " + ",\n    ".join(lines) + ",\n]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
