#!/usr/bin/env python3
"""Writes the final revision's design description: the base's, with its files under the patched copy."""
import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
