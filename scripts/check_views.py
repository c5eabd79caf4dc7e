#!/usr/bin/env python3
# Hand-off view agreement

import math
import re
import sys

USAGE = "usage: scripts/check_views.py LEF GDS NETLIST [OTHER_LEF]"

# Allow a label 5 nm off its pin shape, for rounding to the layout grid
TOLERANCE = 0.005

# Show this many faults of each kind, then count the rest
SHOWN = 20

# Name the statements that an abstract may hold; any other stops the check
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                     "CLEARANCEMEASURE", "USEMINSPACING"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}
SUPPLY_USES = {"POWER", "GROUND"}
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")


class ParseError(Exception):
    pass


def say(message):
    print("check_views: " + message, flush=True)


# Count faults by kind and show the first few of each
class Faults:
    def __init__(self):
        self.count = 0
        self.kinds = {}

    def add(self, kind, message):
        self.count += 1
        self.kinds[kind] = self.kinds.get(kind, 0) + 1
        if self.kinds[kind] <= SHOWN:
            say("FAIL " + message)
        elif self.kinds[kind] == SHOWN + 1:
            say("FAIL further faults of this kind are counted, not shown (%s)" % kind)


# Read the one macro of an abstract: outline, pins with their rectangles, and obstructions
class Lef:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        for number, line in enumerate(self.text.splitlines(), 1):
            for match in TOKEN.finditer(line.split("#")[0]):
                self.tokens.append((match.group(), number))
        self.index = 0
        self.name = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []
        self.parse()

    def error(self, message):
        number = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ParseError("%s line %d: %s" % (self.path, number, message))

    def peek(self):
        if self.index >= len(self.tokens):
            self.error("file ends inside a statement or block")
        return self.tokens[self.index][0]

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def expect(self, word):
        if self.peek() != word:
            self.error("expected '%s', found '%s'" % (word, self.peek()))
        self.index += 1

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.index += 1
        if not words:
            self.error("empty statement")
        return words

    def numbers(self, words, count):
        try:
            values = [float(word) for word in words]
        except ValueError:
            self.error("expected numbers, found '%s'" % " ".join(words))
        if len(values) != count:
            self.error("expected %d numbers, found %d" % (count, len(values)))
        return values

    def rectangle(self, words):
        if words[:1] == ["MASK"]:
            words = words[2:]
        x1, y1, x2, y2 = self.numbers(words, 4)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def parse(self):
        while self.index < len(self.tokens):
            word = self.peek()
            if word in HEADER_STATEMENTS:
                self.statement()
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                self.take()
                while self.peek() != "END":
                    self.statement()
                self.take()
                self.expect(word)
            elif word == "MACRO":
                self.macro()
            elif word == "END":
                self.take()
                self.expect("LIBRARY")
                if self.index != len(self.tokens):
                    self.error("text after END LIBRARY")
            else:
                self.error("unexpected '%s' outside a macro" % word)
        if self.name is None:
            raise ParseError("%s: no MACRO" % self.path)
        if self.size is None:
            raise ParseError("%s: macro %s has no SIZE" % (self.path, self.name))

    def macro(self):
        self.take()
        name = self.take()
        if self.name is not None:
            self.error("second MACRO %s after %s; an abstract holds one" % (name, self.name))
        self.name = name
        while True:
            word = self.peek()
            if word == "PIN":
                self.pin()
            elif word == "OBS":
                self.obstruction()
            elif word == "END":
                self.take()
                self.expect(name)
                return
            else:
                words = self.statement()
                if words[0] == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        self.error("expected SIZE width BY height")
                    self.size = tuple(self.numbers([words[1], words[3]], 2))
                elif words[0] == "ORIGIN":
                    self.origin = tuple(self.numbers(words[1:], 2))
                elif words[0] not in MACRO_STATEMENTS:
                    self.error("unexpected '%s' in macro %s" % (words[0], name))

    def pin(self):
        self.take()
        name = self.take()
        if name in self.pins:
            self.error("pin %s appears twice" % name)
        pin = {"direction": None, "use": "SIGNAL", "rects": []}
        while True:
            word = self.peek()
            if word == "PORT":
                self.take()
                self.port(pin["rects"])
            elif word == "END":
                self.take()
                self.expect(name)
                break
            else:
                words = self.statement()
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] not in PIN_STATEMENTS and not words[0].startswith("ANTENNA"):
                    self.error("unexpected '%s' in pin %s" % (words[0], name))
        if pin["direction"] is None:
            self.error("pin %s has no DIRECTION" % name)
        if not pin["rects"]:
            self.error("pin %s has no rectangle" % name)
        self.pins[name] = pin

    def port(self, rects):
        layer = None
        while self.peek() != "END":
            words = self.statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    self.error("RECT before LAYER")
                rects.append((layer,) + self.rectangle(words[1:]))
            elif words[0] not in ("CLASS", "WIDTH"):
                self.error("'%s' in a pin port is not read by this check" % words[0])
        self.take()

    def obstruction(self):
        self.take()
        layer = None
        while self.peek() != "END":
            words = self.statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    self.error("RECT before LAYER")
                self.obstructions.append((layer,) + self.rectangle(words[1:]))
            elif words[0] not in ("POLYGON", "VIA", "WIDTH"):
                self.error("unexpected '%s' in OBS" % words[0])
        self.take()

    def signal_pins(self):
        return {name for name, pin in self.pins.items() if pin["use"] not in SUPPLY_USES}

    def supply_pins(self):
        return {name for name, pin in self.pins.items() if pin["use"] in SUPPLY_USES}

    def summary(self):
        layers = sorted({shape[0] for shape in self.obstructions})
        return "%s: macro %s, %.3f x %.3f um, %d pins (%d supply) in %d rectangles, obstructions on %d layers" % (
            self.path, self.name, self.size[0], self.size[1], len(self.pins), len(self.supply_pins()),
            sum(len(pin["rects"]) for pin in self.pins.values()), len(layers))


