# Floorplan and scan check

import re
import sys

from openroad import Design, Tech

sys.path.insert(0, "flow")
from settings import read_settings

level, odb_path = sys.argv[1:3]
settings = read_settings(level)

tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def check(condition, message):
    print(f"check_floorplan: {'pass' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


print(f"check_floorplan: {level} from {odb_path}")

# Check the withdrawn shape
masters = {inst.getMaster().getName() for inst in block.getInsts()}
check("fakeram_256x128" not in masters, "no instance of fakeram_256x128")
check(tech.getDB().findMaster("fakeram_256x128") is None, "no view of fakeram_256x128 in the database")

# Check the outline
width = die.dx() / dbu
height = die.dy() / dbu
if level == "zrop":
    check(abs(width / height - settings["die_aspect"]) < 0.05,
          f"die {width:.2f} x {height:.2f} um is {settings['die_aspect']}:1 within 0.05")

# Check utilization
# Cells, taps and macros over the core. The pipe's core is sized at 53% of its scan netlist, and
# repair at placement may add up to 5 points. The clock tree and hold repair add more after
# placement, so a later database is held to the placed database's outline beside it and its
# utilization is reported.
import os

import odb


def utilization_of(check_block):
    macro_area = 0
    cell_area = 0
    for inst in check_block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif not master.isFiller():
            cell_area += area
    return 100.0 * (cell_area + macro_area) / check_block.getCoreArea().area()


utilization = utilization_of(block)
placed_path = os.path.join(os.path.dirname(odb_path), "3_place.odb")
later_stage = os.path.basename(odb_path) not in ("2_floorplan.odb", "3_1_global.odb", "3_2_chains.odb", "3_place.odb")
if later_stage:
    check(os.path.exists(placed_path), f"placed database {placed_path} exists beside {odb_path}")
    placed_db = odb.dbDatabase.create()
    odb.read_db(placed_db, placed_path)
    placed_block = placed_db.getChip().getBlock()
    placed_core = placed_block.getCoreArea()
    check((placed_core.xMin(), placed_core.yMin(), placed_core.xMax(), placed_core.yMax())
          == (core.xMin(), core.yMin(), core.xMax(), core.yMax()),
          "core outline is the placed database's")
    placed_utilization = utilization_of(placed_block)
    print(f"check_floorplan: note utilization {utilization:.1f}% here, {placed_utilization:.1f}% at placement")
else:
    placed_utilization = utilization
if level == "stencil_pipe":
    target = 100.0 * settings["core_utilization"]
    check(target - 1.0 <= placed_utilization <= target + 5.0,
          f"utilization at placement {placed_utilization:.1f}% lies within {target - 1:.0f}% to {target + 5:.0f}%")
else:
    print(f"check_floorplan: note utilization {utilization:.1f}% (no target at the top)")

# Check the SLVT share
# Cells without a signal pin (taps, fill, decap) are left out of the count, and so are macros.
logic_cells = 0
slvt_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or all(term.getSigType() in ("POWER", "GROUND") for term in master.getMTerms()):
        continue
    logic_cells += 1
    if master.getName().endswith("_ASAP7_75t_SL"):
        slvt_cells += 1
slvt_share = 100.0 * slvt_cells / logic_cells if logic_cells else 100.0
check(logic_cells > 0 and slvt_share <= 32.0,
      f"SLVT share {slvt_share:.1f}% ({slvt_cells} of {logic_cells} cells) is at most 32%")

# Check the channels between the pipes
# The pipes stand in one row, so each channel is the gap between neighbouring boxes.
if level == "zrop":
    pipes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "stencil_pipe"),
                   key=lambda inst: inst.getBBox().xMin())
    check(len(pipes) == 4, f"four stencil_pipe instances ({len(pipes)})")
    for west, east in zip(pipes, pipes[1:]):
        west_box = west.getBBox()
        east_box = east.getBBox()
        channel = (east_box.xMin() - west_box.xMax()) / dbu
        check(0 < channel <= 12.0,
              f"channel between {west.getName()} and {east.getName()} is {channel:.2f} um, at most 12 um")
        check(west_box.yMin() == east_box.yMin() and west_box.yMax() == east_box.yMax(),
              f"{west.getName()} and {east.getName()} stand in one row")

# Check macro orientation and keep-outs
# Every fakeram has its pins on its west edge in R0, so a macro west of the core's middle must be
# mirrored (MY) and one east of it must stand R0, to face its pins inward.
halo = int(round(settings["macro_halo"] * dbu))
band = int(round(settings["hold_band"] * dbu))
soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]

# Only cells on a row are judged against the halos, since global placement leaves cells off the rows.
row_origins = {row.getOrigin()[1] for row in block.getRows()}
legal_cells = [other for other in block.getInsts()
               if not other.getMaster().isBlock() and other.isPlaced() and other.getLocation()[1] in row_origins]
