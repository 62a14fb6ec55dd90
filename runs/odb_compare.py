"""Compare two OpenROAD databases by content: instances (name, master, location, orientation, status),
nets with their route guides, and the guides in stored order. Run as
    openroad -python -no_init -no_splash -exit runs/odb_compare.py A.odb
once for each database and compare the printed digests (used in the record of release-4)."""

import sys, hashlib
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[-1])
b = db.getChip().getBlock()
h = hashlib.sha256()
inst = sorted((i.getName(), i.getMaster().getName(), tuple(i.getLocation()), i.getOrient(), i.getPlacementStatus()) for i in b.getInsts())
h.update(repr(inst).encode()); print("insts", len(inst), h.hexdigest()[:16])
h = hashlib.sha256()
nets = []
for n in b.getNets():
    g = sorted((x.getLayer().getName(), x.getBox().xMin(), x.getBox().yMin(), x.getBox().xMax(), x.getBox().yMax()) for x in n.getGuides())
    nets.append((n.getName(), len(g), tuple(g), n.getNonDefaultRule().getName() if n.getNonDefaultRule() else ""))
nets.sort(); h.update(repr(nets).encode()); print("nets", len(nets), "guides", sum(x[1] for x in nets), h.hexdigest()[:16])
h = hashlib.sha256()
unordered = [(n.getName(), [ (x.getLayer().getName(), x.getBox().xMin(), x.getBox().yMin()) for x in n.getGuides()]) for n in b.getNets()]
h.update(repr(unordered).encode()); print("guides in stored order", h.hexdigest()[:16])
