#!/usr/bin/env python3
"""Stand-alone SDC check against the flow's timing report."""

import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys
import threading

TOLERANCE_PS = 0.1
TIME_OUT_S = 1800
FIGURES = ("setup WNS", "TNS", "hold WNS")
NUMBER = r"(-?[0-9.]+(?:e[+-]?[0-9]+)?)"
SUMMARY = re.compile(rf"setup WNS {NUMBER} ps TNS {NUMBER} ps hold WNS {NUMBER} ps timed endpoints ([0-9]+)$")


def read_figures(path):
    with open(path) as file:
        lines = [line.strip() for line in file if line.strip()]
    if len(lines) != 1:
        raise ValueError(f"{path}: expected one summary line, found {len(lines)}")
    match = SUMMARY.search(lines[0])
    if not match:
        raise ValueError(f"{path}: unparsed line: {lines[0]}")
    figures = dict(zip(FIGURES, (float(value) for value in match.groups()[:3])))
    figures["timed endpoints"] = int(match.group(4))
    return figures


def read_signoff_endpoints(report_path, folder, database):
    # The sign-off's timing session lists each endpoint on a 'slack' row of its table, once for each
    # check and path group, so the count is of distinct pins. An early run writes no such rows.
    with open(report_path) as file:
        report = json.load(file)
    with open(database, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    inputs = report.get("inputs") if isinstance(report, dict) else None
    if not isinstance(inputs, dict) or digest not in inputs.values():
        raise ValueError(f"{report_path}: the sign-off did not read {database}")
    path = os.path.join(folder, "sta.tsv")
    pins = set()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min") or not fields[5]:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            pins.add(fields[5])
    if not pins:
        raise ValueError(f"{path}: no slack rows")
    return len(pins)


def read_commands(path):
    # Join continued lines, so that each command is compared whole and in any order
    commands = collections.Counter()
    command = ""
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            if line.endswith("\\"):
                command += line[:-1].strip() + " "
                continue
            command += line.strip()
            if command:
                commands[command] += 1
            command = ""
    if command:
        raise ValueError(f"{path}: the last command is continued past the end")
    if not commands:
        raise ValueError(f"{path}: no constraints")
    return commands


def run_session(args, result):
    # Read the SDC in a fresh session, with the environment of the Makefile, and stop it at the time-out
    environment = dict(os.environ, CHECK_CORNER=args.corner, CHECK_SDC=args.sdc, CHECK_RESULT=result,
                       CHECK_DATABASE=args.database, CHECK_SPEF=args.spef)
    command = [args.openroad, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
               "flow/sdc_check.tcl"]
    with open(args.log, "w") as log:
        session = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(TIME_OUT_S, session.kill)
        timer.start()
        for line in session.stdout:
            log.write(line)
            if line.startswith("sdc-check:") or "ERROR" in line or line.startswith("Error"):
                print(line.rstrip(), flush=True)
        status = session.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    if timed_out:
        raise ValueError(f"the OpenROAD session timed out after {TIME_OUT_S} s")
    if status != 0:
        raise ValueError(f"the OpenROAD session ended with status {status}; see {args.log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="mode and corner, as in func_ss")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--flow-summary", required=True, help="the flow's timing summary of the same layout")
    parser.add_argument("--flow-dump", required=True, help="the constraints as the flow's session read them")
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder for the same layout")
    parser.add_argument("--output", required=True, help="prefix of the check's own files")
    parser.add_argument("--log", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    print(f"sdc-check: {args.label}: {args.sdc} against {args.flow_summary}", flush=True)

    # Run the session
    result = args.output + ".txt"
    for path in (result, args.output + ".sdc"):
        if os.path.exists(path):
            os.remove(path)
    run_session(args, result)

    # Compare the worst slacks
    failed = False
    flow = read_figures(args.flow_summary)
    check = read_figures(result)
    for figure in FIGURES:
        difference = check[figure] - flow[figure]
        verdict = "PASS" if abs(difference) <= TOLERANCE_PS else "FAIL"
        failed |= verdict == "FAIL"
        print(f"sdc-check: {verdict} {args.label} {figure}: flow {flow[figure]:.1f} ps, "
              f"stand-alone {check[figure]:.3f} ps, difference {difference:+.3f} ps")

    # Compare the timed endpoints with the sign-off's
    folder = os.path.join(args.signoff, "timing", args.mode, args.corner.upper())
    try:
        signoff = read_signoff_endpoints(os.path.join(args.signoff, "report.json"), folder, args.database)
    except (OSError, ValueError) as error:
        failed = True
        print(f"sdc-check: FAIL {args.label} timed endpoints: the sign-off's count cannot be read: {error}")
    else:
        counts = (signoff, flow["timed endpoints"], check["timed endpoints"])
        verdict = "PASS" if len(set(counts)) == 1 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"sdc-check: {verdict} {args.label} timed endpoints: sign-off {counts[0]}, flow {counts[1]}, "
              f"stand-alone {counts[2]}")

    # Compare the constraints as each session read them
    flow_commands = read_commands(args.flow_dump)
    check_commands = read_commands(args.output + ".sdc")
    missing = flow_commands - check_commands
    extra = check_commands - flow_commands
    if missing or extra:
        failed = True
        print(f"sdc-check: FAIL {args.label} constraints: {sum(missing.values())} of the flow's "
              f"{sum(flow_commands.values())} missing, {sum(extra.values())} not in the flow's")
        for command in list(missing)[:5]:
            print(f"  flow only:        {command[:160]}")
        for command in list(extra)[:5]:
            print(f"  stand-alone only: {command[:160]}")
    else:
        print(f"sdc-check: PASS {args.label} constraints: the same {sum(flow_commands.values())} "
              "commands as in the flow's session")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"sdc-check: FAIL {error}")
        sys.exit(1)
