#!/usr/bin/env python3
"""Scan capture test of a kdet netlist against the synthesized netlist, in Verilator."""

import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from scan_flush import CheckError, plain
from sim_models import SRAM_VERILOG, ModelError, liberty_cells, macros_in
from test_mode_check import Design

CHAINS = 8
BENCH = Path(__file__).resolve().parent / "capture_tb.v"
INPUTS = 105
REFERENCE_FLOPS = ("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2")


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        tail = Path(log).read_text().splitlines()[-20:]
        raise CheckError(f"{Path(command[0]).name} failed, see {log}:\n" + "\n".join(tail))


# Chains of the netlist under test

def trace_chain(design, index):
    """Flops from scan_in to scan_out, with the inverters in front of each flop and after the last."""
    target = f"scan_in[{index}]"
    net = design.netlist.resolve(f"scan_out[{index}]")
    flops = []
    segments = []
    inversions = 0
    for _ in range(len(design.netlist.cells) + 1):
        instance, pin = design.driver(net)
        if instance == "port":
            if pin != target:
                raise CheckError(f"chain {index} starts at port {pin}")
            segments.append(inversions)
            flops.reverse()
            segments.reverse()
            return flops, segments[:-1], segments[-1]
        if instance in ("constant", "none"):
            raise CheckError(f"chain {index}: net {net} has {pin}")
        cell = design.cell_of(instance)
        kind, source = design.unary(instance, pin)
        if cell.kind == "flop" and cell.scan_data:
            flops.append(instance)
            segments.append(inversions)
            inversions = 0
            net = design.pins[instance][cell.scan_data]
        elif kind:
            inversions += kind == "inverter"
            net = source
        else:
            raise CheckError(f"chain {index}: {instance} ({cell.name}) drives the chain")
    raise CheckError(f"chain {index}: the trace does not reach {target}")


# Reference netlist with loadable flops

