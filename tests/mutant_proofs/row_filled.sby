[tasks]
functional
scan_bypass

[options]
mode prove
multiclock on
depth 12
functional: expect pass
scan_bypass: expect fail

[engines]
smtbmc yices

[script]
read_verilog kit_cells.v
read_verilog -sv mcfi_clock_gate.sv mcfi_reset_sync.sv mcfi_fetch_fill.sv
functional: read_verilog -sv -formal row_filled_proof.sv
scan_bypass: read_verilog -sv -formal -DSCAN_BYPASS row_filled_proof.sv
prep -top row_filled_proof

[files]
../models/kit_cells.v
../../rtl/mcfi_clock_gate.sv
../../rtl/mcfi_reset_sync.sv
../../rtl/mcfi_fetch_fill.sv
row_filled_proof.sv
