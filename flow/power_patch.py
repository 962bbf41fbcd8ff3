# Ouse-LSU rail stacks under the tag banks

import os
import sys
import odb

CLEARANCE_UM = 0.060   # from a new shape to any shape of another net
MAX_EXTEND_UM = 0.010  # at most this much strap is added at its end
STRAP_WIDTH_UM = 0.120
RAIL_HEIGHT_UM = 0.018
STACK = ("V2", "V3", "V4")  # cut layers of the stack, bottom to top

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["POWER_PATCH_INPUT"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def um(v):
    return int(round(v * dbu))


def overlaps(a, b, gap=0):
    return not (a[2] + gap <= b[0] or b[2] + gap <= a[0] or a[3] + gap <= b[1] or b[3] + gap <= a[1])


def via_parts(via):
    """Shapes of a block via at the origin: [(layer name, box)]."""
    return [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            for box in via.getBoxes()]


def moved(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


# Find the crossings of a core M5 strap and an M2 rail of one supply that
# have no stack. pdngen ends the core straps below the tag banks 18 nm
# above the centre of the last VDD rail (y 139.05 um), short of the M4-M5
# cut's 23 nm enclosure, and then drops the whole M2-M5 stack there
# (PDN-0195, seven straps from x 89 to 154 um), so that this rail is fed
# only from its ends, 65 um apart. Each such crossing gets the stack that
# the grid uses everywhere else, and the strap is lengthened to the cut's
# enclosure. The environment names the input and output databases
# (POWER_PATCH_INPUT, POWER_PATCH_OUTPUT) and the list of nets to route
# again (POWER_PATCH_NETS).
failures = []
via_type = {}
candidates = []  # (net, swire, strap box, rail y, list of (via, x, y))
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        failures.append(f"no net {net_name}")
        continue
    straps, rails, stack_vias, stacks = [], [], {}, set()
    strap_type = {}
    swire_of_strap = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia()
                if via is None:
                    continue
                cut = [p for p in via_parts(via) if p[0] in STACK]
                if len(cut) == 0:
                    continue
                layer = cut[0][0]
                cx = (box.xMin() + box.xMax()) // 2
                cy = (box.yMin() + box.yMax()) // 2
                stack_vias.setdefault(layer, via)
                via_type.setdefault(net_name, box.getWireShapeType())
                if layer == "V2":
                    stacks.add((cx, cy))
                continue
            layer = box.getTechLayer().getName()
            w = box.xMax() - box.xMin()
            h = box.yMax() - box.yMin()
            if layer == "M5" and w == um(STRAP_WIDTH_UM) and h > w:
                straps.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                swire_of_strap[straps[-1]] = swire
                strap_type[straps[-1]] = box.getWireShapeType()
            elif layer == "M2" and h == um(RAIL_HEIGHT_UM) and w > h:
                rails.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if set(stack_vias) != set(STACK):
        failures.append(f"{net_name}: the grid's stack vias not found ({sorted(stack_vias)})")
        continue
    for s in straps:
        cx = (s[0] + s[2]) // 2
        for r in rails:
            cy = (r[1] + r[3]) // 2
            if not (r[0] <= s[0] and s[2] <= r[2]):
                continue
            # the strap must reach the rail's centre within the allowed extension
            if s[1] > cy + um(MAX_EXTEND_UM) or s[3] < cy - um(MAX_EXTEND_UM):
                continue
            if s[1] > r[3] + um(MAX_EXTEND_UM) or s[3] < r[1] - um(MAX_EXTEND_UM):
                continue
            if any(abs(x - cx) <= um(0.01) and abs(y - cy) <= um(0.01) for (x, y) in stacks):
                continue
            candidates.append((net, swire_of_strap[s], strap_type[s], s, cy,
                               [(stack_vias[layer], cx, cy) for layer in STACK]))

print(f"crossings without a stack: {len(candidates)}")
if failures:
    for f in failures:
        print("ERROR", f)
    sys.exit(1)

# New shapes of each candidate: the vias' parts and the strap's extension.
plans = []
for net, swire, stype, strap, cy, vias in candidates:
    shapes = []
    for via, x, y in vias:
        shapes += [(layer, moved(box, x, y)) for layer, box in via_parts(via)]
    m5 = [box for layer, box in shapes if layer == "M5"]
    lo = min(b[1] for b in m5)
    hi = max(b[3] for b in m5)
    ext = None
    if hi > strap[3]:
        ext = (strap[0], strap[3] - um(0.005), strap[2], hi)
    elif lo < strap[1]:
        ext = (strap[0], lo, strap[2], strap[1] + um(0.005))
    if ext is not None:
        shapes.append(("M5", ext))
    window = (min(b[0] for _, b in shapes), min(b[1] for _, b in shapes),
              max(b[2] for _, b in shapes), max(b[3] for _, b in shapes))
    plans.append({"net": net, "swire": swire, "stype": stype, "vtype": via_type[net.getName()],
                  "vias": vias, "ext": ext,
                  "shapes": shapes, "window": window, "conflicts": []})

# Other nets' shapes near the candidates: signal wires, decoded coarsely
# (each segment as its full width on both sides, each via as its whole
# outline on each layer that it touches), and the other supply's shapes.
gap = um(CLEARANCE_UM)
layers_of_interest = {"M2", "M3", "M4", "M5", "V2", "V3", "V4"}


def check(owner, layer, box):
    if layer not in layers_of_interest:
        return
    for p in plans:
        if owner == p["net"].getName():
            continue
        if not overlaps(p["window"], box, gap):
            continue
        for l2, b2 in p["shapes"]:
            if l2 == layer and overlaps(b2, box, gap):
                p["conflicts"].append(f"{owner} {layer} {[round(v / dbu, 3) for v in box]}")
                return


def via_shapes(via, x, y):
    if isinstance(via, odb.dbTechVia) or isinstance(via, odb.dbVia):
        for box in via.getBoxes():
            yield box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


decoded = 0
for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    cx = (box.xMin() + box.xMax()) // 2
                    cy = (box.yMin() + box.yMax()) // 2
                    for layer, b in via_shapes(via, cx, cy):
                        check(net.getName(), layer, b)
                else:
                    check(net.getName(), box.getTechLayer().getName(),
                          (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    wire = net.getWire()
    if wire is None:
        continue
    decoded += 1
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    layer = None
    last = None
    width = 0
    while True:
        op = dec.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = dec.getLayer()
            width = layer.getWidth()
            last = None
        elif op == odb.dbWireDecoder.RULE:
            rule = dec.getRule()  # the non-default rule's entry for this layer
            if rule is not None:
                width = max(width, rule.getWidth())
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            pt = dec.getPoint() if op == odb.dbWireDecoder.POINT else dec.getPoint_ext()
            x, y = pt[0], pt[1]
            if last is not None:
                h = width  # a full width on each side: coarse on purpose
                box = (min(last[0], x) - h, min(last[1], y) - h, max(last[0], x) + h, max(last[1], y) + h)
                check(net.getName(), layer.getName(), box)
            last = (x, y)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = dec.getVia() if op == odb.dbWireDecoder.VIA else dec.getTechVia()
            if last is not None:
                names = set()
                for l2, b in via_shapes(via, last[0], last[1]):
                    check(net.getName(), l2, b)
                    names.add(l2)
                bottom = via.getBottomLayer()
                top = via.getTopLayer()
                layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
                width = layer.getWidth()
        elif op == odb.dbWireDecoder.RECT:
            # the patch's extent is not readable here: take a box of four
            # widths around its point
            if last is not None:
                h = 2 * width
                check(net.getName(), layer.getName(), (last[0] - h, last[1] - h, last[0] + h, last[1] + h))

print(f"signal nets decoded: {decoded}")

# Add every stack, and take the wires off each signal net that comes too
# near one, for the router to route again around it.
ripped = set()
for p in plans:
    x = p["vias"][0][1] / dbu
    y = p["vias"][0][2] / dbu
    nets = sorted(set(c.split(" ")[0] for c in p["conflicts"]))
    supply = [n for n in nets if block.findNet(n).isSpecial()]
    if supply:
        print(f"ERROR the {p['net'].getName()} stack at ({x:.3f}, {y:.3f}) comes too near to {supply}")
        sys.exit(1)
    if p["ext"] is not None:
        e = p["ext"]
        odb.dbSBox_create(p["swire"], tech.findLayer("M5"), e[0], e[1], e[2], e[3], p["stype"])
    for via, vx, vy in p["vias"]:
        odb.dbSBox_create(p["swire"], via, vx, vy, p["vtype"])
    ext = f", strap lengthened by {(p['ext'][3] - p['ext'][1]) / dbu - 0.005:.3f} um" if p["ext"] else ""
    print(f"added {p['net'].getName()} stack at ({x:.3f}, {y:.3f}){ext}; nets within {CLEARANCE_UM} um: "
          f"{' '.join(nets) if nets else 'none'}")
    ripped.update(nets)

for name in sorted(ripped):
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)
print(f"stacks added: {len(plans)}; signal nets whose wires were taken off: {len(ripped)}")
with open(os.environ["POWER_PATCH_NETS"], "w") as f:
    for name in sorted(ripped):
        f.write(name + "\n")
odb.write_db(db, os.environ["POWER_PATCH_OUTPUT"])
