import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "power" / "breakdown.py"

INSTANCES = """instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w
clkbuf_0_clk\tsg13g2_buf_8\t1e-5\t5e-6\t0\t1.5e-5
u_gate.u_cell\tsg13g2_slgcp_1\t2e-6\t0\t0\t2e-6
a_reg$_DFF_P_\tsg13g2_sdfrbpq_1\t8e-6\t1e-6\t0\t9e-6
b_reg$_DFF_P_\tsg13g2_sdfrbpq_1\t2e-6\t0\t0\t2e-6
_100_\tsg13g2_nand2_1\t1e-6\t1e-6\t0\t2e-6
hold1\tsg13g2_dlygate4sd3_1\t1e-7\t0\t0\t1e-7
FILLER_0_0\tsg13g2_fill_2\t0\t0\t0\t0
"""

ACTIVITY = """set "::so::activity(clk)" {2.8e+08 0.5}
set "::so::activity(clkbuf_0_clk.A)" {2.8e+08 0.5}
set "::so::activity(u_gate.u_cell.GATE)" {1e+06 0.01}
set "::so::activity(u_gate.u_cell.GCLK)" {2.8e+07 0.05}
set "::so::activity(a_reg\\$_DFF_P_.CLK)" {2.8e+08 0.5}
set "::so::activity(a_reg\\$_DFF_P_.Q)" {1000 0.5}
set "::so::activity(b_reg\\$_DFF_P_.CLK)" {2.8e+07 0.05}
"""


def make_run(folder, instances=INSTANCES, activity=ACTIVITY, figures=None):
    (folder / "power").mkdir(parents=True)
    (folder / "activity").mkdir()
    (folder / "power" / "instances.tsv").write_text(instances)
    (folder / "activity" / "activity.tcl").write_text(activity)
    (folder / "report.json").write_text(json.dumps({"figures": figures or {"power_mw": 0.0301}}))
    return folder


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True)


def test_classes(tmp_path):
    result = run(make_run(tmp_path / "run"))
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert any(line.startswith("clock tree buffers") and " 0.015" in line for line in lines)
    assert any(line.startswith("flops, clock pin every cycle") and " 0.009" in line for line in lines)
    assert any(line.startswith("flops, gated clock") and " 0.002" in line for line in lines)
    assert any(line.startswith("hold buffers") for line in lines)
    assert any("ungated part, sg13g2_buf_8" in line for line in lines)
    assert any(line.strip().startswith("a_reg") and line.endswith("0.0000") for line in lines)


def test_unparsed_activity_line_fails(tmp_path):
    result = run(make_run(tmp_path / "run", activity=ACTIVITY + 'set "::so::activity(x.A)" {fast}\n'))
    assert result.returncode == 1
    assert "unparsed" in result.stderr


def test_missing_header_fails(tmp_path):
    result = run(make_run(tmp_path / "run", instances=INSTANCES.split("\n", 1)[1]))
    assert result.returncode == 1
    assert "header" in result.stderr


def test_flop_without_clock_activity_fails(tmp_path):
    activity = "\n".join(line for line in ACTIVITY.splitlines() if "b_reg" not in line) + "\n"
    result = run(make_run(tmp_path / "run", activity=activity))
    assert result.returncode == 1
    assert "b_reg" in result.stderr


def test_missing_power_figure_fails(tmp_path):
    result = run(make_run(tmp_path / "run", figures={"setup_slack_ns": 0.1}))
    assert result.returncode == 1