def reference_copy(path, output):
    """The synthesized netlist with every flop on capture_flop, loaded and read through three new ports."""
    text = Path(path).read_text()
    header = re.search(r"\bmodule\s+kdet\s*\(([^;]*)\)\s*;", text)
    if not header:
        raise CheckError(f"{path}: no module kdet")
    others = sorted(set(re.findall(r"^\s*(sg13g2_df\w+|sg13g2_sdf\w+|sg13g2_dl[hl]\w+)\s", text, re.M)) - set(REFERENCE_FLOPS))
    if others:
        raise CheckError(f"{path}: no reference model for {', '.join(others)}")

    names = []

    def replace(match):
        index = len(names)
        names.append(plain(match.group(2)))
        return (f"{match.group(1)}capture_flop {match.group(2)} (.LOAD(capture_load), "
                f".VALUE(capture_value[{index}]), .STATE(capture_state[{index}]),")

    pattern = re.compile(r"^(\s*)(?:" + "|".join(REFERENCE_FLOPS) + r")\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
    body = pattern.sub(replace, text[header.end():])
    if not names:
        raise CheckError(f"{path}: no flops")
    ports = header.group(1) + ", capture_load, capture_value, capture_state"
    declarations = (f"\n  input capture_load;\n  input [{len(names) - 1}:0] capture_value;\n"
                    f"  output [{len(names) - 1}:0] capture_state;")
    Path(output).write_text(text[:header.start()] + f"module kdet_reference({ports});" + declarations + body)
    return names


# SRAM models
# Each port's read data is a word drawn from the instance path, the seed and
# the pattern, the same in both netlists. Its inputs at the capture edge are
# printed, so they are compared too.

def sram_stubs(macros, output):
    modules = []
    for macro in sorted(macros):
        path = SRAM_VERILOG / f"{macro}.v"
        if not path.exists():
            raise ModelError(f"missing SRAM model {path}")
        header = path.read_text().split("`ifdef")[0]
        ports = re.findall(r"^\s*(input|output)\s*(?:\[(\d+):0\])?\s*(\w+)\s*;", header, re.M)
        if not ports:
            raise ModelError(f"no ports in {path}")
        lines = [f"module {macro} ({', '.join(name for _, _, name in ports)});"]
        for direction, high, name in ports:
            lines.append(f"    {direction} {f'[{high}:0] ' if high else ''}{name};")
        lines.append("    string path;")
        lines.append('    initial path = $sformatf("%m");')
        for direction, high, name in ports:
            if direction != "output":
                continue
            width = int(high) + 1 if high else 1
            if width > 64:
                raise ModelError(f"{macro}.{name} is wider than 64 bits")
            lines.append(f"    reg [63:0] {name}_word;")
            lines.append(f"    always @(capture_control::pattern)")
            lines.append(f'        {name}_word = capture_control::word({{path, ".{name}"}}, '
                         f"capture_control::seed + capture_control::pattern);")
            lines.append(f"    assign {name} = {name}_word[{width - 1}:0];")
        sides = sorted({name.split("_")[0] for _, _, name in ports if name.endswith("_CLK") and "BIST" not in name})
        for side in sides:
            watched = [name for direction, _, name in ports
                       if direction == "input" and name.startswith(f"{side}_") and not name.endswith("CLK")]
            lines.append(f"    always @(posedge {side}_CLK)")
            lines.append("        if (capture_control::capturing)")
            lines.append(f'            $display("SRAM %0d %m {side} %h", capture_control::pattern - 1, '
                         f"{{{', '.join(watched)}}});")
        lines.append("endmodule\n")
        modules.append("\n".join(lines))
    Path(output).write_text("// SRAM models of the capture test\n" + "\n".join(modules))
    return output


# Simulation

def simulate(label, sources, defines, plusargs, work):
    work.mkdir(parents=True, exist_ok=True)
    build = work / "obj"
    if build.exists():
        shutil.rmtree(build)
    build.mkdir()
    started = time.time()
    run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "capture_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--x-assign", "unique", "--x-initial", "unique", "-DFUNCTIONAL", *defines,
         "-CFLAGS", "-O1", "--Mdir", str(build), "-o", "capture", *map(str, sources)],
        work / "build.log")
    built = time.time()
    run([str(build / "capture"), *plusargs, "+verilator+rand+reset+2", "+verilator+seed+1"],
        work / "simulation.log")
    finished = time.time()
    lines = (work / "simulation.log").read_text().splitlines()
    if not any(line.startswith("CAPTURE DONE") for line in lines):
        errors = [line for line in lines if line.startswith("CAPTURE ERROR")]
        raise CheckError(f"{label} simulation ended early: {errors[0] if errors else 'no CAPTURE DONE'}")
    print(f"{label}: build {built - started:.0f} s, simulation {finished - built:.0f} s")
    return lines


def sram_lines(lines):
    found = {}
    for line in lines:
        if line.startswith("SRAM "):
            _, pattern, rest = line.split(" ", 2)
            found.setdefault(int(pattern), []).append(rest)
    return {pattern: sorted(entries) for pattern, entries in found.items()}


def port_lines(lines):
    return {int(line.split()[1]): line.split()[2] for line in lines if line.startswith("PORTS ")}


# Check

