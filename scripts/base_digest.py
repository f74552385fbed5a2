#!/usr/bin/env python3
# Digest of the base layout database
import argparse
import hashlib
import os
import struct
import subprocess
import sys

DATABASE = ["final.odb", "final.def", "final.v", "final.gds", "final.slow.spef", "final.fast.spef"]
GDS_DATED = (0x0102, 0x0502)
CHUNK = 1 << 22


def log(text):
    print(f"base_digest: {text}", flush=True)


class DigestError(Exception):
    pass


def plain_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(CHUNK), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Hash a GDS stream with the dates of its library and structure headers cleared
# The stream writer stamps the time of writing into BGNLIB and BGNSTR, so two runs of the same
# flow give GDS files that differ in those bytes alone.
def gds_sum(path):
    with open(path, "rb") as handle:
        data = handle.read()
    digest = hashlib.sha256()
    position = 0
    start = 0
    size = len(data)
    ended = False
    while position < size:
        if position + 4 > size:
            raise DigestError(f"{path}: stream cut inside a record header at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > size:
            raise DigestError(f"{path}: record of length {length} at byte {position} runs past the stream")
        if kind in GDS_DATED:
            digest.update(data[start:position + 4])
            digest.update(bytes(length - 4))
            start = position + length
        elif kind == 0x0400:
            ended = True
            position += length
            break
        position += length
    if not ended:
        raise DigestError(f"{path}: no ENDLIB record")
    digest.update(data[start:position])
    # Only padding may follow the last record
    if data[position:].strip(b"\0"):
        raise DigestError(f"{path}: {size - position} bytes after ENDLIB that are not padding")
    return digest.hexdigest()


def file_sum(path):
    if not os.path.isfile(path):
        raise DigestError(f"missing {path}")
    return gds_sum(path) if path.endswith(".gds") else plain_sum(path)


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return head.stdout.strip() + (" with uncommitted changes" if status.stdout.strip() else "")


def read_digest(path):
    if not os.path.isfile(path):
        raise DigestError(f"no digest file {path}; make base-digest writes it after the release run")
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 2 or len(fields[0]) != 64 or any(c not in "0123456789abcdef" for c in fields[0]):
                raise DigestError(f"{path}:{number}: cannot read '{text[:80]}'")
            entries.append((fields[1], fields[0]))
    if not entries:
        raise DigestError(f"{path} lists no file")
    names = [name for name, _ in entries]
    if len(set(names)) != len(names):
        raise DigestError(f"{path} lists a file twice")
    return entries


def write(args):
    lines = [
        "# Digest of the base layout database",
        f"# Written by make base-digest from {args.layout_dir} at commit {commit()}.",
        "# GDS files are hashed with the dates in their library and structure headers cleared.",
    ]
    for name in args.files:
        path = os.path.join(args.layout_dir, name)
        value = file_sum(path)
        log(f"{name}: {value}")
        lines.append(f"{value}  {name}")
    with open(args.digest + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.digest + ".tmp", args.digest)
    log(f"wrote {len(args.files)} digests to {args.digest}")
    return 0


def check(args):
    entries = read_digest(args.digest)
    missing = sorted(set(args.files) - {name for name, _ in entries})
    if missing:
        raise DigestError(f"{args.digest} does not list {', '.join(missing)}")
    changed = []
    for name, wanted in entries:
        path = os.path.join(args.layout_dir, name)
        try:
            found = file_sum(path)
        except DigestError as error:
            log(f"FAIL {name}: {error}")
            changed.append(name)
            continue
        if found == wanted:
            log(f"{name}: equal")
        else:
            log(f"FAIL {name}: {found}, recorded {wanted}")
            changed.append(name)
    if changed:
        log(f"FAIL {len(changed)} of {len(entries)} files differ from {args.digest}: {', '.join(changed)}")
        log("the flow repeats exactly only with the same inputs and LAYOUT_THREADS; the stage stamps in "
            f"{args.layout_dir} list both")
        return 1
    log(f"PASS: {len(entries)} files of {args.layout_dir} equal {args.digest}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write or check the digest of a layout database.")
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("digest")
    parser.add_argument("--layout-dir", default="build/layout")
    parser.add_argument("--files", nargs="+", default=DATABASE, help="files of the layout folder (default: %(default)s)")
    args = parser.parse_args()
    try:
        return write(args) if args.action == "write" else check(args)
    except (DigestError, OSError) as error:
        log(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
