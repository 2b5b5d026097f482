# ============================================================================
# test_gated_clock.py : conversion pass against gated originals
# ============================================================================

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT      = Path(__file__).resolve().parents[2]
CASES     = ROOT / "tests" / "cases" / "flow"
PASS      = ROOT / "flow" / "gated_clock_to_enable.py"
WRAPPERS  = ROOT / "rtl" / "wrappers"
BUILD     = Path(os.environ.get("BUILD", ROOT / "build")).resolve() / "flow_tests"
CYCLES    = 400
TIMEOUT   = 120

CONVERT_CASES = sorted((CASES / "convert").glob("*.sv"))
REFUSE_CASES  = sorted((CASES / "refuse").glob("*.sv"))
MEMORY_CASES  = sorted((CASES / "memory").glob("*.sv"))

# Run each case straight after proc, and again after opt has folded
# enables and synchronous resets into the flops.
MODES = {
    "proc": "",
    "opt":  "opt -full; opt_dff; opt_clean; ",
}


def require_tools():
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            pytest.fail("required tool %s is not on PATH" % tool)


def run(command, cwd, log):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=TIMEOUT)
    (cwd / log).write_text(result.stdout + result.stderr)
    return result


def frontend(case, gate_file):
    fpga = WRAPPERS / "fpga"
    return ("read_verilog -sv -lib %s; "
            "read_slang %s %s %s --top case_top; "
            "hierarchy -top case_top; proc; "
            % (gate_file, case, fpga / "uci_clock_divider.sv", fpga / "uci_sram_1r1w.sv"))


def convert(case, mode, work):
    script = (frontend(case, WRAPPERS / "fpga" / "uci_clock_gate.sv") + MODES[mode]
              + "flatten; opt_clean; gated_clock_to_enable; "
              + "select -assert-none t:uci_clock_gate t:$dlatch; "
              + "write_json ports.json; write_verilog -noattr converted.v")
    return run(["yosys", "-q", "-y", str(PASS), "-p", script], work, "yosys.log")


# ============================================================================
# Testbench
# ============================================================================
def ports_of(work):
    design = json.loads((work / "ports.json").read_text())
    ports = design["modules"]["case_top"]["ports"]
    inputs = [(name, len(p["bits"])) for name, p in ports.items() if p["direction"] == "input"]
    outputs = [(name, len(p["bits"])) for name, p in ports.items() if p["direction"] == "output"]
    if ("clk", 1) not in inputs:
        pytest.fail("case has no one-bit clk input")
    return inputs, outputs


