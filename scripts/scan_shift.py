#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/organetto_gsp/base"
MODELS = ROOT / "tb/models"

LIBERTY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
LIBERTY_FLAVOURS = ("LVT", "SLVT")

SCAN_CELL = re.compile(r"SDFHx\d_ASAP7_75t_(L|SL)$")
SEQUENTIAL_CELL = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")
CLOCK_GATE_CELL = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
PHYSICAL_CELL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

CLOCK = "core_clk"
HELD_INPUTS = {"scan_en": 1, "test_mode": 1, "core_rst_n": 1, "lite_rst_n": 1, "lite_en": 0}
HALF_PERIOD_NS = 5
EXTRA_CYCLES = 64
SHORTEST_MATCH = 32


class CheckError(Exception):
    pass


# CHAIN LIST

def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"chain list {path} not found")
    positions = {}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or line == "":
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2].strip():
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
        chain = int(fields[0])
        position = int(fields[1])
        if position in positions.setdefault(chain, {}):
            problems.append(f"chain {chain} position {position} is listed twice")
        positions[chain][position] = plain_name(fields[2].strip())
    if not positions:
        raise CheckError(f"chain list {path} holds no flop")

    chains = {}
    for chain, entries in sorted(positions.items()):
        length = max(entries) + 1
        if sorted(entries) != list(range(length)):
            missing = sorted(set(range(length)) - set(entries))
            problems.append(f"chain {chain} has no flop at position {missing[0]} (of {length})")
        chains[chain] = [entries[position] for position in sorted(entries)]
    return chains, problems


def write_chains(path, chains):
    with open(path, "w") as stream:
        stream.write("# chain\tposition\tinstance\n")
        for chain, names in sorted(chains.items()):
            for position, name in enumerate(names):
                stream.write(f"{chain}\t{position}\t{name}\n")


# NETLIST

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}:;,.=~&|^!?+\-*/<>#@])
""", re.X | re.S)

DECLARATIONS = {"wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor"}
DIRECTIONS = {"input", "output", "inout"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []        # (name, direction, width)
        self.instances = {}    # name -> (cell, {pin: (start, end)})


def tokens_of(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            yield kind, match.group(), match.start(), match.end()
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")


def read_netlist(path):
    if not path.is_file():
        raise CheckError(f"netlist {path} not found")
    text = path.read_text()
    stream = list(tokens_of(text, path))
    modules = {}
    index = 0

    def fail(message):
        at = stream[min(index, len(stream) - 1)][2] if stream else 0
        line = text.count("\n", 0, at) + 1
        raise CheckError(f"{path}:{line}: {message}")

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            fail("unexpected end of file")
        kind, value, start, end = stream[index]
        if expected is not None and value != expected:
            fail(f"expected {expected!r}, found {value!r}")
        index += 1
        return value, start, end

    def peek():
        return stream[index][1] if index < len(stream) else None

    def skip_statement():
        while take()[0] != ";":
            pass

    def skip_group():
        depth = 0
        while True:
            value = take()[0]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def identifier():
        kind = stream[index][0] if index < len(stream) else None
        if kind not in ("word", "escaped"):
            fail(f"expected a name, found {peek()!r}")
        value = take()[0]
        return value[1:] if value.startswith("\\") else value

    while index < len(stream):
        take("module")
        module = Module(identifier())
        modules[module.name] = module
        skip_statement()
        while peek() != "endmodule":
            keyword = peek()
            if keyword in DIRECTIONS:
                take()
                if peek() in DECLARATIONS:
                    take()
                width = 1
                if peek() == "[":
                    take("[")
                    msb = int(take()[0])
                    take(":")
                    lsb = int(take()[0])
                    take("]")
                    width = abs(msb - lsb) + 1
                while True:
                    module.ports.append((identifier(), keyword, width))
                    if take()[0] == ";":
                        break
            elif keyword in DECLARATIONS or keyword == "assign":
                skip_statement()
            elif stream[index][0] in ("word", "escaped"):
                cell = identifier()
                if peek() == "#":
                    take("#")
                    skip_group()
                name = identifier()
                connections = {}
                take("(")
                while peek() != ")":
                    if peek() == ".":
                        take(".")
                        pin = identifier()
                        take("(")
                        start = stream[index][2]
                        depth = 1
                        end = start
                        while True:
                            value, _, value_end = take()
                            if value == "(":
                                depth += 1
                            elif value == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            end = value_end
                        connections[pin] = (start, end)
                    else:
                        fail(f"instance {name} has a positional connection")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                if name in module.instances:
                    fail(f"instance {name} appears twice")
                module.instances[name] = (cell, connections)
            else:
                fail(f"unparsed statement at {keyword!r}")
        take("endmodule")
    return text, modules


# CELL MODELS

def liberty_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = []
    for group in LIBERTY_GROUPS:
        for flavour in LIBERTY_FLAVOURS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {flavour} TT Liberty file in {folder}, found {len(found)}")
            files.append(found[0])
    return files


def run_tool(command, log, cwd=None):
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd).returncode
    if status != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        print("\n".join(tail))
        raise CheckError(f"{Path(command[0]).name} failed with status {status}, see {log}")


def clock_gate_model(cell, liberty_text):
    block = re.search(r"cell \(" + re.escape(cell) + r"\) \{(.*?)\n  cell \(", liberty_text, re.S)
    if not block:
        raise CheckError(f"clock gate {cell} not found in Liberty")
    body = block.group(1)
    pins = set()
    for pin in re.split(r"\n    pin \(", body)[1:]:
        direction = re.search(r"\n      direction : (\w+);", pin)
        if direction and direction.group(1) != "internal":
            pins.add(pin.split(")")[0])
    if ("latch_posedge_precontrol" not in body or pins != {"CLK", "ENA", "SE", "GCLK"}
            or 'state_function : "CLK & IQ"' not in body):
        raise CheckError(f"clock gate {cell} is not a precontrol latch gate with pins CLK ENA SE GCLK")
    return f"""module {cell} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""


