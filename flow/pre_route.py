# Return stray copies to their stripes
import os

stripe = int(os.environ["REGION_STRIPE"])
first_column = int(os.environ["REGION_FIRST_COLUMN"])

# Index the flop sites of every stripe
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        location = ctx.getBelLocation(bel)
        sites.setdefault((location.x - first_column) // stripe, []).append((bel, location.x, location.y))

# Move each flop that the placer left outside its stripe to the nearest free legal site inside it
checked = 0
spilled = 0
moved = []
stranded = []
for name, cell in ctx.cells:
    try:
        target = int(cell.attrs["TMR_STRIPE"])
    except KeyError:
        continue
    checked += 1
    here = ctx.getBelLocation(cell.bel)
    if (here.x - first_column) // stripe == target:
        continue
    old = cell.bel
    strength = cell.belStrength

    # Try the own stripe first, then the other stripes of its set, since a full stripe has no site left
    def distance(site):
        return abs(site[1] - here.x) + abs(site[2] - here.y)

    others = [site for index in sites if index % 3 == target % 3 and index != target for site in sites[index]]
    candidates = sorted(sites[target], key=distance) + sorted(others, key=distance)
    for bel, x, y in candidates:
        if not ctx.checkBelAvail(bel):
            continue
        ctx.unbindBel(old)
        ctx.bindBel(bel, cell, strength)
        if ctx.isBelLocationValid(bel, False):
            moved.append(f"{name} {old} -> {bel}")
            if (x - first_column) // stripe != target:
                cell.setAttr("TMR_STRIPE", str((x - first_column) // stripe))
                spilled += 1
            break
        ctx.unbindBel(bel)
        ctx.bindBel(old, cell, strength)
    else:
        stranded.append(name)

print(f"pre_route: {checked} constrained flops, {len(moved)} moved back into their stripes, "
      f"{spilled} of them into another stripe of their set because their own was full")
for line in moved:
    print(f"pre_route: moved {line}")

# Stop when the placer ignored the regions, since this repair is meant for a few stragglers only
if len(moved) > max(8, checked // 50):
    raise RuntimeError(f"{len(moved)} of {checked} constrained flops were placed outside their stripes")
if stranded:
    raise RuntimeError(f"no free site in the stripe of {len(stranded)} flops, first {stranded[0]}")
