# Manifest of the hand-off set

import argparse
import hashlib
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.rstrip()


def main():
    parser = argparse.ArgumentParser(description="List each file of a folder with its size and SHA-256.")
    parser.add_argument("folder")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Name the commit, and say whether the tree differed from it
    try:
        commit = git("rev-parse", "HEAD")
        changes = git("status", "--porcelain").splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"FAIL: no git commit to name: {error}")
    state = "clean tree" if not changes else f"tree with {len(changes)} uncommitted changes"

    # Hash every file but the manifest
    rows = []
    for name in sorted(os.listdir(args.folder)):
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.abspath(path) == os.path.abspath(args.output):
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        rows.append((name, os.path.getsize(path), digest.hexdigest()))
    if not rows:
        sys.exit(f"FAIL: {args.folder} holds no files")

    width = max(len(name) for name, _, _ in rows)
    lines = [f"# Built from commit {commit}, {state}", f"# {'file':<{width}}  {'bytes':>11}  sha256"]
    lines += [f"{name:<{width + 2}}  {size:>11}  {digest}" for name, size, digest in rows]
    if changes:
        lines += ["# Uncommitted changes:"] + [f"#   {change}" for change in changes]
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"Manifest: {len(rows)} files in {args.output}, commit {commit[:12]}, {state}")


if __name__ == "__main__":
    main()
