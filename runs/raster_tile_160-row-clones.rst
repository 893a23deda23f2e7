Row-setup clones of raster_tile_160
===================================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``stage1_*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 194 candidates, 0 were cloned. The worst
slack of the level was 0.427 ns before the stage and is 0.427 ns after it.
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
   * - ``stage1_right_height[2]$_DFF_P_``
     - 4
     - 4
     - 0.463
     - 0.463
     - no
   * - ``stage1_right_height[0]$_DFF_P_``
     - 5
     - 5
     - 0.494
     - 0.494
     - no
   * - ``stage1_left_height[1]$_DFF_P_``
     - 7
     - 7
     - 0.501
     - 0.501
     - no
   * - ``stage1_left_height[0]$_DFF_P_``
     - 5
     - 5
     - 0.505
     - 0.505
     - no
   * - ``stage1_left_height[2]$_DFF_P_``
     - 4
     - 4
     - 0.541
     - 0.541
     - no
   * - ``stage1_right_height[3]$_DFF_P_``
     - 6
     - 6
     - 0.547
     - 0.547
     - no
   * - ``stage1_right_height[1]$_DFF_P_``
     - 7
     - 7
     - 0.603
     - 0.603
     - no
   * - ``stage1_left_height[3]$_DFF_P_``
     - 5
     - 5
     - 0.632
     - 0.632
     - no
   * - ``stage1_left_slope[0]$_DFF_P_``
     - 9
     - 9
     - 0.664
     - 0.664
     - no
   * - ``stage1_right_height[5]$_DFF_P_``
     - 5
     - 5
     - 0.665
     - 0.665
     - no
   * - ``stage1_right_height[4]$_DFF_P_``
     - 4
     - 4
     - 0.684
     - 0.684
     - no
   * - ``stage1_left_slope[1]$_DFF_P_``
     - 3
     - 3
     - 0.742
     - 0.742
     - no
   * - ``stage1_right_height[6]$_DFF_P_``
     - 4
     - 4
     - 0.761
     - 0.761
     - no
   * - ``stage1_right_height[7]$_DFF_P_``
     - 4
     - 4
     - 0.798
     - 0.798
     - no
   * - ``stage1_left_height[4]$_DFF_P_``
     - 4
     - 4
     - 0.802
     - 0.802
     - no
   * - ``stage1_right_slope[0]$_DFF_P_``
     - 9
     - 9
     - 0.813
     - 0.813
     - no
   * - ``stage1_left_slope[9]$_DFF_P_``
     - 3
     - 3
     - 0.860
     - 0.860
     - no
   * - ``stage1_left_height[7]$_DFF_P_``
     - 2
     - 2
     - 0.863
     - 0.863
     - no
   * - ``stage1_right_slope[2]$_DFF_P_``
     - 7
     - 7
     - 0.871
     - 0.871
     - no
   * - ``stage1_left_slope[2]$_DFF_P_``
     - 5
     - 5
     - 0.887
     - 0.887
     - no
   * - ``stage1_left_slope[7]$_DFF_P_``
     - 5
     - 5
     - 0.900
     - 0.900
     - no
   * - ``stage1_left_height[5]$_DFF_P_``
     - 5
     - 5
     - 0.918
     - 0.918
     - no
   * - ``stage1_left_height[6]$_DFF_P_``
     - 2
     - 2
     - 0.923
     - 0.923
     - no
   * - ``stage1_right_slope[4]$_DFF_P_``
     - 4
     - 4
     - 0.943
     - 0.943
     - no
   * - ``stage1_left_slope[3]$_DFF_P_``
     - 1
     - 1
     - 0.961
     - 0.961
     - no
   * - ``stage1_left_slope[6]$_DFF_P_``
     - 5
     - 5
     - 0.987
     - 0.987
     - no
   * - ``stage1_left_slope[4]$_DFF_P_``
     - 5
     - 5
     - 1.006
     - 1.006
     - no
   * - ``stage1_left_slope[5]$_DFF_P_``
     - 3
     - 3
     - 1.007
     - 1.007
     - no
   * - ``stage1_right_slope[1]$_DFF_P_``
     - 7
     - 7
     - 1.013
     - 1.013
     - no
   * - ``stage1_right_height[8]$_DFF_P_``
     - 2
     - 2
     - 1.021
     - 1.021
     - no
   * - ``stage1_right_slope[13]$_DFF_P_``
     - 7
     - 7
     - 1.056
     - 1.056
     - no
   * - ``stage1_left_offset[3]$_DFF_P_``
     - 3
     - 3
     - 1.075
     - 1.075
     - no
   * - ``stage1_right_offset[2]$_DFF_P_``
     - 3
     - 3
     - 1.144
     - 1.144
     - no
   * - ``stage1_right_slope[3]$_DFF_P_``
     - 4
     - 4
     - 1.154
     - 1.154
     - no
   * - ``stage1_right_slope[14]$_DFF_P_``
     - 4
     - 4
     - 1.163
     - 1.163
     - no
   * - ``stage1_right_slope[12]$_DFF_P_``
     - 7
     - 7
     - 1.172
     - 1.172
     - no
   * - ``stage1_left_slope[8]$_DFF_P_``
     - 7
     - 7
     - 1.185
     - 1.185
     - no
   * - ``stage1_left_slope[12]$_DFF_P_``
     - 4
     - 4
     - 1.200
     - 1.200
     - no
   * - ``stage1_right_slope[6]$_DFF_P_``
     - 5
     - 5
     - 1.201
     - 1.201
     - no
   * - ``stage1_right_slope[15]$_DFF_P_``
     - 6
     - 6
     - 1.209
     - 1.209
     - no
