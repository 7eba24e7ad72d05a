#!/usr/bin/env python3
import argparse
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
    """{net: (total capacitance fF, total resistance kohm)} for the wanted nets."""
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
                _, name, capacitance = line.split()[:3]
                name = plain(names.get(name, name))
                net = name if name in wanted else None
                if net:
                    totals[net] = [float(capacitance) * units["C"], 0.0]
                section = None
            elif section == "names":
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                elif line.startswith("*"):
                    section = None
            elif net is None:
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3]) * units["R"]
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


def non_negative_fit(columns, target, names):
    """Least squares with every coefficient 0 or more: a column whose
    coefficient comes out negative is dropped and the rest fitted again."""
    active = list(range(len(names)))
    while active:
        solution, *_ = np.linalg.lstsq(columns[:, active], target, rcond=None)
        if (solution >= 0).all():
            return {names[index]: value for index, value in zip(active, solution)}
        active = [index for index, value in zip(active, solution) if value >= 0]
    return {}


def fit_layers(nets, lengths, parasitics, platform_layers, min_nets):
    layers = sorted({layer for net in nets for layer in lengths[net][2]}, key=lambda name: int(name[1:]))
    used = [layer for layer in layers if sum(1 for net in nets if layer in lengths[net][2]) >= min_nets]
    capacitance = np.array([[lengths[net][2].get(layer, 0.0) for layer in used] for net in nets])
    resistance = np.column_stack([capacitance, [lengths[net][1] for net in nets]])
    fitted_c = non_negative_fit(capacitance, np.array([parasitics[net][0] for net in nets]), used)
    fitted_r = non_negative_fit(resistance, np.array([parasitics[net][1] for net in nets]), used + ["via"])
    table = {}
    for layer in platform_layers:
        r, c = platform_layers[layer]
        table[layer] = (fitted_r.get(layer, r), fitted_c.get(layer, c),
                        layer in fitted_r, layer in fitted_c)
    return table, fitted_r.get("via")


