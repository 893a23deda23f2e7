Row-setup clones of palmira_rast
================================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``u_feeder.g_tile*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 704 candidates, 0 were cloned. The worst
slack of the level was 0.429 ns before the stage and is 0.429 ns after it.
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
   * - ``u_feeder.g_tile[0].tag[3]$_DFF_P_``
     - 1
     - 1
     - 2.740
     - 2.740
     - no
   * - ``u_feeder.g_tile[0].addr[0]$_DFF_P_``
     - 1
     - 1
     - 2.937
     - 2.937
     - no
   * - ``u_feeder.g_tile[0].left_inverse[6]$_DFF_P_``
     - 1
     - 1
     - 2.952
     - 2.952
     - no
   * - ``u_feeder.g_tile[0].left_offset[10]$_DFF_P_``
     - 1
     - 1
     - 2.981
     - 2.981
     - no
   * - ``u_feeder.g_tile[3].left_offset[18]$_DFF_P_``
     - 1
     - 1
     - 3.595
     - 3.595
     - no
   * - ``u_feeder.g_tile[3].right_offset[18]$_DFF_P_``
     - 1
     - 1
     - 3.606
     - 3.606
     - no
   * - ``u_feeder.g_tile[0].tag[1]$_DFF_P_``
     - 1
     - 1
     - 4.419
     - 4.419
     - no
   * - ``u_feeder.g_tile[0].add$_DFF_P_``
     - 1
     - 1
     - 4.449
     - 4.449
     - no
   * - ``u_feeder.g_tile[0].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.533
     - 4.533
     - no
   * - ``u_feeder.g_tile[0].hold$_DFF_P_``
     - 1
     - 1
     - 4.597
     - 4.597
     - no
   * - ``u_feeder.g_tile[3].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.610
     - 4.610
     - no
   * - ``u_feeder.g_tile[0].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.610
     - 4.610
     - no
   * - ``u_feeder.g_tile[3].kind[0]$_DFF_P_``
     - 1
     - 1
     - 4.651
     - 4.651
     - no
   * - ``u_feeder.g_tile[3].tag[1]$_DFF_P_``
     - 1
     - 1
     - 4.682
     - 4.682
     - no
   * - ``u_feeder.g_tile[0].kind[0]$_DFF_P_``
     - 1
     - 1
     - 4.683
     - 4.683
     - no
   * - ``u_feeder.g_tile[2].kind[0]$_DFF_P_``
     - 1
     - 1
     - 4.688
     - 4.688
     - no
   * - ``u_feeder.g_tile[1].kind[0]$_DFF_P_``
     - 1
     - 1
     - 4.693
     - 4.693
     - no
   * - ``u_feeder.g_tile[3].height[0]$_DFF_P_``
     - 1
     - 1
     - 4.698
     - 4.698
     - no
   * - ``u_feeder.g_tile[1].hold$_DFF_P_``
     - 1
     - 1
     - 4.698
     - 4.698
     - no
   * - ``u_feeder.g_tile[2].hold$_DFF_P_``
     - 1
     - 1
     - 4.729
     - 4.729
     - no
   * - ``u_feeder.g_tile[2].tag[1]$_DFF_P_``
     - 1
     - 1
     - 4.731
     - 4.731
     - no
   * - ``u_feeder.g_tile[1].add$_DFF_P_``
     - 1
     - 1
     - 4.740
     - 4.740
     - no
   * - ``u_feeder.g_tile[1].tag[1]$_DFF_P_``
     - 1
     - 1
     - 4.743
     - 4.743
     - no
   * - ``u_feeder.g_tile[3].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.744
     - 4.744
     - no
   * - ``u_feeder.g_tile[3].hold$_DFF_P_``
     - 1
     - 1
     - 4.746
     - 4.746
     - no
   * - ``u_feeder.g_tile[0].height[0]$_DFF_P_``
     - 1
     - 1
     - 4.748
     - 4.748
     - no
   * - ``u_feeder.g_tile[2].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.750
     - 4.750
     - no
   * - ``u_feeder.g_tile[2].add$_DFF_P_``
     - 1
     - 1
     - 4.752
     - 4.752
     - no
   * - ``u_feeder.g_tile[3].add$_DFF_P_``
     - 1
     - 1
     - 4.764
     - 4.764
     - no
   * - ``u_feeder.g_tile[3].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.774
     - 4.774
     - no
   * - ``u_feeder.g_tile[1].height[0]$_DFF_P_``
     - 1
     - 1
     - 4.779
     - 4.779
     - no
   * - ``u_feeder.g_tile[2].height[0]$_DFF_P_``
     - 1
     - 1
     - 4.791
     - 4.791
     - no
   * - ``u_feeder.g_tile[1].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.804
     - 4.804
     - no
   * - ``u_feeder.g_tile[0].entry_data[3]$_DFF_P_``
     - 1
     - 1
     - 4.808
     - 4.808
     - no
   * - ``u_feeder.g_tile[0].entry_data[0]$_DFF_P_``
     - 1
     - 1
     - 4.813
     - 4.813
     - no
   * - ``u_feeder.g_tile[1].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.818
     - 4.818
     - no
   * - ``u_feeder.g_tile[2].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.819
     - 4.819
     - no
   * - ``u_feeder.g_tile[0].tag[5]$_DFF_P_``
     - 1
     - 1
     - 4.837
     - 4.837
     - no
   * - ``u_feeder.g_tile[0].height[6]$_DFF_P_``
     - 1
     - 1
     - 4.851
     - 4.851
     - no
   * - ``u_feeder.g_tile[0].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.887
     - 4.887
     - no
