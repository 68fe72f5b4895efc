#!/usr/bin/python3
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_VERILOG = os.path.join(FLOW_HOME, "platforms/asap7/verilog")
KIT_CELLS = [
    "stdcell/asap7sc7p5t_AO_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_OA_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "stdcell/empty.v",
]
KIT_SEQUENTIAL = "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
KIT_MEMORIES = ["fakeram7_256x32.v", "fakeram_256x64.v"]
PROJECT_MODELS = os.path.join(ROOT, "sim/models")
CHAIN_CLOCKS = {"slice": ["clk"] * 8, "top": ["clk"] * 8 + ["apb_pclk"]}
DESIGN = {"slice": "mre_slice", "top": "mre_top"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class NetlistError(Exception):
    pass


# VERILOG TOKENS
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


# An escaped name keeps its backslash unless it is also a simple name, so
# that a net called \data[3] is never taken for bit 3 of the bus data.
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    for match in TOKEN.finditer(text):
        escaped, name, based, number, mark = match.groups()
        if escaped is not None:
            result.append(("id", escaped if SIMPLE_NAME.fullmatch(escaped) else "\\" + escaped))
        elif name is not None:
            result.append(("id", name))
        elif based is not None:
            result.append(("const", based))
        elif number is not None:
            result.append(("num", number))
        else:
            result.append(("mark", mark))
    return result


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base in "hdo" and all(ch not in "xz?" for ch in digits):
        bits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
    elif base == "h":
        bits = "".join(("x" * 4 if ch == "x" else "z" * 4 if ch == "z" else format(int(ch, 16), "04b")) for ch in digits)
    else:
        raise NetlistError(f"constant {text} is not understood")
    bits = bits.rjust(width, bits[0] if bits and bits[0] in "xz" else "0")[-width:]
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb)
        self.widths = {}       # bus name -> (msb, lsb)
        self.instances = {}    # name -> (cell, {pin: [net per bit]})
        self.aliases = []      # (target net, source net) from assign


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    with open(path) as file:
        stream = tokens(file.read())
    modules = {}
    position = 0

    def peek(offset=0):
        return stream[position + offset] if position + offset < len(stream) else ("eof", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] == "eof":
            raise NetlistError(f"{path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{path}: expected '{expected}', found '{token[1]}' (token {position})")
        position += 1
        return token

    def take_range():
        take("[")
        msb = int(take()[1])
        take(":")
        lsb = int(take()[1])
        take("]")
        return msb, lsb

    def reference(module):
        kind, value = take()
        if kind == "const":
            return constant_bits(value)
        if kind != "id":
            raise NetlistError(f"{path}: unexpected '{value}' in a connection in {module.name}")
        if peek()[1] == "[":
            if peek(2)[1] == ":":
                msb, lsb = take_range()
                return bus_bits(value, msb, lsb)
            take("[")
            index = take()[1]
            take("]")
            return [f"{value}[{index}]"]
        if value in module.widths:
            return bus_bits(value, *module.widths[value])
        return [value]

    def expression(module):
        if peek()[1] == ")":
            return []
        if peek()[1] == "{":
            take("{")
            bits = expression(module)
            while peek()[1] == ",":
                take(",")
                bits += expression(module)
            take("}")
            return bits
        return reference(module)

    while position < len(stream):
        if take()[1] != "module":
            continue
        module = Module(take()[1])
        modules[module.name] = module
        while peek()[1] != ";":
            take()
        take(";")
        while True:
            kind, word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if peek()[1] == "[":
                    msb, lsb = take_range()
                while True:
                    name = take()[1]
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if word != "wire":
                        module.ports[name] = (word, msb, lsb)
                    if take()[1] == ";":
                        break
            elif word == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{path}: assign of {len(source)} bits to {len(target)} in {module.name}")
                module.aliases += list(zip(target, source))
            elif kind == "id":
                cell = word
                if peek()[1] == "#":
                    raise NetlistError(f"{path}: parameterized instance of {cell} in {module.name}")
                name = take()[1]
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = expression(module)
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[name] = (cell, pins)
            else:
                raise NetlistError(f"{path}: unexpected '{word}' in module {module.name}")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


