#!/usr/bin/env python3

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
MACRO_OUTPUT_PINS = {"rd_out", "rdata_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # keep a port bit as the representative of its net
            if self.is_port_bit(right) and not self.is_port_bit(left):
                left, right = right, left
            self.parent[right] = left

    def is_port_bit(self, bit):
        return bit.split("[")[0] in self.direction

    def bits(self, name):
        if name in self.range:
            msb, lsb = self.range[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def identifier(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.match(name) else token
    return token


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(int(width), "0")[-int(width):]
    return [f"1'b{b}" for b in text]


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(identifier(tokens[position + 1]))
            position += 2
            if tokens[position] == "(":
                while tokens[position] != ")":
                    position += 1
                    if tokens[position] not in (",", ")"):
                        module.ports.append(identifier(tokens[position]))
                position += 1
            position += 1
            position = parse_body(module, tokens, position)
            modules[module.name] = module
    return modules


def parse_expression(module, tokens, position):
    bits = []
    if tokens[position] == "{":
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
        return bits, position + 1
    token = tokens[position]
    if "'" in token:
        return constant_bits(token), position + 1
    name = identifier(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{msb}]"], position + 3
    return module.bits(name), position


def parse_body(module, tokens, position):
    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            position += 1
            bounds = None
            if tokens[position] == "[":
                bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = identifier(tokens[position])
                    if bounds:
                        module.range[name] = bounds
                    if keyword in ("input", "output", "inout"):
                        module.direction[name] = keyword
                position += 1
            position += 1
        elif keyword == "assign":
            left, position = parse_expression(module, tokens, position + 1)
            right, position = parse_expression(module, tokens, position + 1)
            for target, source in zip(left, right):
                module.join(target, source)
            position += 1
        elif tokens[position + 2] == "(" and tokens[position + 3] == ".":
            cell, name = keyword, identifier(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                bits = []
                if tokens[position] != ")":
                    bits, position = parse_expression(module, tokens, position)
                pins[pin] = bits
                position += 1
            module.instances.append((cell, name, pins))
            position += 2
        else:
            while tokens[position] != ";":
                position += 1
            position += 1
    return position + 1


class Netlist:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def pin_is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin) == "output"
        return pin in OUTPUT_PINS or pin in MACRO_OUTPUT_PINS

    def trace(self, name, scan_ports, expected_clock):
        if name in self.cache:
            return self.cache[name]
        module = self.modules[name]
        loads = {}
        drivers = {}
        for cell, instance, pins in module.instances:
            for pin, bits in pins.items():
                output = self.pin_is_output(cell, pin)
                for index, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    net = module.find(bit)
                    entry = (cell, instance, pin, len(bits) - 1 - index if len(bits) > 1 else None)
                    if output:
                        drivers[net] = entry
                    else:
                        loads.setdefault(net, []).append(entry)
        pins_of = {instance: (cell, pins) for cell, instance, pins in module.instances}
        errors = []
        chains = []
        visited = set()
        clock_of = {}

        def net_of(instance, pin, bit=None):
            bits = pins_of[instance][1].get(pin, [])
            if not bits:
                return None
            if bit is not None:
                bits = [bits[len(bits) - 1 - bit]]
            return None if bits[0].startswith("1'b") else module.find(bits[0])

        def clock_root(net):
            path = []
            while net is not None and net not in clock_of:
                path.append(net)
                driver = drivers.get(net)
                if driver is None:
                    break
                cell, instance = driver[0], driver[1]
                if BUFFER.match(cell) or INVERTER.match(cell):
                    net = net_of(instance, "A")
                elif CLOCK_GATE.match(cell):
                    net = net_of(instance, "CLK")
                else:
                    net = None
            root = clock_of.get(net) if net in clock_of else (net if net is not None and module.is_port_bit(net) else f"undriven net {path[-1] if path else net}")
            for step in path:
                clock_of[step] = root
            return root

        # every endpoint that a net reaches through buffers and inverters alone
        def endpoints(net):
            found = []
            stack = [(net, 0, 0)]
            seen = set()
            while stack:
                current, parity, cells = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current.split("[")[0] == "scan_out":
                    found.append(("port", current, parity, cells))
                for cell, instance, pin, bit in loads.get(current, []):
                    if SCAN_FLOP.match(cell) and pin == "SI":
                        found.append(("flop", instance, parity, cells))
                    elif cell in self.modules and pin == "scan_in":
                        found.append(("partition", (cell, instance, bit), parity, cells))
                    elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                        output = net_of(instance, "Y")
                        if output is not None:
                            stack.append((output, parity ^ bool(INVERTER.match(cell)), cells + 1))
            return found

        for index in range(scan_ports):
            start = module.find(f"scan_in[{index}]")
            net = start
            length, parity, cells = 0, 0, 0
            clocks = set()
            result = None
            while result is None:
                found = endpoints(net)
                if not found:
                    if length == 0:
                        result = f"scan_in[{index}] reaches no scan flop and no scan_out bit, so the chain is not stitched"
                    else:
                        result = f"chain {index} ends after {length} flops at net {net} without reaching scan_out"
                    break
                if len(found) > 1:
                    names = ", ".join(str(item[1]) for item in found[:4])
                    result = f"chain {index} forks after {length} flops at net {net} into {names}"
                    break
                kind, target, extra_parity, extra_cells = found[0]
                parity ^= extra_parity
                cells += extra_cells
                if kind == "port":
                    if target != f"scan_out[{index}]":
                        result = f"chain {index} leaves at {target}"
                    else:
                        result = "ok"
                    break
                if kind == "partition":
                    cell, instance, bit = target
                    lower = self.trace(cell, len(self.modules[cell].bits("scan_in")), expected_clock)
                    if lower["errors"]:
                        result = f"chain {index} enters {instance}, whose chains fail"
                        break
                    lower_chain = lower["chains"][bit]
                    length += lower_chain["length"]
                    parity ^= lower_chain["parity"]
                    cells += lower_chain["cells"]
                    clock = clock_root(net_of(instance, "clk"))
                    clocks.add(clock)
                    net = net_of(instance, "scan_out", bit)
                    if net is None:
                        result = f"chain {index} ends at the unconnected scan_out[{bit}] of {instance}"
                    continue
                if target in visited:
                    result = f"chain {index} loops back to {target} after {length} flops"
                    break
                visited.add(target)
                length += 1
                parity ^= 1
                clocks.add(clock_root(net_of(target, "CLK")))
                net = net_of(target, "QN")
                if net is None:
                    result = f"chain {index} ends at {target}, whose QN is unconnected"
            if result != "ok":
                errors.append(result)
            elif len(clocks) > 1:
                errors.append(f"chain {index} mixes clocks {', '.join(sorted(clocks))}")
            clock = ",".join(sorted(clocks)) if clocks else "none"
            wanted = expected_clock(name, index)
            if result == "ok" and len(clocks) == 1 and clock != wanted:
                errors.append(f"chain {index} is clocked by {clock}, expected {wanted}")
            chains.append({"index": index, "length": length, "parity": parity, "cells": cells, "clock": clock, "status": result})

        flops = [instance for cell, instance, pins in module.instances if FLOP.match(cell)]
        plain = [instance for cell, instance, pins in module.instances if FLOP.match(cell) and not SCAN_FLOP.match(cell)]
        outside = [instance for instance in flops if instance not in visited and instance not in plain]
        if plain:
            errors.append(f"{len(plain)} of {len(flops)} flops in {name} are not scan flops, for example {plain[0]}")
        if outside:
            errors.append(f"{len(outside)} of {len(flops)} scan flops in {name} are on no chain, for example {outside[0]}")
        result = {"name": name, "chains": chains, "errors": errors, "flops": len(flops)}
        self.cache[name] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = parse(arguments.netlists)
    if arguments.top not in modules:
        print(f"SCAN FAIL no module {arguments.top} in {' '.join(arguments.netlists)}")
        return 1
    top = modules[arguments.top]
    ports = len(top.bits("scan_in"))
    if "scan_in" not in top.direction or len(top.bits("scan_out")) != ports:
        print(f"SCAN FAIL {arguments.top} has no matching scan_in and scan_out ports")
        return 1

    # the two highest chains of the top are its own, on clk and ring_clk
    def expected_clock(name, index):
        if name == arguments.top and name == "gse" and index == ports - 1:
            return "ring_clk"
        return "clk"

    netlist = Netlist(modules)
    result = netlist.trace(arguments.top, ports, expected_clock)
    for name, lower in netlist.cache.items():
        if name == arguments.top:
            continue
        for chain in lower["chains"]:
            print(f"  {name} chain {chain['index']}: {chain['length']} flops, parity {chain['parity']}, "
                  f"{chain['cells']} buffers and inverters, clock {chain['clock']}")
        for error in lower["errors"]:
            print(f"SCAN FAIL {name}: {error}")
    print(f"{arguments.top}: {result['flops']} flops of its own")
    with open(arguments.table, "w") as table:
        for chain in result["chains"]:
            print(f"  chain {chain['index']}: {chain['length']} flops, parity {chain['parity']}, "
                  f"{chain['cells']} buffers and inverters, clock {chain['clock']}")
            table.write(f"{chain['index']} {chain['length']} {chain['parity']} {chain['clock']}\n")
    for error in result["errors"]:
        print(f"SCAN FAIL {arguments.top}: {error}")
    if result["errors"]:
        return 1
    print(f"SCAN TRACE PASS {arguments.top}: {len(result['chains'])} chains, longest {max(c['length'] for c in result['chains'])} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
