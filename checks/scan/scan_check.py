import argparse
import fnmatch
import os
import random
import re
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

from netlist import Design, NetlistError, display, read_interfaces, read_netlist, write_module

KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
KIT_SUFFIX = re.compile(r"^(.+)_ASAP7_75t_(R|L|SL)$")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
WALK = 16

# The kit models have no delays, so a flop whose clock arrives a few zero-time gates after its neighbour's would take
# the neighbour's new value. Flop outputs are held back by 20 ps, which no clock tree reaches in zero-time gates.
CLOCK_TO_OUTPUT = "0.02"


class CannotRun(Exception):
    pass


def kit_base(master):
    match = KIT_SUFFIX.match(master)
    return match.group(1) if match else None


def cell_kind(master, blocks):
    if master in blocks:
        return "block"
    base = kit_base(master)
    if base is None:
        return "macro"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith("SDF"):
        return "scan"
    if base.startswith(("DFF", "DHL", "DLL")):
        return "register"
    return "logic"


# CHAIN TRACE

@dataclass
class Chain:
    index: int
    length: int = 0
    inverting: bool = False
    domain: str | None = None
    last_flop: str | None = None
    segments: list = field(default_factory=list)
    flops: list = field(default_factory=list)  # instance indices of the chain's own flops, in shift order
    blocks: list = field(default_factory=list)  # (block instance index, block chain index)
    errors: list = field(default_factory=list)

    def describe(self):
        text = f"{self.length} flops"
        if self.segments:
            text += " (" + ", ".join(self.segments) + ")"
        text += ", inverting" if self.inverting else ", non-inverting"
        return text + f", {self.domain or 'no clock'}"


