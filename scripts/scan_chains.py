#!/usr/bin/env python3
# Scan chain discovery

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 12
CLOCK_PORTS = ("clk", "apb_pclk")
BALANCE = 0.95

# Spare cells for metal-only changes are placed on no chain, with their inputs tied
SPARE_PREFIX = "spare_"

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]']+)\s*;", re.M)
MODULE = re.compile(r"^module\s+(\w+)(.*?)^endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", re.M)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_pins(paths):
    """Each cell's pins, and its outputs."""
    pins = defaultdict(set)
    outputs = defaultdict(set)
    for path in paths:
        with open(path) as handle:
            for name, body in MODULE.findall(handle.read()):
                for direction, pin in DIRECTION.findall(body):
                    pins[name].add(pin)
                    if direction == "output":
                        outputs[name].add(pin)
    return pins, outputs


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as handle:
            text = handle.read()
        module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
        body = text[text.index(";", text.index("module")) + 1:]

        # merge nets joined by assign statements
        self.alias = {}
        self.drivers = defaultdict(int)
        for left, right in ASSIGN.findall(body):
            self.alias[net_name(left)] = net_name(right)
            self.drivers[net_name(left)] += 1

        self.cells = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "assign", "input", "output", "wire"):
                continue
            name = net_name(name)
            self.cells[name] = cell
            for pin, net in CONNECTION.findall(connections):
                net = net.strip()
                if not net or net.startswith("{") or "'" in net:
                    continue
                if pin in outputs.get(cell, ()):
                    self.drivers[net_name(net)] += 1
                net = self.resolve(net_name(net))
                self.pins[name][pin] = net
                if pin in outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        print(f"scan_chains: {module}, {len(self.cells)} cells from {path}")

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate|inv)", cell) is not None


def is_inverter(cell):
    return cell.startswith("sg13g2_inv")


def clock_domain(netlist, net):
    for _ in range(1000):
        if net in CLOCK_PORTS:
            return net
        if net not in netlist.driver:
            return "none"
        name, pin = netlist.driver[net]
        pins = netlist.pins[name]
        source = pins.get("CLK", pins.get("A"))
        if source is None:
            return "none"
        net = source
    return "none"


def follow(netlist, start, end_port):
    """Flops from start to end_port, the inversions up to each flop, and the inversions on the way."""
    flops = []
    parities = []
    inversions = 0
    net = start
    visited = set()
    while True:
        frontier = [(net, 0)]
        found_flops = []
        found_end = None
        while frontier:
            current, parity = frontier.pop()
            if current == end_port or netlist.resolve(end_port) == current:
                found_end = parity
            for name, pin in netlist.loads.get(current, []):
                cell = netlist.cells[name]
                if pin == "SCD":
                    found_flops.append((name, parity))
                elif is_buffer(cell):
                    output = next((wire for port, wire in netlist.pins[name].items() if port in ("X", "Y")), None)
                    if output:
                        frontier.append((output, parity ^ is_inverter(cell)))
        if found_end is not None and not found_flops:
            return flops, parities, inversions + found_end, "end"
        if len(found_flops) != 1:
            return flops, parities, inversions, f"{len(found_flops)} scan inputs load {net}"
        name, parity = found_flops[0]
        if name in visited:
            return flops, parities, inversions, f"loop at {name}"
        visited.add(name)
        flops.append(name)
        inversions += parity
        parities.append(inversions % 2)
        net = netlist.pins[name].get("Q")
        if net is None:
            return flops, parities, inversions, f"{name} has no Q"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--chains", help="write each chain's flops in order to this file")
    parser.add_argument("--parity", help="write the inversions from scan_in to each flop, one a line, to this file")
    args = parser.parse_args()

    pins, outputs = read_pins(args.models)
    netlist = Netlist(args.netlist, outputs)
    spares = {name for name in netlist.cells if name.startswith(SPARE_PREFIX)}
    spare_flops = {name for name in spares if "SCD" in pins[netlist.cells[name]]}
    scan_flops = {name for name, cell in netlist.cells.items() if "SCD" in pins[cell]} - spare_flops
    print(f"scan_chains: {len(scan_flops)} scan flops, {len(spares)} spare cells skipped (prefix {SPARE_PREFIX}), "
          f"{len(spare_flops)} of them scan flops")

    # trace every chain from its scan input
    failures = []
    chains = []
    parities = []
    for number in range(CHAINS):
        flops, chain_parities, inversions, ending = follow(netlist, f"scan_in[{number}]", f"scan_out[{number}]")
        domains = sorted({clock_domain(netlist, netlist.pins[name]["CLK"]) for name in flops})
        domain = domains[0] if len(domains) == 1 else "+".join(domains) or "none"
        chains.append((number, flops, inversions % 2, domain))
        parities.extend(chain_parities)
        print(f"scan_chains: chain {number}: {len(flops):5d} flops on {domain}, "
              f"{'inverting' if inversions % 2 else 'not inverting'}, {ending}")
        if ending != "end":
            failures.append(f"chain {number} does not reach scan_out[{number}]: {ending}")
        if len(domains) != 1:
            failures.append(f"chain {number} mixes clock domains {domains}")
        if netlist.drivers[f"scan_out[{number}]"] != 1:
            failures.append(f"scan_out[{number}] has {netlist.drivers[f'scan_out[{number}]']} drivers in the netlist")
        if flops and flops[-1].find("meta_q") >= 0:
            failures.append(f"chain {number} ends on a synchronizer's first stage {flops[-1]}")

    # every scan flop on exactly one chain
    placed = [name for _, flops, _, _ in chains for name in flops]
    missing = scan_flops - set(placed)
    if missing:
        failures.append(f"scan flops on no chain: {len(missing)}, such as {sorted(missing)[0]}")
    if len(placed) != len(set(placed)):
        failures.append("a flop is on two chains")
    for name in sorted(spare_flops & set(placed)):
        failures.append(f"spare flop {name} is on a chain")

    # eleven chains on clk and one on apb_pclk, balanced
    domains = [domain for _, _, _, domain in chains]
    if domains != ["clk"] * 11 + ["apb_pclk"]:
        failures.append(f"chain domains are {domains}, expected chains 0 to 10 on clk and 11 on apb_pclk")
    lengths = [len(flops) for _, flops, _, _ in chains]
    longest = max(lengths)
    for number, length in enumerate(lengths):
        if length < BALANCE * longest:
            failures.append(f"chain {number} has {length} flops, {100.0 * length / longest:.1f}% of the longest "
                            f"({longest}), below {100 * BALANCE:.0f}%")

    with open(args.plusargs, "w") as handle:
        for number, flops, inverting, domain in chains:
            handle.write(f"+length{number}={len(flops)} +invert{number}={inverting} "
                         f"+apb{number}={int(domain == 'apb_pclk')}\n")
    if args.chains:
        with open(args.chains, "w") as handle:
            for number, flops, _, _ in chains:
                handle.write(f"{number} {' '.join(flops)}\n")
    if args.parity:
        with open(args.parity, "w") as handle:
            handle.write("".join(f"{parity}\n" for parity in parities))

    for failure in failures:
        print(f"scan_chains: FAIL {failure}")
    print(f"scan_chains: {'FAIL' if failures else 'pass'}, {len(placed)} of {len(scan_flops)} scan flops on "
          f"{CHAINS} chains, {min(lengths)} to {longest} flops, and {len(spare_flops)} spare scan flops on none")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
