#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--source", nargs="+", required=True, help="folder=origin, for each folder of the hand-off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    origins = dict(entry.split("=", 1) for entry in args.source)

    rows = []
    for folder in sorted(os.listdir(args.dir)):
        path = os.path.join(args.dir, folder)
        if not os.path.isdir(path):
            continue
        if folder not in origins:
            sys.exit(f"FAIL manifest: no origin given for {folder}")
        for name in sorted(os.listdir(path)):
            digest = hashlib.sha256()
            with open(os.path.join(path, name), "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            size = os.path.getsize(os.path.join(path, name))
            if size == 0:
                sys.exit(f"FAIL manifest: {folder}/{name} is empty")
            rows.append(f"{folder}/{name}\t{size}\t{digest.hexdigest()}\t{origins[folder]}")
    if not rows:
        sys.exit(f"FAIL manifest: nothing in {args.dir}")
    with open(args.out, "w") as handle:
        handle.write("file\tbytes\tsha256\tbuilt from\n" + "\n".join(rows) + "\n")
    print(f"manifest: {len(rows)} files in {args.out}")


if __name__ == "__main__":
    main()
