#!/usr/bin/env python3
"""Distance from each port to its cells."""

import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

LIMIT_UM = 20.0
EDGES = ["north", "south", "west", "east"]


def log(message):
    print(f"port-cells: {message}", flush=True)


def port_cells(name, pin, layout, netlist, classes):
    """The standard cells on an input port's net, or the one that drives an output port's net."""
    net = netlist.net_of.get(("PIN", name))
    cells = [owner for owner, _ in layout["nets"].get(net, [])
             if owner != "PIN" and classes.get(netlist.master(owner)) != "BLOCK"]
    if pin["direction"] == "OUTPUT":
        cells = [owner for owner, other in layout["nets"].get(net, [])
                 if owner in cells and netlist.direction(owner, other) == "OUTPUT"]
    return sorted(set(cells))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final layout (DEF)")
    parser.add_argument("--limit-um", type=float, default=LIMIT_UM, help="farthest a port's cell may stand")
    args = parser.parse_args()
    started = time.time()
    limit = args.limit_um

    # Read the cell views and the layout
    lef_paths = [check_floorplan.LEF_DIR / name for name in check_floorplan.CELL_LEFS + check_floorplan.MACRO_LEFS]
    missing = [str(path) for path in [Path(args.def_file)] + lef_paths if not path.exists()]
    if missing:
        print(f"port-cells: FAIL missing input {missing[0]}, limit {limit:g} um")
        return 1
    sizes, classes, lef_pins = check_floorplan.read_lef_sizes(lef_paths)
    log(f"reading {args.def_file}")
    layout = check_floorplan.read_def(args.def_file, with_nets=True)
    absent = [part for part in ("dbu", "die") if part not in layout]
    absent += [part for part in ("components", "pins", "nets") if not layout[part]]
    if absent:
        print(f"port-cells: FAIL no {absent[0]} in {args.def_file}, limit {limit:g} um")
        return 1
    dbu = layout["dbu"]
    netlist = check_floorplan.Netlist(layout, lef_pins)
    signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    log(f"{len(signals)} signal pins, {len(layout['components'])} components")

    # Measure from each pin to its farthest cell
    faults = []
    lonely = []
    farthest = {}
    edges = {}
    for name, pin in sorted(signals.items(), key=lambda item: check_floorplan.natural_key(item[0])):
        if pin["box"] is None:
            faults.append(f"{name} is not placed")
            continue
        if pin["direction"] not in ("INPUT", "OUTPUT"):
            faults.append(f"{name} has direction {pin['direction']}, neither input nor output")
            continue
        side = check_floorplan.pin_side(pin, layout["die"])
        edges.setdefault(side, []).append(name)
        pin_x = (pin["box"][0] + pin["box"][2]) / 2 / dbu
        pin_y = (pin["box"][1] + pin["box"][3]) / 2 / dbu
        cells = port_cells(name, pin, layout, netlist, classes)
        if not cells:
            lonely.append(name)
            continue
        for cell in cells:
            component = layout["components"].get(cell)
            if component is None:
                faults.append(f"{cell} on {name} is no component")
                continue
            if component[1] is None:
                faults.append(f"{cell} on {name} is not placed")
                continue
            if component[0] not in sizes:
                faults.append(f"{cell} on {name} is a {component[0]}, which has no LEF view")
                continue
            box = check_floorplan.component_box(component, sizes, dbu)
            distance = abs((box[0] + box[2]) / 2 - pin_x) + abs((box[1] + box[3]) / 2 - pin_y)
            if name not in farthest or distance > farthest[name][0]:
                farthest[name] = (distance, cell, component[0])

    # Report by edge
    for side in EDGES + sorted(set(edges) - set(EDGES)):
        names = [name for name in edges.get(side, []) if name in farthest]
        if not names:
            print(f"{side}: {len(edges.get(side, []))} pins" + (", none with a cell" if edges.get(side) else ""))
            continue
        worst = max(names, key=lambda name: farthest[name][0])
        distance, cell, master = farthest[worst]
        over = sum(1 for name in names if farthest[name][0] > limit)
        print(f"{side}: {len(edges[side])} pins, farthest {distance:.2f} um at {worst} ({cell}, {master}), "
              f"{over} over {limit:g} um")
    if lonely:
        print(f"{len(lonely)} pins with no standard cell on their net, not judged, {', '.join(lonely[:10])}"
              f"{' and more' if len(lonely) > 10 else ''}")

    # List the worst pins over the limit
    over = sorted((farthest[name][0], name) for name in farthest if farthest[name][0] > limit)[::-1]
    for distance, name in over[:20]:
        _, cell, master = farthest[name]
        print(f"    {name}: {distance:.2f} um to {cell} ({master})")
    if len(over) > 20:
        print(f"    and {len(over) - 20} more over {limit:g} um")
    for fault in faults[:20]:
        print(f"    {fault}")

    # Judge the farthest cell of all
    if not farthest:
        print(f"port-cells: FAIL no pin reaches a standard cell, limit {limit:g} um")
        return 1
    distance, name = max((farthest[name][0], name) for name in farthest)
    verdict = "FAIL" if over or faults else "pass"
    extra = f", {len(over)} pins over the limit" if over else ""
    extra += f", {len(faults)} pins or cells not measured" if faults else ""
    print(f"port-cells: {verdict} farthest {distance:.2f} um at {name} ({farthest[name][1]}), "
          f"limit {limit:g} um{extra}")
    log(f"finished in {time.time() - started:.1f} s")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
