import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "check_slack.py"
CASES = ROOT / "tests" / "cases" / "slack"


def run(*reports, pending="/nonexistent"):
    return subprocess.run([sys.executable, str(SCRIPT), "--level", "sde_channel", "--pending", pending,
                           *map(str, reports)], capture_output=True, text=True)


def test_negative_slack_fails():
    done = run(CASES / "negative.txt")
    assert done.returncode == 1
    assert "FAIL" in done.stdout


def test_report_without_figures_fails():
    assert run(CASES / "empty.txt").returncode == 1


def test_listed_slack_passes(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("sde_channel.flow_slack  placed setup is still short\n")
    assert run(CASES / "negative.txt", pending=pending).returncode == 0
