#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
from datetime import datetime, timezone

# Netlists, GDS and SPEF are never committed, whatever their size
KEPT_SUFFIXES = (".lef", ".lib", ".sdc")
CHECKOUT = "checkout"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout


def commit(keep):
    head = git("rev-parse", "HEAD").strip()
    # The kept folder is this script's own output, so its changes do not count
    exclude = []
    if keep and not os.path.relpath(keep).startswith(".."):
        exclude = [f":(exclude){os.path.relpath(keep)}"]
    status = git("status", "--porcelain", "--", ".", *exclude)
    return head + ("-dirty" if status.strip() else "")


def signoff_runs(folders):
    runs = []
    for folder in folders:
        report = os.path.join(folder, "report.json")
        if not os.path.isfile(report):
            print(f"manifest: no sign-off report in {folder}, so no file is marked as read by it")
            continue
        with open(report) as file:
            data = json.load(file)
        inputs = {os.path.realpath(name): digest for name, digest in data["inputs"].items()}
        runs.append((data["name"], data["verdict"], inputs))
    return runs


def utc(seconds):
    return datetime.fromtimestamp(seconds, timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


def shown(source, build):
    inside = os.path.relpath(os.path.realpath(source), os.path.realpath(build))
    if not inside.startswith(".."):
        return os.path.join("build", inside)
    return os.path.relpath(source)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep")
    parser.add_argument("--keep-bytes", type=int, default=0)
    parser.add_argument("--signoff", action="append", default=[])
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("entries", nargs="+", help="COPY:SOURCE:STAGE")
    args = parser.parse_args()

    # Check every entry before anything is written
    print(f"manifest: checking {len(args.entries)} files")
    runs = signoff_runs(args.signoff)
    problems = []
    rows = []
    for entry in args.entries:
        fields = entry.split(":")
        if len(fields) != 3:
            problems.append(f"{entry}: not COPY:SOURCE:STAGE")
            continue
        path, source, stage = fields
        if not os.path.isfile(source):
            problems.append(f"{path}: missing {source}")
            continue

        stamp = "-"
        stamp_time = "-"
        if stage != CHECKOUT:
            stamp_file = os.path.join(os.path.dirname(source), "stamps", stage)
            if not os.path.isfile(stamp_file):
                problems.append(f"{path}: stage {stage} has no stamp, so it did not finish")
                continue
            if os.path.getmtime(source) > os.path.getmtime(stamp_file):
                problems.append(f"{path}: {source} is newer than the stamp of stage {stage}")
                continue
            with open(stamp_file) as file:
                stamp = file.read().strip()[:16]
            stamp_time = utc(os.path.getmtime(stamp_file))

        digest = sha256(source)
        read_by = []
        for name, verdict, inputs in runs:
            judged = inputs.get(os.path.realpath(source))
            if judged is None:
                continue
            if judged != digest:
                problems.append(f"{path}: {source} differs from the file that sign-off run {name} read")
            read_by.append(f"{name} {verdict}")
        rows.append([path, source, stage, stamp, stamp_time, digest, ", ".join(read_by) or "-"])

    if problems:
        for problem in problems:
            print(f"FAIL manifest: {problem}")
        print(f"manifest: {len(problems)} problems, nothing written")
        return 1

    # Copy the views and keep the small text views in the repository
    version = commit(args.keep)
    lines = []
    total = 0
    for path, source, stage, stamp, stamp_time, digest, read_by in rows:
        copy = os.path.join(args.out, path)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(source, copy)
        if sha256(copy) != digest:
            print(f"FAIL manifest: {path}: the copy differs from {source}")
            return 1
        size = os.path.getsize(copy)
        total += size
        print(f"manifest: copied {path}, {size:,} bytes")

        repository = os.path.relpath(source) if stage == CHECKOUT else "-"
        if args.keep and path.endswith(KEPT_SUFFIXES):
            if size <= args.keep_bytes:
                repository = os.path.join(args.keep, path)
                os.makedirs(os.path.dirname(repository), exist_ok=True)
                shutil.copyfile(source, repository)
            else:
                print(f"manifest: {path} is over {args.keep_bytes:,} bytes and is not kept")
        lines.append([path, str(size), digest, shown(source, args.build), stage, stamp, stamp_time,
                      version, read_by, repository])

    # Write the manifest beside the copies and the kept views
    header = [
        "# Generated by scripts/manifest.py (make handoff) from the builds; do not edit",
        "# commit: the checkout that copied the views, with -dirty when it had changes outside the kept folder",
        "# stage: the flow stage that wrote the file, its stamp (a hash of its inputs and command) and the stamp's time;"
        f" {CHECKOUT}: a file of the repository at that commit",
        "# signoff: the sign-off runs that read this very file, with their verdicts",
        "# repository: where the file is kept in the repository, or - when it is a binary, a netlist or too large",
        *[f"# {note}" for note in args.note],
        "\t".join(["path", "bytes", "sha256", "source", "stage", "stamp", "stamp_utc", "commit", "signoff",
                   "repository"]),
    ]
    text = "\n".join(header + ["\t".join(line) for line in lines]) + "\n"
    targets = [os.path.join(args.out, "manifest.tsv")]
    if args.keep:
        targets.append(os.path.join(args.keep, "manifest.tsv"))
    for target in targets:
        with open(target, "w") as file:
            file.write(text)

    # Name any file that a run before this one left behind
    listed = {args.out: {line[0] for line in lines} | {"manifest.tsv"}}
    if args.keep:
        kept = {os.path.relpath(line[9], args.keep) for line in lines if line[9].startswith(args.keep + os.sep)}
        listed[args.keep] = kept | {"manifest.tsv"}
    for folder, expected in listed.items():
        for root, _, names in os.walk(folder):
            for name in names:
                relative = os.path.relpath(os.path.join(root, name), folder)
                if relative not in expected:
                    print(f"manifest: {os.path.join(folder, relative)} is not in the manifest")

    print(f"manifest: {len(lines)} files, {total:,} bytes, commit {version}, written to {' and '.join(targets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
