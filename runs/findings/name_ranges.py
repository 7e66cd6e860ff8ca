# Instance name prefixes and number ranges in each stage database
import re
import sys
from collections import defaultdict
import odb

build = "build/flow/campbellite_chn"
for stage in sys.argv[1:]:
    db = odb.dbDatabase.create()
    odb.read_db(db, f"{build}/{stage}.odb")
    block = db.getChip().getBlock()
    ranges = defaultdict(list)
    masters = defaultdict(lambda: defaultdict(int))
    for inst in block.getInsts():
        match = re.match(r"^([A-Za-z_]+?)_?(\d+)$", inst.getName())
        if match and not inst.getName().startswith("_"):
            ranges[match.group(1)].append(int(match.group(2)))
            masters[match.group(1)][inst.getMaster().getName()] += 1
    print(stage)
    for prefix, numbers in sorted(ranges.items()):
        print(f"  {prefix:22} {len(numbers):6d} {min(numbers):7d} {max(numbers):7d}  {dict(masters[prefix])}")
    odb.dbDatabase.destroy(db)
