Routed slack of the row-setup candidates of palmira_rast
========================================================

This record is written by ``scripts/clone_record.tcl`` (``make clone-record``)
from the final netlist and slow-corner parasitics of the whole sign-off
run top-ak and tile-r, in func mode. It lists every register that the row clone
stage looked at (``u_feeder.g_tile*``) with its worst setup
slack through its output, as the stage reads slack on the placement.

Of 704 candidates, 0 have less routed slack than the stage's threshold of
0.25 ns; the least is +2.247 ns.

================================================  ===========
Register                                          Slack (ns)
================================================  ===========
``u_feeder.g_tile[0].tag[3]$_DFF_P_``             +2.247
``u_feeder.g_tile[0].left_offset[10]$_DFF_P_``    +2.386
``u_feeder.g_tile[0].left_inverse[6]$_DFF_P_``    +2.392
``u_feeder.g_tile[0].addr[0]$_DFF_P_``            +2.415
``u_feeder.g_tile[3].left_offset[18]$_DFF_P_``    +2.988
``u_feeder.g_tile[3].right_offset[18]$_DFF_P_``   +3.051
``u_feeder.g_tile[0].add$_DFF_P_``                +3.634
``u_feeder.g_tile[0].tag[1]$_DFF_P_``             +3.721
``u_feeder.g_tile[0].addr[3]$_DFF_P_``            +3.808
``u_feeder.g_tile[3].right_offset[12]$_DFF_P_``   +3.942
``u_feeder.g_tile[0].kind[1]$_DFF_P_``            +3.974
``u_feeder.g_tile[3].right_offset[4]$_DFF_P_``    +3.997
``u_feeder.g_tile[0].hold$_DFF_P_``               +4.013
``u_feeder.g_tile[3].addr[1]$_DFF_P_``            +4.029
``u_feeder.g_tile[0].entry_data[3]$_DFF_P_``      +4.040
``u_feeder.g_tile[3].left_offset[20]$_DFF_P_``    +4.067
``u_feeder.g_tile[0].addr[1]$_DFF_P_``            +4.101
``u_feeder.g_tile[3].height[0]$_DFF_P_``          +4.102
``u_feeder.g_tile[0].entry_data[7]$_DFF_P_``      +4.150
``u_feeder.g_tile[3].right_inverse[15]$_DFF_P_``  +4.155
``u_feeder.g_tile[0].addr[6]$_DFF_P_``            +4.216
``u_feeder.g_tile[2].tag[1]$_DFF_P_``             +4.236
``u_feeder.g_tile[3].tag[1]$_DFF_P_``             +4.241
``u_feeder.g_tile[2].kind[0]$_DFF_P_``            +4.242
``u_feeder.g_tile[3].right_inverse[9]$_DFF_P_``   +4.247
``u_feeder.g_tile[0].height[6]$_DFF_P_``          +4.252
``u_feeder.g_tile[0].height[0]$_DFF_P_``          +4.252
``u_feeder.g_tile[0].right_inverse[9]$_DFF_P_``   +4.255
``u_feeder.g_tile[3].left_slope[1]$_DFF_P_``      +4.261
``u_feeder.g_tile[2].addr[3]$_DFF_P_``            +4.262
``u_feeder.g_tile[0].entry_data[0]$_DFF_P_``      +4.271
``u_feeder.g_tile[3].right_inverse[0]$_DFF_P_``   +4.277
``u_feeder.g_tile[3].addr[3]$_DFF_P_``            +4.288
``u_feeder.g_tile[2].add$_DFF_P_``                +4.289
``u_feeder.g_tile[3].kind[0]$_DFF_P_``            +4.289
``u_feeder.g_tile[1].tag[1]$_DFF_P_``             +4.290
``u_feeder.g_tile[2].hold$_DFF_P_``               +4.293
``u_feeder.g_tile[1].hold$_DFF_P_``               +4.299
``u_feeder.g_tile[1].height[0]$_DFF_P_``          +4.319
``u_feeder.g_tile[0].tag[5]$_DFF_P_``             +4.320
``u_feeder.g_tile[1].kind[0]$_DFF_P_``            +4.332
``u_feeder.g_tile[0].kind[0]$_DFF_P_``            +4.334
``u_feeder.g_tile[3].right_offset[26]$_DFF_P_``   +4.339
``u_feeder.g_tile[0].height[2]$_DFF_P_``          +4.340
``u_feeder.g_tile[1].addr[1]$_DFF_P_``            +4.342
``u_feeder.g_tile[3].hold$_DFF_P_``               +4.353
``u_feeder.g_tile[1].addr[3]$_DFF_P_``            +4.356
``u_feeder.g_tile[1].tag[5]$_DFF_P_``             +4.357
``u_feeder.g_tile[3].left_offset[25]$_DFF_P_``    +4.359
``u_feeder.g_tile[3].add$_DFF_P_``                +4.359
``u_feeder.g_tile[2].height[0]$_DFF_P_``          +4.359
``u_feeder.g_tile[1].add$_DFF_P_``                +4.373
``u_feeder.g_tile[2].addr[1]$_DFF_P_``            +4.388
``u_feeder.g_tile[2].tag[5]$_DFF_P_``             +4.389
``u_feeder.g_tile[0].height[7]$_DFF_P_``          +4.452
``u_feeder.g_tile[3].left_inverse[4]$_DFF_P_``    +4.459
``u_feeder.g_tile[3].height[3]$_DFF_P_``          +4.469
``u_feeder.g_tile[0].height[4]$_DFF_P_``          +4.470
``u_feeder.g_tile[3].right_offset[24]$_DFF_P_``   +4.473
``u_feeder.g_tile[0].left_slope[12]$_DFF_P_``     +4.473
``u_feeder.g_tile[3].right_inverse[1]$_DFF_P_``   +4.475
``u_feeder.g_tile[3].tag[5]$_DFF_P_``             +4.482
``u_feeder.g_tile[3].addr[6]$_DFF_P_``            +4.486
``u_feeder.g_tile[3].right_inverse[20]$_DFF_P_``  +4.487
``u_feeder.g_tile[3].height[7]$_DFF_P_``          +4.495
``u_feeder.g_tile[3].right_inverse[14]$_DFF_P_``  +4.502
``u_feeder.g_tile[3].height[6]$_DFF_P_``          +4.505
``u_feeder.g_tile[1].height[7]$_DFF_P_``          +4.513
``u_feeder.g_tile[3].right_slope[8]$_DFF_P_``     +4.514
``u_feeder.g_tile[3].right_slope[10]$_DFF_P_``    +4.520
``u_feeder.g_tile[2].entry_data[0]$_DFF_P_``      +4.523
``u_feeder.g_tile[3].right_slope[5]$_DFF_P_``     +4.530
``u_feeder.g_tile[0].addr[4]$_DFF_P_``            +4.531
``u_feeder.g_tile[3].left_inverse[5]$_DFF_P_``    +4.534
``u_feeder.g_tile[0].right_slope[1]$_DFF_P_``     +4.534
``u_feeder.g_tile[3].left_offset[21]$_DFF_P_``    +4.536
``u_feeder.g_tile[3].left_inverse[13]$_DFF_P_``   +4.537
``u_feeder.g_tile[1].height[5]$_DFF_P_``          +4.540
``u_feeder.g_tile[3].addr[2]$_DFF_P_``            +4.545
``u_feeder.g_tile[3].right_offset[25]$_DFF_P_``   +4.546
``u_feeder.g_tile[0].left_shift[1]$_DFF_P_``      +4.547
``u_feeder.g_tile[3].right_slope[9]$_DFF_P_``     +4.550
``u_feeder.g_tile[1].height[6]$_DFF_P_``          +4.554
``u_feeder.g_tile[3].right_inverse[12]$_DFF_P_``  +4.558
``u_feeder.g_tile[0].right_shift[1]$_DFF_P_``     +4.562
``u_feeder.g_tile[0].right_slope[9]$_DFF_P_``     +4.563
``u_feeder.g_tile[3].right_offset[16]$_DFF_P_``   +4.564
``u_feeder.g_tile[1].entry_data[0]$_DFF_P_``      +4.564
``u_feeder.g_tile[1].height[3]$_DFF_P_``          +4.566
``u_feeder.g_tile[1].height[1]$_DFF_P_``          +4.575
``u_feeder.g_tile[2].height[7]$_DFF_P_``          +4.578
``u_feeder.g_tile[3].left_inverse[21]$_DFF_P_``   +4.579
``u_feeder.g_tile[0].left_shift[2]$_DFF_P_``      +4.579
``u_feeder.g_tile[3].right_inverse[21]$_DFF_P_``  +4.592
``u_feeder.g_tile[3].entry_data[0]$_DFF_P_``      +4.592
``u_feeder.g_tile[3].left_inverse[1]$_DFF_P_``    +4.596
``u_feeder.g_tile[3].right_shift[0]$_DFF_P_``     +4.600
``u_feeder.g_tile[0].left_offset[24]$_DFF_P_``    +4.602
``u_feeder.g_tile[1].addr[6]$_DFF_P_``            +4.608
``u_feeder.g_tile[3].right_inverse[2]$_DFF_P_``   +4.616
``u_feeder.g_tile[3].height[1]$_DFF_P_``          +4.620
``u_feeder.g_tile[3].right_offset[5]$_DFF_P_``    +4.624
``u_feeder.g_tile[2].entry_data[3]$_DFF_P_``      +4.629
``u_feeder.g_tile[1].addr[2]$_DFF_P_``            +4.629
``u_feeder.g_tile[2].height[6]$_DFF_P_``          +4.629
``u_feeder.g_tile[0].entry_data[5]$_DFF_P_``      +4.632
``u_feeder.g_tile[3].height[5]$_DFF_P_``          +4.636
``u_feeder.g_tile[3].left_slope[2]$_DFF_P_``      +4.644
``u_feeder.g_tile[1].right_shift[1]$_DFF_P_``     +4.650
``u_feeder.g_tile[2].height[3]$_DFF_P_``          +4.655
``u_feeder.g_tile[3].left_inverse[0]$_DFF_P_``    +4.655
``u_feeder.g_tile[3].right_inverse[13]$_DFF_P_``  +4.657
``u_feeder.g_tile[2].height[1]$_DFF_P_``          +4.657
``u_feeder.g_tile[0].right_offset[1]$_DFF_P_``    +4.662
``u_feeder.g_tile[2].addr[0]$_DFF_P_``            +4.663
``u_feeder.g_tile[0].right_slope[10]$_DFF_P_``    +4.674
``u_feeder.g_tile[0].height[3]$_DFF_P_``          +4.674
``u_feeder.g_tile[0].addr[5]$_DFF_P_``            +4.678
``u_feeder.g_tile[0].left_inverse[13]$_DFF_P_``   +4.682
``u_feeder.g_tile[0].left_slope[4]$_DFF_P_``      +4.684
``u_feeder.g_tile[0].right_inverse[0]$_DFF_P_``   +4.685
``u_feeder.g_tile[3].command_bank$_DFF_P_``       +4.687
``u_feeder.g_tile[1].entry_data[3]$_DFF_P_``      +4.687
``u_feeder.g_tile[2].right_shift[1]$_DFF_P_``     +4.688
``u_feeder.g_tile[3].addr[0]$_DFF_P_``            +4.691
``u_feeder.g_tile[3].left_inverse[20]$_DFF_P_``   +4.691
``u_feeder.g_tile[2].height[5]$_DFF_P_``          +4.692
``u_feeder.g_tile[1].addr[0]$_DFF_P_``            +4.694
``u_feeder.g_tile[3].left_shift[0]$_DFF_P_``      +4.702
``u_feeder.g_tile[0].height[5]$_DFF_P_``          +4.710
``u_feeder.g_tile[3].right_inverse[18]$_DFF_P_``  +4.710
``u_feeder.g_tile[1].entry_data[4]$_DFF_P_``      +4.713
``u_feeder.g_tile[3].addr[5]$_DFF_P_``            +4.716
``u_feeder.g_tile[0].height[1]$_DFF_P_``          +4.717
``u_feeder.g_tile[0].left_offset[26]$_DFF_P_``    +4.720
``u_feeder.g_tile[2].entry_data[4]$_DFF_P_``      +4.725
``u_feeder.g_tile[3].tag[3]$_DFF_P_``             +4.725
``u_feeder.g_tile[0].tag[4]$_DFF_P_``             +4.728
``u_feeder.g_tile[3].entry_data[3]$_DFF_P_``      +4.732
``u_feeder.g_tile[3].right_shift[1]$_DFF_P_``     +4.734
``u_feeder.g_tile[3].right_slope[6]$_DFF_P_``     +4.736
``u_feeder.g_tile[2].tag[2]$_DFF_P_``             +4.737
``u_feeder.g_tile[1].entry_data[5]$_DFF_P_``      +4.741
``u_feeder.g_tile[1].addr[5]$_DFF_P_``            +4.742
``u_feeder.g_tile[3].right_inverse[6]$_DFF_P_``   +4.746
``u_feeder.g_tile[2].kind[1]$_DFF_P_``            +4.754
``u_feeder.g_tile[3].left_inverse[19]$_DFF_P_``   +4.760
``u_feeder.g_tile[0].right_slope[6]$_DFF_P_``     +4.762
``u_feeder.g_tile[0].left_slope[3]$_DFF_P_``      +4.763
``u_feeder.g_tile[3].left_offset[26]$_DFF_P_``    +4.766
``u_feeder.g_tile[0].entry_data[4]$_DFF_P_``      +4.769
``u_feeder.g_tile[3].left_offset[19]$_DFF_P_``    +4.771
``u_feeder.g_tile[2].entry_data[5]$_DFF_P_``      +4.771
``u_feeder.g_tile[2].tag[3]$_DFF_P_``             +4.773
``u_feeder.g_tile[3].right_offset[15]$_DFF_P_``   +4.774
``u_feeder.g_tile[2].addr[6]$_DFF_P_``            +4.777
``u_feeder.g_tile[3].entry_data[4]$_DFF_P_``      +4.777
``u_feeder.g_tile[3].left_slope[4]$_DFF_P_``      +4.779
``u_feeder.g_tile[3].right_offset[14]$_DFF_P_``   +4.786
``u_feeder.g_tile[0].tag[0]$_DFF_P_``             +4.787
``u_feeder.g_tile[2].left_offset[26]$_DFF_P_``    +4.789
``u_feeder.g_tile[0].left_inverse[8]$_DFF_P_``    +4.790
``u_feeder.g_tile[3].left_slope[12]$_DFF_P_``     +4.791
``u_feeder.g_tile[3].entry_data[5]$_DFF_P_``      +4.792
``u_feeder.g_tile[1].entry_data[1]$_DFF_P_``      +4.794
``u_feeder.g_tile[3].height[4]$_DFF_P_``          +4.801
``u_feeder.g_tile[1].right_offset[16]$_DFF_P_``   +4.801
``u_feeder.g_tile[1].entry_data[2]$_DFF_P_``      +4.803
``u_feeder.g_tile[2].tag[0]$_DFF_P_``             +4.804
``u_feeder.g_tile[2].entry_data[1]$_DFF_P_``      +4.805
``u_feeder.g_tile[3].left_offset[24]$_DFF_P_``    +4.805
``u_feeder.g_tile[3].tag[2]$_DFF_P_``             +4.808
``u_feeder.g_tile[1].tag[2]$_DFF_P_``             +4.810
``u_feeder.g_tile[2].tag[4]$_DFF_P_``             +4.810
``u_feeder.g_tile[3].addr[4]$_DFF_P_``            +4.814
``u_feeder.g_tile[3].height[2]$_DFF_P_``          +4.814
``u_feeder.g_tile[1].kind[1]$_DFF_P_``            +4.814
``u_feeder.g_tile[2].entry_data[2]$_DFF_P_``      +4.819
``u_feeder.g_tile[0].right_slope[5]$_DFF_P_``     +4.820
``u_feeder.g_tile[3].left_offset[1]$_DFF_P_``     +4.825
``u_feeder.g_tile[1].tag[4]$_DFF_P_``             +4.830
``u_feeder.g_tile[0].entry_data[2]$_DFF_P_``      +4.830
``u_feeder.g_tile[1].height[2]$_DFF_P_``          +4.835
``u_feeder.g_tile[3].left_inverse[10]$_DFF_P_``   +4.840
``u_feeder.g_tile[3].right_slope[0]$_DFF_P_``     +4.840
``u_feeder.g_tile[2].addr[2]$_DFF_P_``            +4.840
``u_feeder.g_tile[3].entry_data[1]$_DFF_P_``      +4.841
``u_feeder.g_tile[0].right_offset[6]$_DFF_P_``    +4.841
``u_feeder.g_tile[1].left_offset[26]$_DFF_P_``    +4.841
``u_feeder.g_tile[0].addr[2]$_DFF_P_``            +4.846
``u_feeder.g_tile[1].entry_data[6]$_DFF_P_``      +4.846
``u_feeder.g_tile[1].left_offset[25]$_DFF_P_``    +4.848
``u_feeder.g_tile[3].left_inverse[17]$_DFF_P_``   +4.851
``u_feeder.g_tile[1].tag[3]$_DFF_P_``             +4.856
``u_feeder.g_tile[2].right_inverse[9]$_DFF_P_``   +4.860
``u_feeder.g_tile[0].right_slope[7]$_DFF_P_``     +4.861
``u_feeder.g_tile[2].entry_data[7]$_DFF_P_``      +4.861
``u_feeder.g_tile[3].right_slope[12]$_DFF_P_``    +4.863
``u_feeder.g_tile[3].left_offset[9]$_DFF_P_``     +4.864
``u_feeder.g_tile[0].right_offset[16]$_DFF_P_``   +4.865
``u_feeder.g_tile[2].entry_data[6]$_DFF_P_``      +4.866
``u_feeder.g_tile[0].tag[2]$_DFF_P_``             +4.868
``u_feeder.g_tile[0].left_offset[11]$_DFF_P_``    +4.870
``u_feeder.g_tile[2].right_inverse[1]$_DFF_P_``   +4.871
``u_feeder.g_tile[1].right_inverse[15]$_DFF_P_``  +4.872
``u_feeder.g_tile[0].right_inverse[15]$_DFF_P_``  +4.873
``u_feeder.g_tile[3].kind[1]$_DFF_P_``            +4.878
``u_feeder.g_tile[1].addr[4]$_DFF_P_``            +4.884
``u_feeder.g_tile[2].right_inverse[10]$_DFF_P_``  +4.884
``u_feeder.g_tile[1].left_offset[1]$_DFF_P_``     +4.886
``u_feeder.g_tile[3].left_slope[3]$_DFF_P_``      +4.886
``u_feeder.g_tile[0].entry_data[1]$_DFF_P_``      +4.889
``u_feeder.g_tile[3].left_slope[13]$_DFF_P_``     +4.891
``u_feeder.g_tile[2].right_inverse[7]$_DFF_P_``   +4.895
``u_feeder.g_tile[3].left_offset[13]$_DFF_P_``    +4.896
``u_feeder.g_tile[3].tag[0]$_DFF_P_``             +4.896
``u_feeder.g_tile[3].tag[4]$_DFF_P_``             +4.898
``u_feeder.g_tile[1].right_slope[5]$_DFF_P_``     +4.898
``u_feeder.g_tile[3].right_slope[15]$_DFF_P_``    +4.898
``u_feeder.g_tile[3].entry_data[2]$_DFF_P_``      +4.898
``u_feeder.g_tile[3].left_inverse[6]$_DFF_P_``    +4.901
``u_feeder.g_tile[1].right_slope[8]$_DFF_P_``     +4.903
``u_feeder.g_tile[1].command_bank$_DFF_P_``       +4.906
``u_feeder.g_tile[3].left_slope[9]$_DFF_P_``      +4.906
``u_feeder.g_tile[3].height[8]$_DFF_P_``          +4.906
``u_feeder.g_tile[3].left_slope[5]$_DFF_P_``      +4.907
``u_feeder.g_tile[2].right_inverse[15]$_DFF_P_``  +4.908
``u_feeder.g_tile[0].entry_data[6]$_DFF_P_``      +4.909
``u_feeder.g_tile[1].right_inverse[9]$_DFF_P_``   +4.910
``u_feeder.g_tile[1].right_offset[3]$_DFF_P_``    +4.910
``u_feeder.g_tile[1].right_offset[14]$_DFF_P_``   +4.912
``u_feeder.g_tile[3].right_slope[3]$_DFF_P_``     +4.912
``u_feeder.g_tile[3].entry_data[6]$_DFF_P_``      +4.913
``u_feeder.g_tile[1].height[4]$_DFF_P_``          +4.918
``u_feeder.g_tile[1].tag[0]$_DFF_P_``             +4.920
``u_feeder.g_tile[2].addr[5]$_DFF_P_``            +4.920
``u_feeder.g_tile[3].left_offset[16]$_DFF_P_``    +4.921
``u_feeder.g_tile[1].entry_data[7]$_DFF_P_``      +4.921
``u_feeder.g_tile[0].right_slope[8]$_DFF_P_``     +4.922
``u_feeder.g_tile[3].left_offset[22]$_DFF_P_``    +4.923
``u_feeder.g_tile[0].left_slope[1]$_DFF_P_``      +4.924
``u_feeder.g_tile[0].left_offset[25]$_DFF_P_``    +4.925
``u_feeder.g_tile[3].left_slope[11]$_DFF_P_``     +4.933
``u_feeder.g_tile[0].left_offset[8]$_DFF_P_``     +4.935
``u_feeder.g_tile[2].height[4]$_DFF_P_``          +4.935
``u_feeder.g_tile[3].right_slope[11]$_DFF_P_``    +4.938
``u_feeder.g_tile[3].right_slope[4]$_DFF_P_``     +4.941
``u_feeder.g_tile[0].left_offset[21]$_DFF_P_``    +4.941
``u_feeder.g_tile[3].left_offset[14]$_DFF_P_``    +4.942
``u_feeder.g_tile[0].left_offset[17]$_DFF_P_``    +4.943
``u_feeder.g_tile[1].right_offset[12]$_DFF_P_``   +4.944
``u_feeder.g_tile[1].right_inverse[10]$_DFF_P_``  +4.944
``u_feeder.g_tile[3].left_offset[17]$_DFF_P_``    +4.946
``u_feeder.g_tile[2].right_offset[14]$_DFF_P_``   +4.952
``u_feeder.g_tile[0].left_slope[13]$_DFF_P_``     +4.952
``u_feeder.g_tile[3].right_slope[2]$_DFF_P_``     +4.953
``u_feeder.g_tile[2].left_offset[24]$_DFF_P_``    +4.953
``u_feeder.g_tile[1].right_inverse[1]$_DFF_P_``   +4.953
``u_feeder.g_tile[3].entry_data[7]$_DFF_P_``      +4.955
``u_feeder.g_tile[0].left_slope[11]$_DFF_P_``     +4.955
``u_feeder.g_tile[2].height[2]$_DFF_P_``          +4.956
``u_feeder.g_tile[3].left_offset[23]$_DFF_P_``    +4.957
``u_feeder.g_tile[0].right_inverse[7]$_DFF_P_``   +4.961
``u_feeder.g_tile[0].left_offset[1]$_DFF_P_``     +4.961
``u_feeder.g_tile[0].left_slope[9]$_DFF_P_``      +4.961
``u_feeder.g_tile[0].command_bank$_DFF_P_``       +4.962
``u_feeder.g_tile[3].left_slope[14]$_DFF_P_``     +4.966
``u_feeder.g_tile[0].right_offset[7]$_DFF_P_``    +4.971
``u_feeder.g_tile[0].right_inverse[1]$_DFF_P_``   +4.971
``u_feeder.g_tile[3].right_slope[1]$_DFF_P_``     +4.972
``u_feeder.g_tile[3].left_slope[8]$_DFF_P_``      +4.972
``u_feeder.g_tile[0].right_inverse[10]$_DFF_P_``  +4.974
``u_feeder.g_tile[3].right_slope[14]$_DFF_P_``    +4.974
``u_feeder.g_tile[1].right_offset[2]$_DFF_P_``    +4.975
``u_feeder.g_tile[2].left_offset[1]$_DFF_P_``     +4.976
``u_feeder.g_tile[0].right_offset[14]$_DFF_P_``   +4.977
``u_feeder.g_tile[0].left_slope[5]$_DFF_P_``      +4.979
``u_feeder.g_tile[3].addr[7]$_DFF_P_``            +4.982
``u_feeder.g_tile[1].right_inverse[7]$_DFF_P_``   +4.982
``u_feeder.g_tile[2].right_offset[16]$_DFF_P_``   +4.982
``u_feeder.g_tile[2].left_offset[25]$_DFF_P_``    +4.983
``u_feeder.g_tile[3].left_offset[0]$_DFF_P_``     +4.984
``u_feeder.g_tile[2].right_inverse[8]$_DFF_P_``   +4.987
``u_feeder.g_tile[3].right_inverse[8]$_DFF_P_``   +4.996
``u_feeder.g_tile[1].left_offset[23]$_DFF_P_``    +4.998
``u_feeder.g_tile[3].left_slope[10]$_DFF_P_``     +4.999
``u_feeder.g_tile[1].right_offset[25]$_DFF_P_``   +5.002
``u_feeder.g_tile[1].left_offset[22]$_DFF_P_``    +5.005
``u_feeder.g_tile[0].right_inverse[20]$_DFF_P_``  +5.009
``u_feeder.g_tile[2].right_offset[24]$_DFF_P_``   +5.010
``u_feeder.g_tile[1].left_offset[21]$_DFF_P_``    +5.010
``u_feeder.g_tile[1].addr[7]$_DFF_P_``            +5.015
``u_feeder.g_tile[3].right_inverse[10]$_DFF_P_``  +5.015
``u_feeder.g_tile[1].right_offset[1]$_DFF_P_``    +5.016
``u_feeder.g_tile[3].right_inverse[7]$_DFF_P_``   +5.018
``u_feeder.g_tile[3].right_slope[7]$_DFF_P_``     +5.019
``u_feeder.g_tile[3].left_offset[15]$_DFF_P_``    +5.020
``u_feeder.g_tile[0].left_slope[6]$_DFF_P_``      +5.023
``u_feeder.g_tile[1].right_offset[20]$_DFF_P_``   +5.024
``u_feeder.g_tile[1].right_offset[0]$_DFF_P_``    +5.028
``u_feeder.g_tile[0].left_shift[3]$_DFF_P_``      +5.030
``u_feeder.g_tile[3].left_offset[5]$_DFF_P_``     +5.031
``u_feeder.g_tile[2].right_offset[12]$_DFF_P_``   +5.031
``u_feeder.g_tile[0].right_offset[24]$_DFF_P_``   +5.032
``u_feeder.g_tile[1].left_inverse[6]$_DFF_P_``    +5.033
``u_feeder.g_tile[0].left_slope[8]$_DFF_P_``      +5.034
``u_feeder.g_tile[0].right_offset[20]$_DFF_P_``   +5.035
``u_feeder.g_tile[1].left_offset[4]$_DFF_P_``     +5.036
``u_feeder.g_tile[1].right_slope[15]$_DFF_P_``    +5.037
``u_feeder.g_tile[1].left_offset[8]$_DFF_P_``     +5.038
``u_feeder.g_tile[1].left_offset[15]$_DFF_P_``    +5.038
``u_feeder.g_tile[0].left_inverse[16]$_DFF_P_``   +5.040
``u_feeder.g_tile[1].right_offset[13]$_DFF_P_``   +5.041
``u_feeder.g_tile[0].left_slope[2]$_DFF_P_``      +5.042
``u_feeder.g_tile[3].right_slope[13]$_DFF_P_``    +5.044
``u_feeder.g_tile[1].left_offset[12]$_DFF_P_``    +5.044
``u_feeder.g_tile[1].height[8]$_DFF_P_``          +5.046
``u_feeder.g_tile[0].left_inverse[19]$_DFF_P_``   +5.048
``u_feeder.g_tile[1].right_offset[21]$_DFF_P_``   +5.049
``u_feeder.g_tile[2].right_inverse[18]$_DFF_P_``  +5.049
``u_feeder.g_tile[1].right_offset[11]$_DFF_P_``   +5.050
``u_feeder.g_tile[0].right_slope[11]$_DFF_P_``    +5.051
``u_feeder.g_tile[1].left_offset[24]$_DFF_P_``    +5.051
``u_feeder.g_tile[1].right_offset[22]$_DFF_P_``   +5.052
``u_feeder.g_tile[1].left_offset[18]$_DFF_P_``    +5.053
``u_feeder.g_tile[2].left_shift[0]$_DFF_P_``      +5.053
``u_feeder.g_tile[1].left_offset[11]$_DFF_P_``    +5.054
``u_feeder.g_tile[3].left_slope[6]$_DFF_P_``      +5.056
``u_feeder.g_tile[1].left_slope[13]$_DFF_P_``     +5.057
``u_feeder.g_tile[3].left_offset[3]$_DFF_P_``     +5.057
``u_feeder.g_tile[0].left_slope[7]$_DFF_P_``      +5.058
``u_feeder.g_tile[1].right_offset[23]$_DFF_P_``   +5.060
``u_feeder.g_tile[2].right_inverse[5]$_DFF_P_``   +5.060
``u_feeder.g_tile[0].left_inverse[1]$_DFF_P_``    +5.061
``u_feeder.g_tile[1].right_slope[3]$_DFF_P_``     +5.062
``u_feeder.g_tile[2].command_bank$_DFF_P_``       +5.064
``u_feeder.g_tile[3].right_inverse[17]$_DFF_P_``  +5.065
``u_feeder.g_tile[0].right_inverse[19]$_DFF_P_``  +5.065
``u_feeder.g_tile[1].right_offset[17]$_DFF_P_``   +5.065
``u_feeder.g_tile[2].left_inverse[1]$_DFF_P_``    +5.068
``u_feeder.g_tile[0].left_inverse[12]$_DFF_P_``   +5.070
``u_feeder.g_tile[0].right_slope[4]$_DFF_P_``     +5.071
``u_feeder.g_tile[1].right_inverse[8]$_DFF_P_``   +5.071
``u_feeder.g_tile[2].left_offset[19]$_DFF_P_``    +5.072
``u_feeder.g_tile[2].right_inverse[3]$_DFF_P_``   +5.074
``u_feeder.g_tile[0].right_offset[25]$_DFF_P_``   +5.075
``u_feeder.g_tile[0].right_inverse[11]$_DFF_P_``  +5.075
``u_feeder.g_tile[1].left_offset[5]$_DFF_P_``     +5.075
``u_feeder.g_tile[1].right_offset[19]$_DFF_P_``   +5.076
``u_feeder.g_tile[1].left_offset[2]$_DFF_P_``     +5.076
``u_feeder.g_tile[1].left_slope[1]$_DFF_P_``      +5.078
``u_feeder.g_tile[3].left_offset[4]$_DFF_P_``     +5.078
``u_feeder.g_tile[3].right_inverse[3]$_DFF_P_``   +5.078
``u_feeder.g_tile[2].right_offset[3]$_DFF_P_``    +5.079
``u_feeder.g_tile[1].right_offset[6]$_DFF_P_``    +5.080
``u_feeder.g_tile[2].left_shift[1]$_DFF_P_``      +5.081
``u_feeder.g_tile[0].right_inverse[8]$_DFF_P_``   +5.082
``u_feeder.g_tile[0].right_offset[2]$_DFF_P_``    +5.086
``u_feeder.g_tile[2].right_inverse[14]$_DFF_P_``  +5.087
``u_feeder.g_tile[1].right_inverse[6]$_DFF_P_``   +5.087
``u_feeder.g_tile[2].right_inverse[21]$_DFF_P_``  +5.088
``u_feeder.g_tile[2].right_slope[5]$_DFF_P_``     +5.089
``u_feeder.g_tile[0].left_offset[5]$_DFF_P_``     +5.089
``u_feeder.g_tile[1].left_offset[20]$_DFF_P_``    +5.090
``u_feeder.g_tile[0].right_offset[3]$_DFF_P_``    +5.091
``u_feeder.g_tile[1].left_offset[14]$_DFF_P_``    +5.091
``u_feeder.g_tile[1].right_offset[7]$_DFF_P_``    +5.093
``u_feeder.g_tile[2].right_slope[8]$_DFF_P_``     +5.094
``u_feeder.g_tile[1].right_inverse[14]$_DFF_P_``  +5.094
``u_feeder.g_tile[3].right_offset[0]$_DFF_P_``    +5.094
``u_feeder.g_tile[2].right_inverse[20]$_DFF_P_``  +5.094
``u_feeder.g_tile[1].left_slope[7]$_DFF_P_``      +5.095
``u_feeder.g_tile[1].left_offset[19]$_DFF_P_``    +5.097
``u_feeder.g_tile[2].right_inverse[12]$_DFF_P_``  +5.097
``u_feeder.g_tile[1].right_slope[10]$_DFF_P_``    +5.097
``u_feeder.g_tile[0].right_offset[12]$_DFF_P_``   +5.098
``u_feeder.g_tile[1].right_inverse[3]$_DFF_P_``   +5.098
``u_feeder.g_tile[1].left_slope[10]$_DFF_P_``     +5.099
``u_feeder.g_tile[0].right_inverse[14]$_DFF_P_``  +5.100
``u_feeder.g_tile[3].left_slope[7]$_DFF_P_``      +5.100
``u_feeder.g_tile[1].right_slope[11]$_DFF_P_``    +5.100
``u_feeder.g_tile[2].right_inverse[6]$_DFF_P_``   +5.102
``u_feeder.g_tile[1].left_slope[0]$_DFF_P_``      +5.102
``u_feeder.g_tile[2].left_inverse[12]$_DFF_P_``   +5.102
``u_feeder.g_tile[2].right_slope[15]$_DFF_P_``    +5.104
``u_feeder.g_tile[3].left_inverse[22]$_DFF_P_``   +5.104
``u_feeder.g_tile[2].right_offset[13]$_DFF_P_``   +5.104
``u_feeder.g_tile[1].left_slope[9]$_DFF_P_``      +5.105
``u_feeder.g_tile[1].left_offset[13]$_DFF_P_``    +5.106
``u_feeder.g_tile[0].left_offset[2]$_DFF_P_``     +5.106
``u_feeder.g_tile[1].left_offset[17]$_DFF_P_``    +5.107
``u_feeder.g_tile[1].right_offset[15]$_DFF_P_``   +5.107
``u_feeder.g_tile[0].right_slope[14]$_DFF_P_``    +5.107
``u_feeder.g_tile[0].left_offset[23]$_DFF_P_``    +5.109
``u_feeder.g_tile[1].right_offset[5]$_DFF_P_``    +5.110
``u_feeder.g_tile[2].addr[4]$_DFF_P_``            +5.110
``u_feeder.g_tile[3].left_inverse[2]$_DFF_P_``    +5.111
``u_feeder.g_tile[0].left_offset[22]$_DFF_P_``    +5.112
``u_feeder.g_tile[0].right_offset[0]$_DFF_P_``    +5.113
``u_feeder.g_tile[3].left_shift[1]$_DFF_P_``      +5.113
``u_feeder.g_tile[1].left_slope[5]$_DFF_P_``      +5.113
``u_feeder.g_tile[0].left_offset[18]$_DFF_P_``    +5.115
``u_feeder.g_tile[1].left_shift[1]$_DFF_P_``      +5.115
``u_feeder.g_tile[0].left_offset[12]$_DFF_P_``    +5.115
``u_feeder.g_tile[3].left_offset[11]$_DFF_P_``    +5.115
``u_feeder.g_tile[1].left_slope[2]$_DFF_P_``      +5.116
``u_feeder.g_tile[1].left_slope[6]$_DFF_P_``      +5.116
``u_feeder.g_tile[0].left_offset[4]$_DFF_P_``     +5.116
``u_feeder.g_tile[2].right_offset[2]$_DFF_P_``    +5.116
``u_feeder.g_tile[1].left_offset[16]$_DFF_P_``    +5.117
``u_feeder.g_tile[0].right_slope[15]$_DFF_P_``    +5.118
``u_feeder.g_tile[1].left_slope[8]$_DFF_P_``      +5.121
``u_feeder.g_tile[1].right_slope[2]$_DFF_P_``     +5.121
``u_feeder.g_tile[1].left_offset[3]$_DFF_P_``     +5.121
``u_feeder.g_tile[1].right_offset[24]$_DFF_P_``   +5.121
``u_feeder.g_tile[1].left_offset[10]$_DFF_P_``    +5.121
``u_feeder.g_tile[1].left_slope[14]$_DFF_P_``     +5.121
``u_feeder.g_tile[2].left_shift[2]$_DFF_P_``      +5.122
``u_feeder.g_tile[2].right_offset[25]$_DFF_P_``   +5.122
``u_feeder.g_tile[1].left_slope[11]$_DFF_P_``     +5.122
``u_feeder.g_tile[1].left_offset[7]$_DFF_P_``     +5.122
``u_feeder.g_tile[2].left_inverse[16]$_DFF_P_``   +5.123
``u_feeder.g_tile[1].left_slope[3]$_DFF_P_``      +5.123
``u_feeder.g_tile[1].right_slope[4]$_DFF_P_``     +5.123
``u_feeder.g_tile[1].left_slope[4]$_DFF_P_``      +5.124
``u_feeder.g_tile[1].right_inverse[5]$_DFF_P_``   +5.125
``u_feeder.g_tile[1].right_offset[9]$_DFF_P_``    +5.125
``u_feeder.g_tile[1].right_inverse[0]$_DFF_P_``   +5.126
``u_feeder.g_tile[2].right_inverse[19]$_DFF_P_``  +5.126
``u_feeder.g_tile[1].right_slope[9]$_DFF_P_``     +5.127
``u_feeder.g_tile[1].right_inverse[18]$_DFF_P_``  +5.127
``u_feeder.g_tile[2].left_inverse[7]$_DFF_P_``    +5.128
``u_feeder.g_tile[2].left_slope[13]$_DFF_P_``     +5.128
``u_feeder.g_tile[2].left_offset[9]$_DFF_P_``     +5.128
``u_feeder.g_tile[2].right_offset[19]$_DFF_P_``   +5.128
``u_feeder.g_tile[1].right_offset[10]$_DFF_P_``   +5.129
``u_feeder.g_tile[2].left_inverse[13]$_DFF_P_``   +5.130
``u_feeder.g_tile[0].height[8]$_DFF_P_``          +5.130
``u_feeder.g_tile[0].addr[7]$_DFF_P_``            +5.130
``u_feeder.g_tile[2].left_shift[3]$_DFF_P_``      +5.130
``u_feeder.g_tile[0].right_inverse[21]$_DFF_P_``  +5.134
``u_feeder.g_tile[0].left_slope[14]$_DFF_P_``     +5.134
``u_feeder.g_tile[2].left_inverse[6]$_DFF_P_``    +5.134
``u_feeder.g_tile[2].left_offset[12]$_DFF_P_``    +5.135
``u_feeder.g_tile[1].left_offset[6]$_DFF_P_``     +5.136
``u_feeder.g_tile[1].right_inverse[12]$_DFF_P_``  +5.136
``u_feeder.g_tile[1].left_slope[15]$_DFF_P_``     +5.136
``u_feeder.g_tile[1].right_slope[12]$_DFF_P_``    +5.139
``u_feeder.g_tile[1].left_slope[12]$_DFF_P_``     +5.139
``u_feeder.g_tile[2].left_offset[2]$_DFF_P_``     +5.140
``u_feeder.g_tile[2].left_inverse[2]$_DFF_P_``    +5.140
``u_feeder.g_tile[0].right_offset[13]$_DFF_P_``   +5.140
``u_feeder.g_tile[1].right_inverse[19]$_DFF_P_``  +5.140
``u_feeder.g_tile[0].right_offset[21]$_DFF_P_``   +5.141
``u_feeder.g_tile[0].left_shift[0]$_DFF_P_``      +5.141
``u_feeder.g_tile[1].right_slope[1]$_DFF_P_``     +5.142
``u_feeder.g_tile[0].left_offset[15]$_DFF_P_``    +5.142
``u_feeder.g_tile[0].left_inverse[20]$_DFF_P_``   +5.142
``u_feeder.g_tile[3].right_inverse[11]$_DFF_P_``  +5.142
``u_feeder.g_tile[2].right_offset[7]$_DFF_P_``    +5.142
``u_feeder.g_tile[2].right_offset[9]$_DFF_P_``    +5.146
``u_feeder.g_tile[2].right_inverse[11]$_DFF_P_``  +5.146
``u_feeder.g_tile[3].left_slope[0]$_DFF_P_``      +5.147
``u_feeder.g_tile[1].left_offset[9]$_DFF_P_``     +5.147
``u_feeder.g_tile[1].right_slope[0]$_DFF_P_``     +5.149
``u_feeder.g_tile[0].left_offset[19]$_DFF_P_``    +5.150
``u_feeder.g_tile[2].left_inverse[21]$_DFF_P_``   +5.152
``u_feeder.g_tile[2].left_inverse[22]$_DFF_P_``   +5.152
``u_feeder.g_tile[3].right_inverse[16]$_DFF_P_``  +5.153
``u_feeder.g_tile[0].left_inverse[7]$_DFF_P_``    +5.153
``u_feeder.g_tile[1].left_inverse[1]$_DFF_P_``    +5.153
``u_feeder.g_tile[1].left_shift[2]$_DFF_P_``      +5.153
``u_feeder.g_tile[3].left_offset[12]$_DFF_P_``    +5.153
``u_feeder.g_tile[0].right_offset[11]$_DFF_P_``   +5.154
``u_feeder.g_tile[0].right_inverse[6]$_DFF_P_``   +5.154
``u_feeder.g_tile[1].left_shift[0]$_DFF_P_``      +5.155
``u_feeder.g_tile[2].left_offset[22]$_DFF_P_``    +5.155
``u_feeder.g_tile[0].right_offset[5]$_DFF_P_``    +5.155
``u_feeder.g_tile[0].right_offset[18]$_DFF_P_``   +5.155
``u_feeder.g_tile[1].right_offset[8]$_DFF_P_``    +5.156
``u_feeder.g_tile[0].left_inverse[17]$_DFF_P_``   +5.157
``u_feeder.g_tile[0].left_offset[20]$_DFF_P_``    +5.159
``u_feeder.g_tile[2].left_offset[21]$_DFF_P_``    +5.160
``u_feeder.g_tile[2].right_inverse[16]$_DFF_P_``  +5.160
``u_feeder.g_tile[2].left_inverse[14]$_DFF_P_``   +5.160
``u_feeder.g_tile[2].right_offset[17]$_DFF_P_``   +5.161
``u_feeder.g_tile[2].right_inverse[17]$_DFF_P_``  +5.163
``u_feeder.g_tile[2].left_inverse[15]$_DFF_P_``   +5.163
``u_feeder.g_tile[1].right_offset[26]$_DFF_P_``   +5.164
``u_feeder.g_tile[1].right_slope[7]$_DFF_P_``     +5.164
``u_feeder.g_tile[2].left_inverse[20]$_DFF_P_``   +5.165
``u_feeder.g_tile[3].right_offset[11]$_DFF_P_``   +5.165
``u_feeder.g_tile[1].right_inverse[17]$_DFF_P_``  +5.165
``u_feeder.g_tile[0].left_slope[10]$_DFF_P_``     +5.166
``u_feeder.g_tile[0].right_inverse[18]$_DFF_P_``  +5.166
``u_feeder.g_tile[2].right_offset[6]$_DFF_P_``    +5.166
``u_feeder.g_tile[2].left_inverse[19]$_DFF_P_``   +5.166
``u_feeder.g_tile[0].right_inverse[5]$_DFF_P_``   +5.167
``u_feeder.g_tile[2].left_offset[15]$_DFF_P_``    +5.167
``u_feeder.g_tile[2].left_inverse[18]$_DFF_P_``   +5.168
``u_feeder.g_tile[2].right_offset[11]$_DFF_P_``   +5.169
``u_feeder.g_tile[0].right_inverse[17]$_DFF_P_``  +5.169
``u_feeder.g_tile[2].right_offset[5]$_DFF_P_``    +5.171
``u_feeder.g_tile[2].left_inverse[3]$_DFF_P_``    +5.172
``u_feeder.g_tile[2].right_offset[8]$_DFF_P_``    +5.173
``u_feeder.g_tile[0].left_inverse[4]$_DFF_P_``    +5.173
``u_feeder.g_tile[2].right_shift[3]$_DFF_P_``     +5.174
``u_feeder.g_tile[2].left_offset[18]$_DFF_P_``    +5.175
``u_feeder.g_tile[1].left_inverse[5]$_DFF_P_``    +5.175
``u_feeder.g_tile[2].height[8]$_DFF_P_``          +5.176
``u_feeder.g_tile[2].left_inverse[8]$_DFF_P_``    +5.176
``u_feeder.g_tile[2].left_inverse[9]$_DFF_P_``    +5.176
``u_feeder.g_tile[0].right_offset[17]$_DFF_P_``   +5.177
``u_feeder.g_tile[1].right_inverse[16]$_DFF_P_``  +5.177
``u_feeder.g_tile[1].right_inverse[20]$_DFF_P_``  +5.178
``u_feeder.g_tile[2].left_offset[5]$_DFF_P_``     +5.178
``u_feeder.g_tile[1].left_inverse[18]$_DFF_P_``   +5.179
``u_feeder.g_tile[1].left_inverse[0]$_DFF_P_``    +5.179
``u_feeder.g_tile[1].right_offset[4]$_DFF_P_``    +5.179
``u_feeder.g_tile[0].left_slope[0]$_DFF_P_``      +5.179
``u_feeder.g_tile[1].left_inverse[15]$_DFF_P_``   +5.180
``u_feeder.g_tile[2].right_offset[0]$_DFF_P_``    +5.181
``u_feeder.g_tile[3].right_offset[17]$_DFF_P_``   +5.181
``u_feeder.g_tile[2].left_inverse[5]$_DFF_P_``    +5.181
``u_feeder.g_tile[1].left_inverse[14]$_DFF_P_``   +5.181
``u_feeder.g_tile[3].left_inverse[7]$_DFF_P_``    +5.182
``u_feeder.g_tile[2].left_inverse[17]$_DFF_P_``   +5.182
``u_feeder.g_tile[3].left_shift[3]$_DFF_P_``      +5.183
``u_feeder.g_tile[3].right_offset[19]$_DFF_P_``   +5.184
``u_feeder.g_tile[1].left_inverse[19]$_DFF_P_``   +5.184
``u_feeder.g_tile[1].left_shift[3]$_DFF_P_``      +5.185
``u_feeder.g_tile[3].right_offset[21]$_DFF_P_``   +5.185
``u_feeder.g_tile[1].left_inverse[22]$_DFF_P_``   +5.185
``u_feeder.g_tile[0].right_slope[12]$_DFF_P_``    +5.185
``u_feeder.g_tile[2].left_slope[3]$_DFF_P_``      +5.187
``u_feeder.g_tile[2].left_inverse[10]$_DFF_P_``   +5.188
``u_feeder.g_tile[1].left_inverse[4]$_DFF_P_``    +5.188
``u_feeder.g_tile[2].left_slope[1]$_DFF_P_``      +5.188
``u_feeder.g_tile[0].right_offset[19]$_DFF_P_``   +5.189
``u_feeder.g_tile[2].right_slope[9]$_DFF_P_``     +5.189
``u_feeder.g_tile[2].left_offset[4]$_DFF_P_``     +5.189
``u_feeder.g_tile[0].left_offset[16]$_DFF_P_``    +5.189
``u_feeder.g_tile[0].right_slope[3]$_DFF_P_``     +5.189
``u_feeder.g_tile[1].right_slope[13]$_DFF_P_``    +5.190
``u_feeder.g_tile[2].right_inverse[13]$_DFF_P_``  +5.190
``u_feeder.g_tile[0].left_offset[0]$_DFF_P_``     +5.190
``u_feeder.g_tile[0].right_slope[2]$_DFF_P_``     +5.191
``u_feeder.g_tile[2].right_offset[1]$_DFF_P_``    +5.191
``u_feeder.g_tile[0].left_offset[6]$_DFF_P_``     +5.191
``u_feeder.g_tile[2].left_offset[7]$_DFF_P_``     +5.192
``u_feeder.g_tile[2].left_offset[14]$_DFF_P_``    +5.192
``u_feeder.g_tile[3].right_inverse[5]$_DFF_P_``   +5.192
``u_feeder.g_tile[3].right_offset[20]$_DFF_P_``   +5.194
``u_feeder.g_tile[2].right_offset[20]$_DFF_P_``   +5.195
``u_feeder.g_tile[0].right_inverse[3]$_DFF_P_``   +5.196
``u_feeder.g_tile[0].right_offset[23]$_DFF_P_``   +5.196
``u_feeder.g_tile[2].right_offset[21]$_DFF_P_``   +5.196
``u_feeder.g_tile[1].left_offset[0]$_DFF_P_``     +5.199
``u_feeder.g_tile[1].right_inverse[11]$_DFF_P_``  +5.199
``u_feeder.g_tile[3].right_offset[1]$_DFF_P_``    +5.199
``u_feeder.g_tile[2].left_slope[14]$_DFF_P_``     +5.200
``u_feeder.g_tile[1].left_inverse[16]$_DFF_P_``   +5.200
``u_feeder.g_tile[1].right_inverse[21]$_DFF_P_``  +5.200
``u_feeder.g_tile[2].left_offset[3]$_DFF_P_``     +5.200
``u_feeder.g_tile[1].right_slope[14]$_DFF_P_``    +5.201
``u_feeder.g_tile[2].left_offset[11]$_DFF_P_``    +5.201
``u_feeder.g_tile[0].left_offset[3]$_DFF_P_``     +5.202
``u_feeder.g_tile[0].left_offset[13]$_DFF_P_``    +5.202
``u_feeder.g_tile[1].right_slope[6]$_DFF_P_``     +5.203
``u_feeder.g_tile[3].right_offset[13]$_DFF_P_``   +5.204
``u_feeder.g_tile[2].right_slope[10]$_DFF_P_``    +5.205
``u_feeder.g_tile[0].left_inverse[14]$_DFF_P_``   +5.205
``u_feeder.g_tile[1].left_inverse[13]$_DFF_P_``   +5.206
``u_feeder.g_tile[1].right_inverse[22]$_DFF_P_``  +5.206
``u_feeder.g_tile[0].left_slope[15]$_DFF_P_``     +5.206
``u_feeder.g_tile[0].right_offset[8]$_DFF_P_``    +5.207
``u_feeder.g_tile[2].left_offset[20]$_DFF_P_``    +5.208
``u_feeder.g_tile[1].right_offset[18]$_DFF_P_``   +5.208
``u_feeder.g_tile[3].left_shift[2]$_DFF_P_``      +5.208
``u_feeder.g_tile[0].right_offset[22]$_DFF_P_``   +5.208
``u_feeder.g_tile[0].right_offset[26]$_DFF_P_``   +5.209
``u_feeder.g_tile[2].left_slope[11]$_DFF_P_``     +5.211
``u_feeder.g_tile[2].right_offset[10]$_DFF_P_``   +5.212
``u_feeder.g_tile[2].left_offset[23]$_DFF_P_``    +5.212
``u_feeder.g_tile[3].right_offset[2]$_DFF_P_``    +5.213
``u_feeder.g_tile[1].right_shift[0]$_DFF_P_``     +5.214
``u_feeder.g_tile[1].left_inverse[20]$_DFF_P_``   +5.214
``u_feeder.g_tile[0].right_inverse[12]$_DFF_P_``  +5.214
``u_feeder.g_tile[3].right_offset[23]$_DFF_P_``   +5.214
``u_feeder.g_tile[0].left_offset[14]$_DFF_P_``    +5.215
``u_feeder.g_tile[0].left_inverse[5]$_DFF_P_``    +5.215
``u_feeder.g_tile[3].right_offset[3]$_DFF_P_``    +5.215
``u_feeder.g_tile[2].right_inverse[4]$_DFF_P_``   +5.216
``u_feeder.g_tile[0].right_inverse[16]$_DFF_P_``  +5.216
``u_feeder.g_tile[0].right_offset[9]$_DFF_P_``    +5.217
``u_feeder.g_tile[3].left_inverse[15]$_DFF_P_``   +5.217
``u_feeder.g_tile[0].right_slope[13]$_DFF_P_``    +5.218
``u_feeder.g_tile[1].right_inverse[13]$_DFF_P_``  +5.219
``u_feeder.g_tile[0].right_shift[0]$_DFF_P_``     +5.221
``u_feeder.g_tile[2].left_inverse[11]$_DFF_P_``   +5.221
``u_feeder.g_tile[1].left_inverse[2]$_DFF_P_``    +5.221
``u_feeder.g_tile[2].right_inverse[22]$_DFF_P_``  +5.222
``u_feeder.g_tile[0].left_inverse[2]$_DFF_P_``    +5.223
``u_feeder.g_tile[3].left_slope[15]$_DFF_P_``     +5.224
``u_feeder.g_tile[2].addr[7]$_DFF_P_``            +5.224
``u_feeder.g_tile[3].left_inverse[16]$_DFF_P_``   +5.224
``u_feeder.g_tile[2].right_inverse[0]$_DFF_P_``   +5.225
``u_feeder.g_tile[2].right_slope[2]$_DFF_P_``     +5.226
``u_feeder.g_tile[0].left_inverse[22]$_DFF_P_``   +5.226
``u_feeder.g_tile[0].right_inverse[13]$_DFF_P_``  +5.226
``u_feeder.g_tile[1].left_inverse[12]$_DFF_P_``   +5.227
``u_feeder.g_tile[3].right_offset[22]$_DFF_P_``   +5.227
``u_feeder.g_tile[2].left_offset[6]$_DFF_P_``     +5.227
``u_feeder.g_tile[3].right_offset[6]$_DFF_P_``    +5.227
``u_feeder.g_tile[0].left_offset[7]$_DFF_P_``     +5.227
``u_feeder.g_tile[0].left_inverse[0]$_DFF_P_``    +5.228
``u_feeder.g_tile[0].left_inverse[11]$_DFF_P_``   +5.229
``u_feeder.g_tile[1].left_inverse[3]$_DFF_P_``    +5.230
``u_feeder.g_tile[0].right_inverse[22]$_DFF_P_``  +5.230
``u_feeder.g_tile[2].left_offset[16]$_DFF_P_``    +5.231
``u_feeder.g_tile[1].left_inverse[21]$_DFF_P_``   +5.231
``u_feeder.g_tile[2].left_slope[15]$_DFF_P_``     +5.232
``u_feeder.g_tile[3].left_inverse[11]$_DFF_P_``   +5.233
``u_feeder.g_tile[1].right_shift[3]$_DFF_P_``     +5.234
``u_feeder.g_tile[2].left_offset[13]$_DFF_P_``    +5.234
``u_feeder.g_tile[3].left_offset[8]$_DFF_P_``     +5.234
``u_feeder.g_tile[1].left_inverse[17]$_DFF_P_``   +5.234
``u_feeder.g_tile[2].right_slope[3]$_DFF_P_``     +5.235
``u_feeder.g_tile[0].right_offset[15]$_DFF_P_``   +5.235
``u_feeder.g_tile[3].right_inverse[19]$_DFF_P_``  +5.236
``u_feeder.g_tile[2].left_slope[5]$_DFF_P_``      +5.237
``u_feeder.g_tile[3].left_offset[2]$_DFF_P_``     +5.237
``u_feeder.g_tile[0].right_offset[10]$_DFF_P_``   +5.239
``u_feeder.g_tile[2].left_slope[8]$_DFF_P_``      +5.240
``u_feeder.g_tile[1].left_inverse[9]$_DFF_P_``    +5.240
``u_feeder.g_tile[2].left_slope[9]$_DFF_P_``      +5.241
``u_feeder.g_tile[0].right_slope[0]$_DFF_P_``     +5.241
``u_feeder.g_tile[0].left_offset[9]$_DFF_P_``     +5.241
``u_feeder.g_tile[0].right_offset[4]$_DFF_P_``    +5.242
``u_feeder.g_tile[2].right_offset[15]$_DFF_P_``   +5.242
``u_feeder.g_tile[2].left_offset[17]$_DFF_P_``    +5.243
``u_feeder.g_tile[3].left_inverse[14]$_DFF_P_``   +5.243
``u_feeder.g_tile[2].left_slope[6]$_DFF_P_``      +5.244
``u_feeder.g_tile[2].right_slope[0]$_DFF_P_``     +5.244
``u_feeder.g_tile[2].left_slope[2]$_DFF_P_``      +5.245
``u_feeder.g_tile[1].left_inverse[11]$_DFF_P_``   +5.245
``u_feeder.g_tile[1].left_inverse[10]$_DFF_P_``   +5.247
``u_feeder.g_tile[2].right_offset[22]$_DFF_P_``   +5.247
``u_feeder.g_tile[2].left_inverse[4]$_DFF_P_``    +5.251
``u_feeder.g_tile[0].left_inverse[15]$_DFF_P_``   +5.251
``u_feeder.g_tile[3].right_offset[7]$_DFF_P_``    +5.251
``u_feeder.g_tile[3].right_shift[3]$_DFF_P_``     +5.252
``u_feeder.g_tile[0].left_inverse[18]$_DFF_P_``   +5.252
``u_feeder.g_tile[0].left_inverse[9]$_DFF_P_``    +5.255
``u_feeder.g_tile[2].left_offset[10]$_DFF_P_``    +5.255
``u_feeder.g_tile[2].right_inverse[2]$_DFF_P_``   +5.256
``u_feeder.g_tile[2].right_offset[4]$_DFF_P_``    +5.257
``u_feeder.g_tile[3].left_inverse[8]$_DFF_P_``    +5.257
``u_feeder.g_tile[3].right_offset[8]$_DFF_P_``    +5.258
``u_feeder.g_tile[2].left_slope[12]$_DFF_P_``     +5.260
``u_feeder.g_tile[1].right_shift[2]$_DFF_P_``     +5.260
``u_feeder.g_tile[2].left_slope[7]$_DFF_P_``      +5.261
``u_feeder.g_tile[2].left_slope[0]$_DFF_P_``      +5.261
``u_feeder.g_tile[0].left_inverse[3]$_DFF_P_``    +5.261
``u_feeder.g_tile[2].right_slope[6]$_DFF_P_``     +5.261
``u_feeder.g_tile[0].left_inverse[21]$_DFF_P_``   +5.261
``u_feeder.g_tile[1].left_inverse[7]$_DFF_P_``    +5.262
``u_feeder.g_tile[2].left_inverse[0]$_DFF_P_``    +5.263
``u_feeder.g_tile[3].left_inverse[9]$_DFF_P_``    +5.263
``u_feeder.g_tile[2].left_offset[8]$_DFF_P_``     +5.263
``u_feeder.g_tile[3].right_offset[9]$_DFF_P_``    +5.264
``u_feeder.g_tile[2].left_offset[0]$_DFF_P_``     +5.267
``u_feeder.g_tile[1].left_inverse[8]$_DFF_P_``    +5.268
``u_feeder.g_tile[3].left_inverse[3]$_DFF_P_``    +5.269
``u_feeder.g_tile[3].left_offset[10]$_DFF_P_``    +5.270
``u_feeder.g_tile[2].right_offset[23]$_DFF_P_``   +5.270
``u_feeder.g_tile[2].right_slope[1]$_DFF_P_``     +5.270
``u_feeder.g_tile[2].right_slope[11]$_DFF_P_``    +5.272
``u_feeder.g_tile[2].left_slope[4]$_DFF_P_``      +5.272
``u_feeder.g_tile[0].left_inverse[10]$_DFF_P_``   +5.275
``u_feeder.g_tile[1].right_inverse[2]$_DFF_P_``   +5.275
``u_feeder.g_tile[2].right_shift[0]$_DFF_P_``     +5.279
``u_feeder.g_tile[2].right_slope[7]$_DFF_P_``     +5.280
``u_feeder.g_tile[2].right_slope[4]$_DFF_P_``     +5.280
``u_feeder.g_tile[3].left_offset[6]$_DFF_P_``     +5.281
``u_feeder.g_tile[2].right_offset[18]$_DFF_P_``   +5.282
``u_feeder.g_tile[0].right_inverse[4]$_DFF_P_``   +5.283
``u_feeder.g_tile[3].left_offset[7]$_DFF_P_``     +5.292
``u_feeder.g_tile[3].right_inverse[22]$_DFF_P_``  +5.292
``u_feeder.g_tile[3].left_inverse[18]$_DFF_P_``   +5.292
``u_feeder.g_tile[2].left_slope[10]$_DFF_P_``     +5.295
``u_feeder.g_tile[3].right_offset[10]$_DFF_P_``   +5.303
``u_feeder.g_tile[0].right_inverse[2]$_DFF_P_``   +5.304
``u_feeder.g_tile[2].right_slope[12]$_DFF_P_``    +5.306
``u_feeder.g_tile[0].right_shift[3]$_DFF_P_``     +5.313
``u_feeder.g_tile[3].left_inverse[12]$_DFF_P_``   +5.314
``u_feeder.g_tile[3].right_inverse[4]$_DFF_P_``   +5.323
``u_feeder.g_tile[2].right_shift[2]$_DFF_P_``     +5.327
``u_feeder.g_tile[1].right_inverse[4]$_DFF_P_``   +5.328
``u_feeder.g_tile[2].right_slope[14]$_DFF_P_``    +5.338
``u_feeder.g_tile[2].right_slope[13]$_DFF_P_``    +5.339
``u_feeder.g_tile[0].right_shift[2]$_DFF_P_``     +5.387
``u_feeder.g_tile[2].right_offset[26]$_DFF_P_``   +5.388
``u_feeder.g_tile[3].right_shift[2]$_DFF_P_``     +5.413
================================================  ===========
