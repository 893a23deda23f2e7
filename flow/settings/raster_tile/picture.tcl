# Instance patterns and their highlight colours: the two edge units, the
# four lanes, the dose table and the stage-1 input registers.
set picture_groups {
  u_left*    0
  u_right*   1
  g_lane*0*.u_lane* 2
  g_lane*1*.u_lane* 4
  g_lane*2*.u_lane* 5
  g_lane*3*.u_lane* 6
  u_table*   7
  stage1_*   3
}
set picture_resolution 3.0   ;# um a pixel
