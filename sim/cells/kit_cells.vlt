// ---------------------------------------------------------------------------
// kit_cells.vlt - lint waivers for the kit's cell models
// ---------------------------------------------------------------------------

`verilator_config

// The kit's models are used as shipped. Their timing checks and style are
// not this design's to fix.
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/verilog/stdcell/*"
