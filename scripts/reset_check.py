#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

LEVELS = {
    "skua_rs": {"design": "design.json", "bench": "tests/reset/skua_rs_reset_tb.sv"},
    "filter_bank": {"design": "designs/filter_bank.json", "bench": "tests/reset/filter_bank_reset_tb.sv"},
}
MODELS = ["models/fakeram_256x128.v", "models/fakeregfile_64x64.v"]
CELL_MODELS = "models/cells"
TIMEOUT = 600


def fail(message, level):
    print(f"FAIL {message}")
    print(f"reset check {level}: FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of a level's RTL.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", help="patch applied to a copy of the RTL before the run")
    parser.add_argument("--design", help="design JSON of the level, if not the checkout's own")
    args = parser.parse_args()

    level = args.level
    simulator = os.environ.get("CHECK_SIMULATOR", "").strip()
    if not simulator:
        return fail("CHECK_SIMULATOR is not set (tools/checks.mk sets it)", level)
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    design = json.loads(Path(args.design or LEVELS[level]["design"]).read_text())
    sources = list(design["files"])
    cells = sorted(str(path) for path in Path(CELL_MODELS).glob("*.v"))
    if not cells:
        return fail(f"no cell models in {CELL_MODELS}", level)
    for path in sources + MODELS + [LEVELS[level]["bench"]]:
        if not Path(path).exists():
            return fail(f"{path} missing", level)

    if args.fault:
        copy = work / "source"
        for path in sources:
            (copy / path).parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(path, copy / path)
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "-d", str(copy), "-i", str(Path(args.fault).resolve())],
                                capture_output=True, text=True)
        (work / "patch.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            return fail(f"{args.fault} does not apply (see {work / 'patch.log'})", level)
        sources = [str(copy / path) for path in sources]
        print(f"fault: {args.fault} applied to a copy of the RTL")

    files = sources + MODELS + cells + [LEVELS[level]["bench"]]
    (work / "files.f").write_text("\n".join(files) + "\n")
    bench = Path(LEVELS[level]["bench"]).stem
    command = shlex.split(simulator) + ["-f", str(work / "files.f"), "--top", bench]
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    log = work / "simulation.log"
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return fail(f"simulation did not end within {TIMEOUT} s (see {log})", level)
    seconds = time.time() - start

    text = log.read_text(errors="replace")
    unknown = [line.strip() for line in text.splitlines() if line.startswith("RESET unknown")]
    summary = re.search(r"^RESET summary level=(\S+) cycles=(\d+) .*violations=(\d+).*$", text, re.M)
    for line in unknown:
        print(line)
    if not summary or summary.group(1) != level:
        return fail(f"no summary from the bench, status {status} (see {log})", level)
    print(summary.group(0))
    print(f"simulation {seconds:.1f} s")
    if not re.search(r"^RESET start unknown=1$", text, re.M):
        return fail("the outputs were known before the first clock edge, so the run did not start from X", level)
    if int(summary.group(3)) != 0:
        return fail(f"{summary.group(3)} unknown control or qualified data values after reset", level)
    if status != 0:
        return fail(f"simulator exit status {status} (see {log})", level)
    print(f"reset check {level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
