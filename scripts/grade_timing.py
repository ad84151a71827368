"""The compact derivative's routed layout timed at another clk_core period.

    make grade-study-timing     (scripts/grade_timing.py --db ... --period 12.5 --out build/grade-study/timing)

An estimate for the 80 MHz speed grade's plan, not a sign-off: the final
database with sign-off's parasitics, scratch copies of the compact's
constraints (the functional one with core_period set to the new period,
the released one and scan shift unchanged), at ss for setup and ff for
hold, in one OpenROAD session per corner and constraint set at a pinned
thread count. It writes the endpoints by class and unit, the worst paths
with their depth and wire share, the kick port registers' clock arrival
against sign-off's port-register window, and the tool's own summary lines.
A missing file, an unannotated driver or an unparsed report line stops it.
"""

import argparse
import hashlib
import json
import math
import re
import subprocess
import sys
import time
from pathlib import Path

from check_log import ERROR, UNMATCHED
from clock_report import clock_sinks
from eco_leaves import BUFFER, INVERTER
from timing_corner import SRAM_MASTER, CheckError, cell_liberty, check_annotation, tcl

SCRIPT = Path(__file__).resolve()
CLOCK = "clk_core"
FABRIC_CLOCK = "clk_fabric"
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df\w+$")
PERIOD_LINE = re.compile(r"^set core_period\s+(\S+)\s*$")

# sign-off's window for port registers: within max(3% of the period, 0.5 ns)
# of the mean clk_core register arrival
WINDOW_SHARE = 0.03
WINDOW_FLOOR_NS = 0.5

# classes of setup endpoints, in the tables' order; classify() gives the
# order in which they are tried
CLASSES = ("register to register", "SRAM read capture", "SRAM inputs", "kick outputs", "interlock inputs",
           "pickup and turn inputs", "clock-gate enables", "AHB-Lite", "crossings", "others")

# OpenSTA's summary lines
WNS_LINE = re.compile(r"^wns (max|min) (-?\d+\.\d+)$")
TNS_LINE = re.compile(r"^tns (max|min) (-?\d+\.\d+)$")
WORST_LINE = re.compile(r"^worst slack (max|min) (-?\d+\.\d+)$")

