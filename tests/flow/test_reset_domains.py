# ============================================================================
# test_reset_domains.py : reset domain check on small designs
# ============================================================================

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT    = Path(__file__).resolve().parents[2]
CASES   = ROOT / "tests" / "cases" / "flow" / "reset_domains"
TOOL    = ROOT / "tools" / "reset_domains.py"
BUILD   = Path(os.environ.get("BUILD", ROOT / "build")).resolve() / "flow_tests" / "reset_domains"
TIMEOUT = 120

# Case, expected exit status and a line that the report must hold
EXPECTED = {
    "good_sync":      (0, "reset_domains: 1 synchronizer first stages"),
    "good_memory":    (0, "reset_domains: pass"),
    "bad_direct":     (1, "seen"),
    "bad_logic_sync": (1, "sync"),
    "bad_reset_data": (1, "write port 0"),
}


def netlist(case):
    if shutil.which("yosys") is None:
        pytest.fail("required tool yosys is not on PATH")
    BUILD.mkdir(parents=True, exist_ok=True)
    out = BUILD / f"{case}.json"
    script = (f"read_slang --top {case} {CASES / (case + '.sv')}; hierarchy -top {case}; "
              f"proc; flatten; opt_clean; memory_collect; opt_clean; write_json {out}")
    subprocess.run(["yosys", "-q", "-p", script], check=True, timeout=TIMEOUT)
    return out


def run_check(path, top):
    return subprocess.run(
        [sys.executable, str(TOOL), str(path), "--top", top, "--reset", "rst_a_n",
         "--reset", "rst_b_n", "--clock", "clk=rst_b_n"],
        capture_output=True, text=True, timeout=TIMEOUT)


@pytest.mark.parametrize("case", sorted(EXPECTED))
def test_case(case):
    status, line = EXPECTED[case]
    result = run_check(netlist(case), case)
    assert result.returncode == status, result.stdout + result.stderr
    assert line in result.stdout, result.stdout


def test_missing_clock_domain():
    path = netlist("good_memory")
    result = subprocess.run(
        [sys.executable, str(TOOL), str(path), "--top", "good_memory", "--reset", "rst_a_n",
         "--reset", "rst_b_n", "--clock", "other=rst_b_n"],
        capture_output=True, text=True, timeout=TIMEOUT)
    assert result.returncode == 2, result.stdout
    assert "has no --clock domain" in result.stdout


def test_missing_netlist():
    result = run_check(BUILD / "absent.json", "good_sync")
    assert result.returncode == 2
    assert "ERROR" in result.stdout
