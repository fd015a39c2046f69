#!/usr/bin/env python3
"""Test-mode rules on a kdet netlist: open clock gates, resets and clocks from the ports."""

import argparse
import re
import sys
import time
from pathlib import Path

from scan_flush import CheckError, Netlist, plain
from sim_models import LIBERTY, ModelError, macros_in

SRAM_LIBERTY = LIBERTY.parents[2] / "sg13g2_sram" / "lib"
CLOCK_PORTS = ("clk", "reg_clk")
RESET_PORTS = ("rst_n", "reg_rst_n")
LEAF_LIMIT = 16
SHOWN = 10


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.test_pins = set()
        self.scan_enable = None
        self.scan_data = None
        self.asynchronous = {}
        self.kind = "logic"


def expression_pins(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression))


def read_liberty(path, cells):
    """Cells of one Liberty file: pin directions, output functions and the state groups."""
    text = Path(path).read_text()
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
    stack = []
    names = []
    cell = None
    for match in token.finditer(text):
        if match.group(1):
            group, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(argument, Cell(argument))
            elif group in ("pin", "bus"):
                names.append(argument)
            elif group in ("ff", "latch") and cell and "test_cell" not in stack:
                cell.kind = "flop" if group == "ff" else "latch"
            elif group == "statetable" and cell and cell.kind == "logic":
                cell.kind = "state"
            continue
        if match.group(3):
            if stack:
                group = stack.pop()
                if group in ("pin", "bus"):
                    names.pop()
                elif group == "cell":
                    cell = None
            continue
        pin = names[-1] if names else None
        key, value = match.group(4), match.group(5).strip().strip('"')
        if cell is None:
            continue
        if "test_cell" in stack:
            if key == "signal_type" and value == "test_scan_enable" and pin:
                cell.scan_enable = pin
            elif key == "signal_type" and value == "test_scan_in" and pin:
                cell.scan_data = pin
            continue
        if key == "clock_gating_integrated_cell":
            cell.kind = "gate"
        elif pin and key == "direction":
            cell.directions[pin] = value
        elif pin and key == "function":
            cell.functions[pin] = value
        elif pin and key == "clock" and value == "true":
            cell.clock_pins.add(pin)
        elif pin and key == "clock_gate_test_pin" and value == "true":
            cell.test_pins.add(pin)
        elif key in ("clear", "preset") and stack[-1] in ("ff", "latch"):
            for name in expression_pins(value):
                cell.asynchronous[name] = 0 if re.search(rf"!\s*\(?\s*{name}\b", value) else 1
        elif key in ("clocked_on", "enable") and stack[-1] in ("ff", "latch"):
            cell.clock_pins |= expression_pins(value)
    return cells


def python_function(expression):
    """A Liberty function as a Python expression on integers used as bit vectors."""
    if re.fullmatch(r"\s*[01]\s*", expression):
        return "ALL" if expression.strip() == "1" else "0"
    text = expression.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", text)


# Netlist connectivity

