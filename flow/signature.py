"""Writes the SHA-256 of the named files' contents to TARGET, and touches
TARGET only when that changes, so make reruns a stage only on a change of
content. An argument of the form NAME=VALUE is a setting and is hashed as
text."""
import hashlib
import sys
from pathlib import Path

target = Path(sys.argv[1])
digest = hashlib.sha256()
for name in sys.argv[2:]:
    digest.update(name.encode() + b"\0")
    if "=" in name:
        continue
    path = Path(name)
    digest.update(path.read_bytes() if path.exists() else b"missing")
text = digest.hexdigest() + "\n"
if not target.exists() or target.read_text() != text:
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
