import json
import sys

# The design JSON of the patched copy: every path moves under the copy.
design = json.load(open(sys.argv[1]))
root = sys.argv[2].rstrip("/") + "/"
design["files"] = [root + name for name in design["files"]]
design["inc"] = [root + name for name in design["inc"]]
design["bench"]["files"] = [root + name for name in design["bench"]["files"]]
design["bench"]["inc"] = [root + name for name in design["bench"]["inc"]]
design["spec"] = root + design["spec"]
design["model"] = root + design["model"]
json.dump(design, sys.stdout, indent=2)
print()
