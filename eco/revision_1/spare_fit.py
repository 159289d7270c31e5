#!/usr/bin/env python3
"""Fit of revision 1 to the spare cells."""

import argparse
import itertools
import re
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent.parent / "scripts"))
import check_floorplan  # noqa: E402
import cones  # noqa: E402

SPARE_NAME = re.compile(r"^spare_(\d{2})_(.+)_(\d+)$")
BUFFER_REACH_UM = 20.0
WIDTH = 64 * 128
SEED = 13
INDEX_BITS = range(2, 8)
PENDING_QUEUES = ("u_read_queue", "u_write_queue")
QUEUE_ENTRIES = 24
REFRESH = "u_bank_scheduler.u_refresh_control"
CONFIG = "u_config_registers"
PORT = "u_register_port"

# Revision 1 on the spare mix. Each cell names its inputs and its output: anchor:KEY is an existing net that
# the DEF holds, eager is the net of the new register's QN, new:NAME a net of the change, and moved:KEY a new
# net that also takes over an existing input pin. The register group's BUFx4 drives the eager term to the
# scheduler, because the flop's QN alone gave a 494 ps edge there with the branch on its scan link.
CELLS = [
    ("register", "eager", "flop", {"D": "new:eager_next"}, "eager"),
    ("register", "load", "and", {"A": "anchor:write", "B": "anchor:select_ctrl"}, "new:ctrl_load"),
    ("register", "load_n", "nand", {"A": "anchor:write", "B": "anchor:select_ctrl"}, "new:ctrl_load_n"),
    ("register", "next_n", "mux", {"A1": "new:ctrl_load", "A2": "anchor:wdata1_n", "B1": "new:ctrl_load_n",
                                   "B2": "eager"}, "new:eager_next_n"),
    ("register", "next", "nor", {"A": "anchor:reset", "B": "new:eager_next_n"}, "new:eager_next"),
    ("register", "far", "driver", {"A": "eager"}, "new:eager_far"),
    ("read_0", "low_bits", "nor", {"A": "anchor:address2_n", "B": "anchor:address3_n"}, "new:index_low_3"),
    ("read_0", "high_bits", "nor", {"A": "anchor:address45", "B": "anchor:address67"}, "new:index_high_0"),
    ("read_0", "revision_n", "nand", {"A": "new:index_low_3", "B": "new:index_high_0"}, "new:revision_n"),
    ("read_0", "bit", "nand", {"A": "anchor:read_0_n", "B": "new:revision_n"}, "moved:read_0"),
    ("read_1", "eager", "inverter", {"A": "eager"}, "new:eager"),
    ("read_1", "ctrl_n", "nand", {"A": "new:eager", "B": "anchor:select_ctrl"}, "new:read_eager_n"),
    ("read_1", "bit", "nand", {"A": "anchor:read_1_n", "B": "new:read_eager_n"}, "moved:read_1"),
    ("refresh_0", "urgent", "nand", {"A": "anchor:owed3_n_0", "B": "new:eager_far"}, "moved:urgent_0"),
    ("refresh_1", "urgent", "nand", {"A": "anchor:owed3_n_1", "B": "new:eager_far"}, "moved:urgent_1"),
]

# The refresh fix of each subchannel gates the sequence's REFA decision (REFRESH & refresh_ready) with the
# owed count's non-zero term on its way to the command select, and the input that owed_down and the refresh
# event flag share. The state machine keeps the ungated decision. The second inverter serves only loads that
# take the decision in true polarity, and is left out where none does.
for _side in (0, 1):
    CELLS += [
        (f"clear_{_side}", "go", "inverter", {"A": f"anchor:go_n_{_side}"}, f"new:go_{_side}"),
        (f"clear_{_side}", "request_n", "nand", {"A": f"new:go_{_side}", "B": f"anchor:owed_any_{_side}"},
         f"moved:request_n_{_side}"),
        (f"clear_{_side}", "request", "inverter", {"A": f"moved:request_n_{_side}"}, f"moved:request_{_side}"),
        (f"clear_{_side}", "down", "and", {"A": f"anchor:down_{_side}", "B": f"anchor:owed_any_{_side}"},
         f"moved:down_{_side}"),
    ]
CLUSTER_TEXT = {
    "register": "CTRL bit 1 register, its load and reset, and the driver to the scheduler",
    "read_0": "REVISION read, index 3 on read_word[0]",
    "read_1": "CTRL read, refresh_eager on read_word[1]",
    "refresh_0": "eager term of subchannel 0, at the urgent compare",
    "refresh_1": "eager term of subchannel 1, at the urgent compare",
    "clear_0": "refresh fix of subchannel 0, at the REFA decision",
    "clear_1": "refresh fix of subchannel 1, at the REFA decision",
}


