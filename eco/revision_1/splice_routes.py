#!/usr/bin/env python3
"""Routed nets of revision 1 spliced into its layout."""

import argparse
import re
import sys
from pathlib import Path


def log(message):
    print(f"splice: {message}", flush=True)


def read_nets(path):
    """The text before, in and after the NETS section, and each net's entry in it by name."""
    text = Path(path).read_text()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no NETS section")
    body = match.group(2)
    entries = {}
    order = []
    for entry in re.findall(r"^\s*- .*?;\n", body, re.M | re.S):
        name = entry.split()[1]
        if name in entries:
            raise ValueError(f"{path} holds net {name} twice")
        entries[name] = entry
        order.append(name)
    if len(entries) != int(match.group(1)):
        raise ValueError(f"{path} declares {match.group(1)} nets and holds {len(entries)}")
    return text[:match.start()], entries, order, text[match.end():]


def header(entry):
    """A net's pins and properties, without its wiring."""
    words = re.split(r"\s\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", entry, maxsplit=1)[0].split()
    return words[:-1] if words[-1] == ";" else words


def pin_count(entry):
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", " ".join(header(entry))))


def is_routed(entry):
    return re.search(r"\+ (ROUTED|FIXED)\b", entry) is not None


def names_in(path):
    return [line.split("\t")[0].strip() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="release 1.2's final DEF")
    parser.add_argument("change", help="DEF with the change made and its nets unrouted")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("--changed", required=True, help="nets that the change altered")
    parser.add_argument("--rerouted", required=True, help="held nets that the router routed anew")
    parser.add_argument("--out", required=True, help="DEF to write")
    args = parser.parse_args()

    try:
        log(f"reading {args.start}, {args.change} and {args.routed}")
        _, start, _, _ = read_nets(args.start)
        before, change, order, after = read_nets(args.change)
        _, routed, _, _ = read_nets(args.routed)
        changed = names_in(args.changed)
        rerouted = names_in(args.rerouted)
    except (OSError, ValueError) as error:
        log(f"FAIL: {error}")
        return 1
    wanted = set(changed) | set(rerouted)
    failures = 0

    # Take each routed net from the routing session, with the pins of the change
    for name in sorted(wanted):
        if name not in routed or name not in change:
            log(f"FAIL: net {name} is missing from the {'routing session' if name not in routed else 'change'}")
            failures += 1
            continue
        if header(routed[name]) != header(change[name]):
            log(f"FAIL: net {name} has other pins or properties in the routing session")
            failures += 1
            continue
        if not is_routed(routed[name]) and pin_count(change[name]) > 1:
            log(f"FAIL: net {name} has no wiring after routing")
            failures += 1
        change[name] = routed[name]
    extra = sorted(name for name, entry in routed.items() if name not in wanted and is_routed(entry))
    if extra:
        log(f"FAIL: the routing session routed {len(extra)} nets that were held, first {extra[0]}")
        failures += 1

    # Hold every other net to its entry in release 1.2
    moved = [name for name in order if name not in wanted and change[name] != start.get(name)]
    for name in moved[:10]:
        log(f"FAIL: net {name} differs from release 1.2 but is neither changed nor rerouted")
    failures += len(moved)
    removed = sorted(set(start) - set(change))
    for name in removed[:10]:
        log(f"FAIL: net {name} of release 1.2 is gone")
    failures += len(removed)
    existing = [name for name in changed if name in start]
    log(f"{len(order)} nets: {len(changed)} changed ({len(changed) - len(existing)} new), {len(rerouted)} held nets "
        f"routed anew, {len(order) - len(wanted)} equal to release 1.2")
    log(f"nets_rerouted {len(existing) + len(rerouted)} (changed nets that existed, and held nets routed anew)")

    if failures:
        log(f"FAIL: {failures} faults, nothing written")
        return 1
    body = "".join(change[name] for name in order)
    Path(args.out).write_text(f"{before}NETS {len(order)} ;\n{body}END NETS\n{after}")
    log(f"pass: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