# CELL PORTS
def read_ports(paths):
    ports = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.groups()
            directions = {}
            parameters = dict(re.findall(r"\bparameter\s+(\w+)\s*=\s*(\d+)", body))
            stream = tokens(body)
            index = 0
            while index < len(stream):
                word = stream[index][1]
                index += 1
                if word not in ("input", "output", "inout"):
                    continue
                msb = lsb = None
                while index < len(stream) and stream[index][1] in ("reg", "wire", "logic", "signed"):
                    index += 1
                if stream[index][1] == "[":
                    end = next(position for position in range(index, len(stream)) if stream[position][1] == "]")
                    bounds = "".join(parameters.get(value, value) for _, value in stream[index + 1:end]).split(":")
                    if len(bounds) != 2 or not all(re.fullmatch(r"[\d+\-*() ]+", bound) for bound in bounds):
                        raise NetlistError(f"{path}: range [{':'.join(bounds)}] of module {name} is not understood")
                    msb, lsb = (int(eval(bound)) for bound in bounds)
                    index = end + 1
                while index < len(stream) and stream[index][0] == "id":
                    if stream[index][1] in ("input", "output", "inout"):
                        break
                    directions[stream[index][1]] = (word, msb, lsb)
                    index += 1
                    if index < len(stream) and stream[index][1] == ",":
                        index += 1
            ports[name] = directions
    return ports


def kit_cell_files():
    return [os.path.join(KIT_VERILOG, name) for name in KIT_CELLS]


# The project also models the kit's clock gate, with the same function.
# Icarus takes the kit's model of it, because a module defined in a source
# file and again in a library file is an error, so only the project's
# macro models are read.
def macro_model_files():
    kit = set(read_ports(kit_cell_files()))
    project = sorted(os.path.join(PROJECT_MODELS, name) for name in os.listdir(PROJECT_MODELS) if name.endswith(".v"))
    return [path for path in project if not set(read_ports([path])) & kit]


def model_ports():
    files = kit_cell_files() + [os.path.join(KIT_VERILOG, name) for name in KIT_MEMORIES] + macro_model_files()
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise NetlistError(f"cell model {missing[0]} not found")
    return read_ports(files)


