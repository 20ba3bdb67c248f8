# Usage: DATABASE=... WIRES=... [RESULT=...] openroad -python -exit flow/lib/eco_wires.py
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)


def fail(number, message):
    print(f"[ERROR FLW-{number:04d}] eco: {message}", flush=True)
    sys.exit(1)


def tcl(command):
    design.evalTclString(f"set ::eco_failed [catch {{{command}}} ::eco_message]")
    if design.evalTclString("set ::eco_failed") != "0":
        fail(49, f"{command.split()[0]}: {design.evalTclString('set ::eco_message')}")


# WIRES IN
# The scratch route wrote each wire as paths of points, vias, patches and
# terminals, as DEF writes them, with block vias that it made ahead, each with
# its boxes. Each is encoded into the repaired database, and its length and
# shape count must match the routed wire's.
design.readDb(os.environ["DATABASE"])
block = design.getBlock()
layers = block.getTech()
encoder = odb.dbWireEncoder()
nets = 0
made = 0
via = None
new_via = False
wire = None
with open(os.environ["WIRES"]) as stream:
    for line in stream:
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "blockvia":
            via = block.findVia(fields[1])
            new_via = via is None
            if new_via:
                via = odb.dbVia_create(block, fields[1])
                made += 1
        elif key == "box":
            if new_via:
                odb.dbBox_create(via, layers.findLayer(fields[1]), *map(int, fields[2:6]))
        elif key == "net":
            name, length, shapes = fields[1], int(fields[2]), int(fields[3])
            net = block.findNet(name)
            if net is None:
                fail(44, f"no net {name} for its routed wire")
            # A held net that the scratch route released comes back with new wires.
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            wire = odb.dbWire_create(net)
            encoder.begin(wire)
        elif key == "path":
            layer = layers.findLayer(fields[1])
            if fields[3] == "-":
                encoder.newPath(layer, fields[2])
            else:
                rule = block.findNonDefaultRule(fields[3]) or layers.findNonDefaultRule(fields[3])
                encoder.newPath(layer, fields[2], rule.getLayerRule(layer))
        elif key == "point":
            if len(fields) == 3:
                encoder.addPoint(int(fields[1]), int(fields[2]))
            else:
                encoder.addPoint(int(fields[1]), int(fields[2]), int(fields[3]), 0)
        elif key == "techvia":
            encoder.addTechVia(layers.findVia(fields[1]))
        elif key == "via":
            encoder.addVia(block.findVia(fields[1]))
        elif key == "rect":
            encoder.addRect(*map(int, fields[1:5]))
        elif key == "iterm":
            encoder.addITerm(block.findInst(fields[1]).findITerm(fields[2]))
        elif key == "bterm":
            encoder.addBTerm(block.findBTerm(fields[1]))
        elif key == "end":
            encoder.end()
            if wire.getLength() != length or wire.count() != shapes:
                fail(45, f"net {name} encoded to {wire.getLength()} dbu in {wire.count()} shapes, "
                     f"routed {length} dbu in {shapes}")
            nets += 1
        else:
            fail(46, f"unread line in {os.environ['WIRES']}: {line.strip()}")
print(f"[INFO FLW-0047] eco: wires of {nets} nets read back, {made} block vias added", flush=True)

# Every net with pins to join must have a wire now.
if "RESULT" in os.environ:
    open_nets = [net.getName() for net in block.getNets()
                 if not net.isSpecial() and net.getWire() is None
                 and len(net.getITerms()) + len(net.getBTerms()) > 1]
    if open_nets:
        fail(51, f"{len(open_nets)} nets have pins and no wire, such as {' '.join(open_nets[:5])}")

if "RESULT" in os.environ:
    tcl("global_connect")
    tcl("check_antennas")
    # Written ahead of any extraction, which drops the router's patches.
    design.writeDb(os.environ["RESULT"])
    print(f"[INFO FLW-0003] saved {os.environ['RESULT']}", flush=True)
