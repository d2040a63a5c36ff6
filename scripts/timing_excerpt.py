#!/usr/bin/env python3
# ============================================================================
# timing_excerpt.py : worst setup and hold paths of a sign-off run
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")

NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(rf"^\s+(?:{NUMBER}\s+){{1,5}}(?P<text>\S.*)$")
ROW_TEXTS = [re.compile(pattern) for pattern in (
    r"^[\^v] \S+ \([^)]*\)$",
    r"^(?:[\^v] )?(?:input|output) external delay$",
    r"^clock \S+ \((?:rise|fall) edge\)$",
    r"^clock (?:source latency|network delay \((?:propagated|ideal)\)|uncertainty|reconvergence pessimism)$",
    r"^library (?:setup|hold|recovery|removal) time$",
    r"^(?:max|min)_delay$",
    r"^data (?:arrival|required) time$",
)]
SLACK = re.compile(rf"^\s+(?P<slack>{NUMBER})\s+slack \((?:MET|VIOLATED)\)$")
POINT = re.compile(r"^(?P<kind>Startpoint|Endpoint): (?P<name>\S+)(?: \((?P<note>[^)]*)\))?$")
FIELD = re.compile(r"^Path (?P<field>Group|Type): (?P<value>.+)$")
NOTE = re.compile(r"^\s+\((?P<note>[^)]*)\)$")
MESSAGE = re.compile(r"^\[(?:WARNING|INFO) [A-Z]+-\d+\] ")
HEADER = re.compile(r"^\s*Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")


class ReportError(Exception):
    pass


def parse_report(path):
    if not path.is_file():
        raise ReportError(f"{path}: report missing")
    paths = []
    current = None
    last_point = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip() or MESSAGE.match(line) or HEADER.match(line) or RULE.match(line):
            continue

        point = POINT.match(line)
        if point:
            if point["kind"] == "Startpoint":
                if current is not None:
                    raise ReportError(f"{where}: path without a slack line before it")
                current = {"line": number}
            elif current is None:
                raise ReportError(f"{where}: endpoint without a startpoint")
            current[point["kind"]] = point["name"]
            current[point["kind"] + " note"] = point["note"] or ""
            last_point = point["kind"]
            continue

        note = NOTE.match(line)
        if note and current is not None and last_point:
            current[last_point + " note"] = note["note"]
            last_point = None
            continue

        field = FIELD.match(line)
        if field and current is not None:
            current[field["field"]] = field["value"]
            continue

        slack = SLACK.match(line)
        if slack and current is not None:
            missing = [key for key in ("Startpoint", "Endpoint", "Group", "Type") if key not in current]
            if missing:
                raise ReportError(f"{where}: path of line {current['line']} has no {', '.join(missing)}")
            current["slack"] = float(slack["slack"])
            paths.append(current)
            current = None
            continue

        row = ROW.match(line)
        if row and current is not None and any(text.match(row["text"]) for text in ROW_TEXTS):
            continue

        raise ReportError(f"{where}: cannot parse: {line.strip()}")

    if current is not None:
        raise ReportError(f"{path}: path of line {current['line']} has no slack line")
    return sorted(paths, key=lambda path: path["slack"])


def unit(name, note):
    if "port" in note:
        return "port"
    match = re.match(r"^(u_[A-Za-z0-9_]+)[.$]", name)
    return match[1] if match else "top"


def path_units(path):
    start = unit(path["Startpoint"], path["Startpoint note"])
    end = unit(path["Endpoint"], path["Endpoint note"])
    return start, end


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def excerpt(report, mode, corner, check, count):
    paths = report[:count]
    rows = []
    for path in paths:
        start, end = path_units(path)
        rows.append([
            f"``{path['Startpoint']}``",
            f"``{path['Endpoint']}``",
            start if start == end else f"{start} to {end}",
            path["Group"],
            f"{path['slack']:+.4f}",
        ])
    words = {10: "ten", 5: "five"}.get(count, str(count))
    print(f"The {words} worst {check} paths of mode {mode} at corner {corner} are listed below.\n")
    print(table(rows, ["Startpoint", "Endpoint", "Unit", "Group", "Slack (ns)"]))
    groups = {}
    for path in report:
        groups[path["Group"]] = groups.get(path["Group"], 0) + 1
    if len(groups) == 1:
        held = f"{len(report)} paths, all of group {next(iter(groups))}"
    elif len(set(groups.values())) == 1:
        held = f"{len(report)} paths, {next(iter(groups.values()))} of each path group"
    else:
        held = f"{len(report)} paths ({', '.join(f'{size} {group}' for group, size in sorted(groups.items()))})"
    print(f"\nThe report holds {held}, so a group's paths beyond these are not seen.")
    if len(report) < count:
        print(f"It holds fewer paths than the {count} asked.")
    print()


# Max-delay paths are bound by their own limit, not by the clock period
def period_limit(report):
    bound = [path for path in report if path["Group"] != "path delay"]
    if not bound:
        return "no path of the report is bound by the clock period"
    worst = bound[0]
    start, end = path_units(worst)
    return (f"{start} to {end}, ``{worst['Startpoint']}`` to ``{worst['Endpoint']}`` "
            f"({worst['Group']}), slack {worst['slack']:+.4f} ns")


def corner_folder(mode_folder, corner):
    found = sorted(mode_folder.glob(f"{corner}_*"))
    if len(found) != 1:
        raise ReportError(f"{mode_folder}: expected one {corner} corner folder, found {len(found)}")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Print the worst setup and hold paths of a sign-off run.")
    parser.add_argument("run", type=Path, help="sign-off run folder, such as build/signoff/final")
    parser.add_argument("--setup", type=int, default=10)
    parser.add_argument("--hold", type=int, default=5)
    arguments = parser.parse_args()

    timing = arguments.run / "timing"
    modes = sorted(folder for folder in timing.glob("*") if folder.is_dir())
    if not modes:
        print(f"timing_excerpt: no mode folder in {timing}", file=sys.stderr)
        return 1

    try:
        reports = {}
        for mode in modes:
            for corner in CORNERS:
                folder = corner_folder(mode, corner)
                for check in ("setup", "hold"):
                    reports[mode.name, corner, check] = (folder.name, parse_report(folder / f"{check}.rpt"))
    except ReportError as error:
        print(f"timing_excerpt: {error}", file=sys.stderr)
        return 1

    for mode in modes:
        title = f"Mode {mode.name}"
        print(f"{title}\n{'-' * len(title)}\n")
        corner_name, slow_setup = reports[mode.name, "slow", "setup"]
        print(f"Period limit at {corner_name}: {period_limit(slow_setup)}.\n")
        for corner in CORNERS:
            for check, count in (("setup", arguments.setup), ("hold", arguments.hold)):
                corner_name, report = reports[mode.name, corner, check]
                excerpt(report, mode.name, corner_name, check, count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
