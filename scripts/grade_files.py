"""Write or check the 80 MHz grade's design file and functional constraints.

    python3 scripts/grade_files.py            write both files
    python3 scripts/grade_files.py --check    fail if either differs from what
                                              this script would write

The grade (configuration funicular_tfb_grade80) is the compact derivative at a
12.5 ns clk_core period. Its two period-bound files are generated here from
the compact's, so that the budgets have one source:

- design_grade80.json: design.json with clk_core's period_ns and target_ns
  at 12.5 ns and the flow entry naming the grade's block folder and
  constraints; sign-off runs every bench run at that period, on the 12.5 ns
  vectors, and takes power at it;
- constraints/funicular_tfb_grade80_func.sdc: the compact's functional
  constraints (constraints/funicular_tfb_eco_func.sdc, the final port budgets
  as percentages of core_period) with core_period set to 12.5 and a header
  that says so. Scan shift keeps the compact's file (40 ns, unchanged).

Both are committed; `make check` runs --check, so an edit to either or to
the compact's files without regenerating fails. The line rules are those of
scripts/period_config.py.
"""

import argparse
import json
import os
import sys

import period_config

ROOT = period_config.ROOT

GRADE_PERIOD_NS = 12.5
SOURCE_DESIGN = "design.json"
SOURCE_FUNC_SDC = "constraints/funicular_tfb_eco_func.sdc"
GRADE_DESIGN = "design_grade80.json"
GRADE_FUNC_SDC = "constraints/funicular_tfb_grade80_func.sdc"
GRADE_FLOW_SETUP = "flow/funicular_tfb_grade80/setup.tcl"


def grade_design():
    """The design file's text: the period, and the flow entry of the grade."""
    text = period_config.scratch_design(SOURCE_DESIGN, GRADE_PERIOD_NS)
    design = json.loads(text)
    design["flow"]["config"] = GRADE_FLOW_SETUP
    design["flow"]["sdc"] = [GRADE_FUNC_SDC]
    return json.dumps(design, indent=2) + "\n"


def grade_func_sdc():
    """The functional constraints' text, with its generated-file header."""
    text = period_config.scratch_sdc(SOURCE_FUNC_SDC, GRADE_PERIOD_NS)
    if text is None:
        raise period_config.ConfigError("%s does not set core_period" % SOURCE_FUNC_SDC)
    # period_config's header names the source; add how to regenerate
    note = "# do not edit: the grade's budgets follow the compact's; run scripts/grade_files.py\n"
    return note + text


def expected_files():
    return {GRADE_DESIGN: grade_design(), GRADE_FUNC_SDC: grade_func_sdc()}


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", action="store_true", help="compare with the committed files, write nothing")
    options = parser.parse_args(arguments)

    failures = 0
    for path, text in expected_files().items():
        full = os.path.join(ROOT, path)
        if not options.check:
            period_config.write(path, text)
            print("wrote %s" % path)
            continue
        if not os.path.exists(full):
            print("FAIL: %s is missing" % path)
            failures += 1
            continue
        with open(full) as handle:
            committed = handle.read()
        if committed != text:
            print("FAIL: %s differs from what scripts/grade_files.py writes" % path)
            failures += 1
        else:
            print("PASS: %s is as generated" % path)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except period_config.ConfigError as error:
        print("grade_files: %s" % error)
        sys.exit(1)