# CELL LIBRARY
# The kit's Verilog covers RVT only. Every LVT or SLVT cell of the netlists
# gets a wrapper of its own name around the RVT model, and the kit's files
# are read where they lie.
def wrapper(name, model, ports, delay):
    lines = [f"module {name} ({', '.join(ports)});"]
    for port, (direction, msb, lsb) in ports.items():
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{width} {port};")
    delayed = [port for port, (direction, _, _) in ports.items() if delay and direction == "output"]
    for port in delayed:
        lines.append(f"  wire {port}_cell;")
    connections = ", ".join(f".{port}({port}_cell)" if port in delayed else f".{port}({port})" for port in ports)
    lines.append(f"  {model} kit ({connections});")

    # Flip-flop and latch outputs change 10 ps after the clock. At zero
    # delay, data launched at an edge races through to flip-flops whose
    # clock arrives later through more buffers of the clock tree.
    for port in delayed:
        lines.append(f"  assign #0.01 {port} = {port}_cell;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Icarus rejects the edge-sensitive path without a data source in the
# kit's models of the two top memory shapes. They are replaced by a model
# whose read data is always unknown. That matches an unwritten memory, and
# neither simulation writes one.
def unknown_memory(name, ports):
    lines = [f"module {name} ({', '.join(ports)});"]
    for port, (direction, msb, lsb) in ports.items():
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{width} {port};")
    for port, (direction, _, _) in ports.items():
        if direction == "output":
            lines.append(f"  assign {port} = 'x;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cell_library(cell_types, work, ports):
    own = set(read_ports(macro_model_files()))
    kit = read_ports(kit_cell_files())
    sequential = set(read_ports([os.path.join(KIT_VERILOG, KIT_SEQUENTIAL)]))
    memories = set(read_ports([os.path.join(KIT_VERILOG, name) for name in KIT_MEMORIES]))
    text = ["`timescale 1ns/1ps\n"]
    for cell in sorted(cell_types):
        if cell in own:
            continue
        if cell in memories:
            text.append(unknown_memory(cell, ports[cell]))
            continue
        model = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if model not in kit:
            raise NetlistError(f"no model for cell {cell}")
        delay = model in sequential and not model.startswith("ICG")
        if model == cell:
            if delay:
                raise NetlistError(f"RVT flip-flop {cell} has no model with an output delay")
            continue
        text.append(wrapper(cell, model, kit[model], delay))
    path = os.path.join(work, "cells.v")
    with open(path, "w") as out:
        out.write("\n".join(text))
    return path


# Under Icarus 12.0 the kit's flip-flop models never leave X, which would
# fail every check for a reason that is not the design's.
def check_icarus():
    found = subprocess.run(["iverilog", "-V"], capture_output=True, text=True)
    version = re.search(r"Icarus Verilog version (\d+)", found.stdout + found.stderr)
    if not version or int(version.group(1)) < 13:
        raise NetlistError(f"Icarus Verilog 13 or later is needed, found {version.group(0) if version else 'none'}")


def compile_command(top, binary, sources, cells, defines=()):
    check_icarus()
    command = ["iverilog", "-g2012", "-s", top, "-o", binary] + [f"-D{name}" for name in defines]
    command += sources + [cells] + macro_model_files()
    for path in kit_cell_files():
        command += ["-l", path]
    return command


# CONNECTIVITY
class Level:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.driver = {}       # net -> (instance, pin bit)
        self.connections = {}  # instance -> {pin bit: net}
        for name, (cell, pins) in module.instances.items():
            directions = self.directions(cell, name)
            bits = {}
            for pin, nets in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{name} ({cell}) has no pin {pin} in its model")
                if not nets:
                    continue
                direction, msb, lsb = directions[pin]
                names = [pin] if msb is None else bus_bits(pin, msb, lsb)
                if len(nets) != len(names):
                    raise NetlistError(f"{name}.{pin}: {len(nets)} nets on {len(names)} bits")
                for pin_bit, net in zip(names, nets):
                    bits[pin_bit] = net
                    if direction == "output":
                        self.drive(net, (name, pin_bit))
            self.connections[name] = bits
        for target, source in module.aliases:
            self.drive(target, ("assign", source))

    def drive(self, net, driver):
        if net in self.driver:
            raise NetlistError(f"net {net} has two drivers: {self.driver[net][0]} and {driver[0]}")
        self.driver[net] = driver

    def directions(self, cell, instance):
        for name in (cell, VT_SUFFIX.sub("_ASAP7_75t_R", cell)):
            if name in self.library:
                return self.library[name]
        raise NetlistError(f"no model for cell {cell} (instance {instance})")

    def cell(self, instance):
        return self.module.instances[instance][0]

    def is_input(self, net):
        base = net.split("[")[0]
        return base in self.module.ports and self.module.ports[base][0] == "input"


def base_cell(cell):
    return VT_SUFFIX.sub("", cell)


# CHAIN TRACE
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []        # scan_in end first, block flops as BLOCK/FLOP
        self.own = []          # flip-flops of this level
        self.length = 0
        self.parity = 0
        self.buffers = 0
        self.inverters = 0
        self.lockups = 0
        self.blocks = []
        self.clocks = set()


# A clock pin is followed back through buffers, inverters and clock gates
# to a port.
def clock_root(level, net, memo):
    start = net
    seen = set()
    while True:
        if net in memo:
            root = memo[net]
            break
        if level.is_input(net):
            root = net
            break
        if net not in level.driver or net in seen:
            root = None
            break
        seen.add(net)
        instance, pin = level.driver[net]
        if instance == "assign":
            net = pin
            continue
        cell = base_cell(level.cell(instance))
        if re.match(r"(BUF|HB|INV|CKINV)", cell):
            net = level.connections[instance]["A"]
        elif cell.startswith("ICG"):
            net = level.connections[instance]["CLK"]
        else:
            root = None
            break
    memo[start] = root
    return root


def trace_chain(level, index, clock, block_chains, clock_memo):
    chain = Chain(index)
    backward = []
    net = f"scan_out[{index}]"
    visited = set()
    while True:
        if net.startswith("1'b"):
            raise NetlistError(f"chain {index}: the path reaches the constant {net}")
        if level.is_input(net):
            if net != f"scan_in[{index}]":
                raise NetlistError(f"chain {index}: the path reaches input port {net}, not scan_in[{index}]")
            break
        if net not in level.driver:
            raise NetlistError(f"chain {index}: net {net} has no driver")
        instance, pin = level.driver[net]
        if instance == "assign":
            net = pin
            continue
        if instance in visited:
            raise NetlistError(f"chain {index}: loop through {instance}")
        visited.add(instance)
        cell = level.cell(instance)
        pins = level.connections[instance]
        kind = base_cell(cell)
        if re.match(r"(BUF|HB)", kind) and pin == "Y":
            chain.buffers += 1
            net = pins.get("A", "")
        elif re.match(r"(INV|CKINV)", kind) and pin == "Y":
            chain.inverters += 1
            chain.parity ^= 1
            net = pins.get("A", "")
        elif kind.startswith("DLL") and pin == "Q":
            # lockup latch: half a cycle on the launching branch's clock, no stage of its own
            chain.lockups += 1
            root = clock_root(level, pins.get("CLK", ""), clock_memo)
            if root != clock:
                raise NetlistError(f"chain {index}: lockup latch {instance} is clocked from "
                                   f"{'port ' + root if root else 'logic or nothing'}, not from {clock}")
            net = pins.get("D", "")
        elif kind.startswith("SDFH") and pin == "QN":
            backward.append(instance)
            chain.own.append(instance)
            chain.length += 1
            chain.parity ^= 1
            root = clock_root(level, pins.get("CLK", ""), clock_memo)
            if root != clock:
                raise NetlistError(f"chain {index}: the clock pin of {instance} is driven from "
                                   f"{'port ' + root if root else 'logic or nothing'}, not from {clock}")
            chain.clocks.add(root)
            net = pins.get("SI", "")
        elif cell in block_chains:
            found = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not found or int(found.group(1)) != index:
                raise NetlistError(f"chain {index}: the path leaves block {instance} by {pin}, not scan_out[{index}]")
            inner = block_chains[cell][index]
            backward += [f"{instance}/{flop}" for flop in reversed(inner.flops)]
            chain.length += inner.length
            chain.parity ^= inner.parity
            chain.buffers += inner.buffers
            chain.inverters += inner.inverters
            chain.lockups += inner.lockups
            chain.blocks.append(instance)
            for root in inner.clocks:
                outer = clock_root(level, pins[root], clock_memo) if root in pins else None
                if outer != clock:
                    raise NetlistError(f"chain {index}: clock pin {root} of {instance} is driven from "
                                       f"{'port ' + outer if outer else 'logic or nothing'}, not from {clock}")
                chain.clocks.add(outer)
            net = pins.get(f"scan_in[{index}]", "")
        else:
            raise NetlistError(f"chain {index}: {instance} ({cell}) drives the path by pin {pin}, "
                               f"and is not a buffer, inverter, scan flip-flop or block")
        if not net:
            raise NetlistError(f"chain {index}: an input pin of {instance} on the path is open")
    chain.flops = backward[::-1]
    chain.own.reverse()
    chain.blocks.reverse()
    if chain.length == 0:
        raise NetlistError(f"chain {index}: no flip-flop between scan_in[{index}] and scan_out[{index}]")
    return chain


def trace_level(level, clocks, block_chains):
    clock_memo = {}
    chains = [trace_chain(level, index, clock, block_chains, clock_memo) for index, clock in enumerate(clocks)]
    on_chain = set()
    for chain in chains:
        for flop in chain.own:
            if flop in on_chain:
                raise NetlistError(f"{flop} is on two chains")
            on_chain.add(flop)
    scan_flops = [name for name, (cell, _) in level.module.instances.items() if base_cell(cell).startswith("SDF")]
    missing = sorted(set(scan_flops) - on_chain)
    if missing:
        raise NetlistError(f"{len(missing)} scan flip-flops are on no chain, for example {', '.join(missing[:5])}")
    used = {}
    for chain in chains:
        for block in chain.blocks:
            used.setdefault(block, []).append(chain.index)
    for name, (cell, _) in level.module.instances.items():
        if cell in block_chains and sorted(used.get(name, [])) != list(range(len(block_chains[cell]))):
            raise NetlistError(f"block {name} is on chains {used.get(name, [])}, not on each of its own")
    return chains


def print_chains(title, chains, module):
    plain = sorted(name for name, (cell, _) in module.instances.items() if base_cell(cell).startswith("DFF"))
    print(title)
    names = (": " + " ".join(plain[:4]) + (" ..." if len(plain) > 4 else "")) if plain else ""
    print(f"  {len(plain)} flip-flops without scan{names}")
    print(f"  {'chain':>5} {'clock':>9} {'length':>7} {'own':>6} {'blocks':<32} {'buffers':>8} {'inverters':>9} {'lockups':>8} {'scan_out':>9}")
    for chain in chains:
        blocks = " ".join(chain.blocks) or "-"
        print(f"  {chain.index:>5} {next(iter(chain.clocks)):>9} {chain.length:>7} {len(chain.own):>6} {blocks:<32} "
              f"{chain.buffers:>8} {chain.inverters:>9} {chain.lockups:>8} {'inverted' if chain.parity else 'true':>9}")


# SIMULATION
def run(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n")
            log.flush()
            finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None
    with open(log_path) as log:
        return finished.returncode, log.read().splitlines()[1:]


def run_simulation(level_name, netlists, chains, cell_types, library, work, extra, timeout):
    cells = cell_library(cell_types, work, library)
    binary = os.path.join(work, "scan_shift.vvp")
    defines = ["LEVEL_TOP"] if level_name == "top" else []
    command = compile_command("scan_shift_tb", binary, [os.path.join(ROOT, "sim/scan/scan_shift_tb.v")] + netlists,
                              cells, defines)
    start = time.time()
    compiled = run(command, os.path.join(work, "compile.log"), timeout)
    if compiled is None or compiled[0] != 0:
        if compiled:
            print("\n".join(compiled[1][-20:]))
        print(f"FAIL: iverilog {'ran past %d s' % timeout if compiled is None else 'exited with %d' % compiled[0]} "
              f"(log in {work}/compile.log)")
        return False
    print(f"compiled in {time.time() - start:.0f} s")

    arguments = [f"+extra={extra}"]
    for chain in chains:
        arguments += [f"+length{chain.index}={chain.length}", f"+parity{chain.index}={chain.parity}"]
    start = time.time()
    log_path = os.path.join(work, "simulation.log")
    simulated = run(["vvp", "-n", binary] + arguments, log_path, timeout)
    if simulated is None:
        print(f"FAIL: simulation ran past {timeout} s (log in {log_path})")
        return False
    status, lines = simulated
    for line in lines:
        if line.startswith(("chain", "FAIL")):
            print(line)
    print(f"simulated in {time.time() - start:.0f} s")
    if status != 0:
        print(f"FAIL: vvp exited with {status}")
        return False
    if "SCAN SHIFT PASS" not in lines:
        if "SCAN SHIFT FAIL" not in lines:
            print(f"FAIL: no verdict from the simulation (log in {log_path})")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a netlist in Icarus")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--slice-netlist", help="slice netlist, which the top's chains run through")
    parser.add_argument("--work", help="run folder (default build/gs/scan_LEVEL)")
    parser.add_argument("--extra", type=int, default=256, help="bits shifted past the longest chain")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds allowed for compilation and for simulation")
    arguments = parser.parse_args()

    if arguments.level == "top" and not arguments.slice_netlist:
        parser.error("the top needs --slice-netlist")
    work = arguments.work or os.path.join(ROOT, "build/gs", f"scan_{arguments.level}")
    os.makedirs(work, exist_ok=True)
    start = time.time()

    try:
        library = model_ports()
        netlists = [arguments.netlist]
        block_chains = {}
        cell_types = set()
        if arguments.level == "top":
            slice_modules = read_netlist(arguments.slice_netlist)
            if "mre_slice" not in slice_modules:
                raise NetlistError(f"{arguments.slice_netlist}: no module mre_slice")
            slice_module = slice_modules["mre_slice"]
            library["mre_slice"] = slice_module.ports
            slice_chains = trace_level(Level(slice_module, library), CHAIN_CLOCKS["slice"], {})
            print_chains(f"mre_slice ({arguments.slice_netlist})", slice_chains, slice_module)
            block_chains["mre_slice"] = slice_chains
            cell_types |= {cell for cell, _ in slice_module.instances.values()}
            netlists.append(arguments.slice_netlist)
        modules = read_netlist(arguments.netlist)
        design = DESIGN[arguments.level]
        if design not in modules:
            raise NetlistError(f"{arguments.netlist}: no module {design}")
        if arguments.level == "top" and "mre_slice" in modules:
            raise NetlistError(f"{arguments.netlist} defines mre_slice itself")
        module = modules[design]
        cell_types |= {cell for cell, _ in module.instances.values()}
        chains = trace_level(Level(module, library), CHAIN_CLOCKS[arguments.level], block_chains)
        print_chains(f"{design} ({arguments.netlist})", chains, module)
    except (NetlistError, OSError) as error:
        print(f"FAIL: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    print(f"traced in {time.time() - start:.0f} s")

    try:
        passed = run_simulation(arguments.level, netlists, chains, cell_types - set(block_chains), library, work,
                                arguments.extra, arguments.timeout)
    except (NetlistError, OSError) as error:
        print(f"FAIL: {error}")
        passed = False
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
