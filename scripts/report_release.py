#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "FF", "TT")


class ReportError(Exception):
    pass


# HEADER
def file_hash(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    return digest.hexdigest()


# The reports' own folder is left out, so that writing one report does not mark the next as changed.
def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--", ".", ":!release"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise ReportError(f"git: {error}")
    return head.stdout.strip() + ("+changes" if status.stdout.strip() else "")


def header(title, layout_def):
    return [title, "", f"Layout {file_hash(layout_def)[:12]} (SHA-256 of {os.path.basename(layout_def)}), "
            f"commit {commit()}.", ""]


def write(path, lines):
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(path + ".new", path)
    print(f"wrote {path}")


def table(rows, right=()):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


# TIMING
PATH_FIELDS = ("rank", "slack", "group", "start", "end", "start_unit", "end_unit", "depth", "sram", "cells",
               "wire", "total")


def read_timing(path, mode, corner):
    """Reads one session's records. Every line must be one of them, and the session must have ended."""
    session = {"summary": {}, "paths": {"setup": [], "hold": []}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["session", mode, corner]:
        raise ReportError(f"{path}: not a session of {mode} at {corner}")
    if lines[-1].split("\t") != ["done", mode, corner]:
        raise ReportError(f"{path}: the session did not end")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if fields[0] == "summary" and len(fields) == 5 and fields[1] in ("setup", "hold"):
                session["summary"][fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
            elif fields[0] == "path" and len(fields) == 14 and fields[1] in ("setup", "hold"):
                values = dict(zip(PATH_FIELDS, fields[2:]))
                for key in ("rank", "depth"):
                    values[key] = int(values[key])
                for key in ("slack", "sram", "cells", "wire", "total"):
                    values[key] = float(values[key])
                session["paths"][fields[1]].append(values)
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path} line {number}: not read: {line[:100]}")
    for check in ("setup", "hold"):
        if check not in session["summary"]:
            raise ReportError(f"{path}: no {check} summary")
        ranks = [values["rank"] for values in session["paths"][check]]
        if ranks != list(range(1, len(ranks) + 1)):
            raise ReportError(f"{path}: {check} paths ranked {ranks}")
    return session


def timing_reports(args):
    sessions = {(mode, corner): read_timing(os.path.join(args.dir, f"{mode}_{corner}.tsv"), mode, corner)
                for mode in MODES for corner in CORNERS}

    lines = header("Timing by mode and corner", args.layout)
    lines += [
        "The router's timer read the final netlist with the flow's SPEF, which the router extracted, one",
        "corner in each session, with the mode's constraints and propagated clocks. Port delays count from",
        "the register that the SDC's clock-arrival procedure picks in that timer. The sign-off command extracts",
        "the layout itself and times it in OpenSTA, so its figures (signoff_NAME.txt) can differ by a few ps, most",
        "on long port nets. Times are in ps. TNS sums the negative slack of the failing endpoints, which are",
        "counted.",
        "",
    ]
    rows = [("mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing")]
    for (mode, corner), session in sessions.items():
        setup, hold = session["summary"]["setup"], session["summary"]["hold"]
        rows.append((mode, corner, f"{setup[0]:.1f}", f"{setup[1]:.1f}", setup[2],
                     f"{hold[0]:.1f}", f"{hold[1]:.1f}", hold[2]))
    lines += table(rows, right=range(2, 8))
    lines += ["", "Worst paths", "-----------", ""]
    for (mode, corner), session in sessions.items():
        for check in ("setup", "hold"):
            lines.append(f"{mode} {corner} {check}")
            for values in session["paths"][check][:args.worst]:
                lines.append(f"  {values['slack']:8.1f}  {values['start']} to {values['end']} ({values['group']})")
        lines.append("")
    write(os.path.join(args.out, "timing.txt"), lines)

    lines = header("Closing paths", args.layout)
    lines += [
        "Each row is the worst path to one endpoint, from the same sessions as the timing report. A unit",
        "is the first level of the instance name (top for cells without one, port for a pin of the",
        "block). Depth counts the cells between the launching register or port and the endpoint. The",
        "path delay, from the launching clock pin to the endpoint, splits into SRAM access (clock to",
        "output of a fakeram7 macro), cells (with the launching register's clock to output) and wire.",
        "Times are in ps.",
    ]
    for check, mode, corner, count in [("setup", "func", "SS", 10), ("setup", "capture", "SS", 10),
                                       ("hold", "func", "FF", 5), ("hold", "shift", "FF", 5),
                                       ("hold", "capture", "FF", 5)]:
        paths = sessions[(mode, corner)]["paths"][check]
        if len(paths) < count:
            raise ReportError(f"{mode} {corner}: {len(paths)} {check} paths, {count} wanted")
        title = f"{check.capitalize()} at {corner} in {mode}"
        lines += ["", title, "-" * len(title), ""]
        rows = [("rank", "slack", "from", "to", "depth", "SRAM", "cells", "wire", "path", "endpoint")]
        for values in paths[:count]:
            rows.append((values["rank"], f"{values['slack']:.1f}", values["start_unit"], values["end_unit"],
                         values["depth"], f"{values['sram']:.1f}", f"{values['cells']:.1f}",
                         f"{values['wire']:.1f}", f"{values['total']:.1f}", values["end"]))
        lines += table(rows, right=(0, 1, 4, 5, 6, 7, 8))
    write(os.path.join(args.out, "closing.txt"), lines)


# CLOCK TREE
CLOCK_HEADER = re.compile(r"mode\s+corner\s+clock\s+sinks\s+min ps\s+max ps\s+skew$")
CLOCK_ROW = re.compile(r"(func|capture)\s+(SS|FF|TT)\s+(\w+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*(ok|FAIL)?$")
CLOCK_OTHER = re.compile(r"  (earliest|latest)\s+\S+$|FAIL .*$"
                         r"|\d+ sinks timed on the falling edge(, \d+ clock pins of free spares left out)?$")
CLOCK_GATES = re.compile(r"  gates (\d+), clock pins from (-?[\d.]+) to (-?[\d.]+) ps ?(ok|FAIL)?$")
CLOCK_SLEW = re.compile(r"largest slew on the tree ([\d.]+) ps over (\d+) pins, at (\S+) \(no SDC limit on clock-path slew\)$")
CLOCK_LIMITS = re.compile(r"limits: (.*)$")
CLOCK_VERDICT = re.compile(r"CLOCK CHECK (PASS|FAIL) (\w+) (\w+)$")


def read_clock_log(path):
    """Reads the check's own lines, which start at its table header. The timer's lines before it are left."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    starts = [number for number, line in enumerate(lines) if CLOCK_HEADER.match(line)]
    if len(starts) != 1:
        raise ReportError(f"{path}: {len(starts)} table headers of the clock check")
    rows, gates, slew, limits, verdict, status = [], [], None, None, None, None
    for number, line in enumerate(lines[starts[0] + 1:], starts[0] + 2):
        row = CLOCK_ROW.match(line)
        if row:
            rows.append(row.groups())
        elif CLOCK_GATES.match(line):
            if not rows:
                raise ReportError(f"{path} line {number}: gates before any clock row")
            gates.append(rows[-1][:3] + CLOCK_GATES.match(line).groups())
        elif CLOCK_SLEW.match(line):
            slew = CLOCK_SLEW.match(line).groups()
        elif CLOCK_LIMITS.match(line):
            limits = CLOCK_LIMITS.match(line).group(1)
        elif CLOCK_VERDICT.match(line):
            verdict = CLOCK_VERDICT.match(line).groups()
        elif re.match(r"exit (\d+)$", line):
            status = int(line.split()[1])
        elif not CLOCK_OTHER.match(line):
            raise ReportError(f"{path} line {number}: not read: {line[:100]}")
    if not rows or slew is None or limits is None or verdict is None or status is None:
        raise ReportError(f"{path}: the clock check did not finish")
    if (verdict[0] == "PASS") != (status == 0):
        raise ReportError(f"{path}: {verdict[0]} with exit status {status}")
    return rows, gates, slew, limits, verdict


def clock_report(args):
    lines = header("Clock insertion and skew", args.layout)
    rows = [("mode", "corner", "clock", "sinks", "earliest", "latest", "skew", "limits")]
    gate_rows = [("mode", "corner", "clock", "gates", "earliest", "latest", "limits")]
    slew_rows = [("mode", "corner", "pins", "largest slew", "at")]
    limits, verdicts = set(), []
    for path in args.logs:
        log_rows, log_gates, slew, log_limits, verdict = read_clock_log(path)
        limits.add(log_limits)
        verdicts.append(f"{verdict[1]} {verdict[2]} {verdict[0].lower()}")
        for mode, corner, clock, sinks, earliest, latest, skew, judged in log_rows:
            rows.append((mode, corner, clock, sinks, earliest, latest, skew, judged or "-"))
        for mode, corner, clock, count, earliest, latest, judged in log_gates:
            gate_rows.append((mode, corner, clock, count, earliest, latest, judged or "-"))
        slew_rows.append((verdict[1], verdict[2], slew[1], slew[0], slew[2]))
    if len(limits) != 1:
        raise ReportError(f"the logs name different limits: {sorted(limits)}")
    lines += [
        "The project's clock tree check (make clock-check) times each mode and corner in a session of the",
        "router's timer, on the final netlist with its SPEF. Insertion is the clock arrival at the clock pins",
        "of the registers and SRAMs, from the clock port, in ps, and skew is taken over them. The controllers'",
        "own flops are left out.",
        "Shift mode is not checked, since every register then runs on scan_clk. The check's limits are:",
        "",
        f"  {limits.pop()}",
        "",
    ]
    lines += table(rows, right=(3, 4, 5, 6))
    lines += [
        "",
        "Clock pins of the block clock gates, held to the insertion limit alone, in ps:",
        "",
    ]
    lines += table(gate_rows, right=(3, 4, 5))
    lines += [
        "",
        "Largest slew over every pin of the clock trees, in ps (the SDC sets no clock-path limit):",
        "",
    ]
    lines += table(slew_rows, right=(2, 3))
    lines += ["", "Verdicts: " + ", ".join(verdicts) + "."]
    write(os.path.join(args.out, "clock.txt"), lines)


# SIGN-OFF
IR_TEXT = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.-]+), ([\d.-]+)\)$")
POWER_TEXT = re.compile(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)$")
DRC_MARKER = re.compile(r"(\S+) -?[\d.]+ -?[\d.]+ -?[\d.]+ -?[\d.]+$")
POWER_GROUPS = ("clock", "sequential", "combinational", "macro", "pad")


def check_of(report, name):
    check = report["checks"].get(name)
    if check is None:
        raise ReportError(f"the sign-off report has no {name} check")
    if check["status"] in ("n/a", "skipped"):
        raise ReportError(f"the sign-off's {name} check did not run: {check['notes']}")
    return check


def item_of(check_name, check, item_name):
    for item in check["items"]:
        if item["name"] == item_name:
            return item
    raise ReportError(f"the sign-off's {check_name} check has no item {item_name}")


def figure_of(check_name, check, name):
    if name not in check["figures"]:
        raise ReportError(f"the sign-off's {check_name} check has no figure {name}")
    return check["figures"][name]["value"]


def notes_of(check):
    return [f"- {note}" for note in check["notes"]]


# The sign-off names its own files by absolute path in the folder that it wrote. A run copied elsewhere
# keeps that path, so both it and the real path are given here as the folder the report was read from.
RUN_MARKERS = re.compile(r"(/\S+)/drc/violations\.txt")


def run_folders(drc, folder):
    written = {match.group(1) for item in drc["items"] for match in RUN_MARKERS.finditer(item["text"])}
    return sorted(written | {os.path.realpath(folder)}, key=len, reverse=True)


def items_table(check, folder, written_folders):
    rows = [("item", "status", "result")]
    for item in check["items"]:
        text = item["text"]
        for written in written_folders:
            text = text.replace(written, folder)
        rows.append((item["name"], item["status"], text))
    return table(rows)


def signoff_report(args):
    try:
        report = json.load(open(args.report))
    except OSError as error:
        raise ReportError(f"{args.report}: {error.strerror}; run the whole sign-off first")
    except json.JSONDecodeError as error:
        raise ReportError(f"{args.report}: {error}")
    folder = os.path.dirname(args.report)
    for key in ("verdict", "version", "checks", "inputs", "figures", "not_run"):
        if key not in report:
            raise ReportError(f"{args.report}: no {key}")

    # An ECO's configuration also names its frozen start. The signed layout is the DEF with the GDS beside it,
    # and it must be the one given.
    defs = [path for path in report["inputs"] if path.endswith(".def")]
    if len(defs) > 1:
        folders = {os.path.dirname(path) for path in report["inputs"] if path.endswith(".gds")}
        defs = [path for path in defs if os.path.dirname(path) in folders
                and os.path.normpath(path) == os.path.relpath(args.layout)]
    if len(defs) != 1:
        raise ReportError(f"the sign-off report names {len(defs)} DEF files that could be {args.layout}")
    signed_layout = report["inputs"][defs[0]][:12]
    current_layout = file_hash(args.layout)[:12]
    if signed_layout != current_layout and not args.any_layout:
        raise ReportError(f"the sign-off report is on layout {signed_layout}, the final DEF is {current_layout}; "
                          "run the sign-off on this layout")

    lines = [
        f"Sign-off excerpts{' of ' + args.name if args.name else ''}",
        "",
        f"Layout {signed_layout} (SHA-256 of {os.path.basename(defs[0])} in the sign-off's inputs), commit {commit()}.",
    ]
    if signed_layout != current_layout:
        lines.append(f"The final DEF now is {current_layout}, so these figures are from an earlier layout.")
    lines += [
        "",
        f"Every figure below is taken from the sign-off command's report (version {report['version']}), whose",
        f"verdict was {report['verdict']}. Checks left out of that run: {', '.join(report['not_run']) or 'none'}.",
    ]

    # Slack
    slack = check_of(report, "slack")
    rows = [("mode", "corner", "setup WNS", "hold WNS")]
    for mode in MODES:
        for corner in CORNERS:
            setup = figure_of("slack", slack, f"setup_slack_{mode}_{corner}_ns") * 1000.0
            hold = figure_of("slack", slack, f"hold_slack_{mode}_{corner}_ns") * 1000.0
            rows.append((mode, corner, f"{setup:.1f}", f"{hold:.1f}"))
    lines += ["", "Slack", "-----", "", f"Status {slack['status']}. Times in ps.", ""]
    lines += table(rows, right=(2, 3))

    # IR drop
    ir = check_of(report, "ir")
    rows = [("rail", "drop %", "limit %", "drop mV", "worst at", "x um", "y um")]
    rails = [item for item in ir["items"] if item["name"].startswith("drop/")]
    if not rails:
        raise ReportError("the sign-off's ir check names no rail")
    for item in rails:
        match = IR_TEXT.match(item["text"])
        if not match:
            raise ReportError(f"ir {item['name']}: not read: {item['text']}")
        percent, limit, millivolts, where, x, y = match.groups()
        rows.append((item["name"].split("/", 1)[1], f"{float(percent):.2f}", limit, millivolts, where, x, y))
    lines += ["", "IR drop", "-------", "", f"Status {ir['status']}. Notes of the check:", ""] + notes_of(ir) + [""]
    lines += table(rows, right=(1, 2, 3, 5, 6))

    # Power
    power = check_of(report, "power")
    match = POWER_TEXT.match(item_of("power", power, "total")["text"])
    if not match:
        raise ReportError(f"power total: not read: {item_of('power', power, 'total')['text']}")
    total, run, mode, corner = match.groups()
    groups = [(group, figure_of("power", power, f"{group}_power_mw")) for group in POWER_GROUPS]
    if abs(sum(value for _, value in groups) - float(total)) > 0.05:
        raise ReportError(f"power groups add to {sum(value for _, value in groups):.2f} mW, total {total} mW")
    rows = [("group", "mW")] + [(group, f"{value:.2f}") for group, value in groups] + [("total", f"{float(total):.2f}")]
    kinds = ", ".join(f"{kind} {figure_of('power', power, f'{kind}_power_mw'):.2f} mW"
                      for kind in ("internal", "switching", "leakage"))
    lines += ["", "Power", "-----", "",
              f"Status {power['status']}. On the bench run {run}, mode {mode}, corner {corner}, over "
              f"{figure_of('power', power, 'workload_ns'):.0f} ns.", ""]
    lines += table(rows, right=(1,))
    lines += ["", f"Of the cells' power: {kinds}."]
    lines += ["", "Notes of the check:", ""] + notes_of(power)

    # DRC and routing
    drc = check_of(report, "drc")
    written_folders = run_folders(drc, folder)
    markers = {}
    marker_file = os.path.join(folder, "drc", "violations.txt")
    try:
        for number, line in enumerate(open(marker_file), 1):
            match = DRC_MARKER.match(line.strip())
            if not match:
                raise ReportError(f"{marker_file} line {number}: not read: {line.strip()[:80]}")
            markers[match.group(1)] = markers.get(match.group(1), 0) + 1
    except OSError as error:
        raise ReportError(f"{marker_file}: {error.strerror}")
    stock = figure_of("drc", drc, "drc_stock_markers")
    judged = figure_of("drc", drc, "drc_violations")
    if sum(markers.values()) != stock + judged:
        raise ReportError(f"{marker_file} holds {sum(markers.values())} markers, the report {stock} + {judged}")
    lines += ["", "DRC", "---", "", f"Status {drc['status']}, {judged} violations judged.", ""]
    lines += items_table(drc, folder, written_folders)
    lines += ["", "Notes of the check:", ""] + notes_of(drc)
    lines += ["", "Markers by rule:", ""]
    lines += table([("rule", "markers")] + sorted(markers.items()), right=(1,))

    routing = check_of(report, "routing")
    lines += ["", "Routing", "-------", "",
              f"Status {routing['status']}, {figure_of('routing', routing, 'router_violations')} router violations.", ""]
    lines += items_table(routing, folder, written_folders)

    # LVS
    lvs = check_of(report, "lvs")
    lines += ["", "LVS", "---", "", f"Status {lvs['status']}.", ""]
    lines += items_table(lvs, folder, written_folders)
    lines += ["", "Notes of the check:", ""] + notes_of(lvs)
    write(os.path.join(args.out, f"signoff_{args.name}.txt" if args.name else "signoff.txt"), lines)


def main():
    parser = argparse.ArgumentParser(description="Writes the release reports.")
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--dir", required=True)
    timing.add_argument("--worst", type=int, default=3)
    clock = commands.add_parser("clock")
    clock.add_argument("logs", nargs="+")
    signoff = commands.add_parser("signoff")
    signoff.add_argument("--report", required=True)
    signoff.add_argument("--any-layout", action="store_true")
    signoff.add_argument("--name", help="the configuration's name, which the excerpt's file then carries")
    for command in (timing, clock, signoff):
        command.add_argument("--layout", required=True)
        command.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        {"timing": timing_reports, "clock": clock_report, "signoff": signoff_report}[args.command](args)
    except ReportError as error:
        print(f"release report: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
