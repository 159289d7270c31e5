#!/usr/bin/env python3
"""Revision 0 and revision 1 netlists compared."""

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cones  # noqa: E402
from spare_fit import CONFIG, PORT, REFRESH, Model, leaf_values  # noqa: E402

CHANGED = [f"{CONFIG}.refresh_eager", f"{CONFIG}.refresh_enable", f"{CONFIG}.read_low_sample[0]",
           f"{CONFIG}.read_low_sample[1]"] + [f"{REFRESH}.g_side[{side}].state[{bit}]"
                                              for side in (0, 1) for bit in range(3)]


def log(message):
    print(f"netlist-diff: {message}", flush=True)


def read_summary(path):
    summary = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        summary[words[0]] = float(words[1])
    if "standard_cells" not in summary:
        raise ValueError(f"{path}: no standard_cells line")
    return summary


def family(master):
    return re.sub(r"x\d+(p\d+)?(DC)?f?$", "", cones.base_master(master))


def counts(netlist):
    found = {}
    for master in netlist.masters.values():
        found[master] = found.get(master, 0) + 1
    return found


def print_table(title, rows, header):
    print(f"\n{title}")
    print("  " + header)
    for row in rows:
        print("  " + row)


def compare_counts(before, after):
    first, second = counts(before), counts(after)
    masters = sorted(set(first) | set(second), key=lambda name: (-abs(second.get(name, 0) - first.get(name, 0)), name))
    rows = [f"{master:26} {first.get(master, 0):7d} {second.get(master, 0):7d} "
            f"{second.get(master, 0) - first.get(master, 0):+7d}"
            for master in masters if first.get(master, 0) != second.get(master, 0)]
    rows.append(f"{'all instances':26} {sum(first.values()):7d} {sum(second.values()):7d} "
                f"{sum(second.values()) - sum(first.values()):+7d}")
    print_table("Instances by master that differ", rows, f"{'master':26} {'rev 0':>7} {'rev 1':>7} {'change':>7}")

    # Sum the same counts by cell family, over drive strength and threshold voltage
    groups = {}
    for master in set(first) | set(second):
        entry = groups.setdefault(family(master), [0, 0])
        entry[0] += first.get(master, 0)
        entry[1] += second.get(master, 0)
    rows = [f"{name:26} {old:7d} {new:7d} {new - old:+7d}"
            for name, (old, new) in sorted(groups.items(), key=lambda item: (-abs(item[1][1] - item[1][0]), item[0]))
            if old != new]
    print_table("Instances by cell family that differ", rows, f"{'family':26} {'rev 0':>7} {'rev 1':>7} {'change':>7}")


def compare_names(title, before, after):
    first, second = set(before), set(after)
    print(f"\n{title}: {len(first)} in revision 0, {len(second)} in revision 1")
    for name in sorted(second - first):
        print(f"  only in revision 1: {name}")
    for name in sorted(first - second):
        print(f"  only in revision 0: {name}")
    if first == second:
        print("  the same names")


def leaf_name(leaf):
    owner, pin = leaf
    return pin if owner == "PORT" else f"{cones.plain(owner)}/{pin}"


def compare_cones(before, after):
    rows = []
    details = []
    for name in CHANGED:
        found = []
        for netlist in (before, after):
            try:
                register = netlist.find_register(name)
            except KeyError:
                found.append(None)
                continue
            cells, leaves = netlist.cone([netlist.pins[register]["D"]])
            nets = {netlist.pins[cell][pin] for cell in cells for pin in netlist.library.outputs(netlist.masters[cell])
                    if pin in netlist.pins[cell]}
            found.append((cells, {leaf_name(leaf) for leaf in leaves}, nets))
        old, new = found
        cells_text = [f"{len(item[0]):6d}" if item else f"{'-':>6}" for item in found]
        nets_text = [f"{len(item[2]):6d}" if item else f"{'-':>6}" for item in found]
        leaves_text = [f"{len(item[1]):6d}" if item else f"{'-':>6}" for item in found]
        rows.append(f"{name:54} {cells_text[0]} {cells_text[1]} {nets_text[0]} {nets_text[1]} "
                    f"{leaves_text[0]} {leaves_text[1]}")
        if old and new:
            for leaf in sorted(new[1] - old[1]):
                details.append(f"{name}: revision 1 also reads {leaf}")
            for leaf in sorted(old[1] - new[1]):
                details.append(f"{name}: revision 1 no longer reads {leaf}")
    print_table("Logic cones of the changed registers (cells, nets and leaves behind D)", rows,
                f"{'register':54} {'cells':>6} {'':6} {'nets':>6} {'':6} {'leaves':>6}\n"
                f"  {'':54} {'rev 0':>6} {'rev 1':>6} {'rev 0':>6} {'rev 1':>6} {'rev 0':>6} {'rev 1':>6}")
    for line in details:
        print("  " + line)

    # Count the cells behind all changed registers together, and those that only the new register reads
    union = []
    for netlist in (before, after):
        cells = set()
        for name in CHANGED:
            try:
                register = netlist.find_register(name)
            except KeyError:
                continue
            cells |= netlist.cone([netlist.pins[register]["D"]])[0]
        union.append(cells)
    eager = after.find_register(f"{CONFIG}.refresh_eager")
    own = after.cone([after.pins[eager]["D"]])[0]
    for name in CHANGED[1:]:
        own -= after.cone([after.pins[after.find_register(name)]["D"]])[0]
    print(f"  all changed registers together: {len(union[0])} cells in revision 0, {len(union[1])} in revision 1; "
          f"{len(own)} cells of revision 1 feed refresh_eager alone")


