#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# summary.py
# Totals of the comparison runs' case lines
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("logs", nargs="+", type=Path)
args = parser.parse_args()

# ============================================================================
# Read every log
# ============================================================================

runs = []
slot_columns = []
slot_totals = {}
sums = {}
histograms = {}
failures = []

for log in args.logs:
    text = log.read_text(errors="replace").splitlines() if log.exists() else ["no log"]
    lines = [line for line in text if line.startswith("CASES ")]
    verdict = text[-1] if text else ""
    header = next((line for line in lines if line.startswith("CASES reference")), None)
    if header is None or verdict != "BENCH PASS":
        failures.append(log.stem)
    if header is None:
        runs.append((log.stem, "-", 0, verdict or "no output"))
        continue
    fields = header.split()
    groups = int(fields[fields.index("groups") + 1])
    cycles = int(fields[fields.index("cycles") + 1])
    runs.append((log.stem, groups, cycles, verdict))

    for line in lines:
        words = line.split()
        if words[1] == "slot":
            slot_columns = words[2:]
        elif re.fullmatch(r"\d+", words[1]):
            counts = slot_totals.setdefault(int(words[1]), [0] * len(words[2:]))
            for i, value in enumerate(words[2:]):
                counts[i] += int(value)
        elif words[1] in ("ports:", "resets:"):
            for number, name in re.findall(r"(\d+) ([a-z][a-z -]*[a-z])", line[len("CASES ") + len(words[1]):]):
                sums[name] = sums.get(name, 0) + int(number)
        elif ":" in line and words[1] in ("kind", "record", "landing"):
            name, values = line[len("CASES "):].split(":", 1)
            totals = histograms.setdefault(name, [0] * len(values.split()))
            for i, value in enumerate(values.split()):
                totals[i] += int(value)

# ============================================================================
# Report
# ============================================================================

print(f"{'run':<16} {'groups':>6} {'cycles':>10}  result")
for name, groups, cycles, verdict in runs:
    print(f"{name:<16} {groups:>6} {cycles:>10}  {verdict}")
print(f"{'all':<16} {'':>6} {sum(run[2] for run in runs):>10}  {len(runs) - len(failures)} of {len(runs)} pass")
print()

for name, value in sums.items():
    print(f"{name:<70} {value:>12}")
print()

if slot_columns:
    widths = [max(len(column), 10) for column in slot_columns]
    print("slot  " + "  ".join(f"{column:>{width}}" for column, width in zip(slot_columns, widths)))
    for slot in sorted(slot_totals):
        print(f"{slot:>4}  " + "  ".join(f"{value:>{width}}" for value, width in zip(slot_totals[slot], widths)))
    every = [sum(column) for column in zip(*slot_totals.values())]
    print(f"{'all':>4}  " + "  ".join(f"{value:>{width}}" for value, width in zip(every, widths)))
    print()

for name, values in histograms.items():
    print(f"{name}: " + " ".join(str(value) for value in values))

sys.exit(1 if failures else 0)
