#!/usr/bin/env python3
"""Files of a rebuilt layout against the digests recorded for its release run.
Usage: compare_released.py DIGESTS RUN BUILD_FOLDER [REVISION]
       compare_released.py --digest FILE        prints the digest that the comparison uses

A GDS file's digest leaves out the time stamps of its library and structure records (set to zero), which the
GDS writer of the release runs filled with the time of writing; every other byte counts.
Other files are digested whole."""

import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        if not path.endswith(".gds"):
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
            return digest.hexdigest()
        data = handle.read()
    view = bytearray(data)
    offset = 0
    while offset + 4 <= len(view):
        length = int.from_bytes(view[offset:offset + 2], "big")
        if length < 4:
            sys.exit(f"FAIL {path}: broken GDS record at byte {offset}")
        if view[offset + 2] in (0x01, 0x05):
            view[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    digest.update(view)
    return digest.hexdigest()


if sys.argv[1] == "--digest":
    print(file_digest(sys.argv[2]))
    sys.exit(0)
digests, run, folder = sys.argv[1:4]
revision = sys.argv[4] if len(sys.argv) > 4 else None
rows = [line.split() for line in open(digests) if line.strip() and not line.startswith("#")]
rows = [row for row in rows if row[0] == run and (revision is None or row[2] == revision)]
if not rows:
    sys.exit(f"FAIL {run}{' ' + revision if revision else ''}: no digests recorded in {digests}")
failed = 0
for _, release, row_revision, name, expected in rows:
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        print(f"FAIL {run} {name}: {path} is missing")
        failed += 1
        continue
    found = file_digest(path)
    same = found == expected
    failed += not same
    print(f"{'ok  ' if same else 'FAIL'} {run} release {release} {row_revision} {name}"
          + ("" if same else f": {found[:16]} against {expected[:16]}"))
print(f"RELEASED {run}{' ' + revision if revision else ''} {'PASS' if not failed else 'FAIL'}: {len(rows) - failed} of {len(rows)} files equal")
sys.exit(1 if failed else 0)
