# ============================================================================
# test_budgets.py
# Each budget script passes a good input, fails a bad one
# ============================================================================
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
SCRIPTS = ROOT / "scripts" / "budgets"
CASES = ROOT / "tests" / "cases" / "budgets"


def budget(script, *arguments):
    done = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                          capture_output=True, text=True, timeout=120)
    return done.returncode, done.stdout


def flat_copy(tmp_path, bad=None, target=None):
    """The two corner sessions, with one bad file laid over the SS session."""
    copy = tmp_path / "flat"
    shutil.copytree(CASES / "flat", copy)
    if bad:
        shutil.copy(CASES / bad, copy / "func" / "SS" / target)
    return copy


# Instances
def test_instances_reported():
    code, out = budget("instances.py", "--tile-def", CASES / "tile.def", "--top-def", CASES / "top.def")
    assert code == 0, out
    assert "cells           43" in out


def test_instances_missing_section():
    code, out = budget("instances.py", "--tile-def", CASES / "tile.def", "--top-def", CASES / "top_no_components.def")
    assert code == 2, out
    assert "no COMPONENTS section" in out


def test_instances_missing_file(tmp_path):
    code, out = budget("instances.py", "--tile-def", CASES / "tile.def", "--top-def", tmp_path / "final.def")
    assert code == 2, out
    assert "missing file" in out


# SLVT
def test_slvt_pass():
    code, out = budget("slvt.py", "--tile-def", CASES / "tile.def", "--top-def", CASES / "top.def")
    assert code == 0, out


def test_slvt_over():
    code, out = budget("slvt.py", "--tile-def", CASES / "tile_slvt.def", "--top-def", CASES / "top.def")
    assert code == 1, out
    assert "37.21" in out


# Utilisation and channels
def test_utilisation_pass():
    code, out = budget("utilisation.py", "--tile-placed", CASES / "tile.def", "--tile-final", CASES / "tile.def",
                       "--top-def", CASES / "top.def")
    assert code == 0, out


def test_utilisation_over():
    code, out = budget("utilisation.py", "--tile-placed", CASES / "tile.def", "--tile-final", CASES / "tile_dense.def",
                       "--top-def", CASES / "top.def")
    assert code == 1, out
    assert "71.00 %" in out


def test_channel_wide():
    code, out = budget("utilisation.py", "--tile-placed", CASES / "tile.def", "--tile-final", CASES / "tile.def",
                       "--top-def", CASES / "top_wide_channel.def")
    assert code == 1, out
    assert "15.000 um" in out


# Clock, flat
def test_clock_pass(tmp_path):
    code, out = budget("clock.py", "--flat", flat_copy(tmp_path) / "func")
    assert code == 0, out


def test_clock_skew(tmp_path):
    code, out = budget("clock.py", "--flat", flat_copy(tmp_path, "flat_skew_registers.tsv", "registers.tsv") / "func")
    assert code == 1, out
    assert "146.0 ps" in out


def test_clock_without_top_spef(tmp_path):
    flat = flat_copy(tmp_path, "flat_no_top_spef_summary.tsv", "summary.tsv")
    code, out = budget("clock.py", "--flat", flat / "func")
    assert code == 2, out
    assert "without its SPEF" in out


def test_clock_missing_corner(tmp_path):
    flat = flat_copy(tmp_path)
    shutil.rmtree(flat / "func" / "FF")
    code, out = budget("clock.py", "--flat", flat / "func")
    assert code == 2, out


# Flat slack
# The cases hold func at SS and FF
FLAT_CASES = ["--sessions", "func/SS", "func/FF"]


def test_flat_pass(tmp_path):
    code, out = budget("flat.py", "--flat", flat_copy(tmp_path), *FLAT_CASES)
    assert code == 0, out


def test_flat_hold_across_boundary(tmp_path):
    code, out = budget("flat.py", "--flat", flat_copy(tmp_path, "flat_hold_boundary.tsv", "boundary.tsv"), *FLAT_CASES)
    assert code == 1, out
    assert "-6.5" in out


def test_flat_free_count_setup(tmp_path):
    code, out = budget("flat.py", "--flat", flat_copy(tmp_path, "flat_free_setup.tsv", "free.tsv"), *FLAT_CASES)
    assert code == 1, out
    assert "-3.5" in out


def test_flat_missing_session(tmp_path):
    code, out = budget("flat.py", "--flat", flat_copy(tmp_path))
    assert code == 2, out


# IR drop
@pytest.mark.parametrize("top, code", [("vagos_disp", 0), ("vagos_disp_high", 1), ("vagos_disp_no_figure", 2)])
def test_ir(top, code):
    result, out = budget("ir.py", "--tile", CASES / "ir" / "vagos_tile", "--top", CASES / "ir" / top)
    assert result == code, out
