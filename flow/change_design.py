#!/usr/bin/env python3
import json
import sys
from pathlib import Path

path, folder = Path(sys.argv[1]), sys.argv[2].rstrip("/")
design = json.loads(path.read_text())
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{folder}/{name}" for name in design["bench"]["data"]]
design["model"] = [f"{folder}/{name}" for name in design["model"]]
missing = [name for name in design["files"] + design["bench"]["files"] + design["model"] if not Path(name).is_file()]
if missing:
    sys.exit(f"change_design.py: missing {' '.join(missing)}")
path.write_text(json.dumps(design, indent=2) + "\n")
