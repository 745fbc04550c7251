`verilator_config
// ============================================================================
// lint.vlt : lint waivers for the whole design
// ============================================================================

// Vendor cell library
// The ECP5 black boxes are read as a library and are not project code.
lint_off -file "*/ecp5/cells_bb.v"

// Open outputs
// Unused outputs of vendor cells and shared units are left unconnected on purpose.
lint_off -rule PINCONNECTEMPTY
