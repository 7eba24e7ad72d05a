#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SESSION = Path(__file__).with_name("handoff_timing.tcl")


def files(words):
    """Paths, where @LIST stands for the paths listed in LIST."""
    paths = []
    for word in words:
        if word.startswith("@"):
            listing = Path(word[1:])
            if not listing.is_file():
                raise FileNotFoundError(listing)
            paths += listing.read_text().split()
        else:
            paths.append(word)
    return paths


def corner_files(pairs):
    found = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        if not path:
            sys.exit(f"handoff_check: '{pair}' is not CORNER=PATH")
        found.setdefault(corner, []).append(path)
    return found


def run_session(arguments, mode, corner):
    work = Path(arguments.work) / f"{mode}_{corner}"
    work.mkdir(parents=True, exist_ok=True)
    inputs = {
        "CHECK_TOP": arguments.top,
        "CHECK_BLOCKS": " ".join(arguments.blocks),
        "CHECK_LEF": " ".join(files(arguments.lef)),
        "CHECK_LIBERTY": " ".join(files(arguments.liberty[corner])),
        "CHECK_NETLIST": arguments.netlist,
        "CHECK_SPEF": arguments.spef.replace("{corner}", corner),
        "CHECK_SDC": arguments.sdc.replace("{mode}", mode).replace("{corner}", corner),
    }
    missing = [path for key in ("CHECK_LEF", "CHECK_LIBERTY", "CHECK_NETLIST", "CHECK_SPEF", "CHECK_SDC")
               for path in inputs[key].split() if not Path(path).is_file()]
    if missing:
        return [f"FAIL {mode} {corner}: missing {missing[0]}"], {}
    if any(path.endswith(".odb") for path in inputs["CHECK_LEF"].split() + [inputs["CHECK_NETLIST"]]):
        return [f"FAIL {mode} {corner}: the session must read no database"], {}
    log = work / "session.log"
    command = shlex.split(arguments.command) + [str(SESSION)]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    env={**os.environ, **inputs}, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        return [f"FAIL {mode} {corner}: the session took over {arguments.timeout} s ({log})"], {}
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if re.match(r"(PASS|FAIL) (view|parasitics)", line)]
    lines = [f"{line.split(' ', 1)[0]} {mode} {corner}: {line.split(' ', 1)[1]}" for line in lines]
    slacks = {check: float(value) for check, value in re.findall(r"^SLACK (setup|hold) (-?[\d.]+)$", text, re.M)}
    faults = re.search(r"^VIEW FAULTS (\d+)$", text, re.M)
    if status != 0 or not faults or len(slacks) != 2:
        errors = [line for line in text.splitlines() if re.search(r"Error|ERROR", line)][:3]
        lines.append(f"FAIL {mode} {corner}: the session ended with status {status} before its report "
                     f"({log}) {' / '.join(errors)}")
        return lines, {}
    return lines, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--blocks", nargs="+", required=True, help="cells whose LEF and Liberty must agree")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=PATH or CORNER=@LIST")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="path with {corner}")
    parser.add_argument("--sdc", required=True, help="path with {mode} and {corner}")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--command", required=True, help="timer command line")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    arguments.liberty = corner_files(arguments.liberty)

    report_path = Path(arguments.report)
    try:
        figures = json.loads(report_path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL cannot read sign-off's figures from {report_path}: {error}")

    failed = False
    jobs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    for mode, corner in jobs:
        if corner not in arguments.liberty:
            print(f"FAIL {mode} {corner}: no Liberty given for {corner}")
            failed = True
    if failed:
        sys.exit(1)

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda job: run_session(arguments, *job), jobs))

    print(f"slack against sign-off ({report_path}), tolerance {arguments.tolerance:.1f} ps")
    for (mode, corner), (lines, slacks) in zip(jobs, results):
        for line in lines:
            print(line)
            failed |= line.startswith("FAIL")
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                print(f"FAIL {check} {mode} {corner}: sign-off's report has no {key}")
                failed = True
                continue
            if check not in slacks:
                print(f"FAIL {check} {mode} {corner}: no slack from the session")
                failed = True
                continue
            reference = figures[key] * 1000.0
            difference = slacks[check] - reference
            verdict = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {check} {mode} {corner}: {slacks[check]:+.1f} ps, sign-off {reference:+.1f} ps, "
                  f"difference {difference:+.1f} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
