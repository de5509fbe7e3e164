import re
import sys

netlist = sys.argv[1]
text = open(netlist).read()

# The first scan input in the netlist is tied to scan_en, which breaks that flop's chain.
broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(scan_en)", text, count=1)
if count != 1:
    sys.exit(f"no scan input in {netlist}")
open(netlist, "w").write(broken)
