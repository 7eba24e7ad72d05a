#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

from flat_timing import liberty_files, run_all
from stage_causes import CAUSES, DumpError, capture_detail, read_paths, split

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


def tcl_words(text):
    """Words of a Tcl list, braces kept off the outer level."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise ValueError(f"unbalanced braces in '{text}'")
    if word:
        words.append(word)
    return words


def flow_settings(config):
    """Repair margins at placement (place_setup_margin, 0 where placement
    repairs no setup) and after the tree (setup_margin), the tree allowance of
    each clock at placement (the later elements of place_setup_uncertainty),
    and the masters of the level's macros."""
    path = Path(config)
    if not path.is_file():
        fail(f"{config} missing")
    text = path.read_text()
    settings = dict(re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", text, re.M))
    if "setup_margin" not in settings:
        fail(f"{config} sets no setup_margin")
    repair = {"place": float(settings.get("place_setup_margin", 0)), "cts": float(settings["setup_margin"]),
              "grt": float(settings["setup_margin"])}
    allowance = {}
    match = re.search(r"^\s*set\s+place_setup_uncertainty\s+(\{.*\})\s*$", text, re.M)
    if match:
        try:
            words = tcl_words(tcl_words(match.group(1))[0])
            for clock, parts in zip(words[::2], words[1::2]):
                allowance[clock] = sum(float(part) for part in tcl_words(parts)[1:])
        except ValueError:
            fail(f"{config}: unparsed place_setup_uncertainty '{match.group(1)}'")
    macros = {"sram": settings.get("sram_master"), "register_file": settings.get("regfile_master"),
              "partition": settings.get("partition_master")}
    return repair, allowance, macros


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def margin_for(loss, headroom):
    """Least margin, in steps of 5 ps, that keeps a loss within it plus the headroom."""
    return max(0, 5 * math.ceil((loss - headroom) / 5))


def mean(values):
    return sum(values) / len(values) if values else math.nan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", default="flow/{level}/config.tcl")
    parser.add_argument("--place-margin", type=float, help="repair margin at placement, over the flow configuration")
    parser.add_argument("--cts-margin", type=float, help="repair margin after the tree, over the flow configuration")
    parser.add_argument("--headroom", type=float, default=15.0, help="ps that a loss may exceed its margin")
    parser.add_argument("--tolerance", type=float, default=0.5,
                        help="ps by which the causes of a loss may miss its sum")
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
    parser.add_argument("--dumps", help="judge these endpoint tables and path reports instead of running the sessions")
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
    repair, allowance, macros = flow_settings(args.config.format(level=level))
    if args.place_margin is not None:
        repair["place"] = args.place_margin
    if args.cts_margin is not None:
        repair["cts"] = args.cts_margin

    def margin(stage, clock):
        return repair[stage] + (allowance.get(clock, 0.0) if stage == "place" else 0.0)

    if not args.dumps:
        sdc = args.sdc.format(level=level)
        build = os.environ.get("BUILD_DIR")
        if not build or "FLOW_DIR" not in os.environ:
            fail("the flow's environment (BUILD_DIR, FLOW_DIR and the rest) is not set")
        inputs = [args.netlist, args.spef, sdc, args.liberty] + args.extra_liberty
        inputs += [f"{build}/{stage}.odb" for stage in STAGES]
        missing = [str(path) for path in inputs if not path or not Path(path).is_file()]
        if missing:
            fail(f"missing {' '.join(missing)}")
        sessions = []
        for stage in STAGES:
            (work / f"{stage}.tsv").unlink(missing_ok=True)
            (work / f"{stage}.paths").unlink(missing_ok=True)
            settings = {"stage_source": "flow", "stage_name": stage, "stage_out": str(work / f"{stage}.tsv"),
                        "stage_paths": str(work / f"{stage}.paths")}
            sessions.append((work, stage, settings, ["scripts/stage_margins.tcl"]))
        (work / "signoff.tsv").unlink(missing_ok=True)
        (work / "signoff.paths").unlink(missing_ok=True)
        settings = {"stage_source": "signoff", "stage_liberty": liberty_files(args.liberty, work) + args.extra_liberty,
                    "stage_netlist": args.netlist, "stage_top": level, "stage_spef": args.spef,
                    "stage_sdc": sdc, "stage_out": str(work / "signoff.tsv"), "stage_paths": str(work / "signoff.paths")}
        sessions.insert(0, (work, "signoff", settings, ["scripts/stage_margins.tcl"], args.signoff_command))
        errors = [error for error in run_all(sessions, args) if error]
        if errors:
            fail("; ".join(errors))

    signoff = read_slacks(work / "signoff.tsv")
    stages = {stage: read_slacks(work / f"{stage}.tsv") for stage in STAGES}
    classes = {endpoint: endpoint_class(endpoint, record, stages["place"].get(endpoint, (None,) * 5)[3], macros)
               for endpoint, record in signoff.items()}
    class_names = sorted(set(classes.values()))
    limit = {(stage, endpoint): margin(stage, record[1]) + args.headroom
             for stage in STAGES for endpoint, record in signoff.items()}

    # An endpoint that a stage does not time has no loss to show, so it is
    # counted as a miss of that stage and listed apart.
    out.mkdir(parents=True, exist_ok=True)
    figures = [(f"stage_endpoints_{level}_signoff", str(len(signoff)))]
    problems = []
    losses = {}
    table = ["stage\tmargins_ps\tendpoints\tunmatched\tmean_loss_ps\tp99_loss_ps\tp999_loss_ps\t"
             "max_loss_ps\tworst_endpoint\tmisses\tnear_misses\thold_buffered_misses\tnear_max_loss_ps\t"
             "near_worst_endpoint\tderived_margin_ps\tderived_margin_near_ps"]
    source = f" ANALYSIS_RUN={args.run}" if args.run else ""
    margin_note = (f"margin_ps: tree allowance of the clock plus place_setup_margin at placement, setup_margin "
                   f"after the tree, by the endpoint's clock")
    margin_table = [
        f"# generated by scripts/stage_margins.py (make stage-margins-{level}{source}); setup slack (ps) lost from "
        f"each stage to sign-off at the slow corner, every sign-off endpoint by class",
        f"# {margin_note}; over_limit: loss above the margin plus {args.headroom:g} ps, or no slack at the stage "
        f"(unmatched); derived_margin_ps: least margin in 5 ps steps that holds the worst loss within it plus "
        f"{args.headroom:g} ps",
        "level\tstage\tclass\tendpoints\tunmatched\tp50_loss_ps\tp90_loss_ps\tp99_loss_ps\tp999_loss_ps\tmax_loss_ps\t"
        "worst_endpoint\tmargin_ps\tover_limit\thold_buffered_over_limit\tmin_signoff_slack_ps\tderived_margin_ps"]
    for stage, records in stages.items():
        slacks = {endpoint: record[0] for endpoint, record in records.items()}
        common = [endpoint for endpoint in signoff if endpoint in slacks]
        unmatched = sorted(endpoint for endpoint in signoff if endpoint not in slacks)
        if not common:
            fail(f"no endpoint of {stage} matches one at sign-off")
        loss = {endpoint: slacks[endpoint] - signoff[endpoint][0] for endpoint in common}
        losses[stage] = loss
        worst = max(loss, key=loss.get)
        misses = sorted((endpoint for endpoint in common if loss[endpoint] > limit[stage, endpoint]),
                        key=loss.get, reverse=True)
        near = sum(1 for endpoint in misses if signoff[endpoint][0] < args.near)
        buffered = sum(1 for endpoint in misses if signoff[endpoint][2] > 0)
        p999 = percentile(loss.values(), 0.999)
        critical = [endpoint for endpoint in common if signoff[endpoint][0] < args.near] or common
        near_worst = max(critical, key=loss.get)
        clocks = sorted({signoff[endpoint][1] for endpoint in signoff})
        margins_text = " ".join(f"{clock}={margin(stage, clock):g}" for clock in clocks)
        table.append(f"{stage}\t{margins_text}\t{len(common)}\t{len(unmatched)}\t"
                     f"{mean(list(loss.values())):.1f}\t{percentile(loss.values(), 0.99):.1f}\t"
                     f"{p999:.1f}\t{loss[worst]:.1f}\t{worst}\t{len(misses)}\t{near}\t{buffered}\t"
                     f"{loss[near_worst]:.1f}\t{near_worst}\t{margin_for(loss[worst], args.headroom)}\t"
                     f"{margin_for(loss[near_worst], args.headroom)}")
        for kind in class_names + ["all"]:
            members = [endpoint for endpoint in signoff if kind in ("all", classes[endpoint])]
            timed = [endpoint for endpoint in members if endpoint in loss]
            lost = len(members) - len(timed)
            over = sum(1 for endpoint in timed if loss[endpoint] > limit[stage, endpoint])
            over_buffered = sum(1 for endpoint in timed
                                if loss[endpoint] > limit[stage, endpoint] and signoff[endpoint][2] > 0)
            worst_member = max(timed, key=loss.get) if timed else "-"
            values = [loss[endpoint] for endpoint in timed] or [math.nan]
            spread = "\t".join(f"{percentile(values, share):.1f}" for share in (0.5, 0.9, 0.99, 0.999))
            kind_margins = "/".join(f"{value:g}" for value in
                                    sorted({margin(stage, signoff[endpoint][1]) for endpoint in members}))
            margin_table.append(
                f"{level}\t{stage}\t{kind}\t{len(members)}\t{lost}\t{spread}\t{max(values):.1f}\t{worst_member}\t"
                f"{kind_margins}\t{over + lost}\t{over_buffered}\t"
                f"{min(signoff[endpoint][0] for endpoint in members):.1f}\t"
                f"{margin_for(max(values), args.headroom) if timed else '-'}")
        with open(out / f"{stage}_endpoints.tsv", "w") as handle:
            handle.write(f"endpoint\tclass\tclock\tlimit_ps\t{stage}_slack_ps\tsignoff_slack_ps\tloss_ps\t"
                         f"signoff_hold_cells\n")
            for endpoint in sorted(common, key=loss.get, reverse=True):
                handle.write(f"{endpoint}\t{classes[endpoint]}\t{signoff[endpoint][1]}\t{limit[stage, endpoint]:g}\t"
                             f"{slacks[endpoint]:.2f}\t{signoff[endpoint][0]:.2f}\t{loss[endpoint]:.2f}\t"
                             f"{signoff[endpoint][2]}\n")
            for endpoint in unmatched:
                handle.write(f"{endpoint}\t{classes[endpoint]}\t{signoff[endpoint][1]}\t{limit[stage, endpoint]:g}\t"
                             f"-\t{signoff[endpoint][0]:.2f}\t-\t{signoff[endpoint][2]}\n")
        figures += [(f"stage_margin_ps_{level}_{stage}_{clock}", f"{margin(stage, clock):g}") for clock in clocks]
        figures += [
            (f"stage_loss_max_ps_{level}_{stage}", f"{loss[worst]:.1f}"),
            (f"stage_loss_p999_ps_{level}_{stage}", f"{p999:.1f}"),
            (f"stage_loss_mean_ps_{level}_{stage}", f"{mean(list(loss.values())):.1f}"),
            (f"stage_loss_misses_{level}_{stage}", str(len(misses) + len(unmatched))),
            (f"stage_loss_near_misses_{level}_{stage}", str(near)),
            (f"stage_loss_hold_buffered_misses_{level}_{stage}", str(buffered)),
            (f"stage_unmatched_endpoints_{level}_{stage}", str(len(unmatched))),
            (f"stage_margin_derived_ps_{level}_{stage}", str(margin_for(loss[worst], args.headroom))),
            (f"stage_margin_derived_near_ps_{level}_{stage}", str(margin_for(loss[near_worst], args.headroom))),
        ]
        if stage in JUDGED and unmatched:
            problems.append(f"{len(unmatched)} of {len(signoff)} sign-off endpoints have no slack at {stage}, "
                            f"{unmatched[0]} first")
        if stage in JUDGED and misses:
            limits = " or ".join(sorted({f"{limit[stage, endpoint]:g}" for endpoint in misses}, key=float))
            problems.append(f"{len(misses)} endpoints lose more than {limits} ps from {stage} to sign-off, "
                            f"worst {worst} by {loss[worst]:.1f} ps (see {out}/{stage}_endpoints.tsv)")
    (out / "margin_table.tsv").write_text("\n".join(margin_table) + "\n")
    (out / "margins.tsv").write_text("\n".join(table) + "\n")

    # loss by cause on the judged stages
    cause_table = [
        f"# generated by scripts/stage_margins.py (make stage-margins-{level}{source}); setup slack (ps) lost from "
        f"each judged stage to sign-off at the slow corner, by cause, worst path of each endpoint at both",
        f"# causes: launch and capture clock arrival (capture with reconvergence pessimism and setup time), wire "
        f"(nets and unchanged cells), cell (resized, added or removed cells), hold (hold buffers with their wires), "
        f"path (another startpoint); over: endpoints over the margin plus {args.headroom:g} ps",
        "level\tstage\tclass\tendpoints\tover_limit\tunsplit\tmean_loss_ps\t"
        + "\t".join(f"mean_{cause}_ps" for cause in CAUSES) + "\tover_mean_loss_ps\t"
        + "\t".join(f"over_mean_{cause}_ps" for cause in CAUSES) + "\tworst_endpoint\tworst_loss_ps\t"
        + "\t".join(f"worst_{cause}_ps" for cause in CAUSES)]
    try:
        signoff_paths = read_paths(work / "signoff.paths")
    except DumpError as error:
        signoff_paths = None
        problems.append(f"causes: {error}")
    for stage in JUDGED:
        if signoff_paths is None:
            break
        try:
            stage_paths = read_paths(work / f"{stage}.paths")
        except DumpError as error:
            problems.append(f"causes: {error}")
            continue
        loss = losses[stage]
        parts = {}
        details = {}
        unsplit = []
        for endpoint in loss:
            if endpoint not in stage_paths or endpoint not in signoff_paths:
                where = stage if endpoint not in stage_paths else "sign-off"
                unsplit.append((endpoint, f"no path at {where}"))
                continue
            try:
                parts[endpoint] = split(stage_paths[endpoint], signoff_paths[endpoint])
                details[endpoint] = capture_detail(stage_paths[endpoint], signoff_paths[endpoint])
            except DumpError as error:
                unsplit.append((endpoint, str(error)))
                continue
            residual = loss[endpoint] - sum(parts[endpoint].values())
            if abs(residual) > args.tolerance:
                unsplit.append((endpoint, f"causes sum to {sum(parts[endpoint].values()):.2f} ps against a loss "
                                          f"of {loss[endpoint]:.2f} ps"))
        unsplit_names = {endpoint for endpoint, _ in unsplit}
        with open(out / f"{stage}_causes.tsv", "w") as handle:
            handle.write(f"endpoint\tclass\tlimit_ps\tloss_ps\t" + "\t".join(f"{cause}_ps" for cause in CAUSES)
                         + "\tresidual_ps\tcapture_clock_ps\tcrpr_ps\tsetup_time_ps\tstartpoint\tsignoff_startpoint\tnote\n")
            notes = dict(unsplit)
            notes.update((endpoint, f"no slack at {stage}") for endpoint in signoff if endpoint not in loss)
            for endpoint in sorted(loss, key=loss.get, reverse=True) + sorted(set(signoff) - set(loss)):
                split_parts = parts.get(endpoint)
                values = "\t".join(f"{split_parts[cause]:.2f}" if split_parts else "-" for cause in CAUSES)
                residual = f"{loss[endpoint] - sum(split_parts.values()):.2f}" if split_parts else "-"
                detail = "\t".join(f"{value:.2f}" for value in details[endpoint].values()) \
                    if endpoint in details else "-\t-\t-"
                starts = [paths[endpoint].points[0][0] if endpoint in paths else "-"
                          for paths in (stage_paths, signoff_paths)]
                lost = f"{loss[endpoint]:.2f}" if endpoint in loss else "-"
                handle.write(f"{endpoint}\t{classes[endpoint]}\t{limit[stage, endpoint]:g}\t{lost}\t"
                             f"{values}\t{residual}\t{detail}\t{starts[0]}\t{starts[1]}\t{notes.get(endpoint, '-')}\n")
        for kind in class_names + ["all"]:
            members = [endpoint for endpoint in loss if kind in ("all", classes[endpoint])]
            if not members:
                continue
            split_members = [endpoint for endpoint in members if endpoint not in unsplit_names]
            over = [endpoint for endpoint in split_members if loss[endpoint] > limit[stage, endpoint]]
            over_count = sum(1 for endpoint in members if loss[endpoint] > limit[stage, endpoint])
            row = [level, stage, kind, str(len(members)), str(over_count),
                   str(sum(1 for endpoint in members if endpoint in unsplit_names)),
                   f"{mean([loss[endpoint] for endpoint in split_members]):.1f}"]
            row += [f"{mean([parts[endpoint][cause] for endpoint in split_members]):.1f}" for cause in CAUSES]
            row.append(f"{mean([loss[endpoint] for endpoint in over]):.1f}" if over else "-")
            row += [f"{mean([parts[endpoint][cause] for endpoint in over]):.1f}" if over else "-"
                    for cause in CAUSES]
            worst = max(members, key=loss.get)
            row += [worst, f"{loss[worst]:.1f}"]
            row += [f"{parts[worst][cause]:.1f}" if worst in parts else "-" for cause in CAUSES]
            cause_table.append("\t".join(row))
        figures.append((f"stage_loss_unsplit_{level}_{stage}", str(len(unsplit))))
        if unsplit:
            endpoint, reason = unsplit[0]
            problems.append(f"{len(unsplit)} endpoints at {stage} not split by cause within {args.tolerance:g} ps, "
                            f"{endpoint} first: {reason} (see {out}/{stage}_causes.tsv)")
    (out / "cause_table.tsv").write_text("\n".join(cause_table) + "\n")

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
