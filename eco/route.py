import json
import os
import re
import sys

import odb
from openroad import Design, Tech

# SESSION
# A scratch session from the patched DEF. Every net that the ECO leaves alone is made special,
# with its routed shapes as special wires, so that the router treats it as fixed metal. A
# changed net keeps its own wiring, less the branches that led to the pins it lost, and the
# router adds only the branches to the pins it gained.
flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]
platform = f"{flow_home}/platforms/ihp-sg13g2"
sram_dir = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram"
lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef",
        f"{platform}/lef/sg13g2_io.lef", f"{platform}/lef/bondpad_70x70.lef"]
lefs += [f"{sram_dir}/lef/{macro}.lef" for macro in
         ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
          "RM_IHPSG13_1P_512x64_c2_bm_bist")]

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["STAGE_IN"])
block = design.getBlock()
db_tech = tech.getDB().getTech()
design.evalTclString(f"set_thread_count {int(os.environ.get('FLOW_THREADS', '4'))}")
reports = os.path.dirname(os.environ["STAGE_OUT"])


def tcl(command):
    return design.evalTclString(command)


def fail(message):
    sys.exit(f"eco route: {message}")


changed = [line.strip() for line in open(os.environ["CHANGED_NETS"]) if line.strip()]
lost_pins = {}
gained_pins = {}
for line in open(os.environ["PIN_CHANGES"]):
    change, net, inst, pin = line.split()
    (lost_pins if change == "lost" else gained_pins).setdefault(net, []).append((inst, pin))
for name in changed:
    if block.findNet(name) is None:
        fail(f"no net {name}")


