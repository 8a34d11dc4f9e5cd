"""Write the design file of the patched copy with paths from the repository root.

The layout flow, its constraints and the specification are the repository's
own, since the patch changes none of them.
"""

import json
import sys

source, root = sys.argv[1:3]
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    return f"{root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["spec"] = "doc/specification.rst"
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{arguments} +cases={root}/tests/cases" for arguments in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
