Row-setup clones of raster_tile
===============================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``stage1_*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 194 candidates, 0 were cloned. The worst
slack of the level was 0.551 ns before the stage and is 0.551 ns after it.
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
     - 0.602
     - 0.602
     - no
   * - ``stage1_left_height[2]$_DFF_P_``
     - 4
     - 4
     - 0.626
     - 0.626
     - no
   * - ``stage1_right_height[1]$_DFF_P_``
     - 4
     - 4
     - 0.645
     - 0.645
     - no
   * - ``stage1_left_height[0]$_DFF_P_``
     - 5
     - 5
     - 0.660
     - 0.660
     - no
   * - ``stage1_right_slope[4]$_DFF_P_``
     - 4
     - 4
     - 0.671
     - 0.671
     - no
   * - ``stage1_left_height[1]$_DFF_P_``
     - 7
     - 7
     - 0.691
     - 0.691
     - no
   * - ``stage1_right_height[2]$_DFF_P_``
     - 4
     - 4
     - 0.697
     - 0.697
     - no
   * - ``stage1_left_height[3]$_DFF_P_``
     - 6
     - 6
     - 0.704
     - 0.704
     - no
   * - ``stage1_right_height[3]$_DFF_P_``
     - 6
     - 6
     - 0.789
     - 0.789
     - no
   * - ``stage1_left_slope[0]$_DFF_P_``
     - 3
     - 3
     - 0.792
     - 0.792
     - no
   * - ``stage1_right_height[5]$_DFF_P_``
     - 4
     - 4
     - 0.793
     - 0.793
     - no
   * - ``stage1_right_slope[0]$_DFF_P_``
     - 3
     - 3
     - 0.815
     - 0.815
     - no
   * - ``stage1_right_height[4]$_DFF_P_``
     - 4
     - 4
     - 0.816
     - 0.816
     - no
   * - ``stage1_left_height[5]$_DFF_P_``
     - 4
     - 4
     - 0.829
     - 0.829
     - no
   * - ``stage1_right_slope[5]$_DFF_P_``
     - 5
     - 5
     - 0.886
     - 0.886
     - no
   * - ``stage1_left_height[4]$_DFF_P_``
     - 3
     - 3
     - 0.887
     - 0.887
     - no
   * - ``stage1_left_slope[4]$_DFF_P_``
     - 4
     - 4
     - 0.903
     - 0.903
     - no
   * - ``stage1_right_slope[9]$_DFF_P_``
     - 7
     - 7
     - 0.918
     - 0.918
     - no
   * - ``stage1_right_slope[3]$_DFF_P_``
     - 7
     - 7
     - 0.928
     - 0.928
     - no
   * - ``stage1_right_slope[2]$_DFF_P_``
     - 3
     - 3
     - 0.944
     - 0.944
     - no
   * - ``stage1_left_height[7]$_DFF_P_``
     - 4
     - 4
     - 0.948
     - 0.948
     - no
   * - ``stage1_right_slope[8]$_DFF_P_``
     - 4
     - 4
     - 0.985
     - 0.985
     - no
   * - ``stage1_left_slope[1]$_DFF_P_``
     - 4
     - 4
     - 0.988
     - 0.988
     - no
   * - ``stage1_left_slope[2]$_DFF_P_``
     - 5
     - 5
     - 1.008
     - 1.008
     - no
   * - ``stage1_right_slope[7]$_DFF_P_``
     - 4
     - 4
     - 1.015
     - 1.015
     - no
   * - ``stage1_left_height[6]$_DFF_P_``
     - 3
     - 3
     - 1.015
     - 1.015
     - no
   * - ``stage1_left_slope[5]$_DFF_P_``
     - 5
     - 5
     - 1.017
     - 1.017
     - no
   * - ``stage1_right_height[6]$_DFF_P_``
     - 4
     - 4
     - 1.031
     - 1.031
     - no
   * - ``stage1_right_slope[6]$_DFF_P_``
     - 7
     - 7
     - 1.058
     - 1.058
     - no
   * - ``stage1_right_slope[1]$_DFF_P_``
     - 5
     - 5
     - 1.063
     - 1.063
     - no
   * - ``stage1_left_slope[7]$_DFF_P_``
     - 4
     - 4
     - 1.085
     - 1.085
     - no
   * - ``stage1_left_slope[6]$_DFF_P_``
     - 3
     - 3
     - 1.106
     - 1.106
     - no
   * - ``stage1_left_slope[10]$_DFF_P_``
     - 7
     - 7
     - 1.128
     - 1.128
     - no
   * - ``stage1_left_slope[9]$_DFF_P_``
     - 1
     - 1
     - 1.150
     - 1.150
     - no
   * - ``stage1_left_slope[8]$_DFF_P_``
     - 2
     - 2
     - 1.154
     - 1.154
     - no
   * - ``stage1_left_slope[3]$_DFF_P_``
     - 7
     - 7
     - 1.223
     - 1.223
     - no
   * - ``stage1_left_height[8]$_DFF_P_``
     - 3
     - 3
     - 1.334
     - 1.334
     - no
   * - ``stage1_right_height[7]$_DFF_P_``
     - 5
     - 5
     - 1.361
     - 1.361
     - no
   * - ``stage1_right_height[8]$_DFF_P_``
     - 2
     - 2
     - 1.457
     - 1.457
     - no
   * - ``stage1_right_slope[12]$_DFF_P_``
     - 7
     - 7
     - 1.474
     - 1.474
     - no