def write_cell_models(work, used_cells):
    libraries = liberty_files()
    script = work / "cells.ys"
    liberty_models = work / "cells_liberty.v"
    with open(script, "w") as stream:
        for library in libraries:
            stream.write(f"read_liberty -ignore_miss_func -ignore_miss_dir {library}\n")
        stream.write("opt_clean -purge\nopt_merge\nopt_clean -purge\n")
        stream.write(f"write_verilog -noattr {liberty_models}\n")
    run_tool(["yosys", "-q", "-s", str(script)], work / "cells.log")
    generated = set(re.findall(r"^module (\S+)\(", liberty_models.read_text(), re.M))

    files = [liberty_models]
    own_models = []
    missing = []
    clock_gates = sorted(cell for cell in used_cells if cell not in generated and CLOCK_GATE_CELL.match(cell))
    if clock_gates:
        liberty_text = ""
        for library in libraries:
            if "_SEQ_" in library.name:
                liberty_text += library.read_text()
        own_models += [clock_gate_model(cell, liberty_text) for cell in clock_gates]
    for cell in sorted(used_cells - generated - set(clock_gates)):
        if PHYSICAL_CELL.match(cell):
            own_models.append(f"module {cell} ();\nendmodule\n")
        elif (MODELS / f"{cell}.sv").is_file():
            files.append(MODELS / f"{cell}.sv")
        else:
            missing.append(cell)
    if missing:
        raise CheckError("no model for cell " + ", ".join(missing))
    own = work / "cells_own.sv"
    own.write_text("\n".join(own_models))
    files.append(own)
    return files


# TESTBENCH

