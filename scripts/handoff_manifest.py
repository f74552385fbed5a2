#!/usr/bin/env python3
# Manifest of the hand-off views
import argparse
import hashlib
import os
import subprocess
import sys

UNLISTED = {"records", "logs", "work"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_record(path):
    entry = {"files": []}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition(" ")
            if key == "file":
                entry["files"].append(value)
            elif key in ("commit", "command"):
                entry[key] = value
    if "commit" not in entry or "command" not in entry or not entry["files"]:
        raise SystemExit(f"manifest: incomplete record {path}")
    return entry


parser = argparse.ArgumentParser(description="List each hand-off view with its commit, command and hash")
parser.add_argument("handoff_dir")
parser.add_argument("--source", action="append", default=[], help="layout file the views were made from")
args = parser.parse_args()
root = os.path.normpath(args.handoff_dir)

# Collect the views from the records of the steps
views = {}
record_dir = os.path.join(root, "records")
for name in sorted(os.listdir(record_dir)):
    entry = read_record(os.path.join(record_dir, name))
    for path in entry["files"]:
        relative = os.path.relpath(path, root)
        if relative.startswith(".."):
            raise SystemExit(f"manifest: {path} lies outside {root}")
        views[relative] = (entry["commit"], entry["command"])

# Fail on a file that no step recorded
faults = []
for folder, subfolders, files in os.walk(root):
    relative_folder = os.path.relpath(folder, root)
    subfolders[:] = [name for name in subfolders if relative_folder != "." or name not in UNLISTED]
    for name in files:
        relative = os.path.normpath(os.path.join(relative_folder, name))
        if relative != "manifest.txt" and relative not in views:
            faults.append(f"{relative} has no record")
for fault in faults:
    print(f"manifest: FAIL {fault}")
if faults:
    sys.exit(1)

# Write the manifest
head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
dirty = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.strip()
lines = ["Betimes-PPE hand-off views", ""]
lines.append(f"Manifest written at commit {head}{' (dirty)' if dirty else ''}.")
lines.append("")
lines.append("Layout files the views were made from:")
for path in args.source:
    print(f"manifest: hashing {path}", flush=True)
    lines.append(f"  {sha256(path)}  {os.path.abspath(path)}")
for relative in sorted(views):
    commit, command = views[relative]
    print(f"manifest: hashing {relative}", flush=True)
    lines += ["", relative, f"  sha256   {sha256(os.path.join(root, relative))}", f"  commit   {commit}",
              f"  command  {command}"]
with open(os.path.join(root, "manifest.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"manifest: {len(views)} views in {os.path.join(root, 'manifest.txt')}")
