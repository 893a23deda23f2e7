Row-setup clones of palmira_rast
================================

This record is written by the row clone stage of the layout flow from the
placed timing of its run, and each run of that stage replaces it. Loads are
the pins that a register output reaches through buffers, without the scan
path, and slack is the worst setup slack through that output.

A register matching ``u_feeder.g_tile*`` is cloned when its slack is under 0.25 ns or
it has more than 16 loads. Of 704 candidates, 0 were cloned. The worst
slack of the level was 0.572 ns before the stage and is 0.572 ns after it.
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
   * - ``u_feeder.g_tile[0].entry_data[5]$_DFF_P_``
     - 1
     - 1
     - 2.665
     - 2.665
     - no
   * - ``u_feeder.g_tile[0].right_shift[0]$_DFF_P_``
     - 1
     - 1
     - 2.922
     - 2.922
     - no
   * - ``u_feeder.g_tile[0].left_inverse[8]$_DFF_P_``
     - 1
     - 1
     - 2.926
     - 2.926
     - no
   * - ``u_feeder.g_tile[0].left_offset[8]$_DFF_P_``
     - 1
     - 1
     - 2.987
     - 2.987
     - no
   * - ``u_feeder.g_tile[3].left_offset[4]$_DFF_P_``
     - 1
     - 1
     - 3.470
     - 3.470
     - no
   * - ``u_feeder.g_tile[3].right_offset[8]$_DFF_P_``
     - 1
     - 1
     - 3.505
     - 3.505
     - no
   * - ``u_feeder.g_tile[3].right_offset[21]$_DFF_P_``
     - 1
     - 1
     - 3.570
     - 3.570
     - no
   * - ``u_feeder.g_tile[3].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.680
     - 4.680
     - no
   * - ``u_feeder.g_tile[0].addr[0]$_DFF_P_``
     - 1
     - 1
     - 4.683
     - 4.683
     - no
   * - ``u_feeder.g_tile[2].addr[0]$_DFF_P_``
     - 1
     - 1
     - 4.684
     - 4.684
     - no
   * - ``u_feeder.g_tile[1].addr[0]$_DFF_P_``
     - 1
     - 1
     - 4.722
     - 4.722
     - no
   * - ``u_feeder.g_tile[3].command_bank$_DFF_P_``
     - 1
     - 1
     - 4.726
     - 4.726
     - no
   * - ``u_feeder.g_tile[3].add$_DFF_P_``
     - 1
     - 1
     - 4.798
     - 4.798
     - no
   * - ``u_feeder.g_tile[3].addr[0]$_DFF_P_``
     - 1
     - 1
     - 4.800
     - 4.800
     - no
   * - ``u_feeder.g_tile[0].entry_data[0]$_DFF_P_``
     - 1
     - 1
     - 4.801
     - 4.801
     - no
   * - ``u_feeder.g_tile[0].right_shift[1]$_DFF_P_``
     - 1
     - 1
     - 4.803
     - 4.803
     - no
   * - ``u_feeder.g_tile[3].hold$_DFF_P_``
     - 1
     - 1
     - 4.803
     - 4.803
     - no
   * - ``u_feeder.g_tile[0].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.824
     - 4.824
     - no
   * - ``u_feeder.g_tile[3].height[6]$_DFF_P_``
     - 1
     - 1
     - 4.824
     - 4.824
     - no
   * - ``u_feeder.g_tile[0].kind[0]$_DFF_P_``
     - 1
     - 1
     - 4.826
     - 4.826
     - no
   * - ``u_feeder.g_tile[2].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.828
     - 4.828
     - no
   * - ``u_feeder.g_tile[1].addr[1]$_DFF_P_``
     - 1
     - 1
     - 4.829
     - 4.829
     - no
   * - ``u_feeder.g_tile[2].add$_DFF_P_``
     - 1
     - 1
     - 4.830
     - 4.830
     - no
   * - ``u_feeder.g_tile[2].entry_data[2]$_DFF_P_``
     - 1
     - 1
     - 4.831
     - 4.831
     - no
   * - ``u_feeder.g_tile[3].tag[1]$_DFF_P_``
     - 1
     - 1
     - 4.837
     - 4.837
     - no
   * - ``u_feeder.g_tile[1].add$_DFF_P_``
     - 1
     - 1
     - 4.839
     - 4.839
     - no
   * - ``u_feeder.g_tile[0].addr[3]$_DFF_P_``
     - 1
     - 1
     - 4.840
     - 4.840
     - no
   * - ``u_feeder.g_tile[3].height[1]$_DFF_P_``
     - 1
     - 1
     - 4.840
     - 4.840
     - no
   * - ``u_feeder.g_tile[3].kind[0]$_DFF_P_``
     - 1
     - 1
     - 4.845
     - 4.845
     - no
   * - ``u_feeder.g_tile[3].addr[5]$_DFF_P_``
     - 1
     - 1
     - 4.848
     - 4.848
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
   * - ``u_feeder.g_tile[2].tag[1]$_DFF_P_``
     - 1
     - 1
     - 4.868
     - 4.868
     - no
   * - ``u_feeder.g_tile[3].addr[4]$_DFF_P_``
     - 1
     - 1
     - 4.878
     - 4.878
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
     - 4.885
     - 4.885
     - no
   * - ``u_feeder.g_tile[0].entry_data[2]$_DFF_P_``
     - 1
     - 1
     - 4.890
     - 4.890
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
     - 4.902
     - 4.902
     - no
   * - ``u_feeder.g_tile[0].addr[2]$_DFF_P_``
     - 1
     - 1
     - 4.911
     - 4.911
     - no
