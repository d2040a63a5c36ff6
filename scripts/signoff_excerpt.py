#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py : group lines and verdicts of sign-off logs
# ============================================================================
"""Cuts the group lines, their notes and fail items, and the verdict of each
sign-off log given, each under a title, into one excerpt for the run
records. Lines are cut at 180 characters, and the reason of an open item
(the text from '[open:') is left out. The lock group is left out."""
import argparse
import re
import sys

GROUP = re.compile(r"^(PASS|FAIL|OPEN|N/A|ERROR)\s+(\S+)")
WIDTH = 180


def excerpt(path):
    lines = []
    keep = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            group = GROUP.match(line)
            if group:
                keep = group.group(2) != "lock"
            elif line.startswith("SIGNOFF ") or line.startswith("figures:"):
                keep = True
            elif not line.startswith("        "):
                keep = False
                continue
            if keep:
                line = re.sub(r"\s*\[open:.*$", " [open, reason left out]", line)
                lines.append(line[:WIDTH])
    if not any(line.startswith("SIGNOFF ") for line in lines):
        sys.exit(f"signoff_excerpt: no verdict in {path}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--header", required=True, help="file holding the excerpt's opening text")
    parser.add_argument("runs", nargs="+", help="TITLE=LOG pairs, in order")
    args = parser.parse_args()
    with open(args.header) as header:
        out = [header.read().rstrip("\n"), ""]
    for run in args.runs:
        title, path = run.split("=", 1)
        out.append(f"== {title}")
        out.extend(excerpt(path))
        out.append("")
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    main()
