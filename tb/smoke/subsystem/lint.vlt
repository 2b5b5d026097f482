`verilator_config
// The shared package holds constants for every unit, so a single unit
// leaves most of them unused.
lint_off -rule UNUSEDPARAM -file "*uci_pkg.sv"
