# Standard-cell window of a placed block
import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--box", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
lo_x, lo_y, hi_x, hi_y = (int(round(value * dbu)) for value in args.box)


def inside(box):
    return box.xMin() >= lo_x and box.yMin() >= lo_y and box.xMax() <= hi_x and box.yMax() <= hi_y


# remove macros and every cell not wholly inside
removed = 0
for inst in list(block.getInsts()):
    if inst.getMaster().isBlock() or not inside(inst.getBBox()):
        odb.dbInst_destroy(inst)
        removed += 1
print(f"cut: removed {removed} instances, kept {len(block.getInsts())}", flush=True)

# remove ports and nets left with fewer than two pins
for bterm in list(block.getBTerms()):
    odb.dbBTerm_destroy(bterm)
dropped = 0
for net in list(block.getNets()):
    if net.isSpecial():
        continue
    if len(net.getITerms()) < 2:
        odb.dbNet_destroy(net)
        dropped += 1
kept = sum(1 for net in block.getNets() if not net.isSpecial())
print(f"cut: dropped {dropped} nets, kept {kept}", flush=True)
if kept == 0:
    raise SystemExit("cut: no net left in the window")

odb.write_db(db, args.out)
