#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

CHAIN_CLOCKS = {chain: "clk" for chain in range(15)} | {15: "ctl_clk"}
SHIFT_INPUTS = {"scan_en": 1, "scan_mode": 1, "rst_n": 1, "ctl_rst_n": 1}
EXTRA_CYCLES = 64

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_\w+$")
AND_GATE = re.compile(r"^AND2\w+_ASAP7_75t_\w+$")
SPARE = re.compile(r"^spare_")
FLAVOUR = re.compile(r"\b(\w+)_ASAP7_75t_(L|SL)\b")
PHYSICAL = re.compile(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\s*$", flags=re.M)

CHECKS = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
CELL_MODELS = [KIT / "verilog/stdcell" / name for name in (
    "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v")] + [CHECKS / "cells.v", CHECKS / "macros.v"]


class CheckFailed(Exception):
    pass


# NETLIST
def net_name(text):
    text = text.strip()
    return text if not text.startswith("\\") else text.split()[0]


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    found = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not found:
        raise CheckFailed(f"{path} has no module {top}")
    ports = {}
    widths = {}
    instances = {}
    aliases = {}
    for statement in found.group(1).split(";"):
        statement = statement.strip()
        declaration = re.match(r"^(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, flags=re.S)
        if declaration:
            direction, bus, high, low, names = declaration.groups()
            for name in (net_name(name) for name in names.split(",")):
                width = abs(int(high) - int(low)) + 1 if bus else 1
                widths[name] = (width, direction)
                if bus:
                    for bit in range(width):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
            continue
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        cell = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
        if cell and cell.group(1) not in ("wire", "module"):
            pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^(){}]*)\)", cell.group(3))
                    if net.strip()}
            instances[net_name(cell.group(2))] = (cell.group(1), pins)
    return ports, widths, instances, aliases


