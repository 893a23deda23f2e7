# CHAINS
# Chain 8k+i takes the top's own clk flops of its band that lie west of the
# tiles, then chain i of tile k, then the band's flops east of the tiles.
# Chain 32 holds the apb_clk flops.
set scan_chains {}
for {set tile 0} {$tile < 4} {incr tile} {
  for {set chain 0} {$chain < 8} {incr chain} {
    set index [expr {8 * $tile + $chain}]
    lappend scan_chains [dict create in scan_in\[$index\] out scan_out\[$index\] clock clk \
      through [list u_tile$tile scan_in\[$chain\] scan_out\[$chain\]]]
  }
}
lappend scan_chains [dict create in scan_in\[32\] out scan_out\[32\] clock apb_clk]

# ORDER
set scan_column 40.0             ;# um, width of one serpentine column
set sync_first_stage {*.meta$*}  ;# first flop of every synchronizer wrapper

# CHAIN ENDS
# Each scan output gets a buffer of its own beside the chain's last flop, and
# block pins on that flop hang on a second buffer, so that the port's arc
# does not follow a tile pin's load.
set scan_out_branch sg13g2_buf_2
set scan_end_split  sg13g2_buf_4
