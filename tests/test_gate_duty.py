import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def measure(tmp_path, dump):
    command = [sys.executable, str(ROOT / "scripts" / "gate_duty.py"), "--work", str(tmp_path),
               "--netlist", str(CASES / "gate_duty_netlist.json")]
    for run in ("idle", "quarter", "workload"):
        command += ["--dump", f"{run}={CASES / dump}:10000:15000"]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_duty_is_weighted_by_flops(tmp_path):
    result = measure(tmp_path, "gate_duty_good.vcd")
    assert result.returncode == 0, result.stdout
    rows = {line.split()[0]: line.split() for line in result.stdout.splitlines() if line.strip()}
    assert rows["unit_gate"][1:4] == ["1", "4", "50.0%"]
    assert rows["stage_gate"][1:4] == ["1", "8", "25.0%"]
    assert "42.9%" in rows["all"]


@pytest.mark.parametrize("dump, fault", [
    ("gate_duty_missing_gate.vcd", "lacks the output of 1 gates, first stage_gate"),
    ("gate_duty_child_faster.vcd", "stage_gate rises more often than its parent gate unit_gate"),
])
def test_bad_dump_fails(tmp_path, dump, fault):
    result = measure(tmp_path, dump)
    assert result.returncode == 1
    assert fault in result.stdout


def test_missing_run_fails(tmp_path):
    command = [sys.executable, str(ROOT / "scripts" / "gate_duty.py"), "--work", str(tmp_path),
               "--netlist", str(CASES / "gate_duty_netlist.json"),
               "--dump", f"idle={CASES / 'gate_duty_good.vcd'}:10000:15000"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1
    assert "all of idle, quarter, workload are needed" in result.stdout
