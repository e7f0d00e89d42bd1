#!/usr/bin/env python3
"""Functional ECO: the logic that a patched netlist adds to a frozen one.

Both netlists are flat gate-level Verilog from the same synthesis settings, which restructures
logic far from a change, so nets are matched by function, not by structure. Every net gets a
signature: its value in SIGNATURE_BITS random patterns, simulated from the cells' Liberty
functions, where each register or macro output and each input port takes a random pattern seeded
by its own name, so that both netlists see the same values at the same names. Uniform patterns
would almost never decode one address of a 12-bit bus, so in each pattern every bus (the bits of
one name) is either uniform, sparse (1 in 16) or dense (15 in 16). A clock gate's output signs by
its inputs, since synthesis names and groups the gates that it infers afresh in each run: gates
with the same clock, enable and test enable give the same clock.

A register, clock gate, macro input or output port of the patched netlist whose input signature
differs from the frozen one (or that the frozen netlist lacks) is a changed root. Its fan-in cone
is copied: a net whose structure (its driver's function and inputs, down to registers and ports)
the frozen netlist also has becomes a connection to that frozen net, and every other gate of the
cone becomes a new cell. Equal structure implies equal function, so the copy is sound once the
roots are right. Simulated signatures find the roots, and a difference in them proves a change;
an equality that no pattern disproved is checked by the sign-off equivalence check of the final
netlist against the patched netlist. The result is a Tcl file of edits for
the layout database (flow/eco_function.tcl) and a text report.
"""

import argparse
import os
import gzip
import hashlib
import re
import sys
from pathlib import Path

import numpy

INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s+(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*);$")

REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = {"TIEHIx1": "1", "TIELOx1": "0"}
BUFFER = re.compile(r"^(BUF|HB)")


def cell_function(master):
    """Function of a kit cell, without drive strength and threshold flavor."""
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"x[0-9p]+$", "", base)


SIGNATURE_BITS = 16384
MASK = (1 << SIGNATURE_BITS) - 1


