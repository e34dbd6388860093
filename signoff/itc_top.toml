include = "signoff/itc_top.limits.toml"
design = "designs/itc_top.json"

# The build folder, which make passes as -D build_dir=$(BUILD), and the last layout stage. The
# ECO round reads sign-off's extraction of the finish stage, taken with -D layout=finish, and the
# sizing round that of the ECO round, taken with -D layout=eco.
[vars]
build_dir = "build"
layout = "resize"

[files]
synth = "$build_dir/itc_top/synth.v"
def = "$build_dir/itc_top/$layout.def"
gds = "$build_dir/itc_top/itc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/itc_top_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/itc_top_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itc_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains are stitched by placement, and the groups' chains pass through to the same ports"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.core_idle", "u_register_port.port_request"]
reason = "four-phase handshake: the register port's request into the core and the core's idle flag back, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_register_reset_sync.first_stage", "u_register_reset_sync.sync_rst_n"]
reason = "register-port reset pin, released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage"]
stages = 3
reason = "core reset pin, taken through a three-flop synchronizer whose output asserts and releases the core reset at clock edges"

[[crossing]]
scheme = "reset"
from = ["u_register_port.port_alive"]
reason = "the register port's reset state, synchronized into the core, where it abandons an access not yet performed"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_write", "u_register_port.hold_write_data", "u_register_port.hold_address"]
to = ["u_register_file.access_write", "u_register_file.access_data", "u_register_file.access_address"]
reason = "held by the register port while its request is high; the core captures them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
to = ["u_register_port.reg_rdata"]
reason = "held by the core while it is done; the register port captures them when the synchronized done flag is seen"

[[crossing]]
scheme = "other"
from = ["u_register*"]
to = ["scan_out"]
reason = "the last flop of a top scan chain, which placement picks among the register port's flops, drives a scan output; it carries data only in shift, where both clock roots take scan_clk"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a top scan chain passes from one clock tree to the other"

[[allow]]
what = "unread_input"
names = ["reg_wdata[30]"]
reason = "bit 30 is reserved in every register that can be written, so no flop reads it"

# DECKS
# The kit's extra rules are left out, as at a release of a block of over 10,000 cells.
[decks]
extra_rules = false

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"

# The group partition, hardened by its own flow
[[macro]]
name = "itc_group"
lef = "$build_dir/itc_group/itc_group.lef"
gds = "$build_dir/itc_group/itc_group.gds"
lib = { slow = "$build_dir/itc_group/itc_group_slow.lib", typical = "$build_dir/itc_group/itc_group_typ.lib", fast = "$build_dir/itc_group/itc_group_fast.lib" }
# The group's own sign-off run at the same grade, whose power each copy counts with and whose
# verdict the levels check reads; without it the check takes whichever group run it finds first.
report = "$build_dir/signoff/itc_group/report.json"

# POWER
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Release 1.3: 10% under release 1.2's 402.4 mW at the workload, with each group at most
# 88.4 mW by its own run and the top's own logic and macros at 8.4 mW.
[[goal]]
figure = "power_mw"
max = 362
