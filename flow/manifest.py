#!/usr/bin/env python3
# ==============================================================================
# manifest.py    Manifest of the hand-off view folder
# ==============================================================================
"""Writes or checks MANIFEST.txt of a view folder.

    manifest.py write FOLDER --release 1.0 --run 14 --tool LABEL=COMMAND ...
    manifest.py check FOLDER

The manifest gives the release, the commit and run that made the views, the
version line of each tool, and the size and SHA-256 of every file in the
folder. The check fails on a file that is missing, changed or not listed,
and on a header line that is missing. Exit 0 on a pass, 1 on a failure and
2 on a folder or manifest that cannot be read.
"""

import argparse
import hashlib
import os
import subprocess
import sys

NAME = "MANIFEST.txt"
HEADER = ("design", "release", "commit", "tree", "run", "kit")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def folder_files(folder):
    found = []
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), folder)
            if path != NAME:
                found.append(path)
    return sorted(found)


def run_line(command):
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    text = (result.stdout + result.stderr).strip().splitlines()
    if result.returncode != 0 or not text:
        raise RuntimeError(f"'{command}' gave no version (exit {result.returncode})")
    return text[0].strip()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def write(args):
    lines = [
        f"# {NAME}    Hand-off views of {args.design}, written by flow/manifest.py",
        f"design   {args.design}",
        f"release  {args.release}",
        f"commit   {git('rev-parse', 'HEAD')}",
        f"tree     {'modified' if git('status', '--porcelain', '--untracked-files=no') else 'clean'}",
        f"run      {args.run}",
        f"kit      {args.kit}",
    ]
    for tool in args.tool:
        label, _, command = tool.partition("=")
        if not command:
            raise RuntimeError(f"tool '{tool}' is not LABEL=COMMAND")
        lines.append(f"tool     {label}: {run_line(command)}")
    lines.append("# sha256 bytes file")
    files = folder_files(args.folder)
    for path in files:
        full = os.path.join(args.folder, path)
        lines.append(f"{digest(full)} {os.path.getsize(full)} {path}")
    with open(os.path.join(args.folder, NAME), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files in {args.folder}/{NAME}")
    return 0


def check(args):
    path = os.path.join(args.folder, NAME)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL  manifest: {error}")
        return 2
    header = {}
    listed = {}
    failures = 0
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 2)
        if words[0] in HEADER or words[0] == "tool":
            header.setdefault(words[0], []).append(line)
        elif len(words) == 3 and len(words[0]) == 64 and words[1].isdigit():
            listed[words[2]] = (words[0], int(words[1]))
        else:
            print(f"FAIL  manifest line {number} not read: {line}")
            return 2
    for key in HEADER + ("tool",):
        if key not in header:
            print(f"FAIL  manifest: no '{key}' line")
            failures += 1
    present = folder_files(args.folder)
    for name in present:
        if name not in listed:
            print(f"FAIL  {name}: in the folder but not in the manifest")
            failures += 1
    for name, (sha, size) in sorted(listed.items()):
        full = os.path.join(args.folder, name)
        if not os.path.isfile(full):
            print(f"FAIL  {name}: listed but missing")
            failures += 1
        elif os.path.getsize(full) != size or digest(full) != sha:
            print(f"FAIL  {name}: checksum or size differs from the manifest")
            failures += 1
    print(f"{'PASS' if not failures else 'FAIL'}  manifest: {len(listed)} files listed, "
          f"{len(present)} present, {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("folder")
    parser.add_argument("--design", default="read_splitter")
    parser.add_argument("--release", default="")
    parser.add_argument("--run", default="")
    parser.add_argument("--kit", default="")
    parser.add_argument("--tool", action="append", default=[], help="LABEL=COMMAND giving a version line")
    args = parser.parse_args()
    if not os.path.isdir(args.folder):
        print(f"FAIL  manifest: no folder {args.folder}")
        return 2
    if args.action == "check":
        return check(args)
    for key in ("release", "run", "kit"):
        if not getattr(args, key):
            print(f"FAIL  manifest: --{key} is empty")
            return 2
    try:
        return write(args)
    except (RuntimeError, subprocess.CalledProcessError) as error:
        print(f"FAIL  manifest: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
