#!/usr/bin/env python3
"""Compares the outline and pins of one macro in two LEF abstracts, a released one and a grade's."""

import argparse
import collections
import decimal
import sys

MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE")
SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.statements = collections.defaultdict(list)
        self.ports = []

    def use(self):
        return self.statements["USE"][0] if self.statements["USE"] else "SIGNAL"

    def shapes(self):
        return collections.Counter(shape for port in self.ports for shape in port["shapes"])


def number(word, where):
    try:
        value = decimal.Decimal(word)
    except decimal.InvalidOperation:
        raise LefError(f"{where}: '{word}' is not a number") from None
    if not value.is_finite():
        raise LefError(f"{where}: '{word}' is not a number")
    return format(value.normalize(), "f")


def words_of(text, where):
    """The words of one statement, with numbers written alike ('45.360' and '45.36')."""
    words = text.split()
    for index, word in enumerate(words):
        try:
            words[index] = number(word, where)
        except LefError:
            pass
    return " ".join(words)


def statement(line, where):
    text = line.strip()
    if not text.endswith(";"):
        raise LefError(f"{where}: cannot read '{text}'")
    text = text[:-1].strip()
    if ";" in text:
        raise LefError(f"{where}: more than one statement in '{line.strip()}'")
    return text.split()


def geometry(words, layer, where):
    """A RECT, POLYGON or VIA of a port, as (layer, kind, coordinates)."""
    kind = words[0]
    values = words[1:]
    mask = ""
    if values[:1] == ["MASK"]:
        if len(values) < 2:
            raise LefError(f"{where}: MASK without a number")
        mask = f"MASK {values[1]} "
        values = values[2:]
    if kind == "VIA":
        if len(values) != 3:
            raise LefError(f"{where}: VIA needs a point and a via name")
        x, y = (number(value, where) for value in values[:2])
        return (values[2], "VIA", f"{mask}{x} {y}")
    if layer is None:
        raise LefError(f"{where}: {kind} before any LAYER")
    points = [decimal.Decimal(number(value, where)) for value in values]
    if kind == "RECT":
        if len(points) != 4:
            raise LefError(f"{where}: RECT needs four numbers")
        x1, y1, x2, y2 = points
        points = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
    elif len(points) < 6 or len(points) % 2:
        raise LefError(f"{where}: POLYGON needs three points or more")
    return (layer, kind, mask + " ".join(format(point, "f") for point in points))


def read(path, macro):
    """The macro-level statements and the pins of MACRO in the LEF at PATH. OBS is skipped."""
    statements = collections.defaultdict(list)
    pins = {}
    state = "outside"
    other = pin = port = layer = None
    found = False
    with open(path) as handle:
        lines = handle.readlines()

    for line_number, raw in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        line = raw.split("#", 1)[0]
        words = line.split()
        if not words:
            continue

        if state == "outside":
            if words[0] == "MACRO" and len(words) == 2:
                if words[1] == macro:
                    if found:
                        raise LefError(f"{where}: MACRO {macro} a second time")
                    found = True
                    state = "macro"
                else:
                    other = words[1]
                    state = "other"
            continue

        if state == "other":
            if words == ["END", other]:
                state = "outside"
            continue

        if state == "obs":
            if words == ["END"]:
                state = "macro"
            continue

        if state == "macro":
            if words == ["END", macro]:
                state = "outside"
            elif words[0] == "PIN" and len(words) == 2:
                if words[1] in pins:
                    raise LefError(f"{where}: PIN {words[1]} a second time")
                pin = Pin(words[1])
                pins[pin.name] = pin
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
            elif words[0] in MACRO_STATEMENTS:
                parts = statement(line, where)
                statements[parts[0]].append(words_of(" ".join(parts[1:]), where))
            else:
                raise LefError(f"{where}: cannot read '{line.strip()}' in MACRO {macro}")
            continue

        if state == "pin":
            if words == ["END", pin.name]:
                state = "macro"
            elif words == ["PORT"]:
                port = {"class": "", "shapes": []}
                pin.ports.append(port)
                layer = None
                state = "port"
            elif words[0] in PIN_STATEMENTS or words[0].startswith("ANTENNA"):
                parts = statement(line, where)
                pin.statements[parts[0]].append(words_of(" ".join(parts[1:]), where))
            else:
                raise LefError(f"{where}: cannot read '{line.strip()}' in PIN {pin.name}")
            continue

        # port
        if words == ["END"]:
            state = "pin"
            continue
        parts = statement(line, where)
        if parts[0] == "CLASS" and len(parts) == 2:
            port["class"] = parts[1]
        elif parts[0] == "LAYER" and len(parts) >= 2:
            layer = words_of(" ".join(parts[1:]), where)
        elif parts[0] in ("RECT", "POLYGON", "VIA"):
            port["shapes"].append(geometry(parts, layer, where))
        else:
            raise LefError(f"{where}: cannot read '{line.strip()}' in a PORT of PIN {pin.name}")

    if not found:
        raise LefError(f"{path}: no MACRO {macro}")
    if state != "outside":
        raise LefError(f"{path}: ends inside MACRO {macro}")
    return statements, pins


