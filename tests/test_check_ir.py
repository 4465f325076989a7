import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts/check_ir.py"
BUMPS = ROOT / "scripts/bump_sources.py"
CASES = ROOT / "tests/cases/check_ir"
RC = "set_layer_rc -layer M1 -resistance 7.0E-02 -capacitance 1e-10\nset_layer_rc -via V1 -resistance 1.7E-02\n"
TECH = "LAYER M1\n  TYPE ROUTING ;\n  WIDTH 0.018 ;\nEND M1\n"


def run_check(tmp_path, vdd="0.699,0.697", vss="0.001,0.002", mode="ok", limits=None, pitch="5.4"):
    sources = tmp_path / "power.toml"
    made = subprocess.run([sys.executable, str(BUMPS), str(CASES / "top.def"), str(sources)],
                          capture_output=True, text=True)
    assert made.returncode == 0, made.stdout + made.stderr
    (tmp_path / "rc.tcl").write_text(RC)
    (tmp_path / "tech.lef").write_text(TECH)
    env = dict(os.environ, FAKE_VOLTS_VDD=vdd, FAKE_VOLTS_VSS=vss, FAKE_MODE=mode)
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--def", str(CASES / "top.def"), "--lef", str(tmp_path / "tech.lef"),
         "--block", "blk=%s" % (CASES / "block.lef"), "--pitch", pitch,
         "--instances", str(CASES / "instances.tsv"), "--block-report", "blk=%s" % (CASES / "report.json"),
         "--sources", str(sources), "--rc", str(tmp_path / "rc.tcl"), "--volts", "0.7",
         "--limits", str(limits or CASES / "limits.toml"),
         "--solver", "%s %s" % (sys.executable, CASES / "fake_solver.py"), "--out", str(tmp_path / "out")],
        capture_output=True, text=True, env=env)


def test_bump_sources_follow_the_straps(tmp_path):
    out = tmp_path / "power.toml"
    result = subprocess.run([sys.executable, str(BUMPS), str(CASES / "top.def"), str(out)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "VDD 40 points, VSS 36 points" in result.stdout
    text = out.read_text()
    assert '["M9", 10.000, 17.000]' in text and '["M9", 60.000, 119.000]' in text
    assert '["M9", 35.000' not in text
    assert '["M9", 22.500, 42.000]' in text


def test_bump_sources_fail_without_special_nets(tmp_path):
    bad = tmp_path / "bad.def"
    bad.write_text("VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n")
    result = subprocess.run([sys.executable, str(BUMPS), str(bad), str(tmp_path / "p.toml")],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "no special nets" in result.stderr + result.stdout


def test_passes_under_the_limit(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  ir: worst drop 0.43% against 2.00%" in result.stdout
    assert "blk supply pins in 8 pieces" in result.stdout
    powers = (tmp_path / "out/powers.tsv").read_text()
    assert "u_blk\t1.000000e-02" in powers and "u_and\t2.001000e-06" in powers


def test_cut_pins_keep_signal_pins(tmp_path):
    run_check(tmp_path)
    lef = (tmp_path / "out/blk.lef").read_text()
    assert "RECT 5.4000 0.5000 10.8000 0.8000 ;" in lef
    assert "RECT  0.0 1.0 0.1 1.1 ;" in lef


def test_fails_over_the_limit(tmp_path):
    result = run_check(tmp_path, vss="0.001,0.02")
    assert result.returncode == 1
    assert "FAIL  ir: worst drop 2.86% against 2.00%" in result.stdout


def test_fails_when_the_solver_fails(tmp_path):
    result = run_check(tmp_path, mode="crash")
    assert result.returncode == 1
    assert "FAIL  ir: VDD: the solver failed" in result.stdout


def test_fails_without_voltages(tmp_path):
    result = run_check(tmp_path, mode="silent")
    assert result.returncode == 1
    assert "the solver wrote no" in result.stdout


def test_fails_on_an_unparsed_voltage(tmp_path):
    result = run_check(tmp_path, vdd="0.699,high")
    assert result.returncode == 1
    assert "unparsed line" in result.stdout


def test_fails_without_a_limit(tmp_path):
    limits = tmp_path / "limits.toml"
    limits.write_text('kind = "block"\n')
    result = run_check(tmp_path, limits=limits)
    assert result.returncode == 1
    assert "no [limits] ir_drop_pct" in result.stdout