print(f"check_floorplan: note {len(legal_cells)} cells stand on rows")
middle = (core.xMin() + core.xMax()) // 2
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    box = inst.getBBox()
    orient = inst.getOrient()
    if master.getName() == "stencil_pipe":
        check(orient == "R0", f"{inst.getName()} stands R0 ({orient})")
        check(box.yMax() <= core.yMax() - halo, f"{inst.getName()} leaves the north strip free")
        continue
    facing_east = orient in ("MY", "R180")
    west_half = (box.xMin() + box.xMax()) // 2 < middle
    check(facing_east == west_half,
          f"{inst.getName()} ({orient}) faces its pins toward the core's middle")
    pin_x = box.xMax() + halo if facing_east else box.xMin() - halo - band
    covered = any(blockage.xMin() <= pin_x and pin_x + band <= blockage.xMax()
                  and blockage.yMin() <= box.yMin() and box.yMax() <= blockage.yMax()
                  for blockage in soft)
    check(covered, f"{inst.getName()} has a {settings['hold_band']} um hold-buffer band on its pin side")
    rows_inside = [row.getName() for row in block.getRows()
                   if row.getBBox().xMin() < box.xMax() + halo and box.xMin() - halo < row.getBBox().xMax()
                   and row.getBBox().yMin() < box.yMax() + halo and box.yMin() - halo < row.getBBox().yMax()]
    check(not rows_inside, f"{inst.getName()} has no row within its {settings['macro_halo']} um halo ({len(rows_inside)})")
    intruders = 0
    for other in legal_cells:
        other_box = other.getBBox()
        if (other_box.xMin() < box.xMax() + halo and box.xMin() - halo < other_box.xMax()
                and other_box.yMin() < box.yMax() + halo and box.yMin() - halo < other_box.yMax()):
            intruders += 1
    check(intruders == 0, f"{inst.getName()} has no legalized cell within its halo ({intruders})")

# Check the fixed registers and the pipe links
if level == "zrop":
    core = block.getCoreArea()

    def centre_of(box):
        return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2

    register_name, from_port, to_port = settings["middle_register"]
    register = block.findInst(register_name)
    placed = register is not None and register.getPlacementStatus() == "FIRM"
    if placed:
        x, y = centre_of(register.getBBox())
        from_x, from_y = centre_of(block.findBTerm(from_port).getBPins()[0].getBBox())
        to_x, to_y = centre_of(block.findBTerm(to_port).getBPins()[0].getBBox())
        to_from = abs(x - from_x) + abs(y - from_y)
        to_to = abs(x - to_x) + abs(y - to_y)
        pipe_top = max(inst.getBBox().yMax() for inst in block.getInsts()
                       if inst.getMaster().getName() == "stencil_pipe")
        band_top = pipe_top + (settings["macro_halo"] + settings["link_band"]) * dbu
        placed = abs(to_from - to_to) <= 20 * dbu and band_top <= y <= band_top + 10 * dbu
    check(placed, f"{register_name} is fixed halfway between pins {from_port} and {to_port}, "
          "within 20 um, and within 10 um north of the link bands")
    names = settings["pin_registers"]
    for register_name, port_name in zip(names[0::2], names[1::2]):
        register = block.findInst(register_name)
        port = block.findBTerm(port_name)
        near = register is not None and port is not None and register.getPlacementStatus() == "FIRM"
        if near:
            x, y = centre_of(register.getBBox())
            pin_x, pin_y = centre_of(port.getBPins()[0].getBBox())
            near = abs(x - pin_x) + abs(y - pin_y) <= 10 * dbu
        check(near, f"{register_name} is fixed within 10 um of pin {port_name}")
    # Legalization may push a link cell a few sites past its band.
    slack = 5.4 * dbu
    reach = settings["macro_halo"] * dbu + settings["link_band"] * dbu + slack
    for index in range(4):
        pipe = block.findInst(f"u_pipe{index}")
        pipe_box = pipe.getBBox()
        members = [inst for inst in block.getInsts()
                   if inst.getName().replace("\\", "").startswith(f"g_link[{index}].")]
        outside = 0
        for inst in members:
            box = inst.getBBox()
            if not (pipe_box.xMin() - slack <= box.xMin() and box.xMax() <= pipe_box.xMax() + slack
                    and pipe_box.yMax() <= box.yMin() and box.yMax() <= pipe_box.yMax() + reach):
                outside += 1
        check(members and outside == 0,
              f"{len(members)} cells of g_link[{index}] lie within 5.4 um of u_pipe{index}'s width and "
              f"{reach / dbu:.1f} um of its north edge ({outside} outside)")

# Check pin sides and layers
sides = {"stencil_pipe": [(r".*", "north")],
         "zrop": [(r"qi_", "west"), (r"co_", "east"), (r"l2_", "north"), (r".*", "south")]}[level]
