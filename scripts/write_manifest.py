import argparse
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="manifest of a hand-off package")
parser.add_argument("package")
parser.add_argument("--run", default="", help="name of the run, unnamed when empty")
parser.add_argument("--database", required=True, help="database that the package was taken from")
options = parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


run = options.run or "unnamed"
if len(run.split()) != 1:
    sys.exit(f"error: run name {run!r} is not one word")

# the build folder is untracked, so git diff leaves it out
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
if commit.returncode != 0:
    sys.exit(f"error: git rev-parse HEAD failed: {commit.stderr.strip()}")
changes = subprocess.run(["git", "diff", "--quiet", "HEAD"])
if changes.returncode not in (0, 1):
    sys.exit("error: git diff HEAD failed")

names = sorted(name for name in os.listdir(options.package) if name != "MANIFEST.txt")
lines = ["# hand-off package, written by scripts/write_manifest.py",
         f"run {run}",
         f"commit {commit.stdout.strip()}" + (" modified" if changes.returncode else ""),
         f"database {options.database}",
         "# file, size in bytes, sha256"]
for name in names:
    path = os.path.join(options.package, name)
    lines.append(f"{name} {os.path.getsize(path)} {sha256(path)}")
with open(os.path.join(options.package, "MANIFEST.txt"), "w") as manifest:
    manifest.write("\n".join(lines) + "\n")
print("\n".join(lines))
