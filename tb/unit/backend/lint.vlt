// ============================================================================
// lint.vlt : lint waivers for the tracker, accumulator and report
// ============================================================================
`verilator_config

// The package serves every unit, a unit linted alone reads only a few of its
// constants
lint_off -rule UNUSEDPARAM -file "*/ssbm_pkg.sv"

// The lane result carries the metric and the delay estimate, which the
// tracker does not use
lint_off -rule UNUSEDSIGNAL -file "*/beam_tracker.sv" -match "*'header'*"

// Only the filtered RSRP, known flag and slot number of a beam entry are read
// by the result engine
lint_off -rule UNUSEDSIGNAL -file "*/beam_tracker.sv" -match "*'result_entry'*"

// The filter step is never wider than the 10-bit values it lies between
lint_off -rule UNUSEDSIGNAL -file "*/beam_tracker.sv" -match "*'shifted'*"

// Fraction bits below 2^12 are dropped by definition of the profile unit
lint_off -rule UNUSEDSIGNAL -file "*/bin_scaler.sv" -match "*'fine'*"

// Top bits of the wide subtractions and of the accumulator are zero by range
lint_off -rule UNUSEDSIGNAL -file "*/report_variance.sv" -match "*'limb2'*"
lint_off -rule UNUSEDSIGNAL -file "*/report_isqrt.sv" -match "*'difference_high'*"
lint_off -rule UNUSEDSIGNAL -file "*/report_divider.sv" -match "*'difference_high'*"

// Loop outputs that a user of the loop has no need for are left open
lint_off -rule PINCONNECTEMPTY -file "*/beam_table.sv"
lint_off -rule PINCONNECTEMPTY -file "*/profile_accum.sv"
lint_off -rule PINCONNECTEMPTY -file "*/beam_tracker.sv"
