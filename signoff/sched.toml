# ------------------------------------------------------------------------------
# sched.toml    Sign-off configuration of the send scheduler
# ------------------------------------------------------------------------------

include = "signoff/sched.limits.toml"
design  = "design.json"
patience = 3

# The layout checks read the final database; -D stage=5_place points them at
# the placed one while the later stages are not built.
[vars]
stage = "9_final"

[files]
synth = "build/sched/1_synth.v"
odb   = "build/sched/$stage.odb"
gds   = "build/sched/$stage.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]    # plain writes; the kit's model ORs them into the array

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sched_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sched_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "flops are swapped to SDFH after the floorplan and stitched into 16 chains after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each reset port is asserted at once and released through the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift mode each reset port drives the clears of its domain directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.request_level*", "u_regs.acknowledge_level*", "u_regs.core_in_reset*"]
reason = "request and acknowledge levels of the four-phase register-port handshake, and the core's in-reset flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.request_write*", "u_cfg_port.request_addr*", "u_cfg_port.request_wdata*", "u_regs.acknowledge_rdata*"]
reason = "address, data and write enable are held while the request level is high, and read data while the acknowledge level is high; the far side reads each only behind its synchronized level"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["work_data[71]"]
reason = "the context field of a work request is 8 bits wide, and with 128 contexts its top bit is always 0"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The chip times the block flat, which has read hold inside a block 4 to 6 ps
# worse than the block alone, so every hold endpoint keeps 6 ps, as in
# release 1.1.
[[goal]]
figure = "hold_slack_ns"
min    = 0.006
