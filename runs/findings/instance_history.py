# First stage database that holds each instance, with its master and nets
import sys
import odb

build = "build/flow/campbellite_chn"
stages = ["3_place", "4_1_cts", "4_cts", "5_1_grt_balanced", "5_1_grt", "5_2_route", "5_3_eco", "6_final"]
names = sys.argv[1:]

for stage in stages:
    db = odb.dbDatabase.create()
    odb.read_db(db, f"{build}/{stage}.odb")
    block = db.getChip().getBlock()
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            print(f"{stage:18} {name:16} -")
            continue
        pins = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins.append(f"{iterm.getMTerm().getName()}={net.getName()}")
        x, y = inst.getLocation()
        print(f"{stage:18} {name:16} {inst.getMaster().getName():16} ({x / 1000:.1f}, {y / 1000:.1f}) {' '.join(pins)}")
    odb.dbDatabase.destroy(db)
