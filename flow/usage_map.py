import os
import sys

import numpy as np
from openroad import Design, Tech

build = os.environ["BUILD"]
name = os.environ.get("USAGE_DB", "5_repair")
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
shares = os.environ.get("GRT_ADJUST", "M2-M7 0.10").split()
band_depth = 50.0
labels = ["<50%", "50-70%", "70-85%", "85-100%", ">100%", "no room"]


def bin_of(fraction):
    bins = np.searchsorted([0.5, 0.7, 0.85], fraction, side="right")
    bins[fraction > 1.0] = 4
    bins[np.isnan(fraction)] = 5
    return bins


path = f"{build}/{name}.odb"
if not os.path.exists(path):
    sys.exit(f"{path} not found")
tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()

# layer shares, as routed and as rated
routed_with = " ".join(f"{layer} {db_tech.findLayer(layer).getLayerAdjustment():.2f}" for layer in layers)
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
for layer, share in zip(shares[::2], shares[1::2]):
    design.evalTclString(f"set_global_routing_layer_adjustment {layer} {share}")
rated_with = " ".join(f"{layer} {db_tech.findLayer(layer).getLayerAdjustment():.2f}" for layer in layers)


def read_grid():
    grid = block.getGCellGrid()
    columns, rows = len(grid.getGridX()), len(grid.getGridY())
    capacity = np.zeros((len(layers), rows, columns), dtype=int)
    usage = np.zeros_like(capacity)
    for index, layer_name in enumerate(layers):
        layer = db_tech.findLayer(layer_name)
        for y in range(rows):
            capacity[index, y] = [grid.getCapacity(layer, x, y) for x in range(columns)]
            usage[index, y] = [grid.getUsage(layer, x, y) for x in range(columns)]
    return capacity, usage


# router's own figures
# The gcell grid stored in the database is not read as it is: after an
# incremental route it holds only the nets that were routed again. The
# router books obstructions and held-back tracks as usage, so an empty
# incremental route on a fresh grid gives those reductions, and a second
# one after the guides are loaded gives reductions plus wires.
router = design.getGlobalRouter()
router.setDbBlock(block)
router.initFastRoute(2, 7)
router.startIncremental()
router.endIncremental(False)
capacity, reduction = read_grid()

router.loadGuidesFromDB()
if not router.haveRoutes():
    sys.exit(f"{name}.odb holds no route guides")
router.startIncremental()
router.endIncremental(False)
_, usage = read_grid()

demand = usage - reduction
room = capacity - reduction
if demand.sum() == 0:
    sys.exit(f"no wire demand read from the guides of {name}.odb")

# On the second pass the router raises the capacity of some M4 gcells
# along the macro edges, where the macro pins are, so the demand there
# reads a few tracks low and is clipped at zero.
demand = np.maximum(demand, 0)
with np.errstate(divide="ignore", invalid="ignore"):
    fraction = np.where(room > 0, demand / room, np.where(demand > 0, np.inf, np.nan))

# regions by gcell centre
grid = block.getGCellGrid()
x_lines = np.array(list(grid.getGridX()) + [block.getDieArea().xMax()])
y_lines = np.array(list(grid.getGridY()) + [block.getDieArea().yMax()])
x_centres = (x_lines[:-1] + x_lines[1:]) / 2
y_centres = (y_lines[:-1] + y_lines[1:]) / 2
core = block.getCoreArea()
in_core = ((y_centres[:, None] > core.yMin()) & (y_centres[:, None] < core.yMax())
           & (x_centres[None, :] > core.xMin()) & (x_centres[None, :] < core.xMax()))
band_bottom = core.yMax() - band_depth * dbu
regions = [("core", in_core), (f"north band, top {band_depth:.0f} um", in_core & (y_centres[:, None] > band_bottom))]

# table
worst = np.fmax.reduce(fraction, axis=0)
lines = [f"route guides of {name}.odb, held back as routed: {routed_with}",
         f"rated against: {rated_with}",
         f"gcell {(x_lines[1] - x_lines[0]) / dbu:.2f} um; share of gcells (%) by wire demand over tracks left"]
for title, mask in regions:
    lines += ["", f"{title}, {mask.sum()} gcells", "layer  " + "".join(f"{label:>9}" for label in labels)]
    for layer, values in list(zip(layers, fraction)) + [("worst", worst)]:
        shares_in_bins = np.bincount(bin_of(values[mask]), minlength=len(labels)) * 100.0 / mask.sum()
        lines.append(f"{layer:<7}" + "".join(f"{share:9.1f}" for share in shares_in_bins))
report = "\n".join(lines)
print(report)
os.makedirs(f"{build}/reports", exist_ok=True)
with open(f"{build}/reports/{name}_usage.txt", "w") as handle:
    handle.write(report + "\n")

# worst layer's bin for the picture, sizes in um
macros = [[box.xMin(), box.yMin(), box.xMax(), box.yMax()]
          for box in (inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock())]
np.savez_compressed(f"{build}/{name}_usage.npz", labels=labels, bins=bin_of(worst).astype(np.int8),
                    x_lines=x_lines / dbu, y_lines=y_lines / dbu, macros=np.array(macros) / dbu,
                    core=np.array([core.xMin(), core.yMin(), core.xMax(), core.yMax()]) / dbu,
                    band_bottom=band_bottom / dbu)
