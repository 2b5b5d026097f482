// ============================================================================
// link_lint.vlt : lint waivers for the link units
// ============================================================================

`verilator_config

// The ECP5 cell declarations of the synthesis library stand in for the I/O
// cells, and their empty bodies are not ours to lint.
lint_off -file "*/share/yosys/ecp5/cells_bb.v"

// The link package serves both directions, and one unit alone uses only
// some of its constants.
lint_off -rule UNUSEDPARAM -file "*link_pkg.sv"