def python_expression(function):
    """A Liberty function as a Python expression on integers used as bit vectors."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_ ()~&|^]", text) or re.search(r"[A-Za-z0-9_)]\s+[A-Za-z0-9_(~]", text):
        raise SystemExit(f"Liberty function not handled: {function}")
    return text


def read_liberty(liberty_files):
    """Output pins of each cell and their functions, from Liberty."""
    outputs = {}
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = compile(python_expression(match.group(1)), f"{cell}/{pin}", "eval")
    return outputs, functions


def seed_of(text):
    return int.from_bytes(hashlib.sha256(text.encode()).digest()[:8], "little")


REGIMES = {}


def pattern(name):
    """Random pattern of a leaf, the same for the same name in every run."""
    group = re.sub(r"\[\d+\]", "", name.split("/")[0])
    if group not in REGIMES:
        REGIMES[group] = numpy.random.default_rng(seed_of("group " + group)).integers(0, 3, SIGNATURE_BITS)
    regime = REGIMES[group]
    draw = numpy.random.default_rng(seed_of("leaf " + name)).random(SIGNATURE_BITS)
    bits = numpy.where(regime == 0, draw < 0.5, numpy.where(regime == 1, draw < 1 / 16, draw < 15 / 16))
    return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.cells = {}      # instance -> master
        self.pins = {}       # instance -> {pin: net}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}     # net -> (instance, pin) or ("<port>", name)
        self.loads = {}      # net -> [(instance, pin)]
        self._read(outputs)

    def _read(self, outputs):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(self.path).read_text(), flags=re.S)
        header = text.find(");")
        if not text.lstrip().startswith("module") or header < 0:
            raise SystemExit(f"{self.path}: no module header")
        for statement in text[header + 2:].split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split(None, 2)
            if words[0] in ("input", "output"):
                match = PORT.match(" " + statement + ";")
                if not match:
                    raise SystemExit(f"{self.path}: unparsed port: {statement}")
                group = self.inputs if match.group(1) == "input" else self.outputs
                name = match.group(4)
                if match.group(2) is None:
                    group.add(name)
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(low, high), max(low, high) + 1):
                        group.add(f"{name}[{bit}]")
                continue
            if words[0] in ("wire", "supply0", "supply1"):
                continue
            if words[0] in ("assign", "endmodule") or len(words) < 3:
                raise SystemExit(f"{self.path}: statement not handled: {statement[:80]}")
            match = INSTANCE.match(statement)
            if not match:
                raise SystemExit(f"{self.path}: unparsed statement: {statement[:80]}")
            master, instance, body = match.groups()
            instance = instance[1:] if instance.startswith("\\") else instance
            self.cells[instance] = master
            pins = self.pins[instance] = {}
            for pin, connection in CONNECTION.findall(body):
                connection = connection.strip()
                if connection.startswith("{"):
                    bits = [bit.strip() for bit in connection.strip("{} ").split(",")]
                    names = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                else:
                    bits, names = [connection], [pin]
                for name, net in zip(names, bits):
                    net = net[1:].strip() if net.startswith("\\") else net
                    if not net:
                        continue
                    if re.match(r"\d+'[bh]", net):
                        raise SystemExit(f"{self.path}: constant connection on {instance}/{name} is not handled")
                    pins[name] = net
        for port in self.inputs:
            self.driver[port] = ("<port>", port)
        for instance, pins in self.pins.items():
            master = self.cells[instance]
            if master not in outputs:
                raise SystemExit(f"{self.path}: no Liberty for {master} ({instance})")
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[master]:
                    if net in self.driver:
                        raise SystemExit(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def gate_key(self, gate):
        """First register, by name, that a clock gate clocks directly; for a gate that only
        clocks other gates, the first of their keys."""
        registers, gates = [], []
        for pin, net in self.pins[gate].items():
            if pin.split("[")[0] != "GCLK":
                continue
            for load, _ in self.loads.get(net, []):
                if CLOCK_GATE.match(self.cells[load]):
                    gates.append(load)
                elif REGISTER.match(self.cells[load]):
                    registers.append(load)
        if registers:
            return min(registers)
        if gates:
            return "ahead of " + min(self.gate_key(g) for g in gates)
        raise SystemExit(f"{self.path}: clock gate {gate} clocks no register")

    def is_leaf(self, instance):
        master = self.cells[instance]
        return bool(REGISTER.match(master) or CLOCK_GATE.match(master) or master.startswith("fakeram"))

    def signatures(self, outputs, functions):
        """Simulated value of every net, by an iterative walk of the drivers."""
        memo = {}
        for start in list(self.driver):
            if start in memo:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in memo:
                    continue
                source = self.driver.get(net)
                if source is None:
                    raise SystemExit(f"{self.path}: net {net} has no driver")
                instance, pin = source
                if instance == "<port>":
                    memo[net] = pattern("port " + pin)
                    continue
                master = self.cells[instance]
                function = cell_function(master)
                if self.is_leaf(instance) and not CLOCK_GATE.match(master):
                    memo[net] = pattern(f"leaf {instance}/{pin}")
                    continue
                if function in TIE:
                    memo[net] = MASK if TIE[function] == "1" else 0
                    continue
                inputs = sorted((p, n) for p, n in self.pins[instance].items() if p.split("[")[0] not in outputs[master])
                missing = [n for _, n in inputs if n not in memo]
                if missing and not expanded:
                    stack.append((net, True))
                    stack.extend((n, False) for n in missing)
                    continue
                if missing:
                    raise SystemExit(f"{self.path}: combinational loop through {instance}")
                if CLOCK_GATE.match(master):
                    text = " ".join(f"{p}={memo[n]:x}" for p, n in inputs)
                    memo[net] = int.from_bytes(hashlib.sha512(text.encode()).digest(), "little") & MASK
                    continue
                code = functions.get((master, pin))
                if code is None:
                    raise SystemExit(f"{self.path}: no Liberty function for {master}/{pin} ({instance})")
                values = {p: memo[n] for p, n in inputs}
                memo[net] = eval(code, {}, values) & MASK
        return memo


    def structures(self, outputs):
        """Structural signature of every net: its driver's function and pins, and the signatures of
        its inputs, down to ports, registers, macros and ties. Buffers pass their input's."""
        memo = {}
        for start in list(self.driver):
            if start in memo:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in memo:
                    continue
                instance, pin = self.driver[net]
                if instance == "<port>":
                    memo[net] = digest("PORT", pin)
                    continue
                master = self.cells[instance]
                function = cell_function(master)
                if self.is_leaf(instance) and not CLOCK_GATE.match(master):
                    memo[net] = digest("LEAF", instance, pin)
                    continue
                if function in TIE:
                    memo[net] = digest("CONST", TIE[function])
                    continue
                inputs = sorted((p, n) for p, n in self.pins[instance].items() if p.split("[")[0] not in outputs[master])
                missing = [n for _, n in inputs if n not in memo]
                if missing and not expanded:
                    stack.append((net, True))
                    stack.extend((n, False) for n in missing)
                    continue
                if BUFFER.match(function) and len(inputs) == 1:
                    memo[net] = memo[inputs[0][1]]
                else:
                    memo[net] = digest(function, pin, *[f"{p}={memo[n]}" for p, n in inputs])
        return memo