def check(netlist_path, reference_path, work, patterns, seed):
    started = time.time()
    for path in (netlist_path, reference_path):
        if not Path(path).exists():
            raise CheckError(f"netlist {path} does not exist")
    design = Design(netlist_path)
    chains = [trace_chain(design, index) for index in range(CHAINS)]
    lengths = [len(flops) for flops, _, _ in chains]
    shift = max(lengths)
    on_chains = {flop for flops, _, _ in chains for flop in flops}

    names = reference_copy(reference_path, work / "reference.v")
    index_of = {name: index for index, name in enumerate(names)}
    expected = len(names)
    unmatched = sorted(on_chains - set(names))
    missing = sorted(set(names) - on_chains)
    print(f"netlist {netlist_path}: chains {', '.join(map(str, lengths))}, {len(on_chains)} flops; "
          f"reference {reference_path}: {expected} flops")

    # Patterns
    generator = random.Random(seed)
    states = [{name: generator.getrandbits(1) for name in names} for _ in range(patterns)]
    inputs = [generator.getrandbits(INPUTS) for _ in range(patterns)]
    with open(work / "inputs.hex", "w") as handle:
        for value in inputs:
            handle.write(f"{value:027x}\n")
    with open(work / "states.hex", "w") as handle:
        for state in states:
            value = sum(bit << index_of[name] for name, bit in state.items())
            handle.write(f"{value:0{(expected + 3) // 4}x}\n")
    scan = [[0] * CHAINS for _ in range((patterns + 1) * shift)]
    for pattern, state in enumerate(states):
        for chain, (flops, segments, _) in enumerate(chains):
            parity = 0
            for position, flop in enumerate(flops):
                parity ^= segments[position] & 1
                cycle = shift - 1 - position
                scan[pattern * shift + cycle][chain] = state.get(flop, 0) ^ parity
    with open(work / "scan.hex", "w") as handle:
        for bits in scan:
            handle.write(f"{sum(bit << chain for chain, bit in enumerate(bits)):02x}\n")

    macros = macros_in(design.netlist.text)
    stubs = sram_stubs(macros, work / "sram_models.v")
    cells = liberty_cells(work)
    common = [f"+patterns={patterns}", f"+seed={seed}", f"+inputs={work / 'inputs.hex'}"]
    tested = simulate("netlist", [BENCH, stubs, netlist_path, *cells], [],
                      [*common, f"+shift={shift}", f"+scan={work / 'scan.hex'}"], work / "netlist")
    reference = simulate("reference", [BENCH, stubs, work / "reference.v", *cells],
                         ["-DREFERENCE", f"-DFLOPS={expected}"],
                         [*common, f"+states={work / 'states.hex'}"], work / "reference")

    # Unloaded state against the reference's next state
    next_states = {}
    for line in reference:
        if line.startswith("STATE "):
            _, pattern, chunk, value = line.split()
            next_states[int(pattern)] = next_states.get(int(pattern), 0) | int(value, 16) << (4096 * int(chunk))
    unloaded = {}
    for line in tested:
        if line.startswith("OUT "):
            _, block, cycle, bits = line.split()
            unloaded[(int(block), int(cycle))] = bits
    compared = []
    changed = []
    mismatched = []
    for pattern in range(patterns):
        if pattern not in next_states:
            raise CheckError(f"the reference gave no state for pattern {pattern}")
        count = 0
        changed.append(0)
        for chain, (flops, segments, tail) in enumerate(chains):
            parity = tail & 1
            for position in range(len(flops) - 1, -1, -1):
                flop = flops[position]
                bits = unloaded.get((pattern + 1, len(flops) - 1 - position))
                if bits is None:
                    raise CheckError(f"no scan output for pattern {pattern}")
                seen = bits[CHAINS - 1 - chain]
                if flop in index_of:
                    count += 1
                    want = next_states[pattern] >> index_of[flop] & 1
                    if seen not in "01" or int(seen) ^ parity != want:
                        mismatched.append((pattern, flop))
                    elif want != states[pattern][flop]:
                        changed[pattern] += 1
                parity ^= segments[position] & 1
        compared.append(count)

    tested_ports, reference_ports = port_lines(tested), port_lines(reference)
    port_mismatches = [pattern for pattern in range(patterns)
                       if pattern not in tested_ports or tested_ports.get(pattern) != reference_ports.get(pattern)]
    tested_sram, reference_sram = sram_lines(tested), sram_lines(reference)
    sram_counts = [len(reference_sram.get(pattern, [])) for pattern in range(patterns)]
    sram_mismatches = [pattern for pattern in range(patterns)
                       if tested_sram.get(pattern) != reference_sram.get(pattern) or not sram_counts[pattern]]

    print(f"patterns {patterns}, {shift} shift cycles each at 40 ns, one capture edge of 8.333 ns")
    print(f"{'pattern':>7} {'flops':>6} {'changed':>7} {'mismatch':>8} {'outputs':>7} {'SRAM ports':>10}")
    for pattern in range(patterns):
        flops_wrong = sum(1 for entry in mismatched if entry[0] == pattern)
        print(f"{pattern:>7} {compared[pattern]:>6} {changed[pattern]:>7} {flops_wrong:>8} "
              f"{'differ' if pattern in port_mismatches else 'same':>7} "
              f"{sram_counts[pattern]:>4} {'differ' if pattern in sram_mismatches else 'same':>5}")
    failures = []
    if unmatched or missing:
        failures.append(f"{len(unmatched)} chain flops not in the reference ({', '.join(unmatched[:3])}), "
                        f"{len(missing)} reference flops on no chain ({', '.join(missing[:3])})")
    if min(compared) < expected:
        failures.append(f"{min(compared)} flops compared in a pattern, {expected} expected")
    if mismatched:
        shown = sorted({flop for _, flop in mismatched})
        failures.append(f"{len(mismatched)} flop mismatches on {len(shown)} flops: {', '.join(shown[:5])}")
    if port_mismatches:
        failures.append(f"outputs differ in patterns {port_mismatches}")
    if sram_mismatches:
        failures.append(f"SRAM inputs differ or are missing in patterns {sram_mismatches}")
    print(f"total {time.time() - started:.0f} s")
    return failures, mismatched


