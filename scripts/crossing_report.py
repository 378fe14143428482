#!/usr/bin/env python3
"""Crossing report of the related clocks, from the register pairs of the clock run"""

import argparse
import csv
import hashlib
import io
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

RELATED = ("clk_core", "clk_bp", "clk_cab")
COLUMNS = ["instance", "launch", "launch_clock", "capture", "capture_clock", "data_pins", "setup_edges",
           "hold_edges", "exception", "reason", "skew_ns"]


class ReportError(Exception):
    pass


def read_run(path):
    run = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, separator, value = line.partition("\t")
        if not separator:
            raise ReportError(f"{path}:{number}: unparsed line")
        run[key] = value
    for key in ("top_netlist", "partition_netlist", "constraints", "parasitics", "corner", "mode"):
        if key not in run:
            raise ReportError(f"{path}: no {key}")
    return run


def read_pairs(path):
    pairs = []
    with path.open(newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != COLUMNS:
            raise ReportError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(COLUMNS):
                raise ReportError(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            pair = dict(zip(COLUMNS, row))
            if pair["launch_clock"] not in RELATED or pair["capture_clock"] not in RELATED:
                raise ReportError(f"{path}:{number}: clocks {pair['launch_clock']} and {pair['capture_clock']}")
            if pair["launch_clock"] == pair["capture_clock"]:
                raise ReportError(f"{path}:{number}: both registers on {pair['launch_clock']}")
            try:
                pair["skew"] = float(pair["skew_ns"])
            except ValueError:
                raise ReportError(f"{path}:{number}: skew {pair['skew_ns']!r}") from None
            pairs.append(pair)
    if not pairs:
        raise ReportError(f"{path}: no register pair")
    return pairs


def exception_and_reason(pair):
    """The pair's exception and its reason, or None where a pair is timed otherwise than one cycle and no
    constraint with a written reason explains it."""
    exception = pair["exception"]
    if exception == "none":
        if not pair["setup_edges"] or not pair["hold_edges"]:
            return None
        return f"none, timed as a single-cycle path at the edge pair {pair['setup_edges']}"
    if exception.startswith("none (") or not pair["reason"].strip(" ;"):
        return None
    return f"{exception}. Reason: {pair['reason']}"


def short(name, instance):
    prefix = instance + "/"
    return name[len(prefix):] if name.startswith(prefix) else name


def register(clock_pin, instance):
    """A flop or latch by its instance name, a macro by its instance and clock pin"""
    cell, _, pin = short(clock_pin, instance).rpartition("/")
    return cell if pin in ("CLK", "GATE_N") else f"{cell} ({pin})"


def digest(path):
    try:
        return hashlib.md5(Path(path).read_bytes()).hexdigest()[:10]
    except OSError:
        raise ReportError(f"cannot read {path}") from None


def commit():
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                                check=True)
        return result.stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "no revision"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) else ".."))
    lines.append("")
    return lines


