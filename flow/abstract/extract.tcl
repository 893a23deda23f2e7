# WIRES OF THE TIMING VIEWS
# The views rest on the extraction that sign-off makes of the same layout:
# the kit's rules, whose one model serves every corner, with the wire
# capacitance 12% higher at the slow corner and 12% lower at the fast one.
# The place-and-route tool's own extraction read the tile's clock to
# scan_out 0.1 ns short of it at the slow corner.
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_def $::env(DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
set nominal $::env(OUT)/wires_nominal.spef
write_spef $nominal

set in [open $nominal]
set text [read $in]
close $in
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    error "wires: $nominal has no line '*C_UNIT 1 PF' to scale"
  }
  set out [open $::env(OUT)/wires_$corner.spef w]
  puts -nonewline $out $scaled
  close $out
}
file delete $nominal