# GEOMETRY
# Rectangles are (layer, x_low, y_low, x_high, y_high) on routing layers.
def touches(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def pin_shapes(inst_name, pin_name):
    inst = block.findInst(inst_name)
    if inst is None:
        fail(f"no instance {inst_name}")
    shapes = []
    for layer, rect in inst.findITerm(pin_name).getGeometries():
        if layer is not None and layer.getType() == "ROUTING":
            shapes.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    if not shapes:
        fail(f"no pin shapes on {inst_name}/{pin_name}")
    return shapes


def via_shapes(name, x, y):
    via = db_tech.findVia(name) or block.findVia(name)
    if via is None:
        fail(f"no via {name}")
    shapes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer.getType() == "ROUTING":
            shapes.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return shapes


POINT = r"\( (\S+) (\S+)(?: (\S+))? \)"
SEGMENT = re.compile(rf"^(?:\+ ROUTED|NEW) (\S+) {POINT} {POINT}\s*;?$")
VIA = re.compile(rf"^(?:\+ ROUTED|NEW) (\S+) {POINT} (\S+)\s*;?$")
RECT = re.compile(rf"^(?:\+ ROUTED|NEW) (\S+) {POINT} RECT \( (\S+) (\S+) (\S+) (\S+) \)\s*;?$")


def element(text):
    """One routing statement of a DEF net as its rectangles and its parts."""
    match = RECT.match(text)
    if match:
        layer, x, y, _, dx1, dy1, dx2, dy2 = match.groups()
        x, y = int(x), int(y)
        return {"kind": "rect", "layer": layer, "shapes": [(layer, x + int(dx1), y + int(dy1),
                                                             x + int(dx2), y + int(dy2))]}
    match = SEGMENT.match(text)
    if match:
        layer, x1, y1, e1, x2, y2, e2 = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = db_tech.findLayer(layer).getWidth() // 2
        ends = [(x1, y1, half if e1 is None else int(e1)), (x2, y2, half if e2 is None else int(e2))]
        ends.sort()
        (ax, ay, ae), (bx, by, be) = ends
        if ay == by:
            shape = (layer, ax - ae, ay - half, bx + be, ay + half)
        else:
            shape = (layer, ax - half, ay - ae, ax + half, by + be)
        return {"kind": "segment", "layer": layer, "ends": ends, "half": half, "shapes": [shape]}
    match = VIA.match(text)
    if match:
        layer, x, y, _, name = match.groups()
        return {"kind": "via", "layer": layer, "at": (int(x), int(y)),
                "shapes": via_shapes(name, int(x), int(y))}
    fail(f"unparsed routing statement: {text}")


def net_entries(text):
    body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
    return {entry.split()[1]: entry for entry in re.findall(r"^\s*- .*?;\n", body, re.S | re.M)}


def routing_statements(entry):
    statements = []
    for line in entry.splitlines():
        line = line.strip()
        if line.startswith("+ ROUTED") or line.startswith("NEW"):
            statements.append(line.rstrip(";").strip())
        elif re.match(r"^\+ (FIXED|COVER|SHIELD|NOSHIELD|VIRTUAL|TAPER)", line):
            fail(f"unexpected wiring in {entry.split()[1]}: {line}")
    return statements


# PRUNING
# The branch of a changed net that led to a lost pin is taken away from the pin back to the
# first junction: a statement goes when it touches no kept pin and at most one kept statement, or,
# for a via, when one of its layers is left without a connection. A wire that ran on past a
# junction to the branch is cut back to its last connection.
def prune(name, statements, keep_pins, lost):
    elements = [element(text) for text in statements]
    for index, item in enumerate(elements):
        item["text"] = statements[index]
    kept = set(range(len(elements)))

    def neighbours(index):
        return [other for other in kept if other != index and any(
            touches(first, second) for first in elements[index]["shapes"]
            for second in elements[other]["shapes"])]

    def on_pin(index, pins):
        return any(touches(shape, pin) for shape in elements[index]["shapes"] for pin in pins)

    queue = [index for index in kept if on_pin(index, lost)]
    touched = set()
    while queue:
        index = queue.pop()
        if index not in kept or on_pin(index, keep_pins):
            continue
        around = neighbours(index)
        dangling = len(around) <= 1
        if elements[index]["kind"] == "via" and not dangling:
            layers = {shape[0] for shape in elements[index]["shapes"]}
            connected = {shape[0] for other in around for shape in elements[other]["shapes"]
                         for own in elements[index]["shapes"] if touches(own, shape)}
            dangling = len(connected & layers) < len(layers)
        if dangling:
            kept.discard(index)
            touched.update(around)
            queue.extend(around)

    # Cut back wires that reach past their last connection.
    for index in touched & kept:
        item = elements[index]
        if item["kind"] != "segment":
            continue
        (ax, ay, _), (bx, by, _) = item["ends"]
        horizontal = ay == by
        contacts = []
        for other in neighbours(index):
            for shape in elements[other]["shapes"]:
                if touches(item["shapes"][0], shape):
                    contacts.append((shape[1] + shape[3]) // 2 if horizontal else (shape[2] + shape[4]) // 2)
        for pin in keep_pins:
            if touches(item["shapes"][0], pin):
                contacts.append((pin[1] + pin[3]) // 2 if horizontal else (pin[2] + pin[4]) // 2)
        if not contacts:
            continue
        low, high = (ax, bx) if horizontal else (ay, by)
        new_low, new_high = max(low, min(contacts)), min(high, max(contacts))
        if (new_low, new_high) == (low, high):
            continue
        layer = item["layer"]
        if horizontal:
            item["text"] = f"NEW {layer} ( {new_low} {ay} ) ( {new_high} * )"
        else:
            item["text"] = f"NEW {layer} ( {ax} {new_low} ) ( * {new_high} )"
        elements[index] = dict(element(item["text"]), text=item["text"])
        print(f"eco route: {name} cut back on {layer} from {low}..{high} to {new_low}..{new_high}")

    result = [elements[index] for index in sorted(kept)]
    for item in result:
        if any(touches(shape, pin) for shape in item["shapes"] for pin in lost):
            fail(f"{name} still touches a lost pin after pruning: {item['text']}")
    return result


# CHANGED NETS
patched_text = open(os.environ["STAGE_IN"]).read()
entries = net_entries(patched_text)
kept_wiring = {}
taps = {}
for name in changed:
    net = block.findNet(name)
    statements = routing_statements(entries[name])
    gained = set(gained_pins.get(name, []))
    lost = [shape for inst, pin in lost_pins.get(name, []) for shape in pin_shapes(inst, pin)]
    old_pins = [iterm for iterm in net.getITerms()
                if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in gained]
    keep_pins = [shape for iterm in old_pins
                 for shape in pin_shapes(iterm.getInst().getName(), iterm.getMTerm().getName())]
    # A spare group's tie net runs over the pins that the ECO uses, so it is routed again whole
    # inside its group, together with the new nets.
    tie_net = name.startswith("spare_")
    kept = prune(name, statements, keep_pins, lost) if statements and not tie_net else []
    print(f"eco route: {name} keeps {len(kept)} of {len(statements)} routing statements, "
          f"{len(old_pins)} old pins, {len(gained)} new pins")
    kept_wiring[name] = [item["text"] for item in kept]
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

    # The kept shapes within 60 um of the one nearest to each new pin become a pin of the net,
    # and the old pins leave the net for this session, so that the router joins each new pin to
    # the kept wiring by a short branch. The rest of the kept wiring is held under a net of its
    # own, since the global router skips a net that has special wiring.
    shapes = [shape for item in kept for shape in item["shapes"]]
    if kept and gained:
        for iterm in old_pins:
            iterm.disconnect()
        reach = 60 * block.getDbUnitsPerMicron()
        chosen = set()
        for inst, pin_name in gained:
            layer, x_low, y_low, x_high, y_high = pin_shapes(inst, pin_name)[0]
            x, y = (x_low + x_high) // 2, (y_low + y_high) // 2
            nearest = min(shapes, key=lambda shape: max(shape[1] - x, 0, x - shape[3])
                          + max(shape[2] - y, 0, y - shape[4]))
            near_x, near_y = (nearest[1] + nearest[3]) // 2, (nearest[2] + nearest[4]) // 2
            chosen.update(index for index, shape in enumerate(shapes)
                          if abs((shape[1] + shape[3]) // 2 - near_x)
                          + abs((shape[2] + shape[4]) // 2 - near_y) <= reach)
        tap = odb.dbBTerm_create(net, f"eco_tap_{name}")
        tap.setIoType("INOUT")
        pin = odb.dbBPin_create(tap)
        for index in sorted(chosen):
            layer, x_low, y_low, x_high, y_high = shapes[index]
            odb.dbBox_create(pin, db_tech.findLayer(layer), x_low, y_low, x_high, y_high)
        pin.setPlacementStatus("FIRM")
        taps[name] = tap
        shapes = [shape for index, shape in enumerate(shapes) if index not in chosen]
        holder = odb.dbNet_create(block, f"eco_hold_{name}") if shapes else None
    else:
        holder = net
    if shapes:
        swire = odb.dbSWire_create(holder, "ROUTED")
        for layer, x_low, y_low, x_high, y_high in shapes:
            odb.dbSBox_create(swire, db_tech.findLayer(layer), x_low, y_low, x_high, y_high, "NONE")
        holder.setSpecial()

# PATCHES
# The path iterator leaves out the router's RECT patches, so they are read from the wire's own
# codes: a RECT sits on the layer of the path before it, offset from its last point.
layers = {layer.getId(): layer for layer in db_tech.getLayers()}
PATH, SHORT, X, Y, OPERAND, VWIRE, RECT_CODE = 0, 1, 4, 5, 11, 13, 14


def patches(wire):
    found = []
    layer = None
    x = y = None
    index = 0
    while index < wire.length():
        code = wire.getOpcode(index) & 0x1F
        data = wire.getData(index)
        if code in (PATH, SHORT, VWIRE):
            layer = layers[data]
        elif code == X:
            x = data
        elif code == Y:
            y = data
        elif code == RECT_CODE:
            if any(wire.getOpcode(index + step) & 0x1F != OPERAND for step in (1, 2, 3)):
                fail("unexpected codes after a RECT")
            if layer is None or layer.getType() != "ROUTING":
                fail("a RECT off the routing layers")
            deltas = [data] + [wire.getData(index + step) for step in (1, 2, 3)]
            found.append((layer, x + deltas[0], y + deltas[1], x + deltas[2], y + deltas[3]))
            index += 3
        index += 1
    return found


# HELD NETS
held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in kept_wiring:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via_x, via_y = shape.getViaXY()
                odb.dbSBox_create(swire, shape.getTechVia() or shape.getVia(), via_x, via_y, "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(),
                                  box.yMax(), "NONE")
            shapes += 1
    for layer, x_low, y_low, x_high, y_high in patches(wire):
        odb.dbSBox_create(swire, layer, x_low, y_low, x_high, y_high, "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"eco route: {held} nets held as special wiring, {shapes} shapes")

# ROUTING
# The flow's layers and global-route reductions.
tcl("set_routing_layers -signal Metal1-Metal5")
for layer, reduction in (("Metal1", 0.9), ("Metal2", 0.45), ("Metal3", 0.35), ("Metal4", 0.15),
                         ("Metal5", 0.15)):
    tcl(f"set_global_routing_layer_adjustment {layer} {reduction}")
cells_before = len(block.getInsts())
tcl(f"global_route -congestion_report_file {reports}/2_route_congestion.rpt -verbose")

# Antennas are repaired by layer changes only, since a diode would be a new cell. They are
# counted again on the spliced layout, where the kept wiring is part of each net.
tcl("repair_antennas sg13g2_antennanp -jumper_only -iterations 3")
iterations = os.environ.get("ECO_ROUTE_ITERATIONS", "64")
tcl(f"detailed_route -droute_end_iter {iterations} -output_drc {reports}/2_route_drc.rpt -verbose 1")

# CHECKS
if len(block.getInsts()) != cells_before:
    fail(f"the cell count moved from {cells_before} to {len(block.getInsts())}")
with open(f"{reports}/2_route_drc.rpt") as handle:
    markers = sum(1 for line in handle if line.strip().startswith("violation type:"))
print(f"eco route: {markers} router markers")
tcl(f"write_def {os.environ['STAGE_OUT']}")
routed = net_entries(open(os.environ["STAGE_OUT"]).read())
unrouted = [name for name in changed if gained_pins.get(name) and "ROUTED" not in routed.get(name, "")]
if unrouted:
    fail(f"no new wiring for {', '.join(unrouted)}")
with open(os.environ["KEPT_WIRING"], "w") as handle:
    json.dump(kept_wiring, handle, indent=1)
if markers:
    fail(f"{markers} router markers remain")
