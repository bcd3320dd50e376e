import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "sde_channel_floorplan"
CHECK = ROOT / "flow" / "sde_channel" / "check_floorplan.py"

EXPECTED_MISSES = [
    "flow routes signals up to M6",
    "clock layers lie within M1 to M6",
    "matches DIE_AREA",
    "every signal pin is on the south edge",
    "every signal pin is on M5",
    "bitstream pins lie in the east half",
    "clk_core lies within 1 um of the centre",
    "supply pins on M6",
    "2 banks and 1 playlist macro",
    "g_bank\\[1\\].u_bank.u_ram is fixed inside the core",
    "mirrored pairs",
    "banks are flipped north to south",
    "playlist lies in the south-east quarter",
    "signal wiring stays on M1 to M6",
    "0 of 8 scan chains run from scan_in to scan_out",
    "no flop is left without scan",
]


def test_misplaced_partition_fails_every_target_it_breaks():
    result = subprocess.run(
        [sys.executable, str(CHECK), "--def", str(CASES / "misplaced.def"), "--config", str(CASES / "wide_layers.mk")],
        capture_output=True, text=True, check=False)
    assert result.returncode == 1, result.stdout
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    for expected in EXPECTED_MISSES:
        assert any(expected in line for line in failures), f"no failure for: {expected}\n{result.stdout}"
    assert "FLOORPLAN CHECK FAIL" in result.stdout
