"""ECO splice: the patch nets' wiring from the scratch route into the patched database (openroad -python)."""

import os
import sys

import odb

# No bytecode next to the scripts, whose folder the ECO stage hashes
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wiring import EcoError, fail, open_block, read_names, rect_offsets, wire_shapes  # noqa: E402

PATH_CODES = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
              odb.dbWireDecoder.VWIRE)


def target_via(via, block):
    """The patched block's via of the same name, copied over from the scratch block when the router made it there."""
    found = block.findVia(via.getName())
    if found is not None:
        return found
    if via.hasParams():
        copy = odb.dbVia.create(block, via.getName())
        copy.setViaParams(via.getViaParams())
        return copy
    tech = block.getTech()
    copy = odb.dbVia.create(block, via.getName())
    boxes = 0
    for box in via.getBoxes():
        layer = tech.findLayer(box.getTechLayer().getName())
        odb.dbBox.create(copy, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
        boxes += 1
    if not boxes:
        raise EcoError(f"via {via.getName()} of the route has neither parameters nor boxes")
    return copy


def copy_wire(source, target, block):
    """Encode the source net's wire anew on the target net, code by code."""
    tech = block.getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(target))
    junctions = {}
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in PATH_CODES:
            layer = tech.findLayer(decoder.getLayer().getName())
            wire_type = decoder.getWireType()
            rule = []
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule_name = decoder.getRule().getNonDefaultRule().getName()
                non_default = block.findNonDefaultRule(rule_name) or tech.findNonDefaultRule(rule_name)
                if non_default is None:
                    raise EcoError(f"{target.getName()}: no rule {rule_name} in the patched database")
                rule = [non_default.getLayerRule(layer)]
            if code == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, wire_type, *rule)
            else:
                junction = junctions[decoder.getJunctionValue()]
                if code == odb.dbWireDecoder.JUNCTION:
                    encoder.newPath(junction, wire_type, *rule)
                elif code == odb.dbWireDecoder.SHORT:
                    encoder.newPathShort(junction, layer, wire_type, *rule)
                else:
                    encoder.newPathVirtualWire(junction, layer, wire_type, *rule)
        elif code == odb.dbWireDecoder.POINT:
            if decoder.getColor() is not None:
                raise EcoError(f"{target.getName()}: coloured wires are not copied")
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif code == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif code == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                raise EcoError(f"{target.getName()}: no via {decoder.getTechVia().getName()} in the technology")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif code == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target_via(decoder.getVia(), block))
        elif code == odb.dbWireDecoder.RECT:
            encoder.addRect(*rect_offsets(source.getWire(), decoder.getJunctionId()))
        elif code == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = block.findInst(iterm.getInst().getName())
            if inst is None or inst.findITerm(iterm.getMTerm().getName()) is None:
                raise EcoError(f"{target.getName()}: no pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif code == odb.dbWireDecoder.BTERM:
            bterm = block.findBTerm(decoder.getBTerm().getName())
            if bterm is None:
                raise EcoError(f"{target.getName()}: no port {decoder.getBTerm().getName()}")
            encoder.addBTerm(bterm)
        else:
            raise EcoError(f"{target.getName()}: unexpected wire code {code}")
    encoder.end()


def kept_sessions(path):
    """Patch nets kept from an earlier route session, with that session's number."""
    sessions = {}
    if not os.path.isfile(path):
        return sessions
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 7 or not fields[1].isdigit():
                raise EcoError(f"{path}: unreadable line {line.strip()!r}")
            if sessions.setdefault(fields[0], int(fields[1])) != int(fields[1]):
                raise EcoError(f"{path}: net {fields[0]} is kept from two sessions")
    return sessions


def splice(names, routed, patched, released):
    """Copy the wiring of the named nets from a route's block; the number copied."""
    spliced = 0
    for name in names:
        target = patched.findNet(name)
        source = routed.findNet(name)
        if target is None:
            if source is not None:
                raise EcoError(f"patch net {name} is in the route but not in the patched database")
            continue
        if source is None:
            raise EcoError(f"patch net {name} is missing from the route")
        if source.isSpecial():
            raise EcoError(f"patch net {name} was held in the route")
        if target.getWire() is not None and name in released:
            odb.dbWire.destroy(target.getWire())
        if target.getWire() is not None:
            raise EcoError(f"patch net {name} already has wires in the patched database")
        pins = len(target.getITerms()) + len(target.getBTerms())
        if source.getWire() is None:
            if pins >= 2:
                raise EcoError(f"patch net {name} was not routed")
            continue
        copy_wire(source, target, patched)
        if wire_shapes(target.getWire()) != wire_shapes(source.getWire()):
            raise EcoError(f"patch net {name} differs from its route once spliced")
        spliced += 1
    return spliced


def main():
    _, patched = open_block(os.environ["ECO_PATCHED_DATABASE"])
    names = read_names(os.environ["ECO_PATCH_NETS"])
    released = read_names(os.environ["ECO_RELEASED_NETS"], may_be_empty=True)
    names += released
    kept = kept_sessions(os.environ["ECO_KEPT_WIRING"])
    unknown = sorted(set(kept) - set(names))
    if unknown:
        raise EcoError(f"kept nets that are neither patch nets nor released: {unknown[:5]}")

    # The last session's own nets, then each earlier session's kept nets from that session's database
    database, routed = open_block(os.environ["ECO_ROUTED_DATABASE"])
    spliced = splice([name for name in names if name not in kept], routed, patched, released)
    odb.dbDatabase.destroy(database)
    for session in sorted(set(kept.values())):
        path = f"{os.environ['ECO_SESSION_PREFIX']}{session}.odb"
        database, routed = open_block(path)
        count = splice([name for name in names if kept.get(name) == session], routed, patched, released)
        odb.dbDatabase.destroy(database)
        print(f"Session {session}: {count} kept nets from {path}")
        spliced += count

    # Every net of two pins or more is routed, and every cell placed
    for net in patched.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        if len(net.getITerms()) + len(net.getBTerms()) >= 2 and net.getWire() is None:
            raise EcoError(f"net {net.getName()} has no wires")
    for inst in patched.getInsts():
        if not inst.isPlaced():
            raise EcoError(f"{inst.getName()} is not placed")

    output = os.environ["ECO_DATABASE"]
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    odb.write_db(patched.getDb(), output)
    print(f"Spliced the wiring of {spliced} of {len(names)} patch nets into {output}")


try:
    main()
except (EcoError, KeyError) as error:
    fail("splice", error)
