// ============================================================================
// ecp5_cells.sv : yosys ECP5 cell models without the empty DP16KD
// ============================================================================

// These are the two files that cells_sim.v includes. The rest of cells_sim.v
// is an empty DP16KD, which tb/netlist/DP16KD.sv replaces.
`include "common_sim.vh"
`include "ccu2c_sim.vh"
