# Region constraints for triplicated registers
import json
import os
import re

stripe = int(os.environ["REGION_STRIPE"])
first_column = int(os.environ["REGION_FIRST_COLUMN"])
first_pass = os.environ["REGION_FIRST_PASS"]
copy_instance = re.compile(r"(^|\.)copy([012])$")

# Read the unconstrained placement of the first pass
with open(first_pass) as handle:
    placed = json.load(handle)["modules"]
placed = next(iter(placed.values()))["cells"]

# Index the flop sites by tile
height = 0
sites = {}
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    height = max(height, location.y + 1)
    if ctx.getBelType(bel) == "TRELLIS_FF":
        sites.setdefault((location.x, location.y), []).append(bel)
columns = sorted({x for x, y in sites})
last_column = columns[-1]

# Count stripes from the first logic column, so no stripe loses columns to the I/O ring
if columns[0] != first_column:
    raise RuntimeError(f"the first flop column is {columns[0]}, REGION_FIRST_COLUMN is {first_column}")
stripes = (last_column - first_column) // stripe + 1
bounds = [(first_column + index * stripe, min(last_column, first_column + (index + 1) * stripe - 1))
          for index in range(stripes)]

# Make one region per stripe of columns, stripe s belonging to set s mod 3
for index, (low, high) in enumerate(bounds):
    ctx.createRectangularRegion(f"tmr_stripe{index}", low, 0, high, height - 1)


def stripes_by_distance(x, copy):
    candidates = [index for index in range(stripes) if index % 3 == copy]
    return sorted(candidates, key=lambda index: abs((bounds[index][0] + bounds[index][1]) / 2 - x))


def bind_near(cell, target, x, y):
    low, high = bounds[target]
    x = min(max(x, low), high)
    for radius in range(height + stripe):
        for row in range(y - radius, y + radius + 1):
            for column in range(low, high + 1):
                if max(abs(column - x), abs(row - y)) != radius:
                    continue
                for bel in sites.get((column, row), []):
                    if not ctx.checkBelAvail(bel):
                        continue
                    ctx.bindBel(bel, cell, STRENGTH_STRONG)
                    if ctx.isBelLocationValid(bel, False):
                        return True
                    ctx.unbindBel(bel)
    return False


# Constrain every flop of copy0, copy1 and copy2 to the nearest stripe of its own set.
# The static placer spreads cells without regard to regions, and its legaliser then runs out of moves on a
# full device. Each flop is therefore also bound to a free site of its stripe near its first-pass position.
# The placer still moves bound cells, so the region is what keeps them in the stripe.
constrained = [0, 0, 0]
spilled = 0
for key, instance in ctx.hierarchy:
    match = copy_instance.search(str(instance.name))
    if match is None or not re.match(r"^(\$paramod\\)?(tmr|sync)_copy\b", str(instance.type)):
        continue
    copy = int(match.group(2))
    for local, cell_name in instance.leaf_cells:
        name = str(cell_name)
        bel = placed[name]["attributes"]["NEXTPNR_BEL"]
        x, y = (int(part[1:]) for part in bel.split("/")[:2])
        # Take the next stripe of the set when the nearest one is full, as happens at the device edges
        order = stripes_by_distance(x, copy)
        target = next((index for index in order[:3] if bind_near(ctx.cells[name], index, x, y)), None)
        if target is None:
            raise RuntimeError(f"no free flop site in stripes {order[:3]} for {name}")
        if target != order[0]:
            spilled += 1
        ctx.constrainCellToRegion(name, f"tmr_stripe{target}")
        ctx.cells[name].setAttr("TMR_STRIPE", str(target))
        constrained[copy] += 1

print(f"pre_place: {stripes} stripes of {stripe} columns from column {first_column} to {last_column}, "
      f"tmr_copy cells per set {constrained}, each bound near its first-pass site, "
      f"{spilled} in a farther stripe of their set because the nearest was full")
if min(constrained) != max(constrained):
    raise RuntimeError("copy sets differ in size")
