#!/usr/bin/env python3
# Gives every tracked file whose content is unchanged since the last build the
# date it had then, so that make redoes a stage only when an input changes in
# content. A checkout or a touch alone moves dates and would redo every stage.
# usage: python3 scripts/restamp.py [CACHE], CACHE defaulting to build/restamp.json

import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
cache_path = Path(sys.argv[1]) if len(sys.argv) > 1 else root / "build" / "restamp.json"

listing = subprocess.run(["git", "ls-files", "-z"], cwd=root, capture_output=True, check=True)
names = [name for name in listing.stdout.decode().split("\0") if name]

try:
    cache = json.loads(cache_path.read_text())
except (OSError, ValueError):
    cache = {}

restored = 0
fresh = {}
for name in names:
    path = root / name
    if not path.is_file() or path.is_symlink():
        continue
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    seen = cache.get(name)
    mtime = path.stat().st_mtime_ns
    if seen and seen["sha256"] == digest and seen["mtime_ns"] != mtime:
        os.utime(path, ns=(seen["mtime_ns"], seen["mtime_ns"]))
        mtime = seen["mtime_ns"]
        restored += 1
    fresh[name] = {"sha256": digest, "mtime_ns": mtime}

cache_path.parent.mkdir(parents=True, exist_ok=True)
cache_path.write_text(json.dumps(fresh, indent=0, sort_keys=True))
print("restamp: %d files, %d dates restored" % (len(fresh), restored))
