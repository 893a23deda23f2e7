Row-setup clones of palmira_rast
================================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``u_feeder.g_tile*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 704 candidates, 0 were cloned. The worst
slack of the level was 0.685 ns before the stage and is 0.685 ns after it.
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
   * - ``u_feeder.g_tile[0].height[8]$_DFF_P_``
     - 1
     - 1
     - 4.670
     - 4.670
     - no
   * - ``u_feeder.g_tile[3].height[4]$_DFF_P_``
     - 1
     - 1
     - 4.706
     - 4.706
     - no
   * - ``u_feeder.g_tile[0].height[4]$_DFF_P_``
     - 1
     - 1
     - 4.744
     - 4.744
     - no
   * - ``u_feeder.g_tile[0].height[6]$_DFF_P_``
     - 1
     - 1
     - 4.760
     - 4.760
     - no
   * - ``u_feeder.g_tile[0].right_inverse[18]$_DFF_P_``
     - 1
     - 1
     - 4.788
     - 4.788
     - no
   * - ``u_feeder.g_tile[3].height[8]$_DFF_P_``
     - 1
     - 1
     - 4.834
     - 4.834
     - no
   * - ``u_feeder.g_tile[3].right_offset[25]$_DFF_P_``
     - 1
     - 1
     - 4.837
     - 4.837
     - no
   * - ``u_feeder.g_tile[0].height[0]$_DFF_P_``
     - 1
     - 1
     - 4.899
     - 4.899
     - no
   * - ``u_feeder.g_tile[3].left_inverse[3]$_DFF_P_``
     - 1
     - 1
     - 4.905
     - 4.905
     - no
   * - ``u_feeder.g_tile[0].left_slope[14]$_DFF_P_``
     - 1
     - 1
     - 4.927
     - 4.927
     - no
   * - ``u_feeder.g_tile[2].height[8]$_DFF_P_``
     - 1
     - 1
     - 4.928
     - 4.928
     - no
   * - ``u_feeder.g_tile[0].left_slope[10]$_DFF_P_``
     - 1
     - 1
     - 4.930
     - 4.930
     - no
   * - ``u_feeder.g_tile[1].height[8]$_DFF_P_``
     - 1
     - 1
     - 4.930
     - 4.930
     - no
   * - ``u_feeder.g_tile[2].height[4]$_DFF_P_``
     - 1
     - 1
     - 4.935
     - 4.935
     - no
   * - ``u_feeder.g_tile[3].left_offset[25]$_DFF_P_``
     - 1
     - 1
     - 4.936
     - 4.936
     - no
   * - ``u_feeder.g_tile[3].left_offset[13]$_DFF_P_``
     - 1
     - 1
     - 4.948
     - 4.948
     - no
   * - ``u_feeder.g_tile[1].height[4]$_DFF_P_``
     - 1
     - 1
     - 4.951
     - 4.951
     - no
   * - ``u_feeder.g_tile[3].height[2]$_DFF_P_``
     - 1
     - 1
     - 4.952
     - 4.952
     - no
   * - ``u_feeder.g_tile[0].left_inverse[4]$_DFF_P_``
     - 1
     - 1
     - 4.955
     - 4.955
     - no
   * - ``u_feeder.g_tile[0].left_slope[8]$_DFF_P_``
     - 1
     - 1
     - 4.957
     - 4.957
     - no
   * - ``u_feeder.g_tile[3].left_shift[0]$_DFF_P_``
     - 1
     - 1
     - 4.961
     - 4.961
     - no
   * - ``u_feeder.g_tile[0].left_slope[3]$_DFF_P_``
     - 1
     - 1
     - 4.973
     - 4.973
     - no
   * - ``u_feeder.g_tile[0].right_offset[25]$_DFF_P_``
     - 1
     - 1
     - 4.974
     - 4.974
     - no
   * - ``u_feeder.g_tile[1].right_offset[25]$_DFF_P_``
     - 1
     - 1
     - 4.974
     - 4.974
     - no
   * - ``u_feeder.g_tile[3].height[5]$_DFF_P_``
     - 1
     - 1
     - 4.975
     - 4.975
     - no
   * - ``u_feeder.g_tile[3].right_offset[11]$_DFF_P_``
     - 1
     - 1
     - 4.976
     - 4.976
     - no
   * - ``u_feeder.g_tile[0].left_slope[13]$_DFF_P_``
     - 1
     - 1
     - 4.980
     - 4.980
     - no
   * - ``u_feeder.g_tile[3].addr[2]$_DFF_P_``
     - 1
     - 1
     - 4.982
     - 4.982
     - no
   * - ``u_feeder.g_tile[0].right_slope[1]$_DFF_P_``
     - 1
     - 1
     - 4.983
     - 4.983
     - no
   * - ``u_feeder.g_tile[0].entry_data[7]$_DFF_P_``
     - 1
     - 1
     - 4.990
     - 4.990
     - no
   * - ``u_feeder.g_tile[3].left_offset[0]$_DFF_P_``
     - 1
     - 1
     - 4.991
     - 4.991
     - no
   * - ``u_feeder.g_tile[2].right_offset[25]$_DFF_P_``
     - 1
     - 1
     - 4.991
     - 4.991
     - no
   * - ``u_feeder.g_tile[2].entry_data[5]$_DFF_P_``
     - 1
     - 1
     - 4.992
     - 4.992
     - no
   * - ``u_feeder.g_tile[3].left_offset[18]$_DFF_P_``
     - 1
     - 1
     - 4.993
     - 4.993
     - no
   * - ``u_feeder.g_tile[3].left_offset[24]$_DFF_P_``
     - 1
     - 1
     - 4.993
     - 4.993
     - no
   * - ``u_feeder.g_tile[3].left_inverse[14]$_DFF_P_``
     - 1
     - 1
     - 4.993
     - 4.993
     - no
   * - ``u_feeder.g_tile[0].hold$_DFF_P_``
     - 1
     - 1
     - 4.996
     - 4.996
     - no
   * - ``u_feeder.g_tile[0].tag[4]$_DFF_P_``
     - 1
     - 1
     - 5.000
     - 5.000
     - no
   * - ``u_feeder.g_tile[0].height[1]$_DFF_P_``
     - 1
     - 1
     - 5.000
     - 5.000
     - no
   * - ``u_feeder.g_tile[0].left_offset[24]$_DFF_P_``
     - 1
     - 1
     - 5.003
     - 5.003
     - no
