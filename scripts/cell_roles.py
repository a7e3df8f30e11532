# Cells by the step that added them

import re
import sys
from collections import Counter

from openroad import Design, Tech

# Name prefixes of the cells that the flow adds after synthesis
# Synthesis names its cells _NNNNN_ or after their register; OpenROAD names the cells of each
# repair step with its own prefix.
roles = [
    ("placement timing buffers", r"^place\d+"),
    ("fanout buffers", r"^fanout\d+"),
    ("wire buffers", r"^wire\d+"),
    ("slew and load buffers", r"^(max_(cap|length|slew)|load_slew)\d*"),
    ("setup rebuffering", r"^(rebuffer|split|gate_clone|clone)\d+"),
    ("hold delay cells and buffers", r"^hold\d+"),
    ("input and output port buffers", r"^(input|output)\d+"),
    ("clock tree buffers", r"^(clkbuf|clkload|delaybuf|cts)"),
    ("clock balancing delay", r"^clkpad_"),
    ("tap cells", r"^(TAP|PHY_EDGE|tap)"),
    ("fillers", r"^FILLER"),
]

odb_path = sys.argv[1]
tech = Tech()
design = Design(tech)
design.readDb(odb_path)
counts = Counter()
for inst in design.getBlock().getInsts():
    master = inst.getMaster()
    if master.isBlock():
        counts["macros and partitions"] += 1
        continue
    name = inst.getName()
    role = next((label for label, pattern in roles if re.match(pattern, name)), None)
    if role is None and master.getName().startswith(("FILLER", "TAPCELL")):
        role = "tap cells" if master.getName().startswith("TAPCELL") else "fillers"
    counts[role or "synthesized logic and scan"] += 1

# Report the counts
print(f"cell_roles: {odb_path}")
for role, count in counts.most_common():
    print(f"cell_roles: {count:8d}  {role}")
