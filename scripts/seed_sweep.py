#!/usr/bin/env python3
"""Runs the bench's full-set rate run on a range of seeds and tabulates its
dispatch retries.

The specification's testbench section describes the traffic of that run by its
shape; each seed draws other random choices of the same shape. The command is
given after '--' with {seed} where the seed goes; each seed's output is kept in
OUT/LABEL_SEED.log. Every log must hold one FIGURE line for each of
full_sets_lookups_per_kcycle and full_sets_retries and one bench verdict, and
a failed run may fail only on the bench's dispatch retry limit. A seed that
fails otherwise or can't be read is named, and the sweep then exits with
status 1, since such a seed is not a seed without retries. Retries themselves
are the figure and not a failure. Writes OUT/LABEL.csv (seed, lookups,
retries, verdict) of the seeds read and prints a summary line.
"""

import argparse
import concurrent.futures
import csv
import re
import subprocess
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE (full_sets_lookups_per_kcycle|full_sets_retries) (\d+)$")
# the verdict as the bench prints it, or as a failed assertion in Verilator
VERDICT = re.compile(r"^(?:ERROR: \S+ |\[\d+\] %Error: \S+ Assertion failed in \S+ )?BENCH (PASS|FAIL with (\d+) errors)$")
RETRY_ERROR = re.compile(r"^ERROR cycle \d+: (\d+) requests retried by the dispatch at an offered rate of \d+ per 1,000 cycles$")
ERROR = re.compile(r"^ERROR")
TEST = re.compile(r"^test full_sets seed (\d+) ")


def seeds_of(text):
    low, _, high = text.partition("-")
    first, last = int(low), int(high or low)
    if first < 1 or last < first:
        raise argparse.ArgumentTypeError(f"bad seed range {text}")
    return list(range(first, last + 1))


def read_log(seed, text, status):
    """(lookups, retries, verdict) of one seed's log, or raise ValueError"""
    figures = {}
    verdicts = []
    errors = []
    seeds = []
    for line in text.splitlines():
        line = line.strip()
        if match := FIGURE.match(line):
            if match.group(1) in figures:
                raise ValueError(f"two {match.group(1)} lines")
            figures[match.group(1)] = int(match.group(2))
        elif match := VERDICT.match(line):
            verdicts.append(match)
        elif match := TEST.match(line):
            seeds.append(int(match.group(1)))
        elif ERROR.match(line):
            errors.append(line)
    if seeds != [seed]:
        raise ValueError(f"the log names seeds {seeds}, not {seed}")
    for name in ("full_sets_lookups_per_kcycle", "full_sets_retries"):
        if name not in figures:
            raise ValueError(f"no {name} line")
    if len(verdicts) != 1:
        raise ValueError(f"{len(verdicts)} bench verdicts")
    retries = figures["full_sets_retries"]
    if verdicts[0].group(1) == "PASS":
        if status != 0 or errors:
            raise ValueError(f"BENCH PASS with exit status {status} and {len(errors)} errors")
        if retries != 0:
            raise ValueError(f"BENCH PASS with {retries} retries")
        return figures["full_sets_lookups_per_kcycle"], retries, "PASS"
    if status == 0:
        raise ValueError("BENCH FAIL with exit status 0")
    if int(verdicts[0].group(2)) != 1 or len(errors) != 1:
        raise ValueError(f"failed with other errors: {errors}")
    match = RETRY_ERROR.match(errors[0])
    if not match or int(match.group(1)) != retries or retries == 0:
        raise ValueError(f"failed on something other than its retries: {errors[0]}")
    return figures["full_sets_lookups_per_kcycle"], retries, "FAIL retries"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seeds", type=seeds_of, required=True, help="FIRST-LAST")
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command or not any("{seed}" in word for word in command):
        parser.error("give the command after -- with {seed} in it")
    args.out.mkdir(parents=True, exist_ok=True)

    def run(seed):
        words = [word.replace("{seed}", str(seed)) for word in command]
        done = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
        (args.out / f"{args.label}_{seed}.log").write_text(done.stdout)
        return read_log(seed, done.stdout, done.returncode)

    rows = []
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {seed: pool.submit(run, seed) for seed in args.seeds}
        for seed, future in futures.items():
            try:
                rows.append((seed, *future.result()))
            except (ValueError, OSError) as fault:
                failures.append(f"seed {seed}: {fault}")

    with open(args.out / f"{args.label}.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["seed", "full_sets_lookups_per_kcycle", "full_sets_retries", "verdict"])
        writer.writerows(rows)
    with_retries = [row for row in rows if row[2] > 0]
    counts = {}
    for row in with_retries:
        counts[row[2]] = counts.get(row[2], 0) + 1
    spread = ", ".join(f"{count} with {retries}" for retries, count in sorted(counts.items())) or "none"
    if rows:
        print(f"{args.label}: seeds {args.seeds[0]} to {args.seeds[-1]}: {len(with_retries)} of {len(rows)} windows read "
              f"saw dispatch retries ({spread}); most {max(row[2] for row in rows)}; "
              f"lookups per 1,000 cycles {min(row[1] for row in rows)} to {max(row[1] for row in rows)}; "
              f"seeds with retries: {' '.join(str(row[0]) for row in with_retries) or 'none'}")
    for failure in failures:
        print(f"seed_sweep: {args.label}: {failure}", file=sys.stderr)
    if failures:
        print(f"seed_sweep: {args.label}: {len(failures)} of {len(args.seeds)} seeds failed otherwise or could not be read",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
