#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a level's final netlist in the simulator."""

import argparse
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_lef  # noqa: E402

MARGIN_CYCLES = 256            # cycles compared behind the longest chain
SHIFT_PERIOD_NS = 5.0          # 200 MHz, the shift mode's clock
SIM_TIMEOUT_S = 1800
SEED = 1


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                      # port names in order
        self.direction = {}                  # port bit -> input or output
        self.widths = {}                     # vector name -> (msb, lsb)
        self.instances = {}                  # name -> (master, {pin: [bits]})
        self.aliases = []                    # (bit, bit) of assign statements


def constant_bits(token):
    width, _, value = token.partition("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xz" else d * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


def parse_netlist(paths):
    modules = {}
    for path in paths:
        stream = list(tokens(Path(path).read_text()))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def peek():
            return stream[position] if position < len(stream) else ""

        def bits_of(module, name):
            if name in module.widths:
                msb, lsb = module.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            return [name]

        def expression(module):
            token = take()
            if token == "{":
                result = []
                while True:
                    result += expression(module)
                    token = take()
                    if token == "}":
                        return result
                    if token != ",":
                        raise ValueError(f"{path}: unexpected '{token}' in a concatenation")
            if "'" in token:
                return constant_bits(token)
            if peek() == "[":
                take()
                high = int(take())
                if peek() == ":":
                    take()
                    low = int(take())
                    take()
                    step = -1 if high >= low else 1
                    return [f"{token}[{i}]" for i in range(high, low + step, step)]
                take()
                return [f"{token}[{high}]"]
            return bits_of(module, token)

        while position < len(stream):
            if take() != "module":
                continue
            module = Module(take())
            modules[module.name] = module
            if peek() == "(":
                take()
                while peek() != ")":
                    token = take()
                    if token != ",":
                        module.ports.append(token)
                take()
            take()
            while True:
                token = take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    width = None
                    if peek() == "[":
                        take()
                        msb = int(take())
                        take()
                        lsb = int(take())
                        take()
                        width = (msb, lsb)
                    names = []
                    while True:
                        names.append(take())
                        if take() == ";":
                            break
                    for name in names:
                        if width:
                            module.widths[name] = width
                        if token != "wire":
                            for bit in bits_of(module, name):
                                module.direction[bit] = token
                elif token == "assign":
                    left = expression(module)
                    take()
                    right = expression(module)
                    take()
                    module.aliases += list(zip(left, right))
                else:
                    master = token
                    name = take()
                    connections = {}
                    take()
                    while True:
                        token = take()
                        if token == ")":
                            break
                        if token == ",":
                            continue
                        pin = take()
                        take()
                        connections[pin] = [] if peek() == ")" else expression(module)
                        take()
                    take()
                    module.instances[name] = (master, connections)
    return modules


# CHAIN TRACE
class Design:
    def __init__(self, modules, top, macros):
        self.modules = modules
        self.top = top
        self.macros = macros
        self.loads = {}
        self.outputs = {}
        self.net_of = {}
        self.flop_total = None
        for module in modules.values():
            self.index(module)

    def index(self, module):
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        for port in module.direction:
            root = find(port)
            if root != port:
                parent[root] = port
                parent[port] = port
        loads = defaultdict(list)
        outputs = {}
        net_of = {}
        for name, (master, connections) in module.instances.items():
            for pin, bits in connections.items():
                pin_bits = self.pin_bits(master, pin, len(bits))
                for pin_bit, bit in zip(pin_bits, bits):
                    net = find(bit)
                    net_of[(name, pin_bit)] = net
                    if self.direction(master, pin_bit) == "output":
                        outputs[(name, pin_bit)] = net
                    else:
                        loads[net].append((name, pin_bit))
        self.loads[module.name] = loads
        self.outputs[module.name] = outputs
        self.net_of[module.name] = net_of
        module.find = find

    def pin_bits(self, master, pin, width):
        if master in self.modules:
            module = self.modules[master]
            if pin in module.widths:
                msb, lsb = module.widths[pin]
                step = -1 if msb >= lsb else 1
                return [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
        return [pin] if width == 1 else [f"{pin}[{width - 1 - i}]" for i in range(width)]

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin, "input")
        pins = self.macros.get(master, {}).get("pins", {})
        base = pin.split("[")[0]
        return "output" if pins.get(pin, pins.get(base, "INPUT")) == "OUTPUT" else "input"

    def is_scan_flop(self, master):
        return master.startswith("SDF")

    def through(self, master):
        """The output pin of a one-input, one-output cell, and whether it inverts."""
        pins = self.macros.get(master, {}).get("pins", {})
        directions = sorted(d for d in pins.values() if d in ("INPUT", "OUTPUT"))
        if master in self.modules or directions != ["INPUT", "OUTPUT"]:
            return None, False
        output = next(name for name, d in pins.items() if d == "OUTPUT")
        return output, re.match(r"(CK)?INV", master) is not None

    def next_stages(self, path, module_name, net, inverted):
        """Scan inputs and top scan outputs that a net reaches through buffers, inverters and hierarchy."""
        found = []
        queue = [(path, module_name, net, inverted)]
        seen = set()
        while queue:
            path, module_name, net, inverted = queue.pop()
            if net is None or (path, net) in seen:
                continue
            seen.add((path, net))
            module = self.modules[module_name]
            if module.direction.get(net) == "output":
                if not path:
                    if net.startswith("scan_out"):
                        found.append(("port", net, inverted))
                else:
                    parent_path, instance = path[:-1], path[-1]
                    parent = self.instance_module(parent_path)
                    queue.append((parent_path, parent, self.net_of[parent].get((instance, net)), inverted))
            for instance, pin in self.loads[module_name].get(net, []):
                master = module.instances[instance][0]
                if master in self.modules:
                    inner = self.modules[master].find(pin)
                    queue.append((path + (instance,), master, inner, inverted))
                elif pin == "SI" and self.is_scan_flop(master):
                    found.append((path + (instance,), pin, inverted))
                else:
                    output, inverts = self.through(master)
                    if output:
                        net_out = self.outputs[module_name].get((instance, output))
                        queue.append((path, module_name, net_out, inverted ^ inverts))
        return found

    def instance_module(self, path):
        module = self.top
        for instance in path:
            module = self.modules[module].instances[instance][0]
        return module

    def trace(self, chain):
        """Flops of a chain in shift order, its inversions, and where it stops if it never reaches its output."""
        top = self.modules[self.top]
        stages = self.next_stages((), self.top, top.find(f"scan_in[{chain}]"), False)
        members = []
        inversions = 0
        limit = self.flop_count() + 2
        while len(members) <= limit:
            if len(stages) != 1:
                where = "/".join(members[-1]) if members else f"scan_in[{chain}]"
                return members, inversions, f"behind {where} it reaches {len(stages)} scan inputs or outputs"
            target, pin, inverted = stages[0]
            inversions += inverted
            if target == "port":
                if pin != f"scan_out[{chain}]":
                    return members, inversions, f"it ends at {pin}"
                return members, inversions, None
            members.append(target)
            module = self.instance_module(target[:-1])
            net = self.outputs[module].get((target[-1], "QN"))
            stages = self.next_stages(target[:-1], module, net, False)
        return members, inversions, "it loops"

    def flops(self, module_name=None, path=()):
        module = self.modules[module_name or self.top]
        for name, (master, _) in module.instances.items():
            if master in self.modules:
                yield from self.flops(master, path + (name,))
            elif self.is_scan_flop(master):
                yield path + (name,)

    def flop_count(self):
        if self.flop_total is None:
            self.flop_total = sum(1 for _ in self.flops())
        return self.flop_total


# BENCH
def read_scan_chains(settings):
    text = Path(settings).read_text()
    match = re.search(r"^set scan_chains \{(.*)\}\s*$", text, re.M)
    if not match:
        raise ValueError(f"{settings}: no scan_chains")
    domains = {}
    for clock, chains in re.findall(r"(\w+)\s+\{([\d\s]+)\}", match.group(1)):
        domains[clock] = [int(chain) for chain in chains.split()]
    return domains


def write_bench(path, module, clocks, chains, cycles):
    connections = []
    for port in module.ports:
        width = module.widths.get(port)
        bits = width[0] - width[1] + 1 if width else 1
        if port in clocks:
            value = "clock"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port in ("scan_en", "scan_mode"):
            value = "1'b1"
        elif module.direction.get(port if not width else f"{port}[{width[1]}]") == "output":
            value = ""
        else:
            value = f"{bits}'d0"
        connections.append(f"    .{port} ({value})")
    port_list = ",\n".join(connections)
    half = SHIFT_PERIOD_NS / 2
    path.write_text(f"""`timescale 1ns/1ps

module scan_shift_tb;
  logic clock;
  logic [{chains - 1}:0] scan_in;
  logic [{chains - 1}:0] scan_out;

  {module.name} dut (
{port_list}
  );

  // Each line gives the scan inputs applied for the coming edge and the scan outputs just before it.
  initial begin
    clock = 1'b0;
    void'($urandom({SEED}));
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      for (int chain = 0; chain < {chains}; chain++)
        scan_in[chain] = $urandom_range(1);
      #{half - 0.1:.1f};
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #0.1;
      clock = 1'b1;
      #{half:.1f};
      clock = 1'b0;
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
""")


# SHIFT CHECK
def measure(inputs, outputs, chain, chains):
    """The delay and inversion at which every known output follows the input, or None."""
    bit = chains - 1 - chain
    applied = [line[bit] for line in inputs]
    seen = [line[bit] for line in outputs]
    last = len(seen) - MARGIN_CYCLES
    for delay in range(0, max(last, 0) + 1):
        if seen[delay] not in "01":
            continue
        inverted = seen[delay] != applied[0]
        fits = all(seen[k] in "01" and (seen[k] != applied[k - delay]) == inverted
                   for k in range(delay, len(seen)))
        if fits:
            return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("netlists", nargs="+", help="the level's final netlist first, then those of its blocks")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} in it")
    parser.add_argument("--timeout", type=int, default=SIM_TIMEOUT_S,
                        help="seconds for compiling and running the shift, after which it fails")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    modules = parse_netlist(args.netlists)
    if args.level not in modules:
        raise ValueError(f"{args.netlists[0]} has no module {args.level}")
    design = Design(modules, args.level, read_lef(args.lef))
    top = modules[args.level]
    domains = read_scan_chains(args.settings)
    width = top.widths.get("scan_in")
    if not width or top.widths.get("scan_out") != width:
        raise ValueError(f"{args.level} has no scan_in and scan_out of one width")
    chains = width[0] - width[1] + 1

    # STRUCTURE
    failures = []
    expected = {}
    chained = set()
    for chain in range(chains):
        members, inversions, stop = design.trace(chain)
        chained.update(members)
        if stop:
            failures.append(f"chain {chain} is broken after {len(members)} flops: {stop}")
        else:
            expected[chain] = (len(members), (len(members) + inversions) % 2 == 1)
    total = design.flop_count()
    loose = total - len(chained)
    print(f"{args.level}: {total} scan flops, {len(chained)} on chains from scan_in to scan_out")
    if loose:
        failures.append(f"{loose} scan flops lie on no chain")
    for clock, numbers in domains.items():
        lengths = [expected[c][0] for c in numbers if c in expected]
        if lengths and max(lengths) - min(lengths) > 1:
            failures.append(f"chains {numbers} on {clock} are unbalanced: {lengths} flops")

    # SIMULATION
    # The output is compared for a margin of cycles behind the longest chain, so a chain that is
    # longer than its flops by up to that margin is still measured.
    cycles = max([length for length, _ in expected.values()] or [total // chains]) + MARGIN_CYCLES
    clocks = set(domains) & set(top.ports)
    netlist = out / f"{args.level}.v"
    cell_name = re.compile(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b")
    with netlist.open("w") as handle:
        for path in args.netlists:
            handle.write(cell_name.sub(r"\1_R", Path(path).read_text()))
    bench = out / "scan_shift_tb.sv"
    write_bench(bench, top, clocks, chains, cycles)
    files = out / "files.f"
    files.write_text("\n".join([*args.models, str(netlist), str(bench)]) + "\n")
    command = [word.format(files=files, top="scan_shift_tb") for word in shlex.split(args.simulator)]
    log = out / "sim.log"
    print(f"shifting {cycles} cycles: {' '.join(command)}")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL  the simulation ran past {args.timeout} s")
        return 1
    log.write_text(result.stdout)
    inputs, outputs = [], []
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["SHIFT"] and len(words) == 4 and int(words[1]) == len(inputs):
            inputs.append(words[2])
            outputs.append(words[3].lower())
    if result.returncode != 0 or "SHIFT END" not in result.stdout or len(inputs) != cycles:
        print(result.stdout[-3000:])
        print(f"FAIL  the simulation ended with {result.returncode} after {len(inputs)} of {cycles} cycles; see {log}")
        return 1

    # RESULT
    print("chain  flops  measured  inverts")
    for chain in range(chains):
        found = measure(inputs, outputs, chain, chains)
        flops, inverts = expected.get(chain, (None, None))
        measured = f"{found[0]:8d}  {'yes' if found[1] else 'no':>7}" if found else "  broken"
        print(f"{chain:5d}  {flops if flops is not None else '-':>5}  {measured}")
        if found is None:
            failures.append(f"chain {chain} does not pass the pattern")
        elif flops is not None and found != (flops, inverts):
            failures.append(f"chain {chain} shifts through {found[0]} stages {'inverted' if found[1] else 'true'},"
                            f" but holds {flops} flops {'inverted' if inverts else 'true'}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{'FAILED' if failures else 'PASSED'}: scan shift of {args.level}, {chains} chains, {len(chained)} flops")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, StopIteration) as error:
        print(f"FAIL  the check could not run: {error!r}")
        sys.exit(1)
