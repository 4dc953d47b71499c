# =============================================================================
# compare_lef.py : comparison of two LEF macro abstracts
# =============================================================================

# Run as: python3 scripts/compare_lef.py NEW.lef OLD.lef

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

LISTED = 12

TOKEN  = re.compile(r'"[^"]*"|;|[^\s;]+')
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")

HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")
MACRO_STATEMENTS  = ("CLASS", "FOREIGN", "ORIGIN", "EEQ", "SIZE", "SYMMETRY", "SITE", "SOURCE", "FIXEDMASK",
                     "PROPERTY")
PIN_STATEMENTS    = ("TAXICODE", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                     "SHAPE", "MUSTJOIN", "PROPERTY")
SHOWN             = ("CLASS", "FOREIGN", "SIZE", "ORIGIN", "SYMMETRY", "SITE")


class Failure(Exception):
    pass


# Numbers are compared by value, so 3.360 and 3.36 are the same coordinate.
def canonical(word):
    if NUMBER.match(word):
        return f"{Decimal(word).normalize():f}"
    return word


def text(words):
    return " ".join(words) if words else "(none)"


# =============================================================================
# Reader
# =============================================================================

# Tokens with their line numbers, comments removed
class Reader:
    def __init__(self, path):
        try:
            content = path.read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise Failure(f"cannot read {path}: {error}")
        self.path = path
        self.tokens = []
        for number, line in enumerate(content.splitlines(), 1):
            for token in TOKEN.findall(line):
                if token.startswith("#"):
                    break
                self.tokens.append((number, token))
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path}: ends inside a statement or block")
        self.position += 1
        return self.tokens[self.position - 1][1]

    def line(self):
        index = min(self.position, len(self.tokens) - 1)
        return self.tokens[index][0] if self.tokens else 0

    def statement(self):
        words = []
        while (token := self.take()) != ";":
            words.append(token)
        return words

    def unparsed(self, where):
        if self.peek() is None:
            raise Failure(f"{self.path}: ends inside {where}")
        raise Failure(f"{self.path}:{self.line()}: '{self.peek()}' not understood in {where}")

    def end(self, name):
        self.take()
        found = self.take()
        if found != name:
            raise Failure(f"{self.path}:{self.line()}: END {found}, expected END {name}")


# =============================================================================
# Parser
# =============================================================================

class Macro:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.pins = {}
        self.obstructions = Counter()


class Pin:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.ports = []


def add_statement(table, words):
    table.setdefault(words[0], []).append(tuple(canonical(word) for word in words[1:]))


# Shapes of a PORT or OBS as a multiset of (layer, shape) pairs. A RECT is
# kept by its lower-left and upper-right corners, whichever pair was written.
def read_geometry(reader, where):
    shapes = Counter()
    port_class = ()
    layer = None
    width = ()
    known = ("LAYER", "WIDTH", "RECT", "POLYGON", "PATH", "VIA") + (() if where == "OBS" else ("CLASS",))
    while reader.peek() != "END":
        keyword = reader.peek()
        if keyword not in known:
            reader.unparsed(where)
        words = [canonical(word) for word in reader.statement()]
        if keyword == "LAYER":
            layer = " ".join(words[1:])
            width = ()
        elif keyword == "WIDTH":
            width = ("WIDTH", *words[1:])
        elif keyword == "CLASS":
            port_class = tuple(words[1:])
        elif keyword == "VIA":
            shapes[("-", " ".join(words))] += 1
        elif layer is None:
            raise Failure(f"{reader.path}:{reader.line()}: {keyword} before any LAYER in {where}")
        elif keyword == "RECT" and len(words) == 5:
            if not all(NUMBER.match(word) for word in words[1:]):
                raise Failure(f"{reader.path}:{reader.line()}: RECT {' '.join(words[1:])} not understood")
            x0, y0, x1, y1 = (Decimal(word) for word in words[1:])
            corners = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            shapes[(layer, "RECT " + " ".join(f"{value.normalize():f}" for value in corners))] += 1
        else:
            shapes[(layer, " ".join((*width, *words) if keyword == "PATH" else words))] += 1
    reader.take()
    return port_class, shapes


def read_pin(reader):
    reader.take()
    pin = Pin(reader.take())
    while reader.peek() != "END":
        keyword = reader.peek()
        if keyword == "PORT":
            reader.take()
            pin.ports.append(read_geometry(reader, f"PORT of pin {pin.name}"))
        elif keyword in PIN_STATEMENTS or (keyword or "").startswith("ANTENNA"):
            add_statement(pin.statements, reader.statement())
        else:
            reader.unparsed(f"pin {pin.name}")
    reader.end(pin.name)
    return pin


def read_macro(reader):
    reader.take()
    macro = Macro(reader.take())
    while reader.peek() != "END":
        keyword = reader.peek()
        if keyword == "PIN":
            pin = read_pin(reader)
            if pin.name in macro.pins:
                raise Failure(f"{reader.path}:{reader.line()}: pin {pin.name} twice in macro {macro.name}")
            macro.pins[pin.name] = pin
        elif keyword == "OBS":
            reader.take()
            macro.obstructions += read_geometry(reader, "OBS")[1]
        elif keyword in MACRO_STATEMENTS:
            add_statement(macro.statements, reader.statement())
        else:
            reader.unparsed(f"macro {macro.name}")
    reader.end(macro.name)
    return macro


