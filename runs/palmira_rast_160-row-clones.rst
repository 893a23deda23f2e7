Row-setup clones of palmira_rast_160
====================================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``u_feeder.g_tile*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 704 candidates, 0 were cloned. The worst
slack of the level was -0.335 ns before the stage and is -0.335 ns after it.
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
   * - ``u_feeder.g_tile[3].addr[4]$_DFF_P_``
     - 1
     - 1
     - 3.831
     - 3.831
     - no
   * - ``u_feeder.g_tile[3].addr[5]$_DFF_P_``
     - 1
     - 1
     - 3.884
     - 3.884
     - no
   * - ``u_feeder.g_tile[0].addr[3]$_DFF_P_``
     - 1
     - 1
     - 3.892
     - 3.892
     - no
   * - ``u_feeder.g_tile[3].height[5]$_DFF_P_``
     - 1
     - 1
     - 3.904
     - 3.904
     - no
   * - ``u_feeder.g_tile[2].addr[4]$_DFF_P_``
     - 1
     - 1
     - 3.920
     - 3.920
     - no
   * - ``u_feeder.g_tile[2].addr[2]$_DFF_P_``
     - 1
     - 1
     - 3.935
     - 3.935
     - no
   * - ``u_feeder.g_tile[0].height[5]$_DFF_P_``
     - 1
     - 1
     - 3.939
     - 3.939
     - no
   * - ``u_feeder.g_tile[3].kind[0]$_DFF_P_``
     - 1
     - 1
     - 3.953
     - 3.953
     - no
   * - ``u_feeder.g_tile[0].entry_data[2]$_DFF_P_``
     - 1
     - 1
     - 3.960
     - 3.960
     - no
   * - ``u_feeder.g_tile[1].addr[4]$_DFF_P_``
     - 1
     - 1
     - 3.960
     - 3.960
     - no
   * - ``u_feeder.g_tile[1].addr[2]$_DFF_P_``
     - 1
     - 1
     - 3.974
     - 3.974
     - no
   * - ``u_feeder.g_tile[2].addr[5]$_DFF_P_``
     - 1
     - 1
     - 3.978
     - 3.978
     - no
   * - ``u_feeder.g_tile[2].height[5]$_DFF_P_``
     - 1
     - 1
     - 3.984
     - 3.984
     - no
   * - ``u_feeder.g_tile[1].height[5]$_DFF_P_``
     - 1
     - 1
     - 3.989
     - 3.989
     - no
   * - ``u_feeder.g_tile[3].addr[2]$_DFF_P_``
     - 1
     - 1
     - 3.991
     - 3.991
     - no
   * - ``u_feeder.g_tile[3].tag[0]$_DFF_P_``
     - 1
     - 1
     - 3.994
     - 3.994
     - no
   * - ``u_feeder.g_tile[1].addr[5]$_DFF_P_``
     - 1
     - 1
     - 3.995
     - 3.995
     - no
   * - ``u_feeder.g_tile[0].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.000
     - 4.000
     - no
   * - ``u_feeder.g_tile[0].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.001
     - 4.001
     - no
   * - ``u_feeder.g_tile[0].addr[2]$_DFF_P_``
     - 1
     - 1
     - 4.021
     - 4.021
     - no
   * - ``u_feeder.g_tile[0].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.029
     - 4.029
     - no
   * - ``u_feeder.g_tile[3].right_offset[26]$_DFF_P_``
     - 1
     - 1
     - 4.030
     - 4.030
     - no
   * - ``u_feeder.g_tile[0].entry_data[7]$_DFF_P_``
     - 1
     - 1
     - 4.037
     - 4.037
     - no
   * - ``u_feeder.g_tile[3].kind[1]$_DFF_P_``
     - 1
     - 1
     - 4.065
     - 4.065
     - no
   * - ``u_feeder.g_tile[0].height[4]$_DFF_P_``
     - 1
     - 1
     - 4.086
     - 4.086
     - no
   * - ``u_feeder.g_tile[0].entry_data[3]$_DFF_P_``
     - 1
     - 1
     - 4.093
     - 4.093
     - no
   * - ``u_feeder.g_tile[3].add$_DFF_P_``
     - 1
     - 1
     - 4.098
     - 4.098
     - no
   * - ``u_feeder.g_tile[3].height[4]$_DFF_P_``
     - 1
     - 1
     - 4.099
     - 4.099
     - no
   * - ``u_feeder.g_tile[0].kind[1]$_DFF_P_``
     - 1
     - 1
     - 4.107
     - 4.107
     - no
   * - ``u_feeder.g_tile[3].right_offset[24]$_DFF_P_``
     - 1
     - 1
     - 4.134
     - 4.134
     - no
   * - ``u_feeder.g_tile[3].left_inverse[9]$_DFF_P_``
     - 1
     - 1
     - 4.151
     - 4.151
     - no
   * - ``u_feeder.g_tile[0].kind[0]$_DFF_P_``
     - 1
     - 1
     - 4.155
     - 4.155
     - no
   * - ``u_feeder.g_tile[2].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.157
     - 4.157
     - no
   * - ``u_feeder.g_tile[2].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.162
     - 4.162
     - no
   * - ``u_feeder.g_tile[0].hold$_DFF_P_``
     - 1
     - 1
     - 4.162
     - 4.162
     - no
   * - ``u_feeder.g_tile[1].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.171
     - 4.171
     - no
   * - ``u_feeder.g_tile[3].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.174
     - 4.174
     - no
   * - ``u_feeder.g_tile[3].right_inverse[17]$_DFF_P_``
     - 1
     - 1
     - 4.191
     - 4.191
     - no
   * - ``u_feeder.g_tile[1].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.196
     - 4.196
     - no
   * - ``u_feeder.g_tile[3].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.200
     - 4.200
     - no
