import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[{}(),.;=]")


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.widths = {}
        self.assigns = {}
        text = open(path).read()
        for match in re.finditer(r"^\s*(input|output|inout|wire)\s+\[(\d+):(\d+)\]\s+(\S+)\s*;", text, re.M):
            self.widths[match.group(4)] = int(match.group(2)) - int(match.group(3)) + 1
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
            self.assigns[net_name(match.group(2))] = net_name(match.group(1))
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if len(tokens) < 4 or tokens[2] != "(" or tokens[0] in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            self.add_instance(tokens)

    def add_instance(self, tokens):
        cell, name = tokens[0], net_name(tokens[1])
        self.cells[name] = cell
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = net_name(tokens[position + 1])
            position += 3
            nets = []
            depth = 0
            while position < len(tokens):
                token = tokens[position]
                if token == "(" or token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token != ",":
                    nets.append(net_name(token))
                position += 1
            if len(nets) == 1 and "{" not in tokens[position - 2:position]:
                self.connect(name, pin, nets[0])
            else:
                for index, net in enumerate(nets):
                    self.connect(name, f"{pin}[{len(nets) - 1 - index}]", net)

    def connect(self, inst, pin, net):
        self.pins[inst][pin] = net
        self.loads[net].append((inst, pin))


def next_stage(netlist, net, chain, partitions):
    """Terminals reached from one net through buffers, inverters and delay cells."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inverted = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.assigns:
            queue.append((netlist.assigns[current], inverted))
        if current == f"scan_out[{chain}]":
            found.append(("out", None, None, inverted))
        for inst, pin in netlist.loads.get(current, []):
            cell = netlist.cells[inst]
            if re.match(r"sg13g2_(buf|dlygate)", cell) and pin == "A":
                queue.append((netlist.pins[inst].get("X"), inverted))
            elif re.match(r"sg13g2_inv_", cell) and pin == "A":
                queue.append((netlist.pins[inst].get("Y"), 1 - inverted))
            elif re.match(r"sg13g2_sdfrbp_", cell) and pin == "SCD":
                found.append(("flop", inst, netlist.pins[inst].get("Q"), inverted))
            elif re.match(r"sg13g2_dllrq_", cell) and pin == "D":
                found.append(("latch", inst, netlist.pins[inst].get("Q"), inverted))
            elif cell in partitions and pin.startswith("scan_in["):
                found.append(("partition", inst, pin, inverted))
    return found


# A partition's chains are traced in its own netlist and passed through where the top
# instantiates it.
def trace(netlist, chain, partitions):
    net = f"scan_in[{chain}]"
    length = 0
    parity = 0
    latches = 0
    visited = set()
    while True:
        found = next_stage(netlist, net, chain, partitions)
        if len(found) != 1:
            names = ", ".join(str(item[1]) for item in found) or "nothing"
            raise SystemExit(f"scan_chains: chain {chain} forks or stops after {length} flops at net {net}: {names}")
        kind, inst, target, inverted = found[0]
        parity ^= inverted
        if kind == "out":
            return length, parity, latches
        if inst in visited and kind != "partition":
            raise SystemExit(f"scan_chains: chain {chain} loops at {inst}")
        visited.add(inst)
        if kind == "flop":
            length += 1
            net = target
        elif kind == "latch":
            latches += 1
            net = target
        else:
            inner = int(target[len("scan_in["):-1])
            inner_length, inner_parity = partitions[netlist.cells[inst]][inner]
            length += inner_length
            parity ^= inner_parity
            net = netlist.pins[inst].get(f"scan_out[{inner}]")
        if net is None:
            raise SystemExit(f"scan_chains: chain {chain} has no output at {inst}")


def trace_all(path, partitions):
    netlist = Netlist(path)
    count = netlist.widths.get("scan_in")
    if not count:
        raise SystemExit(f"scan_chains: {path} has no scan_in bus")
    chains = [trace(netlist, chain, partitions) for chain in range(count)]
    # Spare flops of the ECO modules stay off the chains.
    flops = sum(1 for inst, cell in netlist.cells.items()
                if re.match(r"sg13g2_sdfrbp_", cell) and not inst.startswith("spare_"))
    return netlist, chains, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"))
    parser.add_argument("--plusargs", help="file of plusargs for the testbench")
    args = parser.parse_args()

    partitions = {}
    for module, path in args.partition:
        _, chains, flops = trace_all(path, {})
        partitions[module] = [(length, parity) for length, parity, _ in chains]
        print(f"{module}: {len(chains)} chains, lengths {' '.join(str(c[0]) for c in chains)}, "
              f"{flops} scan flops, {flops - sum(c[0] for c in chains)} off the chains")

    netlist, chains, flops = trace_all(args.netlist, partitions)
    instances = sum(1 for cell in netlist.cells.values() if cell in partitions)
    print(f"{args.netlist}: {len(chains)} chains")
    for chain, (length, parity, latches) in enumerate(chains):
        print(f"chain {chain:2d}: {length} flops, {latches} lockup latches{', inverted' if parity else ''}")
    own = sum(c[0] for c in chains) - sum(sum(l for l, _ in partitions[netlist.cells[i]])
                                           for i in netlist.cells if netlist.cells[i] in partitions)
    spares = sum(1 for inst, cell in netlist.cells.items() if re.match(r"sg13g2_sdfrbp_", cell) and inst.startswith("spare_"))
    print(f"own scan flops {flops}, on the chains {own}, partition instances {instances}, spare flops {spares}")
    if own != flops:
        print(f"scan_chains: {flops - own} scan flops are on no chain")
        sys.exit(1)

    if args.plusargs:
        with open(args.plusargs, "w") as out:
            out.write(f"+chain_count={len(chains)}\n")
            for chain, (length, parity, _) in enumerate(chains):
                out.write(f"+chain_length_{chain}={length}\n+chain_inverted_{chain}={parity}\n")


main()