# report_checks with -fields {input_pins}: a pin line gives the increment,
# the time, the edge, the pin and its cell (or in/out for a port)
PIN_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\(([^)]+)\)\s*$")
CLOCK_EDGE_LINE = re.compile(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+clock \S+ \((rise|fall) edge\)\s*$")
NETWORK_LINE = re.compile(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+clock network delay \((propagated|ideal)\)\s*$")
EXTERNAL_LINE = re.compile(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+(?:[\^v]\s+)?input external delay\s*$")
ARRIVAL_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+data arrival time\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")

# report_net gives each capacitance as one value or as a range over the edges
CAPACITANCE_LINE = re.compile(r"^\s*(Pin|Wire) capacitance: (\d+\.\d+)(?:-(\d+\.\d+))?\s*$")

# one OpenROAD session for each corner and constraint set
SESSIONS = (
    # label, mode, corner, scratch constraints, endpoint list
    ("func_grade_ss", "func", "ss_100C_1v60", "func_grade", True),
    ("func_released_ss", "func", "ss_100C_1v60", "func_released", True),
    ("shift_ss", "shift", "ss_100C_1v60", "shift", False),
    ("func_grade_ff", "func", "ff_n40C_1v95", "func_grade", False),
    ("shift_ff", "shift", "ff_n40C_1v95", "shift", False),
)


class GradeError(Exception):
    pass


def fail(message):
    print(f"grade_timing: FAIL: {message}")
    sys.exit(1)


# scratch constraints

def set_core_period(text, period):
    """Returns the constraints with core_period set to period, and the period they had."""
    lines = text.splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if PERIOD_LINE.match(line)]
    if len(found) != 1:
        raise GradeError(f"expected exactly one 'set core_period' line, found {len(found)}")
    index = found[0]
    old = float(PERIOD_LINE.match(lines[index]).group(1))
    lines[index] = f"set core_period {period}\n"
    return "".join(lines), old


def write_scratch_constraints(func_sdc, shift_sdc, period, folder):
    func_text = Path(func_sdc).read_text()
    grade_text, released_period = set_core_period(func_text, period)
    if released_period <= period:
        raise GradeError(f"{func_sdc} has core_period {released_period}, not longer than {period}")
    files = {"func_grade": folder / "func_grade.sdc",
             "func_released": folder / "func_released.sdc",
             "shift": folder / "shift.sdc"}
    files["func_grade"].write_text(grade_text)
    files["func_released"].write_text(func_text)
    files["shift"].write_text(Path(shift_sdc).read_text())
    return files, released_period


# OpenSTA summary lines

def parse_summary_line(pattern, text, side):
    """The value of the one line of text that pattern matches for side (max or min)."""
    values = []
    for line in text.splitlines():
        match = pattern.match(line.strip())
        if match is not None and match.group(1) == side:
            values.append(float(match.group(2)))
    if len(values) != 1:
        raise GradeError(f"expected one {pattern.pattern} line for {side}, found {len(values)} in: {text.strip()}")
    return values[0]


# endpoints: classes and units

def is_port(pin):
    return "/" not in pin


def instance_of(pin):
    return pin.rsplit("/", 1)[0].replace("\\", "")


def unit_of(pin):
    """First level of the endpoint's instance name; ports and top-level cells get a label of their own."""
    if is_port(pin):
        return "(port)"
    name = instance_of(pin)
    if "." not in name:
        return "(top level)"
    return name.split(".", 1)[0]


def port_matches(pin, prefixes):
    return is_port(pin) and pin.startswith(prefixes)


def classify(endpoint):
    """Class of one setup endpoint, from its worst path.

    endpoint holds: start and end (pin or port names), start_master and
    end_master (cell names, empty for ports), launch and capture (clock
    names, empty when unclocked) and role (OpenSTA's check role).
    """
    for key in ("start", "end", "start_master", "end_master", "launch", "capture", "role"):
        if key not in endpoint:
            raise GradeError(f"endpoint without {key}: {endpoint}")
    start = endpoint["start"]
    end = endpoint["end"]
    launch = endpoint["launch"]
    capture = endpoint["capture"]

    # between the asynchronous clocks, bounded by set_max_delay
    if launch and capture and launch != capture:
        return "crossings"

    # port budgets
    if port_matches(end, ("kick_",)):
        return "kick outputs"
    if port_matches(start, ("ilk_ret",)):
        return "interlock inputs"
    if port_matches(start, ("pu_", "turn_mark")):
        return "pickup and turn inputs"
    if port_matches(start, ("ahb_",)) or port_matches(end, ("ahb_",)):
        return "AHB-Lite"
    if launch == FABRIC_CLOCK and capture == FABRIC_CLOCK:
        return "AHB-Lite"

    # memories and clock gates
    if endpoint["start_master"] == SRAM_MASTER:
        return "SRAM read capture"
    if endpoint["end_master"] == SRAM_MASTER:
        return "SRAM inputs"
    if CLOCK_GATE.match(endpoint["end_master"]):
        return "clock-gate enables"

    if (launch == CLOCK and capture == CLOCK and endpoint["role"] == "setup"
            and FLOP.match(endpoint["start_master"]) and FLOP.match(endpoint["end_master"])):
        return "register to register"
    return "others"


def other_kind(endpoint):
    """A short description of an endpoint of the class 'others'."""
    start = endpoint["start"]
    kind = endpoint["role"]
    if is_port(start):
        kind += f" from port {start}"
    elif not endpoint["launch"]:
        kind += " from an unclocked start"
    return kind


def worst_by_endpoint(endpoints):
    """One entry per endpoint pin, its worst slack over every path group."""
    worst = {}
    for endpoint in endpoints:
        slack = endpoint["slack"]
        if not isinstance(slack, float) or math.isnan(slack) or math.isinf(slack):
            raise GradeError(f"endpoint {endpoint.get('end')} has no finite slack")
        known = worst.get(endpoint["end"])
        if known is None or slack < known["slack"]:
            worst[endpoint["end"]] = endpoint
    return list(worst.values())


def tally(endpoints, key, below):
    """Count, worst slack and total negative slack of the endpoints below a slack, by key."""
    rows = {}
    for endpoint in endpoints:
        label = key(endpoint)
        row = rows.setdefault(label, {"endpoints": 0, "count": 0, "worst": math.inf, "tns": 0.0})
        row["endpoints"] += 1
        row["worst"] = min(row["worst"], endpoint["slack"])
        if endpoint["slack"] < below:
            row["count"] += 1
        if endpoint["slack"] < 0.0:
            row["tns"] += endpoint["slack"]
    return rows


# worst paths: parsing report_checks

def parse_paths(text):
    """Paths of a report_checks -fields {input_pins} report, each with its data path points."""
    paths = []
    current = None
    section = None
    for number, line in enumerate(text.splitlines(), start=1):
        stripped = line.strip()
        if stripped.startswith("Startpoint:"):
            if current is not None and current["slack"] is None:
                raise GradeError(f"line {number}: a path starts before the last one's slack")
            current = {"start": stripped.split()[1], "end": None, "group": None, "points": [], "slack": None}
            paths.append(current)
            section = "header"
            continue
        if current is None or current["slack"] is not None:
            continue
        if section == "header":
            if stripped.startswith("Endpoint:"):
                current["end"] = stripped.split()[1]
            elif stripped.startswith("Path Group:"):
                current["group"] = stripped.split(":", 1)[1].strip()
            elif stripped.startswith("-----"):
                section = "arrival"
            continue
        if section == "arrival":
            match = PIN_LINE.match(line)
            if match is not None:
                current["points"].append({"delay": float(match.group(1)), "time": float(match.group(2)),
                                          "pin": match.group(4), "cell": match.group(5)})
                continue
            arrival = ARRIVAL_LINE.match(line)
            if arrival is not None:
                current["arrival"] = float(arrival.group(1))
                section = "required"
                continue
            if CLOCK_EDGE_LINE.match(line) or NETWORK_LINE.match(line) or EXTERNAL_LINE.match(line):
                if current["points"]:
                    raise GradeError(f"line {number}: clock or external delay inside the data path: {stripped}")
                continue
            raise GradeError(f"line {number}: unparsed line in the data path: {stripped}")
        if section == "required":
            slack = SLACK_LINE.match(line)
            if slack is not None:
                current["slack"] = float(slack.group(1))
    for path in paths:
        if path["end"] is None or path["slack"] is None or not path["points"]:
            raise GradeError(f"incomplete path from {path['start']} in the report")

        # the header names an instance; the last point names the pin
        path["end_pin"] = path["points"][-1]["pin"]
    return paths


def point_instance(point):
    """Instance of a path point; empty for a port."""
    if point["cell"] in ("in", "out"):
        return ""
    return instance_of(point["pin"])


def worst_paths(paths, count):
    """The count worst paths, one per endpoint pin."""
    chosen = []
    seen = set()
    for path in sorted(paths, key=lambda path: path["slack"]):
        if path["end_pin"] in seen:
            continue
        seen.add(path["end_pin"])
        chosen.append(path)
        if len(chosen) == count:
            return chosen
    raise GradeError(f"the path report gives {len(chosen)} endpoints, expected {count}")


def path_drivers(path):
    """Pins of a path that drive a net to the next point: cell outputs and input ports."""
    points = path["points"]
    drivers = []
    for previous, point in zip(points, points[1:]):
        if point_instance(point) == "" or point_instance(point) != point_instance(previous):
            drivers.append(previous["pin"])
    return drivers


def parse_net_caps(text):
    """Pin and wire capacitance of one report_net, in pF, the larger value of a range."""
    caps = {}
    for line in text.splitlines():
        match = CAPACITANCE_LINE.match(line)
        if match is not None:
            caps[match.group(1).lower()] = float(match.group(3) or match.group(2))
    if sorted(caps) != ["pin", "wire"]:
        raise GradeError(f"no pin and wire capacitance in: {text.strip()[:200]}")
    return caps


def path_stages(path):
    """Logic depth and wire share of one parsed path.

    The data path runs from the startpoint's clock pin (or its input port)
    to the endpoint. An increment between two pins of one instance is a cell
    delay, any other increment is a net delay from a driver to a load. The
    launching register's or SRAM's clock-to-output delay is a cell delay but
    not a stage of logic depth.
    """
    points = path["points"]
    net = 0.0
    cell = 0.0
    stages = {"logic": 0, "buffers": 0, "inverters": 0, "repeater_delay": 0.0}
    launch = None
    for previous, point in zip(points, points[1:]):
        same = point_instance(point) != "" and point_instance(point) == point_instance(previous)
        if not same:
            net += point["delay"]
            continue
        cell += point["delay"]
        if previous is points[0]:
            launch = point["cell"]
            continue
        if BUFFER.match(point["cell"]):
            stages["buffers"] += 1
            stages["repeater_delay"] += point["delay"]
        elif INVERTER.match(point["cell"]):
            stages["inverters"] += 1
            stages["repeater_delay"] += point["delay"]
        else:
            stages["logic"] += 1
    total = points[-1]["time"] - points[0]["time"]

    # each increment is rounded on its own, so allow the rounding of each
    if abs(net + cell - total) > 1e-4 * len(points) + 1e-6:
        raise GradeError(f"path to {path['end']}: increments add to {net + cell:.4f} ns, "
                         f"times give {total:.4f} ns")
    if total <= 0.0:
        raise GradeError(f"path to {path['end']} has no data path delay")
    return {"net": net, "cell": cell, "total": total, "wire_share": net / total, "launch": launch, **stages}


# one OpenROAD session

def open_session(arguments):
    from openroad import Design, Tech, Timing

    spef = Path(arguments.spef_dir) / f"{arguments.corner}.spef"
    inputs = [Path(arguments.db), cell_liberty(arguments.corner), Path(arguments.sram_lib), Path(arguments.sdc), spef]
    for path in inputs:
        if not path.is_file():
            raise CheckError(f"input {path} not found")

    tech = Tech()
    design = Design(tech)
    design.readDb(str(arguments.db))
    block = design.getBlock()
    if block is None:
        raise CheckError(f"database {arguments.db} holds no block")

    # the cell library of the corner and the SRAM's one typical Liberty, as sign-off reads them
    tcl(design, f"read_liberty {cell_liberty(arguments.corner)}")
    tcl(design, f"read_liberty {arguments.sram_lib}")

    # the constraints propagate the clocks once the tree is built
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {arguments.sdc}")
    tcl(design, "set_operating_conditions -analysis_type on_chip_variation")
    tcl(design, "set sta_recovery_removal_checks_enabled 1")
    tcl(design, "set sta_gated_clock_checks_enabled 1")

    # sign-off sets the timer's path divider from the file; it must be the default
    with open(spef) as handle:
        head = [handle.readline() for _ in range(40)]
    if "*DIVIDER /\n" not in head:
        raise CheckError(f"{spef} does not declare '*DIVIDER /' in its header")
    tcl(design, f"read_spef {spef}")
    check_annotation(design, block, str(spef))
    return tech, design, block, Timing(design)


def tool_lines(design, command):
    return tcl(design, f"sta::redirect_string_begin; {command}; sta::redirect_string_end")


# every setup endpoint's worst path, as tab-separated fields
ENDPOINT_TCL = """
set lines {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    lappend lines [join [list [get_full_name [get_property $end endpoint]] [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] \
        [expr {$launch eq "NULL" || $launch eq "" ? "" : [get_name $launch]}] \
        [expr {$capture eq "NULL" || $capture eq "" ? "" : [get_name $capture]}] [$end check_role]] \\t]
}
join $lines \\n
"""

# the worst path to each kick output
KICK_TCL = """
set lines {}
foreach port [get_ports {kick_*} -filter "direction == output"] {
    set ends [sta::find_timing_paths -to $port -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} { error "no timed path to [get_full_name $port]" }
    set end [lindex $ends 0]
    lappend lines [join [list [get_full_name $port] [get_property $end slack] \
        [get_full_name [get_property $end startpoint]]] \\t]
}
join $lines \\n
"""


def session_endpoints(design, masters):
    endpoints = []
    for line in tcl(design, ENDPOINT_TCL).splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckError(f"unparsed endpoint line: {line}")
        end, slack, start, launch, capture, role = fields
        endpoint = {"end": end, "slack": float(slack), "start": start, "launch": launch, "capture": capture,
                    "role": role}
        for side in ("start", "end"):
            pin = endpoint[side]
            master = ""
            if not is_port(pin):
                master = masters.get(instance_of(pin))
                if master is None:
                    raise CheckError(f"{side}point {pin} is not on an instance of the database")
            endpoint[f"{side}_master"] = master
        endpoints.append(endpoint)
    if not endpoints:
        raise CheckError("no setup endpoint was timed")
    return endpoints


def box_centre(block, box):
    scale = block.getDbUnitsPerMicron()
    return (box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale


def pin_centre(block, instances, pin):
    """Centre of a pin's cell, or of a port's pin shape, in um."""
    if is_port(pin):
        bterm = block.findBTerm(pin)
        if bterm is None:
            raise CheckError(f"port {pin} is not in the database")
        return box_centre(block, bterm.getBBox())
    instance = instances.get(instance_of(pin))
    if instance is None:
        raise CheckError(f"{pin} is not on an instance of the database")
    return box_centre(block, instance.getBBox())


def driver_net(block, instances, pin):
    if is_port(pin):
        term = block.findBTerm(pin)
    else:
        instance = instances.get(instance_of(pin))
        term = None if instance is None else instance.findITerm(pin.rsplit("/", 1)[1])
    if term is None or term.getNet() is None:
        raise CheckError(f"driver {pin} has no net in the database")
    return term.getNet()


def net_caps(design, net):
    return parse_net_caps(tool_lines(design, "report_net -digits 4 {" + net.getName() + "}"))


def session_kick(design, timing, instances):
    sinks = clock_sinks(design, timing, instances, CLOCK)
    registers = [sink for sink in sinks if sink["kind"] == "register"]
    arrivals = {sink["name"].rsplit("/", 1)[0]: sink["arrival_ns"] for sink in registers}
    kick = []
    for line in tcl(design, KICK_TCL).splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise CheckError(f"unparsed kick output line: {line}")
        port, slack, start = fields
        register = instance_of(start)
        if register not in arrivals:
            raise CheckError(f"kick output {port} starts at {start}, not a {CLOCK} register")

        # the register's output net: what its clock-to-output drives
        net = driver_net(design.getBlock(), instances, start)
        caps = net_caps(design, net)
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        register_x, register_y = pin_centre(design.getBlock(), instances, start)
        farthest = 0.0
        for load in loads:
            load_x, load_y = box_centre(design.getBlock(), load.getInst().getBBox())
            farthest = max(farthest, abs(load_x - register_x) + abs(load_y - register_y))
        kick.append({"port": port, "slack": float(slack), "register": register, "arrival": arrivals[register],
                     "master": instances[register].getMaster().getName(), "wire_pf": caps["wire"],
                     "pin_pf": caps["pin"], "loads": len(loads) + len(net.getBTerms()), "farthest_um": farthest})
    if not kick:
        raise CheckError("no kick output found")
    return {
        "outputs": kick,
        "register_mean": sum(arrivals.values()) / len(arrivals),
        "registers": len(arrivals),
        "sink_mean": sum(sink["arrival_ns"] for sink in sinks) / len(sinks),
        "sinks": len(sinks),
    }


# wire and pin capacitance along each path, and the distance it spans
def session_path_extras(design, block, instances, paths):
    extras = {}
    for path in paths:
        wire = 0.0
        pins = 0.0
        for driver in path_drivers(path):
            net = driver_net(block, instances, driver)
            caps = net_caps(design, net)
            wire += caps["wire"]
            pins += caps["pin"]
        start_x, start_y = pin_centre(block, instances, path["points"][0]["pin"])
        end_x, end_y = pin_centre(block, instances, path["end_pin"])
        extras[path["end_pin"]] = {"wire_pf": wire, "pin_pf": pins,
                                   "span_um": abs(end_x - start_x) + abs(end_y - start_y)}
    return extras


def run_session(arguments):
    try:
        tech, design, block, timing = open_session(arguments)
        result = {"label": arguments.label, "corner": arguments.corner, "sdc": arguments.sdc,
                  "core_period": float(tcl(design, f"get_property [get_clocks {CLOCK}] period"))}

        # the tool's own summary lines
        summary = ""
        for command in ("report_wns -digits 3", "report_tns -digits 3", "report_worst_slack -max -digits 3",
                        "report_wns -min -digits 3", "report_tns -min -digits 3",
                        "report_worst_slack -min -digits 3"):
            summary += tool_lines(design, command)
        result["summary"] = summary
        result["violations"] = {side: int(tcl(design, f"sta::endpoint_violation_count {side}"))
                                for side in ("max", "min")}
        groups = tool_lines(design, "report_checks -path_delay max -group_path_count 1 -format end -digits 3")
        groups += tool_lines(design, "report_checks -path_delay min -group_path_count 1 -format end -digits 3")
        result["groups"] = groups

        # the worst path of each group, in full
        Path(arguments.result).with_name(f"{arguments.label}_groups.txt").write_text(
            tool_lines(design, "report_checks -path_delay max -group_path_count 1 -fields {input_pins} -digits 4"))

        if arguments.endpoints:
            instances = {}
            for instance in block.getInsts():
                instances[instance.getName().replace("\\", "")] = instance
            masters = {name: instance.getMaster().getName() for name, instance in instances.items()}
            result["endpoints"] = session_endpoints(design, masters)

            # the worst path of each class, in full
            worst = {}
            for endpoint in worst_by_endpoint(result["endpoints"]):
                label = classify(endpoint)
                if label not in worst or endpoint["slack"] < worst[label]["slack"]:
                    worst[label] = endpoint
            text = ""
            for label in CLASSES:
                if label in worst:
                    end = worst[label]["end"]
                    objects = f"[get_ports {{{end}}}]" if is_port(end) else f"[get_pins {{{end}}}]"
                    text += f"== {label}\n" + tool_lines(
                        design, f"report_checks -path_delay max -to {objects} -fields {{input_pins}} -digits 4")
            Path(arguments.result).with_name(f"{arguments.label}_class_paths.txt").write_text(text)

            # the worst paths, one per endpoint; every group gives its own worst
            # paths, so the worst over the block are the first after sorting
            text = tool_lines(design, f"report_checks -path_delay max -group_path_count {arguments.paths} "
                                      f"-endpoint_path_count 1 -sort_by_slack -fields {{input_pins}} -digits 4")
            Path(arguments.result).with_name(f"{arguments.label}_paths.txt").write_text(text)
            result["path_extras"] = session_path_extras(design, block, instances,
                                                        worst_paths(parse_paths(text), arguments.paths))

            result["kick"] = session_kick(design, timing, instances)
            worst = min(result["kick"]["outputs"], key=lambda output: output["slack"])
            result["kick_path"] = tool_lines(
                design, f"report_checks -path_delay max -to [get_ports {{{worst['port']}}}] -digits 4")
    except (CheckError, GradeError) as error:
        fail(f"{arguments.label}: {error}")
    with open(arguments.result, "w") as handle:
        json.dump(result, handle)


# the driver: scratch constraints, sessions, tables

def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_one(arguments, label, corner, sdc, endpoints, out):
    result_path = out / f"{label}.json"
    log_path = out / f"{label}.log"
    if result_path.exists():
        result_path.unlink()
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
               "-python", str(SCRIPT), "--session", "--label", label, "--corner", corner,
               "--db", arguments.db, "--sdc", str(sdc), "--sram-lib", arguments.sram_lib,
               "--spef-dir", arguments.spef_dir, "--result", str(result_path), "--paths", str(arguments.paths)]
    if endpoints:
        command.append("--endpoints")
    started = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - started
    log_text = log_path.read_text()
    if status != 0 or not result_path.is_file():
        print("\n".join(log_text.splitlines()[-15:]))
        raise GradeError(f"{label}: the OpenROAD session exited with {status}, see {log_path}")

    # an error or a constraint that matches nothing stops the study
    for line in log_text.splitlines():
        if ERROR.search(line) or UNMATCHED.search(line):
            raise GradeError(f"{label}: {line.strip()} (see {log_path})")
    print(f"grade_timing: {label}: {corner}, {sdc.name}, {seconds:.0f} s, log {log_path}")
    result = json.loads(result_path.read_text())
    result["seconds"] = seconds
    return result


def summary_figures(result):
    """WNS, TNS and failing count for setup and hold, from the tool's lines, checked against each other."""
    text = result["summary"]
    figures = {}
    for side in ("max", "min"):
        figures[side] = {
            "wns": parse_summary_line(WNS_LINE, text, side),
            "tns": parse_summary_line(TNS_LINE, text, side),
            "worst": parse_summary_line(WORST_LINE, text, side),
            "failing": result["violations"][side],
        }
        if figures[side]["failing"] > 0 and figures[side]["worst"] >= 0.0:
            raise GradeError(f"{result['label']}: {figures[side]['failing']} {side} violations "
                             f"with a worst slack of {figures[side]['worst']}")
    return figures


def check_endpoints(result, figures):
    """The endpoint list must give the tool's own worst slack, failing count and total."""
    endpoints = worst_by_endpoint(result["endpoints"])
    worst = min(endpoint["slack"] for endpoint in endpoints)
    failing = sum(1 for endpoint in endpoints if endpoint["slack"] < 0.0)
    total = sum(endpoint["slack"] for endpoint in endpoints if endpoint["slack"] < 0.0)
    label = result["label"]
    if abs(worst - figures["max"]["worst"]) > 0.0006:
        raise GradeError(f"{label}: endpoint list's worst slack {worst:.4f} against report_worst_slack "
                         f"{figures['max']['worst']:.3f}")
    if failing != figures["max"]["failing"]:
        raise GradeError(f"{label}: {failing} failing endpoints in the list, the tool counts "
                         f"{figures['max']['failing']}")
    if abs(total - figures["max"]["tns"]) > 0.0006 + 1e-6 * failing:
        raise GradeError(f"{label}: endpoint list's total {total:.4f} against report_tns {figures['max']['tns']:.3f}")
    for endpoint in endpoints:
        endpoint["class"] = classify(endpoint)
        endpoint["unit"] = unit_of(endpoint["end"])
    return endpoints


def format_slack(value):
    return "-" if math.isinf(value) else f"{value:.3f}"


def comparison_table(title, key, labels, grade, released, band, grade_period, released_period):
    grade_rows = tally(grade, key, 0.0)
    released_rows = tally(released, key, band)
    grade_title = f"at {grade_period:.3f} ns"
    released_title = f"at {released_period:.3f} ns"
    lines = [title,
             f"{'':<24} {grade_title:>38}   {released_title:>28}",
             f"{'':<24} {'endpoints':>9} {'failing':>8} {'worst_ns':>9} {'tns_ns':>9}   "
             f"{'in_band':>8} {'worst_ns':>9} {'tns_ns':>9}"]
    for label in labels:
        row = grade_rows.get(label)
        other = released_rows.get(label)
        if row is None and other is None:
            continue
        row = row or {"endpoints": 0, "count": 0, "worst": math.inf, "tns": 0.0}
        other = other or {"endpoints": 0, "count": 0, "worst": math.inf, "tns": 0.0}
        lines.append(f"{label:<24} {row['endpoints']:>9} {row['count']:>8} {format_slack(row['worst']):>9} "
                     f"{row['tns']:>9.3f}   {other['count']:>8} {format_slack(other['worst']):>9} "
                     f"{other['tns']:>9.3f}")
    grade_total = sum(row["count"] for row in grade_rows.values())
    band_total = sum(row["count"] for row in released_rows.values())
    lines.append(f"{'total':<24} {len(grade):>9} {grade_total:>8} {'':>9} "
                 f"{sum(row['tns'] for row in grade_rows.values()):>9.3f}   {band_total:>8}")
    return lines


def class_report(grade, released, band, grade_period, released_period):
    lines = ["setup endpoints at ss, functional mode, by class and by unit",
             f"failing: slack below zero at {grade_period:.3f} ns; in_band: slack below {band:.3f} ns "
             f"({released_period:.3f} less {grade_period:.3f}) at {released_period:.3f} ns",
             "each endpoint counts once, with its worst path over every path group; worst_ns is the worst slack "
             "of every endpoint of the row; tns_ns sums the negative slacks",
             "unit: the first level of the endpoint's instance name; (port) for an output port",
             "classes, tried in this order: crossings (launch and capture clocks differ); kick outputs (endpoint a "
             "kick_* port); interlock inputs (start ilk_ret); pickup and turn inputs (start pu_* or turn_mark); "
             "AHB-Lite (start or end an ahb_* port, or clk_fabric to clk_fabric); SRAM read capture (launch at an "
             "SRAM); SRAM inputs (endpoint an SRAM pin); clock-gate enables (endpoint a clock gating cell); "
             "register to register (clk_core flop to clk_core flop, setup check); others (the rest: recovery "
             "checks, reset inputs)", ""]
    lines += comparison_table("by class", lambda endpoint: endpoint["class"], CLASSES, grade, released, band,
                              grade_period, released_period)
    lines.append("")
    units = sorted({endpoint["unit"] for endpoint in grade + released})
    lines += comparison_table("by unit", lambda endpoint: endpoint["unit"], units, grade, released, band,
                              grade_period, released_period)

    # failing endpoints of each unit by class
    lines += ["", f"failing endpoints at {grade_period:.3f} ns, unit by class"]
    failing = [endpoint for endpoint in grade if endpoint["slack"] < 0.0]
    matrix = {}
    for endpoint in failing:
        matrix.setdefault(endpoint["unit"], {}).setdefault(endpoint["class"], 0)
        matrix[endpoint["unit"]][endpoint["class"]] += 1
    if not matrix:
        lines.append("none")
    for unit in sorted(matrix):
        cells = ", ".join(f"{name} {count}" for name, count in sorted(matrix[unit].items()))
        lines.append(f"{unit:<16} {cells}")

    # what 'others' holds
    for title, endpoints, below in ((f"failing at {grade_period:.3f} ns", grade, 0.0),
                                    (f"in the band at {released_period:.3f} ns", released, band)):
        kinds = {}
        for endpoint in endpoints:
            if endpoint["class"] == "others" and endpoint["slack"] < below:
                kind = other_kind(endpoint)
                kinds[kind] = kinds.get(kind, 0) + 1
        text = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"
        lines.append(f"others {title}: {text}")
    return lines


def paths_report(text, count, grade_period, extras):
    chosen = worst_paths(parse_paths(text), count)
    lines = [f"the {count} worst setup paths at ss, functional mode, {grade_period:.3f} ns, one per endpoint",
             "depth: cell stages of the data path after the launching register or SRAM, as logic cells, "
             "buffers and inverters",
             "delays in ns from the startpoint's clock pin (or input port) to the endpoint, with the SDC's derates; "
             "net is the sum of the increments from a driver pin to a load pin (interconnect delay), cell the sum "
             "from a cell's input to its output, the launching clock-to-output included; "
             "wire share = net / (net + cell)",
             "the wire's capacitance also slows the driving cell, and that part is counted as cell delay, so the wire "
             "share is a lower bound on the wires' part; wire_cap is the wire's share of the capacitance that the "
             "path's drivers see (report_net's wire and pin capacitance of each net on the path, summed)",
             "buf_inv: delay of the buffer and inverter stages, part of cell; "
             "span: Manhattan distance in um between the startpoint's and the endpoint's cell (or pin) centres",
             f"{'#':>2} {'slack':>7} {'logic':>5} {'buf':>4} {'inv':>4} {'cell':>6} {'buf_inv':>7} {'net':>6} "
             f"{'path':>6} {'wire':>5} {'wire_cap':>8} {'span':>5}  start -> end"]
    for index, path in enumerate(chosen, start=1):
        stages = path_stages(path)
        extra = extras.get(path["end_pin"])
        if extra is None:
            raise GradeError(f"no capacitance or span for the path to {path['end_pin']}")
        wire_cap = extra["wire_pf"] / (extra["wire_pf"] + extra["pin_pf"])
        lines.append(f"{index:>2} {path['slack']:>7.3f} {stages['logic']:>5} {stages['buffers']:>4} "
                     f"{stages['inverters']:>4} {stages['cell']:>6.3f} {stages['repeater_delay']:>7.3f} "
                     f"{stages['net']:>6.3f} {stages['total']:>6.3f} "
                     f"{stages['wire_share']:>5.1%} {wire_cap:>8.1%} {extra['span_um']:>5.0f}  "
                     f"{path['start']} -> {path['end_pin']}")
    return lines


def kick_report(kick, grade_period, label):
    outputs = kick["outputs"]
    arrivals = [output["arrival"] for output in outputs]
    worst = min(outputs, key=lambda output: output["slack"])
    window = max(WINDOW_SHARE * grade_period, WINDOW_FLOOR_NS)
    earliest = kick["register_mean"] - window
    latest = worst["arrival"] + worst["slack"]
    binding = min(outputs, key=lambda output: output["arrival"] + output["slack"])
    registers = sorted({output["register"] for output in outputs})
    lines = [f"kick port registers at ss, {label}",
             f"kick outputs {len(outputs)}, driven by {len(registers)} registers "
             f"({sum(1 for name in registers if name.startswith('u_io_out.'))} of them in u_io_out)",
             "arrival: latest rising clock arrival at the register's clock pin, with the SDC's derates",
             f"kick register arrival: min {min(arrivals):.3f} ns, max {max(arrivals):.3f} ns",
             f"mean {CLOCK} arrival: {kick['register_mean']:.3f} ns over {kick['registers']} registers "
             f"({kick['sink_mean']:.3f} ns over {kick['sinks']} registers and SRAM clk0 pins)",
             f"port register window: max({WINDOW_SHARE:.0%} of {grade_period:.3f} ns, {WINDOW_FLOOR_NS} ns) = "
             f"{window:.3f} ns, so the earliest allowed arrival is {kick['register_mean']:.3f} - {window:.3f} = "
             f"{earliest:.3f} ns",
             f"worst kick output: {worst['port']} from {worst['register']}, slack {worst['slack']:.3f} ns "
             f"with its register at {worst['arrival']:.3f} ns",
             f"latest arrival for zero slack on it: {worst['arrival']:.3f} + {worst['slack']:.3f} = {latest:.3f} ns",
             f"over every kick register the tightest is {binding['register']}: "
             f"{binding['arrival']:.3f} + {binding['slack']:.3f} = {binding['arrival'] + binding['slack']:.3f} ns",
             f"window for the kick leaves: {earliest:.3f} to {latest:.3f} ns "
             f"({latest - earliest:.3f} ns wide); moving the worst output's register from {worst['arrival']:.3f} ns "
             f"to the earliest allowed gains at most {worst['arrival'] - earliest:.3f} ns on it",
             f"moving every kick leaf by the same amount is bounded by the earliest kick register "
             f"({min(arrivals):.3f} ns): at most {min(arrivals) - earliest:.3f} ns, which leaves the worst kick output "
             f"at {worst['slack'] + min(arrivals) - earliest:.3f} ns"]

    # what the kick registers drive
    wires = [output["wire_pf"] * 1000 for output in outputs]
    masters = sorted({output["master"].replace("sky130_fd_sc_hd__", "") for output in outputs})
    lines += [f"kick register output nets (report_net): wire {min(wires):.1f} to {max(wires):.1f} fF, "
              f"mean {sum(wires) / len(wires):.1f} fF; loads {min(output['loads'] for output in outputs)} to "
              f"{max(output['loads'] for output in outputs)}; cells {', '.join(masters)}",
              f"worst kick output's register: {worst['master'].replace('sky130_fd_sc_hd__', '')} driving "
              f"{worst['loads']} loads, {worst['wire_pf'] * 1000:.1f} fF of wire and {worst['pin_pf'] * 1000:.1f} fF "
              f"of pins, its farthest cell load {worst['farthest_um']:.0f} um away (Manhattan, cell centres)",
              f"kick registers whose farthest cell load is over 100 um away: "
              f"{sum(1 for output in outputs if output['farthest_um'] > 100.0)} of {len(outputs)}"]
    return lines


def mode_report(results):
    lines = [f"{'session':<18} {'mode':<6} {'period':>7} {'corner':<13} {'check':<6} {'worst_ns':>9} "
             f"{'wns_ns':>8} {'tns_ns':>9} {'failing':>7} {'seconds':>7}"]
    rows = (("func_grade_ss", "func", "max"), ("func_released_ss", "func", "max"), ("shift_ss", "shift", "max"),
            ("func_grade_ff", "func", "min"), ("shift_ff", "shift", "min"))
    for label, mode, side in rows:
        result = results[label]
        period = result["core_period"]
        figure = result["figures"][side]
        check = "setup" if side == "max" else "hold"
        lines.append(f"{label:<18} {mode:<6} {period:>7.3f} {result['corner']:<13} {check:<6} "
                     f"{figure['worst']:>9.3f} {figure['wns']:>8.3f} {figure['tns']:>9.3f} {figure['failing']:>7} "
                     f"{result['seconds']:>7.0f}")
    return lines


def run_study(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in (arguments.db, arguments.func_sdc, arguments.shift_sdc, arguments.sram_lib):
        if not Path(path).is_file():
            raise GradeError(f"input {path} not found")
    for corner in sorted({session[2] for session in SESSIONS}):
        spef = Path(arguments.spef_dir) / f"{corner}.spef"
        if not spef.is_file():
            raise GradeError(f"sign-off's parasitics {spef} not found")

    # scratch constraints: the grade's period in the functional copy, the others as committed
    scratch, released_period = write_scratch_constraints(arguments.func_sdc, arguments.shift_sdc,
                                                         arguments.period, out)
    band = released_period - arguments.period

    started = time.monotonic()
    results = {}
    for label, mode, corner, constraints, endpoints in SESSIONS:
        results[label] = run_one(arguments, label, corner, scratch[constraints], endpoints, out)
        results[label]["figures"] = summary_figures(results[label])

    # the scratch copies must have given the sessions their periods
    for label, period in (("func_grade_ss", arguments.period), ("func_grade_ff", arguments.period),
                          ("func_released_ss", released_period)):
        if abs(results[label]["core_period"] - period) > 1e-6:
            raise GradeError(f"{label}: {CLOCK} period {results[label]['core_period']} ns, expected {period} ns")
    grade = check_endpoints(results["func_grade_ss"], results["func_grade_ss"]["figures"])
    released = check_endpoints(results["func_released_ss"], results["func_released_ss"]["figures"])

    # inputs
    header = [f"compact derivative's routed layout timed at a {arguments.period:.3f} ns clk_core period "
              f"(an estimate for the speed grade, not a sign-off)",
              f"database {arguments.db} (md5 {md5(arguments.db)})",
              f"parasitics {arguments.spef_dir}/CORNER.spef, sign-off's extraction; every loaded driver of the "
              f"database annotated in each session",
              f"liberty: the corner's sky130_fd_sc_hd library and {arguments.sram_lib} (the SRAM's only, "
              f"typical, view; its figures are estimates)",
              f"constraints: {scratch['func_grade'].name} ({arguments.func_sdc} with core_period "
              f"{arguments.period}), {scratch['func_released'].name} (unchanged copy, {released_period} ns), "
              f"{scratch['shift'].name} (unchanged copy of {arguments.shift_sdc})",
              "propagated clocks, on-chip variation with the constraints' derates, recovery and clock-gating "
              f"checks on; {arguments.threads} threads, one OpenROAD session for each corner and constraint set", ""]

    # modes and corners
    lines = header + mode_report(results)
    lines += ["worst_ns: report_worst_slack; wns_ns and tns_ns: report_wns and report_tns; "
              "failing: sta::endpoint_violation_count", ""]
    lines += class_report(grade, released, band, arguments.period, released_period)
    (out / "summary.txt").write_text("\n".join(lines) + "\n")

    # worst paths
    paths = paths_report(Path(out / "func_grade_ss_paths.txt").read_text(), arguments.paths, arguments.period,
                         results["func_grade_ss"]["path_extras"])
    (out / "worst_paths.txt").write_text("\n".join(header + paths) + "\n")

    # kick leaves, at the grade's period and at the released one for comparison
    kick = kick_report(results["func_grade_ss"]["kick"], arguments.period, f"{arguments.period:.3f} ns")
    kick += [""] + kick_report(results["func_released_ss"]["kick"], released_period,
                               f"{released_period:.3f} ns, for comparison (its window uses that period)")
    (out / "kick_leaves.txt").write_text("\n".join(header + kick) + "\n")

    # the tool's own lines, for quoting
    quoted = ["OpenSTA's own lines from each session; the full paths are in LABEL_groups.txt (the worst path of "
              "each group), LABEL_class_paths.txt (the worst path of each class) and func_grade_ss_paths.txt "
              "(the paths behind worst_paths.txt)", ""]
    for label, mode, corner, constraints, endpoints in SESSIONS:
        result = results[label]
        quoted += [f"== {label}: {mode}, {corner}, {scratch[constraints].name}", result["summary"].rstrip(),
                   result["groups"].rstrip(), ""]
        if "kick_path" in result:
            quoted += [f"== {label}: worst kick output", result["kick_path"].rstrip(), ""]
    (out / "tool_lines.txt").write_text("\n".join(quoted) + "\n")

    text = "\n".join(lines + [""] + paths + [""] + kick) + "\n"
    print(text, end="")
    print(f"grade_timing: reports in {out} (summary.txt, worst_paths.txt, kick_leaves.txt, tool_lines.txt, "
          f"and each session's log, groups and paths), {time.monotonic() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/compact/final.odb", help="the routed database")
    parser.add_argument("--spef-dir", default="build/signoff-compact/parasitics",
                        help="sign-off's parasitics folder, with CORNER.spef")
    parser.add_argument("--func-sdc", default="constraints/funicular_tfb_eco_func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/funicular_tfb_eco_shift.sdc")
    parser.add_argument("--sram-lib", required=True, help="the SRAM's Liberty, as sign-off reads it")
    parser.add_argument("--period", type=float, default=12.5, help="clk_core period of the study, in ns")
    parser.add_argument("--paths", type=int, default=20, help="number of worst paths to list")
    parser.add_argument("--out", default="build/grade-study/timing")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--session", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--label", help=argparse.SUPPRESS)
    parser.add_argument("--corner", help=argparse.SUPPRESS)
    parser.add_argument("--sdc", help=argparse.SUPPRESS)
    parser.add_argument("--endpoints", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--result", help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    if arguments.session:
        run_session(arguments)
        return
    try:
        run_study(arguments)
    except (GradeError, CheckError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
