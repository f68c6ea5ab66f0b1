"""ECO corner repair: patch and released wiring kept clear of the held nets' corners (openroad -python)."""

import bisect
import collections
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

# No bytecode next to the scripts, whose folder the ECO stage hashes
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wiring import EcoError, fail, read_names, rect_offsets, wire_shapes  # noqa: E402

CATEGORY = "ECO_CORNERS"

# Markers between two line ends on neighbouring tracks, which a patch along the track clears
CORNER = "Corner Spacing"
LINE_END_KINDS = (CORNER, "Lef58EolKeepOut")

# Check boxes
# The router's checker works in tiles of 7 by 7 global routing cells, each widened by 0.5 um (its DRCSAFEDIST) for
# the markers it reports, and check_drc reloads the whole design on every call. The planner's weights were measured
# on this block: about 5.5 s a call, 0.75 s of thread time and 55 MB a tile, so a box holds 200 tiles at most.
TILE_CELLS = 7
TILE_HALO_UM = 0.5
MARGIN_UM = 1.0
CALL_SECONDS = 5.5
TILE_THREAD_SECONDS = 0.75
MAX_TILES = 200

# A corner pair is cleared by a parallel run of 1 nm, on the 1 nm grid
RUN = 1

# A patch is suspected of a new marker within 0.1 um of it
NEAR = 100
RECHECK_UM = 2.5
MAX_ROUNDS = 4

Marker = collections.namedtuple("Marker", "kind layer box sources nets")
Edit = collections.namedtuple("Edit", "net layer rect marker way")


def run_tcl(design, command):
    """Run a Tcl command and raise on its error, which evalTclString would only return as text."""
    status = design.evalTclString(
        "if {[catch {" + command + "} message]} {set status \"failed: $message\"} else {set status ok}")
    if status != "ok":
        raise EcoError(f"{command}: {status}")


def via_boxes(block, name, x, y):
    via = block.getTech().findVia(name) or block.findVia(name)
    if via is None:
        raise EcoError(f"no via {name}")
    boxes = [(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
             for box in via.getBoxes()]
    if not boxes:
        raise EcoError(f"via {name} has no boxes")
    return boxes


def net_boxes(block, net):
    """Every rectangle of a net's wire as (layer, x1, y1, x2, y2), via boxes on each of their layers."""
    boxes = []
    for shape in wire_shapes(net.getWire()):
        if shape[0] == "segment":
            boxes.append(shape[1:])
        else:
            boxes.extend(via_boxes(block, *shape[1:]))
    return boxes


# Wire codes, read once so that a net can be encoded again with its edits
PATH_CODES = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
              odb.dbWireDecoder.VWIRE)


def read_codes(wire):
    codes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            return codes
        if code in PATH_CODES:
            rule = None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = decoder.getRule()
            junction = decoder.getJunctionValue() if code != odb.dbWireDecoder.PATH else None
            codes.append((code, decoder.getLayer(), decoder.getWireType(), rule, junction))
        elif code == odb.dbWireDecoder.POINT:
            if decoder.getColor() is not None:
                raise EcoError(f"{wire.getNet().getName()}: coloured wires are not edited")
            codes.append((code, decoder.getJunctionId(), *decoder.getPoint()))
        elif code == odb.dbWireDecoder.POINT_EXT:
            codes.append((code, decoder.getJunctionId(), *decoder.getPoint_ext()))
        elif code == odb.dbWireDecoder.TECH_VIA:
            codes.append((code, decoder.getJunctionId(), decoder.getTechVia()))
        elif code == odb.dbWireDecoder.VIA:
            codes.append((code, decoder.getJunctionId(), decoder.getVia()))
        elif code == odb.dbWireDecoder.RECT:
            codes.append((code, None, *rect_offsets(wire, decoder.getJunctionId())))
        elif code == odb.dbWireDecoder.ITERM:
            codes.append((code, None, decoder.getITerm()))
        elif code == odb.dbWireDecoder.BTERM:
            codes.append((code, None, decoder.getBTerm()))
        else:
            raise EcoError(f"{wire.getNet().getName()}: unexpected wire code {code}")


