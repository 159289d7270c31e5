#!/usr/bin/env python3
"""Power grid before and after a metal change."""

import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

SUPPLIES = ("VDD", "VSS")
ROUTE_STATES = ("ROUTED", "FIXED", "COVER", "SHIELD")
NET_PROPERTIES = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP", "PROPERTY")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
METAL = re.compile(r"^(M\d+|Pad)$")
KIND_NAMES = {"FOLLOWPIN": "rails", "STRIPE": "straps", "DRCFILL": "fill", "RING": "ring", "COREWIRE": "core wire",
              "BLOCKWIRE": "block wire", "IOWIRE": "io wire", "PADRING": "pad ring", "BLOCKRING": "block ring"}
MOVE_UM = 1.0


def log(message):
    print(f"power-grid: {message}", flush=True)


class Unreadable(Exception):
    pass


def statements(lines, section):
    """Token lists of the statements of a section, each ending at its semicolon."""
    tokens = []
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words[1:2] != [section]:
                raise Unreadable(f"line {number}: '{line.strip()}' ends no {section} section")
            return
        tokens += words
        if tokens[-1].endswith(";"):
            if tokens[-1] != ";":
                tokens[-1:] = [tokens[-1][:-1], ";"]
            yield number, tokens
            tokens = []
    raise Unreadable(f"the {section} section has no END")


def read_point(tokens, index, previous):
    """A point and the index past it; a star repeats the previous point's coordinate."""
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise Unreadable(f"point '{' '.join(tokens[index:end + 1])}'")
    point = []
    for axis, value in enumerate(values):
        if value == "*":
            if previous is None:
                raise Unreadable("a star in the first point of a route")
            point.append(previous[axis])
        else:
            point.append(int(value))
    return tuple(point), end + 1


