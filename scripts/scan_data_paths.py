#!/usr/bin/env python3
"""Proof behind the functional mode's false setup paths from the top's scan_in ports and to its scan_out ports.

In the functional mode scan_en is held at 0. The top's func.sdc makes the setup paths from the
scan_in ports that feed the partitions false. That holds if each such port reaches nothing but scan
flops' SI pins, through buffers, delay cells and inverters, and every such flop's SE pin follows
scan_en through buffers with an even number of inversions: with SE at 0 a scan flop never captures SI.

The script reads the partition's and the top's final netlists (flat Verilog from the flow) and checks
exactly that: the partition's scan_in ports to SI pins, then the top's scan_in ports named on the
command line through the top's buffers to the partitions' scan_in pins (or to the top's own SI pins),
and scan_en to every SE pin that it met, in both netlists. Any other load, a constant or inverted SE,
or a netlist it cannot parse fails the check.

The same script proves the false setup paths to the scan_out ports of the partitions' chains: each of
the partition's scan_out ports is driven, through pass-through cells, by an AND gate with one input
that follows test_mode with an even number of inversions, so that with test_mode at 0 it is constant;
and each of the top's scan_out ports named comes, through the top's pass-through cells, from a
partition's scan_out pin, on a partition whose test_mode pin follows the top's test_mode port.

Usage: scan_data_paths.py PARTITION.v TOP.v PORTS
PORTS is a range such as 0-15 of the top's scan_in and scan_out bits.
"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
AND_GATE = re.compile(r"^AND2x")
PASS_THROUGH = re.compile(r"^(BUFx|HB\d|INVx|INVxp)")
INVERTING = re.compile(r"^INVx")
SCAN_FLOP = re.compile(r"^SDFH")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top_level(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


def net_name(expression):
    """One bit's net name: escaped identifiers lose the backslash and keep their text."""
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].strip()
    return expression.replace(" ", "")