def write_codes(net, codes, patches):
    """Encode a net's wire from its codes, then one path with a rectangle for each patch."""
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    junctions = {}
    for code, *data in codes:
        if code in PATH_CODES:
            layer, wire_type, rule, junction = data
            rule = [rule] if rule is not None else []
            if code == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, wire_type, *rule)
            elif code == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[junction], wire_type, *rule)
            elif code == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junctions[junction], layer, wire_type, *rule)
            else:
                encoder.newPathVirtualWire(junctions[junction], layer, wire_type, *rule)
        elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            junctions[data[0]] = encoder.addPoint(*data[1:])
        elif code == odb.dbWireDecoder.TECH_VIA:
            junctions[data[0]] = encoder.addTechVia(data[1])
        elif code == odb.dbWireDecoder.VIA:
            junctions[data[0]] = encoder.addVia(data[1])
        elif code == odb.dbWireDecoder.RECT:
            encoder.addRect(*data[1:])
        elif code == odb.dbWireDecoder.ITERM:
            encoder.addITerm(data[1])
        else:
            encoder.addBTerm(data[1])
    for layer, x1, y1, x2, y2 in patches:
        encoder.newPath(net.getBlock().getTech().findLayer(layer), "ROUTED")
        encoder.addPoint(x1, y1)
        encoder.addRect(0, 0, x2 - x1, y2 - y1)
    encoder.end()


# Check boxes around the patch wiring
def tile_edges(grid, last):
    edges = list(grid[::TILE_CELLS])
    if not edges or edges[0] != 0:
        raise EcoError("the global routing grid does not start at the die origin")
    if edges[-1] < last:
        edges.append(last)
    return edges


