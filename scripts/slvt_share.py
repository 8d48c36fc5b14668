import sys

import cells

LIMIT_PCT = 25.0

counts = cells.netlist_cells(sys.argv[1])
storage = cells.storage_cells()
kit = {cell: count for cell, count in counts.items() if cells.flavour(cell)}
slvt = sum(count for cell, count in kit.items() if cells.flavour(cell) == "SL")
slvt_storage = {cell: count for cell, count in kit.items() if cells.flavour(cell) == "SL" and cell in storage}
total = sum(kit.values())
if not total:
    raise SystemExit(f"{sys.argv[1]} holds no standard cell")

share = 100.0 * slvt / total
print(f"slvt_cells {slvt} of {total}, {share:.2f}%")
for cell, count in sorted(slvt_storage.items()):
    print(f"slvt_storage {cell} {count}")
sys.exit(1 if share > LIMIT_PCT or slvt_storage else 0)
