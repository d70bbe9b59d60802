include = ["signoff/mcfi.limits.toml", "signoff/mcfi_common.toml"]
design = "build/eco/design.json"

# The patched copy's netlist, and the change's layout (make eco)
[files]
synth = "build/eco/synth/1_2_yosys.v"
odb = "build/eco/layout/mcfi.odb"
gds = "build/eco/layout/mcfi.gds"

# Modes of the frozen design, with the new pin's budget in the
# functional ones
[[mode]]
name = "func_120"
sdc = ["constraints/mcfi_func_120.sdc", "build/eco/copy/constraints/mcfi_axi_error.sdc"]

[[mode]]
name = "func_100"
sdc = ["constraints/mcfi_func_100.sdc", "build/eco/copy/constraints/mcfi_axi_error.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mcfi_scan_shift.sdc"]

# The locked port budgets name s_* and m_axi_*, so the new AXI output gets
# the same budget here
[[timing.port]]
name = ["axi_error"]
modes = ["func_120", "func_100"]
output_ns = [0.0, 5.0]

# Only bit 1 of the read response is read: both error codes have it set
# and neither good code has
[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "SLVERR and DECERR both have bit 1 set, and OKAY and EXOKAY both have it clear, so bit 0 decides nothing"

# Every start cell, clock sink, pin and the outline stay as release 1.1
# left them, except the items that the change adds or rewires
[frozen]
start = "build/mcfi/final/6_final.odb"
keep = ["logic", "clock_tree", "placement", "pins", "outline"]
except = [
  "axi_error",
  "u_axi.axi_error$_DFFE_PN0P_",
  "u_axi.u_r_fifo.g_word[1].word[6]$_DFF_P_",
]
reason = "axi_error is the new port and u_axi.axi_error$_DFFE_PN0P_ its register, a new sink of a fab leaf; u_axi.u_r_fifo.g_word[1].word[6]$_DFF_P_ follows the new register in fab chain 5, so its scan input now comes from it"

# The change moves and removes nothing, and adds only the register, its
# two gates and the two port buffers
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 5

# The bench must catch a flag that only SLVERR sets
[[fault]]
patch = "eco/faults/slverr_only.patch"
fails = "bench"

# Hand-off views of the change's layout, each compared with the committed
# ones (make signoff builds them first)
[[rebuilt]]
committed = "views/*.lef"
built = "build/eco/views/*.lef"

[[rebuilt]]
committed = "views/*.txt"
built = "build/eco/views/*.txt"

[[rebuilt]]
committed = "views/*.gz"
built = "build/eco/views/*.gz"

[[rebuilt]]
committed = "views/sdc/*.sdc"
built = "build/eco/views/sdc/*.sdc"

[[rebuilt]]
committed = "views/lib/*.lib"
built = "build/eco/views/lib/*.lib"
