#!/usr/bin/env python3
"""Clock insertion delay of every sink before and after the bypass patch, at one corner."""
import csv
import sys

before_file, after_file, corner, table_file = sys.argv[1:5]
new_pattern = ("u_fir.stage20_out[", "u_csr.bypass_reg")
failures = []


def read(path):
    sinks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["pin"] in sinks:
                failures.append(f"{row['pin']} listed twice in {path}")
            sinks[row["pin"]] = (float(row["arrival_ps"]), row["path"])
    if not sinks:
        failures.append(f"no sinks in {path}")
    return sinks


before = read(before_file)
after = read(after_file)
moves = []
for pin, (arrival, _path) in before.items():
    if pin not in after:
        failures.append(f"{pin} has no clock after the patch")
        continue
    moves.append((after[pin][0] - arrival, pin, arrival, after[pin][0]))
new_sinks = sorted(pin for pin in after if pin not in before)
unexpected = [pin for pin in new_sinks if not pin.startswith(new_pattern)]
for pin in unexpected:
    failures.append(f"{pin} is a new sink that the patch does not add")

with open(table_file, "w") as handle:
    handle.write(f"# insertion delay at {corner}, from scripts/compare_eco_clock.py\n")
    handle.write("pin\tbefore_ps\tafter_ps\tmove_ps\n")
    for move, pin, old, new in sorted(moves, key=lambda item: item[1]):
        handle.write(f"{pin}\t{old:.2f}\t{new:.2f}\t{move:+.2f}\n")
    for pin in new_sinks:
        handle.write(f"{pin}\t-\t{after[pin][0]:.2f}\t-\n")

print(f"clock insertion at {corner}: {len(moves)} sinks of release 1.0 compared, {len(new_sinks)} new")
if moves:
    largest = max(moves, key=lambda item: abs(item[0]))
    mean = sum(item[0] for item in moves) / len(moves)
    moved = sum(1 for item in moves if abs(item[0]) >= 1.0)
    print(f"  mean move {mean:+.2f} ps, {moved} sinks moved by 1 ps or more")
    print(f"  largest move {largest[0]:+.2f} ps at {largest[1]} ({largest[2]:.2f} to {largest[3]:.2f} ps)")
gated = 0
for pin in new_sinks:
    arrival, path = after[pin]
    cells = path.split()
    if any(cell.split(":")[-1].startswith("ICG") for cell in cells[1:]) or cells[-1] in ("UNDRIVEN", "UNKNOWN", "UNCONNECTED"):
        failures.append(f"{pin}: clock path {path} passes a clock gate or is broken")
        gated += 1
if new_sinks:
    arrivals = [after[pin][0] for pin in new_sinks]
    print(f"  new flip-flops: {min(arrivals):.2f} to {max(arrivals):.2f} ps, {gated} behind a clock gate")
    paths = sorted({after[pin][1] for pin in new_sinks})
    for path in paths:
        print(f"  path {path}")
for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"PASS: every sink of release 1.0 has a clock, and no new flip-flop sits behind a clock gate")
