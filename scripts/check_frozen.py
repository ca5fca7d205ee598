#!/usr/bin/env python3
"""Macros and power grid of a revision's final DEF against the base revision's."""

import argparse
import sys
from collections import Counter

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SUPPLY_USES = {"POWER", "GROUND"}
WIRE_KINDS = {"wire", "rect", "polygon"}

# DEF orders its sections, and the grid is the last one read, so reading
# stops at its end and never reaches the signal nets
SECTIONS = ("VIAS", "COMPONENTS", "SPECIALNETS")
LAST_SECTION = "SPECIALNETS"
CHECK_OF_SECTION = {"VIAS": "frozen_grid", "COMPONENTS": "frozen_macros", "SPECIALNETS": "frozen_grid"}
CHECKS = ("frozen_macros", "frozen_grid")


class DefError(Exception):
    pass


def read_block_masters(paths):
    masters = set()
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    # Only the macro's own class counts, since a PORT has a
                    # CLASS of its own
                    if len(words) > 1 and words[1].rstrip(";") == "BLOCK":
                        masters.add(macro)
                    macro = None
    return masters


# Reading
class Statements:
    def __init__(self, declared):
        self.declared = declared
        self.items = []


def read_sections(path):
    """Statements of the wanted sections, each as its tokens and their line numbers."""
    sections = {}
    current = None
    tokens, lines = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in SECTIONS:
                    if words[0] in sections:
                        raise DefError(CHECK_OF_SECTION[words[0]], f"line {number}: a second {words[0]} section")
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise DefError(CHECK_OF_SECTION[words[0]], f"line {number}: cannot parse '{line.strip()}'")
                    current = words[0]
                    sections[current] = Statements(int(words[1]))
                continue

            if words[0] == "END" and words[1:] == [current]:
                if tokens:
                    raise DefError(CHECK_OF_SECTION[current], f"line {lines[0]}: statement without ';'")
                if current == LAST_SECTION:
                    return sections
                current = None
                continue

            for word in words:
                if word == ";":
                    sections[current].items.append((tokens, lines))
                    tokens, lines = [], []
                elif word.startswith("#"):
                    break
                else:
                    tokens.append(word)
                    lines.append(number)

    if current:
        raise DefError(CHECK_OF_SECTION[current], f"no END {current}")
    return sections


def expect(tokens, index, word):
    if tokens[index] != word:
        raise ValueError(f"'{word}' expected")


def parse_point(tokens, index, previous):
    """A routing point '( x y [ext] )', where '*' repeats the previous coordinate."""
    expect(tokens, index, "(")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise ValueError("point of two or three values expected")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ValueError("'*' without a previous point")
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return (coordinates[0], coordinates[1], extension), end + 1


def parse_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError("'- name master' expected")
    name, master = tokens[1], tokens[2]
    place = ("UNPLACED",)
    halo = None
    index = 3
    while index < len(tokens):
        expect(tokens, index, "+")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            point, index = parse_point(tokens, index, None)
            orientation = tokens[index]
            if orientation not in ORIENTATIONS:
                raise ValueError(f"orientation '{orientation}'")
            place = (keyword, point[0], point[1], orientation)
            index += 1
        elif keyword == "UNPLACED":
            place = ("UNPLACED",)
        elif keyword in ("SOURCE", "EEQMASTER", "WEIGHT", "REGION", "MASKSHIFT"):
            index += 1
        elif keyword == "HALO":
            soft = tokens[index] == "SOFT"
            index += soft
            halo = (soft, *(int(value) for value in tokens[index:index + 4]))
            index += 4
        elif keyword == "ROUTEHALO":
            index += 3
        elif keyword == "PROPERTY":
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise ValueError(f"'+ {keyword}'")
    return name, master, place, halo


def read_components(statements):
    components = {}
    for tokens, lines in statements.items:
        try:
            name, master, place, halo = parse_component(tokens)
        except (ValueError, IndexError) as error:
            raise DefError("frozen_macros", f"line {lines[0]}: cannot parse component ({error})")
        if name in components:
            raise DefError("frozen_macros", f"line {lines[0]}: component {name} given twice")
        components[name] = (master, place, halo)
    if len(components) != statements.declared:
        raise DefError("frozen_macros", f"COMPONENTS declares {statements.declared}, holds {len(components)}")
    return components


