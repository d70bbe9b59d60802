[tasks]
equal
reach
stale_holding variant
stale_index variant

[options]
multiclock on
timeout 900
equal: mode prove
equal: depth 8
reach: mode cover
reach: depth 40
variant: mode bmc
stale_holding: depth 12
stale_index: depth 40
equal: expect pass
reach: expect pass
variant: expect fail

[engines]
smtbmc yices

[script]
read_verilog -formal proof_clock.v macro_cut.v kit_cells.v
equal: read_slang mcfi_clock_gate.sv mcfi_sram_1p_512x64.sv mcfi_strip_writer.sv mcfi_strip_reader.sv mcfi_strip_buffer.sv mcfi_strip_writer_before.sv mcfi_strip_reader_before.sv mcfi_strip_buffer_before.sv strip_equivalence_proof.sv --top strip_equivalence_proof
reach: read_slang mcfi_clock_gate.sv mcfi_sram_1p_512x64.sv mcfi_strip_writer.sv mcfi_strip_reader.sv mcfi_strip_buffer.sv mcfi_strip_writer_before.sv mcfi_strip_reader_before.sv mcfi_strip_buffer_before.sv strip_equivalence_proof.sv --top strip_equivalence_proof
variant: read_slang -DPORTS_AND_PINS mcfi_clock_gate.sv mcfi_sram_1p_512x64.sv mcfi_strip_writer_variant.sv mcfi_strip_reader.sv mcfi_strip_buffer.sv mcfi_strip_writer_before.sv mcfi_strip_reader_before.sv mcfi_strip_buffer_before.sv strip_equivalence_proof.sv --top strip_equivalence_proof
hierarchy -top strip_equivalence_proof
flatten
prep -top strip_equivalence_proof

[files]
proof_clock.v
macro_cut.v
../models/kit_cells.v
../../rtl/mcfi_clock_gate.sv
../../rtl/mcfi_sram_1p_512x64.sv
../../rtl/mcfi_strip_writer.sv
../../rtl/mcfi_strip_reader.sv
../../rtl/mcfi_strip_buffer.sv
../cases/strip_buffer_before/mcfi_strip_writer_before.sv
../cases/strip_buffer_before/mcfi_strip_reader_before.sv
../cases/strip_buffer_before/mcfi_strip_buffer_before.sv
strip_equivalence_proof.sv

[file mcfi_strip_writer_variant.sv]
--pycode-begin--
changes = {
  "stale_holding": ("request_ahead = holding_ahead &", "request_ahead = holding &"),
  "stale_index": ("(read_index_ahead > index_ahead)", "(read_index_ahead > index)"),
}
if task in changes:
  text = open("../../rtl/mcfi_strip_writer.sv").read()
  old, new = changes[task]
  assert text.count(old) == 1, "no single match for " + old
  output(text.replace(old, new))
--pycode-end--
