# ============================================================================
# test_ebr_outreg.py : block RAM output register pass on small designs
# ============================================================================

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT     = Path(__file__).resolve().parents[2]
CASES    = ROOT / "tests" / "cases" / "flow" / "ebr_outreg"
PASS     = ROOT / "flow" / "ebr_outreg.py"
MODELS   = [ROOT / "tb" / "netlist" / "ecp5_cells.sv", ROOT / "tb" / "netlist" / "DP16KD.sv"]
BUILD    = Path(os.environ.get("BUILD", ROOT / "build")).resolve() / "flow_tests" / "ebr_outreg"
CYCLES   = 3000
TIMEOUT  = 600

CASE_FILES = sorted(CASES.glob("*.sv"))


def require_tools():
    for tool in ("yosys", "yosys-config", "verilator"):
        if shutil.which(tool) is None:
            pytest.fail("required tool %s is not on PATH" % tool)


def run(command, cwd, log):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=TIMEOUT)
    (cwd / log).write_text(result.stdout + result.stderr)
    return result


def expectations(case):
    lines = re.findall(r"^// expect: (.+)$", case.read_text(), re.MULTILINE)
    if not lines:
        pytest.fail("%s has no '// expect:' lines" % case.name)
    return [line.strip() for line in lines]


def fresh(name):
    work = BUILD / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    return work


# ============================================================================
# Netlists before and after the pass
# ============================================================================
def synthesize(case, work):
    """Mapped netlist as net_before, the same after the pass as net_after."""
    script = ("read_slang %s --top case_top; synth_ecp5 -nowidelut -top case_top; "
              "write_json ports.json; design -save mapped; "
              "rename case_top net_before; write_verilog -noattr before.v; design -load mapped; "
              "ebr_outreg; opt_clean; tee -o after_stat.txt stat; "
              "rename case_top net_after; write_verilog -noattr after.v" % case)
    result = run(["yosys", "-y", str(PASS), "-p", script], work, "yosys.log")
    assert result.returncode == 0, "synthesis failed:\n" + result.stdout[-3000:] + result.stderr[-2000:]
    return result.stdout


def summary(log):
    absorbed = re.search(r"^Absorbed (\d+) DP16KD read port\(s\)", log, re.MULTILINE)
    skipped = re.search(r"^Skipped (\d+) read port\(s\)", log, re.MULTILINE)
    if not absorbed or not skipped:
        pytest.fail("pass printed no summary")
    return int(absorbed.group(1)), int(skipped.group(1))


# ============================================================================
# Testbench
# ============================================================================
def ports_of(work):
    design = json.loads((work / "ports.json").read_text())
    ports = design["modules"]["case_top"]["ports"]
    inputs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "input"]
    outputs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "output"]
    if ("clk", 1) not in inputs:
        pytest.fail("case has no one-bit clk input")
    return inputs, outputs


def write_testbench(work, inputs, outputs):
    lines = ["module tb_ebr_outreg;", "  timeunit 1ns;", "  timeprecision 1ps;"]
    for name, width in inputs:
        lines.append("  logic [%d:0] %s;" % (width - 1, name))
    for name, width in outputs:
        lines.append("  wire [%d:0] before_%s, after_%s;" % (width - 1, name, name))
    inputs_map = ", ".join(".%s(%s)" % (n, n) for n, _ in inputs)
    for side in ("before", "after"):
        outputs_map = ", ".join(".%s(%s_%s)" % (n, side, n) for n, _ in outputs)
        lines.append("  net_%s dut_%s (%s, %s);" % (side, side, inputs_map, outputs_map))
    lines.append("  int mismatches = 0;")
    lines.append("  task automatic drive(input int cycle);")
    for name, width in inputs:
        if name == "clk":
            continue
        if name == "rst":
            lines.append("    rst = ($urandom_range(99) == 0);")
        elif name == "rst_n":
            lines.append("    rst_n = cycle >= 2 && $urandom_range(99) != 0;")
        else:
            lines.append("    %s = %d'({$urandom, $urandom});" % (name, width))
    lines.append("  endtask")
    lines.append("  initial begin")
    lines.append("    clk = 0;")
    lines.append("    drive(0);")
    lines.append("    for (int cycle = 0; cycle < %d; cycle++) begin" % CYCLES)
    lines.append("      #5 clk = 1;")
    lines.append("      #1;")
    for name, _ in outputs:
        lines.append("      if (before_%s !== after_%s) begin" % (name, name))
        lines.append("        mismatches++;")
        lines.append('        if (mismatches <= 5) $display("ERROR cycle %%0d: %s %%h before, %%h after",'
                     " cycle, before_%s, after_%s);" % (name, name, name))
        lines.append("      end")
    lines.append("      #4 clk = 0;")
    lines.append("      drive(cycle + 1);")
    lines.append("    end")
    lines.append('    $display("tb_ebr_outreg: %0d mismatches in %0d cycles", mismatches, ' + str(CYCLES) + ");")
    lines.append('    if (mismatches == 0) $display("PASS tb_ebr_outreg");')
    lines.append('    else                 $display("FAIL tb_ebr_outreg");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    (work / "tb.sv").write_text("\n".join(lines) + "\n")


def compare(work, after, name):
    """Verdict line of the before/after testbench with the given after netlist."""
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    obj = work / ("obj_" + name)
    built = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--timescale", "1ns/1ps", "-j", "2", "+incdir+%s/ecp5" % cells,
                 "--top-module", "tb_ebr_outreg", "--Mdir", str(obj)]
                + [str(m) for m in MODELS] + [str(work / "before.v"), str(after), str(work / "tb.sv")],
                work, "build_%s.log" % name)
    if built.returncode != 0:
        pytest.fail("verilator failed for %s, see %s" % (name, work / ("build_%s.log" % name)))
    result = run([str(obj / "Vtb_ebr_outreg")], work, "run_%s.log" % name)
    verdict = [line for line in result.stdout.splitlines() if re.match(r"^(PASS|FAIL) tb_ebr_outreg", line)]
    if len(verdict) != 1:
        pytest.fail("%s printed no single verdict line" % name)
    return verdict[0]


