# Netlist with its scan chain cut

# Ties the scan input of the netlist's 1000th scan register to 0, so every bit shifted in ahead of it is lost,
# which check_scan_shift must reject when it simulates this netlist against the database's chain.

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# Cut the chain at one register
matches = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
cut = matches[999]
text = text[:cut.start()] + ".SCD(1'b0)" + text[cut.end():]
print(f"cut_scan_chain: tied .SCD({cut.group(1).strip()}) to 0, scan register 1000 of {len(matches)}")

with open(target, "w") as handle:
    handle.write(text)
print(f"cut_scan_chain: wrote {target}")
