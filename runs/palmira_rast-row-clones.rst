Row-setup clones of palmira_rast
================================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``u_feeder.g_tile*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 704 candidates, 0 were cloned. The worst
slack of the level was 0.275 ns before the stage and is 0.275 ns after it.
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
   * - ``u_feeder.g_tile[0].left_inverse[16]$_DFF_P_``
     - 1
     - 1
     - 2.763
     - 2.763
     - no
   * - ``u_feeder.g_tile[0].right_inverse[18]$_DFF_P_``
     - 1
     - 1
     - 2.801
     - 2.801
     - no
   * - ``u_feeder.g_tile[0].left_shift[3]$_DFF_P_``
     - 1
     - 1
     - 2.806
     - 2.806
     - no
   * - ``u_feeder.g_tile[0].right_offset[11]$_DFF_P_``
     - 1
     - 1
     - 2.831
     - 2.831
     - no
   * - ``u_feeder.g_tile[3].right_offset[18]$_DFF_P_``
     - 1
     - 1
     - 3.367
     - 3.367
     - no
   * - ``u_feeder.g_tile[3].right_offset[1]$_DFF_P_``
     - 1
     - 1
     - 3.378
     - 3.378
     - no
   * - ``u_feeder.g_tile[3].right_offset[15]$_DFF_P_``
     - 1
     - 1
     - 3.425
     - 3.425
     - no
   * - ``u_feeder.g_tile[3].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.527
     - 4.527
     - no
   * - ``u_feeder.g_tile[0].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.581
     - 4.581
     - no
   * - ``u_feeder.g_tile[0].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.590
     - 4.590
     - no
   * - ``u_feeder.g_tile[3].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.657
     - 4.657
     - no
   * - ``u_feeder.g_tile[3].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.662
     - 4.662
     - no
   * - ``u_feeder.g_tile[0].kind[1]$_DFF_P_``
     - 1
     - 1
     - 4.670
     - 4.670
     - no
   * - ``u_feeder.g_tile[3].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.673
     - 4.673
     - no
   * - ``u_feeder.g_tile[1].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.687
     - 4.687
     - no
   * - ``u_feeder.g_tile[0].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.689
     - 4.689
     - no
   * - ``u_feeder.g_tile[2].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.690
     - 4.690
     - no
   * - ``u_feeder.g_tile[3].command_bank$_DFF_P_``
     - 1
     - 1
     - 4.756
     - 4.756
     - no
   * - ``u_feeder.g_tile[1].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.756
     - 4.756
     - no
   * - ``u_feeder.g_tile[3].kind[1]$_DFF_P_``
     - 1
     - 1
     - 4.767
     - 4.767
     - no
   * - ``u_feeder.g_tile[0].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.770
     - 4.770
     - no
   * - ``u_feeder.g_tile[2].addr[6]$_DFF_P_``
     - 1
     - 1
     - 4.773
     - 4.773
     - no
   * - ``u_feeder.g_tile[0].addr[0]$_DFF_P_``
     - 1
     - 1
     - 4.780
     - 4.780
     - no
   * - ``u_feeder.g_tile[0].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.786
     - 4.786
     - no
   * - ``u_feeder.g_tile[2].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.796
     - 4.796
     - no
   * - ``u_feeder.g_tile[0].height[5]$_DFF_P_``
     - 1
     - 1
     - 4.814
     - 4.814
     - no
   * - ``u_feeder.g_tile[1].addr[7]$_DFF_P_``
     - 1
     - 1
     - 4.820
     - 4.820
     - no
   * - ``u_feeder.g_tile[3].height[4]$_DFF_P_``
     - 1
     - 1
     - 4.829
     - 4.829
     - no
   * - ``u_feeder.g_tile[3].height[2]$_DFF_P_``
     - 1
     - 1
     - 4.848
     - 4.848
     - no
   * - ``u_feeder.g_tile[0].height[3]$_DFF_P_``
     - 1
     - 1
     - 4.861
     - 4.861
     - no
   * - ``u_feeder.g_tile[0].height[2]$_DFF_P_``
     - 1
     - 1
     - 4.872
     - 4.872
     - no
   * - ``u_feeder.g_tile[3].addr[2]$_DFF_P_``
     - 1
     - 1
     - 4.881
     - 4.881
     - no
   * - ``u_feeder.g_tile[0].add$_DFF_P_``
     - 1
     - 1
     - 4.883
     - 4.883
     - no
   * - ``u_feeder.g_tile[1].command_bank$_DFF_P_``
     - 1
     - 1
     - 4.885
     - 4.885
     - no
   * - ``u_feeder.g_tile[2].command_bank$_DFF_P_``
     - 1
     - 1
     - 4.885
     - 4.885
     - no
   * - ``u_feeder.g_tile[0].entry_data[7]$_DFF_P_``
     - 1
     - 1
     - 4.890
     - 4.890
     - no
   * - ``u_feeder.g_tile[2].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.895
     - 4.895
     - no
   * - ``u_feeder.g_tile[0].hold$_DFF_P_``
     - 1
     - 1
     - 4.898
     - 4.898
     - no
   * - ``u_feeder.g_tile[1].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.904
     - 4.904
     - no
   * - ``u_feeder.g_tile[1].height[2]$_DFF_P_``
     - 1
     - 1
     - 4.905
     - 4.905
     - no
