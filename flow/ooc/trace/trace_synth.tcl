# ============================================================================
# trace_synth.tcl : out-of-context synthesis of the trace capture
# ============================================================================

yosys read_slang rtl/shell/trace_capture.sv --top trace_capture
yosys hierarchy -check -top trace_capture
yosys synth_ecp5 -nowidelut -top trace_capture
yosys plugin -i flow/ebr_outreg.py
yosys ebr_outreg
yosys opt_clean
yosys write_json $::env(TRACE_OOC)/trace_capture.json
yosys tee -o $::env(TRACE_OOC)/utilization.txt stat
