#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# messages that stop the flow although the tools only warn: a constraint that
# matches nothing, an SDC line that did not run, a supply that is not joined,
# global routes left over their capacity
ACCEPTED_OVERFLOW = "global_route: overflow within the physical tracks accepted"
SOFT_OVERFLOW = re.compile(r"\[INFO GRT-9010\] .* all have free tracks")
FATAL = [
    (r"\[WARNING STA-\d+\] .* not found", "constraint matches nothing"),
    (r"\[WARNING STA-\d+\] .* does nothing", "constraint matches nothing"),
    (r"\[WARNING (?:ORD|STA)-\d+\] .*unknown", "unknown object in constraints"),
    (r"SDC-002", "constraint line did not run"),
    (r"\[(?:WARNING|ERROR) PSM-\d+\]", "supply grid fault"),
    (r"\[INFO GRT-9010\]", "global routing overflow"),
    (r"\[ERROR [A-Z]+-\d+\]", "tool error"),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_log.py LOG")
    path = Path(sys.argv[1])
    if not path.is_file():
        sys.exit(f"check_log: no log {path}")
    faults = []
    text = path.read_text(errors="replace")
    # a level that accepts overflow within the physical tracks says so in its
    # log; overflow beyond the tracks still stops it
    accepted = ACCEPTED_OVERFLOW in text
    for number, line in enumerate(text.splitlines(), 1):
        if accepted and SOFT_OVERFLOW.search(line):
            continue
        for pattern, meaning in FATAL:
            if re.search(pattern, line):
                faults.append(f"{path}:{number}: {meaning}: {line.strip()}")
    for fault in faults:
        print(fault)
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
