# CHAINS
# Eight chains on clk, each from scan_in[i] on the west edge to scan_out[i]
# on the east edge.
set scan_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_chains [dict create in scan_in\[$chain\] out scan_out\[$chain\] clock clk]
}

# ORDER
set scan_column 20.0             ;# um, width of one serpentine column
set sync_first_stage {*.meta$*}  ;# first flop of every synchronizer wrapper
