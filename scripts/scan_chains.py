#!/usr/bin/env python3
"""Scan chains of a layout netlist"""

import argparse
import json
import random
import re
import sys
from pathlib import Path

CHANNEL = "remap_channel"
ENGINE = "remap_engine"
CHANNEL_CHAINS = 4
ENGINE_CHAINS = 20
LENGTH_MARGIN = 8


class NetlistError(Exception):
    pass


# Netlist reader
TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|[()\[\]{},.;:=#]",
    re.S,
)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for name in self.port_order if self.ports[name] == direction for bit in self.bits(name)]


class Parser:
    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*", "(*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.name(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(self.name(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    signal = self.name(self.take())
                    if span:
                        module.ranges[signal] = span
                    if token != "wire":
                        module.ports[signal] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(target, source))
            else:
                module.instances.append(self.instance(module, token))

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameterized instance of {cell} in {module.name}")
        name = self.name(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.name(self.take())
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        return cell, name, pins

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return self.constant(token)
        signal = self.name(token)
        if self.peek() != "[" or token.startswith("\\"):
            return module.bits(signal)
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take(":")
            last = int(self.take())
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{signal}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{signal}[{first}]"]

    @staticmethod
    def constant(token):
        width, value = token.split("'")
        base, digits = value[0].lower(), value[1:].replace("_", "")
        if base != "b":
            digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
        digits = digits.rjust(int(width), "0")[-int(width):]
        return [f"1'b{digit}" for digit in digits]


def read_netlist(path):
    if not Path(path).is_file():
        raise NetlistError(f"netlist {path} is missing")
    return Parser(path).parse()


# Cell classes
def is_scan_flop(cell):
    return re.match(r"SDF[HL]x\d+_ASAP7_75t_", cell) is not None


def is_lockup(cell):
    return re.match(r"DLLx\d+_ASAP7_75t_", cell) is not None


def is_buffer(cell):
    return re.match(r"(BUFx\w+|HB\dx\w+)_ASAP7_75t_", cell) is not None


def is_inverter(cell):
    return re.match(r"INVx\w+_ASAP7_75t_", cell) is not None


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


class Chains:
    """Structural chain trace of one module, from each scan_out bit back to scan_in"""

    def __init__(self, module, partitions=None):
        self.module = module
        self.partitions = partitions or {}
        self.drivers = {}
        self.flops = {}
        self.faults = []
        for port in module.port_bits("input"):
            self.drive(port, ("port", port))
        for cell, name, pins in module.instances:
            if is_scan_flop(cell):
                self.flops[name] = cell
            if cell in self.partitions:
                self.drive_partition(cell, name, pins)
                continue
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS:
                    for bit in bits:
                        self.drive(bit, ("cell", cell, name, pin, pins))
        for target, source in module.assigns:
            self.drive(target, ("assign", source))

    def drive(self, net, driver):
        if net in self.drivers:
            self.faults.append(f"net {net} has two drivers")
        self.drivers[net] = driver

    def drive_partition(self, cell, name, pins):
        definition = self.partitions[cell].module
        outputs = {pin for pin in definition.port_order if definition.ports[pin] == "output"}
        for pin, bits in pins.items():
            if pin in outputs and bits:
                port_bits = definition.bits(pin)
                if len(port_bits) != len(bits):
                    raise NetlistError(f"{name}.{pin} connects {len(bits)} bits to a {len(port_bits)}-bit port")
                for port_bit, bit in zip(port_bits, bits):
                    self.drive(bit, ("partition", cell, name, port_bit, pins))

    def trace(self, index, limit):
        """Follow scan_out[index] back to a scan input, return the chain's figures"""
        chain = {"flops": 0, "lockups": 0, "inverters": 0, "members": [], "source": None, "fault": None}
        net = f"scan_out[{index}]"
        for _ in range(limit):
            driver = self.drivers.get(net)
            if driver is None:
                chain["fault"] = f"net {net} has no driver"
                return chain
            kind = driver[0]
            if kind == "port":
                chain["source"] = driver[1]
                return chain
            if kind == "assign":
                net = driver[1]
                continue
            if kind == "partition":
                _, cell, name, port_bit, pins = driver
                match = re.fullmatch(r"scan_out\[(\d+)\]", port_bit)
                if not match:
                    chain["fault"] = f"net {net} comes from {name}.{port_bit}, not a scan output"
                    return chain
                inner = self.partitions[cell].chains[int(match.group(1))]
                if inner["fault"] or inner["source"] != f"scan_in[{match.group(1)}]":
                    chain["fault"] = f"{name} chain {match.group(1)} is broken"
                    return chain
                chain["flops"] += inner["flops"]
                chain["lockups"] += inner["lockups"]
                chain["inverters"] += inner["inverters"]
                chain["members"].append(f"{name}/{match.group(1)}")
                scan_in = self.partitions[cell].module.bits("scan_in")
                bits = pins.get("scan_in", [])
                if len(bits) != len(scan_in):
                    chain["fault"] = f"{name}.scan_in is not connected in full"
                    return chain
                net = bits[scan_in.index(port_bit.replace("scan_out", "scan_in"))]
                continue
            _, cell, name, pin, pins = driver
            if is_scan_flop(cell) and pin == "QN":
                chain["flops"] += 1
                chain["members"].append(name)
                net = self.single(pins, "SI")
            elif is_lockup(cell) and pin == "Q":
                chain["lockups"] += 1
                net = self.single(pins, "D")
            elif is_buffer(cell) and pin == "Y":
                net = self.single(pins, "A")
            elif is_inverter(cell) and pin == "Y":
                chain["inverters"] += 1
                net = self.single(pins, "A")
            else:
                chain["fault"] = f"net {net} comes from {name}.{pin} ({cell}), which cannot carry a chain"
                return chain
            if net is None:
                chain["fault"] = f"{name} has no input net on its chain pin"
                return chain
        chain["fault"] = f"no scan input within {limit} cells, the chain loops"
        return chain

    @staticmethod
    def single(pins, pin):
        bits = pins.get(pin, [])
        return bits[0] if len(bits) == 1 and not bits[0].startswith("1'b") else None

    def trace_all(self, count):
        limit = 4 * (len(self.module.instances) + 1)
        self.chains = [self.trace(index, limit) for index in range(count)]
        seen = {}
        for index, chain in enumerate(self.chains):
            expected = f"scan_in[{index}]"
            if chain["fault"] is None and chain["source"] != expected:
                chain["fault"] = f"starts at {chain['source']}, not {expected}"
            for member in chain["members"]:
                if member in seen:
                    chain["fault"] = chain["fault"] or f"{member} is also on chain {seen[member]}"
                seen[member] = index
        self.missing = sorted(name for name in self.flops if name not in seen)
        return self.chains


# Chain report of the flow
REPORT_ROW = re.compile(r"(scan|scan_in|scan_out)\[(\d+)\]\s+(\d+) flops\s+(\d+) lockups\s+(.*)")
REPORT_ENDS = re.compile(r"first (\S+)\s+last (\S+)")
REPORT_TAIL = re.compile(r"tail (\S+) for (\S+)/scan_out\[(\d+)\]")
REPORT_HEAD = re.compile(r"head (\S+) for (\S+)/scan_in\[(\d+)\]")


def read_report(path, count):
    """Chains of a scan_chains.rpt by scan port"""
    if not Path(path).is_file():
        raise NetlistError(f"chain report {path} is missing")
    rows = {}
    heads = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = REPORT_ROW.fullmatch(line.strip())
        kind = match.group(1) if match else None
        ends = REPORT_ENDS.fullmatch(match.group(5)) if kind == "scan" else None
        tail = REPORT_TAIL.fullmatch(match.group(5)) if kind == "scan_out" else None
        head = REPORT_HEAD.fullmatch(match.group(5)) if kind == "scan_in" else None
        if not (ends or tail or head):
            raise NetlistError(f"{path}:{number}: unparsed line '{line.strip()}'")
        port = int(match.group(2))
        if head:
            if port in heads:
                raise NetlistError(f"{path}:{number}: scan_in[{port}] has two heads")
            if (int(match.group(3)), int(match.group(4))) != (1, 0):
                raise NetlistError(f"{path}:{number}: a head is one flop without lockups")
            heads[port] = (head.group(1).replace("\\", ""), (head.group(2), int(head.group(3))))
            continue
        if port in rows:
            raise NetlistError(f"{path}:{number}: scan port {port} listed twice")
        row = {"length": int(match.group(3)), "lockups": int(match.group(4)), "partition": None, "head": None}
        if ends:
            row["first"], row["last"] = (name.replace("\\", "") for name in ends.groups())
        else:
            row["first"] = row["last"] = tail.group(1).replace("\\", "")
            row["partition"] = (tail.group(2), int(tail.group(3)))
        rows[port] = row
    if sorted(rows) != list(range(count)):
        raise NetlistError(f"{path}: lists scan ports {sorted(rows)}, expected 0 to {count - 1}")

    # Put each head in front of its partition chain
    for port, (name, partition) in sorted(heads.items()):
        row = rows.get(port)
        if row is None or row["partition"] is None:
            raise NetlistError(f"{path}: scan_in[{port}] has a head but no partition chain")
        if partition != row["partition"]:
            raise NetlistError(f"{path}: the head of scan_in[{port}] feeds {partition[0]} chain {partition[1]}, "
                               f"its tail ends {row['partition'][0]} chain {row['partition'][1]}")
        row["length"] += 1
        row["head"] = row["first"] = name
    return [rows[port] for port in range(count)]


# Stimulus
def flush_bit(cycle):
    return (cycle >> 1) & 1


def make_stimulus(chains, flush, random_cycles, seed):
    generator = random.Random(seed)
    total = 2 * flush + random_cycles
    columns = []
    for _ in range(chains):
        column = [flush_bit(cycle) for cycle in range(total)]
        for cycle in range(flush, flush + random_cycles):
            column[cycle] = generator.getrandbits(1)
        columns.append(column)
    return columns


def write_columns(path, columns):
    cycles = len(columns[0])
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(columns[chain][cycle]) for chain in reversed(range(len(columns)))) + "\n")


def read_trace(path, chains, cycles):
    if not Path(path).is_file():
        raise NetlistError(f"trace {path} is missing")
    lines = Path(path).read_text().split()
    if len(lines) != cycles or any(len(line) != chains for line in lines):
        raise NetlistError(f"trace {path} has {len(lines)} lines, expected {cycles} of {chains} bits")
    return [[line[chains - 1 - chain].lower() for line in lines] for chain in range(chains)]


def measure(stimulus, output, limit):
    """Smallest length and inversion under which the output repeats the stimulus"""
    cycles = len(stimulus)
    for length in range(1, limit + 1):
        for inverted in (0, 1):
            if all(output[cycle] == str(stimulus[cycle - length + 1] ^ inverted) for cycle in range(length - 1, cycles)):
                return length, inverted
    return None, None


# Commands
def prepare(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    level = arguments.level

    # Read the netlists and trace the chains
    print(f"scan chains: reading {arguments.netlist}", flush=True)
    modules = read_netlist(arguments.netlist)
    if level not in modules:
        raise NetlistError(f"{arguments.netlist} defines no module {level}")
    partitions = {}
    channel_report = None
    if level == ENGINE:
        print(f"scan chains: reading {arguments.channel_netlist}", flush=True)
        channel_modules = read_netlist(arguments.channel_netlist)
        if CHANNEL not in channel_modules:
            raise NetlistError(f"{arguments.channel_netlist} defines no module {CHANNEL}")
        if CHANNEL in modules:
            raise NetlistError(f"{arguments.netlist} defines {CHANNEL} itself, expected a black box")
        partition = Chains(channel_modules[CHANNEL])
        partition.trace_all(CHANNEL_CHAINS)
        partitions[CHANNEL] = partition
        channel_report = read_report(arguments.channel_report, CHANNEL_CHAINS)
    module = modules[level]
    count = ENGINE_CHAINS if level == ENGINE else CHANNEL_CHAINS
    for port in ("scan_in", "scan_out"):
        if len(module.bits(port)) != count:
            raise NetlistError(f"{level} has no {count}-bit {port} port")
    chains = Chains(module, partitions)
    chains.trace_all(count)
    report = read_report(arguments.report, count)

    # Expected figures of each chain
    # The engine's report counts a partition chain's head and tail flops only, so the
    # partition's own report supplies the rest.
    expected = []
    for index, row in enumerate(report):
        chain = chains.chains[index]
        length, lockups, notes = row["length"], row["lockups"], []
        ends = (chain["members"][-1], chain["members"][0]) if chain["members"] else (None, None)
        if row["partition"]:
            instance, inner = row["partition"]
            length += channel_report[inner]["length"]
            lockups += channel_report[inner]["lockups"]
            members = [row["last"], f"{instance}/{inner}"] + ([row["head"]] if row["head"] else [])
            if chain["fault"] is None and chain["members"] != members:
                notes.append(f"runs through {' '.join(reversed(chain['members']))}, "
                             f"the report through {' '.join(reversed(members))}")
            ends = (row["first"], row["last"])
        if chain["fault"] is None and ends != (row["first"], row["last"]):
            notes.append(f"runs from {ends[0]} to {ends[1]}, the report from {row['first']} to {row['last']}")
        expected.append({"length": length, "lockups": lockups, "notes": notes})
    partition_instances = sum(1 for cell, _, _ in module.instances if cell == CHANNEL)
    instance_flops = len(partitions[CHANNEL].flops) if partitions else 0
    flops = len(chains.flops) + partition_instances * instance_flops

    faults = list(chains.faults)
    for name, partition in partitions.items():
        faults += [f"{name}: {fault}" for fault in partition.faults]
        faults += [f"{name} chain {index}: {chain['fault']}" for index, chain in enumerate(partition.chains) if chain["fault"]]
        if partition.missing:
            faults.append(f"{name}: {len(partition.missing)} scan flops on no chain, first {partition.missing[0]}")
    if chains.missing:
        faults.append(f"{len(chains.missing)} scan flops on no chain, first {chains.missing[0]}")

    # Stimulus long enough to fill and empty the longest chain
    longest = max([row["length"] for row in expected] + [chain["flops"] for chain in chains.chains])
    flush = longest + LENGTH_MARGIN
    random_cycles = max(longest, 256)
    columns = make_stimulus(count, flush, random_cycles, arguments.seed)
    write_columns(work / "stimulus.txt", columns)

    # Testbench instance
    clock = "scan_clk" if level == ENGINE else "clk_core"
    tied = {"scan_clk": "1'b0", "clk_core": "1'b0", "rst_n": "1'b1"}
    connections = []
    for port in module.port_order:
        if port == clock:
            connections.append(f".{port}(clock)")
        elif port in ("test_mode", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif module.ports[port] == "input":
            connections.append(f".{port}({tied.get(port, chr(39) + '0')})")
        else:
            connections.append(f".{port}()")
    (work / "scan_dut.svh").write_text(f"  {level} dut (\n    " + ",\n    ".join(connections) + "\n  );\n")

    summary = {
        "level": level,
        "chains": count,
        "flush": flush,
        "random": random_cycles,
        "cycles": len(columns[0]),
        "flops": flops,
        "expected": expected,
        "structure": [
            {key: chain[key] for key in ("flops", "lockups", "inverters", "fault")} for chain in chains.chains
        ],
        "faults": faults,
    }
    (work / "chains.json").write_text(json.dumps(summary, indent=1))
    (work / "cycles.txt").write_text(f"{len(columns[0])}\n")
    print(f"scan chains: {count} chains, {flops} scan flops in the netlist, {len(columns[0])} shift cycles", flush=True)


def check(arguments):
    work = Path(arguments.work)
    summary = json.loads((work / "chains.json").read_text())
    count = summary["chains"]
    cycles = summary["cycles"]
    stimulus = [[int(bit) for bit in column] for column in read_trace(work / "stimulus.txt", count, cycles)]
    traces = [read_trace(path, count, cycles) for path in arguments.traces]
    limit = summary["flush"] + 1
    faults = list(summary["faults"])

    # Per chain
    rows = []
    measured_total = 0
    for index in range(count):
        structure = summary["structure"][index]
        expected = summary["expected"][index]["length"]
        lockups = summary["expected"][index]["lockups"]
        results = [measure(stimulus[index], trace[index], limit) for trace in traces]
        length, inverted = results[0]
        problems = list(summary["expected"][index]["notes"])
        if structure["fault"]:
            problems.append(structure["fault"])
        elif structure["lockups"] != lockups:
            problems.append(f"{structure['lockups']} lockups, the report gives {lockups}")
        if any(result != results[0] for result in results):
            problems.append("the output differs between power-up states")
        if length is None:
            unknown = None
            if expected >= 1:
                unknown = next((cycle for cycle in range(expected - 1, cycles) if traces[0][index][cycle] not in "01"), None)
            problems.append(f"X on scan_out at cycle {unknown}" if unknown is not None else "the output never repeats scan_in")
        else:
            measured_total += length
            if length != expected:
                problems.append(f"length {length}, the report gives {expected}")
            if length != structure["flops"]:
                problems.append(f"length {length}, the netlist has {structure['flops']} flops on the chain")
            polarity = (structure["flops"] + structure["inverters"]) % 2
            if inverted != polarity:
                problems.append("inversion differs from the netlist")
        rows.append((index, length, expected, structure["flops"], structure["lockups"], inverted, problems))

    # Table
    print(f"{'chain':>5} {'length':>7} {'report':>7} {'netlist':>7} {'lockups':>7} {'inverted':>8}  result")
    for index, length, expected, flops, lockups, inverted, problems in rows:
        shown = "-" if length is None else str(length)
        flipped = "-" if inverted is None else ("yes" if inverted else "no")
        result = "pass" if not problems else "FAIL " + "; ".join(problems)
        print(f"{index:>5} {shown:>7} {expected:>7} {flops:>7} {lockups:>7} {flipped:>8}  {result}")
        faults += [f"chain {index}: {problem}" for problem in problems]

    # Every scan flop exactly once
    if measured_total != summary["flops"]:
        faults.append(f"the chains hold {measured_total} flops, the netlist has {summary['flops']} scan flops")
    print(f"total {measured_total} flops on chains, {summary['flops']} scan flops in the netlist")
    for fault in summary["faults"]:
        print(f"FAIL {fault}")
    if faults:
        print(f"SCAN SHIFT FAIL {summary['level']}: {len(faults)} faults")
        return 1
    print(f"SCAN SHIFT PASS {summary['level']}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("level", choices=(CHANNEL, ENGINE))
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--report", required=True)
    setup.add_argument("--channel-netlist")
    setup.add_argument("--channel-report")
    setup.add_argument("--work", required=True)
    setup.add_argument("--seed", type=int, default=1)
    verdict = commands.add_parser("check")
    verdict.add_argument("--work", required=True)
    verdict.add_argument("traces", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            if arguments.level == ENGINE and not (arguments.channel_netlist and arguments.channel_report):
                raise NetlistError("the engine needs --channel-netlist and --channel-report")
            prepare(arguments)
            return 0
        return check(arguments)
    except NetlistError as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