# ============================================================================
# Tests
# ============================================================================
@pytest.mark.parametrize("case", CASE_FILES, ids=lambda p: p.stem)
def test_counts_and_reasons(case):
    require_tools()
    work = fresh(case.stem + "_counts")
    log = synthesize(case, work)
    absorbed, skipped = summary(log)
    for line in expectations(case):
        match = re.match(r"(absorbed|skipped) (\d+)$", line)
        if match:
            found = absorbed if match.group(1) == "absorbed" else skipped
            assert found == int(match.group(2)), "%s %d, expected %s" % (match.group(1), found, match.group(2))
        else:
            assert re.search(r"^\s+1\s+%s$" % re.escape(line), log, re.MULTILINE), \
                "no skip reason '%s' in the log" % line

    # Each absorbed port shows as OUTREG in the netlist
    after = (work / "after.v").read_text()
    assert after.count('"OUTREG"') >= absorbed
    before = (work / "before.v").read_text()
    assert '"OUTREG"' not in before


@pytest.mark.parametrize("case", CASE_FILES, ids=lambda p: p.stem)
def test_netlist_matches_before_pass(case):
    require_tools()
    work = fresh(case.stem + "_compare")
    synthesize(case, work)
    inputs, outputs = ports_of(work)
    write_testbench(work, inputs, outputs)
    verdict = compare(work, work / "after.v", "after")
    assert verdict == "PASS tb_ebr_outreg", "netlist after the pass differs, see %s" % work


def test_comparison_catches_ignored_enable():
    """The same comparison on an after-netlist whose OCE pins are tied high."""
    require_tools()
    case = CASES / "absorb.sv"
    work = fresh("absorb_ignored_enable")
    synthesize(case, work)
    inputs, outputs = ports_of(work)
    write_testbench(work, inputs, outputs)

    after = (work / "after.v").read_text()
    broken, count = re.subn(r"\.OCE([AB])\((?!1'h1\))[^)]*\)", r".OCE\1(1'h1)", after)
    assert count > 0, "no driven OCE pin to break"
    (work / "broken.v").write_text(broken)
    verdict = compare(work, work / "broken.v", "broken")
    assert verdict == "FAIL tb_ebr_outreg", "comparison did not see OCE tied high"


def test_unknown_parameter_stops_the_pass():
    require_tools()
    work = fresh("unknown_parameter")
    script = ("read_slang %s --top case_top; synth_ecp5 -nowidelut -top case_top; "
              "setparam -set REGMODE_B \"PIPE\" t:DP16KD; ebr_outreg" % (CASES / "absorb.sv"))
    result = run(["yosys", "-y", str(PASS), "-p", script], work, "yosys.log")
    output = result.stdout + result.stderr
    assert result.returncode != 0, "pass accepted REGMODE PIPE"
    assert "cannot be classified" in output and "REGMODE_B PIPE" in output, output[-2000:]


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
