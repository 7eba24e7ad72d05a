#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

from flat_timing import liberty_files, run_all

STAGES = ("place", "cts", "grt")
JUDGED = ("place", "cts")


def fail(message):
    print(f"stage margins: FAIL {message}")
    sys.exit(1)


def read_slacks(path):
    """{endpoint: slack_ps} and {endpoint: hold buffers on its worst path}."""
    if not path.is_file():
        fail(f"{path} missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] not in ("endpoint\tclock\tslack_ps", "endpoint\tclock\tslack_ps\thold_cells"):
        fail(f"{path}: no header")
    slacks = {}
    hold_cells = {}
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            endpoint = fields[0].replace("\\", "")
            slacks[endpoint] = float(fields[2])
            hold_cells[endpoint] = int(fields[3]) if len(fields) > 3 else 0
        except (IndexError, ValueError):
            fail(f"{path}: unparsed line '{line}'")
    if not slacks:
        fail(f"{path}: no endpoint")
    return slacks, hold_cells


def endpoint_class(endpoint, macro_pattern, gate_pattern):
    if "/" not in endpoint:
        return "port"
    if re.search(macro_pattern, endpoint):
        return "sram"
    if re.search(gate_pattern, endpoint):
        return "clock_gate"
    return "register"


def flow_margins(config):
    """Setup margins of the flow's repairs: placement (place_setup_margin, 0
    where placement repairs no setup) and the clock tree (setup_margin)."""
    settings = dict(re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", Path(config).read_text(), re.M))
    if "setup_margin" not in settings:
        fail(f"{config} sets no setup_margin")
    return {"place": float(settings.get("place_setup_margin", 0)), "cts": float(settings["setup_margin"]),
            "grt": float(settings["setup_margin"])}


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def margin_for(loss, allowance):
    """Least margin, in steps of 5 ps, that keeps a loss within it plus the allowance."""
    return max(0, 5 * math.ceil((loss - allowance) / 5))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", default="flow/{level}/config.tcl")
    parser.add_argument("--place-margin", type=float, help="overrides the flow configuration")
    parser.add_argument("--cts-margin", type=float, help="overrides the flow configuration")
    parser.add_argument("--allowance", type=float, default=15.0, help="ps allowed beyond each stage's margin")
    parser.add_argument("--near", type=float, default=100.0,
                        help="sign-off slack (ps) under which a miss is also counted apart")
    parser.add_argument("--macro-pattern", default=r"u_sram[./]", help="endpoints on SRAM pins")
    parser.add_argument("--gate-pattern", default=r"u_icg/", help="endpoints on clock gate enables")
    parser.add_argument("--unmatched-share", type=float, default=0.01,
                        help="largest share of sign-off endpoints that a stage may lack")
    parser.add_argument("--netlist", help="routed netlist")
    parser.add_argument("--spef", help="its extracted parasitics, slow corner")
    parser.add_argument("--sdc", default="constraints/{level}.func.sdc")
    parser.add_argument("--liberty", default="build/tech/liberty_ss.txt")
    parser.add_argument("--extra-liberty", nargs="*", default=[], help="slow views of hardened blocks")
    parser.add_argument("--out", default="build/{level}/margins")
    parser.add_argument("--work", default="build/analysis/margins/{level}")
    parser.add_argument("--dumps", help="judge these endpoint tables instead of running the sessions")
    parser.add_argument("--command", required=True, help="timer of the flow's stages")
    parser.add_argument("--signoff-command", default="sta -no_splash -exit",
                        help="timer of the routed design, the one that sign-off runs")
    parser.add_argument("--cpus", default="")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    level = args.level
    out = Path(args.out.format(level=level))
    work = Path(args.dumps or args.work.format(level=level))
    work.mkdir(parents=True, exist_ok=True)
    margins = flow_margins(args.config.format(level=level))
    if args.place_margin is not None:
        margins["place"] = args.place_margin
    if args.cts_margin is not None:
        margins["cts"] = args.cts_margin

    if not args.dumps:
        sdc = args.sdc.format(level=level)
        build = os.environ.get("BUILD_DIR")
        if not build or "FLOW_DIR" not in os.environ:
            fail("the flow's environment (BUILD_DIR, FLOW_DIR and the rest) is not set")
        inputs = [args.netlist, args.spef, sdc] + args.extra_liberty + [f"{build}/{stage}.odb" for stage in JUDGED]
        missing = [str(path) for path in inputs if not path or not Path(path).is_file()]
        if missing:
            fail(f"missing {' '.join(missing)}")
        sessions = []
        for stage in STAGES:
            (work / f"{stage}.tsv").unlink(missing_ok=True)
            if stage not in JUDGED and not Path(f"{build}/{stage}.odb").is_file():
                continue
            settings = {"stage_source": "flow", "stage_name": stage, "stage_out": str(work / f"{stage}.tsv")}
            sessions.append((work, stage, settings, ["scripts/stage_margins.tcl"]))
        (work / "signoff.tsv").unlink(missing_ok=True)
        settings = {"stage_source": "signoff", "stage_liberty": liberty_files(args.liberty, work) + args.extra_liberty,
                    "stage_netlist": args.netlist, "stage_top": level, "stage_spef": args.spef,
                    "stage_sdc": sdc, "stage_out": str(work / "signoff.tsv")}
        sessions.insert(0, (work, "signoff", settings, ["scripts/stage_margins.tcl"], args.signoff_command))
        errors = [error for error in run_all(sessions, args) if error]
        if errors:
            fail("; ".join(errors))

    signoff, signoff_holds = read_slacks(work / "signoff.tsv")
    stages = {stage: read_slacks(work / f"{stage}.tsv")[0] for stage in STAGES if (work / f"{stage}.tsv").is_file()}
    for stage in JUDGED:
        if stage not in stages:
            fail(f"no endpoint table for {stage}")
    classes = {endpoint: endpoint_class(endpoint, args.macro_pattern, args.gate_pattern) for endpoint in signoff}

    out.mkdir(parents=True, exist_ok=True)
    figures = [(f"stage_endpoints_{level}_signoff", str(len(signoff)))]
    problems = []
    table = ["stage\tmargin_ps\tlimit_ps\tendpoints\tunmatched\tmean_loss_ps\tp99_loss_ps\tp999_loss_ps\t"
             "max_loss_ps\tworst_endpoint\tmisses\tnear_misses\thold_buffered_misses\tnear_max_loss_ps\tnear_worst_endpoint\t"
             "margin_p999_ps\tmargin_all_ps\tmargin_near_ps"]
    class_table = ["stage\tclass\tendpoints\tmean_loss_ps\tp50_loss_ps\tp99_loss_ps\tp999_loss_ps\tmax_loss_ps\t"
                   "worst_endpoint\tmisses\thold_buffered_misses\tmin_signoff_slack_ps"]
    for stage, slacks in stages.items():
        limit = margins[stage] + args.allowance
        common = [endpoint for endpoint in signoff if endpoint in slacks]
        if not common:
            fail(f"no endpoint of {stage} matches one at sign-off")
        losses = {endpoint: slacks[endpoint] - signoff[endpoint] for endpoint in common}
        worst = max(losses, key=losses.get)
        misses = sorted((endpoint for endpoint in common if losses[endpoint] > limit), key=losses.get, reverse=True)
        near = sum(1 for endpoint in misses if signoff[endpoint] < args.near)
        buffered = sum(1 for endpoint in misses if signoff_holds[endpoint] > 0)
        unmatched = len(signoff) - len(common)
        p999 = percentile(losses.values(), 0.999)
        critical = [endpoint for endpoint in common if signoff[endpoint] < args.near] or common
        near_worst = max(critical, key=losses.get)
        table.append(f"{stage}\t{margins[stage]:g}\t{limit:g}\t{len(common)}\t{unmatched}\t"
                     f"{sum(losses.values()) / len(losses):.1f}\t{percentile(losses.values(), 0.99):.1f}\t"
                     f"{p999:.1f}\t{losses[worst]:.1f}\t{worst}\t{len(misses)}\t{near}\t{buffered}\t"
                     f"{losses[near_worst]:.1f}\t{near_worst}\t{margin_for(p999, args.allowance)}\t"
                     f"{margin_for(losses[worst], args.allowance)}\t{margin_for(losses[near_worst], args.allowance)}")
        for kind in ("register", "clock_gate", "sram", "port"):
            members = [endpoint for endpoint in common if classes[endpoint] == kind]
            if not members:
                continue
            values = [losses[endpoint] for endpoint in members]
            worst_member = max(members, key=losses.get)
            class_table.append(
                f"{stage}\t{kind}\t{len(members)}\t{sum(values) / len(values):.1f}\t{percentile(values, 0.5):.1f}\t"
                f"{percentile(values, 0.99):.1f}\t{percentile(values, 0.999):.1f}\t{losses[worst_member]:.1f}\t"
                f"{worst_member}\t{sum(1 for endpoint in members if losses[endpoint] > limit)}\t"
                f"{sum(1 for endpoint in members if losses[endpoint] > limit and signoff_holds[endpoint] > 0)}\t"
                f"{min(signoff[endpoint] for endpoint in members):.1f}")
        with open(out / f"{stage}_endpoints.tsv", "w") as handle:
            handle.write(f"endpoint\tclass\t{stage}_slack_ps\tsignoff_slack_ps\tloss_ps\tsignoff_hold_cells\n")
            for endpoint in sorted(common, key=losses.get, reverse=True):
                handle.write(f"{endpoint}\t{classes[endpoint]}\t{slacks[endpoint]:.2f}\t{signoff[endpoint]:.2f}\t"
                             f"{losses[endpoint]:.2f}\t{signoff_holds[endpoint]}\n")
        figures += [
            (f"stage_margin_ps_{level}_{stage}", f"{margins[stage]:g}"),
            (f"stage_loss_max_ps_{level}_{stage}", f"{losses[worst]:.1f}"),
            (f"stage_loss_p999_ps_{level}_{stage}", f"{p999:.1f}"),
            (f"stage_loss_mean_ps_{level}_{stage}", f"{sum(losses.values()) / len(losses):.1f}"),
            (f"stage_loss_misses_{level}_{stage}", str(len(misses))),
            (f"stage_loss_near_misses_{level}_{stage}", str(near)),
            (f"stage_loss_hold_buffered_misses_{level}_{stage}", str(buffered)),
            (f"stage_unmatched_endpoints_{level}_{stage}", str(unmatched)),
            (f"stage_margin_needed_ps_{level}_{stage}", str(margin_for(losses[worst], args.allowance))),
            (f"stage_margin_needed_near_ps_{level}_{stage}", str(margin_for(losses[near_worst], args.allowance))),
        ]
        if stage in JUDGED and unmatched > args.unmatched_share * len(signoff):
            problems.append(f"{unmatched} of {len(signoff)} sign-off endpoints have no slack at {stage}")
        if stage in JUDGED and misses:
            problems.append(f"{len(misses)} endpoints lose more than {limit:g} ps from {stage} to sign-off, "
                            f"worst {worst} by {losses[worst]:.1f} ps (see {out}/{stage}_endpoints.tsv)")
    (out / "classes.tsv").write_text("\n".join(class_table) + "\n")
    (out / "margins.tsv").write_text("\n".join(table) + "\n")
    (out / "figures.txt").write_text("".join(f"{key} {value}\n" for key, value in figures))
    for key, value in figures:
        print(f"{key} {value}")
    for problem in problems:
        print(f"stage margins: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("stage margins: PASS")


if __name__ == "__main__":
    main()
