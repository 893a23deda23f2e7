Routed slack of the row-setup candidates of palmira_rast
========================================================

This record is written by ``scripts/clone_record.tcl`` (``make clone-record``)
from the final netlist and slow-corner parasitics of the whole sign-off
run tile-l (raster_tile) and top-ae (palmira_rast), in func mode. It lists every register that the row clone
stage looked at (``u_feeder.g_tile*``) with its worst setup
slack through its output, as the stage reads slack on the placement.

Of 704 candidates, 0 have less routed slack than the stage's threshold of
0.25 ns; the least is +1.753 ns.

================================================  ===========
Register                                          Slack (ns)
================================================  ===========
``u_feeder.g_tile[0].entry_data[5]$_DFF_P_``      +1.753
``u_feeder.g_tile[0].left_inverse[8]$_DFF_P_``    +2.052
``u_feeder.g_tile[0].right_shift[0]$_DFF_P_``     +2.077
``u_feeder.g_tile[0].left_offset[8]$_DFF_P_``     +2.268
``u_feeder.g_tile[3].left_offset[4]$_DFF_P_``     +2.671
``u_feeder.g_tile[3].right_offset[8]$_DFF_P_``    +2.742
``u_feeder.g_tile[3].right_offset[21]$_DFF_P_``   +3.052
``u_feeder.g_tile[3].left_offset[26]$_DFF_P_``    +3.449
``u_feeder.g_tile[3].left_slope[4]$_DFF_P_``      +3.736
``u_feeder.g_tile[3].left_offset[24]$_DFF_P_``    +3.773
``u_feeder.g_tile[3].left_offset[15]$_DFF_P_``    +3.944
``u_feeder.g_tile[3].right_offset[24]$_DFF_P_``   +3.988
``u_feeder.g_tile[3].kind[0]$_DFF_P_``            +4.015
``u_feeder.g_tile[3].right_slope[4]$_DFF_P_``     +4.061
``u_feeder.g_tile[3].right_offset[25]$_DFF_P_``   +4.081
``u_feeder.g_tile[0].entry_data[6]$_DFF_P_``      +4.115
``u_feeder.g_tile[0].kind[0]$_DFF_P_``            +4.119
``u_feeder.g_tile[3].height[1]$_DFF_P_``          +4.121
``u_feeder.g_tile[3].addr[0]$_DFF_P_``            +4.129
``u_feeder.g_tile[0].addr[0]$_DFF_P_``            +4.140
``u_feeder.g_tile[3].height[6]$_DFF_P_``          +4.143
``u_feeder.g_tile[3].addr[1]$_DFF_P_``            +4.153
``u_feeder.g_tile[3].hold$_DFF_P_``               +4.158
``u_feeder.g_tile[3].tag[2]$_DFF_P_``             +4.168
``u_feeder.g_tile[2].addr[0]$_DFF_P_``            +4.173
``u_feeder.g_tile[3].addr[4]$_DFF_P_``            +4.194
``u_feeder.g_tile[3].left_offset[1]$_DFF_P_``     +4.195
``u_feeder.g_tile[0].right_shift[1]$_DFF_P_``     +4.196
``u_feeder.g_tile[3].command_bank$_DFF_P_``       +4.200
``u_feeder.g_tile[0].kind[1]$_DFF_P_``            +4.220
``u_feeder.g_tile[1].addr[0]$_DFF_P_``            +4.227
``u_feeder.g_tile[2].kind[0]$_DFF_P_``            +4.247
``u_feeder.g_tile[2].add$_DFF_P_``                +4.280
``u_feeder.g_tile[3].add$_DFF_P_``                +4.280
``u_feeder.g_tile[0].entry_data[0]$_DFF_P_``      +4.288
``u_feeder.g_tile[3].addr[5]$_DFF_P_``            +4.290
``u_feeder.g_tile[0].addr[3]$_DFF_P_``            +4.295
``u_feeder.g_tile[3].right_offset[0]$_DFF_P_``    +4.297
``u_feeder.g_tile[2].entry_data[2]$_DFF_P_``      +4.311
``u_feeder.g_tile[1].add$_DFF_P_``                +4.322
``u_feeder.g_tile[3].right_offset[22]$_DFF_P_``   +4.350
``u_feeder.g_tile[3].height[7]$_DFF_P_``          +4.352
``u_feeder.g_tile[0].add$_DFF_P_``                +4.366
``u_feeder.g_tile[3].addr[2]$_DFF_P_``            +4.377
``u_feeder.g_tile[3].right_offset[18]$_DFF_P_``   +4.378
``u_feeder.g_tile[3].tag[1]$_DFF_P_``             +4.385
``u_feeder.g_tile[0].tag[1]$_DFF_P_``             +4.392
``u_feeder.g_tile[0].entry_data[3]$_DFF_P_``      +4.403
``u_feeder.g_tile[2].entry_data[3]$_DFF_P_``      +4.405
``u_feeder.g_tile[3].right_offset[12]$_DFF_P_``   +4.416
``u_feeder.g_tile[3].entry_data[2]$_DFF_P_``      +4.417
``u_feeder.g_tile[2].addr[1]$_DFF_P_``            +4.421
``u_feeder.g_tile[0].addr[4]$_DFF_P_``            +4.425
``u_feeder.g_tile[1].tag[1]$_DFF_P_``             +4.426
``u_feeder.g_tile[0].height[2]$_DFF_P_``          +4.428
``u_feeder.g_tile[2].tag[1]$_DFF_P_``             +4.431
``u_feeder.g_tile[1].entry_data[2]$_DFF_P_``      +4.433
``u_feeder.g_tile[0].entry_data[2]$_DFF_P_``      +4.435
``u_feeder.g_tile[3].right_offset[1]$_DFF_P_``    +4.435
``u_feeder.g_tile[3].entry_data[3]$_DFF_P_``      +4.442
``u_feeder.g_tile[2].hold$_DFF_P_``               +4.443
``u_feeder.g_tile[3].addr[3]$_DFF_P_``            +4.448
``u_feeder.g_tile[0].addr[2]$_DFF_P_``            +4.451
``u_feeder.g_tile[3].tag[0]$_DFF_P_``             +4.455
``u_feeder.g_tile[3].left_slope[15]$_DFF_P_``     +4.455
``u_feeder.g_tile[3].right_offset[20]$_DFF_P_``   +4.474
``u_feeder.g_tile[2].height[5]$_DFF_P_``          +4.474
``u_feeder.g_tile[2].left_offset[24]$_DFF_P_``    +4.476
``u_feeder.g_tile[3].entry_data[0]$_DFF_P_``      +4.479
``u_feeder.g_tile[1].addr[1]$_DFF_P_``            +4.479
``u_feeder.g_tile[0].addr[1]$_DFF_P_``            +4.481
``u_feeder.g_tile[3].height[0]$_DFF_P_``          +4.482
``u_feeder.g_tile[0].right_inverse[20]$_DFF_P_``  +4.493
``u_feeder.g_tile[0].right_slope[0]$_DFF_P_``     +4.497
``u_feeder.g_tile[2].command_bank$_DFF_P_``       +4.498
``u_feeder.g_tile[0].right_slope[7]$_DFF_P_``     +4.506
``u_feeder.g_tile[1].kind[0]$_DFF_P_``            +4.510
``u_feeder.g_tile[3].entry_data[4]$_DFF_P_``      +4.511
``u_feeder.g_tile[0].right_inverse[15]$_DFF_P_``  +4.515
``u_feeder.g_tile[1].entry_data[3]$_DFF_P_``      +4.515
``u_feeder.g_tile[3].right_shift[1]$_DFF_P_``     +4.517
``u_feeder.g_tile[2].entry_data[0]$_DFF_P_``      +4.519
``u_feeder.g_tile[2].height[6]$_DFF_P_``          +4.520
``u_feeder.g_tile[1].entry_data[0]$_DFF_P_``      +4.530
``u_feeder.g_tile[2].entry_data[4]$_DFF_P_``      +4.533
``u_feeder.g_tile[3].left_slope[12]$_DFF_P_``     +4.534
``u_feeder.g_tile[0].command_bank$_DFF_P_``       +4.536
``u_feeder.g_tile[1].command_bank$_DFF_P_``       +4.538
``u_feeder.g_tile[3].right_offset[26]$_DFF_P_``   +4.539
``u_feeder.g_tile[1].height[6]$_DFF_P_``          +4.539
``u_feeder.g_tile[2].entry_data[5]$_DFF_P_``      +4.540
``u_feeder.g_tile[3].right_slope[8]$_DFF_P_``     +4.540
``u_feeder.g_tile[1].entry_data[4]$_DFF_P_``      +4.541
``u_feeder.g_tile[0].right_shift[3]$_DFF_P_``     +4.556
``u_feeder.g_tile[3].left_slope[6]$_DFF_P_``      +4.560
``u_feeder.g_tile[3].right_slope[1]$_DFF_P_``     +4.562
``u_feeder.g_tile[0].height[1]$_DFF_P_``          +4.564
``u_feeder.g_tile[1].hold$_DFF_P_``               +4.565
``u_feeder.g_tile[1].height[5]$_DFF_P_``          +4.565
``u_feeder.g_tile[3].height[3]$_DFF_P_``          +4.566
``u_feeder.g_tile[3].right_offset[23]$_DFF_P_``   +4.583
``u_feeder.g_tile[3].height[8]$_DFF_P_``          +4.584
``u_feeder.g_tile[3].entry_data[5]$_DFF_P_``      +4.589
``u_feeder.g_tile[0].hold$_DFF_P_``               +4.591
``u_feeder.g_tile[0].addr[5]$_DFF_P_``            +4.594
``u_feeder.g_tile[1].entry_data[5]$_DFF_P_``      +4.595
``u_feeder.g_tile[0].left_inverse[1]$_DFF_P_``    +4.602
``u_feeder.g_tile[2].addr[4]$_DFF_P_``            +4.605
``u_feeder.g_tile[2].addr[2]$_DFF_P_``            +4.611
``u_feeder.g_tile[3].height[5]$_DFF_P_``          +4.614
``u_feeder.g_tile[0].height[6]$_DFF_P_``          +4.619
``u_feeder.g_tile[2].height[3]$_DFF_P_``          +4.619
``u_feeder.g_tile[1].addr[5]$_DFF_P_``            +4.623
``u_feeder.g_tile[3].left_slope[0]$_DFF_P_``      +4.626
``u_feeder.g_tile[3].left_inverse[15]$_DFF_P_``   +4.628
``u_feeder.g_tile[3].addr[6]$_DFF_P_``            +4.628
``u_feeder.g_tile[2].height[1]$_DFF_P_``          +4.631
``u_feeder.g_tile[1].height[1]$_DFF_P_``          +4.632
``u_feeder.g_tile[2].height[2]$_DFF_P_``          +4.634
``u_feeder.g_tile[2].addr[3]$_DFF_P_``            +4.635
``u_feeder.g_tile[0].left_slope[10]$_DFF_P_``     +4.637
``u_feeder.g_tile[0].right_slope[13]$_DFF_P_``    +4.637
``u_feeder.g_tile[2].addr[5]$_DFF_P_``            +4.642
``u_feeder.g_tile[0].height[5]$_DFF_P_``          +4.644
``u_feeder.g_tile[1].addr[3]$_DFF_P_``            +4.645
``u_feeder.g_tile[2].right_shift[1]$_DFF_P_``     +4.645
``u_feeder.g_tile[1].addr[4]$_DFF_P_``            +4.648
``u_feeder.g_tile[0].entry_data[4]$_DFF_P_``      +4.655
``u_feeder.g_tile[2].height[7]$_DFF_P_``          +4.658
``u_feeder.g_tile[0].right_slope[14]$_DFF_P_``    +4.661
``u_feeder.g_tile[1].addr[2]$_DFF_P_``            +4.665
``u_feeder.g_tile[0].left_inverse[22]$_DFF_P_``   +4.670
``u_feeder.g_tile[3].height[4]$_DFF_P_``          +4.671
``u_feeder.g_tile[3].left_offset[10]$_DFF_P_``    +4.672
``u_feeder.g_tile[1].height[7]$_DFF_P_``          +4.673
``u_feeder.g_tile[3].right_offset[17]$_DFF_P_``   +4.673
``u_feeder.g_tile[3].addr[7]$_DFF_P_``            +4.677
``u_feeder.g_tile[0].right_slope[1]$_DFF_P_``     +4.679
``u_feeder.g_tile[3].height[2]$_DFF_P_``          +4.685
``u_feeder.g_tile[3].right_offset[5]$_DFF_P_``    +4.686
``u_feeder.g_tile[1].height[3]$_DFF_P_``          +4.686
``u_feeder.g_tile[2].addr[7]$_DFF_P_``            +4.687
``u_feeder.g_tile[3].right_offset[14]$_DFF_P_``   +4.690
``u_feeder.g_tile[2].left_offset[26]$_DFF_P_``    +4.693
``u_feeder.g_tile[1].height[2]$_DFF_P_``          +4.703
``u_feeder.g_tile[1].addr[6]$_DFF_P_``            +4.704
``u_feeder.g_tile[0].right_inverse[6]$_DFF_P_``   +4.705
``u_feeder.g_tile[1].right_shift[1]$_DFF_P_``     +4.708
``u_feeder.g_tile[0].left_inverse[4]$_DFF_P_``    +4.711
``u_feeder.g_tile[0].height[7]$_DFF_P_``          +4.715
``u_feeder.g_tile[3].right_slope[11]$_DFF_P_``    +4.730
``u_feeder.g_tile[3].left_inverse[5]$_DFF_P_``    +4.737
``u_feeder.g_tile[2].height[0]$_DFF_P_``          +4.739
``u_feeder.g_tile[0].height[3]$_DFF_P_``          +4.741
``u_feeder.g_tile[3].right_offset[2]$_DFF_P_``    +4.742
``u_feeder.g_tile[3].right_offset[4]$_DFF_P_``    +4.748
``u_feeder.g_tile[3].left_inverse[16]$_DFF_P_``   +4.748
``u_feeder.g_tile[2].tag[5]$_DFF_P_``             +4.751
``u_feeder.g_tile[0].addr[6]$_DFF_P_``            +4.754
``u_feeder.g_tile[2].addr[6]$_DFF_P_``            +4.755
``u_feeder.g_tile[3].right_slope[15]$_DFF_P_``    +4.757
``u_feeder.g_tile[2].tag[3]$_DFF_P_``             +4.759
``u_feeder.g_tile[0].height[0]$_DFF_P_``          +4.760
``u_feeder.g_tile[3].right_shift[3]$_DFF_P_``     +4.763
``u_feeder.g_tile[0].left_slope[0]$_DFF_P_``      +4.767
``u_feeder.g_tile[3].left_shift[3]$_DFF_P_``      +4.768
``u_feeder.g_tile[3].left_slope[8]$_DFF_P_``      +4.772
``u_feeder.g_tile[3].right_inverse[10]$_DFF_P_``  +4.777
``u_feeder.g_tile[3].right_offset[3]$_DFF_P_``    +4.784
``u_feeder.g_tile[0].right_slope[11]$_DFF_P_``    +4.785
``u_feeder.g_tile[2].entry_data[7]$_DFF_P_``      +4.790
``u_feeder.g_tile[1].height[0]$_DFF_P_``          +4.801
``u_feeder.g_tile[3].left_inverse[19]$_DFF_P_``   +4.805
``u_feeder.g_tile[3].left_slope[9]$_DFF_P_``      +4.808
``u_feeder.g_tile[0].left_offset[26]$_DFF_P_``    +4.809
``u_feeder.g_tile[3].right_inverse[14]$_DFF_P_``  +4.810
``u_feeder.g_tile[3].entry_data[7]$_DFF_P_``      +4.813
``u_feeder.g_tile[2].tag[2]$_DFF_P_``             +4.815
``u_feeder.g_tile[3].right_slope[3]$_DFF_P_``     +4.826
``u_feeder.g_tile[3].kind[1]$_DFF_P_``            +4.829
``u_feeder.g_tile[2].tag[4]$_DFF_P_``             +4.831
``u_feeder.g_tile[0].entry_data[7]$_DFF_P_``      +4.836
``u_feeder.g_tile[2].tag[0]$_DFF_P_``             +4.839
``u_feeder.g_tile[3].right_offset[7]$_DFF_P_``    +4.839
``u_feeder.g_tile[0].right_inverse[0]$_DFF_P_``   +4.841
``u_feeder.g_tile[3].right_offset[10]$_DFF_P_``   +4.842
``u_feeder.g_tile[0].left_shift[3]$_DFF_P_``      +4.844
``u_feeder.g_tile[2].left_offset[1]$_DFF_P_``     +4.849
``u_feeder.g_tile[3].right_offset[6]$_DFF_P_``    +4.852
``u_feeder.g_tile[0].left_slope[5]$_DFF_P_``      +4.852
``u_feeder.g_tile[3].right_offset[15]$_DFF_P_``   +4.853
``u_feeder.g_tile[2].entry_data[1]$_DFF_P_``      +4.855
``u_feeder.g_tile[3].left_offset[18]$_DFF_P_``    +4.856
``u_feeder.g_tile[0].left_slope[2]$_DFF_P_``      +4.857
``u_feeder.g_tile[3].tag[4]$_DFF_P_``             +4.857
``u_feeder.g_tile[3].right_shift[2]$_DFF_P_``     +4.859
``u_feeder.g_tile[0].tag[3]$_DFF_P_``             +4.861
``u_feeder.g_tile[3].right_slope[6]$_DFF_P_``     +4.863
``u_feeder.g_tile[1].tag[4]$_DFF_P_``             +4.866
``u_feeder.g_tile[1].entry_data[7]$_DFF_P_``      +4.874
``u_feeder.g_tile[1].tag[3]$_DFF_P_``             +4.874
``u_feeder.g_tile[3].left_offset[25]$_DFF_P_``    +4.875
``u_feeder.g_tile[1].tag[2]$_DFF_P_``             +4.877
``u_feeder.g_tile[1].addr[7]$_DFF_P_``            +4.878
``u_feeder.g_tile[3].left_offset[5]$_DFF_P_``     +4.878
``u_feeder.g_tile[3].tag[3]$_DFF_P_``             +4.880
``u_feeder.g_tile[0].right_slope[12]$_DFF_P_``    +4.882
``u_feeder.g_tile[3].left_inverse[2]$_DFF_P_``    +4.884
``u_feeder.g_tile[3].right_offset[13]$_DFF_P_``   +4.888
``u_feeder.g_tile[0].right_slope[8]$_DFF_P_``     +4.890
``u_feeder.g_tile[3].right_slope[10]$_DFF_P_``    +4.891
``u_feeder.g_tile[1].tag[5]$_DFF_P_``             +4.893
``u_feeder.g_tile[2].right_inverse[14]$_DFF_P_``  +4.894
``u_feeder.g_tile[0].right_slope[2]$_DFF_P_``     +4.894
``u_feeder.g_tile[3].entry_data[1]$_DFF_P_``      +4.895
``u_feeder.g_tile[0].left_slope[12]$_DFF_P_``     +4.896
``u_feeder.g_tile[0].left_slope[11]$_DFF_P_``     +4.897
``u_feeder.g_tile[1].tag[0]$_DFF_P_``             +4.897
``u_feeder.g_tile[3].tag[5]$_DFF_P_``             +4.899
``u_feeder.g_tile[0].tag[4]$_DFF_P_``             +4.900
``u_feeder.g_tile[3].left_offset[14]$_DFF_P_``    +4.901
``u_feeder.g_tile[0].tag[0]$_DFF_P_``             +4.905
``u_feeder.g_tile[0].addr[7]$_DFF_P_``            +4.910
``u_feeder.g_tile[0].tag[2]$_DFF_P_``             +4.910
``u_feeder.g_tile[3].left_slope[7]$_DFF_P_``      +4.912
``u_feeder.g_tile[3].right_offset[19]$_DFF_P_``   +4.912
``u_feeder.g_tile[1].left_offset[1]$_DFF_P_``     +4.914
``u_feeder.g_tile[0].tag[5]$_DFF_P_``             +4.918
``u_feeder.g_tile[3].left_slope[10]$_DFF_P_``     +4.918
``u_feeder.g_tile[3].left_inverse[13]$_DFF_P_``   +4.919
``u_feeder.g_tile[3].left_inverse[11]$_DFF_P_``   +4.921
``u_feeder.g_tile[3].right_inverse[16]$_DFF_P_``  +4.929
``u_feeder.g_tile[2].right_offset[26]$_DFF_P_``   +4.933
``u_feeder.g_tile[3].left_slope[14]$_DFF_P_``     +4.933
``u_feeder.g_tile[3].left_offset[3]$_DFF_P_``     +4.935
``u_feeder.g_tile[1].kind[1]$_DFF_P_``            +4.936
``u_feeder.g_tile[3].entry_data[6]$_DFF_P_``      +4.936
``u_feeder.g_tile[1].entry_data[1]$_DFF_P_``      +4.937
``u_feeder.g_tile[3].left_slope[13]$_DFF_P_``     +4.938
``u_feeder.g_tile[3].left_slope[11]$_DFF_P_``     +4.940
``u_feeder.g_tile[2].right_offset[5]$_DFF_P_``    +4.940
``u_feeder.g_tile[3].left_slope[1]$_DFF_P_``      +4.941
``u_feeder.g_tile[1].right_shift[0]$_DFF_P_``     +4.941
``u_feeder.g_tile[2].right_offset[25]$_DFF_P_``   +4.955
``u_feeder.g_tile[2].kind[1]$_DFF_P_``            +4.956
``u_feeder.g_tile[3].right_slope[5]$_DFF_P_``     +4.956
``u_feeder.g_tile[0].right_slope[5]$_DFF_P_``     +4.958
``u_feeder.g_tile[0].entry_data[1]$_DFF_P_``      +4.959
``u_feeder.g_tile[3].right_offset[16]$_DFF_P_``   +4.960
``u_feeder.g_tile[2].entry_data[6]$_DFF_P_``      +4.961
``u_feeder.g_tile[3].right_inverse[6]$_DFF_P_``   +4.961
``u_feeder.g_tile[3].left_offset[11]$_DFF_P_``    +4.961
``u_feeder.g_tile[3].right_inverse[15]$_DFF_P_``  +4.963
``u_feeder.g_tile[3].left_inverse[1]$_DFF_P_``    +4.963
``u_feeder.g_tile[3].left_slope[5]$_DFF_P_``      +4.966
``u_feeder.g_tile[2].right_shift[2]$_DFF_P_``     +4.968
``u_feeder.g_tile[0].right_slope[9]$_DFF_P_``     +4.969
``u_feeder.g_tile[3].right_offset[9]$_DFF_P_``    +4.973
``u_feeder.g_tile[3].left_offset[23]$_DFF_P_``    +4.973
``u_feeder.g_tile[3].left_slope[3]$_DFF_P_``      +4.973
``u_feeder.g_tile[1].right_offset[13]$_DFF_P_``   +4.975
``u_feeder.g_tile[2].height[4]$_DFF_P_``          +4.975
``u_feeder.g_tile[3].right_slope[9]$_DFF_P_``     +4.976
``u_feeder.g_tile[3].right_offset[11]$_DFF_P_``   +4.976
``u_feeder.g_tile[3].right_inverse[5]$_DFF_P_``   +4.978
``u_feeder.g_tile[1].height[4]$_DFF_P_``          +4.980
``u_feeder.g_tile[0].right_slope[4]$_DFF_P_``     +4.983
``u_feeder.g_tile[3].right_slope[7]$_DFF_P_``     +4.986
``u_feeder.g_tile[2].right_offset[15]$_DFF_P_``   +4.986
``u_feeder.g_tile[1].entry_data[6]$_DFF_P_``      +4.987
``u_feeder.g_tile[0].left_inverse[15]$_DFF_P_``   +4.990
``u_feeder.g_tile[3].right_inverse[22]$_DFF_P_``  +4.992
``u_feeder.g_tile[3].left_shift[0]$_DFF_P_``      +4.996
``u_feeder.g_tile[3].left_shift[1]$_DFF_P_``      +4.996
``u_feeder.g_tile[2].left_offset[13]$_DFF_P_``    +4.999
``u_feeder.g_tile[2].left_offset[11]$_DFF_P_``    +4.999
``u_feeder.g_tile[2].right_offset[13]$_DFF_P_``   +5.001
``u_feeder.g_tile[2].left_slope[6]$_DFF_P_``      +5.001
``u_feeder.g_tile[0].height[4]$_DFF_P_``          +5.001
``u_feeder.g_tile[1].right_offset[25]$_DFF_P_``   +5.002
``u_feeder.g_tile[3].left_offset[22]$_DFF_P_``    +5.002
``u_feeder.g_tile[0].left_inverse[9]$_DFF_P_``    +5.003
``u_feeder.g_tile[2].left_offset[12]$_DFF_P_``    +5.006
``u_feeder.g_tile[0].left_offset[1]$_DFF_P_``     +5.010
``u_feeder.g_tile[1].right_offset[22]$_DFF_P_``   +5.013
``u_feeder.g_tile[3].left_inverse[18]$_DFF_P_``   +5.017
``u_feeder.g_tile[3].right_inverse[3]$_DFF_P_``   +5.019
``u_feeder.g_tile[3].right_shift[0]$_DFF_P_``     +5.019
``u_feeder.g_tile[1].left_offset[4]$_DFF_P_``     +5.019
``u_feeder.g_tile[3].left_offset[12]$_DFF_P_``    +5.019
``u_feeder.g_tile[0].left_slope[6]$_DFF_P_``      +5.019
``u_feeder.g_tile[2].left_offset[4]$_DFF_P_``     +5.020
``u_feeder.g_tile[3].left_inverse[4]$_DFF_P_``    +5.021
``u_feeder.g_tile[3].left_offset[16]$_DFF_P_``    +5.021
``u_feeder.g_tile[1].left_offset[5]$_DFF_P_``     +5.023
``u_feeder.g_tile[2].left_offset[7]$_DFF_P_``     +5.029
``u_feeder.g_tile[2].left_slope[2]$_DFF_P_``      +5.031
``u_feeder.g_tile[2].right_offset[22]$_DFF_P_``   +5.033
``u_feeder.g_tile[1].height[8]$_DFF_P_``          +5.033
``u_feeder.g_tile[3].right_inverse[0]$_DFF_P_``   +5.034
``u_feeder.g_tile[2].right_inverse[15]$_DFF_P_``  +5.034
``u_feeder.g_tile[1].right_offset[5]$_DFF_P_``    +5.038
``u_feeder.g_tile[1].right_offset[11]$_DFF_P_``   +5.040
``u_feeder.g_tile[2].right_offset[12]$_DFF_P_``   +5.040
``u_feeder.g_tile[2].left_offset[14]$_DFF_P_``    +5.041
``u_feeder.g_tile[1].left_offset[12]$_DFF_P_``    +5.041
``u_feeder.g_tile[1].right_offset[7]$_DFF_P_``    +5.042
``u_feeder.g_tile[2].height[8]$_DFF_P_``          +5.045
``u_feeder.g_tile[2].left_slope[7]$_DFF_P_``      +5.046
``u_feeder.g_tile[1].right_shift[2]$_DFF_P_``     +5.046
``u_feeder.g_tile[0].left_offset[24]$_DFF_P_``    +5.049
``u_feeder.g_tile[1].left_offset[21]$_DFF_P_``    +5.049
``u_feeder.g_tile[3].left_inverse[14]$_DFF_P_``   +5.051
``u_feeder.g_tile[2].right_slope[5]$_DFF_P_``     +5.052
``u_feeder.g_tile[0].left_slope[4]$_DFF_P_``      +5.052
``u_feeder.g_tile[2].right_offset[8]$_DFF_P_``    +5.052
``u_feeder.g_tile[2].right_offset[2]$_DFF_P_``    +5.052
``u_feeder.g_tile[1].left_offset[11]$_DFF_P_``    +5.053
``u_feeder.g_tile[1].right_offset[0]$_DFF_P_``    +5.053
``u_feeder.g_tile[2].left_offset[18]$_DFF_P_``    +5.054
``u_feeder.g_tile[1].right_slope[11]$_DFF_P_``    +5.054
``u_feeder.g_tile[3].left_inverse[8]$_DFF_P_``    +5.055
``u_feeder.g_tile[3].right_inverse[12]$_DFF_P_``  +5.055
``u_feeder.g_tile[2].left_offset[6]$_DFF_P_``     +5.058
``u_feeder.g_tile[3].right_inverse[21]$_DFF_P_``  +5.058
``u_feeder.g_tile[3].right_inverse[11]$_DFF_P_``  +5.059
``u_feeder.g_tile[1].left_offset[16]$_DFF_P_``    +5.061
``u_feeder.g_tile[2].right_offset[14]$_DFF_P_``   +5.061
``u_feeder.g_tile[1].left_offset[14]$_DFF_P_``    +5.063
``u_feeder.g_tile[1].left_offset[23]$_DFF_P_``    +5.063
``u_feeder.g_tile[2].left_offset[5]$_DFF_P_``     +5.063
``u_feeder.g_tile[3].left_offset[0]$_DFF_P_``     +5.063
``u_feeder.g_tile[0].right_offset[21]$_DFF_P_``   +5.065
``u_feeder.g_tile[2].right_shift[3]$_DFF_P_``     +5.066
``u_feeder.g_tile[2].left_offset[17]$_DFF_P_``    +5.067
``u_feeder.g_tile[1].right_inverse[15]$_DFF_P_``  +5.068
``u_feeder.g_tile[1].right_shift[3]$_DFF_P_``     +5.068
``u_feeder.g_tile[0].right_offset[22]$_DFF_P_``   +5.069
``u_feeder.g_tile[2].right_slope[11]$_DFF_P_``    +5.069
``u_feeder.g_tile[2].left_slope[15]$_DFF_P_``     +5.070
``u_feeder.g_tile[3].right_inverse[2]$_DFF_P_``   +5.070
``u_feeder.g_tile[1].right_slope[4]$_DFF_P_``     +5.070
``u_feeder.g_tile[3].right_inverse[18]$_DFF_P_``  +5.071
``u_feeder.g_tile[2].right_offset[23]$_DFF_P_``   +5.071
``u_feeder.g_tile[1].left_slope[9]$_DFF_P_``      +5.071
``u_feeder.g_tile[1].left_offset[2]$_DFF_P_``     +5.072
``u_feeder.g_tile[3].right_inverse[19]$_DFF_P_``  +5.072
``u_feeder.g_tile[1].right_offset[3]$_DFF_P_``    +5.073
``u_feeder.g_tile[1].left_offset[10]$_DFF_P_``    +5.073
``u_feeder.g_tile[0].right_slope[6]$_DFF_P_``     +5.073
``u_feeder.g_tile[0].right_offset[26]$_DFF_P_``   +5.074
``u_feeder.g_tile[2].right_offset[0]$_DFF_P_``    +5.074
``u_feeder.g_tile[0].left_slope[7]$_DFF_P_``      +5.076
``u_feeder.g_tile[2].right_offset[18]$_DFF_P_``   +5.076
``u_feeder.g_tile[2].right_shift[0]$_DFF_P_``     +5.077
``u_feeder.g_tile[2].left_slope[12]$_DFF_P_``     +5.077
``u_feeder.g_tile[0].right_shift[2]$_DFF_P_``     +5.078
``u_feeder.g_tile[0].right_inverse[10]$_DFF_P_``  +5.078
``u_feeder.g_tile[0].left_offset[17]$_DFF_P_``    +5.079
``u_feeder.g_tile[2].left_offset[8]$_DFF_P_``     +5.079
``u_feeder.g_tile[1].right_slope[5]$_DFF_P_``     +5.079
``u_feeder.g_tile[2].left_slope[11]$_DFF_P_``     +5.079
``u_feeder.g_tile[0].right_offset[25]$_DFF_P_``   +5.079
``u_feeder.g_tile[0].right_slope[15]$_DFF_P_``    +5.079
``u_feeder.g_tile[2].left_offset[16]$_DFF_P_``    +5.081
``u_feeder.g_tile[3].left_offset[9]$_DFF_P_``     +5.081
``u_feeder.g_tile[1].right_offset[20]$_DFF_P_``   +5.081
``u_feeder.g_tile[2].left_offset[2]$_DFF_P_``     +5.083
``u_feeder.g_tile[1].right_offset[12]$_DFF_P_``   +5.086
``u_feeder.g_tile[2].right_offset[3]$_DFF_P_``    +5.086
``u_feeder.g_tile[1].right_offset[2]$_DFF_P_``    +5.087
``u_feeder.g_tile[0].left_offset[11]$_DFF_P_``    +5.087
``u_feeder.g_tile[0].right_offset[20]$_DFF_P_``   +5.088
``u_feeder.g_tile[2].left_offset[19]$_DFF_P_``    +5.090
``u_feeder.g_tile[0].right_offset[15]$_DFF_P_``   +5.090
``u_feeder.g_tile[2].right_slope[4]$_DFF_P_``     +5.090
``u_feeder.g_tile[0].left_offset[5]$_DFF_P_``     +5.091
``u_feeder.g_tile[0].right_inverse[1]$_DFF_P_``   +5.092
``u_feeder.g_tile[2].left_slope[10]$_DFF_P_``     +5.092
``u_feeder.g_tile[1].right_offset[14]$_DFF_P_``   +5.092
``u_feeder.g_tile[3].left_inverse[12]$_DFF_P_``   +5.092
``u_feeder.g_tile[3].left_offset[13]$_DFF_P_``    +5.093
``u_feeder.g_tile[1].left_offset[8]$_DFF_P_``     +5.094
``u_feeder.g_tile[0].right_offset[13]$_DFF_P_``   +5.095
``u_feeder.g_tile[2].left_slope[5]$_DFF_P_``      +5.096
``u_feeder.g_tile[0].left_offset[12]$_DFF_P_``    +5.097
``u_feeder.g_tile[1].right_offset[26]$_DFF_P_``   +5.099
``u_feeder.g_tile[1].left_offset[13]$_DFF_P_``    +5.099
``u_feeder.g_tile[2].left_offset[15]$_DFF_P_``    +5.099
``u_feeder.g_tile[1].left_slope[12]$_DFF_P_``     +5.100
``u_feeder.g_tile[2].right_slope[12]$_DFF_P_``    +5.101
``u_feeder.g_tile[0].left_offset[20]$_DFF_P_``    +5.101
``u_feeder.g_tile[2].left_offset[10]$_DFF_P_``    +5.102
``u_feeder.g_tile[1].right_inverse[1]$_DFF_P_``   +5.102
``u_feeder.g_tile[3].left_offset[20]$_DFF_P_``    +5.104
``u_feeder.g_tile[0].right_offset[5]$_DFF_P_``    +5.105
``u_feeder.g_tile[1].left_offset[7]$_DFF_P_``     +5.105
``u_feeder.g_tile[2].right_offset[7]$_DFF_P_``    +5.106
``u_feeder.g_tile[2].right_offset[16]$_DFF_P_``   +5.106
``u_feeder.g_tile[1].left_slope[15]$_DFF_P_``     +5.106
``u_feeder.g_tile[3].left_inverse[7]$_DFF_P_``    +5.106
``u_feeder.g_tile[0].left_offset[4]$_DFF_P_``     +5.108
``u_feeder.g_tile[2].right_offset[20]$_DFF_P_``   +5.108
``u_feeder.g_tile[3].left_inverse[6]$_DFF_P_``    +5.108
``u_feeder.g_tile[2].left_offset[23]$_DFF_P_``    +5.109
``u_feeder.g_tile[0].right_offset[3]$_DFF_P_``    +5.109
``u_feeder.g_tile[1].right_offset[15]$_DFF_P_``   +5.110
``u_feeder.g_tile[2].right_offset[9]$_DFF_P_``    +5.111
``u_feeder.g_tile[2].left_inverse[14]$_DFF_P_``   +5.112
``u_feeder.g_tile[3].left_offset[8]$_DFF_P_``     +5.113
``u_feeder.g_tile[0].left_slope[13]$_DFF_P_``     +5.113
``u_feeder.g_tile[2].left_offset[21]$_DFF_P_``    +5.113
``u_feeder.g_tile[2].left_slope[9]$_DFF_P_``      +5.114
``u_feeder.g_tile[2].left_inverse[20]$_DFF_P_``   +5.114
``u_feeder.g_tile[0].right_inverse[4]$_DFF_P_``   +5.114
``u_feeder.g_tile[0].height[8]$_DFF_P_``          +5.115
``u_feeder.g_tile[2].left_inverse[18]$_DFF_P_``   +5.115
``u_feeder.g_tile[0].right_offset[2]$_DFF_P_``    +5.115
``u_feeder.g_tile[0].left_offset[23]$_DFF_P_``    +5.115
``u_feeder.g_tile[0].right_offset[0]$_DFF_P_``    +5.115
``u_feeder.g_tile[1].left_offset[6]$_DFF_P_``     +5.116
``u_feeder.g_tile[3].left_inverse[20]$_DFF_P_``   +5.117
``u_feeder.g_tile[2].right_inverse[6]$_DFF_P_``   +5.117
``u_feeder.g_tile[1].left_inverse[18]$_DFF_P_``   +5.117
``u_feeder.g_tile[3].right_inverse[8]$_DFF_P_``   +5.117
``u_feeder.g_tile[3].right_inverse[17]$_DFF_P_``  +5.117
``u_feeder.g_tile[3].left_inverse[0]$_DFF_P_``    +5.118
``u_feeder.g_tile[1].right_slope[12]$_DFF_P_``    +5.118
``u_feeder.g_tile[3].left_offset[6]$_DFF_P_``     +5.118
``u_feeder.g_tile[2].left_slope[8]$_DFF_P_``      +5.119
``u_feeder.g_tile[2].left_slope[13]$_DFF_P_``     +5.119
``u_feeder.g_tile[2].right_slope[13]$_DFF_P_``    +5.119
``u_feeder.g_tile[2].right_offset[10]$_DFF_P_``   +5.120
``u_feeder.g_tile[1].left_offset[18]$_DFF_P_``    +5.120
``u_feeder.g_tile[2].right_slope[0]$_DFF_P_``     +5.120
``u_feeder.g_tile[0].left_inverse[16]$_DFF_P_``   +5.120
``u_feeder.g_tile[1].left_slope[2]$_DFF_P_``      +5.121
``u_feeder.g_tile[0].left_offset[18]$_DFF_P_``    +5.122
``u_feeder.g_tile[2].right_inverse[11]$_DFF_P_``  +5.122
``u_feeder.g_tile[1].left_offset[19]$_DFF_P_``    +5.122
``u_feeder.g_tile[1].left_shift[1]$_DFF_P_``      +5.123
``u_feeder.g_tile[3].left_shift[2]$_DFF_P_``      +5.123
``u_feeder.g_tile[2].right_offset[17]$_DFF_P_``   +5.123
``u_feeder.g_tile[2].left_slope[4]$_DFF_P_``      +5.123
``u_feeder.g_tile[1].left_slope[10]$_DFF_P_``     +5.123
``u_feeder.g_tile[1].left_slope[5]$_DFF_P_``      +5.124
``u_feeder.g_tile[2].left_slope[1]$_DFF_P_``      +5.124
``u_feeder.g_tile[2].right_inverse[19]$_DFF_P_``  +5.124
``u_feeder.g_tile[3].left_inverse[3]$_DFF_P_``    +5.124
``u_feeder.g_tile[2].right_inverse[0]$_DFF_P_``   +5.125
``u_feeder.g_tile[1].left_slope[6]$_DFF_P_``      +5.125
``u_feeder.g_tile[1].left_offset[24]$_DFF_P_``    +5.125
``u_feeder.g_tile[1].right_offset[24]$_DFF_P_``   +5.125
``u_feeder.g_tile[3].right_slope[14]$_DFF_P_``    +5.126
``u_feeder.g_tile[1].left_slope[4]$_DFF_P_``      +5.126
``u_feeder.g_tile[3].left_offset[7]$_DFF_P_``     +5.126
``u_feeder.g_tile[3].right_inverse[13]$_DFF_P_``  +5.127
``u_feeder.g_tile[1].right_slope[7]$_DFF_P_``     +5.127
``u_feeder.g_tile[0].right_offset[14]$_DFF_P_``   +5.127
``u_feeder.g_tile[2].left_offset[20]$_DFF_P_``    +5.127
``u_feeder.g_tile[3].right_slope[12]$_DFF_P_``    +5.127
``u_feeder.g_tile[1].left_offset[20]$_DFF_P_``    +5.127
``u_feeder.g_tile[1].left_slope[7]$_DFF_P_``      +5.128
``u_feeder.g_tile[2].right_slope[3]$_DFF_P_``     +5.128
``u_feeder.g_tile[0].right_offset[7]$_DFF_P_``    +5.130
``u_feeder.g_tile[1].left_inverse[15]$_DFF_P_``   +5.130
``u_feeder.g_tile[2].right_offset[21]$_DFF_P_``   +5.130
``u_feeder.g_tile[2].right_slope[14]$_DFF_P_``    +5.131
``u_feeder.g_tile[1].left_shift[0]$_DFF_P_``      +5.131
``u_feeder.g_tile[2].left_slope[3]$_DFF_P_``      +5.131
``u_feeder.g_tile[3].left_offset[2]$_DFF_P_``     +5.132
``u_feeder.g_tile[1].left_offset[17]$_DFF_P_``    +5.133
``u_feeder.g_tile[1].left_offset[3]$_DFF_P_``     +5.133
``u_feeder.g_tile[1].left_offset[0]$_DFF_P_``     +5.133
``u_feeder.g_tile[0].left_offset[15]$_DFF_P_``    +5.133
``u_feeder.g_tile[1].right_slope[3]$_DFF_P_``     +5.134
``u_feeder.g_tile[2].right_slope[7]$_DFF_P_``     +5.134
``u_feeder.g_tile[0].left_offset[16]$_DFF_P_``    +5.134
``u_feeder.g_tile[0].right_offset[24]$_DFF_P_``   +5.134
``u_feeder.g_tile[0].left_shift[1]$_DFF_P_``      +5.135
``u_feeder.g_tile[2].right_offset[24]$_DFF_P_``   +5.136
``u_feeder.g_tile[2].left_slope[14]$_DFF_P_``     +5.136
``u_feeder.g_tile[2].right_inverse[9]$_DFF_P_``   +5.136
``u_feeder.g_tile[1].right_offset[8]$_DFF_P_``    +5.138
``u_feeder.g_tile[0].left_inverse[21]$_DFF_P_``   +5.138
``u_feeder.g_tile[2].left_shift[1]$_DFF_P_``      +5.139
``u_feeder.g_tile[3].right_inverse[20]$_DFF_P_``  +5.139
``u_feeder.g_tile[2].right_slope[8]$_DFF_P_``     +5.139
``u_feeder.g_tile[0].right_inverse[8]$_DFF_P_``   +5.139
``u_feeder.g_tile[2].left_inverse[15]$_DFF_P_``   +5.140
``u_feeder.g_tile[1].left_slope[13]$_DFF_P_``     +5.140
``u_feeder.g_tile[3].right_inverse[1]$_DFF_P_``   +5.141
``u_feeder.g_tile[0].left_offset[14]$_DFF_P_``    +5.141
``u_feeder.g_tile[1].left_offset[15]$_DFF_P_``    +5.141
``u_feeder.g_tile[3].left_offset[19]$_DFF_P_``    +5.141
``u_feeder.g_tile[2].left_shift[0]$_DFF_P_``      +5.143
``u_feeder.g_tile[0].left_offset[19]$_DFF_P_``    +5.143
``u_feeder.g_tile[3].left_offset[17]$_DFF_P_``    +5.143
``u_feeder.g_tile[1].right_inverse[14]$_DFF_P_``  +5.143
``u_feeder.g_tile[2].right_slope[1]$_DFF_P_``     +5.143
``u_feeder.g_tile[2].right_slope[2]$_DFF_P_``     +5.143
``u_feeder.g_tile[1].right_inverse[12]$_DFF_P_``  +5.144
``u_feeder.g_tile[2].left_slope[0]$_DFF_P_``      +5.144
``u_feeder.g_tile[2].left_offset[9]$_DFF_P_``     +5.144
``u_feeder.g_tile[0].right_inverse[12]$_DFF_P_``  +5.145
``u_feeder.g_tile[1].left_slope[0]$_DFF_P_``      +5.145
``u_feeder.g_tile[2].left_offset[22]$_DFF_P_``    +5.145
``u_feeder.g_tile[1].right_slope[8]$_DFF_P_``     +5.146
``u_feeder.g_tile[1].left_slope[8]$_DFF_P_``      +5.146
``u_feeder.g_tile[1].right_inverse[10]$_DFF_P_``  +5.146
``u_feeder.g_tile[1].right_inverse[5]$_DFF_P_``   +5.147
``u_feeder.g_tile[0].left_inverse[13]$_DFF_P_``   +5.147
``u_feeder.g_tile[2].left_offset[3]$_DFF_P_``     +5.148
``u_feeder.g_tile[0].right_inverse[7]$_DFF_P_``   +5.148
``u_feeder.g_tile[1].left_offset[22]$_DFF_P_``    +5.148
``u_feeder.g_tile[1].left_inverse[16]$_DFF_P_``   +5.149
``u_feeder.g_tile[3].left_offset[21]$_DFF_P_``    +5.150
``u_feeder.g_tile[1].left_slope[1]$_DFF_P_``      +5.150
``u_feeder.g_tile[1].right_slope[15]$_DFF_P_``    +5.150
``u_feeder.g_tile[1].right_offset[9]$_DFF_P_``    +5.151
``u_feeder.g_tile[0].right_offset[17]$_DFF_P_``   +5.151
``u_feeder.g_tile[2].right_inverse[16]$_DFF_P_``  +5.151
``u_feeder.g_tile[2].left_inverse[16]$_DFF_P_``   +5.152
``u_feeder.g_tile[1].right_offset[23]$_DFF_P_``   +5.153
``u_feeder.g_tile[2].right_inverse[1]$_DFF_P_``   +5.153
``u_feeder.g_tile[0].left_offset[6]$_DFF_P_``     +5.153
``u_feeder.g_tile[1].right_inverse[16]$_DFF_P_``  +5.154
``u_feeder.g_tile[0].left_offset[2]$_DFF_P_``     +5.154
``u_feeder.g_tile[0].left_inverse[6]$_DFF_P_``    +5.156
``u_feeder.g_tile[3].right_inverse[9]$_DFF_P_``   +5.157
``u_feeder.g_tile[1].right_inverse[6]$_DFF_P_``   +5.157
``u_feeder.g_tile[2].right_inverse[21]$_DFF_P_``  +5.157
``u_feeder.g_tile[2].right_offset[1]$_DFF_P_``    +5.157
``u_feeder.g_tile[2].left_inverse[2]$_DFF_P_``    +5.157
``u_feeder.g_tile[1].right_offset[4]$_DFF_P_``    +5.158
``u_feeder.g_tile[2].right_slope[6]$_DFF_P_``     +5.158
``u_feeder.g_tile[2].left_shift[2]$_DFF_P_``      +5.158
``u_feeder.g_tile[2].right_inverse[18]$_DFF_P_``  +5.159
``u_feeder.g_tile[1].right_inverse[8]$_DFF_P_``   +5.159
``u_feeder.g_tile[0].right_inverse[2]$_DFF_P_``   +5.159
``u_feeder.g_tile[2].right_slope[15]$_DFF_P_``    +5.160
``u_feeder.g_tile[1].right_slope[14]$_DFF_P_``    +5.161
``u_feeder.g_tile[0].left_inverse[3]$_DFF_P_``    +5.162
``u_feeder.g_tile[0].left_offset[3]$_DFF_P_``     +5.162
``u_feeder.g_tile[0].right_slope[3]$_DFF_P_``     +5.163
``u_feeder.g_tile[2].right_offset[6]$_DFF_P_``    +5.163
``u_feeder.g_tile[3].right_inverse[7]$_DFF_P_``   +5.163
``u_feeder.g_tile[1].right_inverse[21]$_DFF_P_``  +5.164
``u_feeder.g_tile[2].right_inverse[12]$_DFF_P_``  +5.165
``u_feeder.g_tile[0].left_offset[10]$_DFF_P_``    +5.165
``u_feeder.g_tile[2].left_inverse[8]$_DFF_P_``    +5.166
``u_feeder.g_tile[2].right_inverse[22]$_DFF_P_``  +5.166
``u_feeder.g_tile[2].right_inverse[5]$_DFF_P_``   +5.166
``u_feeder.g_tile[1].left_inverse[19]$_DFF_P_``   +5.167
``u_feeder.g_tile[1].left_slope[11]$_DFF_P_``     +5.167
``u_feeder.g_tile[2].right_offset[11]$_DFF_P_``   +5.167
``u_feeder.g_tile[0].right_offset[18]$_DFF_P_``   +5.168
``u_feeder.g_tile[2].left_inverse[5]$_DFF_P_``    +5.168
``u_feeder.g_tile[1].right_inverse[0]$_DFF_P_``   +5.168
``u_feeder.g_tile[3].right_slope[0]$_DFF_P_``     +5.168
``u_feeder.g_tile[1].right_offset[21]$_DFF_P_``   +5.169
``u_feeder.g_tile[1].right_inverse[11]$_DFF_P_``  +5.169
``u_feeder.g_tile[2].right_inverse[10]$_DFF_P_``  +5.171
``u_feeder.g_tile[3].left_inverse[10]$_DFF_P_``   +5.172
``u_feeder.g_tile[1].right_slope[0]$_DFF_P_``     +5.172
``u_feeder.g_tile[1].right_offset[6]$_DFF_P_``    +5.173
``u_feeder.g_tile[0].left_offset[22]$_DFF_P_``    +5.173
``u_feeder.g_tile[3].left_slope[2]$_DFF_P_``      +5.173
``u_feeder.g_tile[0].left_offset[13]$_DFF_P_``    +5.173
``u_feeder.g_tile[2].left_inverse[13]$_DFF_P_``   +5.174
``u_feeder.g_tile[1].right_offset[16]$_DFF_P_``   +5.176
``u_feeder.g_tile[1].left_slope[3]$_DFF_P_``      +5.177
``u_feeder.g_tile[2].left_inverse[1]$_DFF_P_``    +5.178
``u_feeder.g_tile[1].left_inverse[14]$_DFF_P_``   +5.178
``u_feeder.g_tile[1].right_inverse[17]$_DFF_P_``  +5.178
``u_feeder.g_tile[0].left_inverse[18]$_DFF_P_``   +5.178
``u_feeder.g_tile[2].right_offset[19]$_DFF_P_``   +5.179
``u_feeder.g_tile[1].left_slope[14]$_DFF_P_``     +5.179
``u_feeder.g_tile[3].right_slope[13]$_DFF_P_``    +5.179
``u_feeder.g_tile[2].right_inverse[13]$_DFF_P_``  +5.180
``u_feeder.g_tile[1].left_inverse[13]$_DFF_P_``   +5.180
``u_feeder.g_tile[0].right_offset[12]$_DFF_P_``   +5.180
``u_feeder.g_tile[3].left_inverse[9]$_DFF_P_``    +5.181
``u_feeder.g_tile[2].left_offset[0]$_DFF_P_``     +5.181
``u_feeder.g_tile[1].right_offset[18]$_DFF_P_``   +5.181
``u_feeder.g_tile[0].left_slope[8]$_DFF_P_``      +5.181
``u_feeder.g_tile[3].left_inverse[21]$_DFF_P_``   +5.181
``u_feeder.g_tile[0].right_inverse[13]$_DFF_P_``  +5.181
``u_feeder.g_tile[0].right_offset[8]$_DFF_P_``    +5.182
``u_feeder.g_tile[1].right_inverse[22]$_DFF_P_``  +5.182
``u_feeder.g_tile[0].left_offset[21]$_DFF_P_``    +5.182
``u_feeder.g_tile[0].left_slope[9]$_DFF_P_``      +5.182
``u_feeder.g_tile[1].right_offset[17]$_DFF_P_``   +5.183
``u_feeder.g_tile[0].right_offset[16]$_DFF_P_``   +5.183
``u_feeder.g_tile[3].right_slope[2]$_DFF_P_``     +5.183
``u_feeder.g_tile[2].left_inverse[17]$_DFF_P_``   +5.184
``u_feeder.g_tile[1].left_inverse[3]$_DFF_P_``    +5.184
``u_feeder.g_tile[1].right_slope[1]$_DFF_P_``     +5.184
``u_feeder.g_tile[2].right_inverse[17]$_DFF_P_``  +5.185
``u_feeder.g_tile[1].right_slope[6]$_DFF_P_``     +5.187
``u_feeder.g_tile[0].left_slope[15]$_DFF_P_``     +5.187
``u_feeder.g_tile[0].right_inverse[18]$_DFF_P_``  +5.189
``u_feeder.g_tile[0].left_inverse[14]$_DFF_P_``   +5.190
``u_feeder.g_tile[2].right_offset[4]$_DFF_P_``    +5.190
``u_feeder.g_tile[1].right_inverse[9]$_DFF_P_``   +5.191
``u_feeder.g_tile[1].right_inverse[19]$_DFF_P_``  +5.192
``u_feeder.g_tile[1].right_slope[2]$_DFF_P_``     +5.193
``u_feeder.g_tile[1].right_inverse[7]$_DFF_P_``   +5.193
``u_feeder.g_tile[0].left_slope[1]$_DFF_P_``      +5.194
``u_feeder.g_tile[1].left_inverse[20]$_DFF_P_``   +5.194
``u_feeder.g_tile[1].right_slope[9]$_DFF_P_``     +5.195
``u_feeder.g_tile[0].right_inverse[16]$_DFF_P_``  +5.196
``u_feeder.g_tile[2].right_inverse[8]$_DFF_P_``   +5.196
``u_feeder.g_tile[0].left_shift[0]$_DFF_P_``      +5.197
``u_feeder.g_tile[2].right_inverse[7]$_DFF_P_``   +5.197
``u_feeder.g_tile[2].right_slope[9]$_DFF_P_``     +5.197
``u_feeder.g_tile[0].right_offset[6]$_DFF_P_``    +5.198
``u_feeder.g_tile[1].left_inverse[11]$_DFF_P_``   +5.198
``u_feeder.g_tile[0].left_inverse[20]$_DFF_P_``   +5.198
``u_feeder.g_tile[0].left_offset[7]$_DFF_P_``     +5.199
``u_feeder.g_tile[0].right_inverse[3]$_DFF_P_``   +5.199
``u_feeder.g_tile[1].right_offset[10]$_DFF_P_``   +5.199
``u_feeder.g_tile[2].left_inverse[19]$_DFF_P_``   +5.199
``u_feeder.g_tile[0].right_offset[9]$_DFF_P_``    +5.200
``u_feeder.g_tile[2].left_inverse[9]$_DFF_P_``    +5.200
``u_feeder.g_tile[1].left_inverse[2]$_DFF_P_``    +5.200
``u_feeder.g_tile[0].right_inverse[5]$_DFF_P_``   +5.201
``u_feeder.g_tile[2].right_inverse[3]$_DFF_P_``   +5.201
``u_feeder.g_tile[2].right_inverse[2]$_DFF_P_``   +5.203
``u_feeder.g_tile[1].left_inverse[6]$_DFF_P_``    +5.203
``u_feeder.g_tile[1].left_offset[9]$_DFF_P_``     +5.203
``u_feeder.g_tile[1].right_slope[13]$_DFF_P_``    +5.204
``u_feeder.g_tile[2].left_inverse[12]$_DFF_P_``   +5.204
``u_feeder.g_tile[1].left_inverse[9]$_DFF_P_``    +5.205
``u_feeder.g_tile[1].right_offset[1]$_DFF_P_``    +5.205
``u_feeder.g_tile[2].right_slope[10]$_DFF_P_``    +5.206
``u_feeder.g_tile[0].right_inverse[14]$_DFF_P_``  +5.206
``u_feeder.g_tile[2].left_inverse[6]$_DFF_P_``    +5.206
``u_feeder.g_tile[1].left_inverse[12]$_DFF_P_``   +5.206
``u_feeder.g_tile[2].left_offset[25]$_DFF_P_``    +5.208
``u_feeder.g_tile[2].right_inverse[20]$_DFF_P_``  +5.208
``u_feeder.g_tile[0].right_inverse[11]$_DFF_P_``  +5.208
``u_feeder.g_tile[0].right_inverse[17]$_DFF_P_``  +5.209
``u_feeder.g_tile[0].right_inverse[22]$_DFF_P_``  +5.209
``u_feeder.g_tile[1].right_inverse[18]$_DFF_P_``  +5.209
``u_feeder.g_tile[0].left_inverse[17]$_DFF_P_``   +5.210
``u_feeder.g_tile[0].right_offset[23]$_DFF_P_``   +5.214
``u_feeder.g_tile[0].right_inverse[9]$_DFF_P_``   +5.216
``u_feeder.g_tile[0].left_inverse[11]$_DFF_P_``   +5.216
``u_feeder.g_tile[2].left_inverse[7]$_DFF_P_``    +5.217
``u_feeder.g_tile[1].left_inverse[8]$_DFF_P_``    +5.218
``u_feeder.g_tile[1].right_inverse[3]$_DFF_P_``   +5.219
``u_feeder.g_tile[1].right_inverse[20]$_DFF_P_``  +5.219
``u_feeder.g_tile[1].right_inverse[13]$_DFF_P_``  +5.220
``u_feeder.g_tile[3].left_inverse[17]$_DFF_P_``   +5.220
``u_feeder.g_tile[2].left_inverse[21]$_DFF_P_``   +5.222
``u_feeder.g_tile[0].right_slope[10]$_DFF_P_``    +5.223
``u_feeder.g_tile[1].left_inverse[21]$_DFF_P_``   +5.223
``u_feeder.g_tile[0].left_inverse[19]$_DFF_P_``   +5.224
``u_feeder.g_tile[1].left_inverse[17]$_DFF_P_``   +5.224
``u_feeder.g_tile[0].left_slope[3]$_DFF_P_``      +5.225
``u_feeder.g_tile[1].left_inverse[22]$_DFF_P_``   +5.226
``u_feeder.g_tile[0].right_offset[1]$_DFF_P_``    +5.226
``u_feeder.g_tile[3].left_inverse[22]$_DFF_P_``   +5.227
``u_feeder.g_tile[1].left_inverse[1]$_DFF_P_``    +5.228
``u_feeder.g_tile[2].left_inverse[11]$_DFF_P_``   +5.230
``u_feeder.g_tile[3].right_inverse[4]$_DFF_P_``   +5.230
``u_feeder.g_tile[0].right_inverse[19]$_DFF_P_``  +5.231
``u_feeder.g_tile[1].left_inverse[7]$_DFF_P_``    +5.232
``u_feeder.g_tile[0].left_slope[14]$_DFF_P_``     +5.232
``u_feeder.g_tile[2].left_inverse[3]$_DFF_P_``    +5.234
``u_feeder.g_tile[0].right_offset[11]$_DFF_P_``   +5.234
``u_feeder.g_tile[0].right_inverse[21]$_DFF_P_``  +5.235
``u_feeder.g_tile[2].left_inverse[10]$_DFF_P_``   +5.235
``u_feeder.g_tile[2].left_inverse[22]$_DFF_P_``   +5.237
``u_feeder.g_tile[0].left_inverse[12]$_DFF_P_``   +5.237
``u_feeder.g_tile[0].right_offset[4]$_DFF_P_``    +5.237
``u_feeder.g_tile[2].left_shift[3]$_DFF_P_``      +5.237
``u_feeder.g_tile[1].right_slope[10]$_DFF_P_``    +5.238
``u_feeder.g_tile[0].left_shift[2]$_DFF_P_``      +5.238
``u_feeder.g_tile[0].right_offset[19]$_DFF_P_``   +5.240
``u_feeder.g_tile[1].right_offset[19]$_DFF_P_``   +5.245
``u_feeder.g_tile[0].left_inverse[7]$_DFF_P_``    +5.246
``u_feeder.g_tile[1].left_inverse[5]$_DFF_P_``    +5.246
``u_feeder.g_tile[2].left_inverse[4]$_DFF_P_``    +5.250
``u_feeder.g_tile[1].left_inverse[0]$_DFF_P_``    +5.251
``u_feeder.g_tile[0].left_inverse[2]$_DFF_P_``    +5.251
``u_feeder.g_tile[2].left_inverse[0]$_DFF_P_``    +5.251
``u_feeder.g_tile[1].left_shift[2]$_DFF_P_``      +5.254
``u_feeder.g_tile[0].right_offset[10]$_DFF_P_``   +5.255
``u_feeder.g_tile[0].left_inverse[0]$_DFF_P_``    +5.257
``u_feeder.g_tile[1].left_offset[26]$_DFF_P_``    +5.257
``u_feeder.g_tile[1].left_inverse[4]$_DFF_P_``    +5.258
``u_feeder.g_tile[1].right_inverse[4]$_DFF_P_``   +5.259
``u_feeder.g_tile[0].left_inverse[10]$_DFF_P_``   +5.261
``u_feeder.g_tile[1].left_shift[3]$_DFF_P_``      +5.261
``u_feeder.g_tile[1].right_inverse[2]$_DFF_P_``   +5.266
``u_feeder.g_tile[0].left_inverse[5]$_DFF_P_``    +5.271
``u_feeder.g_tile[0].left_offset[0]$_DFF_P_``     +5.274
``u_feeder.g_tile[1].left_offset[25]$_DFF_P_``    +5.275
``u_feeder.g_tile[0].left_offset[25]$_DFF_P_``    +5.278
``u_feeder.g_tile[1].left_inverse[10]$_DFF_P_``   +5.278
``u_feeder.g_tile[2].right_inverse[4]$_DFF_P_``   +5.281
``u_feeder.g_tile[0].left_offset[9]$_DFF_P_``     +5.287
================================================  ===========
