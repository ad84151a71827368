"""The scratch configuration with the power corner set: the corner lands in
the one [power] table, and a configuration without one is refused."""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import power_corner_config  # noqa: E402

OUT = "build/pytest-power-corner"


def test_corner_in_the_power_table():
    assert power_corner_config.main(["--config", "signoff/funicular_tfb_grade80.toml",
                                     "--corner", "ss_100C_1v60", "--out", OUT]) == 0
    with open(os.path.join(ROOT, OUT, "funicular_tfb_grade80.toml")) as handle:
        text = handle.read()
    assert '[power]\ncorner = "ss_100C_1v60"\n' in text
    assert text.count("[power]") == 1


def test_configuration_without_a_power_table_fails():
    # the shared logic entries hold no [power] table
    assert power_corner_config.main(["--config", "signoff/funicular_tfb_logic.toml",
                                     "--corner", "ss_100C_1v60", "--out", OUT]) == 1


def test_scratch_folder_outside_build_fails():
    assert power_corner_config.main(["--config", "signoff/funicular_tfb_grade80.toml",
                                     "--corner", "ss_100C_1v60", "--out", "signoff"]) == 1
