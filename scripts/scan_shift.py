#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
NLDM = FLOW_HOME / "platforms/asap7/lib/NLDM"
FAMILIES = [("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
            ("SIMPLE", "211120", ".gz"), ("SEQ", "220123", "")]
MODELS = [ROOT / "rtl/models/fakeram_256x64.sv", ROOT / "rtl/models/fakeram7_64x256.sv"]
LONGEST = 800                  # flops a chain
SNAPSHOTS = 32                 # last cycles in which every recorded flop is read
TIES = {"rst_n": "1'b1", "scan_en": "1'b1"}

PORT = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
UNSCANNED = re.compile(r"(DFF|DHL|DLL|ASYNC)")

# The integrated clock gate is a latch with a statetable, which read_liberty leaves out, so the
# project's own model stands in.
CLOCK_GATE = ROOT / "rtl/models/ICGx1_ASAP7_75t_R.v"

BENCH = """
`timescale 1ns/1ps
module scan_shift_tb;
  localparam integer CHAINS = {chains};
  localparam integer CYCLES = {cycles};
  localparam integer SNAPSHOTS = {snapshots};
  integer LENGTH [0:CHAINS-1];
  reg clk = 0;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] pattern [0:CYCLES-1];
  integer cycle, chain, errors, checked, flop_errors, flops_checked;

  {module} dut (
{ports});

  // A value shifted in N cycles ago sits at position N-1, and its QN is inverted when N is odd.
  task flop(input integer chain, input integer position, input value);
    begin
      flops_checked = flops_checked + 1;
      if (value !== (pattern[cycle - position][chain] ^ (position % 2 == 0))) begin
        flop_errors = flop_errors + 1;
        if (flop_errors <= 10)
          $display("chain %0d position %0d cycle %0d: QN %b", chain, position, cycle, value);
      end
    end
  endtask

  task check_flops;
    begin
{flops}
    end
  endtask

  initial begin
{lengths}
    $readmemb("{patterns}", pattern);
    errors = 0;
    checked = 0;
    flop_errors = 0;
    flops_checked = 0;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #5 clk = 1;
      #5 clk = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= LENGTH[chain] - 1) begin
          checked = checked + 1;
          if (scan_out[chain] !== (pattern[cycle - LENGTH[chain] + 1][chain] ^ (LENGTH[chain] % 2 == 1))) begin
            errors = errors + 1;
            if (errors <= 10)
              $display("chain %0d cycle %0d: scan_out %b", chain, cycle, scan_out[chain]);
          end
        end
      end
      if (cycle >= CYCLES - SNAPSHOTS)
        check_flops;
    end
    $display("scan shift: %0d chains, %0d bits compared, %0d mismatches", CHAINS, checked, errors);
    $display("scan flops: %0d values compared, %0d mismatches", flops_checked, flop_errors);
    $finish;
  end
endmodule
"""


class Netlist:
    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.cells = {}
        if not Path(path).is_file():
            sys.exit(f"scan shift: no netlist {path}")
        for line in open(path):
            if line.lstrip().startswith("module "):
                if self.module:
                    sys.exit(f"scan shift: {path} holds more than one module")
                self.module = line.split()[1].split("(")[0]
                continue
            port = PORT.match(line)
            if port:
                direction, msb, lsb, name = port.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                self.ports[name] = (direction, width)
                continue
            instance = INSTANCE.match(line)
            if instance:
                self.cells[instance.group(2).lstrip("\\")] = instance.group(1)
        if not self.module:
            sys.exit(f"scan shift: {path} holds no module")

    def width(self, port):
        return self.ports.get(port, (None, 0))[1]


def reference(name):
    return name if SIMPLE_NAME.fullmatch(name) else f"\\{name} "


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"scan shift: {command[0]} failed, see {log}")


