# SETTINGS
set top        $::env(DESIGN)
set out_dir    $::env(OUT_DIR)
set rtl_files  $::env(RTL_FILES)
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set parameters [expr {[info exists ::env(PARAMETERS)] ? $::env(PARAMETERS) : ""}]
set kept       [expr {[info exists ::env(KEEP_MODULES)] ? $::env(KEEP_MODULES) : ""}]
set netlist    [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out_dir/1_synth.v"}]
file mkdir $out_dir/reports

set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, since they set the units, and the SRAM last.
read_liberty $::env(STDCELL_LIB)
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(STDCELL_LEF)
foreach lef $macro_lefs {
  read_lef -library $lef
}

# Plain flops only, of the kind whose scan twin is 14.5 um2 larger. Scan
# flops, latches, hold delays and three-state drivers stay with the layout.
set_dont_use {
  sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the text stays under its own name, so that the sign-off
# RTL check can pair them, and none stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set read_options [list -top $top]
foreach parameter $parameters {
  lappend read_options -parameter $parameter
}
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$rtl_files

# A kept module is built on its own, so that every one of its cells is
# named after its instance in the flat netlist and the layout can hold the
# whole unit in a region.
if {[llength $kept] > 0} {
  set_keep_hierarchy {*}$kept
}
link_design $top
set sdc_options {}
if {[info exists ::env(SDC_READ_DIR)]} {
  lappend sdc_options -read_dir $::env(SDC_READ_DIR)
}
read_sdc {*}$sdc_options $::env(SDC_FILE)

# Instantiated clock gates stay, also one whose enable is constant.
set clock_gates [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1} *]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
# The inner stages guide the equivalence checker and leave the netlist as
# it is.
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/reports/synth_results.txt
report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_design_area > $out_dir/reports/synth_area.txt
report_estimate > $out_dir/reports/synth_estimate.txt
report_checks -path_count 5 > $out_dir/reports/synth_paths.txt
write_netlist -flat -paths $netlist
