#!/usr/bin/env python3
"""Scan shift through every chain of the stitched netlist, simulated in Verilator."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

CHAINS = 8
TABLE_LINE = re.compile(r"^\s*(\d+)\s+(clk_core|clk_rx)\s+(-?\d+)\s+(-?\d+)\s+(\d+)\s+(\d+)\s+(PASS|FAIL)$")


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} did not finish within {timeout} s (log {log_path})")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    return result.returncode


parser = argparse.ArgumentParser()
parser.add_argument("--flow-dir", required=True)
parser.add_argument("--work-dir", required=True)
parser.add_argument("--netlist", default="")
parser.add_argument("--fault", choices=["none", "swap", "cut"], default="none")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()
os.makedirs(arguments.work_dir, exist_ok=True)
start = time.time()

# chain lengths from the stitching step
stitch_log = os.path.join(arguments.flow_dir, "logs", "3_1_gplace.log")
if not os.path.exists(stitch_log):
    fail(f"no stitching log {stitch_log}")
lengths = {}
with open(stitch_log) as log:
    for line in log:
        match = re.match(r"^scan: chain (\d+), (\d+) flops", line)
        if not match:
            continue
        chain, length = int(match.group(1)), int(match.group(2))
        if lengths.get(chain, length) != length:
            fail(f"chain {chain} is reported with two lengths in {stitch_log}")
        lengths[chain] = length
if sorted(lengths) != list(range(CHAINS)):
    fail(f"{stitch_log} reports chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
for chain, length in lengths.items():
    if length == 0:
        fail(f"chain {chain} is reported empty")

# netlist: the final one when it exists, else written from the placed database
netlist = arguments.netlist or os.path.join(arguments.flow_dir, "6_final.v")
if arguments.netlist and not os.path.exists(netlist):
    fail(f"no netlist {netlist}")
if not os.path.exists(netlist):
    database = os.path.join(arguments.flow_dir, "3_place.odb")
    if not os.path.exists(database):
        fail(f"neither {netlist} nor {database} exists")
    netlist = os.path.join(arguments.work_dir, "scan_netlist.v")
    script = os.path.join(arguments.work_dir, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"""read_db {database}

