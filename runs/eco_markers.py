"""Read the ECO router's markers against the database that it wrote (a query for the routing record).

Run as: openroad -python -no_init -no_splash -exit runs/eco_markers.py DATABASE MARKER_REPORT [show]

For every marker of the detailed router's report (-output_drc) it looks, on the marker's layer, for
metal of each net that the marker names: wire segments, and the enclosures of vias, both of routed
wires and of special (power) wires. It prints one line for each kind of marker, layer and presence
pattern, for example "34 Short M3 metal of each source at the marker: 0,1", where 1 means that the net
has metal overlapping the marker's box in the database. With 'show' it also prints the first six short
markers with each net's metal within 150 nm.

Only the Short markers can be read this way: a short needs metal of both nets at its box. Spacing,
end-of-line and cut markers box a gap, so no metal is expected there and their pattern says nothing.
This is a query, not a check: it judges nothing and fails on nothing but an unreadable input.
"""
import re
import sys
from collections import Counter

import odb


def microns_to_dbu(value):
    return int(round(value * 1000))


def read_markers(path):
    markers = []
    current = None
    for line in open(path):
        if line.startswith("violation type:"):
            current = {"type": line.split(":", 1)[1].strip(), "srcs": []}
        elif "srcs:" in line:
            current["srcs"] = line.split("srcs:", 1)[1].split()
        elif "bbox" in line:
            found = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", line)
            if found is None:
                raise SystemExit(f"eco markers: unparsed line: {line.strip()}")
            current["box"] = [microns_to_dbu(float(found.group(i))) for i in range(1, 5)]
            current["layer"] = found.group(5)
            markers.append(current)
    return markers


def via_boxes(via, x, y, layer):
    bbox = via.getBBox()
    dx = x - bbox.xMin()
    dy = y - bbox.yMin()
    boxes = []
    for box in via.getBoxes():
        tech_layer = box.getTechLayer()
        if tech_layer is not None and tech_layer.getName() == layer:
            boxes.append((box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))
    return boxes


def net_shapes(net, layer):
    shapes = []
    wire = net.getWire()
    if wire:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    shapes.extend(via_boxes(via, shape.xMin(), shape.yMin(), layer))
                elif shape.getTechLayer().getName() == layer:
                    shapes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes.extend(via_boxes(via, box.xMin(), box.yMin(), layer))
            elif box.getTechLayer().getName() == layer:
                shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def overlapping(shapes, box):
    return [s for s in shapes if s[0] < box[2] and s[2] > box[0] and s[1] < box[3] and s[3] > box[1]]


def find_net(block, source):
    name = source[len("net:"):]
    net = block.findNet(name.replace("\\", "")) or block.findNet(name)
    if net is None:
        raise SystemExit(f"eco markers: no net {name} in the database")
    return net


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: eco_markers.py DATABASE MARKER_REPORT [show]")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    markers = read_markers(sys.argv[2])
    print(f"eco markers: {len(markers)} markers in {sys.argv[2]}, read against {sys.argv[1]}")
    summary = Counter()
    for marker in markers:
        present = []
        for source in marker["srcs"]:
            if source.startswith("net:"):
                shapes = net_shapes(find_net(block, source), marker["layer"])
                present.append("1" if overlapping(shapes, marker["box"]) else "0")
        summary[(marker["type"], marker["layer"], ",".join(present))] += 1
    for (kind, layer, present), count in sorted(summary.items()):
        print(f"{count} {kind} {layer} metal of each source at the marker: {present or 'no net named'}")
    if len(sys.argv) > 3 and sys.argv[3] == "show":
        for marker in [m for m in markers if m["type"] == "Short"][:6]:
            print("marker", marker["srcs"], [round(v / 1000, 3) for v in marker["box"]], marker["layer"])
            box = marker["box"]
            wide = (box[0] - 150, box[1] - 150, box[2] + 150, box[3] + 150)
            for source in marker["srcs"]:
                if source.startswith("net:"):
                    near = overlapping(net_shapes(find_net(block, source), marker["layer"]), wide)
                    print("   ", source, [tuple(round(v / 1000, 3) for v in s) for s in near[:6]])


main()
