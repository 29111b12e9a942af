#!/usr/bin/env python3
"""LEF abstract comparison"""

import argparse
import sys
from collections import Counter

SHOWN = 10
BLOCK_WORDS = {"END", "PIN", "PORT", "OBS", "MACRO"}


class LefError(Exception):
    def __init__(self, path, line, reason):
        super().__init__(f"{path} line {line}: {reason}")


class Tokens:
    """Words of a LEF file with their line numbers, comments dropped"""

    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                for word in line.split("#", 1)[0].split():
                    self.words.append((word, number))
        self.index = 0

    def line(self):
        return self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0

    def fail(self, reason):
        raise LefError(self.path, self.line(), reason)

    def done(self):
        return self.index >= len(self.words)

    def take(self):
        if self.done():
            self.fail("the file ends inside a statement")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def expect(self, word):
        found = self.take()
        if found != word:
            self.index -= 1
            self.fail(f"expected {word}, found {found}")

    def statement(self):
        """The words up to the next semicolon"""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            if word.endswith(";"):
                words.append(word[:-1])
                return words
            if word in BLOCK_WORDS:
                self.fail(f"no semicolon before {word}")
            words.append(word)

    def number(self, word, units):
        try:
            return round(float(word) * units)
        except ValueError:
            self.fail(f"expected a number, found {word}")


# Statements that carry nothing compared here; each ends at its semicolon
SKIPPED_TOP = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
SKIPPED_MACRO = {"SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "POWER", "DENSITY"}
SKIPPED_PIN = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY",
               "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
               "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMODEL", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
               "ANTENNAMAXCUTCAR"}


