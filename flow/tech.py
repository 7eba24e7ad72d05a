#!/usr/bin/env python3
# A rule that matches no cell is an error, because a renamed kit cell would
# otherwise slip through unnoticed. RVT and SRAM-flavour libraries are never
# loaded, so they need no entries here.

import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR",
                               Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
LIB_DIR = PLATFORM / "lib" / "NLDM"
LEF_DIR = PLATFORM / "lef"

VTS = {"L": "LVT", "SL": "SLVT"}
GROUPS = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
          ("SIMPLE", "211120"), ("SEQ", "220123")]
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
MACROS = ["fakeram_256x128", "fakeregfile_64x64"]
SLVT_SHARE_MAX = (0.28, "the specification's limit of 28% SLVT cells at each level")

# barred cells: pattern and reason
DONT_USE = [
    ("*x1p*_ASAP7_75t_*", "fractional drives crowd pin access (kit practice)"),
    ("*xp*_ASAP7_75t_*", "fractional drives crowd pin access (kit practice)"),
    ("DFFHQx4_ASAP7_75t_*", "no scan twin"),
    ("DFFLQ*_ASAP7_75t_*", "falling-edge flops, none in the design"),
    ("SDFL*_ASAP7_75t_*", "falling-edge flops, none in the design"),
    ("SDFH*_ASAP7_75t_*", "scan flops come from the swap after the floorplan"),
    ("DHL*_ASAP7_75t_*", "latches, none in the design"),
    ("DLL*_ASAP7_75t_*", "latches, none in the design"),
    ("ICG*_ASAP7_75t_*", "clock gates only where the RTL instantiates them"),
    ("FAx1_ASAP7_75t_*", "single weak size; parity trees mapped onto its sum output showed 600 ps slews (run 002)"),
]

# barred in synthesis only: the RTL instantiates the clock gates and the scan
# swap inserts the scan flops, and layout may resize both
LAYOUT_ALLOWED = [
    ("SDFHx1_ASAP7_75t_L", "the scan swap rebuilds every DFFHQNx1 as this cell"),
    ("SDFHx2_ASAP7_75t_L", "the scan swap rebuilds every DFFHQNx2 as this cell"),
    ("SDFHx3_ASAP7_75t_L", "the scan swap rebuilds every DFFHQNx3 as this cell"),
    ("SDFHx4_ASAP7_75t_L", "repair may size a scan flop up to it"),
    ("ICGx1_ASAP7_75t_L", "repair may resize the clock gates that the RTL instantiates"),
    ("ICGx2_ASAP7_75t_L", "the clock_gate wrapper instantiates it"),
    ("ICGx3_ASAP7_75t_L", "repair may resize the clock gates that the RTL instantiates"),
    ("ICGx4_ASAP7_75t_L", "repair may resize the clock gates that the RTL instantiates"),
    ("ICGx5_ASAP7_75t_L", "repair may resize the clock gates that the RTL instantiates"),
]

CTS_BUFFERS = [
    ("BUFx4_ASAP7_75t_L", "smallest branch buffer of the trees at both levels"),
    ("BUFx8_ASAP7_75t_L", "branch buffer of the trees at both levels"),
    ("BUFx12f_ASAP7_75t_L", "largest branch buffer; the top also hangs each register file clock pin on one, "
                            "so that the file is clocked before its writers (run 008)"),
]
CTS_ROOT = ("BUFx16f_ASAP7_75t_L", "root buffer of the trees at both levels; the top's clock tree stage also "
                                   "makes its own root buffer clk_ring_root of it")

# the flow's hold repair reads no list of its own and picks among the
# buffers that are not barred
HOLD_CELLS = [
    ("BUFx2_ASAP7_75t_L", "the hold buffer that the kit's platform names"),
    ("HB1xp67_ASAP7_75t_L", "the kit's hold buffer; barred in layout by the rule *xp*_ASAP7_75t_*"),
    ("HB2xp67_ASAP7_75t_L", "the kit's hold buffer; barred in layout by the rule *xp*_ASAP7_75t_*"),
    ("HB3xp67_ASAP7_75t_L", "the kit's hold buffer; barred in layout by the rule *xp*_ASAP7_75t_*"),
    ("HB4xp67_ASAP7_75t_L", "the kit's hold buffer; barred in layout by the rule *xp*_ASAP7_75t_*"),
]