def log(message):
    print(f"spare-fit: {message}", flush=True)


class FitError(Exception):
    pass


def lef_pin_centres(paths):
    """Centre of each pin's shapes, in um from the cell's origin."""
    centres = {}
    for path in paths:
        macro = pin = None
        boxes = []
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                centres[macro] = {}
            elif macro and words[0] == "PIN":
                pin, boxes = words[1], []
            elif macro and pin and words[0] == "RECT":
                boxes.append([float(value) for value in words[1:5]])
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if boxes:
                    centres[macro][pin] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                           (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
                pin = None
    return centres


class Places:
    """Where pins and cells stand in the DEF, in um."""

    def __init__(self, layout, sizes, centres):
        self.layout = layout
        self.sizes = sizes
        self.centres = centres
        self.dbu = layout["dbu"]

    def pin(self, owner, pin):
        if owner in ("PORT", "PIN"):
            box = self.layout["pins"][pin]["box"]
            return ((box[0] + box[2]) / 2 / self.dbu, (box[1] + box[3]) / 2 / self.dbu)
        master, x, y, orient = self.layout["components"][owner]
        if x is None:
            raise FitError(f"{owner} is not placed")
        width, height = self.sizes[master]
        local = self.centres.get(master, {}).get(pin.replace("\\", ""))
        if local is None:
            raise FitError(f"{master} has no shape for pin {pin}")
        px, py = local
        flips = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py)}
        if orient not in flips:
            raise FitError(f"{owner} stands in orientation {orient}, which is not read")
        fx, fy = flips[orient]
        return (x / self.dbu + fx, y / self.dbu + fy)

    def cell(self, owner):
        box = check_floorplan.component_box(self.layout["components"][owner], self.sizes, self.dbu)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def index_rule(bit):
    """Register values that run through every index once in each 64 vectors."""
    def rule(values, name):
        word = sum(1 << position for position in range(64) if (position >> (bit - 2)) & 1)
        return sum(word << (64 * block) for block in range(values.width // 64))
    return rule


def sparse(values, name):
    """A queue entry valid in one vector of 32, so that a subchannel has pending requests about half the time."""
    value = values.mask
    for round_number in range(5):
        value &= values.random(f"{name}#{round_number}")
    return value


def mostly_high(values, name):
    """A bit that is 1 in seven vectors of eight, so that resets are rare and the refresh sequence mostly runs."""
    return values.random(name) | values.random(name + "#1") | values.random(name + "#2")


def mostly_low(values, name):
    """A bit that is 1 in one vector of four, so that an owed count of zero is common."""
    return values.random(name) & values.random(name + "#1")


def leaf_values():
    rules = [(re.escape(f"{PORT}.hold_address[{bit}]"), index_rule(bit)) for bit in INDEX_BITS]
    rules += [(r"u_(read|write)_queue\.g_entry\[\d+\]\.u_entry\.valid_q", sparse),
              (r".*sync_stages\[1\]", mostly_high),
              (re.escape(REFRESH) + r"\.g_side\[\d\]\.state\[\d\]", mostly_high),
              (re.escape(REFRESH) + r"\.g_side\[\d\]\.owed\[\d\]", mostly_low),
              (r"scan_en|scan_mode", lambda values, name: 0)]
    return cones.Values(WIDTH, SEED, rules)


class Model:
    """Values of the RTL's signals that the change uses, from the register values of a vector set."""

    def __init__(self, values):
        self.values = values
        self.mask = values.mask

    def register(self, name):
        return self.values.register(name)

    def index_is(self, number):
        value = self.mask
        for bit in INDEX_BITS:
            address = self.register(f"{PORT}.hold_address[{bit}]")
            value &= address if (number >> (bit - 2)) & 1 else address ^ self.mask
        return value

    def reset(self):
        return self.register("u_clk_reset.sync_stages[1]") ^ self.mask

    def owed(self, side, bit):
        return self.register(f"{REFRESH}.g_side[{side}].owed[{bit}]")

    def pending(self, side):
        value = 0
        for queue in PENDING_QUEUES:
            for entry in range(QUEUE_ENTRIES):
                prefix = f"{queue}.g_entry[{entry}].u_entry."
                issued = self.register(prefix + "done_q[0]") & self.register(prefix + "done_q[1]")
                sub = self.register(prefix + "sub_q")
                value |= (self.register(prefix + "valid_q") & (issued ^ self.mask)
                          & (sub if side else sub ^ self.mask))
        return value


def nets_of_cones(netlist, registers):
    cells = set()
    for register in registers:
        found, _ = netlist.cone([netlist.pins[register]["D"]])
        cells |= found
    return sorted({netlist.pins[cell][pin] for cell in cells for pin in netlist.library.outputs(netlist.masters[cell])
                   if pin in netlist.pins[cell]})


def find_anchors(netlist, simulation, model):
    """Existing nets that the change connects to, found by their function."""
    mask = model.mask
    anchors = {}
    enable = netlist.find_register(f"{CONFIG}.refresh_enable")
    samples = [netlist.find_register(f"{CONFIG}.read_low_sample[{bit}]") for bit in (0, 1)]
    config_nets = nets_of_cones(netlist, [enable] + samples)

    def matching(target, nets=config_nets):
        return [net for net in nets if simulation.net(net) == target]

    def require(key, found, text):
        if not found:
            raise FitError(f"no net carries {text} ({key})")
        anchors[key] = {"nets": found, "text": text}

    # Find the decode and the reset around the CTRL register
    select_ctrl = model.index_is(1)
    reset = model.reset()
    require("select_ctrl", matching(select_ctrl), "index == CTRL (1)")
    require("reset", matching(reset), "the controller reset")
    enable_next = simulation.pin(enable, "D")
    enable_value = model.register(f"{CONFIG}.refresh_enable")
    wdata0 = model.register(f"{PORT}.hold_wdata[0]")
    writes = []
    for net in config_nets:
        load = simulation.net(net) & select_ctrl
        if enable_next == reset | (((load & wdata0) | (load ^ mask) & enable_value) & (reset ^ mask)):
            writes.append(net)
    require("write", writes, "the write access, so that write & index == CTRL loads CTRL")

    # Take register outputs by name
    for key, register, text in [("wdata1_n", f"{PORT}.hold_wdata[1]", "access_wdata[1], inverted"),
                                ("address2_n", f"{PORT}.hold_address[2]", "access_address[2], inverted"),
                                ("address3_n", f"{PORT}.hold_address[3]", "access_address[3], inverted")]:
        require(key, [netlist.pins[netlist.find_register(register)]["QN"]], text)
    address = {bit: model.register(f"{PORT}.hold_address[{bit}]") for bit in INDEX_BITS}
    require("address45", matching(address[4] | address[5]), "access_address[4] | access_address[5]")
    require("address67", matching(address[6] | address[7]), "access_address[6] | access_address[7]")

    # Take the read data ahead of the inverter in front of each sample register
    for bit, sample in enumerate(samples):
        driver = netlist.driver.get(netlist.pins[sample]["D"])
        if driver is None or driver[0] == "PORT" or not cones.base_master(netlist.masters[driver[0]]).startswith("INV"):
            raise FitError(f"{sample}/D is not driven by an inverter, so read_word[{bit}] has no inverted net")
        require(f"read_{bit}_n", [netlist.pins[driver[0]]["A"]], f"read_word[{bit}], inverted")
        anchors[f"read_{bit}_n"]["moved"] = [(sample, "D")]

    # Find where owed >= URGENT meets the pending term of each subchannel
    for side in (0, 1):
        owed3 = model.owed(side, 3)
        urgent = model.owed(side, 3) | model.owed(side, 2)
        decision = urgent | (model.pending(side) ^ mask)
        states = [netlist.find_register(f"{REFRESH}.g_side[{side}].state[{bit}]") for bit in range(3)]
        cells = set()
        for state in states:
            cells |= netlist.cone([netlist.pins[state]["D"]])[0]
        entries = []
        for cell in sorted(cells):
            master = netlist.masters[cell]
            outputs = [simulation.pin(cell, pin) for pin in netlist.library.outputs(master)]
            if not any(value in (decision, decision ^ mask) for value in outputs):
                continue
            for pin in netlist.library.inputs(master):
                if simulation.pin(cell, pin) == owed3:
                    entries.append((cell, pin))
        if len(entries) != 1:
            raise FitError(f"subchannel {side}: {len(entries)} gates join owed[3] to the pending term, wants 1")
        cell, pin = entries[0]
        pending_pins = []
        for other in netlist.library.inputs(netlist.masters[cell]):
            _, leaves = netlist.cone([netlist.pins[cell][other]])
            if any(leaf[0].startswith(PENDING_QUEUES) for leaf in leaves):
                pending_pins.append(other)
        owed_register = netlist.find_register(f"{REFRESH}.g_side[{side}].owed[3]")
        require(f"owed3_n_{side}", [netlist.pins[owed_register]["QN"]], f"owed[3] of subchannel {side}, inverted")
        anchors[f"urgent_{side}"] = {"nets": [netlist.pins[cell][pin]], "moved": [(cell, pin)],
                                     "pending": pending_pins, "text": f"owed >= 4 into the decision of subchannel "
                                     f"{side}, pending on {', '.join(pending_pins) or 'no pin'}"}
    for bit in (0, 1):
        anchors[f"read_{bit}"] = {"nets": [netlist.pins[samples[bit]]["D"]], "moved": [(samples[bit], "D")],
                                  "text": f"read_low_sample[{bit}]/D"}
    find_clear_anchors(netlist, simulation, model, anchors)
    return anchors


def fanout_registers(netlist, pins):
    """Registers, clock gates, macros and ports that the given input pins reach."""
    ends, seen = set(), set()
    pending = list(pins)
    while pending:
        instance, pin = pending.pop()
        if instance == "PORT":
            ends.add(("PORT", pin))
            continue
        master = netlist.masters[instance]
        if netlist.library.is_leaf(master):
            ends.add((instance, pin))
            continue
        for output in netlist.library.outputs(master):
            net = netlist.pins[instance].get(output)
            if net and net not in seen:
                seen.add(net)
                pending += netlist.loads.get(net, [])
    return ends


def find_clear_anchors(netlist, simulation, model, anchors):
    """Nets of the refresh fix: the REFA decision in both polarities with the loads that select the command,
    the owed count's non-zero term, and the input of owed_down and of the refresh event flag."""
    mask = model.mask
    flags = [register for register in netlist.registers()
             if cones.plain(register).startswith(f"{CONFIG}.event_flags[")]
    for side in (0, 1):
        state = [model.register(f"{REFRESH}.g_side[{side}].state[{bit}]") for bit in range(3)]
        ready = model.register(f"{REFRESH}.refresh_ready[{side}]")
        go = state[2] & (state[1] ^ mask) & state[0] & ready
        owed_any = 0
        for bit in range(4):
            owed_any |= model.owed(side, bit)
        registers = [netlist.find_register(f"{REFRESH}.g_side[{side}].{name}")
                     for name in ("state[0]", "state[1]", "state[2]", "owed_down")]
        cells = set()
        for register in registers:
            cells |= netlist.cone([netlist.pins[register]["D"]])[0]
        nets = sorted({netlist.pins[cell][pin] for cell in cells for pin in netlist.library.outputs(netlist.masters[cell])
                       if pin in netlist.pins[cell]})

        # Take the decision's nets and split their loads between the state machine and the command select
        found = {"go_n": [], "request_n": [], "request": []}
        for net in nets:
            value = simulation.net(net)
            if value not in (go, go ^ mask):
                continue
            if value == go ^ mask:
                found["go_n"].append(net)
            for load in netlist.loads.get(net, []):
                if load[0] != "PORT" and not netlist.library.is_leaf(netlist.masters[load[0]]) and any(
                        simulation.net(netlist.pins[load[0]][pin]) in (go, go ^ mask)
                        for pin in netlist.library.outputs(netlist.masters[load[0]]) if pin in netlist.pins[load[0]]):
                    continue
                ends = fanout_registers(netlist, [load])
                inside = [end for end in ends if cones.plain(end[0]).startswith((REFRESH, CONFIG))]
                if inside and len(inside) < len(ends):
                    raise FitError(f"subchannel {side}: {'/'.join(load)} on the REFA decision reaches both the "
                                   f"refresh state and the command select")
                if not inside and ends:
                    found["request_n" if value == go ^ mask else "request"].append(load)
        if not found["go_n"]:
            raise FitError(f"subchannel {side}: no net carries the REFA decision, inverted")
        if not found["request_n"] and not found["request"]:
            raise FitError(f"subchannel {side}: no load of the REFA decision selects the command")
        anchors[f"go_n_{side}"] = {"nets": found["go_n"], "text": f"REFRESH & refresh_ready of subchannel {side}, "
                                   f"inverted"}
        anchors[f"request_n_{side}"] = {"nets": [], "moved": found["request_n"],
                                        "text": f"command select loads of the inverted REFA decision, subchannel {side}"}
        anchors[f"request_{side}"] = {"nets": [], "moved": found["request"],
                                      "text": f"command select loads of the REFA decision, subchannel {side}"}

        owed_nets = [net for net in nets if simulation.net(net) == owed_any]
        if not owed_nets:
            raise FitError(f"subchannel {side}: no net carries owed != 0")
        anchors[f"owed_any_{side}"] = {"nets": owed_nets, "text": f"owed != 0 of subchannel {side}"}

        # Take owed_down's input and every refresh event flag of the same function
        down = registers[3]
        down_value = simulation.pin(down, "D")
        moved = [(down, "D")] + [(flag, "D") for flag in flags if simulation.pin(flag, "D") == down_value]
        if len(moved) != 2:
            raise FitError(f"subchannel {side}: {len(moved) - 1} event flags share owed_down's input, wants 1")
        anchors[f"down_{side}"] = {"nets": [netlist.pins[down]["D"]], "moved": moved,
                                   "text": f"owed_down and refresh event flag input of subchannel {side}"}
        anchors[f"down_{side}"]["nets"] = sorted({netlist.pins[owner][pin] for owner, pin in moved})


def index_decodes(netlist, simulation, model):
    """Nets of the configuration registers' cones that decode one index, in either polarity."""
    enable = netlist.find_register(f"{CONFIG}.refresh_enable")
    samples = [netlist.find_register(f"{CONFIG}.read_low_sample[{bit}]") for bit in (0, 1)]
    targets = {}
    for number in range(64):
        targets[model.index_is(number)] = f"index == {number}"
        targets[model.index_is(number) ^ model.mask] = f"index != {number}"
    found = []
    for net in nets_of_cones(netlist, [enable] + samples):
        text = targets.get(simulation.net(net))
        if text:
            found.append((int(text.split()[-1]), text, net))
    return sorted(found)


def read_spares(layout):
    groups = {}
    for name, component in layout["components"].items():
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(name)
    if not groups:
        raise FitError("no spare cell in the DEF")
    for roles in groups.values():
        for names in roles.values():
            names.sort(key=check_floorplan.natural_key)
    return groups


class Plan:
    """Cells of the change placed on spare cells, and the wire length of each new connection."""

    def __init__(self, netlist, places, anchors, spares):
        self.netlist = netlist
        self.places = places
        self.anchors = anchors
        self.spares = spares
        self.clusters = list(dict.fromkeys(cell[0] for cell in CELLS))
        self.anchor_points = {}
        for key, anchor in anchors.items():
            points = []
            for net in anchor["nets"]:
                members = [netlist.driver[net]] + netlist.loads.get(net, [])
                points += [(member, places.pin(*member), net) for member in members
                           if member not in anchor.get("moved", [])]
            self.anchor_points[key] = points

    def layout(self, groups, clusters=None):
        """Spare instances of each cell, given a group for each cluster, or None where a group runs short."""
        taken = set()
        chosen = {}
        for cluster, label, role, _, _ in CELLS:
            if clusters is not None and cluster not in clusters:
                continue
            free = [name for name in self.spares[groups[cluster]].get(role, []) if name not in taken]
            if not free:
                return None
            chosen[(cluster, label)] = free[0]
            taken.add(free[0])
        return chosen

    def connections(self, chosen, flop):
        """Each new connection of the placed cells, with its driver, its load and its Manhattan length."""
        eager_net = self.netlist.pins[flop]["QN"]
        members = [self.netlist.driver[eager_net]] + self.netlist.loads.get(eager_net, [])
        eager_points = [(member, self.places.pin(*member), eager_net) for member in members]
        cells = [cell for cell in CELLS if (cell[0], cell[1]) in chosen]
        drivers = {}
        for cluster, label, role, _, output in cells:
            pin = "QN" if role == "flop" else "Y"
            member = (chosen[(cluster, label)], pin)
            net = eager_net if output == "eager" else "eco_r1_" + output.split(":", 1)[1]
            drivers[output] = (member, self.places.pin(*member), net)
        rows = []

        # Join each input to its net
        for cluster, label, role, inputs, _ in cells:
            for pin, terminal in inputs.items():
                load = (chosen[(cluster, label)], pin)
                point = self.places.pin(*load)
                if terminal.startswith("anchor:"):
                    source, where, net = min(self.anchor_points[terminal.split(":", 1)[1]],
                                             key=lambda item: distance(item[1], point))
                elif terminal == "eager":
                    source, where, net = min(eager_points, key=lambda item: distance(item[1], point))
                else:
                    source, where, net = drivers[terminal]
                rows.append({"cluster": cluster, "net": net, "from": source, "to": load,
                             "um": distance(where, point), "kind": terminal.split(":")[0]})

        # Join each moved pin to its new driver
        for cluster, label, role, _, output in cells:
            if output.startswith("moved:"):
                source, where, net = drivers[output]
                for moved in self.anchors[output.split(":", 1)[1]]["moved"]:
                    rows.append({"cluster": cluster, "net": net, "from": source, "to": moved,
                                 "um": distance(where, self.places.pin(*moved)), "kind": "moved"})
        return rows

    def need(self, cluster):
        counts = {}
        for cell in CELLS:
            if cell[0] == cluster:
                counts[cell[2]] = counts.get(cell[2], 0) + 1
        return counts

    def fits(self, groups):
        """Whether the groups hold every cell of the clusters given to them."""
        wanted = {}
        for cluster, group in groups.items():
            for role, count in self.need(cluster).items():
                wanted[(group, role)] = wanted.get((group, role), 0) + count
        return all(len(self.spares[group].get(role, [])) >= count for (group, role), count in wanted.items())

    def best(self, choices=6):
        """The groups of least total wire. Each cluster's wire is measured in every group, for every group of
        the register, and the nearest few of each are combined where the groups hold them."""
        others = [cluster for cluster in self.clusters if cluster != "register"]
        best = None
        for register_group in sorted(self.spares):
            if not self.fits({"register": register_group}):
                continue
            base = self.layout({"register": register_group}, ["register"])
            flop = base[("register", "eager")]
            register_wire = sum(row["um"] for row in self.connections(base, flop))
            ranked = {}
            for cluster in others:
                options = []
                for group in sorted(self.spares):
                    if not self.fits({cluster: group}):
                        continue
                    chosen = {**base, **self.layout({cluster: group}, [cluster])}
                    wire = sum(row["um"] for row in self.connections(chosen, flop) if row["cluster"] == cluster)
                    options.append((wire, group))
                ranked[cluster] = sorted(options)[:choices]
            for combination in itertools.product(*(ranked[cluster] for cluster in others)):
                groups = dict(zip(others, (group for _, group in combination)), register=register_group)
                estimate = register_wire + sum(wire for wire, _ in combination)
                if (best is None or estimate < best[0]) and self.fits(groups):
                    best = (estimate, groups)
        if best is None:
            raise FitError("no choice of groups holds every cell of the change")
        groups = best[1]
        chosen = self.layout(groups)
        rows = self.connections(chosen, chosen[("register", "eager")])
        return sum(row["um"] for row in rows), groups, chosen, rows


def patch(netlist, chosen, anchors, nets_of_rows):
    """The DEF's netlist with the change made on the chosen spare cells."""
    flop = chosen[("register", "eager")]
    for cluster, label, role, inputs, output in CELLS:
        instance = chosen[(cluster, label)]
        for pin in inputs:
            netlist.connect(instance, pin, nets_of_rows[(instance, pin)])
        if role != "flop":
            netlist.disconnect(instance, "Y")
            net = "eco_r1_" + output.split(":", 1)[1]
            netlist.connect(instance, "Y", net)
            if output.startswith("moved:"):
                for owner, pin in anchors[output.split(":", 1)[1]]["moved"]:
                    netlist.connect(owner, pin, net)
    return flop


def check_function(layout, patched, flop, reference_path, library, values, reached):
    """Compare the changed registers' next state with revision 1's synthesized netlist on the same vectors,
    before and after the change. reached names the registers behind the moved pins as well."""
    reference = cones.read_verilog(reference_path, library)
    values.rules.insert(0, (re.escape(cones.plain(flop)),
                            lambda own, name: own.register(f"{CONFIG}.refresh_eager")))
    registers = [(f"{CONFIG}.refresh_eager", flop), (f"{CONFIG}.refresh_enable", None)]
    registers += [(f"{CONFIG}.read_low_sample[{bit}]", None) for bit in (0, 1)]
    registers += [(f"{REFRESH}.g_side[{side}].state[{bit}]", None) for side in (0, 1) for bit in range(3)]
    listed = {name for name, _ in registers}
    registers += [(name, None) for name in sorted(reached) if name not in listed]
    released = cones.from_layout(layout, library)
    simulations = [cones.Simulation(released, values), cones.Simulation(patched, values)]
    theirs = cones.Simulation(reference, values)
    print(f"  {'register':56} {'release 1.2':>14} {'with the change':>16}")
    failures = 0
    unchanged = 0
    for name, instance in registers:
        wanted = theirs.pin(reference.find_register(name), "D")
        counts = []
        for simulation in simulations:
            mine = instance or simulation.netlist.find_register(name)
            counts.append(bin(simulation.pin(mine, "D") ^ wanted).count("1"))
        failures += counts[1] > 0
        if name not in listed and counts == [0, 0]:
            unchanged += 1
            continue
        text = [f"differs on {count}" if count else "equal" for count in counts]
        print(f"  {name + '/D':56} {text[0]:>14} {text[1]:>16}")
    print(f"  {unchanged} more registers behind the moved pins are equal before and after the change")
    print(f"  ({values.width} vectors; the spare flop stands for refresh_eager, whose release 1.2 input is tied low)")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final layout (DEF)")
    parser.add_argument("--outline", required=True, help="name of the outline, for the report")
    parser.add_argument("--reference", required=True, help="revision 1's synthesized netlist")
    parser.add_argument("--mapping", required=True, help="TSV of the change on the spares, for the timing run")
    args = parser.parse_args()
    started = time.time()

    # Read the layout, the cell views and the kit's functions
    lef_paths = [check_floorplan.LEF_DIR / name for name in check_floorplan.CELL_LEFS + check_floorplan.MACRO_LEFS]
    for path in [Path(args.def_file), Path(args.reference)] + lef_paths:
        if not path.exists():
            log(f"FAIL: missing input {path}")
            return 1
    try:
        library = cones.Library()
    except (OSError, ValueError) as error:
        log(f"FAIL: {error}")
        return 1
    sizes, _, _ = check_floorplan.read_lef_sizes(lef_paths)
    places_of_pins = lef_pin_centres(lef_paths)
    log(f"reading {args.def_file}")
    layout = check_floorplan.read_def(args.def_file, with_nets=True)
    netlist = cones.from_layout(layout, library)
    places = Places(layout, sizes, places_of_pins)
    log(f"{args.outline}: {len(netlist.masters)} cells on nets, {len(layout['nets'])} nets")

    try:
        # Find the nets that the change touches
        values = leaf_values()
        model = Model(values)
        simulation = cones.Simulation(netlist, values)
        anchors = find_anchors(netlist, simulation, model)
        CELLS[:] = [cell for cell in CELLS if not cell[4].startswith("moved:") or anchors[cell[4][6:]]["moved"]]
        decodes = index_decodes(netlist, simulation, model)
        spares = read_spares(layout)
        log(f"{len(spares)} spare groups; finding the groups of least wire")
        plan = Plan(netlist, places, anchors, spares)
        length, groups, chosen, rows = plan.best()
    except FitError as error:
        log(f"FAIL: {error}")
        return 1

    # Print the nets that the change touches
    print(f"\nNets that the change touches, {args.outline} outline")
    print(f"  {'key':14} {'net':24} {'driver':44} {'x um':>8} {'y um':>7}  function")
    used_nets = {row["net"] for row in rows}
    for key, anchor in anchors.items():
        if not anchor["nets"]:
            pins = ", ".join("/".join(pin) for pin in anchor["moved"]) or "none"
            print(f"  {key:14} {'-':24} {'-':44} {'':8} {'':7}  {anchor['text']}: {pins}")
            continue
        net = next((net for net in anchor["nets"] if net in used_nets), anchor["nets"][0])
        driver = netlist.driver.get(net)
        where = places.pin(*driver) if driver else (float("nan"), float("nan"))
        more = f" (+{len(anchor['nets']) - 1} equal nets)" if len(anchor["nets"]) > 1 else ""
        print(f"  {key:14} {net:24} {'/'.join(driver) if driver else '-':44} {where[0]:8.2f} {where[1]:7.2f}"
              f"  {anchor['text']}{more}")

    # Print the registers of the change and the index decodes beside the new index 3
    print(f"\nRegisters of the change, {args.outline} outline")
    print(f"  {'register':60} {'master':22} {'x um':>8} {'y um':>7}")
    names = [f"{CONFIG}.refresh_enable", f"{CONFIG}.read_low_sample[0]", f"{CONFIG}.read_low_sample[1]"]
    names += [f"{REFRESH}.g_side[{side}].{kind}" for side in (0, 1) for kind in ("owed[3]", "state[0]")]
    for name in names:
        instance = netlist.find_register(name)
        x, y = places.cell(instance)
        print(f"  {name:60} {layout['components'][instance][0]:22} {x:8.2f} {y:7.2f}")
    print(f"\nIndex decodes of access_address[7:2] in the configuration registers' cones, {args.outline} outline")
    print(f"  {'decode':14} {'net':24} {'driver':30} {'x um':>8} {'y um':>7}")
    for number, text, net in decodes:
        driver = netlist.driver[net]
        x, y = places.pin(*driver)
        print(f"  {text:14} {net:24} {'/'.join(driver):30} {x:8.2f} {y:7.2f}")
    if not any(number == 3 for number, _, _ in decodes):
        print("  no net decodes index 3 (REVISION); the change builds it from access_address[3:2] and the two "
              "ORs of [7:4]")

    # Print the spare cells that the change takes
    print(f"\nSpare cells of the change, {args.outline} outline")
    print(f"  {'part':10} {'cell':11} {'spare instance':24} {'master':22} {'x um':>8} {'y um':>7}")
    for cluster, label, role, _, _ in CELLS:
        instance = chosen[(cluster, label)]
        x, y = places.cell(instance)
        print(f"  {cluster:10} {label:11} {instance:24} {layout['components'][instance][0]:22} {x:8.2f} {y:7.2f}")
    for cluster in dict.fromkeys(cell[0] for cell in CELLS):
        print(f"  {cluster:10} group {groups[cluster]}: {CLUSTER_TEXT[cluster]}")
    flop = chosen[("register", "eager")]
    enable = netlist.find_register(f"{CONFIG}.refresh_enable")
    link = netlist.pins[flop]["QN"]
    following = ", ".join("/".join(load) for load in netlist.loads.get(link, [])) or "nothing"
    print(f"  {flop} is clocked by {netlist.pins[flop]['CLK']} (refresh_enable by {netlist.pins[enable]['CLK']}); "
          f"its QN net {link} reaches {following} today")

    # Print each new connection
    print(f"\nWires of the change, {args.outline} outline (Manhattan, pin to pin, to the nearest pin of an existing "
          f"net)")
    print(f"  {'part':10} {'net':22} {'from':44} {'to':36} {'um':>7}")
    for row in rows:
        flag = "  over 20 um" if row["um"] > BUFFER_REACH_UM else ""
        print(f"  {row['cluster']:10} {row['net']:22} {'/'.join(row['from']):44} {'/'.join(row['to']):36} "
              f"{row['um']:7.2f}{flag}")
    for cluster in dict.fromkeys(cell[0] for cell in CELLS):
        part = [row["um"] for row in rows if row["cluster"] == cluster]
        print(f"  {cluster:10} {len(part)} connections, {sum(part):.1f} um, longest {max(part):.1f} um")
    print(f"  total {len(rows)} connections, {length:.1f} um, longest {max(row['um'] for row in rows):.1f} um")

    # Count the cells by role against the spare mix
    print(f"\nSpare cells by master, {args.outline} outline")
    print(f"  {'role':10} {'master':22} {'used':>5} {'in 30 groups':>13} {'groups used':>12}")
    for role in dict.fromkeys(cell[2] for cell in CELLS):
        names = [chosen[(cell[0], cell[1])] for cell in CELLS if cell[2] == role]
        held = sum(len(roles.get(role, [])) for roles in spares.values())
        used_groups = {SPARE_NAME.match(name).group(1) for name in names}
        print(f"  {role:10} {layout['components'][names[0]][0]:22} {len(names):5d} {held:13d} {len(used_groups):12d}")
    print(f"  {len(CELLS)} spare cells in {len(set(groups.values()))} groups")

    # Check the change against revision 1's netlist
    print(f"\nNext state of the changed registers after the change, against {args.reference}")
    nets_of_rows = {row["to"]: row["net"] for row in rows}
    patched = cones.from_layout(layout, library)
    flop = patch(patched, chosen, anchors, nets_of_rows)
    moved = [row["to"] for row in rows if row["kind"] == "moved"]
    register_set = set(patched.registers())
    reached = {cones.plain(owner) for owner, pin in fanout_registers(patched, moved)
               if owner != "PORT" and owner in register_set}
    try:
        failures = check_function(layout, patched, flop, args.reference, library, values, reached)
    except (KeyError, ValueError) as error:
        log(f"FAIL: cannot compare with {args.reference}, {error}")
        return 1

    # Write the mapping for the timing run
    write_mapping(args, chosen, groups, rows, anchors, layout)
    log(f"{'FAIL' if failures else 'pass'}: {failures} registers differ from revision 1; {len(CELLS)} spare cells, "
        f"{length:.1f} um of new wire, in {time.time() - started:.1f} s")
    return 1 if failures else 0


def write_mapping(args, chosen, groups, rows, anchors, layout):
    path = Path(args.mapping)
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as table:
        table.write(f"# Revision 1 on the spare cells of the {args.outline} outline, written by "
                    f"eco/revision_1/spare_fit.py from {args.def_file}\n")
        table.write("# use: spare instance, master, part, cell; connect: instance, pin, net, um; "
                    "entry: part, instance, pin, kind\n")
        for cluster, label, role, _, _ in CELLS:
            instance = chosen[(cluster, label)]
            table.write(f"use\t{instance}\t{layout['components'][instance][0]}\t{cluster}\t{label}\n")
        for row in rows:
            table.write(f"connect\t{row['to'][0]}\t{row['to'][1]}\t{row['net']}\t{row['um']:.2f}\n")
        for cluster, label, role, inputs, output in CELLS:
            instance = chosen[(cluster, label)]
            if role != "flop":
                table.write(f"connect\t{instance}\tY\teco_r1_{output.split(':', 1)[1]}\t0.00\n")
        for side in (0, 1):
            cell, pin = anchors[f"urgent_{side}"]["moved"][0]
            table.write(f"entry\trefresh_{side}\t{cell}\t{pin}\turgent\n")
            for other in anchors[f"urgent_{side}"]["pending"]:
                table.write(f"entry\trefresh_{side}\t{cell}\t{other}\tpending\n")
        for side in (0, 1):
            for key, kind in ((f"request_n_{side}", "request"), (f"request_{side}", "request"),
                              (f"down_{side}", "down")):
                for owner, pin in anchors[key]["moved"]:
                    table.write(f"entry\tclear_{side}\t{owner}\t{pin}\t{kind}\n")
        for bit in (0, 1):
            owner, pin = anchors[f"read_{bit}"]["moved"][0]
            table.write(f"entry\tread_{bit}\t{owner}\t{pin}\tread\n")
        table.write(f"entry\tregister\t{chosen[('register', 'eager')]}\tD\tregister\n")
    log(f"wrote {path}")


if __name__ == "__main__":
    sys.exit(main())