# Read a netlist's module name and its port bits with their directions
def read_ports(path, wanted):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = [(match.group(1).lstrip("\\"), match.end()) for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text)]
    if not modules:
        raise ParseError("%s: no module" % path)
    chosen = [module for module in modules if module[0] == wanted]
    if not chosen and len(modules) > 1:
        raise ParseError("%s: none of its %d modules is named %s" % (path, len(modules), wanted))
    name, start = (chosen or modules)[0]
    end = re.compile(r"\bendmodule\b").search(text, start)
    if end is None:
        raise ParseError("%s: module %s has no endmodule" % (path, name))
    body = text[start:end.start()]

    # Read the port list of the header
    header = re.match(r"\s*\((.*?)\)\s*;", body, re.S)
    if header is None:
        raise ParseError("%s: cannot read the port list of module %s" % (path, name))
    listed = []
    ports = {}
    declaration = None
    for item in header.group(1).split(","):
        item = item.strip()
        if not item and header.group(1).strip():
            raise ParseError("%s: empty entry in the port list of module %s" % (path, name))
        if re.match(r"(input|output|inout)\b", item):
            declaration = declare(path, item, ports)
        elif declaration is not None:
            declare(path, "%s %s" % (declaration, item), ports)
        elif item:
            listed.append(check_name(path, item))

    # Read the port declarations of the body
    for statement in body[header.end():].split(";"):
        statement = statement.strip()
        if re.match(r"(input|output|inout)\b", statement):
            declare(path, statement, ports)
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    for item in listed:
        if item not in declared:
            raise ParseError("%s: port %s of module %s has no declaration" % (path, item, name))
    if listed and declared - set(listed):
        raise ParseError("%s: declared ports missing from the port list: %s" % (path, " ".join(sorted(declared - set(listed))[:5])))
    return name, ports


def check_name(path, word):
    if not IDENTIFIER.fullmatch(word):
        raise ParseError("%s: cannot read port name '%s'" % (path, word[:60]))
    return word.lstrip("\\")


