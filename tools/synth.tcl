# settings come from the make include and the level's own file
set_thread_count $::env(THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)

# registers as written
# Keep every register of the RTL, constant and duplicate ones too, so that the rtl check of sign-off can
# pair them, and keep each register's polarity for the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[info exists ::env(SYNTH_LEVEL_TCL)] && [file exists $::env(SYNTH_LEVEL_TCL)]} {
  source $::env(SYNTH_LEVEL_TCL)
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize

set reports $::env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 20 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
