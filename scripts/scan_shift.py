#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
CHAINS = 16
MARGIN = 200

BENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 0;
  reg ring_clk = 0;
  reg [15:0] scan_in = 0;
  wire [15:0] scan_out;
  reg [15:0] pattern [0:CYCLES-1];
  integer cycle;
  integer out;

  majorca_spe dut (
PORTS
  );

  initial begin
    $readmemb("pattern.mem", pattern);
    out = $fopen("observed.txt", "w");
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #5 clk = 1;
      ring_clk = 1;
      #5 clk = 0;
      ring_clk = 0;
      $fdisplay(out, "%b", scan_out);
    end
    $fclose(out);
    $finish;
  end
endmodule
"""


def read_chains(path):
    chains = {}
    members = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                chains[int(words[1])] = (words[2], int(words[3]), words[4] == "inverting")
            elif len(words) == 1:
                members.add(words[0].replace("\\", ""))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan_shift: {path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains, members


def top_ports(netlist):
    text = open(netlist).read()
    start = text.index("module majorca_spe")
    header = text[start:text.index(";", start)]
    names = []
    for word in header[header.index("(") + 1:].replace(")", " ").split(","):
        name = word.strip()
        if name:
            names.append(name)
    return names


def port_map(ports):
    lines = []
    for port in ports:
        name = port.lstrip("\\")
        base = name.split("[")[0]
        if base in ("clk", "ring_clk", "scan_in", "scan_out"):
            signal = name
        elif base == "scan_en":
            signal = "1'b1"
        else:
            signal = ""
        escaped = port + " " if port.startswith("\\") else port
        lines.append(f"    .{escaped}({signal})")
    return ",\n".join(lines)


def cell_models(work):
    models = os.path.join(work, "cells.v")
    commands = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavor}_SS_nldm_2*")))
            if not found:
                sys.exit(f"scan_shift: no {group} {flavor} Liberty under {PLATFORM}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    commands.append(f"write_verilog -noattr {models}")
    subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True)
    return models


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
SIGNAL = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?")


def signal_name(text):
    return re.sub(r"\s+", "", text.lstrip("\\"))


# Spare flops (spare_ prefix) stay off the chains. One whose clock pin has left the net of its
# group's tie cell, or whose QN drives a load, has been taken into use by an ECO and is not
# scanned.
def spare_flops(netlist, members):
    text = open(netlist).read()
    start = text.index("module majorca_spe")
    body = text[text.index(";", start) + 1:text.index("endmodule", start)]
    uses = {}
    flops = {}
    ties = {}
    instances = 0
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        instances += 1
        connections = {}
        for pin, expression in CONNECTION.findall(pins):
            connections[pin] = signal_name(expression)
            for net in SIGNAL.findall(expression):
                uses[signal_name(net)] = uses.get(signal_name(net), 0) + 1
        name = name.lstrip("\\")
        if name.startswith("spare_") and master.startswith("SDFH"):
            flops[name] = connections
        elif name.startswith("spare_") and master.startswith("TIE") and connections:
            ties[name] = next(iter(connections.values()))
    for match in re.finditer(r"^\s*assign\s+(.*?);", body, re.M | re.S):
        for net in SIGNAL.findall(match.group(1)):
            uses[signal_name(net)] = uses.get(signal_name(net), 0) + 1
    if instances == 0:
        sys.exit(f"scan_shift: no cell instances read from {netlist}")
    ports = {port.lstrip("\\").split("[")[0] for port in top_ports(netlist)}
    taken = []
    for name, connections in sorted(flops.items()):
        group = re.match(r"spare_\d+_\d+_\d+_", name)
        tie = ties.get(group.group(0) + "tie") if group else None
        output = connections.get("QN", "")
        loaded = output != "" and (uses.get(output, 0) > 1 or output.split("[")[0] in ports)
        if (not tie or connections.get("CLK") != tie or loaded) and name not in members:
            taken.append(name)
    off = [name for name in flops if name not in members]
    print(f"spare flops: {len(flops)}, {len(off)} off the chains")
    if taken:
        print(f"unscanned flops: {len(taken)} spare flops taken into use off the chains: {', '.join(taken)}")
    else:
        print("unscanned flops: 0")


# the first lag at which the output repeats the input, straight or inverted
def measure(pattern, observed, length_limit):
    for length in range(1, length_limit + 1):
        for inverting in (False, True):
            valid = range(length - 1, len(observed))
            if all(observed[t] == (pattern[t - length + 1] ^ inverting) for t in valid):
                return length, inverting
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    chains, members = read_chains(args.chains)
    longest = max(length for _, length, _ in chains.values())
    cycles = longest + MARGIN
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    # pattern, bench and models
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    with open(os.path.join(args.work, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    bench = BENCH.replace("CYCLES", str(cycles)).replace("PORTS", port_map(top_ports(args.netlist)))
    with open(os.path.join(args.work, "scan_shift_tb.v"), "w") as handle:
        handle.write(bench)
    models = cell_models(args.work)
    sources = [models, os.path.join(ROOT, "sim", "ICGx2_ASAP7_75t_L.v")]
    sources += sorted(glob.glob(os.path.join(ROOT, "sim", "fake*.v")))
    sources += [os.path.abspath(args.netlist), "scan_shift_tb.v"]

    # simulation
    subprocess.run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"] + sources,
                   cwd=args.work, check=True)
    subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=args.work, check=True, stdout=subprocess.DEVNULL)

    # each chain against the chain file
    rows = [line.strip() for line in open(os.path.join(args.work, "observed.txt")) if line.strip()]
    failures = 0
    print(f"{'chain':>5} {'clock':<8} {'expected':>14} {'measured':>14}  result")
    for chain in range(CHAINS):
        clock, length, inverting = chains[chain]
        observed = []
        for row in rows:
            bit = row[CHAINS - 1 - chain]
            observed.append(int(bit) if bit in "01" else -1)
        found = measure(pattern[chain], observed, cycles - MARGIN // 2)
        expected = f"{length} {'inv' if inverting else 'true'}"
        if found is None:
            measured = "broken"
        else:
            measured = f"{found[0]} {'inv' if found[1] else 'true'}"
        passed = found == (length, inverting)
        failures += 0 if passed else 1
        print(f"{chain:>5} {clock:<8} {expected:>14} {measured:>14}  {'pass' if passed else 'FAIL'}")
    spare_flops(args.netlist, members)
    if failures:
        sys.exit(f"scan_shift: {failures} chains failed")
    print(f"scan_shift: all {CHAINS} chains shift, {cycles} cycles")


if __name__ == "__main__":
    main()
