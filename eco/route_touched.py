# Routes only the nets that an ECO touched. The detailed router reroutes
# every regular net it sees, neighbours and clock trunks too, so the other
# nets are held for the run as special nets whose wires are copied into
# special shapes. Their own wires are detached meanwhile and put back after.
#
# Environment: ECO_INPUT, ECO_OUTPUT, ECO_NETS (one net name a line),
# NUM_CORES, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, DETAILED_ROUTE_ARGS,
# ECO_DRC_REPORT.

import os
import sys

import odb
from openroad import Design, Tech


def stop(message):
    print(f"route_touched: ERROR: {message}")
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_INPUT"])
block = design.getBlock()

with open(os.environ["ECO_NETS"]) as names:
    touched = {line.strip() for line in names if line.strip()}
for name in touched:
    net = block.findNet(name)
    if net is None:
        stop(f"no net {name}")
    if net.getWire() is not None:
        stop(f"{name} still has its wire")


def terminals(net):
    return len(net.getITerms()) + len(net.getBTerms())


RECT_OPCODE = 14
OPCODE_MASK = 0x1F


def shapes(wire):
    """Rectangles and vias of a wire, segments extended as DEF does."""
    # The decoder does not return a patch's corners to Python, so they are
    # read from the wire's own entries: the patch opcode and three operands.
    patches = [tuple(wire.getData(index + step) for step in range(4))
               for index in range(wire.length())
               if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
    patches.reverse()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    width = 0
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            last = None
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
            if rule is not None:
                width = rule.getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                ext = width // 2
            else:
                x, y, ext = decoder.getPoint_ext()
            if last is not None and (x, y) != last[:2]:
                lx, ly, lext = last
                half = width // 2
                if ly == y:
                    yield ("rect", layer, min(lx, x) - (lext if lx < x else ext),
                           y - half, max(lx, x) + (ext if lx < x else lext), y + half)
                else:
                    yield ("rect", layer, x - half, min(ly, y) - (lext if ly < y else ext),
                           x + half, max(ly, y) + (ext if ly < y else lext))
            last = (x, y, ext)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            if last is None:
                stop(f"via without a point in {wire.getNet().getName()}")
            yield ("via", via, last[0], last[1])
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            width = layer.getWidth()
            last = (last[0], last[1], width // 2)
        elif opcode == odb.dbWireDecoder.RECT:
            if last is None:
                stop(f"patch without a point in {wire.getNet().getName()}")
            if not patches:
                stop(f"patch of {wire.getNet().getName()} not found in its entries")
            dx1, dy1, dx2, dy2 = patches.pop()
            yield ("rect", layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)


def fingerprint(wire):
    return hash(tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())))


# Hold every routed net that the ECO left alone. Their old guides go too,
# since the router reads the guides of every net.
held = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched:
        continue
    wire = net.getWire()
    if wire is None:
        if terminals(net) > 1 and net.getSigType() not in ("POWER", "GROUND"):
            stop(f"{net.getName()} was not routed before the ECO")
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes(wire):
        if shape[0] == "rect":
            _, layer, x1, y1, x2, y2 = shape
            odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "NONE")
        else:
            _, via, x, y = shape
            odb.dbSBox_create(swire, via, x, y, "NONE")
    pins = list(net.getITerms())
    held.append((net, wire, fingerprint(wire), pins))
    wire.detach()
    net.clearGuides()
    net.setSpecial()
    # The router's write-back of pin access stops on a pin of a special
    # net, so the held nets' pins are unconnected for the run.
    for pin in pins:
        pin.disconnect()
print(f"route_touched: {len(held)} nets held, {len(touched)} to route")

design.evalTclString(f"set_thread_count {os.environ['NUM_CORES']}")
design.evalTclString(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
design.evalTclString("global_route -verbose")
design.evalTclString(f"detailed_route -output_drc {os.environ['ECO_DRC_REPORT']} "
                     f"{os.environ.get('DETAILED_ROUTE_ARGS', '')} -verbose 1")

# Put the held wires back and check that none changed
changed = 0
for net, wire, before, pins in held:
    net.destroySWires()
    net.clearSpecial()
    for pin in pins:
        pin.connect(net)
    wire.attach(net)
    now = net.getWire()
    if now is None or fingerprint(now) != before:
        print(f"route_touched: ERROR: {net.getName()} changed")
        changed += 1
if changed:
    stop(f"{changed} held nets changed")
unrouted = [name for name in touched if block.findNet(name).getWire() is None and terminals(block.findNet(name)) > 1]
if unrouted:
    stop(f"{len(unrouted)} touched nets not routed: {' '.join(sorted(unrouted)[:10])}")
print(f"route_touched: {len(touched)} nets routed, {len(held)} unchanged")
design.writeDb(os.environ["ECO_OUTPUT"])