def write_testbench(path, top, ports, cycles, pattern_file, output_file):
    lines = ["module scan_shift_tb;", "", "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    lines += [f"  localparam int CYCLES = {cycles};", ""]
    width = {name: port_width for name, _, port_width in ports}
    lines.append(f"  logic [{width['scan_in'] - 1}:0] pattern [CYCLES];")
    lines.append("  int output_file;")
    lines.append("  /* verilator lint_off UNUSEDSIGNAL */")
    for name, _, port_width in ports:
        lines.append(f"  logic [{port_width - 1}:0] {name};" if port_width > 1 else f"  logic {name};")
    lines.append("  /* verilator lint_on UNUSEDSIGNAL */")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name} ({name})" for name, _, _ in ports))
    lines += ["  );", "", "  initial begin"]
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    lines.append(f"    output_file = $fopen(\"{output_file}\", \"w\");")
    lines.append(f"    {CLOCK} = 1'b0;")
    for name, value in HELD_INPUTS.items():
        if name in width:
            lines.append(f"    {name} = 1'b{value};")
    lines += ["", "    for (int cycle = 0; cycle < CYCLES; cycle++) begin", "      scan_in = pattern[cycle];"]

    # Functional inputs change every cycle, so a flop that captures D instead of SI shows up.
    for name, direction, port_width in ports:
        if direction == "input" and name not in HELD_INPUTS and name not in (CLOCK, "scan_in"):
            words = ", ".join(["$urandom"] * ((port_width + 31) // 32))
            lines.append(f"      {name} = {port_width}'({{{words}}});")
    lines += [f"      #{HALF_PERIOD_NS};", f"      {CLOCK} = 1'b1;", f"      #{HALF_PERIOD_NS};", f"      {CLOCK} = 1'b0;"]
    lines.append("      $fdisplay(output_file, \"%b\", scan_out);")
    lines += ["    end", "", "    $fclose(output_file);", "    $display(\"scan_shift_tb: %0d cycles\", CYCLES);"]
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def simulate(work, simulator, sources, cycles):
    testbench = work / "scan_shift_tb.sv"
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scan_shift_tb",
                   "-Mdir", str(work / "obj"), "-o", "scan_shift_sim", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique"]

        # The netlist is simulated for about a thousand cycles, so C++ optimisation would cost more than it saves.
        command += ["-CFLAGS", "-O0"]
        run_tool(command + [str(source) for source in sources] + [str(testbench)], work / "compile.log")
        run = [str(work / "obj/scan_shift_sim"), "+verilator+rand+reset+2", "+verilator+seed+11"]
    else:
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "scan_shift_sim")]
        run_tool(command + [str(source) for source in sources] + [str(testbench)], work / "compile.log")
        run = ["vvp", "-n", str(work / "scan_shift_sim")]
    run_tool(run, work / "simulation.log", cwd=work)
    if f"scan_shift_tb: {cycles} cycles" not in (work / "simulation.log").read_text():
        raise CheckError(f"the simulation did not finish, see {work / 'simulation.log'}")


# CHECKS

def check_structure(chains, modules, top, chain_count, reset_instances):
    problems = []
    module = modules[top]
    for name, (cell, _) in module.instances.items():
        if cell in modules:
            raise CheckError(f"{top} instantiates module {cell} of the netlist; only flat netlists are read")

    lengths = [len(names) for names in chains.values()]
    if sorted(chains) != list(range(chain_count)):
        problems.append(f"chains {sorted(chains)} listed, expected 0 to {chain_count - 1}")
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths run from {min(lengths)} to {max(lengths)}, more than one apart")

    listed = {}
    for chain, names in chains.items():
        for position, name in enumerate(names):
            if name in listed:
                problems.append(f"{name} is listed at chain {listed[name][0]} and chain {chain}")
            listed[name] = (chain, position)

    scan_flops = {name for name, (cell, _) in module.instances.items() if SCAN_CELL.match(cell)}
    unlisted = sorted(scan_flops - set(listed))
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops of the netlist are on no chain, first {unlisted[0]}")
    strangers = sorted(set(listed) - scan_flops)
    if strangers:
        problems.append(f"{len(strangers)} listed instances are no scan flop of the netlist, first {strangers[0]}")

    reset_flops = []
    for prefix in reset_instances:
        flops = [name for name, (cell, _) in module.instances.items()
                 if name.startswith(prefix + ".") and SEQUENTIAL_CELL.match(cell)]
        if not flops:
            problems.append(f"reset synchroniser {prefix} has no flop in the netlist")
        for name in flops:
            if name in listed:
                problems.append(f"reset synchroniser flop {name} is on chain {listed[name][0]}")
            if SCAN_CELL.match(module.instances[name][0]):
                problems.append(f"reset synchroniser flop {name} is a scan flop")
        reset_flops += flops

    others = sorted(name for name, (cell, _) in module.instances.items()
                    if SEQUENTIAL_CELL.match(cell) and not SCAN_CELL.match(cell) and name not in reset_flops)
    if others:
        problems.append(f"{len(others)} flops outside the reset synchronisers are not scan flops, first {others[0]}")

    print(f"structure: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(scan_flops)} scan flops in the netlist, {len(listed)} listed, "
          f"{len(reset_flops)} reset synchroniser flops off the chains")
    return problems


