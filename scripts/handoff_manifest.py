#!/usr/bin/env python3
"""Hand-off manifest"""
import argparse
import hashlib
import pathlib
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--dir", required=True, help="the hand-off folder")
parser.add_argument("--repo", default=".")
args = parser.parse_args()
root = pathlib.Path(args.dir)
manifest = root / "MANIFEST"


def git(*words):
    return subprocess.run(["git", "-C", args.repo, *words], capture_output=True, text=True, check=True).stdout


# name the commit and the state of the tree
commit = git("rev-parse", "HEAD").strip()
changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]
state = "clean" if not changed else f"modified, {len(changed)} tracked files differ from the commit"
print(f"manifest: commit {commit}, tree {state}", flush=True)

# checksum every file
lines = []
for path in sorted(item for item in root.rglob("*") if item.is_file() and item != manifest):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    lines.append(f"{digest.hexdigest()}  {path.relative_to(root)}")
if not lines:
    sys.exit(f"manifest: {root} holds no files")

with open(manifest, "w") as out:
    out.write("# Lochinver-HJP hand-off\n")
    out.write(f"# commit {commit}\n")
    out.write(f"# tree {state}\n")
    for line in changed:
        out.write(f"#   {line.strip()}\n")
    out.write("\n".join(lines) + "\n")
print(f"manifest: {len(lines)} files in {manifest}")
