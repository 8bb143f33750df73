`verilator_config

// KIT MODELS
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*sim/kit_cells.sv"

// SCAN PORTS
// The scan inputs drive nothing until layout stitches the chains.
lint_off -rule UNUSEDSIGNAL -file "*rtl/crieff_sd.sv" -match "*: scan_in"

// DROPPED PRODUCT BITS
// The slicer and the squares keep only the bits above the fixed-point shift.
lint_off -rule UNUSEDSIGNAL -file "*rtl/sd_pkg.sv" -match "*: estimate"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sd_pkg.sv" -match "*: product"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sd_list.sv" -match "*: product_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sd_engine.sv" -match "*: product_*"

// UNGATED UNIT
// Frame control has only control registers, so it takes scan_en for the common unit port list alone.
lint_off -rule UNUSEDSIGNAL -file "*rtl/sd_frame_control.sv" -match "*: scan_en"