# Scan structure of one module, the chains of its blocks already traced
class Level:
    def __init__(self, design, blocks, options):
        self.design = design
        self.blocks = blocks
        self.options = options
        self.kinds = [cell_kind(instance.master, blocks) for instance in design.instances]
        self.sources = {}
        self.chain_results = []

    def name(self, index):
        return display(self.design.instances[index].name)

    # A driver is followed back through buffers and inverters, and through clock gates when asked.
    def source(self, net, through_gates):
        parity = 0
        seen = set()
        while True:
            if net is None:
                return None, parity, "unconnected"
            if net.name in seen:
                return None, parity, f"a loop at {display(net.name)}"
            seen.add(net.name)
            if len(net.drivers) != 1:
                count = len(net.drivers)
                return None, parity, f"{display(net.name)} has {count} drivers" if count else \
                    f"{display(net.name)} is undriven"
            driver = net.drivers[0]
            if driver.instance < 0:
                return driver.pin, parity, None
            kind = self.kinds[driver.instance]
            if kind in ("buffer", "inverter"):
                parity ^= kind == "inverter"
                net = self.design.net_of(driver.instance, "A")
            elif kind == "gate" and through_gates:
                net = self.design.net_of(driver.instance, "CLK")
            else:
                master = self.design.instances[driver.instance].master
                return None, parity, f"driven by {self.name(driver.instance)} ({master})"

    def clock(self, index, pin):
        net = self.design.net_of(index, pin)
        key = net.name if net else None
        if key not in self.sources:
            port, _, problem = self.source(net, True)
            self.sources[key] = port if port else f"no clock port ({problem})"
        return self.sources[key]

    def scan_enable_problem(self, index, pin):
        port, parity, problem = self.source(self.design.net_of(index, pin), False)
        if port == self.options.scan_enable and not parity:
            return None
        if port == self.options.scan_enable:
            return f"{self.name(index)}.{pin} takes {self.options.scan_enable} inverted"
        return f"{self.name(index)}.{pin} is not driven by {self.options.scan_enable} ({problem or port})"

    # The scan inputs that a net reaches through buffers and inverters
    def reached(self, net, parity):
        found = []
        stack = [(net, parity)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net.name in seen:
                continue
            seen.add(net.name)
            for load in net.loads:
                if load.instance < 0:
                    if SCAN_OUT.match(load.pin):
                        found.append(("port", load.pin, parity))
                    continue
                kind = self.kinds[load.instance]
                if kind in ("buffer", "inverter") and load.pin == "A":
                    output = self.design.net_of(load.instance, "Y")
                    if output is not None:
                        stack.append((output, parity ^ (kind == "inverter")))
                elif kind == "scan" and load.pin == "SI":
                    found.append(("flop", load.instance, parity))
                elif kind == "block" and SCAN_IN.match(load.pin):
                    found.append(("block", load.instance, load.pin, parity))
        return found

    def describe_endpoint(self, endpoint):
        if endpoint[0] == "port":
            return endpoint[1]
        if endpoint[0] == "flop":
            return f"{self.name(endpoint[1])}.SI"
        return f"{self.name(endpoint[1])}.{endpoint[2]}"

    def trace(self, index):
        chain = Chain(index)
        start = f"scan_in[{index}]"
        net = self.design.port_net(start)
        if net is None:
            chain.errors.append(f"{start} is not a port")
            return chain
        parity = 0
        previous = start
        visited = set()
        domains = set()
        while True:
            found = self.reached(net, parity)
            if not found:
                chain.errors.append(f"broken after {previous} (flop {chain.length}), "
                                    f"its output reaches no scan input")
                break
            if len(found) > 1:
                targets = ", ".join(self.describe_endpoint(endpoint) for endpoint in found[:3])
                chain.errors.append(f"forks after {previous} (flop {chain.length}) into {targets}")
                break
            endpoint = found[0]
            parity = endpoint[-1]

            if endpoint[0] == "port":
                if endpoint[1] != f"scan_out[{index}]":
                    chain.errors.append(f"ends at {endpoint[1]}")
                break

            if endpoint[0] == "flop":
                flop = endpoint[1]
                if flop in visited:
                    chain.errors.append(f"loops back to {self.name(flop)}")
                    break
                visited.add(flop)
                chain.flops.append(flop)
                chain.length += 1
                chain.last_flop = self.name(flop)
                domains.add(self.clock(flop, "CLK"))
                problem = self.scan_enable_problem(flop, "SE")
                if problem:
                    chain.errors.append(problem)
                parity ^= 1
                previous = self.name(flop)
                net = self.design.net_of(flop, "QN")
            else:
                instance, pin = endpoint[1], endpoint[2]
                if instance in visited:
                    chain.errors.append(f"loops back to {self.name(instance)}")
                    break
                visited.add(instance)
                inner = self.blocks[self.design.instances[instance].master][int(SCAN_IN.match(pin).group(1))]
                segment = f"{self.name(instance)} chain {inner.index}"
                chain.segments.append(segment)
                chain.blocks.append((instance, inner.index))
                if inner.errors:
                    chain.errors.append(f"runs through {segment}, which fails")
                    break
                chain.length += inner.length
                chain.last_flop = f"{self.name(instance)}.{inner.last_flop}"
                domains.add(self.clock(instance, inner.domain))
                problem = self.scan_enable_problem(instance, self.options.scan_enable)
                if problem:
                    chain.errors.append(problem)
                parity ^= inner.inverting
                previous = segment
                net = self.design.net_of(instance, f"scan_out[{inner.index}]")

            if net is None:
                chain.errors.append(f"broken after {previous} (flop {chain.length}), its output is unconnected")
                break

        chain.inverting = bool(parity)
        chain.domain = " and ".join(sorted(domains)) if domains else None
        if len(domains) > 1:
            chain.errors.append(f"mixes clock domains {chain.domain}")
        elif domains and next(iter(domains)) not in self.options.clocks:
            chain.errors.append(f"clocked from {chain.domain}")
        if not chain.errors and chain.length == 0:
            chain.errors.append("holds no flops")
        if chain.length > self.options.max_flops:
            chain.errors.append(f"{chain.length} flops, more than {self.options.max_flops}")
        if chain.last_flop and any(fnmatch.fnmatchcase(chain.last_flop, pattern)
                                   for pattern in self.options.sync_first):
            chain.errors.append(f"ends on the synchronizer first stage {chain.last_flop}")
        return chain

    def chains(self):
        port = self.design.module.ports.get("scan_in")
        if port is None or port.msb is None:
            raise CannotRun(f"{self.design.module.name} has no scan_in bus")
        return [self.trace(index) for index in range(min(port.msb, port.lsb), max(port.msb, port.lsb) + 1)]

    # Shift mode holds every scan enable high, so logic that reaches only data inputs, clock gate enables and
    # functional outputs cannot change what the chains shift. The rest is kept: the chains, their clocks and
    # their scan enables. A clock gate whose test enable is not high then gates with an unknown enable.
    def shift_cone(self, chains, block_inputs):
        keep = set()
        used_ports = set()
        pending = []

        def take(index):
            if index in keep:
                return
            keep.add(index)
            kind = self.kinds[index]
            pins = self.design.pin_nets[index]
            if kind == "scan":
                pins = ("SI", "SE", "CLK")
            elif kind == "register":
                pins = ("CLK",)
            elif kind == "gate":
                pins = ("CLK", "SE")
            elif kind == "block":
                needed = block_inputs[self.design.instances[index].master]
                pins = [pin for pin in pins if pin in needed]
            pending.extend(self.design.net_of(index, pin) for pin in pins)

        for chain in chains:
            for flop in chain.flops:
                take(flop)
            for instance, _ in chain.blocks:
                take(instance)
            pending.append(self.design.port_net(f"scan_out[{chain.index}]"))

        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net.name in seen:
                continue
            seen.add(net.name)
            for driver in net.drivers:
                if driver.instance < 0:
                    used_ports.add(driver.pin)
                else:
                    take(driver.instance)
        return keep, used_ports

    # Scan flops no chain reaches, and registers that cannot shift
    def leftovers(self, chains):
        on_chains = set()
        for chain in chains:
            on_chains.update(chain.flops)
        problems = []
        unchained = [index for index, kind in enumerate(self.kinds) if kind == "scan" and index not in on_chains]
        if unchained:
            problems.append(f"{len(unchained)} scan flops on no chain, such as {self.name(unchained[0])}")
        plain = [index for index, kind in enumerate(self.kinds) if kind == "register"]
        if plain:
            problems.append(f"{len(plain)} registers without scan, such as {self.name(plain[0])}")
        return problems


# SIMULATION

def patterns(chains, cycles):
    streams = {}
    for chain in chains:
        generator = random.Random(f"scan chain {chain.index}")
        walk = [1] + [0] * (WALK - 1) + [0] + [1] * (WALK - 1)
        streams[chain.index] = walk + [generator.getrandbits(1) for _ in range(cycles - len(walk))]
    return streams


def write_cells(path, masters, interfaces):
    lines = ["`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        base = kit_base(master)
        model = f"{base}_ASAP7_75t_R"
        if master == model:
            continue
        order, ports = interfaces[model]
        sequential = base.startswith(("SDF", "DFF"))
        lines.append(f"module {master} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {ports[port].direction} {port};")
        connections = []
        for port in order:
            delayed = sequential and ports[port].direction == "output"
            connections.append(f".{port}({port}_model)" if delayed else f".{port}({port})")
            if delayed:
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #{CLOCK_TO_OUTPUT} {port} = {port}_model;")
        lines.append(f"  {model} kit_cell ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))


def write_bench(path, module, chains, cycles, reset_cycles, stimulus_path, options):
    width = len(chains)
    connections = []
    for name in module.port_order:
        port = module.ports[name]
        if port.direction != "input":
            connections.append(f".{name}({'scan_out' if name == 'scan_out' else ''})")
        elif name in options.clocks:
            connections.append(f".{name}({name})")
        elif name in options.resets:
            connections.append(f".{name}(reset_n)")
        elif name == options.scan_enable:
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in)")
        else:
            connections.append(f".{name}('0)")
    clocks = [name for name in module.port_order if name in options.clocks]
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_bench;",
        "",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int RESET_CYCLES = {reset_cycles};",
        "",
        f"  logic [{width - 1}:0] stimulus [CYCLES];",
        f"  logic [{width - 1}:0] scan_in;",
        f"  wire [{width - 1}:0] scan_out;",
        "  logic reset_n;",
    ]
    lines += [f"  logic {clock} = 1'b0;" for clock in clocks]
    lines += ["", f"  {module.name} dut ("]
    lines += [f"    {connection}," for connection in connections[:-1]] + [f"    {connections[-1]}", "  );", ""]
    lines += [f"  always #5 {clock} = ~{clock};" for clock in clocks]
    lines += [
        "",
        "  // Inputs change at the falling edge and scan_out is sampled 1 ns before the rising edge. The clocks run in",
        "  // phase, since the trace has already found each chain on a single clock.",
        "  initial begin",
        f"    $readmemb(\"{stimulus_path}\", stimulus);",
        "    $display(\"SCAN START\");",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = stimulus[cycle];",
        "      reset_n = cycle >= RESET_CYCLES;",
        "      #4;",
        "      $display(\"SCAN %b\", scan_out);",
        "      #6;",
        "    end",
        "    $display(\"SCAN END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


# Runs the commands side by side and fails on the first error or when the deadline passes.
def run_all(commands, deadline):
    processes = []
    try:
        for command, log in commands:
            handle = open(log, "w")
            processes.append((subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), handle, command, log))
        for process, _, command, log in processes:
            try:
                process.wait(timeout=max(1.0, deadline - time.monotonic()))
            except subprocess.TimeoutExpired:
                raise CannotRun(f"{command[0]} ran past the time limit, see {log}")
    finally:
        for process, handle, _, _ in processes:
            if process.poll() is None:
                process.kill()
                process.wait()
            handle.close()
    for process, _, command, log in processes:
        if process.returncode != 0:
            lines = Path(log).read_text().splitlines()
            shown = [line for line in lines if "error" in line.lower()][:3] or lines[-3:]
            raise CannotRun(f"{command[0]} exited with {process.returncode}, see {log}: " + " | ".join(shown))


def to_number(bits):
    value = 0
    known = 0
    for position, bit in enumerate(bits):
        if bit in "01":
            known |= 1 << position
            if bit == "1":
                value |= 1 << position
    return value, known


# Which scan input's stream a failing output carries, and after how many cycles
def diagnose(observed, streams, cycles):
    value, known = to_number(observed)
    inputs = {index: to_number([str(bit) for bit in stream])[0] for index, stream in streams.items()}
    everything = (1 << cycles) - 1
    for delay in range(cycles - 2 * WALK):
        window = known & (everything >> delay << delay)
        if bin(window).count("1") < 2 * WALK:
            continue
        for index, stream in inputs.items():
            shifted = stream << delay
            if not (value ^ shifted) & window:
                return f"it carries scan_in[{index}] after {delay} cycles, non-inverted"
            if not (value ^ ~shifted) & window:
                return f"it carries scan_in[{index}] after {delay} cycles, inverted"
    return "it carries no scan input's stream"


# Chains through a block go by the block chain they use, so that each run keeps a few of the block's chains.
# The others are spread by length.
def group_chains(chains, jobs):
    groups = [[] for _ in range(jobs)]
    flops = [0] * jobs
    for chain in chains:
        if chain.blocks:
            group = chain.blocks[0][1] % jobs
            groups[group].append(chain)
            flops[group] += chain.length
    for chain in sorted((chain for chain in chains if not chain.blocks), key=lambda chain: -chain.length):
        group = flops.index(min(flops))
        groups[group].append(chain)
        flops[group] += chain.length
    return [group for group in groups if group]


def compare(chain, samples, streams, cycles):
    width = len(samples[0])
    observed = [sample[width - 1 - chain.index] for sample in samples]
    stream = streams[chain.index]
    wrong = [cycle for cycle in range(chain.length, cycles)
             if observed[cycle] != str(stream[cycle - chain.length] ^ chain.inverting)]
    if not wrong:
        return None
    unknown = sum(1 for cycle in wrong if observed[cycle] not in "01")
    return (f"shift mismatch on {len(wrong)} of {cycles - chain.length} cycles ({unknown} unknown), "
            f"first at cycle {wrong[0]}; " + diagnose(observed, streams, cycles))


def simulate(options, level, chains, block_levels, interfaces):
    work = Path(options.work)
    started = time.monotonic()
    deadline = started + options.timeout

    # Every chain unloads at least its length plus the margin of known bits. The resets are held for the first half
    # of the run and released for the second, so a chain that depends on them is caught either way.
    traced = [chain for chain in chains if not chain.errors]
    longest = max(chain.length for chain in traced)
    cycles = 2 * longest + options.margin
    streams = patterns(chains, cycles)
    stimulus = work / "stimulus.txt"
    width = len(chains)
    rows = ["".join(str(streams[index][cycle]) for index in range(width - 1, -1, -1)) for cycle in range(cycles)]
    stimulus.write_text("\n".join(rows) + "\n")
    write_bench(work / "bench.sv", level.design.module, chains, cycles, cycles // 2, stimulus.resolve(), options)

    groups = group_chains(traced, options.jobs) if options.prune else [traced]
    masters = set()
    compiles = []
    runs = []
    for number, group in enumerate(groups):
        folder = work / f"run{number}"
        folder.mkdir(exist_ok=True)
        netlists = []
        block_inputs = {}
        for name, block_level in block_levels.items():
            needed = {inner for chain in group for instance, inner in chain.blocks
                      if level.design.instances[instance].master == name}
            block_chains = [chain for chain in block_level.chain_results if chain.index in needed]
            keep, block_inputs[name] = block_level.shift_cone(block_chains, {})
            if not options.prune:
                keep = set(range(len(block_level.kinds)))
            netlists.append(folder / f"{name}_shift.v")
            write_module(block_level.design.module, keep, netlists[-1])
            masters.update(block_level.design.instances[index].master for index in keep)
        keep, _ = level.shift_cone(group, block_inputs)
        if not options.prune:
            keep = set(range(len(level.kinds)))
        netlists.append(folder / f"{options.design}_shift.v")
        write_module(level.design.module, keep, netlists[-1])
        masters.update(level.design.instances[index].master for index in keep
                       if level.design.instances[index].master not in block_levels)

        sources = [work / "bench.sv", work / "cells.v", *options.models, *netlists]
        sources += [Path(options.kit) / name for name in KIT_MODELS]
        compiles.append((["iverilog", "-g2012", "-s", "scan_bench", "-o", str(folder / "bench.vvp"),
                          *map(str, sources)], folder / "compile.log"))
        runs.append((["vvp", "-n", str(folder / "bench.vvp")], folder / "simulation.log"))

    unmodelled = sorted(master for master in masters if kit_base(master) is None and master not in interfaces)
    if unmodelled:
        raise CannotRun(f"no simulation model for {', '.join(unmodelled)}")
    write_cells(work / "cells.v", {master for master in masters if kit_base(master) is not None}, interfaces)
    missing = [path for path in options.models if not Path(path).is_file()]
    if missing:
        raise CannotRun(f"missing {', '.join(missing)}")
    run_all(compiles, deadline)
    run_all(runs, deadline)

    results = {}
    for group, (_, log) in zip(groups, runs):
        lines = log.read_text().splitlines()
        samples = [line[5:] for line in lines if re.fullmatch(r"SCAN [01xXzZ]+", line)]
        if "SCAN START" not in lines or "SCAN END" not in lines or len(samples) != cycles:
            raise CannotRun(f"the simulation gave {len(samples)} of {cycles} samples, see {log}")
        if any(len(sample) != width for sample in samples):
            raise CannotRun(f"scan_out samples in {log} are not {width} bits wide")
        for chain in group:
            results[chain.index] = compare(chain, samples, streams, cycles)
    return results, cycles, len(groups), time.monotonic() - started


# CHECK

def load_interfaces(options, block_modules):
    interfaces = {}
    for name in KIT_MODELS:
        path = Path(options.kit) / name
        if not path.is_file():
            raise CannotRun(f"missing kit model {path}")
        for module, interface in read_interfaces(path).items():
            base = kit_base(module)
            if base is None:
                continue
            for flavour in ("R", "L", "SL"):
                interfaces[f"{base}_ASAP7_75t_{flavour}"] = interface
    for path in options.models:
        interfaces.update(read_interfaces(path))
    for module in block_modules.values():
        interfaces[module.name] = (module.port_order, module.ports)
    return interfaces


def read_top_module(path, name):
    if not Path(path).is_file():
        raise CannotRun(f"netlist {path} is missing")
    for module in read_netlist(path):
        if module.name == name:
            return module
    raise CannotRun(f"{path} has no module {name}")


def report(chains, problems, simulation):
    failures = 0
    for chain in chains:
        errors = list(chain.errors)
        if not errors and simulation[chain.index]:
            errors.append(simulation[chain.index])
        if errors:
            failures += 1
            print(f"FAIL chain {chain.index}: {chain.describe()}: {'; '.join(errors)}")
        else:
            print(f"PASS chain {chain.index}: {chain.describe()}, shift ok")
    for problem in problems:
        print(f"FAIL {problem}")
    return failures + len(problems)


def check(options):
    started = time.monotonic()
    block_modules = {}
    for entry in options.block:
        name, _, path = entry.partition("=")
        block_modules[name] = read_top_module(path, name)
    top = read_top_module(options.netlist, options.design)
    interfaces = load_interfaces(options, block_modules)

    # BLOCKS
    blocks = {}
    block_levels = {}
    problems = []
    for name, module in block_modules.items():
        block_level = Level(Design(module, interfaces), {}, options)
        block_level.chain_results = block_level.chains()
        blocks[name] = block_level.chain_results
        block_levels[name] = block_level
        for chain in block_level.chain_results:
            if chain.errors:
                problems.append(f"{name} chain {chain.index}: {chain.describe()}: {'; '.join(chain.errors)}")
            else:
                print(f"PASS {name} chain {chain.index}: {chain.describe()}")
        problems += [f"{name}: {problem}" for problem in block_level.leftovers(block_level.chain_results)]

    # LEVEL
    level = Level(Design(top, interfaces), blocks, options)
    chains = level.chains()
    problems += [f"{options.design}: {problem}" for problem in level.leftovers(chains)]

    simulation = {}
    cycles = runs = seconds = 0
    if any(not chain.errors for chain in chains):
        simulation, cycles, runs, seconds = simulate(options, level, chains, block_levels, interfaces)

    failures = report(chains, problems, simulation)
    lengths = [chain.length for chain in chains]
    summary = (f"{options.design}: {len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} "
               f"per chain, {cycles} shift cycles in {runs} runs, {seconds:.0f} s simulating, "
               f"{time.monotonic() - started:.0f} s in all")
    if failures:
        print(f"FAIL {summary}, {failures} failures")
        return 1
    print(f"PASS {summary}")
    return 0


def arguments(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a block the design holds")
    parser.add_argument("--model", dest="models", action="append", default=[])
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--max-flops", type=int, default=500)
    parser.add_argument("--sync-first", action="append", default=[])
    parser.add_argument("--clock", dest="clocks", action="append", default=[])
    parser.add_argument("--reset", dest="resets", action="append", default=[])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--margin", type=int, default=32)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--full", dest="prune", action="store_false", help="simulate the data logic as well")
    options = parser.parse_args(argv)
    options.sync_first = [pattern for entry in options.sync_first for pattern in entry.split()] or ["*.meta_reg"]
    options.clocks = options.clocks or ["clk", "cfg_clk"]
    options.resets = options.resets or ["rst_n", "cfg_rst_n"]
    return options


def main():
    options = arguments()
    Path(options.work).mkdir(parents=True, exist_ok=True)
    try:
        return check(options)
    except (CannotRun, NetlistError, OSError) as error:
        print(f"FAIL {options.design}: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
