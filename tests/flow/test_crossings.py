# ============================================================================
# test_crossings.py : crossing check on a routed trace writer
# ============================================================================

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT    = Path(__file__).resolve().parents[2]
TOOL    = ROOT / "tools" / "crossings.py"
SPEC    = ROOT / "doc" / "specification.rst"
TOP     = ROOT / "tests" / "cases" / "flow" / "crossings" / "writer_top.sv"
BUILD   = Path(os.environ.get("BUILD", ROOT / "build")).resolve() / "flow_tests" / "crossings"
TIMEOUT = 600

SOURCES = ["rtl/shell/link_sync.sv", "rtl/shell/link_reset_sync.sv", "rtl/shell/link_pulse_sync.sv",
           "rtl/shell/link_handshake.sv", "rtl/shell/trace_writer.sv"]

# Rows of Specification 6.7 that the trace writer holds
WRITER_ROWS = ["TRACE_CTRL.RESTART", "Memory read request", "Memory read data",
               "Memory read FIFO read pointer", "Core or bridge reset, read path",
               "SDRAM or bridge reset, read path", "Trace status and write pointer"]

sys.path.insert(0, str(ROOT / "tools"))
import crossings  # noqa: E402


# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
@pytest.fixture(scope="module")
def routed():
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"required tool {tool} is not on PATH")
    shutil.rmtree(BUILD, ignore_errors=True)
    BUILD.mkdir(parents=True)

    files = " ".join(str(ROOT / name) for name in SOURCES + [str(TOP)])
    script = f"read_slang --top writer_top {files}; synth_ecp5 -nowidelut -top writer_top; write_json mapped.json"
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=BUILD, capture_output=True, text=True,
                            timeout=TIMEOUT)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]

    (BUILD / "clocks.py").write_text('ctx.addClock("clk_sdram", 125.0)\nctx.addClock("clk_core", 50.0)\n')
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                             "--out-of-context", "--seed", "1", "--pre-pack", "clocks.py",
                             "--json", "mapped.json", "--write", "routed.json", "--sdf", "routed.sdf",
                             "--log", "pnr.log"],
                            cwd=BUILD, capture_output=True, text=True, timeout=TIMEOUT)
    assert result.returncode == 0, (BUILD / "pnr.log").read_text()[-3000:]
    return BUILD / "routed.json", BUILD / "routed.sdf"


def writer_spec(path, drop=None, bound=None):
    """Crossing table of the specification cut down to the writer's rows."""
    lines = SPEC.read_text().splitlines()
    header = next(i for i, line in enumerate(lines) if line.startswith("Signal") and "From, to" in line)
    kept = lines[header - 1:header + 2]
    index = header + 2
    signal = None
    while not lines[index].startswith("="):
        signal = lines[index][:36].strip() or signal
        if signal in WRITER_ROWS and signal != drop:
            line = lines[index]
            if bound and signal == bound[0]:
                line = line[:line.rindex("  ") + 2] + bound[1]
            kept.append(line)
        index += 1
    kept.append(lines[index])
    path.write_text("\n".join(kept) + "\n")
    return path


def run(spec, netlist, sdf):
    result = subprocess.run([sys.executable, str(TOOL), str(spec), str(netlist), str(sdf)],
                            capture_output=True, text=True, timeout=TIMEOUT)
    return result.returncode, result.stdout


def slow_wire(sdf_in, sdf_out, netlist, register, extra_ns):
    """Copy of the SDF with extra delay on the data wire into one register."""
    design = crossings.Design(str(netlist), str(sdf_in))
    flop = next(name for name in sorted(design.flops)
                if crossings.matches(register, design.register_names(name)))
    sink = (flop, design.data_port(flop))
    extra = int(extra_ns * 1000)
    lines = []
    count = 0
    for line in sdf_in.read_text().splitlines():
        match = re.match(r"^(\s*\(INTERCONNECT \S+ (\S+))((?: \([0-9:]+\))+)\)$", line)
        if match and crossings.split_pin(match.group(2)) == sink:
            triples = re.findall(r"\(([0-9:]+)\)", match.group(3))
            bumped = ["(" + ":".join(str(int(v) + extra) for v in t.split(":")) + ")" for t in triples]
            line = match.group(1) + " " + " ".join(bumped) + ")"
            count += 1
        lines.append(line)
    assert count == 1, f"no single wire into {sink}"
    sdf_out.write_text("\n".join(lines) + "\n")
    return flop


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def test_routed_writer_passes(routed, tmp_path):
    code, output = run(writer_spec(tmp_path / "spec.rst"), *routed)
    assert code == 0, output
    assert "crossings: PASS" in output
    for signal in WRITER_ROWS:
        assert re.search(rf"^{re.escape(signal)} .* (pass|found)", output, re.M), signal


