#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

CHAINS = 16
CHAIN_CLOCKS = ["clk"] * 15 + ["reg_clk"]
SCAN_FLOP = "SDFH"
HELD_INPUTS = {"rst_n": "1'b1", "reg_rst_n": "1'b1", "scan_en": "1'b1", "scan_mode": "1'b1"}
COMPARED_STEPS = 100
SINGLE_CLOCK_STEPS = 48

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
MODEL = re.compile(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", re.S)


def log(message):
    print(f"scan shift: {message}", flush=True)


class Netlist:
    def __init__(self, text, models):
        body = text[text.index("module"):]
        self.ports = []
        for direction, high, low, names in PORT.findall(body):
            for name in names.split(","):
                width = int(high) - int(low) + 1 if high else 1
                self.ports.append((direction, name.strip(), width))
        self.instances = {}
        self.loads = {}
        self.driver = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "assign"):
                continue
            if master not in models:
                raise ValueError(f"no model for {master} of {name}")
            directions = models[master]["pins"]
            connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                if directions.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, net in ASSIGN.findall(body):
            self.loads.setdefault(net, []).append(("PORT", port))

        # Count an output port that a cell drives directly, as an output buffer does, as a load of its net
        for direction, name, width in self.ports:
            if direction == "output":
                for bit in [f"{name}[{index}]" for index in range(width)] if width > 1 else [name]:
                    self.loads.setdefault(bit, []).append(("PORT", bit))
        self.models = models

    def kind(self, instance):
        """buffer, inverter or None, from the cell's own function."""
        master = self.instances[instance][0]
        return self.models[master]["kind"]

    def output_net(self, instance):
        master, connections = self.instances[instance]
        for pin, net in connections.items():
            if self.models[master]["pins"].get(pin) == "output":
                return net
        return None

    def scan_sinks(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters, with the inversions."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads.get(net, []):
                if owner == "PORT":
                    # A functional output can share a buffer with a scan link, so only scan outputs end a link
                    if pin.startswith("scan_out["):
                        found.append((owner, pin, inversions))
                    continue
                kind = self.kind(owner)
                if kind in ("buffer", "inverter"):
                    pending.append((self.output_net(owner), inversions + (kind == "inverter")))
                elif pin == "SI" and self.instances[owner][0].startswith(SCAN_FLOP):
                    found.append((owner, pin, inversions))
        return found

    def clock_root(self, net):
        """Follow a clock net back through buffers, inverters and clock gates to a port."""
        for _ in range(64):
            if net not in self.driver:
                return net
            instance, _ = self.driver[net]
            master, connections = self.instances[instance]
            if self.models[master]["kind"] == "clock gate":
                net = connections["CLK"]
            elif self.kind(instance) in ("buffer", "inverter"):
                net = next(net for pin, net in connections.items()
                           if self.models[master]["pins"].get(pin) == "input")
            else:
                return f"{master} {instance}"
        return "a loop"


def read_models(path):
    models = {}
    for name, _, body in MODEL.findall(Path(path).read_text()):
        pins = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for pin in names.split(","):
                pins[pin.strip()] = direction
        kind = None
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        if "enable_latch" in body:
            kind = "clock gate"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = re.search(r"assign\s+\w+\s*=\s*([^;]+);", body)
            if function and function.group(1).strip() == inputs[0]:
                kind = "buffer"
            elif function and function.group(1).strip() == "~" + inputs[0]:
                kind = "inverter"
        models[name] = {"pins": pins, "kind": kind}
    return models


def damage(text, case):
    """Apply a bad-input case: tie a pin of some instances to a constant."""
    for edit in case["tie"]:
        count = 0
        pattern = re.compile(r"^(\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\()(.*?)(\)\s*;)", re.M | re.S)

        def tie(match):
            nonlocal count
            if count >= edit["count"] or not fnmatch.fnmatch(match.group(2), edit["cells"]):
                return match.group(0)
            pins = re.sub(r"\." + edit["pin"] + r"\s*\([^()]*\)", f".{edit['pin']}({edit['value']})",
                          match.group(4))
            if pins == match.group(4):
                return match.group(0)
            count += 1
            log(f"bad input: {edit['pin']} of {match.group(3).strip()} tied to {edit['value']}")
            return match.group(1) + pins + match.group(5)

        text = pattern.sub(tie, text)
        if count < edit["count"]:
            raise ValueError(f"bad input: found {count} of {edit['count']} {edit['cells']} cells to tie")
    return text


def trace_chains(netlist):
    """Follow each scan input through its chain to a scan output."""
    chains = []
    in_chain = {}
    problems = []
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        end = None
        while True:
            sinks = netlist.scan_sinks(net)
            if len(sinks) != 1:
                names = ", ".join(f"{owner} {pin}" for owner, pin, _ in sinks) or "nothing"
                problems.append(f"chain {index}: after {len(flops)} flops the chain reaches {names}")
                break
            owner, pin, link_inversions = sinks[0]
            inversions += link_inversions
            if owner == "PORT":
                end = pin
                break
            if owner in in_chain:
                problems.append(f"chain {index}: {owner} is already in chain {in_chain[owner]}")
                break
            in_chain[owner] = index
            flops.append(owner)
            inversions += 1
            net = netlist.instances[owner][1]["QN"]
        clocks = sorted({netlist.clock_root(netlist.instances[flop][1]["CLK"]) for flop in flops})
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}, not at scan_out[{index}]")
        if clocks != [CHAIN_CLOCKS[index]]:
            problems.append(f"chain {index} is clocked by {', '.join(clocks) or 'nothing'}, "
                            f"not by {CHAIN_CLOCKS[index]} alone")
        chains.append({"chain": index, "clock": CHAIN_CLOCKS[index], "length": len(flops),
                       "inverted": inversions % 2 == 1, "first": flops[0] if flops else None,
                       "last": flops[-1] if flops else None})
        log(f"chain {index:2d} on {CHAIN_CLOCKS[index]:7s} traced: {len(flops)} flops, "
            f"{'inverting' if inversions % 2 else 'non-inverting'}")

    scan_flops = [name for name, (master, _) in netlist.instances.items() if master.startswith(SCAN_FLOP)]
    missing = [name for name in scan_flops if name not in in_chain]
    if missing:
        problems.append(f"{len(missing)} of {len(scan_flops)} scan flops are in no chain, such as {missing[0]}")
    log(f"{len(in_chain)} of {len(scan_flops)} scan flops traced in {CHAINS} chains")
    return chains, problems


