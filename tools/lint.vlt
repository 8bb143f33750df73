`verilator_config

// KIT MODELS
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*sim/kit_cells.sv"

// SCAN PORTS
// The scan inputs drive nothing until layout stitches the chains.
lint_off -rule UNUSEDSIGNAL -file "*rtl/crieff_sd.sv" -match "*: scan_in"
