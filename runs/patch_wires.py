# Nets whose wiring a patch changed, with the layers of their wires before and after
# Run from the project's root: openroad -python -exit runs/patch_wires.py BASE.odb PATCHED.odb
import sys
import odb


def wiring(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    found = {}
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        items = []
        layers = set()
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None:
                layers.add(layer.getName())
            if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                items.append((opcode, tuple(decoder.getPoint()) if opcode == odb.dbWireDecoder.POINT else tuple(decoder.getPoint_ext())))
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                items.append((opcode, via.getName()))
            else:
                items.append((opcode,))
        found[net.getName()] = (tuple(items), layers)
    return found


base = wiring(sys.argv[1])
patched = wiring(sys.argv[2])
names = sorted(set(base) | set(patched))
changed = [name for name in names if base.get(name, ((), set()))[0] != patched.get(name, ((), set()))[0]]
print(f"wires: {len(changed)} nets with changed wiring of {len(patched)} routed nets")
order = lambda layers: sorted(layers, key=lambda name: (len(name), name))
for name in changed:
    before = base.get(name, ((), set()))[1]
    after = patched.get(name, ((), set()))[1]
    print(f"wires:   {name}: before {' '.join(order(before)) or 'none'}; after {' '.join(order(after)) or 'none'}")
