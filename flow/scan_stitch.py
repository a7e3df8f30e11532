# Scan chain stitching by location

import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "flow")
from settings import read_settings

level, in_odb, out_odb = sys.argv[1:4]
settings = read_settings(level)

tech = Tech()
design = Design(tech)
design.readDb(in_odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


# Trace a clock pin back to its port
# Buffers, inverters and clock gates are passed through their clock or data input.
def clock_port(iterm):
    seen = set()
    net = iterm.getNet()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        source = drivers[0].getInst()
        inputs = [source.findITerm(name) for name in ("CLK", "A")]
        inputs = [term for term in inputs if term is not None]
        net = inputs[0].getNet() if inputs else None
    return None


# Collect the scan flops by clock
flops = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        port = clock_port(inst.findITerm("CLK"))
        flops.setdefault(port, []).append(inst)
for port, members in sorted(flops.items(), key=lambda item: str(item[0])):
    print(f"scan_stitch: {len(members)} scan flops on {port}")
chains_by_clock = {
    name[len("scan_chains_"):]: [int(index) for index in indices]
    for name, indices in settings.items() if name.startswith("scan_chains_")
}
unassigned = set(flops) - set(chains_by_clock)
if unassigned:
    sys.exit(f"scan_stitch: no chains for scan flops on {sorted(map(str, unassigned))}")


# Order flops along a snake
# A domain is cut into one vertical stripe per chain, and each stripe is walked in 10 um bands
# from the north, where the scan pins are, alternating west and east.
def snake(members, band):
    rows = {}
    for inst in members:
        x, y = inst.getLocation()
        rows.setdefault(y // band, []).append(inst)
    ordered = []
    for step, key in enumerate(sorted(rows, reverse=True)):
        row = sorted(rows[key], key=lambda inst: inst.getLocation()[0], reverse=bool(step % 2))
        ordered.extend(row)
    return ordered


def output_net(inst):
    qn = inst.findITerm("QN")
    if qn.getNet() is None:
        net = odb.dbNet_create(block, f"scan_{inst.getName()}_qn")
        qn.connect(net)
    return qn.getNet()


# Keep synchronizer first stages off chain ends
# A chain that ends on a first stage would give it a second load at the scan output.
first_stage = re.compile(settings.get("sync_first_stage", r"$^"))

band = int(10 * dbu)
for port, members in sorted(flops.items()):
    indices = chains_by_clock[port]
    members = sorted(members, key=lambda inst: inst.getLocation()[0])
    size = -(-len(members) // len(indices))
    for number, index in enumerate(indices):
        chain = snake(members[number * size:(number + 1) * size], band)
        if not chain:
            sys.exit(f"scan_stitch: chain {index} on {port} is empty")
        if first_stage.search(chain[-1].getName()):
            chain.insert(0, chain.pop())
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None:
            sys.exit(f"scan_stitch: no scan_in[{index}] or scan_out[{index}] port")

        # Connect the chain
        previous = scan_in.getNet()
        if any(term.isInputSignal() for term in previous.getITerms()):
            sys.exit(f"scan_stitch: scan_in[{index}] already drives logic")
        for inst in chain:
            inst.findITerm("SI").connect(previous)
            previous = output_net(inst)

        # Move the scan output off its tie
        old_net = scan_out.getNet()
        scan_out.disconnect()
        scan_out.connect(previous)
        if old_net is not None and not old_net.getBTerms():
            loads = [term for term in old_net.getITerms() if term.isInputSignal()]
            if not loads:
                for term in list(old_net.getITerms()):
                    odb.dbInst_destroy(term.getInst())
                odb.dbNet_destroy(old_net)
        print(f"scan_stitch: chain {index} on {port}, {len(chain)} flops, "
              f"from {chain[0].getName()} to {chain[-1].getName()}")

design.writeDb(out_odb)
print(f"scan_stitch: wrote {out_odb}")
