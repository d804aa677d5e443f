#!/usr/bin/env python3
"""Summary of the measurements of both levels' final databases, for the run records."""

import argparse
import collections
import csv
import hashlib
import json
import os
import re
import statistics
import subprocess
import sys
import tomllib


class Failure(Exception):
    pass


def need(path):
    if not path or not os.path.isfile(path):
        raise Failure(f"{path or 'a file'} is missing")
    return path


def need_dir(path):
    if not os.path.isdir(path):
        raise Failure(f"{path} is missing")
    return path


def read_table(path, columns):
    with open(need(path), newline="") as file:
        rows = list(csv.reader(file, delimiter="\t"))
    if not rows or rows[0] != columns:
        raise Failure(f"{path}: header is not {' '.join(columns)}")
    for line, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            text = "\t".join(row)
            raise Failure(f"{path} line {line}: unparsed line {text!r}")
    if len(rows) == 1:
        raise Failure(f"{path} has no rows")
    return [dict(zip(columns, row)) for row in rows[1:]]


def read_json(path):
    with open(need(path)) as file:
        return json.load(file)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number") from None


def sha256(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(header, rows, align=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    align = align or "l" + "r" * (len(header) - 1)
    def line(row):
        cells = [cell.ljust(width) if side == "l" else cell.rjust(width) for cell, width, side in zip(row, widths, align)]
        return "  ".join(cells).rstrip()
    rule = "  ".join("-" * width for width in widths)
    return "\n".join([line(header), rule] + [line(row) for row in rows])


def log_lines(path, prefix):
    with open(need(path)) as file:
        lines = [line.rstrip("\n") for line in file if line.startswith(prefix)]
    if not any(line.endswith(": done") for line in lines):
        raise Failure(f"{path} does not end its measurement")
    return lines


def log_value(lines, pattern, path):
    for line in lines:
        if match := re.search(pattern, line):
            return match
    raise Failure(f"{path} has no line matching {pattern!r}")


# Run identity
def identity(args):
    out = ["Inputs", ""]
    try:
        revision = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                                  check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        revision = "unknown (not a git checkout)"
    out.append(f"Source revision: {revision}")
    out.append("")
    rows = [[path, sha256(path)[:16]] for path in args.inputs]
    out.append(table(["file", "sha256 (first 16)"], rows, "ll"))
    return out


# Sign-off reports against the databases measured here
def check_reports(args):
    out = []
    for report_path, database in ((args.report, args.top_odb), (args.part_report, args.part_odb)):
        report = read_json(report_path)
        recorded = report.get("inputs", {}).get(database)
        if recorded is None:
            raise Failure(f"{report_path} lists no input {database}")
        if recorded != sha256(database):
            raise Failure(f"{report_path} was signed off on another {database} (sha256 {recorded[:16]})")
        out.append(f"{report_path}: {report.get('name')}, verdict {report.get('verdict')}, signed off on this {database}")
    return out


# Hold buffers
STAGES = ["synth", "floorplan", "pdn", "place", "scan", "cts", "route", "eco"]

TOP_CLASSES = [
    ("test", "test and scan pins (test_* ports, scan-in links)"),
    ("apb", "APB (apb_* ports, apb_pclk domain)"),
    ("command", "command inputs (cmd_* ports)"),
    ("engine_link", "engine-link inputs into a partition (eng*_ ports)"),
    ("loop", "into the hand-off loop registers"),
    ("partition_to_top", "partition outputs into top registers"),
    ("top_to_partition", "top registers into partition pins"),
    ("register", "other top register to register"),
    ("other", "other"),
    ("unclassified", "unclassified"),
]
PART_CLASSES = [
    ("test", "test, BIST and scan pins (test_*, bist_* ports, scan-in links)"),
    ("engine_input", "engine inputs (eng_* ports)"),
    ("top_input", "other inputs from the top (desc_*, cfg_*, rd_en, rst_n)"),
    ("output", "into output ports"),
    ("register_file", "register-file paths"),
    ("register", "register to register"),
    ("other", "other"),
    ("unclassified", "unclassified"),
]
RULE = ("Each level is timed at the fast corner on its extracted SPEF, with its functional SDC and the test pins "
        "let go as in the flow's repair. Each buffer takes the class of its worst hold path, the path with the "
        "least hold slack through it, and a path's class is the first of the list below that matches it. A buffer "
        "that serves several classes therefore counts once, in the class of its tightest path.")


def netlist_holds(path):
    with open(need(path)) as file:
        return len(re.findall(r"^\s*\S+\s+hold\d+\s*\(", file.read(), re.M))


def repair_lines(log_dir):
    found = []
    logs = sorted((name for name in os.listdir(need_dir(log_dir)) if name.endswith(".log")),
                  key=lambda name: (STAGES.index(name[:-4]) if name[:-4] in STAGES else len(STAGES), name))
    for name in logs:
        endpoints = None
        with open(os.path.join(log_dir, name), errors="replace") as file:
            for number, line in enumerate(file, 1):
                if "RSZ-0046" in line:
                    match = re.match(r"\[INFO RSZ-0046\] Found (\d+) endpoints with hold violations\.$", line.strip())
                    if not match:
                        raise Failure(f"{log_dir}/{name} line {number}: unparsed line {line.strip()!r}")
                    endpoints = int(match[1])
                elif "RSZ-0032" in line:
                    match = re.match(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.$", line.strip())
                    if not match:
                        raise Failure(f"{log_dir}/{name} line {number}: unparsed line {line.strip()!r}")
                    found.append((name[:-4], number, endpoints, int(match[1])))
                    endpoints = None
    return found


def hold_section(design, rows_path, log_path, netlist, log_dir, classes, loop_path):
    rows = read_table(rows_path, ["buffer", "cell", "delay_ps", "class", "detail", "slack_ps", "basis", "endpoint"])
    lines = log_lines(log_path, "measure: hold")
    known = [key for key, _ in classes]
    for row in rows:
        if row["class"] not in known:
            raise Failure(f"{rows_path}: unknown class {row['class']} of {row['buffer']}")
        row["delay"] = number(row["delay_ps"], f"{rows_path} {row['buffer']}")
    in_netlist = netlist_holds(netlist)
    if in_netlist != len(rows):
        raise Failure(f"{netlist} has {in_netlist} hold buffers and the database {len(rows)}")
    repairs = repair_lines(log_dir)
    out = [f"{design}", "-" * len(design), ""]
    out.append(f"{len(rows)} hold buffers (instances named holdN, which is Resizer's name for them) in the final "
               f"database and in {netlist}.")
    out.append("")
    out.append("Hold repair in the flow logs, by stage:")
    out.append("")
    inserted = sum(repair[3] for repair in repairs)
    out.append(table(["stage log", "line", "RSZ-0046 endpoints", "RSZ-0032 inserted"],
                     [[f"{stage}.log", line, "-" if endpoints is None else endpoints, count]
                      for stage, line, endpoints, count in repairs] + [["total", "", "", inserted]]))
    out.append("")
    if inserted != len(rows):
        out.append(f"The logs insert {inserted} buffers and {len(rows) - inserted:+d} differ from the final database "
                   "(buffers removed or resized by later repair).")
    else:
        out.append("The total of the logs matches the count in the final database.")
    fallback = log_value(lines, r"(\d+) buffers timed through themselves, (\d+) on worst paths of more than one class",
                         log_path)
    out.append(f"{fallback[2]} buffers lie on the worst paths of endpoints of more than one class, and "
               f"{fallback[1]} were classified by a path search through the buffer itself.")
    out.append("")
    total_count = len(rows)
    total_delay = sum(row["delay"] for row in rows)
    by_class = collections.defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    summary = []
    for key, label in classes:
        members = by_class.get(key, [])
        delay = sum(row["delay"] for row in members)
        summary.append([key, label, len(members), f"{delay:,.1f}", f"{delay / len(members):.2f}" if members else "-"])
    summary.append(["total", "", total_count, f"{total_delay:,.1f}", f"{total_delay / total_count:.2f}"])
    out.append("Buffers by class, with each buffer's cell delay at the fast corner (early, before derating, the mean "
               "of rise and fall):")
    out.append("")
    out.append(table(["class", "paths", "buffers", "delay ps", "mean ps"], summary, "llrrr"))
    out.append("")
    cells = sorted({row["cell"] for row in rows})
    by_cell = []
    for key, label in classes:
        for cell in cells:
            members = [row for row in by_class.get(key, []) if row["cell"] == cell]
            if members:
                by_cell.append([key, cell, len(members), f"{sum(row['delay'] for row in members):,.1f}"])
    out.append("By class and cell type:")
    out.append("")
    out.append(table(["class", "cell", "buffers", "delay ps"], by_cell, "llrr"))
    out.append("")
    out.append("Largest groups of paths within each class (start to end, bus indices dropped):")
    out.append("")
    detail_rows = []
    for key, _ in classes:
        details = collections.Counter(re.sub(r"\[\d+\]", "", row["detail"]) for row in by_class.get(key, []))
        for detail, count in details.most_common(4):
            detail_rows.append([key, detail, count])
    out.append(table(["class", "paths", "buffers"], detail_rows, "llr"))
    out.append("")
    registers = [row for row in by_class.get("register", [])]
    if registers:
        groups = collections.Counter(re.sub(r"(\[\d+\])+|\$.*", "", row["endpoint"].rsplit("/", 1)[0])
                                     for row in registers)
        out.append("Register-to-register buffers by endpoint register: " +
                   ", ".join(f"{name} {count}" for name, count in groups.most_common(6)) + ".")
        out.append("")
    if loop_path:
        with open(need(loop_path)) as file:
            loop = {line.split("\t")[0] for line in file.read().splitlines() if line}
        if not loop:
            raise Failure(f"{loop_path} lists no register")
        elsewhere = collections.Counter((row["class"], row["endpoint"].rsplit("/", 1)[-1]) for row in rows
                                        if row["class"] != "loop" and row["endpoint"].rsplit("/", 1)[0] in loop)
        out.append(f"Of the buffers whose worst path ends at one of the {len(loop)} hand-off loop registers, "
                   + (", ".join(f"{count} are in class {key} (pin {pin})" for (key, pin), count in elsewhere.items())
                      or "none is in another class") + ".")
        out.append("")
    unclassified = [row["buffer"] for row in by_class.get("unclassified", [])]
    if unclassified:
        out.append(f"Unclassified ({len(unclassified)}, no hold path through them): " + " ".join(unclassified))
    else:
        out.append("Every buffer has a hold path through it, so none is unclassified.")
    out.append("")
    return out


# Power by group
POWER_GROUPS = [
    ("clock", "clock network (buffers, inverters, gates and delay cells from the clock ports)"),
    ("hold", "hold buffers"),
    ("scan_enable", "scan-enable buffers (test_scan_en tree)"),
    ("flop", "top flops"),
    ("combinational", "other top logic (combinational, ties)"),
    ("physical", "fill and tap cells"),
    ("macro", "FIFO macros"),
    ("partition", "partitions"),
]
TOLERANCE_MW = 0.0005


def macro_estimates(config_paths):
    given = {}
    for path in config_paths:
        with open(need(path), "rb") as file:
            settings = tomllib.load(file)
        given |= settings.get("power", {}).get("macro_mw", {})
    return given


def power_section(args):
    report = read_json(args.report)
    part_report = read_json(args.part_report)
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw", "clock_power_mw"):
        if name not in figures:
            raise Failure(f"{args.report} has no figure {name}")
    instances = read_table(args.instances, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    groups = read_table(args.groups, ["instance", "cell", "group", "tree"])
    group_of = {row["instance"]: row for row in groups}
    names = {row["instance"] for row in instances}
    if names != group_of.keys():
        missing = sorted(names - group_of.keys())[:3]
        extra = sorted(group_of.keys() - names)[:3]
        raise Failure(f"{args.instances} and the database name different instances "
                      f"(only in the power report: {missing}, only in the database: {extra})")
    known = [key for key, _ in POWER_GROUPS]

    # Sign-off adds power.macro_mw to each copy of a macro, and for a hardened
    # block that states no power in its Liberty the power_mw of its own run
    estimates = macro_estimates(args.signoff_config)
    part_power = part_report.get("figures", {}).get("power_mw")
    if part_power is None:
        raise Failure(f"{args.part_report} has no figure power_mw")
    with open(need(args.part_view)) as file:
        view_has_power = "internal_power" in file.read()
    added_for = dict(estimates)
    if args.part_design not in added_for and not view_has_power:
        added_for[args.part_design] = part_power

    totals = {key: collections.Counter() for key in known}
    cells_by_group = collections.defaultdict(set)
    for row in instances:
        where = f"{args.instances} {row['instance']}"
        group = group_of[row["instance"]]["group"]
        if group not in known:
            raise Failure(f"{args.groups}: unknown group {group} of {row['instance']}")
        entry = totals[group]
        entry["count"] += 1
        for column in ("internal", "switching", "leakage", "total"):
            entry[column] += number(row[f"{column}_w"], where) * 1e3
        added = added_for.get(row["cell"], 0.0) if group in ("macro", "partition") else 0.0
        entry["added"] += added
        entry["sum"] += number(row["total_w"], where) * 1e3 + added
        cells_by_group[group].add(row["cell"])
    grand = sum(entry["sum"] for entry in totals.values())
    if abs(grand - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"the groups add up to {grand:.4f} mW against power_mw {figures['power_mw']:.4f} mW "
                      f"in {args.report}")
    macro_sum = totals["macro"]["sum"] + totals["partition"]["sum"]
    if abs(macro_sum - figures["macro_power_mw"]) > TOLERANCE_MW:
        raise Failure(f"FIFO macros and partitions add up to {macro_sum:.4f} mW against macro_power_mw "
                      f"{figures['macro_power_mw']:.4f} mW in {args.report}")

    items = {item.get("name"): item.get("text") for item in report.get("checks", {}).get("power", {}).get("items", [])}
    if "total" not in items:
        raise Failure(f"{args.report} has no power check with a total")
    out = [f"Sign-off's power of {report.get('name')}: {items['total']}, over {figures.get('workload_ns', '?')} ns.", ""]
    rows = []
    for key, label in POWER_GROUPS:
        entry = totals[key]
        rows.append([label, entry["count"], f"{entry['internal']:.4f}", f"{entry['switching']:.4f}",
                     f"{entry['leakage']:.4f}", f"{entry['added']:.4f}", f"{entry['sum']:.4f}",
                     f"{100 * entry['sum'] / grand:.1f}"])
    rows.append(["total", sum(entry["count"] for entry in totals.values()),
                 f"{sum(entry['internal'] for entry in totals.values()):.4f}",
                 f"{sum(entry['switching'] for entry in totals.values()):.4f}",
                 f"{sum(entry['leakage'] for entry in totals.values()):.4f}",
                 f"{sum(entry['added'] for entry in totals.values()):.4f}", f"{grand:.4f}", "100.0"])
    out.append(table(["group", "instances", "internal mW", "switching mW", "leakage mW", "added mW", "total mW", "%"],
                     rows, "lrrrrrrr"))
    out.append("")
    out.append(f"The groups add up to {grand:.4f} mW against the report's power_mw of {figures['power_mw']:.4f} mW "
               f"(the check allows {TOLERANCE_MW} mW).")
    out.append("")

    # Macros and partitions
    macro_rows = [row for row in instances if group_of[row["instance"]]["group"] == "macro"]
    part_rows = [row for row in instances if group_of[row["instance"]]["group"] == "partition"]
    macro_own = sum(number(row["total_w"], args.instances) for row in macro_rows) * 1e3
    part_own = sum(number(row["total_w"], args.instances) for row in part_rows) * 1e3
    macro_cells = sorted({row["cell"] for row in macro_rows})
    part_macros = part_report.get("figures", {}).get("macro_power_mw")
    out.append(f"The report's macro_power_mw of {figures['macro_power_mw']:.3f} mW counts the {len(macro_rows)} FIFO "
               f"macros and the {len(part_rows)} partitions:")
    out.append("")
    for cell in macro_cells:
        copies = [row for row in macro_rows if row["cell"] == cell]
        estimate = estimates.get(cell)
        out.append(f"* {len(copies)} {cell}: {macro_own:.3f} mW of leakage and switching from their Liberty, "
                   f"which has no internal power, plus "
                   + (f"{estimate} mW each from the specification's per-macro figure (power.macro_mw), "
                      f"{len(copies) * estimate:.3f} mW" if estimate else "no estimate (power.macro_mw has none)")
                   + f", {totals['macro']['sum']:.3f} mW in all.")
    view_text = "states internal power" if view_has_power else "states no power"
    out.append(f"* {len(part_rows)} {args.part_design}: {part_own:.3f} mW in the instance table, because the view "
               f"{args.part_view} {view_text}, plus "
               + (f"{added_for[args.part_design]:.3f} mW each, the power_mw of the partition's own sign-off "
                  f"({args.part_report})" if args.part_design in added_for else "nothing")
               + f", {totals['partition']['sum']:.3f} mW in all. That figure holds the partition's own "
               f"register files, at {part_macros:.3f} mW of its macro_power_mw.")
    out.append(f"* Together {macro_sum:.3f} mW against the report's {figures['macro_power_mw']:.3f} mW.")
    out.append("")

    # Clock network against sign-off's clock group
    clock_ours = {name for name, row in group_of.items() if row["group"] == "clock"}
    out.append(f"The clock network is {len(clock_ours)} instances at {totals['clock']['sum']:.3f} mW against the "
               f"report's clock_power_mw of {figures['clock_power_mw']:.3f} mW.")
    with open(need(args.clocks_log)) as file:
        theirs = set(re.findall(r"^GROUP clock (\S+)$", file.read(), re.M))
    if not theirs:
        raise Failure(f"{args.clocks_log} has no GROUP clock line")
    out.append(f"Sign-off's own clock group ({args.clocks_log}) has {len(theirs)} instances, "
               f"{len(theirs & clock_ours)} of them in ours, {len(clock_ours - theirs)} only in ours "
               f"{sorted(clock_ours - theirs)[:5]} and {len(theirs - clock_ours)} only in its "
               f"{sorted(theirs - clock_ours)[:5]}.")
    clock_cells = collections.Counter(re.sub(r"x\w*_ASAP7_75t_\w+$", "", group_of[name]["cell"]) for name in clock_ours)
    out.append("Clock cells by type: " + ", ".join(f"{cell} {count}" for cell, count in clock_cells.most_common()) + ".")
    scan_tree = [row for row in groups if row["tree"] == "scan_enable"]
    scan_hold = [row for row in scan_tree if row["group"] == "hold"]
    out.append(f"The scan-enable tree has {len(scan_tree)} buffers and inverters, {len(scan_hold)} of them hold "
               f"buffers, which stay in the hold group. Its switching power is "
               f"{totals['scan_enable']['switching'] * 1e3:.3f} uW, because the workload holds test_scan_en still, "
               f"and its leakage {totals['scan_enable']['leakage'] * 1e3:.3f} uW.")
    out.append("")
    return out


# Clock arrivals
ARRIVAL_CLASSES = {
    "top": [("clk flops", "clk", "flop loop", "all"), ("hand-off loop registers", "clk", "loop", "flop"),
            ("FIFO macro clock pins", "clk", "macro", "flop"), ("partitions' clk pins", "clk", "partition", "flop"),
            ("apb_pclk flops", "apb_pclk", "flop loop", "all")],
    "part": [("clk flops", "clk", "flop loop", "all"), ("register-file clock pins", "clk", "macro", "flop")],
}
CORNERS = ["slow", "typical", "fast"]


def arrival_section(args):
    files = {}
    for entry in args.arrivals:
        level, corner, path = entry.split(":", 2)
        files[(level, corner)] = path
    out = []
    for level, design in (("top", args.top_design), ("part", args.part_design)):
        rows = []
        means = {}
        data = {}
        for corner in CORNERS:
            if (level, corner) not in files:
                raise Failure(f"no arrivals of {design} at the {corner} corner")
            pins = read_table(files[(level, corner)], ["pin", "cell", "clock", "kind", "arrival_ps"])
            for pin in pins:
                pin["arrival"] = number(pin["arrival_ps"], files[(level, corner)])
            others = [pin["pin"] for pin in pins if pin["kind"] == "other"]
            if others:
                raise Failure(f"{files[(level, corner)]}: clock pins of no known class: {others[:3]}")
            data[corner] = pins
        for label, clock, kinds, reference in ARRIVAL_CLASSES[level]:
            row = [label]
            for corner in CORNERS:
                members = [pin for pin in data[corner] if pin["clock"] == clock and pin["kind"] in kinds.split()]
                if not members:
                    raise Failure(f"{design} has no {label} at the {corner} corner")
                values = [pin["arrival"] for pin in members]
                names = ", ".join(sorted({pin["pin"].rsplit("/", 1)[-1] for pin in members}))
                mean = statistics.fmean(values)
                if reference == "all":
                    means[(clock, corner)] = mean
                    row.append(f"{min(values):.1f} to {max(values):.1f}, mean {mean:.1f}")
                else:
                    base = means[(clock, corner)]
                    row.append(f"{min(values):.1f} to {max(values):.1f}, mean {mean:.1f} "
                               f"({min(values) - base:+.1f} to {max(values) - base:+.1f})")
            row[0] = f"{label} ({len(values)}, {names})"
            rows.append(row)
        out.append(f"{design}:")
        out.append("")
        out.append(table(["class", "slow (SS) ps", "typical (TT) ps", "fast (FF) ps"], rows, "llll"))
        out.append("")
    out.append("In brackets, against the mean of the level's clk flops at the same corner. The loop registers "
               "are among the clk flops.")
    out.append("")
    return out


# Scan enable
def scan_section(args):
    runs = {}
    for entry in args.scan_enable:
        corner, flops, path = entry.split(":", 2)
        runs[corner] = (read_table(flops, ["flop", "level", "cell", "late_ps", "early_ps"]),
                        read_table(path, ["instance", "cell", "arrival_ps"]), path)
    for corner in ("slow", "fast"):
        if corner not in runs:
            raise Failure(f"no scan-enable run at the {corner} corner")
    merged = {}
    for corner in ("slow", "fast"):
        for row in runs[corner][0]:
            entry = merged.setdefault(row["flop"], {"level": row["level"], "cell": row["cell"]})
            entry[f"{corner}_late"] = number(row["late_ps"], row["flop"])
            entry[f"{corner}_early"] = number(row["early_ps"], row["flop"])
    incomplete = [name for name, entry in merged.items() if len(entry) != 6]
    if incomplete:
        raise Failure(f"{len(incomplete)} flops are measured at one corner only: {incomplete[:3]}")
    with open(args.scan_out, "w") as file:
        file.write("flop\tlevel\tcell\tslow_late_ps\tslow_early_ps\tfast_late_ps\tfast_early_ps\n")
        for name in sorted(merged):
            entry = merged[name]
            file.write(f"{name}\t{entry['level']}\t{entry['cell']}\t{entry['slow_late']:.2f}\t{entry['slow_early']:.2f}"
                       f"\t{entry['fast_late']:.2f}\t{entry['fast_early']:.2f}\n")
    rows = []
    for corner in ("slow", "fast"):
        for level in ("top", "partition", "both"):
            members = [entry for entry in merged.values() if level in ("both", entry["level"])]
            if not members:
                raise Failure(f"no {level} flop reached by test_scan_en")
            late = [entry[f"{corner}_late"] for entry in members]
            early = [entry[f"{corner}_early"] for entry in members]
            rows.append([corner, level, len(members), f"{min(early):.1f}", f"{max(late):.1f}",
                         f"{statistics.fmean(late):.1f}",
                         sum(1 for value in late if value > 1000.0)])
    out = ["Both levels' netlists with their SPEF, in the shift mode's SDC (its derate and input drivers), with "
           "test_scan_en let go and given an input delay of 0, so that a time is the delay from the port. The "
           "earliest is an early arrival and the rest are late ones, each the worse of rise and fall at the flop's SE "
           "pin.", "",
           table(["corner", "flops", "count", "earliest ps", "latest ps", "mean late ps", "late > 1,000 ps"], rows,
                 "llrrrrr"), ""]
    for corner in ("slow", "fast"):
        cells, path = runs[corner][1:]
        last = cells[-1]
        stages = []
        for cell in cells[:-1]:
            kind = cell["cell"]
            if stages and stages[-1][0] == kind:
                stages[-1][1] += 1
            else:
                stages.append([kind, 1])
        holds = sum(1 for cell in cells[:-1] if re.fullmatch(r"hold\d+", cell["instance"]))
        out.append(f"Latest path, {corner}: {len(cells) - 1} cells in series from the port to {last['instance']}/SE "
                   f"at {number(last['arrival_ps'], 'path'):.1f} ps, {holds} of them hold buffers, in order: "
                   + ", ".join(f"{count} x {kind}" for kind, count in stages) + f". Cell by cell in {path}.")
        out.append("")
    out.append(f"Every flop's arrival at both corners is in {args.scan_out}.")
    out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-design", required=True)
    parser.add_argument("--part-design", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--part-odb", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--hold", nargs=5, action="append", required=True,
                        metavar=("LEVEL", "TSV", "LOG", "NETLIST", "LOG_DIR"))
    parser.add_argument("--loop", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--part-report", required=True)
    parser.add_argument("--part-view", required=True)
    parser.add_argument("--signoff-config", nargs="+", required=True)
    parser.add_argument("--clocks-log", required=True)
    parser.add_argument("--arrivals", nargs="+", required=True, metavar="LEVEL:CORNER:TSV")
    parser.add_argument("--scan-enable", nargs="+", required=True, metavar="CORNER:TSV:PATH")
    parser.add_argument("--scan-out", required=True)
    args = parser.parse_args()
    if os.path.exists(args.out):
        os.remove(args.out)

    sections = [("inputs", lambda: identity(args) + [""] + check_reports(args) + [""])]
    for level, rows, log, netlist, log_dir in args.hold:
        design = args.top_design if level == "top" else args.part_design
        classes = TOP_CLASSES if level == "top" else PART_CLASSES
        loop = args.loop if level == "top" else None
        sections.append((f"hold {level}", lambda design=design, rows=rows, log=log, netlist=netlist, log_dir=log_dir,
                         classes=classes, loop=loop: hold_section(design, rows, log, netlist, log_dir, classes, loop)))
    sections += [("power", lambda: power_section(args)), ("arrivals", lambda: arrival_section(args)),
                 ("scan enable", lambda: scan_section(args))]
    titles = {"hold top": "Hold buffers", "power": f"Power of {args.top_design} by group",
              "arrivals": "Clock arrivals", "scan enable": "test_scan_en arrival, flat"}
    text = [f"Measurements of {args.top_design} and {args.part_design}, from the final databases", ""]
    failed = False
    for name, make in sections:
        try:
            body = make()
        except Failure as failure:
            print(f"measure: {name}: FAIL ({failure})")
            failed = True
            continue
        if name in titles:
            text += [titles[name], "=" * len(titles[name]), ""]
        if name == "hold top":
            text += [RULE + f" Registers go by their submodule, and one named {args.top_design} or "
                     f"{args.part_design} sits in the level's own module.", ""]
        text += body
        print(f"measure: {name}: done")
    if failed:
        sys.exit(1)
    with open(args.out, "w") as file:
        file.write("\n".join(text).rstrip() + "\n")
    print(f"measure: summary in {args.out}")


if __name__ == "__main__":
    main()