def read_vias(statements):
    vias = {}
    for tokens, lines in statements.items:
        if len(tokens) < 2 or tokens[0] != "-":
            raise DefError("frozen_grid", f"line {lines[0]}: cannot parse via definition")
        vias[tokens[1]] = " ".join(tokens[2:])
    return vias


# Power grid
class WireParser:
    """Shapes and vias of one special net, each as a tuple that compares exactly."""

    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.shapes = Counter()

    def word(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def path(self, status):
        tokens = self.tokens
        layer, width = tokens[self.index], int(tokens[self.index + 1])
        self.index += 2
        attributes = {"SHAPE": None, "STYLE": None, "MASK": None}
        while self.word() == "+" and self.word(1) in attributes:
            attributes[self.word(1)] = self.word(2)
            self.index += 3
        shape, style, mask = attributes["SHAPE"], attributes["STYLE"], attributes["MASK"]

        previous = None
        segments = 0
        item_mask = None
        while self.index < len(tokens):
            word = tokens[self.index]
            if word in ("+", "NEW"):
                break
            if word == "(":
                point, self.index = parse_point(tokens, self.index, previous)
                if previous is not None:
                    ends = tuple(sorted((previous, point), key=lambda end: (end[0], end[1], end[2] or 0)))
                    self.shapes[("wire", status, layer, width, shape, style, item_mask or mask, *ends)] += 1
                    segments += 1
                previous = point
                item_mask = None
            elif word == "MASK":
                item_mask = tokens[self.index + 1]
                self.index += 2
            else:
                if previous is None:
                    raise ValueError(f"via {word} before any point")
                self.index += 1
                orientation = None
                if self.word() in ORIENTATIONS:
                    orientation = self.word()
                    self.index += 1
                array = None
                if self.word() == "DO":
                    array = tuple(tokens[self.index + 1:self.index + 8:2])
                    expect(tokens, self.index + 2, "BY")
                    expect(tokens, self.index + 4, "STEP")
                    self.index += 7
                self.shapes[("via", status, layer, word, orientation, previous[0], previous[1],
                             shape, array, item_mask)] += 1
                segments += 1
                item_mask = None
        if previous is None:
            raise ValueError("path without a point")
        if not segments:
            self.shapes[("wire", status, layer, width, shape, style, mask, previous, previous)] += 1

    def points_until_option(self):
        points = []
        while self.word() == "(":
            point, self.index = parse_point(self.tokens, self.index, points[-1] if points else None)
            points.append(point)
        return tuple(points)

    def mask_option(self):
        if self.word() == "+" and self.word(1) == "MASK":
            self.index += 3
            return self.tokens[self.index - 1]
        return None

    def net(self):
        tokens = self.tokens
        expect(tokens, 0, "-")
        name = tokens[1]
        use = None
        self.index = 2

        # Connections: the '( * pin )' lists are left out, because cells
        # added by a revision change them while the grid stays
        while self.word() == "(":
            self.index = tokens.index(")", self.index) + 1

        while self.index < len(tokens):
            expect(tokens, self.index, "+")
            keyword = tokens[self.index + 1]
            self.index += 2
            if keyword == "USE":
                use = tokens[self.index]
                self.index += 1
            elif keyword in ("VOLTAGE", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT"):
                self.index += 1
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while self.index < len(tokens) and tokens[self.index] != "+":
                    self.index += 1
            elif keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                status = keyword
                if keyword == "SHIELD":
                    status = f"SHIELD {tokens[self.index]}"
                    self.index += 1
                self.path(status)
                while self.word() == "NEW":
                    self.index += 1
                    self.path(status)
            elif keyword in ("RECT", "POLYGON"):
                layer = tokens[self.index]
                self.index += 1
                mask = self.mask_option()
                points = self.points_until_option()
                if keyword == "RECT" and len(points) != 2 or len(points) < 2:
                    raise ValueError(f"{keyword} with {len(points)} points")
                if keyword == "RECT":
                    (x1, y1, _), (x2, y2, _) = points
                    points = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                self.shapes[(keyword.lower(), "RECT", layer, None, None, None, mask, points)] += 1
            elif keyword == "VIA":
                via = tokens[self.index]
                self.index += 1
                mask = self.mask_option()
                orientation = None
                if self.word() in ORIENTATIONS:
                    orientation = self.word()
                    self.index += 1
                points = self.points_until_option()
                if not points:
                    raise ValueError(f"VIA {via} without a point")
                for x, y, _ in points:
                    self.shapes[("via", "VIA", None, via, orientation, x, y, None, None, mask)] += 1
            else:
                raise ValueError(f"'+ {keyword}'")
        return name, use, self.shapes


def read_supply_nets(statements):
    nets = {}
    for tokens, lines in statements.items:
        parser = WireParser(tokens)
        try:
            name, use, shapes = parser.net()
        except (ValueError, IndexError) as error:
            at = lines[min(parser.index, len(lines) - 1)] if lines else "?"
            raise DefError("frozen_grid", f"line {at}: cannot parse special net ({error})")
        if use in SUPPLY_USES:
            if name in nets:
                raise DefError("frozen_grid", f"line {lines[0]}: special net {name} given twice")
            nets[name] = (use, shapes)
    if len(statements.items) != statements.declared:
        raise DefError("frozen_grid", f"SPECIALNETS declares {statements.declared}, holds {len(statements.items)}")
    return nets


def read_layout(path):
    """Components, via definitions and supply nets, or the error that stopped each check."""
    layout = {"components": None, "vias": {}, "nets": None}
    errors = {}
    try:
        sections = read_sections(path)
    except OSError as error:
        return layout, {check: f"cannot read {path}: {error.strerror}" for check in CHECKS}
    except DefError as error:
        return layout, {check: f"{path}: {error.args[1]}" for check in CHECKS}
    for section in SECTIONS[1:]:
        if section not in sections:
            errors[CHECK_OF_SECTION[section]] = f"{path}: no {section} section"

    for section, reader, key in (("COMPONENTS", read_components, "components"),
                                 ("SPECIALNETS", read_supply_nets, "nets"),
                                 ("VIAS", read_vias, "vias")):
        if section in sections:
            try:
                layout[key] = reader(sections[section])
            except DefError as error:
                check, message = error.args
                errors.setdefault(check, f"{path}: {message}")
    return layout, errors


# Reports
def describe_place(record):
    master, place, halo = record
    text = f"{master} {place[0]}"
    if len(place) == 4:
        text += f" ( {place[1]} {place[2]} ) {place[3]}"
    if halo:
        text += f" HALO {' '.join(str(value) for value in halo)}"
    return text


def describe_shape(shape):
    if shape[0] == "via":
        _, status, layer, via, orientation, x, y, kind, array, mask = shape
        text = f"via {via} at ( {x} {y} )"
        text += f" {orientation}" if orientation else ""
        text += f" DO {' '.join(array)}" if array else ""
        return text + f", {status} {layer or ''} {kind or ''}".rstrip()
    if shape[0] == "wire":
        _, status, layer, width, kind, style, mask, start, end = shape
        ends = " ".join(f"( {x} {y}{'' if extension is None else f' {extension}'} )" for x, y, extension in (start, end))
        return f"{layer} width {width} {kind or ''} {ends}, {status}"
    return f"{shape[0]} {shape[2]} {shape[7]}"


def layer_counts(shapes):
    wires = Counter()
    vias = Counter()
    for shape, count in shapes.items():
        if shape[0] == "via":
            vias[shape[3]] += count
        else:
            wires[shape[2]] += count
    return wires, vias


def count_text(counts):
    return ", ".join(f"{key} {counts[key]}" for key in sorted(counts)) or "none"


def compare_macros(base, revision, masters):
    base_macros = {name: record for name, record in base.items() if record[0] in masters}
    revision_macros = {name: record for name, record in revision.items() if record[0] in masters}
    by_master = Counter(record[0] for record in base_macros.values())
    print(f"frozen_macros: {len(base_macros)} macros in the base ({count_text(by_master)}), "
          f"{len(revision_macros)} in the revision")
    if not base_macros:
        return "no macro of a block-class master in the base"

    differing = []
    for name in sorted(base_macros.keys() | revision_macros.keys()):
        if name not in revision:
            print(f"frozen_macros: {name} missing from the revision")
            differing.append(f"{name} missing")
        elif name not in base:
            print(f"frozen_macros: {name} added in the revision: {describe_place(revision[name])}")
            differing.append(f"{name} added")
        elif base[name] != revision[name]:
            print(f"frozen_macros: {name} differs: {describe_place(base[name])} in the base, "
                  f"{describe_place(revision[name])} in the revision")
            differing.append(f"{name} differs")
        else:
            print(f"frozen_macros: {name} {describe_place(base[name])}")
    if differing:
        return f"{len(differing)} of {len(base_macros)} macros: {', '.join(differing)}"
    print(f"PASS frozen_macros {len(base_macros)} macros with the same master, status, place and orientation")
    return None


def compare_grid(base, revision):
    base_nets, revision_nets = base["nets"], revision["nets"]
    if not base_nets:
        return "no special net with USE POWER or USE GROUND in the base"
    print("frozen_grid: connection lists of the supply nets are not compared, since added cells change them")

    problems = []
    used_vias = set()
    for name in sorted(base_nets.keys() | revision_nets.keys()):
        if name not in revision_nets:
            problems.append(f"{name} missing from the revision")
            continue
        if name not in base_nets:
            problems.append(f"{name} added in the revision")
            continue
        (base_use, base_shapes), (revision_use, revision_shapes) = base_nets[name], revision_nets[name]
        if not base_shapes:
            problems.append(f"{name} has no shapes in the base")
        if base_use != revision_use:
            problems.append(f"{name} is USE {base_use} in the base, USE {revision_use} in the revision")
        used_vias.update(shape[3] for shapes in (base_shapes, revision_shapes) for shape in shapes if shape[0] == "via")

        for label, shapes in (("the base", base_shapes), ("the revision", revision_shapes)):
            wires, vias = layer_counts(shapes)
            print(f"frozen_grid: {name} (USE {base_use}) in {label}: {sum(wires.values())} wires "
                  f"({count_text(wires)}), {sum(vias.values())} vias ({count_text(vias)})")

        removed = base_shapes - revision_shapes
        added = revision_shapes - base_shapes
        for change, shapes in (("removed", removed), ("added", added)):
            if not shapes:
                continue
            groups = Counter()
            for shape, count in shapes.items():
                groups[("via" if shape[0] == "via" else "wire", shape[3] if shape[0] == "via" else shape[2])] += count
            summary = ", ".join(f"{count} {kind} {key}" for (kind, key), count in sorted(groups.items()))
            print(f"frozen_grid: {name}: {sum(shapes.values())} {change} in the revision: {summary}")
            for shape in sorted(shapes, key=repr)[:3]:
                print(f"frozen_grid:   {change}: {describe_shape(shape)}")
            total = sum(shapes.values())
            problems.append(f"{name} {total} {'shape' if total == 1 else 'shapes'} {change}")

    # A via's name stands for its definition, which must not change either
    for via in sorted(used_vias):
        if base["vias"].get(via) != revision["vias"].get(via):
            print(f"frozen_grid: via {via} is '{base['vias'].get(via)}' in the base, "
                  f"'{revision['vias'].get(via)}' in the revision")
            problems.append(f"via {via} defined differently")

    if problems:
        return ", ".join(problems)
    wires = sum(count for _, shapes in base_nets.values() for shape, count in shapes.items() if shape[0] in WIRE_KINDS)
    vias = sum(count for _, shapes in base_nets.values() for shape, count in shapes.items() if shape[0] == "via")
    print(f"PASS frozen_grid {len(base_nets)} supply nets, {wires} wires and {vias} vias the same")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="final DEF of the base revision")
    parser.add_argument("revision", help="final DEF of the revision")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    args = parser.parse_args()

    failures = {}
    try:
        masters = read_block_masters(args.lef)
    except OSError as error:
        masters = set()
        failures["frozen_macros"] = f"cannot read {error.filename}: {error.strerror}"
    if not masters and "frozen_macros" not in failures:
        failures["frozen_macros"] = "no master of CLASS BLOCK in the LEF files"

    print(f"frozen: base {args.base}, revision {args.revision}")
    base, base_errors = read_layout(args.base)
    revision, revision_errors = read_layout(args.revision)
    for errors in (base_errors, revision_errors):
        for check, message in errors.items():
            failures.setdefault(check, message)

    if "frozen_macros" not in failures:
        failure = compare_macros(base["components"], revision["components"], masters)
        if failure:
            failures["frozen_macros"] = failure
    if "frozen_grid" not in failures:
        failure = compare_grid(base, revision)
        if failure:
            failures["frozen_grid"] = failure

    for check in CHECKS:
        if check in failures:
            print(f"FAIL {check} {failures[check]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
