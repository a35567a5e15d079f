# Routes only the nets that an ECO touched. The detailed router reroutes
# every regular net it sees, neighbours and clock trunks too, so the other
# nets are held for the run as special nets whose wires are copied into
# special shapes. Their own wires are detached meanwhile and put back after.
#
# Environment: ECO_INPUT, ECO_OUTPUT, ECO_NETS (one net name a line),
# NUM_CORES, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, DETAILED_ROUTE_ARGS,
# ECO_DRC_REPORT.

import os
import subprocess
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


def route(nets):
    """Routes the named nets, which have no wires, with every other net held."""
    held = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in nets:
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
        # The router reads the guides of every net, and its write-back of
        # pin access stops on a pin of a special net, so the held nets lose
        # their guides and their pins are unconnected for the run.
        net.clearGuides()
        net.setSpecial()
        for pin in pins:
            pin.disconnect()
    print(f"route_touched: {len(held)} nets held, {len(nets)} to route")

    design.evalTclString("global_route -verbose")
    design.evalTclString(f"detailed_route -output_drc {os.environ['ECO_DRC_REPORT']} "
                         f"{os.environ.get('DETAILED_ROUTE_ARGS', '')} -verbose 1")

    # the held wires back, each unchanged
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
    unrouted = [name for name in nets if block.findNet(name).getWire() is None and terminals(block.findNet(name)) > 1]
    if unrouted:
        stop(f"{len(unrouted)} nets not routed: {' '.join(sorted(unrouted)[:10])}")


# Violation kinds that the base's own routing has too
BASE_KINDS = ("Lef58SpacingEndOfLine", "Lef58EolKeepOut")


def violations(routed):
    """Rule violations near the routed nets that involve them or their cells,
    from the router's checker with every net in place."""
    cells = {pin.getInst().getName() for name in routed for pin in block.findNet(name).getITerms()}
    box = None
    for name in routed:
        wire = block.findNet(name).getWire()
        if wire is None:
            continue
        for shape in shapes(wire):
            edges = shape[2:] if shape[0] == "rect" else shape[2:] * 2
            box = edges if box is None else (min(box[0], edges[0]), min(box[1], edges[1]),
                                             max(box[2], edges[2]), max(box[3], edges[3]))
    margin = 2 * block.getDbUnitsPerMicron()
    report = os.environ["ECO_DRC_REPORT"] + ".check"
    # The checker runs in a session of its own, because in this one it sees
    # the router's last view, in which the held nets were special.
    routed_db = os.environ["ECO_OUTPUT"] + ".check.odb"
    design.writeDb(routed_db)
    script = os.environ["ECO_DRC_REPORT"] + ".check.tcl"
    with open(script, "w") as out:
        out.write(f"read_db {routed_db}\n"
                  f"drt::check_drc -box {{{box[0] - margin} {box[1] - margin} {box[2] + margin} "
                  f"{box[3] + margin}}} -output_file {report} -marker_name eco_check\n"
                  "set category [[ord::get_db_block] findMarkerCategory eco_check]\n"
                  "puts \"MARKERS [expr {$category eq {NULL} ? 0 : [$category getMarkerCount]}]\"\n")
    if os.path.exists(report):
        os.remove(report)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", os.environ["NUM_CORES"],
                             script], capture_output=True, text=True)
    os.remove(routed_db)
    if result.returncode != 0:
        stop(f"the rule check stopped: {result.stdout[-2000:]}{result.stderr[-2000:]}")
    counts = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("MARKERS ")]
    if len(counts) != 1:
        stop(f"the rule check gave no marker count: {result.stdout[-2000:]}")
    if not os.path.exists(report):
        open(report, "w").close()
    found = []
    kind = None
    listed = 0
    with open(report) as lines:
        for line in lines:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.startswith("srcs:"):
                sources = line.split()[1:]
                nets = {source[4:] for source in sources if source.startswith("net:")}
                insts = {source[5:] for source in sources if source.startswith("inst:")}
                listed += 1
                if kind not in BASE_KINDS and (nets & routed or insts & cells):
                    found.append((kind, nets, insts))
    if listed != int(counts[0]):
        stop(f"the rule check counted {counts[0]} markers and its report lists {listed}")
    return found


design.evalTclString(f"set_thread_count {os.environ['NUM_CORES']}")
design.evalTclString(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")

# The changed nets first. The checker then sees the held neighbours as they
# are, and the nets of each violation are routed again, in a session of
# their own since the router keeps its state, for at most three rounds.
round_number = int(os.environ.get("ECO_ROUND", "1"))
routed = set(touched)
if "ECO_ROUTED" in os.environ:
    with open(os.environ["ECO_ROUTED"]) as names:
        routed |= {line.strip() for line in names if line.strip()}
route(touched)
found = violations(routed)
for kind, nets, insts in found:
    print(f"route_touched: round {round_number}: {kind} of {' '.join(sorted(nets | insts))}")
if found:
    if round_number == 3:
        stop(f"{len(found)} violations left after three rounds")
    again = set().union(*(nets for _, nets, _ in found))
    for name in again:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    base = os.environ["ECO_OUTPUT"] + f".round{round_number}"
    design.writeDb(base + ".odb")
    with open(base + ".nets", "w") as out:
        out.write("\n".join(sorted(again)) + "\n")
    with open(base + ".routed", "w") as out:
        out.write("\n".join(sorted(routed | again)) + "\n")
    os.environ.setdefault("ECO_CHANGED", os.environ["ECO_NETS"])
    os.environ.update(ECO_INPUT=base + ".odb", ECO_NETS=base + ".nets", ECO_ROUTED=base + ".routed",
                      ECO_ROUND=str(round_number + 1))
    sys.stdout.flush()
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-threads", os.environ["NUM_CORES"],
                           os.path.abspath(__file__)])
with open(os.environ.get("ECO_CHANGED", os.environ["ECO_NETS"])) as names:
    changed_nets = {line.strip() for line in names if line.strip()}
neighbours = sorted(routed - changed_nets)
print(f"route_touched: {len(routed)} nets routed in {round_number} rounds, {len(neighbours)} of them "
      f"neighbours of the changed nets: {' '.join(neighbours)}")
design.writeDb(os.environ["ECO_OUTPUT"])
