# ============================================================================
# region_repair_plant.py : move placed camera A cells out of their region
# ============================================================================

import os
import sys

sys.path.insert(0, os.environ.get("FLOORPLAN_DIR", "flow"))
import region_repair  # noqa: E402

# Camera A's logic goes to free valid sites at Y 5, outside every region,
# each flip-flop with the LUT on its DI input, as the placer sometimes
# leaves such cells.
top_band = set()
for bel in ctx.getBels():
    if ctx.getBelLocation(bel).y == 5 and str(ctx.getBelType(bel)) == "TRELLIS_COMB":
        top_band.add(bel.rpartition(".")[0])
camera_a = []
for name, cell in ctx.cells:
    camera_a.append((name, cell))
moved = 0
for name, cell in camera_a:
    if not name.startswith("camera_a.") or cell.type != "TRELLIS_FF" or cell.bel is None:
        continue
    mate = region_repair.partner(ctx, cell)
    group = [cell] if mate is None else [cell, mate]
    for slice_name in sorted(top_band):
        targets = [f"{slice_name}.{'FF' if member.type == 'TRELLIS_FF' else 'K'}0" for member in group]
        if region_repair.try_move(ctx, group, targets, STRENGTH_WEAK):
            moved += len(group)
            break
# Its block RAM goes to a free site in camera B's half
memories = []
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DP16KD" and ctx.getBelLocation(bel).x >= 70 and ctx.checkBelAvail(bel):
        memories.append(bel)
for name, cell in camera_a:
    if not name.startswith("camera_a.") or cell.type != "DP16KD" or cell.bel is None:
        continue
    for bel in memories:
        if region_repair.try_move(ctx, [cell], [bel], STRENGTH_WEAK):
            moved += 1
            break
print(f"planted: {moved} camera A cells moved to Y 5 and camera B's half")
