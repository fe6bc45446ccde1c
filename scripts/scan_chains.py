#!/usr/bin/env python3
# Scan chain tracer

import argparse
import json
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")
KEYWORDS = {"always", "initial", "begin", "end", "if", "else", "case", "endcase", "for", "posedge", "negedge",
            "or", "and", "not", "buf", "nand", "nor", "xor", "xnor", "function", "task", "generate"}


class TraceError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value, match.start()))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, [indices] or None)
        self.order = []
        self.widths = {}       # net name -> [indices], for vectors
        self.instances = []    # Instance
        self.assigns = []      # (lhs bit, rhs bit)
        self.start = 0
        self.end = 0
        self.drivers = None

    def bits(self, name):
        if name in self.ports and self.ports[name][1] is not None:
            return [(name, index) for index in self.ports[name][1]]
        if name in self.widths:
            return [(name, index) for index in self.widths[name]]
        return [(name, None)]


class Instance:
    def __init__(self, kind, name, start):
        self.kind = kind
        self.name = name
        self.pins = {}         # pin name -> list of bits, most significant first
        self.start = start
        self.end = start


class Parser:
    def __init__(self, tokens, text):
        self.tokens = tokens
        self.text = text
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", len(self.text))

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise TraceError(f"netlist: expected '{value}' at '{token[1]}' (offset {token[2]})")
        self.position += 1
        return token

    def range_indices(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module()
                result[module.name] = module
            else:
                self.take()
        return result

    def module(self):
        start = self.take("module")[2]
        module = Module(self.take()[1])
        module.start = start
        if self.peek()[1] == "#":
            self.skip_group()
        if self.peek()[1] == "(":
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                if token[1] == "(":
                    depth += 1
                elif token[1] == ")":
                    depth -= 1
                elif token[1] in DIRECTIONS:
                    self.declaration(module, token[1], ansi=True)
                elif token[0] == "name" and token[1] not in ("wire", "reg", "logic"):
                    module.order.append(token[1])
            self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                module.end = token[2] + len("endmodule")
                self.take()
                return module
            if token[0] == "end":
                raise TraceError(f"netlist: module {module.name} has no end")
            if token[1] in DIRECTIONS:
                self.take()
                self.declaration(module, token[1], ansi=False)
            elif token[1] in ("wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(module, None, ansi=False)
            elif token[1] == "assign":
                self.take()
                self.assign(module)
            elif token[1] == "specify":
                while self.take()[1] != "endspecify":
                    pass
            elif token[1] in KEYWORDS:
                self.take()
            elif token[0] == "name" and self.peek(1)[0] == "name" and self.peek(2)[1] == "(":
                self.instance(module)
            elif token[0] == "name" and self.peek(1)[1] == "#":
                self.instance(module)
            else:
                self.take()

    def declaration(self, module, direction, ansi):
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        indices = self.range_indices() if self.peek()[1] == "[" else None
        while True:
            token = self.peek()
            if token[0] != "name" or token[1] in DIRECTIONS:
                break
            self.take()
            name = token[1]
            if direction:
                module.ports[name] = (direction, indices)
                if ansi:
                    module.order.append(name)
            if indices is not None:
                module.widths[name] = indices
            if self.peek()[1] == "[":
                self.range_indices()
            if self.peek()[1] == ",":
                if ansi and self.peek(1)[1] in DIRECTIONS:
                    break
                self.take()
                continue
            break
        if not ansi:
            self.skip_statement()

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def skip_group(self):
        self.take("#")
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token[1], 0)

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if token[1] == ")":
            return []
        self.take()
        if token[0] == "number":
            return constant_bits(token[1])
        name = token[1]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(name, high)]
        return module.bits(name)

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        for lhs, rhs in zip(left, right):
            module.assigns.append((lhs, rhs))

    def instance(self, module):
        kind_token = self.take()
        if self.peek()[1] == "#":
            self.skip_group()
        instance = Instance(kind_token[1], self.take()[1], kind_token[2])
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            instance.pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        instance.end = self.take(";")[2] + 1
        module.instances.append(instance)


def constant_bits(text):
    if "'" not in text:
        return [("'const", int(text) & 1)]
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits, {"o": 8, "d": 10}[base]), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [("'const", bit) for bit in bits]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(tokenize(text), text).modules().items():
            module.path = path
            modules[name] = module
    return modules


def pin_bits(module, pin):
    direction, indices = module.ports[pin]
    if indices is None:
        return [(pin, None)]
    return [(pin, index) for index in indices]


