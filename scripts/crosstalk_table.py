#!/usr/bin/env python3
"""Gather the crosstalk runs into a CSV and an reStructuredText table."""

import argparse
import json
import re
import sys
from pathlib import Path

# Sessions of one mode: check, corner, coupling factor
SESSIONS = [("setup", "SS", "1"), ("setup", "SS", "2"), ("hold", "FF", "1"), ("hold", "FF", "0")]

# Factor 1 must give sign-off's own slack within this much (ps)
TOLERANCE_PS = 1.0

COLUMNS = ["level", "mode", "setup_SS_1_ps", "setup_SS_2_ps", "setup_change_ps", "signoff_setup_SS_ps",
           "hold_FF_1_ps", "hold_FF_0_ps", "hold_change_ps", "signoff_hold_FF_ps", "run_time_s"]


def read_section(folder, mode, check, corner, factor, failures):
    stem = folder / f"{mode}_{corner}_{factor}"
    status = stem.with_suffix(".status")
    text_file = stem.with_suffix(".txt")
    log = stem.with_suffix(".log")
    if not status.exists():
        failures.append(f"{stem}: not run")
        return None, 0, ""
    text = text_file.read_text() if text_file.exists() else ""
    failed = status.read_text().strip() != "0"
    if failed:
        lines = [line for line in log.read_text().splitlines() if line.startswith("FAIL")] if log.exists() else []
        failures.append(lines[0][5:] if lines else f"{stem}: exit {status.read_text().strip()}, see {log}")
    slack = re.search(rf"^worst {check} slack: (-?[0-9.]+) ps$", text, re.M)
    seconds = re.search(r"^run time: (\d+) s$", text, re.M)
    if not slack or not seconds:
        if not failed:
            failures.append(f"{stem}: no worst {check} slack or run time in {text_file}")
        return None, 0, text
    return float(slack.group(1)), int(seconds.group(1)), text


def signoff_figures(folder, failures):
    if folder == "-":
        return None, ""
    report = Path(folder) / "report.json"
    if not report.exists():
        failures.append(f"{report} is missing")
        return None, ""
    data = json.loads(report.read_text())
    return data["figures"], f"sign-off run {folder}: {data['verdict']}"


def level_rows(name, folder, modes, signoff, failures, notes):
    folder = Path(folder)
    figures, verdict = signoff_figures(signoff, failures)
    if verdict:
        notes.append(verdict)
    rows = []
    sections = []
    for mode in modes.split():
        row = {"level": name, "mode": mode}
        seconds = 0
        for check, corner, factor in SESSIONS:
            slack, took, text = read_section(folder, mode, check, corner, factor, failures)
            row[f"{check}_{corner}_{factor}_ps"] = slack
            seconds += took
            sections.append(text or f"== {check}, mode {mode}, corner {corner}, coupling factor {factor}: no section\n")
        row["run_time_s"] = seconds
        for check, corner, before, after in [("setup", "SS", "1", "2"), ("hold", "FF", "1", "0")]:
            first, second = row[f"{check}_{corner}_{before}_ps"], row[f"{check}_{corner}_{after}_ps"]
            row[f"{check}_change_ps"] = None if first is None or second is None else second - first
            key = f"{check}_slack_{mode}_{corner}_ns"
            if figures is None:
                row[f"signoff_{check}_{corner}_ps"] = None
                continue
            if key not in figures:
                failures.append(f"{signoff}: no figure {key}")
                row[f"signoff_{check}_{corner}_ps"] = None
                continue
            own = figures[key] * 1000
            row[f"signoff_{check}_{corner}_ps"] = own
            if first is not None and abs(first - own) > TOLERANCE_PS:
                failures.append(f"{name} {mode}: {check} at factor 1 is {first:.2f} ps and sign-off's {own:.2f} ps")
        rows.append(row)
    (folder / "report.txt").write_text("\n".join(section.rstrip() + "\n" for section in sections))
    return rows


