import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts/check_flow.py"
CASES = ROOT / "tests/cases/check_flow"


def stage(build, drc=None, summary=None):
    folder = build / "lce_slice/detail"
    folder.mkdir(parents=True)
    (folder / "summary.rpt").write_text(summary or (CASES / "summary.rpt").read_text())
    (folder / "drc.rpt").write_text(drc if drc is not None else "")
    return build


def check(build, pending=""):
    rows = build / "pending"
    rows.write_text(pending)
    return subprocess.run([sys.executable, str(SCRIPT), "--build", str(build), "--pending", str(rows),
                           "lce_slice/detail"], capture_output=True, text=True, cwd=ROOT)


def test_passes_a_clean_stage(tmp_path):
    result = check(stage(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "PASS flow-lce_slice-detail-drc: 0 violations" in result.stdout


def test_fails_on_unlisted_violations(tmp_path):
    result = check(stage(tmp_path, drc=(CASES / "drc.rpt").read_text()))
    assert result.returncode == 1
    assert "FAIL flow-lce_slice-detail-drc: 2 violations, not in" in result.stdout


def test_listed_violations_stay_open(tmp_path):
    result = check(stage(tmp_path, drc=(CASES / "drc.rpt").read_text()),
                   "flow-lce_slice-detail-drc  two shorts\n")
    assert result.returncode == 0, result.stdout
    assert "OPEN flow-lce_slice-detail-drc" in result.stdout


def test_fails_on_negative_slack(tmp_path):
    summary = (CASES / "summary.rpt").read_text().replace("wns min 0.0", "wns min -3.2")
    result = check(stage(tmp_path, summary=summary))
    assert result.returncode == 1
    assert "FAIL flow-lce_slice-detail-hold: -3.2 ps" in result.stdout


def test_fails_without_a_drc_report(tmp_path):
    build = stage(tmp_path)
    (build / "lce_slice/detail/drc.rpt").unlink()
    result = check(build)
    assert result.returncode != 0
    assert "drc.rpt: missing" in result.stderr


def test_fails_on_an_unread_line(tmp_path):
    result = check(stage(tmp_path, drc="12 violations left\n"))
    assert result.returncode != 0
    assert "unknown line" in result.stderr
