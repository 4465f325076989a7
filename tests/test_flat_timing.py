import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts/flat_timing.py"
CASES = ROOT / "tests/cases/flat_timing"


def sessions(out):
    for view in ("top", "flat"):
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                folder = out / f"{view}_{mode}_{corner}"
                folder.mkdir(parents=True)
                shutil.copy(CASES / "summary.rpt", folder)
                shutil.copy(CASES / "clock.rpt", folder)
                if view == "flat":
                    shutil.copy(CASES / "annotation.rpt", folder)
    return out


def summarize(out, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), "--out", str(out), *extra],
                          capture_output=True, text=True, cwd=ROOT)


def test_reads_every_session(tmp_path):
    result = summarize(sessions(tmp_path))
    assert result.returncode == 0, result.stdout
    assert (tmp_path / "flat_timing.rpt").is_file()
    rows = [line.split() for line in result.stdout.splitlines() if line.startswith(("func ", "shift "))]
    assert len(rows) == 4
    assert rows[0][:4] == ["func", "slow", "-527.00", "-527.00"]


def test_fails_on_a_missing_report(tmp_path):
    out = sessions(tmp_path)
    (out / "flat_shift_fast/clock.rpt").unlink()
    result = summarize(out)
    assert result.returncode == 1
    assert "clock.rpt: missing" in result.stdout


def test_fails_on_an_unread_line(tmp_path):
    out = sessions(tmp_path)
    with open(out / "top_func_slow/summary.rpt", "a") as file:
        file.write("wns max unknown\n")
    result = summarize(out)
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_fails_on_a_net_without_parasitics(tmp_path):
    out = sessions(tmp_path)
    path = out / "flat_func_fast/annotation.rpt"
    path.write_text(path.read_text().replace("Found 0 unannotated drivers with loads", "Found 3 unannotated drivers with loads"))
    result = summarize(out)
    assert result.returncode == 1
    assert "3 unannotated drivers with loads" in result.stdout


def test_fails_on_a_missing_spef_before_any_session(tmp_path):
    build = tmp_path / "build"
    for name in ("chintz_lce/final/chintz_lce.v", "chintz_lce/final/chintz_lce_slow.spef",
                 "chintz_lce/final/chintz_lce_fast.spef", "lce_slice/final/lce_slice.v",
                 "lce_slice/final/lce_slice_slow.spef", "lce_slice/abstract/lce_slice.lef",
                 "lce_slice/abstract/lce_slice_slow.lib", "lce_slice/abstract/lce_slice_fast.lib", "sram.lef",
                 "sram.lib"):
        (build / name).parent.mkdir(parents=True, exist_ok=True)
        (build / name).write_text("")
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--run", "--layout", "false", "--build", str(build), "--out", str(tmp_path / "out")],
        capture_output=True, text=True, cwd=ROOT,
        env={"PATH": "/usr/bin:/bin", "SRAM_LEF": str(build / "sram.lef"), "SRAM_LIB": str(build / "sram.lib")})
    assert result.returncode == 1
    assert "missing SLICE_SPEF" in result.stdout and "lce_slice_fast.spef" in result.stdout
    assert not (tmp_path / "out").exists()
