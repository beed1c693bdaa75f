# ============================================================================
# test_bench_steady.py : verdicts of the steady-state case runner
# ============================================================================

import importlib.util
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

PASSED = """test steady seed 1 period 1.000 ns
FIGURE steady_lookups_per_cycle 4.000
FIGURE steady_waiting_start 15.0
FIGURE steady_waiting_end 14.7
FIGURE steady_busiest_offered 0.594
FIGURE steady_busiest_carried 0.593
FIGURE steady_busiest_measured 0.596
130000 decisions (OK 130000, NO_HIT 0, UNBOUND 0, ECC 0), 130000 completions, 891 register accesses, 47553 cycles
batch phases seen by polls: 01011110 (bit n is phase n)
BENCH PASS
- tb/pbr_tb.sv:4960: Verilog $finish
- S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
- Verilator: cpu 4.968 s on 1 threads; allocated 15 MB
"""


def load_runner():
    spec = importlib.util.spec_from_file_location("bench_steady", ROOT / "scripts" / "bench_steady.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_clean_pass():
    passed, reason, figures = load_runner().judge(PASSED, 0)
    assert passed, reason
    assert figures["steady_busiest_offered"] == 0.594


def test_bench_failure_is_reported():
    output = PASSED.replace("BENCH PASS", "cycle 46018: steady case 2: too few decisions\nBENCH FAIL steady case 2: too few decisions")
    passed, reason, _ = load_runner().judge(output, 0)
    assert not passed and reason == "steady case 2: too few decisions"


def test_unread_line_fails():
    passed, reason, _ = load_runner().judge(PASSED.replace("BENCH PASS", "%Warning: something\nBENCH PASS"), 0)
    assert not passed and "cannot parse" in reason


def test_missing_figure_fails():
    passed, reason, _ = load_runner().judge(PASSED.replace("FIGURE steady_waiting_end 14.7\n", ""), 0)
    assert not passed and "steady_waiting_end" in reason


def test_crash_and_silence_fail():
    runner = load_runner()
    assert not runner.judge(PASSED, 134)[0]
    assert not runner.judge(PASSED.replace("BENCH PASS\n", ""), 0)[0]
    assert not runner.judge("", 0)[0]


def test_time_out_fails(tmp_path):
    program = tmp_path / "bench"
    program.write_text("#!/bin/sh\nexec sleep 30\n")
    program.chmod(0o755)
    _, _, passed, reason, _, seconds = load_runner().run_case(tmp_path, program, 2, 1, 1.0, [], 0.02)
    assert not passed and "no verdict" in reason
    assert seconds < 20


def test_missing_tool_fails(monkeypatch, capsys):
    runner = load_runner()
    monkeypatch.setattr(runner.shutil, "which", lambda tool: None)
    monkeypatch.setattr(sys, "argv", ["bench_steady.py"])
    assert runner.main() == 1
    assert "FAIL  bench steady: verilator is not on the path" in capsys.readouterr().out


def test_listed_misses():
    classify = load_runner().classify
    assert classify(4, False, "steady case 4: too few decisions", {4})[0] == "miss"
    assert classify(4, True, "", {4})[0] == "fail"
    assert classify(4, False, "the bench stopped with status 134", {4})[0] == "fail"
    assert classify(4, False, "other: port 2: decision mismatch", {4})[0] == "fail"
    assert classify(2, False, "steady case 2: too few decisions", {4})[0] == "fail"
    assert classify(2, True, "", {4})[0] == "pass"