def write_testbench(netlist, top, chains, path):
    """Write a testbench that shifts a random pattern through every chain and prints both ends."""
    longest = max(chain["length"] for chain in chains)
    steps = ([("both", longest + COMPARED_STEPS)] + [("clk", SINGLE_CLOCK_STEPS)]
             + [("reg_clk", SINGLE_CLOCK_STEPS)] + [("both", SINGLE_CLOCK_STEPS)])
    lines = ["// Scan shift testbench", "", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for direction, name, width in netlist.ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", ""]

    # Hold the functional inputs unknown, so that shift must not depend on them
    lines.append("  // Hold functional inputs unknown")
    lines.append("  initial begin")
    for direction, name, width in netlist.ports:
        if direction == "input" and name not in ("clk", "reg_clk", "scan_in"):
            lines.append(f"    {name} = {HELD_INPUTS.get(name, str(width) + chr(39) + 'bx')};")
    lines += ["    clk = 1'b0;", "    reg_clk = 1'b0;", "  end", ""]

    # Shift with both clocks, then each alone, then both again
    lines += ["  logic [15:0] pattern;", "  integer step;", "  integer phase_steps;", "",
              "  // Shift one step with the given clocks",
              "  task automatic shift(input bit pulse_clk, input bit pulse_reg_clk, input string clocks);",
              "    pattern = $urandom;", "    scan_in = pattern;", "    #2.5;",
              "    $display(\"SHIFT %0d %s in %b out %b\", step, clocks, scan_in, scan_out);",
              "    #2.5;", "    clk = pulse_clk;", "    reg_clk = pulse_reg_clk;", "    #5;",
              "    clk = 1'b0;", "    reg_clk = 1'b0;", "    step = step + 1;", "  endtask", "",
              "  initial begin", "    step = 0;", "    #10;"]
    for clocks, count in steps:
        pulse = {"both": "1'b1, 1'b1", "clk": "1'b1, 1'b0", "reg_clk": "1'b0, 1'b1"}[clocks]
        lines += [f"    $display(\"PHASE {clocks} {count}\");",
                  f"    repeat ({count}) shift({pulse}, \"{clocks}\");"]
    lines += ["    $display(\"SHIFT DONE %0d\", step);", "    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return sum(count for _, count in steps)


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("simulation.log", "chains.json", "files.f"):
        (out / stale).unlink(missing_ok=True)

    # Read the netlist and the cell models
    log(f"reading {args.netlist}")
    text = Path(args.netlist).read_text()
    if args.bad_input:
        text = damage(text, json.loads(Path(args.bad_input).read_text()))
    netlist_path = out / "netlist.v"
    netlist_path.write_text(text)
    models = read_models(args.cells)
    for model in args.model:
        for name in re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M):
            models[name] = {"pins": {}, "kind": "macro"}
    netlist = Netlist(text, models)
    top = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
    log(f"{len(netlist.instances)} instances in {top}")

    # Trace the chains
    chains, problems = trace_chains(netlist)
    for problem in problems:
        log(f"trace: {problem}")

    # Write the testbench and the file list
    steps = write_testbench(netlist, top, chains, out / "scan_shift_tb.sv")
    files = ["--top scan_shift_tb", "--timescale 1ns/1ps", str(out / "scan_shift_tb.sv"), str(netlist_path),
             f"-v {args.cells}"] + [f"-v {model}" for model in args.model]
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "chains.json").write_text(json.dumps({"chains": chains, "problems": problems, "steps": steps},
                                                indent=1))
    log(f"testbench of {steps} shift steps written to {out}")
    return 0


