#!/usr/bin/env python3
"""Records of the runs that make the hand-off views, the manifest made from them, and its check."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

MANIFEST = "MANIFEST.tsv"
COLUMNS = ("file", "bytes", "sha256", "commit", "dirty", "started", "seconds", "run", "command")


def fail(message):
    sys.exit(f"manifest: FAIL, {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def record(options):
    """Note the run that made each file, with the commit and whether the work tree differed from it."""
    commit = git("rev-parse", "HEAD").strip()
    dirty = "yes" if git("status", "--porcelain").strip() else "no"
    os.makedirs(options.records, exist_ok=True)
    for path in options.files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"the step {options.step} left no {path}")
        entry = {"file": os.path.basename(path), "commit": commit, "dirty": dirty, "started": options.started,
                 "seconds": options.seconds, "run": options.run, "command": options.command}
        with open(os.path.join(options.records, os.path.basename(path) + ".json"), "w") as out:
            json.dump(entry, out, indent=1)


def write(options):
    """The manifest of every file in the folder, each with its size, digest and record."""
    names = sorted(name for name in os.listdir(options.folder) if name != MANIFEST)
    if not names:
        fail(f"{options.folder} is empty")
    rows = []
    for name in names:
        path = os.path.join(options.folder, name)
        try:
            entry = json.load(open(os.path.join(options.records, name + ".json")))
        except OSError:
            fail(f"{name} has no record of the run that made it")
        rows.append([name, str(os.path.getsize(path)), sha256(path)] + [str(entry[key]) for key in COLUMNS[3:]])
    with open(os.path.join(options.folder, MANIFEST), "w") as out:
        out.write("# Hand-off views, each with the commit and run that made it. Written by scripts/handoff_manifest.py "
                  f"on {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%dT%H:%M:%SZ}\n")
        out.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(cell.replace("\t", " ").replace("\n", " ") for cell in row) + "\n")
    print(f"manifest: {len(rows)} files listed in {os.path.join(options.folder, MANIFEST)}")


def check(options):
    """Every expected view listed and present, with its size and digest, and no file unlisted."""
    path = os.path.join(options.folder, MANIFEST)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    body = [line for line in lines if not line.startswith("#")]
    if not body or body[0].split("\t") != list(COLUMNS):
        fail(f"{path} has no header")
    listed = {}
    faults = []
    for number, line in enumerate(body[1:], 2):
        cells = line.split("\t")
        if len(cells) != len(COLUMNS):
            faults.append(f"{path} row {number} has {len(cells)} fields, not {len(COLUMNS)}")
            continue
        row = dict(zip(COLUMNS, cells))
        listed[row["file"]] = row
        if len(row["commit"]) != 40 or row["dirty"] not in ("yes", "no") or not row["command"]:
            faults.append(f"{row['file']} has no commit, dirty flag or command")
        target = os.path.join(options.folder, row["file"])
        if not os.path.isfile(target):
            faults.append(f"{row['file']} is listed but missing")
        elif str(os.path.getsize(target)) != row["bytes"] or sha256(target) != row["sha256"]:
            faults.append(f"{row['file']} differs from its listed size or digest")
    present = set(name for name in os.listdir(options.folder) if name != MANIFEST)
    for name in sorted(present - set(listed)):
        faults.append(f"{name} is in the folder but not listed")
    for name in options.expect:
        if name not in listed:
            faults.append(f"the view {name} is not listed")
    for fault in faults:
        print(f"manifest: {fault}")
    if faults:
        fail(f"{len(faults)} faults in {path}")
    print(f"manifest: pass, {len(listed)} files listed, every one present with its digest, "
          f"{len(options.expect)} expected views among them")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="action", required=True)
    one = commands.add_parser("record")
    one.add_argument("--records", required=True)
    one.add_argument("--step", required=True)
    one.add_argument("--command", required=True)
    one.add_argument("--run", required=True)
    one.add_argument("--started", required=True)
    one.add_argument("--seconds", required=True, type=int)
    one.add_argument("files", nargs="+")
    two = commands.add_parser("write")
    two.add_argument("--folder", required=True)
    two.add_argument("--records", required=True)
    three = commands.add_parser("check")
    three.add_argument("--folder", required=True)
    three.add_argument("--expect", nargs="*", default=[])
    options = parser.parse_args()
    {"record": record, "write": write, "check": check}[options.action](options)


if __name__ == "__main__":
    main()
