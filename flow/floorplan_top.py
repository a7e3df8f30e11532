# Stencil unit top macros and pins

import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "flow")
from pins import group_ports, place_edge
from settings import read_settings

in_odb, out_odb = sys.argv[1:3]
settings = read_settings("zrop")

tech = Tech()
design = Design(tech)
design.readDb(in_odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap_up(value, step):
    return -(-value // step) * step


# Place the pipes in one row
# Each pipe stands R0 on the south strip with its pins facing the north strip, on the 0.432 um
# grid in x and the 2.16 um grid in y that its own rows and pins follow.
pipes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "stencil_pipe"),
               key=lambda inst: inst.getName())
if [inst.getName() for inst in pipes] != [f"u_pipe{index}" for index in range(4)]:
    sys.exit(f"floorplan_top: expected u_pipe0 to u_pipe3, found {[inst.getName() for inst in pipes]}")
pipe_width = pipes[0].getMaster().getWidth()
pitch = snap_up(pipe_width + to_dbu(settings["pipe_channel"]), to_dbu(0.432))
x = snap_up(core.xMin() + to_dbu(settings["west_column"]), to_dbu(0.432))
y = snap_up(core.yMin() + to_dbu(settings["south_strip"]), to_dbu(2.16))
for inst in pipes:
    inst.setOrient("R0")
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    print(f"floorplan_top: {inst.getName()} at ({x / dbu:.3f}, {y / dbu:.3f})")
    x += pitch
print(f"floorplan_top: channels {(pitch - pipe_width) / dbu:.3f} um")

# Keep cells out of the channels
# Over a pipe the top has only M7, which runs north-south, so a net with a cell in a channel must
# cross a pipe where no horizontal track is free. With soft blockages, repair put long-wire
# repeaters in the channels, and global route overflowed by 9,600 over the first pipe. The clock
# tree builder keeps its buffers off hard blockages too.
for west, east in zip(pipes, pipes[1:]):
    odb.dbBlockage_create(block, west.getBBox().xMax(), west.getBBox().yMin(),
                          east.getBBox().xMin(), west.getBBox().yMax())
if x - pitch + pipe_width > core.xMax() - to_dbu(settings["east_column"]) + to_dbu(0.432):
    sys.exit("floorplan_top: the pipe row overruns the east column")

# Place the staging buffers
# Both stand R0 at the east end of the north strip, the evict buffer flush with the core and the
# fill buffer one engine gap west of it, so that their pins face west toward the engine. In the
# middle of the strip they blocked M1 to M4 under the pipe buses, and the global route overflowed
# by 52,000 there. The east end carries only the coverage returns.
buffers = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == "fakeram7_64x256":
        role = "fill" if "fill" in inst.getName() else "evict" if "evict" in inst.getName() else None
        if role is None or role in buffers:
            sys.exit(f"floorplan_top: cannot tell the role of staging buffer {inst.getName()}")
        buffers[role] = inst
if sorted(buffers) != ["evict", "fill"]:
    sys.exit(f"floorplan_top: expected a fill and an evict staging buffer, found {sorted(buffers)}")
width = buffers["fill"].getMaster().getWidth()
height = buffers["fill"].getMaster().getHeight()
top = (core.yMax() - height) // to_dbu(2.16) * to_dbu(2.16)
step = to_dbu(0.432)
east = (core.xMax() - width) // step * step
buffers["evict"].setOrient("R0")
buffers["evict"].setLocation(east, top)
west = (east - to_dbu(settings["engine_gap"]) - width) // step * step
buffers["fill"].setOrient("R0")
buffers["fill"].setLocation(west, top)
centre = (core.xMin() + core.xMax()) // 2
for role, inst in sorted(buffers.items()):
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan_top: {role} buffer {inst.getName()} {inst.getOrient()} "
          f"at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")
    if box.yMin() < pipes[0].getBBox().yMax() + to_dbu(settings["macro_halo"]):
        sys.exit("floorplan_top: the north strip is too low for the staging buffers")

# Keep the pin side free for hold buffers
halo = to_dbu(settings["macro_halo"])
band = to_dbu(settings["hold_band"])
for role, inst in buffers.items():
    box = inst.getBBox()
    blockage = odb.dbBlockage_create(block, box.xMin() - halo - band, box.yMin(),
                                     box.xMin() - halo, box.yMax())
    blockage.setSoft()

# Place the pins by edge
# Quad input on the west edge, coverage and stall on the east, the L2 link on the north, and the
# register port, clocks, resets and scan on the south.
horizontal = tech.getDB().getTech().findLayer("M4")
vertical = tech.getDB().getTech().findLayer("M5")
pin_length = to_dbu(0.24)
edges = {
    "west": (horizontal, [["qi_valid", "qi_tile_x", "qi_tile_y", "qi_quad", "qi_cov", "qi_zpass",
                           "qi_back", "qi_slot", "qi_ref_sel", "qi_ref", "qi_stall"]]),
    "east": (horizontal, [["co_valid", "co_cov", "co_stall"]]),
    "north": (vertical, [["l2_req_valid", "l2_req_write", "l2_req_addr", "l2_req_tag", "l2_req_data",
                          "l2_req_credit"],
                         ["l2_rsp_valid", "l2_rsp_tag", "l2_rsp_data", "l2_rsp_credit", "l2_link_up"]]),
    "south": (vertical, [["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_rdata", "reg_ack"],
                         ["clk", "reg_clk", "rst_n", "reg_rst_n"],
                         ["scan_en", "scan_in", "scan_out"]]),
}
placed = set()
for edge, (layer, groups) in edges.items():
    ordered = group_ports(block, groups)
    if edge in ("north", "south"):
        span = (core.xMin(), core.xMax())
    else:
        span = (core.yMin(), core.yMax())
    tracks = int(settings["north_pin_tracks"]) if edge == "north" else 3
    pitch = place_edge(block, layer, edge, ordered, span, pin_length, max_tracks=tracks)
    count = sum(len(members) for members in ordered)
    placed.update(bterm.getName() for members in ordered for bterm in members)
    print(f"floorplan_top: {count} pins on the {edge} edge, every {pitch} {layer.getName()} tracks")
missing = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed]
if missing:
    sys.exit(f"floorplan_top: ports in no group: {missing[:10]}")

design.writeDb(out_odb)
print(f"floorplan_top: wrote {out_odb}")
