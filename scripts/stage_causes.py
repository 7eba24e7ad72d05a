import re
from dataclasses import dataclass, field

CAUSES = ("launch", "capture", "wire", "cell", "hold", "path")

# a report line: increment (absent on summary lines), time, edge, description
LINE = re.compile(r"^\s*(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(?:([\^v])\s+)?(\S.*?)\s*$")
POINT = re.compile(r"^(\S+) \(([^()\s]+)\)$")
LAUNCH_STEPS = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock network delay \((ideal|propagated)\)|"
                          r"clock source latency|input external delay)$")
CAPTURE_STEPS = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock network delay \((ideal|propagated)\)|"
                           r"clock source latency|clock uncertainty|clock reconvergence pessimism|"
                           r"library (setup|recovery) time|output external delay|max_delay|"
                           r"data check setup time)$")
HEADERS = ("Endpoint: ", "Path Group: ", "Path Type: ", "Corner: ")
PORTS = ("in", "out")
# printed to 3 decimals, so a time may stray from its increment by rounding
ROUNDING = 0.0025


class DumpError(Exception):
    pass


@dataclass
class Path:
    start: str = ""
    launch: float = 0.0
    points: list = field(default_factory=list)
    arrival: float = None
    required: float = None
    slack: float = None
    capture_clock: float = 0.0
    crpr: float = 0.0
    setup: float = 0.0


def instance(point):
    pin, cell, _ = point
    return pin if cell in PORTS else pin.rsplit("/", 1)[0]


def read_paths(path):
    """{endpoint pin: worst Path} from a full_clock report of setup paths."""
    if not path.is_file():
        raise DumpError(f"{path} missing")
    paths = {}
    current = None
    section = None
    time = None
    clock_edge = None

    def error(number, line, reason="unparsed line"):
        return DumpError(f"{path}:{number}: {reason} '{line.strip()}'")

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or set(text.strip()) == {"-"}:
                continue
            if text.startswith("Startpoint: "):
                if current is not None:
                    raise error(number, text, "path ends before its slack")
                current = Path(start=text.split()[1].replace("\\", ""))
                section = "header"
                continue
            if current is None:
                # the timer's own messages can land between paths
                if re.match(r"^Warning \d+: ", text):
                    continue
                raise error(number, text)
            if section == "header":
                if text.startswith(HEADERS):
                    continue
                if text.split() == ["Delay", "Time", "Description"]:
                    section = "launch"
                    time = None
                    continue
                raise error(number, text)
            match = LINE.match(text)
            if not match:
                raise error(number, text)
            increment, value, edge, description = match.groups()
            value = float(value)
            increment = None if increment is None else float(increment)
            if increment is not None and time is not None and abs(time + increment - value) > ROUNDING:
                raise error(number, text, f"time does not follow from {time:.3f} and the increment")
            point = POINT.match(description) if edge else None
            if section == "launch":
                if description == "data arrival time" and increment is None:
                    # a propagated clock's path comes first, up to the startpoint
                    starts = [index for index, entry in enumerate(current.points) if instance(entry) == current.start]
                    if not starts:
                        raise error(number, text, f"no point of the startpoint {current.start}")
                    current.points = current.points[starts[0]:]
                    if abs(value - current.points[-1][2][1]) > ROUNDING:
                        raise error(number, text, "arrival is not that of the last point")
                    # the launch is the clock pin's arrival, or an input port's before its drive
                    first = current.points[0]
                    current.launch = first[2][1] - (first[2][0] if first[1] in PORTS else 0.0)
                    current.arrival = value
                    section = "capture"
                    time = None
                    clock_edge = None
                elif point and increment is not None:
                    current.points.append((point.group(1).replace("\\", ""), point.group(2), (increment, value)))
                    time = value
                elif increment is not None and LAUNCH_STEPS.match(description):
                    time = value
                else:
                    raise error(number, text)
            elif section == "capture":
                if description == "data required time" and increment is None:
                    current.required = value
                    section = "summary"
                elif point:
                    # an ideal clock's pin is printed after the uncertainty, without an increment
                    if increment is not None:
                        current.capture_clock = value - clock_edge
                    time = value
                elif increment is not None and CAPTURE_STEPS.match(description):
                    if description.startswith(("library", "data check")):
                        current.setup = -increment
                    elif description == "clock reconvergence pessimism":
                        current.crpr = increment
                    elif description.startswith("clock ") and description != "clock uncertainty":
                        if clock_edge is None:
                            clock_edge = value
                        current.capture_clock = value - clock_edge
                    elif description == "max_delay":
                        clock_edge = value
                    time = value
                else:
                    raise error(number, text)
            else:
                if description in ("data required time", "data arrival time") and increment is None:
                    continue
                if re.fullmatch(r"slack \((MET|VIOLATED)\)", description) and increment is None:
                    current.slack = value
                    if abs(current.required - current.arrival - value) > ROUNDING:
                        raise error(number, text, "slack is not required less arrival")
                    endpoint = current.points[-1][0]
                    if endpoint not in paths or value < paths[endpoint].slack:
                        paths[endpoint] = current
                    current = None
                    continue
                raise error(number, text)
    if current is not None:
        raise DumpError(f"{path}: the last path ends before its slack")
    if not paths:
        raise DumpError(f"{path}: no path")
    return paths


