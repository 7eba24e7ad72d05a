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


HEADER = "endpoint\tclock\tslack_ps\thold_cells\tstartpoint\tcell"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")


def read_slacks(path):
    """{endpoint: (slack_ps, clock, hold buffers on its worst path,
    startpoint instance, endpoint cell)}."""
    if not path.is_file():
        fail(f"{path} missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != HEADER:
        fail(f"{path}: no header '{HEADER}'")
    records = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: unparsed line '{line}'")
        try:
            endpoint, clock, slack, hold_cells, startpoint, cell = fields
            records[endpoint.replace("\\", "")] = (float(slack), clock, int(hold_cells),
                                                     startpoint.replace("\\", "").rsplit("/", 1)[0], cell)
        except ValueError:
            fail(f"{path}: unparsed line '{line}'")
    if not records:
        fail(f"{path}: no endpoint")
    return records


def endpoint_class(endpoint, record, placed_start, macros):
    """Class of an endpoint by its pin and cell; a scan input counts as
    re-ordered where its worst path at placement started elsewhere than at
    sign-off."""
    _, clock, _, start, cell = record
    if "/" not in endpoint:
        return "output port"
    pin = endpoint.rsplit("/", 1)[1]
    scan = pin == "SI" or (cell == macros["partition"] and pin.startswith("scan_in"))
    if scan:
        if placed_start is None:
            fail(f"{endpoint} has no path at placement to tell whether its scan link changed")
        return "scan input, re-ordered" if placed_start != start else "scan input, kept"
    if cell == macros["partition"]:
        return "partition input"
    if cell == macros["sram"]:
        return "SRAM input"
    if cell == macros["register_file"]:
        return "register file input"
    if CLOCK_GATE.match(cell):
        return "clock gate enable"
    if SEQUENTIAL.match(cell):
        return f"register D, {clock}" if pin == "D" else "register reset"
    return "other"


def flow_settings(config):
    """Setup margins of the flow's repairs: placement (place_setup_margin, 0
    where placement repairs no setup) and the clock tree (setup_margin), and
    the masters of the level's macros."""
    settings = dict(re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", Path(config).read_text(), re.M))
    if "setup_margin" not in settings:
        fail(f"{config} sets no setup_margin")
    margins = {"place": float(settings.get("place_setup_margin", 0)), "cts": float(settings["setup_margin"]),
               "grt": float(settings["setup_margin"])}
    macros = {"sram": settings.get("sram_master"), "register_file": settings.get("regfile_master"),
              "partition": settings.get("partition_master")}
    return margins, macros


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
    parser.add_argument("--netlist", help="routed netlist")
    parser.add_argument("--spef", help="its extracted parasitics, slow corner")
    parser.add_argument("--sdc", default="constraints/{level}.func.sdc")
    parser.add_argument("--liberty", default="build/tech/liberty_ss.txt")
    parser.add_argument("--extra-liberty", nargs="*", default=[], help="slow views of hardened blocks")
    parser.add_argument("--run", default="", help="name of the run whose layouts are timed, for the table's header")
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
    margins, macros = flow_settings(args.config.format(level=level))
    if args.place_margin is not None:
        margins["place"] = args.place_margin
    if args.cts_margin is not None:
        margins["cts"] = args.cts_margin

    if not args.dumps:
        sdc = args.sdc.format(level=level)
        build = os.environ.get("BUILD_DIR")
        if not build or "FLOW_DIR" not in os.environ:
            fail("the flow's environment (BUILD_DIR, FLOW_DIR and the rest) is not set")
        inputs = [args.netlist, args.spef, sdc] + args.extra_liberty + [f"{build}/{stage}.odb" for stage in STAGES]
        missing = [str(path) for path in inputs if not path or not Path(path).is_file()]
        if missing:
            fail(f"missing {' '.join(missing)}")
        sessions = []
        for stage in STAGES:
            (work / f"{stage}.tsv").unlink(missing_ok=True)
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

    signoff = read_slacks(work / "signoff.tsv")
    stages = {stage: read_slacks(work / f"{stage}.tsv") for stage in STAGES}
    classes = {endpoint: endpoint_class(endpoint, record, stages["place"].get(endpoint, (None,) * 5)[3], macros)
               for endpoint, record in signoff.items()}
    class_names = sorted(set(classes.values()))

    # An endpoint that a stage does not time has no loss to show, so it is
    # counted as a miss of that stage and listed apart.
    out.mkdir(parents=True, exist_ok=True)
    figures = [(f"stage_endpoints_{level}_signoff", str(len(signoff)))]
    problems = []
    table = ["stage\tmargin_ps\tlimit_ps\tendpoints\tunmatched\tmean_loss_ps\tp99_loss_ps\tp999_loss_ps\t"
             "max_loss_ps\tworst_endpoint\tmisses\tnear_misses\thold_buffered_misses\tnear_max_loss_ps\tnear_worst_endpoint\t"
             "margin_p999_ps\tmargin_all_ps\tmargin_near_ps"]
    source = f" from {args.run}" if args.run else ""
    margin_table = [
        f"# generated by scripts/stage_margins.py (make stage-margins-{level}){source}; setup slack (ps) lost from "
        f"each stage to sign-off at the slow corner, every sign-off endpoint by class",
        f"# over_limit: loss above the stage's margin plus {args.allowance:g} ps, or no slack at the stage "
        f"(unmatched); derived_margin_ps: least margin in 5 ps steps that holds the 99.9th percentile within it "
        f"plus {args.allowance:g} ps",
        "level\tstage\tclass\tendpoints\tunmatched\tp50_loss_ps\tp90_loss_ps\tp99_loss_ps\tp999_loss_ps\tmax_loss_ps\t"
        "worst_endpoint\tmargin_ps\tover_limit\thold_buffered_over_limit\tmin_signoff_slack_ps\tderived_margin_ps"]
    for stage, records in stages.items():
        limit = margins[stage] + args.allowance
        slacks = {endpoint: record[0] for endpoint, record in records.items()}
        common = [endpoint for endpoint in signoff if endpoint in slacks]
        unmatched = sorted(endpoint for endpoint in signoff if endpoint not in slacks)
        if not common:
            fail(f"no endpoint of {stage} matches one at sign-off")
        losses = {endpoint: slacks[endpoint] - signoff[endpoint][0] for endpoint in common}
        worst = max(losses, key=losses.get)
        misses = sorted((endpoint for endpoint in common if losses[endpoint] > limit), key=losses.get, reverse=True)
        near = sum(1 for endpoint in misses if signoff[endpoint][0] < args.near)
        buffered = sum(1 for endpoint in misses if signoff[endpoint][2] > 0)
        p999 = percentile(losses.values(), 0.999)
        critical = [endpoint for endpoint in common if signoff[endpoint][0] < args.near] or common
        near_worst = max(critical, key=losses.get)
        table.append(f"{stage}\t{margins[stage]:g}\t{limit:g}\t{len(common)}\t{len(unmatched)}\t"
                     f"{sum(losses.values()) / len(losses):.1f}\t{percentile(losses.values(), 0.99):.1f}\t"
                     f"{p999:.1f}\t{losses[worst]:.1f}\t{worst}\t{len(misses)}\t{near}\t{buffered}\t"
                     f"{losses[near_worst]:.1f}\t{near_worst}\t{margin_for(p999, args.allowance)}\t"
                     f"{margin_for(losses[worst], args.allowance)}\t{margin_for(losses[near_worst], args.allowance)}")
        for kind in class_names + ["all"]:
            members = [endpoint for endpoint in signoff if kind in ("all", classes[endpoint])]
            timed = [endpoint for endpoint in members if endpoint in losses]
            lost = len(members) - len(timed)
            over = sum(1 for endpoint in timed if losses[endpoint] > limit)
            over_buffered = sum(1 for endpoint in timed if losses[endpoint] > limit and signoff[endpoint][2] > 0)
            worst_member = max(timed, key=losses.get) if timed else "-"
            values = [losses[endpoint] for endpoint in timed] or [math.nan]
            spread = "\t".join(f"{percentile(values, share):.1f}" for share in (0.5, 0.9, 0.99, 0.999))
            margin_table.append(
                f"{level}\t{stage}\t{kind}\t{len(members)}\t{lost}\t{spread}\t{max(values):.1f}\t{worst_member}\t"
                f"{margins[stage]:g}\t{over + lost}\t{over_buffered}\t"
                f"{min(signoff[endpoint][0] for endpoint in members):.1f}\t"
                f"{margin_for(percentile(values, 0.999), args.allowance) if timed else '-'}")
        with open(out / f"{stage}_endpoints.tsv", "w") as handle:
            handle.write(f"endpoint\tclass\t{stage}_slack_ps\tsignoff_slack_ps\tloss_ps\tsignoff_hold_cells\n")
            for endpoint in sorted(common, key=losses.get, reverse=True):
                handle.write(f"{endpoint}\t{classes[endpoint]}\t{slacks[endpoint]:.2f}\t{signoff[endpoint][0]:.2f}\t"
                             f"{losses[endpoint]:.2f}\t{signoff[endpoint][2]}\n")
            for endpoint in unmatched:
                handle.write(f"{endpoint}\t{classes[endpoint]}\t-\t{signoff[endpoint][0]:.2f}\t-\t"
                             f"{signoff[endpoint][2]}\n")
        figures += [
            (f"stage_margin_ps_{level}_{stage}", f"{margins[stage]:g}"),
            (f"stage_loss_max_ps_{level}_{stage}", f"{losses[worst]:.1f}"),
            (f"stage_loss_p999_ps_{level}_{stage}", f"{p999:.1f}"),
            (f"stage_loss_mean_ps_{level}_{stage}", f"{sum(losses.values()) / len(losses):.1f}"),
            (f"stage_loss_misses_{level}_{stage}", str(len(misses) + len(unmatched))),
            (f"stage_loss_near_misses_{level}_{stage}", str(near)),
            (f"stage_loss_hold_buffered_misses_{level}_{stage}", str(buffered)),
            (f"stage_unmatched_endpoints_{level}_{stage}", str(len(unmatched))),
            (f"stage_margin_derived_ps_{level}_{stage}", str(margin_for(p999, args.allowance))),
            (f"stage_margin_needed_ps_{level}_{stage}", str(margin_for(losses[worst], args.allowance))),
            (f"stage_margin_needed_near_ps_{level}_{stage}", str(margin_for(losses[near_worst], args.allowance))),
        ]
        if stage in JUDGED and unmatched:
            problems.append(f"{len(unmatched)} of {len(signoff)} sign-off endpoints have no slack at {stage}, "
                            f"{unmatched[0]} first")
        if stage in JUDGED and misses:
            problems.append(f"{len(misses)} endpoints lose more than {limit:g} ps from {stage} to sign-off, "
                            f"worst {worst} by {losses[worst]:.1f} ps (see {out}/{stage}_endpoints.tsv)")
    (out / "margin_table.tsv").write_text("\n".join(margin_table) + "\n")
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