def test_skewed_gray_bit_fails(routed, tmp_path):
    netlist, sdf = routed
    slow = tmp_path / "skewed.sdf"
    slow_wire(sdf, slow, netlist, r"u_trace_writer\.u_read_fifo\.u_rd_gray\.meta\b", 9.0)
    code, output = run(writer_spec(tmp_path / "spec.rst"), netlist, slow)
    assert code == 1
    line = next(line for line in output.splitlines() if line.startswith("Memory read FIFO read pointer"))
    assert line.endswith("FAIL"), line
    skew = float(line.split()[-3])
    assert 9.0 < skew < 24.0, "a skew above one period but under the old three-cycle bound"


def test_slow_bundled_data_fails(routed, tmp_path):
    netlist, sdf = routed
    design = crossings.Design(str(netlist), str(sdf))
    endpoints = crossings.crossing_endpoints(design)
    taken, _ = crossings.endpoints_for(design, endpoints, "data", r"u_trace_writer\.u_read_request\.held_data\b")
    register = re.escape(taken[0][0].name) + "$"
    slow = tmp_path / "slow.sdf"
    slow_wire(sdf, slow, netlist, register, 16.0)
    code, output = run(writer_spec(tmp_path / "spec.rst"), netlist, slow)
    assert code == 1
    assert re.search(r"^Memory read request +data/\d+ +core +sdram +1[6-9]\.\d\d +15\.\d\d  FAIL$", output, re.M), output


def test_unlisted_crossing_fails(routed, tmp_path):
    code, output = run(writer_spec(tmp_path / "spec.rst", drop="TRACE_CTRL.RESTART"), *routed)
    assert code == 1
    assert re.search(r"^not in the tables .*FAIL: u_trace_writer\.u_restart\.u_sync\.meta crosses clocks$",
                     output, re.M), output


def test_crossing_missing_from_netlist_fails(routed, tmp_path):
    renamed = []
    for path in routed:
        copy = tmp_path / path.name
        copy.write_text(path.read_text().replace("u_restart.u_sync.meta", "u_restart.u_sync.first"))
        renamed.append(copy)
    code, output = run(writer_spec(tmp_path / "spec.rst"), *renamed)
    assert code == 1
    assert re.search(r"^TRACE_CTRL\.RESTART .*FAIL: no crossing register matches", output, re.M), output


def test_unreadable_bound_fails(routed, tmp_path):
    spec = writer_spec(tmp_path / "spec.rst", bound=("Memory read data", "skew 8 ns or so"))
    code, output = run(spec, *routed)
    assert code == 1
    assert "cannot read the bound 'skew 8 ns or so'" in output


def test_truncated_sdf_fails(routed, tmp_path):
    netlist, sdf = routed
    cut = tmp_path / "cut.sdf"
    cut.write_text(sdf.read_text()[:len(sdf.read_text()) // 2])
    code, output = run(writer_spec(tmp_path / "spec.rst"), netlist, cut)
    assert code == 1
    assert "crossings: FAIL" in output


def test_bound_above_shorter_period_fails(routed, tmp_path):
    spec = writer_spec(tmp_path / "spec.rst", bound=("Memory read FIFO read pointer", "skew 12.0 ns"))
    code, output = run(spec, *routed)
    assert code == 1
    assert re.search(r"^Memory read FIFO read pointer .*FAIL: bound above the shorter period 8\.00 ns$",
                     output, re.M), output
