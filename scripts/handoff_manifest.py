#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

NAME = "handoff_manifest"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    manifest = Path(args.out)
    folder = manifest.parent
    faults = []
    listed = set()
    for name in args.files:
        path = Path(name)
        if path.parent.resolve() != folder.resolve():
            faults.append(f"{name} is not in {folder}")
        elif not path.is_file():
            faults.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name} is empty")
        listed.add(path.name)

    # a file left from an earlier hand-off would travel without an entry
    for path in sorted(folder.iterdir()):
        if path.name not in listed and path.name != manifest.name:
            faults.append(f"{path} is in the folder but not in the hand-off")

    if faults:
        for fault in faults:
            print(f"{NAME}: {fault}")
        print(f"{NAME}: FAILED, no manifest written")
        return 1

    rows = [(name, (folder / name).stat().st_size, digest(folder / name)) for name in sorted(listed)]
    width = max(len(name) for name, _, _ in rows)
    sizes = max(len(str(size)) for _, size, _ in rows)
    text = "".join(f"{name:<{width}}  {size:>{sizes}}  {sha}\n" for name, size, sha in rows)
    manifest.with_name(manifest.name + ".run").write_text(text)
    manifest.with_name(manifest.name + ".run").replace(manifest)
    print(f"{NAME}: {manifest}, {len(rows)} files, {sum(size for _, size, _ in rows)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
