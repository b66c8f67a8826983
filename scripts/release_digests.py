#!/usr/bin/env python3
"""Holds files to the SHA-256 digests that a release recorded for them."""

import argparse
import hashlib
import sys
from pathlib import Path


def recorded(path):
    digests = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            raise SystemExit(f"{path}:{number}: cannot parse: {line!r}")
        digests[fields[1]] = fields[0]
    return digests


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("digests", help="the release's digest file")
    parser.add_argument("paths", nargs="+", help="recorded paths, or PATH=FILE to hold another file to PATH's digest")
    args = parser.parse_args()

    digests = recorded(args.digests)
    failed = 0
    for item in args.paths:
        name, _, file = item.partition("=")
        file = file or name
        if name not in digests:
            print(f"FAIL {name}: the release recorded no digest for it")
            failed += 1
            continue
        if not Path(file).is_file():
            print(f"FAIL {name}: {file} is missing")
            failed += 1
            continue
        digest = hashlib.sha256(Path(file).read_bytes()).hexdigest()
        if digest != digests[name]:
            print(f"FAIL {name}: {file} is not the release's (sha256 {digest[:12]}, recorded {digests[name][:12]})")
            failed += 1
        else:
            print(f"pass {name}: sha256 {digest[:12]}")
    if failed:
        print(f"RELEASE DIGESTS FAIL: {failed} of {len(args.paths)} files differ from {args.digests}")
        return 1
    print(f"RELEASE DIGESTS PASS: {len(args.paths)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
