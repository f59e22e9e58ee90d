#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths and polarity from a netlist
# ============================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
AND2 = re.compile(r"^AND2x\w+_ASAP7_75t_\w+$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Module:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            bits = []
            for part in split_top(inner):
                bits.extend(self.expand(part))
            return bits
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
        if constant:
            digits = constant.group(2).replace("_", "")
            width = int(constant.group(1))
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        select = re.fullmatch(rf"({IDENTIFIER})\s*\[\s*(\d+)\s*\]", expression)
        if select:
            return [f"{clean(select.group(1))}[{select.group(2)}]"]
        part = re.fullmatch(rf"({IDENTIFIER})\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
        if part:
            name, msb, lsb = clean(part.group(1)), int(part.group(2)), int(part.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return self.bits(clean(expression))


def split_top(text):
    parts = []
    depth = 0
    current = []
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def statements(body):
    # Escaped names may hold ';', so split only outside them
    current = []
    index = 0
    while index < len(body):
        character = body[index]
        if character == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if character == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(character)
        index += 1


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = strip_comments(source.read())
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule", text, re.DOTALL):
            module = Module(clean(match.group(1)))
            for statement in statements(match.group(2)):
                read_statement(module, statement)
            modules[module.name] = module
    return modules


def read_statement(module, statement):
    declaration = re.match(r"^(input|output|inout|wire|tri|supply0|supply1)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                           statement, re.DOTALL)
    if declaration:
        kind = declaration.group(1)
        for name in split_top(declaration.group(5)):
            name = clean(name)
            if declaration.group(2):
                module.ranges[name] = (int(declaration.group(3)), int(declaration.group(4)))
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
        return
    assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.DOTALL)
    if assign:
        module.assigns.append((assign.group(1), assign.group(2)))
        return
    instance = re.match(rf"^({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", statement, re.DOTALL)
    if instance:
        connections = {}
        for pin in re.finditer(rf"\.({IDENTIFIER})\s*\(", instance.group(3)):
            start = pin.end()
            depth = 1
            end = start
            while depth:
                if instance.group(3)[end] == "(":
                    depth += 1
                elif instance.group(3)[end] == ")":
                    depth -= 1
                end += 1
            connections[clean(pin.group(1))] = instance.group(3)[start:end - 1]
        module.instances.append((clean(instance.group(1)), clean(instance.group(2)), connections))


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Chains:
    def __init__(self, modules):
        self.modules = modules
        self.summaries = {}

    def summary(self, name):
        if name not in self.summaries:
            self.summaries[name] = self.trace(self.modules[name])
        return self.summaries[name]

    def trace(self, module):
        # Loads of each net bit, as (instance, cell, pin)
        loads = {}
        cells = {}
        outputs = {}
        for cell, instance, connections in module.instances:
            cells[instance] = (cell, connections)
            if "Y" in connections:
                outputs[instance] = module.expand(connections["Y"])[0]
            child = self.modules.get(cell)
            for pin, expression in connections.items():
                bits = module.expand(expression)
                if child is None:
                    if pin not in CELL_OUTPUTS:
                        for net in bits:
                            loads.setdefault(net, []).append((instance, cell, pin))
                elif child.direction.get(pin) == "input":
                    for net, port_bit in zip(bits, child.bits(pin)):
                        loads.setdefault(net, []).append((instance, cell, port_bit))
        for target, source in module.assigns:
            for left, right in zip(module.expand(target), module.expand(source)):
                loads.setdefault(right, []).append(("assign", "assign", left))

        # Nets that carry scan_mode, which shifting holds high: a two-input
        # AND gate with one of them on its other input passes the chain on.
        held = set()
        pending = list(module.bits("scan_mode")) if "scan_mode" in module.direction else []
        while pending:
            net = pending.pop()
            if net in held:
                continue
            held.add(net)
            for instance, cell, pin in loads.get(net, []):
                if cell == "assign":
                    pending.append(pin)
                elif BUFFER.match(cell):
                    pending.append(outputs[instance])

        scan_outputs = set(module.bits("scan_out")) if "scan_out" in module.direction else set()
        visited = set()
        result = {}
        for start in sorted(module.bits("scan_in"), key=bit_number) if "scan_in" in module.direction else []:
            flops = 0
            inversions = 0
            net = start
            end = None
            while end is None:
                endpoints = self.follow(net, loads, outputs, scan_outputs, (module, cells, held))
                if not endpoints:
                    sys.exit(f"scan_chains: {module.name}: chain {start} ends after {flops} flops "
                             f"at net {net}, which reaches no scan input or scan output")
                if len(endpoints) > 1:
                    sys.exit(f"scan_chains: {module.name}: chain {start} forks after {flops} flops "
                             f"at net {net}: {endpoints[:4]}")
                kind, item, through = endpoints[0]
                inversions += through
                if kind == "port":
                    end = item
                    break
                instance, cell, pin = item
                if (instance, pin) in visited:
                    sys.exit(f"scan_chains: {module.name}: chain {start} enters {instance} at {pin} twice")
                visited.add((instance, pin))
                if SCAN_FLOP.match(cell):
                    flops += 1
                    inversions += 1
                    net = module.expand(cells[instance][1]["QN"])[0]
                else:
                    child = self.summary(cell)
                    out_port, child_flops, child_inversions = child[pin]
                    flops += child_flops
                    inversions += child_inversions
                    child_module = self.modules[cell]
                    out_bits = module.expand(cells[instance][1]["scan_out"])
                    net = out_bits[child_module.bits("scan_out").index(out_port)]
            result[start] = (end, flops, inversions)

        # Every scan flop and every chain of a block must be on some chain
        stray = [instance for instance, (cell, _) in cells.items()
                 if SCAN_FLOP.match(cell) and (instance, "SI") not in visited]
        for instance, (cell, _) in cells.items():
            if cell in self.modules:
                stray += [f"{instance}/{pin}" for pin in self.summary(cell) if (instance, pin) not in visited]
        if stray:
            sys.exit(f"scan_chains: {module.name}: {len(stray)} scan flops or block chains on no chain, "
                     f"such as {stray[0]}")
        return result

    def follow(self, net, loads, outputs, scan_outputs, context):
        # Buffers and inverters pass the chain on, and AND gates held open by
        # scan_mode; anything else ends this path
        module, cells, held = context
        endpoints = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in scan_outputs:
                endpoints.append(("port", current, inversions % 2))
            for instance, cell, pin in loads.get(current, []):
                if cell == "assign":
                    pending.append((pin, inversions))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    pending.append((outputs[instance], inversions + (1 if INVERTER.match(cell) else 0)))
                elif AND2.match(cell) and pin in ("A", "B"):
                    other = cells[instance][1].get("B" if pin == "A" else "A")
                    if other is not None and module.expand(other)[0] in held:
                        pending.append((outputs[instance], inversions))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    endpoints.append(("cell", (instance, cell, pin), inversions % 2))
                elif cell in self.modules and pin.startswith("scan_in"):
                    endpoints.append(("cell", (instance, cell, pin), inversions % 2))
        return endpoints


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def bit_number(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1)) if name.endswith("]") else 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--include", required=True, help="SystemVerilog include for the scan bench")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    modules = read_netlists(args.netlists)
    if args.top not in modules:
        sys.exit(f"scan_chains: no module {args.top} in {' '.join(args.netlists)}")
    summary = Chains(modules).summary(args.top)
    top = modules[args.top]
    order = sorted(top.bits("scan_in"), key=bit_number)
    out_bits = top.bits("scan_out")
    if not order:
        sys.exit(f"scan_chains: {args.top} has no scan_in port")
    if sorted(summary[start][0] for start in order) != sorted(out_bits):
        sys.exit("scan_chains: the chains do not end on distinct scan outputs")
    if any(summary[start][1] == 0 for start in order):
        sys.exit("scan_chains: a chain holds no scan flop")

    lengths = []
    inverts = []
    outputs = []
    with open(args.report, "w") as report:
        report.write(f"{'Chain':<14} {'Output':<14} {'Flops':>6} {'Inverters':>10} {'Polarity':>9}\n")
        for start in order:
            end, flops, inversions = summary[start]
            lengths.append(flops)
            inverts.append(inversions % 2)
            outputs.append(bit_number(end))
            report.write(f"{start:<14} {end:<14} {flops:>6} {inversions - flops:>10} "
                         f"{'inverted' if inversions % 2 else 'true':>9}\n")
        report.write(f"total {sum(lengths)} scan flops on {len(order)} chains\n")

    # Functions rather than parameter arrays, which some simulators lack
    def function(name, values):
        lines = [f"function automatic int {name}(int chain);", "    case (chain)"]
        lines += [f"        {chain}: return {value};" for chain, value in enumerate(values)]
        lines += ["        default: return 0;", "    endcase", "endfunction", ""]
        return "\n".join(lines)

    with open(args.include, "w") as include:
        include.write(f"localparam int CHAINS = {len(lengths)};\n\n")
        include.write(function("chain_length", lengths))
        include.write(function("chain_inverts", inverts))
        include.write(function("chain_output", outputs))
    print(f"scan_chains: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all, {sum(inverts)} inverted")


if __name__ == "__main__":
    main()