def alias(values, pairs):
    """The same vectors, with the given registers taking the values of other names."""
    copy = leaf_values()
    copy.rules = [(re.escape(source), lambda own, name, target=target: own.register(target))
                  for source, target in pairs] + copy.rules
    return copy


def compare_functions(before, after):
    """Each changed register's next state in revision 1, against revision 0's and the change's intent."""
    values = leaf_values()
    model = Model(values)
    mask = values.mask
    eager = model.register(f"{CONFIG}.refresh_eager")
    select_ctrl = model.index_is(1)
    revision = model.index_is(3)
    old = cones.Simulation(before, values)
    new = cones.Simulation(after, values)

    # Revision 0 with no request pending in either queue, which eager refresh stands in for
    quiet = leaf_values()
    quiet.rules.insert(0, (r"u_(read|write)_queue\.g_entry\[\d+\]\.u_entry\.valid_q", lambda own, name: 0))
    old_quiet = cones.Simulation(before, quiet)
    rows = []
    failures = 0

    def row(name, relation, wanted, got, differ):
        nonlocal failures
        wrong = bin((wanted ^ got) & mask).count("1")
        failures += wrong > 0
        rows.append(f"{name:54} {differ:>9d} {relation:44} {'holds' if not wrong else f'fails on {wrong}'}")

    # Compare the CTRL bit 0 register, the read data bits and the refresh state registers
    for name in CHANGED[1:]:
        before_next = old.pin(before.find_register(name), "D")
        after_next = new.pin(after.find_register(name), "D")
        differ = bin(before_next ^ after_next).count("1")
        if name.endswith("refresh_enable"):
            row(name, "rev 0", before_next, after_next, differ)
        elif name.endswith("read_low_sample[0]"):
            row(name, "rev 0 | (index == 3)", before_next | revision, after_next, differ)
        elif name.endswith("read_low_sample[1]"):
            row(name, "rev 0 | (refresh_eager & index == CTRL)", before_next | (eager & select_ctrl), after_next,
                differ)
        else:
            quiet_next = old_quiet.pin(before.find_register(name), "D")
            wanted = (before_next & (eager ^ mask)) | (quiet_next & eager)
            row(name, "rev 0, and with refresh_eager as if idle", wanted, after_next, differ)

    # Compare refresh_eager with refresh_enable, wdata[1] taking the place of wdata[0]
    enable_values = alias(values, [(f"{CONFIG}.refresh_enable", "eager_like.value"),
                                   (f"{PORT}.hold_wdata[0]", "eager_like.wdata")])
    eager_values = alias(values, [(f"{CONFIG}.refresh_eager", "eager_like.value"),
                                  (f"{PORT}.hold_wdata[1]", "eager_like.wdata")])
    enable_next = cones.Simulation(before, enable_values).pin(before.find_register(f"{CONFIG}.refresh_enable"), "D")
    eager_next = cones.Simulation(after, eager_values).pin(after.find_register(f"{CONFIG}.refresh_eager"), "D")
    reset = model.reset()
    row(f"{CONFIG}.refresh_eager", "rev 0 refresh_enable, but 0 in reset", enable_next & (reset ^ mask),
        eager_next, bin(enable_next ^ eager_next).count("1"))
    print_table(f"Next state against revision 0 on {values.width} random vectors (same values by register name)",
                rows, f"{'register':54} {'differs':>9} {'revision 1 should equal':44} result")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="revision 0's synthesized netlist")
    parser.add_argument("after", help="revision 1's synthesized netlist")
    args = parser.parse_args()
    started = time.time()

    # Read both netlists and their summaries
    try:
        summaries = [read_summary(Path(path).parent / "summary.rpt") for path in (args.before, args.after)]
        library = cones.Library()
        log(f"reading {args.before}")
        before = cones.read_verilog(args.before, library)
        log(f"reading {args.after}")
        after = cones.read_verilog(args.after, library)
    except (OSError, ValueError, KeyError) as error:
        log(f"FAIL: {error}")
        return 1

    # Compare the summaries
    rows = [f"{key:24} {summaries[0].get(key, float('nan')):10g} {summaries[1].get(key, float('nan')):10g} "
            f"{summaries[1].get(key, 0) - summaries[0].get(key, 0):+10g}" for key in summaries[0]]
    print_table("Synthesis summaries (summary.rpt beside each netlist)", rows,
                f"{'figure':24} {'rev 0':>10} {'rev 1':>10} {'change':>10}")
    nets = [len(set(netlist.driver) | set(netlist.loads)) for netlist in (before, after)]
    print(f"  {'nets':24} {nets[0]:10d} {nets[1]:10d} {nets[1] - nets[0]:+10d}")

    # Compare what keeps its name through synthesis
    compare_counts(before, after)
    compare_names("Registers", [cones.plain(name) for name in before.registers()],
                  [cones.plain(name) for name in after.registers()])
    gates = [[name for name, master in netlist.masters.items() if cones.base_master(master).startswith("ICG")]
             for netlist in (before, after)]
    compare_names("Clock gates", *gates)
    macros = [[name for name, master in netlist.masters.items() if master.startswith("fake")]
              for netlist in (before, after)]
    compare_names("Macros", *macros)
    compare_names("Ports", before.ports, after.ports)

    # Compare the cones of the changed registers, by structure and by value
    try:
        compare_cones(before, after)
        failures = compare_functions(before, after)
    except (KeyError, ValueError) as error:
        log(f"FAIL: {error}")
        return 1

    print("\nNot compared: instance and net names other than registers, clock gates, macros and ports, which "
          "synthesis draws anew, so gates outside the cones above are counted but not paired; the layout, "
          "scan and timing; and equality in general, since random vectors are no proof.")
    log(f"{'FAIL' if failures else 'pass'}: {failures} registers break the relation to revision 0, "
        f"in {time.time() - started:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
