import json
import os
import shutil
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import period_config  # noqa: E402

OUT = "build/pytest-period-config"


def test_design_file_gets_the_period():
    design = json.loads(period_config.scratch_design("design.json", 12.5))
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    assert clocks["clk_core"]["period_ns"] == 12.5 and clocks["clk_core"]["target_ns"] == 12.5
    assert clocks["clk_fabric"]["period_ns"] == 20.0


def test_only_the_functional_constraints_are_copied():
    assert period_config.scratch_sdc("constraints/funicular_tfb_eco_shift.sdc", 12.5) is None
    text = period_config.scratch_sdc("constraints/funicular_tfb_eco_func.sdc", 12.5)
    assert text.count("set core_period 12.5\n") == 1 and "set core_period 13.333" not in text


def test_scratch_configuration():
    try:
        assert period_config.main(["--config", "signoff/funicular_tfb_compact.toml",
                                   "--period-ns", "12.5", "--out", OUT]) == 0
        with open(os.path.join(ROOT, OUT, "funicular_tfb_compact.toml")) as handle:
            config = handle.read()
        assert 'design = "%s/design.json"' % OUT in config
        assert 'sdc = ["%s/funicular_tfb_eco_func.sdc"]' % OUT in config
        assert 'sdc = ["constraints/funicular_tfb_eco_shift.sdc"]' in config
    finally:
        shutil.rmtree(os.path.join(ROOT, OUT), ignore_errors=True)


def test_configuration_without_a_design_file_fails():
    # the shared logic entries name no design file
    with pytest.raises(period_config.ConfigError):
        period_config.main(["--config", "signoff/funicular_tfb_logic.toml", "--period-ns", "12.5", "--out", OUT])
    shutil.rmtree(os.path.join(ROOT, OUT), ignore_errors=True)
