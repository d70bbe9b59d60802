include = ["signoff/mcfi.limits.toml", "signoff/mcfi_common.toml"]
design = "design.json"

[files]
synth = "build/mcfi/synth/1_2_yosys.v"
odb = "build/mcfi/final/6_final.odb"
gds = "build/mcfi/final/6_final.gds"

# Modes, all on one layout; the first is the main mode
[[mode]]
name = "func_120"
sdc = ["constraints/mcfi_func_120.sdc"]

[[mode]]
name = "func_100"
sdc = ["constraints/mcfi_func_100.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mcfi_scan_shift.sdc"]

# The locked port budgets name s_* and m_axi_*, so the AXI read error
# output gets the same budget as the other AXI outputs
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

# The bench must catch a read error flag that only SLVERR sets
[[fault]]
patch = "signoff/faults/slverr_only.patch"
fails = "bench"

# Hand-off views, each compared with the one that make views builds from
# this run's database (make signoff builds them first). The committed ones
# are those of the release run.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.txt"
built = "build/views/*.txt"

[[rebuilt]]
committed = "views/*.gz"
built = "build/views/*.gz"

[[rebuilt]]
committed = "views/sdc/*.sdc"
built = "build/views/sdc/*.sdc"

[[rebuilt]]
committed = "views/lib/*.lib"
built = "build/views/lib/*.lib"
