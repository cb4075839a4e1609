#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cex_trace.py
# Slice miter counterexample as a table of cycles
# ----------------------------------------------------------------------------

# usage: cex_trace.py MAP.aim CEX.txt
# Reads the input map of the AIG and the trace that ABC wrote,
# and prints the slice inputs of every cycle in which something happens.
# Cycle t is AIG frame t.

import re
import sys

input_map, trace = sys.argv[1], sys.argv[2]

names = {}
with open(input_map) as aim:
    for line in aim:
        fields = line.split()
        if fields and fields[0] == "input":
            names[int(fields[1])] = (fields[3], int(fields[2]))

values = {}
frames = 0
with open(trace) as cex:
    for line in cex:
        match = re.match(r"pi(\d+)@(\d+)=([01])", line)
        if not match:
            continue
        index, frame, bit = int(match[1]), int(match[2]), int(match[3])
        name, position = names[index]
        values.setdefault((name, frame), 0)
        values[(name, frame)] |= bit << position
        frames = max(frames, frame + 1)


def value(name, frame):
    return values.get((name, frame), 0)


for cycle in range(frames):
    frame = cycle
    items = [f"rst_n={value('rst_n', frame)}", f"head={value('head', frame)}"]
    if value("accept", frame):
        items.append("accept")
    if value("decide_retire", frame):
        items.append("retire" + (" split" if value("decide_split", frame) else ""))
    if value("alloc_valid", frame):
        items.append(f"alloc {value('alloc_index', frame)} live={value('alloc_live', frame)}")
    if value("retire_valid", frame):
        items.append(f"retire_valid group={value('retire_group', frame)}")
    if value("flush_valid", frame):
        items.append(f"flush mask={value('flush_mask', frame):b}")
    valid = value("cmp_valid", frame)
    for port in range(12):
        if valid >> port & 1:
            group = value("cmp_group", frame) >> (7 * port) & 0x7F
            fault = value("cmp_fault", frame) >> port & 1
            refetch = value("cmp_refetch", frame) >> port & 1
            kind = "fault" if fault else ("refetch" if refetch else "done")
            items.append(f"port{port} group {group} {kind}")
    print(f"cycle {cycle:3d}: " + ", ".join(items))
