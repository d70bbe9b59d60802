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

# The read response is not checked
[[allow]]
what = "unread_input"
names = ["m_axi_rresp"]
reason = "the specification writes each read beat as received and does not check the response"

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
