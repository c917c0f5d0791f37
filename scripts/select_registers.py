import collections
import fnmatch
import json
import re
import sys

netlist_path, synthesized_path, list_path = sys.argv[1:4]
netlist = json.load(open(netlist_path))
top = [name for name, module in netlist["modules"].items() if module["attributes"].get("top")]
if len(top) != 1:
    sys.exit(f"FAIL: select registers: {netlist_path} has no single top module")
cells = netlist["modules"][top[0]]["cells"]
ports = netlist["modules"][top[0]]["ports"]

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
buffers = {"$pos", "$buf", "$_BUF_"}
single_bit = {"$logic_not", "$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$reduce_xnor"}
# inputs that steer a value without being carried into it
steering = {
    "$mux": {"S"}, "$pmux": {"S"}, "$bmux": {"S"}, "$demux": {"S"},
    "$shiftx": {"B"}, "$shift": {"B"}, "$shl": {"B"}, "$shr": {"B"}, "$sshl": {"B"}, "$sshr": {"B"},
}


def is_flop(cell):
    return cell["type"].startswith("$_") and "DFF" in cell["type"]


def is_constant(bits):
    return all(not isinstance(bit, int) for bit in bits)


readers = collections.defaultdict(list)
drivers = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        direction = cell.get("port_directions", {}).get(port)
        for index, bit in enumerate(bits):
            if direction == "input":
                readers[bit].append((cell, port, index))
            elif direction == "output" and isinstance(bit, int):
                drivers[bit] = (name, port, index)
input_ports = {}
for port, info in ports.items():
    if info["direction"] == "input":
        for bit in info["bits"]:
            input_ports[bit] = port

flops = sorted(name for name, cell in cells.items() if is_flop(cell))
flop_of_q = {cells[name]["connections"]["Q"][0]: name for name in flops}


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


def through_buffers(bit):
    while isinstance(bit, int) and bit in drivers:
        name, port, index = drivers[bit]
        cell = cells[name]
        if cell["type"] not in buffers or port != "Y":
            break
        source = cell["connections"]["A"]
        bit = source[min(index, len(source) - 1)] if source else None
    return bit


# loads reached from each flip-flop output through wiring, buffers and inverters
reached = {}
for name in flops:
    found = collections.Counter()
    start = cells[name]["connections"]["Q"][0]
    seen = {start}
    pending = [start]
    while pending:
        bit = pending.pop()
        for reader, port, index in readers[bit]:
            kind = loads.get(reader["type"], {}).get(port)
            if kind == "multiplier operand":
                other = reader["connections"]["B" if port == "A" else "A"]
                kind = "constant multiplier operand" if is_constant(other) else "variable multiplier operand"
            if kind:
                found[kind] += 1
            for next_bit in passed_on(reader, port, index):
                if isinstance(next_bit, int) and next_bit not in seen:
                    seen.add(next_bit)
                    pending.append(next_bit)
    reached[name] = found

# branch tag: D from a tuser input or from another branch-tag register, through wiring and buffers
source_of = {}
for name in flops:
    bit = through_buffers(cells[name]["connections"]["D"][0])
    if bit in flop_of_q:
        source_of[name] = flop_of_q[bit]
    elif bit in input_ports:
        source_of[name] = "port " + input_ports[bit]
branch_tag = set()
changed = True
while changed:
    changed = False
    for name, source in source_of.items():
        if name in branch_tag:
            continue
        if source in branch_tag or (source.startswith("port ") and fnmatch.fnmatch(source[5:], "*tuser*")):
            branch_tag.add(name)
            changed = True

# flip-flops in the combinational cone of each cell output, as bit sets over the flops: every
# path, and only paths through at least one cell that computes (a mux or buffer only passes a value)
flop_index = {name: i for i, name in enumerate(flops)}
passing = {"$mux", "$pmux", "$bmux", "$pos", "$buf", "$_BUF_"}
cone_of_cell = {}
computed_of_cell = {}


def is_logic(name):
    return name is not None and cells[name]["type"].startswith("$") and not is_flop(cells[name])


def data_inputs(name):
    cell = cells[name]
    return [bit for port, bits in cell["connections"].items()
            if cell["port_directions"].get(port) == "input" and port not in steering.get(cell["type"], ())
            for bit in bits if isinstance(bit, int)]


def driver_of(bit):
    return drivers[bit][0] if bit in drivers and bit not in flop_of_q else None


def evaluate(name):
    stack = [name]
    while stack:
        current = stack[-1]
        if current in cone_of_cell:
            stack.pop()
            continue
        inputs = data_inputs(current)
        waiting = [driver for driver in map(driver_of, inputs) if is_logic(driver) and driver not in cone_of_cell]
        if waiting:
            stack.extend(dict.fromkeys(waiting))
            continue
        stack.pop()
        every = computed = 0
        for bit in inputs:
            driver = driver_of(bit)
            if bit in flop_of_q:
                every |= 1 << flop_index[flop_of_q[bit]]
            elif is_logic(driver):
                every |= cone_of_cell[driver]
                computed |= computed_of_cell[driver]
        cone_of_cell[current] = every
        computed_of_cell[current] = computed if cells[current]["type"] in passing else every


def cones(bit):
    if bit in flop_of_q:
        return 1 << flop_index[flop_of_q[bit]], 0
    driver = driver_of(bit)
    if not is_logic(driver):
        return 0, 0
    evaluate(driver)
    return cone_of_cell[driver], computed_of_cell[driver]


def flops_in(mask):
    return [flops[i] for i in range(mask.bit_length()) if mask >> i & 1]


# loop state: the own output comes back to D through logic that computes
d_cone = {}
loop_state = set()
for name in flops:
    every, computed = cones(cells[name]["connections"]["D"][0])
    d_cone[name] = every
    if computed >> flop_index[name] & 1:
        loop_state.add(name)
pure_copy = {}
for name in flops:
    bit = through_buffers(cells[name]["connections"]["D"][0])
    if bit in flop_of_q:
        pure_copy[name] = flop_of_q[bit]

# phase or coefficient: a variable multiplier operand whose value comes from loop state, walking
# back through pure copies and across at most one stage of logic
phase = set()
for name in flops:
    if not reached[name]["variable multiplier operand"]:
        continue
    seen = set()
    pending = [(name, 0)]
    while pending:
        current, stages = pending.pop()
        if (current, stages) in seen:
            continue
        seen.add((current, stages))
        if current in loop_state:
            phase.add(name)
            break
        if current in pure_copy:
            pending.append((pure_copy[current], stages))
        elif stages == 0:
            pending.extend((source, 1) for source in flops_in(d_cone[current]))

registers = []
for name in flops:
    if name in branch_tag:
        kind = "branch tag"
    elif name in phase:
        kind = "phase or coefficient"
    elif reached[name]:
        kind = "select or operand"
    else:
        continue
    registers.append((name, kind, reached[name]))

if not branch_tag and not phase:
    sys.exit(f"FAIL: select registers: no branch-tag or phase register found in {netlist_path}")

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
counts = collections.Counter()
with open(list_path, "w") as out:
    for name, kind, found in registers:
        summary = ", ".join(f"{load} {count}" for load, count in sorted(found.items())) or "no select or operand"
        status = "synthesized" if name in synthesized else "removed in synthesis"
        removed += status != "synthesized"
        counts[kind] += 1
        out.write(f"{name}\t{kind}\t{summary}\t{status}\n")
by_kind = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
print(f"select registers: {len(registers)} registers written to {list_path} ({by_kind}), {removed} of them removed in synthesis")
