# ------------------------------------------------------------------------------
# pdn.tcl    Power grid of sched
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/rules.tcl

sched_load 2_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap positions
# ------------------------------------------------------------------------------

# The M5 to M8 via stacks land on M6 and M7. Every strap centre that a stack
# passes through is put midway between two reserved tracks, and the stacks are
# one cut wide, so that no landing metal touches a reserved track. Note that
# pdngen counts an offset to the centre of the first strap.
set m5_width  0.120
set m8_width  0.800
set m9_width  0.800
set band_step 0.256

set m5_pitch  [expr {21 * $band_step}]
set m5_space  [expr {$band_step - $m5_width}]
set m5_centre [rules_free_centre M7 [expr {$core_llx + 0.3}]]
set m5_offset [expr {$m5_centre - $core_llx}]

# The M5 to M8 stacks are one cut wide (11.8 + 8.2 + 8.2 ohm), and they carry
# most of the static drop: at one stack in every 5.4 x 10.8 um the stacks
# beside an SRAM took 0.66 mA each, about 18 mV of the 21 mV worst drop (run
# R3). M8 carries no signals, so its straps come twice as often, which
# doubles the stacks.
set m8_pitch  [expr {21 * $band_step}]
set m8_space  [expr {4 * $band_step - $m8_width}]
set m8_centre [rules_free_centre M6 [expr {$core_lly + 2.0}]]
set m8_offset [expr {$m8_centre - $core_lly}]

set m9_pitch  10.8
set m9_space  1.2
set m9_offset 2.0

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_space \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_space \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_space \
  -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells $macro_master -halo [lrepeat 4 $macro_halo] \
  -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set misses [rules_check_power_tracks]
if {$misses > 0} {
  error "$misses power shapes on reserved M6 or M7 tracks"
}

check_power_grid -net VDD
check_power_grid -net VSS

sched_save 3_pdn
