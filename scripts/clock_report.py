import argparse
import json
import math
import re
import sys
from pathlib import Path

from timing_corner import CORNERS, SRAM_MASTER, CheckError, open_corner, run_sessions, tcl

SCRIPT = Path(__file__).resolve()
CLOCKS = ("clk_core", "clk_fabric")
FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df\w+$")

# the requirement's limit on clk_core's insertion delay at the slow corner
INSERTION_LIMIT_NS = 3.0
LIMIT_CLOCK = "clk_core"
LIMIT_CORNER = "ss_100C_1v60"


def fail(message):
    print(f"clock_report: FAIL: {message}")
    sys.exit(1)


# clock pins of one clock's flops and SRAMs, with their arrival
def clock_sinks(design, timing, instances, clock):
    from openroad import Timing

    command = f"join [lmap pin [all_registers -clock {clock} -edge_triggered -clock_pins] {{get_full_name $pin}}] \\n"
    sinks = []
    for name in tcl(design, command).split("\n"):
        if not name:
            continue
        instance_name, pin = name.rsplit("/", 1)
        instance = instances.get(instance_name)
        if instance is None:
            raise CheckError(f"register {instance_name} of {clock} is not in the database")
        master = instance.getMaster().getName()
        if master == SRAM_MASTER:
            # port 1 is idle; only clk0 is a working clock pin
            if pin != "clk0":
                continue
            kind = "sram"
        elif FLOP.match(master):
            kind = "register"
        else:
            raise CheckError(f"{name} ({master}) is neither a flip-flop nor an SRAM")
        iterm = instance.findITerm(pin)
        arrival = timing.getPinArrival(iterm, Timing.Rise, Timing.Max)
        if timing.isTimeInf(arrival) or math.isnan(arrival):
            raise CheckError(f"{name} has no clock arrival")
        sinks.append({"name": name, "kind": kind, "arrival_ns": arrival * 1e9})
    return sinks


def run_session(arguments):
    try:
        tech, design, timing, parasitics = open_corner(arguments.db, arguments.corner, arguments.sdc,
                                                       arguments.views, arguments.spef_dir,
                                                       Path(arguments.result).with_suffix(".spef"))
        block = design.getBlock()
        instances = {}
        for instance in block.getInsts():
            instances[instance.getName().replace("\\", "")] = instance

        # every flop must belong to one of the clocks
        result = {"corner": arguments.corner, "parasitics": parasitics, "clocks": {}}
        clocked = set()
        for clock in CLOCKS:
            sinks = clock_sinks(design, timing, instances, clock)
            if not sinks:
                raise CheckError(f"no register on {clock}")
            result["clocks"][clock] = sinks
            clocked.update(sink["name"].rsplit("/", 1)[0] for sink in sinks)
        unclocked = [name for name, instance in instances.items()
                     if FLOP.match(instance.getMaster().getName()) and name not in clocked]
        if unclocked:
            raise CheckError(f"{len(unclocked)} flops have no clock, for example {unclocked[0]}")
    except CheckError as error:
        fail(f"{arguments.corner}: {error}")
    with open(arguments.result, "w") as handle:
        json.dump(result, handle)


def summary(sinks):
    arrivals = [sink["arrival_ns"] for sink in sinks]
    latest = max(sinks, key=lambda sink: sink["arrival_ns"])
    return {
        "registers": sum(1 for sink in sinks if sink["kind"] == "register"),
        "srams": sum(1 for sink in sinks if sink["kind"] == "sram"),
        "min": min(arrivals),
        "mean": sum(arrivals) / len(arrivals),
        "max": max(arrivals),
        "skew": max(arrivals) - min(arrivals),
        "latest": latest["name"],
    }


def run_corners(arguments):
    # one OpenROAD session for each corner
    try:
        results = run_sessions("clock_report", SCRIPT, CORNERS, arguments)
    except CheckError as error:
        fail(str(error))
    out = Path(arguments.out)

    # table
    lines = [f"clock insertion delay, {arguments.db}",
             "latest rising arrival at each flop clock pin and SRAM clk0 pin, with the SDC's derates; "
             "skew is the latest less the earliest",
             f"{'clock':<11} {'corner':<13} {'registers':>9} {'srams':>5} {'min_ns':>7} {'mean_ns':>7} "
             f"{'max_ns':>7} {'skew_ns':>7}  latest pin"]
    figures = {}
    for corner in CORNERS:
        for clock in CLOCKS:
            figure = summary(results[corner]["clocks"][clock])
            figures[(clock, corner)] = figure
            lines.append(f"{clock:<11} {corner:<13} {figure['registers']:>9} {figure['srams']:>5} "
                         f"{figure['min']:>7.3f} {figure['mean']:>7.3f} {figure['max']:>7.3f} "
                         f"{figure['skew']:>7.3f}  {figure['latest']}")
    for corner in CORNERS:
        lines.append(f"parasitics {corner}: {results[corner]['parasitics']}")

    # limit
    worst = figures[(LIMIT_CLOCK, LIMIT_CORNER)]["max"]
    passed = worst <= INSERTION_LIMIT_NS
    verdict = "PASS" if passed else "FAIL"
    lines.append(f"limit: {LIMIT_CLOCK} maximum insertion at {LIMIT_CORNER} {worst:.3f} ns, "
                 f"at most {INSERTION_LIMIT_NS:.3f} ns: {verdict}")
    lines.append(f"clock report: {verdict}")
    text = "\n".join(lines) + "\n"
    out.write_text(text)
    print(text, end="")
    if not passed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="OpenROAD database with the clock tree")
    parser.add_argument("--sdc", default="constraints/funicular_tfb_func.sdc")
    parser.add_argument("--views", default="build/flow/views", help="the flow's SRAM Liberty copies")
    parser.add_argument("--spef-dir", help="sign-off's parasitics folder, with CORNER.spef")
    parser.add_argument("--out", default="build/checks/clock_report.txt")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--session", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--corner", help=argparse.SUPPRESS)
    parser.add_argument("--result", help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    if arguments.session:
        run_session(arguments)
    else:
        run_corners(arguments)


if __name__ == "__main__":
    main()
