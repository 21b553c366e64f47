import re
import sys
from collections import Counter
from pathlib import Path

path, limit = sys.argv[1], float(sys.argv[2])
text = Path(path).read_text()

# CELLS BY THRESHOLD
# Taps, fillers and decaps carry no logic and are left out of the count.

if path.endswith(".def"):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M) if section else []
else:
    masters = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)
    masters = [master for master in masters if master not in ("module", "assign")]

flavors = Counter()
others = Counter()
for master in masters:
    cell = re.match(r"^(\w+?)_ASAP7_75t_(SL|L|R|SRAM)$", master)
    if not cell:
        others[master] += 1
    elif not re.match(r"^(TAPCELL|FILLER|DECAP)", cell.group(1)):
        flavors[cell.group(2)] += 1

cells = sum(flavors.values())
if cells == 0:
    sys.exit(f"FAIL slvt_share: no standard cells found in {path}")
share = 100.0 * flavors["SL"] / cells
verdict = "PASS" if share <= limit else "FAIL"
print(f"{verdict} slvt_share: {flavors['SL']} SLVT of {cells} cells, {share:.1f}%, limit {limit:g}% "
      f"(LVT {flavors['L']}, RVT {flavors['R']}, SRAM {flavors['SRAM']}; "
      f"not counted: {sum(others.values())} others {dict(others.most_common(3))})")
sys.exit(0 if verdict == "PASS" else 1)
