#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_cells


# NETLIST READER
# Reads the flat structural Verilog that OpenROAD writes. Escaped names keep
# their backslash, so that "\a[3]" and bit 3 of bus "a" stay apart.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.aliases = []
        self.instances = []


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_netlist(path):
    with open(path) as stream:
        tokens = tokenize(stream.read())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position = parse_module(tokens, position + 2, module)
    return modules


def parse_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    msb = int(tokens[position + 1])
    lsb = int(tokens[position + 3])
    return (msb, lsb), position + 5


def parse_reference(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_reference(tokens, position, module)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
    position += 1
    if tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)], position + 5
        return [f"{token}[{msb}]"], position + 3
    if token in module.ranges:
        msb, lsb = module.ranges[token]
        step = -1 if msb >= lsb else 1
        return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)], position
    return [token], position


def parse_module(tokens, position, module):
    if tokens[position] == "(":
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                module.ports.append(tokens[position])
            position += 1
    position = tokens.index(";", position) + 1
    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            span, position = parse_range(tokens, position + 1)
            while tokens[position] != ";":
                if tokens[position] != ",":
                    if span:
                        module.ranges[tokens[position]] = span
                    if keyword != "wire":
                        module.directions[tokens[position]] = keyword
                position += 1
            position += 1
        elif keyword == "assign":
            left, position = parse_reference(tokens, position + 1, module)
            right, position = parse_reference(tokens, position + 1, module)
            module.aliases += list(zip(left, right))
            position += 1
        else:
            master = keyword
            position += 1
            if tokens[position] == "#":
                depth = 0
                position += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    position += 1
                    if depth == 0:
                        break
            name = tokens[position]
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1].lstrip("\\")
                    position += 3
                    bits = []
                    if tokens[position] != ")":
                        bits, position = parse_reference(tokens, position, module)
                    pins[pin] = bits
                position += 1
            module.instances.append((name, master, pins))
            position += 2
    return position + 1


def port_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [port]


def expand_ports(module, names):
    bits = []
    for name in names:
        base = name.split("[")[0]
        if base not in module.directions:
            raise SystemExit(f"FAIL no port {name} on {module.name}")
        bits += sorted(port_bits(module, name), key=bit_index) if "[" not in name else [name]
    return bits


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# CONNECTIVITY
class Graph:
    def __init__(self, module, cells, segments):
        self.module = module
        self.cells = cells
        self.segments = segments
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        self.instances = {}
        for name, master, pins in module.instances:
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[pin] = self.find(bits[0])
                else:
                    for offset, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - offset}]"] = self.find(bit)
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                if self.direction(master, pin) == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                elif self.direction(master, pin) == "output":
                    self.drivers[net] = name
        self.port_nets = {}
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in port_bits(module, port):
                    self.port_nets.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def direction(self, master, pin):
        if master in self.cells:
            return self.cells[master]["pins"].get(pin, {}).get("direction")
        if master in self.segments:
            return self.segments[master]["directions"].get(pin.split("[")[0])
        return None

    def kind(self, master):
        if master in self.cells:
            return self.cells[master]["class"]["kind"]
        if master in self.segments:
            return "segment"
        return "unknown"

    # Follows a net through buffers and inverters, and returns the scan
    # inputs and output ports that it reaches, each with its polarity.
    def reach(self, net, stop, ends):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, invert = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_nets.get(net, []):
                if port in ends:
                    found.append(("port", port, None, invert))
            for name, pin in self.loads.get(net, []):
                master, connections = self.instances[name]
                kind = self.kind(master)
                if kind == "buffer":
                    info = self.cells[master]["class"]
                    output = connections.get(info["outputs"][0])
                    if output:
                        pending.append((output, invert ^ info["invert"]))
                elif (kind == "scan_flop" and pin == "SI") or (kind == "segment" and pin in stop.get(master, {})):
                    found.append(("stage", name, pin, invert))
        return found


