#!/usr/bin/env python3
# A rule that matches no cell is an error, because a renamed kit cell would
# otherwise slip through unnoticed. RVT and SRAM-flavour libraries are never
# loaded, so they need no entries here.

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
SLVT_SHARE_MAX = 0.28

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
    ("FAx1_ASAP7_75t_*", "single weak size; parity trees mapped onto its sum output showed 600 ps slews"),
]

# barred in synthesis only: the RTL instantiates the clock gates and the scan
# swap inserts the scan flops, and layout may resize both
LAYOUT_ALLOWED = [
    "SDFHx1_ASAP7_75t_L", "SDFHx2_ASAP7_75t_L", "SDFHx3_ASAP7_75t_L", "SDFHx4_ASAP7_75t_L",
    "ICGx1_ASAP7_75t_L", "ICGx2_ASAP7_75t_L", "ICGx3_ASAP7_75t_L", "ICGx4_ASAP7_75t_L",
    "ICGx5_ASAP7_75t_L",
]

CTS_BUFFERS = ["BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L"]
CTS_ROOT = "BUFx16f_ASAP7_75t_L"
HOLD_CELLS = ["BUFx2_ASAP7_75t_L", "HB1xp67_ASAP7_75t_L", "HB2xp67_ASAP7_75t_L",
              "HB3xp67_ASAP7_75t_L", "HB4xp67_ASAP7_75t_L"]
FILLERS = ["DECAPx10_ASAP7_75t_L", "DECAPx6_ASAP7_75t_L", "DECAPx4_ASAP7_75t_L",
           "DECAPx2_ASAP7_75t_L", "DECAPx1_ASAP7_75t_L", "FILLER_ASAP7_75t_L",
           "FILLERxp5_ASAP7_75t_L"]
TAP = "TAPCELL_ASAP7_75t_L"
TIE_HIGH = ("TIEHIx1_ASAP7_75t_L", "H")
TIE_LOW = ("TIELOx1_ASAP7_75t_L", "L")
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
ASYNC_FLOP = "DFFASRHQNx1_ASAP7_75t_L"

LAYERS = {
    "filter_bank": {"signal": ("M2", "M6"), "clock": ("M4", "M6"), "pins_h": "M4", "pins_v": "M5",
                    "supply_pins": "M6"},
    "skua_rs": {"signal": ("M2", "M7"), "clock": ("M4", "M7"), "pins_h": "M4", "pins_v": "M5",
                "supply_pins": "M9"},
}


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


def main():
    out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/tech")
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
    barred_layout = barred - set(LAYOUT_ALLOWED)

    lefs = [LEF_DIR / "asap7_tech_1x_201209.lef"]
    lefs += [LEF_DIR / f"asap7sc7p5t_28_{suffix}_1x_220121a.lef" for suffix in VTS]
    lefs += [LEF_DIR / f"{macro}.lef" for macro in MACROS]
    for path in lefs:
        if not path.is_file():
            die(f"missing LEF {path}")
    physical = re.findall(r"^MACRO\s+(\S+)", lefs[1].read_text(), re.M)

    for name in CTS_BUFFERS + [CTS_ROOT, TIE_HIGH[0], TIE_LOW[0], SCAN_FLOP, ASYNC_FLOP] + HOLD_CELLS + LAYOUT_ALLOWED:
        if name not in cells:
            die(f"cell {name} is not in the kit")
    for name in FILLERS + [TAP]:
        if name not in physical:
            die(f"cell {name} is not in the kit's LEF")
    for name in CTS_BUFFERS + [CTS_ROOT, TAP, TIE_HIGH[0], TIE_LOW[0], ASYNC_FLOP]:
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
    tcl.append(f"set tech_cts_buffers {{{' '.join(CTS_BUFFERS)}}}")
    tcl.append(f"set tech_cts_root {CTS_ROOT}")
    tcl.append(f"set tech_hold_cells {{{' '.join(HOLD_CELLS)}}}")
    tcl.append(f"set tech_fillers {{{' '.join(FILLERS)}}}")
    tcl.append(f"set tech_tap {TAP}")
    tcl.append(f"set tech_tie_high {{{' '.join(TIE_HIGH)}}}")
    tcl.append(f"set tech_tie_low {{{' '.join(TIE_LOW)}}}")
    tcl.append(f"set tech_scan_flop {SCAN_FLOP}")
    tcl.append(f"set tech_async_flop {ASYNC_FLOP}")
    tcl.append("set tech_site asap7sc7p5t")
    tcl.append(f"set tech_slvt_share_max {SLVT_SHARE_MAX}")
    for level, layers in LAYERS.items():
        tcl.append(f"set tech_signal_layers({level}) {layers['signal'][0]}-{layers['signal'][1]}")
        tcl.append(f"set tech_clock_layers({level}) {layers['clock'][0]}-{layers['clock'][1]}")
        tcl.append(f"set tech_pin_layers({level}) {{{layers['pins_h']} {layers['pins_v']}}}")
        tcl.append(f"set tech_supply_pin_layer({level}) {layers['supply_pins']}")
    (out / "tech.tcl").write_text("\n".join(tcl) + "\n")

    print(f"tech: {len(cells)} cells, {len(barred)} barred in synthesis, {len(barred_layout)} in layout, {len(lefs)} LEF files -> {out}")


if __name__ == "__main__":
    main()
