#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)


def instances(text):
    starts = [match for match in INSTANCE.finditer(text) if match.group(1) not in ("module", "input", "output", "wire")]
    for number, match in enumerate(starts):
        end = text.index(");", match.end())
        yield match.group(1), match.group(2).strip(), match.start(), end + 2


def pin_pattern(pin):
    return re.compile(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin)


def swap_si(text):
    found = []
    for cell, name, start, end in instances(text):
        if not re.match(r"SDF[HL]x\d", cell):
            continue
        match = pin_pattern("SI").search(text, start, end)
        if match and all(match.group(1).strip() != other[1].group(1).strip() for other in found):
            found.append((name, match))
        if len(found) == 2:
            break
    if len(found) < 2:
        print("DAMAGE FAIL no two scan flops with different SI nets")
        return None
    (first_name, first), (second_name, second) = found
    print(f"swapping SI of {first_name} ({first.group(1).strip()}) and {second_name} ({second.group(1).strip()})")
    pieces = [text[:first.start(1)], second.group(1), text[first.end(1):second.start(1)], first.group(1), text[second.end(1):]]
    return "".join(pieces)


def hold(text, port):
    cells = list(instances(text))
    driver = {}
    for cell, name, start, end in cells:
        for pin in ("Y", "QN", "Q"):
            match = pin_pattern(pin).search(text, start, end)
            if match:
                driver[match.group(1).strip()] = (cell, name, start, end)
    net = port
    for _ in range(20):
        if net not in driver:
            print(f"DAMAGE FAIL no cell drives {net}")
            return None
        cell, name, start, end = driver[net]
        if re.match(r"(SDF|DFF)\w+", cell):
            break
        if not re.match(r"(BUF|HB\d|INV)\w+", cell):
            print(f"DAMAGE FAIL {port} is driven by {cell} {name}, not by a flop through buffers and inverters")
            return None
        net = pin_pattern("A").search(text, start, end).group(1).strip()
    else:
        print(f"DAMAGE FAIL no flop found behind {port}")
        return None
    if "QN" not in text[start:end]:
        print(f"DAMAGE FAIL {name} has no QN pin")
        return None
    output = pin_pattern("QN").search(text, start, end).group(1).strip()
    data = pin_pattern("D").search(text, start, end)
    print(f"{name} ({cell}) drives {port}; its D now holds its own output")
    vt = re.search(r"_ASAP7_75t_\w+$", cell).group(0)
    feedback = "damage_hold_d"
    inverter = f"  INVx1{vt} damage_hold_inv (.A({output} ), .Y({feedback}));\n"
    body = text[:data.start(1)] + feedback + text[data.end(1):]
    position = body.index("endmodule")
    body = body[:position] + inverter + body[position:]
    header = body.index(";", body.index("module ")) + 1
    return body[:header] + f"\n  wire {feedback};" + body[header:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("swap-si", "hold"))
    parser.add_argument("netlist")
    parser.add_argument("damaged")
    parser.add_argument("--port")
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        text = handle.read()
    if arguments.mode == "swap-si":
        damaged = swap_si(text)
    else:
        damaged = hold(text, arguments.port)
    if damaged is None:
        return 1
    with open(arguments.damaged, "w") as handle:
        handle.write(damaged)
    return 0


if __name__ == "__main__":
    sys.exit(main())
