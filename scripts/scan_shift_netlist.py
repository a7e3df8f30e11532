# Scan netlist and chain table

import json
import re
import sys

from openroad import Design, Tech

odb_path, netlist_path, table_path = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
print(f"scan_shift: read {odb_path} ({block.getName()}, {len(block.getInsts())} instances)")

# Write the netlist without taps, fill and decap
physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                   if all(term.getSigType() in ("POWER", "GROUND") for term in inst.getMaster().getMTerms())})
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {netlist_path}")
print(f"scan_shift: wrote {netlist_path} without {' '.join(physical) or 'nothing'}")

# Collect the ports
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    match = re.match(r"(\w+)\[(\d+)\]$", bterm.getName())
    base, bit = (match.group(1), int(match.group(2))) if match else (bterm.getName(), None)
    entry = ports.setdefault(base, {"direction": bterm.getIoType(), "bits": []})
    if bit is not None:
        entry["bits"].append(bit)
port_list = [{"name": name, "direction": entry["direction"].lower(),
              "width": max(entry["bits"]) + 1 if entry["bits"] else 0}
             for name, entry in sorted(ports.items())]


# Follow a net to its scan successors
# Buffers, hold buffers and inverters are passed, each inverter counted. A successor is a scan
# flop's SI, a block's scan_in pin or the chain's scan output.
def successors(net, scan_out):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        if scan_out in list(current.getBTerms()):
            found.append(("out", None, inversions))
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster()
            pin = term.getMTerm().getName()
            if master.isBlock() and re.match(r"scan_in\[\d+\]$", pin):
                found.append(("block", term, inversions))
            elif pin == "SI" and master.getName().startswith("SDFH"):
                found.append(("flop", inst, inversions))
            elif re.match(r"(BUF|HB|INV)", master.getName()):
                output = next(other for other in inst.getITerms() if other.isOutputSignal())
                pending.append((output.getNet(), inversions + master.getName().startswith("INV")))
    return found


# Trace every chain from its scan input
chains = []
errors = []
indices = sorted(int(re.match(r"scan_in\[(\d+)\]$", bterm.getName()).group(1))
                 for bterm in block.getBTerms() if re.match(r"scan_in\[\d+\]$", bterm.getName()))
for index in indices:
    scan_out = block.findBTerm(f"scan_out[{index}]")
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    flops = []
    inverters = 0
    segments = []
    ended = False
    while net is not None:
        found = successors(net, scan_out)
        if len(found) != 1:
            errors.append(f"chain {index} branches or stops after {len(flops)} flops "
                          f"({[kind for kind, _, _ in found]})")
            break
        kind, target, inversions = found[0]
        inverters += inversions
        if kind == "out":
            ended = True
            break
        if kind == "block":
            pin = target.getMTerm().getName()
            inst = target.getInst()
            segments.append({"after": len(flops), "instance": inst.getName(),
                             "master": inst.getMaster().getName(),
                             "chain": int(re.match(r"scan_in\[(\d+)\]$", pin).group(1))})
            net = inst.findITerm(pin.replace("scan_in", "scan_out")).getNet()
            continue
        if target.getName() in flops:
            errors.append(f"chain {index} loops at {target.getName()}")
            break
        flops.append(target.getName())
        net = target.findITerm("QN").getNet()
    chains.append({"index": index, "flops": len(flops), "inverters": inverters, "blocks": segments,
                   "ended": ended, "first": flops[0] if flops else "", "last": flops[-1] if flops else ""})
    print(f"scan_shift: chain {index} traced, {len(flops)} own flops, {inverters} inverters, "
          f"{len(segments)} block segments{'' if ended else ', no scan output'}")

# Count scan flops off every chain
on_chain = sum(chain["flops"] for chain in chains)
scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
if on_chain != scan_flops:
    errors.append(f"{scan_flops - on_chain} of {scan_flops} scan flops are on no chain")

clock_gates = sorted({inst.getMaster().getName() for inst in block.getInsts()
                      if inst.getMaster().getName().startswith("ICG")})
with open(table_path, "w") as table:
    json.dump({"top": block.getName(), "ports": port_list, "chains": chains, "scan_flops": scan_flops,
               "clock_gates": clock_gates, "errors": errors}, table, indent=1)
print(f"scan_shift: wrote {table_path}")
for error in errors:
    print(f"scan_shift: FAIL {error}")
sys.exit(1 if errors else 0)