class Design:
    def __init__(self, netlist_path):
        self.netlist = Netlist(netlist_path)
        text = self.netlist.text
        self.cells = {}
        if not LIBERTY.exists():
            raise CheckError(f"missing Liberty file {LIBERTY}")
        read_liberty(LIBERTY, self.cells)
        for macro in sorted(macros_in(text)):
            path = SRAM_LIBERTY / f"{macro}_typ_1p20V_25C.lib"
            if not path.exists():
                raise CheckError(f"missing Liberty file {path}")
            read_liberty(path, self.cells)
            self.cells[macro].kind = "macro"

        module = text[re.search(r"\bmodule\s+kdet\b", text).start():]
        module = module[:module.find("endmodule")]
        self.inputs = set()
        for range_text, names in re.findall(r"^\s*input\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", module, re.M):
            for name in names.replace("wire", "").split(","):
                name = name.strip()
                if range_text:
                    high, low = map(int, re.findall(r"\d+", range_text))
                    self.inputs |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
                else:
                    self.inputs.add(name)
        if not self.inputs:
            raise CheckError("no input ports in module kdet")

        self.pins = {}
        self.drivers = {}
        for instance, cell_name in self.netlist.cells.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                raise CheckError(f"cell {cell_name} of {instance} is not in the Liberty files")
            pins = {}
            for pin, net in self.netlist.pins[instance].items():
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = self.netlist.resolve(bit)
                else:
                    pins[pin] = self.netlist.resolve(net)
            self.pins[instance] = pins
            for pin, net in pins.items():
                if cell.directions.get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                    self.drivers.setdefault(net, []).append((instance, pin))

    def driver(self, net):
        if net in self.inputs:
            return ("port", net)
        if re.fullmatch(r"1'[bh][01]", net):
            return ("constant", net[-1])
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return ("none", f"{len(found)} drivers")
        return found[0]

    def cell_of(self, instance):
        return self.cells[self.netlist.cells[instance]]

    def unary(self, instance, pin):
        """Buffer or inverter kind of a single-input cell, with its input net."""
        cell = self.cell_of(instance)
        inputs = [name for name, direction in cell.directions.items() if direction == "input"]
        if cell.kind != "logic" or len(inputs) != 1 or inputs[0] not in self.pins[instance]:
            return None, None
        function = cell.functions.get(pin, "").replace(" ", "")
        if function == inputs[0]:
            return "buffer", self.pins[instance][inputs[0]]
        if function in (f"!({inputs[0]})", f"!{inputs[0]}"):
            return "inverter", self.pins[instance][inputs[0]]
        return None, None

    def follow(self, net, through_inverters, through_gates):
        """Port or cell at the root of a net, through buffers and optionally inverters and clock gates."""
        inverted = False
        for _ in range(200):
            instance, pin = self.driver(net)
            if instance == "port":
                return pin, inverted
            if instance in ("constant", "none"):
                return f"{instance} {pin}", inverted
            cell = self.cell_of(instance)
            function = cell.functions.get(pin, "").replace(" ", "")
            kind, source = self.unary(instance, pin)
            if kind == "buffer" or (kind == "inverter" and through_inverters):
                inverted = inverted != (kind == "inverter")
                net = source
            elif through_gates and cell.kind == "gate":
                clock = next(iter(cell.clock_pins))
                net = self.pins[instance][clock]
            elif cell.kind == "logic" and function in ("0", "1"):
                return f"constant {function}", inverted
            else:
                return f"{instance} ({cell.name}.{pin})", inverted
        return "a path longer than 200 cells", inverted


# Reset cones
# Every net in front of an asynchronous pin is evaluated with test_mode at 1
# for all values of the cone's other inputs at once, one bit per input word.

def cone_leaves(design, net, memo):
    if net in memo:
        return memo[net]
    memo[net] = None
    instance, pin = design.driver(net)
    if instance in ("port", "constant", "none"):
        leaves = frozenset([net]) if instance != "constant" else frozenset()
    else:
        cell = design.cell_of(instance)
        if cell.kind != "logic" or pin not in cell.functions:
            leaves = frozenset([net])
        else:
            leaves = frozenset()
            for name in expression_pins(cell.functions[pin]):
                inner = cone_leaves(design, design.pins[instance][name], memo)
                if inner is None:
                    leaves = None
                    break
                leaves |= inner
                if len(leaves) > LEAF_LIMIT:
                    leaves = None
                    break
    memo[net] = leaves
    return leaves


def cone_value(design, net, words, all_ones, memo):
    if net in memo:
        return memo[net]
    if net in words:
        return words[net]
    instance, pin = design.driver(net)
    if instance == "constant":
        value = all_ones if pin == "1" else 0
    else:
        cell = design.cell_of(instance)
        function = python_function(cell.functions[pin])
        if function in ("ALL", "0"):
            value = all_ones if function == "ALL" else 0
        else:
            values = {name: cone_value(design, design.pins[instance][name], words, all_ones, memo)
                      for name in expression_pins(cell.functions[pin])}
            value = eval(function, {}, {"values": values}) & all_ones
    memo[net] = value
    return value


