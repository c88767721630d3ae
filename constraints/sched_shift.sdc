# ------------------------------------------------------------------------------
# sched_shift.sdc    Scan shift mode constraints of the send scheduler
# ------------------------------------------------------------------------------

# Times are in ps and loads in fF, the units of the ASAP7 Liberty.

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 35 [get_clocks {clk clk_cfg}]
set_clock_uncertainty -hold  8  [get_clocks {clk clk_cfg}]

# The flow reads this file again with clock_tree_built set to 1 once the tree
# exists. Port delays then count from the mean arrival at the registers.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# test_mode takes each reset straight from its port. scan_en is left free,
# because the tester moves it between shift and capture, and is timed as an
# input below.
set_case_analysis 1 [get_ports test_mode]

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro Liberty is a typical view only, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ==============================================================================
# Port drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival clk_cfg]

# ==============================================================================
# clk: scan chains 0 to 14 and functional ports
# ==============================================================================

set core_inputs  [get_ports {desc_valid desc_ctx[*] desc_data[*] credit_valid credit_ctx[*] credit_count[*] rdv_valid rdv_ctx[*] rdv_kind work_ready}]
set core_outputs [get_ports {desc_ready work_valid work_data[*]}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_clock -max 5000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ==============================================================================
# clk_cfg: scan chain 15 and register port
# ==============================================================================

set register_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[15]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[15]}]
set_input_delay  {*}$register_clock -max 5000 $register_inputs
set_input_delay  {*}$register_clock -min 0    $register_inputs
set_output_delay {*}$register_clock -max 5000 $register_outputs
set_output_delay {*}$register_clock -min 0    $register_outputs

# ==============================================================================
# Scan enable
# ==============================================================================

# The tester drives scan_en with the shift clock, and it reaches the flops
# and clock gates of both clocks. Each clock takes it with the budget of half
# the shift period and a minimum of 0.
set_input_delay {*}$core_clock     -max 5000 [get_ports scan_en]
set_input_delay {*}$core_clock     -min 0    [get_ports scan_en]
set_input_delay {*}$register_clock -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$register_clock -min 0    -add_delay [get_ports scan_en]

# ==============================================================================
# Resets
# ==============================================================================

set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]

# Each reset port is held inactive during shift and is not launched by the
# tester clock, so it has no clocked budget. In test mode it reaches every flop
# directly, and the bound of one shift period keeps that net buffered.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# ==============================================================================
# clk_cfg and clk crossings
# ==============================================================================

# The two clocks stay unrelated in shift, and no chain crosses between them.
# Every functional crossing ends on a scan flop that takes SI in this mode, so
# it carries no data, and the bound of one shift period keeps it timed.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_cfg]