# Self test on a damaged copy

COMPLEMENTS = {"sg13g2_inv_1": ("sg13g2_buf_1", "Y", "X"), "sg13g2_nand2_1": ("sg13g2_and2_1", "Y", "X")}


def damage(netlist_path, output):
    """Replaces an inverter and a NAND gate, each driving only one flop's D pin, by their complements."""
    design = Design(netlist_path)
    netlist = design.netlist
    loads = {}
    for instance, pins in design.pins.items():
        cell = design.cell_of(instance)
        for pin, net in pins.items():
            if cell.directions.get(re.sub(r"\[\d+\]$", "", pin)) == "input":
                loads.setdefault(net, []).append((instance, pin))
    text = netlist.text
    edits = []
    damaged = set()
    for cell_name, (complement, old_pin, new_pin) in COMPLEMENTS.items():
        candidates = []
        for instance in sorted(netlist.cells):
            if netlist.cells[instance] != cell_name:
                continue
            sinks = loads.get(design.pins[instance].get(old_pin), [])
            if len(sinks) == 1 and sinks[0][1] == "D" and design.cell_of(sinks[0][0]).kind == "flop":
                candidates.append((instance, sinks[0][0]))
        if not candidates:
            raise CheckError(f"no {cell_name} drives a single flop D pin")
        instance, flop = candidates[len(candidates) // 2]
        start, end = netlist.spans[instance]
        statement = text[start:end]
        statement = re.sub(rf"\b{cell_name}\b", complement, statement, count=1)
        statement = re.sub(rf"\.{old_pin}\(", f".{new_pin}(", statement, count=1)
        edits.append((start, end, statement))
        damaged.add(flop)
        print(f"damaged copy: {instance} {cell_name} -> {complement}, in front of {flop}")
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]
    Path(output).write_text(text)
    return damaged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist under test, with scan chains")
    parser.add_argument("--reference", required=True, help="synthesized netlist before scan insertion")
    parser.add_argument("--work", default="build/handoff-test/capture")
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true",
                        help="complement two gates in front of flops in a copy and require exactly those flops to fail")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    try:
        if not 1 <= arguments.patterns <= 64:
            raise CheckError("between 1 and 64 patterns")
        if arguments.selftest:
            if not Path(arguments.netlist).exists():
                raise CheckError(f"netlist {arguments.netlist} does not exist")
            damaged_path = work / "damaged.v"
            damaged = damage(arguments.netlist, damaged_path)
            failures, mismatched = check(damaged_path, arguments.reference, work, arguments.patterns, arguments.seed)
            for failure in failures:
                print(f"  {failure}")
            expected = {(pattern, flop) for pattern in range(arguments.patterns) for flop in damaged}
            if set(mismatched) != expected or len(failures) != 1:
                print(f"CAPTURE SELFTEST FAIL: {len(mismatched)} mismatches and {len(failures)} failures, "
                      f"expected exactly the {len(damaged)} damaged flops in every pattern")
                return 1
            print(f"CAPTURE SELFTEST PASS: exactly the {len(damaged)} damaged flops failed in all "
                  f"{arguments.patterns} patterns ({time.time() - started:.0f} s)")
            return 0

        failures, _ = check(arguments.netlist, arguments.reference, work, arguments.patterns, arguments.seed)
    except (CheckError, ModelError, OSError) as error:
        print(f"CAPTURE TEST FAIL: {error}")
        return 1

    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"CAPTURE TEST FAIL: {len(failures)} problems")
        return 1
    print(f"CAPTURE TEST PASS: {arguments.patterns} patterns, every flop as the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
