# ==============================================================================
# handoff_runs.py : packaged files against the sign-off runs
# ==============================================================================

import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def load(path):
    with open(path) as stream:
        report = json.load(stream)
    for key in ("verdict", "inputs"):
        if key not in report:
            sys.exit(f"FAIL  {path} has no '{key}'")
    return report


# ------------------------------------------------------------------------------
# judged: each file is the one that a run judged
# ------------------------------------------------------------------------------

# A file is given as PATH, or as RECORDED=PATH where the run read RECORDED
# and PATH is meant to be the same file. Recorded paths are compared after
# links are resolved, so build/ may point anywhere.
def judged(arguments):
    report = load(arguments.report)
    root = arguments.root or os.getcwd()
    inputs = {os.path.realpath(os.path.join(root, key)): value for key, value in report["inputs"].items()}
    failures = 0
    for entry in arguments.files:
        recorded, _, actual = entry.partition("=")
        actual = actual or recorded
        key = os.path.realpath(os.path.join(root, recorded))
        if key not in inputs:
            print(f"FAIL  {recorded}: not among the inputs of {arguments.report}")
            failures += 1
            continue
        if not os.path.isfile(actual):
            print(f"FAIL  {actual}: missing")
            failures += 1
            continue
        found = sha256(actual)
        if found != inputs[key]:
            print(f"FAIL  {actual}: sha256 {found[:16]}, the run read {recorded} at {inputs[key][:16]}")
            failures += 1
            continue
        print(f"PASS  {actual}: sha256 {found[:16]}, as the run read it")
    print(f"note  {arguments.report} says {report['verdict']}")
    if failures or not arguments.files:
        print(f"RUN CHECK FAIL ({failures} of {len(arguments.files)} files)")
        return 1
    print(f"RUN CHECK PASS ({len(arguments.files)} files)")
    return 0


# ------------------------------------------------------------------------------
# same: two runs of one configuration end alike
# ------------------------------------------------------------------------------

def same(arguments):
    first = load(arguments.first)
    second = load(arguments.second)
    failures = 0
    if first["verdict"] != second["verdict"]:
        print(f"FAIL  verdict {first['verdict']} in {arguments.first}, {second['verdict']} in {arguments.second}")
        failures += 1
    else:
        print(f"PASS  verdict {first['verdict']} in both")
    checks = sorted(set(first.get("checks", {})) | set(second.get("checks", {})))
    for check in checks:
        one = first.get("checks", {}).get(check, {})
        other = second.get("checks", {}).get(check, {})
        items_one = {item["name"]: item["status"] for item in one.get("items", [])}
        items_other = {item["name"]: item["status"] for item in other.get("items", [])}
        changed = sorted(name for name in set(items_one) | set(items_other)
                         if items_one.get(name) != items_other.get(name))
        if one.get("status") != other.get("status") or changed:
            print(f"FAIL  {check}: {one.get('status')} and {other.get('status')}, items changed: {' '.join(changed[:6])}")
            failures += 1
        else:
            print(f"PASS  {check}: {one.get('status')} in both")
    if failures or not checks:
        print(f"RUN CHECK FAIL ({failures} differences)")
        return 1
    print(f"RUN CHECK PASS ({len(checks)} checks alike)")
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
judged_parser = commands.add_parser("judged")
judged_parser.add_argument("report")
judged_parser.add_argument("files", nargs="*")
judged_parser.add_argument("--root")
same_parser = commands.add_parser("same")
same_parser.add_argument("first")
same_parser.add_argument("second")
arguments = parser.parse_args()
sys.exit(judged(arguments) if arguments.command == "judged" else same(arguments))
