Row-setup clones of palmira_rast_160
====================================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``u_feeder.g_tile*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 704 candidates, 0 were cloned. The worst
slack of the level was -0.236 ns before the stage and is -0.236 ns after it.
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
   * - ``u_feeder.g_tile[0].entry_data[6]$_DFF_P_``
     - 1
     - 1
     - 2.103
     - 2.103
     - no
   * - ``u_feeder.g_tile[0].left_inverse[4]$_DFF_P_``
     - 1
     - 1
     - 2.162
     - 2.162
     - no
   * - ``u_feeder.g_tile[0].left_inverse[16]$_DFF_P_``
     - 1
     - 1
     - 2.174
     - 2.174
     - no
   * - ``u_feeder.g_tile[0].right_inverse[2]$_DFF_P_``
     - 1
     - 1
     - 2.203
     - 2.203
     - no
   * - ``u_feeder.g_tile[3].right_offset[25]$_DFF_P_``
     - 1
     - 1
     - 2.747
     - 2.747
     - no
   * - ``u_feeder.g_tile[3].left_offset[18]$_DFF_P_``
     - 1
     - 1
     - 2.848
     - 2.848
     - no
   * - ``u_feeder.g_tile[3].right_offset[24]$_DFF_P_``
     - 1
     - 1
     - 4.008
     - 4.008
     - no
   * - ``u_feeder.g_tile[3].addr[2]$_DFF_P_``
     - 1
     - 1
     - 4.046
     - 4.046
     - no
   * - ``u_feeder.g_tile[0].addr[2]$_DFF_P_``
     - 1
     - 1
     - 4.082
     - 4.082
     - no
   * - ``u_feeder.g_tile[0].height[5]$_DFF_P_``
     - 1
     - 1
     - 4.096
     - 4.096
     - no
   * - ``u_feeder.g_tile[1].height[5]$_DFF_P_``
     - 1
     - 1
     - 4.131
     - 4.131
     - no
   * - ``u_feeder.g_tile[3].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.133
     - 4.133
     - no
   * - ``u_feeder.g_tile[3].right_shift[1]$_DFF_P_``
     - 1
     - 1
     - 4.145
     - 4.145
     - no
   * - ``u_feeder.g_tile[1].addr[2]$_DFF_P_``
     - 1
     - 1
     - 4.146
     - 4.146
     - no
   * - ``u_feeder.g_tile[1].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.148
     - 4.148
     - no
   * - ``u_feeder.g_tile[2].addr[2]$_DFF_P_``
     - 1
     - 1
     - 4.149
     - 4.149
     - no
   * - ``u_feeder.g_tile[2].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.155
     - 4.155
     - no
   * - ``u_feeder.g_tile[2].height[5]$_DFF_P_``
     - 1
     - 1
     - 4.162
     - 4.162
     - no
   * - ``u_feeder.g_tile[2].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.164
     - 4.164
     - no
   * - ``u_feeder.g_tile[3].height[5]$_DFF_P_``
     - 1
     - 1
     - 4.180
     - 4.180
     - no
   * - ``u_feeder.g_tile[1].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.193
     - 4.193
     - no
   * - ``u_feeder.g_tile[3].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.210
     - 4.210
     - no
   * - ``u_feeder.g_tile[0].left_offset[0]$_DFF_P_``
     - 1
     - 1
     - 4.223
     - 4.223
     - no
   * - ``u_feeder.g_tile[0].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.239
     - 4.239
     - no
   * - ``u_feeder.g_tile[0].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.249
     - 4.249
     - no
   * - ``u_feeder.g_tile[0].entry_data[0]$_DFF_P_``
     - 1
     - 1
     - 4.267
     - 4.267
     - no
   * - ``u_feeder.g_tile[3].right_inverse[3]$_DFF_P_``
     - 1
     - 1
     - 4.283
     - 4.283
     - no
   * - ``u_feeder.g_tile[3].right_inverse[2]$_DFF_P_``
     - 1
     - 1
     - 4.290
     - 4.290
     - no
   * - ``u_feeder.g_tile[0].right_slope[2]$_DFF_P_``
     - 1
     - 1
     - 4.291
     - 4.291
     - no
   * - ``u_feeder.g_tile[0].tag[5]$_DFF_P_``
     - 1
     - 1
     - 4.303
     - 4.303
     - no
   * - ``u_feeder.g_tile[0].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.305
     - 4.305
     - no
   * - ``u_feeder.g_tile[3].right_inverse[5]$_DFF_P_``
     - 1
     - 1
     - 4.309
     - 4.309
     - no
   * - ``u_feeder.g_tile[0].right_shift[1]$_DFF_P_``
     - 1
     - 1
     - 4.312
     - 4.312
     - no
   * - ``u_feeder.g_tile[2].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.341
     - 4.341
     - no
   * - ``u_feeder.g_tile[1].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.348
     - 4.348
     - no
   * - ``u_feeder.g_tile[3].left_inverse[4]$_DFF_P_``
     - 1
     - 1
     - 4.350
     - 4.350
     - no
   * - ``u_feeder.g_tile[3].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.352
     - 4.352
     - no
   * - ``u_feeder.g_tile[3].right_inverse[11]$_DFF_P_``
     - 1
     - 1
     - 4.355
     - 4.355
     - no
   * - ``u_feeder.g_tile[0].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.356
     - 4.356
     - no
   * - ``u_feeder.g_tile[0].kind[0]$_DFF_P_``
     - 1
     - 1
     - 4.360
     - 4.360
     - no
