"""Routed wiring of a net as shapes, shared by the ECO's splice and compare steps (run under openroad -python)."""

import os
import sys

import odb

RECT_CODE = 14
OPERAND_CODE = 11


class EcoError(Exception):
    pass


def open_block(path):
    if not os.path.isfile(path):
        raise EcoError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise EcoError(f"{path} holds no block")
    return database, chip.getBlock()


def read_names(path, may_be_empty=False):
    if not os.path.isfile(path):
        raise EcoError(f"no net list {path}")
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names and not may_be_empty:
        raise EcoError(f"{path} lists no net")
    return names


def rect_offsets(wire, index):
    """A router patch's offsets from the last point, read from the wire's codes (getRect has no binding)."""
    if wire.getOpcode(index) & 31 != RECT_CODE:
        raise EcoError(f"wire of {wire.getNet().getName()}: no rectangle at code {index}")
    offsets = [wire.getData(index)]
    for step in range(1, 4):
        if wire.getOpcode(index + step) & 31 != OPERAND_CODE:
            raise EcoError(f"wire of {wire.getNet().getName()}: rectangle at code {index} is cut short")
        offsets.append(wire.getData(index + step))
    return offsets


def wire_shapes(wire):
    """Sorted shapes of a wire: ('segment', layer, x1, y1, x2, y2) and ('via', name, x, y)."""
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                shapes.append(("via", via.getName(), x, y))
            else:
                shapes.append(("segment", shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax()))

    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    x = y = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
        elif code == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif code == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif code in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if code == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
        elif code == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = rect_offsets(wire, decoder.getJunctionId())
            shapes.append(("segment", layer.getName(), x + x1, y + y1, x + x2, y + y2))
        elif code == odb.dbWireDecoder.VWIRE:
            raise EcoError(f"net {wire.getNet().getName()} has a virtual wire")
    return sorted(shapes)


def special_shapes(net):
    """Sorted shapes of a net's special wiring, in the same form."""
    shapes = []
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                shapes.append(("via", via.getName(), x, y))
            else:
                shapes.append(("segment", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                               box.yMax()))
    return sorted(shapes)


def fail(step, message):
    print(f"{step}: {message}", file=sys.stderr)
    sys.exit(1)
