Routed slack of the row-setup candidates of palmira_rast
========================================================

This record is written by ``scripts/clone_record.tcl`` (``make clone-record``)
from the final netlist and slow-corner parasitics of the whole sign-off
run top-r18 and tile-r18, in func mode. It lists every register that the row clone
stage looked at (``u_feeder.g_tile*``) with its worst setup
slack through its output, as the stage reads slack on the placement.

Of 704 candidates, 0 have less routed slack than the stage's threshold of
0.25 ns; the least is +3.739 ns.

================================================  ===========
Register                                          Slack (ns)
================================================  ===========
``u_feeder.g_tile[3].addr[4]$_DFF_P_``            +3.739
``u_feeder.g_tile[0].addr[4]$_DFF_P_``            +3.812
``u_feeder.g_tile[3].add$_DFF_P_``                +3.826
``u_feeder.g_tile[3].addr[0]$_DFF_P_``            +3.905
``u_feeder.g_tile[0].height[3]$_DFF_P_``          +4.014
``u_feeder.g_tile[0].addr[2]$_DFF_P_``            +4.109
``u_feeder.g_tile[3].left_offset[24]$_DFF_P_``    +4.111
``u_feeder.g_tile[3].addr[1]$_DFF_P_``            +4.136
``u_feeder.g_tile[0].height[6]$_DFF_P_``          +4.137
``u_feeder.g_tile[3].height[2]$_DFF_P_``          +4.183
``u_feeder.g_tile[3].command_bank$_DFF_P_``       +4.199
``u_feeder.g_tile[2].addr[4]$_DFF_P_``            +4.229
``u_feeder.g_tile[0].entry_data[3]$_DFF_P_``      +4.255
``u_feeder.g_tile[2].entry_data[3]$_DFF_P_``      +4.276
``u_feeder.g_tile[1].addr[4]$_DFF_P_``            +4.279
``u_feeder.g_tile[0].add$_DFF_P_``                +4.290
``u_feeder.g_tile[1].entry_data[3]$_DFF_P_``      +4.305
``u_feeder.g_tile[3].entry_data[3]$_DFF_P_``      +4.313
``u_feeder.g_tile[2].addr[6]$_DFF_P_``            +4.320
``u_feeder.g_tile[0].addr[6]$_DFF_P_``            +4.323
``u_feeder.g_tile[0].addr[7]$_DFF_P_``            +4.327
``u_feeder.g_tile[3].entry_data[6]$_DFF_P_``      +4.331
``u_feeder.g_tile[1].entry_data[6]$_DFF_P_``      +4.333
``u_feeder.g_tile[2].entry_data[6]$_DFF_P_``      +4.336
``u_feeder.g_tile[0].entry_data[6]$_DFF_P_``      +4.340
``u_feeder.g_tile[0].addr[1]$_DFF_P_``            +4.341
``u_feeder.g_tile[3].height[1]$_DFF_P_``          +4.342
``u_feeder.g_tile[1].addr[6]$_DFF_P_``            +4.351
``u_feeder.g_tile[2].addr[2]$_DFF_P_``            +4.351
``u_feeder.g_tile[0].height[7]$_DFF_P_``          +4.353
``u_feeder.g_tile[3].addr[6]$_DFF_P_``            +4.361
``u_feeder.g_tile[3].tag[0]$_DFF_P_``             +4.377
``u_feeder.g_tile[3].height[7]$_DFF_P_``          +4.388
``u_feeder.g_tile[2].tag[0]$_DFF_P_``             +4.390
``u_feeder.g_tile[0].entry_data[1]$_DFF_P_``      +4.391
``u_feeder.g_tile[1].addr[2]$_DFF_P_``            +4.413
``u_feeder.g_tile[0].addr[5]$_DFF_P_``            +4.424
``u_feeder.g_tile[2].addr[5]$_DFF_P_``            +4.434
``u_feeder.g_tile[2].entry_data[1]$_DFF_P_``      +4.436
``u_feeder.g_tile[3].right_offset[24]$_DFF_P_``   +4.436
``u_feeder.g_tile[3].entry_data[1]$_DFF_P_``      +4.436
``u_feeder.g_tile[2].entry_data[5]$_DFF_P_``      +4.439
``u_feeder.g_tile[3].right_offset[25]$_DFF_P_``   +4.442
``u_feeder.g_tile[1].entry_data[1]$_DFF_P_``      +4.444
``u_feeder.g_tile[3].right_inverse[16]$_DFF_P_``  +4.446
``u_feeder.g_tile[1].height[3]$_DFF_P_``          +4.449
``u_feeder.g_tile[1].entry_data[5]$_DFF_P_``      +4.449
``u_feeder.g_tile[1].addr[5]$_DFF_P_``            +4.449
``u_feeder.g_tile[0].addr[3]$_DFF_P_``            +4.449
``u_feeder.g_tile[1].tag[0]$_DFF_P_``             +4.450
``u_feeder.g_tile[2].command_bank$_DFF_P_``       +4.452
``u_feeder.g_tile[0].tag[0]$_DFF_P_``             +4.454
``u_feeder.g_tile[1].addr[0]$_DFF_P_``            +4.455
``u_feeder.g_tile[0].addr[0]$_DFF_P_``            +4.458
``u_feeder.g_tile[0].kind[1]$_DFF_P_``            +4.464
``u_feeder.g_tile[3].entry_data[5]$_DFF_P_``      +4.465
``u_feeder.g_tile[0].command_bank$_DFF_P_``       +4.468
``u_feeder.g_tile[0].entry_data[5]$_DFF_P_``      +4.471
``u_feeder.g_tile[2].addr[0]$_DFF_P_``            +4.479
``u_feeder.g_tile[1].command_bank$_DFF_P_``       +4.480
``u_feeder.g_tile[2].height[7]$_DFF_P_``          +4.482
``u_feeder.g_tile[2].height[1]$_DFF_P_``          +4.485
``u_feeder.g_tile[0].height[8]$_DFF_P_``          +4.485
``u_feeder.g_tile[0].height[1]$_DFF_P_``          +4.486
``u_feeder.g_tile[3].tag[3]$_DFF_P_``             +4.490
``u_feeder.g_tile[1].height[1]$_DFF_P_``          +4.494
``u_feeder.g_tile[0].entry_data[2]$_DFF_P_``      +4.495
``u_feeder.g_tile[2].right_offset[26]$_DFF_P_``   +4.513
``u_feeder.g_tile[2].addr[3]$_DFF_P_``            +4.514
``u_feeder.g_tile[2].height[3]$_DFF_P_``          +4.517
``u_feeder.g_tile[0].hold$_DFF_P_``               +4.518
``u_feeder.g_tile[3].right_inverse[22]$_DFF_P_``  +4.519
``u_feeder.g_tile[0].tag[3]$_DFF_P_``             +4.519
``u_feeder.g_tile[3].addr[5]$_DFF_P_``            +4.522
``u_feeder.g_tile[1].tag[3]$_DFF_P_``             +4.526
``u_feeder.g_tile[3].height[3]$_DFF_P_``          +4.541
``u_feeder.g_tile[3].right_inverse[15]$_DFF_P_``  +4.547
``u_feeder.g_tile[1].addr[1]$_DFF_P_``            +4.548
``u_feeder.g_tile[1].addr[3]$_DFF_P_``            +4.552
``u_feeder.g_tile[2].tag[3]$_DFF_P_``             +4.554
``u_feeder.g_tile[3].right_slope[13]$_DFF_P_``    +4.569
``u_feeder.g_tile[0].right_offset[24]$_DFF_P_``   +4.573
``u_feeder.g_tile[2].addr[1]$_DFF_P_``            +4.575
``u_feeder.g_tile[3].right_inverse[13]$_DFF_P_``  +4.578
``u_feeder.g_tile[2].addr[7]$_DFF_P_``            +4.583
``u_feeder.g_tile[3].addr[3]$_DFF_P_``            +4.585
``u_feeder.g_tile[1].height[7]$_DFF_P_``          +4.585
``u_feeder.g_tile[0].right_slope[2]$_DFF_P_``     +4.587
``u_feeder.g_tile[3].left_shift[2]$_DFF_P_``      +4.592
``u_feeder.g_tile[1].entry_data[7]$_DFF_P_``      +4.594
``u_feeder.g_tile[2].height[8]$_DFF_P_``          +4.599
``u_feeder.g_tile[2].kind[0]$_DFF_P_``            +4.601
``u_feeder.g_tile[1].addr[7]$_DFF_P_``            +4.601
``u_feeder.g_tile[2].entry_data[7]$_DFF_P_``      +4.605
``u_feeder.g_tile[2].height[5]$_DFF_P_``          +4.605
``u_feeder.g_tile[0].entry_data[0]$_DFF_P_``      +4.607
``u_feeder.g_tile[3].addr[2]$_DFF_P_``            +4.607
``u_feeder.g_tile[1].kind[0]$_DFF_P_``            +4.610
``u_feeder.g_tile[2].height[6]$_DFF_P_``          +4.612
``u_feeder.g_tile[0].entry_data[7]$_DFF_P_``      +4.613
``u_feeder.g_tile[0].kind[0]$_DFF_P_``            +4.615
``u_feeder.g_tile[3].entry_data[7]$_DFF_P_``      +4.617
``u_feeder.g_tile[3].addr[7]$_DFF_P_``            +4.620
``u_feeder.g_tile[0].right_offset[26]$_DFF_P_``   +4.623
``u_feeder.g_tile[3].right_inverse[20]$_DFF_P_``  +4.628
``u_feeder.g_tile[3].left_shift[1]$_DFF_P_``      +4.631
``u_feeder.g_tile[0].height[0]$_DFF_P_``          +4.634
``u_feeder.g_tile[3].left_shift[3]$_DFF_P_``      +4.635
``u_feeder.g_tile[2].hold$_DFF_P_``               +4.637
``u_feeder.g_tile[1].hold$_DFF_P_``               +4.644
``u_feeder.g_tile[1].height[8]$_DFF_P_``          +4.644
``u_feeder.g_tile[1].height[6]$_DFF_P_``          +4.645
``u_feeder.g_tile[0].height[5]$_DFF_P_``          +4.649
``u_feeder.g_tile[2].kind[1]$_DFF_P_``            +4.649
``u_feeder.g_tile[3].right_offset[13]$_DFF_P_``   +4.652
``u_feeder.g_tile[1].height[2]$_DFF_P_``          +4.653
``u_feeder.g_tile[1].kind[1]$_DFF_P_``            +4.655
``u_feeder.g_tile[1].height[5]$_DFF_P_``          +4.657
``u_feeder.g_tile[3].height[6]$_DFF_P_``          +4.660
``u_feeder.g_tile[0].right_inverse[18]$_DFF_P_``  +4.661
``u_feeder.g_tile[0].tag[5]$_DFF_P_``             +4.664
``u_feeder.g_tile[2].right_offset[24]$_DFF_P_``   +4.670
``u_feeder.g_tile[3].height[5]$_DFF_P_``          +4.674
``u_feeder.g_tile[1].tag[4]$_DFF_P_``             +4.681
``u_feeder.g_tile[3].kind[0]$_DFF_P_``            +4.682
``u_feeder.g_tile[3].right_slope[2]$_DFF_P_``     +4.688
``u_feeder.g_tile[0].entry_data[4]$_DFF_P_``      +4.690
``u_feeder.g_tile[2].height[0]$_DFF_P_``          +4.692
``u_feeder.g_tile[1].add$_DFF_P_``                +4.692
``u_feeder.g_tile[3].height[8]$_DFF_P_``          +4.700
``u_feeder.g_tile[0].height[2]$_DFF_P_``          +4.705
``u_feeder.g_tile[3].hold$_DFF_P_``               +4.706
``u_feeder.g_tile[0].right_shift[1]$_DFF_P_``     +4.706
``u_feeder.g_tile[3].right_inverse[8]$_DFF_P_``   +4.706
``u_feeder.g_tile[2].height[2]$_DFF_P_``          +4.708
``u_feeder.g_tile[3].tag[4]$_DFF_P_``             +4.709
``u_feeder.g_tile[3].right_offset[11]$_DFF_P_``   +4.710
``u_feeder.g_tile[3].left_inverse[8]$_DFF_P_``    +4.721
``u_feeder.g_tile[3].entry_data[0]$_DFF_P_``      +4.724
``u_feeder.g_tile[3].height[0]$_DFF_P_``          +4.725
``u_feeder.g_tile[1].height[0]$_DFF_P_``          +4.725
``u_feeder.g_tile[1].height[4]$_DFF_P_``          +4.732
``u_feeder.g_tile[0].right_inverse[2]$_DFF_P_``   +4.733
``u_feeder.g_tile[3].kind[1]$_DFF_P_``            +4.735
``u_feeder.g_tile[2].height[4]$_DFF_P_``          +4.739
``u_feeder.g_tile[2].entry_data[0]$_DFF_P_``      +4.739
``u_feeder.g_tile[3].right_inverse[3]$_DFF_P_``   +4.740
``u_feeder.g_tile[2].tag[4]$_DFF_P_``             +4.741
``u_feeder.g_tile[3].left_offset[26]$_DFF_P_``    +4.741
``u_feeder.g_tile[3].entry_data[4]$_DFF_P_``      +4.745
``u_feeder.g_tile[3].tag[2]$_DFF_P_``             +4.745
``u_feeder.g_tile[1].entry_data[0]$_DFF_P_``      +4.746
``u_feeder.g_tile[2].add$_DFF_P_``                +4.748
``u_feeder.g_tile[1].entry_data[4]$_DFF_P_``      +4.751
``u_feeder.g_tile[2].tag[2]$_DFF_P_``             +4.752
``u_feeder.g_tile[0].tag[4]$_DFF_P_``             +4.760
``u_feeder.g_tile[0].tag[2]$_DFF_P_``             +4.764
``u_feeder.g_tile[1].tag[2]$_DFF_P_``             +4.768
``u_feeder.g_tile[0].height[4]$_DFF_P_``          +4.768
``u_feeder.g_tile[1].entry_data[2]$_DFF_P_``      +4.775
``u_feeder.g_tile[3].height[4]$_DFF_P_``          +4.797
``u_feeder.g_tile[3].left_inverse[10]$_DFF_P_``   +4.801
``u_feeder.g_tile[2].tag[1]$_DFF_P_``             +4.804
``u_feeder.g_tile[2].entry_data[2]$_DFF_P_``      +4.807
``u_feeder.g_tile[3].right_shift[3]$_DFF_P_``     +4.811
``u_feeder.g_tile[3].entry_data[2]$_DFF_P_``      +4.814
``u_feeder.g_tile[2].entry_data[4]$_DFF_P_``      +4.817
``u_feeder.g_tile[1].tag[1]$_DFF_P_``             +4.818
``u_feeder.g_tile[0].tag[1]$_DFF_P_``             +4.821
``u_feeder.g_tile[3].tag[1]$_DFF_P_``             +4.830
``u_feeder.g_tile[2].tag[5]$_DFF_P_``             +4.833
``u_feeder.g_tile[1].tag[5]$_DFF_P_``             +4.840
``u_feeder.g_tile[3].left_slope[14]$_DFF_P_``     +4.852
``u_feeder.g_tile[3].tag[5]$_DFF_P_``             +4.858
``u_feeder.g_tile[0].left_offset[24]$_DFF_P_``    +4.861
``u_feeder.g_tile[3].right_inverse[18]$_DFF_P_``  +4.870
``u_feeder.g_tile[3].right_slope[8]$_DFF_P_``     +4.874
``u_feeder.g_tile[3].left_inverse[12]$_DFF_P_``   +4.883
``u_feeder.g_tile[0].left_slope[5]$_DFF_P_``      +4.892
``u_feeder.g_tile[3].right_offset[7]$_DFF_P_``    +4.921
``u_feeder.g_tile[3].left_inverse[22]$_DFF_P_``   +4.932
``u_feeder.g_tile[3].right_inverse[12]$_DFF_P_``  +4.946
``u_feeder.g_tile[3].right_slope[14]$_DFF_P_``    +4.948
``u_feeder.g_tile[3].right_slope[1]$_DFF_P_``     +4.949
``u_feeder.g_tile[3].right_inverse[10]$_DFF_P_``  +4.950
``u_feeder.g_tile[3].left_inverse[11]$_DFF_P_``   +4.960
``u_feeder.g_tile[3].left_offset[18]$_DFF_P_``    +4.966
``u_feeder.g_tile[3].right_inverse[6]$_DFF_P_``   +4.973
``u_feeder.g_tile[3].right_slope[10]$_DFF_P_``    +4.981
``u_feeder.g_tile[3].right_offset[19]$_DFF_P_``   +4.986
``u_feeder.g_tile[3].right_slope[3]$_DFF_P_``     +4.989
``u_feeder.g_tile[3].right_offset[26]$_DFF_P_``   +4.989
``u_feeder.g_tile[3].right_offset[22]$_DFF_P_``   +4.991
``u_feeder.g_tile[0].right_inverse[13]$_DFF_P_``  +4.996
``u_feeder.g_tile[3].right_offset[0]$_DFF_P_``    +5.010
``u_feeder.g_tile[3].right_slope[7]$_DFF_P_``     +5.016
``u_feeder.g_tile[0].right_slope[1]$_DFF_P_``     +5.019
``u_feeder.g_tile[0].right_offset[22]$_DFF_P_``   +5.019
``u_feeder.g_tile[3].left_inverse[0]$_DFF_P_``    +5.024
``u_feeder.g_tile[0].right_shift[0]$_DFF_P_``     +5.025
``u_feeder.g_tile[3].left_inverse[3]$_DFF_P_``    +5.037
``u_feeder.g_tile[3].right_offset[20]$_DFF_P_``   +5.046
``u_feeder.g_tile[0].left_slope[9]$_DFF_P_``      +5.055
``u_feeder.g_tile[0].right_offset[11]$_DFF_P_``   +5.056
``u_feeder.g_tile[1].right_offset[4]$_DFF_P_``    +5.062
``u_feeder.g_tile[0].right_slope[5]$_DFF_P_``     +5.065
``u_feeder.g_tile[2].left_offset[26]$_DFF_P_``    +5.067
``u_feeder.g_tile[0].right_offset[25]$_DFF_P_``   +5.082
``u_feeder.g_tile[3].left_inverse[18]$_DFF_P_``   +5.092
``u_feeder.g_tile[0].right_offset[17]$_DFF_P_``   +5.092
``u_feeder.g_tile[3].right_offset[18]$_DFF_P_``   +5.093
``u_feeder.g_tile[1].right_shift[0]$_DFF_P_``     +5.094
``u_feeder.g_tile[3].right_slope[12]$_DFF_P_``    +5.095
``u_feeder.g_tile[0].right_offset[20]$_DFF_P_``   +5.096
``u_feeder.g_tile[3].right_offset[8]$_DFF_P_``    +5.098
``u_feeder.g_tile[3].right_slope[15]$_DFF_P_``    +5.101
``u_feeder.g_tile[1].right_slope[7]$_DFF_P_``     +5.103
``u_feeder.g_tile[3].right_slope[11]$_DFF_P_``    +5.105
``u_feeder.g_tile[1].right_slope[3]$_DFF_P_``     +5.109
``u_feeder.g_tile[3].left_offset[21]$_DFF_P_``    +5.110
``u_feeder.g_tile[1].right_offset[24]$_DFF_P_``   +5.112
``u_feeder.g_tile[3].right_inverse[14]$_DFF_P_``  +5.113
``u_feeder.g_tile[0].right_slope[9]$_DFF_P_``     +5.115
``u_feeder.g_tile[0].right_offset[19]$_DFF_P_``   +5.119
``u_feeder.g_tile[1].right_offset[5]$_DFF_P_``    +5.120
``u_feeder.g_tile[3].left_slope[15]$_DFF_P_``     +5.120
``u_feeder.g_tile[1].right_offset[6]$_DFF_P_``    +5.131
``u_feeder.g_tile[1].right_slope[1]$_DFF_P_``     +5.131
``u_feeder.g_tile[1].right_offset[14]$_DFF_P_``   +5.138
``u_feeder.g_tile[0].right_offset[14]$_DFF_P_``   +5.141
``u_feeder.g_tile[2].right_offset[13]$_DFF_P_``   +5.141
``u_feeder.g_tile[1].right_inverse[14]$_DFF_P_``  +5.142
``u_feeder.g_tile[2].right_offset[20]$_DFF_P_``   +5.142
``u_feeder.g_tile[2].right_slope[1]$_DFF_P_``     +5.142
``u_feeder.g_tile[2].right_offset[14]$_DFF_P_``   +5.144
``u_feeder.g_tile[2].right_offset[15]$_DFF_P_``   +5.145
``u_feeder.g_tile[2].right_offset[6]$_DFF_P_``    +5.147
``u_feeder.g_tile[3].left_inverse[13]$_DFF_P_``   +5.148
``u_feeder.g_tile[2].right_slope[3]$_DFF_P_``     +5.154
``u_feeder.g_tile[2].right_offset[19]$_DFF_P_``   +5.154
``u_feeder.g_tile[0].left_slope[2]$_DFF_P_``      +5.157
``u_feeder.g_tile[0].right_offset[6]$_DFF_P_``    +5.158
``u_feeder.g_tile[2].right_offset[22]$_DFF_P_``   +5.159
``u_feeder.g_tile[3].right_slope[6]$_DFF_P_``     +5.160
``u_feeder.g_tile[2].right_offset[4]$_DFF_P_``    +5.161
``u_feeder.g_tile[2].right_offset[7]$_DFF_P_``    +5.163
``u_feeder.g_tile[1].right_offset[13]$_DFF_P_``   +5.165
``u_feeder.g_tile[1].right_offset[10]$_DFF_P_``   +5.165
``u_feeder.g_tile[3].right_inverse[0]$_DFF_P_``   +5.166
``u_feeder.g_tile[2].right_slope[8]$_DFF_P_``     +5.166
``u_feeder.g_tile[0].right_slope[3]$_DFF_P_``     +5.167
``u_feeder.g_tile[0].right_slope[10]$_DFF_P_``    +5.168
``u_feeder.g_tile[2].right_inverse[19]$_DFF_P_``  +5.169
``u_feeder.g_tile[2].right_offset[5]$_DFF_P_``    +5.169
``u_feeder.g_tile[1].right_offset[15]$_DFF_P_``   +5.170
``u_feeder.g_tile[1].right_offset[0]$_DFF_P_``    +5.170
``u_feeder.g_tile[0].right_offset[7]$_DFF_P_``    +5.172
``u_feeder.g_tile[2].right_slope[2]$_DFF_P_``     +5.173
``u_feeder.g_tile[1].right_slope[10]$_DFF_P_``    +5.177
``u_feeder.g_tile[0].right_slope[7]$_DFF_P_``     +5.178
``u_feeder.g_tile[1].right_offset[26]$_DFF_P_``   +5.179
``u_feeder.g_tile[2].right_slope[10]$_DFF_P_``    +5.181
``u_feeder.g_tile[1].right_slope[8]$_DFF_P_``     +5.181
``u_feeder.g_tile[2].right_inverse[14]$_DFF_P_``  +5.182
``u_feeder.g_tile[0].right_offset[15]$_DFF_P_``   +5.183
``u_feeder.g_tile[0].right_slope[8]$_DFF_P_``     +5.183
``u_feeder.g_tile[1].right_offset[2]$_DFF_P_``    +5.183
``u_feeder.g_tile[3].right_slope[9]$_DFF_P_``     +5.184
``u_feeder.g_tile[0].right_inverse[14]$_DFF_P_``  +5.186
``u_feeder.g_tile[1].right_offset[20]$_DFF_P_``   +5.186
``u_feeder.g_tile[0].right_inverse[4]$_DFF_P_``   +5.187
``u_feeder.g_tile[0].right_offset[2]$_DFF_P_``    +5.187
``u_feeder.g_tile[2].right_offset[0]$_DFF_P_``    +5.187
``u_feeder.g_tile[3].right_offset[10]$_DFF_P_``   +5.189
``u_feeder.g_tile[1].right_inverse[20]$_DFF_P_``  +5.190
``u_feeder.g_tile[2].right_shift[0]$_DFF_P_``     +5.193
``u_feeder.g_tile[3].right_offset[6]$_DFF_P_``    +5.195
``u_feeder.g_tile[1].right_inverse[19]$_DFF_P_``  +5.196
``u_feeder.g_tile[2].left_offset[25]$_DFF_P_``    +5.198
``u_feeder.g_tile[0].right_slope[4]$_DFF_P_``     +5.198
``u_feeder.g_tile[0].right_offset[13]$_DFF_P_``   +5.200
``u_feeder.g_tile[1].right_inverse[11]$_DFF_P_``  +5.201
``u_feeder.g_tile[0].right_inverse[11]$_DFF_P_``  +5.201
``u_feeder.g_tile[1].right_inverse[21]$_DFF_P_``  +5.202
``u_feeder.g_tile[1].right_offset[19]$_DFF_P_``   +5.202
``u_feeder.g_tile[0].right_offset[4]$_DFF_P_``    +5.202
``u_feeder.g_tile[1].right_inverse[4]$_DFF_P_``   +5.202
``u_feeder.g_tile[0].right_inverse[0]$_DFF_P_``   +5.203
``u_feeder.g_tile[2].right_inverse[20]$_DFF_P_``  +5.204
``u_feeder.g_tile[1].right_inverse[16]$_DFF_P_``  +5.205
``u_feeder.g_tile[1].right_offset[3]$_DFF_P_``    +5.206
``u_feeder.g_tile[1].right_offset[22]$_DFF_P_``   +5.206
``u_feeder.g_tile[2].right_slope[12]$_DFF_P_``    +5.206
``u_feeder.g_tile[1].right_slope[2]$_DFF_P_``     +5.206
``u_feeder.g_tile[2].right_shift[1]$_DFF_P_``     +5.207
``u_feeder.g_tile[0].right_offset[10]$_DFF_P_``   +5.209
``u_feeder.g_tile[1].right_offset[11]$_DFF_P_``   +5.210
``u_feeder.g_tile[2].right_inverse[4]$_DFF_P_``   +5.210
``u_feeder.g_tile[0].right_offset[18]$_DFF_P_``   +5.210
``u_feeder.g_tile[1].right_inverse[0]$_DFF_P_``   +5.213
``u_feeder.g_tile[0].right_offset[3]$_DFF_P_``    +5.213
``u_feeder.g_tile[0].right_offset[0]$_DFF_P_``    +5.213
``u_feeder.g_tile[2].right_slope[0]$_DFF_P_``     +5.213
``u_feeder.g_tile[1].right_shift[2]$_DFF_P_``     +5.214
``u_feeder.g_tile[1].right_inverse[13]$_DFF_P_``  +5.214
``u_feeder.g_tile[0].right_offset[21]$_DFF_P_``   +5.214
``u_feeder.g_tile[3].right_shift[1]$_DFF_P_``     +5.214
``u_feeder.g_tile[2].right_offset[25]$_DFF_P_``   +5.214
``u_feeder.g_tile[2].right_offset[21]$_DFF_P_``   +5.216
``u_feeder.g_tile[3].left_offset[25]$_DFF_P_``    +5.216
``u_feeder.g_tile[2].right_offset[2]$_DFF_P_``    +5.217
``u_feeder.g_tile[0].right_slope[0]$_DFF_P_``     +5.217
``u_feeder.g_tile[3].left_slope[8]$_DFF_P_``      +5.220
``u_feeder.g_tile[2].right_offset[3]$_DFF_P_``    +5.221
``u_feeder.g_tile[1].right_inverse[12]$_DFF_P_``  +5.222
``u_feeder.g_tile[3].right_offset[14]$_DFF_P_``   +5.222
``u_feeder.g_tile[1].right_inverse[1]$_DFF_P_``   +5.223
``u_feeder.g_tile[1].right_offset[9]$_DFF_P_``    +5.223
``u_feeder.g_tile[1].right_offset[7]$_DFF_P_``    +5.225
``u_feeder.g_tile[2].right_offset[10]$_DFF_P_``   +5.227
``u_feeder.g_tile[2].right_inverse[21]$_DFF_P_``  +5.228
``u_feeder.g_tile[2].right_inverse[3]$_DFF_P_``   +5.228
``u_feeder.g_tile[2].right_inverse[9]$_DFF_P_``   +5.231
``u_feeder.g_tile[3].right_inverse[1]$_DFF_P_``   +5.231
``u_feeder.g_tile[2].right_inverse[13]$_DFF_P_``  +5.231
``u_feeder.g_tile[0].right_slope[12]$_DFF_P_``    +5.231
``u_feeder.g_tile[1].right_inverse[6]$_DFF_P_``   +5.232
``u_feeder.g_tile[2].right_slope[11]$_DFF_P_``    +5.232
``u_feeder.g_tile[3].right_offset[15]$_DFF_P_``   +5.232
``u_feeder.g_tile[0].right_slope[11]$_DFF_P_``    +5.233
``u_feeder.g_tile[0].right_inverse[19]$_DFF_P_``  +5.233
``u_feeder.g_tile[1].right_slope[5]$_DFF_P_``     +5.235
``u_feeder.g_tile[2].right_offset[8]$_DFF_P_``    +5.235
``u_feeder.g_tile[3].right_offset[4]$_DFF_P_``    +5.236
``u_feeder.g_tile[1].right_shift[1]$_DFF_P_``     +5.237
``u_feeder.g_tile[2].right_inverse[0]$_DFF_P_``   +5.239
``u_feeder.g_tile[2].right_offset[17]$_DFF_P_``   +5.240
``u_feeder.g_tile[2].right_inverse[6]$_DFF_P_``   +5.241
``u_feeder.g_tile[1].right_inverse[9]$_DFF_P_``   +5.241
``u_feeder.g_tile[2].right_shift[2]$_DFF_P_``     +5.241
``u_feeder.g_tile[2].right_inverse[12]$_DFF_P_``  +5.242
``u_feeder.g_tile[0].left_slope[7]$_DFF_P_``      +5.242
``u_feeder.g_tile[2].right_slope[7]$_DFF_P_``     +5.243
``u_feeder.g_tile[2].right_slope[15]$_DFF_P_``    +5.244
``u_feeder.g_tile[2].right_inverse[16]$_DFF_P_``  +5.244
``u_feeder.g_tile[2].right_slope[14]$_DFF_P_``    +5.244
``u_feeder.g_tile[3].left_offset[19]$_DFF_P_``    +5.244
``u_feeder.g_tile[1].right_offset[18]$_DFF_P_``   +5.245
``u_feeder.g_tile[1].right_offset[25]$_DFF_P_``   +5.247
``u_feeder.g_tile[2].right_inverse[1]$_DFF_P_``   +5.248
``u_feeder.g_tile[3].right_slope[4]$_DFF_P_``     +5.248
``u_feeder.g_tile[3].right_inverse[11]$_DFF_P_``  +5.251
``u_feeder.g_tile[0].right_offset[5]$_DFF_P_``    +5.251
``u_feeder.g_tile[1].right_inverse[10]$_DFF_P_``  +5.251
``u_feeder.g_tile[0].right_shift[2]$_DFF_P_``     +5.252
``u_feeder.g_tile[3].right_inverse[19]$_DFF_P_``  +5.252
``u_feeder.g_tile[1].right_inverse[3]$_DFF_P_``   +5.252
``u_feeder.g_tile[0].right_slope[14]$_DFF_P_``    +5.254
``u_feeder.g_tile[2].right_inverse[11]$_DFF_P_``  +5.255
``u_feeder.g_tile[3].right_slope[5]$_DFF_P_``     +5.256
``u_feeder.g_tile[0].left_offset[1]$_DFF_P_``     +5.256
``u_feeder.g_tile[2].right_offset[18]$_DFF_P_``   +5.256
``u_feeder.g_tile[1].right_slope[14]$_DFF_P_``    +5.257
``u_feeder.g_tile[1].right_offset[1]$_DFF_P_``    +5.258
``u_feeder.g_tile[1].right_slope[12]$_DFF_P_``    +5.258
``u_feeder.g_tile[0].right_slope[15]$_DFF_P_``    +5.258
``u_feeder.g_tile[1].right_offset[8]$_DFF_P_``    +5.259
``u_feeder.g_tile[3].right_offset[5]$_DFF_P_``    +5.259
``u_feeder.g_tile[1].right_inverse[2]$_DFF_P_``   +5.260
``u_feeder.g_tile[1].right_slope[0]$_DFF_P_``     +5.260
``u_feeder.g_tile[1].right_offset[21]$_DFF_P_``   +5.263
``u_feeder.g_tile[0].right_offset[16]$_DFF_P_``   +5.263
``u_feeder.g_tile[2].right_offset[16]$_DFF_P_``   +5.263
``u_feeder.g_tile[0].right_inverse[21]$_DFF_P_``  +5.263
``u_feeder.g_tile[2].right_offset[1]$_DFF_P_``    +5.264
``u_feeder.g_tile[0].right_slope[13]$_DFF_P_``    +5.264
``u_feeder.g_tile[0].left_offset[10]$_DFF_P_``    +5.264
``u_feeder.g_tile[3].right_offset[2]$_DFF_P_``    +5.264
``u_feeder.g_tile[0].right_inverse[12]$_DFF_P_``  +5.264
``u_feeder.g_tile[3].right_inverse[9]$_DFF_P_``   +5.265
``u_feeder.g_tile[3].right_shift[0]$_DFF_P_``     +5.266
``u_feeder.g_tile[0].right_inverse[3]$_DFF_P_``   +5.267
``u_feeder.g_tile[1].right_inverse[8]$_DFF_P_``   +5.268
``u_feeder.g_tile[0].right_inverse[1]$_DFF_P_``   +5.268
``u_feeder.g_tile[0].left_shift[1]$_DFF_P_``      +5.268
``u_feeder.g_tile[0].right_offset[1]$_DFF_P_``    +5.269
``u_feeder.g_tile[0].right_offset[9]$_DFF_P_``    +5.270
``u_feeder.g_tile[0].right_inverse[20]$_DFF_P_``  +5.271
``u_feeder.g_tile[1].right_inverse[18]$_DFF_P_``  +5.271
``u_feeder.g_tile[1].right_inverse[15]$_DFF_P_``  +5.272
``u_feeder.g_tile[3].left_offset[1]$_DFF_P_``     +5.272
``u_feeder.g_tile[2].right_slope[13]$_DFF_P_``    +5.273
``u_feeder.g_tile[0].right_inverse[22]$_DFF_P_``  +5.275
``u_feeder.g_tile[2].right_offset[12]$_DFF_P_``   +5.277
``u_feeder.g_tile[0].right_inverse[10]$_DFF_P_``  +5.277
``u_feeder.g_tile[1].right_slope[6]$_DFF_P_``     +5.278
``u_feeder.g_tile[3].right_inverse[4]$_DFF_P_``   +5.278
``u_feeder.g_tile[0].left_offset[26]$_DFF_P_``    +5.279
``u_feeder.g_tile[0].right_inverse[16]$_DFF_P_``  +5.279
``u_feeder.g_tile[2].right_inverse[10]$_DFF_P_``  +5.281
``u_feeder.g_tile[0].left_slope[1]$_DFF_P_``      +5.281
``u_feeder.g_tile[3].right_offset[9]$_DFF_P_``    +5.282
``u_feeder.g_tile[0].right_inverse[15]$_DFF_P_``  +5.282
``u_feeder.g_tile[1].right_offset[12]$_DFF_P_``   +5.285
``u_feeder.g_tile[3].right_offset[21]$_DFF_P_``   +5.285
``u_feeder.g_tile[3].right_offset[16]$_DFF_P_``   +5.286
``u_feeder.g_tile[0].right_shift[3]$_DFF_P_``     +5.288
``u_feeder.g_tile[2].right_offset[11]$_DFF_P_``   +5.290
``u_feeder.g_tile[1].right_slope[11]$_DFF_P_``    +5.291
``u_feeder.g_tile[1].left_offset[26]$_DFF_P_``    +5.292
``u_feeder.g_tile[3].left_offset[5]$_DFF_P_``     +5.293
``u_feeder.g_tile[1].right_shift[3]$_DFF_P_``     +5.293
``u_feeder.g_tile[1].right_inverse[22]$_DFF_P_``  +5.295
``u_feeder.g_tile[1].right_slope[15]$_DFF_P_``    +5.295
``u_feeder.g_tile[2].right_inverse[2]$_DFF_P_``   +5.297
``u_feeder.g_tile[3].right_inverse[17]$_DFF_P_``  +5.297
``u_feeder.g_tile[0].right_offset[12]$_DFF_P_``   +5.297
``u_feeder.g_tile[3].left_offset[20]$_DFF_P_``    +5.299
``u_feeder.g_tile[1].right_slope[13]$_DFF_P_``    +5.299
``u_feeder.g_tile[2].right_inverse[18]$_DFF_P_``  +5.301
``u_feeder.g_tile[0].left_shift[3]$_DFF_P_``      +5.301
``u_feeder.g_tile[0].right_offset[8]$_DFF_P_``    +5.302
``u_feeder.g_tile[0].right_inverse[9]$_DFF_P_``   +5.302
``u_feeder.g_tile[3].right_offset[3]$_DFF_P_``    +5.303
``u_feeder.g_tile[0].right_inverse[6]$_DFF_P_``   +5.304
``u_feeder.g_tile[1].right_inverse[17]$_DFF_P_``  +5.306
``u_feeder.g_tile[1].right_inverse[5]$_DFF_P_``   +5.307
``u_feeder.g_tile[1].right_offset[17]$_DFF_P_``   +5.308
``u_feeder.g_tile[3].right_offset[12]$_DFF_P_``   +5.309
``u_feeder.g_tile[2].right_slope[4]$_DFF_P_``     +5.310
``u_feeder.g_tile[2].right_inverse[15]$_DFF_P_``  +5.310
``u_feeder.g_tile[2].right_offset[9]$_DFF_P_``    +5.313
``u_feeder.g_tile[2].right_inverse[22]$_DFF_P_``  +5.313
``u_feeder.g_tile[0].right_inverse[8]$_DFF_P_``   +5.314
``u_feeder.g_tile[2].right_inverse[8]$_DFF_P_``   +5.315
``u_feeder.g_tile[3].right_offset[1]$_DFF_P_``    +5.316
``u_feeder.g_tile[3].left_slope[2]$_DFF_P_``      +5.317
``u_feeder.g_tile[1].right_offset[16]$_DFF_P_``   +5.317
``u_feeder.g_tile[2].right_slope[5]$_DFF_P_``     +5.321
``u_feeder.g_tile[3].right_slope[0]$_DFF_P_``     +5.323
``u_feeder.g_tile[1].left_offset[13]$_DFF_P_``    +5.327
``u_feeder.g_tile[2].right_inverse[5]$_DFF_P_``   +5.328
``u_feeder.g_tile[0].right_slope[6]$_DFF_P_``     +5.330
``u_feeder.g_tile[3].right_inverse[21]$_DFF_P_``  +5.330
``u_feeder.g_tile[2].right_shift[3]$_DFF_P_``     +5.330
``u_feeder.g_tile[1].left_shift[1]$_DFF_P_``      +5.332
``u_feeder.g_tile[2].right_inverse[17]$_DFF_P_``  +5.332
``u_feeder.g_tile[3].left_offset[16]$_DFF_P_``    +5.333
``u_feeder.g_tile[0].left_offset[25]$_DFF_P_``    +5.333
``u_feeder.g_tile[3].left_offset[0]$_DFF_P_``     +5.334
``u_feeder.g_tile[3].left_offset[13]$_DFF_P_``    +5.336
``u_feeder.g_tile[0].right_inverse[5]$_DFF_P_``   +5.336
``u_feeder.g_tile[0].right_inverse[17]$_DFF_P_``  +5.337
``u_feeder.g_tile[3].right_shift[2]$_DFF_P_``     +5.338
``u_feeder.g_tile[3].left_offset[14]$_DFF_P_``    +5.342
``u_feeder.g_tile[0].left_offset[21]$_DFF_P_``    +5.342
``u_feeder.g_tile[2].left_shift[2]$_DFF_P_``      +5.344
``u_feeder.g_tile[2].right_slope[6]$_DFF_P_``     +5.345
``u_feeder.g_tile[0].left_offset[23]$_DFF_P_``    +5.345
``u_feeder.g_tile[2].right_inverse[7]$_DFF_P_``   +5.346
``u_feeder.g_tile[1].left_offset[17]$_DFF_P_``    +5.346
``u_feeder.g_tile[0].right_offset[23]$_DFF_P_``   +5.347
``u_feeder.g_tile[1].left_offset[1]$_DFF_P_``     +5.348
``u_feeder.g_tile[3].left_offset[2]$_DFF_P_``     +5.349
``u_feeder.g_tile[3].right_offset[17]$_DFF_P_``   +5.349
``u_feeder.g_tile[1].left_shift[2]$_DFF_P_``      +5.350
``u_feeder.g_tile[3].left_slope[7]$_DFF_P_``      +5.350
``u_feeder.g_tile[0].left_offset[22]$_DFF_P_``    +5.351
``u_feeder.g_tile[1].left_offset[18]$_DFF_P_``    +5.354
``u_feeder.g_tile[0].left_offset[13]$_DFF_P_``    +5.355
``u_feeder.g_tile[3].right_inverse[7]$_DFF_P_``   +5.356
``u_feeder.g_tile[1].right_slope[4]$_DFF_P_``     +5.357
``u_feeder.g_tile[0].right_inverse[7]$_DFF_P_``   +5.361
``u_feeder.g_tile[3].left_offset[6]$_DFF_P_``     +5.362
``u_feeder.g_tile[0].left_slope[8]$_DFF_P_``      +5.363
``u_feeder.g_tile[0].left_offset[19]$_DFF_P_``    +5.363
``u_feeder.g_tile[0].left_offset[17]$_DFF_P_``    +5.368
``u_feeder.g_tile[2].left_offset[12]$_DFF_P_``    +5.370
``u_feeder.g_tile[3].right_inverse[2]$_DFF_P_``   +5.370
``u_feeder.g_tile[1].left_shift[3]$_DFF_P_``      +5.370
``u_feeder.g_tile[0].left_inverse[22]$_DFF_P_``   +5.371
``u_feeder.g_tile[2].left_offset[24]$_DFF_P_``    +5.371
``u_feeder.g_tile[3].left_offset[12]$_DFF_P_``    +5.372
``u_feeder.g_tile[1].left_offset[25]$_DFF_P_``    +5.373
``u_feeder.g_tile[3].right_inverse[5]$_DFF_P_``   +5.374
``u_feeder.g_tile[0].left_inverse[9]$_DFF_P_``    +5.375
``u_feeder.g_tile[3].left_slope[10]$_DFF_P_``     +5.375
``u_feeder.g_tile[2].left_offset[1]$_DFF_P_``     +5.376
``u_feeder.g_tile[2].left_shift[3]$_DFF_P_``      +5.378
``u_feeder.g_tile[0].left_slope[13]$_DFF_P_``     +5.379
``u_feeder.g_tile[2].left_offset[5]$_DFF_P_``     +5.380
``u_feeder.g_tile[2].left_shift[1]$_DFF_P_``      +5.382
``u_feeder.g_tile[1].right_inverse[7]$_DFF_P_``   +5.382
``u_feeder.g_tile[3].left_offset[17]$_DFF_P_``    +5.382
``u_feeder.g_tile[2].right_slope[9]$_DFF_P_``     +5.384
``u_feeder.g_tile[0].left_shift[2]$_DFF_P_``      +5.384
``u_feeder.g_tile[1].right_slope[9]$_DFF_P_``     +5.385
``u_feeder.g_tile[2].left_offset[18]$_DFF_P_``    +5.387
``u_feeder.g_tile[2].left_offset[13]$_DFF_P_``    +5.390
``u_feeder.g_tile[1].left_offset[16]$_DFF_P_``    +5.391
``u_feeder.g_tile[2].left_slope[10]$_DFF_P_``     +5.391
``u_feeder.g_tile[0].left_offset[18]$_DFF_P_``    +5.392
``u_feeder.g_tile[0].left_inverse[6]$_DFF_P_``    +5.392
``u_feeder.g_tile[2].left_offset[19]$_DFF_P_``    +5.393
``u_feeder.g_tile[3].left_offset[22]$_DFF_P_``    +5.395
``u_feeder.g_tile[1].left_offset[12]$_DFF_P_``    +5.396
``u_feeder.g_tile[1].left_offset[6]$_DFF_P_``     +5.397
``u_feeder.g_tile[2].left_slope[13]$_DFF_P_``     +5.399
``u_feeder.g_tile[2].left_offset[0]$_DFF_P_``     +5.402
``u_feeder.g_tile[3].left_offset[3]$_DFF_P_``     +5.408
``u_feeder.g_tile[2].left_offset[22]$_DFF_P_``    +5.411
``u_feeder.g_tile[3].left_offset[23]$_DFF_P_``    +5.412
``u_feeder.g_tile[3].left_inverse[7]$_DFF_P_``    +5.415
``u_feeder.g_tile[1].left_slope[6]$_DFF_P_``      +5.417
``u_feeder.g_tile[2].right_offset[23]$_DFF_P_``   +5.419
``u_feeder.g_tile[0].left_offset[20]$_DFF_P_``    +5.419
``u_feeder.g_tile[2].left_offset[23]$_DFF_P_``    +5.420
``u_feeder.g_tile[0].left_slope[10]$_DFF_P_``     +5.421
``u_feeder.g_tile[2].left_slope[2]$_DFF_P_``      +5.421
``u_feeder.g_tile[2].left_slope[1]$_DFF_P_``      +5.421
``u_feeder.g_tile[0].left_slope[12]$_DFF_P_``     +5.423
``u_feeder.g_tile[1].left_slope[11]$_DFF_P_``     +5.424
``u_feeder.g_tile[3].left_offset[15]$_DFF_P_``    +5.425
``u_feeder.g_tile[3].left_slope[4]$_DFF_P_``      +5.426
``u_feeder.g_tile[0].left_offset[5]$_DFF_P_``     +5.428
``u_feeder.g_tile[1].left_offset[0]$_DFF_P_``     +5.428
``u_feeder.g_tile[1].left_offset[5]$_DFF_P_``     +5.428
``u_feeder.g_tile[2].left_offset[16]$_DFF_P_``    +5.429
``u_feeder.g_tile[1].left_offset[24]$_DFF_P_``    +5.429
``u_feeder.g_tile[1].left_slope[2]$_DFF_P_``      +5.431
``u_feeder.g_tile[0].left_offset[15]$_DFF_P_``    +5.432
``u_feeder.g_tile[0].left_slope[15]$_DFF_P_``     +5.432
``u_feeder.g_tile[3].left_inverse[19]$_DFF_P_``   +5.432
``u_feeder.g_tile[0].left_offset[14]$_DFF_P_``    +5.432
``u_feeder.g_tile[1].left_offset[22]$_DFF_P_``    +5.434
``u_feeder.g_tile[0].left_slope[3]$_DFF_P_``      +5.435
``u_feeder.g_tile[2].left_slope[15]$_DFF_P_``     +5.436
``u_feeder.g_tile[2].left_offset[2]$_DFF_P_``     +5.437
``u_feeder.g_tile[2].left_offset[17]$_DFF_P_``    +5.437
``u_feeder.g_tile[2].left_offset[21]$_DFF_P_``    +5.438
``u_feeder.g_tile[1].left_slope[4]$_DFF_P_``      +5.439
``u_feeder.g_tile[0].left_inverse[5]$_DFF_P_``    +5.440
``u_feeder.g_tile[1].right_offset[23]$_DFF_P_``   +5.441
``u_feeder.g_tile[1].left_offset[19]$_DFF_P_``    +5.442
``u_feeder.g_tile[0].left_shift[0]$_DFF_P_``      +5.442
``u_feeder.g_tile[1].left_offset[15]$_DFF_P_``    +5.443
``u_feeder.g_tile[1].left_shift[0]$_DFF_P_``      +5.444
``u_feeder.g_tile[2].left_offset[15]$_DFF_P_``    +5.444
``u_feeder.g_tile[2].left_slope[14]$_DFF_P_``     +5.445
``u_feeder.g_tile[2].left_slope[6]$_DFF_P_``      +5.445
``u_feeder.g_tile[0].left_inverse[18]$_DFF_P_``   +5.446
``u_feeder.g_tile[1].left_offset[4]$_DFF_P_``     +5.451
``u_feeder.g_tile[1].left_inverse[6]$_DFF_P_``    +5.452
``u_feeder.g_tile[2].left_slope[0]$_DFF_P_``      +5.453
``u_feeder.g_tile[1].left_slope[14]$_DFF_P_``     +5.453
``u_feeder.g_tile[1].left_slope[7]$_DFF_P_``      +5.454
``u_feeder.g_tile[0].left_slope[6]$_DFF_P_``      +5.455
``u_feeder.g_tile[1].left_offset[14]$_DFF_P_``    +5.456
``u_feeder.g_tile[0].left_offset[12]$_DFF_P_``    +5.457
``u_feeder.g_tile[1].left_inverse[19]$_DFF_P_``   +5.457
``u_feeder.g_tile[1].left_offset[23]$_DFF_P_``    +5.458
``u_feeder.g_tile[1].left_slope[1]$_DFF_P_``      +5.459
``u_feeder.g_tile[2].left_offset[14]$_DFF_P_``    +5.460
``u_feeder.g_tile[2].left_offset[20]$_DFF_P_``    +5.460
``u_feeder.g_tile[2].left_slope[7]$_DFF_P_``      +5.463
``u_feeder.g_tile[0].left_inverse[10]$_DFF_P_``   +5.464
``u_feeder.g_tile[2].left_offset[3]$_DFF_P_``     +5.469
``u_feeder.g_tile[0].left_inverse[12]$_DFF_P_``   +5.470
``u_feeder.g_tile[1].left_slope[8]$_DFF_P_``      +5.470
``u_feeder.g_tile[2].left_inverse[8]$_DFF_P_``    +5.471
``u_feeder.g_tile[2].left_offset[6]$_DFF_P_``     +5.471
``u_feeder.g_tile[3].left_offset[4]$_DFF_P_``     +5.472
``u_feeder.g_tile[2].left_shift[0]$_DFF_P_``      +5.473
``u_feeder.g_tile[0].left_offset[16]$_DFF_P_``    +5.476
``u_feeder.g_tile[1].left_inverse[7]$_DFF_P_``    +5.477
``u_feeder.g_tile[1].left_offset[2]$_DFF_P_``     +5.477
``u_feeder.g_tile[1].left_slope[15]$_DFF_P_``     +5.478
``u_feeder.g_tile[1].left_slope[13]$_DFF_P_``     +5.478
``u_feeder.g_tile[1].left_inverse[14]$_DFF_P_``   +5.478
``u_feeder.g_tile[1].left_slope[0]$_DFF_P_``      +5.480
``u_feeder.g_tile[1].left_offset[21]$_DFF_P_``    +5.480
``u_feeder.g_tile[1].left_slope[10]$_DFF_P_``     +5.480
``u_feeder.g_tile[0].left_slope[11]$_DFF_P_``     +5.481
``u_feeder.g_tile[2].left_offset[11]$_DFF_P_``    +5.482
``u_feeder.g_tile[1].left_offset[20]$_DFF_P_``    +5.482
``u_feeder.g_tile[3].left_inverse[16]$_DFF_P_``   +5.482
``u_feeder.g_tile[0].left_slope[14]$_DFF_P_``     +5.483
``u_feeder.g_tile[2].left_slope[11]$_DFF_P_``     +5.483
``u_feeder.g_tile[1].left_inverse[18]$_DFF_P_``   +5.483
``u_feeder.g_tile[3].left_inverse[14]$_DFF_P_``   +5.485
``u_feeder.g_tile[3].right_offset[23]$_DFF_P_``   +5.489
``u_feeder.g_tile[2].left_inverse[18]$_DFF_P_``   +5.489
``u_feeder.g_tile[0].left_inverse[11]$_DFF_P_``   +5.490
``u_feeder.g_tile[2].left_inverse[16]$_DFF_P_``   +5.492
``u_feeder.g_tile[1].left_offset[10]$_DFF_P_``    +5.492
``u_feeder.g_tile[1].left_offset[3]$_DFF_P_``     +5.493
``u_feeder.g_tile[2].left_slope[9]$_DFF_P_``      +5.493
``u_feeder.g_tile[2].left_inverse[7]$_DFF_P_``    +5.499
``u_feeder.g_tile[3].left_slope[1]$_DFF_P_``      +5.499
``u_feeder.g_tile[0].left_offset[0]$_DFF_P_``     +5.499
``u_feeder.g_tile[1].left_inverse[5]$_DFF_P_``    +5.500
``u_feeder.g_tile[2].left_inverse[2]$_DFF_P_``    +5.500
``u_feeder.g_tile[0].left_inverse[4]$_DFF_P_``    +5.502
``u_feeder.g_tile[1].left_offset[11]$_DFF_P_``    +5.504
``u_feeder.g_tile[3].left_slope[0]$_DFF_P_``      +5.504
``u_feeder.g_tile[1].left_inverse[12]$_DFF_P_``   +5.506
``u_feeder.g_tile[2].left_inverse[14]$_DFF_P_``   +5.506
``u_feeder.g_tile[3].left_inverse[1]$_DFF_P_``    +5.506
``u_feeder.g_tile[1].left_inverse[16]$_DFF_P_``   +5.507
``u_feeder.g_tile[0].left_slope[4]$_DFF_P_``      +5.511
``u_feeder.g_tile[3].left_slope[13]$_DFF_P_``     +5.511
``u_feeder.g_tile[2].left_inverse[12]$_DFF_P_``   +5.511
``u_feeder.g_tile[1].left_slope[12]$_DFF_P_``     +5.512
``u_feeder.g_tile[1].left_inverse[3]$_DFF_P_``    +5.514
``u_feeder.g_tile[0].left_offset[2]$_DFF_P_``     +5.514
``u_feeder.g_tile[2].left_inverse[3]$_DFF_P_``    +5.514
``u_feeder.g_tile[1].left_inverse[8]$_DFF_P_``    +5.514
``u_feeder.g_tile[3].left_offset[10]$_DFF_P_``    +5.517
``u_feeder.g_tile[0].left_inverse[16]$_DFF_P_``   +5.517
``u_feeder.g_tile[2].left_inverse[17]$_DFF_P_``   +5.518
``u_feeder.g_tile[2].left_slope[5]$_DFF_P_``      +5.518
``u_feeder.g_tile[0].left_offset[6]$_DFF_P_``     +5.520
``u_feeder.g_tile[1].left_inverse[2]$_DFF_P_``    +5.520
``u_feeder.g_tile[2].left_slope[4]$_DFF_P_``      +5.520
``u_feeder.g_tile[1].left_inverse[22]$_DFF_P_``   +5.520
``u_feeder.g_tile[3].left_inverse[21]$_DFF_P_``   +5.521
``u_feeder.g_tile[0].left_inverse[7]$_DFF_P_``    +5.521
``u_feeder.g_tile[0].left_inverse[20]$_DFF_P_``   +5.522
``u_feeder.g_tile[2].left_inverse[21]$_DFF_P_``   +5.523
``u_feeder.g_tile[3].left_inverse[20]$_DFF_P_``   +5.523
``u_feeder.g_tile[0].left_inverse[3]$_DFF_P_``    +5.523
``u_feeder.g_tile[1].left_offset[7]$_DFF_P_``     +5.525
``u_feeder.g_tile[0].left_slope[0]$_DFF_P_``      +5.526
``u_feeder.g_tile[1].left_inverse[9]$_DFF_P_``    +5.526
``u_feeder.g_tile[0].left_inverse[2]$_DFF_P_``    +5.526
``u_feeder.g_tile[0].left_inverse[8]$_DFF_P_``    +5.526
``u_feeder.g_tile[2].left_offset[4]$_DFF_P_``     +5.527
``u_feeder.g_tile[2].left_inverse[19]$_DFF_P_``   +5.528
``u_feeder.g_tile[2].left_inverse[22]$_DFF_P_``   +5.529
``u_feeder.g_tile[3].left_slope[11]$_DFF_P_``     +5.530
``u_feeder.g_tile[0].left_offset[4]$_DFF_P_``     +5.530
``u_feeder.g_tile[1].left_inverse[15]$_DFF_P_``   +5.530
``u_feeder.g_tile[2].left_slope[12]$_DFF_P_``     +5.532
``u_feeder.g_tile[3].left_offset[8]$_DFF_P_``     +5.533
``u_feeder.g_tile[2].left_slope[8]$_DFF_P_``      +5.533
``u_feeder.g_tile[1].left_inverse[17]$_DFF_P_``   +5.533
``u_feeder.g_tile[1].left_inverse[21]$_DFF_P_``   +5.533
``u_feeder.g_tile[2].left_offset[10]$_DFF_P_``    +5.534
``u_feeder.g_tile[1].left_slope[9]$_DFF_P_``      +5.539
``u_feeder.g_tile[1].left_inverse[20]$_DFF_P_``   +5.541
``u_feeder.g_tile[3].left_offset[11]$_DFF_P_``    +5.541
``u_feeder.g_tile[1].left_inverse[10]$_DFF_P_``   +5.541
``u_feeder.g_tile[3].left_shift[0]$_DFF_P_``      +5.542
``u_feeder.g_tile[0].left_inverse[19]$_DFF_P_``   +5.543
``u_feeder.g_tile[2].left_inverse[5]$_DFF_P_``    +5.543
``u_feeder.g_tile[3].left_slope[6]$_DFF_P_``      +5.544
``u_feeder.g_tile[0].left_inverse[14]$_DFF_P_``   +5.545
``u_feeder.g_tile[1].left_inverse[11]$_DFF_P_``   +5.545
``u_feeder.g_tile[2].left_inverse[11]$_DFF_P_``   +5.546
``u_feeder.g_tile[2].left_inverse[13]$_DFF_P_``   +5.547
``u_feeder.g_tile[1].left_offset[8]$_DFF_P_``     +5.548
``u_feeder.g_tile[3].left_inverse[15]$_DFF_P_``   +5.552
``u_feeder.g_tile[2].left_inverse[20]$_DFF_P_``   +5.553
``u_feeder.g_tile[2].left_inverse[9]$_DFF_P_``    +5.553
``u_feeder.g_tile[3].left_inverse[17]$_DFF_P_``   +5.553
``u_feeder.g_tile[0].left_offset[11]$_DFF_P_``    +5.554
``u_feeder.g_tile[0].left_inverse[17]$_DFF_P_``   +5.554
``u_feeder.g_tile[1].left_slope[3]$_DFF_P_``      +5.558
``u_feeder.g_tile[2].left_slope[3]$_DFF_P_``      +5.563
``u_feeder.g_tile[0].left_inverse[21]$_DFF_P_``   +5.564
``u_feeder.g_tile[2].left_inverse[6]$_DFF_P_``    +5.564
``u_feeder.g_tile[2].left_inverse[10]$_DFF_P_``   +5.565
``u_feeder.g_tile[2].left_offset[8]$_DFF_P_``     +5.565
``u_feeder.g_tile[1].left_slope[5]$_DFF_P_``      +5.568
``u_feeder.g_tile[3].left_slope[9]$_DFF_P_``      +5.569
``u_feeder.g_tile[1].left_inverse[13]$_DFF_P_``   +5.571
``u_feeder.g_tile[3].left_inverse[5]$_DFF_P_``    +5.571
``u_feeder.g_tile[1].left_offset[9]$_DFF_P_``     +5.572
``u_feeder.g_tile[3].left_inverse[9]$_DFF_P_``    +5.583
``u_feeder.g_tile[3].left_inverse[2]$_DFF_P_``    +5.588
``u_feeder.g_tile[3].left_slope[12]$_DFF_P_``     +5.589
``u_feeder.g_tile[3].left_slope[5]$_DFF_P_``      +5.589
``u_feeder.g_tile[2].left_inverse[4]$_DFF_P_``    +5.589
``u_feeder.g_tile[3].left_offset[7]$_DFF_P_``     +5.589
``u_feeder.g_tile[0].left_inverse[1]$_DFF_P_``    +5.594
``u_feeder.g_tile[1].left_inverse[4]$_DFF_P_``    +5.594
``u_feeder.g_tile[3].left_slope[3]$_DFF_P_``      +5.595
``u_feeder.g_tile[0].left_inverse[13]$_DFF_P_``   +5.596
``u_feeder.g_tile[1].left_inverse[0]$_DFF_P_``    +5.599
``u_feeder.g_tile[2].left_inverse[15]$_DFF_P_``   +5.602
``u_feeder.g_tile[0].left_offset[3]$_DFF_P_``     +5.605
``u_feeder.g_tile[3].left_inverse[6]$_DFF_P_``    +5.612
``u_feeder.g_tile[2].left_offset[7]$_DFF_P_``     +5.612
``u_feeder.g_tile[0].left_inverse[15]$_DFF_P_``   +5.614
``u_feeder.g_tile[1].left_inverse[1]$_DFF_P_``    +5.615
``u_feeder.g_tile[2].left_offset[9]$_DFF_P_``     +5.627
``u_feeder.g_tile[3].left_offset[9]$_DFF_P_``     +5.630
``u_feeder.g_tile[0].left_offset[7]$_DFF_P_``     +5.630
``u_feeder.g_tile[2].left_inverse[1]$_DFF_P_``    +5.639
``u_feeder.g_tile[0].left_offset[8]$_DFF_P_``     +5.643
``u_feeder.g_tile[0].left_offset[9]$_DFF_P_``     +5.656
``u_feeder.g_tile[3].left_inverse[4]$_DFF_P_``    +5.659
``u_feeder.g_tile[2].left_inverse[0]$_DFF_P_``    +5.660
``u_feeder.g_tile[0].left_inverse[0]$_DFF_P_``    +5.670
================================================  ===========
