Row-setup clones of palmira_rast
================================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``u_feeder.g_tile*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 704 candidates, 0 were cloned. The worst
slack of the level was 0.646 ns before the stage and is 0.646 ns after it.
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
   * - ``u_feeder.g_tile[3].command_bank$_DFF_P_``
     - 1
     - 1
     - 4.720
     - 4.720
     - no
   * - ``u_feeder.g_tile[3].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.767
     - 4.767
     - no
   * - ``u_feeder.g_tile[3].height[7]$_DFF_P_``
     - 1
     - 1
     - 4.783
     - 4.783
     - no
   * - ``u_feeder.g_tile[3].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.802
     - 4.802
     - no
   * - ``u_feeder.g_tile[2].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.809
     - 4.809
     - no
   * - ``u_feeder.g_tile[2].entry_data[1]$_DFF_P_``
     - 1
     - 1
     - 4.836
     - 4.836
     - no
   * - ``u_feeder.g_tile[0].height[7]$_DFF_P_``
     - 1
     - 1
     - 4.852
     - 4.852
     - no
   * - ``u_feeder.g_tile[3].height[0]$_DFF_P_``
     - 1
     - 1
     - 4.853
     - 4.853
     - no
   * - ``u_feeder.g_tile[3].height[1]$_DFF_P_``
     - 1
     - 1
     - 4.859
     - 4.859
     - no
   * - ``u_feeder.g_tile[3].height[6]$_DFF_P_``
     - 1
     - 1
     - 4.875
     - 4.875
     - no
   * - ``u_feeder.g_tile[0].tag[1]$_DFF_P_``
     - 1
     - 1
     - 4.891
     - 4.891
     - no
   * - ``u_feeder.g_tile[0].kind[1]$_DFF_P_``
     - 1
     - 1
     - 4.893
     - 4.893
     - no
   * - ``u_feeder.g_tile[3].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.897
     - 4.897
     - no
   * - ``u_feeder.g_tile[3].addr[2]$_DFF_P_``
     - 1
     - 1
     - 4.904
     - 4.904
     - no
   * - ``u_feeder.g_tile[0].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.912
     - 4.912
     - no
   * - ``u_feeder.g_tile[0].command_bank$_DFF_P_``
     - 1
     - 1
     - 4.917
     - 4.917
     - no
   * - ``u_feeder.g_tile[1].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.920
     - 4.920
     - no
   * - ``u_feeder.g_tile[3].right_shift[1]$_DFF_P_``
     - 1
     - 1
     - 4.929
     - 4.929
     - no
   * - ``u_feeder.g_tile[0].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.942
     - 4.942
     - no
   * - ``u_feeder.g_tile[0].entry_data[1]$_DFF_P_``
     - 1
     - 1
     - 4.957
     - 4.957
     - no
   * - ``u_feeder.g_tile[3].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.976
     - 4.976
     - no
   * - ``u_feeder.g_tile[1].entry_data[1]$_DFF_P_``
     - 1
     - 1
     - 4.994
     - 4.994
     - no
   * - ``u_feeder.g_tile[0].addr[4]$_DFF_P_``
     - 1
     - 1
     - 5.000
     - 5.000
     - no
   * - ``u_feeder.g_tile[3].entry_data[1]$_DFF_P_``
     - 1
     - 1
     - 5.001
     - 5.001
     - no
   * - ``u_feeder.g_tile[1].addr[6]$_DFF_P_``
     - 1
     - 1
     - 5.008
     - 5.008
     - no
   * - ``u_feeder.g_tile[1].addr[2]$_DFF_P_``
     - 1
     - 1
     - 5.009
     - 5.009
     - no
   * - ``u_feeder.g_tile[1].addr[7]$_DFF_P_``
     - 1
     - 1
     - 5.014
     - 5.014
     - no
   * - ``u_feeder.g_tile[0].right_shift[1]$_DFF_P_``
     - 1
     - 1
     - 5.016
     - 5.016
     - no
   * - ``u_feeder.g_tile[0].addr[2]$_DFF_P_``
     - 1
     - 1
     - 5.018
     - 5.018
     - no
   * - ``u_feeder.g_tile[0].addr[6]$_DFF_P_``
     - 1
     - 1
     - 5.018
     - 5.018
     - no
   * - ``u_feeder.g_tile[1].addr[5]$_DFF_P_``
     - 1
     - 1
     - 5.020
     - 5.020
     - no
   * - ``u_feeder.g_tile[3].addr[5]$_DFF_P_``
     - 1
     - 1
     - 5.024
     - 5.024
     - no
   * - ``u_feeder.g_tile[1].command_bank$_DFF_P_``
     - 1
     - 1
     - 5.026
     - 5.026
     - no
   * - ``u_feeder.g_tile[2].addr[6]$_DFF_P_``
     - 1
     - 1
     - 5.028
     - 5.028
     - no
   * - ``u_feeder.g_tile[1].addr[4]$_DFF_P_``
     - 1
     - 1
     - 5.030
     - 5.030
     - no
   * - ``u_feeder.g_tile[1].right_shift[1]$_DFF_P_``
     - 1
     - 1
     - 5.036
     - 5.036
     - no
   * - ``u_feeder.g_tile[2].addr[4]$_DFF_P_``
     - 1
     - 1
     - 5.047
     - 5.047
     - no
   * - ``u_feeder.g_tile[3].height[3]$_DFF_P_``
     - 1
     - 1
     - 5.047
     - 5.047
     - no
   * - ``u_feeder.g_tile[2].addr[5]$_DFF_P_``
     - 1
     - 1
     - 5.050
     - 5.050
     - no
   * - ``u_feeder.g_tile[1].height[7]$_DFF_P_``
     - 1
     - 1
     - 5.050
     - 5.050
     - no
