#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : trace scan chains in a netlist and shift through them
# ============================================================================

# Run with: python3 scripts/scan_shift.py --level LEVEL [--final build] [--work DIR]
# Reads FINAL/LEVEL/final.v and the final.v of every partition it instances,
# builds the level with Verilator and sim/scan/scan_shift_tb.sv, and exits 1
# on any chain that does not shift, or on a file or line it cannot read.

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

SIM_DIR = "sim"
BENCH = "sim/scan/scan_shift_tb.sv"
# Cycles shifted beyond the longest chain
EXTRA_CYCLES = 512


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=])|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # name -> direction
        self.ranges = {}        # name -> (msb, lsb) for buses
        self.instances = []     # (master, name, {pin: [net, ...] msb first})
        self.aliases = []       # (net, net) from assign


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol, other = match.groups()
        if other:
            line = text.count("\n", 0, match.start()) + 1
            raise Failure(f"{path}:{line}: cannot parse '{other}'")
        if escaped:
            tokens.append(("name", "\\" + escaped))
        elif name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise Failure(f"{self.path}: expected '{value}' but found '{token[1]}' "
                          f"(token {self.position})")
        self.position += 1
        return token[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.take())
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.item(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def item(self, module):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            bits = self.range() if self.peek()[1] == "[" else None
            while True:
                name = self.take()
                if keyword != "wire":
                    module.ports[name] = keyword
                if bits:
                    module.ranges[name] = bits
                if self.peek()[1] == ";":
                    break
                self.take(",")
            self.take(";")
        elif keyword == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                raise Failure(f"{self.path}: assign of unequal widths in {module.name}")
            module.aliases.extend(zip(left, right))
        else:
            master = self.take()
            name = self.take()
            self.take("(")
            pins = {}
            while self.peek()[1] != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                self.take(")")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append((master, name, pins))

    def expression(self, module):
        """Net bits of a connection, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == "}":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "const":
            self.take()
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = self.take()
        if self.peek()[1] == "[":
            msb, lsb = self.range() if self.tokens[self.position + 2][1] == ":" else self.index()
            return [f"{name}[{bit}]" for bit in span(msb, lsb)]
        if name in module.ranges:
            return [f"{name}[{bit}]" for bit in span(*module.ranges[name])]
        return [name]

    def index(self):
        self.take("[")
        bit = int(self.take())
        self.take("]")
        return bit, bit


def span(msb, lsb):
    return range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)


def read_netlist(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    with open(path) as handle:
        return Parser(tokenize(handle.read(), path), path).modules()


# ----------------------------------------------------------------------------
# Cell and macro models
# ----------------------------------------------------------------------------
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                              r"([A-Za-z_]\w*(?:\s*,\s*(?!input|output|inout)[A-Za-z_]\w*)*)")


class Model:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.ranges = {}
        for direction, msb, lsb, names in PORT_DECLARATION.findall(body):
            for port in re.split(r"\s*,\s*", names.strip()):
                self.ports[port] = direction
                if msb:
                    self.ranges[port] = (int(msb), int(lsb))
        self.assigns = dict(re.findall(r"assign\s+(\w+)\s*=\s*(~?\s*\w+)\s*;", body))

    def unary(self):
        """(input, inverted) for a buffer or an inverter, else None."""
        inputs = [port for port, direction in self.ports.items() if direction == "input"]
        outputs = [port for port, direction in self.ports.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        expression, inverted = outputs[0], False
        for _ in range(8):
            if expression not in self.assigns:
                break
            expression = self.assigns[expression].replace(" ", "")
            if expression.startswith("~"):
                inverted = not inverted
                expression = expression[1:]
        return (expression, inverted) if expression == inputs[0] else None


def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            models[name] = Model(name, body)
    return models


def cell_models(work, libraries):
    """Verilog of every standard cell, written by Yosys from Liberty functions."""
    path = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    result = subprocess.run(["yosys", "-q", "-p", script + f"opt_clean -purge; write_verilog -noattr {path}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"yosys could not read the Liberty files: {result.stderr.strip()[-400:]}")
    return path


def clock_gate_models(work, masters):
    """Clock gates of every size and flavour, on the kit's ICG model.

    Yosys writes no model for a statetable cell, so the clock gates are
    wrapped around sim/ICGx1_ASAP7_75t_R.v.
    """
    path = os.path.join(work, "clock_gates.v")
    with open(path, "w") as handle:
        for master in sorted(masters):
            if master == "ICGx1_ASAP7_75t_R":
                continue
            handle.write(f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                         f"  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                         f"endmodule\n")
    return path


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, modules, models):
        self.modules = modules
        self.models = models
        self.drivers = {}
        self.chains = {}

    def direction(self, master, pin):
        source = self.modules.get(master) or self.models.get(master)
        if source is None or pin not in source.ports:
            raise Failure(f"no direction for {master}.{pin}")
        return source.ports[pin]

    def pin_bits(self, master, pin, count):
        """Bit names of a master's pin, most significant first."""
        source = self.modules.get(master) or self.models.get(master)
        if pin in source.ranges:
            bits = [f"{pin}[{bit}]" for bit in span(*source.ranges[pin])]
        else:
            bits = [pin]
        if len(bits) != count:
            raise Failure(f"{master}.{pin} has {len(bits)} bits but {count} are connected")
        return bits

    def driver_map(self, name):
        """Each net bit of a module with the pin or port that drives it."""
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        root = {}

        def find(net):
            while root.get(net, net) != net:
                net = root[net]
            return net

        for left, right in module.aliases:
            root[find(left)] = find(right)
        drivers = {}

        def add(net, driver):
            net = find(net)
            if net in drivers:
                raise Failure(f"{name}: net {net} has two drivers, {drivers[net]} and {driver}")
            drivers[net] = driver

        for port, direction in module.ports.items():
            if direction == "input":
                bits = [f"{port}[{bit}]" for bit in span(*module.ranges[port])] if port in module.ranges else [port]
                for bit in bits:
                    add(bit, ("port", bit))
        for master, instance, pins in module.instances:
            for pin, nets in pins.items():
                if not nets or self.direction(master, pin) != "output":
                    continue
                for bit, net in zip(self.pin_bits(master, pin, len(nets)), nets):
                    add(net, ("pin", instance, master, bit))
        self.drivers[name] = (drivers, find, {instance: (master, pins) for master, instance, pins in module.instances})
        return self.drivers[name]

    def net_of(self, name, instance, bit):
        """Net on one bit of an instance's pin."""
        _, _, instances = self.driver_map(name)
        master, pins = instances[instance]
        pin = bit.split("[")[0]
        if pin not in pins or not pins[pin]:
            raise Failure(f"{name}: {instance}.{bit} is not connected")
        return pins[pin][self.pin_bits(master, pin, len(pins[pin])).index(bit)]

    def trace(self, name, output):
        """Walk a chain back from an output port bit to the port that feeds it."""
        key = (name, output)
        if key in self.chains:
            return self.chains[key]
        drivers, find, _ = self.driver_map(name)
        net, flops, inversions, clocks = output, 0, 0, set()
        for _ in range(1_000_000):
            driver = drivers.get(find(net))
            if driver is None:
                raise Failure(f"{name}: {output} is broken, net {net} has no driver")
            if driver[0] == "port":
                self.chains[key] = (driver[1], flops, inversions, clocks)
                return self.chains[key]
            _, instance, master, bit = driver
            model = self.models.get(master)
            if master in self.modules:
                source, inner_flops, inner_inversions, inner_clocks = self.trace(master, bit)
                flops += inner_flops
                inversions += inner_inversions
                clocks |= {self.clock_root(name, self.net_of(name, instance, clock)) for clock in inner_clocks}
                net = self.net_of(name, instance, source)
            elif model is not None and {"SI", "SE"} <= set(model.ports):
                flops += 1
                inversions += bit == "QN"
                clocks.add(self.clock_root(name, self.net_of(name, instance, "CLK")))
                net = self.net_of(name, instance, "SI")
            elif model is not None and model.unary():
                source, inverted = model.unary()
                inversions += inverted
                net = self.net_of(name, instance, source)
            else:
                raise Failure(f"{name}: {output} is broken at {instance} ({master}, pin {bit})")
        raise Failure(f"{name}: {output} runs in a loop")

    def clock_root(self, name, net):
        """Port behind a clock net, through buffers, inverters and clock gates."""
        drivers, find, _ = self.driver_map(name)
        for _ in range(256):
            driver = drivers.get(find(net))
            if driver is None:
                break
            if driver[0] == "port":
                return driver[1]
            _, instance, master, _ = driver
            model = self.models.get(master)
            if master.startswith("ICG"):
                net = self.net_of(name, instance, "CLK")
            elif model is not None and model.unary():
                net = self.net_of(name, instance, model.unary()[0])
            else:
                break
        raise Failure(f"{name}: clock net {net} does not lead back to a port")


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
def write_wrapper(path, module, clocks, chains):
    """scan_shift_dut: clocks from clk, scan_en high, other inputs low."""
    lines = [f"module scan_shift_dut (input clk, input [{chains - 1}:0] scan_in, output [{chains - 1}:0] scan_out);"]
    connections = []
    for port, direction in module.ports.items():
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction != "input":
            continue
        elif port in clocks:
            connections.append(f".{port}(clk)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    lines.append(f"  {module.name} dut (\n    " + ",\n    ".join(connections) + "\n  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(work, sources, partitions, chains, cycles, threads):
    """Build the bench and return its output lines."""
    # Each partition is built once as a hierarchical block, however often it
    # is placed, and the C++ is compiled without optimization. Both keep the
    # top's build near a minute, where the short run does not repay -Os.
    build = os.path.join(work, "obj")
    config = os.path.join(work, "blocks.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        handle.writelines(f'hier_block -module "{partition}"\n' for partition in sorted(partitions))

    # Verilate, then compile in one make of our own. With --build, the
    # hierarchical makefile verilates a block twice and compiles it from two
    # make processes at once, so at two jobs or more one compiler can read the
    # block's precompiled header while the other still writes it. The object
    # folder is cleared first, because a rebuild over a failed build's files
    # did not finish.
    shutil.rmtree(build, ignore_errors=True)
    verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-fno-dfg",
                "--top-module", "scan_shift_tb", f"-GCHAINS={chains}", f"-GCYCLES={cycles}",
                "--Mdir", build, "-j", str(threads), "-o", "scan_shift_tb"]
    if partitions:
        verilate += ["--hierarchical", config]
    verilate += sources
    compile_bench = ["make", "-C", build, "-f", "Vscan_shift_tb.mk", "-j", str(threads),
                     "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]
    with open(os.path.join(work, "verilator.log"), "w") as log:
        for step, command in (("verilator", verilate), ("the C++ build", compile_bench)):
            log.write(" ".join(command) + "\n")
            log.flush()
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                raise Failure(f"{step} failed, see {log.name}")
    result = subprocess.run([os.path.join(build, "scan_shift_tb")], capture_output=True, text=True)
    with open(os.path.join(work, "shift.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"the simulation stopped with status {result.returncode}")
    return result.stdout.splitlines()


def read_trace(lines, chains, cycles):
    """scan_out and scan_in by cycle, chain 0 at index 0."""
    outputs, inputs = [], []
    for line in lines:
        if line == "shift done":
            break
        match = re.fullmatch(r"shift (\d+) ([01]+) ([01]+)", line)
        if match is None or int(match.group(1)) != len(outputs) or len(match.group(2)) != chains:
            raise Failure(f"cannot parse simulation line '{line}'")
        outputs.append(match.group(2)[::-1])
        inputs.append(match.group(3)[::-1])
    if len(outputs) != cycles:
        raise Failure(f"the simulation gave {len(outputs)} of {cycles} cycles")
    return outputs, inputs


def emerges(outputs, inputs, chain, length, inverted):
    """True when every bit shifted in comes out length cycles later."""
    return all(int(outputs[cycle + length][chain]) == int(inputs[cycle][chain]) ^ inverted
               for cycle in range(len(inputs) - length))


def observed(outputs, inputs, chain):
    """The delay and inversion that the output shows, if any."""
    for length in range(len(inputs) - 64):
        for inverted in (0, 1):
            if emerges(outputs, inputs, chain, length, inverted):
                return f"{length} cycles{' inverted' if inverted else ''}"
    return "no delay"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def run(args):
    start = time.time()
    work = args.work or os.path.join(args.final, args.level, "scan_shift")
    os.makedirs(work, exist_ok=True)
    libraries = os.environ.get("LIBS_SLOW", "").split()
    if not libraries:
        raise Failure("LIBS_SLOW is not set (run through make)")
    for library in libraries:
        if not os.path.isfile(library):
            raise Failure(f"missing file {library}")

    # Netlists of the level and of the partitions it instances
    netlists = [os.path.join(args.final, args.level, "final.v")]
    modules = read_netlist(netlists[0])
    macro_models = sorted(glob.glob(os.path.join(SIM_DIR, "*.v")))
    models = read_models([cell_models(work, libraries)] + macro_models)
    pending = [args.level]
    while pending:
        module = modules[pending.pop()]
        for master in {master for master, _, _ in module.instances}:
            if master in modules or master in models or master.startswith("ICG"):
                continue
            path = os.path.join(args.final, master, "final.v")
            if not os.path.isfile(path):
                continue
            netlists.append(path)
            modules.update(read_netlist(path))
            pending.append(master)

    # Clock gates, and empty modules for cells without pins (taps, fill)
    masters = {master for module in modules.values() for master, _, _ in module.instances}
    gates = clock_gate_models(work, {master for master in masters if master.startswith("ICG")})
    models.update(read_models([gates]))
    sources = [os.path.join(work, "cells.v"), gates] + macro_models
    stubs = []
    for module in modules.values():
        for master, instance, pins in module.instances:
            if master in models or master in modules:
                continue
            if pins:
                raise Failure(f"{module.name}: no model for {master} ({instance}) "
                              f"and no file {os.path.join(args.final, master, 'final.v')}")
            stubs.append(master)
    with open(os.path.join(work, "physical_cells.v"), "w") as handle:
        handle.writelines(f"module {master} ();\nendmodule\n" for master in sorted(set(stubs)))
    sources.append(handle.name)

    # Chains from the netlist
    top = modules[args.level]
    design = Design(modules, models)
    outputs = [f"scan_out[{bit}]" for bit in span(*top.ranges["scan_out"])] if "scan_out" in top.ranges else []
    if not outputs:
        raise Failure(f"{args.level} has no scan_out bus")
    chains = {}
    for output in sorted(outputs, key=lambda bit: int(bit[9:-1])):
        source, flops, inversions, clocks = design.trace(args.level, output)
        chain = int(output[9:-1])
        if source != f"scan_in[{chain}]":
            raise Failure(f"{output} is fed from {source}")
        chains[chain] = (flops, inversions % 2, clocks)
    clocks = set().union(*(entry[2] for entry in chains.values()))

    # Shift
    wrapper = os.path.join(work, "scan_shift_dut.v")
    write_wrapper(wrapper, top, clocks, len(chains))
    cycles = max(flops for flops, _, _ in chains.values()) + EXTRA_CYCLES
    partitions = [name for name in modules if name != args.level]
    lines = simulate(work, sources + netlists + [wrapper, BENCH], partitions, len(chains), cycles, args.threads)
    seconds = time.time() - start
    shifted_out, shifted_in = read_trace(lines, len(chains), cycles)

    misses = 0
    for chain, (flops, inverted, chain_clocks) in sorted(chains.items()):
        passed = emerges(shifted_out, shifted_in, chain, flops, inverted)
        misses += not passed
        note = "" if passed else f", seen {observed(shifted_out, shifted_in, chain)}"
        print(f"{'PASS' if passed else 'FAIL'}  chain {chain}  {flops:6d} flops on {' '.join(sorted(chain_clocks))}, "
              f"{'inverting' if inverted else 'not inverting'}{note}")
    verdict = "PASS" if misses == 0 else "FAIL"
    print(f"{verdict}  scan shift {args.level}: {len(chains) - misses} of {len(chains)} chains, "
          f"{sum(flops for flops, _, _ in chains.values())} flops, {cycles} cycles, {seconds:.0f} s")
    return misses == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--final", default="build", help="folder that holds LEVEL/final.v for each level")
    parser.add_argument("--work", help="folder for the models and the build")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        passed = run(args)
    except Failure as failure:
        print(f"FAIL  scan shift {args.level}: {failure}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
