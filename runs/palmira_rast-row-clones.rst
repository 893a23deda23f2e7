Row-setup clones of palmira_rast
================================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``u_feeder.g_tile*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 704 candidates, 0 were cloned. The worst
slack of the level was 0.335 ns before the stage and is 0.335 ns after it.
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
   * - ``u_feeder.g_tile[0].entry_data[1]$_DFF_P_``
     - 1
     - 1
     - 2.764
     - 2.764
     - no
   * - ``u_feeder.g_tile[0].left_inverse[3]$_DFF_P_``
     - 1
     - 1
     - 2.789
     - 2.789
     - no
   * - ``u_feeder.g_tile[0].right_inverse[6]$_DFF_P_``
     - 1
     - 1
     - 2.799
     - 2.799
     - no
   * - ``u_feeder.g_tile[0].right_offset[11]$_DFF_P_``
     - 1
     - 1
     - 2.862
     - 2.862
     - no
   * - ``u_feeder.g_tile[3].right_offset[19]$_DFF_P_``
     - 1
     - 1
     - 3.377
     - 3.377
     - no
   * - ``u_feeder.g_tile[3].left_slope[5]$_DFF_P_``
     - 1
     - 1
     - 3.405
     - 3.405
     - no
   * - ``u_feeder.g_tile[3].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.517
     - 4.517
     - no
   * - ``u_feeder.g_tile[0].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.563
     - 4.563
     - no
   * - ``u_feeder.g_tile[0].height[2]$_DFF_P_``
     - 1
     - 1
     - 4.574
     - 4.574
     - no
   * - ``u_feeder.g_tile[0].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.601
     - 4.601
     - no
   * - ``u_feeder.g_tile[0].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.681
     - 4.681
     - no
   * - ``u_feeder.g_tile[3].command_bank$_DFF_P_``
     - 1
     - 1
     - 4.685
     - 4.685
     - no
   * - ``u_feeder.g_tile[2].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.692
     - 4.692
     - no
   * - ``u_feeder.g_tile[1].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.692
     - 4.692
     - no
   * - ``u_feeder.g_tile[3].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.705
     - 4.705
     - no
   * - ``u_feeder.g_tile[0].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.709
     - 4.709
     - no
   * - ``u_feeder.g_tile[0].addr[0]$_DFF_P_``
     - 1
     - 1
     - 4.756
     - 4.756
     - no
   * - ``u_feeder.g_tile[3].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.758
     - 4.758
     - no
   * - ``u_feeder.g_tile[1].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.761
     - 4.761
     - no
   * - ``u_feeder.g_tile[2].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.769
     - 4.769
     - no
   * - ``u_feeder.g_tile[3].addr[2]$_DFF_P_``
     - 1
     - 1
     - 4.811
     - 4.811
     - no
   * - ``u_feeder.g_tile[2].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.813
     - 4.813
     - no
   * - ``u_feeder.g_tile[3].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.824
     - 4.824
     - no
   * - ``u_feeder.g_tile[1].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.825
     - 4.825
     - no
   * - ``u_feeder.g_tile[0].hold$_DFF_P_``
     - 1
     - 1
     - 4.842
     - 4.842
     - no
   * - ``u_feeder.g_tile[0].kind[0]$_DFF_P_``
     - 1
     - 1
     - 4.847
     - 4.847
     - no
   * - ``u_feeder.g_tile[3].height[2]$_DFF_P_``
     - 1
     - 1
     - 4.849
     - 4.849
     - no
   * - ``u_feeder.g_tile[0].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.862
     - 4.862
     - no
   * - ``u_feeder.g_tile[0].tag[0]$_DFF_P_``
     - 1
     - 1
     - 4.869
     - 4.869
     - no
   * - ``u_feeder.g_tile[0].command_bank$_DFF_P_``
     - 1
     - 1
     - 4.869
     - 4.869
     - no
   * - ``u_feeder.g_tile[0].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.874
     - 4.874
     - no
   * - ``u_feeder.g_tile[0].height[5]$_DFF_P_``
     - 1
     - 1
     - 4.875
     - 4.875
     - no
   * - ``u_feeder.g_tile[1].command_bank$_DFF_P_``
     - 1
     - 1
     - 4.886
     - 4.886
     - no
   * - ``u_feeder.g_tile[1].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.891
     - 4.891
     - no
   * - ``u_feeder.g_tile[0].height[3]$_DFF_P_``
     - 1
     - 1
     - 4.895
     - 4.895
     - no
   * - ``u_feeder.g_tile[0].height[8]$_DFF_P_``
     - 1
     - 1
     - 4.897
     - 4.897
     - no
   * - ``u_feeder.g_tile[2].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.901
     - 4.901
     - no
   * - ``u_feeder.g_tile[2].command_bank$_DFF_P_``
     - 1
     - 1
     - 4.908
     - 4.908
     - no
   * - ``u_feeder.g_tile[2].entry_data[5]$_DFF_P_``
     - 1
     - 1
     - 4.945
     - 4.945
     - no
   * - ``u_feeder.g_tile[2].entry_data[6]$_DFF_P_``
     - 1
     - 1
     - 4.945
     - 4.945
     - no
