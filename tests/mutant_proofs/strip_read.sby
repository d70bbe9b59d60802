[tasks]
scan
scan_mutant

[options]
mode prove
multiclock off
depth 16
scan: expect pass
scan_mutant: expect fail

[engines]
smtbmc yices

[script]
read_verilog scan_clock_gate.v
read_verilog -DFUNCTIONAL sram_model.v sram_core.v
read_slang mcfi_clock_gate.sv mcfi_sram_1p_512x64.sv mcfi_strip_writer.sv mcfi_strip_reader.sv mcfi_strip_buffer.sv strip_read_proof.sv --top strip_read_proof
hierarchy -top strip_read_proof
scan_mutant: mutate -mode const1 -module strip_read_proof -cell u_strip.u_bank_1_hi.u_mem -port A_REN -portbit 0
flatten
prep -top strip_read_proof

[files]
scan_clock_gate.v
../../rtl/mcfi_clock_gate.sv
../../rtl/mcfi_sram_1p_512x64.sv
../../rtl/mcfi_strip_writer.sv
../../rtl/mcfi_strip_reader.sv
../../rtl/mcfi_strip_buffer.sv
strip_read_proof.sv
--pycode-begin--
import os
srams = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/"
output("sram_model.v " + srams + "RM_IHPSG13_1P_512x64_c2_bm_bist.v")
output("sram_core.v " + srams + "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
--pycode-end--