def declare(path, statement, ports):
    match = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.+)", statement, re.S)
    if match is None:
        raise ParseError("%s: cannot read declaration '%s'" % (path, " ".join(statement.split())[:80]))
    kind, high, low, names = match.groups()
    for word in names.split(","):
        name = check_name(path, word.strip())
        bits = [name] if high is None else ["%s[%d]" % (name, bit) for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        for bit in bits:
            if bit in ports:
                raise ParseError("%s: port %s declared twice" % (path, bit))
            ports[bit] = kind
    return kind + ("" if high is None else " [%s:%s]" % (high, low))


# Read a GDS's top cell name and the labels drawn in it, not in its children, as (text, layer, x, y) in um
def read_labels(path, wanted):
    try:
        import klayout.db as db
    except ImportError:
        raise ParseError("the klayout Python module is missing: run the check with $PYTHON_EXE")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ParseError("%s: %s" % (path, str(error).splitlines()[0]))
    tops = list(layout.top_cells())
    chosen = [cell for cell in tops if cell.name == wanted]
    if not chosen and len(tops) != 1:
        raise ParseError("%s: %d top cells and none named %s" % (path, len(tops), wanted))
    top = (chosen or tops)[0]
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            labels.append((text.string, "%d/%d" % (info.layer, info.datatype), text.trans.disp.x, text.trans.disp.y))
    return top.name, labels


def shapes(rects):
    return ", ".join("%s (%.3f %.3f %.3f %.3f)" % rect for rect in sorted(rects)[:2]) + (" and %d more" % (len(rects) - 2) if len(rects) > 2 else "")


def distance(x, y, rect):
    _, x1, y1, x2, y2 = rect
    return math.hypot(max(x1 - x, 0.0, x - x2), max(y1 - y, 0.0, y - y2))


# Compare the netlist's ports with the LEF's pins, supplies where the netlist has them
def check_netlist(lef, path, faults):
    module, ports = read_ports(path, lef.name)
    supplies = lef.supply_pins()
    with_supplies = any(name in ports for name in supplies)
    say("netlist %s: module %s, %d ports, %s" % (path, module, len(ports),
        "with supply ports" if with_supplies else "without supply ports, so the LEF's supply pins %s are left out" % " ".join(sorted(supplies))))
    if module != lef.name:
        faults.add("name", "netlist module %s, LEF macro %s" % (module, lef.name))
    expected = set(lef.pins) if with_supplies else lef.signal_pins()
    for name in sorted(expected - set(ports)):
        faults.add("netlist missing", "LEF pin %s is no port of the netlist" % name)
    for name in sorted(set(ports) - expected):
        faults.add("netlist extra", "netlist port %s is no pin of the LEF" % name)
    compared = 0
    for name in sorted(expected & set(ports)):
        if lef.pins[name]["use"] in SUPPLY_USES:
            continue
        compared += 1
        direction = lef.pins[name]["direction"].lower()
        if direction != ports[name]:
            faults.add("direction", "pin %s is %s in the LEF and %s in the netlist" % (name, direction, ports[name]))
    say("netlist: %d names in common, %d directions compared" % (len(expected & set(ports)), compared))


# Compare the GDS's labels with the LEF's pin rectangles
def check_gds(lef, path, faults):
    top, labels = read_labels(path, lef.name)
    layers = sorted({label[1] for label in labels})
    say("GDS %s: top cell %s, %d labels on layers %s" % (path, top, len(labels), " ".join(layers) or "none"))
    if top != lef.name:
        faults.add("name", "GDS top cell %s, LEF macro %s" % (top, lef.name))
    labelled = set()
    largest = 0.0
    for text, layer, x, y in labels:
        if text not in lef.pins:
            faults.add("gds extra", "GDS label %s at (%.3f, %.3f) on %s is no pin of the LEF" % (text, x, y, layer))
            continue
        rects = [(rect[0], rect[1] + lef.origin[0], rect[2] + lef.origin[1], rect[3] + lef.origin[0], rect[4] + lef.origin[1])
                 for rect in lef.pins[text]["rects"]]
        offset = min(distance(x, y, rect) for rect in rects)
        if offset > TOLERANCE:
            nearest = min(rects, key=lambda rect: distance(x, y, rect))
            faults.add("gds place", "GDS label %s at (%.3f, %.3f) lies %.3f um from its LEF pin, whose nearest shape is %s (%.3f %.3f %.3f %.3f)" % (
                text, x, y, offset, nearest[0], nearest[1], nearest[2], nearest[3], nearest[4]))
        else:
            labelled.add(text)
            largest = max(largest, offset)
    for name in sorted(set(lef.pins) - {label[0] for label in labels}):
        faults.add("gds missing", "LEF pin %s has no label in the GDS" % name)
    say("GDS: %d of %d LEF pins labelled on their shapes, largest offset %.3f um (allowed %.3f)" % (
        len(labelled), len(lef.pins), largest, TOLERANCE))


# Compare two abstracts, which may differ in the macro's name alone
def check_other(lef, other, faults):
    say("other LEF " + other.summary())
    if other.size != lef.size:
        faults.add("other outline", "outline %.3f x %.3f um against %.3f x %.3f um" % (other.size + lef.size))
    if other.origin != lef.origin:
        faults.add("other outline", "origin (%.3f, %.3f) against (%.3f, %.3f)" % (other.origin + lef.origin))
    for name in sorted(set(lef.pins) - set(other.pins)):
        faults.add("other pins", "pin %s is missing from %s" % (name, other.path))
    for name in sorted(set(other.pins) - set(lef.pins)):
        faults.add("other pins", "pin %s of %s is missing from %s" % (name, other.path, lef.path))
    for name in sorted(set(lef.pins) & set(other.pins)):
        mine, theirs = lef.pins[name], other.pins[name]
        if (mine["direction"], mine["use"]) != (theirs["direction"], theirs["use"]):
            faults.add("other pins", "pin %s is %s %s against %s %s" % (name, theirs["direction"], theirs["use"], mine["direction"], mine["use"]))
        if sorted(mine["rects"]) != sorted(theirs["rects"]):
            faults.add("other pins", "pin %s lies at %s against %s" % (name, shapes(theirs["rects"]), shapes(mine["rects"])))
    if sorted(other.obstructions) != sorted(lef.obstructions):
        faults.add("other obstructions", "obstructions differ: %d rectangles against %d" % (len(other.obstructions), len(lef.obstructions)))

    # Compare the text with both names replaced, for anything that the model above does not hold
    def lines(abstract):
        pattern = re.compile(r"^(\s*(?:MACRO|END|FOREIGN)\s+)%s(?=\s|;|$)" % re.escape(abstract.name))
        return [pattern.sub(r"\1<macro>", line.rstrip()) for line in abstract.text.splitlines()]

    mine, theirs = lines(lef), lines(other)
    differing = [number for number in range(max(len(mine), len(theirs)))
                 if number >= len(mine) or number >= len(theirs) or mine[number] != theirs[number]]
    for number in differing:
        faults.add("other text", "line %d differs: '%s' against '%s'" % (
            number + 1, theirs[number].strip() if number < len(theirs) else "(end)", mine[number].strip() if number < len(mine) else "(end)"))
    say("other LEF: macros %s and %s, %d of %d lines differ apart from the macro name" % (
        lef.name, other.name, len(differing), len(mine)))


def main(arguments):
    if len(arguments) not in (3, 4):
        print(USAGE)
        return 2
    faults = Faults()

    # Read the abstract, then hold each other view to it
    # A view that cannot be read fails the check, as a fault does.
    try:
        lef = Lef(arguments[0])
        say("LEF " + lef.summary())
        check_netlist(lef, arguments[2], faults)
        check_gds(lef, arguments[1], faults)
        if len(arguments) == 4:
            check_other(lef, Lef(arguments[3]), faults)
    except (OSError, ParseError) as error:
        say("FAIL cannot run: %s" % error)
        return 1
    if faults.count:
        say("FAIL %d in all: %s" % (faults.count, ", ".join("%s %d" % item for item in sorted(faults.kinds.items()))))
        return 1
    say("pass: the views name the same pins at the same places")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