def merge(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def plan_boxes(block, shapes, threads):
    """Boxes that cover every shape with the margin: bands of tile rows, cut into runs of tile columns."""
    dbu = block.getDbUnitsPerMicron()
    grid = block.getGCellGrid()
    die = block.getDieArea()
    if grid is None or not grid.getGridX() or not grid.getGridY():
        raise EcoError("the database has no global routing grid")
    x_edges = tile_edges(grid.getGridX(), die.xMax())
    y_edges = tile_edges(grid.getGridY(), die.yMax())
    margin = round(MARGIN_UM * dbu)
    halo = round(TILE_HALO_UM * dbu)

    # The wiring's bounding box within each tile
    covered = {}
    for _, x1, y1, x2, y2 in shapes:
        x1 = max(die.xMin(), x1 - margin)
        y1 = max(die.yMin(), y1 - margin)
        x2 = min(die.xMax(), x2 + margin)
        y2 = min(die.yMax(), y2 + margin)
        for i in range(bisect.bisect_right(x_edges, x1) - 1, min(bisect.bisect_left(x_edges, x2), len(x_edges) - 1)):
            for j in range(bisect.bisect_right(y_edges, y1) - 1,
                           min(bisect.bisect_left(y_edges, y2), len(y_edges) - 1)):
                part = (max(x1, x_edges[i]), max(y1, y_edges[j]), min(x2, x_edges[i + 1]), min(y2, y_edges[j + 1]))
                covered[(i, j)] = merge([part, covered.get((i, j), part)])

    # Tiles that the checker runs for a box, each with its halo
    def tiles_of(box):
        counts = []
        for edges, low, high in ((x_edges, box[0], box[2]), (y_edges, box[1], box[3])):
            first = max(0, bisect.bisect_left(edges, low - halo) - 1)
            last = min(len(edges) - 2, bisect.bisect_right(edges, high + halo) - 1)
            counts.append(last - first + 1)
        return counts[0] * counts[1]

    def cost(boxes):
        return len(boxes) * CALL_SECONDS + sum(tiles_of(box) for box in boxes) * TILE_THREAD_SECONDS / threads

    # Every band height and offset is tried, and the cheapest plan kept
    rows = len(y_edges) - 1
    best = None
    for height in range(1, 16):
        for offset in range(height):
            plan = []
            for first in range(offset - height if offset else 0, rows, height):
                band = (max(first, 0), min(first + height, rows))
                columns = collections.defaultdict(list)
                for (i, j), part in covered.items():
                    if band[0] <= j < band[1]:
                        columns[i].append(part)
                runs = []
                for column in sorted(columns):
                    box = merge(columns[column])
                    if runs:
                        joined = merge([runs[-1], box])
                        if tiles_of(joined) <= MAX_TILES and cost([joined]) <= cost([runs[-1], box]):
                            runs[-1] = joined
                            continue
                    runs.append(box)
                plan.extend(runs)
            if best is None or cost(plan) < cost(best):
                best = plan
    oversized = [box for box in best if tiles_of(box) > MAX_TILES]
    if oversized:
        raise EcoError(f"check box {oversized[0]} needs {tiles_of(oversized[0])} tiles of the checker")
    return [(box, tiles_of(box)) for box in best], cost(best)


# Markers as check_drc reports them
def read_markers(path, block, dbu):
    kind_pattern = re.compile(r"violation type: (.+)$")
    sources_pattern = re.compile(r"\s*srcs:(.*)$")
    box_pattern = re.compile(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
    with open(path) as handle:
        lines = handle.read().splitlines()
    markers = []
    for index in range(0, len(lines), 3):
        group = lines[index:index + 3]
        matches = [pattern.match(line) for pattern, line in zip((kind_pattern, sources_pattern, box_pattern), group)]
        if len(group) != 3 or not all(matches):
            raise EcoError(f"{path}:{index + 1}: marker not understood: {group}")
        coordinates = []
        for text in matches[2].groups()[:4]:
            value = float(text) * dbu
            if abs(value - round(value)) > 1e-3:
                raise EcoError(f"{path}:{index + 3}: {text} is off the database grid")
            coordinates.append(round(value))
        sources = tuple(sorted(matches[1].group(1).split()))
        if not sources:
            raise EcoError(f"{path}:{index + 2}: marker without a source")
        nets = set()
        for source in sources:
            kind, _, name = source.partition(":")
            if kind == "net":
                nets.add(name)
            elif kind in ("iterm", "bterm"):
                term = block.findITerm(name) if kind == "iterm" else block.findBTerm(name)
                if term is None:
                    raise EcoError(f"{path}: no pin {name}")
                if term.getNet() is not None:
                    nets.add(term.getNet().getName())
            elif kind != "inst":
                raise EcoError(f"{path}: marker source {source} not understood")
        markers.append(Marker(matches[0].group(1), matches[2].group(5), tuple(coordinates), sources,
                              frozenset(nets)))
    return markers


def check_boxes(design, block, boxes, scratch, reload=False):
    """Markers of every box, one check_drc call each."""
    dbu = block.getDbUnitsPerMicron()
    found = []

    # The router keeps the wiring that it read for its first check and does not see later edits, so its copy of the
    # design is dropped before a check of edited wiring.
    if reload:
        design.getTritonRoute().clearDesign()
    for box in boxes:
        if os.path.exists(scratch):
            os.remove(scratch)
        run_tcl(design, f"drt::check_drc -box {{{' '.join(map(str, box))}}} -output_file {scratch} "
                        f"-marker_name {CATEGORY}")
        if not os.path.isfile(scratch):
            raise EcoError(f"check_drc wrote no report for box {box}")
        found.append(read_markers(scratch, block, dbu))
    return found


# Edits and checker artifacts
def covers(rects, x, y):
    """Whether rectangles cover a point given in half units of the database grid."""
    return any(2 * r[0] < x < 2 * r[2] and 2 * r[1] < y < 2 * r[3] for r in rects)


def extension(block, net, marker):
    """Patches that run the net's corner at the marker past the other corner, or the reason for none.

    The first patch gives a parallel run of 1 nm. Where the end-of-line keepout reaches across to the next track
    (M4 and up) a second one also clears the keepout behind the other line end, and for a keepout marker a third
    one clears the keepout ahead of it.
    """
    layer = block.getTech().findLayer(marker.layer)
    if layer is None or layer.getType() != "ROUTING":
        return [], "not a routing layer"
    x1, y1, x2, y2 = marker.box
    rects = [box[1:] for box in net_boxes(block, net) if box[0] == marker.layer and box[1] <= x2 + NEAR
             and box[3] >= x1 - NEAR and box[2] <= y2 + NEAR and box[4] >= y1 - NEAR]
    horizontal = layer.getDirection() == "HORIZONTAL"
    for corner_x, corner_y, side_x, side_y in ((x1, y1, -1, -1), (x2, y1, 1, -1), (x1, y2, -1, 1), (x2, y2, 1, 1)):
        owners = [r for r in rects if (r[2] if side_x < 0 else r[0]) == corner_x
                  and (r[3] if side_y < 0 else r[1]) == corner_y]
        inside = (2 * corner_x + side_x, 2 * corner_y + side_y)
        outside = ((2 * corner_x - side_x, 2 * corner_y + side_y), (2 * corner_x + side_x, 2 * corner_y - side_y),
                   (2 * corner_x - side_x, 2 * corner_y - side_y))
        if not owners or not covers(rects, *inside) or any(covers(rects, *point) for point in outside):
            continue

        # The line end's edge across the track, grown over the net's rectangles that end on it
        if horizontal:
            gap = y2 - y1
            ending = [r for r in rects if (r[2] if side_x < 0 else r[0]) == corner_x]
            low, high = min(r[1] for r in owners), max(r[3] for r in owners)
        else:
            gap = x2 - x1
            ending = [r for r in rects if (r[3] if side_y < 0 else r[1]) == corner_y]
            low, high = min(r[0] for r in owners), max(r[2] for r in owners)
        grown = True
        while grown:
            grown = False
            for r in ending:
                r_low, r_high = (r[1], r[3]) if horizontal else (r[0], r[2])
                if r_low <= high and r_high >= low and (r_low < low or r_high > high):
                    low, high = min(low, r_low), max(high, r_high)
                    grown = True
        if gap < layer.getSpacing():
            return [], f"only {gap} across the tracks"

        # Each patch overlaps the line end by one unit
        runs = {RUN}
        for rule in layer.getTechLayerEolKeepOutRules():
            if rule.getSideExt() >= gap:
                runs.add(rule.getBackwardExt() + 1)
            if marker.kind != CORNER:
                runs.add(rule.getForwardExt() + 1)
        side = side_x if horizontal else side_y
        start = corner_x if horizontal else corner_y
        far = (x2 if side_x < 0 else x1) if horizontal else (y2 if side_y < 0 else y1)
        patches = []
        for run in sorted(runs):
            first, last = sorted((start + side, far - side * run))
            patches.append((marker.layer, first, low, last, high) if horizontal
                           else (marker.layer, low, first, high, last))
        return patches, "extended"
    return [], "no convex corner of the net at the marker"


def rectangle_around(block, net, marker, clip=True):
    """The net's metal within one spacing of a marker, when it is a single rectangle: that rectangle and the number of
    pieces it is drawn in, else None. Without clipping, the pieces that reach into that window count whole."""
    layer = block.getTech().findLayer(marker.layer)
    if layer is None or layer.getType() != "ROUTING":
        return None
    window = bloat(marker.box, layer.getSpacing())
    parts = []
    for box in net_boxes(block, net):
        part = (max(box[1], window[0]), max(box[2], window[1]), min(box[3], window[2]), min(box[4], window[3]))
        if box[0] == marker.layer and part[0] < part[2] and part[1] < part[3]:
            parts.append(part if clip else box[1:])
    if not parts:
        return None
    outline = merge(parts)
    if min(outline[2] - outline[0], outline[3] - outline[1]) < layer.getWidth():
        return None
    xs = sorted({p[0] for p in parts} | {p[2] for p in parts})
    ys = sorted({p[1] for p in parts} | {p[3] for p in parts})
    if not all(covers(parts, xs[i] + xs[i + 1], ys[j] + ys[j + 1])
               for i in range(len(xs) - 1) for j in range(len(ys) - 1)):
        return None
    return (marker.layer, *outline), len(parts)


def at_seam(block, nets, marker):
    """Whether a marker lies at a seam between pieces of one patch net's metal, where the merged metal has no gap,
    notch or corner.

    Two cases are recognised. A marker on one net alone lies inside a plain rectangle of its metal (two via pads and
    the segment over them, for example). A corner pair names a corner of one piece of a patch net while the net's
    metal runs on past it, at least one spacing from the other net. The checker reports such markers in some of its
    tiles and not in others, and release 2.0's own nets carry them as well, so they are listed and not repaired.
    """
    if len(marker.sources) == 1 and marker.sources[0].startswith("net:") and len(marker.nets) == 1:
        around = rectangle_around(block, nets[next(iter(marker.nets))], marker)
        if around is None:
            return False
        _, x1, y1, x2, y2 = around[0]
        return x1 <= marker.box[0] and y1 <= marker.box[1] and x2 >= marker.box[2] and y2 >= marker.box[3]
    layer = block.getTech().findLayer(marker.layer)
    if marker.kind != CORNER or len(marker.sources) != 2 or layer is None or layer.getType() != "ROUTING":
        return False
    x1, y1, x2, y2 = marker.box
    across = y2 - y1 if layer.getDirection() == "HORIZONTAL" else x2 - x1
    if across < layer.getSpacing():
        return False
    for name in marker.nets & nets.keys():
        rects = [box[1:] for box in net_boxes(block, nets[name]) if box[0] == marker.layer
                 and overlaps(box[1:], bloat(marker.box, NEAR))]
        for corner_x, corner_y, side_x, side_y in ((x1, y1, -1, -1), (x2, y1, 1, -1), (x1, y2, -1, 1),
                                                   (x2, y2, 1, 1)):
            if not any((r[2] if side_x < 0 else r[0]) == corner_x and (r[3] if side_y < 0 else r[1]) == corner_y
                       for r in rects):
                continue
            onward = (2 * corner_x + side_x, 2 * corner_y - side_y) if layer.getDirection() == "VERTICAL" \
                else (2 * corner_x - side_x, 2 * corner_y + side_y)
            if covers(rects, *onward):
                return True
    return False


def choices(block, nets, marker):
    """Every patch that may clear a pair of line ends, in the order they are tried, and the reasons for none.

    Corner pairs are extended first. An end-of-line keepout pair is first joined: where a line end is drawn in
    abutting pieces, the checker sees the last piece as a line end of its own, and one patch over the pieces, which
    adds no metal, clears it.
    """
    if marker.kind not in LINE_END_KINDS or len(marker.sources) != 2:
        return [], "not a pair of line ends"
    lengths = []
    joins = []
    reasons = []
    for name in sorted(marker.nets & nets.keys()):
        patches, reason = extension(block, nets[name], marker)
        lengths += [Edit(name, marker.layer, patch, marker, "extended") for patch in patches]
        reasons.append(f"{name}: {reason}")
        around = rectangle_around(block, nets[name], marker, clip=False)
        if around is not None and around[1] > 1:
            joins.append(Edit(name, marker.layer, around[0], marker, "joined"))
    lengths.sort(key=lambda edit: (max(edit.rect[3] - edit.rect[1], edit.rect[4] - edit.rect[2]), edit.net))
    if marker.kind == CORNER:
        return lengths + joins, "; ".join(reasons)
    return joins + lengths, "; ".join(reasons)


def bloat(rect, reach):
    return (rect[0] - reach, rect[1] - reach, rect[2] + reach, rect[3] + reach)


def overlaps(first, second):
    return first[0] <= second[2] and first[2] >= second[0] and first[1] <= second[3] and first[3] >= second[1]


def relevant(marker, nets):
    """Whether a marker is the ECO's: it names a patch or released net, or it is a corner pair between a cell and a
    held net's wiring, which only a new cell under held wiring gives (release 2.0 has none)."""
    return bool(marker.nets & nets.keys()) or (
        marker.kind == CORNER and any(source.startswith("inst:") for source in marker.sources))


def reroute_names(block, failing):
    """The routed signal nets that failing markers name, for the route again that follows this step."""
    names = set()
    for marker in failing:
        for name in marker.nets:
            net = block.findNet(name)
            if net is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            names.add(name)
    return sorted(names)


def describe(marker):
    return f"{marker.kind} on {marker.layer} at {' '.join(map(str, marker.box))}: {' '.join(marker.sources)}"


def main():
    started = time.time()
    source_path = os.environ["ECO_SPLICED_DATABASE"]
    output_path = os.environ["ECO_DATABASE"]
    reports = os.environ["STAGE_REPORTS"]
    threads = int(os.environ["NUM_CORES"])
    patch_names = read_names(os.environ["ECO_PATCH_NETS"])
    released_names = read_names(os.environ["ECO_RELEASED_NETS"], may_be_empty=True)
    os.makedirs(reports, exist_ok=True)
    if os.path.abspath(output_path) == os.path.abspath(source_path):
        raise EcoError(f"{output_path} would overwrite the spliced database")
    if os.path.exists(output_path):
        os.remove(output_path)

    if not os.path.isfile(source_path):
        raise EcoError(f"no database {source_path}")
    tech = Tech()
    design = Design(tech)
    design.readDb(source_path)
    block = design.getBlock()
    if block is None:
        raise EcoError(f"{source_path} holds no block")
    if block.getDbUnitsPerMicron() != 1000:
        raise EcoError(f"the edits are drawn on a 1 nm grid, and {source_path} has "
                       f"{block.getDbUnitsPerMicron()} units a micron")
    run_tcl(design, f"set_thread_count {threads}")

    # Patch and released nets with wires
    # A patch net that the patch removed is no longer in the database, as in the route and splice steps.
    nets = {}
    for name in patch_names + released_names:
        net = block.findNet(name)
        if net is None:
            if name in released_names:
                raise EcoError(f"released net {name} is not in the database")
            continue
        if net.isSpecial():
            raise EcoError(f"patch net {name} is special wiring")
        if net.getWire() is not None:
            nets[name] = net
    if not nets:
        raise EcoError(f"none of the {len(patch_names)} patch nets has wires in {source_path}")
    shapes = [box for net in nets.values() for box in net_boxes(block, net)]
    print(f"Patch and released nets: {len(patch_names)} + {len(released_names)} listed, {len(nets)} routed, "
          f"{len(shapes)} shapes")

    boxes, estimate = plan_boxes(block, shapes, threads)
    with open(os.path.join(reports, "corner_boxes.txt"), "w") as handle:
        for box, tiles in boxes:
            handle.write(f"{' '.join(map(str, box))} {tiles}\n")
    print(f"Check boxes: {len(boxes)}, {sum(tiles for _, tiles in boxes)} checker tiles, about {estimate:.0f} s "
          f"a pass")

    # Markers before
    scratch = os.path.join(reports, "corner_box.rpt")
    check_started = time.time()
    results = check_boxes(design, block, [box for box, _ in boxes], scratch)
    before = sorted({marker for markers in results for marker in markers if relevant(marker, nets)})
    print(f"Markers on patch and released nets before: {len(before)} ({time.time() - check_started:.0f} s)")

    # Patches, the first choice for every marker not at a seam
    options = {}
    for marker in before:
        if not at_seam(block, nets, marker):
            edits, reason = choices(block, nets, marker)
            options[marker] = [edits, 0, reason]

    originals = {}

    def active():
        return [edits[index] for edits, index, _ in options.values() if index < len(edits)]

    def apply(names):
        for name in sorted(names):
            net = nets[name]
            if name not in originals:
                originals[name] = (read_codes(net.getWire()), wire_shapes(net.getWire()))
            codes, shapes_before = originals[name]
            patches = sorted({edit.rect for edit in active() if edit.net == name})
            write_codes(net, codes, patches)
            expected = sorted(shapes_before + [("segment", *patch) for patch in patches])
            if wire_shapes(net.getWire()) != expected:
                raise EcoError(f"net {name} differs from its edited wiring once encoded")

    apply({edit.net for edit in active()})
    print(f"Patches: {len(active())} for {len(options)} markers")

    # Markers after, in the same boxes
    # A marker that is still there, or a new one next to a patch, moves its pair on to the next choice, and the boxes
    # within 2.5 um of the change (the checker's context is 2 um) are checked again. Markers at seams do not count.
    before_set = set(before)
    checked = list(range(len(boxes)))
    rounds = 0
    while True:
        check_started = time.time()
        fresh = check_boxes(design, block, [boxes[index][0] for index in checked], scratch, reload=True)
        for index, markers in zip(checked, fresh):
            results[index] = markers
        after = sorted({marker for markers in results for marker in markers if relevant(marker, nets)})
        failing = [marker for marker in after if not at_seam(block, nets, marker)]
        print(f"Check {rounds + 1} after the patches: {len(checked)} boxes, {len(after)} markers on patch and "
              f"released nets, {len(failing)} not at seams ({time.time() - check_started:.0f} s)")
        # A new corner pair at the end of an extended line end gets a longer patch that runs past both corners
        moved = set()
        for marker in failing:
            if marker in options:
                moved.add(marker)
                continue
            if marker in before_set:
                continue
            for edit in active():
                if edit.layer != marker.layer or not overlaps(bloat(edit.rect[1:], NEAR), marker.box):
                    continue
                moved.add(edit.marker)
                if edit.way == "extended" and marker.kind == CORNER and f"net:{edit.net}" in marker.sources:
                    patches, _ = extension(block, nets[edit.net], marker)
                    if patches:
                        longer = Edit(edit.net, edit.layer, (edit.layer, *merge([edit.rect[1:], patches[0][1:]])),
                                      edit.marker, "extended")
                        edits, index, _ = options[edit.marker]
                        edits.insert(index + 1, longer)
        moved = {key for key in moved if options[key][1] < len(options[key][0])}
        if not moved or rounds == MAX_ROUNDS:
            break
        changed = []
        for key in moved:
            edits, index, _ = options[key]
            changed += edits[index:index + 2]
            options[key][1] += 1
        apply({edit.net for edit in changed})
        reach = round(RECHECK_UM * block.getDbUnitsPerMicron())
        checked = [index for index, (box, _) in enumerate(boxes)
                   if any(overlaps(bloat(edit.rect[1:], reach), box) for edit in changed)]
        rounds += 1

    # Report
    edits = sorted(active())
    edited = sorted({edit.net for edit in edits})
    shapes_added = {(edit.net, edit.rect) for edit in edits}
    if not set(edited) <= nets.keys():
        raise EcoError("a patch went to a net outside the patch")
    unpatched = sorted(key for key, (choices_left, index, _) in options.items() if index >= len(choices_left))
    counts_before = collections.Counter((marker.kind, marker.layer) for marker in before)
    counts_after = collections.Counter((marker.kind, marker.layer) for marker in after)
    counts_failing = collections.Counter((marker.kind, marker.layer) for marker in failing)
    table = [f"{'type':24s} {'layer':6s} {'before':>7s} {'after':>7s} {'failing':>8s}"]
    for kind, layer in sorted(set(counts_before) | set(counts_after)):
        table.append(f"{kind:24s} {layer:6s} {counts_before[(kind, layer)]:7d} {counts_after[(kind, layer)]:7d} "
                     f"{counts_failing[(kind, layer)]:8d}")
    table.append(f"{'total':24s} {'':6s} {len(before):7d} {len(after):7d} {len(failing):8d}")
    ways = collections.Counter((edit.way, edit.layer) for edit in edits)
    summary = [f"check_boxes {len(boxes)}", f"checker_tiles {sum(tiles for _, tiles in boxes)}",
               f"rounds {rounds}", f"markers_before {len(before)}", f"markers_after {len(after)}",
               f"markers_failing {len(failing)}", f"markers_patched {len(edits)}", f"patches {len(shapes_added)}"]
    summary += [f"markers_{way}_{layer} {count}" for (way, layer), count in sorted(ways.items())]
    summary += [f"nets_edited {len(edited)}", f"markers_without_patch {len(unpatched)}",
                f"seconds {time.time() - started:.0f}"]
    with open(os.path.join(reports, "corners.txt"), "w") as handle:
        lines = summary + [""] + table + ["", f"Markers patched: {len(edits)}"]
        for edit in edits:
            others = " ".join(source for source in edit.marker.sources if source != f"net:{edit.net}")
            lines.append(f"  {edit.way} {edit.net} {' '.join(map(str, edit.rect))} for {edit.marker.kind}"
                         f"{' against ' + others if others else ''}")
        lines += ["", f"Markers without a patch that clears them: {len(unpatched)}"]
        lines += [f"  {describe(key)} ({options[key][2]})" for key in unpatched]
        lines += ["", f"Markers failing: {len(failing)}"] + [f"  {describe(marker)}" for marker in failing]
        lines += ["", f"Markers at seams of one net's pieces: {len(after) - len(failing)}"]
        lines += [f"  {describe(marker)}" for marker in after if marker not in failing]
        lines += ["", f"Markers before: {len(before)}"] + [f"  {describe(marker)}" for marker in before]
        handle.write("\n".join(lines) + "\n")
    print("\n".join(table))
    print(f"Patches: {len(shapes_added)} on {len(edited)} nets for {len(edits)} markers, {len(unpatched)} markers "
          "without a patch that clears them")

    # Nets of the failing markers, which the stage routes again together, each pair's two nets as regular wiring
    rerouted = reroute_names(block, failing)
    with open(os.path.join(reports, "failing_nets.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in rerouted))
    print(f"Nets of failing markers to route again: {len(rerouted)}")

    category = block.findMarkerCategory(CATEGORY)
    if category is not None:
        odb.dbMarkerCategory.destroy(category)
    if os.path.exists(scratch):
        os.remove(scratch)
    # Markers that no patch clears are listed and the database is written all the same: the sign-off routing and
    # DRC checks judge the block, and a stop here kept the sixth build from its timing and sign-off runs for four
    # markers, of which the routing check then failed one
    if failing:
        listing = "\n  ".join(describe(marker) for marker in failing[:20])
        print(f"WARNING: {len(failing)} markers remain on patch and released nets, see {reports}/corners.txt:\n  "
              f"{listing}")
    os.makedirs(os.path.dirname(os.path.abspath(output_path)), exist_ok=True)
    odb.write_db(block.getDb(), output_path)
    print(f"Repaired database: {output_path} ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    try:
        main()
    except (EcoError, KeyError, ValueError) as error:
        fail("corners", error)
