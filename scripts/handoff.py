#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

COMMENT = {"lef": ("# ", ""), "lib": ("/* ", " */"), "sdc": ("# ", "")}


def fail(message):
    sys.exit(f"handoff: {message}")


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def header(kind, lines):
    start, end = COMMENT[kind]
    return "".join(f"{start}{line}{end}\n" for line in lines)


def strip_tool_header(kind, text):
    lines = text.splitlines(keepends=True)
    # the layout tool marks its files with a generated-by line of its own
    while lines and "generated-by:" in lines[0]:
        lines.pop(0)
    if kind == "sdc":
        # the timer's banner, and the lines that it repeats once a corner
        for at in range(min(3, len(lines) - 2)):
            if lines[at].startswith("####") and "Created by" in lines[at + 1]:
                del lines[at:at + 3]
                break
        kept = []
        for line in lines:
            if not (line.startswith("set_") and line in kept[-8:]):
                kept.append(line)
        lines = kept
    return "".join(lines)


# rectangles as (x0, y0, x1, y1) in database units

def to_units(value):
    return round(float(value) * 1000)


def to_microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def subtract(outline, shapes):
    """The outline less the shapes, as horizontal slabs merged where they repeat."""
    x0, y0, x1, y1 = outline
    cuts = sorted({y0, y1} | {y for shape in shapes for y in (shape[1], shape[3]) if y0 < y < y1})
    slabs = []
    for low, high in zip(cuts, cuts[1:]):
        covered = sorted((shape[0], shape[2]) for shape in shapes if shape[1] <= low and shape[3] >= high)
        free = []
        at = x0
        for left, right in covered:
            if left > at:
                free.append((at, min(left, x1)))
            at = max(at, right)
        if at < x1:
            free.append((at, x1))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == low:
            slabs[-1][1] = high
        else:
            slabs.append([low, high, free])
    return [(left, low, right, high) for low, high, free in slabs for left, right in free if right > left]


def lef_rect(shape):
    return "RECT  " + " ".join(to_microns(value) for value in shape) + " ;"