# taps, fill and decap have no signal pin and no model worth simulating
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
    foreach master [$lib getMasters] {{
        set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {{$term getSigType}}] {{POWER|GROUND}}]
        if {{![llength $signals]}} {{ lappend physical [$master getName] }}
    }}
}}
write_verilog -remove_cells $physical {netlist}
""")
    code = run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
               os.path.join(arguments.work_dir, "write_netlist.log"), 600)
    if code != 0 or not os.path.exists(netlist):
        fail(f"openroad could not write the netlist from {database}")
    print(f"netlist written from {database}")
netlist_source = netlist

# Each scan output must have exactly one driver in the netlist text. A tie net left behind with a
# port bit's name is written unescaped, and then joins its tie cell to the port; the simulation
# does not see that, because the tie cell's model only pulls the net.
with open(netlist) as source:
    text = source.read()
drivers = {chain: 0 for chain in range(CHAINS)}
for match in re.finditer(r"\.(X|Y|Q|Q_N|HI|LO|GCLK)\(scan_out\[(\d+)\]\)", text):
    drivers[int(match.group(2))] += 1
for match in re.finditer(r"^\s*assign scan_out\[(\d+)\] =", text, re.M):
    drivers[int(match.group(1))] += 1
for match in re.finditer(r"^\s*assign scan_out =", text, re.M):
    for chain in drivers:
        drivers[chain] += 1
problems = [f"scan_out[{chain}] has {count} drivers in {netlist}" for chain, count in drivers.items() if count != 1]

# Damage to a copy of the netlist, to see the check fail: two scan inputs exchanged, or one left open.
if arguments.fault != "none":
    flops = list(re.finditer(r"\n (sky130_fd_sc_hd__sdf\w+) (\\\S+ |\S+) \((.*?)\);", text, re.S))
    connections = []
    for flop in flops:
        scan_input = re.search(r"\.SCD\(([^()]*)\)", flop.group(3))
        if scan_input:
            connections.append((flop, scan_input))
    if len(connections) < 3:
        fail(f"{netlist} holds {len(connections)} scan flops, too few to damage")
    if arguments.fault == "swap":
        first = connections[len(connections) // 3]
        second = connections[2 * len(connections) // 3]
        edits = [(first, second[1].group(1)), (second, first[1].group(1))]
        print(f"fault: scan inputs of {first[0].group(2).strip()} and {second[0].group(2).strip()} exchanged")
    else:
        middle = connections[len(connections) // 2]
        edits = [(middle, "")]
        print(f"fault: scan input of {middle[0].group(2).strip()} left open")
    spans = [(flop.start(3) + scan_input.start(1), flop.start(3) + scan_input.end(1), net)
             for (flop, scan_input), net in edits]
    for position, end, net in sorted(spans, reverse=True):
        text = text[:position] + net + text[end:]
    netlist = os.path.join(arguments.work_dir, f"scan_netlist_{arguments.fault}.v")
    with open(netlist, "w") as damaged:
        damaged.write(text)

# cell and macro models
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
with open("design.json") as design:
    macros = json.load(design)["macros"]
models = [os.path.join("tb/models", f"{macro}.v") for macro in macros]
for model in models:
    if not os.path.exists(model):
        fail(f"no behavioural model {model}")

# Flops get 1 ns from clock to output, so that the clock tree and the clock gates, which have
# no delay in the functional models, cannot race the shifted data. The C++ is built without
# optimization, which takes a minute instead of five and still shifts in seconds.
build_dir = os.path.join(arguments.work_dir, "obj")
binary = os.path.join(build_dir, "scan_shift")
compile_log = os.path.join(arguments.work_dir, "compile.log")
compile_start = time.time()
code = run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "--timescale", "1ns/1ps",
            "--x-assign", "unique", "--x-initial", "unique",
            "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--Mdir", build_dir, "-o", "scan_shift",
            f"{kit}/primitives.v", f"{kit}/sky130_fd_sc_hd.v", *models, netlist, "tb/scan/scan_shift_tb.sv"],
           compile_log, 1800)
if code != 0 or not os.path.exists(binary):
    fail(f"verilator failed, see {compile_log}")
compile_seconds = time.time() - compile_start

# Verilator has no unknown value, so every register starts from a random value instead. Two
# seeds make a scan output that still depends on the start state after the flush differ from
# the expected pattern.
output = []
simulation_seconds = 0.0
for seed in (1, 2):
    simulation_log = os.path.join(arguments.work_dir, f"scan_shift_seed{seed}.log")
    simulation_start = time.time()
    code = run([binary, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] +
               [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)], simulation_log, arguments.timeout)
    simulation_seconds += time.time() - simulation_start
    with open(simulation_log) as log:
        lines = log.read().splitlines()
    output += [f"seed {seed}"] + lines
    if code != 0:
        fail(f"the simulation exited with {code}, see {simulation_log}")

# results
rows = {}
for line in output:
    match = TABLE_LINE.match(line)
    if match:
        rows.setdefault(int(match.group(1)), []).append(match)
report = [f"netlist {netlist}", f"from {netlist_source}"]
report += [line for line in output if TABLE_LINE.match(line) or line.startswith(("seed", "chain ", "       first", "shifted"))]
report.append(f"compile {compile_seconds:.0f} s, simulation {simulation_seconds:.0f} s")
with open(os.path.join(arguments.work_dir, "scan_shift.rpt"), "w") as summary:
    summary.write("\n".join(report) + "\n")
print("\n".join(report))

if sorted(rows) != list(range(CHAINS)) or any(len(runs) != 2 for runs in rows.values()):
    fail(f"results missing, see {arguments.work_dir}/scan_shift_seed*.log")
for chain, runs in rows.items():
    for row in runs:
        if int(row.group(3)) != lengths[chain]:
            fail(f"chain {chain} was simulated with length {row.group(3)}, not the reported {lengths[chain]}")
failed = sorted({chain for chain, runs in rows.items() for row in runs if row.group(7) != "PASS"})
if failed:
    problems.append(f"chains {' '.join(map(str, failed))} failed the shift")
elif output.count("SCAN PASS") != 2 or any(line.startswith("SCAN FAIL") for line in output):
    problems.append(f"the bench did not pass, see {arguments.work_dir}/scan_shift_seed*.log")
if problems:
    fail("; ".join(problems))
print(f"SCAN PASS: {CHAINS} chains in {time.time() - start:.0f} s")
