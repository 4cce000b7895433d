#!/usr/bin/env python3
"""Writes the manifest of a hand-off folder: every file with its size and SHA-256, and the commit that built it."""

import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--database", required=True, help="the final database the views were written from")
    parser.add_argument("--release", required=True, help="the release that the folder hands off")
    parser.add_argument("files", nargs="+", help="the folder's files, relative to it")
    arguments = parser.parse_args()

    present = set()
    for root, _, names in os.walk(arguments.folder):
        for name in names:
            present.add(os.path.relpath(os.path.join(root, name), arguments.folder))
    present -= {"MANIFEST.txt", "MANIFEST.txt.new"}
    missing = sorted(set(arguments.files) - present)
    stale = sorted(present - set(arguments.files))
    if missing or stale:
        sys.exit(f"handoff_manifest: missing {missing}, not expected {stale}")

    commit = git("rev-parse", "HEAD").strip()
    changes = [line[3:] for line in git("status", "--porcelain").splitlines()]
    print(f"release {arguments.release} of moira_fde")
    print(f"commit {commit}")
    if changes:
        print(f"work tree not clean: {len(changes)} changed or new files ({', '.join(changes)})")
    else:
        print("work tree clean")
    print(f"written from {os.path.basename(arguments.database)}, sha256 {sha256(arguments.database)}")
    print()

    width = max(len(name) for name in arguments.files)
    print(f"{'file':{width}}  {'bytes':>11}  sha256")
    for name in sorted(arguments.files):
        path = os.path.join(arguments.folder, name)
        print(f"{name:{width}}  {os.path.getsize(path):>11}  {sha256(path)}")


if __name__ == "__main__":
    main()
