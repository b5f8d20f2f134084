"""Hand-off constraint comparison on made-up session logs"""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_handoff_timing.py"

# Made-up figures of one session, in ps
FIGURES = {
    "setup_ps": 18.758,
    "hold_ps": 9.046,
    "input_setup_ps": 72.203,
    "input_hold_ps": 9.046,
    "output_setup_ps": 142.870,
    "output_hold_ps": 97.335,
}


def write_log(folder, role, figures=None, header=None, finished=True, extra=()):
    figures = FIGURES if figures is None else figures
    header = header or f"handoff timing of reduce_slice, mode func, corner slow, {role} constraints"
    lines = [header, f"constraints file made-up.{role}.sdc"]
    lines += [f"figure {name} {value:.3f}" for name, value in figures.items()]
    lines += list(extra)
    if finished:
        lines.append("handoff timing done")
    path = folder / f"{role}.log"
    path.write_text("\n".join(lines) + "\n")
    return str(path)


def run(arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)
    print(result.stdout)
    print(result.stderr)
    return result


def check(folder, handoff_figures=None, **handoff_options):
    design = write_log(folder, "design")
    handoff = write_log(folder, "handoff", figures=handoff_figures, **handoff_options)
    return run(["--tolerance", "1", "--pair", "A0_reduce_slice_func_slow", design, handoff])


def test_equal_figures_pass(tmp_path):
    result = check(tmp_path)
    assert result.returncode == 0
    assert "A0_reduce_slice_func_slow" in result.stdout
    assert "check_handoff_timing: PASS, 0 failures" in result.stdout


def test_difference_within_tolerance_passes(tmp_path):
    result = check(tmp_path, handoff_figures={**FIGURES, "output_setup_ps": 143.8})
    assert result.returncode == 0
    assert "check_handoff_timing: PASS" in result.stdout


def test_hold_over_tolerance_fails(tmp_path):
    result = check(tmp_path, handoff_figures={**FIGURES, "hold_ps": 7.9})
    assert result.returncode == 1
    assert ("FAIL A0_reduce_slice_func_slow: hold_ps is 9.046 ps with the design's constraints "
            "and 7.900 ps with the hand-off ones, 1.146 ps apart") in result.stdout
    assert "check_handoff_timing: FAIL, 1 failures" in result.stdout


def test_missing_setup_fails(tmp_path):
    figures = {name: value for name, value in FIGURES.items() if name != "setup_ps"}
    result = check(tmp_path, handoff_figures=figures)
    assert result.returncode == 1
    assert "handoff.log: no setup_ps" in result.stdout
    assert "setup_ps is missing from the hand-off session" in result.stdout


def test_unparsed_figure_fails(tmp_path):
    result = check(tmp_path, extra=["figure hold_ps"])
    assert result.returncode == 1
    assert "unparsed figure line 'figure hold_ps'" in result.stdout


def test_figure_without_number_fails(tmp_path):
    figures = {**FIGURES}
    del figures["hold_ps"]
    result = check(tmp_path, handoff_figures=figures, extra=["figure hold_ps inf"])
    assert result.returncode == 1
    assert "hold_ps is no number: 'inf'" in result.stdout


def test_unfinished_session_fails(tmp_path):
    result = check(tmp_path, finished=False)
    assert result.returncode == 1
    assert "handoff.log: the session did not finish" in result.stdout


def test_sessions_of_other_corners_fail(tmp_path):
    header = "handoff timing of reduce_slice, mode func, corner fast, handoff constraints"
    result = check(tmp_path, header=header)
    assert result.returncode == 1
    assert "the design session times reduce_slice func slow and the hand-off session reduce_slice func fast" \
        in result.stdout


def test_missing_log_fails(tmp_path):
    design = write_log(tmp_path, "design")
    result = run(["--pair", "A0_reduce_slice_func_slow", design, str(tmp_path / "absent.log")])
    assert result.returncode == 1
    assert "absent.log: cannot be read" in result.stdout


def test_no_pairs_fail():
    result = run([])
    assert result.returncode == 1
    assert "check_handoff_timing: FAIL, no session was given" in result.stdout
