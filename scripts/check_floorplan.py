#!/usr/bin/env python3
"""Floorplan and scan check of a placed controller layout."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef"]
MACRO_LEFS = ["fakeregfile_64x64.lef", "fakeregfile_32x46.lef", "fakeram7_64x256.lef"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

MAIN_UTILIZATION = 50.0
MAIN_TOLERANCE = 0.5
SHORT_UTILIZATION = 56.0
SHORT_REMOVED = 0.06
TOP_SIGNAL_LAYER = "M7"
SCAN_CHAINS = 16
CHAIN_CLOCKS = ["clk"] * 15 + ["reg_clk"]
RESET_PINS = ("rst_n", "reg_rst_n")
CHAIN_SPREAD = 2
PIN_SIDES = [("axi_", "north"), ("clk", "north"), ("rst_n", "north"), ("dfi", "south"),
             ("reg_", "west"), ("scan_", "west")]
CENTRE_PINS = ["clk", "rst_n"]
TAP_DISTANCE_UM = 30.0
CENTRE_TOLERANCE_UM = 5.0
FAULTS = ["east-pin", "rotated-macro", "macro-overlap", "layer-above-m7", "moved-south-pin", "broken-chain",
          "mixed-clock-chain", "joined-chains", "chain-ends-on-synchronizer"]


class Results:
    def __init__(self, prefix="check_floorplan: "):
        self.passed = 0
        self.failed = 0
        self.prefix = prefix

    def report(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print(f"{self.prefix}{name}: FAIL {detail}".rstrip(), flush=True)
            for problem in problems[:20]:
                print(f"{self.prefix}    {problem}")
            if len(problems) > 20:
                print(f"{self.prefix}    and {len(problems) - 20} more")
        else:
            self.passed += 1
            print(f"{self.prefix}{name}: pass {detail}".rstrip(), flush=True)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes, pins


def read_def(path, with_nets):
    layout = {"rows": [], "components": {}, "pins": {}, "nets": {}, "wire_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            words = stripped.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                layout["die"] = numbers[:4]
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                layout["rows"].append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        if section == "NETS" and not with_nets:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                layout["components"][name] = [master, float(x), float(y), orient]
            else:
                name, master = text.split()[1:3]
                layout["components"][name] = [master, None, None, None]
        elif section == "PINS":
            name = text.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\S+)", text)
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            pin = {"layer": None, "x": None, "y": None, "box": None, "use": use.group(1) if use else "SIGNAL",
                   "direction": direction.group(1) if direction else None}
            if layer and placed:
                x, y = float(placed.group(1)), float(placed.group(2))
                shape = [float(value) for value in layer.groups()[1:]]
                pin.update(layer=layer.group(1), x=x, y=y,
                           box=(x + shape[0], y + shape[1], x + shape[2], y + shape[3]))
            layout["pins"][name] = pin
        elif section == "NETS":
            name = text.split()[1]
            members = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            layout["nets"][name] = members
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", text):
                layout["wire_layers"].add(layer)
    return layout


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_netlist_masters(path, known):
    masters = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) in known:
            masters.append(match.group(1))
    return masters


def scan_twin(master, sizes):
    """The scan flop that replaces a plain flop after the floorplan, so both measures count the same cells."""
    match = re.match(r"DFFHQN(x\d+)_(ASAP7_.*)$", master)
    if match and f"SDFH{match.group(1)}_{match.group(2)}" in sizes:
        return f"SDFH{match.group(1)}_{match.group(2)}"
    return master


def overlaps(first, second):
    """Whether two boxes in um share area. Edges that meet within a nanometre count as touching, because a
    keep-out edge computed in floating point can differ from a row end in the last bit."""
    gap = 1e-3
    return (first[0] < second[2] - gap and second[0] < first[2] - gap and first[1] < second[3] - gap
            and second[1] < first[3] - gap)


def component_box(component, sizes, dbu):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def plant(fault, layout, settings, reference, sizes, classes, lef_pins):
    macros = sorted(name for name, component in layout["components"].items() if classes.get(component[0]) == "BLOCK")
    if fault == "east-pin":
        pin = layout["pins"]["axi_rready"]
        pin["box"] = (layout["die"][2] - 240, pin["box"][1] - 30000, layout["die"][2], pin["box"][3] - 30000)
    elif fault == "rotated-macro":
        layout["components"][macros[0]][3] = "S"
    elif fault == "macro-overlap":
        target = layout["components"][macros[0]]
        layout["components"][macros[1]][1:3] = [target[1] + 1000, target[2] + 1000]
    elif fault == "layer-above-m7":
        settings["MAX_ROUTING_LAYER"] = "M8"
    elif fault == "moved-south-pin":
        if reference is None:
            sys.exit("check_floorplan: moved-south-pin needs --reference")
        layout["pins"]["dfi0_wrdata[0]"]["x"] += 480
    elif fault in ("broken-chain", "mixed-clock-chain", "joined-chains", "chain-ends-on-synchronizer"):
        chains, netlist = trace_chains(layout, lef_pins)
        if len(chains) < SCAN_CHAINS or not all(chain["end"] for chain in chains):
            sys.exit(f"check_floorplan: {fault} needs stitched scan chains")
        nets = layout["nets"]
        if fault == "broken-chain":
            # Take the scan input of chain 0's first flop off its link
            first = chains[0]["flops"][0]
            nets[netlist.net_of[(first, "SI")]].remove((first, "SI"))
        elif fault == "mixed-clock-chain":
            # Clock one flop of chain 0 from the reg_clk port
            flop = chains[0]["flops"][len(chains[0]["flops"]) // 2]
            clock_net = netlist.net_of[(flop, "CLK")]
            nets[clock_net].remove((flop, "CLK"))
            nets[netlist.net_of[("PIN", "reg_clk")]].append((flop, "CLK"))
        elif fault == "joined-chains":
            # Run chain 0 on into chain 1
            last_net = netlist.output_net(chains[0]["flops"][-1])
            first = chains[1]["flops"][0]
            nets[netlist.net_of[(first, "SI")]].remove((first, "SI"))
            nets[last_net].append((first, "SI"))
        else:
            # Take scan_out[15] from the first stage of a synchronizer
            pairs = find_synchronizers(netlist, {flop for chain in chains for flop in chain["flops"]})
            if not pairs:
                sys.exit("check_floorplan: chain-ends-on-synchronizer found no synchronizer")
            first = sorted(pairs)[0]
            port_net = netlist.net_of[("PIN", "scan_out[15]")]
            nets[port_net].remove(("PIN", "scan_out[15]"))
            nets[netlist.output_net(first)].append(("PIN", "scan_out[15]"))
    print(f"check_floorplan: planted fault {fault}")


def pin_side(pin, die):
    """Edge of a pin, with the die in database units."""
    x0, y0, x1, y1 = die
    if pin["box"] is None:
        return "unplaced"
    if pin["box"][3] >= y1:
        return "north"
    if pin["box"][1] <= y0:
        return "south"
    if pin["box"][0] <= x0:
        return "west"
    if pin["box"][2] >= x1:
        return "east"
    return "inside"


class Netlist:
    """Connectivity of the placed layout: the net of each pin and the driver of each net."""

    def __init__(self, layout, lef_pins):
        self.layout = layout
        self.components = layout["components"]
        self.lef_pins = lef_pins
        self.net_of = {}
        for net, members in layout["nets"].items():
            for member in members:
                self.net_of[member] = net

    def master(self, instance):
        return self.components.get(instance, [""])[0]

    def direction(self, instance, pin):
        return self.lef_pins.get(self.master(instance), {}).get(pin)

    def driver(self, net):
        for owner, pin in self.layout["nets"].get(net, []):
            if owner == "PIN" and self.layout["pins"].get(pin, {}).get("direction") != "OUTPUT":
                return owner, pin
            if owner != "PIN" and self.direction(owner, pin) == "OUTPUT":
                return owner, pin
        return None

    def output_net(self, instance):
        for pin, direction in self.lef_pins.get(self.master(instance), {}).items():
            if direction == "OUTPUT" and (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None

    def is_buffer(self, instance):
        return self.master(instance).startswith(("BUF", "INV", "HB"))

    def source(self, net):
        """The instance or port that drives a net, past buffers and inverters."""
        for _ in range(16):
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN" or not self.is_buffer(driver[0]):
                return driver
            net = self.net_of.get((driver[0], "A"))
        return None

    def clock_root(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            owner, pin = driver
            if owner == "PIN":
                return pin
            upstream = "CLK" if self.master(owner).startswith("ICG") else "A"
            net = self.net_of.get((owner, upstream))
        return None

    def sinks(self, net):
        """Input pins that a net reaches through buffers and inverters, with the buffers passed."""
        sinks, buffers, pending = [], [], [net]
        while pending:
            current = pending.pop()
            for owner, pin in self.layout["nets"].get(current, []):
                if owner == "PIN" or self.direction(owner, pin) != "INPUT":
                    continue
                if self.is_buffer(owner):
                    buffers.append(owner)
                    output = self.output_net(owner)
                    if output:
                        pending.append(output)
                else:
                    sinks.append((owner, pin))
        return sinks, buffers


def trace_chains(layout, lef_pins):
    """Follow each scan_out port back through buffers and scan flops to a scan_in port.

    A chain's links also feed logic and the port buffers, so a walk forward from scan_in meets nets with
    several buffers on them. Each net has one driver, so the walk runs back."""
    netlist = Netlist(layout, lef_pins)
    chains = []
    for port in sorted(layout["pins"], key=natural_key):
        if not port.startswith("scan_in["):
            continue
        end = port.replace("scan_in", "scan_out")
        flops = []
        driver = netlist.source(netlist.net_of.get(("PIN", end)))
        while driver and driver[0] != "PIN" and driver[1] == "QN" and driver[0] not in flops:
            flops.append(driver[0])
            driver = netlist.source(netlist.net_of.get((driver[0], "SI")))
        chains.append({"port": port, "end": end if driver == ("PIN", port) else None, "start": driver,
                       "flops": flops[::-1], "clocks": sorted({str(netlist.clock_root(flop)) for flop in flops})})
    return chains, netlist


def find_synchronizers(netlist, flops):
    """First stages of synchronizers: data from a flop of another clock or from a reset pin, output to one
    flop of its own."""
    pairs = {}
    for flop in flops:
        source = netlist.source(netlist.net_of.get((flop, "D")))
        if source is None:
            continue
        if source[0] == "PIN":
            if source[1] not in RESET_PINS:
                continue
        elif not netlist.master(source[0]).startswith(("SDF", "DFF")):
            continue
        elif netlist.clock_root(source[0]) == netlist.clock_root(flop):
            continue
        sinks, _ = netlist.sinks(netlist.net_of.get((flop, "QN")))
        data_sinks = [(owner, pin) for owner, pin in sinks if pin != "SI"]
        if len(data_sinks) == 1 and data_sinks[0][0] in flops:
            pairs[flop] = data_sinks[0][0]
    return pairs


def check_scan(layout, lef_pins, results):
    chains, netlist = trace_chains(layout, lef_pins)
    scan_flops = [name for name, component in layout["components"].items() if component[0].startswith("SDF")]
    plain_flops = [name for name, component in layout["components"].items()
                   if component[0].startswith("DFF") and not component[0].startswith("DFFASR")]
    complete = [chain for chain in chains if chain["end"]]
    problems = []

    # Count, ends and clocks of each chain
    if len(complete) != SCAN_CHAINS:
        problems.append(f"{len(complete)} complete chains, not {SCAN_CHAINS}")
    for index, chain in enumerate(chains):
        wanted = CHAIN_CLOCKS[index] if index < len(CHAIN_CLOCKS) else None
        if chain["end"] is None:
            scan_out = chain["port"].replace("scan_in", "scan_out")
            problems.append(f"chain of {scan_out} runs back through {len(chain['flops'])} flops to "
                            f"{'/'.join(chain['start']) if chain['start'] else 'nothing'}, not {chain['port']}")
        if chain["clocks"] != [wanted]:
            problems.append(f"chain from {chain['port']} has clocks {chain['clocks']}, wanted {wanted}")

    # Every scan flop in exactly one chain, and no plain flop left out
    placed = [flop for chain in complete for flop in chain["flops"]]
    if len(placed) != len(set(placed)):
        problems.append(f"{len(placed) - len(set(placed))} flops stand in two chains")
    missing = set(scan_flops) - set(placed)
    if missing:
        problems.append(f"{len(missing)} of {len(scan_flops)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without an asynchronous set or clear are not scan flops, "
                        f"such as {plain_flops[0]}")

    # Lengths: the clk chains balanced, the reg_clk chain holding every reg_clk flop
    clock_lengths = [len(chain["flops"]) for index, chain in enumerate(chains) if index < SCAN_CHAINS - 1]
    if clock_lengths and max(clock_lengths) - min(clock_lengths) > CHAIN_SPREAD:
        problems.append(f"clk chains hold {min(clock_lengths)} to {max(clock_lengths)} flops, "
                        f"more than {CHAIN_SPREAD} apart")
    register_flops = [flop for flop in scan_flops if netlist.clock_root(flop) == "reg_clk"]
    if len(chains) == SCAN_CHAINS and len(chains[-1]["flops"]) != len(register_flops):
        problems.append(f"chain 15 holds {len(chains[-1]['flops'])} of {len(register_flops)} reg_clk flops")

    # Synchronizers: the second stage follows the first, so no chain ends on a first stage
    pairs = find_synchronizers(netlist, set(scan_flops))
    successor = {}
    for chain in complete:
        for first, second in zip(chain["flops"], chain["flops"][1:] + [chain["end"]]):
            successor[first] = second
    for first, second in sorted(pairs.items()):
        if successor.get(first) != second:
            problems.append(f"synchronizer {first} is followed in its chain by {successor.get(first)}, not {second}")

    # Scan enable: every SE pin behind scan_en, through buffers only
    sinks, buffers = netlist.sinks(netlist.net_of.get(("PIN", "scan_en")))
    enabled = {owner for owner, pin in sinks if pin == "SE" and owner in scan_flops}
    if len(enabled) != len(scan_flops):
        problems.append(f"{len(scan_flops) - len(enabled)} scan flops have SE off the scan_en tree")

    for index, chain in enumerate(chains):
        print(f"check_floorplan:     {chain['port']} -> {chain['end']}: {len(chain['flops'])} flops, "
              f"clocks {chain['clocks']}")
    print(f"check_floorplan:     {len(pairs)} synchronizers, scan_en reaches {len(enabled)} scan flops "
          f"through {len(buffers)} buffers")
    results.report("scan chains", problems, f"({len(scan_flops)} scan flops in {len(complete)} chains)")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed layout (DEF)")
    parser.add_argument("--outline", choices=["main", "short"],
                        help="outline of the layout; by default the folder build/layout/OUTLINE that holds it")
    parser.add_argument("--reference", help="placed DEF of the main outline, for pin positions and order; "
                        "by default the same file of build/layout/main for a short layout")
    parser.add_argument("--netlist", default=str(PROJECT / "build" / "synth" / "lpddr6_mc.v"),
                        help="synthesized netlist, for the starting utilization")
    parser.add_argument("--config", default=str(PROJECT / "flow" / "config.mk"))
    parser.add_argument("--plant", choices=FAULTS, help="plant one fault, to see the check fail")
    args = parser.parse_args()

    # Find the outline and its reference from the build folders
    if args.outline is None:
        match = re.search(r"layout/(main|short)/", str(Path(args.def_file).resolve()))
        args.outline = match.group(1) if match else "main"
    if args.outline == "short" and args.reference is None:
        args.reference = re.sub(r"layout/short/", "layout/main/", args.def_file)

    results = Results()
    lef_paths = [LEF_DIR / name for name in CELL_LEFS + MACRO_LEFS]
    inputs = lef_paths + [Path(args.def_file), Path(args.netlist), Path(args.config)]
    if args.reference:
        inputs.append(Path(args.reference))
    missing = [str(path) for path in inputs if not path.exists()]
    if missing:
        print(f"check_floorplan: missing input {missing[0]}")
        print("0 passed, 1 failed")
        return 1
    print(f"check_floorplan: reading {args.def_file} ({args.outline} outline)")
    sizes, classes, lef_pins = read_lef_sizes(lef_paths)
    settings = read_settings(Path(args.config))
    layout = read_def(args.def_file, with_nets=True)
    reference = read_def(args.reference, with_nets=False) if args.reference else None
    if args.plant:
        plant(args.plant, layout, settings, reference, sizes, classes, lef_pins)
    dbu = layout["dbu"]
    die = [value / dbu for value in layout["die"]]
    core = (min(row[0] for row in layout["rows"]) / dbu, min(row[1] for row in layout["rows"]) / dbu,
            max(row[2] for row in layout["rows"]) / dbu,
            max(row[1] for row in layout["rows"]) / dbu + sizes_site_height(layout))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"check_floorplan: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    check_outline(args.outline, die, core, reference, settings, sizes_site_height(layout), results)

    # Utilization at the start and after placement, on one measure
    unknown = sorted({component[0] for component in layout["components"].values() if component[0] not in sizes})
    netlist_masters = [scan_twin(master, sizes) for master in read_netlist_masters(args.netlist, sizes)]
    start_area = sum(sizes[master][0] * sizes[master][1] for master in netlist_masters)
    placed_area = sum(sizes[component[0]][0] * sizes[component[0]][1]
                      for component in layout["components"].values() if component[0] in sizes)
    start = 100.0 * start_area / core_area
    placed = 100.0 * placed_area / core_area
    problems = [f"{len(unknown)} masters without a view, such as {unknown[0]}"] if unknown else []
    if not netlist_masters:
        problems.append(f"no cells read from {args.netlist}")
    if args.outline == "main" and abs(start - MAIN_UTILIZATION) > MAIN_TOLERANCE:
        problems.append(f"starting utilization {start:.2f}% is not {MAIN_UTILIZATION}%")
    if args.outline == "short" and start > SHORT_UTILIZATION:
        problems.append(f"starting utilization {start:.2f}% is over {SHORT_UTILIZATION}%")
    results.report("utilization", problems, f"(starting {start:.2f}%, placed {placed:.2f}%, "
                   f"{len(netlist_masters)} synthesized and {len(layout['components'])} placed instances)")

    # Macros: orientation, keep-outs and no cell on them
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    macros = {name: component for name, component in layout["components"].items()
              if classes.get(component[0]) == "BLOCK"}
    problems = []
    for name, component in sorted(macros.items()):
        if component[3] not in ("N", "FN"):
            problems.append(f"{name} stands in orientation {component[3]}, not R0 (N) or MY (FN)")
    boxes = {name: component_box(component, sizes, dbu) for name, component in macros.items()}
    keepouts = {name: (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
                for name, box in boxes.items()}
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], keepouts[second]):
                problems.append(f"{first} lies in the keep-out of {second}")
    for row in layout["rows"]:
        row_box = (row[0] / dbu, row[1] / dbu, row[2] / dbu, row[1] / dbu + sizes_site_height(layout))
        for name, keepout in keepouts.items():
            if overlaps(row_box, keepout):
                problems.append(f"a row at y {row[1] / dbu:.3f} enters the keep-out of {name}")
    # Cells are judged only once legalized, since global placement may still overlap a macro's edge
    row_starts = {row[1] for row in layout["rows"]}
    cells = [(name, component) for name, component in layout["components"].items()
             if classes.get(component[0]) != "BLOCK" and component[1] is not None]
    legal = all(component[2] in row_starts for _, component in cells)
    on_macros = []
    for name, component in cells:
        box = component_box(component, sizes, dbu)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if any(macro_box[0] < x < macro_box[2] and macro_box[1] < y < macro_box[3] for macro_box in boxes.values()):
            on_macros.append(name)
    if legal:
        problems += [f"cell {name} stands on a macro" for name in on_macros]
    else:
        print(f"check_floorplan: macros: the placement is not legalized yet, {len(on_macros)} cells over macro "
              "edges are left to legalization")
    results.report("macros", problems, f"({len(macros)} macros, keep-out {halo_x} x {halo_y} um)")

    # Taps: every site of every row within reach of a tap in that row
    taps = {}
    for component in layout["components"].values():
        if "WELLTAP" in classes.get(component[0], "") and component[1] is not None:
            width = sizes[component[0]][0]
            taps.setdefault(component[2], []).append(component[1] / dbu + width / 2)
    problems = []
    farthest = 0.0
    for row in layout["rows"]:
        start, end = row[0] / dbu, row[2] / dbu
        inside = sorted(x for x in taps.get(row[1], []) if start <= x <= end)
        if not inside:
            problems.append(f"row at ({start:.3f}, {row[1] / dbu:.3f}), {end - start:.3f} um long, has no tap")
            continue
        gaps = [inside[0] - start, end - inside[-1]] + [(b - a) / 2 for a, b in zip(inside, inside[1:])]
        farthest = max(farthest, max(gaps))
        if max(gaps) > TAP_DISTANCE_UM:
            problems.append(f"row at ({start:.3f}, {row[1] / dbu:.3f}) has a site {max(gaps):.2f} um from a tap")
    results.report("taps", problems, f"({sum(len(x) for x in taps.values())} taps, farthest site {farthest:.2f} um, "
                   f"limit {TAP_DISTANCE_UM} um)")

    # Pin sides: AXI and clock north, DFI south, register port and scan west, none east
    problems = []
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal_pins.items()):
        side = pin_side(pin, layout["die"])
        wanted = next((edge for prefix, edge in PIN_SIDES if name == prefix or name.startswith(prefix)), None)
        if side in ("unplaced", "inside", "east") or (wanted and side != wanted):
            problems.append(f"{name} stands {side}, wanted {wanted}")
        if wanted is None:
            problems.append(f"{name} belongs to no interface")
    centre_x = (die[0] + die[2]) / 2
    for name in CENTRE_PINS:
        if name in signal_pins and signal_pins[name]["x"] is not None:
            offset = signal_pins[name]["x"] / dbu - centre_x
            if abs(offset) > CENTRE_TOLERANCE_UM:
                problems.append(f"{name} stands {offset:.2f} um from the centre of the north edge")
    short_top = core[3]
    if args.outline == "main":
        short_top -= removed_rows(die[3] - die[1], sizes_site_height(layout)) * sizes_site_height(layout)
    for name, pin in signal_pins.items():
        if pin_side(pin, layout["die"]) == "west" and pin["y"] / dbu > short_top:
            problems.append(f"{name} stands above the short outline's core ({short_top:.3f} um)")
    results.report("pin sides", problems, f"({len(signal_pins)} pins)")

    # Pin positions against the main outline
    if reference is not None:
        problems = []
        reference_die = reference["die"]
        north_here = []
        north_there = []
        for name, pin in signal_pins.items():
            other = reference["pins"].get(name)
            if other is None or other["x"] is None:
                problems.append(f"{name} is missing from the main outline")
                continue
            side = pin_side(other, reference_die)
            if side in ("south", "west") and (pin["x"], pin["y"]) != (other["x"], other["y"]):
                problems.append(f"{name} moved from ({other['x'] / dbu:.3f}, {other['y'] / dbu:.3f}) to "
                                f"({pin['x'] / dbu:.3f}, {pin['y'] / dbu:.3f})")
            if side == "north":
                if pin["x"] != other["x"]:
                    problems.append(f"{name} moved from x {other['x'] / dbu:.3f} to {pin['x'] / dbu:.3f}")
                north_here.append((pin["x"], name))
                north_there.append((other["x"], name))
        if [name for _, name in sorted(north_here)] != [name for _, name in sorted(north_there)]:
            problems.append("the north pins changed their order")
        for name, component in macros.items():
            other = reference["components"].get(name)
            if other is None or other[1:] != component[1:]:
                problems.append(f"macro {name} moved from its place in the main outline")
        results.report("pins and macros against main", problems, f"({args.reference})")
    elif args.outline == "main":
        print("check_floorplan: pins and macros against main: not run, this is the main outline")
    else:
        print("check_floorplan: pins and macros against main: not run, no --reference given")

    # Routing layers: settings and any wiring stay within M1 to M7
    problems = []
    top = LAYERS.index(TOP_SIGNAL_LAYER)
    for variable in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
        value = settings.get(variable)
        if value is None:
            if variable.startswith("MAX_ROUTING"):
                problems.append(f"{variable} is not set in {args.config}")
            continue
        if value not in LAYERS or LAYERS.index(value) > top:
            problems.append(f"{variable} = {value} lies outside M1 to {TOP_SIGNAL_LAYER}")
    for name, pin in signal_pins.items():
        if pin["layer"] not in LAYERS[:top + 1]:
            problems.append(f"pin {name} on {pin['layer']}")
    for layer in sorted(layout["wire_layers"]):
        if LAYERS.index(layer) > top:
            problems.append(f"signal wires on {layer}")
    results.report("routing layers", problems, f"(settings {settings.get('MIN_ROUTING_LAYER')} to "
                   f"{settings.get('MAX_ROUTING_LAYER')}, {len(layout['wire_layers'])} wired layers)")

    # Scan chains: sixteen, each in one clock domain
    check_scan(layout, lef_pins, results)

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


def removed_rows(main_height, row_height):
    """Whole rows that the short outline takes off: at least the stated share of the main die's height."""
    return math.ceil(SHORT_REMOVED * main_height / row_height - 1e-9)


