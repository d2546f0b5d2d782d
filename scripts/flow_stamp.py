#!/usr/bin/env python3
"""Content stamp of a flow stage."""
import hashlib
import sys
from pathlib import Path


def main():
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        path = Path(item)
        if path.is_file():
            digest.update(item.encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
        elif path.is_dir():
            for member in sorted(p for p in path.rglob("*") if p.is_file()):
                digest.update(str(member).encode() + b"\0" + hashlib.sha256(member.read_bytes()).digest())
        else:
            digest.update(b"word\0" + item.encode())
    value = digest.hexdigest() + "\n"

    # Rewrite only on a change, so that make sees a new date only then
    if not stamp.exists() or stamp.read_text() != value:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value)
        print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
