# ==============================================================================
# handoff_manifest.py : file list of the hand-off package
# ==============================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*command):
    return subprocess.run(["git", *command], capture_output=True, text=True, check=True).stdout.strip()


parser = argparse.ArgumentParser()
parser.add_argument("package")
parser.add_argument("sources")
parser.add_argument("--database", action="append", default=[], help="LEVEL=PATH")
parser.add_argument("--report", action="append", default=[], help="LEVEL=PATH")
parser.add_argument("--run", default="")
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

commit = git("rev-parse", "HEAD")
changed = git("status", "--porcelain", "--untracked-files=no")
header = [
    ("commit", commit + (" with local changes" if changed else "")),
    ("run", arguments.run or "not named"),
]
for entry in arguments.database:
    level, _, path = entry.partition("=")
    header.append(("database", f"{level} {path} sha256 {sha256(path)}"))
for entry in arguments.report:
    level, _, path = entry.partition("=")
    with open(path) as stream:
        verdict = json.load(stream)["verdict"]
    header.append(("sign-off", f"{level} {path} SIGNOFF {verdict}"))

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

rows = []
with open(arguments.sources) as stream:
    for line in stream:
        if not line.strip():
            continue
        name, _, source = line.rstrip("\n").partition("\t")
        path = os.path.join(arguments.package, name)
        if not os.path.isfile(path):
            sys.exit(f"handoff_manifest: {name} is listed but not in {arguments.package}")
        rows.append((name, str(os.path.getsize(path)), sha256(path), source))

listed = {row[0] for row in rows}
for folder, _, files in os.walk(arguments.package):
    for file in files:
        name = os.path.relpath(os.path.join(folder, file), arguments.package)
        if name.split(os.sep)[0] in ("guadalope_sch", "sch_input_group") and name not in listed:
            sys.exit(f"handoff_manifest: {name} is in the package but has no source")

width = max(len(row[0]) for row in rows)
size_width = max(len(row[1]) for row in rows)
with open(os.path.join(arguments.package, "MANIFEST.txt"), "w") as manifest:
    manifest.write("Guadalope-SCH hand-off package, written by scripts/handoff_manifest.py\n\n")
    for key, value in header:
        manifest.write(f"{key:<10} {value}\n")
    manifest.write("\n")
    manifest.write(f"{'file':<{width}}  {'bytes':>{size_width}}  {'sha256':<64}  source\n")
    for name, size, digest, source in rows:
        manifest.write(f"{name:<{width}}  {size:>{size_width}}  {digest}  {source}\n")
print(f"handoff_manifest: {len(rows)} files in {arguments.package}/MANIFEST.txt")