def check_outline(outline, die, core, reference, settings, row_height, results):
    """The main die and core as the settings give them, and the short die cut by at least 6% of the main
    die's height at its north edge alone."""
    problems = []
    try:
        wanted_die = [float(value) for value in settings["MAIN_DIE_AREA"].split()]
        wanted_core = [float(value) for value in settings["MAIN_CORE_AREA"].split()]
    except (KeyError, ValueError):
        results.report("outline", ["MAIN_DIE_AREA or MAIN_CORE_AREA is missing or unreadable in the settings"])
        return
    if outline == "short":
        if reference is None:
            results.report("outline", ["the short outline needs the main outline's DEF"])
            return
        main_die = [value / reference["dbu"] for value in reference["die"]]
        if any(abs(a - b) > 1e-3 for a, b in zip(main_die, wanted_die)):
            problems.append(f"the main outline's die {main_die} differs from the settings {wanted_die}")
        main_height = main_die[3] - main_die[1]
        removed = main_height - (die[3] - die[1])
        share = 100.0 * removed / main_height
        rows = removed / row_height
        if removed < SHORT_REMOVED * main_height - 1e-6:
            problems.append(f"{removed:.3f} um ({share:.2f}%) of the main die's height is removed, "
                            f"less than {100 * SHORT_REMOVED:.0f}% ({SHORT_REMOVED * main_height:.3f} um)")
        if abs(rows - round(rows)) > 1e-3:
            problems.append(f"{removed:.3f} um removed is not a whole number of rows")
        if [die[0], die[1], die[2]] != main_die[:3]:
            problems.append(f"the die moved at an edge other than the north one: {die} against {main_die}")
        if [core[0], core[1], core[2]] != wanted_core[:3] or abs(wanted_core[3] - core[3] - removed) > 1e-3:
            problems.append(f"the core {core} is not the main core {wanted_core} less {removed:.3f} um at the north")
        detail = (f"(die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {removed:.3f} um or {share:.2f}% of "
                  f"the main die's {main_height:.3f} um removed, {rows:.0f} rows)")
    else:
        if any(abs(a - b) > 1e-3 for a, b in zip(die, wanted_die)):
            problems.append(f"die {die} differs from the settings {wanted_die}")
        if any(abs(a - b) > 1e-3 for a, b in zip(core, wanted_core)):
            problems.append(f"core {core} differs from the settings {wanted_core}")
        detail = f"(die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um as set)"
    results.report("outline", problems, detail)


def sizes_site_height(layout):
    rows = sorted({row[1] for row in layout["rows"]})
    return (rows[1] - rows[0]) / layout["dbu"] if len(rows) > 1 else 0.27


if __name__ == "__main__":
    sys.exit(main())
