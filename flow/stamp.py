#!/usr/bin/env python3
import hashlib
import os
import sys

# Writes the SHA-256 of the named files' contents and of the settings after "--" into
# the stamp file, and leaves the file untouched when that digest has not changed, so
# that make redoes a stage only when what it reads has changed.
stamp, *rest = sys.argv[1:]
split = rest.index("--") if "--" in rest else len(rest)
files, settings = rest[:split], rest[split + 1:]

digest = hashlib.sha256()
for path in files:
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
for setting in settings:
    digest.update(setting.encode() + b"\0")
line = digest.hexdigest() + "\n"

old = open(stamp).read() if os.path.exists(stamp) else ""
if old != line:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(line)
