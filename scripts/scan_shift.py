#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
OWN_MODELS = [ROOT / "model/cells/ICGx2_ASAP7_75t_L.v", ROOT / "model/fakeram7_128x64.sv"]
TOKEN = r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-FxzXZ_]+"
PATTERN_BLOCK = 32


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None, env=None):
    try:
        result = subprocess.run(command, cwd=cwd, env=env, timeout=timeout, text=True,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} timed out after {timeout} s")
    log.write_text(result.stdout)
    if result.returncode:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        fail(f"{Path(command[0]).name} exited with {result.returncode} (log {log})\n{tail}")
    return result.stdout


def net_name(token):
    return token.strip() if token else None


# NETLIST
def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    found = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*)\bendmodule", text, re.S)
    if not found:
        fail(f"no module in {path}")
    top, body = found.group(1), found.group(3)
    ports, cells, aliases = {}, [], []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"wire\b", statement):
            continue
        port = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)", statement)
        if port:
            width = int(port.group(2)) - int(port.group(3)) + 1 if port.group(2) else 1
            ports[port.group(4)] = (port.group(1), width)
            continue
        alias = re.fullmatch(rf"assign\s+({TOKEN})\s*=\s*({TOKEN})\s*", statement + " ")
        if alias:
            aliases.append((net_name(alias.group(1)), net_name(alias.group(2))))
            continue
        cell = re.fullmatch(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
        if not cell:
            fail(f"unparsed netlist statement: {statement[:100]}")
        pins = re.findall(rf"\.(\w+)\(\s*(\{{[^{{}}]*\}}|{TOKEN})?\s*\)", cell.group(3) + " ")
        if len(pins) != len(re.findall(r"\.\w+\(", cell.group(3))):
            fail(f"unparsed connections of {cell.group(2)}")
        cells.append((cell.group(1), cell.group(2), {pin: net_name(net) for pin, net in pins}))
    return top, ports, cells, aliases


# CHAINS
# Scan data may pass buffers and inverters that repair put on a flop's output, so each hop is
# followed through them to the next SI pin or scan_out port, counting inversions on the way.
def trace_chains(cells, aliases, chains):
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if net and pin in ("A", "SI"):
                loads[net].append((index, pin))
    for left, right in aliases:
        loads[right].append((left, "assign"))

    def next_stage(net, inverted):
        targets, pending, seen = [], [(net, inverted)], set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                targets.append(("port", int(port.group(1)), inverted))
            for load, pin in loads[net]:
                if pin == "assign":
                    pending.append((load, inverted))
                    continue
                master, _, pins = cells[load]
                if pin == "SI" and master.startswith("SDF"):
                    targets.append(("flop", load, inverted))
                elif re.match(r"(BUF|HB)", master) and pins.get("Y"):
                    pending.append((pins["Y"], inverted))
                elif master.startswith("INV") and pins.get("Y"):
                    pending.append((pins["Y"], not inverted))
        return targets

    result, on_chain = [], set()
    for chain in range(chains):
        net, inverted, flops = f"scan_in[{chain}]", False, []
        while True:
            targets = next_stage(net, inverted)
            where = f"after {cells[flops[-1]][1]}" if flops else "at its input"
            if len(targets) != 1:
                fail(f"chain {chain} {where} reaches {len(targets)} scan inputs or outputs")
            kind, target, inverted = targets[0]
            if kind == "port":
                if target != chain:
                    fail(f"chain {chain} ends at scan_out[{target}]")
                break
            if target in on_chain:
                fail(f"chain {chain} reaches {cells[target][1]} a second time")
            on_chain.add(target)
            flops.append(target)
            master, name, pins = cells[target]
            output = "QN" if pins.get("QN") else "Q"
            if not pins.get(output):
                fail(f"chain {chain} stops at {name}, whose output is open")
            net = pins[output]
            inverted ^= output == "QN"
        result.append((len(flops), inverted))
    scan_flops = {index for index, cell in enumerate(cells) if cell[0].startswith("SDF")}
    return result, len(scan_flops), len(scan_flops - on_chain)


# MODELS
def build_models(cells, work, timeout):
    flavours = sorted({m.group(1) for master, _, _ in cells
                       for m in [re.search(r"_ASAP7_75t_(\w+)$", master)] if m})
    libraries = []
    for flavour in flavours:
        for group in LIBERTY_GROUPS:
            found = sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{FLAVOURS.get(flavour, flavour)}_TT_nldm_2*.lib*"))
            if not found:
                fail(f"no {group} Liberty for flavour {flavour} under {LIBERTY}")
            libraries.append(found[0])
    models = work / "cells.v"
    # ICG cells have a statetable, which yosys cannot read, so they are skipped here and the
    # project's own clock gate model is used instead.
    script = f"read_liberty -ignore_miss_func {' '.join(map(str, libraries))}; write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], work / "models.log", timeout,
        env=dict(os.environ, TMPDIR="/tmp"))

    defined = set()
    for path in [models] + OWN_MODELS:
        if not path.exists():
            fail(f"model {path} is missing")
        defined |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    # The clock tree swaps the clock gates to other flavours and drives, which behave as the LVT
    # ICGx2 model does.
    stubs, missing, twins = set(), set(), {}
    for master, _, pins in cells:
        if master in defined:
            continue
        twin = re.sub(r"^ICGx\d+_ASAP7_75t_\w+$", "ICGx2_ASAP7_75t_L", master)
        if pins and master.startswith("ICG") and twin in defined:
            twins[master] = twin
        elif pins:
            missing.add(master)
        else:
            stubs.add(master)
    if missing:
        fail(f"no simulation model for {', '.join(sorted(missing))}")
    physical = work / "physical_cells.v"
    physical.write_text("// Generated by scripts/scan_shift.py: empty models of cells without pins\n"
                        + "".join(f"module {master}();\nendmodule\n" for master in sorted(stubs)))
    flavoured = work / "flavoured_cells.v"
    flavoured.write_text("// Generated by scripts/scan_shift.py: clock gates of other flavours\n"
                         + "".join(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                                   f"  {twin} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                                   f"endmodule\n" for master, twin in sorted(twins.items())))
    return [models, physical, flavoured] + OWN_MODELS


# PATTERN
# Each chain gets its own walking one, so that swapped chains show, then alternating bits, a
# walking zero and bits from a linear feedback register.
def chain_pattern(chain):
    walking_one = [int(index == 2 + chain) for index in range(PATTERN_BLOCK)]
    alternating = [(index + chain) % 2 for index in range(PATTERN_BLOCK)]
    walking_zero = [int(index != PATTERN_BLOCK - 3 - chain) for index in range(PATTERN_BLOCK)]
    register, noise = 0xACE1 ^ (chain * 0x1F3), []
    for _ in range(PATTERN_BLOCK):
        bit = (register ^ (register >> 2) ^ (register >> 3) ^ (register >> 5)) & 1
        register = (register >> 1) | (bit << 15)
        noise.append(register & 1)
    return walking_one + alternating + walking_zero + noise


def write_bench(path, top, ports, chains, cycles):
    connections = []
    held = {"rst_n": 1, "scan_mode": 1, "scan_en": 1}
    for name, (direction, width) in ports.items():
        if name in ("scan_clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d{held.get(name, 0)})")
        else:
            connections.append(f".{name}()")
    path.write_text(f"""// Generated by scripts/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;
  reg scan_clk = 1'b0;
  reg [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {top} dut ({", ".join(connections)});

  initial begin
    $readmemb("pattern.mem", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4 $display("SCAN %0d %b", cycle, scan_out);
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    $display("SCAN DONE");
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", help="placed or routed database; its netlist is written by openroad")
    parser.add_argument("--netlist", help="a netlist written before, in place of --db")
    parser.add_argument("--work", default="build/own/scan_shift")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    arguments = parser.parse_args()
    work = Path(os.path.abspath(arguments.work))
    work.mkdir(parents=True, exist_ok=True)

    # Netlist
    if arguments.db:
        database = Path(os.path.abspath(arguments.db))
        if not database.is_file():
            fail(f"database {database} not found")
        netlist = work / "vgu_scan.v"
        netlist.unlink(missing_ok=True)
        openroad = os.environ.get("OPENROAD_EXE", "openroad")
        run([openroad, "-exit", "-no_init", "-no_splash", str(ROOT / "scripts/scan_shift.tcl")],
            work / "write_netlist.log", arguments.timeout,
            env=dict(os.environ, VGU_SCAN_DB=str(database), VGU_SCAN_NETLIST=str(netlist)))
        source = database
    elif arguments.netlist:
        netlist = source = Path(os.path.abspath(arguments.netlist))
    else:
        fail("give --db or --netlist")
    if not netlist.is_file():
        fail(f"netlist {netlist} not written")
    top, ports, cells, aliases = parse_netlist(netlist)
    if ports.get("scan_in", (None, 0))[1] != ports.get("scan_out", (None, -1))[1]:
        fail("scan_in and scan_out ports missing or of different widths")
    chains = ports["scan_in"][1]

    # Chains
    traced, scan_flops, off_chain = trace_chains(cells, aliases, chains)
    lengths = [length for length, _ in traced]
    print(f"Scan shift of {os.path.relpath(source, ROOT)}")
    print(f"{len(cells)} instances, {scan_flops} scan flops, {chains} chains of {min(lengths)} to {max(lengths)}")

    # Simulation
    patterns = [chain_pattern(chain) for chain in range(chains)]
    cycles = max(lengths) + len(patterns[0])
    with open(work / "pattern.mem", "w") as memory:
        memory.write("// Generated by scripts/scan_shift.py\n")
        for cycle in range(cycles):
            bits = [patterns[chain][cycle] if cycle < len(patterns[chain]) else 0 for chain in range(chains)]
            memory.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    bench = work / "scan_shift_tb.v"
    write_bench(bench, top, ports, chains, cycles)
    models = build_models(cells, work, arguments.timeout)
    run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb", str(bench),
         str(netlist)] + [str(model) for model in models], work / "compile.log", arguments.timeout)
    output = run(["vvp", "-n", str(work / "scan_shift.vvp")], work / "simulate.log", arguments.timeout, cwd=work)

    # Comparison
    samples = []
    finished = False
    for line in output.splitlines():
        sample = re.fullmatch(r"SCAN (\d+) ([01xzXZ]+)", line.strip())
        if sample and int(sample.group(1)) == len(samples) and len(sample.group(2)) == chains:
            samples.append(sample.group(2)[::-1].lower())
        elif line.strip() == "SCAN DONE" and len(samples) == cycles:
            finished = True
        elif re.match(r"\S+:\d+: \$finish called", line.strip()) and finished:
            continue
        else:
            fail(f"unparsed simulator line: {line.strip()[:100]}")
    if not finished:
        fail(f"simulation ended after {len(samples)} of {cycles} cycles")

    print(f"{'chain':>5} {'flops':>6} {'inverted':>9} {'bits':>5} {'misses':>7}  result")
    misses_total = 0
    for chain, (length, inverted) in enumerate(traced):
        misses, first = 0, None
        for offset, bit in enumerate(patterns[chain]):
            wanted = str(bit ^ inverted)
            seen = samples[length + offset][chain]
            if seen != wanted:
                misses += 1
                first = first if first is not None else f"cycle {length + offset}: {seen} for {wanted}"
        misses_total += misses
        result = "pass" if not misses else f"MISS, first at {first}"
        print(f"{chain:>5} {length:>6} {'yes' if inverted else 'no':>9} {len(patterns[chain]):>5} {misses:>7}  {result}")

    if off_chain:
        fail(f"{off_chain} of {scan_flops} scan flops are on no chain")
    if max(lengths) - min(lengths) > 1:
        fail(f"chains differ by {max(lengths) - min(lengths)} flops, more than one")
    if misses_total:
        fail(f"{misses_total} bits came out wrong")
    print(f"scan shift: PASS, {chains} chains, {sum(lengths)} flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
