Row-setup clones of palmira_rast
================================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``u_feeder.g_tile*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 704 candidates, 0 were cloned. The worst
slack of the level was 0.615 ns before the stage and is 0.615 ns after it.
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
   * - ``u_feeder.g_tile[0].entry_data[5]$_DFF_P_``
     - 1
     - 1
     - 2.000
     - 2.000
     - no
   * - ``u_feeder.g_tile[0].right_shift[1]$_DFF_P_``
     - 1
     - 1
     - 2.060
     - 2.060
     - no
   * - ``u_feeder.g_tile[0].left_inverse[15]$_DFF_P_``
     - 1
     - 1
     - 2.220
     - 2.220
     - no
   * - ``u_feeder.g_tile[0].right_offset[11]$_DFF_P_``
     - 0
     - 0
     - 2.376
     - 2.376
     - no
   * - ``u_feeder.g_tile[3].left_offset[26]$_DFF_P_``
     - 0
     - 0
     - 2.773
     - 2.773
     - no
   * - ``u_feeder.g_tile[3].right_shift[1]$_DFF_P_``
     - 0
     - 0
     - 2.885
     - 2.885
     - no
   * - ``u_feeder.g_tile[3].right_offset[16]$_DFF_P_``
     - 0
     - 0
     - 2.979
     - 2.979
     - no
   * - ``u_feeder.g_tile[3].height[4]$_DFF_P_``
     - 1
     - 1
     - 4.727
     - 4.727
     - no
   * - ``u_feeder.g_tile[0].height[8]$_DFF_P_``
     - 1
     - 1
     - 4.750
     - 4.750
     - no
   * - ``u_feeder.g_tile[3].right_offset[25]$_DFF_P_``
     - 1
     - 1
     - 4.794
     - 4.794
     - no
   * - ``u_feeder.g_tile[0].entry_data[6]$_DFF_P_``
     - 1
     - 1
     - 4.815
     - 4.815
     - no
   * - ``u_feeder.g_tile[0].height[1]$_DFF_P_``
     - 1
     - 1
     - 4.819
     - 4.819
     - no
   * - ``u_feeder.g_tile[0].left_shift[1]$_DFF_P_``
     - 1
     - 1
     - 4.829
     - 4.829
     - no
   * - ``u_feeder.g_tile[3].height[5]$_DFF_P_``
     - 1
     - 1
     - 4.838
     - 4.838
     - no
   * - ``u_feeder.g_tile[0].height[7]$_DFF_P_``
     - 1
     - 1
     - 4.842
     - 4.842
     - no
   * - ``u_feeder.g_tile[3].left_shift[0]$_DFF_P_``
     - 1
     - 1
     - 4.868
     - 4.868
     - no
   * - ``u_feeder.g_tile[3].right_offset[11]$_DFF_P_``
     - 1
     - 1
     - 4.884
     - 4.884
     - no
   * - ``u_feeder.g_tile[3].height[8]$_DFF_P_``
     - 1
     - 1
     - 4.890
     - 4.890
     - no
   * - ``u_feeder.g_tile[0].entry_data[3]$_DFF_P_``
     - 1
     - 1
     - 4.896
     - 4.896
     - no
   * - ``u_feeder.g_tile[3].left_inverse[2]$_DFF_P_``
     - 1
     - 1
     - 4.905
     - 4.905
     - no
   * - ``u_feeder.g_tile[1].height[4]$_DFF_P_``
     - 1
     - 1
     - 4.905
     - 4.905
     - no
   * - ``u_feeder.g_tile[2].height[4]$_DFF_P_``
     - 1
     - 1
     - 4.915
     - 4.915
     - no
   * - ``u_feeder.g_tile[0].left_slope[3]$_DFF_P_``
     - 1
     - 1
     - 4.915
     - 4.915
     - no
   * - ``u_feeder.g_tile[2].height[8]$_DFF_P_``
     - 1
     - 1
     - 4.923
     - 4.923
     - no
   * - ``u_feeder.g_tile[3].left_inverse[3]$_DFF_P_``
     - 1
     - 1
     - 4.940
     - 4.940
     - no
   * - ``u_feeder.g_tile[2].right_offset[25]$_DFF_P_``
     - 1
     - 1
     - 4.941
     - 4.941
     - no
   * - ``u_feeder.g_tile[1].height[8]$_DFF_P_``
     - 1
     - 1
     - 4.942
     - 4.942
     - no
   * - ``u_feeder.g_tile[0].right_shift[0]$_DFF_P_``
     - 1
     - 1
     - 4.942
     - 4.942
     - no
   * - ``u_feeder.g_tile[0].height[6]$_DFF_P_``
     - 1
     - 1
     - 4.944
     - 4.944
     - no
   * - ``u_feeder.g_tile[3].right_offset[26]$_DFF_P_``
     - 1
     - 1
     - 4.945
     - 4.945
     - no
   * - ``u_feeder.g_tile[0].height[4]$_DFF_P_``
     - 1
     - 1
     - 4.955
     - 4.955
     - no
   * - ``u_feeder.g_tile[3].height[2]$_DFF_P_``
     - 1
     - 1
     - 4.957
     - 4.957
     - no
   * - ``u_feeder.g_tile[3].left_offset[13]$_DFF_P_``
     - 1
     - 1
     - 4.959
     - 4.959
     - no
   * - ``u_feeder.g_tile[1].right_offset[25]$_DFF_P_``
     - 1
     - 1
     - 4.967
     - 4.967
     - no
   * - ``u_feeder.g_tile[3].left_offset[6]$_DFF_P_``
     - 1
     - 1
     - 4.972
     - 4.972
     - no
   * - ``u_feeder.g_tile[0].left_slope[7]$_DFF_P_``
     - 1
     - 1
     - 4.976
     - 4.976
     - no
   * - ``u_feeder.g_tile[0].right_offset[25]$_DFF_P_``
     - 1
     - 1
     - 4.979
     - 4.979
     - no
   * - ``u_feeder.g_tile[3].left_inverse[7]$_DFF_P_``
     - 1
     - 1
     - 4.980
     - 4.980
     - no
   * - ``u_feeder.g_tile[3].left_shift[3]$_DFF_P_``
     - 1
     - 1
     - 4.981
     - 4.981
     - no
   * - ``u_feeder.g_tile[3].left_offset[24]$_DFF_P_``
     - 1
     - 1
     - 4.986
     - 4.986
     - no
