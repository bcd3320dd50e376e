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
