#!/usr/bin/env python3
"""Crossing report of the related clocks, from the register pairs of the clock run"""

import argparse
import csv
import hashlib
import io
import re
import shlex
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

RELATED = ("clk_core", "clk_bp", "clk_cab")
COLUMNS = ["instance", "launch", "launch_clock", "capture", "capture_clock", "data_pins", "setup_edges",
           "hold_edges", "exception", "reason", "skew_ns", "setup_slack_ns", "hold_slack_ns"]
DIGESTED = ("top_netlist", "partition_netlist", "top_spef", "partition_spef", "constraints")
RUN_KEYS = ("revision", *DIGESTED, "parasitics", "corner", "mode", "skew_limit_ns", "crossing_pairs")
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_clock_groups")
SINGLE_CYCLE = "none, timed single-cycle at the named edge pair"
EDGES = re.compile(r"(\S+) (rise|fall) (-?[0-9.]+) to (\S+) (rise|fall) (-?[0-9.]+)")


class ReportError(Exception):
    pass


def digest(path):
    try:
        return hashlib.md5(Path(path).read_bytes()).hexdigest()
    except OSError:
        raise ReportError(f"cannot read {path}") from None


def read_run(path):
    run = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, separator, value = line.partition("\t")
        if not separator:
            raise ReportError(f"{path}:{number}: unparsed line")
        run[key] = value
    for key in RUN_KEYS + tuple(f"{key}_md5" for key in DIGESTED):
        if not run.get(key):
            raise ReportError(f"{path}: no {key}")
    if run["revision"] == "unknown":
        raise ReportError(f"{path}: the clock run found no revision")

    # The files must still be those that the clock run read
    for key in DIGESTED:
        if digest(run[key]) != run[f"{key}_md5"]:
            raise ReportError(f"{run[key]} changed since the clock run")

    counts = {}
    for item in run["crossing_pairs"].split():
        instance, separator, count = item.partition("=")
        if not separator or not count.isdigit():
            raise ReportError(f"{path}: crossing_pairs item {item!r}")
        counts[instance] = int(count)
    run["counts"] = counts
    return run


