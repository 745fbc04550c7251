// ============================================================================
// lint.vlt : lint waivers for the installed ECP5 cell declarations
// ============================================================================
`verilator_config

lint_off -file "*/yosys/ecp5/cells_bb.v"
