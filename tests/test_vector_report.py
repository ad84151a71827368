import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import tfb_model, vector_report  # noqa: E402


def test_status_mask_names_its_fields():
    mask = 0xFFFFFFFF & ~(tfb_model.STATUS_LOCKED | tfb_model.STATUS_PENDING)
    assert vector_report.masked_fields(tfb_model.STATUS, mask) == ["PENDING", "LOCKED"]
    assert vector_report.masked_fields(tfb_model.TURN_COUNT, 0xFFFF0000) == ["TURN_COUNT"]


def test_mask_outside_a_field_or_register_fails():
    # bit 31 of STATUS is no field; a mask on ID is never written by the engine
    with pytest.raises(vector_report.VectorError):
        vector_report.masked_fields(tfb_model.STATUS, 0x7FFFFFFF)
    with pytest.raises(vector_report.VectorError):
        vector_report.masked_fields(tfb_model.ID, 0xFFFFFFFE)


def test_short_line_fails(tmp_path):
    path = tmp_path / "core.hex"
    path.write_text("// header\n" + "0" * 40 + "\n" + "0" * 39 + "\n")
    with pytest.raises(vector_report.VectorError):
        vector_report.read_lines(str(path), 40)


def test_missing_file_fails(tmp_path):
    with pytest.raises(vector_report.VectorError):
        vector_report.read_lines(str(tmp_path / "core.hex"), 40)
