# Usage: LEVEL=... OUT=... THREADS=... openroad -python -exit flow/lib/eco_route.py
import os
import re
import sys

import odb
from openroad import Design, Tech

out = os.environ["OUT"]
eco_name = os.environ.get("ECO_NAME", "5_eco")
tech = Tech()
design = Design(tech)


def fail(message):
    print(f"[ERROR FLW-0040] eco route: {message}", flush=True)
    sys.exit(1)


# A Tcl command's error does not reach Python by itself, so each command runs
# under catch and an error stops the route.
def tcl(command):
    design.evalTclString(f"set ::eco_failed [catch {{{command}}} ::eco_message]")
    if design.evalTclString("set ::eco_failed") != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set ::eco_message')}")


# SCRATCH LAYOUT
# The ECO stage wrote its legalized layout as DEF with the touched nets
# unrouted, and the names of those nets. A session from the DEF carries no
# stored access points or guides of the full route.
tcl("source flow/lib/session.tcl")
tcl("read_lef $tech_lef")
tcl("foreach lef [concat [cell_lefs $vt_list] [macro_lefs]] { read_lef $lef }")
tcl("foreach block $blocks { read_lef $block_views/$block.lef }")
tcl(f"read_def $out/{eco_name}_open.def")
block = design.getBlock()
# Mask colours are not copied: the kit's layers have one mask each, and a
# layer with more stops the stage.
for layer in tech.getDB().getTech().getLayers():
    if layer.getNumMasks() > 1:
        fail(f"layer {layer.getName()} has {layer.getNumMasks()} masks")
with open(f"{out}/{eco_name}_nets.txt") as names:
    touched = [name for name in names.read().split() if name]
for name in touched:
    net = block.findNet(name)
    if net is None:
        fail(f"net {name} is not in the layout")
    if net.getWire() is not None:
        fail(f"net {name} still has its wires")

# ROUNDS
# Each round is a session of its own, started again by the ECO route stage: a
# second detailed_route in one session keeps the router's first view of the
# nets and refuses the guides of nets released from it (DRT-0218). Nets that
# an earlier round released are routed beside the touched nets.
eco_round = int(os.environ.get("ECO_ROUND", "1"))
last_round = int(os.environ.get("ECO_LAST_ROUND", "3"))
released_file = f"{out}/{eco_name}_released.txt"
released = []
if eco_round > 1 and os.path.exists(released_file):
    with open(released_file) as names:
        released = [name for name in names.read().split() if name]

# The gcells around a net's wires and vias, one gcell more on each side, since
# the router may reach a pin at an access point next to the old via. They
# guide a released net, whose saved guides no longer reach every pin.
grid = block.getGCellGrid()
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
die = block.getDieArea()


def cell_edges(edges, low, high, end):
    first = max([index for index, edge in enumerate(edges) if edge <= low], default=0)
    last = max([index for index, edge in enumerate(edges) if edge <= high], default=0)
    bounds = edges + [end]
    return bounds[max(first - 1, 0)], bounds[min(last + 2, len(edges))]


def wire_shapes(wire):
    walk = odb.dbWirePathItr()
    walk.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while walk.getNextPath(path):
        while walk.getNextShape(shape):
            yield shape.shape, shape.point.getX(), shape.point.getY()


def guides_around(name, wire):
    boxes = set()
    for box, x, y in wire_shapes(wire):
        if box.isVia():
            via = box.getTechVia() if box.getTechVia() is not None else box.getVia()
            layers = [via.getBottomLayer(), via.getTopLayer()]
        else:
            layers = [box.getTechLayer()]
        x1, x2 = cell_edges(grid_x, box.xMin(), box.xMax(), die.xMax())
        y1, y2 = cell_edges(grid_y, box.yMin(), box.yMax(), die.yMax())
        for layer in layers:
            boxes.add((x1, y1, x2, y2, layer.getName()))
    lines = [f"{name}\n", "(\n"]
    lines += [f"{x1} {y1} {x2} {y2} {layer}\n" for x1, y1, x2, y2, layer in sorted(boxes)]
    lines.append(")\n")
    return lines


