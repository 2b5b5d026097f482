# ============================================================================
# test_crossings.py : crossing check against good and bad timing logs
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "crossings.py"
SPEC = ROOT / "doc" / "specification.rst"

CLOCKS = {"clk_core": 50.0, "rx_sclk": 150.01, "tx_sclk": 150.01, "clk_bridge": 100.0,
          "clk_sdram": 125.0, "CLK25$TRELLIS_IO_IN": 25.0}


def endpoint(name):
    return "<async>" if name == "<async>" else f"posedge $glbnet${name}"


def write_log(path, delays, extra=""):
    lines = []
    for name, frequency in CLOCKS.items():
        lines.append(f"Info: Max frequency for clock '$glbnet${name}': {frequency + 1:.2f} MHz "
                     f"(PASS at {frequency:.2f} MHz)")
    for (source, destination), delay in delays.items():
        lines.append(f"Info: Max delay {endpoint(source):<40} -> {endpoint(destination):<40}: {delay:.2f} ns")
    lines.append(extra)
    path.write_text("\n".join(lines) + "\n")


def all_pairs():
    names = [name for name in CLOCKS]
    pairs = {(a, b): 1.0 for a in names for b in names if a != b}
    pairs.update({("<async>", b): 1.0 for b in names})
    return pairs


def run(log):
    return subprocess.run([sys.executable, str(TOOL), str(SPEC), str(log)],
                          capture_output=True, text=True)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def test_good_log_passes(tmp_path):
    log = tmp_path / "good.log"
    write_log(log, all_pairs())
    result = run(log)
    assert result.returncode == 0, result.stdout
    assert "crossings: PASS" in result.stdout


def test_delay_above_bound_fails(tmp_path):
    pairs = all_pairs()
    pairs[("clk_core", "tx_sclk")] = 41.0
    log = tmp_path / "slow.log"
    write_log(log, pairs)
    result = run(log)
    assert result.returncode == 1
    assert "credit message (26 bits)         clk_core   tx_sclk        41.00     40.00  FAIL" in result.stdout


def test_missing_pair_fails(tmp_path):
    pairs = all_pairs()
    del pairs[("clk_bridge", "clk_core")]
    log = tmp_path / "missing.log"
    write_log(log, pairs)
    result = run(log)
    assert result.returncode == 1
    assert "no routed path between these clocks" in result.stdout


def test_unparsed_delay_line_fails(tmp_path):
    log = tmp_path / "garbled.log"
    write_log(log, all_pairs(), extra="Info: Max delay posedge $glbnet$clk_core -> somewhere: n/a")
    result = run(log)
    assert result.returncode == 1
    assert "cannot parse" in result.stdout


def test_log_without_delays_fails(tmp_path):
    log = tmp_path / "empty.log"
    log.write_text("Info: Max frequency for clock '$glbnet$clk_core': 51.00 MHz (PASS at 50.00 MHz)\n")
    result = run(log)
    assert result.returncode == 1
    assert "no Max delay lines" in result.stdout
