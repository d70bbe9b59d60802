[tasks]
tied
stitched

[options]
mode prove
tied: expect pass
stitched: expect fail

[engines]
smtbmc yices

[script]
read_verilog kit_cells.v
read_liberty -overwrite -ignore_miss_func cells.lib
read_verilog -sv mcfi_scan_out.sv
copy mcfi_scan_out mcfi_scan_out_mutant
mutate -mode inv -module mcfi_scan_out_mutant -cell u_gate_1 -port B -portbit 0
tied: read_verilog -sv -formal scan_out_proof.sv
stitched: read_verilog -sv -formal -DSTITCHED scan_out_proof.sv
prep -top scan_out_proof

[files]
../models/kit_cells.v
../../rtl/mcfi_scan_out.sv
scan_out_proof.sv
--pycode-begin--
import os
output("cells.lib " + os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
--pycode-end--
