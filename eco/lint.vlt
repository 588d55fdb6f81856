// =============================================================================
// lint.vlt : lint waivers for the patched RTL
// =============================================================================

`verilator_config

// Kit macro models, named by their file rather than by module
lint_off -rule DECLFILENAME -file "*/btb_macro_models.sv"

// The line tag leaves out the set index and bank, bits 8 to 0 of the line
lint_off -rule UNUSEDSIGNAL -file "*/btb_pkg.sv" -match "*'line'*"

// Package constants that the partition alone leaves unused
lint_off -rule UNUSEDPARAM -file "*/btb_pkg.sv"