top_layer = settings["routing_layers"][1]
layer_order = {f"M{number}": number for number in range(1, 10)}
misplaced = []
high_pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    side = next(edge for pattern, edge in sides if re.match(pattern, bterm.getName()))
    pins = bterm.getBPins()
    if not pins:
        misplaced.append(bterm.getName())
        continue
    for pin in pins:
        for box in pin.getBoxes():
            on_side = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
                       "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}[side]
            if not on_side:
                misplaced.append(bterm.getName())
            if layer_order[box.getTechLayer().getName()] > layer_order[top_layer]:
                high_pins.append(bterm.getName())
check(not misplaced, f"every signal pin on its edge ({len(misplaced)} misplaced {misplaced[:3]})")
check(not high_pins, f"no signal pin above {top_layer} ({len(high_pins)})")

# Check the routing and supply layers
expected_top = {"stencil_pipe": "M6", "zrop": "M7"}[level]
check(top_layer == expected_top, f"signal routing ends at {top_layer} (the specification's {expected_top})")
supply_layer = {"stencil_pipe": "M6", "zrop": "M9"}[level]
for name in ("VDD", "VSS"):
    bterm = block.findBTerm(name)
    layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()} if bterm else set()
    check(layers == {supply_layer}, f"{name} pins on {supply_layer} ({sorted(layers)})")

# Check the scan swap
plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFFHQ", inst.getMaster().getName())]
check(not plain, f"every plain flop swapped for a scan flop ({len(plain)} left {plain[:3]})")

# Trace the chains
# Each chain starts at scan_in[i], runs SI to QN through scan flops on one clock, and ends at
# scan_out[i]. A chain through a pipe enters and leaves by the pipe's own scan pins.
first_stage = re.compile(settings.get("sync_first_stage", r"$^"))


def scan_loads(net, scan_out):
    """SI pins and the scan output reached from a net through buffers and inverters."""
    found = []
    reached_out = False
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        if scan_out in list(current.getBTerms()):
            reached_out = True
        for term in current.getITerms():
            master = term.getInst().getMaster().getName()
            if term.getMTerm().getName() == "SI":
                found.append(term.getInst())
            elif term.isInputSignal() and re.match(r"(BUF|INV|HB)", master):
                pending.append(term.getInst().findITerm("Y").getNet())
    return found, reached_out


chained = set()
chain_lengths = {}
for name, indices in settings.items():
    if not name.startswith("scan_chains_"):
        continue
    for index in (int(value) for value in indices):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        net = scan_in.getNet() if scan_in else None
        length = 0
        last = None
        ended = False
        while net is not None:
            loads, reached_out = scan_loads(net, scan_out)
            if reached_out and not loads:
                ended = length > 0
                break
            if len(loads) != 1 or loads[0].getName() in chained:
                break
            last = loads[0]
            chained.add(last.getName())
            length += 1
            net = last.findITerm("QN").getNet()
        check(ended, f"chain {index} runs from scan_in[{index}] to scan_out[{index}] ({length} flops)")
        if ended:
            chain_lengths.setdefault(name, []).append(length)
            check(not first_stage.search(last.getName()), f"chain {index} does not end on a synchronizer first stage")
scan_flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
check(len(chained) == len(scan_flops), f"every scan flop is on a chain ({len(chained)} of {len(scan_flops)})")
for name, lengths in sorted(chain_lengths.items()):
    check(max(lengths) - min(lengths) <= 1 + max(lengths) // 10,
          f"chains on {name[len('scan_chains_'):]} are balanced ({min(lengths)} to {max(lengths)} flops)")
if level == "zrop":

    def drives(net, goal):
        """Whether a net reaches the goal pin or port through buffers and inverters."""
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            if goal in list(current.getITerms()) + list(current.getBTerms()):
                return True
            for term in current.getITerms():
                master = term.getInst().getMaster().getName()
                if term.isInputSignal() and re.match(r"(BUF|INV|HB)", master):
                    pending.append(term.getInst().findITerm("Y").getNet())
        return False

    for pipe in range(4):
        inst = block.findInst(f"u_pipe{pipe}")
        for chain in range(4):
            index = 4 * pipe + chain
            pin_in = inst.findITerm(f"scan_in[{chain}]") if inst else None
            pin_out = inst.findITerm(f"scan_out[{chain}]") if inst else None
            top_in = block.findBTerm(f"scan_in[{index}]")
            top_out = block.findBTerm(f"scan_out[{index}]")
            joined = (pin_in is not None and pin_out is not None and top_in is not None and top_out is not None
                      and drives(top_in.getNet(), pin_in) and drives(pin_out.getNet(), top_out))
            check(joined, f"chain {index} passes through u_pipe{pipe} chain {chain}")

if failures:
    print(f"check_floorplan: FAIL, {len(failures)} of the checks above")
    sys.exit(1)
print("check_floorplan: PASS")
