#!/usr/bin/env python3
import argparse
import gzip
import random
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


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if re.search(r"[^\w\s~&|()]", text):
                        sys.exit(f"unread function {match.group(1)} of {cell}/{pin}")
                    functions[(cell, pin)] = text
    return functions


def simulate(netlist, functions, values, width):
    """Net values over the patterns, from the leaf values given by leaf name."""
    mask = (1 << width) - 1
    result = {}
    compiled = {}
    for net in list(netlist.driver) + list(netlist.inputs):
        if net in result:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in result:
                stack.pop()
                continue
            if current in netlist.inputs or current not in netlist.driver or \
                    netlist.sequential(netlist.driver[current][0]):
                result[current] = values(leaf_name(netlist, current))
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            master, pins = netlist.cells[cell]
            inputs = {name: other for name, other in pins.items() if name in netlist.inputs_of(master)}
            waiting = [other for other in inputs.values() if other not in result]
            if waiting:
                stack.extend(waiting)
                continue
            key = (master, pin)
            if key not in compiled:
                if key not in functions:
                    sys.exit(f"no function for {master}/{pin}")
                compiled[key] = compile(functions[key], key[0], "eval")
            scope = {name: result[other] for name, other in inputs.items()}
            text = functions[key].strip()
            value = mask if text == "1" else 0 if text == "0" else eval(compiled[key], {}, scope)
            result[current] = value & mask
            stack.pop()
    return result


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
        for net in sorted(leaves):
            local[net] = identifier(leaf_name(netlist, net))
        for cell in sorted(cells):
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


def write_rectified(path, old, new, entries, leaf_names):
    """A module whose outputs are p ? a : old root, for each (old root net, s, s inverted, a, a inverted)."""
    old_cells, old_leaves = cone_of(old, [entry[0] for entry in entries])
    new_cells, new_leaves = cone_of(new, [entry[1] for entry in entries] + [entry[3] for entry in entries])
    with open(path, "w") as handle:
        ports = [identifier(name) for name in leaf_names] + [identifier(f"root_{index}") for index in range(len(entries))]
        handle.write("module gate (\n" + ",\n".join("  " + port for port in ports) + "\n);\n")
        for name in leaf_names:
            handle.write(f"  input {identifier(name)};\n")
        for index in range(len(entries)):
            handle.write(f"  output {identifier(f'root_{index}')};\n")
        for prefix, netlist, cells, leaves in (("old", old, old_cells, old_leaves), ("new", new, new_cells, new_leaves)):
            local = {net: identifier(leaf_name(netlist, net)) for net in sorted(leaves)}
            for cell in sorted(cells):
                for net in netlist.cells[cell][1].values():
                    if net not in local:
                        local[net] = identifier(f"gate_{prefix}_net_{net}")
                        handle.write(f"  wire {local[net]};\n")
            for cell in sorted(cells):
                master, pins = netlist.cells[cell]
                connections = ", ".join(f".{pin}({local[net]})" for pin, net in sorted(pins.items()))
                handle.write(f"  {master} {identifier(f'gate_{prefix}_cell_' + cell)} ({connections});\n")
            if prefix == "old":
                old_local = local
            else:
                new_local = local
        for index, (root, select, select_inverted, value, value_inverted) in enumerate(entries):
            condition = ("~" if select_inverted else "") + new_local[select]
            data = ("~" if value_inverted else "") + new_local[value]
            handle.write(f"  assign {identifier(f'root_{index}')} = {condition} ? {data} : {old_local[root]};\n")
        handle.write("endmodule\n")


