Row-setup clones of palmira_rast
================================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``u_feeder.g_tile*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 704 candidates, 0 were cloned. The worst
slack of the level was 0.374 ns before the stage and is 0.374 ns after it.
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
   * - ``u_feeder.g_tile[0].tag[0]$_DFF_P_``
     - 1
     - 1
     - 2.763
     - 2.763
     - no
   * - ``u_feeder.g_tile[0].left_inverse[18]$_DFF_P_``
     - 1
     - 1
     - 2.804
     - 2.804
     - no
   * - ``u_feeder.g_tile[0].left_inverse[3]$_DFF_P_``
     - 1
     - 1
     - 2.810
     - 2.810
     - no
   * - ``u_feeder.g_tile[0].right_offset[11]$_DFF_P_``
     - 1
     - 1
     - 2.843
     - 2.843
     - no
   * - ``u_feeder.g_tile[3].height[0]$_DFF_P_``
     - 1
     - 1
     - 3.365
     - 3.365
     - no
   * - ``u_feeder.g_tile[3].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.571
     - 4.571
     - no
   * - ``u_feeder.g_tile[0].entry_data[3]$_DFF_P_``
     - 1
     - 1
     - 4.634
     - 4.634
     - no
   * - ``u_feeder.g_tile[0].height[3]$_DFF_P_``
     - 1
     - 1
     - 4.723
     - 4.723
     - no
   * - ``u_feeder.g_tile[0].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.749
     - 4.749
     - no
   * - ``u_feeder.g_tile[0].addr[0]$_DFF_P_``
     - 1
     - 1
     - 4.774
     - 4.774
     - no
   * - ``u_feeder.g_tile[1].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.825
     - 4.825
     - no
   * - ``u_feeder.g_tile[2].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.830
     - 4.830
     - no
   * - ``u_feeder.g_tile[3].height[1]$_DFF_P_``
     - 1
     - 1
     - 4.831
     - 4.831
     - no
   * - ``u_feeder.g_tile[0].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.846
     - 4.846
     - no
   * - ``u_feeder.g_tile[0].kind[1]$_DFF_P_``
     - 1
     - 1
     - 4.848
     - 4.848
     - no
   * - ``u_feeder.g_tile[0].entry_data[0]$_DFF_P_``
     - 1
     - 1
     - 4.854
     - 4.854
     - no
   * - ``u_feeder.g_tile[0].entry_data[1]$_DFF_P_``
     - 1
     - 1
     - 4.874
     - 4.874
     - no
   * - ``u_feeder.g_tile[3].entry_data[3]$_DFF_P_``
     - 1
     - 1
     - 4.879
     - 4.879
     - no
   * - ``u_feeder.g_tile[0].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.890
     - 4.890
     - no
   * - ``u_feeder.g_tile[3].command_bank$_DFF_P_``
     - 1
     - 1
     - 4.897
     - 4.897
     - no
   * - ``u_feeder.g_tile[1].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.898
     - 4.898
     - no
   * - ``u_feeder.g_tile[3].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.903
     - 4.903
     - no
   * - ``u_feeder.g_tile[1].entry_data[6]$_DFF_P_``
     - 1
     - 1
     - 4.911
     - 4.911
     - no
   * - ``u_feeder.g_tile[1].entry_data[3]$_DFF_P_``
     - 1
     - 1
     - 4.914
     - 4.914
     - no
   * - ``u_feeder.g_tile[2].entry_data[6]$_DFF_P_``
     - 1
     - 1
     - 4.915
     - 4.915
     - no
   * - ``u_feeder.g_tile[0].entry_data[6]$_DFF_P_``
     - 1
     - 1
     - 4.915
     - 4.915
     - no
   * - ``u_feeder.g_tile[2].entry_data[3]$_DFF_P_``
     - 1
     - 1
     - 4.924
     - 4.924
     - no
   * - ``u_feeder.g_tile[0].height[7]$_DFF_P_``
     - 1
     - 1
     - 4.928
     - 4.928
     - no
   * - ``u_feeder.g_tile[2].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.929
     - 4.929
     - no
   * - ``u_feeder.g_tile[3].height[5]$_DFF_P_``
     - 1
     - 1
     - 4.949
     - 4.949
     - no
   * - ``u_feeder.g_tile[3].height[6]$_DFF_P_``
     - 1
     - 1
     - 4.950
     - 4.950
     - no
   * - ``u_feeder.g_tile[3].height[2]$_DFF_P_``
     - 1
     - 1
     - 4.952
     - 4.952
     - no
   * - ``u_feeder.g_tile[3].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.959
     - 4.959
     - no
   * - ``u_feeder.g_tile[3].entry_data[6]$_DFF_P_``
     - 1
     - 1
     - 4.967
     - 4.967
     - no
   * - ``u_feeder.g_tile[0].height[1]$_DFF_P_``
     - 1
     - 1
     - 4.969
     - 4.969
     - no
   * - ``u_feeder.g_tile[3].height[7]$_DFF_P_``
     - 1
     - 1
     - 4.977
     - 4.977
     - no
   * - ``u_feeder.g_tile[3].entry_data[5]$_DFF_P_``
     - 1
     - 1
     - 4.987
     - 4.987
     - no
   * - ``u_feeder.g_tile[3].height[4]$_DFF_P_``
     - 1
     - 1
     - 4.988
     - 4.988
     - no
   * - ``u_feeder.g_tile[1].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.993
     - 4.993
     - no
   * - ``u_feeder.g_tile[1].entry_data[5]$_DFF_P_``
     - 1
     - 1
     - 4.995
     - 4.995
     - no
