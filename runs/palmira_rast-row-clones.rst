Row-setup clones of palmira_rast
================================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``u_feeder.g_tile*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 704 candidates, 0 were cloned. The worst
slack of the level was 0.321 ns before the stage and is 0.321 ns after it.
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
   * - ``u_feeder.g_tile[0].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.391
     - 4.391
     - no
   * - ``u_feeder.g_tile[3].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.432
     - 4.432
     - no
   * - ``u_feeder.g_tile[0].entry_data[3]$_DFF_P_``
     - 1
     - 1
     - 4.612
     - 4.612
     - no
   * - ``u_feeder.g_tile[3].addr[0]$_DFF_P_``
     - 1
     - 1
     - 4.620
     - 4.620
     - no
   * - ``u_feeder.g_tile[3].command_bank$_DFF_P_``
     - 1
     - 1
     - 4.627
     - 4.627
     - no
   * - ``u_feeder.g_tile[1].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.640
     - 4.640
     - no
   * - ``u_feeder.g_tile[2].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.657
     - 4.657
     - no
   * - ``u_feeder.g_tile[0].height[3]$_DFF_P_``
     - 1
     - 1
     - 4.705
     - 4.705
     - no
   * - ``u_feeder.g_tile[2].entry_data[3]$_DFF_P_``
     - 1
     - 1
     - 4.716
     - 4.716
     - no
   * - ``u_feeder.g_tile[1].entry_data[3]$_DFF_P_``
     - 1
     - 1
     - 4.740
     - 4.740
     - no
   * - ``u_feeder.g_tile[3].entry_data[3]$_DFF_P_``
     - 1
     - 1
     - 4.740
     - 4.740
     - no
   * - ``u_feeder.g_tile[2].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.744
     - 4.744
     - no
   * - ``u_feeder.g_tile[1].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.747
     - 4.747
     - no
   * - ``u_feeder.g_tile[3].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.749
     - 4.749
     - no
   * - ``u_feeder.g_tile[0].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.763
     - 4.763
     - no
   * - ``u_feeder.g_tile[0].entry_data[1]$_DFF_P_``
     - 1
     - 1
     - 4.767
     - 4.767
     - no
   * - ``u_feeder.g_tile[2].entry_data[1]$_DFF_P_``
     - 1
     - 1
     - 4.787
     - 4.787
     - no
   * - ``u_feeder.g_tile[3].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.796
     - 4.796
     - no
   * - ``u_feeder.g_tile[3].height[2]$_DFF_P_``
     - 1
     - 1
     - 4.802
     - 4.802
     - no
   * - ``u_feeder.g_tile[3].height[1]$_DFF_P_``
     - 1
     - 1
     - 4.805
     - 4.805
     - no
   * - ``u_feeder.g_tile[0].height[7]$_DFF_P_``
     - 1
     - 1
     - 4.811
     - 4.811
     - no
   * - ``u_feeder.g_tile[0].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.820
     - 4.820
     - no
   * - ``u_feeder.g_tile[2].tag[0]$_DFF_P_``
     - 1
     - 1
     - 4.824
     - 4.824
     - no
   * - ``u_feeder.g_tile[1].command_bank$_DFF_P_``
     - 1
     - 1
     - 4.835
     - 4.835
     - no
   * - ``u_feeder.g_tile[3].add$_DFF_P_``
     - 1
     - 1
     - 4.836
     - 4.836
     - no
   * - ``u_feeder.g_tile[3].tag[0]$_DFF_P_``
     - 1
     - 1
     - 4.837
     - 4.837
     - no
   * - ``u_feeder.g_tile[1].entry_data[6]$_DFF_P_``
     - 1
     - 1
     - 4.841
     - 4.841
     - no
   * - ``u_feeder.g_tile[0].height[6]$_DFF_P_``
     - 1
     - 1
     - 4.843
     - 4.843
     - no
   * - ``u_feeder.g_tile[1].tag[0]$_DFF_P_``
     - 1
     - 1
     - 4.844
     - 4.844
     - no
   * - ``u_feeder.g_tile[0].command_bank$_DFF_P_``
     - 1
     - 1
     - 4.846
     - 4.846
     - no
   * - ``u_feeder.g_tile[3].entry_data[6]$_DFF_P_``
     - 1
     - 1
     - 4.849
     - 4.849
     - no
   * - ``u_feeder.g_tile[0].entry_data[6]$_DFF_P_``
     - 1
     - 1
     - 4.850
     - 4.850
     - no
   * - ``u_feeder.g_tile[2].entry_data[6]$_DFF_P_``
     - 1
     - 1
     - 4.851
     - 4.851
     - no
   * - ``u_feeder.g_tile[2].entry_data[5]$_DFF_P_``
     - 1
     - 1
     - 4.853
     - 4.853
     - no
   * - ``u_feeder.g_tile[2].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.854
     - 4.854
     - no
   * - ``u_feeder.g_tile[0].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.857
     - 4.857
     - no
   * - ``u_feeder.g_tile[0].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.859
     - 4.859
     - no
   * - ``u_feeder.g_tile[2].addr[0]$_DFF_P_``
     - 1
     - 1
     - 4.862
     - 4.862
     - no
   * - ``u_feeder.g_tile[0].entry_data[5]$_DFF_P_``
     - 1
     - 1
     - 4.864
     - 4.864
     - no
   * - ``u_feeder.g_tile[0].tag[0]$_DFF_P_``
     - 1
     - 1
     - 4.866
     - 4.866
     - no
