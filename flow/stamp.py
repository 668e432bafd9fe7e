#!/usr/bin/env python3
import hashlib
import sys

stamp, arguments = sys.argv[1], sys.argv[2:]
files, settings = arguments, []
if "--" in arguments:
    split = arguments.index("--")
    files, settings = arguments[:split], arguments[split + 1:]

digest = hashlib.sha256()
for name in files:
    digest.update(name.encode() + b"\0")
    try:
        with open(name, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    except FileNotFoundError:
        digest.update(b"missing")
for setting in settings:
    digest.update(setting.encode() + b"\0")
summary = digest.hexdigest() + "\n"

try:
    with open(stamp) as handle:
        if handle.read() == summary:
            sys.exit(0)
except FileNotFoundError:
    pass
with open(stamp, "w") as handle:
    handle.write(summary)
print("%s: inputs changed" % stamp)
