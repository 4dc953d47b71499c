# =============================================================================
# status_route_wires.py : OpenDB wire encoding, walked step by step
# =============================================================================

# The Python decoder of OpenDB cannot return the offsets of a router patch
# (RECT), so wires are read from their raw opcodes here. Only the opcodes
# that the detailed router writes are accepted. Anything else stops the
# walk, so that no shape is dropped without notice.

import odb

PATH, SHORT, JUNCTION, RULE, X, Y, COLINEAR = 0, 1, 2, 3, 4, 5, 6
VIA, TECH_VIA, ITERM, BTERM, OPERAND, PROPERTY, VWIRE, RECT, NOP = 7, 8, 9, 10, 11, 12, 13, 14, 15
COLORS = (16, 17)

OPCODE     = 0x1F
EXTENSION  = 0x80
EXIT_TOP   = 0x80
BLOCK_RULE = 0x80
WIRE_TYPE  = 0xE0
WIRE_TYPES = {0x00: "NONE", 0x20: "COVER", 0x40: "FIXED", 0x60: "ROUTED", 0x80: "NOSHIELD"}


class WireError(Exception):
    pass


def steps(wire, block, tech):
    """Paths, points, vias and patches of wire, in encoding order:
    ("path", layer, wire type, rule), ("point", index, x, y, extension, first),
    ("via", via, x, y), ("rect", layer, x1, y1, x2, y2) and ("term", object)."""
    net = wire.getNet().getName()
    size = wire.length()
    layer = None
    x = y = 0
    points = 0
    index = 0
    while index < size:
        opcode = wire.getOpcode(index)
        kind = opcode & OPCODE
        value = wire.getData(index)
        if kind == PATH:
            layer = odb.dbTechLayer_getTechLayer(tech, value)
            rule = None
            if index + 1 < size and wire.getOpcode(index + 1) & OPCODE == RULE:
                index += 1
                owner = block if wire.getOpcode(index) & BLOCK_RULE else tech
                rule = odb.dbTechLayerRule_getTechLayerRule(owner, wire.getData(index))
            points = 0
            yield ("path", layer, WIRE_TYPES[opcode & WIRE_TYPE], rule)
        elif kind in (X, Y):
            start = index
            if kind == X:
                x = value
                if points == 0:
                    index += 1
                    opcode = wire.getOpcode(index)
                    if opcode & OPCODE != Y:
                        raise WireError(f"{net}: path starts without a y at {index}")
                    y = wire.getData(index)
            else:
                if points == 0:
                    raise WireError(f"{net}: path starts with a y at {index}")
                y = value
            extension = None
            if opcode & EXTENSION:
                index += 1
                extension = wire.getData(index)
            yield ("point", start, x, y, extension, points == 0)
            points += 1
        elif kind in (VIA, TECH_VIA):
            via = odb.dbVia_getVia(block, value) if kind == VIA else odb.dbTechVia_getTechVia(tech, value)
            layer = via.getTopLayer() if opcode & EXIT_TOP else via.getBottomLayer()
            yield ("via", via, x, y)
        elif kind == RECT:
            offsets = [value] + [wire.getData(index + step) for step in (1, 2, 3)]
            index += 3
            yield ("rect", layer, x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
        elif kind == ITERM:
            yield ("term", odb.dbITerm_getITerm(block, value))
        elif kind == BTERM:
            yield ("term", odb.dbBTerm_getBTerm(block, value))
        elif kind in COLORS:
            if value != 0:
                raise WireError(f"{net}: mask colour {value} at {index}")
        elif kind not in (PROPERTY, NOP):
            raise WireError(f"{net}: opcode {kind} at {index} is not handled")
        index += 1


def shapes(wire, block, tech, shape=None):
    """Every shape of wire as (layer or via name, x1, y1, x2, y2): segments
    as OpenDB computes them, patches as given, vias by name and origin."""
    shape = shape or odb.dbShape()
    found = []
    for step in steps(wire, block, tech):
        if step[0] == "point" and not step[5]:
            wire.getShape(step[1], shape)
            box = shape.getBox()
            found.append((shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        elif step[0] == "via":
            found.append((step[1].getName(), step[2], step[3], step[2], step[3]))
        elif step[0] == "rect":
            found.append((step[1].getName(),) + step[2:])
    return found
