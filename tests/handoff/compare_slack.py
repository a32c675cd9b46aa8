#!/usr/bin/env python3
"""Hand-off slack against sign-off"""

import argparse
import hashlib
import json
import pathlib
import re
import sys

TOLERANCE_NS = 0.002

READ_LINE = re.compile(r"^handoff: (\S+) (\S+) read (\S+) and (\S+)$")
SLACK_LINE = re.compile(r"^worst slack (max|min) (-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)$")
UNANNOTATED_LINE = re.compile(r"^handoff: (\d+) loaded nets without parasitics$")


def read_log(path, problems):
    """Return the mode, corner and slack figures of one timing log."""
    if not path.is_file():
        problems.append(f"{path}: no log")
        return None
    found = {"slack": {}, "unannotated": None, "read": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith(("Warning", "Error", "HANDOFF STA FAIL")):
            problems.append(f"{path.name}:{number}: {line}")
            continue
        if match := READ_LINE.match(line):
            found["read"] = match.groups()
        elif match := SLACK_LINE.match(line):
            side = "setup" if match.group(1) == "max" else "hold"
            if side in found["slack"]:
                problems.append(f"{path.name}:{number}: a second worst {side} slack")
            found["slack"][side] = float(match.group(2))
        elif line.startswith("worst slack"):
            problems.append(f"{path.name}:{number}: cannot read '{line}'")
        elif match := UNANNOTATED_LINE.match(line):
            found["unannotated"] = int(match.group(1))
    if found["read"] is None:
        problems.append(f"{path.name}: the views were not read")
        return None
    mode, corner = found["read"][:2]
    for side in ("setup", "hold"):
        if side not in found["slack"]:
            problems.append(f"{path.name}: no worst {side} slack")
    if found["unannotated"] is None:
        problems.append(f"{path.name}: no count of nets without parasitics")
    elif found["unannotated"]:
        problems.append(f"{path.name}: {found['unannotated']} loaded nets without parasitics")
    return mode, corner, found["slack"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--def", dest="layout", help="DEF of the layout that the views come from")
    parser.add_argument("--cases", required=True, help="MODE:CORNER pairs that must be present")
    parser.add_argument("logs", nargs="+", help="timing logs of the hand-off views")
    arguments = parser.parse_args()

    problems = []
    report_path = pathlib.Path(arguments.report)
    figures = {}
    if not report_path.is_file():
        problems.append(f"{report_path}: no sign-off report")
    else:
        try:
            report = json.loads(report_path.read_text())
            figures = report["figures"]
        except (ValueError, KeyError) as error:
            problems.append(f"{report_path}: cannot read its figures ({error})")
            report = {}
        if arguments.layout:
            signed = report.get("inputs", {}).get(arguments.layout)
            if signed is None:
                problems.append(f"{report_path}: the sign-off run did not read {arguments.layout}")
            elif not pathlib.Path(arguments.layout).is_file():
                problems.append(f"{arguments.layout}: no layout")
            elif signed != sha256(arguments.layout):
                problems.append(f"{report_path}: the sign-off run timed another {arguments.layout}")

    measured = {}
    for log in arguments.logs:
        result = read_log(pathlib.Path(log), problems)
        if result:
            mode, corner, slack = result
            if (mode, corner) in measured:
                problems.append(f"{log}: {mode} {corner} is timed twice")
            measured[(mode, corner)] = slack

    cases = [tuple(case.split(":")) for case in arguments.cases.split()]
    for case in set(measured) - set(cases):
        problems.append(f"{case[0]} {case[1]} was not asked for")

    print(f"{'mode':8} {'corner':6} {'check':5} {'sign-off ns':>12} {'hand-off ns':>12} {'diff ps':>8}")
    compared = 0
    within = 0
    for mode, corner in cases:
        for side in ("setup", "hold"):
            name = f"{side}_slack_{mode}_{corner}_ns"
            reference = figures.get(name)
            value = measured.get((mode, corner), {}).get(side)
            if not isinstance(reference, (int, float)):
                problems.append(f"the sign-off report has no figure {name}")
            if value is None:
                problems.append(f"no hand-off {side} slack for {mode} {corner}")
            if not isinstance(reference, (int, float)) or value is None:
                print(f"{mode:8} {corner:6} {side:5} {reference if reference is not None else '-':>12} "
                      f"{value if value is not None else '-':>12} {'-':>8}")
                continue
            difference = value - reference
            flag = "" if abs(difference) <= TOLERANCE_NS else "  over 2 ps"
            print(f"{mode:8} {corner:6} {side:5} {reference:12.6f} {value:12.6f} {difference * 1000:8.3f}{flag}")
            if flag:
                problems.append(f"{name}: hand-off {value:.6f} ns, sign-off {reference:.6f} ns")
            else:
                within += 1
            compared += 1

    for problem in problems:
        print(f"FAIL {problem}")
    if problems or compared == 0:
        print(f"HANDOFF SDC FAIL: {len(problems)} problems, {within} of {compared} figures within 2 ps")
        return 1
    print(f"HANDOFF SDC PASS: {within} of {compared} figures within 2 ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
