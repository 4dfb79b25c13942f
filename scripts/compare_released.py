#!/usr/bin/env python3
"""Files of a rebuilt layout against the digests recorded for its release run.
Usage: compare_released.py DIGESTS RUN BUILD_FOLDER"""

import hashlib
import os
import sys

digests, run, folder = sys.argv[1:4]
rows = [line.split() for line in open(digests) if line.strip() and not line.startswith("#")]
rows = [row for row in rows if row[0] == run]
if not rows:
    sys.exit(f"FAIL {run}: no digests recorded in {digests}")
failed = 0
for _, release, revision, name, expected in rows:
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        print(f"FAIL {run} {name}: {path} is missing")
        failed += 1
        continue
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    same = digest.hexdigest() == expected
    failed += not same
    print(f"{'ok  ' if same else 'FAIL'} {run} release {release} {revision} {name}"
          + ("" if same else f": {digest.hexdigest()[:16]} against {expected[:16]}"))
print(f"RELEASED {run} {'PASS' if not failed else 'FAIL'}: {len(rows) - failed} of {len(rows)} files equal")
sys.exit(1 if failed else 0)