DECAP_REASON = "decap; the finishing stage leaves it out, because its metal can break spacing to the wires already routed"
FILLERS = [
    ("DECAPx10_ASAP7_75t_L", DECAP_REASON),
    ("DECAPx6_ASAP7_75t_L", DECAP_REASON),
    ("DECAPx4_ASAP7_75t_L", DECAP_REASON),
    ("DECAPx2_ASAP7_75t_L", DECAP_REASON),
    ("DECAPx1_ASAP7_75t_L", DECAP_REASON),
    ("FILLER_ASAP7_75t_L", "two-site filler for the gaps in the rows after routing, placed with its SLVT twin"),
    ("FILLERxp5_ASAP7_75t_L", "one-site filler for gaps of an odd number of sites, placed with its SLVT twin"),
]
TAP = ("TAPCELL_ASAP7_75t_L", "well tap and end cap at both levels")
TIE_HIGH = ("TIEHIx1_ASAP7_75t_L", "H", "the only tie-high cell of the kit's LVT library")
TIE_LOW = ("TIELOx1_ASAP7_75t_L", "L", "the only tie-low cell of the kit's LVT library")
SCAN_FLOP = ("SDFHx1_ASAP7_75t_L", "the kit has no scan flop that pin-matches DFFHQN, so every such flop is rebuilt "
                                   "as its SDFH twin after the floorplan")
ASYNC_FLOP = ("DFFASRHQNx1_ASAP7_75t_L", "the reset synchronizers alone take an asynchronous clear, and stay off the "
                                         "scan chains because the kit's scan flops have none")

LAYERS = {
    "filter_bank": {"signal": ("M2", "M6"), "clock": ("M4", "M6"), "pins_h": "M4", "pins_v": "M5",
                    "supply_pins": "M6"},
    "skua_rs": {"signal": ("M2", "M7"), "clock": ("M6", "M7"), "pins_h": "M4", "pins_v": "M5",
                "supply_pins": "M9"},
}
LAYER_REASONS = {
    ("filter_bank", "signal"): "the specification's M1 to M6 for the partition; routing starts at M2, as in the "
                               "kit's platform",
    ("filter_bank", "clock"): "clock nets from M4 up, as in the kit's platform; the tree is priced at the layer "
                              "mix of its routed clock nets (tables/rc)",
    ("filter_bank", "pins"): "east-edge pins on M4 and pin-edge pins on M5",
    ("filter_bank", "supply_pins"): "the M6 straps are the partition's supply pins, where the top's M7 straps land",
    ("skua_rs", "signal"): "the specification's M1 to M7 for the top, with M8 and M9 for power only",
    ("skua_rs", "clock"): "the tree's trunk on M6 and M7, where the router draws it: global routes on M4 and M5 "
                          "put the top's register clocks 85 ps late (runs/021); leaf nets stay on M2 and M3",
    ("skua_rs", "pins"): "not read by the top's floorplan, which places the ring pins on M4 and M6, the north and "
                         "south pins on M5 and M7",
    ("skua_rs", "supply_pins"): "the M9 straps of the supply mesh are the stop's supply pins",
}

LISTS_HEADER = "# generated by flow/tech.py from the installed ASAP7 kit; edit flow/tech.py and run make tech-lists"


def die(message):
    sys.stderr.write(f"tech: {message}\n")
    sys.exit(1)


def lib_file(group, vt, corner, date):
    name = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib"
    for candidate in (LIB_DIR / name, LIB_DIR / (name + ".gz")):
        if candidate.is_file():
            return candidate
    die(f"missing Liberty file {name}")


