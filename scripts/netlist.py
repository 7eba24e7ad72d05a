import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_instances(path):
    text = Path(path).read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise SystemExit(f"{path}: expected one flat module, found {len(modules)}")
    instances = []
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        instances.append((cell, name.lstrip("\\")))
    if not instances:
        raise SystemExit(f"{path}: no instances read")
    return modules[0], instances


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise SystemExit("no LEF sizes read")
    return sizes


def lef_paths(lists_and_files):
    paths = []
    for item in lists_and_files:
        if item.endswith(".txt"):
            paths += [line.strip() for line in Path(item).read_text().splitlines() if line.strip()]
        else:
            paths.append(item)
    return paths
