#!/usr/bin/env python3
import argparse
import math
import re
import sys
import zlib
from pathlib import Path

import numpy as np

from flat_timing import liberty_files, run_all

UNITS = {"OHM": 1e-3, "KOHM": 1.0, "FF": 1.0, "PF": 1e3}


def fail(message):
    print(f"rc correlation: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_delays(path):
    """{net: {load: delay_ps}} and {net: driver} from a session's table."""
    if not path.is_file():
        fail(f"{path} missing")
    delays = {}
    drivers = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "net\tdriver\tload\tdelay_ps":
        fail(f"{path}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}: unparsed line '{line}'")
        net, driver, load, delay = fields
        try:
            delays.setdefault(plain(net), {})[plain(load)] = float(delay)
        except ValueError:
            fail(f"{path}: unparsed line '{line}'")
        drivers[plain(net)] = plain(driver)
    if not delays:
        fail(f"{path}: no net")
    return delays, drivers


def read_lengths(path):
    """{net: (total_um, vias, {layer: um})} from report_wire_length -verbose."""
    if not path.is_file():
        fail(f"{path} missing")
    lines = path.read_text().splitlines()
    header = lines[0].split() if lines else []
    if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"]:
        fail(f"{path}: unknown header")
    layers = [name.removesuffix("_wl") for name in header[5:]]
    lengths = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != len(header):
            fail(f"{path}: unparsed line '{line}'")
        per_layer = {layer: float(value) for layer, value in zip(layers, fields[5:]) if float(value) > 0}
        lengths[plain(fields[1])] = (float(fields[2]), int(fields[4]), per_layer)
    return lengths


def read_spef(path, wanted):
    """{net: (ground fF, coupling fF, resistance kohm)} for the wanted nets;
    a coupling capacitor counts in full on each of its two nets."""
    if not path.is_file():
        fail(f"{path} missing")
    names = {}
    units = {}
    totals = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*R_UNIT") or line.startswith("*C_UNIT"):
                _, scale, unit = line.split()
                units[line[1]] = float(scale) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                name = plain(names.get(line.split()[1], line.split()[1]))
                net = name if name in wanted else None
                if net:
                    totals[net] = [0.0, 0.0, 0.0]
                section = None
            elif section == "names":
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                elif line.startswith("*"):
                    section = None
            elif net is None:
                continue
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    totals[net][0] += float(fields[2]) * units["C"]
                elif len(fields) == 4:
                    totals[net][1] += float(fields[3]) * units["C"]
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[net][2] += float(fields[3]) * units["R"]
    if "R" not in units or "C" not in units:
        fail(f"{path}: no R or C unit")
    return {net: tuple(values) for net, values in totals.items()}


def read_platform(path):
    layers = {}
    vias = {}
    for match in re.finditer(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?",
                             Path(path).read_text()):
        kind, name, resistance, capacitance = match.groups()
        if kind == "layer":
            layers[name] = (float(resistance), float(capacitance))
        else:
            vias[name] = float(resistance)
    if not layers:
        fail(f"{path}: no set_layer_rc")
    return layers, vias


def table_text(platform_layers, platform_vias, scales, level, nets):
    lines = [f"# per-layer wire resistance (kohm/um) and capacitance (fF/um) for global-route",
             f"# estimates of {level}: capacitance fitted on the extracted totals and",
             f"# resistance on the wire delays of {nets} nets; a layer with too few nets",
             "# on it keeps the platform's value"]
    for layer, (r, c) in platform_layers.items():
        fitted = f"R {layer}" in scales
        note = "" if fitted else "  ;# platform"
        lines.append(f"set_layer_rc -layer {layer} -resistance {r * scales.get(f'R {layer}', 1.0):.5e} "
                     f"-capacitance {c * scales.get(f'C {layer}', 1.0):.5e}{note}")
    for name, resistance in platform_vias.items():
        lines.append(f"set_layer_rc -via {name} -resistance {resistance * scales.get('via', 1.0):.5e}")
    return "\n".join(lines) + "\n"


def errors(nets, loads, estimated, extracted):
    """Relative error of the wire delay to each net's slowest load."""
    return np.array([(estimated[net][loads[net]] - extracted[net][loads[net]]) / extracted[net][loads[net]]
                     for net in nets])


def within(values, tolerance):
    return float(np.mean(np.abs(values) <= tolerance)) if len(values) else 0.0


def l1_step(jacobian, residual, limit):
    """Step that takes the median of the log errors towards 0, by least absolute
    deviations (reweighted least squares) with a little damping."""
    step = np.zeros(jacobian.shape[1])
    for _ in range(20):
        weights = 1.0 / np.maximum(np.abs(residual - jacobian @ step), 0.01)
        weighted = jacobian * weights[:, None]
        normal = jacobian.T @ weighted + 1e-3 * len(residual) * np.eye(jacobian.shape[1])
        step = np.linalg.solve(normal, weighted.T @ residual)
    return np.clip(step, -limit, limit)


def resistance_per_um(per_layer, layers):
    total = sum(per_layer.values())
    return sum(layers[layer][0] * length for layer, length in per_layer.items() if layer in layers) / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", help="global-routed database of the level")
    parser.add_argument("--routed-database", help="routed database, for the drawn lengths by layer")
    parser.add_argument("--netlist", help="routed netlist")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the routed netlist, slow corner")
    parser.add_argument("--sdc", default="constraints/{level}.func.sdc")
    parser.add_argument("--liberty", default="build/tech/liberty_ss.txt")
    parser.add_argument("--extra-liberty", nargs="*", default=[], help="slow views of hardened blocks")
    parser.add_argument("--platform-rc", required=True, help="the platform's set_layer_rc script")
    parser.add_argument("--table", help="fitted layer table to write (default OUT/layer_rc.tcl)")
    parser.add_argument("--out", default="build/{level}/rc")
    parser.add_argument("--work", default="build/analysis/rc/{level}")
    parser.add_argument("--dumps", help="judge these session tables instead of running the sessions")
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--target", type=float, default=0.90)
    parser.add_argument("--min-layer-nets", type=int, default=20)
    parser.add_argument("--fit-rounds", type=int, default=3)
    parser.add_argument("--changed-share", type=float, default=0.25,
                        help="largest share of long nets whose pins may change after global routing")
    parser.add_argument("--command", required=True, help="timer of the flow's stages")
    parser.add_argument("--cpus", default="")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    level = args.level
    out = Path(args.out.format(level=level))
    work = Path(args.dumps or args.work.format(level=level))
    table_path = Path(args.table) if args.table else out / "layer_rc.tcl"
    work.mkdir(parents=True, exist_ok=True)
    sdc = args.sdc.format(level=level)
    libraries = liberty_files(args.liberty, work) + args.extra_liberty if not args.dumps else []
    common = {"rc_sdc": sdc, "rc_liberty": libraries}

    def estimate_session(tag, layer_files, lengths=0):
        settings = dict(common, rc_source="estimate", rc_database=args.database, rc_layer_rc=layer_files,
                        rc_lengths=lengths, rc_out=str(work / f"{tag}.tsv"))
        return (work, tag, settings, ["scripts/rc_correlation.tcl"])

    if not args.dumps:
        inputs = [args.database, args.netlist, args.spef, sdc, args.platform_rc] + args.extra_liberty
        if args.routed_database:
            inputs.append(args.routed_database)
        missing = [path for path in inputs if not path or not Path(path).is_file()]
        if missing:
            fail(f"missing {' '.join(str(path) for path in missing)}")
        for stale in set(work.glob("*.tsv")) | set(work.glob("*.tsv.*")) | set(work.glob("fit_*")):
            stale.unlink()
        extracted_settings = dict(common, rc_source="extracted", rc_netlist=args.netlist, rc_top=level,
                                  rc_spef=args.spef, rc_out=str(work / "extracted.tsv"))
        sessions = [estimate_session("estimate_platform", [args.platform_rc], 1),
                    (work, "extracted", extracted_settings, ["scripts/rc_correlation.tcl"])]
        if args.routed_database:
            sessions.append((work, "routed", {"rc_source": "routed", "rc_database": args.routed_database,
                                              "rc_out": str(work / "routed.tsv.lengths")},
                             ["scripts/rc_correlation.tcl"]))
        problems = [error for error in run_all(sessions, args) if error]
        if problems:
            fail("; ".join(problems))

    platform, platform_drivers = read_delays(work / "estimate_platform.tsv")
    extracted, extracted_drivers = read_delays(work / "extracted.tsv")
    lengths = read_lengths(work / "estimate_platform.tsv.lengths")
    routed = read_lengths(work / "routed.tsv.lengths") if (work / "routed.tsv.lengths").is_file() else {}

    # nets that kept their driver and loads from global routing to sign-off
    long_nets = sorted(net for net in platform if lengths.get(net, (0,))[0] > args.min_length)
    nets = [net for net in long_nets if net in extracted and set(platform[net]) == set(extracted[net])
            and platform_drivers[net] == extracted_drivers[net]]
    changed = len(long_nets) - len(nets)
    if changed > args.changed_share * len(long_nets):
        fail(f"{changed} of {len(long_nets)} nets over {args.min_length:g} um differ between the global-routed "
             f"database and the routed netlist, which look like two different runs")
    if len(nets) < 2 * args.min_layer_nets:
        fail(f"only {len(nets)} nets over {args.min_length:g} um found in both")
    loads = {net: max(extracted[net], key=extracted[net].get) for net in nets}
    unloaded = [net for net in nets if extracted[net][loads[net]] <= 0]
    if unloaded:
        fail(f"{len(unloaded)} nets have no extracted wire delay, {unloaded[0]} first")

    # fit on one half of the nets, judge on the other
    fit_half = [net for net in nets if zlib.crc32(net.encode()) % 2 == 0]
    judge_half = [net for net in nets if zlib.crc32(net.encode()) % 2 == 1]
    platform_layers, platform_vias = read_platform(args.platform_rc)
    layer_counts = {layer: sum(1 for net in fit_half if layer in lengths[net][2]) for layer in platform_layers}
    fitted_layers = [layer for layer, count in layer_counts.items() if count >= args.min_layer_nets]
    parameters = [f"R {layer}" for layer in fitted_layers] + [f"C {layer}" for layer in fitted_layers]
    parameters += ["via"] if platform_vias else []

    # Capacitance is fitted first, on each net's total (ground and coupling)
    # as extracted: it is linear in the layer values, so one estimate with
    # each layer's value raised gives every net's share on that layer. The
    # report's lengths are no guide there, because they count one gcell more
    # per wire than the estimate lays. Resistance and vias are then fitted on
    # the wire delays with the timer in the loop: each round times one table
    # for each of them raised by a fifth and takes a least-absolute-deviation
    # step in the log of the scale factors.
    scales = {name: 1.0 for name in parameters}
    best = (within(errors(fit_half, loads, platform, extracted), args.tolerance), platform, dict(scales))
    history = [f"0\t{best[0]:.3f}\tplatform"]
    if not args.dumps:
        def table_file(tag, values):
            path = work / f"{tag}_table.tcl"
            path.write_text(table_text(platform_layers, platform_vias, values, level, len(fit_half)))
            return str(path)

        def probe_sessions(round_index, names, start):
            sessions = []
            for name in names:
                raised = dict(start)
                raised[name] *= 1.2
                tag = f"fit_{round_index}_{parameters.index(name)}"
                sessions.append(estimate_session(tag, [args.platform_rc, table_file(tag, raised)]))
            problems = [error for error in run_all(sessions, args) if error]
            if problems:
                fail("; ".join(problems))

        capacitances = [name for name in parameters if name.startswith("C ")]
        resistances = [name for name in parameters if not name.startswith("C ")]
        probe_sessions(0, capacitances, scales)
        base_c = read_spef(work / "estimate_platform.tsv.spef", set(fit_half))
        target_c = read_spef(Path(args.spef), set(fit_half))
        sized = [net for net in fit_half if net in base_c and net in target_c and sum(target_c[net][:2]) > 0]
        shares = []
        for name in capacitances:
            probe = read_spef(work / f"fit_0_{parameters.index(name)}.tsv.spef", set(sized))
            shares.append([(sum(probe[net][:2]) - sum(base_c[net][:2])) / 0.2 for net in sized])
        shares = np.array(shares).T
        reference = np.array([sum(target_c[net][:2]) for net in sized])
        rest = np.array([sum(base_c[net][:2]) for net in sized]) - shares.sum(axis=1)
        values = np.ones(len(capacitances))
        for _ in range(30):
            residual = (rest + shares @ values) / reference - 1
            weights = 1.0 / np.maximum(np.abs(residual), 0.01)
            scaled = shares / reference[:, None]
            normal = scaled.T @ (scaled * weights[:, None])
            values = np.linalg.solve(normal, (scaled * weights[:, None]).T @ (1 - rest / reference))
            values = np.clip(values, 0.2, 5.0)
        for name, value in zip(capacitances, values):
            scales[name] = float(value)
        history.append("c\t-\t" + " ".join(f"{name}={scales[name]:.3f}" for name in capacitances))
        tag = "fit_0_step"
        error = run_all([estimate_session(tag, [args.platform_rc, table_file(tag, scales)])], args)[0]
        if error:
            fail(error)
        start, _ = read_delays(work / f"{tag}.tsv")
        best = (within(errors(fit_half, loads, start, extracted), args.tolerance), start, dict(scales))
        history.append(f"0\t{best[0]:.3f}\tcapacitance fitted")

        for round_index in range(1, args.fit_rounds + 1):
            base = best[1]
            probe_sessions(round_index, resistances, best[2])
            base_log = np.log([max(base[net][loads[net]], 1e-4) for net in fit_half])
            columns = []
            for name in resistances:
                probe, _ = read_delays(work / f"fit_{round_index}_{parameters.index(name)}.tsv")
                columns.append((np.log([max(probe[net][loads[net]], 1e-4) for net in fit_half]) - base_log)
                               / math.log(1.2))
            residual = np.log([extracted[net][loads[net]] for net in fit_half]) - base_log
            step = l1_step(np.column_stack(columns), residual, 0.5)
            trial_scales = dict(best[2])
            for name, value in zip(resistances, step):
                trial_scales[name] *= math.exp(value)
            tag = f"fit_{round_index}_step"
            error = run_all([estimate_session(tag, [args.platform_rc, table_file(tag, trial_scales)])], args)[0]
            if error:
                fail(error)
            trial, _ = read_delays(work / f"{tag}.tsv")
            share = within(errors(fit_half, loads, trial, extracted), args.tolerance)
            history.append(f"{round_index}\t{share:.3f}\t" + " ".join(f"{name}={trial_scales[name]:.3f}"
                                                                      for name in resistances))
            if share <= best[0]:
                break
            best = (share, trial, trial_scales)
        scales = best[2]
        table_path.parent.mkdir(parents=True, exist_ok=True)
        table_path.write_text(table_text(platform_layers, platform_vias, scales, level, len(fit_half)))
        error = run_all([estimate_session("estimate_fitted", [args.platform_rc, str(table_path)])], args)[0]
        if error:
            fail(error)
    fitted, _ = read_delays(work / "estimate_fitted.tsv")
    missing = [net for net in nets if net not in fitted or set(fitted[net]) != set(platform[net])]
    if missing:
        fail(f"{len(missing)} nets missing from the fitted estimate, {missing[0]} first")

    judged = errors(judge_half, loads, fitted, extracted)
    share = within(judged, args.tolerance)
    platform_share = within(errors(judge_half, loads, platform, extracted), args.tolerance)
    fit_share = within(errors(fit_half, loads, fitted, extracted), args.tolerance)
    figures = [
        (f"rc_within_10pct_share_{level}", f"{share:.3f}"),
        (f"rc_within_10pct_share_platform_{level}", f"{platform_share:.3f}"),
        (f"rc_within_10pct_share_fit_half_{level}", f"{fit_share:.3f}"),
        (f"rc_delay_error_median_{level}", f"{np.median(judged):.3f}"),
        (f"rc_delay_error_p05_{level}", f"{np.percentile(judged, 5):.3f}"),
        (f"rc_delay_error_p95_{level}", f"{np.percentile(judged, 95):.3f}"),
        (f"rc_judged_nets_{level}", str(len(judge_half))),
        (f"rc_fitted_nets_{level}", str(len(fit_half))),
        (f"rc_changed_nets_{level}", str(changed)),
    ]

    # where the error comes from: the estimate's own totals against the
    # extraction's, the extraction's split into ground and coupling, and the
    # layers that the guides promised against those drawn
    estimate_spef = work / "estimate_fitted.tsv.spef"
    extraction = read_spef(Path(args.spef), set(judge_half))
    estimate = read_spef(estimate_spef, set(judge_half)) if estimate_spef.is_file() else {}
    split = [net for net in judge_half if net in extraction and net in estimate]
    if split:
        capacitance = np.array([sum(estimate[net][:2]) / sum(extraction[net][:2]) - 1 for net in split])
        resistance = np.array([estimate[net][2] / extraction[net][2] - 1 for net in split
                               if extraction[net][2] > 0])
        coupling = np.array([extraction[net][1] / sum(extraction[net][:2]) for net in split])
        figures += [
            (f"rc_capacitance_within_10pct_share_{level}", f"{within(capacitance, args.tolerance):.3f}"),
            (f"rc_resistance_within_10pct_share_{level}", f"{within(resistance, args.tolerance):.3f}"),
            (f"rc_extracted_coupling_share_median_{level}", f"{np.median(coupling):.3f}"),
        ]
    layer_rows = []
    if routed:
        fitted_table = {layer: (r * scales.get(f"R {layer}", 1.0), c) for layer, (r, c) in platform_layers.items()}
        drawn = [net for net in judge_half if net in routed and routed[net][2]]
        mix = np.array([resistance_per_um(lengths[net][2], fitted_table)
                        / resistance_per_um(routed[net][2], fitted_table) - 1 for net in drawn])
        length_ratio = np.array([lengths[net][0] / routed[net][0] for net in drawn])
        figures += [
            (f"rc_layer_mix_within_10pct_share_{level}", f"{within(mix, args.tolerance):.3f}"),
            (f"rc_guide_to_drawn_length_median_{level}", f"{np.median(length_ratio):.3f}"),
            (f"rc_drawn_vias_per_guide_via_{level}",
             f"{sum(routed[net][1] for net in drawn) / max(1, sum(lengths[net][1] for net in drawn)):.2f}"),
        ]
        for layer in platform_layers:
            guide = sum(lengths[net][2].get(layer, 0.0) for net in drawn)
            wire = sum(routed[net][2].get(layer, 0.0) for net in drawn)
            if guide or wire:
                layer_rows.append((layer, guide, wire))
    for name in parameters if not args.dumps else []:
        figures.append((f"rc_fitted_scale_{level}_{name.replace(' ', '_')}", f"{scales[name]:.3f}"))

    out.mkdir(parents=True, exist_ok=True)
    with open(out / "correlation.tsv", "w") as handle:
        handle.write("net\thalf\tlength_um\tload\tplatform_ps\tfitted_ps\textracted_ps\tfitted_error\t"
                     "ground_ff\tcoupling_ff\testimate_ff\n")
        for net in nets:
            load = loads[net]
            reference = extracted[net][load]
            half = "fit" if net in fit_half else "judge"
            ground, coupling, _ = extraction.get(net, (float("nan"),) * 3)
            estimate_c = sum(estimate[net][:2]) if net in estimate else float("nan")
            handle.write(f"{net}\t{half}\t{lengths[net][0]:.2f}\t{load}\t{platform[net][load]:.4f}\t"
                         f"{fitted[net][load]:.4f}\t{reference:.4f}\t{(fitted[net][load] - reference) / reference:.4f}\t"
                         f"{ground:.3f}\t{coupling:.3f}\t{estimate_c:.3f}\n")
    with open(out / "layers.tsv", "w") as handle:
        handle.write("layer\tguide_um\tdrawn_um\tplatform_r\tplatform_c\tfitted_r\tfitted_c\n")
        drawn_by_layer = {layer: (guide, wire) for layer, guide, wire in layer_rows}
        for layer, (r, c) in platform_layers.items():
            guide, wire = drawn_by_layer.get(layer, (0.0, 0.0))
            handle.write(f"{layer}\t{guide:.1f}\t{wire:.1f}\t{r:.4e}\t{c:.4e}\t"
                         f"{r * scales.get(f'R {layer}', 1.0):.4e}\t{c * scales.get(f'C {layer}', 1.0):.4e}\n")
    (out / "fit.tsv").write_text("round\tfit_half_share\tscales\n" + "\n".join(history) + "\n")
    (out / "figures.txt").write_text("".join(f"{key} {value}\n" for key, value in figures))
    for key, value in figures:
        print(f"{key} {value}")
    if not args.dumps:
        print(f"rc correlation: fitted on {len(fit_half)} nets, judged on the other {len(judge_half)}; "
              f"table {table_path}, nets {out / 'correlation.tsv'}")
    if share < args.target:
        fail(f"rc_within_10pct_share_{level} {share:.3f} below {args.target:g}")
    print("rc correlation: PASS")


if __name__ == "__main__":
    main()