class Wiring:
    """Special wiring of the supply nets, each shape as a tuple that compares by place and size."""

    def __init__(self):
        self.dbu = None
        self.vias = {}
        self.via_layers = {}
        self.nets = {}
        self.sections = set()

    def read_via(self, tokens):
        name = tokens[1]
        self.vias[name] = " ".join(tokens[2:-1])
        layers = []
        if "LAYERS" in tokens:
            index = tokens.index("LAYERS")
            layers = [tokens[index + 1], tokens[index + 3]]
        else:
            for index, word in enumerate(tokens[:-1]):
                if word in ("RECT", "POLYGON") and METAL.match(tokens[index + 1]):
                    layers.append(tokens[index + 1])
        self.via_layers[name] = sorted(set(layers))

    def read_net(self, tokens):
        if tokens[0] != "-" or len(tokens) < 3:
            raise Unreadable(f"'{' '.join(tokens[:6])}' starts no net")
        name = tokens[1]
        if name not in SUPPLIES:
            return
        header, shapes = [], Counter()
        index = 2
        while tokens[index] == "(":
            end = tokens.index(")", index)
            header.append(" ".join(tokens[index:end + 1]))
            index = end + 1
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise Unreadable(f"net {name}: '{tokens[index]}' where a '+' belongs")
            keyword = tokens[index + 1]
            if keyword in ROUTE_STATES:
                start = index + (3 if keyword == "SHIELD" else 2)
                index = self.read_routes(name, keyword, tokens, start, shapes)
            elif keyword in ("RECT", "POLYGON"):
                index = self.read_polygon(name, keyword, tokens, index + 2, shapes)
            elif keyword == "VIA":
                index = self.read_placed_via(tokens, index + 2, shapes)
            elif keyword in NET_PROPERTIES:
                end = index + 2
                while tokens[end] not in ("+", ";"):
                    end += 1
                header.append(" ".join(tokens[index:end]))
                index = end
            else:
                raise Unreadable(f"net {name}: unknown item '+ {keyword}'")
        if name in self.nets:
            raise Unreadable(f"net {name} is listed twice")
        self.nets[name] = {"header": header, "shapes": shapes}

    def read_routes(self, net, state, tokens, index, shapes):
        """Each wire segment and via of the routes after a ROUTED, FIXED, COVER or SHIELD."""
        while True:
            layer, width = tokens[index], tokens[index + 1]
            if not METAL.match(layer) or not width.isdigit():
                raise Unreadable(f"net {net}: route starts '{layer} {width}'")
            index += 2
            kind, style, mask, previous = "", "", "", None
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE"):
                if tokens[index + 1] == "SHAPE":
                    kind = tokens[index + 2]
                else:
                    style = tokens[index + 2]
                index += 3
            while True:
                word = tokens[index]
                if word == "(":
                    point, index = read_point(tokens, index, previous)
                    if previous is not None:
                        ends = tuple(sorted((previous, point)))
                        shapes[("wire", state, layer, kind, int(width), style, mask) + ends] += 1
                    previous, mask = point, ""
                elif word == "MASK":
                    mask, index = tokens[index + 1], index + 2
                elif word in ("NEW", "+", ";"):
                    break
                else:
                    if previous is None:
                        raise Unreadable(f"net {net}: via {word} before any point")
                    index += 1
                    orient = ""
                    if tokens[index] in ORIENTS:
                        orient, index = tokens[index], index + 1
                    array = ""
                    if tokens[index] == "DO":
                        array, index = " ".join(tokens[index:index + 8]), index + 8
                    shapes[("via", state, word, kind, orient, array, mask, previous[:2])] += 1
                    mask = ""

                    # Go on in the via's other metal, which a following point is drawn in
                    if tokens[index] == "(":
                        others = [other for other in self.via_layers.get(word, []) if other != layer]
                        if len(others) != 1:
                            raise Unreadable(f"net {net}: the route goes on past via {word}, whose layers the "
                                             "DEF does not give")
                        layer = others[0]
            if tokens[index] != "NEW":
                return index
            index += 1

    def read_polygon(self, net, keyword, tokens, index, shapes):
        layer = tokens[index]
        index += 1
        mask = ""
        if tokens[index] == "+" and tokens[index + 1] == "MASK":
            mask, index = tokens[index + 2], index + 3
        points, previous = [], None
        while tokens[index] == "(":
            previous, index = read_point(tokens, index, previous)
            points.append(previous[:2])
        if len(points) < 2:
            raise Unreadable(f"net {net}: {keyword} on {layer} with {len(points)} points")
        shapes[(keyword.lower(), "", layer, keyword, 0, "", mask) + tuple(points)] += 1
        return index

    def read_placed_via(self, tokens, index, shapes):
        name = tokens[index]
        index += 1
        orient = ""
        if tokens[index] in ORIENTS:
            orient, index = tokens[index], index + 1
        previous = None
        while tokens[index] == "(":
            previous, index = read_point(tokens, index, previous)
            shapes[("via", "", name, "VIA", orient, "", "", previous[:2])] += 1
        return index


