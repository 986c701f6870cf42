#!/usr/bin/env python3
"""Compare a built LEF abstract with a released one, which it must replace without change at the top."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SHOWN_DIFFERENCES = 10


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        with open(path) as source:
            text = re.sub(r"#[^\n]*", "", source.read())
        self.words = text.replace(";", " ; ").split()
        self.position = 0
        self.path = path

    def next(self):
        if self.position >= len(self.words):
            raise LefError(f"{self.path}: ends inside a statement")
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def statement(self, first):
        words = [first]
        while True:
            word = self.next()
            if word == ";":
                return tuple(words)
            words.append(word)

    def skip_section(self, name):
        while True:
            if self.next() == "END" and self.peek() == name:
                self.next()
                return


def number(word, path):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"{path}: '{word}' is not a number")


def geometry(tokens):
    """Shapes up to the END of a PORT or OBS, each as (layer, kind, coordinates)."""
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return tuple(sorted(shapes))
        words = tokens.statement(word)
        if word == "LAYER":
            layer = words[1]
        elif word == "RECT":
            values = [w for w in words[1:] if w != "MASK"]
            if len(values) == 5:
                values = values[1:]
            x1, y1, x2, y2 = (number(v, tokens.path) for v in values)
            shapes.append((layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word == "POLYGON":
            shapes.append((layer, "POLYGON", tuple(number(v, tokens.path) for v in words[1:] if v != "MASK")))
        else:
            shapes.append((layer, word, words[1:]))


def pin(tokens, name):
    record = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": [], "other": []}
    while True:
        word = tokens.next()
        if word == "END":
            end_name = tokens.next()
            if end_name != name:
                raise LefError(f"{tokens.path}: pin {name} ends as {end_name}")
            record["ports"] = tuple(sorted(record["ports"]))
            return record
        if word == "PORT":
            record["ports"].append(geometry(tokens))
            continue
        words = tokens.statement(word)
        if word in ("DIRECTION", "USE", "SHAPE"):
            record[word] = " ".join(words[1:])
        else:
            record["other"].append(words)


def macro(tokens, name):
    record = {"SIZE": None, "pins": {}, "OBS": (), "other": []}
    while True:
        word = tokens.next()
        if word == "END":
            end_name = tokens.next()
            if end_name != name:
                raise LefError(f"{tokens.path}: macro {name} ends as {end_name}")
            return record
        if word == "PIN":
            pin_name = tokens.next()
            if pin_name in record["pins"]:
                raise LefError(f"{tokens.path}: pin {pin_name} is given twice")
            record["pins"][pin_name] = pin(tokens, pin_name)
        elif word == "OBS":
            record["OBS"] = record["OBS"] + geometry(tokens)
        elif word == "SIZE":
            words = tokens.statement(word)
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{tokens.path}: bad SIZE in macro {name}")
            record["SIZE"] = (number(words[1], tokens.path), number(words[3], tokens.path))
        else:
            record["other"].append(tokens.statement(word))


def read_lef(path):
    tokens = Tokens(path)
    macros = {}
    while tokens.peek() is not None:
        word = tokens.next()
        if word == "MACRO":
            name = tokens.next()
            macros[name] = macro(tokens, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            tokens.skip_section(word)
        elif word == "END":
            tokens.next()
        else:
            tokens.statement(word)
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return macros


def text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(str(v) for v in values)}"


def shape_differences(where, reference, built):
    only_reference = sorted(set(reference) - set(built))
    only_built = sorted(set(built) - set(reference))
    if not only_reference and not only_built:
        if len(reference) != len(built):
            return [f"{where}: {len(reference)} shapes in the reference, {len(built)} built"]
        return []
    parts = []
    if only_reference:
        parts.append("only in the reference " + ", ".join(text(s) for s in only_reference[:3]))
    if only_built:
        parts.append("only built " + ", ".join(text(s) for s in only_built[:3]))
    return [f"{where}: shapes differ, " + "; ".join(parts)]


def compare(reference, built):
    differences = []
    for name in reference:
        if name not in built:
            differences.append(f"macro {name} is missing")
    for name in built:
        if name not in reference:
            differences.append(f"macro {name} is not in the reference")
    for name, ref in reference.items():
        new = built.get(name)
        if new is None:
            continue
        if ref["SIZE"] != new["SIZE"]:
            differences.append(f"macro {name}: size {new['SIZE'][0]} by {new['SIZE'][1]}, "
                               f"the reference is {ref['SIZE'][0]} by {ref['SIZE'][1]}")
        if sorted(ref["other"]) != sorted(new["other"]):
            differences.append(f"macro {name}: statements {sorted(new['other'])}, the reference has {sorted(ref['other'])}")
        for pin_name in ref["pins"]:
            if pin_name not in new["pins"]:
                differences.append(f"pin {pin_name} is missing")
        for pin_name in new["pins"]:
            if pin_name not in ref["pins"]:
                differences.append(f"pin {pin_name} is not in the reference")
        for pin_name, ref_pin in ref["pins"].items():
            new_pin = new["pins"].get(pin_name)
            if new_pin is None:
                continue
            for field in ("DIRECTION", "USE", "SHAPE"):
                if ref_pin[field] != new_pin[field]:
                    differences.append(f"pin {pin_name}: {field} {new_pin[field]}, the reference has {ref_pin[field]}")
            if sorted(ref_pin["other"]) != sorted(new_pin["other"]):
                differences.append(f"pin {pin_name}: statements {sorted(new_pin['other'])}, "
                                   f"the reference has {sorted(ref_pin['other'])}")
            if len(ref_pin["ports"]) != len(new_pin["ports"]):
                differences.append(f"pin {pin_name}: {len(new_pin['ports'])} ports, "
                                   f"the reference has {len(ref_pin['ports'])}")
                continue
            for index, (ref_port, new_port) in enumerate(zip(ref_pin["ports"], new_pin["ports"])):
                where = f"pin {pin_name}" if len(ref_pin["ports"]) == 1 else f"pin {pin_name} port {index}"
                differences.extend(shape_differences(where, ref_port, new_port))
        differences.extend(shape_differences(f"macro {name} obstructions", ref["OBS"], new["OBS"]))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("built", help="LEF abstract just built")
    parser.add_argument("reference", help="released LEF abstract")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        built = read_lef(args.built)
    except (OSError, LefError) as error:
        print(f"FAIL: cannot compare: {error}")
        return 1

    print("compared: each macro's size and statements (class, foreign, origin), and each pin's name, direction, "
          "use, shape, other statements and port shapes (layer and rectangle), supply pins and obstructions "
          "included, exactly")
    differences = compare(reference, built)
    if differences:
        count = len(differences)
        print(f"FAIL: {args.built} is not a drop-in for {args.reference}, {count} difference{'s' * (count > 1)}")
        for difference in differences[:SHOWN_DIFFERENCES]:
            print(f"FAIL: {difference}")
        if count > SHOWN_DIFFERENCES:
            print(f"FAIL: and {count - SHOWN_DIFFERENCES} more")
        return 1

    for name, record in reference.items():
        pins = record["pins"].values()
        supply = sum(1 for p in pins if p["USE"] in ("POWER", "GROUND"))
        shapes = sum(len(port) for p in pins for port in p["ports"])
        width, height = record["SIZE"]
        print(f"ok: {args.built} equals {args.reference} for macro {name}: size {width} by {height} um, "
              f"{len(pins)} pins ({len(pins) - supply} signal, {supply} supply) with {shapes} port shapes, "
              f"{len(record['OBS'])} obstruction shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
