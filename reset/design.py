"""Point the grade's design file at release 1.9's constraints.

The input is the design file that grade/design.py writes.
"""

import json
import sys

design = json.load(sys.stdin)
design["flow"]["sdc"] = ["reset/agrigento_chan_func.sdc"]
json.dump(design, sys.stdout, indent=2)
print()
