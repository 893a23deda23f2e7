Row-setup clones of raster_tile
===============================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``stage1_*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 194 candidates, 0 were cloned. The worst
slack of the level was 0.693 ns before the stage and is 0.693 ns after it.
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
   * - ``stage1_left_height[0]$_DFF_P_``
     - 5
     - 5
     - 0.708
     - 0.708
     - no
   * - ``stage1_left_height[2]$_DFF_P_``
     - 4
     - 4
     - 0.711
     - 0.711
     - no
   * - ``stage1_right_height[2]$_DFF_P_``
     - 4
     - 4
     - 0.747
     - 0.747
     - no
   * - ``stage1_left_height[1]$_DFF_P_``
     - 7
     - 7
     - 0.756
     - 0.756
     - no
   * - ``stage1_right_height[1]$_DFF_P_``
     - 3
     - 3
     - 0.765
     - 0.765
     - no
   * - ``stage1_right_height[0]$_DFF_P_``
     - 8
     - 8
     - 0.794
     - 0.794
     - no
   * - ``stage1_right_slope[5]$_DFF_P_``
     - 6
     - 6
     - 0.818
     - 0.818
     - no
   * - ``stage1_left_height[4]$_DFF_P_``
     - 3
     - 3
     - 0.839
     - 0.839
     - no
   * - ``stage1_left_height[5]$_DFF_P_``
     - 4
     - 4
     - 0.852
     - 0.852
     - no
   * - ``stage1_right_height[5]$_DFF_P_``
     - 4
     - 4
     - 0.857
     - 0.857
     - no
   * - ``stage1_right_slope[4]$_DFF_P_``
     - 4
     - 4
     - 0.859
     - 0.859
     - no
   * - ``stage1_left_slope[0]$_DFF_P_``
     - 2
     - 2
     - 0.863
     - 0.863
     - no
   * - ``stage1_left_height[3]$_DFF_P_``
     - 6
     - 6
     - 0.867
     - 0.867
     - no
   * - ``stage1_right_slope[0]$_DFF_P_``
     - 3
     - 3
     - 0.871
     - 0.871
     - no
   * - ``stage1_right_height[3]$_DFF_P_``
     - 6
     - 6
     - 0.871
     - 0.871
     - no
   * - ``stage1_right_slope[8]$_DFF_P_``
     - 7
     - 7
     - 0.944
     - 0.944
     - no
   * - ``stage1_right_height[4]$_DFF_P_``
     - 4
     - 4
     - 0.963
     - 0.963
     - no
   * - ``stage1_left_slope[4]$_DFF_P_``
     - 4
     - 4
     - 0.973
     - 0.973
     - no
   * - ``stage1_left_slope[1]$_DFF_P_``
     - 4
     - 4
     - 1.005
     - 1.005
     - no
   * - ``stage1_right_slope[2]$_DFF_P_``
     - 3
     - 3
     - 1.006
     - 1.006
     - no
   * - ``stage1_right_slope[3]$_DFF_P_``
     - 6
     - 6
     - 1.029
     - 1.029
     - no
   * - ``stage1_left_slope[5]$_DFF_P_``
     - 5
     - 5
     - 1.042
     - 1.042
     - no
   * - ``stage1_left_slope[2]$_DFF_P_``
     - 5
     - 5
     - 1.043
     - 1.043
     - no
   * - ``stage1_left_height[6]$_DFF_P_``
     - 3
     - 3
     - 1.048
     - 1.048
     - no
   * - ``stage1_left_height[7]$_DFF_P_``
     - 3
     - 3
     - 1.056
     - 1.056
     - no
   * - ``stage1_right_slope[7]$_DFF_P_``
     - 4
     - 4
     - 1.092
     - 1.092
     - no
   * - ``stage1_right_slope[6]$_DFF_P_``
     - 7
     - 7
     - 1.097
     - 1.097
     - no
   * - ``stage1_right_slope[1]$_DFF_P_``
     - 5
     - 5
     - 1.125
     - 1.125
     - no
   * - ``stage1_left_slope[7]$_DFF_P_``
     - 4
     - 4
     - 1.137
     - 1.137
     - no
   * - ``stage1_left_slope[8]$_DFF_P_``
     - 2
     - 2
     - 1.165
     - 1.165
     - no
   * - ``stage1_right_slope[9]$_DFF_P_``
     - 3
     - 3
     - 1.190
     - 1.190
     - no
   * - ``stage1_left_slope[6]$_DFF_P_``
     - 3
     - 3
     - 1.195
     - 1.195
     - no
   * - ``stage1_right_height[6]$_DFF_P_``
     - 4
     - 4
     - 1.204
     - 1.204
     - no
   * - ``stage1_left_slope[10]$_DFF_P_``
     - 7
     - 7
     - 1.205
     - 1.205
     - no
   * - ``stage1_left_slope[9]$_DFF_P_``
     - 1
     - 1
     - 1.216
     - 1.216
     - no
   * - ``stage1_left_slope[3]$_DFF_P_``
     - 7
     - 7
     - 1.242
     - 1.242
     - no
   * - ``stage1_right_height[7]$_DFF_P_``
     - 5
     - 5
     - 1.278
     - 1.278
     - no
   * - ``stage1_left_height[8]$_DFF_P_``
     - 3
     - 3
     - 1.388
     - 1.388
     - no
   * - ``stage1_right_slope[15]$_DFF_P_``
     - 9
     - 9
     - 1.392
     - 1.392
     - no
   * - ``stage1_right_slope[10]$_DFF_P_``
     - 5
     - 5
     - 1.449
     - 1.449
     - no