# CHAIN RECORDS
def read_record(path, problems):
    if not Path(path).is_file():
        sys.exit(f"scan shift: no chain record {path}")
    chains = {}
    for number, line in enumerate(Path(path).read_text().split("\n"), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            problems.append(f"{path} line {number} cannot be read: {line}")
            continue
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", "")))
    record = {}
    for chain, flops in sorted(chains.items()):
        flops.sort()
        if [position for position, _ in flops] != list(range(len(flops))):
            problems.append(f"{path} chain {chain}: positions do not run from 0 to {len(flops) - 1}")
        record[chain] = [name for _, name in flops]
    return record


def check_level(netlist, record, chains, problems):
    label = netlist.module
    if not chains:
        problems.append(f"{label}: no scan_in port is left for chains of this level")
    if netlist.width("scan_in") != netlist.width("scan_out"):
        problems.append(f"{label}: scan_in and scan_out differ in width")
    if sorted(record) != list(chains):
        problems.append(f"{label}: the record holds chains {sorted(record)}, expected {chains.start} to {chains.stop - 1}")
    for chain, names in record.items():
        if len(names) > LONGEST:
            problems.append(f"{label} chain {chain}: {len(names)} flops, more than {LONGEST}")

    counts = Counter(name for names in record.values() for name in names)
    for name, count in counts.items():
        cell = netlist.cells.get(name)
        if count > 1:
            problems.append(f"{label}: {name} is recorded {count} times")
        if cell is None:
            problems.append(f"{label}: {name} is not in the netlist")
        elif not cell.startswith("SDF"):
            problems.append(f"{label}: {name} is a {cell}, not a scan flop")
    for name, cell in netlist.cells.items():
        if cell.startswith("SDF") and name not in counts:
            problems.append(f"{label}: scan flop {name} is in no chain")
        elif UNSCANNED.match(cell):
            problems.append(f"{label}: {name} is a {cell}, which has no scan input")

    longest = max((len(names) for names in record.values()), default=0)
    print(f"scan chains: {label} {len(record)} chains, {len(counts)} flops, longest {longest}")


def partition_plan(netlist, record, problems):
    check_level(netlist, record, range(netlist.width("scan_in")), problems)
    lengths = [len(record.get(chain, [])) for chain in range(netlist.width("scan_in"))]
    probes = [(chain, position, f"dut.{reference(name)}.QN")
              for chain, names in record.items() for position, name in enumerate(names)]
    return lengths, probes


# The top's scan ports come in blocks, one per partition in the order of the instance number, and the
# ports after them start the top's own chains.
def top_plan(top, top_record, partition, partition_record, problems):
    check_level(partition, partition_record, range(partition.width("scan_in")), problems)
    per_partition = partition.width("scan_in")
    instances = {}
    for name, cell in top.cells.items():
        if cell == partition.module:
            number = re.search(r"(\d+)$", name)
            instances[int(number.group(1)) if number else -1] = name
    if not instances:
        problems.append(f"{top.module}: no instance of {partition.module}")
    elif sorted(instances) != list(range(len(instances))):
        problems.append(f"{top.module}: partition instances {sorted(instances.values())} are not numbered from 0")
    inner = per_partition * len(instances)
    check_level(top, top_record, range(inner, top.width("scan_in")), problems)

    for chain, names in top_record.items():
        for name in names:
            if re.split(r"[./]", name)[0] in instances.values():
                problems.append(f"{top.module} chain {chain}: {name} belongs to a partition")

    lengths = [len(partition_record.get(chain % per_partition, [])) for chain in range(inner)]
    lengths += [len(top_record.get(chain, [])) for chain in range(inner, top.width("scan_in"))]
    probes = []
    for number, instance in sorted(instances.items()):
        for chain, names in partition_record.items():
            probes += [(number * per_partition + chain, position, f"dut.{reference(instance)}.{reference(name)}.QN")
                       for position, name in enumerate(names)]
    probes += [(chain, position, f"dut.{reference(name)}.QN")
               for chain, names in top_record.items() for position, name in enumerate(names)]
    return lengths, probes


# SIMULATION
def simulate(work, dut, lengths, probes, netlists, seed):
    cells = work / "cells.v"
    if not cells.exists():
        reads = []
        for flavour in ("L", "R", "SL"):
            for family, date, suffix in FAMILIES:
                reads.append(f"read_liberty -ignore_miss_func -ignore_miss_data_latch "
                             f"{NLDM}/asap7sc7p5t_{family}_{flavour}VT_SS_nldm_{date}.lib{suffix}")
        script = "; ".join(reads + ["delete ICG*", f"write_verilog -noattr {cells}"])
        run(["yosys", "-q", "-p", script], work / "cells.log")

    chains = len(lengths)
    total = 2 * max(lengths) + 64
    generator = random.Random(seed)
    patterns = work / "patterns.txt"
    patterns.write_text("".join(f"{generator.getrandbits(chains):0{chains}b}\n" for _ in range(total)))

    ports = []
    for name, (direction, width) in dut.ports.items():
        if name in ("clk", "scan_in", "scan_out"):
            ports.append(f"    .{name}({name})")
        elif direction == "input":
            value = TIES.get(name, f"{width}'b0")
            ports.append(f"    .{name}({value})")
        else:
            ports.append(f"    .{name}()")
    (work / "scan_shift_tb.sv").write_text(BENCH.format(
        chains=chains, cycles=total, snapshots=SNAPSHOTS, patterns=patterns, module=dut.module,
        ports=",\n".join(ports),
        flops="\n".join(f"      flop({chain}, {position}, {path});" for chain, position, path in probes),
        lengths="\n".join(f"    LENGTH[{chain}] = {length};" for chain, length in enumerate(lengths))))

    binary = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(work / "scan_shift_tb.sv"),
         *netlists, str(cells), str(CLOCK_GATE), *map(str, MODELS)], work / "compile.log")
    run(["vvp", "-n", str(binary)], work / "run.log")

    # A count short of the plan means part of the bench never ran.
    result = (work / "run.log").read_text().split("\n")
    expected = {"scan shift:": sum(total - length + 1 for length in lengths), "scan flops:": SNAPSHOTS * len(probes)}
    passed = True
    for prefix, count in expected.items():
        summary = [line for line in result if line.startswith(prefix)]
        if not summary:
            print(f"{prefix} no result, see {work / 'run.log'}")
            passed = False
            continue
        print(summary[0])
        compared, mismatches = map(int, re.findall(r"\d+", summary[0])[-2:])
        if compared != count:
            print(f"{prefix} {count} comparisons were planned")
        passed = passed and compared == count and mismatches == 0
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--partition", nargs=2, metavar=("NETLIST", "CHAINS"),
                        help="the partition's netlist and chain record, which make the first two the top's")
    parser.add_argument("--work", default=str(ROOT / "build/scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    problems = []
    dut = Netlist(args.netlist)
    record = read_record(args.chains, problems)
    netlists = [args.netlist]
    if args.partition:
        partition = Netlist(args.partition[0])
        partition_record = read_record(args.partition[1], problems)
        lengths, probes = top_plan(dut, record, partition, partition_record, problems)
        netlists.append(args.partition[0])
    else:
        lengths, probes = partition_plan(dut, record, problems)

    if problems:
        for problem in problems[:20]:
            print(f"scan chains: {problem}")
        if len(problems) > 20:
            print(f"scan chains: {len(problems) - 20} more not shown")
        sys.exit("scan chains: failed, no simulation run")
    if not simulate(work, dut, lengths, probes, netlists, args.seed):
        sys.exit(1)


if __name__ == "__main__":
    main()