def find_source(observed, patterns, cycles):
    for delay in range(1, cycles - SHORTEST_MATCH + 2):
        window = observed[delay - 1:]
        for source, pattern in enumerate(patterns):
            if window == pattern[:len(window)]:
                return source, delay, False
            inverted = pattern[:len(window)].translate(str.maketrans("01", "10"))
            if window == inverted:
                return source, delay, True
    return None


def check_shift(chains, patterns, output_file, cycles, width):
    rows = output_file.read_text().split()
    if len(rows) != cycles or any(len(row) != width or set(row) - set("01xzXZ") for row in rows):
        raise CheckError(f"{output_file} does not hold {cycles} rows of {width} bits")
    failed = []
    for chain, names in sorted(chains.items()):
        length = len(names)
        odd = length % 2 == 1
        observed = "".join(row[width - 1 - chain] for row in rows)
        expected = patterns[chain][:cycles - length + 1]
        if odd:
            expected = expected.translate(str.maketrans("01", "10"))
        parity = "odd, inverted" if odd else "even, true"
        if observed[length - 1:] == expected:
            print(f"chain {chain:2d}  length {length:5d}  {parity:13s}  PASS")
            continue
        failed.append(chain)
        found = find_source(observed, patterns, cycles)
        if found:
            source, delay, inverted = found
            seen = f"scan_in[{source}] after {delay} cycles, {'inverted' if inverted else 'true'}"
        else:
            unknown = sum(1 for bit in observed[length - 1:] if bit not in "01")
            seen = f"no scan_in pattern ({unknown} unknown bits)" if unknown else "no scan_in pattern"
        print(f"chain {chain:2d}  length {length:5d}  {parity:13s}  FAIL  scan_out[{chain}] shows {seen}")
    return failed


# BROKEN COPIES

def break_netlist(text, modules, top, chains, path):
    first, second = sorted(chains)[:2]
    position = min(len(chains[first]), len(chains[second])) // 2
    names = (chains[first][position], chains[second][position])
    spans = []
    for name in names:
        _, connections = modules[top].instances.get(name, (None, {}))
        if "SI" not in connections:
            raise CheckError(f"{name} has no SI connection in the netlist")
        spans.append(connections["SI"])
    (start_a, end_a), (start_b, end_b) = sorted(spans)
    text = text[:start_a] + text[start_b:end_b] + text[end_a:start_b] + text[start_a:end_a] + text[end_b:]
    path.write_text(text)
    print(f"break: SI of {names[0]} and {names[1]} swapped, so chains {first} and {second} cross")
    return {first, second}


def break_chains(chains, path):
    longest = max(chains, key=lambda chain: (len(chains[chain]), -chain))
    shortest = min(chains, key=lambda chain: (len(chains[chain]), chain))
    if len(chains[longest]) - len(chains[shortest]) != 1:
        raise CheckError("chain-move needs chain lengths exactly one apart")
    moved = {chain: list(names) for chain, names in chains.items()}
    moved[shortest].append(moved[longest].pop())
    write_chains(path, moved)
    print(f"break: last flop of chain {longest} listed at the end of chain {shortest}")
    return {longest, shortest}


# RUN

