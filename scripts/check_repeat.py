#!/usr/bin/env python3
"""Compare the outputs of a level's stages with the digests that a released run recorded.

Usage: check_repeat.py DIGESTS            compare every file that DIGESTS lists
       check_repeat.py DIGESTS --write    write DIGESTS again from the files it lists

DIGESTS holds comment lines that start with '#' and lines of 'sha256  path', in the order in which the stages write
the files, so that the first file that differs names the stage where a build left the recorded layout. A missing
file, a line that is neither and a file without entries fail the check.
"""
import hashlib
import os
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read(path):
    comments, entries = [], []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                comments.append(line)
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"check_repeat: FAIL: {path}:{number}: unparsed line '{line}'")
            entries.append((match.group(1), match.group(2)))
    if not entries:
        sys.exit(f"check_repeat: FAIL: {path} lists no file")
    return comments, entries


def main():
    if len(sys.argv) not in (2, 3) or (len(sys.argv) == 3 and sys.argv[2] != "--write"):
        sys.exit(__doc__)
    path = sys.argv[1]
    comments, entries = read(path)
    missing = [name for _, name in entries if not os.path.isfile(name)]
    if missing:
        sys.exit(f"check_repeat: FAIL: {len(missing)} files missing, the first {missing[0]}")
    if len(sys.argv) == 3:
        with open(path, "w") as channel:
            for line in comments:
                channel.write(line + "\n")
            for _, name in entries:
                channel.write(f"{digest(name)}  {name}\n")
        print(f"check_repeat: wrote {len(entries)} digests to {path}")
        return
    differing = []
    for recorded, name in entries:
        found = digest(name)
        verdict = "same" if found == recorded else "DIFFERS"
        print(f"check_repeat: {verdict:7s} {name} {found[:16]} (recorded {recorded[:16]})")
        if found != recorded:
            differing.append(name)
    if differing:
        sys.exit(f"check_repeat: FAIL: {len(differing)} of {len(entries)} files differ from {path}; "
                 f"the first is {differing[0]}")
    print(f"check_repeat: PASS: {len(entries)} files as {path} records")


if __name__ == "__main__":
    main()
