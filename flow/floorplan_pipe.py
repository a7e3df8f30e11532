# Stencil pipe macros and pins

import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "flow")
from pins import group_ports, place_edge
from settings import read_settings

in_odb, out_odb = sys.argv[1:3]
settings = read_settings("stencil_pipe")

tech = Tech()
design = Design(tech)
design.readDb(in_odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def to_dbu(microns):
    return int(round(microns * dbu))


# Find the bank macros
# A macro's bank is the first number in its name and its half the last, with half 0 holding samples
# 0 to 7. Names of either form are read, g_bank[0].u_bank.u_low as well as u_bank0.u_half0.
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
banks = {}
for inst in macros:
    name = inst.getName()
    numbers = [int(number) for number in re.findall(r"\d+", name)]
    if name.endswith("low"):
        numbers.append(0)
    elif name.endswith("high"):
        numbers.append(1)
    banks[(numbers[0], numbers[-1])] = inst
if len(macros) != 8 or sorted(banks) != [(bank, half) for bank in range(4) for half in range(2)]:
    sys.exit(f"floorplan_pipe: expected banks 0 to 3 with two halves, found {sorted(i.getName() for i in macros)}")

# Place the columns
# Pins are on the macro's west edge, so the east column stands R0 and the west column is mirrored.
# Rows step by 43.2 um, a multiple of the 2.16 um grid that keeps the M4 pins on tracks.
grid = to_dbu(2.16)
row_pitch = to_dbu(43.2)
width = macros[0].getMaster().getWidth()
height = macros[0].getMaster().getHeight()
south = -(-core.yMin() // grid) * grid
for (bank, half), inst in sorted(banks.items()):
    y = south + bank * row_pitch
    if half == 0:
        inst.setOrient("MY")
        inst.setLocation(core.xMin(), y)
    else:
        inst.setOrient("R0")
        inst.setLocation(core.xMax() - width, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan_pipe: bank {bank} half {half} {inst.getName()} {inst.getOrient()} "
          f"at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")
    if box.yMax() > core.yMax() or box.xMin() < core.xMin() or box.xMax() > core.xMax():
        sys.exit(f"floorplan_pipe: {inst.getName()} does not fit in the core")

# Keep the pin side free for hold buffers
# Soft blockages hold global placement off the band and still let legalization put buffers there.
halo = to_dbu(settings["macro_halo"])
band = to_dbu(settings["hold_band"])
for (bank, half), inst in sorted(banks.items()):
    box = inst.getBBox()
    if half == 0:
        blockage = odb.dbBlockage_create(block, box.xMax() + halo, box.yMin(),
                                         box.xMax() + halo + band, box.yMax())
    else:
        blockage = odb.dbBlockage_create(block, box.xMin() - halo - band, box.yMin(),
                                         box.xMin() - halo, box.yMax())
    blockage.setSoft()

# Order the ports along the north edge
# Quad bus to the west, then coverage, tile requests, clock, reset and scan in the middle, then fill and evict data.
groups = [
    ["q_valid", "q_kind", "q_data", "q_credit"],
    ["c_valid", "c_cov", "c_credit"],
    ["tr_valid", "tr_evict", "tr_fill", "tr_slot", "tr_fill_tile", "tr_victim_tile", "tr_flush_done"],
    ["clk", "rst_n", "scan_en", "scan_in", "scan_out"],
    ["fd_valid", "fd_index", "fd_data", "fd_credit"],
    ["ed_valid", "ed_index", "ed_data", "ed_credit"],
]
ordered = group_ports(block, groups)
placed = {bterm.getName() for members in ordered for bterm in members}
missing = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed]
if missing:
    sys.exit(f"floorplan_pipe: ports in no group: {missing[:10]}")

# Place the pins on M5 tracks
layer = tech.getDB().getTech().findLayer("M5")
pitch = place_edge(block, layer, "north", ordered, (core.xMin(), core.xMax()), to_dbu(0.24))
print(f"floorplan_pipe: {len(placed)} pins on the north edge, every {pitch} M5 tracks")

design.writeDb(out_odb)
print(f"floorplan_pipe: wrote {out_odb}")