def digest(*parts):
    return hashlib.sha1("\x1f".join(parts).encode()).hexdigest()[:20]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen", help="netlist of the frozen synthesis")
    parser.add_argument("patched", help="netlist of the patched RTL, same settings")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every master used")
    parser.add_argument("--edits", required=True, help="Tcl file of edits to write")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--prefix", default="eco_", help="name prefix of new cells and nets")
    parser.add_argument("--database", required=True,
                        help="netlist written from the database that takes the edits; frozen nets are "
                             "reused only where it still has them with the same values")
    args = parser.parse_args()

    outputs, functions = read_liberty(args.liberty)
    frozen = Netlist(args.frozen, outputs)
    patched = Netlist(args.patched, outputs)
    if frozen.inputs != patched.inputs or frozen.outputs != patched.outputs:
        raise SystemExit("the patched netlist has other ports than the frozen one; an ECO keeps the ports")
    database = Netlist(args.database, outputs)
    database_cells = set(database.cells)
    database_sig = database.signatures(outputs, functions)
    frozen_sig = frozen.signatures(outputs, functions)
    patched_sig = patched.signatures(outputs, functions)
    frozen_structure = frozen.structures(outputs)
    patched_structure = patched.structures(outputs)

    # Frozen nets that a patched net may reuse, by structure. Equal structure means equal function
    # in the two synthesized netlists, while equal simulated values can hide a difference that no
    # pattern reached. The layout's repair may then have changed what an inner net carries (an
    # inverter pair moved across it, say), so each candidate is also simulated in the database's
    # own netlist and kept only where it still carries the frozen net's values.
    frozen_by_sig = {}
    for net, sig in frozen_structure.items():
        source = frozen.driver.get(net)
        if source is None or source[0] == "<port>":
            continue
        instance, pin = source
        if instance in database.cells and pin in database.pins[instance]:
            database_net = database.pins[instance][pin]
        elif net in database.driver:
            database_net = net
        else:
            continue
        if database_sig.get(database_net) != frozen_sig[net]:
            continue
        frozen_by_sig.setdefault(sig, []).append(database_net)

    def input_pins(netlist, instance):
        master = netlist.cells[instance]
        return {p: n for p, n in netlist.pins[instance].items() if p.split("[")[0] not in outputs[master]}

    # Roots
    # A clock gate of the patched netlist whose clock the frozen netlist lacks pairs with the frozen
    # gate in front of the same first register, and gets the new enable. The other gates, which
    # synthesis may group differently in each run, count only through the clocks they give.
    frozen_clocks = set(frozen_sig[n] for i in frozen.cells if CLOCK_GATE.match(frozen.cells[i])
                        for p, n in frozen.pins[i].items() if p == "GCLK")
    frozen_gates = {frozen.gate_key(i): i for i in frozen.cells if CLOCK_GATE.match(frozen.cells[i])}
    clock_now = {}
    changed, added, removed = [], [], []
    for instance in sorted(i for i in patched.cells if CLOCK_GATE.match(patched.cells[i])):
        clock = patched_sig[patched.pins[instance]["GCLK"]]
        if clock in frozen_clocks:
            continue
        key = patched.gate_key(instance)
        old = frozen_gates.get(key)
        if old is None:
            added.append(instance)
            continue
        old_pins = input_pins(frozen, old)
        new_pins = input_pins(patched, instance)
        differing = sorted(p for p in new_pins if frozen_sig.get(old_pins.get(p)) != patched_sig[new_pins[p]])
        changed.append((instance, old, differing))
        clock_now[frozen_sig[frozen.pins[old]["GCLK"]]] = clock

    for instance in sorted(patched.cells):
        if not patched.is_leaf(instance) or CLOCK_GATE.match(patched.cells[instance]):
            continue
        if instance not in frozen.cells:
            added.append(instance)
            continue
        if cell_function(frozen.cells[instance]) != cell_function(patched.cells[instance]):
            raise SystemExit(f"{instance} is a {frozen.cells[instance]} in the frozen netlist and a "
                             f"{patched.cells[instance]} in the patched one; an ECO keeps each register's kind")
        old_pins = input_pins(frozen, instance)
        new_pins = input_pins(patched, instance)
        differing = []
        for pin in sorted(new_pins):
            old_sig = frozen_sig.get(old_pins.get(pin))
            new_sig = patched_sig[new_pins[pin]]
            if old_sig != new_sig and clock_now.get(old_sig) != new_sig:
                differing.append(pin)
        # Behind a gate whose enable changed, synthesis may have simplified D for the old enable,
        # so D comes from the patched netlist unless its structure is the same.
        clock = patched_sig.get(new_pins.get("CLK"))
        if clock in clock_now.values() and "D" not in differing \
                and frozen_structure.get(old_pins.get("D")) != patched_structure[new_pins["D"]]:
            differing.append("D")
        if differing:
            changed.append((instance, instance, differing))
    for instance in sorted(frozen.cells):
        if frozen.is_leaf(instance) and not CLOCK_GATE.match(frozen.cells[instance]) and instance not in patched.cells:
            removed.append(instance)
    # Every register that the edits touch must be in the database under its own name.
    for instance, old, pins in changed:
        if old not in database_cells:
            raise SystemExit(f"eco: changed register {old} of the patched netlist is not in the database")
    for instance in removed:
        raise SystemExit(f"eco: register {instance} has no partner in the patched netlist; "
                         f"this ECO removes no register")

    changed_outputs = sorted(port for port in patched.outputs
                             if frozen_sig.get(port) != patched_sig.get(port))

    # Cone copy
    new_cells = {}        # patched instance -> master
    net_source = {}       # patched net -> ("old", instance, pin, frozen net) | ("new", net) | ("reg", instance, pin) | ("port", name)
    order = []

    def resolve(net):
        """Where the database finds a patched net; copies its driver if needed."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_source:
                stack.pop()
                continue
            sig = patched_structure[current]
            source = patched.driver.get(current)
            if source is None:
                raise SystemExit(f"patched net {current} has no driver")
            instance, pin = source
            if instance == "<port>":
                net_source[current] = ("port", pin)
                stack.pop()
                continue
            if patched.is_leaf(instance):
                net_source[current] = ("reg", instance, pin)
                stack.pop()
                continue
            if sig in frozen_by_sig:
                net_source[current] = ("old", sorted(frozen_by_sig[sig])[0])
                stack.pop()
                continue
            pending = [n for n in input_pins(patched, instance).values() if n not in net_source]
            if pending:
                stack.extend(pending)
                continue
            new_cells[instance] = patched.cells[instance]
            order.append(instance)
            net_source[current] = ("new", current)
            stack.pop()

    roots = []
    for instance, old, pins in changed:
        for pin in pins:
            net = patched.pins[instance][pin]
            resolve(net)
            roots.append(("pin", old, pin, net))
    for instance in added:
        for pin, net in input_pins(patched, instance).items():
            resolve(net)
            roots.append(("pin", instance, pin, net))
    for port in changed_outputs:
        resolve(port)
        roots.append(("port", port, "", port))

    # Edits
    used_old = {}
    lines = ["# Edits of a functional ECO, written by scripts/eco_cones.py; do not edit",
             f"# frozen netlist {args.frozen}",
             f"# patched netlist {args.patched}",
             ""]

    def source_word(net):
        kind = net_source[net]
        if kind[0] == "new":
            return f"new {tcl_word(args.prefix + 'n_' + safe(net))}"
        if kind[0] == "reg":
            return f"reg {tcl_word(kind[1])} {kind[2]}"
        if kind[0] == "port":
            return f"port {tcl_word(kind[1])}"
        used_old[net] = kind[1]
        return f"old {tcl_word(kind[1])}"

    lines.append("set eco_registers_changed {")
    for instance, old, pins in changed:
        lines.append(f"    {{{tcl_word(old)} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("set eco_registers_added {")
    for instance in added:
        lines.append(f"    {{{tcl_word(instance)} {patched.cells[instance]}}}")
    lines.append("}")
    lines.append("set eco_registers_removed {")
    for instance in removed:
        lines.append(f"    {tcl_word(instance)}")
    lines.append("}")
    lines.append("set eco_outputs_changed {" + " ".join(tcl_word(p) for p in changed_outputs) + "}")
    lines.append("")
    lines.append("# New cells: name, master, then pin and source of each input, and the output nets")
    lines.append("set eco_cells {")
    for instance in order:
        master = new_cells[instance]
        ins = " ".join(f"{{{p} {source_word(n)}}}" for p, n in sorted(input_pins(patched, instance).items()))
        outs = " ".join(f"{{{p} {tcl_word(args.prefix + 'n_' + safe(n))}}}"
                        for p, n in sorted(patched.pins[instance].items()) if p.split("[")[0] in outputs[master])
        lines.append(f"    {{{tcl_word(args.prefix + safe(instance))} {master} {{{ins}}} {{{outs}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Roots: a register pin or an output port, and the source that now drives it")
    lines.append("set eco_roots {")
    for kind, name, pin, net in roots:
        lines.append(f"    {{{kind} {tcl_word(name)} {{{pin}}} {source_word(net)}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Clock pins of added registers: registers of the frozen netlist on the same clock net")
    lines.append("set eco_clock_neighbours {")
    for instance in added:
        clock = patched.pins[instance].get("CLK")
        mates = sorted((i for i, p in patched.loads.get(clock, [])
                        if p == "CLK" and i in frozen.cells and REGISTER.match(patched.cells[i])),
                       key=lambda mate: (-len(os.path.commonprefix([mate, instance])), mate))
        lines.append(f"    {{{tcl_word(instance)} {{{' '.join(tcl_word(m) for m in mates[:8])}}}}}")
    lines.append("}")
    Path(args.edits).write_text("\n".join(lines) + "\n")

    functions = {}
    for master in new_cells.values():
        functions[cell_function(master)] = functions.get(cell_function(master), 0) + 1
    with open(args.report, "w") as report:
        report.write(f"frozen netlist  {args.frozen}: {len(frozen.cells)} cells\n")
        report.write(f"patched netlist {args.patched}: {len(patched.cells)} cells\n")
        report.write(f"registers, clock gates and macros with a changed input: {len(changed)}\n")
        for instance, old, pins in changed:
            name = instance if instance == old else f"{instance} (frozen {old})"
            report.write(f"    {name}: {', '.join(pins)}\n")
        report.write(f"registers added: {len(added)}\n")
        for instance in added:
            report.write(f"    {instance} {patched.cells[instance]}\n")
        report.write(f"registers removed: {len(removed)}\n")
        for instance in removed:
            report.write(f"    {instance}\n")
        report.write(f"outputs changed: {len(changed_outputs)} {' '.join(changed_outputs)}\n")
        report.write(f"new gates copied from the patched netlist: {len(new_cells)}\n")
        for function, count in sorted(functions.items()):
            report.write(f"    {function:12s} {count}\n")
        report.write(f"frozen nets reused at cone inputs: {len(used_old)}\n")
    print(Path(args.report).read_text(), end="")


def safe(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


if __name__ == "__main__":
    sys.exit(main())
