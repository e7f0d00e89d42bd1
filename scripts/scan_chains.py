#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist from scan_in[k] to scan_out[k]."""

import argparse
import re
import sys

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/"
    r"|\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+"
    r"|\d+"
    r"|\S",
    re.S,
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

SCAN_FLOP = re.compile(r"SDF")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
MACRO = re.compile(r"fakeram")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.loads = {}
        self._parse()

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            word = match.group()
            if not word.startswith(("//", "/*")):
                yield word, match.start(), match.end()

    def _parse(self):
        statement = []
        in_module = False
        for token in self._tokens():
            if token[0] == ";":
                self._statement(statement, in_module)
                if statement and statement[0][0] == "module":
                    in_module = True
                statement = []
            elif token[0] == "endmodule":
                if in_module:
                    return
                statement = []
            else:
                statement.append(token)
        if not in_module:
            raise SystemExit("no module found in the netlist")

    @staticmethod
    def _name(word):
        if word.startswith("\\"):
            bare = word[1:]
            return bare if SIMPLE_NAME.match(bare) else word
        return word

    def _net(self, tokens, index):
        """Read one net reference at tokens[index]; return (name, next index)."""
        name = self._name(tokens[index][0])
        index += 1
        if index + 2 < len(tokens) and tokens[index][0] == "[" and tokens[index + 2][0] == "]":
            name = f"{name}[{tokens[index + 1][0]}]"
            index += 3
        return name, index

    def _statement(self, tokens, in_module):
        if not tokens or not in_module:
            return
        keyword = tokens[0][0]
        if keyword in ("input", "output"):
            self._ports(tokens, self.inputs if keyword == "input" else self.outputs)
        elif keyword == "assign":
            target, index = self._net(tokens, 1)
            if tokens[index][0] == "=" and index + 1 < len(tokens):
                source, _ = self._net(tokens, index + 1)
                self.aliases.setdefault(source, []).append(target)
        elif keyword not in ("wire", "reg", "supply0", "supply1", "tri"):
            self._instance(tokens)

    def _ports(self, tokens, group):
        low = high = None
        index = 1
        if tokens[index][0] == "[":
            high, low = int(tokens[index + 1][0]), int(tokens[index + 3][0])
            index += 5
        for word, _, _ in tokens[index:]:
            if word == ",":
                continue
            name = self._name(word)
            if high is None:
                group.add(name)
            else:
                for bit in range(min(low, high), max(low, high) + 1):
                    group.add(f"{name}[{bit}]")

    def _instance(self, tokens):
        cell = tokens[0][0]
        name = self._name(tokens[1][0])
        self.cells[name] = cell
        pins = self.pins.setdefault(name, {})
        index = 2
        while index < len(tokens):
            if tokens[index][0] == "." and index + 2 < len(tokens) and tokens[index + 2][0] == "(":
                pin = tokens[index + 1][0]
                start = index + 3
                if tokens[start][0] == ")":
                    index = start + 1
                    continue
                if tokens[start][0] == "{":
                    depth = 0
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[start][0], 0)
                        if depth < 0:
                            break
                        start += 1
                    index = start + 1
                    continue
                net, after = self._net(tokens, start)
                pins[pin] = net
                self.spans[(name, pin)] = (tokens[index + 3][1], tokens[after - 1][2])
                self.loads.setdefault(net, []).append((name, pin))
                index = after
            else:
                index += 1


def follow(netlist, net):
    """Walk from a net through buffers and inverters; list the scan inputs and outputs reached."""
    flops, ports = [], []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverters = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.outputs:
            ports.append((current, inverters))
        for alias in netlist.aliases.get(current, []):
            pending.append((alias, inverters))
        for instance, pin in netlist.loads.get(current, []):
            cell = netlist.cells[instance]
            if pin == "SI" and SCAN_FLOP.match(cell):
                flops.append((instance, inverters))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = netlist.pins[instance].get("Y")
                if output is not None:
                    pending.append((output, inverters + bool(INVERTER.match(cell))))
    return flops, ports