def bits(expression):
    """The nets of a connection, least significant bit last as written."""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ValueError(f"unparsed concatenation: {expression[:60]}")
        return [net_name(part) for part in split_top_level(expression[1:-1])]
    return [net_name(expression)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name -> (direction, width)
        self.pins_of = {}      # instance -> {pin: [nets]}
        self.instances = []    # (cell, instance, {pin: [nets]})
        self.loads = {}        # net -> [(cell, instance, pin, bit)]
        self.drivers = {}      # net -> (cell, instance, pin)


def parse(path):
    text = strip_comments(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        module = Module(match.group(1))
        body = match.group(3)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
            if declaration:
                if declaration.group(1) in ("input", "output", "inout"):
                    width = 1 if declaration.group(2) is None else abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
                    for name in split_top_level(declaration.group(5)):
                        module.ports[net_name(name)] = (declaration.group(1), width)
                continue
            assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
            if assign:
                target, source = net_name(assign.group(1)), net_name(assign.group(2))
                module.instances.append(("assign", f"assign {target}", {"A": [source], "Y": [target]}))
                module.pins_of[f"assign {target}"] = {"A": [source], "Y": [target]}
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not instance:
                raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
            cell, name, connections = instance.group(1), instance.group(2).strip().lstrip("\\"), instance.group(3)
            pins = {}
            for connection in split_top_level(connections):
                pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection.strip(), flags=re.S)
                if not pin:
                    raise ValueError(f"{path}: unparsed connection in {name}: {connection[:80]}")
                if pin.group(2).strip():
                    pins[pin.group(1)] = bits(pin.group(2))
            module.instances.append((cell, name, pins))
            module.pins_of[name] = pins
        modules[module.name] = module
    return modules


def index(module, block_outputs):
    """Loads and drivers of every net. block_outputs: {cell: set of output pins} for hierarchical cells."""
    for cell, name, pins in module.instances:
        outputs = block_outputs.get(cell, OUTPUT_PINS) if cell != "assign" else {"Y"}
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                bit = len(nets) - 1 - position
                if pin in outputs:
                    module.drivers[net] = (cell, name, pin)
                else:
                    module.loads.setdefault(net, []).append((cell, name, pin, bit))


def trace_forward(module, start, failures, label, blocks):
    """Every SI pin and block input pin reached from a net through pass-through cells."""
    reached, block_pins, seen, stack = [], [], set(), [start]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, name, pin, bit in module.loads.get(net, []):
            if cell == "assign" or (PASS_THROUGH.match(cell) and pin == "A"):
                output = module.pins_of[name]["Y"][0]
                stack.append(output)
            elif SCAN_FLOP.match(cell) and pin == "SI":
                reached.append(name)
            elif cell in blocks:
                block_pins.append((name, pin, bit))
            else:
                failures.append(f"{label}: reaches {cell} {name} pin {pin}")
    return reached, block_pins


def trace_back(module, net, port, failures, label):
    """The net must come from the port through pass-through cells with an even number of inversions."""
    inversions, seen = 0, set()
    while True:
        if net == port:
            break
        if net in seen or net not in module.drivers:
            failures.append(f"{label}: driven by {'nothing' if net not in module.drivers else 'a loop'} ({net}), not by {port}")
            return
        seen.add(net)
        cell, name, pin = module.drivers[net]
        if not (cell == "assign" or PASS_THROUGH.match(cell)):
            failures.append(f"{label}: driven by {cell} {name}, not by {port}")
            return
        if INVERTING.match(cell):
            inversions += 1
        net = module.pins_of[name]["A"][0]
    if inversions % 2:
        failures.append(f"{label}: follows {port} inverted")


def trace_to_driver(module, net, failures, label):
    """The first driver that is not a pass-through cell, as (cell, instance, pin), or None."""
    seen = set()
    while True:
        if net in seen or net not in module.drivers:
            failures.append(f"{label}: driven by {'nothing' if net not in module.drivers else 'a loop'} ({net})")
            return None
        seen.add(net)
        cell, name, pin = module.drivers[net]
        if not (cell == "assign" or PASS_THROUGH.match(cell)):
            return cell, name, pin
        net = module.pins_of[name]["A"][0]


def check_gated_output(module, port, failures, label):
    """The port comes from an AND gate with one input that follows test_mode."""
    driver = trace_to_driver(module, port, failures, label)
    if driver is None:
        return
    cell, name, pin = driver
    if not AND_GATE.match(cell):
        failures.append(f"{label}: driven by {cell} {name}, not by a gate on test_mode")
        return
    for input_pin in ("A", "B"):
        trial = []
        trace_back(module, module.pins_of[name][input_pin][0], "test_mode", trial, label)
        if not trial:
            return
    failures.append(f"{label}: gate {name} has no input that follows test_mode")


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    partition_path, top_path, port_range = sys.argv[1:]
    low, high = (int(value) for value in port_range.split("-"))
    failures = []
    try:
        partition_modules = parse(partition_path)
        top_modules = parse(top_path)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the netlists: {error}")
        return 1
    if "parse_engine" not in partition_modules or "mpp_top" not in top_modules:
        print("FAIL the netlists hold no parse_engine or no mpp_top module")
        return 1
    partition = partition_modules["parse_engine"]
    top = top_modules["mpp_top"]
    index(partition, {})
    partition_outputs = {name for name, (direction, width) in partition.ports.items() if direction == "output"}
    index(top, {"parse_engine": partition_outputs})

    # PARTITION
    width = partition.ports.get("scan_in", ("input", 0))[1]
    if width == 0:
        failures.append("parse_engine has no scan_in port")
    partition_flops = {}
    for bit in range(width):
        flops, _ = trace_forward(partition, f"scan_in[{bit}]", failures, f"parse_engine scan_in[{bit}]", set())
        if not flops:
            failures.append(f"parse_engine scan_in[{bit}] reaches no SI pin")
        partition_flops[bit] = flops
        for flop in flops:
            pins = partition.pins_of[flop]
            trace_back(partition, pins["SE"][0], "scan_en", failures, f"parse_engine {flop} SE")
    print(f"parse_engine: {width} scan_in ports, each to {', '.join(str(len(f)) for f in partition_flops.values())} SI pin(s)")

    # TOP
    blocks = {"parse_engine"}
    checked_blocks = set()
    for bit in range(low, high + 1):
        label = f"mpp_top scan_in[{bit}]"
        flops, block_pins = trace_forward(top, f"scan_in[{bit}]", failures, label, blocks)
        for name, pin, pin_bit in block_pins:
            if pin != "scan_in":
                failures.append(f"{label}: reaches {name} pin {pin}")
            checked_blocks.add(name)
        for flop in flops:
            pins = top.pins_of[flop]
            trace_back(top, pins["SE"][0], "scan_en", failures, f"mpp_top {flop} SE")
        if not flops and not block_pins:
            failures.append(f"{label}: reaches no SI pin and no partition")
        print(f"{label}: {len(flops)} SI pin(s) at the top, partition pins {', '.join(f'{n}/{p}[{b}]' for n, p, b in block_pins) or 'none'}")
    for name in sorted(checked_blocks):
        pins = top.pins_of[name]
        trace_back(top, pins["scan_en"][0], "scan_en", failures, f"mpp_top {name} scan_en")

    # SCAN OUTPUTS
    out_width = partition.ports.get("scan_out", ("output", 0))[1]
    if out_width == 0:
        failures.append("parse_engine has no scan_out port")
    for bit in range(out_width):
        check_gated_output(partition, f"scan_out[{bit}]", failures, f"parse_engine scan_out[{bit}]")
    print(f"parse_engine: {out_width} scan_out ports checked for their test_mode gate")
    source_blocks = set()
    for bit in range(low, high + 1):
        label = f"mpp_top scan_out[{bit}]"
        driver = trace_to_driver(top, f"scan_out[{bit}]", failures, label)
        if driver is None:
            continue
        cell, name, pin = driver
        if cell != "parse_engine" or pin != "scan_out":
            failures.append(f"{label}: driven by {cell} {name} pin {pin}, not by a partition's scan_out")
            continue
        source_blocks.add(name)
        print(f"{label}: from {name}/{pin}")
    for name in sorted(source_blocks):
        pins = top.pins_of[name]
        if "test_mode" not in pins:
            failures.append(f"mpp_top {name}: no test_mode connection")
            continue
        trace_back(top, pins["test_mode"][0], "test_mode", failures, f"mpp_top {name} test_mode")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS every scan_in port named reaches only SI pins, whose SE pins follow scan_en, and every"
          " scan_out port named comes from a partition's scan_out, which test_mode gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
