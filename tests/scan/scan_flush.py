#!/usr/bin/env python3
# Scan chain tracer and flush bench writer

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_")
PATTERN_MARGIN = 64

# The kit has Verilog for the RVT cells only. The other threshold voltages
# share their logic, so every library cell is simulated with its RVT model.
LIBRARY_CELL = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL|SRAM)$")

# The cell models have no delays, so a flop behind more clock buffers than
# its neighbour would take the neighbour's new value in the same shift. A
# clock-to-output delay on every scan flop keeps the shift free of that race.
CLOCK_TO_OUTPUT_NS = 0.05

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)", re.S)
PLAIN_NAME = re.compile(r"^[A-Za-z_][\w$]*$")


class TraceError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped if PLAIN_NAME.match(escaped) else "\\" + escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        elif mark is not None:
            yield ("mark", mark)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("mark", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_models(paths):
    models = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, ports, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b(?:\s*reg)?(?:\s*\[[^\]]*\])?\s+([^;]+);", body):
                for port in names.split(","):
                    directions[port.strip()] = kind
            for kind, port in re.findall(r"\b(input|output|inout)\s+(?:reg\s+)?(?:\[[^\]]*\])?\s*(\w+)\s*[,)]", ports or ""):
                directions[port] = kind

            # Tell buffers, inverters and clock gates by their function
            function = body.split("// Timing")[0]
            gates = re.findall(r"^\s*(\w+)\s*\(([^)]*)\)\s*;", function, re.M)
            role = "logic"
            if len(directions) == 2 and len(gates) == 1 and gates[0][0] in ("buf", "not"):
                role = "buffer" if gates[0][0] == "buf" else "inverter"
            elif "GCLK" in directions and "CLK" in directions:
                role = "clock_gate"
            inputs = [port for port, kind in directions.items() if kind == "input"]
            outputs = [port for port, kind in directions.items() if kind == "output"]
            models[name] = {"directions": directions, "role": role, "inputs": inputs, "outputs": outputs}
    return models


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.alias = {}
        self.parse(Path(path).read_text())
        if self.top is None:
            raise TraceError(f"{path} holds no module")

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while net != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def expression(self, items):
        nets = []
        position = 0
        while position < len(items):
            kind, value = items[position]
            if kind == "name":
                if position + 3 < len(items) and items[position + 1] == ("mark", "[") and items[position + 3] == ("mark", "]"):
                    nets.append(f"{value}[{items[position + 2][1]}]")
                    position += 4
                    continue
                if value in self.vectors:
                    msb, lsb = self.vectors[value]
                    step = -1 if msb >= lsb else 1
                    nets.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
                else:
                    nets.append(value)
            elif kind == "number":
                nets.append("constant " + value)
            position += 1
        return nets

    def parse(self, text):
        self.top = None
        for statement in statements(text):
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                if self.top is not None:
                    raise TraceError(f"{self.path} holds more than one module")
                self.top = statement[1][1]
                continue
            if head == "endmodule":
                statement = statement[1:]
                if not statement:
                    continue
                head = statement[0][1]
            if head in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                width = None
                if rest and rest[0] == ("mark", "["):
                    width = (int(rest[1][1]), int(rest[3][1]))
                    rest = rest[5:]
                for kind, name in rest:
                    if kind != "name":
                        continue
                    if width:
                        self.vectors[name] = width
                    if head != "wire":
                        self.ports[name] = (head, width)
                continue
            if head == "assign":
                split = statement.index(("mark", "="))
                left = self.expression(statement[1:split])
                right = self.expression(statement[split + 1:])
                for target, source in zip(left, right):
                    self.alias[self.find(target)] = self.find(source)
                continue
            self.instance(statement)

    def instance(self, statement):
        cell_type, name = statement[0][1], statement[1][1]
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position] == ("mark", "."):
                pin = statement[position + 1][1]
                depth = 0
                start = position + 3
                end = start
                while True:
                    mark = statement[end]
                    if mark == ("mark", "("):
                        depth += 1
                    elif mark == ("mark", ")"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.expression(statement[start:end])
                position = end + 1
            else:
                position += 1
        self.cells[name] = {"type": cell_type, "pins": pins}

    def connect(self, models):
        self.models = models
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = models[cell["model"]]["directions"]
            for pin, nets in cell["pins"].items():
                for bit, net in enumerate(nets):
                    net = self.find(net)
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if directions.get(pin) == "output":
                        if net in self.drivers:
                            raise TraceError(f"net {net} is driven by both {self.drivers[net][0]} and {name}")
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.port_of = {}
        for port, (direction, width) in self.ports.items():
            bits = [port] if width is None else [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                self.port_of.setdefault(self.find(bit), []).append((direction, bit))

    def net(self, cell, pin):
        nets = self.cells[cell]["pins"].get(pin, [])
        return self.find(nets[0]) if len(nets) == 1 else None

    def through(self, cell, direction):
        return self.net(cell, self.models[self.cells[cell]["model"]][direction][0])


def library_name(cell_type):
    match = LIBRARY_CELL.match(cell_type)
    return match.group(1) + "R" if match else cell_type


def bind_models(netlist, models):
    missing = set()
    for cell in netlist.cells.values():
        model = library_name(cell["type"])
        if model not in models:
            missing.add(cell["type"])
        cell["model"] = model
        cell["role"] = "scan_flop" if SCAN_FLOP.match(cell["type"]) else models.get(model, {}).get("role")
    if missing:
        raise TraceError("no simulation model for " + ", ".join(sorted(missing)))


# Find the scan inputs and output ports that a net reaches through buffers and inverters
def reach(netlist, net):
    found = []
    pending = [(net, 0, 0)]
    visited = set()
    while pending:
        net, inversions, stages = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for direction, bit in netlist.port_of.get(net, []):
            if direction == "output":
                found.append(("port", bit, inversions, stages))
        for cell, pin in netlist.loads.get(net, []):
            role = netlist.cells[cell]["role"]
            if role == "scan_flop" and pin == "SI":
                found.append(("flop", cell, inversions, stages))
            elif role in ("buffer", "inverter"):
                output = netlist.through(cell, "outputs")
                if output is not None:
                    pending.append((output, inversions + (role == "inverter"), stages + 1))
    return found


# Find the input port behind a net, back through buffers, inverters and clock gates
def source(netlist, net, through_gates):
    inversions = 0
    for _ in range(64):
        for direction, bit in netlist.port_of.get(net, []):
            if direction == "input":
                return bit, inversions
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, inversions
        cell, pin = driver
        role = netlist.cells[cell]["role"]
        if role in ("buffer", "inverter"):
            inversions += role == "inverter"
            net = netlist.through(cell, "inputs")
        elif role == "clock_gate" and through_gates:
            net = netlist.net(cell, "CLK")
        else:
            return f"{cell} ({netlist.cells[cell]['type']})", inversions
    return None, inversions


def trace(netlist):
    chains = []
    owner = {}
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        if netlist.port_of.get(netlist.find(port)) is None:
            raise TraceError(f"chain {index}: the netlist has no port {port}")
        net = netlist.find(port)
        flops = []
        parity = 0
        buffers = 0

        # Walk from scan_in to scan_out, one flop at a time
        while True:
            found = reach(netlist, net)
            targets = [item for item in found if item[0] == "flop"]
            outputs = [item for item in found if item[0] == "port" and item[1].startswith("scan_out[")]
            last = flops[-1] if flops else port
            if len(targets) > 1 or (targets and outputs):
                names = ", ".join(item[1] for item in targets + outputs)
                raise TraceError(f"chain {index}: {last} fans out to {names}")
            if targets:
                kind, cell, inversions, stages = targets[0]
                if cell in owner:
                    where = "a loop" if owner[cell] == index else f"chain {owner[cell]}"
                    raise TraceError(f"chain {index}: {last} leads back to {cell}, which makes {where}")
                owner[cell] = index
                flops.append(cell)
                parity ^= (inversions + 1) & 1
                buffers += stages
                net = netlist.net(cell, "QN")
                if net is None:
                    raise TraceError(f"chain {index}: QN of {cell} is unconnected")
                continue
            if outputs:
                kind, bit, inversions, stages = outputs[0]
                if bit != f"scan_out[{index}]":
                    raise TraceError(f"chain {index}: {last} reaches {bit} instead of scan_out[{index}]")
                parity ^= inversions & 1
                buffers += stages
                break
            raise TraceError(f"chain {index}: {last} reaches neither a scan input nor scan_out[{index}]")
        if not flops:
            raise TraceError(f"chain {index}: scan_in[{index}] reaches scan_out[{index}] through no flop")

        # Check the clock and scan enable of every flop
        clocks = set()
        for cell in flops:
            clock, inversions = source(netlist, netlist.net(cell, "CLK"), True)
            if clock not in ("core_clk", "fabric_clk") or inversions % 2:
                raise TraceError(f"chain {index}: {cell} is clocked from {clock}" + (" inverted" if inversions % 2 else ""))
            clocks.add(clock)
            enable, inversions = source(netlist, netlist.net(cell, "SE"), False)
            if enable != "scan_en" or inversions % 2:
                raise TraceError(f"chain {index}: SE of {cell} comes from {enable}" + (" inverted" if inversions % 2 else ""))
        if len(clocks) != 1:
            raise TraceError(f"chain {index}: flops on both {' and '.join(sorted(clocks))}")
        chains.append({"index": index, "flops": flops, "parity": parity, "clock": clocks.pop(), "buffers": buffers})
        print(f"scan: chain {index} traced, {len(flops)} flops on {chains[-1]['clock']}, "
              f"parity {parity}, buffer stages {buffers}", flush=True)

    # Every scan flop must sit on a chain
    stray = sorted(name for name, cell in netlist.cells.items() if cell["role"] == "scan_flop" and name not in owner)
    if stray:
        raise TraceError(f"{len(stray)} scan flops are on no chain, first {stray[0]}")
    return chains


def break_chain(netlist, chains, index, text):
    flops = chains[index]["flops"]
    if len(flops) < 3:
        raise TraceError(f"chain {index} is too short to break")
    # Feed the middle flop from the flop two places ahead of it, so that the
    # shift path drops one flop while the netlist stays well formed.
    middle = len(flops) // 2
    victim, skipped, donor = flops[middle], flops[middle - 1], flops[middle - 2]
    source_net = netlist.cells[donor]["pins"]["QN"][0]
    pattern = re.compile(r"(\s" + re.escape(verilog_name(victim)) + r"\s*\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + f".SI({verilog_name(source_net)})", text, count=1)
    if count != 1:
        raise TraceError(f"could not find the SI pin of {victim}")
    print(f"scan: chain {index} broken, SI of {victim} taken from {donor}, so that {skipped} is skipped", flush=True)
    return text


def verilog_name(name):
    if name.startswith("\\"):
        return name + " "
    return name


def write_simulation_netlist(netlist, text, path):
    def rename(match):
        cell_type = match.group(2)
        if SCAN_FLOP.match(cell_type):
            return match.group(1) + "shift_" + library_name(cell_type) + match.group(3)
        return match.group(1) + library_name(cell_type) + match.group(3)
    text = re.sub(r"(?m)^(\s*)(\w+_ASAP7_75t_\w+)(\s)", rename, text)
    path.write_text(f"// Netlist {netlist.path} with library cells renamed for simulation, written by tests/scan/scan_flush.py\n"
                    "`timescale 1ns/1ps\n" + text)


def write_flop_wrappers(netlist, path):
    types = sorted({library_name(cell["type"]) for cell in netlist.cells.values() if cell["role"] == "scan_flop"})
    lines = ["// Scan flops with a clock-to-output delay, written by tests/scan/scan_flush.py", "`timescale 1ns/1ps", ""]
    for cell_type in types:
        lines += [
            f"module shift_{cell_type} (QN, D, SE, SI, CLK);",
            "  output QN;",
            "  input D, SE, SI, CLK;",
            "  wire qn;",
            f"  {cell_type} flop (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));",
            f"  assign #{CLOCK_TO_OUTPUT_NS} QN = qn;",
            "endmodule",
            "",
        ]
    path.write_text("\n".join(lines))


def write_bench(netlist, chains, path):
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "core_rst_n": "1'b1", "fabric_rst_n": "1'b1"}
    lines = [
        "// Scan flush bench, written by tests/scan/scan_flush.py",
        "`timescale 1ns/1ps",
        "",
        "module scan_flush_tb;",
        "",
        "  logic core_clk = 1'b0;",
        "  logic fabric_clk = 1'b0;",
        f"  wire [{CHAINS - 1}:0] scan_in;",
        f"  wire [{CHAINS - 1}:0] scan_out;",
        f"  wire [{CHAINS - 1}:0] done;",
        f"  wire [{CHAINS - 1}:0] failed;",
        "",
        "  always #5 core_clk = ~core_clk;",
        "  always #5 fabric_clk = ~fabric_clk;",
        "",
    ]
    connections = []
    for port, (direction, width) in netlist.ports.items():
        if port in ("core_clk", "fabric_clk", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
            continue
        if direction == "output":
            size = 1 if width is None else abs(width[0] - width[1]) + 1
            lines.append(f"  wire [{size - 1}:0] {port};")
            connections.append(f".{port}({port})")
        else:
            value = held.get(port, "'0")
            connections.append(f".{port}({value})")
    lines += ["", f"  {netlist.top} dut ("]
    lines += ["    " + connection + ("," if position < len(connections) - 1 else "")
              for position, connection in enumerate(connections)]
    lines += ["  );", ""]

    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        lines += [
            f"  scan_chain_check #(.CHAIN({index}), .LENGTH({length}), .PARITY({chain['parity']}), "
            f".PATTERN({length + PATTERN_MARGIN}), .SEED(31'h{(0x5A3C1E7 * (index + 1)) & 0x7FFFFFFF:08x})) check_{index} (",
            f"    .clock({chain['clock']}),",
            f"    .scan_out(scan_out[{index}]),",
            f"    .scan_in(scan_in[{index}]),",
            f"    .done(done[{index}]),",
            f"    .failed(failed[{index}])",
            "  );",
            "",
        ]
    longest = max(2 * len(chain["flops"]) + PATTERN_MARGIN for chain in chains)
    lines += [
        "  // Stop when every chain has reported",
        "  initial begin",
        "    wait (&done);",
        "    if (failed == '0)",
        "      $display(\"SCAN FLUSH PASS\");",
        "    else",
        "      $display(\"SCAN FLUSH FAIL on chains %b\", failed);",
        "    $finish;",
        "  end",
        "",
        "  // Give up on a stuck run",
        "  initial begin",
        f"    #{(longest + 10) * 10};",
        "    $display(\"SCAN FLUSH FAIL, chains %b did not finish\", ~done);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def load(path, models):
    netlist = Netlist(path)
    bind_models(netlist, models)
    netlist.connect(models)
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-chain", type=int)
    options = parser.parse_args()
    out = Path(options.out)

    try:
        # read and trace the netlist
        models = parse_models(options.models)
        print(f"scan: reading {options.netlist}", flush=True)
        netlist = load(options.netlist, models)
        flops = sum(cell["role"] == "scan_flop" for cell in netlist.cells.values())
        print(f"scan: {len(netlist.cells)} cells, {flops} scan flops", flush=True)
        chains = trace(netlist)

        # break a chain on request
        text = Path(options.netlist).read_text()
        if options.break_chain is not None:
            if not 0 <= options.break_chain < CHAINS:
                raise TraceError(f"no chain {options.break_chain}")
            text = break_chain(netlist, chains, options.break_chain, text)
            broken = out / "broken.v"
            broken.write_text(text)
            print(f"scan: tracing the broken copy {broken}", flush=True)
            try:
                trace(load(str(broken), models))
                print("scan: the broken copy still traces", flush=True)
            except TraceError as error:
                print(f"scan: the broken copy does not trace: {error}", flush=True)
            print("scan: simulating the broken copy against the intact chains", flush=True)

        # write the simulation files
        write_simulation_netlist(netlist, text, out / "netlist.v")
        write_flop_wrappers(netlist, out / "scan_flops.v")
        write_bench(netlist, chains, out / "scan_flush_tb.sv")
    except TraceError as error:
        print(f"scan: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
