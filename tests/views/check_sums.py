#!/usr/bin/env python3
# ==============================================================================
#  check_sums.py    rebuilt views against their recorded SHA-256 sums
# ==============================================================================
"""python3 tests/views/check_sums.py SUMS FOLDER

Each line of SUMS is '<sha256>  <file>', or a comment after '#'. Every file
listed must lie in FOLDER with that sum, and SUMS must list at least one.
"""

import hashlib
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    sums, folder = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    failed = 0
    listed = 0
    for number, line in enumerate(sums.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            raise SystemExit(f"views sums: {sums}:{number}: unreadable line")
        expected, name = fields
        listed += 1
        path = folder / name
        if not path.is_file():
            print(f"FAIL {name}: missing in {folder}")
            failed += 1
            continue
        found = digest(path)
        if found != expected:
            print(f"FAIL {name}: {found}, recorded {expected}")
            failed += 1
        else:
            print(f"pass {name}")
    if listed == 0:
        raise SystemExit(f"views sums: {sums} lists no file")
    if failed:
        raise SystemExit(f"views sums: {failed} of {listed} files differ from {sums}")
    print(f"views sums: {listed} of {listed} files of {folder} as recorded")


if __name__ == "__main__":
    main()
