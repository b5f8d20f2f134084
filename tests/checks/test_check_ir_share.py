"""IR share check on made-up sign-off reports"""

import hashlib
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_ir_share.py"


def write_level(folder, name, drops, layout_text="DESIGN x ;\n", digest=None):
    layout = folder / f"{name}.def"
    layout.write_text(layout_text)
    items = [{"name": f"drop/{rail}", "status": "pass", "text": f"{value} % (at most 9), 1 mV at u (0, 0)"}
             for rail, value in drops.items()]
    report = {
        "checks": {"ir": {"status": "pass", "items": items}},
        "inputs": {str(layout): digest or hashlib.sha256(layout_text.encode()).hexdigest()},
    }
    path = folder / f"{name}.json"
    path.write_text(json.dumps(report))
    return ["--level", name, str(path), str(layout)]


def run(arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), "--total-pct", "2.5", *arguments],
                            capture_output=True, text=True)
    print(result.stdout)
    return result


def test_sum_within_limit_passes(tmp_path):
    arguments = write_level(tmp_path, "slice", {"VDD": 0.83, "VSS": 0.84})
    arguments += write_level(tmp_path, "top", {"VDD": 1.63, "VSS": 1.33})
    result = run(arguments)
    assert result.returncode == 0
    assert "figure ir_drop_total_VDD_pct 2.4600" in result.stdout
    assert "check_ir_share: PASS" in result.stdout


def test_sum_over_limit_fails(tmp_path):
    arguments = write_level(tmp_path, "slice", {"VDD": 0.90, "VSS": 0.84})
    arguments += write_level(tmp_path, "top", {"VDD": 1.63, "VSS": 1.33})
    result = run(arguments)
    assert result.returncode == 1
    assert "FAIL VDD over all levels: 2.530% over 2.5%" in result.stdout


def test_report_of_older_layout_fails(tmp_path):
    arguments = write_level(tmp_path, "slice", {"VDD": 0.83, "VSS": 0.84}, digest="0" * 64)
    arguments += write_level(tmp_path, "top", {"VDD": 1.63, "VSS": 1.33})
    result = run(arguments)
    assert result.returncode == 1
    assert "is of an older" in result.stdout


def test_missing_rail_fails(tmp_path):
    arguments = write_level(tmp_path, "slice", {"VDD": 0.83})
    arguments += write_level(tmp_path, "top", {"VDD": 1.63, "VSS": 1.33})
    result = run(arguments)
    assert result.returncode == 1
    assert "FAIL VSS: no drop given for slice" in result.stdout


def test_missing_report_fails(tmp_path):
    arguments = write_level(tmp_path, "slice", {"VDD": 0.83, "VSS": 0.84})
    arguments += ["--level", "top", str(tmp_path / "none.json"), str(tmp_path / "none.def")]
    result = run(arguments)
    assert result.returncode == 1
    assert "no sign-off report of top" in result.stdout


def test_unparsed_item_fails(tmp_path):
    arguments = write_level(tmp_path, "slice", {"VDD": "n/a", "VSS": 0.84})
    arguments += write_level(tmp_path, "top", {"VDD": 1.63, "VSS": 1.33})
    result = run(arguments)
    assert result.returncode == 1
    assert "unparsed ir item" in result.stdout
