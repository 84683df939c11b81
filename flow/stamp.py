# Rewrites a stage's stamp only when the hash of its input files and settings changes
import hashlib
import os
import sys

stamp = sys.argv[1]
separator = sys.argv.index("--")
files = sys.argv[2:separator]
settings = sys.argv[separator + 1:]

digest = hashlib.sha256()
for name in files:
    digest.update(name.encode())
    with open(name, "rb") as handle:
        digest.update(hashlib.sha256(handle.read()).digest())
for setting in settings:
    digest.update(setting.encode() + b"\0")
value = digest.hexdigest() + "\n"

old = open(stamp).read() if os.path.exists(stamp) else ""
if old != value:
    with open(stamp, "w") as handle:
        handle.write(value)