def arc_kind(before, after):
    """A cell arc runs through one instance, a net arc joins two."""
    if before[1] in PORTS or after[1] in PORTS:
        return "net"
    return "cell" if instance(before) == instance(after) else "net"


def is_hold(point):
    return instance(point).startswith("hold")


def segment_causes(points, first, last, hold_only):
    """(cause, delay) of the arcs into points first+1 to last of one path,
    within a stretch that differs between the two paths."""
    for index in range(first + 1, last + 1):
        before, after = points[index - 1], points[index]
        delay = after[2][0]
        if hold_only:
            yield "hold", delay
        elif arc_kind(before, after) == "cell":
            yield ("hold" if is_hold(after) else "cell"), delay
        else:
            yield ("hold" if is_hold(before) or is_hold(after) else "cell"), delay


def split(stage, signoff):
    """Loss of one endpoint (stage slack less sign-off slack) by cause."""
    parts = dict.fromkeys(CAUSES, 0.0)
    if stage.points[0][0] != signoff.points[0][0]:
        parts["path"] = stage.slack - signoff.slack
        return parts
    parts["launch"] = signoff.launch - stage.launch
    parts["capture"] = stage.required - signoff.required

    # pins on both paths, in path order
    order = {point[0]: index for index, point in enumerate(signoff.points)}
    anchors = []
    for index, point in enumerate(stage.points):
        if point[0] in order and (not anchors or order[point[0]] > anchors[-1][1]):
            anchors.append((index, order[point[0]]))
    if anchors[0] != (0, 0) or anchors[-1] != (len(stage.points) - 1, len(signoff.points) - 1):
        raise DumpError(f"{stage.points[-1][0]}: the two paths do not share their ends")

    # an input port's drive
    if stage.points[0][1] in PORTS:
        parts["wire"] += signoff.points[0][2][0] - stage.points[0][2][0]

    for (stage_first, signoff_first), (stage_last, signoff_last) in zip(anchors, anchors[1:]):
        if stage_last - stage_first == 1 and signoff_last - signoff_first == 1:
            before, after = stage.points[stage_last - 1], stage.points[stage_last]
            changed = arc_kind(before, after) == "cell" and after[1] != signoff.points[signoff_last][1]
            parts["cell" if changed else "wire"] += signoff.points[signoff_last][2][0] - after[2][0]
            continue
        inner = [stage.points[index] for index in range(stage_first + 1, stage_last)]
        inner += [signoff.points[index] for index in range(signoff_first + 1, signoff_last)]
        hold_only = bool(inner) and all(is_hold(point) for point in inner)
        for cause, delay in segment_causes(signoff.points, signoff_first, signoff_last, hold_only):
            parts[cause] += delay
        for cause, delay in segment_causes(stage.points, stage_first, stage_last, hold_only):
            parts[cause] -= delay
    return parts


def capture_detail(stage, signoff):
    """The capture part's clock arrival, reconvergence pessimism and setup
    time, as loss; the rest of it is uncertainty and port delay."""
    return {"capture_clock": stage.capture_clock - signoff.capture_clock, "crpr": stage.crpr - signoff.crpr,
            "setup_time": signoff.setup - stage.setup}