# CHAIN TRACE
def trace(graph, scan_in, scan_out, scan_enable):
    chains = []
    members = {}
    segment_inputs = {master: {chain["scan_in"]: chain for chain in spec["chains"]}
                      for master, spec in graph.segments.items()}
    for index, (in_port, out_port) in enumerate(zip(scan_in, scan_out)):
        chain = {"scan_in": in_port, "scan_out": out_port, "length": 0, "invert": 0,
                 "flops": 0, "segments": [], "error": None, "end": None}
        net = graph.find(in_port)
        order = []
        while True:
            found = graph.reach(net, segment_inputs, set(scan_out))
            stages = [item for item in found if item[0] == "stage"]
            ports = [item for item in found if item[0] == "port"]
            if len(stages) + len(ports) == 0:
                chain["error"] = f"broken after {chain['length']} stages ({order[-1] if order else in_port} drives no scan input)"
                break
            if len(stages) + len(ports) > 1:
                names = ", ".join(item[1] for item in stages + ports)
                chain["error"] = f"forks after {chain['length']} stages into {names}"
                break
            kind, name, pin, invert = (stages + ports)[0]
            chain["invert"] ^= invert
            if kind == "port":
                chain["end"] = name
                if name != out_port:
                    chain["error"] = f"ends on {name} instead of {out_port} after {chain['length']} stages"
                break
            member = name if kind == "stage" and pin == "SI" else f"{name}/{pin}"
            if member in members:
                chain["error"] = f"loops back to {member} after {chain['length']} stages"
                break
            master, connections = graph.instances[name]
            members[member] = index
            order.append(name)
            if graph.kind(master) == "scan_flop":
                stage = graph.cells[master]["class"]
                chain["length"] += 1
                chain["flops"] += 1
                chain["invert"] ^= stage["invert"]
                net = connections.get(stage["scan_output"])
            else:
                segment = segment_inputs[master][pin]
                chain["length"] += segment["length"]
                chain["invert"] ^= segment["invert"]
                chain["segments"].append(name)
                net = connections.get(segment["scan_out"])
            if net is None:
                chain["error"] = f"{name} has its scan output unconnected"
                break
        chain["order"] = order
        chains.append(chain)

    # SCAN ENABLE
    enable = graph.find(scan_enable)
    enabled = set()
    pending = [enable]
    while pending:
        net = pending.pop()
        for name, pin in graph.loads.get(net, []):
            master, connections = graph.instances[name]
            if graph.kind(master) == "buffer" and not graph.cells[master]["class"]["invert"]:
                pending.append(connections[graph.cells[master]["class"]["outputs"][0]])
            elif pin == "SE" or (graph.kind(master) == "segment" and pin == graph.segments[master]["scan_enable"]):
                enabled.add(name)
    return chains, members, enabled



# SHIFT CONE
# With the scan enable high, no flop's data input and no clock gate's
# functional enable can change a shift, so only the cells that drive scan
# inputs, scan enables, clocks and scan outputs are simulated.
def ignored_pins(cell):
    kind = cell["class"]["kind"]
    if kind == "scan_flop":
        used = scan_cells.Expression(cell["ff"]["next_state"]).variables()
        return used - {"SI", "SE"}
    if kind == "clock_gate":
        return {pin for pin, info in cell["pins"].items() if info.get("clock_gate_enable_pin") == "true"}
    return set()


def shift_cone(graph, scan_out):
    keep = set()
    pending = [graph.find(port) for port in scan_out]
    seen = set()
    for name, (master, connections) in graph.instances.items():
        if graph.kind(master) in ("scan_flop", "flop", "latch", "clock_gate", "segment"):
            pending.append(("instance", name))
    while pending:
        item = pending.pop()
        if isinstance(item, tuple):
            name = item[1]
        else:
            if item in seen:
                continue
            seen.add(item)
            name = graph.drivers.get(item)
            if name is None:
                continue
        if name in keep:
            continue
        keep.add(name)
        master, connections = graph.instances[name]
        skip = ignored_pins(graph.cells[master]) if master in graph.cells else set()
        for pin, net in connections.items():
            if graph.direction(master, pin) == "input" and pin not in skip:
                pending.append(net)
    return keep


def write_cone(netlist, keep, path):
    with open(netlist) as stream:
        text = stream.read()
    kept = 0
    dropped = 0
    with open(path, "w") as stream:
        for statement in re.finditer(r"[^;]*;", text, flags=re.S):
            body = statement.group(0)
            words = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", body)
            if words and words.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                if words.group(2) not in keep:
                    dropped += 1
                    continue
                kept += 1
            stream.write(body)
        stream.write(text[text.rindex(";") + 1:])
    return kept, dropped