def cell_names(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", handle.read(), re.M)


def table(columns, rows):
    lines = [LISTS_HEADER, "\t".join(columns)]
    for row in rows:
        if any("\t" in str(field) or "\n" in str(field) for field in row):
            die(f"entry {row[0]} holds a tab or a line break")
        lines.append("\t".join(str(field) for field in row))
    return "\n".join(lines) + "\n"


def barred_rows(names, rules):
    rows = []
    for name in sorted(names):
        matched = [(pattern, reason) for pattern, reason in rules if fnmatch.fnmatch(name, pattern)]
        rows.append((name, " and ".join(pattern for pattern, _ in matched),
                     "; ".join(dict.fromkeys(reason for _, reason in matched))))
    return rows


# the lists with their reasons, as tech/ holds them
def lists(barred, barred_layout):
    layer_rows = []
    for level, layers in LAYERS.items():
        layer_rows.append(("signal_layers", level, "-".join(layers["signal"]), LAYER_REASONS[(level, "signal")]))
        layer_rows.append(("clock_layers", level, "-".join(layers["clock"]), LAYER_REASONS[(level, "clock")]))
        layer_rows.append(("pin_layers", level, f"{layers['pins_h']} {layers['pins_v']}",
                           LAYER_REASONS[(level, "pins")]))
        layer_rows.append(("supply_pin_layer", level, layers["supply_pins"], LAYER_REASONS[(level, "supply_pins")]))
    layer_rows.append(("slvt_share_max", "every level", SLVT_SHARE_MAX[0], SLVT_SHARE_MAX[1]))

    return {
        "dont_use_synthesis.tsv": table(("cell", "rule", "reason"), barred_rows(barred, DONT_USE)),
        "dont_use_layout.tsv": table(("cell", "rule", "reason"), barred_rows(barred_layout, DONT_USE)),
        "layout_allowed.tsv": table(("cell", "reason"), LAYOUT_ALLOWED),
        "clock_tree_cells.tsv": table(("cell", "use", "reason"),
                                      [(CTS_ROOT[0], "root", CTS_ROOT[1])]
                                      + [(name, "branch", reason) for name, reason in CTS_BUFFERS]),
        "hold_cells.tsv": table(("cell", "reason"), HOLD_CELLS),
        "filler_cells.tsv": table(("cell", "reason"), FILLERS),
        "tie_cells.tsv": table(("cell", "pin", "reason"), [TIE_HIGH, TIE_LOW]),
        "special_cells.tsv": table(("cell", "use", "reason"),
                                   [(TAP[0], "tap", TAP[1]), (SCAN_FLOP[0], "scan flop", SCAN_FLOP[1]),
                                    (ASYNC_FLOP[0], "asynchronous flop", ASYNC_FLOP[1])]),
        "limits.tsv": table(("limit", "level", "value", "reason"), layer_rows),
    }


def compare(written, committed):
    if not committed.is_dir():
        return [f"no committed list folder {committed}"]
    faults = []
    for name, text in written.items():
        path = committed / name
        if not path.is_file():
            faults.append(f"{name}: missing from {committed}")
            continue
        ours = text.splitlines()
        theirs = path.read_text().splitlines()
        before = len(faults)
        for line in ours:
            if line not in theirs:
                faults.append(f"{name}: '{line.split(chr(9))[0]}' generated but missing from the committed list")
        for line in theirs:
            if line not in ours:
                faults.append(f"{name}: '{line.split(chr(9))[0]}' committed but not generated")
        if len(faults) == before and ours != theirs:
            faults.append(f"{name}: the committed lines stand in another order")
    for path in sorted(committed.iterdir()):
        if path.name not in written:
            faults.append(f"{path.name}: committed but not generated")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", nargs="?", default="build/tech")
    parser.add_argument("--lists", help="folder for the lists with their reasons")
    parser.add_argument("--compare", help="committed folder that the lists must match")
    args = parser.parse_args()
    if args.compare and not args.lists:
        die("--compare needs --lists")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not LIB_DIR.is_dir():
        die(f"no Liberty folder {LIB_DIR}")

    libs = {corner: [] for corner in CORNERS}
    for corner, tag in CORNERS.items():
        for suffix, vt in VTS.items():
            for group, date in GROUPS:
                libs[corner].append(lib_file(group, vt, tag, date))
        for macro in MACROS:
            path = LIB_DIR / f"{macro}.lib"
            if not path.is_file():
                die(f"missing macro Liberty {path}")
            libs[corner].append(path)

    cells = []
    for path in libs["ss"]:
        if path.stem.startswith("asap7sc7p5t"):
            cells += cell_names(path)
    if len(cells) < 300:
        die(f"only {len(cells)} cells read from the SS Liberty files")

    barred = set()
    for pattern, _reason in DONT_USE:
        hits = fnmatch.filter(cells, pattern)
        if not hits:
            die(f"don't-use pattern {pattern} matches no cell")
        barred.update(hits)
    layout_allowed = [name for name, _reason in LAYOUT_ALLOWED]
    barred_layout = barred - set(layout_allowed)

    lefs = [LEF_DIR / "asap7_tech_1x_201209.lef"]
    lefs += [LEF_DIR / f"asap7sc7p5t_28_{suffix}_1x_220121a.lef" for suffix in VTS]
    lefs += [LEF_DIR / f"{macro}.lef" for macro in MACROS]
    for path in lefs:
        if not path.is_file():
            die(f"missing LEF {path}")
    physical = re.findall(r"^MACRO\s+(\S+)", lefs[1].read_text(), re.M)

    cts_buffers = [name for name, _reason in CTS_BUFFERS]
    hold_cells = [name for name, _reason in HOLD_CELLS]
    fillers = [name for name, _reason in FILLERS]
    singles = [CTS_ROOT[0], TIE_HIGH[0], TIE_LOW[0], SCAN_FLOP[0], ASYNC_FLOP[0]]
    for name in cts_buffers + singles + hold_cells + layout_allowed:
        if name not in cells:
            die(f"cell {name} is not in the kit")
    for name in fillers + [TAP[0]]:
        if name not in physical:
            die(f"cell {name} is not in the kit's LEF")
    for name in cts_buffers + [CTS_ROOT[0], TAP[0], TIE_HIGH[0], TIE_LOW[0], ASYNC_FLOP[0]]:
        if name in barred_layout:
            die(f"cell {name} is both needed and barred")

    for corner, paths in libs.items():
        (out / f"liberty_{corner}.txt").write_text("".join(f"{p}\n" for p in paths))
    (out / "lef.txt").write_text("".join(f"{p}\n" for p in lefs))
    (out / "dont_use_synth.txt").write_text("".join(f"{name}\n" for name in sorted(barred)))
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in sorted(barred_layout)))

    tcl = []
    tcl.append(f"set tech_platform {PLATFORM}")
    tcl.append(f"set tech_lef {{{' '.join(str(p) for p in lefs)}}}")
    for corner, paths in libs.items():
        tcl.append(f"set tech_liberty_{corner} {{{' '.join(str(p) for p in paths)}}}")
    tcl.append(f"set tech_dont_use {{{' '.join(sorted(barred_layout))}}}")
    tcl.append(f"set tech_cts_buffers {{{' '.join(cts_buffers)}}}")
    tcl.append(f"set tech_cts_root {CTS_ROOT[0]}")
    tcl.append(f"set tech_hold_cells {{{' '.join(hold_cells)}}}")
    tcl.append(f"set tech_fillers {{{' '.join(fillers)}}}")
    tcl.append(f"set tech_tap {TAP[0]}")
    tcl.append(f"set tech_tie_high {{{' '.join(TIE_HIGH[:2])}}}")
    tcl.append(f"set tech_tie_low {{{' '.join(TIE_LOW[:2])}}}")
    tcl.append(f"set tech_scan_flop {SCAN_FLOP[0]}")
    tcl.append(f"set tech_async_flop {ASYNC_FLOP[0]}")
    tcl.append("set tech_site asap7sc7p5t")
    tcl.append(f"set tech_slvt_share_max {SLVT_SHARE_MAX[0]}")
    for level, layers in LAYERS.items():
        tcl.append(f"set tech_signal_layers({level}) {layers['signal'][0]}-{layers['signal'][1]}")
        tcl.append(f"set tech_clock_layers({level}) {layers['clock'][0]}-{layers['clock'][1]}")
        tcl.append(f"set tech_pin_layers({level}) {{{layers['pins_h']} {layers['pins_v']}}}")
        tcl.append(f"set tech_supply_pin_layer({level}) {layers['supply_pins']}")
    (out / "tech.tcl").write_text("\n".join(tcl) + "\n")

    print(f"tech: {len(cells)} cells, {len(barred)} barred in synthesis, {len(barred_layout)} in layout, {len(lefs)} LEF files -> {out}")

    if args.lists:
        written = lists(barred, barred_layout)
        folder = Path(args.lists)
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in written.items():
            (folder / name).write_text(text)
        entries = sum(len(text.splitlines()) - 2 for text in written.values())
        print(f"tech lists: {len(written)} files, {entries} entries -> {folder}")

        if args.compare:
            faults = compare(written, Path(args.compare))
            for fault in faults:
                print(f"tech lists: FAIL {fault}")
            if faults:
                print(f"tech lists: FAIL {args.compare} does not match the generated lists ({len(faults)} faults)")
                sys.exit(1)
            print(f"tech lists: PASS {len(written)} files match {args.compare}")


if __name__ == "__main__":
    main()