def supply_layers(text, shapes_path):
    """Gives the supply straps above the signal layers as pins, and obstructs the rest of those layers."""
    mesh = {}
    for number, line in enumerate(read(shapes_path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 6:
            fail(f"{shapes_path}:{number}: cannot read '{line}'")
        net, layer = fields[:2]
        mesh.setdefault(net, {}).setdefault(layer, set()).add(tuple(to_units(value) for value in fields[2:]))
    layers = sorted({layer for by_layer in mesh.values() for layer in by_layer})
    if not layers:
        return text

    size = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        fail("no SIZE in the abstract")
    outline = (0, 0, to_units(size.group(1)), to_units(size.group(2)))

    pin_shapes = {layer: set() for layer in layers}
    for net, by_layer in sorted(mesh.items()):
        match = re.search(rf"\n  PIN {re.escape(net)}\n(.*?)\n  END {re.escape(net)}\n", text, re.S)
        if not match:
            fail(f"supply net {net} has no pin in the abstract")
        body = match.group(1)
        if "USE POWER" not in body and "USE GROUND" not in body:
            fail(f"pin {net} is not a supply pin")
        ports = []
        for layer, shapes in sorted(by_layer.items()):
            written = set()
            for block in re.findall(rf"LAYER {layer} ;\n((?:\s+RECT [^\n]*\n?)+)", body):
                for rect in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", block):
                    written.add(tuple(to_units(value) for value in rect))
            missing = sorted(shapes - written)
            pin_shapes[layer] |= shapes | written
            if missing:
                rects = "".join(f"        {lef_rect(shape)}\n" for shape in missing)
                ports.append(f"    PORT\n      LAYER {layer} ;\n{rects}    END\n")
        if ports:
            new_body = body.rstrip("\n") + "\n" + "".join(ports).rstrip("\n")
            text = text.replace(match.group(0), f"\n  PIN {net}\n{new_body}\n  END {net}\n")

    for layer in layers:
        free = subtract(outline, sorted(pin_shapes[layer]))
        rects = "".join(f"     {lef_rect(shape)}\n" for shape in free)
        pattern = rf"(\n    LAYER {layer} ;\n)(?:     RECT [^\n]*\n)+"
        text, count = re.subn(pattern, lambda match: match.group(1) + rects, text)
        if count != 1:
            fail(f"expected one {layer} obstruction in the abstract, found {count}")
    return text


def view(arguments):
    text = strip_tool_header(arguments.kind, read(arguments.raw))
    if arguments.kind == "lef" and arguments.supply_shapes:
        text = supply_layers(text, arguments.supply_shapes)
    if arguments.kind == "lib":
        for pin in arguments.clock_pins:
            match = re.search(rf'\n    pin\("{re.escape(pin)}"\) \{{\n(.*?)\n    \}}\n', text, re.S)
            if not match:
                fail(f"no pin {pin} in {arguments.raw}")
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if f"timing_type : {kind};" not in match.group(1):
                    fail(f"clock pin {pin} has no {kind} in {arguments.raw}")
    lines = [f"Generated by make {arguments.target} (scripts/handoff.mk) from {arguments.source};",
             f"do not edit; renew with make {arguments.target}."]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(header(arguments.kind, lines) + text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(arguments):
    folder = Path(arguments.folder)
    rows = []
    for name in arguments.files:
        path = folder / name
        if not path.is_file():
            fail(f"missing {path}")
        rows.append((path.stat().st_size, sha256(path), name))
    lines = [
        f"# Hand-off views of {arguments.level}, made by make handoff (scripts/handoff.mk); generated, do not edit.",
        f"# layout: run {arguments.run}, commit {arguments.layout_commit}",
        f"# views built by commit {arguments.commit}",
    ]
    lines += [f"# {note}" for note in arguments.note]
    if arguments.signoff_report:
        # the GDS must be the one that sign-off read
        try:
            inputs = json.loads(Path(arguments.signoff_report).read_text())["inputs"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the inputs of {arguments.signoff_report}: {error}")
        key = f"{arguments.build}/{arguments.level}/final/final.gds"
        gds = next((row for row in rows if row[2].endswith(".gds")), None)
        if key not in inputs or gds is None:
            fail(f"no {key} in {arguments.signoff_report}, or no GDS in the hand-off")
        if inputs[key] != gds[1]:
            fail(f"{gds[2]} is not the GDS that sign-off read ({arguments.signoff_report})")
        lines.append(f"# {gds[2]}: the GDS that sign-off read, by its sha256 in {arguments.signoff_report}")
    lines.append("# bytes  sha256  file")
    lines += [f"{size}  {digest}  {name}" for size, digest, name in rows]
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    for size, digest, name in rows:
        print(f"{arguments.level}: {name} {size} bytes")


GATE_CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n', re.M)


def liberty(arguments):
    """Copies of the kit's libraries whose clock gates pass the clock unconditionally."""
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    paths = read(arguments.list).split()
    if not paths:
        fail(f"no library in {arguments.list}")
    listed = []
    changed = 0
    for path in paths:
        if path.endswith(".gz"):
            listed.append(path)
            continue
        text = read(path)
        text, count = GATE_CONDITION.subn("", text)
        if count == 0:
            listed.append(path)
            continue
        copy = folder / Path(path).name
        copy.write_text(text)
        listed.append(str(copy))
        changed += count
    if changed == 0:
        fail(f"no clock gate condition in the libraries of {arguments.list}")
    Path(arguments.out).write_text(" ".join(listed) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("view")
    command.add_argument("--kind", choices=sorted(COMMENT), required=True)
    command.add_argument("--raw", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--source", required=True)
    command.add_argument("--target", default="handoff-views", help="the make target that renews the view")
    command.add_argument("--supply-shapes", help="supply straps above the signal layers: NET LAYER X0 Y0 X1 Y1")
    command.add_argument("--clock-pins", nargs="*", default=[], help="pins whose insertion delay the model must hold")
    command.set_defaults(action=view)

    command = commands.add_parser("manifest")
    command.add_argument("--level", required=True)
    command.add_argument("--folder", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--layout-commit", required=True)
    command.add_argument("--commit", required=True)
    command.add_argument("--note", action="append", default=[])
    command.add_argument("--signoff-report", help="report.json whose inputs name the signed-off GDS")
    command.add_argument("--build", default="build", help="build folder under which sign-off named the level's GDS")
    command.add_argument("files", nargs="+")
    command.set_defaults(action=manifest)

    command = commands.add_parser("liberty")
    command.add_argument("--list", required=True, help="file that lists the kit's libraries of a corner")
    command.add_argument("--folder", required=True, help="where the changed copies go")
    command.add_argument("--out", required=True, help="list of the libraries to read")
    command.set_defaults(action=liberty)

    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