def check_resets(design):
    pins = []
    for instance, cell_name in design.netlist.cells.items():
        cell = design.cells[cell_name]
        for pin, active in cell.asynchronous.items():
            pins.append((instance, pin, active, design.pins[instance].get(pin)))

    failures = []
    leaves_memo = {}
    usable = []
    leaves = set()
    for instance, pin, active, net in pins:
        if net is None:
            failures.append(f"{instance}.{pin} is unconnected")
            continue
        cone = cone_leaves(design, net, leaves_memo)
        if cone is None:
            failures.append(f"{instance}.{pin} has more than {LEAF_LIMIT} cone inputs")
            continue
        leaves |= cone
        usable.append((instance, pin, active, net))
    if len(leaves) > 20:
        raise CheckError(f"the reset cones have {len(leaves)} inputs together")

    order = sorted(leaves)
    size = 1 << len(order)
    all_ones = (1 << size) - 1
    words = {}
    for index, leaf in enumerate(order):
        word = 0
        for assignment in range(size):
            if assignment >> index & 1:
                word |= 1 << assignment
        words[leaf] = word
    if "test_mode" in words:
        words["test_mode"] = all_ones
    value_memo = {}

    sources = {}
    for instance, pin, active, net in usable:
        value = cone_value(design, net, words, all_ones, value_memo)
        inactive = all_ones if active == 0 else 0
        source = None
        if value == inactive:
            source = "tied inactive"
        for port in RESET_PORTS:
            if port in words and value == (words[port] if active == 0 else all_ones ^ words[port]):
                source = port
        if source in RESET_PORTS and design.cell_of(instance).clock_pins:
            clock_pin = sorted(design.cell_of(instance).clock_pins)[0]
            clock, _ = design.follow(design.pins[instance].get(clock_pin, "1'bx"), True, True)
            if clock != CLOCK_PORTS[RESET_PORTS.index(source)]:
                failures.append(f"{instance}.{pin} follows {source} but the flop is clocked from {clock}")
                continue
        if source is None:
            depends = [leaf for leaf in order if leaf != "test_mode" and cone_value(
                design, net, {**words, leaf: 0}, all_ones, {}) != cone_value(design, net, {**words, leaf: all_ones}, all_ones, {})]
            failures.append(f"{instance}.{pin} follows {', '.join(depends) or 'a constant'} in test mode, not a reset port")
        else:
            sources[source] = sources.get(source, 0) + 1
    return len(pins), sources, failures


# Rules

def check_gates(design):
    checked = 0
    failures = []
    for instance, cell_name in design.netlist.cells.items():
        cell = design.cells[cell_name]
        if cell.kind != "gate":
            continue
        if not cell.test_pins:
            failures.append(f"{instance} ({cell_name}) has no test enable pin")
            continue
        for pin in sorted(cell.test_pins):
            checked += 1
            source, _ = design.follow(design.pins[instance].get(pin, "1'bx"), False, False)
            if source != "test_mode":
                failures.append(f"{instance}.{pin} is driven from {source}, not test_mode through buffers")
    return checked, failures


def check_scan_enables(design):
    checked = 0
    failures = []
    for instance, cell_name in design.netlist.cells.items():
        cell = design.cells[cell_name]
        if cell.kind != "flop" or not cell.scan_enable:
            continue
        checked += 1
        source, _ = design.follow(design.pins[instance].get(cell.scan_enable, "1'bx"), False, False)
        if source != "scan_en":
            failures.append(f"{instance}.{cell.scan_enable} is driven from {source}, not scan_en through buffers")
    return checked, failures


def check_clocks(design):
    checked = 0
    roots = {}
    failures = []
    for instance, cell_name in design.netlist.cells.items():
        cell = design.cells[cell_name]
        if cell.kind not in ("flop", "latch", "gate", "state", "macro"):
            continue
        for pin in sorted(cell.clock_pins):
            checked += 1
            source, inverted = design.follow(design.pins[instance].get(pin, "1'bx"), True, True)
            if cell.kind == "macro" and "BIST" in pin and source.startswith("constant"):
                key = f"{source} (SRAM test clock)"
            elif source in CLOCK_PORTS:
                key = f"{'inverted ' if inverted else ''}{source}"
            else:
                failures.append(f"{instance}.{pin} ({cell.kind}) is clocked from {source}")
                continue
            roots[key] = roots.get(key, 0) + 1
    return checked, roots, failures


def check(netlist_path):
    started = time.time()
    if not Path(netlist_path).exists():
        raise CheckError(f"netlist {netlist_path} does not exist")
    design = Design(netlist_path)
    kinds = {}
    for cell_name in design.netlist.cells.values():
        kind = design.cells[cell_name].kind
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"netlist {netlist_path}: {len(design.netlist.cells)} instances, "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    if not kinds.get("flop") or not kinds.get("gate"):
        raise CheckError("the netlist has no flops or no clock gates")

    results = {}
    checked, failures = check_gates(design)
    results["gates"] = failures
    print(f"clock gate test enables: {checked} checked, {len(failures)} not from test_mode")
    checked, failures = check_scan_enables(design)
    results["scan enables"] = failures
    print(f"scan enables: {checked} checked, {len(failures)} not from scan_en")
    checked, sources, failures = check_resets(design)
    results["resets"] = failures
    print(f"asynchronous pins: {checked} checked, "
          + ", ".join(f"{count} {source}" for source, count in sorted(sources.items()))
          + f", {len(failures)} not from a reset port")
    checked, roots, failures = check_clocks(design)
    results["clocks"] = failures
    print(f"clock pins: {checked} checked, "
          + ", ".join(f"{count} from {root}" for root, count in sorted(roots.items()))
          + f", {len(failures)} from elsewhere")
    for rule, failures in results.items():
        for failure in failures[:SHOWN]:
            print(f"  {rule}: {failure}")
        if len(failures) > SHOWN:
            print(f"  {rule}: {len(failures) - SHOWN} more")
    print(f"check {time.time() - started:.0f} s")
    return design, results