def prove_patch(old, new, key, entry, new_roots, liberty, prefix):
    """Proves one patched root equal to its cone in the patched netlist, with ABC."""
    names = set()
    for netlist, nets in ((new, [new_roots[key], entry[1], entry[3]]), (old, [entry[0]])):
        _, leaves = cone_of(netlist, nets)
        names.update(leaf_name(netlist, net) for net in leaves)
    names = sorted(names)
    write_cones(f"{prefix}_gold.v", "gold", new, [(key, new_roots[key])], names)
    write_rectified(f"{prefix}_gate.v", old, new, [entry], names)
    script = [f"read_liberty -overwrite -ignore_miss_func {lib}" for lib in liberty]
    script += [f"read_verilog {prefix}_gold.v {prefix}_gate.v", "hierarchy -check", "flatten", "opt_clean",
               "miter -equiv -flatten gold gate miter", "hierarchy -top miter", "flatten", "opt_clean",
               "techmap", "opt -fast", "aigmap", f"write_aiger -zinit {prefix}.aig"]
    with open(f"{prefix}.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    if subprocess.run(["yosys", "-q", "-l", f"{prefix}.log", "-s", f"{prefix}.ys"],
                      stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode != 0:
        sys.exit(f"yosys failed, see {prefix}.log")
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {prefix}.aig; iprove"], capture_output=True, text=True,
                            timeout=600)
    with open(f"{prefix}.abc.log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    return re.search(r"^UNSATISFIABLE", result.stdout, re.M) is not None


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
    text = "\n".join(script) + "\n"
    for suffix in ("_gold.v", "_gate.v"):
        text += open(prefix + suffix).read()
    digest = hashlib.sha1(text.encode()).hexdigest()
    with open(f"{prefix}.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")

    # A group whose proof inputs are unchanged keeps the log of its last run.
    finished = True
    if os.path.exists(f"{prefix}.done") and open(f"{prefix}.done").read() == digest:
        return read_outcome(prefix, group, gold, gate, True)

    # yosys is a wrapper, so the whole process group is stopped at the limit
    process = subprocess.Popen(["yosys", "-q", "-l", f"{prefix}.log", "-s", f"{prefix}.ys"],
                               stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, start_new_session=True)
    try:
        if process.wait(timeout=seconds) != 0:
            sys.exit(f"yosys failed, see {prefix}.log")
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        finished = False
    with open(f"{prefix}.done", "w") as handle:
        handle.write(digest if finished else "")
    return read_outcome(prefix, group, gold, gate, finished)


def read_outcome(prefix, group, gold, gate, finished):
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

    # Net values over 4,096 random patterns of the leaves, for the patch
    # search below. A match of values is no proof: a net of the frozen netlist
    # that differed from a new net only where five registers agree matched it
    # over all patterns, so no net is reused on its value alone.
    width = 4096
    functions = read_functions(args.liberty)
    generator = random.Random(1)
    leaf_values = {}

    def values(name):
        if name not in leaf_values:
            leaf_values[name] = generator.getrandbits(width)
        return leaf_values[name]

    old_values = simulate(old, functions, values, width)
    new_values = simulate(new, functions, values, width)
    def stops(net):
        if net in new.inputs or net not in new.driver or new.sequential(new.driver[net][0]):
            return True
        return new_signature(net) in frozen_nets

    def cut_cone(nets):
        cells = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if stops(net):
                continue
            cell = new.driver[net][0]
            if cell in cells:
                continue
            cells.add(cell)
            master, pins = new.cells[cell]
            stack.extend(other for pin, other in pins.items() if pin in new.inputs_of(master))
        return cells

    # PATCHES AT THE ROOTS
    # A changed root whose new value equals its old one wherever a net p of
    # its new cone is low, and a net a of it wherever p is high, keeps its
    # old cone and takes p ? a : old. p and a may be inverted, and p must be
    # high in at least 32 patterns. The cheapest candidates that are smaller
    # than the new cone are proved with ABC in turn, and the first proved is
    # taken.
    mask = (1 << width) - 1
    patches = {}
    for key in changed:
        if key not in old_roots:
            continue
        new_value = new_values[new_roots[key]]
        difference = new_value ^ old_values[old_roots[key]]
        cells, cone_leaves = cone_of(new, [new_roots[key]])
        nets = set(cone_leaves)
        for cell in cells:
            nets.update(new.cells[cell][1].values())
        nets.discard(new_roots[key])
        full = len(cut_cone([new_roots[key]]))
        found = []
        for select in sorted(nets):
            for select_inverted in (False, True):
                high = new_values[select] ^ (mask if select_inverted else 0)
                if difference & ~high & mask or bin(high).count("1") < 32:
                    continue
                target = new_value & high
                for value in sorted(nets):
                    for value_inverted in (False, True):
                        if (new_values[value] ^ (mask if value_inverted else 0)) & high != target:
                            continue
                        cost = len(cut_cone([select, value])) + 1 + select_inverted + value_inverted
                        if cost < full:
                            found.append((cost, select, select_inverted, value, value_inverted))
        patches[key] = sorted(found)[:4]

    # The cheapest candidate that ABC proves is taken.
    def first_proved(item):
        number, key = item
        for index, candidate in enumerate(patches[key]):
            entry = (old_roots[key],) + candidate[1:]
            if prove_patch(old, new, key, entry, new_roots, args.liberty, f"{args.work}/patch{number}_{index}"):
                return key, candidate
        return key, None

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        chosen = list(pool.map(first_proved, enumerate(sorted(key for key in patches if patches[key]))))
    tried = sum(1 for key in patches if patches[key])
    patches = {key: candidate for key, candidate in chosen if candidate is not None}

    cone = set()
    stack = []
    for key in changed:
        if key in patches:
            stack += [patches[key][1], patches[key][3]]
        else:
            stack.append(new_roots[key])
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
            key = (kind, name, pin)
            if kind == "cell" and name not in old_cells:
                continue
            target = tcl(old_cells[name]) if kind == "cell" else tcl(name)
            if key in patches:
                _, select, select_inverted, value, value_inverted = patches[key]
                handle.write(f"  {{{kind} {target} {{{pin}}} {{}} {tcl(select)} {int(select_inverted)} "
                             f"{tcl(value)} {int(value_inverted)}}}\n")
            else:
                handle.write(f"  {{{kind} {target} {{{pin}}} {tcl(new_roots[key])}}}\n")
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
        handle.write(f"changed roots with a patch candidate: {tried}, "
                     f"that keep their old cone and take a proved patch: {len(patches)}\n")
        for key, (cost, select, select_inverted, value, value_inverted) in sorted(patches.items()):
            handle.write(f"  patch {key[1]} {key[2]}: {'!' if select_inverted else ''}{select} ? "
                         f"{'!' if value_inverted else ''}{value} : old, {cost} cells\n")
        for kind, name, pin in changed:
            handle.write(f"  {kind} {name} {pin}\n")
        handle.write(f"cone cells from the patched netlist: {len(cone)}\n")
        handle.write(f"cone leaves: {len(leaves)}, of which nets of the start database that the cones reuse: "
                     f"{sum(1 for kind, _, _ in leaves.values() if kind == 'net')}\n")


if __name__ == "__main__":
    main()