class Netlist:
    def __init__(self, path, top):
        self.ports, self.widths, self.instances, aliases = read_netlist(path, top)
        self.root = {}
        for left, right in aliases.items():
            self.root[self.find(left)] = self.find(right)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for port in self.ports:
            self.port_of.setdefault(self.find(port), []).append(port)

    def find(self, net):
        while net in self.root and self.root[net] != net:
            net = self.root[net]
        return net

    def pin(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.find(net)

    # Clock root through buffers, inverters and clock gates
    def clock_port(self, net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            inputs = [port for port in self.port_of.get(net, []) if self.ports[port] == "input"]
            if inputs:
                return inputs[0]
            if net not in self.driver:
                return None
            instance, _ = self.driver[net]
            cell = self.instances[instance][0]
            if CLOCK_GATE.match(cell):
                net = self.pin(instance, "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin(instance, "A")
            else:
                return None
        return None

    # Scan inputs and scan outputs that a net reaches through buffers, inverters
    # and the AND gates that hold scan_out at 0 while scan_en is low
    def reach(self, net, inversions=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = [("port", port, inversions) for port in self.port_of.get(net, []) if port.startswith("scan_out[")]
        for instance, pin in self.loads.get(net, []):
            cell = self.instances[instance][0]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = self.pin(instance, "Y")
                if output is not None:
                    found += self.reach(output, inversions + bool(INVERTER.match(cell)), seen)
            elif AND_GATE.match(cell) and pin in ("A", "B"):
                other = self.pin(instance, "B" if pin == "A" else "A")
                output = self.pin(instance, "Y")
                if other is not None and output is not None and self.clock_port(other) == "scan_en":
                    found += self.reach(output, inversions, seen)
        return found


# CHAIN TRACE
def trace(netlist, chain):
    start = f"scan_in[{chain}]"
    if netlist.ports.get(start) != "input":
        raise CheckFailed(f"the netlist has no input {start}")
    net = netlist.find(start)
    flops = []
    inversions = 0
    last = start
    while True:
        found = netlist.reach(net)
        if not found:
            raise CheckFailed(f"chain {chain} is broken after {last}: it reaches no scan input and no scan output")
        if len(found) > 1:
            names = ", ".join(item[1] for item in found[:4])
            raise CheckFailed(f"chain {chain} forks after {last} into {names}")
        kind, name, inverted = found[0]
        inversions += inverted
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise CheckFailed(f"chain {chain} from {start} ends at {name}")
            if not flops:
                raise CheckFailed(f"chain {chain} holds no flop")
            return flops, inversions
        if name in flops:
            raise CheckFailed(f"chain {chain} loops back to {name}")
        flops.append(name)
        inversions += 1
        last = name
        net = netlist.pin(name, "QN")
        if net is None:
            raise CheckFailed(f"chain {chain} is broken at {name}, whose QN is open")


def check_structure(netlist):
    chains = {}
    for chain, clock in CHAIN_CLOCKS.items():
        flops, inversions = trace(netlist, chain)
        for flop in flops:
            port = netlist.clock_port(netlist.pin(flop, "CLK"))
            if port != clock:
                raise CheckFailed(f"chain {chain} crosses domains: {flop} is clocked from {port}, not {clock}")
        chains[chain] = (flops, inversions)

    on_chains = {flop for flops, _ in chains.values() for flop in flops}
    if len(on_chains) != sum(len(flops) for flops, _ in chains.values()):
        raise CheckFailed("a scan flop is on two chains")
    # The spare flops have every input tied low in their groups and join no chain.
    left = sorted(name for name, (cell, _) in netlist.instances.items()
                  if SCAN_FLOP.match(cell) and name not in on_chains)
    spares = [name for name in left if SPARE.match(name)]
    left = [name for name in left if not SPARE.match(name)]
    if left:
        raise CheckFailed(f"scan flops on no chain: {len(left)}, for example {left[0]}")

    # Chains of one clock share its flops evenly, so the longest sets the shift time.
    for clock in set(CHAIN_CLOCKS.values()):
        lengths = [len(chains[chain][0]) for chain in CHAIN_CLOCKS if CHAIN_CLOCKS[chain] == clock]
        if max(lengths) - min(lengths) > 1:
            raise CheckFailed(f"the {clock} chains are not balanced: lengths {min(lengths)} to {max(lengths)}")
    return chains, spares


# TESTBENCH
def write_testbench(netlist, top, patterns, cycles, path):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (width, direction) in sorted(netlist.widths.items()):
        declaration = "wire" if direction == "output" else "reg"
        value = "" if direction == "output" else f" = {SHIFT_INPUTS.get(name, 0)}"
        lines.append(f"  {declaration} [{width - 1}:0] {name}{value};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name in sorted(netlist.widths))});")
    lines.append("  always #5 clk = ~clk;")
    lines.append("  always #5 ctl_clk = ~ctl_clk;")
    for chain, bits in patterns.items():
        lines.append(f"  localparam [{cycles - 1}:0] PATTERN_{chain} = {cycles}'b{''.join(map(str, reversed(bits)))};")
    lines += ["  integer cycle;",
              "  initial begin",
              f"    for (cycle = 0; cycle < {cycles + 1}; cycle = cycle + 1) begin",
              "      #1 $display(\"shift %0d %b\", cycle, scan_out);"]
    lines += [f"      scan_in[{chain}] = cycle < {cycles} ? PATTERN_{chain}[cycle] : 1'b0;" for chain in patterns]
    lines += ["      #9;", "    end", "    $finish;", "  end", "endmodule", ""]
    path.write_text("\n".join(lines))


def run(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise CheckFailed(f"{command[0]} did not start: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckFailed(f"{command[0]} failed, see {log}")
    return result.stdout


def simulate(netlist_path, testbench, work):
    # Taps, fill and decap have no pins, and the kit has Verilog for RVT cells only.
    renamed = work / "netlist.v"
    renamed.write_text(FLAVOUR.sub(r"\1_ASAP7_75t_R", PHYSICAL.sub("", netlist_path.read_text())))
    for model in CELL_MODELS:
        if not model.exists():
            raise CheckFailed(f"no cell model {model}")
    binary = work / "scan_shift.vvp"
    if binary.exists():
        binary.unlink()
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(binary), str(testbench), str(renamed)]
        + [str(model) for model in CELL_MODELS], work / "iverilog.log")
    output = run(["vvp", "-n", str(binary)], work / "vvp.log")
    samples = {}
    for cycle, bits in re.findall(r"^shift (\d+) ([01xzXZ]+)$", output, flags=re.M):
        samples[int(cycle)] = bits[::-1].lower()
    return samples


# COMPARISON
def compare(chain, length, inversions, bits, samples, cycles):
    for cycle in range(cycles + 1):
        if cycle not in samples:
            raise CheckFailed(f"the simulation gave no sample for cycle {cycle}")
        seen = samples[cycle][chain]
        if cycle < length:
            if seen in ("0", "1"):
                raise CheckFailed(f"chain {chain}: scan_out[{chain}] is already {seen} after {cycle} shifts, "
                                  f"but the chain holds {length} flops that start unknown")
            continue
        expected = str(bits[cycle - length] ^ (inversions % 2))
        if seen != expected:
            raise CheckFailed(f"chain {chain}: scan_out[{chain}] is {seen} after {cycle} shifts, expected {expected} "
                              f"for {length} flops and {inversions} inversions")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("work", type=Path)
    parser.add_argument("--top", default="farad_mle")
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)
    report = arguments.work / "scan_shift.txt"
    report.unlink(missing_ok=True)
    lines = [f"{arguments.netlist}, shift with scan_en and scan_mode at 1, both clocks at 10 ns"]
    try:
        if not arguments.netlist.exists():
            raise CheckFailed(f"no netlist {arguments.netlist}")
        netlist = Netlist(arguments.netlist, arguments.top)
        chains, spares = check_structure(netlist)

        cycles = max(len(flops) for flops, _ in chains.values()) + EXTRA_CYCLES
        patterns = {}
        for chain in chains:
            generator = random.Random(chain)
            patterns[chain] = [generator.getrandbits(1) for _ in range(cycles)]
        testbench = arguments.work / "scan_shift_tb.v"
        write_testbench(netlist, arguments.top, patterns, cycles, testbench)
        samples = simulate(arguments.netlist, testbench, arguments.work)

        lines.append(f"{'chain':>5} {'clock':<8} {'flops':>6} {'inversions':>10}  first and last flop")
        for chain, (flops, inversions) in chains.items():
            compare(chain, len(flops), inversions, patterns[chain], samples, cycles)
            lines.append(f"{chain:>5} {CHAIN_CLOCKS[chain]:<8} {len(flops):>6} {inversions:>10}  {flops[0]} ... {flops[-1]}")
        lines.append(f"ok   {len(chains)} chains shift {cycles} cycles as traced, "
                     f"{sum(len(flops) for flops, _ in chains.values())} scan flops in all")
        if spares:
            lines.append(f"     {len(spares)} spare flops outside the chains, {spares[0]} to {spares[-1]}")
        passed = True
    except CheckFailed as failure:
        lines.append(f"FAIL scan: {failure}")
        passed = False
    # Escaped names lose their backslash, which only the Verilog parser needs.
    text = "\n".join(lines).replace("\\", "") + "\n"
    report.write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
