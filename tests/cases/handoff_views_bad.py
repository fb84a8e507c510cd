# ==============================================================================
# handoff_views_bad.py : bad copies of the top's LEF and Liberty
# ==============================================================================

# The copies are made from the package at run time, because the views are
# too large to commit. Each differs from its source in one pin alone.

import argparse
import re
import sys


# ------------------------------------------------------------------------------
# LEF with one pin moved
# ------------------------------------------------------------------------------

def move_pin(lines, pin, shift):
    inside = False
    moved = 0
    for line in lines:
        if line.strip() == f"PIN {pin}":
            inside = True
        elif line.strip() == f"END {pin}":
            inside = False
        match = re.fullmatch(r"(\s*RECT) (\S+) (\S+) (\S+) (\S+) ;\n", line)
        if inside and match:
            left, bottom, right, top = (float(value) for value in match.groups()[1:])
            line = f"{match.group(1)} {left + shift:.3f} {bottom:.3f} {right + shift:.3f} {top:.3f} ;\n"
            moved += 1
        yield line
    if moved == 0:
        sys.exit(f"no shape of PIN {pin}")


# ------------------------------------------------------------------------------
# Liberty with one setup value changed
# ------------------------------------------------------------------------------

def change_setup(lines, pin, delta):
    inside = False
    setup = False
    changed = 0
    for line in lines:
        if line.strip() == f'pin("{pin}") {{':
            inside = True
        elif inside and line.strip().startswith("pin("):
            inside = False
        if inside and "timing_type" in line:
            setup = "setup_rising" in line
        match = re.fullmatch(r'(\s*values\(")(\S+)("\);\n)', line)
        if inside and setup and match and changed == 0:
            line = f"{match.group(1)}{float(match.group(2)) + delta:.5f}{match.group(3)}"
            changed += 1
        yield line
    if changed == 0:
        sys.exit(f"no setup value at pin {pin}")


parser = argparse.ArgumentParser()
parser.add_argument("view", choices=("lef", "liberty"))
parser.add_argument("source")
parser.add_argument("pin")
parser.add_argument("amount", type=float, help="um along x for the LEF, ps for the Liberty")
arguments = parser.parse_args()
with open(arguments.source) as stream:
    lines = stream.readlines()
change = move_pin if arguments.view == "lef" else change_setup
sys.stdout.writelines(change(lines, arguments.pin, arguments.amount))
