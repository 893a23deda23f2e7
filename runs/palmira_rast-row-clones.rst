Row-setup clones of palmira_rast
================================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``u_feeder.g_tile*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 704 candidates, 0 were cloned. The worst
slack of the level was 0.381 ns before the stage and is 0.381 ns after it.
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
   * - ``u_feeder.g_tile[0].addr[0]$_DFF_P_``
     - 1
     - 1
     - 2.741
     - 2.741
     - no
   * - ``u_feeder.g_tile[0].tag[3]$_DFF_P_``
     - 1
     - 1
     - 2.742
     - 2.742
     - no
   * - ``u_feeder.g_tile[0].left_inverse[6]$_DFF_P_``
     - 1
     - 1
     - 2.769
     - 2.769
     - no
   * - ``u_feeder.g_tile[0].left_offset[10]$_DFF_P_``
     - 1
     - 1
     - 2.832
     - 2.832
     - no
   * - ``u_feeder.g_tile[3].right_offset[18]$_DFF_P_``
     - 1
     - 1
     - 3.397
     - 3.397
     - no
   * - ``u_feeder.g_tile[3].left_offset[18]$_DFF_P_``
     - 1
     - 1
     - 3.403
     - 3.403
     - no
   * - ``u_feeder.g_tile[0].tag[1]$_DFF_P_``
     - 1
     - 1
     - 4.434
     - 4.434
     - no
   * - ``u_feeder.g_tile[0].add$_DFF_P_``
     - 1
     - 1
     - 4.456
     - 4.456
     - no
   * - ``u_feeder.g_tile[0].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.497
     - 4.497
     - no
   * - ``u_feeder.g_tile[0].hold$_DFF_P_``
     - 1
     - 1
     - 4.595
     - 4.595
     - no
   * - ``u_feeder.g_tile[0].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.611
     - 4.611
     - no
   * - ``u_feeder.g_tile[3].kind[0]$_DFF_P_``
     - 1
     - 1
     - 4.654
     - 4.654
     - no
   * - ``u_feeder.g_tile[3].tag[1]$_DFF_P_``
     - 1
     - 1
     - 4.679
     - 4.679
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
   * - ``u_feeder.g_tile[1].hold$_DFF_P_``
     - 1
     - 1
     - 4.695
     - 4.695
     - no
   * - ``u_feeder.g_tile[3].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.699
     - 4.699
     - no
   * - ``u_feeder.g_tile[3].height[0]$_DFF_P_``
     - 1
     - 1
     - 4.704
     - 4.704
     - no
   * - ``u_feeder.g_tile[2].hold$_DFF_P_``
     - 1
     - 1
     - 4.732
     - 4.732
     - no
   * - ``u_feeder.g_tile[0].height[0]$_DFF_P_``
     - 1
     - 1
     - 4.738
     - 4.738
     - no
   * - ``u_feeder.g_tile[1].add$_DFF_P_``
     - 1
     - 1
     - 4.739
     - 4.739
     - no
   * - ``u_feeder.g_tile[3].hold$_DFF_P_``
     - 1
     - 1
     - 4.739
     - 4.739
     - no
   * - ``u_feeder.g_tile[2].tag[1]$_DFF_P_``
     - 1
     - 1
     - 4.742
     - 4.742
     - no
   * - ``u_feeder.g_tile[1].tag[1]$_DFF_P_``
     - 1
     - 1
     - 4.744
     - 4.744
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
     - 4.758
     - 4.758
     - no
   * - ``u_feeder.g_tile[2].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.760
     - 4.760
     - no
   * - ``u_feeder.g_tile[3].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.761
     - 4.761
     - no
   * - ``u_feeder.g_tile[0].height[4]$_DFF_P_``
     - 1
     - 1
     - 4.780
     - 4.780
     - no
   * - ``u_feeder.g_tile[2].height[0]$_DFF_P_``
     - 1
     - 1
     - 4.792
     - 4.792
     - no
   * - ``u_feeder.g_tile[1].height[0]$_DFF_P_``
     - 1
     - 1
     - 4.794
     - 4.794
     - no
   * - ``u_feeder.g_tile[1].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.797
     - 4.797
     - no
   * - ``u_feeder.g_tile[0].entry_data[0]$_DFF_P_``
     - 1
     - 1
     - 4.814
     - 4.814
     - no
   * - ``u_feeder.g_tile[2].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.819
     - 4.819
     - no
   * - ``u_feeder.g_tile[1].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.820
     - 4.820
     - no
   * - ``u_feeder.g_tile[0].entry_data[3]$_DFF_P_``
     - 1
     - 1
     - 4.823
     - 4.823
     - no
   * - ``u_feeder.g_tile[0].tag[5]$_DFF_P_``
     - 1
     - 1
     - 4.844
     - 4.844
     - no
   * - ``u_feeder.g_tile[3].right_inverse[9]$_DFF_P_``
     - 1
     - 1
     - 4.852
     - 4.852
     - no
   * - ``u_feeder.g_tile[0].height[6]$_DFF_P_``
     - 1
     - 1
     - 4.857
     - 4.857
     - no
