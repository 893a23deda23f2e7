Row-setup clones of raster_tile
===============================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``stage1_*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 194 candidates, 0 were cloned. The worst
slack of the level was 0.545 ns before the stage and is 0.545 ns after it.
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
   * - ``stage1_right_slope[4]$_DFF_P_``
     - 4
     - 4
     - 0.628
     - 0.628
     - no
   * - ``stage1_left_height[2]$_DFF_P_``
     - 4
     - 4
     - 0.628
     - 0.628
     - no
   * - ``stage1_right_height[1]$_DFF_P_``
     - 4
     - 4
     - 0.632
     - 0.632
     - no
   * - ``stage1_right_height[0]$_DFF_P_``
     - 8
     - 8
     - 0.635
     - 0.635
     - no
   * - ``stage1_right_height[2]$_DFF_P_``
     - 4
     - 4
     - 0.649
     - 0.649
     - no
   * - ``stage1_left_height[1]$_DFF_P_``
     - 7
     - 7
     - 0.664
     - 0.664
     - no
   * - ``stage1_right_height[3]$_DFF_P_``
     - 6
     - 6
     - 0.673
     - 0.673
     - no
   * - ``stage1_right_height[5]$_DFF_P_``
     - 4
     - 4
     - 0.678
     - 0.678
     - no
   * - ``stage1_left_height[3]$_DFF_P_``
     - 6
     - 6
     - 0.707
     - 0.707
     - no
   * - ``stage1_left_height[0]$_DFF_P_``
     - 5
     - 5
     - 0.708
     - 0.708
     - no
   * - ``stage1_right_height[4]$_DFF_P_``
     - 4
     - 4
     - 0.716
     - 0.716
     - no
   * - ``stage1_right_slope[0]$_DFF_P_``
     - 3
     - 3
     - 0.750
     - 0.750
     - no
   * - ``stage1_left_slope[0]$_DFF_P_``
     - 3
     - 3
     - 0.759
     - 0.759
     - no
   * - ``stage1_right_slope[5]$_DFF_P_``
     - 5
     - 5
     - 0.769
     - 0.769
     - no
   * - ``stage1_left_height[5]$_DFF_P_``
     - 4
     - 4
     - 0.769
     - 0.769
     - no
   * - ``stage1_right_slope[9]$_DFF_P_``
     - 7
     - 7
     - 0.866
     - 0.866
     - no
   * - ``stage1_left_height[4]$_DFF_P_``
     - 3
     - 3
     - 0.870
     - 0.870
     - no
   * - ``stage1_right_slope[3]$_DFF_P_``
     - 7
     - 7
     - 0.876
     - 0.876
     - no
   * - ``stage1_right_slope[2]$_DFF_P_``
     - 3
     - 3
     - 0.898
     - 0.898
     - no
   * - ``stage1_left_slope[4]$_DFF_P_``
     - 4
     - 4
     - 0.902
     - 0.902
     - no
   * - ``stage1_right_slope[8]$_DFF_P_``
     - 4
     - 4
     - 0.924
     - 0.924
     - no
   * - ``stage1_right_height[7]$_DFF_P_``
     - 5
     - 5
     - 0.924
     - 0.924
     - no
   * - ``stage1_right_height[6]$_DFF_P_``
     - 4
     - 4
     - 0.939
     - 0.939
     - no
   * - ``stage1_left_height[7]$_DFF_P_``
     - 3
     - 3
     - 0.945
     - 0.945
     - no
   * - ``stage1_left_height[6]$_DFF_P_``
     - 3
     - 3
     - 0.949
     - 0.949
     - no
   * - ``stage1_left_slope[1]$_DFF_P_``
     - 4
     - 4
     - 0.953
     - 0.953
     - no
   * - ``stage1_right_slope[7]$_DFF_P_``
     - 4
     - 4
     - 0.957
     - 0.957
     - no
   * - ``stage1_left_slope[2]$_DFF_P_``
     - 5
     - 5
     - 0.980
     - 0.980
     - no
   * - ``stage1_left_slope[5]$_DFF_P_``
     - 5
     - 5
     - 0.986
     - 0.986
     - no
   * - ``stage1_right_slope[6]$_DFF_P_``
     - 7
     - 7
     - 0.990
     - 0.990
     - no
   * - ``stage1_right_slope[1]$_DFF_P_``
     - 5
     - 5
     - 1.019
     - 1.019
     - no
   * - ``stage1_left_slope[10]$_DFF_P_``
     - 7
     - 7
     - 1.047
     - 1.047
     - no
   * - ``stage1_left_slope[7]$_DFF_P_``
     - 4
     - 4
     - 1.078
     - 1.078
     - no
   * - ``stage1_right_height[8]$_DFF_P_``
     - 2
     - 2
     - 1.091
     - 1.091
     - no
   * - ``stage1_left_slope[6]$_DFF_P_``
     - 3
     - 3
     - 1.094
     - 1.094
     - no
   * - ``stage1_left_slope[9]$_DFF_P_``
     - 1
     - 1
     - 1.139
     - 1.139
     - no
   * - ``stage1_left_slope[8]$_DFF_P_``
     - 2
     - 2
     - 1.142
     - 1.142
     - no
   * - ``stage1_left_slope[3]$_DFF_P_``
     - 7
     - 7
     - 1.187
     - 1.187
     - no
   * - ``stage1_left_height[8]$_DFF_P_``
     - 3
     - 3
     - 1.283
     - 1.283
     - no
   * - ``stage1_right_slope[12]$_DFF_P_``
     - 7
     - 7
     - 1.434
     - 1.434
     - no
