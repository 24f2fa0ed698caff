#!/usr/bin/env python3
"""Compare the outline and pins of two LEF abstracts of one block."""

import argparse
import collections
import decimal
import pathlib
import sys

PIN_FIELDS = ("DIRECTION", "USE")
PIN_IGNORED = ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")
MACRO_IGNORED = ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE")
HEADER_IGNORED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")


class LefError(Exception):
    pass


Pin = collections.namedtuple("Pin", "fields ports antenna")


class Reader:
    """Reads one LEF file statement by statement."""

    def __init__(self, path):
        self.path = path
        if not path.is_file():
            raise LefError(f"{path}: no such file")
        self.tokens = []
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                for word in line.split("#", 1)[0].split():
                    self.tokens.append((word, number))
        self.position = 0

    def fail(self, message):
        number = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError(f"{self.path}:{number}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("file ends early")
        word = self.tokens[self.position][0]
        self.position += 1
        return word

    def statement(self, first):
        """Return the words of a statement that began with first, up to its ';'."""
        words = [first]
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name):
        while True:
            word = self.next()
            if word == "END":
                if self.next() == name:
                    return

    def length(self, word):
        try:
            return decimal.Decimal(word)
        except decimal.InvalidOperation:
            self.fail(f"'{word}' is no number")

    def read(self):
        macros = {}
        while self.position < len(self.tokens):
            word = self.next()
            if word == "END":
                if self.next() != "LIBRARY":
                    self.fail("END without LIBRARY at the top")
                break
            if word in HEADER_IGNORED:
                self.statement(word)
            elif word == "UNITS":
                self.skip_to_end("UNITS")
            elif word == "PROPERTYDEFINITIONS":
                self.skip_to_end("PROPERTYDEFINITIONS")
            elif word == "MACRO":
                name = self.next()
                if name in macros:
                    self.fail(f"macro {name} twice")
                macros[name] = self.read_macro(name)
            else:
                self.fail(f"unread statement {word}")
        return macros

    def read_macro(self, name):
        macro = {"size": None, "pins": {}}
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    self.fail(f"macro {name} not closed")
                break
            if word == "SIZE":
                words = self.statement(word)
                if len(words) != 4 or words[2] != "BY":
                    self.fail("unreadable SIZE")
                macro["size"] = (self.length(words[1]), self.length(words[3]))
                macro["size_text"] = f"{words[1]} by {words[3]}"
            elif word == "PIN":
                pin = self.next()
                if pin in macro["pins"]:
                    self.fail(f"pin {pin} twice")
                macro["pins"][pin] = self.read_pin(pin)
            elif word == "OBS":
                self.skip_to_end_of_obstruction()
            elif word in MACRO_IGNORED:
                self.statement(word)
            else:
                self.fail(f"unread statement {word} in macro {name}")
        if macro["size"] is None:
            self.fail(f"macro {name} has no SIZE")
        return macro

    def skip_to_end_of_obstruction(self):
        while True:
            word = self.next()
            if word == "END":
                return
            self.statement(word)

    def read_pin(self, name):
        fields = {}
        ports = []
        antenna = []
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    self.fail(f"pin {name} not closed")
                break
            if word == "PORT":
                ports.append(self.read_port(name))
                continue
            words = self.statement(word)
            if word in PIN_FIELDS:
                if len(words) != 2:
                    self.fail(f"unreadable {word} of pin {name}")
                fields[word] = words[1]
            elif word.startswith("ANTENNA"):
                antenna.append(" ".join(words))
            elif word not in PIN_IGNORED:
                self.fail(f"unread statement {word} in pin {name}")
        for field in PIN_FIELDS:
            fields.setdefault(field, "(none)")
        if not ports:
            self.fail(f"pin {name} has no PORT")
        return Pin(fields, tuple(sorted(ports)), tuple(sorted(antenna)))

    def read_port(self, name):
        shapes = []
        layer = None
        while True:
            word = self.next()
            if word == "END":
                break
            words = self.statement(word)
            if word == "LAYER":
                layer = words[1]
                continue
            if word == "CLASS":
                continue
            if layer is None:
                self.fail(f"shape before any LAYER in pin {name}")
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if word == "RECT" and len(values) == 4:
                x1, y1, x2, y2 = (self.length(value) for value in values)
                shapes.append((layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif word == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
                shapes.append((layer, "POLYGON", tuple(self.length(value) for value in values)))
            elif word == "VIA" and len(values) == 3:
                shapes.append((layer, "VIA", (self.length(values[0]), self.length(values[1]), values[2])))
            else:
                self.fail(f"unread shape {' '.join(words)} in pin {name}")
        if not shapes:
            self.fail(f"empty PORT in pin {name}")
        return tuple(sorted(shapes))


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(str(value) for value in values)}"


def compare(reference, candidate, labels):
    """Return the differences between two macros, one line each."""
    differences = []
    if reference["size"] != candidate["size"]:
        differences.append(f"SIZE {reference['size_text']} in {labels[0]}, {candidate['size_text']} in {labels[1]}")
    reference_pins = reference["pins"]
    candidate_pins = candidate["pins"]
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        differences.append(f"pin {name} only in {labels[0]}")
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        differences.append(f"pin {name} only in {labels[1]}")
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        old = reference_pins[name]
        new = candidate_pins[name]
        for field in PIN_FIELDS:
            if old.fields[field] != new.fields[field]:
                differences.append(f"pin {name}: {field} {old.fields[field]} in {labels[0]}, {new.fields[field]} in {labels[1]}")
        if old.ports == new.ports:
            continue
        if len(old.ports) != len(new.ports):
            differences.append(f"pin {name}: {len(old.ports)} ports in {labels[0]}, {len(new.ports)} in {labels[1]}")
        old_shapes = collections.Counter(shape for port in old.ports for shape in port)
        new_shapes = collections.Counter(shape for port in new.ports for shape in port)
        for shape in sorted((old_shapes - new_shapes).elements()):
            differences.append(f"pin {name}: {shape_text(shape)} only in {labels[0]}")
        for shape in sorted((new_shapes - old_shapes).elements()):
            differences.append(f"pin {name}: {shape_text(shape)} only in {labels[1]}")
        if old_shapes == new_shapes and len(old.ports) == len(new.ports):
            differences.append(f"pin {name}: the same shapes grouped into other ports")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=pathlib.Path)
    parser.add_argument("candidate", type=pathlib.Path)
    parser.add_argument("--macro", help="macro to compare; default: the only one in each file")
    args = parser.parse_args()

    try:
        files = [Reader(path).read() for path in (args.reference, args.candidate)]
    except LefError as error:
        print(f"lef_pins_compare: {error}", file=sys.stderr)
        print("LEF-PINS FAIL: a file could not be read")
        return 2

    macros = []
    for found, path in zip(files, (args.reference, args.candidate)):
        if args.macro:
            if args.macro not in found:
                print(f"LEF-PINS FAIL: no macro {args.macro} in {path}")
                return 2
            macros.append(found[args.macro])
        elif len(found) != 1:
            print(f"LEF-PINS FAIL: {path} holds {len(found)} macros, so --macro must name one")
            return 2
        else:
            macros.append(next(iter(found.values())))
    name = args.macro or next(iter(files[0]))

    labels = ("the reference", "the candidate")
    differences = compare(macros[0], macros[1], labels)
    names = [args.macro or next(iter(found)) for found in files]
    if names[0] != names[1]:
        differences.insert(0, f"macro {names[0]} in {labels[0]}, {names[1]} in {labels[1]}")
    for line in differences:
        print(line)

    common = set(macros[0]["pins"]) & set(macros[1]["pins"])
    antenna = sum(1 for pin in common if macros[0]["pins"][pin].antenna != macros[1]["pins"][pin].antenna)
    if antenna:
        print(f"note: the antenna figures of {antenna} pins differ; they are not compared")
    if differences:
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"LEF-PINS FAIL {name}: {count} between {args.reference} and {args.candidate}")
        return 1
    layers = sorted({shape[0] for pin in macros[0]["pins"].values() for port in pin.ports for shape in port})
    print(f"LEF-PINS PASS {name}: {len(macros[0]['pins'])} pins, size {macros[0]['size_text']}, "
          f"the same shapes on {', '.join(layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
