#!/usr/bin/env python3
# ============================================================================
# view_manifest.py  Manifest of a hand-off folder: views, sizes, commit
# ============================================================================
import argparse
import hashlib
import os
import subprocess
import sys


def commit_of(repo):
    head = subprocess.run(["git", "-C", repo, "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit(f"view_manifest: no commit found in {repo}: {head.stderr.strip()}")
    changed = subprocess.run(["git", "-C", repo, "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True)
    if changed.returncode != 0:
        sys.exit(f"view_manifest: git status failed in {repo}")
    commit = head.stdout.strip()
    if changed.stdout.strip():
        commit += " with uncommitted changes"
    return commit


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--repo", default=".")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    for name in args.views:
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"view_manifest: {path} is missing or empty")
        rows.append((name, os.path.getsize(path), digest(path)))

    width = max(len(name) for name, _, _ in rows)
    with open(args.out, "w") as out:
        out.write("# Written by flow/view_manifest.py\n")
        out.write(f"# Hand-off views of {args.level}, built from commit {commit_of(args.repo)}\n")
        out.write(f"{'View':<{width}}  {'Bytes':>12}  SHA-256\n")
        for name, size, sha in rows:
            out.write(f"{name:<{width}}  {size:>12}  {sha}\n")
    print(f"view_manifest: {len(rows)} views of {args.level} listed in {args.out}")


if __name__ == "__main__":
    main()