def write_table(path, table, via, platform_vias, nets, level):
    lines = [f"# per-layer wire resistance (kohm/um) and capacitance (fF/um) for global-route",
             f"# estimates of {level}, fitted to the extracted parasitics of {nets} nets; a layer",
             "# with too few nets on it keeps the platform's value"]
    for layer, (r, c, fitted_r, fitted_c) in table.items():
        note = "" if fitted_r and fitted_c else "  ;# platform " + " and ".join(
            word for word, fitted in (("resistance", fitted_r), ("capacitance", fitted_c)) if not fitted)
        lines.append(f"set_layer_rc -layer {layer} -resistance {r:.5e} -capacitance {c:.5e}{note}")
    for name, resistance in platform_vias.items():
        value = via if via is not None else resistance
        lines.append(f"set_layer_rc -via {name} -resistance {value:.5e}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def compare(nets, estimated, extracted, tolerance):
    """Share of nets whose wire delay to their slowest load (as extracted) is
    within the tolerance."""
    within = 0
    for net in nets:
        load = max(extracted[net], key=extracted[net].get)
        reference = extracted[net][load]
        if reference > 0 and abs(estimated[net][load] - reference) <= tolerance * reference:
            within += 1
    return within / len(nets) if nets else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", help="global-routed database of the level")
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
    parser.add_argument("--changed-share", type=float, default=0.25,
                        help="largest share of long nets whose pins may change after global routing")
    parser.add_argument("--command", default="laypnr -exit -no_splash -threads 1")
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

    def estimate_session(tag, layer_files):
        settings = dict(common, rc_source="estimate", rc_database=args.database, rc_layer_rc=layer_files,
                        rc_out=str(work / f"{tag}.tsv"))
        return (work, tag, settings, ["scripts/rc_correlation.tcl"])

    if not args.dumps:
        missing = [path for path in [args.database, args.netlist, args.spef, sdc, args.platform_rc] + args.extra_liberty
                   if not path or not Path(path).is_file()]
        if missing:
            fail(f"missing {' '.join(str(path) for path in missing)}")
        for name in ("estimate_platform.tsv", "estimate_fitted.tsv", "extracted.tsv"):
            (work / name).unlink(missing_ok=True)
        extracted_settings = dict(common, rc_source="extracted", rc_netlist=args.netlist, rc_top=level,
                                  rc_spef=args.spef, rc_out=str(work / "extracted.tsv"))
        sessions = [estimate_session("estimate_platform", [args.platform_rc]),
                    (work, "extracted", extracted_settings, ["scripts/rc_correlation.tcl"])]
        errors = [error for error in run_all(sessions, args) if error]
        if errors:
            fail("; ".join(errors))

    platform, platform_drivers = read_delays(work / "estimate_platform.tsv")
    extracted, extracted_drivers = read_delays(work / "extracted.tsv")
    lengths = read_lengths(work / "estimate_platform.tsv.lengths")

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
    parasitics = read_spef(Path(args.spef), set(nets))
    nets = [net for net in nets if net in parasitics]

    # fit on one half of the nets, judge on the other
    fit_half = [net for net in nets if zlib.crc32(net.encode()) % 2 == 0]
    judge_half = [net for net in nets if zlib.crc32(net.encode()) % 2 == 1]
    platform_layers, platform_vias = read_platform(args.platform_rc)
    table, via = fit_layers(fit_half, lengths, parasitics, platform_layers, args.min_layer_nets)
    write_table(table_path, table, via, platform_vias, len(fit_half), level)

    if not args.dumps:
        error = run_all([estimate_session("estimate_fitted", [args.platform_rc, str(table_path)])], args)[0]
        if error:
            fail(error)
    fitted, fitted_drivers = read_delays(work / "estimate_fitted.tsv")
    missing = [net for net in nets if net not in fitted or set(fitted[net]) != set(platform[net])]
    if missing:
        fail(f"{len(missing)} nets missing from the fitted estimate, {missing[0]} first")

    share = compare(judge_half, fitted, extracted, args.tolerance)
    platform_share = compare(judge_half, platform, extracted, args.tolerance)
    fit_share = compare(fit_half, fitted, extracted, args.tolerance)

    # the same test on each net's total wire capacitance and resistance, which
    # tells whether a miss comes from the layer values or from the routes
    totals = {"capacitance": 0, "resistance": 0}
    for net in judge_half:
        total_length, vias, per_layer = lengths[net]
        estimate_c = sum(table[layer][1] * length for layer, length in per_layer.items() if layer in table)
        estimate_r = sum(table[layer][0] * length for layer, length in per_layer.items() if layer in table)
        estimate_r += vias * (via if via is not None else sum(platform_vias.values()) / len(platform_vias))
        for kind, estimate, reference in (("capacitance", estimate_c, parasitics[net][0]),
                                          ("resistance", estimate_r, parasitics[net][1])):
            if reference > 0 and abs(estimate - reference) <= args.tolerance * reference:
                totals[kind] += 1

    out.mkdir(parents=True, exist_ok=True)
    with open(out / "correlation.tsv", "w") as handle:
        handle.write("net\thalf\tlength_um\tload\tplatform_ps\tfitted_ps\textracted_ps\tfitted_error\n")
        for net in nets:
            load = max(extracted[net], key=extracted[net].get)
            reference = extracted[net][load]
            error = abs(fitted[net][load] - reference) / reference if reference > 0 else float("inf")
            half = "fit" if net in fit_half else "judge"
            handle.write(f"{net}\t{half}\t{lengths[net][0]:.2f}\t{load}\t{platform[net][load]:.4f}\t"
                         f"{fitted[net][load]:.4f}\t{reference:.4f}\t{error:.4f}\n")
    figures = [
        (f"rc_within_10pct_share_{level}", f"{share:.3f}"),
        (f"rc_within_10pct_share_platform_{level}", f"{platform_share:.3f}"),
        (f"rc_within_10pct_share_fit_half_{level}", f"{fit_share:.3f}"),
        (f"rc_capacitance_within_10pct_share_{level}", f"{totals['capacitance'] / len(judge_half):.3f}"),
        (f"rc_resistance_within_10pct_share_{level}", f"{totals['resistance'] / len(judge_half):.3f}"),
        (f"rc_judged_nets_{level}", str(len(judge_half))),
        (f"rc_fitted_nets_{level}", str(len(fit_half))),
        (f"rc_changed_nets_{level}", str(changed)),
    ]
    for layer, (r, c, fitted_r, fitted_c) in table.items():
        if fitted_r or fitted_c:
            figures.append((f"rc_fitted_resistance_{level}_{layer}", f"{r:.5e}"))
            figures.append((f"rc_fitted_capacitance_{level}_{layer}", f"{c:.5e}"))
    (out / "figures.txt").write_text("".join(f"{key} {value}\n" for key, value in figures))
    for key, value in figures:
        print(f"{key} {value}")
    print(f"rc correlation: fitted on {len(fit_half)} nets, judged on the other {len(judge_half)}; "
          f"table {table_path}, nets {out / 'correlation.tsv'}")
    if share < args.target:
        fail(f"rc_within_10pct_share_{level} {share:.3f} below {args.target:g}")
    print("rc correlation: PASS")


if __name__ == "__main__":
    main()
