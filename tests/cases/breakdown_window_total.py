#!/usr/bin/env python3
"""Copy of a window run's figures with the idle standard-cell power 0.1% high."""

import json
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
windows = json.loads(source.read_text())
windows["power"]["idle"]["cells_mw"] *= 1.001
target.write_text(json.dumps(windows, indent=2) + "\n")