def shape_text(shape):
    layer, kind, coordinates = shape
    return f"{layer} {kind} {coordinates}"


def compare_pin(name, released, grade, report):
    differences = 0
    for keyword in sorted(set(released.statements) | set(grade.statements)):
        before = sorted(released.statements[keyword])
        after = sorted(grade.statements[keyword])
        if before != after:
            report(f"pin {name} {keyword} differs: released {'; '.join(before) or 'none'}, "
                   f"grade {'; '.join(after) or 'none'}")
            differences += 1

    before, after = released.shapes(), grade.shapes()
    if before != after:
        report(f"pin {name} shapes differ")
        for shape in sorted((before - after).elements()):
            print(f"  released only {shape_text(shape)}")
        for shape in sorted((after - before).elements()):
            print(f"  grade only    {shape_text(shape)}")
        differences += 1
    else:
        # Equal shapes can still be grouped into other ports, which are separate connections.
        def grouping(pin):
            return sorted((port["class"], tuple(sorted(port["shapes"]))) for port in pin.ports)
        if grouping(released) != grouping(grade):
            report(f"pin {name} ports differ: released {len(released.ports)}, grade {len(grade.ports)}, same shapes")
            differences += 1
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="LEF of the released grade")
    parser.add_argument("grade", help="LEF of the grade that must keep its outline and pins")
    parser.add_argument("--macro", required=True, help="MACRO to compare")
    args = parser.parse_args()
    macro = args.macro

    try:
        released_statements, released_pins = read(args.released, macro)
        grade_statements, grade_pins = read(args.grade, macro)
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"lef_compare: {macro}: cannot read the abstracts: {error}")
        return 2

    print(f"lef_compare: {macro}: released {args.released}, grade {args.grade}")
    differences = 0

    def report(message):
        print(f"lef_compare: {macro}: {message}")

    # outline
    for keyword in MACRO_STATEMENTS:
        before = sorted(released_statements[keyword])
        after = sorted(grade_statements[keyword])
        if before != after:
            report(f"{keyword} differs: released {'; '.join(before) or 'none'}, grade {'; '.join(after) or 'none'}")
            differences += 1

    # pins
    for name in sorted(set(released_pins) - set(grade_pins)):
        report(f"pin {name} missing from the grade ({released_pins[name].use()}, "
               + ", ".join(shape_text(shape) for shape in sorted(released_pins[name].shapes())) + ")")
        differences += 1
    for name in sorted(set(grade_pins) - set(released_pins)):
        report(f"pin {name} not in the released LEF ({grade_pins[name].use()}, "
               + ", ".join(shape_text(shape) for shape in sorted(grade_pins[name].shapes())) + ")")
        differences += 1
    for name in sorted(set(released_pins) & set(grade_pins)):
        differences += compare_pin(name, released_pins[name], grade_pins[name], report)

    supply = [pin for pin in grade_pins.values() if pin.use() in SUPPLY_USES]
    signal_shapes = sum(sum(pin.shapes().values()) for pin in grade_pins.values() if pin not in supply)
    supply_shapes = sum(sum(pin.shapes().values()) for pin in supply)
    print(f"FIGURE {macro}_lef_signal_pins {len(grade_pins) - len(supply)}")
    print(f"FIGURE {macro}_lef_supply_pins {len(supply)}")
    print(f"FIGURE {macro}_lef_shapes {signal_shapes + supply_shapes}")
    print(f"FIGURE {macro}_lef_differences {differences}")
    report("OBS was not compared")
    if differences:
        report(f"FAIL, {differences} difference{'s' if differences > 1 else ''} from the released abstract")
        return 1
    report(f"outline, {len(grade_pins)} pins and {signal_shapes} signal and {supply_shapes} supply shapes "
           "equal the released abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
