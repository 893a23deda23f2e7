Routed slack of the row-setup candidates of palmira_rast
========================================================

This record is written by ``scripts/clone_record.tcl`` (``make clone-record``)
from the final netlist and slow-corner parasitics of the whole sign-off
run the last whole sign-off run, in func mode. It lists every register that the row clone
stage looked at (``u_feeder.g_tile*``) with its worst setup
slack through its output, as the stage reads slack on the placement.

Of 704 candidates, 0 have less routed slack than the stage's threshold of
0.25 ns; the least is +2.115 ns.

================================================  ===========
Register                                          Slack (ns)
================================================  ===========
``u_feeder.g_tile[0].addr[0]$_DFF_P_``            +2.115
``u_feeder.g_tile[0].tag[3]$_DFF_P_``             +2.153
``u_feeder.g_tile[0].left_inverse[6]$_DFF_P_``    +2.327
``u_feeder.g_tile[0].left_offset[10]$_DFF_P_``    +2.513
``u_feeder.g_tile[3].right_offset[18]$_DFF_P_``   +2.806
``u_feeder.g_tile[3].left_offset[18]$_DFF_P_``    +2.869
``u_feeder.g_tile[0].tag[1]$_DFF_P_``             +3.657
``u_feeder.g_tile[3].left_offset[24]$_DFF_P_``    +3.737
``u_feeder.g_tile[0].add$_DFF_P_``                +3.778
``u_feeder.g_tile[0].addr[3]$_DFF_P_``            +3.860
``u_feeder.g_tile[0].kind[1]$_DFF_P_``            +3.880
``u_feeder.g_tile[3].addr[1]$_DFF_P_``            +3.925
``u_feeder.g_tile[3].right_slope[8]$_DFF_P_``     +3.933
``u_feeder.g_tile[0].hold$_DFF_P_``               +4.030
``u_feeder.g_tile[0].addr[1]$_DFF_P_``            +4.041
``u_feeder.g_tile[3].left_offset[25]$_DFF_P_``    +4.063
``u_feeder.g_tile[0].entry_data[3]$_DFF_P_``      +4.081
``u_feeder.g_tile[3].left_offset[13]$_DFF_P_``    +4.100
``u_feeder.g_tile[3].height[0]$_DFF_P_``          +4.107
``u_feeder.g_tile[3].right_slope[5]$_DFF_P_``     +4.148
``u_feeder.g_tile[3].tag[1]$_DFF_P_``             +4.180
``u_feeder.g_tile[0].entry_data[7]$_DFF_P_``      +4.184
``u_feeder.g_tile[3].right_inverse[9]$_DFF_P_``   +4.191
``u_feeder.g_tile[3].kind[0]$_DFF_P_``            +4.209
``u_feeder.g_tile[2].tag[1]$_DFF_P_``             +4.223
``u_feeder.g_tile[3].addr[3]$_DFF_P_``            +4.225
``u_feeder.g_tile[3].right_slope[0]$_DFF_P_``     +4.242
``u_feeder.g_tile[3].right_inverse[20]$_DFF_P_``  +4.242
``u_feeder.g_tile[0].height[6]$_DFF_P_``          +4.263
``u_feeder.g_tile[0].entry_data[0]$_DFF_P_``      +4.269
``u_feeder.g_tile[3].right_slope[9]$_DFF_P_``     +4.284
``u_feeder.g_tile[0].addr[6]$_DFF_P_``            +4.300
``u_feeder.g_tile[3].left_offset[21]$_DFF_P_``    +4.305
``u_feeder.g_tile[2].addr[3]$_DFF_P_``            +4.307
``u_feeder.g_tile[0].tag[5]$_DFF_P_``             +4.308
``u_feeder.g_tile[2].hold$_DFF_P_``               +4.311
``u_feeder.g_tile[3].hold$_DFF_P_``               +4.319
``u_feeder.g_tile[0].height[0]$_DFF_P_``          +4.320
``u_feeder.g_tile[2].kind[0]$_DFF_P_``            +4.323
``u_feeder.g_tile[3].right_offset[25]$_DFF_P_``   +4.323
``u_feeder.g_tile[2].height[0]$_DFF_P_``          +4.324
``u_feeder.g_tile[1].tag[1]$_DFF_P_``             +4.327
``u_feeder.g_tile[0].kind[0]$_DFF_P_``            +4.328
``u_feeder.g_tile[3].right_inverse[18]$_DFF_P_``  +4.334
``u_feeder.g_tile[3].right_shift[0]$_DFF_P_``     +4.334
``u_feeder.g_tile[2].tag[5]$_DFF_P_``             +4.340
``u_feeder.g_tile[2].add$_DFF_P_``                +4.341
``u_feeder.g_tile[1].hold$_DFF_P_``               +4.343
``u_feeder.g_tile[0].right_inverse[9]$_DFF_P_``   +4.360
``u_feeder.g_tile[2].height[7]$_DFF_P_``          +4.361
``u_feeder.g_tile[3].right_inverse[15]$_DFF_P_``  +4.363
``u_feeder.g_tile[1].height[0]$_DFF_P_``          +4.368
``u_feeder.g_tile[1].kind[0]$_DFF_P_``            +4.375
``u_feeder.g_tile[3].height[6]$_DFF_P_``          +4.378
``u_feeder.g_tile[1].add$_DFF_P_``                +4.381
``u_feeder.g_tile[0].height[4]$_DFF_P_``          +4.387
``u_feeder.g_tile[3].right_inverse[21]$_DFF_P_``  +4.391
``u_feeder.g_tile[1].addr[3]$_DFF_P_``            +4.402
``u_feeder.g_tile[2].addr[1]$_DFF_P_``            +4.406
``u_feeder.g_tile[3].add$_DFF_P_``                +4.407
``u_feeder.g_tile[3].left_offset[26]$_DFF_P_``    +4.412
``u_feeder.g_tile[1].addr[1]$_DFF_P_``            +4.416
``u_feeder.g_tile[3].tag[5]$_DFF_P_``             +4.417
``u_feeder.g_tile[3].height[3]$_DFF_P_``          +4.425
``u_feeder.g_tile[3].right_inverse[1]$_DFF_P_``   +4.428
``u_feeder.g_tile[0].height[2]$_DFF_P_``          +4.444
``u_feeder.g_tile[3].left_inverse[5]$_DFF_P_``    +4.450
``u_feeder.g_tile[3].right_inverse[14]$_DFF_P_``  +4.451
``u_feeder.g_tile[3].right_offset[24]$_DFF_P_``   +4.453
``u_feeder.g_tile[1].tag[5]$_DFF_P_``             +4.462
``u_feeder.g_tile[3].addr[6]$_DFF_P_``            +4.465
``u_feeder.g_tile[3].left_inverse[4]$_DFF_P_``    +4.469
``u_feeder.g_tile[2].height[5]$_DFF_P_``          +4.483
``u_feeder.g_tile[3].right_inverse[13]$_DFF_P_``  +4.497
``u_feeder.g_tile[3].right_offset[12]$_DFF_P_``   +4.499
``u_feeder.g_tile[3].right_inverse[6]$_DFF_P_``   +4.508
``u_feeder.g_tile[0].addr[4]$_DFF_P_``            +4.514
``u_feeder.g_tile[0].height[7]$_DFF_P_``          +4.515
``u_feeder.g_tile[3].height[7]$_DFF_P_``          +4.519
``u_feeder.g_tile[3].height[1]$_DFF_P_``          +4.521
``u_feeder.g_tile[3].right_offset[26]$_DFF_P_``   +4.527
``u_feeder.g_tile[3].command_bank$_DFF_P_``       +4.534
``u_feeder.g_tile[3].height[5]$_DFF_P_``          +4.543
``u_feeder.g_tile[2].height[3]$_DFF_P_``          +4.547
``u_feeder.g_tile[2].entry_data[0]$_DFF_P_``      +4.548
``u_feeder.g_tile[3].addr[2]$_DFF_P_``            +4.552
``u_feeder.g_tile[3].right_inverse[12]$_DFF_P_``  +4.563
``u_feeder.g_tile[3].left_inverse[20]$_DFF_P_``   +4.568
``u_feeder.g_tile[3].left_slope[2]$_DFF_P_``      +4.576
``u_feeder.g_tile[3].left_inverse[1]$_DFF_P_``    +4.579
``u_feeder.g_tile[3].left_shift[0]$_DFF_P_``      +4.583
``u_feeder.g_tile[0].right_slope[9]$_DFF_P_``     +4.589
``u_feeder.g_tile[3].left_inverse[10]$_DFF_P_``   +4.589
``u_feeder.g_tile[3].right_slope[11]$_DFF_P_``    +4.591
``u_feeder.g_tile[3].left_inverse[0]$_DFF_P_``    +4.594
``u_feeder.g_tile[1].height[3]$_DFF_P_``          +4.601
``u_feeder.g_tile[1].height[5]$_DFF_P_``          +4.604
``u_feeder.g_tile[0].left_slope[4]$_DFF_P_``      +4.610
``u_feeder.g_tile[0].left_offset[24]$_DFF_P_``    +4.610
``u_feeder.g_tile[1].height[7]$_DFF_P_``          +4.610
``u_feeder.g_tile[2].height[6]$_DFF_P_``          +4.611
``u_feeder.g_tile[3].entry_data[0]$_DFF_P_``      +4.616
``u_feeder.g_tile[3].left_inverse[19]$_DFF_P_``   +4.619
``u_feeder.g_tile[0].right_slope[10]$_DFF_P_``    +4.619
``u_feeder.g_tile[3].right_offset[5]$_DFF_P_``    +4.621
``u_feeder.g_tile[1].height[1]$_DFF_P_``          +4.624
``u_feeder.g_tile[2].height[1]$_DFF_P_``          +4.628
``u_feeder.g_tile[1].entry_data[0]$_DFF_P_``      +4.631
``u_feeder.g_tile[3].right_offset[16]$_DFF_P_``   +4.631
``u_feeder.g_tile[0].left_slope[12]$_DFF_P_``     +4.633
``u_feeder.g_tile[1].height[6]$_DFF_P_``          +4.634
``u_feeder.g_tile[2].addr[0]$_DFF_P_``            +4.637
``u_feeder.g_tile[1].addr[6]$_DFF_P_``            +4.641
``u_feeder.g_tile[2].right_shift[1]$_DFF_P_``     +4.649
``u_feeder.g_tile[2].entry_data[3]$_DFF_P_``      +4.651
``u_feeder.g_tile[0].left_inverse[13]$_DFF_P_``   +4.656
``u_feeder.g_tile[3].addr[0]$_DFF_P_``            +4.657
``u_feeder.g_tile[0].left_shift[1]$_DFF_P_``      +4.661
``u_feeder.g_tile[0].entry_data[5]$_DFF_P_``      +4.661
``u_feeder.g_tile[3].addr[5]$_DFF_P_``            +4.662
``u_feeder.g_tile[0].height[5]$_DFF_P_``          +4.663
``u_feeder.g_tile[3].addr[4]$_DFF_P_``            +4.670
``u_feeder.g_tile[3].right_shift[1]$_DFF_P_``     +4.670
``u_feeder.g_tile[3].addr[7]$_DFF_P_``            +4.672
``u_feeder.g_tile[0].tag[4]$_DFF_P_``             +4.673
``u_feeder.g_tile[0].right_shift[1]$_DFF_P_``     +4.674
``u_feeder.g_tile[0].left_slope[3]$_DFF_P_``      +4.680
``u_feeder.g_tile[3].right_offset[15]$_DFF_P_``   +4.683
``u_feeder.g_tile[3].right_slope[10]$_DFF_P_``    +4.683
``u_feeder.g_tile[0].left_shift[2]$_DFF_P_``      +4.694
``u_feeder.g_tile[3].left_inverse[17]$_DFF_P_``   +4.697
``u_feeder.g_tile[0].entry_data[1]$_DFF_P_``      +4.702
``u_feeder.g_tile[1].addr[2]$_DFF_P_``            +4.707
``u_feeder.g_tile[0].height[3]$_DFF_P_``          +4.712
``u_feeder.g_tile[0].right_offset[1]$_DFF_P_``    +4.714
``u_feeder.g_tile[3].tag[2]$_DFF_P_``             +4.717
``u_feeder.g_tile[3].height[2]$_DFF_P_``          +4.722
``u_feeder.g_tile[2].entry_data[4]$_DFF_P_``      +4.727
``u_feeder.g_tile[3].entry_data[3]$_DFF_P_``      +4.732
``u_feeder.g_tile[2].addr[6]$_DFF_P_``            +4.733
``u_feeder.g_tile[0].height[1]$_DFF_P_``          +4.734
``u_feeder.g_tile[3].left_offset[9]$_DFF_P_``     +4.742
``u_feeder.g_tile[2].entry_data[5]$_DFF_P_``      +4.749
``u_feeder.g_tile[1].addr[0]$_DFF_P_``            +4.749
``u_feeder.g_tile[3].right_offset[4]$_DFF_P_``    +4.756
``u_feeder.g_tile[0].left_offset[26]$_DFF_P_``    +4.759
``u_feeder.g_tile[3].right_slope[6]$_DFF_P_``     +4.759
``u_feeder.g_tile[2].entry_data[2]$_DFF_P_``      +4.761
``u_feeder.g_tile[3].tag[3]$_DFF_P_``             +4.762
``u_feeder.g_tile[0].right_slope[1]$_DFF_P_``     +4.764
``u_feeder.g_tile[3].left_inverse[21]$_DFF_P_``   +4.765
``u_feeder.g_tile[0].right_slope[6]$_DFF_P_``     +4.766
``u_feeder.g_tile[3].right_inverse[2]$_DFF_P_``   +4.767
``u_feeder.g_tile[0].addr[5]$_DFF_P_``            +4.767
``u_feeder.g_tile[0].entry_data[4]$_DFF_P_``      +4.770
``u_feeder.g_tile[3].entry_data[4]$_DFF_P_``      +4.771
``u_feeder.g_tile[1].right_shift[1]$_DFF_P_``     +4.777
``u_feeder.g_tile[3].kind[1]$_DFF_P_``            +4.779
``u_feeder.g_tile[2].left_offset[26]$_DFF_P_``    +4.779
``u_feeder.g_tile[0].tag[0]$_DFF_P_``             +4.781
``u_feeder.g_tile[1].addr[5]$_DFF_P_``            +4.783
``u_feeder.g_tile[0].left_inverse[8]$_DFF_P_``    +4.784
``u_feeder.g_tile[1].entry_data[3]$_DFF_P_``      +4.784
``u_feeder.g_tile[3].left_inverse[13]$_DFF_P_``   +4.787
``u_feeder.g_tile[2].tag[2]$_DFF_P_``             +4.801
``u_feeder.g_tile[0].left_slope[1]$_DFF_P_``      +4.802
``u_feeder.g_tile[3].right_offset[14]$_DFF_P_``   +4.805
``u_feeder.g_tile[3].tag[0]$_DFF_P_``             +4.807
``u_feeder.g_tile[0].left_slope[5]$_DFF_P_``      +4.808
``u_feeder.g_tile[3].height[4]$_DFF_P_``          +4.810
``u_feeder.g_tile[3].left_offset[1]$_DFF_P_``     +4.813
``u_feeder.g_tile[3].left_slope[4]$_DFF_P_``      +4.816
``u_feeder.g_tile[0].addr[2]$_DFF_P_``            +4.819
``u_feeder.g_tile[1].entry_data[4]$_DFF_P_``      +4.821
``u_feeder.g_tile[2].tag[3]$_DFF_P_``             +4.825
``u_feeder.g_tile[2].addr[2]$_DFF_P_``            +4.825
``u_feeder.g_tile[3].entry_data[5]$_DFF_P_``      +4.825
``u_feeder.g_tile[0].right_inverse[0]$_DFF_P_``   +4.834
``u_feeder.g_tile[2].entry_data[6]$_DFF_P_``      +4.836
``u_feeder.g_tile[0].entry_data[2]$_DFF_P_``      +4.839
``u_feeder.g_tile[0].right_slope[5]$_DFF_P_``     +4.844
``u_feeder.g_tile[1].left_offset[26]$_DFF_P_``    +4.845
``u_feeder.g_tile[1].entry_data[5]$_DFF_P_``      +4.850
``u_feeder.g_tile[3].left_offset[16]$_DFF_P_``    +4.851
``u_feeder.g_tile[3].height[8]$_DFF_P_``          +4.854
``u_feeder.g_tile[2].kind[1]$_DFF_P_``            +4.854
``u_feeder.g_tile[1].left_offset[25]$_DFF_P_``    +4.857
``u_feeder.g_tile[3].left_offset[19]$_DFF_P_``    +4.859
``u_feeder.g_tile[3].left_slope[5]$_DFF_P_``      +4.862
``u_feeder.g_tile[2].right_offset[14]$_DFF_P_``   +4.865
``u_feeder.g_tile[2].addr[5]$_DFF_P_``            +4.870
``u_feeder.g_tile[2].right_offset[16]$_DFF_P_``   +4.870
``u_feeder.g_tile[2].entry_data[7]$_DFF_P_``      +4.872
``u_feeder.g_tile[2].tag[0]$_DFF_P_``             +4.873
``u_feeder.g_tile[3].right_slope[3]$_DFF_P_``     +4.873
``u_feeder.g_tile[2].entry_data[1]$_DFF_P_``      +4.874
``u_feeder.g_tile[3].entry_data[1]$_DFF_P_``      +4.877
``u_feeder.g_tile[3].left_slope[14]$_DFF_P_``     +4.877
``u_feeder.g_tile[2].tag[4]$_DFF_P_``             +4.879
``u_feeder.g_tile[0].right_inverse[15]$_DFF_P_``  +4.880
``u_feeder.g_tile[3].left_slope[3]$_DFF_P_``      +4.881
``u_feeder.g_tile[0].tag[2]$_DFF_P_``             +4.881
``u_feeder.g_tile[3].left_slope[9]$_DFF_P_``      +4.882
``u_feeder.g_tile[3].entry_data[2]$_DFF_P_``      +4.887
``u_feeder.g_tile[3].tag[4]$_DFF_P_``             +4.888
``u_feeder.g_tile[1].tag[4]$_DFF_P_``             +4.890
``u_feeder.g_tile[1].tag[2]$_DFF_P_``             +4.892
``u_feeder.g_tile[1].right_inverse[15]$_DFF_P_``  +4.898
``u_feeder.g_tile[0].right_offset[16]$_DFF_P_``   +4.899
``u_feeder.g_tile[3].right_slope[15]$_DFF_P_``    +4.901
``u_feeder.g_tile[1].right_inverse[9]$_DFF_P_``   +4.901
``u_feeder.g_tile[2].left_offset[24]$_DFF_P_``    +4.901
``u_feeder.g_tile[1].left_offset[1]$_DFF_P_``     +4.902
``u_feeder.g_tile[3].left_offset[23]$_DFF_P_``    +4.903
``u_feeder.g_tile[1].right_offset[16]$_DFF_P_``   +4.903
``u_feeder.g_tile[3].left_offset[22]$_DFF_P_``    +4.903
``u_feeder.g_tile[3].left_slope[8]$_DFF_P_``      +4.904
``u_feeder.g_tile[2].right_inverse[9]$_DFF_P_``   +4.904
``u_feeder.g_tile[1].height[2]$_DFF_P_``          +4.907
``u_feeder.g_tile[2].right_inverse[15]$_DFF_P_``  +4.908
``u_feeder.g_tile[0].left_offset[21]$_DFF_P_``    +4.912
``u_feeder.g_tile[0].right_slope[7]$_DFF_P_``     +4.914
``u_feeder.g_tile[3].left_offset[17]$_DFF_P_``    +4.916
``u_feeder.g_tile[2].left_offset[1]$_DFF_P_``     +4.917
``u_feeder.g_tile[3].left_slope[13]$_DFF_P_``     +4.923
``u_feeder.g_tile[1].kind[1]$_DFF_P_``            +4.923
``u_feeder.g_tile[2].height[2]$_DFF_P_``          +4.924
``u_feeder.g_tile[3].left_slope[1]$_DFF_P_``      +4.924
``u_feeder.g_tile[1].tag[3]$_DFF_P_``             +4.927
``u_feeder.g_tile[2].right_offset[2]$_DFF_P_``    +4.927
``u_feeder.g_tile[3].left_offset[15]$_DFF_P_``    +4.928
``u_feeder.g_tile[3].entry_data[6]$_DFF_P_``      +4.928
``u_feeder.g_tile[2].right_inverse[7]$_DFF_P_``   +4.929
``u_feeder.g_tile[3].entry_data[7]$_DFF_P_``      +4.931
``u_feeder.g_tile[3].left_slope[12]$_DFF_P_``     +4.931
``u_feeder.g_tile[3].left_offset[20]$_DFF_P_``    +4.931
``u_feeder.g_tile[2].left_offset[25]$_DFF_P_``    +4.934
``u_feeder.g_tile[1].entry_data[2]$_DFF_P_``      +4.934
``u_feeder.g_tile[2].right_inverse[10]$_DFF_P_``  +4.939
``u_feeder.g_tile[0].right_offset[6]$_DFF_P_``    +4.941
``u_feeder.g_tile[1].entry_data[1]$_DFF_P_``      +4.942
``u_feeder.g_tile[3].left_slope[7]$_DFF_P_``      +4.943
``u_feeder.g_tile[1].right_slope[8]$_DFF_P_``     +4.948
``u_feeder.g_tile[1].entry_data[6]$_DFF_P_``      +4.948
``u_feeder.g_tile[1].height[4]$_DFF_P_``          +4.948
``u_feeder.g_tile[3].left_inverse[6]$_DFF_P_``    +4.949
``u_feeder.g_tile[2].right_slope[15]$_DFF_P_``    +4.950
``u_feeder.g_tile[0].left_offset[25]$_DFF_P_``    +4.951
``u_feeder.g_tile[1].entry_data[7]$_DFF_P_``      +4.953
``u_feeder.g_tile[3].right_slope[12]$_DFF_P_``    +4.955
``u_feeder.g_tile[1].command_bank$_DFF_P_``       +4.956
``u_feeder.g_tile[1].tag[0]$_DFF_P_``             +4.957
``u_feeder.g_tile[0].left_offset[17]$_DFF_P_``    +4.958
``u_feeder.g_tile[0].entry_data[6]$_DFF_P_``      +4.961
``u_feeder.g_tile[0].right_inverse[7]$_DFF_P_``   +4.963
``u_feeder.g_tile[1].right_offset[14]$_DFF_P_``   +4.965
``u_feeder.g_tile[3].left_slope[11]$_DFF_P_``     +4.966
``u_feeder.g_tile[3].right_inverse[10]$_DFF_P_``  +4.968
``u_feeder.g_tile[3].right_inverse[7]$_DFF_P_``   +4.968
``u_feeder.g_tile[3].right_slope[1]$_DFF_P_``     +4.969
``u_feeder.g_tile[2].right_inverse[1]$_DFF_P_``   +4.970
``u_feeder.g_tile[1].right_slope[5]$_DFF_P_``     +4.970
``u_feeder.g_tile[0].right_slope[8]$_DFF_P_``     +4.973
``u_feeder.g_tile[2].height[4]$_DFF_P_``          +4.975
``u_feeder.g_tile[0].right_inverse[1]$_DFF_P_``   +4.978
``u_feeder.g_tile[0].left_offset[1]$_DFF_P_``     +4.979
``u_feeder.g_tile[2].right_offset[5]$_DFF_P_``    +4.979
``u_feeder.g_tile[0].left_slope[11]$_DFF_P_``     +4.980
``u_feeder.g_tile[0].right_inverse[10]$_DFF_P_``  +4.981
``u_feeder.g_tile[0].left_slope[13]$_DFF_P_``     +4.981
``u_feeder.g_tile[0].left_slope[9]$_DFF_P_``      +4.981
``u_feeder.g_tile[2].command_bank$_DFF_P_``       +4.985
``u_feeder.g_tile[1].addr[4]$_DFF_P_``            +4.986
``u_feeder.g_tile[0].left_offset[11]$_DFF_P_``    +4.987
``u_feeder.g_tile[2].right_offset[24]$_DFF_P_``   +4.987
``u_feeder.g_tile[0].left_slope[8]$_DFF_P_``      +4.987
``u_feeder.g_tile[3].left_offset[14]$_DFF_P_``    +4.990
``u_feeder.g_tile[3].right_inverse[0]$_DFF_P_``   +4.990
``u_feeder.g_tile[1].right_inverse[7]$_DFF_P_``   +4.990
``u_feeder.g_tile[3].left_offset[4]$_DFF_P_``     +4.992
``u_feeder.g_tile[0].command_bank$_DFF_P_``       +4.992
``u_feeder.g_tile[2].right_offset[15]$_DFF_P_``   +4.993
``u_feeder.g_tile[1].right_inverse[10]$_DFF_P_``  +4.994
``u_feeder.g_tile[1].right_offset[12]$_DFF_P_``   +4.997
``u_feeder.g_tile[0].right_offset[14]$_DFF_P_``   +5.000
``u_feeder.g_tile[0].right_inverse[20]$_DFF_P_``  +5.003
``u_feeder.g_tile[3].right_slope[4]$_DFF_P_``     +5.004
``u_feeder.g_tile[1].right_inverse[1]$_DFF_P_``   +5.007
``u_feeder.g_tile[3].left_inverse[2]$_DFF_P_``    +5.009
``u_feeder.g_tile[0].left_inverse[12]$_DFF_P_``   +5.010
``u_feeder.g_tile[3].right_inverse[17]$_DFF_P_``  +5.014
``u_feeder.g_tile[0].left_inverse[1]$_DFF_P_``    +5.018
``u_feeder.g_tile[2].right_offset[12]$_DFF_P_``   +5.019
``u_feeder.g_tile[1].left_offset[22]$_DFF_P_``    +5.019
``u_feeder.g_tile[1].right_offset[3]$_DFF_P_``    +5.020
``u_feeder.g_tile[0].right_offset[7]$_DFF_P_``    +5.021
``u_feeder.g_tile[3].right_inverse[8]$_DFF_P_``   +5.023
``u_feeder.g_tile[0].left_offset[8]$_DFF_P_``     +5.025
``u_feeder.g_tile[2].left_offset[14]$_DFF_P_``    +5.025
``u_feeder.g_tile[3].left_offset[5]$_DFF_P_``     +5.029
``u_feeder.g_tile[3].right_offset[0]$_DFF_P_``    +5.030
``u_feeder.g_tile[3].left_offset[12]$_DFF_P_``    +5.030
``u_feeder.g_tile[3].right_slope[7]$_DFF_P_``     +5.032
``u_feeder.g_tile[3].left_inverse[22]$_DFF_P_``   +5.032
``u_feeder.g_tile[2].left_offset[11]$_DFF_P_``    +5.033
``u_feeder.g_tile[2].left_offset[13]$_DFF_P_``    +5.035
``u_feeder.g_tile[2].right_offset[6]$_DFF_P_``    +5.041
``u_feeder.g_tile[2].right_offset[13]$_DFF_P_``   +5.041
``u_feeder.g_tile[3].right_slope[2]$_DFF_P_``     +5.042
``u_feeder.g_tile[3].left_offset[0]$_DFF_P_``     +5.043
``u_feeder.g_tile[3].left_slope[10]$_DFF_P_``     +5.043
``u_feeder.g_tile[3].right_slope[13]$_DFF_P_``    +5.045
``u_feeder.g_tile[2].left_slope[7]$_DFF_P_``      +5.048
``u_feeder.g_tile[3].right_slope[14]$_DFF_P_``    +5.050
``u_feeder.g_tile[2].right_inverse[8]$_DFF_P_``   +5.053
``u_feeder.g_tile[2].right_slope[5]$_DFF_P_``     +5.054
``u_feeder.g_tile[2].right_offset[3]$_DFF_P_``    +5.055
``u_feeder.g_tile[0].left_slope[2]$_DFF_P_``      +5.056
``u_feeder.g_tile[2].left_offset[19]$_DFF_P_``    +5.058
``u_feeder.g_tile[3].right_inverse[11]$_DFF_P_``  +5.059
``u_feeder.g_tile[1].right_offset[25]$_DFF_P_``   +5.060
``u_feeder.g_tile[1].left_offset[11]$_DFF_P_``    +5.060
``u_feeder.g_tile[2].right_inverse[18]$_DFF_P_``  +5.060
``u_feeder.g_tile[3].left_offset[3]$_DFF_P_``     +5.062
``u_feeder.g_tile[1].left_offset[24]$_DFF_P_``    +5.063
``u_feeder.g_tile[0].left_inverse[16]$_DFF_P_``   +5.070
``u_feeder.g_tile[1].right_offset[2]$_DFF_P_``    +5.070
``u_feeder.g_tile[0].left_shift[3]$_DFF_P_``      +5.071
``u_feeder.g_tile[1].right_offset[24]$_DFF_P_``   +5.072
``u_feeder.g_tile[2].left_offset[22]$_DFF_P_``    +5.074
``u_feeder.g_tile[3].left_offset[11]$_DFF_P_``    +5.076
``u_feeder.g_tile[1].left_offset[2]$_DFF_P_``     +5.077
``u_feeder.g_tile[1].right_offset[1]$_DFF_P_``    +5.078
``u_feeder.g_tile[3].right_inverse[3]$_DFF_P_``   +5.079
``u_feeder.g_tile[2].addr[4]$_DFF_P_``            +5.080
``u_feeder.g_tile[2].right_slope[8]$_DFF_P_``     +5.081
``u_feeder.g_tile[0].left_slope[7]$_DFF_P_``      +5.082
``u_feeder.g_tile[0].right_inverse[8]$_DFF_P_``   +5.082
``u_feeder.g_tile[0].left_shift[0]$_DFF_P_``      +5.084
``u_feeder.g_tile[2].right_offset[19]$_DFF_P_``   +5.086
``u_feeder.g_tile[0].right_inverse[11]$_DFF_P_``  +5.086
``u_feeder.g_tile[2].right_offset[8]$_DFF_P_``    +5.089
``u_feeder.g_tile[0].right_offset[24]$_DFF_P_``   +5.092
``u_feeder.g_tile[1].right_offset[20]$_DFF_P_``   +5.093
``u_feeder.g_tile[1].left_offset[23]$_DFF_P_``    +5.095
``u_feeder.g_tile[1].addr[7]$_DFF_P_``            +5.097
``u_feeder.g_tile[1].left_offset[21]$_DFF_P_``    +5.098
``u_feeder.g_tile[1].left_offset[4]$_DFF_P_``     +5.098
``u_feeder.g_tile[3].left_slope[6]$_DFF_P_``      +5.100
``u_feeder.g_tile[1].left_offset[8]$_DFF_P_``     +5.100
``u_feeder.g_tile[1].right_offset[11]$_DFF_P_``   +5.101
``u_feeder.g_tile[2].left_offset[21]$_DFF_P_``    +5.103
``u_feeder.g_tile[1].right_slope[15]$_DFF_P_``    +5.103
``u_feeder.g_tile[2].height[8]$_DFF_P_``          +5.104
``u_feeder.g_tile[1].right_offset[21]$_DFF_P_``   +5.104
``u_feeder.g_tile[1].right_offset[0]$_DFF_P_``    +5.104
``u_feeder.g_tile[2].right_offset[0]$_DFF_P_``    +5.108
``u_feeder.g_tile[2].right_offset[7]$_DFF_P_``    +5.108
``u_feeder.g_tile[0].left_inverse[19]$_DFF_P_``   +5.110
``u_feeder.g_tile[3].left_slope[0]$_DFF_P_``      +5.110
``u_feeder.g_tile[1].right_inverse[14]$_DFF_P_``  +5.113
``u_feeder.g_tile[2].left_offset[12]$_DFF_P_``    +5.113
``u_feeder.g_tile[1].left_offset[5]$_DFF_P_``     +5.114
``u_feeder.g_tile[1].left_slope[0]$_DFF_P_``      +5.115
``u_feeder.g_tile[0].right_offset[0]$_DFF_P_``    +5.116
``u_feeder.g_tile[2].right_inverse[14]$_DFF_P_``  +5.117
``u_feeder.g_tile[0].height[8]$_DFF_P_``          +5.119
``u_feeder.g_tile[0].right_slope[11]$_DFF_P_``    +5.120
``u_feeder.g_tile[0].right_offset[20]$_DFF_P_``   +5.120
``u_feeder.g_tile[1].right_offset[7]$_DFF_P_``    +5.120
``u_feeder.g_tile[2].left_inverse[16]$_DFF_P_``   +5.121
``u_feeder.g_tile[0].left_slope[14]$_DFF_P_``     +5.122
``u_feeder.g_tile[2].right_inverse[19]$_DFF_P_``  +5.122
``u_feeder.g_tile[2].left_inverse[1]$_DFF_P_``    +5.123
``u_feeder.g_tile[1].left_slope[7]$_DFF_P_``      +5.123
``u_feeder.g_tile[1].right_offset[5]$_DFF_P_``    +5.123
``u_feeder.g_tile[1].right_inverse[8]$_DFF_P_``   +5.123
``u_feeder.g_tile[0].left_offset[22]$_DFF_P_``    +5.126
``u_feeder.g_tile[0].left_slope[6]$_DFF_P_``      +5.126
``u_feeder.g_tile[1].left_slope[11]$_DFF_P_``     +5.127
``u_feeder.g_tile[2].right_shift[3]$_DFF_P_``     +5.127
``u_feeder.g_tile[3].right_offset[2]$_DFF_P_``    +5.127
``u_feeder.g_tile[1].right_inverse[19]$_DFF_P_``  +5.128
``u_feeder.g_tile[2].right_offset[20]$_DFF_P_``   +5.129
``u_feeder.g_tile[0].right_offset[3]$_DFF_P_``    +5.130
``u_feeder.g_tile[3].left_inverse[7]$_DFF_P_``    +5.130
``u_feeder.g_tile[1].right_offset[22]$_DFF_P_``   +5.130
``u_feeder.g_tile[1].left_offset[18]$_DFF_P_``    +5.131
``u_feeder.g_tile[0].left_inverse[20]$_DFF_P_``   +5.131
``u_feeder.g_tile[0].right_slope[4]$_DFF_P_``     +5.131
``u_feeder.g_tile[0].right_offset[2]$_DFF_P_``    +5.133
``u_feeder.g_tile[2].left_shift[1]$_DFF_P_``      +5.134
``u_feeder.g_tile[1].right_offset[13]$_DFF_P_``   +5.134
``u_feeder.g_tile[2].right_offset[25]$_DFF_P_``   +5.135
``u_feeder.g_tile[3].right_offset[1]$_DFF_P_``    +5.135
``u_feeder.g_tile[2].left_offset[17]$_DFF_P_``    +5.137
``u_feeder.g_tile[2].right_offset[9]$_DFF_P_``    +5.139
``u_feeder.g_tile[2].left_shift[0]$_DFF_P_``      +5.139
``u_feeder.g_tile[1].left_slope[10]$_DFF_P_``     +5.139
``u_feeder.g_tile[0].right_offset[25]$_DFF_P_``   +5.141
``u_feeder.g_tile[1].right_offset[6]$_DFF_P_``    +5.141
``u_feeder.g_tile[0].right_offset[12]$_DFF_P_``   +5.143
``u_feeder.g_tile[2].right_offset[4]$_DFF_P_``    +5.143
``u_feeder.g_tile[3].left_offset[2]$_DFF_P_``     +5.144
``u_feeder.g_tile[2].right_inverse[5]$_DFF_P_``   +5.145
``u_feeder.g_tile[0].addr[7]$_DFF_P_``            +5.145
``u_feeder.g_tile[0].right_inverse[14]$_DFF_P_``  +5.145
``u_feeder.g_tile[2].right_offset[21]$_DFF_P_``   +5.146
``u_feeder.g_tile[0].right_slope[15]$_DFF_P_``    +5.147
``u_feeder.g_tile[1].left_offset[6]$_DFF_P_``     +5.148
``u_feeder.g_tile[2].left_slope[15]$_DFF_P_``     +5.148
``u_feeder.g_tile[1].height[8]$_DFF_P_``          +5.148
``u_feeder.g_tile[2].right_offset[17]$_DFF_P_``   +5.148
``u_feeder.g_tile[1].left_slope[1]$_DFF_P_``      +5.150
``u_feeder.g_tile[1].right_slope[12]$_DFF_P_``    +5.150
``u_feeder.g_tile[2].left_offset[16]$_DFF_P_``    +5.150
``u_feeder.g_tile[2].left_shift[3]$_DFF_P_``      +5.151
``u_feeder.g_tile[1].left_slope[4]$_DFF_P_``      +5.151
``u_feeder.g_tile[1].right_inverse[0]$_DFF_P_``   +5.153
``u_feeder.g_tile[2].left_offset[0]$_DFF_P_``     +5.153
``u_feeder.g_tile[1].left_offset[17]$_DFF_P_``    +5.153
``u_feeder.g_tile[3].right_offset[20]$_DFF_P_``   +5.153
``u_feeder.g_tile[1].left_offset[15]$_DFF_P_``    +5.154
``u_feeder.g_tile[3].right_offset[19]$_DFF_P_``   +5.154
``u_feeder.g_tile[0].right_inverse[5]$_DFF_P_``   +5.154
``u_feeder.g_tile[3].left_inverse[3]$_DFF_P_``    +5.155
``u_feeder.g_tile[2].right_inverse[12]$_DFF_P_``  +5.155
``u_feeder.g_tile[0].right_inverse[21]$_DFF_P_``  +5.155
``u_feeder.g_tile[3].right_inverse[16]$_DFF_P_``  +5.156
``u_feeder.g_tile[2].left_offset[3]$_DFF_P_``     +5.156
``u_feeder.g_tile[2].right_slope[3]$_DFF_P_``     +5.156
``u_feeder.g_tile[1].right_slope[3]$_DFF_P_``     +5.158
``u_feeder.g_tile[2].right_inverse[16]$_DFF_P_``  +5.158
``u_feeder.g_tile[2].left_inverse[6]$_DFF_P_``    +5.159
``u_feeder.g_tile[1].right_offset[23]$_DFF_P_``   +5.159
``u_feeder.g_tile[3].right_offset[13]$_DFF_P_``   +5.159
``u_feeder.g_tile[0].left_offset[19]$_DFF_P_``    +5.159
``u_feeder.g_tile[1].right_offset[8]$_DFF_P_``    +5.159
``u_feeder.g_tile[1].right_slope[10]$_DFF_P_``    +5.159
``u_feeder.g_tile[2].left_inverse[13]$_DFF_P_``   +5.159
``u_feeder.g_tile[1].right_offset[19]$_DFF_P_``   +5.159
``u_feeder.g_tile[3].left_shift[3]$_DFF_P_``      +5.160
``u_feeder.g_tile[2].left_inverse[14]$_DFF_P_``   +5.160
``u_feeder.g_tile[2].left_slope[11]$_DFF_P_``     +5.160
``u_feeder.g_tile[0].left_offset[18]$_DFF_P_``    +5.161
``u_feeder.g_tile[0].left_inverse[7]$_DFF_P_``    +5.161
``u_feeder.g_tile[1].left_offset[19]$_DFF_P_``    +5.162
``u_feeder.g_tile[0].right_offset[19]$_DFF_P_``   +5.162
``u_feeder.g_tile[0].right_inverse[19]$_DFF_P_``  +5.163
``u_feeder.g_tile[3].right_offset[21]$_DFF_P_``   +5.163
``u_feeder.g_tile[2].left_inverse[22]$_DFF_P_``   +5.163
``u_feeder.g_tile[1].right_slope[9]$_DFF_P_``     +5.163
``u_feeder.g_tile[2].right_inverse[3]$_DFF_P_``   +5.164
``u_feeder.g_tile[1].right_inverse[5]$_DFF_P_``   +5.165
``u_feeder.g_tile[2].left_inverse[15]$_DFF_P_``   +5.165
``u_feeder.g_tile[2].right_inverse[6]$_DFF_P_``   +5.165
``u_feeder.g_tile[1].left_slope[9]$_DFF_P_``      +5.166
``u_feeder.g_tile[2].left_offset[18]$_DFF_P_``    +5.167
``u_feeder.g_tile[3].right_shift[3]$_DFF_P_``     +5.168
``u_feeder.g_tile[0].right_inverse[17]$_DFF_P_``  +5.168
``u_feeder.g_tile[0].left_offset[4]$_DFF_P_``     +5.168
``u_feeder.g_tile[2].left_inverse[5]$_DFF_P_``    +5.168
``u_feeder.g_tile[3].right_offset[3]$_DFF_P_``    +5.168
``u_feeder.g_tile[1].left_offset[10]$_DFF_P_``    +5.168
``u_feeder.g_tile[0].right_offset[5]$_DFF_P_``    +5.169
``u_feeder.g_tile[2].right_offset[1]$_DFF_P_``    +5.169
``u_feeder.g_tile[2].left_offset[15]$_DFF_P_``    +5.169
``u_feeder.g_tile[1].right_inverse[6]$_DFF_P_``   +5.169
``u_feeder.g_tile[2].left_offset[20]$_DFF_P_``    +5.170
``u_feeder.g_tile[1].left_offset[13]$_DFF_P_``    +5.171
``u_feeder.g_tile[3].right_offset[11]$_DFF_P_``   +5.171
``u_feeder.g_tile[1].left_slope[3]$_DFF_P_``      +5.172
``u_feeder.g_tile[1].left_slope[12]$_DFF_P_``     +5.172
``u_feeder.g_tile[1].left_offset[14]$_DFF_P_``    +5.172
``u_feeder.g_tile[3].left_offset[8]$_DFF_P_``     +5.174
``u_feeder.g_tile[2].addr[7]$_DFF_P_``            +5.175
``u_feeder.g_tile[2].right_inverse[0]$_DFF_P_``   +5.175
``u_feeder.g_tile[1].left_slope[15]$_DFF_P_``     +5.175
``u_feeder.g_tile[1].left_offset[12]$_DFF_P_``    +5.176
``u_feeder.g_tile[0].left_offset[23]$_DFF_P_``    +5.176
``u_feeder.g_tile[0].left_offset[12]$_DFF_P_``    +5.176
``u_feeder.g_tile[3].right_offset[17]$_DFF_P_``   +5.176
``u_feeder.g_tile[0].left_offset[13]$_DFF_P_``    +5.176
``u_feeder.g_tile[1].left_offset[16]$_DFF_P_``    +5.176
``u_feeder.g_tile[1].left_offset[20]$_DFF_P_``    +5.176
``u_feeder.g_tile[2].right_offset[11]$_DFF_P_``   +5.177
``u_feeder.g_tile[3].right_offset[23]$_DFF_P_``   +5.178
``u_feeder.g_tile[1].right_inverse[18]$_DFF_P_``  +5.178
``u_feeder.g_tile[1].left_inverse[16]$_DFF_P_``   +5.179
``u_feeder.g_tile[0].left_offset[2]$_DFF_P_``     +5.180
``u_feeder.g_tile[2].left_offset[6]$_DFF_P_``     +5.181
``u_feeder.g_tile[3].right_inverse[5]$_DFF_P_``   +5.182
``u_feeder.g_tile[2].right_slope[1]$_DFF_P_``     +5.182
``u_feeder.g_tile[2].left_slope[1]$_DFF_P_``      +5.182
``u_feeder.g_tile[0].right_offset[21]$_DFF_P_``   +5.183
``u_feeder.g_tile[1].right_offset[15]$_DFF_P_``   +5.183
``u_feeder.g_tile[2].right_offset[10]$_DFF_P_``   +5.184
``u_feeder.g_tile[3].left_inverse[14]$_DFF_P_``   +5.184
``u_feeder.g_tile[3].left_shift[1]$_DFF_P_``      +5.186
``u_feeder.g_tile[2].left_offset[7]$_DFF_P_``     +5.186
``u_feeder.g_tile[1].right_offset[10]$_DFF_P_``   +5.186
``u_feeder.g_tile[0].right_offset[13]$_DFF_P_``   +5.187
``u_feeder.g_tile[0].left_offset[5]$_DFF_P_``     +5.187
``u_feeder.g_tile[2].left_slope[14]$_DFF_P_``     +5.187
``u_feeder.g_tile[3].right_offset[9]$_DFF_P_``    +5.189
``u_feeder.g_tile[2].left_slope[2]$_DFF_P_``      +5.189
``u_feeder.g_tile[3].left_slope[15]$_DFF_P_``     +5.189
``u_feeder.g_tile[1].left_slope[5]$_DFF_P_``      +5.189
``u_feeder.g_tile[1].left_slope[6]$_DFF_P_``      +5.189
``u_feeder.g_tile[0].left_offset[14]$_DFF_P_``    +5.189
``u_feeder.g_tile[2].left_offset[9]$_DFF_P_``     +5.190
``u_feeder.g_tile[2].left_inverse[4]$_DFF_P_``    +5.191
``u_feeder.g_tile[0].right_inverse[6]$_DFF_P_``   +5.191
``u_feeder.g_tile[2].right_slope[10]$_DFF_P_``    +5.191
``u_feeder.g_tile[2].right_slope[2]$_DFF_P_``     +5.192
``u_feeder.g_tile[2].left_inverse[20]$_DFF_P_``   +5.192
``u_feeder.g_tile[1].right_slope[2]$_DFF_P_``     +5.192
``u_feeder.g_tile[2].right_slope[9]$_DFF_P_``     +5.192
``u_feeder.g_tile[3].left_offset[10]$_DFF_P_``    +5.193
``u_feeder.g_tile[1].right_offset[9]$_DFF_P_``    +5.193
``u_feeder.g_tile[1].left_inverse[0]$_DFF_P_``    +5.193
``u_feeder.g_tile[3].right_inverse[19]$_DFF_P_``  +5.193
``u_feeder.g_tile[2].left_slope[8]$_DFF_P_``      +5.193
``u_feeder.g_tile[2].right_inverse[22]$_DFF_P_``  +5.193
``u_feeder.g_tile[2].left_inverse[0]$_DFF_P_``    +5.193
``u_feeder.g_tile[1].right_inverse[20]$_DFF_P_``  +5.193
``u_feeder.g_tile[0].right_inverse[18]$_DFF_P_``  +5.194
``u_feeder.g_tile[1].left_slope[2]$_DFF_P_``      +5.194
``u_feeder.g_tile[2].left_slope[10]$_DFF_P_``     +5.194
``u_feeder.g_tile[1].left_slope[14]$_DFF_P_``     +5.194
``u_feeder.g_tile[1].left_slope[8]$_DFF_P_``      +5.195
``u_feeder.g_tile[1].left_slope[13]$_DFF_P_``     +5.195
``u_feeder.g_tile[1].left_inverse[19]$_DFF_P_``   +5.196
``u_feeder.g_tile[0].left_slope[0]$_DFF_P_``      +5.196
``u_feeder.g_tile[2].right_offset[23]$_DFF_P_``   +5.196
``u_feeder.g_tile[3].left_inverse[16]$_DFF_P_``   +5.196
``u_feeder.g_tile[2].left_offset[23]$_DFF_P_``    +5.196
``u_feeder.g_tile[3].left_inverse[9]$_DFF_P_``    +5.196
``u_feeder.g_tile[2].right_offset[22]$_DFF_P_``   +5.196
``u_feeder.g_tile[2].right_inverse[21]$_DFF_P_``  +5.197
``u_feeder.g_tile[2].left_offset[2]$_DFF_P_``     +5.198
``u_feeder.g_tile[0].right_offset[22]$_DFF_P_``   +5.198
``u_feeder.g_tile[1].left_offset[7]$_DFF_P_``     +5.199
``u_feeder.g_tile[3].left_inverse[15]$_DFF_P_``   +5.199
``u_feeder.g_tile[3].left_shift[2]$_DFF_P_``      +5.199
``u_feeder.g_tile[0].right_offset[23]$_DFF_P_``   +5.199
``u_feeder.g_tile[2].left_slope[5]$_DFF_P_``      +5.199
``u_feeder.g_tile[1].left_offset[9]$_DFF_P_``     +5.200
``u_feeder.g_tile[1].right_inverse[17]$_DFF_P_``  +5.200
``u_feeder.g_tile[3].right_inverse[22]$_DFF_P_``  +5.203
``u_feeder.g_tile[0].right_slope[14]$_DFF_P_``    +5.204
``u_feeder.g_tile[1].right_slope[11]$_DFF_P_``    +5.204
``u_feeder.g_tile[0].left_offset[16]$_DFF_P_``    +5.205
``u_feeder.g_tile[2].left_inverse[17]$_DFF_P_``   +5.205
``u_feeder.g_tile[3].right_offset[22]$_DFF_P_``   +5.206
``u_feeder.g_tile[2].left_slope[13]$_DFF_P_``     +5.206
``u_feeder.g_tile[0].right_offset[15]$_DFF_P_``   +5.206
``u_feeder.g_tile[0].right_offset[17]$_DFF_P_``   +5.207
``u_feeder.g_tile[1].right_inverse[3]$_DFF_P_``   +5.207
``u_feeder.g_tile[1].right_slope[6]$_DFF_P_``     +5.208
``u_feeder.g_tile[2].left_offset[5]$_DFF_P_``     +5.209
``u_feeder.g_tile[1].right_inverse[12]$_DFF_P_``  +5.209
``u_feeder.g_tile[2].left_inverse[12]$_DFF_P_``   +5.209
``u_feeder.g_tile[1].left_offset[3]$_DFF_P_``     +5.209
``u_feeder.g_tile[0].left_inverse[17]$_DFF_P_``   +5.210
``u_feeder.g_tile[1].right_offset[17]$_DFF_P_``   +5.210
``u_feeder.g_tile[0].left_offset[15]$_DFF_P_``    +5.211
``u_feeder.g_tile[1].left_offset[0]$_DFF_P_``     +5.211
``u_feeder.g_tile[0].right_inverse[3]$_DFF_P_``   +5.211
``u_feeder.g_tile[1].right_slope[4]$_DFF_P_``     +5.211
``u_feeder.g_tile[1].right_inverse[16]$_DFF_P_``  +5.212
``u_feeder.g_tile[0].left_offset[20]$_DFF_P_``    +5.212
``u_feeder.g_tile[2].left_inverse[18]$_DFF_P_``   +5.214
``u_feeder.g_tile[2].right_inverse[20]$_DFF_P_``  +5.215
``u_feeder.g_tile[2].right_inverse[11]$_DFF_P_``  +5.215
``u_feeder.g_tile[2].left_slope[9]$_DFF_P_``      +5.215
``u_feeder.g_tile[0].left_inverse[4]$_DFF_P_``    +5.215
``u_feeder.g_tile[1].left_inverse[1]$_DFF_P_``    +5.216
``u_feeder.g_tile[0].left_slope[15]$_DFF_P_``     +5.216
``u_feeder.g_tile[2].left_offset[4]$_DFF_P_``     +5.218
``u_feeder.g_tile[3].right_offset[7]$_DFF_P_``    +5.218
``u_feeder.g_tile[0].left_slope[10]$_DFF_P_``     +5.218
``u_feeder.g_tile[0].right_shift[0]$_DFF_P_``     +5.218
``u_feeder.g_tile[2].left_inverse[9]$_DFF_P_``    +5.220
``u_feeder.g_tile[1].right_offset[4]$_DFF_P_``    +5.220
``u_feeder.g_tile[0].left_inverse[22]$_DFF_P_``   +5.221
``u_feeder.g_tile[0].left_inverse[5]$_DFF_P_``    +5.221
``u_feeder.g_tile[1].left_inverse[12]$_DFF_P_``   +5.222
``u_feeder.g_tile[3].left_inverse[11]$_DFF_P_``   +5.222
``u_feeder.g_tile[1].right_inverse[21]$_DFF_P_``  +5.224
``u_feeder.g_tile[2].left_inverse[3]$_DFF_P_``    +5.224
``u_feeder.g_tile[0].right_slope[12]$_DFF_P_``    +5.224
``u_feeder.g_tile[0].right_inverse[12]$_DFF_P_``  +5.224
``u_feeder.g_tile[1].right_slope[13]$_DFF_P_``    +5.225
``u_feeder.g_tile[1].left_shift[0]$_DFF_P_``      +5.226
``u_feeder.g_tile[2].left_inverse[10]$_DFF_P_``   +5.226
``u_feeder.g_tile[1].left_shift[1]$_DFF_P_``      +5.227
``u_feeder.g_tile[1].right_slope[0]$_DFF_P_``     +5.227
``u_feeder.g_tile[2].left_slope[3]$_DFF_P_``      +5.227
``u_feeder.g_tile[2].right_inverse[13]$_DFF_P_``  +5.227
``u_feeder.g_tile[1].right_offset[18]$_DFF_P_``   +5.228
``u_feeder.g_tile[1].right_slope[1]$_DFF_P_``     +5.228
``u_feeder.g_tile[2].right_slope[12]$_DFF_P_``    +5.229
``u_feeder.g_tile[1].left_shift[2]$_DFF_P_``      +5.230
``u_feeder.g_tile[2].right_slope[7]$_DFF_P_``     +5.231
``u_feeder.g_tile[0].right_offset[11]$_DFF_P_``   +5.231
``u_feeder.g_tile[1].left_inverse[21]$_DFF_P_``   +5.231
``u_feeder.g_tile[1].left_inverse[14]$_DFF_P_``   +5.232
``u_feeder.g_tile[2].right_slope[13]$_DFF_P_``    +5.232
``u_feeder.g_tile[1].right_inverse[11]$_DFF_P_``  +5.235
``u_feeder.g_tile[3].left_inverse[18]$_DFF_P_``   +5.236
``u_feeder.g_tile[0].right_inverse[16]$_DFF_P_``  +5.237
``u_feeder.g_tile[2].right_inverse[17]$_DFF_P_``  +5.237
``u_feeder.g_tile[2].left_slope[6]$_DFF_P_``      +5.238
``u_feeder.g_tile[2].left_slope[12]$_DFF_P_``     +5.238
``u_feeder.g_tile[2].left_offset[8]$_DFF_P_``     +5.239
``u_feeder.g_tile[2].left_inverse[19]$_DFF_P_``   +5.239
``u_feeder.g_tile[2].left_inverse[11]$_DFF_P_``   +5.240
``u_feeder.g_tile[1].right_offset[26]$_DFF_P_``   +5.240
``u_feeder.g_tile[0].right_inverse[13]$_DFF_P_``  +5.242
``u_feeder.g_tile[2].left_shift[2]$_DFF_P_``      +5.242
``u_feeder.g_tile[2].right_offset[18]$_DFF_P_``   +5.242
``u_feeder.g_tile[0].right_slope[3]$_DFF_P_``     +5.243
``u_feeder.g_tile[3].right_offset[6]$_DFF_P_``    +5.244
``u_feeder.g_tile[1].right_inverse[2]$_DFF_P_``   +5.244
``u_feeder.g_tile[2].right_slope[6]$_DFF_P_``     +5.244
``u_feeder.g_tile[3].right_offset[8]$_DFF_P_``    +5.245
``u_feeder.g_tile[0].left_inverse[15]$_DFF_P_``   +5.246
``u_feeder.g_tile[2].left_slope[4]$_DFF_P_``      +5.246
``u_feeder.g_tile[1].right_slope[7]$_DFF_P_``     +5.246
``u_feeder.g_tile[0].left_inverse[11]$_DFF_P_``   +5.246
``u_feeder.g_tile[2].left_inverse[7]$_DFF_P_``    +5.247
``u_feeder.g_tile[1].left_inverse[20]$_DFF_P_``   +5.247
``u_feeder.g_tile[0].left_inverse[2]$_DFF_P_``    +5.248
``u_feeder.g_tile[1].left_inverse[7]$_DFF_P_``    +5.248
``u_feeder.g_tile[3].right_offset[10]$_DFF_P_``   +5.248
``u_feeder.g_tile[1].left_inverse[15]$_DFF_P_``   +5.250
``u_feeder.g_tile[3].left_offset[7]$_DFF_P_``     +5.250
``u_feeder.g_tile[0].left_inverse[3]$_DFF_P_``    +5.251
``u_feeder.g_tile[1].left_inverse[3]$_DFF_P_``    +5.252
``u_feeder.g_tile[2].left_inverse[2]$_DFF_P_``    +5.252
``u_feeder.g_tile[2].right_slope[0]$_DFF_P_``     +5.252
``u_feeder.g_tile[1].right_inverse[13]$_DFF_P_``  +5.254
``u_feeder.g_tile[2].left_inverse[21]$_DFF_P_``   +5.254
``u_feeder.g_tile[0].right_offset[26]$_DFF_P_``   +5.254
``u_feeder.g_tile[3].left_inverse[8]$_DFF_P_``    +5.255
``u_feeder.g_tile[0].right_slope[0]$_DFF_P_``     +5.255
``u_feeder.g_tile[3].left_offset[6]$_DFF_P_``     +5.256
``u_feeder.g_tile[1].left_inverse[4]$_DFF_P_``    +5.257
``u_feeder.g_tile[0].right_offset[8]$_DFF_P_``    +5.258
``u_feeder.g_tile[0].right_slope[2]$_DFF_P_``     +5.258
``u_feeder.g_tile[2].right_shift[0]$_DFF_P_``     +5.259
``u_feeder.g_tile[1].left_shift[3]$_DFF_P_``      +5.260
``u_feeder.g_tile[1].left_inverse[6]$_DFF_P_``    +5.260
``u_feeder.g_tile[2].left_slope[0]$_DFF_P_``      +5.260
``u_feeder.g_tile[0].right_inverse[22]$_DFF_P_``  +5.260
``u_feeder.g_tile[0].left_inverse[0]$_DFF_P_``    +5.261
``u_feeder.g_tile[1].right_slope[14]$_DFF_P_``    +5.262
``u_feeder.g_tile[1].left_inverse[2]$_DFF_P_``    +5.262
``u_feeder.g_tile[3].left_inverse[12]$_DFF_P_``   +5.262
``u_feeder.g_tile[0].left_offset[3]$_DFF_P_``     +5.264
``u_feeder.g_tile[1].left_inverse[11]$_DFF_P_``   +5.264
``u_feeder.g_tile[1].left_inverse[9]$_DFF_P_``    +5.267
``u_feeder.g_tile[1].left_inverse[13]$_DFF_P_``   +5.267
``u_feeder.g_tile[0].left_inverse[14]$_DFF_P_``   +5.268
``u_feeder.g_tile[1].right_inverse[22]$_DFF_P_``  +5.271
``u_feeder.g_tile[0].left_inverse[18]$_DFF_P_``   +5.273
``u_feeder.g_tile[0].right_offset[9]$_DFF_P_``    +5.273
``u_feeder.g_tile[1].left_inverse[5]$_DFF_P_``    +5.274
``u_feeder.g_tile[1].left_inverse[10]$_DFF_P_``   +5.274
``u_feeder.g_tile[1].left_inverse[18]$_DFF_P_``   +5.276
``u_feeder.g_tile[2].right_slope[11]$_DFF_P_``    +5.276
``u_feeder.g_tile[1].left_inverse[22]$_DFF_P_``   +5.276
``u_feeder.g_tile[0].left_offset[6]$_DFF_P_``     +5.277
``u_feeder.g_tile[1].right_shift[3]$_DFF_P_``     +5.278
``u_feeder.g_tile[2].right_slope[14]$_DFF_P_``    +5.280
``u_feeder.g_tile[2].right_slope[4]$_DFF_P_``     +5.280
``u_feeder.g_tile[0].left_inverse[9]$_DFF_P_``    +5.284
``u_feeder.g_tile[1].left_inverse[17]$_DFF_P_``   +5.285
``u_feeder.g_tile[0].left_inverse[21]$_DFF_P_``   +5.285
``u_feeder.g_tile[1].right_shift[0]$_DFF_P_``     +5.287
``u_feeder.g_tile[2].left_offset[10]$_DFF_P_``    +5.289
``u_feeder.g_tile[0].right_slope[13]$_DFF_P_``    +5.293
``u_feeder.g_tile[0].left_inverse[10]$_DFF_P_``   +5.293
``u_feeder.g_tile[2].left_inverse[8]$_DFF_P_``    +5.294
``u_feeder.g_tile[2].right_offset[26]$_DFF_P_``   +5.294
``u_feeder.g_tile[1].left_inverse[8]$_DFF_P_``    +5.295
``u_feeder.g_tile[0].right_offset[4]$_DFF_P_``    +5.299
``u_feeder.g_tile[0].right_offset[10]$_DFF_P_``   +5.300
``u_feeder.g_tile[0].left_offset[7]$_DFF_P_``     +5.302
``u_feeder.g_tile[0].right_offset[18]$_DFF_P_``   +5.308
``u_feeder.g_tile[0].left_offset[0]$_DFF_P_``     +5.310
``u_feeder.g_tile[0].left_offset[9]$_DFF_P_``     +5.311
``u_feeder.g_tile[2].right_inverse[4]$_DFF_P_``   +5.319
``u_feeder.g_tile[0].right_inverse[4]$_DFF_P_``   +5.321
``u_feeder.g_tile[2].right_shift[2]$_DFF_P_``     +5.322
``u_feeder.g_tile[2].right_inverse[2]$_DFF_P_``   +5.324
``u_feeder.g_tile[3].right_inverse[4]$_DFF_P_``   +5.326
``u_feeder.g_tile[3].right_shift[2]$_DFF_P_``     +5.334
``u_feeder.g_tile[0].right_inverse[2]$_DFF_P_``   +5.334
``u_feeder.g_tile[0].right_shift[3]$_DFF_P_``     +5.347
``u_feeder.g_tile[1].right_inverse[4]$_DFF_P_``   +5.351
``u_feeder.g_tile[1].right_shift[2]$_DFF_P_``     +5.379
``u_feeder.g_tile[0].right_shift[2]$_DFF_P_``     +5.403
================================================  ===========