def read_geometry(tokens, units):
    """Shapes up to the END of a PORT or OBS, each tagged with its layer"""
    shapes = []
    layer = None
    while True:
        word = tokens.take()
        if word == "END":
            return sorted(shapes)
        words = tokens.statement()
        if word == "LAYER":
            if not words:
                tokens.fail("LAYER without a name")
            layer = words[0]
        elif word in {"WIDTH", "CLASS"}:
            continue
        elif word in {"RECT", "POLYGON", "VIA"}:
            if layer is None and word != "VIA":
                tokens.fail(f"{word} before any LAYER")
            if words[:1] == ["MASK"]:
                words = words[2:]
            if "ITERATE" in words:
                tokens.fail(f"{word} ITERATE is not read")
            if word == "RECT":
                if len(words) != 4:
                    tokens.fail(f"RECT with {len(words)} values")
                x0, y0, x1, y1 = (tokens.number(value, units) for value in words)
                shapes.append((layer, "RECT", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif word == "POLYGON":
                if len(words) < 6 or len(words) % 2:
                    tokens.fail(f"POLYGON with {len(words)} values")
                points = tuple(tokens.number(value, units) for value in words)
                shapes.append((layer, "POLYGON", points))
            else:
                if len(words) != 3:
                    tokens.fail(f"VIA with {len(words)} values")
                shapes.append(("VIA " + words[2], "VIA", tuple(tokens.number(value, units) for value in words[:2])))
        else:
            tokens.fail(f"unread geometry statement {word}")


def read_pin(tokens, name, units):
    pin = {"direction": None, "use": None, "ports": []}
    while True:
        word = tokens.take()
        if word == "END":
            end = tokens.take()
            if end != name:
                tokens.fail(f"END {end} inside PIN {name}")
            pin["ports"].sort()
            return pin
        if word == "PORT":
            pin["ports"].append(tuple(read_geometry(tokens, units)))
            continue
        words = tokens.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif word == "USE":
            pin["use"] = " ".join(words)
        elif word not in SKIPPED_PIN:
            tokens.fail(f"unread statement {word} in PIN {name}")


def read_macro(tokens, name, units):
    macro = {"size": None, "origin": (0, 0), "class": None, "foreign": None, "pins": {}, "obstructions": []}
    while True:
        word = tokens.take()
        if word == "END":
            end = tokens.take()
            if end != name:
                tokens.fail(f"END {end} inside MACRO {name}")
            return macro
        if word == "PIN":
            pin = tokens.take()
            if pin in macro["pins"]:
                tokens.fail(f"PIN {pin} given twice")
            macro["pins"][pin] = read_pin(tokens, pin, units)
            continue
        if word == "OBS":
            macro["obstructions"] += read_geometry(tokens, units)
            continue
        words = tokens.statement()
        if word == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                tokens.fail("SIZE is not 'SIZE w BY h'")
            macro["size"] = (tokens.number(words[0], units), tokens.number(words[2], units))
        elif word == "ORIGIN":
            if len(words) != 2:
                tokens.fail("ORIGIN is not 'ORIGIN x y'")
            macro["origin"] = tuple(tokens.number(value, units) for value in words)
        elif word == "CLASS":
            macro["class"] = " ".join(words)
        elif word == "FOREIGN":
            macro["foreign"] = " ".join(words)
        elif word not in SKIPPED_MACRO:
            tokens.fail(f"unread statement {word} in MACRO {name}")


def read_lef(path):
    tokens = Tokens(path)
    units = 1000
    macros = {}
    ended = False
    while not tokens.done():
        word = tokens.take()
        if word == "END":
            if tokens.take() != "LIBRARY":
                tokens.fail("END outside a section")
            ended = True
            break
        if word == "UNITS":
            while True:
                unit = tokens.take()
                if unit == "END":
                    tokens.expect("UNITS")
                    break
                words = tokens.statement()
                if unit == "DATABASE" and words[:1] == ["MICRONS"] and len(words) == 2:
                    units = int(words[1])
        elif word == "PROPERTYDEFINITIONS":
            while tokens.take() != "PROPERTYDEFINITIONS":
                pass
        elif word == "SITE":
            site = tokens.take()
            while not (tokens.take() == "END" and tokens.take() == site):
                pass
        elif word == "MACRO":
            name = tokens.take()
            if name in macros:
                tokens.fail(f"MACRO {name} given twice")
            macros[name] = read_macro(tokens, name, units)
        elif word in SKIPPED_TOP:
            tokens.statement()
        else:
            tokens.fail(f"unread statement {word}")
    if not ended:
        tokens.fail("the file ends without END LIBRARY")
    if not tokens.done():
        tokens.fail("words after END LIBRARY")
    return units, macros


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def microns(value, units):
    return f"{value / units:g}"


def describe(shape, units):
    layer, kind, values = shape
    return f"{layer} {kind} " + " ".join(microns(value, units) for value in values)


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of two LEF abstracts.")
    parser.add_argument("--reference", required=True, help="LEF of the released layout")
    parser.add_argument("--lef", required=True, help="LEF to hold to the reference")
    parser.add_argument("--macro", help="macro to compare; by default the only one in the reference")
    parser.add_argument("--lef-macro", help="the compared LEF's macro, when it has another name (another part)")
    parser.add_argument("--shown", type=int, default=SHOWN, help="differences printed for each item")
    args = parser.parse_args()

    # Read both abstracts
    read = {}
    for role, path in (("reference", args.reference), ("compared", args.lef)):
        print(f"lef: reading {path}", flush=True)
        try:
            read[role] = read_lef(path)
        except (OSError, LefError) as error:
            print(f"lef: FAIL, cannot read the {role} LEF: {error}")
            return 1

    # Pick the macro
    name = args.macro
    if name is None:
        if len(read["reference"][1]) != 1:
            print(f"lef: FAIL, the reference holds {len(read['reference'][1])} macros; name one with --macro")
            return 1
        name = next(iter(read["reference"][1]))
    names = {"reference": name, "compared": args.lef_macro or name}
    macros = {}
    for role, (units, found) in read.items():
        name = names[role]
        if name not in found:
            print(f"lef: FAIL, no MACRO {name} in the {role} LEF")
            return 1
        macros[role] = found[name]
        macro = found[name]
        if macro["size"] is None or not macro["pins"]:
            print(f"lef: FAIL, MACRO {name} of the {role} LEF has no SIZE or no pins")
            return 1
        shapes = sum(len(port) for pin in macro["pins"].values() for port in pin["ports"])
        print(f"lef: {role} {name}, {microns(macro['size'][0], units)} x {microns(macro['size'][1], units)} um, "
              f"{len(macro['pins'])} pins with {shapes} shapes, {len(macro['obstructions'])} obstruction shapes",
              flush=True)
    if names["compared"] != names["reference"]:
        print(f"lef: the compared macro is {names['compared']} and the reference {names['reference']}; "
              f"FOREIGN is compared with the names swapped")
    units = read["reference"][0]
    if read["compared"][0] != units:
        print(f"lef: FAIL, database units {read['compared'][0]} against {units} per micron")
        return 1
    reference, compared = macros["reference"], macros["compared"]
    failures = 0

    def report(item, faults):
        nonlocal failures
        if not faults:
            print(f"pass  {item}")
            return
        failures += 1
        print(f"FAIL  {item}: {count(len(faults), 'difference')}")
        for fault in faults[:args.shown]:
            print(f"      {fault}")
        if len(faults) > args.shown:
            print(f"      and {len(faults) - args.shown} more")

    # Outline
    faults = []
    for key in ("size", "origin", "class", "foreign"):
        ours, theirs = compared[key], reference[key]
        if key == "foreign" and names["compared"] != names["reference"] and ours and theirs:
            ours = ours.replace(names["compared"], names["reference"], 1)
        if ours == theirs:
            continue
        if key in ("size", "origin"):
            joint = " x " if key == "size" else " "
            ours, theirs = (joint.join(microns(part, units) for part in value) for value in (ours, theirs))
        faults.append(f"{key.upper()} {ours}, reference {theirs}")
    report("outline (SIZE, ORIGIN, CLASS, FOREIGN)", faults)

    # Pin names, directions and uses
    missing = sorted(set(reference["pins"]) - set(compared["pins"]))
    extra = sorted(set(compared["pins"]) - set(reference["pins"]))
    common = sorted(set(reference["pins"]) & set(compared["pins"]))
    report("pin names", [f"{pin} missing" for pin in missing] + [f"{pin} added" for pin in extra])
    faults = []
    for pin in common:
        for key in ("direction", "use"):
            if reference["pins"][pin][key] != compared["pins"][pin][key]:
                faults.append(f"{pin} {key.upper()} {compared['pins'][pin][key]}, "
                              f"reference {reference['pins'][pin][key]}")
    report("pin directions and uses", faults)

    # Pin shapes, port by port
    faults = []
    for pin in common:
        ours, theirs = compared["pins"][pin]["ports"], reference["pins"][pin]["ports"]
        if ours == theirs:
            continue
        ours_shapes = Counter(shape for port in ours for shape in port)
        theirs_shapes = Counter(shape for port in theirs for shape in port)
        gone = sorted((theirs_shapes - ours_shapes).elements())
        new = sorted((ours_shapes - theirs_shapes).elements())
        if not gone and not new:
            faults.append(f"{pin}: the same shapes in other ports ({len(ours)} ports, reference {len(theirs)})")
        for shape in gone:
            faults.append(f"{pin}: {describe(shape, units)} missing")
        for shape in new:
            faults.append(f"{pin}: {describe(shape, units)} added")
    report(f"pin shapes of {len(common)} pins", faults)

    # Obstructions
    gone = sorted((Counter(reference["obstructions"]) - Counter(compared["obstructions"])).elements())
    new = sorted((Counter(compared["obstructions"]) - Counter(reference["obstructions"])).elements())
    report("obstructions", [f"{describe(shape, units)} missing" for shape in gone] +
           [f"{describe(shape, units)} added" for shape in new])

    if failures:
        print(f"lef: FAIL in {count(failures, 'item')} of 5, {args.lef} against {args.reference}")
        return 1
    print(f"lef: PASS, {args.lef} has the outline, pins and obstructions of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
