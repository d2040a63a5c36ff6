#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : scan chains traced from the final netlist
# ============================================================================
import argparse
import re
import sys

CLK_CHAINS = 16
PCLK_CHAINS = 1
BALANCE = 1.10

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|inv)")
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)")
FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?(\$|$)")

STATEMENT = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*$")


def net_name(token):
    """Escaped and plain spellings of one net give the same key."""
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        self.pins = {}
        self.raw = {}
        self.ports = {}
        self.driver = {}
        self.sinks = {}
        self.aliases = {}
        self.read()

    def read(self):
        body = self.text[self.text.index(");") + 2:]
        for statement in body.split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.read_port(words[0], words[1])
            elif words[0] == "assign":
                match = ASSIGN.match(statement)
                target, source = net_name(match.group(1)), net_name(match.group(2))
                self.aliases[target] = source
                self.sinks.setdefault(source, []).append(("=", target))
            elif words[0] not in ("wire", "endmodule", "module"):
                match = STATEMENT.match(statement)
                if match:
                    self.read_instance(*match.groups())

    def read_port(self, direction, declaration):
        words = declaration.split()
        width = re.match(r"\[(\d+):(\d+)\]", words[0])
        name = words[-1]
        bits = [f"{name}[{bit}]" for bit in range(int(width.group(2)), int(width.group(1)) + 1)] if width else [name]
        for bit in bits:
            self.ports[bit] = direction
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.sinks.setdefault(bit, []).append(("port", bit))

    def read_instance(self, cell, raw_name, connections):
        name = net_name(raw_name)
        self.cells[name] = cell
        self.raw[name] = raw_name
        pins = {}
        for pin, token in PIN.findall(connections):
            if not token or token.startswith("{"):
                continue
            net = net_name(token)
            pins[pin] = net
            if pin in OUTPUT_PINS:
                self.driver[net] = (name, pin)
            else:
                self.sinks.setdefault(net, []).append((name, pin))
        self.pins[name] = pins

    def source(self, net):
        """Net behind a chain of assigns."""
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def driver_of(self, net):
        return self.driver.get(self.source(net))

    def back_through_buffers(self, net):
        """First driver that is not a buffer or inverter, and the inversions passed."""
        inverted = 0
        for _ in range(256):
            driver = self.driver_of(net)
            if driver is None or driver[0] == "port" or not BUFFER.match(self.cells[driver[0]]):
                return driver, inverted
            inverted ^= self.cells[driver[0]].startswith("sg13g2_inv")
            net = self.pins[driver[0]]["A"]
        return None, inverted

    def clock_root(self, net):
        """Clock port of a pin, back through buffers, inverters and clock gates."""
        for _ in range(256):
            driver = self.driver_of(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            cell = self.cells[driver[0]]
            if BUFFER.match(cell):
                net = self.pins[driver[0]]["A"]
            elif CLOCK_GATE.match(cell):
                net = self.pins[driver[0]]["CLK"]
            else:
                return None
        return None

    def forward(self, net, inverted=0, seen=None):
        """Scan inputs and output ports that a net reaches through buffers."""
        seen = set() if seen is None else seen
        found = []
        for sink, pin in self.sinks.get(net, []):
            if sink == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
            elif sink == "=":
                found += self.forward(pin, inverted, seen)
            elif pin == "SCD" and SCAN_FLOP.match(self.cells[sink]):
                found.append((sink, pin, inverted))
            elif pin == "A" and BUFFER.match(self.cells[sink]) and sink not in seen:
                seen.add(sink)
                output = self.pins[sink].get("X", self.pins[sink].get("Y"))
                if output is not None:
                    found += self.forward(output, inverted ^ self.cells[sink].startswith("sg13g2_inv"), seen)
        return found

    def reconnect(self, instance, pin, new_net):
        """Netlist text with one pin of one instance on another net."""
        start = re.search(re.escape(self.raw[instance]) + r"\s+\(", self.text).start()
        end = self.text.index(";", start)
        statement = self.text[start:end]
        old = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]*)\s*\)", statement)
        statement = statement[:old.start()] + f".{pin}({new_net})" + statement[old.end():]
        self.text = self.text[:start] + statement + self.text[end:]


def spelled(name):
    """A net name as the netlist spells it."""
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else "\\" + name + " "


# ============================================================================
# Chains
# ============================================================================
def trace(netlist):
    """Each chain as its flops from scan_in to scan_out, with its end and any fault."""
    chains = []
    count = sum(port.startswith("scan_in[") for port in netlist.ports)
    for chain in range(count):
        flops = []
        visited = set()
        net = f"scan_in[{chain}]"
        inverted = 0
        end = None
        fault = ""
        while True:
            reached = netlist.forward(net, inverted)
            if len(reached) != 1:
                fault = f"{'no' if not reached else len(reached)} scan loads after {flops[-1] if flops else net}"
                break
            sink, pin, inverted = reached[0]
            if sink == "port":
                end = pin
                break
            if sink in visited:
                fault = f"loops back to {sink}"
                break
            visited.add(sink)
            flops.append(sink)
            net = netlist.pins[sink]["Q"]
        chains.append({"chain": chain, "flops": flops, "end": end, "inverted": inverted, "fault": fault})
    return chains