def read_listed(path, failures):
    """Listed misses: level, mode, check, the least slack allowed in ps, and the reason."""
    listed = {}
    if path is None:
        return listed
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(",", 4)]
        if len(fields) != 5 or fields[2] not in ("setup", "hold") or not fields[4]:
            failures.append(f"{path}:{number}: not level, mode, setup or hold, least slack, reason")
            continue
        try:
            listed[tuple(fields[:3])] = (float(fields[3]), fields[4])
        except ValueError:
            failures.append(f"{path}:{number}: {fields[3]} is no slack in ps")
    return listed


def judge(rows, listed, failures, notes):
    """A negative estimate fails unless it is listed and no worse than its listed figure."""
    for row in rows:
        for check, column in (("setup", "setup_SS_2_ps"), ("hold", "hold_FF_0_ps")):
            slack = row[column]
            key = (row["level"], row["mode"], check)
            if slack is None:
                continue
            if slack >= 0:
                if key in listed:
                    notes.append(f"listed {' '.join(key)} now meets: {slack:.1f} ps")
                continue
            if key not in listed:
                failures.append(f"{' '.join(key)}: {slack:.1f} ps, not among the listed misses")
            elif slack < listed[key][0]:
                failures.append(f"{' '.join(key)}: {slack:.1f} ps, below its listed {listed[key][0]:.1f} ps")
            else:
                notes.append(f"listed miss {' '.join(key)}: {slack:.1f} ps (listed at {listed[key][0]:.1f}): {listed[key][1]}")
        for check, column in (("setup", "setup_SS_1_ps"), ("hold", "hold_FF_1_ps")):
            if row[column] is not None and row[column] < 0:
                failures.append(f"{row['level']} {row['mode']}: {check} at factor 1 is {row[column]:.1f} ps")


def cell(value):
    if value is None:
        return "n/a"
    if isinstance(value, float):
        return f"{value:.1f}"
    return str(value)


def write_rst(rows, path, levels):
    heads = ["Level", "Mode", "Setup SS x1", "Setup SS x2", "Change", "Sign-off setup",
             "Hold FF x1", "Hold FF x0", "Change", "Sign-off hold", "Time (s)"]
    body = [[cell(row[column]) for column in COLUMNS] for row in rows]
    widths = [max(len(text) for text in [head] + [line[at] for line in body]) for at, head in enumerate(heads)]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/crosstalk_table.py from {', '.join(levels)}; do not edit.", "", rule,
             " ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines += [rule, "",
              "Slacks are in ps. The x2 and x0 columns ground the coupling capacitance at twice and at none",
              "of its extracted value, on clock nets too, so they are estimates and not bounds. Sign-off's",
              "own figures come from its report of the same run, and the flat unit has none.", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "FOLDER", "MODES", "SIGNOFF"),
                        help="a level's runs, its modes, and its sign-off folder or -")
    parser.add_argument("--out", required=True, help="folder for crosstalk.csv and crosstalk.rst")
    parser.add_argument("--listed", help="CSV of listed misses, which a negative estimate must be among")
    args = parser.parse_args()

    failures = []
    notes = []
    rows = []
    listed = read_listed(args.listed, failures)
    for name, folder, modes, signoff in args.level:
        rows += level_rows(name, folder, modes, signoff, failures, notes)
    judge(rows, listed, failures, notes)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    levels = [folder for _, folder, _, _ in args.level]
    with open(out / "crosstalk.csv", "w") as stream:
        stream.write(f"# Generated by scripts/crosstalk_table.py from {', '.join(levels)}\n")
        stream.write(",".join(COLUMNS) + "\n")
        for row in rows:
            stream.write(",".join("" if row[column] is None else
                                  f"{row[column]:.2f}" if isinstance(row[column], float) else str(row[column])
                                  for column in COLUMNS) + "\n")
    write_rst(rows, out / "crosstalk.rst", levels)

    print((out / "crosstalk.rst").read_text())
    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS crosstalk estimate of {', '.join(name for name, _, _, _ in args.level)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
