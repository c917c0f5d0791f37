#!/usr/bin/env python3
"""Write the design file of the patched copy with paths from the project's root."""
import json
import sys

source, prefix, output = sys.argv[1:4]
design = json.load(open(source))


def rooted(path):
    return f"{prefix}/{path}"


design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design["inc"]]
design["bench"]["files"] = [rooted(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [rooted(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [rooted(path) for path in design["bench"]["data"]]
design["model"] = rooted(design["model"])

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
