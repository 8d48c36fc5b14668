import sys

import cells

WEAKEST_ALLOWED = 0.5

counts = cells.netlist_cells(sys.argv[1])
storage = cells.storage_cells()
banned, weak = {}, {}
for cell, count in counts.items():
    strength = cells.drive(cell)
    if strength is None:
        continue
    if strength < WEAKEST_ALLOWED or (cells.flavour(cell) == "SL" and cell in storage):
        banned[cell] = count
    elif strength < 1:
        weak[cell] = count

for cell, count in sorted(banned.items()):
    print(f"banned {cell} {count}")
print(f"banned_cells {sum(banned.values())}")
print(f"sub_1x_cells {sum(weak.values())}")
sys.exit(1 if banned else 0)
