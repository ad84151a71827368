"""Write the bench vectors of every run, for each clk_core period that has a set.

    python3 model/gen_cases.py                    every period's set
    python3 model/gen_cases.py --period-ps 12500   one period's set
    python3 model/gen_cases.py --check            regenerate every set and compare

The 13.333 ns set lives in tests/cases/<run>/, each other period's in
tests/vectors_<P>ps/<run>/ (P in whole picoseconds), the folder that the
bench opens for +period_ns.
"""

import argparse
import filecmp
import os
import shutil
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import engine, tfb_model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
FILES = ("length.hex", "core.hex", "fabric.hex")

# the clk_core periods that have vectors, in picoseconds: the released 13.333 ns
# and the 12.5 ns of the 80 MHz grade
PERIODS = (13333, 12500)


def period_folder(period_ps):
    """The committed folder of a period's vectors, as the bench names it."""
    if period_ps == tfb_model.DEFAULT_CORE_PERIOD_PS:
        return CASES
    return os.path.join(ROOT, "tests", "vectors_%dps" % period_ps)


def load_runs():
    # a missing scenario file is an error, never an empty set of runs
    try:
        from model import scenarios
    except ModuleNotFoundError as error:
        raise SystemExit("cannot load the scenarios: %s" % error)
    if not scenarios.RUNS:
        raise SystemExit("model/scenarios.py defines no runs")
    # the bench's runs, then the extra bench's, each in a folder of its own name
    runs = dict(scenarios.RUNS)
    for name, function in scenarios.EXTRA_RUNS.items():
        if name in runs:
            raise SystemExit("run %s is both a bench run and an extra bench run" % name)
        runs[name] = function
    return runs


def closest_separation(core_cycles):
    """Closest approach in ps of a rising clk_core edge to a rising clk_fabric edge in a run."""
    closest = None
    for n in range(1, core_cycles + 1):
        time = tfb_model.core_time(n)
        after = tfb_model.fabric_edge_after(time)
        for m in (after - 1, after):
            if m < 0:
                continue
            distance = abs(tfb_model.fabric_time(m) - time)
            if closest is None or distance < closest:
                closest = distance
    return closest


def generate(folder, runs, period_ps):
    """Build every scenario at the period, run the model and write the files."""
    tfb_model.set_core_period(period_ps)
    longest = 0
    for name, function in runs.items():
        scenario = function()
        if scenario.name != name:
            raise SystemExit("run %s builds a scenario named %s" % (name, scenario.name))
        result = engine.run_settled(scenario)
        engine.write_case(result, os.path.join(folder, name))
        longest = max(longest, scenario.core_cycles)
        print("%5d ps %-14s %6d core lines %6d fabric lines" % (
            period_ps, name, len(result.core_lines), len(result.fabric_lines)))
    print("%5d ps: closest rising clk_core to rising clk_fabric edge %d ps within %d cycles" % (
        period_ps, closest_separation(longest), longest))
    tfb_model.set_core_period(tfb_model.DEFAULT_CORE_PERIOD_PS)


def first_difference(expected, actual):
    with open(expected) as handle:
        old = handle.read().splitlines()
    with open(actual) as handle:
        new = handle.read().splitlines()
    for number, (a, b) in enumerate(zip(old, new), start=1):
        if a != b:
            return "line %d: committed %s, generated %s" % (number, a, b)
    return "length: committed %d lines, generated %d" % (len(old), len(new))


def compare(reference, generated, runs):
    """Differences between the committed cases and a fresh generation."""
    problems = []
    if not os.path.isdir(reference):
        return ["%s: no committed folder" % reference]
    for name in runs:
        for file_name in FILES:
            old = os.path.join(reference, name, file_name)
            new = os.path.join(generated, name, file_name)
            if not os.path.exists(old):
                problems.append("%s/%s: not committed" % (name, file_name))
            elif not filecmp.cmp(old, new, shallow=False):
                problems.append("%s/%s: %s" % (name, file_name, first_difference(old, new)))
    for name in sorted(os.listdir(reference)):
        if name not in runs:
            problems.append("%s: committed but not generated" % name)
    return problems


def check(runs, periods, cases=None):
    """Regenerate each period's set into a temporary folder and compare it with the committed one."""
    failed = False
    for period_ps in periods:
        reference = cases or period_folder(period_ps)
        temporary = tempfile.mkdtemp(prefix="gen_cases_")
        try:
            generate(temporary, runs, period_ps)
            problems = compare(reference, temporary, runs)
        finally:
            shutil.rmtree(temporary)
        label = os.path.relpath(reference, ROOT)
        if problems:
            failed = True
            print("FAIL: %s differs from the model at %d ps:" % (label, period_ps))
            for problem in problems:
                print("  " + problem)
        else:
            print("PASS: %s matches the model at %d ps" % (label, period_ps))
    return 1 if failed else 0


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and fail if a committed set differs")
    parser.add_argument("--period-ps", type=int, choices=PERIODS,
                        help="only this clk_core period (default: every period)")
    parser.add_argument("--cases", default=None,
                        help="folder of the cases (default: the period's committed folder; needs --period-ps)")
    options = parser.parse_args(arguments)
    if options.cases is not None and options.period_ps is None:
        parser.error("--cases needs --period-ps")
    runs = load_runs()
    periods = PERIODS if options.period_ps is None else (options.period_ps,)

    if options.check:
        return check(runs, periods, options.cases)
    for period_ps in periods:
        generate(options.cases or period_folder(period_ps), runs, period_ps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