def read_wiring(path):
    """The supply nets' special wiring of a DEF, streamed section by section."""
    wiring = Wiring()
    with open(path) as text:
        lines = enumerate(text, start=1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                wiring.dbu = int(float(words[3]))
            elif words[0] in ("VIAS", "SPECIALNETS"):
                section = words[0]
                wiring.sections.add(section)
                for where, tokens in statements(lines, section):
                    try:
                        wiring.read_via(tokens) if section == "VIAS" else wiring.read_net(tokens)
                    except (IndexError, ValueError, Unreadable) as error:
                        raise Unreadable(f"the statement ending on line {where}: {error}") from error

                # Stop once both sections are in, since the signal nets that follow are most of the file
                if wiring.sections == {"VIAS", "SPECIALNETS"}:
                    break
    return wiring


def shape_row(shape):
    """Table row of a shape: its layer or via name, and its kind."""
    return shape[2], shape[3]


def describe(shape, dbu):
    def um(point):
        return f"( {point[0] / dbu:.3f} {point[1] / dbu:.3f} )"
    if shape[0] == "via":
        text = f"via {shape[2]} at {um(shape[7])}"
        return text + (f" {shape[4]}" if shape[4] else "") + (f" {shape[5]}" if shape[5] else "")
    if shape[0] == "wire":
        kind = KIND_NAMES.get(shape[3], shape[3] or "wire")
        return f"{shape[2]} {kind} {shape[4] / dbu:.3f} um wide, {um(shape[7])} to {um(shape[8])}"
    return f"{shape[2]} {shape[0]} " + " ".join(um(point) for point in shape[7:])


def moved_form(shape):
    """A shape with its place taken out, so that a moved shape matches its old self."""
    if shape[0] == "via":
        return shape[:7], shape[7]
    if shape[0] == "wire":
        start, end = shape[7], shape[8]
        return shape[:7] + ((end[0] - start[0], end[1] - start[1]) + start[2:] + end[2:],), start[:2]
    return None, None


def pair_moves(removed, added):
    """Removed and added shapes of one net paired into moves by shape and size, and those left over."""
    pending = {}
    for shape in sorted(added.elements()):
        form, place = moved_form(shape)
        if form is not None:
            pending.setdefault(form, []).append((place, shape))
    moves, lost = [], []
    for shape in sorted(removed.elements()):
        form, place = moved_form(shape)
        candidates = pending.get(form)
        if not candidates:
            lost.append(shape)
            continue

        # Take the nearest new place of the same shape
        best = min(range(len(candidates)), key=lambda i: abs(candidates[i][0][0] - place[0])
                   + abs(candidates[i][0][1] - place[1]))
        new_place, new_shape = candidates.pop(best)
        moves.append((shape, new_shape, (new_place[0] - place[0], new_place[1] - place[1])))
    gained = [shape for candidates in pending.values() for _, shape in candidates]
    return moves, lost, sorted(gained)


def print_table(start, final, differ):
    rows = {}
    for column, wiring in enumerate((start, final)):
        for net in wiring.nets.values():
            for shape, count in net["shapes"].items():
                rows.setdefault(shape_row(shape), [0, 0, 0])[column] += count
    for row, count in differ.items():
        rows.setdefault(row, [0, 0, 0])[2] += count
    print(f"    {'layer or via':36} {'kind':10} {'start':>8} {'final':>8} {'differ':>7}")

    # List wires by layer, then vias by name
    def order(row):
        via = not METAL.match(row[0])
        return via, check_floorplan.natural_key(row[0]), row[1]
    for row in sorted(rows, key=order):
        counts = rows[row]
        print(f"    {row[0]:36} {KIND_NAMES.get(row[1], row[1] or '-'):10} {counts[0]:8} {counts[1]:8} {counts[2]:7}")
    totals = [sum(counts[i] for counts in rows.values()) for i in range(3)]
    print(f"    {'all shapes':36} {'':10} {totals[0]:8} {totals[1]:8} {totals[2]:7}")


def compare(start, final, results):
    dbu = start.dbu
    differ = Counter()

    # Compare the definitions of the vias that the supply nets use
    used = set()
    for wiring in (start, final):
        for net in wiring.nets.values():
            used |= {shape[2] for shape in net["shapes"] if shape[0] == "via"}
    problems = []
    for name in sorted(used, key=check_floorplan.natural_key):
        before, after = start.vias.get(name), final.vias.get(name)
        if before != after:
            problems.append(f"via {name} is " + ("defined only in the final DEF" if before is None else
                                                 "defined only in the start DEF" if after is None else
                                                 "defined differently in the final DEF"))
    results.report("via definitions", problems, f"({len(used)} vias used by {' and '.join(SUPPLIES)})")

    # Compare each net's connections and shapes
    for name in SUPPLIES:
        before, after = start.nets[name], final.nets[name]
        problems = []
        if before["header"] != after["header"]:
            problems.append(f"connections or properties differ: '{' '.join(before['header'])}' in the start DEF, "
                            f"'{' '.join(after['header'])}' in the final DEF")
        removed = before["shapes"] - after["shapes"]
        added = after["shapes"] - before["shapes"]
        moves, lost, gained = pair_moves(removed, added)
        for shape, _, step in moves:
            differ[shape_row(shape)] += 1
            problems.append(f"{describe(shape, dbu)} moved by ({step[0] / dbu:+.3f}, {step[1] / dbu:+.3f}) um")
        for shape in lost:
            differ[shape_row(shape)] += 1
            problems.append(f"{describe(shape, dbu)} removed")
        for shape in gained:
            differ[shape_row(shape)] += 1
            problems.append(f"{describe(shape, dbu)} added")
        count = sum(before["shapes"].values())
        results.report(f"{name} wiring", problems, f"({count} shapes in the start DEF, {len(moves)} moved, "
                       f"{len(lost)} removed, {len(gained)} added)")
    return differ


def check(args):
    started = time.time()
    results = check_floorplan.Results(prefix="power-grid: ")

    # Read both layouts
    wirings = []
    for role, path in (("start", args.start), ("final", args.final)):
        reason = None
        if not Path(path).is_file():
            reason = f"missing {role} DEF {path}"
        else:
            log(f"reading the {role} DEF {path}")
            read_started = time.time()
            try:
                wiring = read_wiring(path)
            except (Unreadable, OSError, UnicodeDecodeError) as error:
                reason = f"cannot read the {role} DEF {path}, {error}"
            else:
                absent = [] if "SPECIALNETS" in wiring.sections else ["SPECIALNETS"]
                absent += [f"net {name} in SPECIALNETS" for name in SUPPLIES if name not in wiring.nets]
                if wiring.dbu is None:
                    absent.insert(0, "UNITS")
                if absent:
                    reason = f"no {absent[0]} in the {role} DEF {path}"
                else:
                    counts = ", ".join(f"{name} {sum(wiring.nets[name]['shapes'].values())}" for name in SUPPLIES)
                    log(f"{role}: {counts} shapes, {len(wiring.vias)} vias defined, "
                        f"read in {time.time() - read_started:.1f} s")
        if reason:
            results.report("read", [reason])
            log(f"{results.passed} passed, {results.failed} failed in {time.time() - started:.1f} s")
            return 1
        wirings.append(wiring)
    start, final = wirings
    if start.dbu != final.dbu:
        results.report("read", [f"units differ, {start.dbu} per um in the start DEF and {final.dbu} in the final"])
        log(f"{results.passed} passed, {results.failed} failed in {time.time() - started:.1f} s")
        return 1
    results.report("read", [], f"({' and '.join(SUPPLIES)} in both DEFs, {start.dbu} units per um)")

    # Compare and tabulate
    differ = compare(start, final, results)
    log("shapes of the supply nets by layer and via")
    print_table(start, final, differ)
    log(f"{results.passed} passed, {results.failed} failed in {time.time() - started:.1f} s")
    return 1 if results.failed else 0


def write_moved(args):
    """A copy of the start DEF with the first M5 strap of VDD moved east, to see the check fail."""
    pattern = re.compile(r"^(\s*(?:NEW|\+ ROUTED|\+ FIXED) M5 \d+ \+ SHAPE STRIPE \( )(-?\d+)( -?\d+ \) \( )(-?\d+)"
                         r"( -?\d+ \).*)$")
    section, net, dbu, moved = None, None, None, None
    Path(args.write_moved).parent.mkdir(parents=True, exist_ok=True)
    with open(args.start) as source, open(args.write_moved, "w") as copy:
        for line in source:
            if moved is None:
                words = line.split()
                if words[:1] == ["UNITS"]:
                    dbu = int(float(words[3]))
                elif words[:1] == ["SPECIALNETS"]:
                    section = "SPECIALNETS"
                elif words[:2] == ["END", "SPECIALNETS"]:
                    section = None
                elif section and words[:1] == ["-"]:
                    net = words[1]
                match = pattern.match(line) if section and net == "VDD" and dbu else None
                if match:
                    step = round(MOVE_UM * dbu)
                    line = (f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}"
                            f"{int(match.group(4)) + step}{match.group(5)}\n")
                    moved = match.group(0).strip()
            copy.write(line)
    if moved is None:
        log(f"FAIL no M5 strap of VDD found in {args.start}, nothing moved")
        return 1
    log(f"moved the M5 strap '{moved}' of VDD by {MOVE_UM:.3f} um east in {args.write_moved}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="layout before the change (DEF)")
    parser.add_argument("final", nargs="?", help="layout after the change (DEF)")
    parser.add_argument("--write-moved", metavar="COPY",
                        help="write a copy of the start DEF with one M5 strap moved, instead of comparing")
    args = parser.parse_args()
    if args.write_moved:
        return write_moved(args)
    if not args.final:
        parser.error("give the final DEF, or --write-moved")
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
