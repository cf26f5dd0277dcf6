#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py   Scan chains traced through a gate-level netlist
# ===========================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

CHAINS = 16
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)|assign$")
INVERTER = re.compile(r"sg13g2_inv")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)")
FIRST_STAGE = re.compile(r"\.stage_first(\$_\w+_)?$")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
SPARE = re.compile(r"^spare_")


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_output_pins(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
            module, _, body = match.groups()
            pins = set()
            for declaration in re.finditer(r"^\s*output\b([^;]*);", body, re.M):
                names = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", " ", declaration.group(1))
                pins.update(name.strip() for name in names.split(",") if name.strip())
            outputs[module] = pins
    return outputs


def net_name(text):
    text = text.strip()
    return text.rstrip() if text.startswith("\\") else text.replace(" ", "")


def instance_name(text):
    return text.strip().replace("\\", "")


class Netlist:
    def __init__(self, path, output_pins):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body, re.M | re.S):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            name = instance_name(name)
            self.masters[name] = master
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
                if not net.strip():
                    continue
                net = net_name(net)
                pins[pin] = net
                if pin in output_pins.get(master, ()):
                    if net in self.drivers:
                        raise SystemExit("net %s has two drivers" % net)
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.pins[name] = pins

        # Plain assignments act as buffers.
        for index, match in enumerate(re.finditer(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", body, re.M)):
            name = "assign %d" % index
            target, source = net_name(match.group(1)), net_name(match.group(2))
            self.masters[name] = "assign"
            self.pins[name] = {"A": source, "X": target}
            self.drivers[target] = (name, "X")
            self.loads[source].append((name, "A"))

    def scan_flops(self):
        return [name for name, master in self.masters.items() if SCAN_FLOP.match(master)]

    def tied(self, name):
        net = self.pins[name].get("SCD", "")
        driver = self.drivers.get(net)
        return "'b" in net or (driver is not None and self.masters[driver[0]].startswith("sg13g2_tie"))


def read_report(path):
    chains = {}
    current = None
    for line in open(path):
        match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops", line)
        if match:
            current = int(match.group(1))
            chains[current] = {"domain": match.group(2), "length": int(match.group(3)), "flops": []}
        elif current is not None and line.strip():
            chains[current]["flops"].append(instance_name(line))
    return chains


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------

def clock_port(netlist, net, memo):
    path = []
    port = None
    while net is not None:
        if net in memo:
            port = memo[net]
            break
        path.append(net)
        if net in ("clk_core", "clk_reg"):
            port = net
            break
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        inst, _ = driver
        master = netlist.masters[inst]
        if PASS_THROUGH.match(master) or INVERTER.match(master):
            net = netlist.pins[inst].get("A")
        elif CLOCK_GATE.match(master):
            net = netlist.pins[inst].get("CLK")
        else:
            break
    for visited in path:
        memo[visited] = port
    return port


def followers(netlist, net):
    """Scan data pins and scan_out bits that a net reaches through buffers."""
    reached = []
    front = [(net, 0)]
    seen = set()
    while front:
        net, parity = front.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        port = PORT_BIT.match(net)
        if port and port.group(1) == "scan_out":
            reached.append(("port", int(port.group(2)), parity))
        for inst, pin in netlist.loads.get(net, []):
            master = netlist.masters[inst]
            if SCAN_FLOP.match(master) and pin == "SCD":
                reached.append(("flop", inst, parity))
            elif pin == "A" and PASS_THROUGH.match(master):
                front.append((netlist.pins[inst].get("X"), parity))
            elif pin == "A" and INVERTER.match(master):
                front.append((netlist.pins[inst].get("Y"), parity ^ 1))
    return reached


def trace_chain(netlist, chain):
    flops = []
    parity = 0
    net = "scan_in[%d]" % chain
    on_chain = set()
    while True:
        reached = followers(netlist, net)
        if not reached:
            return flops, parity, "ends after %d flops without reaching scan_out" % len(flops)
        if len(reached) > 1:
            names = ", ".join(str(item[1]) for item in reached[:3])
            return flops, parity, "forks after %d flops into %s" % (len(flops), names)
        kind, target, link_parity = reached[0]
        parity ^= link_parity
        if kind == "port":
            if target != chain:
                return flops, parity, "reaches scan_out[%d]" % target
            return flops, parity, None
        if target in on_chain:
            return flops, parity, "loops back to %s" % target
        on_chain.add(target)
        flops.append(target)
        net = netlist.pins[target].get("Q")
        if net is None:
            return flops, parity, "stops at %s, whose Q is open" % target


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--report", help="chain report of the layout flow, compared link by link")
    parser.add_argument("--cells", nargs="+", default=[os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")])
    parser.add_argument("--plusargs", help="file that receives the chain lengths for the simulation")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, read_output_pins(arguments.cells))
    report = read_report(arguments.report) if arguments.report else None
    memo = {}
    problems = []
    lengths = {}
    inverted = 0
    placed = set()

    print("%-6s %-9s %6s %9s  %s" % ("chain", "domain", "flops", "inverted", "last flop"))
    for chain in range(CHAINS):
        flops, parity, fault = trace_chain(netlist, chain)
        domains = sorted({str(clock_port(netlist, netlist.pins[flop].get("CLK"), memo)) for flop in flops})
        last = flops[-1] if flops else "-"
        print("%-6d %-9s %6d %9s  %s" % (chain, "+".join(domains) or "-", len(flops), "yes" if parity else "no", last))

        if fault:
            problems.append("chain %d %s" % (chain, fault))
        if len(domains) != 1 or domains[0] not in ("clk_core", "clk_reg"):
            problems.append("chain %d is clocked from %s" % (chain, " and ".join(domains) or "nothing"))
        if FIRST_STAGE.search(last):
            problems.append("chain %d ends on the synchroniser stage %s" % (chain, last))
        if report is not None:
            expected = report.get(chain)
            if expected is None:
                problems.append("chain %d is missing from the report" % chain)
            elif expected["flops"] != flops or expected["length"] != len(flops):
                index = next((i for i, (a, b) in enumerate(zip(expected["flops"], flops)) if a != b),
                             min(len(expected["flops"]), len(flops)))
                problems.append("chain %d differs from the report at link %d (report %d flops, netlist %d)"
                                % (chain, index, expected["length"], len(flops)))
            elif len(domains) == 1 and expected["domain"] != domains[0]:
                problems.append("chain %d is %s in the report and %s in the netlist"
                                % (chain, expected["domain"], domains[0]))
        duplicates = placed.intersection(flops)
        if duplicates:
            problems.append("chain %d shares %d flops with another chain" % (chain, len(duplicates)))
        placed.update(flops)
        lengths[chain] = expected["length"] if report is not None and expected else len(flops)
        inverted |= parity << chain

    # Spare flops are tied off and stay out of the chains.
    spares = {name for name in netlist.scan_flops() if SPARE.match(name) and netlist.tied(name)}
    missing = set(netlist.scan_flops()) - placed - spares
    if missing:
        problems.append("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))

    # Lengths for the shift simulation
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as plusargs:
            for chain in range(CHAINS):
                plusargs.write("+scan_length_%d=%d\n" % (chain, lengths[chain]))
            plusargs.write("+scan_inverted=%04x\n" % inverted)

    for problem in problems:
        print("miss: " + problem)
    print("SCAN CHAINS %s: %d chains, %d scan flops, %d tied-off spares, %d misses"
          % ("PASS" if not problems else "FAIL", CHAINS, len(placed), len(spares), len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
