import shutil
import subprocess
import sys
from pathlib import Path

CASES = Path(__file__).resolve().parent
SCRIPTS = CASES.parent.parent / "signoff" / "scripts"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# AREA, VT AND OUTLINE

def layout(top, channel):
    return run("layout_targets.py", "--top-def", CASES / top, "--channel-def", CASES / channel,
               "--lef", CASES / "cells.lef")


def test_layout_passes_on_plain_case():
    status, output = layout("top.def", "channel.def")
    assert status == 0, output
    assert "LAYOUT TARGETS PASS" in output


def test_layout_fails_on_20um_channel():
    status, output = layout("top_channel_20um.def", "channel.def")
    assert status == 1
    assert "FAIL  channel u_ch1 | u_ch2: 20.000 um" in output


def test_layout_fails_on_40_percent_slvt():
    status, output = layout("top.def", "channel_slvt_40.def")
    assert status == 1
    assert "FAIL  sde_channel: SLVT 220 of 550 cells = 40.00%" in output


def test_layout_fails_on_hold_buffer_heavy_cells():
    status, output = layout("top.def", "channel_hold_heavy.def")
    assert status == 1
    assert "FAIL  sde_channel: hold buffers 100 cells" in output


def test_layout_fails_without_its_def(tmp_path):
    status, output = layout("top.def", tmp_path / "missing.def")
    assert status == 2
    assert "cannot measure" in output


# CLOCK TREE

def test_clock_passes_on_plain_case():
    status, output = run("clock_targets.py", CASES / "clock_slow.txt", CASES / "clock_fast.txt")
    assert status == 0, output


def test_clock_fails_on_partition_skew_over_limit():
    status, output = run("clock_targets.py", CASES / "clock_slow.txt", CASES / "clock_fast_skew_80ps.txt")
    assert status == 1
    assert "FAIL  fast: skew inside u_ch1 80.0 ps" in output


def test_clock_fails_on_insertion_over_limit():
    status, output = run("clock_targets.py", CASES / "clock_slow_late_740ps.txt", CASES / "clock_fast.txt")
    assert status == 1
    assert "FAIL  slow: insertion delay 740.0 ps" in output


def test_clock_fails_without_a_tree_in_a_partition():
    status, output = run("clock_targets.py", CASES / "clock_slow.txt", CASES / "clock_fast_no_tree.txt")
    assert status == 1
    assert "no clock tree at u_ch1" in output


def test_clock_fails_with_a_corner_missing():
    status, output = run("clock_targets.py", CASES / "clock_fast.txt")
    assert status == 1
    assert "FAIL  clock report at the slow corner" in output


def test_clock_fails_on_a_cut_report(tmp_path):
    cut = tmp_path / "clock_fast.txt"
    cut.write_text("\n".join((CASES / "clock_fast.txt").read_text().splitlines()[:6]) + "\n")
    status, output = run("clock_targets.py", CASES / "clock_slow.txt", cut)
    assert status == 2
    assert "incomplete report" in output


# FLAT TIMING

def timing_reports(tmp_path, replace=None):
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            source = f"timing_{mode}_{corner}"
            if replace and (mode, corner) == ("func", "fast"):
                source = replace
            for suffix in (".txt", ".log"):
                shutil.copy(CASES / (source + suffix), tmp_path / f"timing_{mode}_{corner}{suffix}")
    return sorted(tmp_path.glob("*.txt"))


def test_timing_passes_on_plain_case(tmp_path):
    status, output = run("flat_timing_check.py", *timing_reports(tmp_path))
    assert status == 0, output


def test_timing_fails_on_boundary_hold_at_fast_corner(tmp_path):
    status, output = run("flat_timing_check.py", *timing_reports(tmp_path, "timing_func_fast_hold_minus_5ps"))
    assert status == 1
    assert "FAIL  func fast: worst hold from top stations to partition port registers -5.0 ps" in output


def test_timing_fails_when_the_sdc_warns_flat(tmp_path):
    status, output = run("flat_timing_check.py", *timing_reports(tmp_path, "timing_func_fast_sdc_warning"))
    assert status == 1
    assert "FAIL  func fast: the top's SDC reads flat without warnings (1)" in output


def test_timing_fails_on_a_cut_report(tmp_path):
    status, output = run("flat_timing_check.py", *timing_reports(tmp_path, "timing_func_fast_truncated"))
    assert status == 2
    assert "incomplete report" in output


def test_timing_fails_without_the_session_log(tmp_path):
    reports = timing_reports(tmp_path)
    (tmp_path / "timing_func_fast.log").unlink()
    status, output = run("flat_timing_check.py", *reports)
    assert status == 2
    assert "cannot read the session log" in output


def test_timing_signoff_refuses_estimates(tmp_path):
    reports = timing_reports(tmp_path)
    estimated = tmp_path / "timing_func_slow.txt"
    estimated.write_text(estimated.read_text().replace("parasitics extracted", "parasitics estimated"))
    status, output = run("flat_timing_check.py", "--signoff", *reports)
    assert status == 1
    assert "FAIL  func slow: extracted parasitics at every level" in output
