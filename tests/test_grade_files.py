"""The grade's generated design file and functional constraints: the committed
files are as generated, and the check fails on an edited copy."""

import json
import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import grade_files  # noqa: E402


def test_committed_files_are_as_generated():
    assert grade_files.main(["--check"]) == 0


def test_design_file_at_12_5_ns():
    design = json.loads(grade_files.grade_design())
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    assert clocks["clk_core"]["period_ns"] == 12.5
    assert clocks["clk_fabric"]["period_ns"] == 20.0
    assert design["flow"]["sdc"] == ["constraints/funicular_tfb_grade80_func.sdc"]


def test_budgets_are_the_compacts_percentages():
    grade = grade_files.grade_func_sdc().splitlines()
    with open(os.path.join(ROOT, grade_files.SOURCE_FUNC_SDC)) as handle:
        compact = handle.read().splitlines()
    # three header lines replace the period line; every other line is the compact's
    assert grade[2] == "set core_period 12.5"
    assert compact[0] == "set core_period 13.333"
    assert grade[3:] == compact[1:]


def test_an_edited_file_fails_the_check(tmp_path, monkeypatch):
    # a copy of the tree's two files with one budget changed by hand
    monkeypatch.setattr(grade_files, "ROOT", str(tmp_path))
    for path in (grade_files.GRADE_DESIGN, grade_files.GRADE_FUNC_SDC):
        target = tmp_path / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(os.path.join(ROOT, path), target)
    assert grade_files.main(["--check"]) == 0
    sdc = tmp_path / grade_files.GRADE_FUNC_SDC
    sdc.write_text(sdc.read_text().replace("0.65 * $core_period", "0.60 * $core_period", 1))
    assert grade_files.main(["--check"]) == 1
    (tmp_path / grade_files.GRADE_DESIGN).unlink()
    assert grade_files.main(["--check"]) == 1
