#!/usr/bin/env python3
import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
STITCHED = re.compile(r"^scan chain +(\d+): +(\d+) flops, (\S+) (rise|fall)$")
TOTAL = re.compile(r"^stitched (\d+) scan flops into (\d+) chains$")
LONGEST = 100000


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent.get(net, net)
            self.parent[net] = root
            net = following
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for name, kind in self.directions.items() if kind == direction for bit in self.bits(name)]


class Parser:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"(?m)^\s*//.*$", " ", text)
        text = re.sub(r"(?m)^\s*`.*$", " ", text)
        self.path = path
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def fail(self, message):
        raise SystemExit(f"{self.path}: {message} near token {self.position}: {' '.join(self.tokens[self.position:self.position + 8])}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.fail(f"expected {expected}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                self.fail("expected module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.name(self.take()))
        while self.take() != ";":
            pass
        while True:
            statement = self.statement()
            if statement == ["endmodule"]:
                return module
            self.apply(module, statement)

    def statement(self):
        tokens = []
        while True:
            token = self.take()
            if token == "endmodule" and not tokens:
                return [token]
            if token == ";":
                return tokens
            tokens.append(token)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def apply(self, module, tokens):
        head = tokens[0]
        if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            rest = tokens[1:]
            width = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                width = (int(rest[1]), int(rest[3]))
                rest = rest[close + 1:]
            for token in rest:
                if token == ",":
                    continue
                name = self.name(token)
                if width is not None:
                    module.widths[name] = width
                if head in ("input", "output", "inout"):
                    module.directions[name] = head
            return
        if head == "assign":
            equal = tokens.index("=")
            left = self.expression(module, tokens[1:equal])
            right = self.expression(module, tokens[equal + 1:])
            if len(left) != len(right):
                self.fail(f"assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                module.join(target, source)
            return
        cell = head
        rest = tokens[1:]
        if rest and rest[0] == "#":
            self.fail("parameterized instance")
        name = self.name(rest[0])
        if rest[1] != "(" or rest[-1] != ")":
            self.fail(f"instance {name} without a connection list")
        connections = {}
        inner = rest[2:-1]
        index = 0
        while index < len(inner):
            if inner[index] == ",":
                index += 1
                continue
            if inner[index] != ".":
                self.fail(f"instance {name} connects by position")
            pin = self.name(inner[index + 1])
            depth = 0
            start = index + 3
            index = start
            while True:
                token = inner[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                index += 1
            connections[pin] = self.expression(module, inner[start:index])
            index += 1
        module.instances.append((cell, name, connections))

    def expression(self, module, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                self.fail("unclosed concatenation")
            parts = []
            depth = 0
            start = 1
            for index in range(1, len(tokens) - 1):
                if tokens[index] in ("{", "("):
                    depth += 1
                elif tokens[index] in ("}", ")"):
                    depth -= 1
                elif tokens[index] == "," and depth == 0:
                    parts.append(tokens[start:index])
                    start = index + 1
            parts.append(tokens[start:len(tokens) - 1])
            if len(parts) == 1 and len(parts[0]) > 1 and parts[0][0].isdigit() and parts[0][1] == "{":
                return self.expression(module, parts[0][1:]) * int(parts[0][0])
            bits = []
            for part in parts:
                bits.extend(self.expression(module, part))
            return bits
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", tokens[0])
        if constant and len(tokens) == 1:
            digits = constant.group(2).replace("_", "").lower().rjust(int(constant.group(1)), "0")
            return [f"1'b{digit}" for digit in digits[-int(constant.group(1)):]]
        name = self.name(tokens[0])
        if len(tokens) == 1:
            return module.bits(name)
        if tokens[1] == "[" and tokens[-1] == "]":
            if len(tokens) == 4:
                return [f"{name}[{int(tokens[2])}]"]
            if len(tokens) == 6 and tokens[3] == ":":
                high, low = int(tokens[2]), int(tokens[4])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        self.fail(f"expression {' '.join(tokens)}")


class Design:
    def __init__(self, paths, top):
        self.modules = {}
        for path in paths:
            for name, module in Parser(path).modules().items():
                if name in self.modules:
                    raise SystemExit(f"{path}: module {name} is defined twice")
                self.modules[name] = module
        if top not in self.modules:
            raise SystemExit(f"no module {top} in {' '.join(paths)}")
        self.top = top
        self.indexes = {}
        self.flop_counts = {}

    def index(self, name):
        if name in self.indexes:
            return self.indexes[name]
        module = self.modules[name]
        loads = {}
        pins = []
        for number, (cell, instance, connections) in enumerate(module.instances):
            pin_nets = {}
            if cell in self.modules:
                child = self.modules[cell]
                inputs = set(child.port_bits("input"))
                for pin, bits in connections.items():
                    ports = child.bits(pin)
                    if len(ports) != len(bits):
                        raise SystemExit(f"{name}: {instance} connects {len(bits)} bits to {cell} port {pin}")
                    for port, bit in zip(ports, bits):
                        net = module.find(bit)
                        pin_nets[port] = net
                        if port in inputs:
                            loads.setdefault(net, []).append((number, port))
            else:
                for pin, bits in connections.items():
                    if len(bits) == 1:
                        net = module.find(bits[0])
                        pin_nets[pin] = net
                        if (pin == "SI" and SCAN_FLOP.match(cell)) or (pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell))):
                            loads.setdefault(net, []).append((number, pin))
            pins.append(pin_nets)
        outputs = {}
        for bit in module.port_bits("output"):
            outputs.setdefault(module.find(bit), []).append(bit)
        self.indexes[name] = (loads, pins, outputs)
        return self.indexes[name]

    def flops(self, name):
        if name not in self.flop_counts:
            count = 0
            for cell, _, _ in self.modules[name].instances:
                if cell in self.modules:
                    count += self.flops(cell)
                elif SCAN_FLOP.match(cell):
                    count += 1
            self.flop_counts[name] = count
        return self.flop_counts[name]

    def module_of(self, context):
        name = self.top
        for number in context:
            name = self.modules[name].instances[number][0]
        return name

    # scan inputs and top-level outputs reachable from a net through buffers, inverters and partition pins
    def successors(self, context, net, parity):
        found = []
        seen = set()
        stack = [(context, net, parity, ())]
        while stack:
            context, net, parity, entered = stack.pop()
            if (context, net) in seen:
                continue
            seen.add((context, net))
            name = self.module_of(context)
            module = self.modules[name]
            loads, pins, outputs = self.index(name)
            for number, pin in loads.get(net, ()):
                cell = module.instances[number][0]
                if cell in self.modules:
                    child = self.modules[cell]
                    stack.append((context + (number,), child.find(pin), parity, entered + ((cell, pin),)))
                elif pin == "SI":
                    found.append(("flop", context, number, parity, entered))
                elif "Y" in pins[number]:
                    stack.append((context, pins[number]["Y"], parity ^ bool(INVERTER.match(cell)), entered))
            for port in outputs.get(net, ()):
                if not context:
                    if port.startswith("scan_out["):
                        found.append(("port", port, parity, entered))
                else:
                    parent = context[:-1]
                    _, parent_pins, _ = self.index(self.module_of(parent))
                    outer = parent_pins[context[-1]].get(port)
                    if outer is not None:
                        stack.append((parent, outer, parity, entered))
        return found

    def describe(self, context, number):
        names = []
        name = self.top
        for step in context + (number,):
            instance = self.modules[name].instances[step]
            names.append(instance[1])
            name = instance[0]
        return "/".join(names)

    def chain(self, index, owners):
        top = self.modules[self.top]
        net = top.find(f"scan_in[{index}]")
        context = ()
        parity = 0
        flops = 0
        segments = []
        problems = []
        end = None
        while True:
            found = self.successors(context, net, parity)
            if not found:
                problems.append(f"ends after {flops} flops with nothing to shift into")
                break
            if len(found) > 1:
                problems.append(f"branches after {flops} flops into {len(found)} scan inputs or outputs")
                break
            step = found[0]
            for cell, pin in step[-1]:
                segments.append((cell, pin))
            if step[0] == "port":
                end = step[1]
                parity = step[2]
                break
            _, context, number, parity, _ = step
            key = (context, number)
            if key in owners:
                problems.append(f"reaches {self.describe(context, number)}, already on chain {owners[key]}")
                break
            owners[key] = index
            flops += 1
            parity ^= 1
            if flops > LONGEST:
                problems.append(f"runs past {LONGEST} flops")
                break
            _, pins, _ = self.index(self.module_of(context))
            net = pins[number].get("QN")
            if net is None:
                problems.append(f"{self.describe(context, number)} drives nothing from QN")
                break
        if end is not None and end != f"scan_out[{index}]":
            problems.append(f"comes out at {end}")
        return {"flops": flops, "inverted": bool(parity), "end": end, "segments": segments, "problems": problems}


def read_stitching(path):
    chains = {}
    totals = []
    try:
        log = open(path)
    except OSError as error:
        raise SystemExit(f"no stitching record: {error}")
    with log:
        for line in log:
            line = line.strip()
            match = STITCHED.match(line)
            if match:
                chains[int(match.group(1))] = int(match.group(2))
            match = TOTAL.match(line)
            if match:
                totals.append((int(match.group(1)), int(match.group(2))))
    if len(totals) != 1:
        raise SystemExit(f"{path}: {len(totals)} stitching summaries, expected exactly one")
    flops, count = totals[0]
    if len(chains) != count or sum(chains.values()) != flops:
        raise SystemExit(f"{path}: chain lines ({len(chains)} chains, {sum(chains.values())} flops) disagree with "
                         f"the summary ({count} chains, {flops} flops)")
    return chains


def trace(arguments):
    design = Design(arguments.netlist, arguments.top)
    stitching = {}
    for item in arguments.stitched:
        module, path = item.split("=", 1)
        stitching[module] = read_stitching(path)
    top = design.modules[design.top]
    if top.widths.get("scan_in") != top.widths.get("scan_out") or "scan_in" not in top.widths:
        raise SystemExit(f"{design.top}: scan_in and scan_out are missing or differ in width")
    high, low = top.widths["scan_in"]
    if low != 0:
        raise SystemExit(f"{design.top}: scan_in does not start at bit 0")

    owners = {}
    chains = []
    for index in range(high + 1):
        chain = design.chain(index, owners)
        expected = 0
        known = True
        parts = [(design.top, index)] if index in stitching.get(design.top, {}) else []
        for cell, pin in chain["segments"]:
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if match:
                parts.append((cell, int(match.group(1))))
        for module, number in parts:
            if number in stitching.get(module, {}):
                expected += stitching[module][number]
            else:
                known = False
        if not parts or not known:
            chain["problems"].append("no stitching record")
            expected = None
        chain["index"] = index
        chain["stitched"] = expected
        del chain["segments"]
        chains.append(chain)

    total = design.flops(design.top)
    unchained = total - len(owners)
    problems = []
    if unchained:
        problems.append(f"{unchained} of {total} scan flops are on no chain")

    # the bench instance: clocks, held pins, scan ports and every other input at zero
    roles = {}
    for port in arguments.clock:
        roles[port] = "clock"
    for port in arguments.high:
        roles[port] = "1'b1"
    for port in arguments.low:
        roles[port] = "1'b0"
    roles["scan_in"] = "scan_in"
    roles["scan_out"] = "scan_out"
    for port in roles:
        if port not in top.directions:
            raise SystemExit(f"{design.top} has no port {port}")
    connections = []
    for port, direction in top.directions.items():
        if port in roles:
            connections.append(f"    .{port}({roles[port]})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
    longest = max([chain["flops"] for chain in chains] + [chain["stitched"] or 0 for chain in chains])
    with open(f"{arguments.out}/shift_sizes.svh", "w") as header:
        header.write(f"localparam int CHAINS = {high + 1};\n")
        header.write(f"localparam int CYCLES = {longest + arguments.pattern};\n")
    with open(f"{arguments.out}/shift_dut.svh", "w") as header:
        header.write(f"{design.top} dut (\n" + ",\n".join(connections) + "\n);\n")
    with open(f"{arguments.out}/chains.json", "w") as record:
        json.dump({"top": design.top, "flops": total, "problems": problems, "chains": chains}, record, indent=1)
    print(f"{design.top}: {len(chains)} chains, {total} scan flops, {len(owners)} traced from scan_in to the chains' ends")


def check(arguments):
    with open(arguments.chains) as record:
        design = json.load(record)
    chains = design["chains"]
    count = len(chains)
    applied = []
    observed = []
    with open(arguments.trace) as trace:
        for number, line in enumerate(trace):
            fields = line.split()
            if len(fields) != 3 or fields[0] != str(number) or len(fields[1]) != count or len(fields[2]) != count:
                raise SystemExit(f"{arguments.trace}: line {number + 1} is not a cycle of {count} chains")
            applied.append(fields[1][::-1])
            observed.append(fields[2][::-1])
    if len(applied) < 64:
        raise SystemExit(f"{arguments.trace}: {len(applied)} cycles, the bench ended early")
    cycles = len(applied)
    flip = str.maketrans("01", "10")

    failed = list(design["problems"])
    rows = []
    for chain in chains:
        index = chain["index"]
        sent = "".join(cycle[index] for cycle in applied)
        seen = "".join(cycle[index] for cycle in observed)
        if set(sent) - set("01"):
            raise SystemExit(f"{arguments.trace}: scan_in[{index}] was not driven to 0 or 1")
        shifted = None
        inverted = None
        for delay in range(1, cycles - 63):
            window = seen[delay:]
            if window == sent[:cycles - delay]:
                shifted, inverted = delay, False
                break
            if window == sent[:cycles - delay].translate(flip):
                shifted, inverted = delay, True
                break
        notes = list(chain["problems"])
        expected = chain["stitched"]
        if expected is not None and chain["flops"] != expected:
            notes.append(f"traced {chain['flops']} flops against {expected} stitched")
        if shifted is None:
            unknown = sum(1 for value in seen[expected or 0:] if value not in "01")
            notes.append(f"output never follows scan_in[{index}]" + (f" ({unknown} cycles X or Z)" if unknown else ""))
        elif expected is not None and shifted != expected:
            notes.append(f"shifts in {shifted} cycles against {expected} stitched")
        elif inverted != chain["inverted"]:
            notes.append("inverted where the trace says " + ("inverted" if chain["inverted"] else "true"))
        rows.append((index, expected, chain["flops"], shifted, inverted, notes))
        if notes:
            failed.append(f"chain {index}: " + ", ".join(notes))

    def shown(value):
        return "-" if value is None else str(value)

    print(f"{'chain':>5} {'stitched':>8} {'traced':>7} {'shifted':>7} {'inverted':>8}  result")
    for index, expected, flops, shifted, inverted, notes in rows:
        result = "pass" if not notes else "FAIL " + ", ".join(notes)
        polarity = "-" if inverted is None else ("yes" if inverted else "no")
        print(f"{index:>5} {shown(expected):>8} {flops:>7} {shown(shifted):>7} {polarity:>8}  {result}")
    passed = sum(1 for row in rows if not row[5])
    for problem in design["problems"]:
        print(f"FAIL {problem}")
    verdict = "PASS" if not failed else "FAIL"
    print(f"SCAN SHIFT {verdict}: {design['top']}, {count} chains, {design['flops']} scan flops, {cycles} cycles, "
          f"{passed} chains pass, {count - passed} fail")
    return 0 if not failed else 1


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and check a shift simulation of them.")
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--netlist", action="append", required=True)
    tracing.add_argument("--stitched", action="append", default=[], help="MODULE=LOG of the stitching step")
    tracing.add_argument("--clock", action="append", default=[])
    tracing.add_argument("--high", action="append", default=[])
    tracing.add_argument("--low", action="append", default=[])
    tracing.add_argument("--pattern", type=int, default=256, help="cycles shifted beyond the longest chain")
    tracing.add_argument("--out", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("chains")
    checking.add_argument("trace")
    arguments = parser.parse_args()
    if arguments.command == "trace":
        trace(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
