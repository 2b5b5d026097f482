// ============================================================================
// pe_lint.vlt : lint waivers for the position engine alone
// ============================================================================

`verilator_config

// The shared package holds constants for every unit, and the engine alone
// uses only some of them.
lint_off -rule UNUSEDPARAM -file "*uci_pkg.sv"