def write_testbench(work, inputs, outputs):
    lines = ["module tb;"]
    for name, width in inputs + outputs:
        lines.append("  logic [%d:0] %s;" % (width - 1, name))
    lines.append("  case_top dut (%s);" % ", ".join(".%s(%s)" % (n, n) for n, _ in inputs + outputs))
    lines.append("  int seed = 7;")
    lines.append("  task automatic drive(input int cycle);")
    for name, width in inputs:
        if name == "clk":
            continue
        if name == "rst_n":
            lines.append("    rst_n = cycle >= 2;")
        else:
            lines.append("    %s = %d'($urandom(seed));" % (name, width))
    lines.append("  endtask")
    lines.append("  initial begin")
    lines.append("    clk = 0;")
    lines.append("    drive(0);")
    lines.append("    for (int cycle = 0; cycle < %d; cycle++) begin" % CYCLES)
    lines.append("      #5 clk = 1;")
    lines.append("      #5 clk = 0;")
    fmt = " ".join("%s=%%b" % n for n, _ in outputs)
    args = ", ".join(n for n, _ in outputs)
    lines.append('      $display("@%%0d %s", cycle, %s);' % (fmt, args))
    lines.append("      drive(cycle + 1);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    (work / "tb.sv").write_text("\n".join(lines) + "\n")


def simulate(work, name, sources):
    binary = work / ("sim_" + name)
    compiled = run(["iverilog", "-g2012", "-o", str(binary), str(work / "tb.sv")] + [str(s) for s in sources],
                   work, "iverilog_%s.log" % name)
    if compiled.returncode != 0:
        pytest.fail("iverilog failed for %s, see %s" % (name, work / ("iverilog_%s.log" % name)))
    result = run(["vvp", "-n", str(binary)], work, "vvp_%s.log" % name)
    if result.returncode != 0:
        pytest.fail("simulation %s failed" % name)
    trace = [line for line in result.stdout.splitlines() if line.startswith("@")]
    if len(trace) != CYCLES:
        pytest.fail("simulation %s printed %d of %d cycles" % (name, len(trace), CYCLES))
    return trace


def first_difference(reference, other):
    for expected, actual in zip(reference, other):
        if expected != actual:
            return "expected %s, got %s" % (expected, actual)
    return None


def case_sources(case, view, gate=None):
    folder = WRAPPERS / view
    gate = gate or folder / "uci_clock_gate.sv"
    return [case, gate, folder / "uci_clock_divider.sv", folder / "uci_sram_1r1w.sv"]


# ============================================================================
# Cases that must convert
# ============================================================================
@pytest.mark.parametrize("mode", sorted(MODES))
@pytest.mark.parametrize("case", CONVERT_CASES, ids=lambda p: p.stem)
def test_conversion_matches_gated_original(case, mode):
    require_tools()
    work = BUILD / ("%s_%s" % (case.stem, mode))
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    result = convert(case, mode, work)
    assert result.returncode == 0, "conversion failed:\n" + result.stderr[-2000:]

    # Every remaining clock must be the source clock
    converted = (work / "converted.v").read_text()
    clocks = set(re.findall(r"(?:pos|neg)edge\s+\\?([\w.$]+)", converted))
    assert clocks - {"clk", "rst_n"} == set(), "clocks left after conversion: %s" % sorted(clocks)
    assert not re.search(r"negedge\s+clk\b", converted)

    inputs, outputs = ports_of(work)
    write_testbench(work, inputs, outputs)

    fpga = simulate(work, "fpga", case_sources(case, "fpga"))
    asic = simulate(work, "asic", case_sources(case, "asic"))
    netlist = simulate(work, "converted", [work / "converted.v"])

    assert first_difference(fpga, asic) is None, "views differ: " + first_difference(fpga, asic)
    assert first_difference(fpga, netlist) is None, "converted netlist differs: " + first_difference(fpga, netlist)


@pytest.mark.parametrize("case", CONVERT_CASES, ids=lambda p: p.stem)
def test_comparison_catches_dropped_enable(case):
    require_tools()
    work = BUILD / ("%s_bypass" % case.stem)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # Build the netlist as if the gates had been removed without enables
    script = (frontend(case, WRAPPERS / "fpga" / "uci_clock_gate.sv")
              + "flatten; opt_clean; write_json ports.json")
    result = run(["yosys", "-q", "-p", script], work, "yosys.log")
    assert result.returncode == 0
    inputs, outputs = ports_of(work)
    write_testbench(work, inputs, outputs)

    original = simulate(work, "fpga", case_sources(case, "fpga"))
    broken = simulate(work, "bypass", case_sources(case, "fpga", CASES / "bypass_gate.sv"))
    assert first_difference(original, broken) is not None, "comparison did not see a dropped enable"


# ============================================================================
# Cases that must be refused
# ============================================================================
def expected_error(case):
    match = re.search(r"^// expect: (.+)$", case.read_text(), re.MULTILINE)
    if not match:
        pytest.fail("%s has no '// expect:' line" % case.name)
    return match.group(1).strip()


@pytest.mark.parametrize("case", REFUSE_CASES, ids=lambda p: p.stem)
def test_refused_with_clear_error(case):
    require_tools()
    work = BUILD / ("%s_refuse" % case.stem)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    result = convert(case, "proc", work)
    output = result.stdout + result.stderr
    assert result.returncode != 0, "pass accepted a case it must refuse"
    assert "cannot be mapped" in output, "no summary error line:\n" + output[-2000:]
    assert expected_error(case) in output, "wrong error:\n" + output[-2000:]
    assert not (work / "converted.v").exists()


# ============================================================================
# Memories keep one write enable
# ============================================================================
@pytest.mark.parametrize("case", MEMORY_CASES, ids=lambda p: p.stem)
def test_memory_maps_to_expected_blocks(case):
    require_tools()
    work = BUILD / ("%s_memory" % case.stem)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    match = re.search(r"^// expect: (\d+) DP16KD$", case.read_text(), re.MULTILINE)
    if not match:
        pytest.fail("%s has no '// expect: N DP16KD' line" % case.name)

    script = (frontend(case, WRAPPERS / "fpga" / "uci_clock_gate.sv")
              + "flatten; opt_clean; gated_clock_to_enable; "
              + "synth_ecp5 -nowidelut -top case_top; tee -o stat.txt stat")
    result = run(["yosys", "-q", "-y", str(PASS), "-p", script], work, "yosys.log")
    assert result.returncode == 0, "synthesis failed:\n" + result.stderr[-2000:]
    blocks = re.search(r"(\d+)\s+DP16KD", (work / "stat.txt").read_text())
    found = int(blocks.group(1)) if blocks else 0
    assert found == int(match.group(1)), "%d DP16KD, expected %s" % (found, match.group(1))


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
