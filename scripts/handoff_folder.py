#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import subprocess
import sys


def fail(message):
    sys.exit(f"handoff: FAIL, {message}")


REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def git(*args):
    # GIT_OPTIONAL_LOCKS=0 keeps git status from rewriting the index.
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    result = subprocess.run(["git", "-C", REPOSITORY, *args], capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        fail(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Gather one level's hand-off views into a folder with a manifest.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="the run that built the databases, for example top-9")
    parser.add_argument("--out", required=True, help="the level's hand-off folder, emptied first")
    parser.add_argument("--database", help="the database that the views were made from, named with its SHA-256")
    parser.add_argument("views", nargs="+", metavar="NAME=SOURCE")
    args = parser.parse_args()

    # A failed hand-off leaves no folder behind, so that no partial set can be taken for a whole one.
    shutil.rmtree(args.out, ignore_errors=True)
    if not args.run.strip():
        fail(f"{args.level}: no run named")

    # SOURCES
    views = []
    for entry in args.views:
        name, separator, source = entry.partition("=")
        if not separator or not name or not source or "/" in name:
            fail(f"{args.level}: {entry} is not NAME=SOURCE")
        views.append((name, source))
    names = [name for name, _ in views]
    if len(set(names)) != len(names) or "manifest.txt" in names:
        fail(f"{args.level}: a view is named twice or manifest.txt")
    bad = []
    for name, source in views:
        if not os.path.isfile(source):
            bad.append(f"{name} ({source} missing)")
        elif os.path.getsize(source) == 0:
            bad.append(f"{name} ({source} empty)")
    if args.database and not os.path.isfile(args.database):
        bad.append(f"database {args.database} missing")
    if bad:
        fail(f"{args.level}: {len(bad)} of {len(views)} views missing or empty: {', '.join(bad)}")

    # COMMIT
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]

    # COPY AND MANIFEST
    os.makedirs(args.out)
    rows = []
    for name, source in views:
        target = os.path.join(args.out, name)
        shutil.copyfile(source, target)
        size = os.path.getsize(target)
        if size == 0:
            fail(f"{args.level}: {name} is empty after the copy")
        rows.append(f"{name} {size} {sha256(target)} {source}")

    with open(os.path.join(args.out, "manifest.txt"), "w") as manifest:
        manifest.write(f"# Hand-off of {args.level}, written by scripts/handoff_folder.py (make handoff). Do not edit.\n")
        manifest.write(f"level {args.level}\n")
        manifest.write(f"run {args.run}\n")
        if args.database:
            manifest.write(f"database {sha256(args.database)} {args.database}\n")
        manifest.write(f"commit {commit}\n")
        if changed:
            manifest.write(f"tree changed, {len(changed)} paths\n")
            manifest.writelines(f"changed {line}\n" for line in changed)
        else:
            manifest.write("tree clean\n")
        manifest.write("# name bytes sha256 source\n")
        manifest.writelines(row + "\n" for row in rows)
    print(f"handoff: {args.level}, {len(rows)} views in {args.out}, run {args.run}, commit {commit[:7]}"
          f"{'' if not changed else f', {len(changed)} paths changed'}")


if __name__ == "__main__":
    main()
