#!/usr/bin/env python3
"""Unknown outputs after reset, four-state."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TESTBENCH = PROJECT / "scripts" / "reset_unknowns_tb.sv"
ORDERS = ("controller_first", "register_first")

# Outputs left out of the check, each with its reason
UNCHECKED = {
    "dfi0_wrdata": "carries the master's write data, which this run leaves unknown on purpose",
    "dfi1_wrdata": "carries the master's write data, which this run leaves unknown on purpose",
    "scan_out": "shifts out the last flop of each chain, read only in shift mode",
}

# Outputs checked only while their valid output is 1
QUALIFIED = {
    "axi_rid": "axi_rvalid",
    "axi_rdata": "axi_rvalid",
    "axi_rresp": "axi_rvalid",
    "axi_rlast": "axi_rvalid",
}

EXPECTED_TRAFFIC = {"read_beats": 2, "write_responses": 1}
ID_REGISTER = "4c364d43"


def log(message):
    print(f"reset check: {message}", flush=True)


def output_ports(path):
    """Output ports of the first module in a Verilog file, ANSI or not."""
    text = Path(path).read_text()
    start = re.search(r"^\s*module\s+\w+", text, re.M)
    end = text.find("endmodule", start.end())
    body = re.sub(r"//[^\n]*", "", text[start.end():end])
    return sorted(set(re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body)))


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("simulation.log", "expected.json", "files.f"):
        (out / stale).unlink(missing_ok=True)

    # Gather the design files, on a patched copy for a bad input
    if args.netlist:
        design = [args.netlist]
        top_file = args.netlist
    else:
        description = json.loads(Path(args.design).read_text())
        design = description["files"]
        top_file = next(name for name in design if Path(name).stem == description["top"])
    if args.bad_input:
        copy = out / "source"
        shutil.rmtree(copy, ignore_errors=True)
        for name in design:
            (copy / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(name, copy / name)
        log(f"bad input: applying {args.bad_input}")
        with open(args.bad_input) as patch:
            subprocess.run(["patch", "-p1", "-d", str(copy)], stdin=patch, check=True)
        design = [str(copy / name) for name in design]

    # Write the file list
    files = ["--top reset_unknowns_tb", "--timescale 1ns/1ps"] + design + [os.path.relpath(TESTBENCH)]
    files += [f"-v {args.cells}"] + [f"-v {model}" for model in args.model]
    files.append(f"+release={args.release}")
    (out / "files.f").write_text("\n".join(files) + "\n")
    outputs = output_ports(top_file)
    (out / "expected.json").write_text(json.dumps({"outputs": outputs, "release": args.release,
                                                   "design": "netlist" if args.netlist else "RTL"}, indent=1))
    log(f"{out}: {'netlist ' + args.netlist if args.netlist else 'RTL'}, release {args.release}, "
        f"{len(outputs)} output ports")
    return 0


def judge_run(out):
    """Check one run's log and return its failures."""
    expected = json.loads((out / "expected.json").read_text())
    lines = (out / "simulation.log").read_text().splitlines()
    failures = []

    # Read the log
    watched = {}
    unknown = {}
    cycles = 0
    done = None
    traffic = {}
    identity = None
    order = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "WATCH":
            watched.update({port: None for port in words[1:]})
        elif words[0] == "WATCH_WHEN":
            watched.update({port: words[1] for port in words[2:]})
        elif words[0] == "CYCLE":
            cycles += 1
        elif words[0] == "UNKNOWN":
            if len(words) != 4:
                failures.append(f"unparsed line: {line}")
                continue
            unknown.setdefault(words[2], []).append((int(words[1]), words[3]))
        elif line.startswith("RESET ORDER"):
            order = words[2]
        elif line.startswith("RESET TRAFFIC"):
            traffic = {words[k]: int(words[k + 1]) for k in range(2, len(words) - 1, 2)}
        elif line.startswith("RESET REGISTER ID"):
            identity = words[3].lower()
        elif line.startswith("RESET DONE"):
            done = int(words[2])

    # Make sure the run finished and watched every output
    if order != expected["release"]:
        failures.append(f"the log shows release order {order}, not {expected['release']}")
    if done is None or cycles != done:
        failures.append(f"the run did not finish: {cycles} cycles checked, end line {done}")
    missing = [port for port in expected["outputs"] if port not in watched and port not in UNCHECKED]
    if missing:
        failures.append(f"outputs not watched by the testbench: {', '.join(missing)}")
    for port, qualifier in watched.items():
        if qualifier != QUALIFIED.get(port):
            failures.append(f"{port} is watched {'with ' + qualifier if qualifier else 'always'}, "
                            f"against {QUALIFIED.get(port) or 'always'} here")
    if traffic != EXPECTED_TRAFFIC:
        failures.append(f"the traffic after reset did not complete: {traffic or 'no report'}")
    if identity != ID_REGISTER:
        failures.append(f"the register read after reset returned {identity}, not {ID_REGISTER}")

    # Judge the unknown outputs
    for port in sorted(unknown):
        if port in UNCHECKED:
            continue
        first_cycle, value = unknown[port][0]
        failures.append(f"{port} unknown in {len(unknown[port])} cycles from cycle {first_cycle} ({value})")
    log(f"{out}: {expected['design']}, {order}, {cycles} cycles, traffic {traffic}, "
        f"{len(failures)} problems")
    return failures


def judge(args):
    failures = []
    for folder in args.out:
        try:
            problems = judge_run(Path(folder))
        except (OSError, ValueError, KeyError) as error:
            problems = [f"cannot read the run: {error}"]
        failures += [f"{folder}: {problem}" for problem in problems]
    for port, reason in UNCHECKED.items():
        log(f"not checked: {port}, {reason}")
    for port, qualifier in QUALIFIED.items():
        log(f"checked only while {qualifier} is 1: {port}")
    for failure in failures:
        log(f"  {failure}")
    log("FAIL" if failures else f"PASS, no control output unknown after reset in {len(args.out)} runs")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="write the file list of one run")
    setup.add_argument("--netlist", help="simulate this netlist instead of the RTL")
    setup.add_argument("--design", default=str(PROJECT / "design.json"), help="design description of the RTL")
    setup.add_argument("--cells", required=True, help="cell models")
    setup.add_argument("--model", action="append", default=[], help="a macro model")
    setup.add_argument("--release", choices=ORDERS, required=True)
    setup.add_argument("--bad-input", help="a patch of tests/cases to apply to a copy of the design")
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="read the simulation logs")
    verdict.add_argument("--out", nargs="+", required=True)
    args = parser.parse_args()

    try:
        return prepare(args) if args.command == "prepare" else judge(args)
    except (OSError, ValueError, KeyError, StopIteration, subprocess.CalledProcessError) as error:
        log(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
