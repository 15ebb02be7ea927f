# A trial of the tree stage on a placed database, in a session of its own
#
# The tree stage's own steps (both corners' libraries, the placed database
# and its constraints, the platform's wire values, the dont-use list, the
# tree hook, the inverter copies and the tree builder with TRIAL_CTS_ARGS),
# then the mean clock arrival of each clock at each corner on the placement
# estimate, by the constraints' own mean_clock_arrival. The tree's top is
# written to TRIAL_DEF for scripts/clock_tree_top.py. Nothing is repaired,
# so the figures are those of the tree alone, before the hook after it.
foreach name {TRIAL_ODB TRIAL_SDC TRIAL_CTS_ARGS TRIAL_DEF PLATFORM_DIR SRAM_LIB_DIR} {
  if { ![info exists ::env($name)] } {
    error "cts_trial.tcl: $name is not set"
  }
}
set sram $::env(SRAM_LIB_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(TRIAL_ODB)
read_sdc $::env(TRIAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source [file join [file dirname [info script]] cts_prepare.tcl]
repair_clock_inverters
clock_tree_synthesis {*}$::env(TRIAL_CTS_ARGS)
estimate_parasitics -placement

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
foreach clock {clk axi_clk} {
  foreach corner {slow fast} {
    puts [format "Trial: %s mean arrival %.4f ns at the %s corner" $clock [mean_clock_arrival $clock $corner] $corner]
  }
}
write_def $::env(TRIAL_DEF)
