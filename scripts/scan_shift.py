#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's stitched netlist"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROW = re.compile(r"^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\d+)\s+\S.*$")


class ScanError(Exception):
    pass


def chain_lengths(report):
    """Shift cycles of each scan bit from a stitch report. A lockup latch adds no cycle."""
    lines = [line for line in Path(report).read_text().splitlines() if line.strip()]
    if not lines or lines[0].split()[:4] != ["chain", "scan_in", "scan_out", "flops"]:
        raise ScanError(f"{report}: no chain table")
    lengths = {}
    for line in lines[1:]:
        match = ROW.match(line)
        if not match:
            raise ScanError(f"{report}: unparsed line: {line}")
        _, scan_in, scan_out, flops, _ = match.groups()
        if scan_in != scan_out:
            raise ScanError(f"{report}: chain from scan_in[{scan_in}] ends at scan_out[{scan_out}]")
        lengths[int(scan_in)] = int(flops)
    if not lengths:
        raise ScanError(f"{report}: no chain")
    return lengths


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise ScanError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


def delays(trace, chains, cycles):
    """For each chain, every shift distance at which scan_out repeats scan_in over the whole trace"""
    lines = Path(trace).read_text().split()
    if len(lines) != 2 * cycles or any(len(line) != chains or set(line) - set("01") for line in lines):
        raise ScanError(f"{trace}: {len(lines)} lines, expected {2 * cycles} of {chains} bits 0 or 1")
    outputs = lines[0::2]
    inputs = lines[1::2]
    found = {}
    for bit in range(chains):
        column = chains - 1 - bit
        sent = [line[column] for line in inputs]
        seen = [line[column] for line in outputs]
        found[bit] = [distance for distance in range(1, cycles - 200)
                      if seen[distance:] == sent[:cycles - distance]]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True, help="stitch report of the level")
    parser.add_argument("--partition-chains", help="stitch report of the partition, for a top")
    parser.add_argument("--partitions", type=int, default=0, help="partition instances on the top's scan bits")
    parser.add_argument("--cell-liberty", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--clock-gate-model", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    label = f"scan shift {arguments.top}"

    try:
        for path in arguments.netlist + [arguments.chains, arguments.cell_liberty, arguments.clock_gate_model,
                                         arguments.testbench] + arguments.macro_liberty + \
                [arguments.partition_chains] * bool(arguments.partition_chains):
            if not Path(path).is_file():
                raise ScanError(f"cannot read {path}")

        # The top passes scan bits 4p to 4p+3 on to partition p, as its RTL connects them
        expected = chain_lengths(arguments.chains)
        if arguments.partitions:
            if not arguments.partition_chains:
                raise ScanError("--partitions needs --partition-chains")
            inner = chain_lengths(arguments.partition_chains)
            width = len(inner)
            for partition in range(arguments.partitions):
                for bit, length in inner.items():
                    if partition * width + bit in expected:
                        raise ScanError(f"scan bit {partition * width + bit} is on the top and in a partition")
                    expected[partition * width + bit] = length
        chains = max(expected) + 1
        missing = sorted(set(range(chains)) - set(expected))
        if missing:
            raise ScanError(f"scan bits {missing} have no chain in the reports")
        cycles = max(expected.values()) + 300

        # Cell models from Liberty, macros as empty shells: no macro is on a chain
        out = arguments.out
        out.mkdir(parents=True, exist_ok=True)
        script = f"read_liberty -ignore_miss_func {arguments.cell_liberty}; write_verilog -noattr {out / 'cells.v'}"
        run(["yosys", "-q", "-p", script], out / "cells.log")
        models = [str(out / "cells.v"), arguments.clock_gate_model]
        if arguments.macro_liberty:
            script = "; ".join(f"read_liberty -lib {lib}" for lib in arguments.macro_liberty)
            run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr -blackboxes {out / 'macros.v'}"],
                out / "macros.log")
            models.append(str(out / "macros.v"))

        build = out / "obj"
        command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "--Mdir", str(build),
                   "-j", str(arguments.threads), "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-LATCH", "-Wno-UNOPTFLAT",
                   "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", f"-GCHAINS={chains}", f"-GCYCLES={cycles}"]
        if arguments.partitions:
            command.append("-DSCAN_TOP")
        run(command + models + arguments.netlist + [arguments.testbench], out / "build.log")

        # Flops start from random values
        trace = out / "trace.txt"
        run([str(build / "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}",
             f"+seed={arguments.seed}", f"+trace={trace}"], out / "run.log")
        found = delays(trace, chains, cycles)
    except (OSError, ScanError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    wrong = []
    for bit in range(chains):
        if found[bit] != [expected[bit]]:
            seen = ", ".join(map(str, found[bit])) or "never"
            wrong.append(f"scan_in[{bit}] expected after {expected[bit]}, seen after {seen}")
    lengths = " ".join(str(expected[bit]) for bit in range(chains))
    if wrong:
        print(f"FAIL {label}: {len(wrong)} of {chains} chains: " + "; ".join(wrong))
        return 1
    print(f"PASS {label}: pattern out of every one of {chains} chains after exactly its length "
          f"({lengths} shifts at 40 ns, seed {arguments.seed})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