# The touched nets keep the guides that incremental global routing gave them
# in the ECO stage, where every other net's routes counted as usage. A global
# route here would not see the held wires as usage.
guides = {}
with open(f"{out}/{eco_name}.guides") as source:
    name = None
    for line in source:
        text = line.strip()
        if name is None:
            name = text
            guides[name] = []
        guides[name].append(line)
        if text == ")":
            name = None

# BLOCKAGES
# Boxes around the checker's markers of earlier rounds (flow/lib/eco_check.tcl).
blockages = 0
if os.path.exists(os.environ.get("BLOCKAGES", "")):
    with open(os.environ["BLOCKAGES"]) as boxes_file:
        for line in boxes_file:
            fields = line.split()
            if not fields:
                continue
            layer = tech.getDB().getTech().findLayer(fields[0])
            if layer is None or len(fields) not in (5, 6):
                fail(f"unread blockage line: {line.strip()}")
            odb.dbObstruction_create(block, layer, *map(int, fields[1:5]))
            blockages += 1

# HELD NETS
# Every other routed net becomes special, its wires special wires of the same
# shapes, so that the router sees it as fixed metal: only the touched and
# released nets are routed, and no other wire moves.
for name in released:
    net = block.findNet(name)
    guides[name] = guides_around(name, net.getWire())
    odb.dbWire_destroy(net.getWire())
routed = touched + released
held_names = set()
boxes = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for box, x, y in wire_shapes(wire):
        if box.isVia():
            via = box.getTechVia() if box.getTechVia() is not None else box.getVia()
            odb.dbSBox_create(swire, via, x, y, "NONE")
        else:
            odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(),
                              box.xMax(), box.yMax(), "NONE")
        boxes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held_names.add(net.getName())
print(f"[INFO FLW-0041] eco route, round {eco_round}: {len(held_names)} nets held as fixed metal "
      f"({boxes} shapes), {blockages} blockages, {len(touched)} touched and {len(released)} released nets to route",
      flush=True)


# ROUTE
def pins(net):
    return len(net.getITerms()) + len(net.getBTerms())


missing = [name for name in routed if name not in guides and pins(block.findNet(name)) > 1]
if missing:
    fail(f"{len(missing)} nets to route have no guides, such as {missing[0]}")
with open(f"{out}/{eco_name}_round{eco_round}.guides", "w") as target:
    for name in routed:
        target.writelines(guides.get(name, []))
tcl(f"read_guides $out/{eco_name}_round{eco_round}.guides")
# The routing stage's layers: without them the router took 7 nets of the port
# up to M7.
tcl("set_routing_layers -signal M2-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer")
# Against fixed metal the router's later passes seldom clear what its first
# ten left, so the rounds before the last stop there and release nets. The
# last round stops after 20: on the port of 4d672af its passes from the
# twentieth on took about 7 minutes each and stayed at 2 markers.
limit = "-droute_end_iter 20" if eco_round == last_round else "-droute_end_iter 10"
tcl(f"detailed_route -output_drc $out/{eco_name}_drc.rpt -verbose 1 {limit}")

# MARKERS
# The router's markers, and the held nets among their sources. A marker left
# against fixed metal releases the held nets that it names for the next round.
count = 0
sources = set()
against_blockage = []
with open(f"{out}/{eco_name}_drc.rpt") as report:
    blocked = False
    for line in report:
        if line.startswith("violation type"):
            count += 1
        elif line.strip().startswith("srcs:"):
            blocked = "obstruction" in line
            for source in line.split()[1:]:
                kind, _, name = source.partition(":")
                if kind == "net":
                    sources.add(name)
                elif kind == "iterm":
                    term = block.findITerm(name)
                    if term is not None and term.getNet() is not None:
                        sources.add(term.getNet().getName())
        elif blocked and line.strip().startswith("bbox"):
            numbers = [float(value) for value in re.findall(r"-?[0-9.]+", line.split("on Layer")[0])]
            unit = block.getDbUnitsPerMicron()
            against_blockage.append((line.split()[-1], *[round(value * unit) for value in numbers]))


