#!/usr/bin/env python3
"""Spare cell groups of a final layout."""

import argparse
import csv
import math
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

try:
    import numpy
except ImportError:
    numpy = None

BOUNDS = ["mix", "reach", "area", "connections", "chains"]
USED_BOUND = "used"
REACH_UM = 40.0
AREA_LIMIT_PCT = 2.0
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
SPARE_NAME = re.compile(r"^spare_(\d{2})_(.+)_(\d+)$")
TIE_ROLES = ("tie_low", "tie_high")
TIE_OF_ROLE = {"flop": "tie_low", "register_flop": "tie_low", "inverter": "tie_low", "driver": "tie_low",
               "delay_long": "tie_low", "delay_short": "tie_low", "nand": "tie_high", "nor": "tie_high",
               "and": "tie_high", "xor": "tie_high", "mux": "tie_high"}
REGISTER_CLOCK = "reg_clk"
FUNCTION_CLOCK = "clk"
SCAN_PINS = ("SI", "SE", "CLK", "QN")
# Hold delay cells count as buffers on the scan paths, as the hold repair puts them there
REPEATERS = ("BUF", "HB", "INV")
CLOCK_CELLS = ("BUF", "HB", "INV", "CKINV")
TABLE_COLUMNS = ["instance", "master", "group", "x_um", "y_um", "clock_leaf", "scan_chain", "chain_position", "use"]


def log(message):
    print(f"spare-cells: {message}", flush=True)


def fail_all(reason, with_used=False):
    bounds = BOUNDS[:-1] + [USED_BOUND, BOUNDS[-1]] if with_used else BOUNDS
    log(f"cannot judge the spare cells, {reason}")
    for name in bounds:
        print(f"{name}: FAIL {reason}")
    log(f"0 passed, {len(bounds)} failed")
    return 1


def read_mix(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[2].isdigit() or fields[3] not in ("every", "register"):
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
        role, master, count, groups = fields
        if role not in TIE_ROLES and role not in TIE_OF_ROLE:
            raise ValueError(f"{path}:{number}: no connection rule for role {role}")
        if any(row["role"] == role for row in rows):
            raise ValueError(f"{path}:{number}: role {role} listed twice")
        rows.append({"role": role, "master": master, "count": int(count), "groups": groups})
    if not rows:
        raise ValueError(f"{path}: no rows")
    roles = {row["role"]: row for row in rows}
    for role in TIE_ROLES:
        if role not in roles or roles[role]["groups"] != "every":
            raise ValueError(f"{path}: {role} is not listed for every group")
    if not any(row["groups"] == "register" for row in rows):
        raise ValueError(f"{path}: no register rows")
    return roles


def read_used(path):
    """Part and cell of each spare that a change used, by instance."""
    used = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.rstrip("\n").split("\t")]
        if len(fields) != 3 or not all(fields):
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}' as instance, part and cell")
        if fields[0] in used:
            raise ValueError(f"{path}:{number}: {fields[0]} listed twice")
        used[fields[0]] = (fields[1], fields[2])
    return used


def design_name(path):
    with open(path) as text:
        for line in text:
            words = line.split()
            if words and words[0] == "DESIGN":
                return words[1]
            if words and words[0] == "COMPONENTS":
                break
    return None


