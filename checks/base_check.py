#!/usr/bin/env python3
# Rebuilt base against release 1.2's record

import argparse
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("record")
parser.add_argument("folder")
parser.add_argument("--write", action="store_true", help="write the record from the folder")
args = parser.parse_args()

# Write the record from a release run's build folder
if args.write:
    with open(args.record) as handle:
        lines = handle.read().splitlines()
    header = [line for line in lines if line.startswith("#")]
    names = [line.split()[1] for line in lines if line and not line.startswith("#")]
    with open(args.record, "w") as handle:
        handle.write("\n".join(header) + "\n")
        for name in names:
            handle.write(f"{digest(os.path.join(args.folder, name))}  {name}\n")
    print(f"base: {len(names)} files recorded from {args.folder}")
    sys.exit(0)

# Compare each recorded file
failed = 0
checked = 0
with open(args.record) as handle:
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            print(f"base: FAIL, line {number} of {args.record} is not a digest and a file: {line}")
            sys.exit(1)
        expected, name = fields
        path = os.path.join(args.folder, name)
        checked += 1
        if not os.path.isfile(path):
            print(f"base:   FAIL {name}: missing")
            failed += 1
            continue
        if digest(path) == expected:
            print(f"base:   same {name}")
        else:
            print(f"base:   FAIL {name}: differs from release 1.2's record")
            failed += 1

if checked == 0:
    print(f"base: FAIL, {args.record} lists no file")
    sys.exit(1)
if failed:
    print(f"base: FAIL, {failed} of {checked} files are not release 1.2's")
    sys.exit(1)
print(f"base: PASS, {checked} files are the same bytes as release 1.2's")