def csv_table(title, header, rows):
    buffer = io.StringIO()
    writer = csv.writer(buffer, lineterminator="\n")
    for row in rows:
        writer.writerow(row)
    lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(f'"{cell}"' for cell in header), ""]
    lines += ["   " + line for line in buffer.getvalue().splitlines()]
    lines.append("")
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pairs", type=Path, required=True)
    parser.add_argument("--run", type=Path, required=True)
    parser.add_argument("--summary", type=Path, required=True)
    parser.add_argument("--full", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        run = read_run(arguments.run)
        pairs = read_pairs(arguments.pairs)
        inputs = ", ".join(f"{run[key]} (md5 {digest(run[key])})"
                           for key in ("top_netlist", "partition_netlist", "constraints"))
    except (OSError, ReportError) as error:
        print(f"FAIL crossing report: {error}")
        return 1

    by_instance = defaultdict(list)
    unexplained = []
    for pair in pairs:
        pair["text"] = exception_and_reason(pair)
        if pair["text"] is None:
            unexplained.append(pair)
        by_instance[pair["instance"]].append(pair)

    origin = (f"Generated by ``scripts/crossing_report.py`` from the clock run of revision {commit()} on "
              f"{inputs}, {run['mode']} mode at the {run['corner']} corner, parasitics {run['parasitics']}, "
              f"buffers and inverters on the clock paths: {run.get('clock_buffers', 'not counted')}. Do not edit.")
    skew_rule = ("Skew is the late arrival at one register less the early arrival at the other, with 5% derates, "
                 "less the late less early spread of their common clock path, the worse way round.")
    limit = run.get("skew_limit_ns", "")

    summary = heading("Clock crossing report", "=") + [origin, ""]
    summary += [f"Every register pair between ``clk_core``, ``clk_bp`` and ``clk_cab`` of each partition "
                f"instance is listed with its exception and the skew at its two registers. {skew_rule} "
                f"The limit is {limit} ns. A pair whose registers sit in different levels is counted with "
                f"its partition. This summary gives the counts, the worst ten pairs and the edge pairs of "
                f"each instance; the full listing of {len(pairs)} pairs is written by the same run to "
                f"{arguments.full}.", ""]
    full = heading("Clock crossing report, full listing", "=") + [origin, "", skew_rule, ""]

    for instance in sorted(by_instance):
        items = by_instance[instance]
        summary += heading(instance, "-")
        groups = defaultdict(list)
        for pair in items:
            groups[(pair["launch_clock"], pair["capture_clock"], pair["text"] or "unexplained: " + pair["exception"],
                    pair["hold_edges"])].append(pair)
        rows = []
        for (launch_clock, capture_clock, text, hold_edges), group in sorted(groups.items()):
            rows.append([f"``{launch_clock}``", f"``{capture_clock}``", len(group), text, hold_edges,
                         f"{max(pair['skew'] for pair in group):.3f}"])
        summary += list_table(f"Register pairs of {instance}",
                              ["Launch", "Capture", "Pairs", "Exception and reason", "Hold edge pair",
                               "Worst skew (ns)"], rows, [10, 10, 6, 44, 20, 10])

        worst = sorted(items, key=lambda pair: pair["skew"], reverse=True)[:10]
        summary += list_table(f"Worst ten pairs of {instance} by skew",
                              ["Launch register", "Capture register", "Clocks", "Skew (ns)"],
                              [[f"``{register(pair['launch'], instance)}``", f"``{register(pair['capture'], instance)}``",
                                f"{pair['launch_clock']} to {pair['capture_clock']}", f"{pair['skew']:.3f}"]
                               for pair in worst], [38, 38, 14, 10])

        edges = sorted({(pair["setup_edges"], pair["hold_edges"]) for pair in items})
        summary += list_table(f"Edge pairs seen in {instance}", ["Setup", "Hold", "Pairs"],
                              [[setup, hold, sum(1 for pair in items
                                                 if (pair["setup_edges"], pair["hold_edges"]) == (setup, hold))]
                               for setup, hold in edges], [40, 40, 10])

        full += heading(instance, "-")
        full += csv_table(f"All register pairs of {instance}",
                          ["Launch", "Capture", "Clocks", "Data pins", "Exception and reason", "Hold edge pair",
                           "Skew (ns)"],
                          [[register(pair["launch"], instance), register(pair["capture"], instance),
                            f"{pair['launch_clock']} to {pair['capture_clock']}",
                            " ".join(short(pin, instance) for pin in pair["data_pins"].split()),
                            pair["text"] or "unexplained: " + pair["exception"], pair["hold_edges"],
                            f"{pair['skew']:.3f}"] for pair in sorted(items, key=lambda pair: -pair["skew"])])

    arguments.summary.parent.mkdir(parents=True, exist_ok=True)
    arguments.full.parent.mkdir(parents=True, exist_ok=True)
    arguments.summary.write_text("\n".join(summary).rstrip() + "\n")
    arguments.full.write_text("\n".join(full).rstrip() + "\n")

    excepted = sum(1 for pair in pairs if pair["exception"] != "none")
    verdict = "FAIL" if unexplained else "PASS"
    detail = (f"{len(pairs)} pairs in {len(by_instance)} instances, {excepted} with an exception, "
              f"{len(unexplained)} without a constraint and written reason")
    if unexplained:
        detail += f", first {unexplained[0]['launch']} to {unexplained[0]['capture']} ({unexplained[0]['exception']})"
    print(f"{verdict} crossing report: {detail}; wrote {arguments.summary} and {arguments.full}")
    return 1 if unexplained else 0


if __name__ == "__main__":
    sys.exit(main())
