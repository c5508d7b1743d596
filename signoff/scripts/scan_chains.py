#!/usr/bin/env python3
"""Traces every scan chain of a level's netlist and writes a shift testbench for them."""

import argparse
import os
import re
import sys
from collections import defaultdict

MAX_CHAIN = 1000
PATTERN_BITS = 256


def expected_clock(level, bit):
    """The clock of each chain, as the interface lists them."""
    if level == "txs_top" and bit >= 24:
        return "ring_clk"
    return "clk"


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#~]|\S")


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(literal):
    width, _, rest = literal.partition("'")
    base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "")
    if any(c in "xz?" for c in digits.lower()):
        raise NetlistError("unknown bits in constant %s" % literal)
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(width) if width else 32
    return ["1'b%d" % ((value >> index) & 1) for index in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name: (direction, msb, lsb) or (direction, None, None)
        self.widths = {}      # vector name: (msb, lsb)
        self.instances = []   # (cell, name, {pin: [bits]})
        self.aliases = []     # (left bit, right bit) of assign statements

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = tokens_of(path)
        position = 0

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                raise NetlistError("%s: expected %s, found %s" % (path, value, " ".join(tokens[position:position + 8])))
            position += 1

        def expression(module):
            """Bits, most significant first, of a connection or assign side."""
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                result = []
                while True:
                    result += expression(module)
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect("}")
                    return result
            if "'" in token:
                position += 1
                return constant_bits(token)
            position += 1
            if tokens[position] == "[":
                high = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    low = int(tokens[position + 3])
                    position += 5
                    step = -1 if high >= low else 1
                    return ["%s[%d]" % (token, index) for index in range(high, low + step, step)]
                position += 3
                return ["%s[%d]" % (token, high)]
            return module.bits(token)

        while position < len(tokens):
            expect("module")
            module = Module(tokens[position])
            modules[module.name] = module
            position += 1
            while tokens[position] != ";":
                position += 1
            position += 1
            while tokens[position] != "endmodule":
                keyword = tokens[position]
                if keyword in ("input", "output", "inout", "wire"):
                    position += 1
                    msb = lsb = None
                    if tokens[position] == "[":
                        msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                        position += 5
                    while True:
                        name = tokens[position]
                        position += 1
                        if msb is not None:
                            module.widths[name] = (msb, lsb)
                        if keyword != "wire":
                            module.ports[name] = (keyword, msb, lsb)
                        if tokens[position] == ",":
                            position += 1
                            continue
                        expect(";")
                        break
                elif keyword == "assign":
                    position += 1
                    left = expression(module)
                    expect("=")
                    right = expression(module)
                    expect(";")
                    if len(left) != len(right):
                        raise NetlistError("%s: assign of %d bits to %d" % (path, len(right), len(left)))
                    module.aliases += list(zip(left, right))
                else:
                    cell, name = keyword, tokens[position + 1]
                    position += 2
                    expect("(")
                    connections = {}
                    while tokens[position] != ")":
                        expect(".")
                        pin = tokens[position]
                        position += 1
                        expect("(")
                        connections[pin] = expression(module) if tokens[position] != ")" else []
                        expect(")")
                        if tokens[position] == ",":
                            position += 1
                    expect(")")
                    expect(";")
                    module.instances.append((cell, name, connections))
            position += 1
    return modules


def read_models(paths):
    """Pin directions of each cell, and the function of one-input cells."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)endmodule", text, re.M | re.S):
            pins = {}
            for direction, _, pin in re.findall(
                    r"\b(input|output)\s+(?:(?:logic|wire|reg)\s+)?(\[[^\]]*\]\s*)?(\w+)", body):
                pins[pin] = direction
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            cell = {"pins": pins}
            if len(inputs) == 1 and len(outputs) == 1:
                match = re.search(r"assign\s+%s\s*=\s*(~?)\s*\(?\s*%s\s*\)?\s*;" % (outputs[0], inputs[0]), body)
                if match:
                    cell["follow"] = (inputs[0], outputs[0], match.group(1) == "~")
            cells[name] = cell
    return cells


class Design:
    """A level's netlist with its partitions beneath it, for tracing."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        for name in modules:
            self.index(modules[name])

    def direction(self, cell, pin):
        if cell in self.modules:
            port = self.modules[cell].ports.get(pin.split("[")[0])
            return port[0] if port else None
        if cell not in self.cells:
            raise NetlistError("no model for cell %s" % cell)
        return self.cells[cell]["pins"].get(pin)

    def pin_bits(self, cell, pin, bits):
        """Names of the pin's bits, most significant first."""
        if cell in self.modules:
            port = self.modules[cell].ports.get(pin)
            if port and port[1] is not None:
                msb, lsb = port[1], port[2]
                step = -1 if msb >= lsb else 1
                names = ["%s[%d]" % (pin, index) for index in range(msb, lsb + step, step)]
                if len(names) != len(bits):
                    raise NetlistError("%s.%s: %d bits connected to %d" % (cell, pin, len(bits), len(names)))
                return names
        return [pin]

    def index(self, module):
        alias = {}

        def root(bit):
            while bit in alias:
                bit = alias[bit]
            return bit

        # A port's own name stays the name of its net
        for left, right in module.aliases:
            left, right = root(left), root(right)
            if left != right:
                if left.split("[")[0] in module.ports:
                    alias[right] = left
                else:
                    alias[left] = right
        loads = defaultdict(list)
        drivers = {}
        for cell, name, connections in module.instances:
            for pin, bits in connections.items():
                if not bits:
                    continue
                for pin_bit, net in zip(self.pin_bits(cell, pin, bits), bits):
                    net = root(net)
                    direction = self.direction(cell, pin_bit)
                    if direction == "input":
                        loads[net].append((cell, name, pin_bit))
                    elif direction == "output":
                        drivers[net] = (cell, name, pin_bit)
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers
        module.root = root
        module.connections = {name: (cell, connections) for cell, name, connections in module.instances}

    def net_of(self, module_name, instance, pin_bit):
        """The net on a bit of an instance's pin, in the module that holds the instance."""
        module = self.modules[module_name]
        cell, connections = module.connections[instance]
        pin = pin_bit.split("[")[0]
        bits = connections.get(pin, [])
        names = self.pin_bits(cell, pin, bits)
        if pin_bit not in names:
            return None
        return module.root(bits[names.index(pin_bit)])

    def port_direction(self, module_name, net):
        port = self.modules[module_name].ports.get(net.split("[")[0])
        return port[0] if port else None

    def next_in_chain(self, path, net):
        """Every scan flop or scan_out bit of the top that the net reaches
        through buffers, inverters and partitions' scan ports: a list of
        (kind, path, name, inverted)."""
        found = []
        queue = [(tuple(path), net, False)]
        seen = set()
        while queue:
            path, net, inverted = queue.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            module_name = path[-1][1]
            for cell, instance, pin in self.loads[module_name].get(net, []):
                if cell in self.modules:
                    if not pin.startswith("scan_in["):
                        continue
                    child = path + ((instance, cell),)
                    queue.append((child, self.modules[cell].root(pin), inverted))
                    continue
                model = self.cells[cell]
                if pin == "SI":
                    found.append(("flop", path, instance, inverted))
                elif "follow" in model and model["follow"][0] == pin:
                    output = self.net_of(module_name, instance, model["follow"][1])
                    if output is not None:
                        queue.append((path, output, inverted ^ model["follow"][2]))
            if net.startswith("scan_out[") and self.port_direction(module_name, net) == "output":
                if len(path) == 1:
                    found.append(("port", path, net, inverted))
                else:
                    parent = path[:-1]
                    outer = self.net_of(parent[-1][1], path[-1][0], net)
                    if outer is not None:
                        queue.append((parent, outer, inverted))
        return found

    def clock_of(self, path, net, cache):
        """The top port that clocks a net, through buffers, inverters and clock gates."""
        visited = []
        result = None
        for _ in range(256):
            if (path, net) in cache:
                result = cache[(path, net)]
                break
            visited.append((path, net))
            module_name = path[-1][1]
            if self.port_direction(module_name, net) == "input":
                if len(path) == 1:
                    result = net
                    break
                net = self.net_of(path[-2][1], path[-1][0], net)
                path = path[:-1]
            else:
                driver = self.drivers[module_name].get(net)
                if driver is None or driver[0] in self.modules:
                    break
                cell, instance, pin = driver
                model = self.cells[cell]
                if "follow" in model:
                    net = self.net_of(module_name, instance, model["follow"][0])
                elif pin == "GCLK" and "CLK" in model["pins"]:
                    net = self.net_of(module_name, instance, "CLK")
                else:
                    break
            if net is None:
                break
        for key in visited:
            cache[key] = result
        return result


def trace(design, level):
    """Every chain of the level, or a list of faults."""
    top = design.modules[level]
    direction, msb, lsb = top.ports.get("scan_in", (None, None, None))
    if direction != "input" or msb is None:
        raise NetlistError("%s has no scan_in bus" % level)
    faults = []
    chains = []
    clocks = {}
    on_chains = set()
    for bit in range(min(msb, lsb), max(msb, lsb) + 1):
        path = ((None, level),)
        net = top.root("scan_in[%d]" % bit)
        flops = []
        inverted = False
        end = None
        while end is None:
            found = design.next_in_chain(path, net)
            if len(found) != 1:
                faults.append("chain %d: %s after %d flops" % (
                    bit, "no scan flop or scan_out" if not found else "%d branches" % len(found), len(flops)))
                break
            kind, path, name, flipped = found[0]
            inverted ^= flipped
            if kind == "port":
                end = name
                break
            key = "/".join([step[0] for step in path[1:]] + [name])
            if key in on_chains or len(flops) > MAX_CHAIN:
                faults.append("chain %d: loops or runs past %d flops at %s" % (bit, MAX_CHAIN, key))
                break
            on_chains.add(key)
            module_name = path[-1][1]
            cell, _ = design.modules[module_name].connections[name]
            clock_net = design.net_of(module_name, name, "CLK")
            flops.append((key, path[1][0] if len(path) > 1 else level,
                          design.clock_of(path, clock_net, clocks) if clock_net else None))
            output = "QN" if "QN" in design.cells[cell]["pins"] else "Q"
            inverted ^= output == "QN"
            net = design.net_of(module_name, name, output)
            if net is None:
                faults.append("chain %d: %s has no %s net" % (bit, key, output))
                break
        if end is None:
            continue
        domains = sorted({str(flop[2]) for flop in flops})
        partitions = sorted({flop[1] for flop in flops})
        chain = {"bit": bit, "end": end, "length": len(flops), "inverted": inverted,
                 "clock": domains[0] if len(domains) == 1 else "mixed", "partition": ",".join(partitions)}
        chains.append(chain)
        if end != "scan_out[%d]" % bit:
            faults.append("chain %d ends on %s" % (bit, end))
        if not 0 < len(flops) <= MAX_CHAIN:
            faults.append("chain %d has %d flops" % (bit, len(flops)))
        if domains != [expected_clock(level, bit)]:
            faults.append("chain %d is clocked by %s, not %s alone" % (bit, " ".join(domains), expected_clock(level, bit)))
        if len(partitions) != 1:
            faults.append("chain %d runs through %s" % (bit, " ".join(partitions)))

    scan_flops = set()

    def collect(module_name, prefix):
        for cell, instance, connections in design.modules[module_name].instances:
            if cell in design.modules:
                collect(cell, prefix + [instance])
            elif "SI" in design.cells[cell]["pins"]:
                scan_flops.add("/".join(prefix + [instance]))

    collect(level, [])
    left = scan_flops - on_chains
    if left:
        faults.append("%d scan flops on no chain, such as %s" % (len(left), sorted(left)[0]))
    return chains, faults, len(scan_flops)


TESTBENCH = """\
// Shifts a random pattern through every chain of {level}, one clock at a
// time, and expects it at scan_out after exactly the chain's length
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inversions}}};
  localparam bit RING [CHAINS] = '{{{rings}}};

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit sent [CHAINS][CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];

  {level} dut (
{connections}
  );

  task automatic shift(input bit ring);
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (RING[chain] == ring && LENGTH[chain] > longest) longest = LENGTH[chain];
    if (longest == 0) return;
    for (int cycle = 0; cycle < longest + {pattern}; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (RING[chain] != ring) continue;
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (RING[chain] != ring || cycle < LENGTH[chain]) continue;
        checked[chain]++;
        if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) errors[chain]++;
      end
      if (ring) ring_clk = 1'b1; else clk = 1'b1;
      #5;
      if (ring) ring_clk = 1'b0; else clk = 1'b0;
    end
  endtask

  initial begin
    int failed = 0;
    void'($urandom({seed}));
    #10;
    shift(1'b0);
    shift(1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %s  %4d flops  %s  %0d of %0d bits wrong", chain, RING[chain] ? "ring_clk" : "clk     ",
               LENGTH[chain], INVERTED[chain] ? "inverted" : "true    ", errors[chain], checked[chain]);
      if (errors[chain] != 0 || checked[chain] < {pattern}) failed++;
    end
    if (failed != 0) $fatal(1, "SCAN FAIL: %0d chains of {level}", failed);
    $display("SCAN PASS: %0d chains of {level}", CHAINS);
    $finish;
  end
endmodule
"""


def testbench(level, top, chains):
    count = len(chains)
    ordered = sorted(chains, key=lambda chain: chain["bit"])
    if [chain["bit"] for chain in ordered] != list(range(count)):
        raise NetlistError("scan_in bits are not 0 to %d" % (count - 1))
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "clk": "clk", "ring_clk": "ring_clk",
            "scan_in": "scan_in", "scan_out": "scan_out"}
    lines = []
    for port, (direction, _, _) in sorted(top.ports.items()):
        if port in held:
            lines.append("    .%s(%s)" % (port, held[port]))
        elif direction == "input":
            lines.append("    .%s('0)" % port)
    return TESTBENCH.format(
        level=level, chains=count, pattern=PATTERN_BITS, seed=1,
        cycles=max(chain["length"] for chain in ordered) + PATTERN_BITS,
        lengths=", ".join(str(chain["length"]) for chain in ordered),
        inversions=", ".join("1'b%d" % chain["inverted"] for chain in ordered),
        rings=", ".join("1'b%d" % (chain["clock"] == "ring_clk") for chain in ordered),
        connections=",\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("out", help="folder for chains.txt, scan_shift_tb.sv and stubs.v")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        modules = read_netlists(arguments.netlists)
        cells = read_models(arguments.models)
        if arguments.level not in modules:
            raise NetlistError("no module %s in the netlists" % arguments.level)

        # Cells with no pins, such as taps, get empty modules
        stubs = sorted({cell for module in modules.values() for cell, _, connections in module.instances
                        if not connections and cell not in cells and cell not in modules})
        for cell in stubs:
            cells[cell] = {"pins": {}}
        design = Design(modules, cells)
        chains, faults, flop_count = trace(design, arguments.level)
        bench = testbench(arguments.level, modules[arguments.level], chains) if not faults else None
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print("scan_chains: cannot run: %s" % error)
        return 2

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.txt"), "w") as table:
        table.write("chain  end           flops  output    clock     partition\n")
        for chain in chains:
            table.write("%5d  %-13s %5d  %-8s  %-9s %s\n" % (
                chain["bit"], chain["end"], chain["length"], "inverted" if chain["inverted"] else "true",
                chain["clock"], chain["partition"]))
    with open(os.path.join(arguments.out, "chains.txt")) as table:
        sys.stdout.write(table.read())
    print("%d scan flops, %d on %d chains" % (flop_count, sum(chain["length"] for chain in chains), len(chains)))
    for fault in faults:
        print("FAULT %s" % fault)
    if faults:
        return 1
    with open(os.path.join(arguments.out, "stubs.v"), "w") as handle:
        handle.writelines("module %s;\nendmodule\n" % cell for cell in stubs)
    with open(os.path.join(arguments.out, "scan_shift_tb.sv"), "w") as handle:
        handle.write(bench)
    return 0


if __name__ == "__main__":
    sys.exit(main())
