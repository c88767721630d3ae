# ------------------------------------------------------------------------------
# sched_eco2.toml    Sign-off configuration of ECO 2 on release 1.1
# ------------------------------------------------------------------------------

include  = ["signoff/sched_eco2.limits.toml", "signoff/sched_eco2_frozen.toml"]
design   = "build/eco1/design.json"
patience = 3

# ECO 2 changes no logic, so the design and its synthesized netlist are ECO 1's
# patched copy. The layout checks read the spare step's final database; -D
# stage=8_eco2_placed points them at an earlier step.
[vars]
stage = "9_final"

[files]
synth = "build/eco1/1_synth.v"
odb   = "build/eco2/$stage.odb"
gds   = "build/eco2/$stage.gds"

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
# Targets of ECO 2
# ------------------------------------------------------------------------------

# The chip times the block flat, which has read hold inside a block 4 to 6 ps
# worse than the block alone, so every hold endpoint keeps 6 ps.
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# 107 modules of 27 spares, each spare with a tie cell of its own, as the
# spare inventory lists
[[goal]]
figure = "cells_added"
max    = 5778

# Only the tie net of each spare is routed.
[[goal]]
figure = "nets_rerouted"
max    = 2889

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0
