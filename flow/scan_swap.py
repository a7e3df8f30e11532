# Scan flop swap

import re
import sys

import odb
from openroad import Design, Tech

in_odb, out_odb = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(in_odb)
db = tech.getDB()
block = design.getBlock()

# Find the scan enable
scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("scan_swap: no scan_en port")
enable_net = scan_enable.getNet()

# Swap every DFFHQN for its scan twin
# scan_replace crashes on ASAP7, so the swap is done here. The twin has the same D, CLK and QN, and
# SI stays open until the chains are stitched after global placement.
swapped = 0
kept = 0
for inst in list(block.getInsts()):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", inst.getMaster().getName())
    if not match:
        if inst.getMaster().isSequential() and not inst.getMaster().isBlock():
            kept += 1
        continue
    twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if twin is None:
        sys.exit(f"scan_swap: no scan twin for {inst.getMaster().getName()}")
    name = inst.getName()
    location = inst.getLocation()
    status = inst.getPlacementStatus()
    fence = inst.getRegion()
    group = inst.getGroup()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, twin, name)
    scan_flop.setLocation(*location)
    scan_flop.setPlacementStatus(status)
    for pin in ("D", "CLK", "QN"):
        if pin in nets:
            scan_flop.findITerm(pin).connect(nets[pin])
    scan_flop.findITerm("SE").connect(enable_net)
    if fence is not None:
        fence.addInst(scan_flop)
    if group is not None:
        group.addInst(scan_flop)
    swapped += 1

print(f"scan_swap: {swapped} flops swapped, {kept} clock gates and reset synchronizer flops kept")
design.writeDb(out_odb)
print(f"scan_swap: wrote {out_odb}")