def chain_delay(inputs, outputs):
    """Find the shift delay and polarity at which the outputs repeat the inputs."""
    for delay in range(0, len(inputs) - 32):
        for inverted in (False, True):
            flip = {"0": "1", "1": "0"} if inverted else {"0": "0", "1": "1"}
            if all(outputs[k] == flip[inputs[k - delay]] for k in range(delay, len(inputs))):
                return delay, inverted
    return None, None


def judge(args):
    out = Path(args.out)
    failures = []

    # Read the trace and the simulation log
    try:
        expected = json.loads((out / "chains.json").read_text())
        lines = (out / "simulation.log").read_text().splitlines()
    except (OSError, ValueError) as error:
        log(f"FAIL: {error}")
        return 1
    failures += expected["problems"]
    steps = []
    done = None
    for line in lines:
        if line.startswith("SHIFT DONE"):
            done = int(line.split()[2])
        elif line.startswith("SHIFT "):
            match = re.fullmatch(r"SHIFT (\d+) (\w+) in ([01xz]{16}) out ([01xzXZ]{16})", line.strip())
            if not match:
                failures.append(f"unparsed line in the log: {line.strip()}")
                continue
            steps.append((match.group(2), match.group(3)[::-1], match.group(4).lower()[::-1]))
    if done is None or done != expected["steps"] or len(steps) != expected["steps"]:
        failures.append(f"the log holds {len(steps)} of {expected['steps']} shift steps")
    log(f"{len(steps)} shift steps read from {out / 'simulation.log'}")

    # Compare each chain's output with its input, counting only the steps that clocked it
    for chain in expected["chains"]:
        index = chain["chain"]
        inputs = []
        outputs = []
        held = 0
        for position, (clocks, bits_in, bits_out) in enumerate(steps):
            if clocks in ("both", chain["clock"]):
                inputs.append(bits_in[index])
                outputs.append(bits_out[index])
            elif position + 1 < len(steps) and steps[position + 1][2][index] != bits_out[index]:
                held += 1
        delay, inverted = chain_delay(inputs, outputs)
        if delay is None:
            failures.append(f"chain {index}: the pattern never reaches scan_out[{index}]")
            log(f"chain {index:2d}: FAIL, pattern not seen, last outputs {''.join(outputs[-16:])}")
            continue
        problems = []
        if delay != chain["length"]:
            problems.append(f"length {delay}, traced {chain['length']}")
        if inverted != chain["inverted"]:
            problems.append(f"{'inverted' if inverted else 'not inverted'}, against the trace")
        if held:
            problems.append(f"output moved in {held} steps that did not clock {chain['clock']}")
        failures += [f"chain {index}: {problem}" for problem in problems]
        log(f"chain {index:2d} on {chain['clock']:7s}: {delay} flops, "
            f"{'inverted' if inverted else 'not inverted'}, {len(inputs) - delay} bits matched"
            f"{', FAIL' if problems else ''}")

    for failure in failures:
        log(f"  {failure}")
    log("FAIL" if failures else f"PASS, {len(expected['chains'])} chains shift")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="trace the chains and write the testbench")
    setup.add_argument("netlist")
    setup.add_argument("--cells", required=True, help="cell models")
    setup.add_argument("--model", action="append", default=[], help="a macro model")
    setup.add_argument("--bad-input", help="a case of tests/cases to apply to the netlist")
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="read the simulation log")
    verdict.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        return prepare(args) if args.command == "prepare" else judge(args)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        log(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
