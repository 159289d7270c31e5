#!/usr/bin/env python3
"""Routed length of each net of revision 1 beside the fit's estimate."""

import argparse
import re
import sys
from pathlib import Path


def log(message):
    print(f"wire-lengths: {message}", flush=True)


def estimates(path):
    """The fit's Manhattan length of each new connection, summed by net."""
    found = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "connect":
            found[fields[3]] = found.get(fields[3], 0.0) + float(fields[4])
    if not found:
        raise ValueError(f"{path} has no connection")
    return found


def routed_lengths(path, wanted):
    """Length in um of the wire segments of each wanted net, and its via count."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not nets:
        raise ValueError(f"{path} lacks UNITS or NETS")
    scale = float(units.group(1))
    found = {}
    for entry in re.findall(r"^\s*- .*?;\n", nets.group(1), re.M | re.S):
        name = entry.split()[1]
        if name not in wanted:
            continue
        length = 0.0
        vias = 0
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
            x = y = None
            previous = None
            for px, py in points:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                if previous and "RECT" not in statement:
                    length += (abs(x - previous[0]) + abs(y - previous[1])) / scale
                previous = (x, y)
            vias += len(re.findall(r"\)\s+(?!RECT)[A-Za-z]\w*\s*$", statement.strip() + " ")) or 0
        found[name] = (length, vias)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="revision 1's final DEF")
    parser.add_argument("--mapping", required=True, help="the fit's mapping of the outline")
    parser.add_argument("--changed", required=True, help="nets that the change altered")
    args = parser.parse_args()
    try:
        estimated = estimates(args.mapping)
        changed = [line.split("\t") for line in Path(args.changed).read_text().splitlines()
                   if line.strip() and not line.startswith("#")]
        names = [fields[0] for fields in changed]
        routed = routed_lengths(args.def_file, set(names))
    except (OSError, ValueError) as error:
        log(f"FAIL: {error}")
        return 1
    missing = sorted(set(names) - set(routed))
    if missing:
        log(f"FAIL: {args.def_file} has no net {missing[0]}")
        return 1

    # Print each changed net, the whole net's wire for those that existed before
    print(f"  {'net':28} {'kind':6} {'fit um':>8} {'routed um':>10}")
    total_fit = total_routed = 0.0
    for name, kind, *_ in changed:
        length, _ = routed[name]
        fit = estimated.get(name)
        total_routed += length if kind == "new" else 0.0
        total_fit += fit if (fit is not None and kind == "new") else 0.0
        print(f"  {name:28} {kind:6} {('%.1f' % fit) if fit is not None else '-':>8} {length:10.1f}")
    log(f"new nets: {total_fit:.1f} um estimated, {total_routed:.1f} um routed; nets that existed are routed "
        f"whole, so their length includes the wire that served their old pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
