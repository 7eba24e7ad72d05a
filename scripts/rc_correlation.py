#!/usr/bin/env python3
import argparse
import heapq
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


def read_paths(path, wanted):
    """{net: (resistance from the driver to the load, total resistance)} in
    kohm for the wanted nets ({net: (driver, load)}), the path taken as the
    least resistive one through the net's resistors."""
    if not path.is_file():
        fail(f"{path} missing")
    names = {}
    unit = None
    paths = {}
    net = None
    section = None
    edges = {}
    total = 0.0

    def node(token):
        if ":" in token:
            head, pin = token.rsplit(":", 1)
            return f"{plain(names.get(head, head))}/{pin}"
        return plain(names.get(token, token))

    with open(path) as handle:
        for line in handle:
            if line.startswith("*R_UNIT"):
                _, scale, name = line.split()
                unit = float(scale) * UNITS[name.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                token = line.split()[1]
                name = plain(names.get(token, token))
                net = name if name in wanted else None
                edges = {}
                total = 0.0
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
            elif line.startswith("*END"):
                driver, load = wanted[net]
                distance = {driver: 0.0}
                queue = [(0.0, driver)]
                found = None
                while queue:
                    reached, here = heapq.heappop(queue)
                    if here == load:
                        found = reached
                        break
                    if reached > distance.get(here, math.inf):
                        continue
                    for there, resistance in edges.get(here, {}).items():
                        if reached + resistance < distance.get(there, math.inf):
                            distance[there] = reached + resistance
                            heapq.heappush(queue, (reached + resistance, there))
                paths[net] = (found, total)
                net = None
            elif line.startswith("*"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    if unit is None:
                        fail(f"{path}: no R unit")
                    first, second, resistance = node(fields[1]), node(fields[2]), float(fields[3]) * unit
                    shortest = min(resistance, edges.get(first, {}).get(second, math.inf))
                    edges.setdefault(first, {})[second] = shortest
                    edges.setdefault(second, {})[first] = shortest
                    total += resistance
    return paths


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


def layer_values(platform_layers, platform_vias, scales, raised=None):
    """Per-layer (r, c) and per-via r of a table; raised ("R", "C" or "via")
    takes every such value up by a fifth, for the sensitivity sessions."""
    factor = {kind: 1.2 if kind == raised else 1.0 for kind in ("R", "C", "via")}
    layers = {layer: (r * scales.get(f"R {layer}", 1.0) * factor["R"], c * scales.get(f"C {layer}", 1.0) * factor["C"])
              for layer, (r, c) in platform_layers.items()}
    vias = {name: r * scales.get("via", 1.0) * factor["via"] for name, r in platform_vias.items()}
    return layers, vias


def wire_rc(layers, mix):
    """Length-weighted R and C per um over a layer mix, M1 left out."""
    priced = {layer: length for layer, length in mix.items() if layer != "M1" and length > 0}
    total = sum(priced.values())
    if total <= 0:
        return None
    return (sum(layers[layer][0] * length for layer, length in priced.items()) / total,
            sum(layers[layer][1] * length for layer, length in priced.items()) / total)


def mix_text(mix):
    total = sum(length for layer, length in mix.items() if layer != "M1")
    return " ".join(f"{layer} {100 * length / total:.1f}%" for layer, length in mix.items()
                    if layer != "M1" and length > 0)


def table_text(layers, vias, mixes, header):
    lines = list(header)
    for layer, (r, c) in layers.items():
        lines.append(f"set_layer_rc -layer {layer} -resistance {r:.5e} -capacitance {c:.5e}")
    for name, resistance in vias.items():
        lines.append(f"set_layer_rc -via {name} -resistance {resistance:.5e}")
    for kind in ("signal", "clock"):
        r, c = wire_rc(layers, mixes[kind])
        lines.append(f"set_wire_rc -{kind} -resistance {r:.5e} -capacitance {c:.5e}")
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


def read_clocks(path):
    if not path.is_file():
        fail(f"{path} missing")
    return {plain(name) for name in path.read_text().split()}


def routed_mixes(routed, clocks, layers):
    """Drawn length by layer of the routed signal nets and of the clock nets."""
    mixes = {"signal": {}, "clock": {}}
    counts = {"signal": 0, "clock": 0}
    for net, (_, _, per_layer) in routed.items():
        kind = "clock" if net in clocks else "signal"
        counts[kind] += 1 if per_layer else 0
        for layer, length in per_layer.items():
            mixes[kind][layer] = mixes[kind].get(layer, 0.0) + length
    for kind, mix in mixes.items():
        unpriced = [layer for layer, length in mix.items() if layer not in layers and length > 0]
        if unpriced:
            fail(f"the routed {kind} nets have wire on {' '.join(unpriced)}, which the platform's file does not price")
        if wire_rc(layers, mix) is None:
            fail(f"no routed {kind} net has wire above M1")
    return mixes, counts


def sensitivity(base, probe, nets, loads):
    """d ln(delay) / d ln(value) of each net's delay to its slowest load, for
    values raised by a fifth."""
    return np.array([math.log(max(probe[net][loads[net]], 1e-4) / max(base[net][loads[net]], 1e-4)) / math.log(1.2)
                     for net in nets])


CAUSES = ("layer", "length", "vias", "coupling", "tree")


def breakdown(nets, loads, fitted, extracted, guides, routed, extraction, estimate, paths, layers, vias,
              sensitivities, fit_nets, min_layer_nets):
    """Part of each net's log delay ratio (fitted estimate over extraction)
    that each cause explains. The estimate's delay is taken as log-linear in
    its wire resistance and capacitance, with the slopes that the
    sensitivity sessions measured on that net, and one factor at a time is
    set to the drawn or extracted value:

    - length: the guides' length against the drawn length; the guides count
      about one gcell more per wire than the estimate lays, which the fitted
      table takes up at the median, so the share is also given re-centred;
    - layer: the fitted R and C per um at the guides' layer mix against those
      at the drawn mix;
    - vias: the guides' via count against the drawn one, on the share of the
      estimate's resistance that its vias hold (slope to via resistance over
      slope to all resistance);
    - coupling: the coupling share that the fitted capacitance stands for
      (the median extracted share of the fitted half's nets drawn mostly on
      the same layer, by the guides' mix) against the net's extracted share;
    - tree: the share of the net's resistance that lies on the way to the
      slowest load, in the estimate's SPEF against the extraction's.

    What is left of the log ratio is put to other causes (pins, the timer's
    reduction, and the first-order model itself). As a bound, extracted_rc
    is the part explained when the estimate takes the extraction's
    resistance to the slowest load and its total capacitance at once."""
    theta_r, theta_c, theta_v = (sensitivities[kind] for kind in ("R", "C", "via"))

    def coupling_share(net):
        ground, coupling, _ = extraction[net]
        return coupling / (ground + coupling)

    def main_layer(per_layer):
        return max(((length, layer) for layer, length in per_layer.items() if layer != "M1"), default=(0, None))[1]

    fit_shares = [coupling_share(net) for net in fit_nets if net in extraction and sum(extraction[net][:2]) > 0]
    if not fit_shares:
        fail("breakdown: no fitted net has extracted capacitance")
    level_share = float(np.median(fit_shares))
    by_layer = {}
    for net in fit_nets:
        if net in routed and net in extraction and sum(extraction[net][:2]) > 0:
            by_layer.setdefault(main_layer(routed[net][2]), []).append(coupling_share(net))
    layer_share = {layer: float(np.median(values)) if len(values) >= min_layer_nets else level_share
                   for layer, values in by_layer.items()}
    mean_via = float(np.mean(list(vias.values()))) if vias else 0.0

    def mean_per_um(per_layer, column, table):
        total = sum(per_layer.values())
        return sum(table[layer][column] * length for layer, length in per_layer.items()) / total

    rows = []
    for index, net in enumerate(nets):
        guide_total, guide_vias, guide_mix = guides[net]
        drawn_total, drawn_vias, drawn_mix = routed[net]
        if guide_total <= 0 or drawn_total <= 0 or sum(extraction[net][:2]) <= 0:
            fail(f"breakdown: {net} has no guide, no drawn wire or no extracted capacitance")
        rho_guide = mean_per_um(guide_mix, 0, layers)
        rho_drawn = mean_per_um(drawn_mix, 0, layers)
        priced_guide = {layer: length for layer, length in guide_mix.items() if layer != "M1"} or guide_mix
        priced_drawn = {layer: length for layer, length in drawn_mix.items() if layer != "M1"} or drawn_mix
        gamma_guide = mean_per_um(priced_guide, 1, layers)
        gamma_drawn = mean_per_um(priced_drawn, 1, layers)
        resistance_slope = theta_r[index] + theta_v[index]
        via_share = theta_v[index] / resistance_slope if resistance_slope > 0 else 0.0
        implied = sum(layer_share.get(layer, level_share) * length for layer, length in guide_mix.items()) / guide_total
        extracted_share = coupling_share(net)

        def part(resistance_ratio, capacitance_ratio):
            return -(resistance_slope * math.log(resistance_ratio) + theta_c[index] * math.log(capacitance_ratio))

        if guide_vias > 0:
            via_ratio = (1 - via_share) + via_share * drawn_vias / guide_vias
        else:
            via_ratio = 1 + drawn_vias * mean_via / (guide_total * rho_guide)
        parts = {
            "length": part((1 - via_share) * drawn_total / guide_total + via_share, drawn_total / guide_total),
            "layer": part((1 - via_share) * rho_drawn / rho_guide + via_share, gamma_drawn / gamma_guide),
            "vias": -(theta_r[index] if guide_vias == 0 else resistance_slope) * math.log(via_ratio),
            "coupling": part(1.0, (1 - implied) / (1 - extracted_share)),
            "tree": part((paths["extraction"][net][0] / paths["extraction"][net][1])
                         / (paths["estimate"][net][0] / paths["estimate"][net][1]), 1.0),
        }
        bound = part(paths["extraction"][net][0] / paths["estimate"][net][0],
                     sum(extraction[net][:2]) / sum(estimate[net][:2]))
        error = math.log(max(fitted[net][loads[net]], 1e-4) / extracted[net][loads[net]])
        rows.append({"net": net, "error": error, "guide_um": guide_total, "drawn_um": drawn_total,
                     "guide_vias": guide_vias, "drawn_vias": drawn_vias, "guide_r": rho_guide, "drawn_r": rho_drawn,
                     "guide_c": gamma_guide, "drawn_c": gamma_drawn, "implied_coupling": implied,
                     "extracted_coupling": extracted_share, "slope_r": theta_r[index], "slope_c": theta_c[index],
                     "slope_via": theta_v[index], **parts, "other": error - sum(parts.values()),
                     "extracted_rc": bound})
    return rows


def log_within(values, tolerance):
    return float(np.mean(np.abs(np.exp(values) - 1) <= tolerance)) if len(values) else 0.0


def cause_table(rows, tolerance):
    """Per cause: the spread of its part, the share of nets within the
    tolerance with that cause removed (and with the rest re-centred on 0, as
    a refit of the table would do), and the nets on which it is the largest."""
    errors_now = np.array([row["error"] for row in rows])
    largest = {}
    for row in rows:
        cause = max(CAUSES + ("other",), key=lambda name: abs(row[name]))
        largest[cause] = largest.get(cause, 0) + 1
    table = []
    for cause in ("none",) + CAUSES + ("all", "other", "extracted_rc"):
        if cause == "none":
            part = np.zeros(len(rows))
        elif cause == "all":
            part = np.array([sum(row[name] for name in CAUSES) for row in rows])
        else:
            part = np.array([row[cause] for row in rows])
        left = errors_now - part
        table.append({"cause": cause, "nets": len(rows), "part_p05": np.percentile(part, 5),
                      "part_median": np.median(part), "part_p95": np.percentile(part, 95),
                      "part_mean_abs": np.mean(np.abs(part)), "within_removed": log_within(left, tolerance),
                      "within_removed_recentred": log_within(left - np.median(left), tolerance),
                      "largest_on": largest.get(cause, 0) if cause in CAUSES + ("other",) else 0})
    return table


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
    parser.add_argument("--run", default="", help="name of the run whose data are read, for the table's header")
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
        inputs = [args.database, args.routed_database, args.netlist, args.spef, sdc, args.platform_rc]
        missing = [str(path) for path in inputs + args.extra_liberty if not path or not Path(path).is_file()]
        if missing:
            fail(f"missing {' '.join(missing)}")
        for stale in set(work.glob("*.tsv")) | set(work.glob("*.tsv.*")) | set(work.glob("fit_*")):
            stale.unlink()
        extracted_settings = dict(common, rc_source="extracted", rc_netlist=args.netlist, rc_top=level,
                                  rc_spef=args.spef, rc_out=str(work / "extracted.tsv"))
        routed_settings = dict(common, rc_source="routed", rc_database=args.routed_database,
                               rc_out=str(work / "routed.tsv.lengths"))
        sessions = [estimate_session("estimate_platform", [args.platform_rc], 1),
                    (work, "extracted", extracted_settings, ["scripts/rc_correlation.tcl"]),
                    (work, "routed", routed_settings, ["scripts/rc_correlation.tcl"])]
        problems = [error for error in run_all(sessions, args) if error]
        if problems:
            fail("; ".join(problems))

    platform, platform_drivers = read_delays(work / "estimate_platform.tsv")
    extracted, extracted_drivers = read_delays(work / "extracted.tsv")
    lengths = read_lengths(work / "estimate_platform.tsv.lengths")
    routed = read_lengths(work / "routed.tsv.lengths")
    clocks = read_clocks(work / "routed.tsv.lengths.clocks")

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
    undrawn = [net for net in nets if not routed.get(net, (0, 0, {}))[2]]
    if undrawn:
        fail(f"{len(undrawn)} nets have no drawn wire in the routed database, {undrawn[0]} first")

    # fit on one half of the nets, judge on the other
    fit_half = [net for net in nets if zlib.crc32(net.encode()) % 2 == 0]
    judge_half = [net for net in nets if zlib.crc32(net.encode()) % 2 == 1]
    platform_layers, platform_vias = read_platform(args.platform_rc)
    mixes, mix_counts = routed_mixes(routed, clocks, platform_layers)
    layer_counts = {layer: sum(1 for net in fit_half if layer in lengths[net][2]) for layer in platform_layers}
    fitted_layers = [layer for layer, count in layer_counts.items() if count >= args.min_layer_nets]
    parameters = [f"R {layer}" for layer in fitted_layers] + [f"C {layer}" for layer in fitted_layers]
    parameters += ["via"] if platform_vias else []

    def header():
        source = f" from {args.run}" if args.run else ""
        unset = [layer for layer in (f"M{index}" for index in range(1, 10)) if layer not in platform_layers]
        lines = [f"# generated by scripts/rc_correlation.py (make rc-correlation-{level}){source}; do not edit",
                 f"# global routes {args.database}, routed layout {args.routed_database},",
                 f"# extraction {args.spef} (slow corner)",
                 "# R in kohm/um and C in fF/um for the estimates after global routing: C fitted on the",
                 f"# extracted totals and R and vias on the wire delays of {len(fit_half)} nets over "
                 f"{args.min_length:g} um;",
                 f"# platform values kept on {' '.join(sorted(set(platform_layers) - set(fitted_layers))) or 'no layer'}"
                 f" (fewer than {args.min_layer_nets} such nets)"]
        if unset:
            lines.append(f"# {' '.join(unset)} not set, as in the platform's file")
        lines.append("# set_wire_rc: the layer values weighted by the drawn length of the routed nets, M1 left out")
        for kind in ("signal", "clock"):
            lines.append(f"# {kind} ({mix_counts[kind]} nets, {sum(mixes[kind].values()):.0f} um): {mix_text(mixes[kind])}")
        return lines

    def write_table(path, values, raised=None):
        layers, vias = layer_values(platform_layers, platform_vias, values, raised)
        path.write_text(table_text(layers, vias, mixes, header()))
        return str(path)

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
        def probe_sessions(round_index, names, start):
            sessions = []
            for name in names:
                raised = dict(start)
                raised[name] *= 1.2
                tag = f"fit_{round_index}_{parameters.index(name)}"
                sessions.append(estimate_session(tag, [write_table(work / f"{tag}_table.tcl", raised)]))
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
        error = run_all([estimate_session(tag, [write_table(work / f"{tag}_table.tcl", scales)])], args)[0]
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
            error = run_all([estimate_session(tag, [write_table(work / f"{tag}_table.tcl", trial_scales)])], args)[0]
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

        # the table alone, as the flow will source it, and the same with every
        # layer's R, every layer's C or every via raised by a fifth
        table_path.parent.mkdir(parents=True, exist_ok=True)
        write_table(table_path, scales)
        sessions = [estimate_session("estimate_fitted", [str(table_path)])]
        for kind in ("R", "C", "via"):
            tag = f"sensitivity_{kind.lower()}"
            sessions.append(estimate_session(tag, [write_table(work / f"{tag}_table.tcl", scales, kind)]))
        problems = [error for error in run_all(sessions, args) if error]
        if problems:
            fail("; ".join(problems))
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
    extraction = read_spef(Path(args.spef), set(nets))
    estimate = read_spef(work / "estimate_fitted.tsv.spef", set(judge_half))
    for name, table in (("extraction", extraction), ("fitted estimate", estimate)):
        absent = [net for net in judge_half if net not in table]
        if absent:
            fail(f"{len(absent)} judged nets missing from the {name}'s parasitics, {absent[0]} first")
    capacitance = np.array([sum(estimate[net][:2]) / sum(extraction[net][:2]) - 1 for net in judge_half])
    resistance = np.array([estimate[net][2] / extraction[net][2] - 1 for net in judge_half if extraction[net][2] > 0])
    coupling = np.array([extraction[net][1] / sum(extraction[net][:2]) for net in judge_half])
    fitted_layers_rc, fitted_vias = layer_values(platform_layers, platform_vias, scales)
    if args.dumps and table_path.is_file():
        fitted_layers_rc, fitted_vias = read_platform(table_path)
    mix = np.array([resistance_per_um(lengths[net][2], fitted_layers_rc)
                    / resistance_per_um(routed[net][2], fitted_layers_rc) - 1 for net in judge_half])
    length_ratio = np.array([lengths[net][0] / routed[net][0] for net in judge_half])
    figures += [
        (f"rc_capacitance_within_10pct_share_{level}", f"{within(capacitance, args.tolerance):.3f}"),
        (f"rc_resistance_within_10pct_share_{level}", f"{within(resistance, args.tolerance):.3f}"),
        (f"rc_extracted_coupling_share_median_{level}", f"{np.median(coupling):.3f}"),
        (f"rc_layer_mix_within_10pct_share_{level}", f"{within(mix, args.tolerance):.3f}"),
        (f"rc_guide_to_drawn_length_median_{level}", f"{np.median(length_ratio):.3f}"),
        (f"rc_drawn_vias_per_guide_via_{level}",
         f"{sum(routed[net][1] for net in judge_half) / max(1, sum(lengths[net][1] for net in judge_half)):.2f}"),
    ]
    layer_rows = []
    for layer in platform_layers:
        guide = sum(lengths[net][2].get(layer, 0.0) for net in judge_half)
        wire = sum(routed[net][2].get(layer, 0.0) for net in judge_half)
        if guide or wire:
            layer_rows.append((layer, guide, wire))
    for name in parameters if not args.dumps else []:
        figures.append((f"rc_fitted_scale_{level}_{name.replace(' ', '_')}", f"{scales[name]:.3f}"))
    for kind in ("signal", "clock"):
        r, c = wire_rc(fitted_layers_rc, mixes[kind])
        figures += [(f"rc_wire_r_{kind}_{level}", f"{r:.5f}"), (f"rc_wire_c_{kind}_{level}", f"{c:.5f}")]

    # error by cause on the judged half
    base_delays, _ = read_delays(work / "estimate_fitted.tsv")
    sensitivities = {}
    for kind in ("R", "C", "via"):
        probe, _ = read_delays(work / f"sensitivity_{kind.lower()}.tsv")
        absent = [net for net in judge_half if net not in probe or loads[net] not in probe[net]]
        if absent:
            fail(f"breakdown: {len(absent)} judged nets missing from sensitivity_{kind.lower()}.tsv, {absent[0]} first")
        sensitivities[kind] = sensitivity(base_delays, probe, judge_half, loads)
    ends = {net: (extracted_drivers[net], loads[net]) for net in judge_half}
    paths = {"extraction": read_paths(Path(args.spef), ends),
             "estimate": read_paths(work / "estimate_fitted.tsv.spef", ends)}
    for name, table in paths.items():
        unresolved = [net for net in judge_half if table.get(net, (None,))[0] is None or table[net][1] <= 0]
        if unresolved:
            fail(f"breakdown: {len(unresolved)} judged nets have no resistive path from driver to load in the "
                 f"{name}'s parasitics, {unresolved[0]} first")
    rows = breakdown(judge_half, loads, fitted, extracted, lengths, routed, extraction, estimate, paths,
                     fitted_layers_rc, fitted_vias, sensitivities, fit_half, args.min_layer_nets)
    causes = cause_table(rows, args.tolerance)
    for row in causes:
        name = row["cause"]
        if name == "none":
            continue
        if name not in ("other",):
            figures.append((f"rc_cause_{name}_removed_within_10pct_share_{level}", f"{row['within_removed']:.3f}"))
            figures.append((f"rc_cause_{name}_removed_recentred_within_10pct_share_{level}",
                            f"{row['within_removed_recentred']:.3f}"))
        figures += [(f"rc_cause_{name}_part_median_{level}", f"{row['part_median']:.3f}"),
                    (f"rc_cause_{name}_part_p05_{level}", f"{row['part_p05']:.3f}"),
                    (f"rc_cause_{name}_part_p95_{level}", f"{row['part_p95']:.3f}")]
        if name in CAUSES + ("other",):
            figures.append((f"rc_cause_{name}_largest_nets_{level}", str(row["largest_on"])))

    out.mkdir(parents=True, exist_ok=True)
    generated = f"# generated by scripts/rc_correlation.py (make rc-correlation-{level})" + \
        (f" from {args.run}" if args.run else "")
    with open(out / "causes.tsv", "w") as handle:
        handle.write(f"{generated}; parts are of ln(fitted estimate / extraction) of the wire delay, "
                     f"judged half, {len(rows)} nets\n")
        handle.write("cause\tnets\tpart_p05\tpart_median\tpart_p95\tpart_mean_abs\twithin_10pct_removed\t"
                     "within_10pct_removed_recentred\tlargest_on_nets\n")
        for row in causes:
            handle.write(f"{row['cause']}\t{row['nets']}\t{row['part_p05']:.3f}\t{row['part_median']:.3f}\t"
                         f"{row['part_p95']:.3f}\t{row['part_mean_abs']:.3f}\t{row['within_removed']:.3f}\t"
                         f"{row['within_removed_recentred']:.3f}\t{row['largest_on']}\n")
    with open(out / "causes_nets.tsv", "w") as handle:
        columns = list(rows[0])
        handle.write(f"{generated}\n" + "\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(value if isinstance(value, str) else f"{value:.4g}"
                                   for value in (row[column] for column in columns)) + "\n")
    with open(out / "correlation.tsv", "w") as handle:
        handle.write("net\thalf\tlength_um\tload\tplatform_ps\tfitted_ps\textracted_ps\tfitted_error\t"
                     "ground_ff\tcoupling_ff\testimate_ff\n")
        for net in nets:
            load = loads[net]
            reference = extracted[net][load]
            half = "fit" if net in fit_half else "judge"
            ground, coupling_c, _ = extraction.get(net, (float("nan"),) * 3)
            estimate_c = sum(estimate[net][:2]) if net in estimate else float("nan")
            handle.write(f"{net}\t{half}\t{lengths[net][0]:.2f}\t{load}\t{platform[net][load]:.4f}\t"
                         f"{fitted[net][load]:.4f}\t{reference:.4f}\t{(fitted[net][load] - reference) / reference:.4f}\t"
                         f"{ground:.3f}\t{coupling_c:.3f}\t{estimate_c:.3f}\n")
    with open(out / "layers.tsv", "w") as handle:
        handle.write("layer\tguide_um\tdrawn_um\tplatform_r\tplatform_c\tfitted_r\tfitted_c\n")
        drawn_by_layer = {layer: (guide, wire) for layer, guide, wire in layer_rows}
        for layer, (r, c) in platform_layers.items():
            guide, wire = drawn_by_layer.get(layer, (0.0, 0.0))
            handle.write(f"{layer}\t{guide:.1f}\t{wire:.1f}\t{r:.4e}\t{c:.4e}\t"
                         f"{fitted_layers_rc[layer][0]:.4e}\t{fitted_layers_rc[layer][1]:.4e}\n")
    (out / "fit.tsv").write_text("round\tfit_half_share\tscales\n" + "\n".join(history) + "\n")
    (out / "figures.txt").write_text("".join(f"{key} {value}\n" for key, value in figures))
    for key, value in figures:
        print(f"{key} {value}")
    if not args.dumps:
        print(f"rc correlation: fitted on {len(fit_half)} nets, judged on the other {len(judge_half)}; "
              f"table {table_path}, nets {out / 'correlation.tsv'}, causes {out / 'causes.tsv'}")
    if share < args.target:
        fail(f"rc_within_10pct_share_{level} {share:.3f} below {args.target:g}")
    print("rc correlation: PASS")


if __name__ == "__main__":
    main()
