#!/usr/bin/env python3
import argparse
import gzip
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNER_NAMES = {"slow": "SS", "fast": "FF", "typical": "TT"}
FIGURE = re.compile(r"^(\S+) (-?[0-9.]+|none)$")
CHECK = "flat timing"


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


def corner_path(pattern, corner):
    return pattern.format(corner=corner, CORNER=CORNER_NAMES[corner])


def liberty_files(list_file, work):
    """The corner's Liberty files, with the clock gates' enable condition taken
    off their clock arcs.

    OpenSTA passes no rising edge through an ICG whose arc carries that
    condition while ENA or SE is held by case analysis, so the registers behind
    every clock gate would go untimed in shift mode."""
    paths = []
    for path in read_list(list_file):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        if "clock_gating_integrated_cell" not in text:
            paths.append(path)
            continue
        fixed = re.sub(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n', "", text, flags=re.M)
        copy = work / "liberty" / Path(path).name.removesuffix(".gz")
        copy.parent.mkdir(parents=True, exist_ok=True)
        if not copy.exists() or copy.read_text() != fixed:
            copy.write_text(fixed)
        paths.append(str(copy))
    return paths


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def run_session(work, tag, settings, scripts, command, cpu, timeout):
    """One tool session: the settings as Tcl variables, then the scripts."""
    lines = [f"set {name} {tcl_list(value) if isinstance(value, list) else '{' + str(value) + '}'}"
             for name, value in settings.items()]
    lines += [f"source {script}" for script in scripts]
    session = work / f"{tag}.tcl"
    session.write_text("\n".join(lines) + "\n")
    log = work / f"{tag}.log"
    pinned = ["taskset", "-c", str(cpu)] if cpu is not None else []
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(pinned + shlex.split(command) + [str(session)], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"{tag}: timed out after {timeout} s (see {log})"
    print(f"session {tag}: {time.time() - start:.0f} s")
    if status != 0:
        return f"{tag}: the session ended with {status} (see {log})"
    errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
    if errors:
        return f"{tag}: {errors[0]} (see {log})"
    return None


def read_figures(path, done_key):
    if not path.exists():
        return None, f"{path} missing"
    figures = {}
    for line in path.read_text().splitlines():
        match = FIGURE.match(line)
        if not match:
            return None, f"{path}: unparsed line '{line}'"
        figures[match.group(1)] = match.group(2)
    if done_key not in figures:
        return None, f"{path} ends before {done_key}"
    return figures, None


def add_design_arguments(parser):
    parser.add_argument("--top", default="skua_rs")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path, {corner} or {CORNER} stand for the corner")
    parser.add_argument("--block", default="filter_bank")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--instances", nargs="+", default=["u_bank0", "u_bank1", "u_bank2", "u_bank3"])
    parser.add_argument("--sdc", default="constraints/{top}.{mode}.sdc")
    parser.add_argument("--liberty", nargs="+", default=["slow=build/tech/liberty_ss.txt", "fast=build/tech/liberty_ff.txt"])
    parser.add_argument("--command", default="sta -no_splash -exit")
    parser.add_argument("--cpus", default="", help="comma-separated CPUs, one session each")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--out", default="build/analysis/flat")


def session_settings(args, mode, corner, work, tasks):
    libraries = dict(item.split("=", 1) for item in args.liberty)
    if corner not in libraries:
        fail(f"no Liberty list for the {corner} corner")
    parasitics = [["", corner_path(args.top_spef, corner)]]
    parasitics += [[instance, corner_path(args.block_spef, corner)] for instance in args.instances]
    inputs = [args.top_netlist, args.block_netlist, libraries[corner]] + [path for _, path in parasitics]
    sdc = args.sdc.format(top=args.top, mode=mode)
    inputs.append(sdc)
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        fail(f"{mode} {corner}: missing {' '.join(missing)}")
    return {
        "flat_liberty": liberty_files(libraries[corner], work),
        "flat_netlists": [args.block_netlist, args.top_netlist],
        "flat_top": args.top,
        "flat_instances": args.instances,
        "flat_parasitics": [item for pair in parasitics for item in pair],
        "flat_sdc": sdc,
        "flat_mode": mode,
        "flat_corner": corner,
        "flat_out": str(work),
        "flat_tasks": tasks,
    }


def run_all(sessions, args):
    """Sessions (work, tag, settings, scripts[, command]) side by side, one on
    each CPU of --cpus, in the timer of --command unless they name their own."""
    cpus = [cpu for cpu in args.cpus.split(",") if cpu] or [None]
    with ThreadPoolExecutor(max_workers=len(cpus)) as pool:
        futures = [pool.submit(run_session, *session[:4], session[4] if len(session) > 4 else args.command,
                               cpus[index % len(cpus)], args.timeout)
                   for index, session in enumerate(sessions)]
        return [future.result() for future in futures]


def main():
    parser = argparse.ArgumentParser()
    add_design_arguments(parser)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()

    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            tag = f"{mode}_{corner}"
            (work / f"{tag}.figures").unlink(missing_ok=True)
            settings = session_settings(args, mode, corner, work, ["timing"])
            sessions.append((work, tag, settings, ["scripts/flat_timing.tcl"]))
    errors = [error for error in run_all(sessions, args) if error]

    misses = []
    lines = []
    for mode in args.modes:
        for corner in args.corners:
            tag = f"{mode}_{corner}"
            figures, error = read_figures(work / f"{tag}.figures", f"flat_done_{tag}")
            if error:
                errors.append(error)
                continue
            for key, value in figures.items():
                if not key.startswith("flat_done_"):
                    lines.append(f"{key} {value}")
            for check in ("setup", "hold"):
                for key in (f"flat_{check}_wns_ps_{tag}", f"flat_{check}_boundary_wns_ps_{tag}"):
                    if key not in figures:
                        errors.append(f"{tag}: no {key}")
                    elif float(figures[key]) < 0:
                        misses.append(f"{key} {figures[key]} below 0")
            unannotated = figures.get(f"flat_unannotated_drivers_{tag}")
            if unannotated is None:
                errors.append(f"{tag}: no annotation count")
            elif int(unannotated) > 0:
                misses.append(f"{tag}: {unannotated} drivers without extracted parasitics "
                              f"(see {work}/{tag}.annotation.rpt)")

    (work / "figures.txt").write_text("".join(line + "\n" for line in lines))
    for line in lines:
        print(line)
    for problem in errors + misses:
        print(f"flat timing: FAIL {problem}")
    if errors or misses:
        sys.exit(1)
    print("flat timing: PASS")


if __name__ == "__main__":
    main()
