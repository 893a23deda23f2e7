# Instance patterns and their highlight colours: the merge slices and the
# drain in the east column, the feeder and the other units of the west
# region, and the buffers of the repairs.
set picture_groups {
  u_merge*      0
  u_drain*      1
  u_feeder*     2
  u_reciprocal* 4
  u_decoder*    5
  u_queue*      6
  u_fifo*       6
  u_bridge*     7
  u_regs*       7
  load_slew*    3
  rebuffer*     3
}
set picture_resolution 4.0   ;# um a pixel