# Self test on a damaged copy

def damage(netlist_path, output):
    """One fault for each rule, each on its own instance."""
    design = Design(netlist_path)
    netlist = design.netlist
    text = netlist.text
    edits = []

    def rewire(instance, pin, net):
        start, end = netlist.spans[instance]
        statement = text[start:end]
        match = re.search(rf"\.{pin}\(\s*(\\\S+\s|[^()]*?)\s*\)", statement)
        if not match:
            raise CheckError(f"{instance} has no {pin} connection")
        edits.append((start + match.start(), start + match.end(), f".{pin}({net})"))

    def escaped(net):
        return f"\\{net} " if re.search(r"[^\w]", net) else net

    gates = sorted(name for name, cell in netlist.cells.items() if design.cells[cell].kind == "gate")
    flops = sorted(name for name, cell in netlist.cells.items()
                   if design.cells[cell].kind == "flop" and design.cells[cell].scan_enable)
    low = next(net for net, found in design.drivers.items()
               if design.cells[netlist.cells[found[0][0]]].functions.get(found[0][1]) == "0")
    stage2 = next(net for net in design.drivers if re.fullmatch(r"u_core_reset_sync\.stage2", net))

    faults = {}
    gate = gates[len(gates) // 2]
    rewire(gate, "SCE", escaped(low))
    faults["gates"] = gate
    clocked = next(name for name in flops[len(flops) // 3:]
                   if design.follow(design.pins[name]["RESET_B"], False, False)[0] == "constant 1")
    rewire(clocked, "CLK", escaped(design.pins[clocked]["D"]))
    faults["clocks"] = clocked
    reset = next(name for name in flops[len(flops) // 2:]
                 if design.follow(design.pins[name]["RESET_B"], False, False)[0].startswith("u_core_reset_sync."))
    rewire(reset, "RESET_B", escaped(stage2))
    faults["resets"] = reset
    enable = flops[2 * len(flops) // 3]
    rewire(enable, "SCE", "test_mode")
    faults["scan enables"] = enable

    for begin, end, replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[end:]
    Path(output).write_text(text)
    for rule, instance in faults.items():
        print(f"damaged {rule}: {instance}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default="build/handoff-test/test_mode")
    parser.add_argument("--selftest", action="store_true",
                        help="damage a copy with one fault for each rule and require exactly those failures")
    arguments = parser.parse_args()
    sys.setrecursionlimit(20000)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        if arguments.selftest:
            if not Path(arguments.netlist).exists():
                raise CheckError(f"netlist {arguments.netlist} does not exist")
            damaged = work / "damaged.v"
            faults = damage(arguments.netlist, damaged)
            _, results = check(damaged)
            wrong = []
            for rule, failures in results.items():
                expected = [faults[rule]] if rule in faults else []
                seen = [failure.split()[0].rsplit(".", 1)[0] for failure in failures]
                if seen != expected:
                    wrong.append(f"{rule}: failures on {seen or 'nothing'}, damage on {expected or 'nothing'}")
            for line in wrong:
                print(f"  {line}")
            if wrong:
                print("TEST MODE SELFTEST FAIL")
                return 1
            print(f"TEST MODE SELFTEST PASS: each of the {len(faults)} rules failed on exactly its damaged instance")
            return 0

        _, results = check(arguments.netlist)
    except (CheckError, ModelError, OSError, StopIteration) as error:
        print(f"TEST MODE CHECK FAIL: {error or 'no instance to damage'}")
        return 1

    count = sum(len(failures) for failures in results.values())
    if count:
        print(f"TEST MODE CHECK FAIL: {count} problems")
        return 1
    print("TEST MODE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
