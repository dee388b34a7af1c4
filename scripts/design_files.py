#!/usr/bin/env python3
"""Print the RTL file list of design.json, or of $DESIGN_JSON, one per line."""
import json
import os
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent
design = json.loads((root / os.environ.get("DESIGN_JSON", "design.json")).read_text())
print("\n".join(design["files"]))
