"""Turn the patched copy's design file into the grade's: core_clk at 7.143 ns.

The input is the design file that eco/design.py writes for the copy.
"""

import json
import sys

design = json.load(sys.stdin)
for clock in design["clocks"]:
    if clock["port"] == "core_clk":
        clock["period_ns"] = 7.143
        clock["target_ns"] = 7.143
design["flow"]["sdc"] = ["grade/agrigento_chan_func.sdc"]
json.dump(design, sys.stdout, indent=2)
print()
