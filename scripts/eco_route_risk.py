# Run as: openroad -python -exit eco_route_risk.py PLACED.odb TOUCHED.txt OUT.txt
#
# Lists the kept nets that the detailed router cannot take up again in an
# incremental run. When a repair pass rips up a net inside one worker, the
# router finds the net's pins from the points where its wires and vias end
# on them, and then looks for an access point of each such pin inside the
# worker's box (DRT-1231 when there is none). Worker boxes are cut on the
# global-routing grid. Release 1.0's routing was made in other workers than
# an incremental run uses, and some of its wires end on a pin right on a
# grid line, a few nanometres from the via that reaches the pin, which lies
# in the next grid cell. Such a pin has no access point in the worker on the
# near side of the line, and the router stops when it rips the net up there.
#
# A kept net is listed when one of its wire ends touches one of its pins in
# a grid cell (or on a line between cells) that holds neither the pin's
# preferred access point nor a via of the net on that pin. The nets of the
# patch (TOUCHED.txt) are not listed: they have no wires when the router
# starts. The ECO routes the listed nets afresh with the patch's nets.
import sys

import odb


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_route_risk.py PLACED.odb TOUCHED.txt OUT.txt")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    with open(sys.argv[2]) as file:
        touched = {line.strip() for line in file if line.strip()}
    if not touched:
        sys.exit("eco_route_risk: no touched nets read")

    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("eco_route_risk: the database has no global-routing grid")
    xs = sorted(grid.getGridX())
    ys = sorted(grid.getGridY())
    if len(xs) < 2 or len(ys) < 2:
        sys.exit("eco_route_risk: the global-routing grid is empty")

    def cells(lines, value):
        # Index of the grid cell that holds the value, or both cells when it
        # lies on a line between them
        low, high = 0, len(lines) - 1
        while low < high:
            middle = (low + high + 1) // 2
            if lines[middle] <= value:
                low = middle
            else:
                high = middle - 1
        if lines[low] == value:
            return {low - 1, low}
        return {low}

    def wire_points(net):
        points = []
        wire = net.getWire()
        if wire is None:
            return points
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    if shape.getType() == odb.dbShape.TECH_VIA:
                        via = shape.getTechVia()
                    else:
                        via = shape.getVia()
                    x, y = shape.getViaXY()
                    points.append((x, y, via.getBottomLayer().getName(), True))
                    points.append((x, y, via.getTopLayer().getName(), True))
                    continue
                layer = shape.getTechLayer().getName()
                half = min(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()) // 2
                if shape.xMax() - shape.xMin() >= shape.yMax() - shape.yMin():
                    y = (shape.yMin() + shape.yMax()) // 2
                    points.append((shape.xMin() + half, y, layer, False))
                    points.append((shape.xMax() - half, y, layer, False))
                else:
                    x = (shape.xMin() + shape.xMax()) // 2
                    points.append((x, shape.yMin() + half, layer, False))
                    points.append((x, shape.yMax() - half, layer, False))
        return points

    points_of = {}
    at_risk = {}
    checked = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.isBlock():
            continue
        transform = inst.getTransform()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or net.getName() in touched:
                continue
            anchors = []
            for access in iterm.getPrefAccessPoints():
                point = odb.Point(*access.getPoint())
                transform.apply(point)
                anchors.append((point.getX(), point.getY()))
            if net.getName() not in points_of:
                points_of[net.getName()] = wire_points(net)
            shapes = [(layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for layer, box in iterm.getGeometries()]
            ends = [(x, y, is_via) for x, y, layer, is_via in points_of[net.getName()]
                    if any(layer == s[0] and s[1] <= x <= s[3] and s[2] <= y <= s[4] for s in shapes)]
            if not ends:
                continue
            checked += 1
            anchors += [(x, y) for x, y, is_via in ends if is_via]
            for x, y, is_via in ends:
                if not any(cells(xs, x) <= cells(xs, ax) and cells(ys, y) <= cells(ys, ay)
                           for ax, ay in anchors):
                    at_risk.setdefault(net.getName(), []).append(
                        f"{inst.getName()}/{iterm.getMTerm().getName()}@{x},{y}")
                    break
    if checked == 0:
        sys.exit("eco_route_risk: no routed pin was found")
    with open(sys.argv[3], "w") as file:
        file.write("# Written by scripts/eco_route_risk.py: kept nets whose wires end on a pin\n")
        file.write("# in a global-routing cell without an access point of that pin\n")
        for name in sorted(at_risk):
            file.write(name + " " + " ".join(at_risk[name]) + "\n")
    print(f"ECO: {checked} routed pins of kept nets checked, {len(at_risk)} nets end a wire "
          f"on a pin away from its access points")


main()
