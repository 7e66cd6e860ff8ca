#!/usr/bin/env python3
"""Keep a stamp holding the hash of a stage's inputs, rewritten only when they change."""

import argparse
import hashlib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("files", nargs="*", type=Path)
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE that the stage reads")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for setting in args.setting:
        digest.update(setting.encode() + b"\0")
    for path in args.files:
        digest.update(str(path).encode() + b"\0")
        digest.update(path.read_bytes())
    text = digest.hexdigest() + "\n"

    if not args.stamp.exists() or args.stamp.read_text() != text:
        args.stamp.parent.mkdir(parents=True, exist_ok=True)
        args.stamp.write_text(text)


if __name__ == "__main__":
    main()