def slack(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: slack {text!r}") from None


def read_pairs(path):
    pairs = []
    with path.open(newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != COLUMNS:
            raise ReportError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            where = f"{path}:{number}"
            if len(row) != len(COLUMNS):
                raise ReportError(f"{where}: {len(row)} fields, expected {len(COLUMNS)}")
            pair = dict(zip(COLUMNS, row))
            if pair["launch_clock"] not in RELATED or pair["capture_clock"] not in RELATED:
                raise ReportError(f"{where}: clocks {pair['launch_clock']} and {pair['capture_clock']}")
            if pair["launch_clock"] == pair["capture_clock"]:
                raise ReportError(f"{where}: both registers on {pair['launch_clock']}")
            for column in ("setup_edges", "hold_edges"):
                if pair[column] and not all(EDGES.fullmatch(part) for part in pair[column].split(", ")):
                    raise ReportError(f"{where}: {column} {pair[column]!r}")
            try:
                pair["skew"] = float(pair["skew_ns"])
            except ValueError:
                raise ReportError(f"{where}: skew {pair['skew_ns']!r}") from None
            pair["setup_slack"] = slack(pair["setup_slack_ns"], where)
            pair["hold_slack"] = slack(pair["hold_slack_ns"], where)
            if pair["exception"] == "none" and (pair["setup_slack"] is None or pair["hold_slack"] is None):
                raise ReportError(f"{where}: a timed pair without its setup and hold slack")
            pairs.append(pair)
    if not pairs:
        raise ReportError(f"{path}: no register pair")
    return pairs


def add_fast_hold(run, pairs, fast_run, fast_pairs):
    """Hold slack of every pair from the fast corner's run, which must have read the same netlists and
    constraints and found exactly the same pairs"""
    if run["corner"] == fast_run["corner"]:
        raise ReportError(f"both clock runs are at the {run['corner']} corner")
    for key in ("revision", "mode", "top_netlist_md5", "partition_netlist_md5", "constraints_md5"):
        if run[key] != fast_run[key]:
            raise ReportError(f"the {run['corner']} and {fast_run['corner']} clock runs differ in {key}")
    found = {(pair["launch"], pair["capture"]): pair for pair in fast_pairs}
    if len(found) != len(fast_pairs):
        raise ReportError(f"the {fast_run['corner']} run lists a register pair twice")
    missing = [pair for pair in pairs if (pair["launch"], pair["capture"]) not in found]
    if missing or len(found) != len(pairs):
        first = f", first {missing[0]['launch']} to {missing[0]['capture']}" if missing else ""
        raise ReportError(f"the {fast_run['corner']} run found {len(found)} pairs, the {run['corner']} run "
                          f"{len(pairs)}, {len(missing)} of them not at {fast_run['corner']}{first}")
    for pair in pairs:
        fast = found[(pair["launch"], pair["capture"])]
        if fast["exception"] != pair["exception"]:
            raise ReportError(f"{pair['launch']} to {pair['capture']}: exception {fast['exception']!r} at "
                              f"{fast_run['corner']}, {pair['exception']!r} at {run['corner']}")
        pair["fast_hold_slack"] = fast["hold_slack"]
        pair["fast_hold_slack_ns"] = fast["hold_slack_ns"]


def exception_and_reason(pair):
    """The pair's exception and its reason, or None where a pair is timed otherwise than one cycle and no
    constraint with a written reason explains it."""
    exception = pair["exception"]
    if exception == "none":
        if not pair["setup_edges"] or not pair["hold_edges"]:
            return None
        return SINGLE_CYCLE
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


def bus(clock_pin, instance):
    """Bus of a register and its bit: the register's name without its cell suffix, bit indices starred.
    A register of the top is marked as such."""
    cell, _, pin = short(clock_pin, instance).rpartition("/")
    cell = re.sub(r"\$_[A-Za-z0-9_]+$", "", cell)
    name = re.sub(r"\[\d+\]", "[*]", cell)
    if pin not in ("CLK", "GATE_N"):
        name += f" ({pin})"
    if not clock_pin.startswith(instance + "/"):
        name += " (top)"
    return name, "".join(re.findall(r"\[\d+\]", cell)) or "-"


def edge_pairs(text):
    """Edge pairs without their clock names, rising edges unmarked"""
    if not text:
        return "untimed"
    shown = []
    for part in text.split(", "):
        match = EDGES.fullmatch(part)
        launch = ("fall " if match[2] == "fall" else "") + match[3]
        capture = ("fall " if match[5] == "fall" else "") + match[6]
        shown.append(f"{launch} to {capture}")
    return ", ".join(shown)


def least(values):
    values = [value for value in values if value is not None]
    return f"{min(values):.3f}" if values else "untimed"


def logical_lines(path):
    """Commands of a Tcl constraints file with their first line numbers, continuations joined"""
    lines = path.read_text().splitlines()
    command, first = "", 0
    for number, line in enumerate(lines, 1):
        if not command:
            first = number
        if line.endswith("\\"):
            command += line[:-1] + " "
            continue
        yield first, command + line
        command = ""


def comment_above(lines, index):
    """The comment block above a command, past the other commands of its group"""
    while index >= 0 and lines[index].strip() and not lines[index].strip().startswith("#"):
        index -= 1
    comment = []
    while index >= 0 and lines[index].strip().startswith("#"):
        comment.insert(0, lines[index].strip()[1:].strip())
        index -= 1
    return comment


def object_names(argument):
    """Clocks and other objects named by an argument such as [get_clocks pclk] or [get_ports {a b}]"""
    match = re.fullmatch(r"\[(get_\w+)\s+(.*)\]", argument.strip())
    if not match:
        return "other", argument.strip("{}").split()
    kind = "clock" if match[1] == "get_clocks" else "object"
    return kind, [name for name in shlex.split(match[2].replace("{", "").replace("}", ""))
                  if not name.startswith("-")]


def command_words(text):
    """Words of a command, a bracketed or braced argument kept whole"""
    words, depth, word = [], 0, ""
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if word:
        words.append(word)
    return words


def read_constraints(path, seen=None):
    """Clocks and timing exceptions of a constraints file and the project files that it sources"""
    seen = seen if seen is not None else set()
    if path.resolve() in seen:
        return [], []
    seen.add(path.resolve())
    try:
        text_lines = path.read_text().splitlines()
    except OSError:
        raise ReportError(f"cannot read {path}") from None
    clocks, exceptions = [], []
    for number, line in logical_lines(path):
        words = command_words(line.strip())
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "source" and len(words) == 2 and not Path(words[1]).is_absolute():
            more_clocks, more_exceptions = read_constraints(Path(words[1]), seen)
            clocks += more_clocks
            exceptions += more_exceptions
        elif words[0] == "create_clock" and "-name" in words:
            clocks.append(words[words.index("-name") + 1])
        elif words[0] in EXCEPTIONS:
            ends = {"from": [], "to": [], "through": []}
            kinds = set()
            for index, word in enumerate(words[:-1]):
                side = re.fullmatch(r"-(?:rise_|fall_)?(from|to|through)", word)
                if side:
                    kind, names = object_names(words[index + 1])
                    ends[side[1]] += names
                    kinds.add(kind)
            comment = comment_above(text_lines, number - 2)
            label = comment[0] if comment and not comment[0].endswith(".") else ""
            reason = " ".join(comment[1:] if label else comment)
            exceptions.append({"file": path, "line": number, "command": " ".join(line.split()), "ends": ends,
                               "kinds": kinds, "label": label, "reason": reason})
    return clocks, exceptions


def outside_related(exception):
    """An exception that names anything but the related clocks, or nothing at all"""
    named = exception["ends"]["from"] + exception["ends"]["to"] + exception["ends"]["through"]
    return not named or exception["kinds"] != {"clock"} or any(name not in RELATED for name in named)


def top_crossings(constraints, signoff):
    """Exceptions of the constraints outside the related clocks, and the crossings of the sign-off
    configuration. Every clock of the constraints outside the related ones must have an exception, every
    port with an exception an entry of the configuration, and each of these a written reason."""
    clocks, exceptions = read_constraints(constraints)
    outside = [exception for exception in exceptions if outside_related(exception)]
    if not outside:
        raise ReportError(f"{constraints}: no exception outside the related clocks")
    for exception in outside:
        if not exception["reason"]:
            raise ReportError(f"{exception['file']}:{exception['line']}: {exception['command']} has no written reason")
    named = {name for exception in outside for side in exception["ends"].values() for name in side}
    others = [clock for clock in clocks if clock not in RELATED]
    if not others:
        raise ReportError(f"{constraints}: no clock outside the related ones")
    for clock in others:
        if clock not in named:
            raise ReportError(f"{constraints}: no exception names the clock {clock}")

    try:
        entries = tomllib.loads(signoff.read_text()).get("crossing", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"{signoff}: {error}") from None
    if not entries:
        raise ReportError(f"{signoff}: no [[crossing]] entry")
    for number, entry in enumerate(entries, 1):
        if not entry.get("from") or not str(entry.get("reason", "")).strip():
            raise ReportError(f"{signoff}: [[crossing]] entry {number} without its from list and reason")
    declared = {name for entry in entries for name in entry["from"]}
    for exception in outside:
        if "object" in exception["kinds"]:
            for name in exception["ends"]["from"]:
                if name not in declared:
                    raise ReportError(f"{signoff}: no [[crossing]] entry from {name}, which "
                                      f"{exception['file']}:{exception['line']} excepts")

    groups = defaultdict(list)
    for exception in outside:
        groups[(exception["label"], exception["reason"])].append(exception)
    return list(groups.items()), entries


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


def csv_table(title, header, rows, widths=None):
    buffer = io.StringIO()
    writer = csv.writer(buffer, lineterminator="\n")
    for row in rows:
        writer.writerow(row)
    lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(f'"{cell}"' for cell in header)]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    lines += ["   " + line for line in buffer.getvalue().splitlines()]
    lines.append("")
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def clock_order(pair):
    return RELATED.index(pair["launch_clock"]), RELATED.index(pair["capture_clock"])


def bus_rows(items, instance):
    """One row for each launch and capture bus, edge pairs and exception, with its bit count"""
    groups = defaultdict(list)
    for pair in items:
        launch_bus, launch_bit = bus(pair["launch"], instance)
        capture_bus, capture_bit = bus(pair["capture"], instance)
        pair["launch_bus"], pair["capture_bus"] = launch_bus, capture_bus
        pair["bits"] = f"{launch_bit} to {capture_bit}"
        groups[(clock_order(pair), launch_bus, capture_bus, pair["setup_edges"], pair["hold_edges"],
                pair["text"] or "unexplained: " + pair["exception"])].append(pair)
    rows = []
    for (order, launch_bus, capture_bus, setup_edges, hold_edges, text), group in sorted(groups.items()):
        worst = max(group, key=lambda pair: pair["skew"])
        rows.append([f"``{launch_bus}``", f"``{capture_bus}``",
                     f"{group[0]['launch_clock']} to {group[0]['capture_clock']}", len(group),
                     edge_pairs(setup_edges), edge_pairs(hold_edges), text, f"{worst['skew']:.3f}", worst["bits"],
                     least(pair["setup_slack"] for pair in group), least(pair["hold_slack"] for pair in group),
                     least(pair["fast_hold_slack"] for pair in group)])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pairs", type=Path, required=True)
    parser.add_argument("--run", type=Path, required=True)
    parser.add_argument("--fast-pairs", type=Path, required=True)
    parser.add_argument("--fast-run", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--summary", type=Path, required=True)
    parser.add_argument("--full", type=Path, required=True)
    parser.add_argument("--csv", type=Path)
    arguments = parser.parse_args()

    try:
        run = read_run(arguments.run)
        pairs = read_pairs(arguments.pairs)
        fast_run = read_run(arguments.fast_run)
        add_fast_hold(run, pairs, fast_run, read_pairs(arguments.fast_pairs))
        crossing_groups, crossing_entries = top_crossings(Path(run["constraints"]), arguments.signoff)
        signoff_digest = digest(arguments.signoff)

        by_instance = defaultdict(list)
        unexplained = []
        for pair in pairs:
            pair["text"] = exception_and_reason(pair)
            if pair["text"] is None:
                unexplained.append(pair)
            by_instance[pair["instance"]].append(pair)
        rows = {instance: bus_rows(items, instance) for instance, items in by_instance.items()}

        # Every pair of the clock run in exactly one row
        if set(rows) != set(run["counts"]):
            raise ReportError(f"instances {sorted(rows)} in the pairs, {sorted(run['counts'])} in the clock run")
        for instance, instance_rows in rows.items():
            covered = sum(row[3] for row in instance_rows)
            if covered != run["counts"][instance]:
                raise ReportError(f"{instance}: the rows cover {covered} pairs, the clock run found "
                                  f"{run['counts'][instance]}")
    except (OSError, ReportError) as error:
        print(f"FAIL crossing report: {error}")
        return 1

    corner = run["corner"]
    fast = fast_run["corner"]
    inputs = [[label, f"``{run[key]}``", run[f"{key}_md5"]]
              for label, key in (("Top netlist", "top_netlist"), ("Partition netlist", "partition_netlist"))]
    for label, key in (("Top parasitics", "top_spef"), ("Partition parasitics", "partition_spef")):
        inputs += [[f"{label}, {each['corner']}", f"``{each[key]}``", each[f"{key}_md5"]] for each in (run, fast_run)]
    inputs.append(["Constraints", f"``{run['constraints']}``", run["constraints_md5"]])
    inputs.append(["Sign-off configuration", f"``{arguments.signoff}``", signoff_digest])
    origin = [f"Generated by ``scripts/crossing_report.py`` from two clock runs of ``scripts/clock_skew.tcl`` at "
              f"revision {run['revision']} in the {run['mode']} mode, each with one corner's libraries and "
              f"parasitics: the {corner} corner with parasitics {run['parasitics']}, and the {fast} corner with "
              f"parasitics {fast_run['parasitics']}. The clock paths hold "
              f"{run.get('clock_buffers', 'an uncounted number of')} buffers and inverters. Do not edit.", ""]
    origin += list_table("Inputs of the clock runs", ["Input", "File", "md5"], inputs, [20, 55, 25])
    skew_rule = ("Skew is the late arrival at one register less the early arrival at the other, with 5% derates, "
                 "less the late less early spread of their common clock path, the worse way round.")
    slack_rule = (f"Skew and the {corner} slacks come from the {corner} run, and the {fast} hold slack from the "
                  f"{fast} run. A slack is that of the worst path from the launch register to any data pin "
                  f"of the capture register, as OpenSTA times it with propagated clocks and 5% derates.")
    limit = run["skew_limit_ns"]

    summary = heading("Clock crossing report", "=") + origin
    summary += [f"Each partition instance is listed with every register pair between ``clk_core``, ``clk_bp`` and "
                f"``clk_cab`` that has a register in it. A pair between a register of the partition and one of "
                f"the top (configuration, counters and events) is listed with that partition, and the top's "
                f"register is marked (top). The pairs are grouped by register bus, the bit indices starred, "
                f"and a row gives the number of bits that it covers, each bit being one register pair. Edge times are in ns "
                f"from the launch clock's first rising edge, and an edge is rising unless marked fall.", "",
                f"{skew_rule} The limit is {limit} ns, and the row gives its worst bit as launch to capture "
                f"indices. {slack_rule} A row gives the least slack of its bits. Every pair is listed on its own "
                f"in ``{arguments.full}``"
                + (f" and ``{arguments.csv}``." if arguments.csv else "."), ""]
    overview = []
    for instance in sorted(by_instance):
        items = by_instance[instance]
        overview.append([instance, len(items), len(rows[instance]),
                         sum(1 for pair in items if pair["exception"] != "none"),
                         f"{max(pair['skew'] for pair in items):.3f}", least(pair["setup_slack"] for pair in items),
                         least(pair["hold_slack"] for pair in items), least(pair["fast_hold_slack"] for pair in items)])
    slack_headers = [f"Least setup slack, {corner} (ns)", f"Least hold slack, {corner} (ns)",
                     f"Least hold slack, {fast} (ns)"]
    summary += list_table("Crossing register pairs by instance",
                          ["Instance", "Register pairs", "Rows", "With an exception", "Worst skew (ns)",
                           *slack_headers], overview)

    full = heading("Clock crossing report, every register pair", "=") + origin + [skew_rule, "", slack_rule, ""]
    listing = []
    for instance in sorted(by_instance):
        items = by_instance[instance]
        summary += heading(instance, "-")
        summary += [f"{len(items)} register pairs of {instance} in {len(rows[instance])} rows.", ""]
        summary += csv_table(f"Crossing register buses of {instance}",
                             ["Launch bus", "Capture bus", "Clocks", "Bits", "Setup edges", "Hold edges",
                              "Exception and reason", "Worst skew (ns)", "Worst skew at", *slack_headers],
                             rows[instance], [17, 17, 8, 4, 7, 7, 13, 5, 7, 5, 5, 5])

        ordered = sorted(items, key=lambda pair: (clock_order(pair), pair["launch_bus"], pair["capture_bus"],
                                                  -pair["skew"]))
        full += heading(instance, "-")
        full += csv_table(f"Every register pair of {instance}",
                          ["Launch", "Capture", "Clocks", "Data pins", "Exception and reason", "Setup edges",
                           "Hold edges", "Skew (ns)", f"Setup slack, {corner} (ns)", f"Hold slack, {corner} (ns)",
                           f"Hold slack, {fast} (ns)"],
                          [[register(pair["launch"], instance), register(pair["capture"], instance),
                            f"{pair['launch_clock']} to {pair['capture_clock']}",
                            " ".join(short(pin, instance) for pin in pair["data_pins"].split()),
                            pair["text"] or "unexplained: " + pair["exception"], edge_pairs(pair["setup_edges"]),
                            edge_pairs(pair["hold_edges"]), f"{pair['skew']:.3f}", least([pair["setup_slack"]]),
                            least([pair["hold_slack"]]), least([pair["fast_hold_slack"]])] for pair in ordered])
        listing += [[instance, pair["launch"].rpartition("/")[0], pair["launch_bus"], pair["launch_clock"],
                     pair["capture"].rpartition("/")[0], pair["capture_bus"], pair["capture_clock"],
                     pair["data_pins"], pair["setup_edges"], pair["hold_edges"], pair["exception"], pair["reason"],
                     pair["skew_ns"], pair["setup_slack_ns"], pair["hold_slack_ns"], pair["fast_hold_slack_ns"]]
                    for pair in ordered]

    summary += heading("Crossings of the top outside the related clocks", "-")
    named = sorted({name for (label, reason), group in crossing_groups for exception in group
                    for side in exception["ends"].values() for name in side if name not in RELATED})
    named = [f"``{name}``" for name in named]
    summary += [f"Paths of the top that start or end outside the related clocks, at "
                f"{' and '.join([', '.join(named[:-1]), named[-1]] if len(named) > 1 else named)}, have no edge "
                f"pair to be timed at. "
                f"The exceptions below are read from the constraints ``{run['constraints']}`` with the comment "
                f"above each as its reason, and the crossing entries from the sign-off configuration "
                f"``{arguments.signoff}``, whose clock-domain crossing check holds the design to them.", ""]
    summary += list_table("Exceptions outside the related clocks",
                          ["Crossing", "Constraints", "Reason"],
                          [[label or "..", "\n       ".join(f"| ``{exception['command']}``" for exception in group),
                            reason] for (label, reason), group in crossing_groups], [16, 44, 40])
    summary += list_table("Crossings declared to the sign-off",
                          ["Scheme", "From", "To", "Modes", "Reason"],
                          [[entry["scheme"], ", ".join(f"``{name}``" for name in entry["from"]),
                            ", ".join(f"``{name}``" for name in entry.get("to", [])) or "any",
                            ", ".join(entry.get("modes", [])) or "every mode", entry["reason"]]
                           for entry in crossing_entries], [12, 30, 16, 10, 32])

    for path in (arguments.summary, arguments.full, arguments.csv):
        if path:
            path.parent.mkdir(parents=True, exist_ok=True)
    arguments.summary.write_text("\n".join(summary).rstrip() + "\n")
    arguments.full.write_text("\n".join(full).rstrip() + "\n")
    if arguments.csv:
        with arguments.csv.open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "launch", "launch_bus", "launch_clock", "capture", "capture_bus",
                             "capture_clock", "data_pins", "setup_edges", "hold_edges", "exception", "reason",
                             "skew_ns", f"setup_slack_{corner}_ns", f"hold_slack_{corner}_ns", f"hold_slack_{fast}_ns"])
            writer.writerows(listing)

    excepted = sum(1 for pair in pairs if pair["exception"] != "none")
    verdict = "FAIL" if unexplained else "PASS"
    detail = (f"{len(pairs)} pairs in {len(by_instance)} instances and "
              f"{sum(len(instance_rows) for instance_rows in rows.values())} rows, {excepted} with an exception, "
              f"{len(unexplained)} without a constraint and written reason")
    if unexplained:
        detail += f", first {unexplained[0]['launch']} to {unexplained[0]['capture']} ({unexplained[0]['exception']})"
    written = [str(path) for path in (arguments.summary, arguments.full, arguments.csv) if path]
    print(f"{verdict} crossing report: {detail}; wrote {', '.join(written)}")
    return 1 if unexplained else 0


if __name__ == "__main__":
    sys.exit(main())