# MODELS AND BENCH
def segment_model(master, spec):
    lines = [f"module {master} ({', '.join(spec['ports'])});"]
    for port in spec["ports"]:
        direction = spec["directions"][port]
        span = spec["ranges"].get(port)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"  {direction}{width} {port};")
    for index, chain in enumerate(spec["chains"]):
        length = chain["length"]
        lines.append(f"  reg [{length}:0] segment_{index};")
        lines.append(f"  always @(posedge {spec['clock']})")
        lines.append(f"    if ({spec['scan_enable']})")
        lines.append(f"      segment_{index} <= {{segment_{index}[{max(length - 1, 0)}:0], {chain['scan_in']}}};")
        tap = f"segment_{index}[{length - 1}]" if length else chain["scan_in"]
        lines.append(f"  assign {chain['scan_out']} = {tap}{' ^ 1' if chain['invert'] else ''};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_bench(path, module, chains, clocks, scan_enable, pattern):
    cycles = max(chain["length"] for chain in chains) + pattern
    lines = ["`timescale 1ns/1ps", "module scan_flush_bench;"]
    for port in module.ports:
        span = module.ranges.get(port)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        kind = "reg" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind}{width} {port};")
    connections = ", ".join(f".{port}({port})" for port in module.ports)
    lines.append(f"  {module.name} dut ({connections});")
    lines.append("")
    lines.append("  function [63:0] next_state(input [63:0] value);")
    lines.append("    reg [63:0] x;")
    lines.append("    begin")
    lines.append("      x = value ^ (value << 13);")
    lines.append("      x = x ^ (x >> 7);")
    lines.append("      next_state = x ^ (x << 17);")
    lines.append("    end")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  integer cycle;")
    for index, chain in enumerate(chains):
        lines.append(f"  reg [63:0] state_{index};")
        lines.append(f"  reg history_{index} [0:{cycles}];")
        lines.append(f"  integer checked_{index};")
        lines.append(f"  integer errors_{index};")
    lines.append("")
    lines.append("  initial begin")
    for port in module.ports:
        if module.directions[port] == "input":
            lines.append(f"    {port} = 0;")
    lines.append(f"    {scan_enable} = 1'b1;")
    for index, chain in enumerate(chains):
        lines.append(f"    state_{index} = 64'h9e3779b97f4a7c15 ^ (64'd{index + 1} << 40);")
        lines.append(f"    checked_{index} = 0;")
        lines.append(f"    errors_{index} = 0;")
    lines.append(f"    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin")
    for index, chain in enumerate(chains):
        lines.append(f"      state_{index} = next_state(state_{index});")
        lines.append(f"      history_{index}[cycle] = state_{index}[32];")
        lines.append(f"      {chain['scan_in']} = state_{index}[32];")
    lines.append("      #2;")
    for index, chain in enumerate(chains):
        expected = f"history_{index}[cycle - {chain['length']}]" + (" ^ 1'b1" if chain["invert"] else "")
        lines.append(f"      if (cycle >= {chain['length']}) begin")
        lines.append(f"        if ({chain['scan_out']} !== ({expected})) begin")
        lines.append(f"          errors_{index} = errors_{index} + 1;")
        lines.append(f"          if (errors_{index} <= 3)")
        lines.append(f"            $display(\"FLUSH mismatch chain {index} cycle %0d got %b\", cycle, {chain['scan_out']});")
        lines.append("        end")
        lines.append(f"        checked_{index} = checked_{index} + 1;")
        lines.append("      end")
    lines.append("      #3;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("    end")
    for index, chain in enumerate(chains):
        lines.append(f"    $display(\"FLUSH result chain {index} checked %0d errors %0d\", checked_{index}, errors_{index});")
    lines.append("    $display(\"FLUSH done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return cycles


def simulate(simulator, folder, sources, timeout, threads):
    log = os.path.join(folder, f"{simulator}.log")
    if simulator == "icarus":
        binary = os.path.join(folder, "flush.vvp")
        commands = [["iverilog", "-g2012", "-s", "scan_flush_bench", "-o", binary] + sources,
                    ["vvp", "-n", binary]]
    else:
        build = os.path.join(folder, "verilator")
        shutil.rmtree(build, ignore_errors=True)
        commands = [["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-MULTIDRIVEN", "-Wno-IMPLICIT", "--top-module", "scan_flush_bench",
                     "-O1", "--build-jobs", str(threads), "-Mdir", build,
                     "-CFLAGS", "-O1"] + sources,
                    [os.path.join(build, "Vscan_flush_bench")]]
    output = []
    started = time.time()
    with open(log, "w") as stream:
        for command in commands:
            stream.write("$ " + " ".join(command[:8]) + (" ..." if len(command) > 8 else "") + "\n")
            stream.flush()
            remaining = timeout - (time.time() - started)
            try:
                result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                        text=True, timeout=max(remaining, 1))
            except subprocess.TimeoutExpired:
                stream.write("time-out\n")
                return None, f"{command[0]} timed out after {timeout} s"
            except FileNotFoundError:
                return None, f"{command[0]} not found"
            stream.write(result.stdout)
            output = result.stdout.splitlines()
            if result.returncode != 0:
                return None, f"{command[0]} exited with {result.returncode}, see {log}"
    return output, None


def judge(chains, output):
    results = {}
    for line in output:
        match = re.match(r"FLUSH result chain (\d+) checked (\d+) errors (\d+)", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if "FLUSH done" not in output:
        return False, ["simulation ended without its summary"]
    passed = True
    lines = []
    for index, chain in enumerate(chains):
        checked, errors = results.get(index, (0, -1))
        ok = errors == 0 and checked > 0
        passed &= ok
        lines.append(f"flush {chain['scan_in']} -> {chain['scan_out']}: {checked} bits checked, "
                     f"{errors} mismatches, {'pass' if ok else 'FAIL'}")
    lines += [line for line in output if line.startswith("FLUSH mismatch")]
    return passed, lines


# NETLIST EDITS FOR THE SELF-TEST
def instance_span(text, name):
    written = name + " " if name.startswith("\\") else name
    match = re.search(r"\s" + re.escape(written) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"FAIL instance {name} not found in netlist")
    end = text.index(";", match.end())
    return match.start(), end


def replace_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block = text[start:end]
    pattern = re.compile(r"\." + pin + r"\(\s*([^()]*?)\s*\)")
    old = pattern.search(block)
    if not old:
        raise SystemExit(f"FAIL pin {pin} of {name} not found in netlist")
    block = block[:old.start(1)] + net + block[old.end(1):]
    return text[:start] + block + text[end:], old.group(1)


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    return re.search(r"\." + pin + r"\(\s*([^()]*?)\s*\)", text[start:end]).group(1)


def break_netlist(text, chains, variant, flops):
    orders = [[name for name in chain["order"] if name in flops] for chain in chains]
    if variant == "swap":
        first, second = chains[0], chains[1 % len(chains)]
        a = orders[0][len(orders[0]) // 3]
        b = orders[1 % len(chains)][2 * len(orders[1 % len(chains)]) // 3]
        net_a = pin_net(text, a, "SI")
        net_b = pin_net(text, b, "SI")
        text, _ = replace_pin(text, a, "SI", net_b)
        text, _ = replace_pin(text, b, "SI", net_a)
        return text, f"SI of {a} ({first['scan_in']}) and {b} ({second['scan_in']}) swapped"
    chain = chains[-1]
    victim = orders[-1][len(orders[-1]) // 2]
    text, _ = replace_pin(text, victim, "SI", "scan_flush_cut")
    text = re.sub(r"(\n\s*wire\s)", r"\n wire scan_flush_cut;\1", text, count=1)
    return text, f"SI of {victim} ({chain['scan_in']}) cut"


# MAIN
def write_netlist(design, folder, openroad):
    if design.endswith(".v"):
        return design
    netlist = os.path.join(folder, "netlist.v")
    script = os.path.join(folder, "netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {design}\nwrite_verilog {netlist}\n")
    result = subprocess.run([openroad, "-exit", "-no_init", "-threads", "1", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        print(result.stdout[-2000:])
        raise SystemExit(f"FAIL OpenROAD could not write the netlist of {design}")
    return netlist


def load(netlist, top, liberty, segment_files):
    modules = read_netlist(netlist)
    if top not in modules:
        raise SystemExit(f"FAIL module {top} not in {netlist}")
    module = modules[top]
    if len(modules) > 1:
        raise SystemExit(f"FAIL {netlist} is hierarchical ({', '.join(sorted(modules))}), flatten it first")
    segments = {}
    for path in segment_files:
        with open(path) as stream:
            spec = json.load(stream)
        segments[spec["module"]] = spec
    masters = {master for _, master, _ in module.instances}
    cells = scan_cells.read_liberty(liberty, masters - set(segments))
    for cell in cells.values():
        cell["class"] = scan_cells.classify(cell)
    empty = set()
    for master in masters - set(cells) - set(segments):
        if any(pins for _, used, pins in module.instances if used == master):
            raise SystemExit(f"FAIL no Liberty cell or scan segment for {master}")
        empty.add(master)
    return module, cells, segments, empty


def report_trace(chains, members, enabled, graph, exempt):
    lines = []
    passed = True
    for chain in chains:
        polarity = "inverting" if chain["invert"] else "non-inverting"
        lines.append(f"chain {chain['scan_in']} -> {chain['scan_out']}: {chain['length']} stages "
                     f"({chain['flops']} flops, {len(chain['segments'])} segments), {polarity}")
        if chain["error"]:
            lines.append(f"  FAIL {chain['error']}")
            passed = False
    flops = [name for name, (master, _) in graph.instances.items()
             if graph.kind(master) in ("scan_flop", "flop", "latch")]
    scan_flops = [name for name in flops if graph.kind(graph.instances[name][0]) == "scan_flop"]
    segments = [f"{name}/{chain['scan_in']}" for name, (master, _) in graph.instances.items()
                if graph.kind(master) == "segment" for chain in graph.segments[master]["chains"]]
    outside = sorted(name for name in flops + segments if name not in members)
    # An escaped identifier's backslash is not part of its name.
    exempted = [name for name in outside
                if any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern) for pattern in exempt)]
    missing = [name for name in outside if name not in exempted]
    flop_set = set(flops)
    segment_set = set(segments)
    lines.append(f"sequential cells {len(flops)}, scan flops {len(scan_flops)}, on chains "
                 f"{sum(1 for name in members if name in flop_set)}, exempt {len(exempted)}, "
                 f"unstitched {sum(1 for name in missing if name in flop_set)}")
    if segments:
        lines.append(f"scan segments {len(segments)}, on chains {sum(1 for name in members if name in segment_set)}, "
                     f"unstitched {sum(1 for name in missing if name in segment_set)}")
    for name in missing[:20]:
        lines.append(f"  FAIL unstitched {name} ({graph.instances[name.split('/')[0]][0]})")
    if missing:
        passed = False
    unenabled = sorted({name.split("/")[0] for name in members} - enabled)
    lines.append(f"chain members without scan enable {len(unenabled)}")
    for name in unenabled[:20]:
        lines.append(f"  FAIL {name} SE not driven by the scan enable")
    if unenabled:
        passed = False
    return passed, lines


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and flush simulation")
    parser.add_argument("--design", required=True, help="netlist (.v) or database (.odb)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", nargs="+", required=True)
    parser.add_argument("--scan-out", nargs="+", required=True)
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--segments", nargs="*", default=[], help="scan segment files of hardened blocks")
    parser.add_argument("--exempt", nargs="*", default=[], help="instance patterns allowed off the chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--pattern", type=int, default=512, help="bits checked beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    netlist = write_netlist(arguments.design, arguments.out, arguments.openroad)
    module, cells, segments, empty = load(netlist, arguments.top, arguments.liberty, arguments.segments)
    scan_in = expand_ports(module, arguments.scan_in)
    scan_out = expand_ports(module, arguments.scan_out)
    if len(scan_in) != len(scan_out):
        raise SystemExit(f"FAIL {len(scan_in)} scan inputs against {len(scan_out)} scan outputs")
    graph = Graph(module, cells, segments)
    chains, members, enabled = trace(graph, scan_in, scan_out, arguments.scan_enable)
    traced, lines = report_trace(chains, members, enabled, graph, arguments.exempt)
    print(f"{arguments.top}: {len(module.instances)} instances in {netlist}")
    print("\n".join(lines))

    # SEGMENT FILE
    # A hardened block hands its chains to the level above as fixed segments.
    spec = {"module": arguments.top, "ports": module.ports, "directions": module.directions,
            "ranges": module.ranges, "clock": arguments.clocks[0], "scan_enable": arguments.scan_enable,
            "chains": [{key: chain[key] for key in ("scan_in", "scan_out", "length", "invert", "flops")}
                       for chain in chains]}
    with open(os.path.join(arguments.out, "chains.json"), "w") as stream:
        json.dump(spec, stream, indent=1)

    if not traced and not arguments.selftest:
        print(f"FAIL scan trace of {arguments.top}")
        return 1
    if not traced:
        print(f"FAIL self-test needs a clean trace of {arguments.top} first")
        return 1

    models = os.path.join(arguments.out, "cells.v")
    scan_cells.write_models(cells, empty, models)
    with open(models, "a") as stream:
        for master, segment in segments.items():
            stream.write(segment_model(master, segment))
    bench = os.path.join(arguments.out, "bench.sv")
    cycles = write_bench(bench, module, chains, arguments.clocks, arguments.scan_enable, arguments.pattern)
    print(f"flush bench: {cycles + 1} shift cycles, {arguments.simulator}")

    simulated = netlist
    if not arguments.full:
        simulated = os.path.join(arguments.out, "shift_cone.v")
        kept, dropped = write_cone(netlist, shift_cone(graph, scan_out), simulated)
        print(f"shift cone: {kept} cells simulated, {dropped} left out")

    if not arguments.selftest:
        output, error = simulate(arguments.simulator, arguments.out, [models, simulated, bench],
                                 arguments.timeout, arguments.threads)
        if error:
            print(f"FAIL {error}")
            return 1
        passed, lines = judge(chains, output)
        print("\n".join(lines))
        print(f"run time {time.time() - started:.0f} s")
        print(f"{'PASS' if passed else 'FAIL'} scan flush of {arguments.top}")
        return 0 if passed else 1

    # SELF-TEST
    # Each broken copy is simulated against the intact trace and traced
    # again. The self-test passes only when both checks reject every copy.
    with open(netlist) as stream:
        text = stream.read()
    detected = True
    for variant in ("swap", "cut"):
        folder = os.path.join(arguments.out, variant)
        os.makedirs(folder, exist_ok=True)
        scan_flops = {name for name, (master, _) in graph.instances.items() if graph.kind(master) == "scan_flop"}
        broken_text, description = break_netlist(text, chains, variant, scan_flops)
        broken = os.path.join(folder, "netlist.v")
        with open(broken, "w") as stream:
            stream.write(broken_text)
        print(f"self-test {variant}: {description}")

        broken_graph = Graph(read_netlist(broken)[arguments.top], cells, segments)
        broken_chains, broken_members, broken_enabled = trace(broken_graph, scan_in, scan_out, arguments.scan_enable)
        trace_passed, lines = report_trace(broken_chains, broken_members, broken_enabled, broken_graph, arguments.exempt)
        for line in lines:
            if not line.startswith("  FAIL unstitched"):
                print(f"  {line.strip()}")

        if not arguments.full:
            write_cone(broken, shift_cone(broken_graph, scan_out), os.path.join(folder, "shift_cone.v"))
            broken = os.path.join(folder, "shift_cone.v")
        output, error = simulate(arguments.simulator, folder, [models, broken, bench],
                                 arguments.timeout, arguments.threads)
        if error:
            print(f"  FAIL {error}")
            return 1
        flush_passed, lines = judge(chains, output)
        for line in lines:
            print(f"  {line}")
        caught = not trace_passed and not flush_passed
        print(f"  trace {'rejects' if not trace_passed else 'ACCEPTS'} it, "
              f"flush {'rejects' if not flush_passed else 'ACCEPTS'} it")
        detected &= caught
    print(f"run time {time.time() - started:.0f} s")
    print(f"{'PASS' if detected else 'FAIL'} scan flush self-test of {arguments.top}")
    return 0 if detected else 1


if __name__ == "__main__":
    sys.exit(main())
