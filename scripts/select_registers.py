import collections
import json
import re
import sys

netlist_path, synthesized_path, list_path = sys.argv[1:4]
netlist = json.load(open(netlist_path))
top = [name for name, module in netlist["modules"].items() if module["attributes"].get("top")]
if len(top) != 1:
    sys.exit(f"FAIL: select registers: {netlist_path} has no single top module")
cells = netlist["modules"][top[0]]["cells"]

# loads that count, by cell type and input port
loads = {
    "$mux": {"S": "mux select"},
    "$pmux": {"S": "mux select"},
    "$bmux": {"S": "mux select"},
    "$demux": {"S": "demux select"},
    "$shiftx": {"B": "array index"},
    "$mul": {"A": "multiplier operand", "B": "multiplier operand"},
}
# cells that pass a bit on unchanged or inverted
repeaters = {"$not", "$pos", "$buf", "$_NOT_", "$_BUF_"}
single_bit = {"$logic_not", "$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$reduce_xnor"}

readers = collections.defaultdict(list)
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(port) == "input":
            for index, bit in enumerate(bits):
                readers[bit].append((cell, port, index))


def passed_on(cell, port, index):
    kind = cell["type"]
    output = cell["connections"].get("Y", [])
    if kind in repeaters and port == "A":
        width = len(cell["connections"]["A"])
        signed = cell.get("parameters", {}).get("A_SIGNED", "0").strip("0") != ""
        if index == width - 1 and signed:
            return output[index:]
        return output[index:index + 1]
    if kind in single_bit and len(cell["connections"]["A"]) == 1:
        return output[:1]
    return []


registers = []
for name, cell in cells.items():
    if not (cell["type"].startswith("$_") and "DFF" in cell["type"]):
        continue
    start = cell["connections"]["Q"][0]
    reached = collections.Counter()
    seen = {start}
    pending = [start]
    while pending:
        bit = pending.pop()
        for reader, port, index in readers[bit]:
            kind = loads.get(reader["type"], {}).get(port)
            if kind:
                reached[kind] += 1
            for next_bit in passed_on(reader, port, index):
                if isinstance(next_bit, int) and next_bit not in seen:
                    seen.add(next_bit)
                    pending.append(next_bit)
    if reached:
        registers.append((name, reached))

if not registers:
    sys.exit(f"FAIL: select registers: no register in {netlist_path} reaches a select or multiplier operand")

# instances of the level's synthesized netlist
instance_line = re.compile(r"^\s+\w+\s+\\?(\S+)\s+\($")
synthesized = set()
for line in open(synthesized_path):
    match = instance_line.match(line)
    if match:
        synthesized.add(match.group(1))
if not synthesized:
    sys.exit(f"FAIL: select registers: no instance in {synthesized_path}")

# a register that synthesis removed (unused or merged bits) is listed as such, never dropped
removed = 0
with open(list_path, "w") as out:
    for name, reached in sorted(registers):
        summary = ", ".join(f"{kind} {count}" for kind, count in sorted(reached.items()))
        status = "synthesized" if name in synthesized else "removed in synthesis"
        removed += status != "synthesized"
        out.write(f"{name}\t{summary}\t{status}\n")
print(f"select registers: {len(registers)} registers written to {list_path}, {removed} of them removed in synthesis")
