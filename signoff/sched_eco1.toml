# ------------------------------------------------------------------------------
# sched_eco1.toml    Sign-off configuration of ECO 1 on release 1.0
# ------------------------------------------------------------------------------

include  = ["signoff/sched_eco1.limits.toml", "signoff/sched_eco1_frozen.toml"]
design   = "build/eco1/design.json"
patience = 3

# The layout checks read the ECO's final database; -D stage=8_eco_placed
# points them at an earlier step.
[vars]
stage = "9_final"

[files]
synth = "build/eco1/1_synth.v"
odb   = "build/eco1/$stage.odb"
gds   = "build/eco1/$stage.gds"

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
# Targets of ECO 1
# ------------------------------------------------------------------------------

# The chip times the block flat, which has read hold inside a block 4 to 6 ps
# worse than the block alone, so every hold endpoint keeps 6 ps.
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# The patch adds the copied cones and registers (454 cells in the patch
# step's report) and the hold repair at most two buffers for each of the 406
# endpoints under its 9 ps margin, with ten buffers for the new long net.
[[goal]]
figure = "cells_added"
max    = 1276

# The nets of every added cell and changed pin (1,497 in the hold step's
# report) are routed again, and the router may move as many neighbours.
[[goal]]
figure = "nets_rerouted"
max    = 2994
