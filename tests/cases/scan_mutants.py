import re
import sys
from pathlib import Path

netlist_path, record_path, out = sys.argv[1:4]
netlist = Path(netlist_path).read_text()
Path(out).mkdir(parents=True, exist_ok=True)

# CHAIN 3 FED FROM SCAN_IN[4]

crossed, count = re.subn(r"\(scan_in\[3\]\)", "(scan_in[4])", netlist)
if count == 0:
    sys.exit("no connection to scan_in[3] found")
Path(out, "crossed.v").write_text(crossed)

# CHAIN 2 WITHOUT ITS FLOP AT POSITION 100

chain = {}
for line in Path(record_path).read_text().splitlines():
    number, position, name = line.split()
    if number == "2":
        chain[int(position)] = name.replace("\\", "")


def instance(name):
    pattern = re.compile(r"^\s*SDFH\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", re.M | re.S)
    found = pattern.search(netlist)
    if not found:
        sys.exit(f"flop {name} not found in {netlist_path}")
    return found


skipped = instance(chain[100])
following = instance(chain[101])
scan_input = re.search(r"\.SI\(([^()]*)\)", skipped.group(1)).group(1)
connections = re.sub(r"\.SI\([^()]*\)", f".SI({scan_input})", following.group(1))
bypassed = netlist[:following.start(1)] + connections + netlist[following.end(1):]
Path(out, "bypassed.v").write_text(bypassed)
