#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import re
import signal
import subprocess
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|ASYNC_DFF|DHL|DLL|fakeram)")
INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        widths = {}
        cell = None
        for line in open(path):
            if cell is not None:
                match = PIN.match(line)
                if match:
                    pin, value = match.groups()
                    if value.startswith("{"):
                        # a macro's bus pin, most significant bit first
                        bits = [plain(bit) for bit in value.strip("{} ").split(",")]
                        for index, bit in enumerate(reversed(bits)):
                            cell[1][f"{pin}[{index}]"] = bit
                    else:
                        cell[1][pin] = plain(value)
                    continue
                if line.strip() == ");":
                    self.cells[cell_name] = cell
                    cell = None
                    continue
                sys.exit(f"unread line in {path}: {line.rstrip()}")
            match = re.match(r"^  (input|output) (?:\[(\d+):(\d+)\] )?(\S+);$", line)
            if match:
                kind, high, low, name = match.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("input", "output", "wire", "module"):
                cell_name = plain(match.group(2))
                cell = (match.group(1), {})
        self.input_pins = defaultdict(set)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions.get((master, pin))
                if direction == "INPUT":
                    self.input_pins[master].add(pin)
                if direction is None:
                    sys.exit(f"no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def inputs_of(self, master):
        return self.input_pins[master]

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def signatures(netlist):
    memo = {}

    def net_signature(net):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in netlist.inputs:
                memo[current] = "in:" + current
                stack.pop()
                continue
            if current not in netlist.driver:
                memo[current] = "open:" + current
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            master, pins = netlist.cells[cell]
            if netlist.sequential(cell):
                memo[current] = f"seq:{register_key(cell)}:{pin}"
                stack.pop()
                continue
            waiting = [pins[p] for p in sorted(pins) if pins[p] != current and pins[p] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = master + ":" + pin + "(" + ",".join(f"{p}={memo[pins[p]]}" for p in sorted(pins) if pins[p] != current) + ")"
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    return net_signature


def roots(netlist, directions):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if not netlist.sequential(name):
            continue
        for pin, net in pins.items():
            if directions[(master, pin)] == "INPUT" and pin not in ("CLK", "clk"):
                found[("cell", register_key(name), pin)] = net
    for port in netlist.outputs:
        found[("port", port, "")] = port
    return found


def cone_of(netlist, nets):
    cells = set()
    leaves = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.inputs or net not in netlist.driver:
            leaves.add(net)
            continue
        cell, pin = netlist.driver[net]
        if netlist.sequential(cell):
            leaves.add(net)
            continue
        cells.add(cell)
        master, pins = netlist.cells[cell]
        for other_pin, other in pins.items():
            if other != net and other_pin in netlist.inputs_of(master):
                stack.append(other)
    return cells, leaves


def leaf_name(netlist, net):
    if net in netlist.inputs or net not in netlist.driver:
        return "in_" + net
    cell, pin = netlist.driver[net]
    return f"q_{register_key(cell)}_{pin}"


def identifier(text):
    return "\\" + text + " "


def write_cones(path, module, netlist, roots, leaf_names):
    cells, leaves = cone_of(netlist, [net for _, net in roots])
    with open(path, "w") as handle:
        handle.write(f"module {module} (\n")
        ports = [identifier(name) for name in leaf_names] + [identifier(f"root_{index}") for index in range(len(roots))]
        handle.write(",\n".join("  " + port for port in ports) + "\n);\n")
        for name in leaf_names:
            handle.write(f"  input {identifier(name)};\n")
        for index in range(len(roots)):
            handle.write(f"  output {identifier(f'root_{index}')};\n")
        local = {}
        for net in leaves:
            local[net] = identifier(leaf_name(netlist, net))
        for cell in cells:
            for net in netlist.cells[cell][1].values():
                if net not in local:
                    local[net] = identifier(f"{module}_net_{net}")
                    handle.write(f"  wire {local[net]};\n")
        for cell in sorted(cells):
            master, pins = netlist.cells[cell]
            connections = ", ".join(f".{pin}({local[net]})" for pin, net in sorted(pins.items()))
            handle.write(f"  {master} {identifier(module + '_cell_' + cell)} ({connections});\n")
        for index, (_, net) in enumerate(roots):
            handle.write(f"  assign {identifier(f'root_{index}')} = {local[net]};\n")
        handle.write("endmodule\n")
    return len(cells)


def prove_group(old, new, group, old_roots, new_roots, liberty, prefix, seconds):
    """Returns the group's roots as (proved, differing, undecided) lists, and the cone sizes."""
    old_list = [(key, old_roots[key]) for key in group]
    new_list = [(key, new_roots[key]) for key in group]
    names = set()
    for netlist, roots_list in ((old, old_list), (new, new_list)):
        _, leaves = cone_of(netlist, [net for _, net in roots_list])
        names.update(leaf_name(netlist, net) for net in leaves)
    names = sorted(names)
    gold = write_cones(f"{prefix}_gold.v", "gold", old, old_list, names)
    gate = write_cones(f"{prefix}_gate.v", "gate", new, new_list, names)
    script = [f"read_liberty -overwrite -ignore_miss_func {lib}" for lib in liberty]
    script += [f"read_verilog {prefix}_gold.v {prefix}_gate.v", "hierarchy -check", "flatten", "opt_clean",
               "equiv_make gold gate equiv", "hierarchy -top equiv", "equiv_simple", "equiv_status"]
    with open(f"{prefix}.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    # yosys is a wrapper, so the whole process group is stopped at the limit
    finished = True
    process = subprocess.Popen(["yosys", "-q", "-l", f"{prefix}.log", "-s", f"{prefix}.ys"],
                               stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, start_new_session=True)
    try:
        if process.wait(timeout=seconds) != 0:
            sys.exit(f"yosys failed, see {prefix}.log")
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        finished = False
    log = open(f"{prefix}.log").read()
    outcome = dict((int(index), word) for index, word in
                   re.findall(r"Trying to prove \$equiv for \\root_(\d+):\S*\s+(success|failed)", log))
    if finished:
        match = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
        if not match or int(match.group(1)) + int(match.group(2)) != len(group) or len(outcome) != len(group):
            sys.exit(f"no equiv_status summary for {len(group)} roots in {prefix}.log")
    proved = [key for index, key in enumerate(group) if outcome.get(index) == "success"]
    differing = [key for index, key in enumerate(group) if outcome.get(index) == "failed"]
    undecided = [key for index, key in enumerate(group) if index not in outcome]
    return proved, differing, undecided, gold, gate


def equivalent(old, new, candidates, old_roots, new_roots, liberty, folder, jobs, seconds):
    """Proves each candidate root's cone equal in both netlists, in small groups side by side."""
    os.makedirs(folder, exist_ok=True)
    size = 4
    groups = [candidates[start:start + size] for start in range(0, len(candidates), size)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(prove_group, old, new, group, old_roots, new_roots, liberty,
                               f"{folder}/group{number}", seconds) for number, group in enumerate(groups)]
        results = [future.result() for future in futures]
    proved = [key for result in results for key in result[0]]
    differing = [key for result in results for key in result[1]]
    undecided = [key for result in results for key in result[2]]
    return proved, differing, undecided, sum(result[3] for result in results), sum(result[4] for result in results)


def tcl(word):
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--database", required=True, help="netlist written from the start database")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--seconds", type=int, default=120)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    old_signature = signatures(old)
    new_signature = signatures(new)
    old_roots = roots(old, directions)
    new_roots = roots(new, directions)
    old_cells = {register_key(name): name for name in old.cells if old.sequential(name)}
    new_cells = {register_key(name): name for name in new.cells if new.sequential(name)}

    removed = sorted(set(old_cells) - set(new_cells))
    added = sorted(set(new_cells) - set(old_cells))
    candidates = []
    changed = []
    for key, net in sorted(new_roots.items()):
        if key in old_roots and old_signature(old_roots[key]) == new_signature(net):
            continue
        (candidates if key in old_roots else changed).append(key)
    # A root whose proof does not end in time takes its new cone too, since
    # a cone replaced by an equal one does no harm.
    proved, different, undecided, gold_cells, gate_cells = equivalent(
        old, new, candidates, old_roots, new_roots, args.liberty, args.work, args.jobs, args.seconds)
    changed = sorted(changed + different + undecided)

    # CONES
    # A net of the patched cone that has the structure of a net of the frozen
    # netlist, from the same leaves, carries the same function. Where the
    # start database still has that net, the cone reads it and stops there.
    database_nets = set()
    for line in open(args.database):
        for net in re.findall(r"\.\w+\(([^()]*)\)", line):
            database_nets.add(plain(net))
    frozen_nets = {}
    for net, (cell, pin) in old.driver.items():
        if not old.sequential(cell) and net in database_nets:
            frozen_nets.setdefault(old_signature(net), net)
    cone = set()
    stack = [new_roots[key] for key in changed]
    leaves = {}
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in new.inputs:
            leaves[net] = ("input", net, "")
            continue
        if net not in new.driver:
            sys.exit(f"undriven net {net} in a cone")
        reused = frozen_nets.get(new_signature(net))
        if reused is not None:
            leaves[net] = ("net", reused, "")
            continue
        cell, pin = new.driver[net]
        if new.sequential(cell):
            key = register_key(cell)
            if key not in old_cells:
                leaves[net] = ("new", key, pin)
            else:
                leaves[net] = ("cell", key, pin)
            continue
        cone.add(cell)
        for other_pin, other in new.cells[cell][1].items():
            if other != net and directions[(new.cells[cell][0], other_pin)] == "INPUT":
                stack.append(other)

    with open(args.out, "w") as handle:
        handle.write("# Written by eco/netlist_cones.py from the two synthesized netlists.\n")
        handle.write("set eco_removed {" + " ".join(tcl(old_cells[key]) for key in removed) + "}\n")
        handle.write("set eco_added {\n")
        for key in added:
            name = new_cells[key]
            master, pins = new.cells[name]
            clock = pins.get("CLK")
            if clock in new.inputs:
                source = f"port {tcl(clock)}"
            else:
                source = f"gate {tcl(new.driver[clock][0])}"
            handle.write("  {" + " ".join([tcl(name), master, "{" + " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items())) + "}", source]) + "}\n")
        handle.write("}\n")
        handle.write("set eco_roots {\n")
        for kind, name, pin in changed:
            if kind == "cell" and name in old_cells:
                handle.write(f"  {{cell {tcl(old_cells[name])} {pin} {tcl(new_roots[(kind, name, pin)])}}}\n")
            elif kind == "port":
                handle.write(f"  {{port {tcl(name)} {{}} {tcl(new_roots[(kind, name, pin)])}}}\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for cell in sorted(cone):
            master, pins = new.cells[cell]
            handle.write("  {" + " ".join([tcl(cell), master, "{" + " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items())) + "}"]) + "}\n")
        handle.write("}\n")
        handle.write("set eco_leaves {\n")
        for net, (kind, name, pin) in sorted(leaves.items()):
            target = old_cells.get(name, new_cells.get(name, name)) if kind in ("cell", "new") else name
            handle.write(f"  {{{tcl(net)} {kind} {tcl(target)} {pin}}}\n")
        handle.write("}\n")

    with open(args.summary, "w") as handle:
        handle.write(f"frozen netlist: {len(old.cells)} cells, patched netlist: {len(new.cells)} cells\n")
        handle.write(f"registers, clock gates and macros removed: {len(removed)}\n")
        for key in removed:
            handle.write(f"  removed {old_cells[key]}\n")
        handle.write(f"registers, clock gates and macros added: {len(added)}\n")
        for key in added:
            handle.write(f"  added {new_cells[key]} {new.cells[new_cells[key]][0]}\n")
        handle.write(f"roots whose cone differs in structure: {len(candidates)} "
                     f"({gold_cells} cells in the frozen netlist, {gate_cells} in the patched one)\n")
        handle.write(f"proved equal: {len(proved)}, proved different: {len(different)}, "
                     f"undecided in {args.seconds} s and taken as changed: {len(undecided)}\n")
        for kind, name, pin in undecided:
            handle.write(f"  undecided {kind} {name} {pin}\n")
        handle.write(f"roots whose cone changed or is new: {len(changed)}\n")
        for kind, name, pin in changed:
            handle.write(f"  {kind} {name} {pin}\n")
        handle.write(f"cone cells from the patched netlist: {len(cone)}\n")
        handle.write(f"cone leaves: {len(leaves)}, of which nets of the start database that the cones reuse: "
                     f"{sum(1 for kind, _, _ in leaves.values() if kind == 'net')}\n")


if __name__ == "__main__":
    main()