def trace_chain(netlist, chain):
    scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    if scan_in not in netlist.inputs or scan_out not in netlist.outputs:
        raise SystemExit(f"chain {chain}: {scan_in} or {scan_out} is not a port")

    order, inverters, parity = [], 0, 0
    net = scan_in
    where = scan_in
    while True:
        flops, ports = follow(netlist, net)
        if len(flops) > 1:
            names = ", ".join(name for name, _ in flops[:4])
            raise SystemExit(f"chain {chain}: {where} feeds the scan input of {len(flops)} flops ({names})")
        stray = [name for name, _ in ports if name.startswith("scan_out[") and name != scan_out]
        if stray:
            raise SystemExit(f"chain {chain}: {where} reaches {stray[0]}")
        ends = [step for step in ports if step[0] == scan_out]
        if flops and ends:
            raise SystemExit(f"chain {chain}: {scan_out} is taken from {where}, inside the chain")
        if not flops and not ends:
            raise SystemExit(f"chain {chain}: {where} reaches neither a scan input nor {scan_out}")

        step_inverters = (flops or ends)[0][1]
        inverters += step_inverters
        parity ^= step_inverters & 1
        if ends:
            return order, inverters, parity

        flop = flops[0][0]
        if flop in order:
            raise SystemExit(f"chain {chain}: loop through {flop}")
        order.append(flop)
        parity ^= 1
        net = netlist.pins[flop].get("QN")
        where = flop
        if net is None:
            raise SystemExit(f"chain {chain}: {flop} has no QN connection")


def bypass(netlist, chains, chain, position, path):
    """Write a copy in which flop `position` of `chain` takes its scan input from the net of the flop before it."""
    order = chains[chain][0]
    if not 2 <= position <= len(order):
        raise SystemExit(f"chain {chain}: position {position} is outside 2..{len(order)}")
    target, skipped = order[position - 1], order[position - 2]
    start, end = netlist.spans[(target, "SI")]
    source_start, source_end = netlist.spans[(skipped, "SI")]
    text = netlist.text
    damaged = text[:start] + text[source_start:source_end] + text[end:]
    with open(path, "w") as handle:
        handle.write(damaged)
    print(f"chain {chain}: {target} now takes its scan input from the net of {skipped}, which drops out")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="write the expected chains as simulator plusargs to this file")
    parser.add_argument("--bypass", metavar="CHAIN:POSITION", help="cut one link in a copy of the netlist")
    parser.add_argument("--damaged", help="path of the damaged copy")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        netlist = Netlist(handle.read())

    chains = [trace_chain(netlist, chain) for chain in range(arguments.chains)]

    # Every scan flop on exactly one chain
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    chained = [flop for order, _, _ in chains for flop in order]
    if len(chained) != len(set(chained)):
        raise SystemExit("a flop sits on two chains")
    missing = scan_flops - set(chained)
    if missing:
        example = sorted(missing)[0]
        raise SystemExit(f"{len(missing)} scan flops are on no chain, {example} among them")

    macros = sorted(name for name, cell in netlist.cells.items() if MACRO.match(cell))

    print(f"{'chain':<6} {'flops':>6} {'inverters':>9} {'parity':>6}  last flop")
    for chain, (order, inverters, parity) in enumerate(chains):
        print(f"{chain:<6} {len(order):>6} {inverters:>9} {parity:>6}  {order[-1] if order else '-'}")
    print(f"scan flops {len(scan_flops)}, macros {len(macros)}")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+chains={arguments.chains}\n+macros={len(macros)}\n")
            for chain, (order, _, parity) in enumerate(chains):
                handle.write(f"+chain{chain}_length={len(order)}\n+chain{chain}_parity={parity}\n")

    if arguments.bypass:
        if not arguments.damaged:
            parser.error("--bypass needs --damaged")
        chain, position = (int(part) for part in arguments.bypass.split(":"))
        bypass(netlist, chains, chain, position, arguments.damaged)
    return 0


if __name__ == "__main__":
    sys.exit(main())
