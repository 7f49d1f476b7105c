"""Print the RTL files of a design.json, one line, for the Makefile."""
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
print(" ".join(design["files"]))