# A blockage that a touched net cannot route around goes, and the held nets of
# the checker's marker that made it are released instead.
def drop_blockages():
    kept_lines = []
    freed = set()
    if not against_blockage or not os.path.exists(os.environ.get("BLOCKAGES", "")):
        return freed
    with open(os.environ["BLOCKAGES"]) as boxes_file:
        for line in boxes_file:
            fields = line.split()
            x1, y1, x2, y2 = map(int, fields[1:5])
            hit = any(layer == fields[0] and left <= x2 and right >= x1 and bottom <= y2 and top >= y1
                      for layer, left, bottom, right, top in against_blockage)
            if hit:
                freed.update(fields[5].split(",") if len(fields) > 5 else [])
            else:
                kept_lines.append(line)
    with open(os.environ["BLOCKAGES"], "w") as boxes_file:
        boxes_file.writelines(kept_lines)
    return freed


if count:
    if eco_round == last_round:
        fail(f"{count} markers left after round {eco_round}, listed in {out}/{eco_name}_drc.rpt")
    more = sorted((sources | drop_blockages()) & held_names)
    with open(released_file, "w") as names:
        names.write("\n".join(released + more) + "\n")
    print(f"[INFO FLW-0048] eco route: {count} markers after round {eco_round}; "
          f"{len(more)} held nets released: {' '.join(more)}", flush=True)
    sys.exit(3)

# WIRES OUT
# Each touched net's wire, decoded into paths of points, vias, patches and
# terminals, as DEF writes them, for the ECO stage to encode into its own
# database. Block vias that the router made are written with their boxes.
ops = odb.dbWireDecoder
starts = {ops.PATH, ops.JUNCTION, ops.SHORT, ops.VWIRE}
vias = {}
lines = []
for name in routed:
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        if pins(net) > 1:
            fail(f"net {name} was not routed")
        continue
    lines.append(f"net {name} {wire.getLength()} {wire.count()}")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == ops.END_DECODE:
            break
        if decoder.getColor() is not None:
            fail(f"net {name} has mask colours, which this stage does not copy")
        if op in starts:
            layer = decoder.getLayer().getName()
            kind = decoder.getWireType()
            rule = "-"
            if decoder.peek() == ops.RULE:
                decoder.next()
                rule = decoder.getRule().getNonDefaultRule().getName()
            lines.append(f"path {layer} {kind} {rule}")
        elif op == ops.POINT:
            x, y = decoder.getPoint()
            lines.append(f"point {x} {y}")
        elif op == ops.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            lines.append(f"point {x} {y} {ext}")
        elif op == ops.TECH_VIA:
            lines.append(f"techvia {decoder.getTechVia().getName()}")
        elif op == ops.VIA:
            via = decoder.getVia()
            vias[via.getName()] = via
            lines.append(f"via {via.getName()}")
        elif op == ops.RECT:
            # The decoder's patch offsets follow its opcode in the wire's data.
            at = decoder.getJunctionId()
            lines.append("rect " + " ".join(str(wire.getData(at + i)) for i in range(4)))
        elif op == ops.ITERM:
            term = decoder.getITerm()
            lines.append(f"iterm {term.getInst().getName()} {term.getMTerm().getName()}")
        elif op == ops.BTERM:
            lines.append(f"bterm {decoder.getBTerm().getName()}")
        else:
            fail(f"net {name}: wire opcode {op} that this stage does not copy")
    lines.append("end")
with open(f"{out}/{eco_name}_wires.txt", "w") as wires:
    for name, via in vias.items():
        wires.write(f"blockvia {name}\n")
        for box in via.getBoxes():
            wires.write(f"box {box.getTechLayer().getName()} {box.xMin()} {box.yMin()} "
                        f"{box.xMax()} {box.yMax()}\n")
    wires.write("\n".join(lines) + "\n")
print(f"[INFO FLW-0042] eco route: {len(routed)} nets routed clean, "
      f"wires written to {out}/{eco_name}_wires.txt", flush=True)
