# Layers that a patch changed: the base's and the patched GDS compared layer by layer
import os
import re
import sys
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Name each layer from the kit's layer properties
names = {}
with open(os.path.join(platform, "KLayout", "asap7.lyp")) as handle:
    text = handle.read()
for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)@", text):
    layer, datatype = source.split("/")
    names[(int(layer), int(datatype))] = " ".join(name.split("/", 1)[1].split()[1:])


# Write a copy of the base with one placed cell moved by a site, for the damaged case
if globals().get("move_one"):
    layout = pya.Layout()
    layout.read(base_gds)
    top = layout.cell(design)
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA_"):
            instance.transform(pya.Trans(pya.Vector(54, 0)))
            print(f"layers: moved {instance.cell.name} by 0.054 um")
            break
    layout.write(patched_gds)
    sys.exit(0)


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout, layout.cell(design)


base, base_top = load(base_gds)
patched, patched_top = load(patched_gds)

# Compare the placed cells, which carry the base layers
def placements(layout, top):
    found = []
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA_"):
            found.append((instance.cell.name, str(instance.trans)))
    return sorted(found)


base_cells = placements(base, base_top)
if base_cells != placements(patched, patched_top):
    print(f"layers: FAIL, the placed cells differ from the base's ({len(base_cells)} in the base)")
    sys.exit(1)
print(f"layers: placed cells the same ({len(base_cells)})")

# Compare each layer's wiring: the top cell's own shapes and its vias
def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_all_cells()
    iterator.select_cells([top.cell_index()] + [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")])
    return pya.Region(iterator)


keys = sorted({(info.layer, info.datatype) for layout in (base, patched) for info in layout.layer_infos()})
changed = []
with open(out_file, "w") as table:
    table.write("layer\tname\tbase_shapes\tpatched_shapes\tdifference_um2\n")
    for layer, datatype in keys:
        before = region(base, base_top, layer, datatype)
        after = region(patched, patched_top, layer, datatype)
        difference = (before ^ after).area() * base.dbu * base.dbu
        name = names.get((layer, datatype), "")
        table.write(f"{layer}/{datatype}\t{name}\t{before.count()}\t{after.count()}\t{difference:.4f}\n")
        if difference > 0:
            changed.append(f"{name or f'{layer}/{datatype}'}")
        print(f"layers: {layer}/{datatype} {name}: {before.count()} and {after.count()} shapes, {difference:.4f} um2 differ")

print(f"layers: PASS, base layers the same; wiring changed on {', '.join(changed) if changed else 'no layer'}")