def centre(component, sizes, dbu):
    box = check_floorplan.component_box(component, sizes, dbu)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def nearest(points, targets):
    """Index of and Manhattan distance to the nearest target of each point."""
    if numpy is not None:
        target_x = numpy.array([x for x, _ in targets])
        target_y = numpy.array([y for _, y in targets])
        point_x = numpy.array([x for x, _ in points])
        point_y = numpy.array([y for _, y in points])
        found = []
        for start in range(0, len(points), 4096):
            distance = (numpy.abs(point_x[start:start + 4096, None] - target_x[None, :])
                        + numpy.abs(point_y[start:start + 4096, None] - target_y[None, :]))
            index = distance.argmin(axis=1)
            found += zip(index.tolist(), distance[numpy.arange(len(index)), index].tolist())
        return found

    # Bucket the targets by grid square
    step = REACH_UM / 2
    buckets = {}
    for index, (x, y) in enumerate(targets):
        buckets.setdefault((int(x // step), int(y // step)), []).append(index)
    low_column = min(column for column, _ in buckets)
    high_column = max(column for column, _ in buckets)
    low_row = min(row for _, row in buckets)
    high_row = max(row for _, row in buckets)
    found = []
    for x, y in points:
        column, row = int(x // step), int(y // step)
        reach = max(abs(column - low_column), abs(column - high_column), abs(row - low_row), abs(row - high_row))
        best = (None, math.inf)
        for ring in range(reach + 1):
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for index in buckets.get((i, j), []):
                        distance = abs(x - targets[index][0]) + abs(y - targets[index][1])
                        if distance < best[1]:
                            best = (index, distance)
            # Stop once no later ring can be nearer
            if best[1] <= ring * step:
                break
        found.append(best)
    return found


def percentile(ordered, share):
    return ordered[max(0, math.ceil(share / 100 * len(ordered)) - 1)]


def source_past(netlist, net, cells):
    """The driver of a net past single-input cells whose masters begin with one of cells."""
    return source_and_inversions(netlist, net, cells)[0]


def source_and_inversions(netlist, net, cells):
    """The driver of a net past single-input cells, and the number of inverters passed."""
    seen = set()
    inversions = 0
    while net is not None and net not in seen:
        seen.add(net)
        driver = netlist.driver(net)
        if driver is None or driver[0] == "PIN" or not netlist.master(driver[0]).startswith(cells):
            return driver, inversions
        if netlist.master(driver[0]).startswith(("INV", "CKINV")):
            inversions += 1
        net = netlist.net_of.get((driver[0], "A"))
    return None, inversions


def ends_past_buffers(layout, netlist, net):
    """Input pins and output ports that a net reaches past buffers."""
    ends, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in layout["nets"].get(current, []):
            if owner == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    ends.append((owner, pin))
                continue
            if netlist.direction(owner, pin) != "INPUT":
                continue
            output = netlist.output_net(owner) if netlist.master(owner).startswith(REPEATERS) else None
            if output:
                pending.append(output)
            else:
                ends.append((owner, pin))
    return ends


def describe(member):
    if member is None:
        return "nothing"
    owner, pin = member
    return f"port {pin}" if owner == "PIN" else f"{owner}/{pin}"


def check_connections(layout, netlist, spares, mix, used=None):
    problems = []
    checked = 0
    exempt = 0
    listed = set(used or ())
    net_of = netlist.net_of
    lef_pins = netlist.lef_pins

    # Find pins unknown to the cell
    for owner, pin in net_of:
        if owner in spares and pin not in lef_pins.get(spares[owner]["master"], {}):
            problems.append(f"{owner}/{pin} is no pin of {spares[owner]['master']}")

    # Keep tie nets in their group
    for name, spare in sorted(spares.items()):
        if spare["role"] not in TIE_ROLES or name in listed:
            continue
        net = netlist.output_net(name)
        for owner, pin in layout["nets"].get(net, []):
            if owner == name or owner in listed:
                continue
            if (owner not in spares or spares[owner]["group"] != spare["group"]
                    or netlist.direction(owner, pin) != "INPUT"):
                problems.append(f"tie net {net} of {name} also holds {describe((owner, pin))}")

    # Check each spare pin
    for name, spare in sorted(spares.items(), key=lambda item: check_floorplan.natural_key(item[0])):
        role = spare["role"]
        if role in TIE_ROLES:
            continue
        flop = spare["master"].startswith("SDF")
        faults = []
        for pin, direction in sorted(lef_pins.get(spare["master"], {}).items()):
            if direction not in ("INPUT", "OUTPUT"):
                continue
            net = net_of.get((name, pin))

            # Hold a used spare to its clock, scan enable and scan input alone
            if name in listed:
                if flop and pin in SCAN_PINS and pin != "QN":
                    checked += 1
                    problems += check_scan_pin(layout, netlist, name, pin, net, mix[role]["groups"])
                else:
                    exempt += 1
                continue
            checked += 1
            if flop and pin in SCAN_PINS:
                faults += [(fault, False) for fault in check_scan_pin(layout, netlist, name, pin, net,
                                                                      mix[role]["groups"])]
                continue

            # Leave outputs unconnected
            if direction == "OUTPUT":
                others = [member for member in layout["nets"].get(net, []) if member != (name, pin)]
                if others:
                    faults.append((f"output {name}/{pin} drives net {net} to {describe(others[0])}", True))
                continue

            # Check inputs against the tie
            wanted = TIE_OF_ROLE[role]
            if net is None:
                faults.append((f"{name}/{pin} is unconnected, wants the {wanted} of group {spare['group']}", True))
                continue
            driver = netlist.driver(net)
            tie = spares.get(driver[0]) if driver else None
            if tie is None or tie["group"] != spare["group"] or tie["role"] != wanted:
                faults.append((f"{name}/{pin} on net {net} is driven by {describe(driver)}, not the {wanted} "
                               f"of group {spare['group']}", True))

        # Say where a spare in use is missing from the list
        hint = f", and the used list leaves {name} out" if used is not None else ""
        problems += [fault + (hint if tied else "") for fault, tied in faults]
    return list(dict.fromkeys(problems)), checked, exempt


def check_scan_pin(layout, netlist, name, pin, net, groups):
    if net is None:
        return [f"{name}/{pin} is unconnected"]

    # Trace the clock to its port
    if pin == "CLK":
        wanted = REGISTER_CLOCK if groups == "register" else FUNCTION_CLOCK
        driver = source_past(netlist, net, CLOCK_CELLS)
        if driver and driver[0] == "PIN" and driver[1] == wanted:
            return []
        if driver and driver[0] != "PIN" and netlist.master(driver[0]).startswith("ICG"):
            return [f"{name}/CLK passes the clock gate {driver[0]} on its way to {wanted}"]
        return [f"{name}/CLK traces back to {describe(driver)}, not port {wanted}"]

    # Trace scan enable through buffers and pairs of inverters
    if pin == "SE":
        driver, inversions = source_and_inversions(netlist, net, REPEATERS)
        if driver != ("PIN", "scan_en"):
            return [f"{name}/SE traces back to {describe(driver)}, not port scan_en"]
        if inversions % 2:
            return [f"{name}/SE takes scan_en through {inversions} inverters"]
        return []

    # Trace the scan input back
    if pin == "SI":
        driver = source_past(netlist, net, REPEATERS)
        if driver and driver[0] == "PIN" and driver[1].startswith("scan_in["):
            return []
        if driver and driver[0] != name and driver[1] == "QN" and netlist.master(driver[0]).startswith("SDF"):
            return []
        return [f"{name}/SI traces back to {describe(driver)}, not a scan flop or a scan input port"]

    # Follow the scan output forward
    ends = ends_past_buffers(layout, netlist, net)
    scan_ends = [end for end in ends if (end[0] == "PIN" and end[1].startswith("scan_out["))
                 or (end[0] != "PIN" and end[1] == "SI" and netlist.master(end[0]).startswith("SDF"))]
    if len(ends) == 1 and scan_ends:
        return []
    reached = ", ".join(describe(end) for end in ends[:3]) or "nothing"
    return [f"{name}/QN reaches {len(ends)} pins ({reached}), wants exactly one scan input or scan_out port"]


def check_mix(groups, spares, mix, unreadable, components, sizes, dbu, results):
    problems = [f"{name} does not read as spare_<group>_<role>_<index> of a listed role" for name in unreadable]
    register_groups = []
    matches = {}
    for group, names in sorted(groups.items()):
        held = {}
        for name in names:
            held.setdefault(spares[name]["role"], []).append(name)
        register = any(mix[role]["groups"] == "register" for role in held)
        if register:
            register_groups.append(group)
        faults = []
        for role, row in mix.items():
            wanted = row["count"] if row["groups"] == "every" or register else 0
            cells = sorted(held.get(role, []), key=check_floorplan.natural_key)
            if len(cells) != wanted:
                faults.append(f"group {group} holds {len(cells)} {role} cells, wants {wanted}")
            elif sorted(spares[name]["index"] for name in cells) != list(range(wanted)):
                faults.append(f"group {group} numbers its {role} cells other than 0 to {wanted - 1}")
            for name in cells:
                if spares[name]["master"] != row["master"]:
                    faults.append(f"{name} is {spares[name]['master']}, wants {row['master']}")
        matches[group] = not faults
        problems += faults
    if not register_groups:
        problems.append("no group holds the register rows")

    # List the groups
    for group, names in sorted(groups.items()):
        points = [centre(components[name], sizes, dbu) for name in names if components[name][1] is not None]
        if points:
            place = (f"centre ({sum(x for x, _ in points) / len(points):.2f}, "
                     f"{sum(y for _, y in points) / len(points):.2f}) um")
        else:
            place = "not placed"
        print(f"group {group}: {place}, {len(names)} cells, {'mix as listed' if matches[group] else 'mix differs'}"
              f"{', register rows' if group in register_groups else ''}")
    results.report("mix", problems, f"({len(groups)} groups, {len(spares)} spare cells, register rows in "
                   f"{len(register_groups)} group{'' if len(register_groups) == 1 else 's'})")


def check_reach(components, spares, sizes, classes, dbu, results, used=None):
    problems = []
    logic = []
    listed = set(used or ())

    # Count a used spare as logic, which needs a spare in reach like any other cell
    for name, component in components.items():
        if name in spares and name not in listed:
            continue
        if classes.get(component[0]) == "BLOCK" or component[0].startswith(PHYSICAL):
            continue
        if component[1] is None:
            problems.append(f"{name} is not placed")
            continue
        logic.append(name)
    targets = [name for name in spares if components[name][1] is not None and name not in listed]
    problems += [f"spare cell {name} is not placed" for name in sorted(set(spares) - set(targets) - listed)]
    if not logic or not targets:
        problems.append("no placed logic cells or no placed spare cells to measure")
        results.report("reach", problems, f"(limit {REACH_UM:.0f} um)")
        return

    # Find the nearest spare of each cell
    found = nearest([centre(components[name], sizes, dbu) for name in logic],
                    [centre(components[name], sizes, dbu) for name in targets])
    far = sorted(((distance, name, targets[index]) for name, (index, distance) in zip(logic, found)
                  if distance > REACH_UM), reverse=True)
    problems += [f"{name} ({components[name][0]}) is {distance:.2f} um from {spare}" for distance, name, spare in far]
    ordered = sorted(distance for _, distance in found)
    worst = max(range(len(found)), key=lambda i: found[i][1])
    group = spares[targets[found[worst][0]]]["group"]
    results.report("reach", problems, (
        f"worst {found[worst][1]:.2f} um at {logic[worst]} ({components[logic[worst]][0]}), nearest group {group}, "
        f"50/90/100th percentiles {percentile(ordered, 50):.2f}/{percentile(ordered, 90):.2f}/"
        f"{percentile(ordered, 100):.2f} um, {len(far)} of {len(logic)} cells over the limit of {REACH_UM:.0f} um"
        + ("" if used is None else f", {len(targets)} unused spares")))


def check_area(components, spares, sizes, classes, results):
    area = {name: sizes[component[0]][0] * sizes[component[0]][1] for name, component in components.items()
            if classes.get(component[0]) != "BLOCK" and not component[0].startswith(PHYSICAL)}
    spare_area = sum(area[name] for name in spares)
    total_area = sum(area.values())
    share = 100.0 * spare_area / total_area if total_area else math.inf
    problems = [f"spare cells take {share:.3f}% of the standard-cell area"] if share > AREA_LIMIT_PCT else []
    results.report("area", problems, f"spare cells {spare_area:.2f} of {total_area:.2f} um2 of standard cells, "
                   f"{share:.3f}%, limit {AREA_LIMIT_PCT:.0f}%")


def check_chains(layout, netlist, spares, results, used=None):
    chains = [{"number": int(re.search(r"\d+", chain["port"]).group()), "start": chain["start"],
               "flops": chain["flops"], "complete": chain["end"] is not None}
              for chain in check_floorplan.trace_chains(layout, netlist.lef_pins)[0]]
    places = {}
    for chain in chains:
        for position, flop in enumerate(chain["flops"], start=1):
            places[flop] = (chain["number"], position, len(chain["flops"]), chain["complete"])
    flops = sorted((name for name, spare in spares.items() if spare["master"].startswith("SDF")),
                   key=lambda name: (spares[name]["group"], check_floorplan.natural_key(name)))
    problems = []
    if not chains:
        problems.append("no scan_out ports")
    if not flops:
        problems.append("no spare flops")
    for chain in chains:
        if not chain["complete"]:
            problems.append(f"chain {chain['number']} runs back from scan_out[{chain['number']}] to "
                            f"{describe(chain['start'])}, not scan_in[{chain['number']}]")

    # Place each spare flop
    for name in flops:
        leaf = netlist.net_of.get((name, "CLK"), "unconnected")
        if used and name in used:
            leaf += f", used for {'/'.join(used[name])}"
        if name in places:
            number, position, length, complete = places[name]
            print(f"    {name}: chain {number} position {position} of {length}, clock leaf {leaf}")
            if not complete:
                problems.append(f"{name} stands in chain {number}, which is broken")
        else:
            print(f"    {name}: in no chain, clock leaf {leaf}")
            problems.append(f"{name} stands in no chain to a scan output")
    complete = sum(1 for name in flops if name in places and places[name][3])
    results.report("chains", problems, f"({complete} of {len(flops)} spare flops in complete chains, "
                   f"{sum(1 for chain in chains if chain['complete'])} of {len(chains)} chains complete)")
    return places


def scan_loads(layout, netlist, name):
    """Scan inputs and scan_out ports that a flop's QN reaches past buffers."""
    ends = ends_past_buffers(layout, netlist, netlist.net_of.get((name, "QN")))
    return sorted(end for end in ends if (end[0] == "PIN" and end[1].startswith("scan_out["))
                  or (end[0] != "PIN" and end[1] == "SI" and netlist.master(end[0]).startswith("SDF")))


def connection(layout, netlist, name, pin):
    """The net on a pin and every pin on that net."""
    net = netlist.net_of.get((name, pin))
    return net, sorted(layout["nets"].get(net, []))


def placement(component, dbu):
    if component[1] is None:
        return f"{component[0]}, not placed"
    return f"{component[0]} at ({component[1] / dbu:.3f}, {component[2] / dbu:.3f}) {component[3]}"


def check_used(layout, netlist, start, start_netlist, spares, used, results):
    problems = []
    components = layout["components"]
    dbu = layout["dbu"]

    # Find each listed name among the spares
    for name in sorted(used, key=check_floorplan.natural_key):
        if name in spares:
            continue
        if name in components:
            problems.append(f"{name} ({components[name][0]}) is listed as used but is no spare cell")
        else:
            problems.append(f"{name} is listed as used but is no instance of the layout")

    # Keep every spare cell where the start layout has it, since a metal change moves no cell
    for name in sorted(spares, key=check_floorplan.natural_key):
        before = start["components"].get(name)
        if before is None:
            problems.append(f"{name} is not in the start layout")
        elif before != components[name]:
            problems.append(f"{name} is {placement(components[name], dbu)}, in the start layout "
                            f"{placement(before, dbu)}")

    # Find a listed spare whose every pin is connected as in the start layout, which the change did not use
    for name in sorted((name for name in used if name in spares), key=check_floorplan.natural_key):
        pins = [pin for pin, direction in netlist.lef_pins.get(spares[name]["master"], {}).items()
                if direction in ("INPUT", "OUTPUT")]
        if all(connection(start, start_netlist, name, pin) == connection(layout, netlist, name, pin)
               for pin in pins):
            problems.append(f"{name} is listed as used but is connected as in the start layout")

    # Keep each used flop on its clock leaf, its scan enable and its place in the chain
    flops = sorted((name for name in used if name in spares and spares[name]["master"].startswith("SDF")),
                   key=check_floorplan.natural_key)
    for name in flops:
        for pin in ("CLK", "SE"):
            before = start_netlist.net_of.get((name, pin))
            after = netlist.net_of.get((name, pin))
            if before != after:
                problems.append(f"used flop {name}/{pin} is on net {after}, in the start layout on {before}")
        before = source_past(start_netlist, start_netlist.net_of.get((name, "SI")), REPEATERS)
        after = source_past(netlist, netlist.net_of.get((name, "SI")), REPEATERS)
        if before != after:
            problems.append(f"used flop {name}/SI traces back to {describe(after)}, in the start layout to "
                            f"{describe(before)}")
        before = scan_loads(start, start_netlist, name)
        after = scan_loads(layout, netlist, name)
        if before != after:
            problems.append(f"used flop {name}/QN reaches the scan pins {', '.join(map(describe, after)) or 'none'}, "
                            f"in the start layout {', '.join(map(describe, before)) or 'none'}")
    found = [name for name in used if name in spares]
    groups = sorted({spares[name]["group"] for name in found})
    results.report(USED_BOUND, problems, f"({len(found)} of {len(used)} listed spares found in {len(groups)} "
                   f"group{'' if len(groups) == 1 else 's'}, {len(spares)} spare cells against their start places, "
                   f"{len(flops)} used flop{'' if len(flops) == 1 else 's'} held to the start layout's clock leaf, "
                   "scan enable and chain links)")


def print_left(groups, spares, used, mix):
    masters = list(dict.fromkeys(row["master"] for row in mix.values()))
    titles = [master.split("_ASAP7")[0] for master in masters]
    width = max(len(title) for title in titles) + 1
    log("spares left of each master in each group")
    print("    group" + "".join(f"{title:>{width}}" for title in titles) + f"{'used':>{width}}")
    left_total = [0] * len(masters)
    used_total = [0] * len(masters)
    for group, names in sorted(groups.items()):
        left = [0] * len(masters)
        for name in names:
            index = masters.index(spares[name]["master"])
            if name in used:
                used_total[index] += 1
            else:
                left[index] += 1
                left_total[index] += 1
        taken = sum(1 for name in names if name in used)
        print(f"    {group:5}" + "".join(f"{count:>{width}}" for count in left) + f"{taken:>{width}}")
    print("    left " + "".join(f"{count:>{width}}" for count in left_total))
    print("    used " + "".join(f"{count:>{width}}" for count in used_total) + f"{sum(used_total):>{width}}")


def read_layout(path, sizes):
    """A layout with its nets, or the reason it cannot be read."""
    log(f"reading {path}")
    layout = check_floorplan.read_def(path, with_nets=True)
    layout["design"] = design_name(path)
    absent = [part for part in ("dbu", "die", "design") if not layout.get(part)]
    absent += [part for part in ("components", "pins", "nets") if not layout[part]]
    if absent:
        return None, f"no {absent[0]} read from {path}"
    unknown = sorted({component[0] for component in layout["components"].values() if component[0] not in sizes})
    if unknown:
        return None, f"{len(unknown)} masters without a LEF view, such as {unknown[0]}"
    return layout, None


def read_inputs(args):
    """The mix, the cell views, the layout, and the used spares with the start layout, or the reason they
    cannot be read."""
    if bool(args.used) != bool(args.start):
        return None, "--used and --start go together"
    lef_paths = [check_floorplan.LEF_DIR / name for name in check_floorplan.CELL_LEFS + check_floorplan.MACRO_LEFS]
    given = [Path(args.def_file), Path(args.mix)] + [Path(path) for path in (args.used, args.start) if path]
    missing = [str(path) for path in given + lef_paths if not path.exists()]
    if missing:
        return None, f"missing input {missing[0]}"
    try:
        mix = read_mix(Path(args.mix))
    except ValueError as error:
        return None, f"unreadable mix, {error}"
    log(f"mix of {len(mix)} roles from {args.mix}")
    used = None
    if args.used:
        try:
            used = read_used(Path(args.used))
        except ValueError as error:
            return None, f"unreadable used list, {error}"
        log(f"{len(used)} used spare{'' if len(used) == 1 else 's'} listed in {args.used}")
    sizes, classes, lef_pins = check_floorplan.read_lef_sizes(lef_paths)
    layout, reason = read_layout(args.def_file, sizes)
    if reason:
        return None, reason
    start = None
    if args.start:
        start, reason = read_layout(args.start, sizes)
        if reason:
            return None, f"start layout: {reason}"
    return (mix, used, sizes, classes, lef_pins, layout, start), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final layout (DEF)")
    parser.add_argument("--mix", required=True, help="spare cell mix of a group (tsv)")
    parser.add_argument("--table", help="CSV table of the spare cells to write")
    parser.add_argument("--used", help="spares that a change used (tsv: instance, part, cell)")
    parser.add_argument("--start", help="layout before the change (DEF), with --used")
    args = parser.parse_args()
    started = time.time()

    # Read the inputs
    inputs, reason = read_inputs(args)
    if reason:
        return fail_all(reason, with_used=bool(args.used or args.start))
    mix, used, sizes, classes, lef_pins, layout, start = inputs
    dbu = layout["dbu"]
    components = layout["components"]
    log(f"{layout['design']}: {len(components)} components, {len(layout['nets'])} nets")

    # Find the spare cells
    spares = {}
    unreadable = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in mix:
            unreadable.append(name)
            continue
        spares[name] = {"group": match.group(1), "role": match.group(2), "index": int(match.group(3)),
                        "master": component[0]}
    groups = {}
    for name, spare in spares.items():
        groups.setdefault(spare["group"], []).append(name)
    if not groups:
        if args.table:
            write_table(args.table, layout["design"], args.def_file, [])
        return fail_all("no spare cell groups" + (f", {len(unreadable)} unreadable spare names" if unreadable else ""),
                        with_used=used is not None)

    # Check the bounds
    results = check_floorplan.Results(prefix="")
    check_mix(groups, spares, mix, unreadable, components, sizes, dbu, results)
    log("measuring the reach of the spare cells" + ("" if used is None else " left unused"))
    check_reach(components, spares, sizes, classes, dbu, results, used)
    check_area(components, spares, sizes, classes, results)
    log("checking the spare pins")
    netlist = check_floorplan.Netlist(layout, lef_pins)
    problems, checked, exempt = check_connections(layout, netlist, spares, mix, used)
    exempted = "" if used is None else f", {exempt} pins of used spares exempt"
    results.report("connections", problems, f"({checked} spare pins besides the ties{exempted}, "
                   f"{len(problems)} faults)")

    # Compare the used spares with the start layout
    if used is not None:
        log(f"comparing the used spares with {args.start}")
        start_netlist = check_floorplan.Netlist(start, lef_pins)
        check_used(layout, netlist, start, start_netlist, spares, used, results)
        print_left(groups, spares, used, mix)
    log("tracing the scan chains")
    places = check_chains(layout, netlist, spares, results, used)

    # Write the table
    if args.table:
        rows = []
        for name in sorted(spares, key=lambda name: (spares[name]["group"], check_floorplan.natural_key(name))):
            component = components[name]
            flop = component[0].startswith("SDF")
            place = places.get(name) if flop else None
            rows.append([name, component[0], spares[name]["group"],
                         "" if component[1] is None else f"{component[1] / dbu:.3f}",
                         "" if component[2] is None else f"{component[2] / dbu:.3f}",
                         netlist.net_of.get((name, "CLK"), "") if flop else "",
                         place[0] if place else "", place[1] if place else "",
                         "/".join(used[name]) if used and name in used else "unused"])
        write_table(args.table, layout["design"], args.def_file, rows)

    log(f"{results.passed} passed, {results.failed} failed in {time.time() - started:.1f} s")
    return 1 if results.failed else 0


def write_table(path, design, def_file, rows):
    log(f"writing {path}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as table:
        table.write(f"# Spare cells of {design}, written by scripts/spare_cells.py from "
                    f"{os.path.basename(def_file)}\n")
        writer = csv.writer(table)
        writer.writerow(TABLE_COLUMNS)
        writer.writerows(rows)


if __name__ == "__main__":
    sys.exit(main())
