// ============================================================================
// lint.vlt : lint waivers for the ingress, FIFO, parser and configuration
// ============================================================================
`verilator_config

// The package holds sizes and fields for every unit, and each unit reads a few
lint_off -rule UNUSEDPARAM -file "*rtl/ssbm_pkg.sv"

// Bits of a configuration word that no field of its opcode names are ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/config_regs.sv" -match "*'cfg_data'*"