def read_lef(path):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    reader = Reader(path)
    header = {}
    macros = {}
    while reader.peek() is not None:
        keyword = reader.peek()
        if keyword == "END":
            reader.end("LIBRARY")
            if reader.peek() is not None:
                reader.unparsed("the end of the library")
        elif keyword == "MACRO":
            macro = read_macro(reader)
            if macro.name in macros:
                raise Failure(f"{path}: macro {macro.name} twice")
            macros[macro.name] = macro
        elif keyword == "UNITS":
            reader.take()
            while reader.peek() != "END":
                words = reader.statement()
                header["UNITS " + words[0]] = tuple(canonical(word) for word in words[1:])
            reader.end("UNITS")
        elif keyword in HEADER_STATEMENTS:
            words = reader.statement()
            header[words[0]] = tuple(canonical(word) for word in words[1:])
        else:
            reader.unparsed("the library")
    if not macros:
        raise Failure(f"{path}: no MACRO")
    return header, macros


# =============================================================================
# Comparison
# =============================================================================

class Differences:
    def __init__(self):
        self.found = []

    def add(self, line):
        self.found.append(line)
        print(f"compare_lef: DIFF {line}")

    def shapes(self, where, new, old):
        added = sorted((new - old).elements())
        removed = sorted((old - new).elements())
        for label, shapes in (("only in new", added), ("only in old", removed)):
            for layer, shape in shapes[:LISTED]:
                self.add(f"{where}: {label}: {shape if layer == '-' else f'LAYER {layer} {shape}'}")
            if len(shapes) > LISTED:
                self.add(f"{where}: {label}: and {len(shapes) - LISTED} more shapes")


def compare_statements(where, new, old, differences, shown=()):
    for keyword in list(shown) + sorted((set(new) | set(old)) - set(shown)):
        new_values = sorted(new.get(keyword, []))
        old_values = sorted(old.get(keyword, []))
        if new_values != old_values:
            differences.add(f"{where} {keyword}: new {'; '.join(map(text, new_values)) or 'absent'}, "
                            f"old {'; '.join(map(text, old_values)) or 'absent'}")
        elif keyword in shown:
            print(f"  {keyword:<10} {'; '.join(map(text, new_values)) or 'absent in both'}")


def compare_pin(macro, new, old, differences):
    where = f"macro {macro} pin {new.name}"
    compare_statements(where, new.statements, old.statements, differences)

    new_ports = sorted((port_class, tuple(sorted(shapes.elements()))) for port_class, shapes in new.ports)
    old_ports = sorted((port_class, tuple(sorted(shapes.elements()))) for port_class, shapes in old.ports)
    if new_ports == old_ports:
        return
    if len(new_ports) != len(old_ports):
        differences.add(f"{where}: {len(new_ports)} ports, old {len(old_ports)}")
    new_shapes = sum((shapes for _, shapes in new.ports), Counter())
    old_shapes = sum((shapes for _, shapes in old.ports), Counter())
    if new_shapes == old_shapes and len(new_ports) == len(old_ports):
        differences.add(f"{where}: same shapes, grouped into ports or classes differently")
    differences.shapes(where, new_shapes, old_shapes)


def compare_macro(new, old, differences):
    print(f"compare_lef: macro {new.name}")
    compare_statements(f"macro {new.name}", new.statements, old.statements, differences, SHOWN)

    new_names = set(new.pins)
    old_names = set(old.pins)
    for name in sorted(new_names - old_names):
        differences.add(f"macro {new.name}: pin {name} only in new")
    for name in sorted(old_names - new_names):
        differences.add(f"macro {new.name}: pin {name} only in old")
    shapes = 0
    for name in sorted(new_names & old_names):
        compare_pin(new.name, new.pins[name], old.pins[name], differences)
        shapes += sum(sum(port.values()) for _, port in new.pins[name].ports)
    print(f"  {'pins':<10} {len(new_names)} new, {len(old_names)} old, {len(new_names & old_names)} in both "
          f"with {shapes} port shapes in new")

    for layer in sorted({layer for layer, _ in new.obstructions} | {layer for layer, _ in old.obstructions}):
        new_layer = Counter({key: count for key, count in new.obstructions.items() if key[0] == layer})
        old_layer = Counter({key: count for key, count in old.obstructions.items() if key[0] == layer})
        if new_layer != old_layer:
            differences.add(f"macro {new.name} OBS LAYER {layer}: {sum(new_layer.values())} shapes, "
                            f"old {sum(old_layer.values())}")
            differences.shapes(f"macro {new.name} OBS", new_layer, old_layer)
    print(f"  {'OBS':<10} {sum(new.obstructions.values())} shapes new, {sum(old.obstructions.values())} old, "
          f"on {len({layer for layer, _ in new.obstructions})} layers")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new", type=Path, help="LEF of the release under check")
    parser.add_argument("old", type=Path, help="LEF of the release it must match")
    options = parser.parse_args()

    new_header, new_macros = read_lef(options.new)
    old_header, old_macros = read_lef(options.old)
    for label, path, macros in (("new", options.new, new_macros), ("old", options.old, old_macros)):
        print(f"compare_lef: {label}  {path}, macros {' '.join(sorted(macros))}")

    differences = Differences()
    compare_statements("header", new_header, old_header, differences)
    for name in sorted(set(new_macros) ^ set(old_macros)):
        differences.add(f"macro {name} only in {'new' if name in new_macros else 'old'}")
    for name in sorted(set(new_macros) & set(old_macros)):
        compare_macro(new_macros[name], old_macros[name], differences)

    verdict = "PASS" if not differences.found else "FAIL"
    print(f"RESULT compare_lef {len(differences.found)} {verdict}")
    return 0 if not differences.found else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"compare_lef: FAIL {error}" if isinstance(error, Failure) else
              f"compare_lef: FAIL {type(error).__name__}: {error}")
        print("RESULT compare_lef - FAIL")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