def run(options):
    started = time.time()
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_out.txt", "simulation.log", "scan_shift_sim"):
        (work / stale).unlink(missing_ok=True)

    netlist = Path(options.netlist)
    if options.odb:
        odb = Path(options.odb).resolve()
        if not odb.is_file():
            raise CheckError(f"database {odb} not found")
        netlist = work / "netlist.v"
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
        run_tool(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], work / "write_netlist.log")
    chains_file = Path(options.chains)
    print(f"netlist: {netlist}")
    print(f"chains: {chains_file}")

    chains, problems = read_chains(chains_file)
    text, modules = read_netlist(netlist)
    if options.top not in modules:
        raise CheckError(f"module {options.top} not found in {netlist}")
    print(f"read: {len(modules[options.top].instances)} instances in {time.time() - started:.1f} s")

    expected_failures = set()
    if options.break_case == "si-swap":
        netlist = work / "netlist_broken.v"
        expected_failures = break_netlist(text, modules, options.top, chains, netlist)
        text, modules = read_netlist(netlist)
    elif options.break_case == "chain-move":
        chains_file = work / "chains_broken.tsv"
        expected_failures = break_chains(chains, chains_file)
        chains, problems = read_chains(chains_file)

    reset_instances = [name for name in options.reset_sync.split(",") if name]
    problems += check_structure(chains, modules, options.top, options.chain_count, reset_instances)
    for problem in problems:
        print(f"structure: FAIL  {problem}")

    ports = modules[options.top].ports
    width = {name: port_width for name, _, port_width in ports}
    for name in (CLOCK, "scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in width:
            raise CheckError(f"{options.top} has no port {name}")
    if width["scan_in"] != width["scan_out"] or sorted(chains)[-1] >= width["scan_in"]:
        raise CheckError(f"scan_in and scan_out of {width['scan_in']} and {width['scan_out']} bits "
                         f"do not serve chains 0 to {sorted(chains)[-1]}")

    cycles = max(len(names) for names in chains.values()) + EXTRA_CYCLES
    generator = random.Random(options.seed)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(width["scan_in"])]
    pattern_file = work / "scan_in.txt"
    with open(pattern_file, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(patterns[chain][cycle] for chain in reversed(range(width["scan_in"]))) + "\n")

    used_cells = {cell for cell, _ in modules[options.top].instances.values()}
    sources = write_cell_models(work, used_cells) + [netlist.resolve()]
    output_file = work / "scan_out.txt"
    write_testbench(work / "scan_shift_tb.sv", options.top, ports, cycles, pattern_file, output_file)
    simulated = time.time()
    simulate(work, options.simulator, sources, cycles)
    print(f"simulation: {options.simulator}, {cycles} cycles, {time.time() - simulated:.1f} s")

    failed = check_shift(chains, patterns, output_file, cycles, width["scan_in"])
    passed = not problems and not failed
    print(f"time: {time.time() - started:.1f} s")
    return passed, problems, set(failed), expected_failures


def selftest(options):
    verdicts = []
    for case in ("none", "si-swap", "chain-move"):
        print(f"--- selftest case {case}")
        options.break_case = case
        options.work = str(Path(options.base_work) / case)
        passed, problems, failed, expected = run(options)
        if case == "none":
            good = passed
        else:
            good = not passed and not problems and failed == expected
        outcome = "PASS" if passed else "FAIL"
        wanted = "PASS" if case == "none" else f"FAIL on chains {sorted(expected)} alone"
        print(f"selftest case {case}: scan shift {outcome}, wanted {wanted}: {'as wanted' if good else 'WRONG'}")
        verdicts.append(good)
    return all(verdicts)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a gate netlist.")
    parser.add_argument("mode", nargs="?", choices=("check", "selftest"), default="check")
    parser.add_argument("--netlist", default=str(RESULTS / "6_final.v"))
    parser.add_argument("--odb", help="write the netlist from this database first")
    parser.add_argument("--chains", default=str(RESULTS / "scan_chains.tsv"))
    parser.add_argument("--top", default="organetto_gsp")
    parser.add_argument("--chain-count", type=int, default=16)
    parser.add_argument("--reset-sync", default="u_core_reset,u_lite_reset",
                        help="instances of gsp_reset_sync whose flops stay off the chains")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="break_case", choices=("none", "si-swap", "chain-move"), default="none",
                        help="check a broken copy of the netlist or the chain list instead")
    parser.add_argument("--work", default=str(ROOT / "build/scansim/check"))
    options = parser.parse_args()

    try:
        if options.mode == "selftest":
            options.base_work = options.work
            passed = selftest(options)
            print(f"scan_shift selftest: {'PASS' if passed else 'FAIL'}")
        else:
            passed, _, _, _ = run(options)
            print(f"scan_shift: {'PASS' if passed else 'FAIL'}")
    except CheckError as error:
        print(f"scan_shift: FAIL, {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
