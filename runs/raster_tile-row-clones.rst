Row-setup clones of raster_tile
===============================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``stage1_*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 194 candidates, 0 were cloned. The worst
slack of the level was 0.565 ns before the stage and is 0.565 ns after it.
The table lists every clone and the 40 other candidates with the least
slack.

.. list-table::
   :header-rows: 1

   * - Register
     - Loads before
     - Loads after
     - Slack before (ns)
     - Slack after (ns)
     - Cloned
   * - ``stage1_right_height[0]$_DFF_P_``
     - 8
     - 8
     - 0.637
     - 0.637
     - no
   * - ``stage1_right_slope[4]$_DFF_P_``
     - 4
     - 4
     - 0.664
     - 0.664
     - no
   * - ``stage1_left_height[1]$_DFF_P_``
     - 7
     - 7
     - 0.670
     - 0.670
     - no
   * - ``stage1_right_height[1]$_DFF_P_``
     - 4
     - 4
     - 0.674
     - 0.674
     - no
   * - ``stage1_right_height[2]$_DFF_P_``
     - 4
     - 4
     - 0.682
     - 0.682
     - no
   * - ``stage1_left_height[2]$_DFF_P_``
     - 4
     - 4
     - 0.702
     - 0.702
     - no
   * - ``stage1_right_slope[0]$_DFF_P_``
     - 3
     - 3
     - 0.741
     - 0.741
     - no
   * - ``stage1_left_slope[0]$_DFF_P_``
     - 1
     - 1
     - 0.769
     - 0.769
     - no
   * - ``stage1_left_height[3]$_DFF_P_``
     - 6
     - 6
     - 0.769
     - 0.769
     - no
   * - ``stage1_right_height[3]$_DFF_P_``
     - 6
     - 6
     - 0.781
     - 0.781
     - no
   * - ``stage1_right_height[5]$_DFF_P_``
     - 4
     - 4
     - 0.799
     - 0.799
     - no
   * - ``stage1_right_height[4]$_DFF_P_``
     - 4
     - 4
     - 0.801
     - 0.801
     - no
   * - ``stage1_left_height[0]$_DFF_P_``
     - 5
     - 5
     - 0.825
     - 0.825
     - no
   * - ``stage1_right_slope[6]$_DFF_P_``
     - 2
     - 2
     - 0.906
     - 0.906
     - no
   * - ``stage1_left_height[4]$_DFF_P_``
     - 3
     - 3
     - 0.930
     - 0.930
     - no
   * - ``stage1_left_height[5]$_DFF_P_``
     - 4
     - 4
     - 0.973
     - 0.973
     - no
   * - ``stage1_right_slope[8]$_DFF_P_``
     - 5
     - 5
     - 0.985
     - 0.985
     - no
   * - ``stage1_right_slope[2]$_DFF_P_``
     - 4
     - 4
     - 0.991
     - 0.991
     - no
   * - ``stage1_left_height[6]$_DFF_P_``
     - 3
     - 3
     - 1.001
     - 1.001
     - no
   * - ``stage1_left_slope[1]$_DFF_P_``
     - 7
     - 7
     - 1.007
     - 1.007
     - no
   * - ``stage1_right_slope[5]$_DFF_P_``
     - 6
     - 6
     - 1.023
     - 1.023
     - no
   * - ``stage1_left_slope[5]$_DFF_P_``
     - 4
     - 4
     - 1.026
     - 1.026
     - no
   * - ``stage1_right_height[6]$_DFF_P_``
     - 4
     - 4
     - 1.038
     - 1.038
     - no
   * - ``stage1_left_slope[4]$_DFF_P_``
     - 6
     - 6
     - 1.049
     - 1.049
     - no
   * - ``stage1_left_height[7]$_DFF_P_``
     - 3
     - 3
     - 1.054
     - 1.054
     - no
   * - ``stage1_right_slope[3]$_DFF_P_``
     - 6
     - 6
     - 1.075
     - 1.075
     - no
   * - ``stage1_right_slope[7]$_DFF_P_``
     - 6
     - 6
     - 1.160
     - 1.160
     - no
   * - ``stage1_right_slope[9]$_DFF_P_``
     - 5
     - 5
     - 1.172
     - 1.172
     - no
   * - ``stage1_left_slope[2]$_DFF_P_``
     - 7
     - 7
     - 1.200
     - 1.200
     - no
   * - ``stage1_left_slope[9]$_DFF_P_``
     - 6
     - 6
     - 1.205
     - 1.205
     - no
   * - ``stage1_left_slope[7]$_DFF_P_``
     - 6
     - 6
     - 1.208
     - 1.208
     - no
   * - ``stage1_left_slope[11]$_DFF_P_``
     - 7
     - 7
     - 1.226
     - 1.226
     - no
   * - ``stage1_left_slope[10]$_DFF_P_``
     - 7
     - 7
     - 1.245
     - 1.245
     - no
   * - ``stage1_left_slope[8]$_DFF_P_``
     - 6
     - 6
     - 1.261
     - 1.261
     - no
   * - ``stage1_right_height[7]$_DFF_P_``
     - 5
     - 5
     - 1.354
     - 1.354
     - no
   * - ``stage1_right_slope[1]$_DFF_P_``
     - 5
     - 5
     - 1.357
     - 1.357
     - no
   * - ``stage1_left_slope[6]$_DFF_P_``
     - 7
     - 7
     - 1.367
     - 1.367
     - no
   * - ``stage1_right_slope[11]$_DFF_P_``
     - 1
     - 1
     - 1.402
     - 1.402
     - no
   * - ``stage1_left_slope[3]$_DFF_P_``
     - 7
     - 7
     - 1.411
     - 1.411
     - no
   * - ``stage1_left_height[8]$_DFF_P_``
     - 3
     - 3
     - 1.416
     - 1.416
     - no
