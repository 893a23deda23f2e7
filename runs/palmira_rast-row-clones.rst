Row-setup clones of palmira_rast
================================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``u_feeder.g_tile*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 704 candidates, 0 were cloned. The worst
slack of the level was 0.406 ns before the stage and is 0.406 ns after it.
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
   * - ``u_feeder.g_tile[0].left_inverse[8]$_DFF_P_``
     - 1
     - 1
     - 1.723
     - 1.723
     - no
   * - ``u_feeder.g_tile[0].left_offset[8]$_DFF_P_``
     - 0
     - 0
     - 2.253
     - 2.253
     - no
   * - ``u_feeder.g_tile[0].entry_data[5]$_DFF_P_``
     - 0
     - 0
     - 2.390
     - 2.390
     - no
   * - ``u_feeder.g_tile[0].right_shift[0]$_DFF_P_``
     - 0
     - 0
     - 2.698
     - 2.698
     - no
   * - ``u_feeder.g_tile[3].right_offset[8]$_DFF_P_``
     - 1
     - 1
     - 2.979
     - 2.979
     - no
   * - ``u_feeder.g_tile[3].left_offset[4]$_DFF_P_``
     - 1
     - 1
     - 2.984
     - 2.984
     - no
   * - ``u_feeder.g_tile[3].right_offset[21]$_DFF_P_``
     - 1
     - 1
     - 2.988
     - 2.988
     - no
   * - ``u_feeder.g_tile[3].addr[0]$_DFF_P_``
     - 1
     - 1
     - 4.616
     - 4.616
     - no
   * - ``u_feeder.g_tile[3].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.672
     - 4.672
     - no
   * - ``u_feeder.g_tile[2].addr[0]$_DFF_P_``
     - 1
     - 1
     - 4.676
     - 4.676
     - no
   * - ``u_feeder.g_tile[0].addr[0]$_DFF_P_``
     - 1
     - 1
     - 4.683
     - 4.683
     - no
   * - ``u_feeder.g_tile[0].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.696
     - 4.696
     - no
   * - ``u_feeder.g_tile[3].command_bank$_DFF_P_``
     - 1
     - 1
     - 4.727
     - 4.727
     - no
   * - ``u_feeder.g_tile[3].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.737
     - 4.737
     - no
   * - ``u_feeder.g_tile[3].add$_DFF_P_``
     - 1
     - 1
     - 4.781
     - 4.781
     - no
   * - ``u_feeder.g_tile[0].right_shift[1]$_DFF_P_``
     - 1
     - 1
     - 4.804
     - 4.804
     - no
   * - ``u_feeder.g_tile[3].left_offset[24]$_DFF_P_``
     - 1
     - 1
     - 4.812
     - 4.812
     - no
   * - ``u_feeder.g_tile[2].add$_DFF_P_``
     - 1
     - 1
     - 4.814
     - 4.814
     - no
   * - ``u_feeder.g_tile[0].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.824
     - 4.824
     - no
   * - ``u_feeder.g_tile[3].tag[1]$_DFF_P_``
     - 1
     - 1
     - 4.827
     - 4.827
     - no
   * - ``u_feeder.g_tile[0].kind[0]$_DFF_P_``
     - 1
     - 1
     - 4.828
     - 4.828
     - no
   * - ``u_feeder.g_tile[2].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.828
     - 4.828
     - no
   * - ``u_feeder.g_tile[3].height[1]$_DFF_P_``
     - 1
     - 1
     - 4.830
     - 4.830
     - no
   * - ``u_feeder.g_tile[1].addr[0]$_DFF_P_``
     - 1
     - 1
     - 4.831
     - 4.831
     - no
   * - ``u_feeder.g_tile[0].entry_data[0]$_DFF_P_``
     - 1
     - 1
     - 4.832
     - 4.832
     - no
   * - ``u_feeder.g_tile[1].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.833
     - 4.833
     - no
   * - ``u_feeder.g_tile[3].height[6]$_DFF_P_``
     - 1
     - 1
     - 4.835
     - 4.835
     - no
   * - ``u_feeder.g_tile[2].entry_data[2]$_DFF_P_``
     - 1
     - 1
     - 4.838
     - 4.838
     - no
   * - ``u_feeder.g_tile[0].tag[1]$_DFF_P_``
     - 1
     - 1
     - 4.848
     - 4.848
     - no
   * - ``u_feeder.g_tile[1].tag[1]$_DFF_P_``
     - 1
     - 1
     - 4.849
     - 4.849
     - no
   * - ``u_feeder.g_tile[3].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.853
     - 4.853
     - no
   * - ``u_feeder.g_tile[1].add$_DFF_P_``
     - 1
     - 1
     - 4.854
     - 4.854
     - no
   * - ``u_feeder.g_tile[3].kind[0]$_DFF_P_``
     - 1
     - 1
     - 4.858
     - 4.858
     - no
   * - ``u_feeder.g_tile[2].tag[1]$_DFF_P_``
     - 1
     - 1
     - 4.864
     - 4.864
     - no
   * - ``u_feeder.g_tile[1].entry_data[2]$_DFF_P_``
     - 1
     - 1
     - 4.884
     - 4.884
     - no
   * - ``u_feeder.g_tile[3].entry_data[2]$_DFF_P_``
     - 1
     - 1
     - 4.884
     - 4.884
     - no
   * - ``u_feeder.g_tile[0].entry_data[2]$_DFF_P_``
     - 1
     - 1
     - 4.887
     - 4.887
     - no
   * - ``u_feeder.g_tile[0].add$_DFF_P_``
     - 1
     - 1
     - 4.901
     - 4.901
     - no
   * - ``u_feeder.g_tile[0].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.901
     - 4.901
     - no
   * - ``u_feeder.g_tile[1].kind[0]$_DFF_P_``
     - 1
     - 1
     - 4.911
     - 4.911
     - no
