# final extraction of a level, with the extractor and rules that sign-off uses
# The router's own extraction gives short nets more coupling capacitance than sign-off's and long nets a
# little less, so its final figures lay up to 72 ps from sign-off's (record H2). This extraction reads the
# layout from its DEF, takes each cut's resistance from the technology LEF and writes the nominal SPEF,
# from which each corner's copy is made with the corner's capacitance factor (corner_spef.tcl).
foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
read_def $::env(RCX_DEF)
source [file join [file dirname [info script]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
