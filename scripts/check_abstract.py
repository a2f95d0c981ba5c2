#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

PREFIX = "check_abstract:"


class ParseError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0]
                for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                    self.items.append((token, number))
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            return None
        return self.items[self.position][0]

    def line(self):
        if self.position >= len(self.items):
            return "end of file"
        return f"line {self.items[self.position][1]}"

    def take(self):
        if self.position >= len(self.items):
            raise ParseError(f"{self.path}: unexpected end of file")
        token = self.items[self.position][0]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def expect(self, *words):
        for word in words:
            token = self.take()
            if token != word:
                raise ParseError(f"{self.path}: {self.line()}: {word} expected, found {token}")

    def fail(self, what):
        raise ParseError(f"{self.path}: {self.line()}: unparsed {what}")


def number(tokens, text):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise ParseError(f"{tokens.path}: {tokens.line()}: {text} is not a number")


# geometry of a PORT or OBS block, as (layer, shape, coordinates)
def geometry(tokens, block):
    shapes = []
    layer = None
    while True:
        keyword = tokens.peek()
        if keyword == "END":
            tokens.take()
            return shapes
        words = tokens.statement()
        if not words:
            tokens.fail("empty statement in " + block)
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and layer is not None:
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            coordinates = [number(tokens, value) for value in values]
            if words[0] == "RECT":
                if len(coordinates) != 4:
                    tokens.fail("RECT")
                x0, y0, x1, y1 = coordinates
                coordinates = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
            elif len(coordinates) < 6 or len(coordinates) % 2:
                tokens.fail("POLYGON")
            shapes.append((layer, words[0], tuple(coordinates)))
        elif words[0] == "VIA" and len(words) == 4:
            shapes.append((words[3], "VIA", (number(tokens, words[1]), number(tokens, words[2]))))
        else:
            tokens.fail("statement " + " ".join(words) + " in " + block)


def parse_pin(tokens, name):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
    while True:
        keyword = tokens.peek()
        if keyword == "END":
            tokens.take()
            tokens.expect(name)
            pin["ports"] = tuple(sorted(pin["ports"]))
            return pin
        if keyword == "PORT":
            tokens.take()
            pin["ports"].append(tuple(sorted(geometry(tokens, "PORT"))))
            continue
        words = tokens.statement()
        if len(words) == 2 and words[0] in ("DIRECTION", "USE", "SHAPE"):
            pin[words[0]] = words[1]
        else:
            tokens.fail("statement " + " ".join(words) + f" in pin {name}")


def parse_macro(tokens, name):
    macro = {"name": name, "pins": {}, "obstructions": [], "header": {}}
    while True:
        keyword = tokens.peek()
        if keyword == "END":
            tokens.take()
            tokens.expect(name)
            return macro
        if keyword == "PIN":
            tokens.take()
            pin_name = tokens.take()
            if pin_name in macro["pins"]:
                tokens.fail(f"second pin {pin_name}")
            macro["pins"][pin_name] = parse_pin(tokens, pin_name)
            continue
        if keyword == "OBS":
            tokens.take()
            macro["obstructions"].extend(geometry(tokens, "OBS"))
            continue
        words = tokens.statement()
        if words and words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            macro["header"][words[0]] = " ".join(words[1:])
        else:
            tokens.fail("statement " + " ".join(words) + f" in macro {name}")


def parse_abstract(path):
    tokens = Tokens(path)
    macros = []
    while tokens.peek() is not None:
        keyword = tokens.peek()
        if keyword == "MACRO":
            tokens.take()
            name = tokens.take()
            macros.append(parse_macro(tokens, name))
        elif keyword == "UNITS":
            tokens.take()
            while tokens.peek() != "END":
                words = tokens.statement()
                if words[:2] != ["DATABASE", "MICRONS"] or len(words) != 3:
                    tokens.fail("statement " + " ".join(words) + " in UNITS")
            tokens.expect("END", "UNITS")
        elif keyword == "END":
            tokens.take()
            tokens.expect("LIBRARY")
            if tokens.peek() is not None:
                tokens.fail("text after END LIBRARY")
        else:
            words = tokens.statement()
            if not words or words[0] not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                tokens.fail("statement " + " ".join(words))
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} macros, not one")
    return macros[0]


