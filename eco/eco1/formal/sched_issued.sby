# ------------------------------------------------------------------------------
# sched_issued.sby    ISSUED count step proof on the patched copy
# ------------------------------------------------------------------------------

# Registers start from any value in step 0, so a check in step 1 covers every
# state and input of one clock. Two steps are therefore a full proof.
# sched_regs is read without its concurrent assertion on write_ctx, which
# yosys-slang does not read; the simulations check that assertion.

[tasks]
prove
wrap

[options]
prove: mode bmc
wrap: mode cover
depth 2

[engines]
smtbmc z3

[script]
read_slang sched_pkg.sv sched_sync.sv sched_regs.sv sched_issued_props.sv --top sched_issued_props
prep -top sched_issued_props

[files]
sched_pkg.sv
sched_sync.sv
sched_regs.sv
sched_issued_props.sv