# Netlist hierarchy, with pin directions from the cell models
class Design:
    def __init__(self, netlists, cell_models):
        self.modules = read_modules(netlists)
        self.cells = read_modules(cell_models)

    def definition(self, kind):
        return self.modules.get(kind) or self.cells.get(kind)

    def drivers(self, module):
        if module.drivers is not None:
            return module.drivers
        drivers = {}
        for name, (direction, indices) in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    drivers[bit] = ("input", bit)
        for lhs, rhs in module.assigns:
            drivers[lhs] = ("assign", rhs)
        for instance in module.instances:
            definition = self.definition(instance.kind)
            if definition is None:
                continue
            for pin, nets in instance.pins.items():
                if pin not in definition.ports or definition.ports[pin][0] != "output":
                    continue
                for pin_bit, net in zip(pin_bits(definition, pin), nets):
                    if net[0] != "'const":
                        drivers[net] = ("instance", instance, pin_bit)
        module.drivers = drivers
        return drivers


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def cell_kind(kind):
    match = re.match(r"([A-Za-z0-9]+?)(x\d|xp|_)", kind)
    base = match.group(1) if match else kind
    if base.startswith("SDFH"):
        return "flop"
    if base.startswith("SDFL"):
        return "flop_falling"
    if base.startswith(("DLL", "DHL")):
        return "latch"
    if base.startswith(("BUF", "HB", "CKBUF")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("ICG"):
        return "clock_gate"
    return "other"


class Context:
    def __init__(self, module, path="", parent=None, instance=None):
        self.module = module
        self.path = path
        self.parent = parent
        self.instance = instance

    def child(self, design, instance):
        return Context(design.modules[instance.kind], self.path + instance.name + "/", self, instance)


def single_net(instance, pin):
    nets = instance.pins.get(pin)
    if not nets or len(nets) != 1:
        raise TraceError(f"{instance.name} has no single net on pin {pin}")
    return nets[0]


class Tracer:
    def __init__(self, design, top):
        self.design = design
        if top not in design.modules:
            raise TraceError(f"no module {top} in the netlists")
        self.top = Context(design.modules[top])
        self.clock_cache = {}

    # Follow a net to its driving cell pin or top port, across assigns and the hierarchy
    def step_back(self, context, net):
        for _ in range(10000):
            if net[0] == "'const":
                return context, ("constant", net[1])
            driver = self.design.drivers(context.module).get(net)
            if driver is None:
                return context, ("undriven", net)
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "input":
                if context.parent is None:
                    return context, ("port", net)
                nets = context.instance.pins.get(net[0])
                definition = context.module
                if not nets:
                    return context, ("undriven", net)
                net = dict(zip(pin_bits(definition, net[0]), nets))[net]
                context = context.parent
                continue
            instance, pin_bit = driver[1], driver[2]
            if instance.kind in self.design.modules:
                context = context.child(self.design, instance)
                net = pin_bit
                continue
            return context, ("cell", instance, pin_bit)
        raise TraceError(f"net {bit_name(net)} loops")

    def clock_root(self, context, net):
        key = (context.path, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        inverted = False
        start = (context, net)
        for _ in range(256):
            context, found = self.step_back(context, net)
            if found[0] == "port":
                result = (bit_name(found[1]), inverted)
                self.clock_cache[key] = result
                return result
            if found[0] != "cell":
                raise TraceError(f"clock of {start[0].path}{bit_name(start[1])} ends {found[0]}")
            instance = found[1]
            kind = cell_kind(instance.kind)
            if kind == "buffer":
                net = single_net(instance, "A")
            elif kind == "inverter":
                inverted = not inverted
                net = single_net(instance, "A")
            elif kind == "clock_gate":
                net = single_net(instance, "CLK")
            else:
                raise TraceError(f"clock of {start[0].path}{bit_name(start[1])} passes {instance.kind} {instance.name}")
        raise TraceError(f"clock of {start[0].path}{bit_name(start[1])} is too deep")

    # Walk back from a scan output to its scan input, then list the cells in shift order
    def trace(self, chain, scan_in="scan_in", scan_out="scan_out"):
        context = self.top
        net = (scan_out, chain)
        place = f"port {scan_out}[{chain}]"
        elements = []
        inversions = 0
        while True:
            context, found = self.step_back(context, net)
            if found[0] == "port":
                if found[1] != (scan_in, chain):
                    raise TraceError(f"chain {chain} reaches port {bit_name(found[1])}, not {scan_in}[{chain}]")
                break
            if found[0] == "constant":
                raise TraceError(f"chain {chain} stops at a constant {found[1]} that drives {place}")
            if found[0] == "undriven":
                raise TraceError(f"chain {chain} stops at the undriven net {context.path}{bit_name(found[1])}, "
                                 f"which drives {place}")
            instance = found[1]
            kind = cell_kind(instance.kind)
            name = context.path + instance.name
            place = f"{name} ({instance.kind})"
            if kind == "buffer":
                net = single_net(instance, "A")
            elif kind == "inverter":
                inversions += 1
                net = single_net(instance, "A")
            elif kind in ("flop", "flop_falling"):
                clock, clock_inverted = self.clock_root(context, single_net(instance, "CLK"))
                falling = (kind == "flop_falling") != clock_inverted
                elements.append({"kind": "flop", "name": name, "cell": instance.kind, "clock": clock,
                                 "edge": "falling" if falling else "rising"})
                inversions += 1
                net = single_net(instance, "SI")
            elif kind == "latch":
                clock, clock_inverted = self.clock_root(context, single_net(instance, "CLK"))
                open_low = instance.kind.startswith("DLL") != clock_inverted
                elements.append({"kind": "latch", "name": name, "cell": instance.kind, "clock": clock,
                                 "open": "low" if open_low else "high"})
                net = single_net(instance, "D")
            else:
                raise TraceError(f"chain {chain} passes {instance.kind} {name}, which is no scan cell")
            if len(elements) > 100000:
                raise TraceError(f"chain {chain} does not end")
        elements.reverse()
        flops = [element for element in elements if element["kind"] == "flop"]
        return {
            "chain": chain,
            "flops": len(flops),
            "latches": len(elements) - len(flops),
            "inverting": inversions % 2 == 1,
            "clock_changes": sum(1 for a, b in zip(flops, flops[1:]) if a["clock"] != b["clock"]),
            "elements": elements,
        }

    def scan_flops(self, context=None):
        context = context or self.top
        names = []
        for instance in context.module.instances:
            if instance.kind in self.design.modules:
                names.extend(self.scan_flops(context.child(self.design, instance)))
            elif cell_kind(instance.kind) in ("flop", "flop_falling"):
                names.append(context.path + instance.name)
        return names


# Group a chain into runs of one clock, each with the latches behind it
def segments(elements):
    runs = []
    for element in elements:
        if element["kind"] == "flop" and (not runs or runs[-1]["clock"] != element["clock"] or runs[-1]["closed"]):
            runs.append({"clock": element["clock"], "flops": 0, "latches": 0, "closed": False})
        if not runs:
            runs.append({"clock": element["clock"], "flops": 0, "latches": 0, "closed": False})
        if element["kind"] == "flop":
            runs[-1]["flops"] += 1
        else:
            runs[-1]["latches"] += 1
            runs[-1]["closed"] = True
    return " ".join(f"{run['clock']}:{run['flops']}" + ("+L" * run["latches"]) for run in runs)


def command_trace(args):
    design = Design(args.netlist, args.cells)
    tracer = Tracer(design, args.top)
    chains = []
    failures = 0
    on_chains = set()
    for chain in range(args.chains):
        try:
            result = tracer.trace(chain)
        except TraceError as error:
            print(f"chain {chain}: FAIL, cannot trace: {error}")
            failures += 1
            continue
        chains.append(result)
        on_chains.update(element["name"] for element in result["elements"] if element["kind"] == "flop")
        print(f"chain {chain}: {result['flops']} flops, {result['latches']} lock-up latches, "
              f"{result['clock_changes']} clock changes, {'inverting' if result['inverting'] else 'not inverting'} "
              f"({segments(result['elements'])})")

    # Check that every scan flop sits on exactly one chain
    all_flops = tracer.scan_flops()
    total = sum(result["flops"] for result in chains)
    off = sorted(set(all_flops) - on_chains)
    print(f"scan flops: {len(all_flops)} in the netlist, {total} on traced chains, {len(off)} on none")
    if total != len(on_chains):
        print(f"scan flops: FAIL, {total - len(on_chains)} flops sit on more than one chain")
        failures += 1
    if off and failures == 0:
        print(f"scan flops: FAIL, {len(off)} flops on no chain, such as {off[0]}")
        failures += 1
    with open(args.out, "w") as handle:
        json.dump({"top": args.top, "chains": chains, "untraced": failures > 0}, handle, indent=1)
    return 1 if failures else 0


# Copy a netlist with one lock-up latch bypassed, one chain cut or one pin tied
def command_fault(args):
    if args.kind == "tie":
        return tie_pin(args)
    with open(args.chain_table) as handle:
        chains = {result["chain"]: result for result in json.load(handle)["chains"]}
    if args.chain not in chains:
        sys.exit(f"fault: chain {args.chain} was not traced")
    elements = chains[args.chain]["elements"]
    with open(args.netlist) as handle:
        text = handle.read()
    modules = Parser(tokenize(text), text).modules()
    if args.module not in modules:
        sys.exit(f"fault: no module {args.module} in {args.netlist}")
    module = modules[args.module]
    prefix = args.path
    local = {instance.name: instance for instance in module.instances}

    if args.kind == "bypass":
        # Replace the first latch at a change of clock by a buffer
        target = None
        for index, element in enumerate(elements):
            later = [e for e in elements[index + 1:] if e["kind"] == "flop"]
            if element["kind"] == "latch" and later and later[0]["clock"] != element["clock"] \
                    and element["name"].startswith(prefix) and args.latch_clock in (None, element["clock"]):
                target = element
                break
        if target is None:
            sys.exit(f"fault: chain {args.chain} has no lock-up latch at a clock change in {prefix or 'the top'}")
        instance = local[target["name"][len(prefix):]]
        data = bit_text(single_net(instance, "D"))
        output = bit_text(single_net(instance, "Q"))
        threshold = instance.kind.rsplit("_", 1)[1]
        replacement = f"BUFx2_ASAP7_75t_{threshold} {escape(instance.name)} (.A({data}), .Y({output}));"
        print(f"fault: lock-up latch {target['name']} ({target['clock']}) bypassed on chain {args.chain}")
    else:
        # Tie low the scan input of the chain's middle flop
        flops = [element for element in elements if element["kind"] == "flop" and element["name"].startswith(prefix)]
        if not flops:
            sys.exit(f"fault: chain {args.chain} has no flop in {prefix or 'the top'}")
        target = flops[len(flops) // 2]
        instance = local[target["name"][len(prefix):]]
        pins = ", ".join(f".{pin}({bits_text(nets)})" for pin, nets in instance.pins.items() if pin != "SI")
        replacement = f"{instance.kind} {escape(instance.name)} ({pins}, .SI(1'b0));"
        print(f"fault: chain {args.chain} cut at the scan input of {target['name']}, now tied low")
    text = text[:instance.start] + replacement + text[instance.end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


def tie_pin(args):
    with open(args.netlist) as handle:
        text = handle.read()
    modules = Parser(tokenize(text), text).modules()
    if args.module not in modules:
        sys.exit(f"fault: no module {args.module} in {args.netlist}")
    local = {instance.name: instance for instance in modules[args.module].instances}
    instance = local.get(args.instance)
    if instance is None or args.pin not in instance.pins:
        sys.exit(f"fault: no pin {args.pin} on {args.instance} in {args.module}")
    if not re.fullmatch(r"[01]+", args.value) or len(args.value) != len(instance.pins[args.pin]):
        sys.exit(f"fault: {args.pin} of {args.instance} takes {len(instance.pins[args.pin])} bits")
    pins = ", ".join(f".{pin}({bits_text(nets)})" for pin, nets in instance.pins.items() if pin != args.pin)
    replacement = f"{instance.kind} {escape(instance.name)} ({pins}, .{args.pin}({len(args.value)}'b{args.value}));"
    text = text[:instance.start] + replacement + text[instance.end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"fault: {args.pin} of {args.instance} tied to {len(args.value)}'b{args.value}")
    return 0


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def bit_text(bit):
    name, index = bit
    if name == "'const":
        return f"1'b{index}"
    return escape(name) if index is None else f"{escape(name)}[{index}]"


def bits_text(bits):
    return bit_text(bits[0]) if len(bits) == 1 else "{" + ", ".join(bit_text(bit) for bit in bits) + "}"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--chains", type=int, required=True)
    trace.add_argument("--cells", action="append", required=True, help="cell and macro models, for pin directions")
    trace.add_argument("--out", required=True)
    trace.add_argument("netlist", nargs="+")

    fault = commands.add_parser("fault")
    fault.add_argument("--kind", choices=("bypass", "cut", "tie"), required=True)
    fault.add_argument("--module", required=True)
    fault.add_argument("--chain", type=int, help="bypass and cut: the chain")
    fault.add_argument("--chain-table", help="bypass and cut: the traced chains")
    fault.add_argument("--path", default="", help="bypass and cut: hierarchy prefix of the module's cells")
    fault.add_argument("--latch-clock", help="bypass: only a latch on this clock")
    fault.add_argument("--instance", help="tie: the instance")
    fault.add_argument("--pin", help="tie: its pin")
    fault.add_argument("--value", help="tie: the bits, most significant first")
    fault.add_argument("--out", required=True)
    fault.add_argument("netlist")

    args = parser.parse_args()
    try:
        return command_trace(args) if args.command == "trace" else command_fault(args)
    except (TraceError, OSError) as error:
        print(f"{args.command}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