# layers of the technology LEF in their order, from the substrate up
def layer_order(path):
    with open(path) as handle:
        return re.findall(r"^LAYER\s+(\S+)\s*$", handle.read(), re.MULTILINE)


def shape_text(shape):
    layer, kind, coordinates = shape
    return f"{kind} {' '.join(str(value) for value in coordinates)} on {layer}"


def compare(reference, abstract, upper_layers):
    differences = []
    if reference["name"] != abstract["name"]:
        differences.append(f"macro {abstract['name']}, reference {reference['name']}")
    for key in ("SIZE", "CLASS", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE"):
        ours = abstract["header"].get(key)
        theirs = reference["header"].get(key)
        if key == "SIZE" and theirs is None:
            differences.append("reference has no SIZE")
        if ours != theirs:
            differences.append(f"{key} {ours}, reference {theirs}")

    for name in sorted(set(reference["pins"]) - set(abstract["pins"])):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(abstract["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name} is not in the reference")
    for name in sorted(set(reference["pins"]) & set(abstract["pins"])):
        ours = abstract["pins"][name]
        theirs = reference["pins"][name]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if ours[key] != theirs[key]:
                differences.append(f"pin {name} {key} {ours[key]}, reference {theirs[key]}")
        if ours["ports"] != theirs["ports"]:
            ours_shapes = {shape for port in ours["ports"] for shape in port}
            theirs_shapes = {shape for port in theirs["ports"] for shape in port}
            extra = sorted(ours_shapes - theirs_shapes)
            lost = sorted(theirs_shapes - ours_shapes)
            detail = []
            if extra:
                detail.append("has " + shape_text(extra[0]))
            if lost:
                detail.append("lacks " + shape_text(lost[0]))
            if not detail:
                detail.append(f"{len(ours['ports'])} ports with the shapes grouped otherwise, reference {len(theirs['ports'])}")
            differences.append(f"pin {name} " + " and ".join(detail))

    ours = sorted(shape for shape in abstract["obstructions"] if shape[0] in upper_layers or shape[1] == "VIA")
    theirs = sorted(shape for shape in reference["obstructions"] if shape[0] in upper_layers or shape[1] == "VIA")
    for shape in sorted(set(ours) - set(theirs)):
        differences.append("obstruction " + shape_text(shape) + " is not in the reference")
    for shape in sorted(set(theirs) - set(ours)):
        differences.append("obstruction " + shape_text(shape) + " is missing")
    if len(ours) != len(theirs) and set(ours) == set(theirs):
        differences.append(f"{len(ours)} obstruction shapes above the signal layers, reference {len(theirs)}")
    return differences, len(theirs)


def main():
    parser = argparse.ArgumentParser(description="Compare a LEF abstract's pins, size and upper obstructions with a reference abstract.")
    parser.add_argument("abstract")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--above", required=True, help="top signal layer; obstructions above it are compared")
    arguments = parser.parse_args()

    try:
        layers = layer_order(arguments.tech_lef)
        if arguments.above not in layers or layers[-1] == arguments.above:
            raise ParseError(f"{arguments.tech_lef}: no layer above {arguments.above}")
        upper_layers = set(layers[layers.index(arguments.above) + 1:])
        reference = parse_abstract(arguments.reference)
        abstract = parse_abstract(arguments.abstract)
    except (OSError, ParseError) as error:
        print(f"{PREFIX} FAIL {error}")
        return 1

    differences, upper_count = compare(reference, abstract, upper_layers)
    pin_shapes = sum(len(port) for pin in reference["pins"].values() for port in pin["ports"])
    print(f"{PREFIX} {arguments.abstract} against {arguments.reference}")
    print(f"{PREFIX} {len(reference['pins'])} pins with {pin_shapes} shapes, SIZE {reference['header'].get('SIZE')}, "
          f"{upper_count} obstruction shapes on {' '.join(layer for layer in layers if layer in upper_layers)}")
    for difference in differences[:10]:
        print(f"{PREFIX} FAIL {difference}")
    if differences:
        print(f"{PREFIX} {len(differences)} difference{'' if len(differences) == 1 else 's'}, the first {min(10, len(differences))} printed")
        return 1
    print(f"{PREFIX} pins, size and upper obstructions equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