def report(netlist, chains):
    failures = 0

    def result(name, ok, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name:<22} {detail}")
        failures += not ok

    # Chain table
    print(f"{'chain':<6}{'domain':<8}{'length':>7}  {'end':<14}last flop")
    on_chain = {}
    for entry in chains:
        domains = {netlist.clock_root(netlist.pins[flop]["CLK"]) for flop in entry["flops"]}
        entry["domain"] = "/".join(sorted(str(domain) for domain in domains)) or "-"
        entry["enable_bad"] = [flop for flop in entry["flops"]
                               if netlist.back_through_buffers(netlist.pins[flop]["SCE"]) != (("port", "scan_en"), 0)]
        last = entry["flops"][-1] if entry["flops"] else "-"
        print(f"{entry['chain']:<6}{entry['domain']:<8}{len(entry['flops']):>7}  {str(entry['end']):<14}{last}")
        for flop in entry["flops"]:
            on_chain.setdefault(flop, []).append(entry["chain"])

    # Structure
    clk_count = sum(entry["domain"] == "clk" for entry in chains)
    pclk_count = sum(entry["domain"] == "pclk" for entry in chains)
    outputs = sum(port.startswith("scan_out[") for port in netlist.ports)
    result("chain_count", len(chains) == outputs == CLK_CHAINS + PCLK_CHAINS and clk_count == CLK_CHAINS
           and pclk_count == PCLK_CHAINS,
           f"{len(chains)} scan inputs, {outputs} scan outputs, {clk_count} chains on clk, {pclk_count} on pclk")

    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    broken = [f"chain {entry['chain']} {entry['fault']}" for entry in chains if entry["fault"]]
    crossed = [f"chain {entry['chain']} ends on {entry['end']}" for entry in chains
               if entry["end"] and entry["end"] != f"scan_out[{entry['chain']}]"]
    result("chains_traced", not broken and not crossed, "; ".join(broken + crossed) or
           f"{len(chains)} chains from scan_in to their own scan_out")

    missed = [flop for flop in scan_flops if flop not in on_chain]
    shared = [flop for flop, members in on_chain.items() if len(members) > 1]
    result("flops_on_chains", not missed and not shared,
           f"{len(scan_flops)} scan flops, {len(missed)} off every chain, {len(shared)} on two"
           + (f" (first off: {missed[0]})" if missed else ""))

    wanted = ["clk"] * CLK_CHAINS + ["pclk"] * PCLK_CHAINS
    mixed = [f"chain {entry['chain']} on {entry['domain']}" for entry, domain in zip(chains, wanted)
             if entry["domain"] != domain]
    result("chain_domains", not mixed, "; ".join(mixed) or
           "scan_in[15:0] on clk and scan_in[16] on pclk, each chain in one domain")

    lengths = [len(entry["flops"]) for entry in chains]
    shortest, longest = min(lengths[:CLK_CHAINS]), max(lengths[:CLK_CHAINS])
    result("clk_chain_balance", shortest > 0 and longest <= BALANCE * shortest,
           f"{shortest} to {longest} flops ({100.0 * (longest - shortest) / max(shortest, 1):.1f}% spread), "
           f"pclk chain {sum(lengths[CLK_CHAINS:])}")

    enable = [f"chain {entry['chain']} {len(entry['enable_bad'])} flops" for entry in chains if entry["enable_bad"]]
    result("scan_enable", not enable, "; ".join(enable) or "SCE of every chain flop from scan_en")

    stages = sorted(name for name in scan_flops if FIRST_STAGE.search(name))
    ends = [f"chain {entry['chain']} ends on {entry['flops'][-1]}" for entry in chains
            if entry["flops"] and FIRST_STAGE.search(entry["flops"][-1])]
    result("chain_ends", not ends, "; ".join(ends) or f"no chain ends on one of the {len(stages)} first stages")

    inverting = [f"chain {entry['chain']}" for entry in chains if entry["inverted"]]
    print(f"note first stages: {', '.join(stage.split('$')[0] for stage in stages)}")
    print(f"note inverting chains: {', '.join(inverting) or 'none'}")
    return failures


def write_lengths(chains, path):
    """One line per chain for the testbench: length, then 1 if the chain inverts."""
    with open(path, "w") as handle:
        for entry in chains:
            handle.write(f"{len(entry['flops']):x} {entry['inverted']:x}\n")


# ============================================================================
# Damaged copy for the self-test
# ============================================================================
def damage(netlist, chains, kind):
    """Two links swapped between chains 3 and 12, or one link of chain 5 cut."""
    if kind == "swap":
        first = chains[3]["flops"][len(chains[3]["flops"]) // 2]
        second = chains[12]["flops"][len(chains[12]["flops"]) // 3]
        first_net = netlist.pins[first]["SCD"]
        second_net = netlist.pins[second]["SCD"]
        netlist.reconnect(first, "SCD", spelled(second_net))
        netlist.reconnect(second, "SCD", spelled(first_net))
        return f"scan inputs of {first} (chain 3) and {second} (chain 12) swapped"
    victim = chains[5]["flops"][len(chains[5]["flops"]) // 2]
    netlist.reconnect(victim, "SCD", "")
    return f"scan input of {victim} (chain 5) left open"


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist, or damage a copy of it.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trace")
    command.add_argument("netlist")
    command.add_argument("--lengths", help="chain table for the testbench")
    command = commands.add_parser("damage")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--kind", choices=("swap", "cut"), default="swap")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    chains = trace(netlist)

    if arguments.command == "trace":
        failures = report(netlist, chains)
        if arguments.lengths:
            write_lengths(chains, arguments.lengths)
        print(f"SCAN TRACE {'PASS' if failures == 0 else 'FAIL'} ({failures} checks failed)")
        return 1 if failures else 0

    print(f"damaged copy: {damage(netlist, chains, arguments.kind)}")
    with open(arguments.output, "w") as handle:
        handle.write(netlist.text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
