Routed slack of the row-setup candidates of raster_tile
=======================================================

This record is written by ``scripts/clone_record.tcl`` (``make clone-record``)
from the final netlist and slow-corner parasitics of the whole sign-off
run top-r18 and tile-r18, in func mode. It lists every register that the row clone
stage looked at (``stage1_*``) with its worst setup
slack through its output, as the stage reads slack on the placement.

Of 194 candidates, 0 have less routed slack than the stage's threshold of
0.25 ns; the least is +0.513 ns.

====================================  ===========
Register                              Slack (ns)
====================================  ===========
``stage1_left_height[2]$_DFF_P_``     +0.513
``stage1_left_height[1]$_DFF_P_``     +0.519
``stage1_right_height[0]$_DFF_P_``    +0.537
``stage1_right_height[1]$_DFF_P_``    +0.566
``stage1_left_height[0]$_DFF_P_``     +0.567
``stage1_right_height[3]$_DFF_P_``    +0.595
``stage1_right_height[2]$_DFF_P_``    +0.606
``stage1_left_height[4]$_DFF_P_``     +0.609
``stage1_left_height[3]$_DFF_P_``     +0.624
``stage1_right_slope[4]$_DFF_P_``     +0.625
``stage1_left_height[5]$_DFF_P_``     +0.636
``stage1_right_slope[0]$_DFF_P_``     +0.666
``stage1_left_height[6]$_DFF_P_``     +0.716
``stage1_left_height[7]$_DFF_P_``     +0.721
``stage1_right_height[4]$_DFF_P_``    +0.740
``stage1_right_slope[5]$_DFF_P_``     +0.755
``stage1_left_slope[10]$_DFF_P_``     +0.780
``stage1_left_slope[2]$_DFF_P_``      +0.783
``stage1_right_slope[8]$_DFF_P_``     +0.797
``stage1_right_slope[3]$_DFF_P_``     +0.803
``stage1_left_slope[5]$_DFF_P_``      +0.805
``stage1_right_slope[6]$_DFF_P_``     +0.806
``stage1_right_slope[2]$_DFF_P_``     +0.806
``stage1_right_height[5]$_DFF_P_``    +0.822
``stage1_left_slope[0]$_DFF_P_``      +0.825
``stage1_left_slope[1]$_DFF_P_``      +0.928
``stage1_right_slope[7]$_DFF_P_``     +0.960
``stage1_left_slope[8]$_DFF_P_``      +0.973
``stage1_right_slope[9]$_DFF_P_``     +0.977
``stage1_left_slope[4]$_DFF_P_``      +0.986
``stage1_left_slope[7]$_DFF_P_``      +0.991
``stage1_right_height[6]$_DFF_P_``    +0.994
``stage1_right_slope[1]$_DFF_P_``     +1.007
``stage1_left_slope[9]$_DFF_P_``      +1.018
``stage1_left_slope[11]$_DFF_P_``     +1.071
``stage1_left_height[8]$_DFF_P_``     +1.101
``stage1_right_slope[11]$_DFF_P_``    +1.107
``stage1_left_slope[3]$_DFF_P_``      +1.188
``stage1_right_slope[15]$_DFF_P_``    +1.189
``stage1_left_slope[6]$_DFF_P_``      +1.210
``stage1_right_height[7]$_DFF_P_``    +1.211
``stage1_right_slope[12]$_DFF_P_``    +1.226
``stage1_right_slope[10]$_DFF_P_``    +1.282
``stage1_left_slope[12]$_DFF_P_``     +1.300
``stage1_left_offset[2]$_DFF_P_``     +1.326
``stage1_right_slope[13]$_DFF_P_``    +1.351
``stage1_right_slope[14]$_DFF_P_``    +1.389
``stage1_right_offset[4]$_DFF_P_``    +1.400
``stage1_right_offset[3]$_DFF_P_``    +1.408
``stage1_left_offset[1]$_DFF_P_``     +1.413
``stage1_right_height[8]$_DFF_P_``    +1.420
``stage1_left_offset[5]$_DFF_P_``     +1.488
``stage1_right_offset[7]$_DFF_P_``    +1.510
``stage1_left_slope[15]$_DFF_P_``     +1.520
``stage1_right_offset[5]$_DFF_P_``    +1.572
``stage1_right_offset[1]$_DFF_P_``    +1.575
``stage1_left_slope[13]$_DFF_P_``     +1.585
``stage1_right_offset[8]$_DFF_P_``    +1.608
``stage1_right_offset[0]$_DFF_P_``    +1.641
``stage1_left_offset[4]$_DFF_P_``     +1.654
``stage1_left_offset[3]$_DFF_P_``     +1.672
``stage1_left_offset[11]$_DFF_P_``    +1.688
``stage1_left_offset[8]$_DFF_P_``     +1.703
``stage1_left_offset[6]$_DFF_P_``     +1.733
``stage1_right_offset[2]$_DFF_P_``    +1.739
``stage1_right_offset[9]$_DFF_P_``    +1.743
``stage1_right_offset[6]$_DFF_P_``    +1.752
``stage1_left_slope[14]$_DFF_P_``     +1.761
``stage1_left_offset[9]$_DFF_P_``     +1.776
``stage1_left_offset[7]$_DFF_P_``     +1.795
``stage1_left_offset[12]$_DFF_P_``    +1.820
``stage1_right_offset[10]$_DFF_P_``   +1.876
``stage1_left_offset[10]$_DFF_P_``    +1.958
``stage1_right_offset[17]$_DFF_P_``   +1.968
``stage1_right_offset[11]$_DFF_P_``   +1.992
``stage1_left_offset[0]$_DFF_P_``     +2.000
``stage1_right_offset[12]$_DFF_P_``   +2.030
``stage1_left_offset[13]$_DFF_P_``    +2.052
``stage1_left_offset[17]$_DFF_P_``    +2.076
``stage1_left_offset[16]$_DFF_P_``    +2.091
``stage1_right_offset[16]$_DFF_P_``   +2.095
``stage1_right_offset[13]$_DFF_P_``   +2.139
``stage1_left_offset[14]$_DFF_P_``    +2.147
``stage1_right_offset[15]$_DFF_P_``   +2.159
``stage1_right_offset[18]$_DFF_P_``   +2.160
``stage1_right_offset[20]$_DFF_P_``   +2.183
``stage1_right_offset[14]$_DFF_P_``   +2.205
``stage1_right_offset[19]$_DFF_P_``   +2.253
``stage1_left_offset[18]$_DFF_P_``    +2.254
``stage1_left_offset[15]$_DFF_P_``    +2.308
``stage1_left_offset[20]$_DFF_P_``    +2.678
``stage1_left_offset[19]$_DFF_P_``    +2.757
``stage1_right_offset[21]$_DFF_P_``   +2.880
``stage1_left_offset[21]$_DFF_P_``    +3.080
``stage1_left_offset[22]$_DFF_P_``    +3.388
``stage1_right_offset[22]$_DFF_P_``   +3.423
``stage1_right_offset[23]$_DFF_P_``   +3.579
``stage1_left_offset[23]$_DFF_P_``    +4.078
``stage1_right_offset[24]$_DFF_P_``   +4.342
``stage1_left_offset[24]$_DFF_P_``    +4.513
``stage1_left_offset[25]$_DFF_P_``    +5.150
``stage1_right_offset[25]$_DFF_P_``   +5.366
``stage1_right_offset[26]$_DFF_P_``   +5.444
``stage1_left_offset[26]$_DFF_P_``    +5.514
``stage1_tag[5]$_DFF_P_``             +5.948
``stage1_tag[2]$_DFF_P_``             +5.979
``stage1_left_shift[2]$_DFF_P_``      +5.983
``stage1_hold$_DFF_P_``               +5.998
``stage1_tag[4]$_DFF_P_``             +6.000
``stage1_kind[0]$_DFF_P_``            +6.008
``stage1_kind[1]$_DFF_P_``            +6.010
``stage1_table_data[3]$_DFF_P_``      +6.018
``stage1_right_shift[0]$_DFF_P_``     +6.022
``stage1_left_shift[0]$_DFF_P_``      +6.023
``stage1_table_data[5]$_DFF_P_``      +6.025
``stage1_addr[2]$_DFF_P_``            +6.028
``stage1_right_inverse[13]$_DFF_P_``  +6.032
``stage1_table_data[1]$_DFF_P_``      +6.037
``stage1_height[0]$_DFF_P_``          +6.040
``stage1_addr[7]$_DFF_P_``            +6.041
``stage1_tag[1]$_DFF_P_``             +6.041
``stage1_left_shift[1]$_DFF_P_``      +6.044
``stage1_addr[3]$_DFF_P_``            +6.045
``stage1_left_shift[3]$_DFF_P_``      +6.046
``stage1_tag[0]$_DFF_P_``             +6.047
``stage1_height[1]$_DFF_P_``          +6.052
``stage1_right_inverse[0]$_DFF_P_``   +6.053
``stage1_height[3]$_DFF_P_``          +6.053
``stage1_bank$_DFF_P_``               +6.058
``stage1_right_inverse[5]$_DFF_P_``   +6.059
``stage1_table_data[6]$_DFF_P_``      +6.060
``stage1_tag[3]$_DFF_P_``             +6.061
``stage1_right_inverse[6]$_DFF_P_``   +6.061
``stage1_right_inverse[3]$_DFF_P_``   +6.063
``stage1_addr[5]$_DFF_P_``            +6.064
``stage1_right_inverse[7]$_DFF_P_``   +6.064
``stage1_right_inverse[20]$_DFF_P_``  +6.066
``stage1_right_inverse[2]$_DFF_P_``   +6.070
``stage1_addr[4]$_DFF_P_``            +6.072
``stage1_right_shift[2]$_DFF_P_``     +6.072
``stage1_right_inverse[8]$_DFF_P_``   +6.074
``stage1_add$_DFF_P_``                +6.077
``stage1_right_inverse[17]$_DFF_P_``  +6.080
``stage1_right_inverse[14]$_DFF_P_``  +6.081
``stage1_right_inverse[1]$_DFF_P_``   +6.081
``stage1_right_inverse[16]$_DFF_P_``  +6.081
``stage1_right_shift[3]$_DFF_P_``     +6.083
``stage1_right_inverse[11]$_DFF_P_``  +6.083
``stage1_table_data[2]$_DFF_P_``      +6.087
``stage1_right_inverse[9]$_DFF_P_``   +6.089
``stage1_right_inverse[10]$_DFF_P_``  +6.089
``stage1_right_inverse[15]$_DFF_P_``  +6.089
``stage1_right_inverse[19]$_DFF_P_``  +6.094
``stage1_right_inverse[18]$_DFF_P_``  +6.094
``stage1_right_inverse[22]$_DFF_P_``  +6.096
``stage1_height[8]$_DFF_P_``          +6.097
``stage1_height[2]$_DFF_P_``          +6.097
``stage1_right_inverse[4]$_DFF_P_``   +6.101
``stage1_addr[0]$_DFF_P_``            +6.107
``stage1_left_inverse[2]$_DFF_P_``    +6.108
``stage1_left_inverse[10]$_DFF_P_``   +6.109
``stage1_right_inverse[12]$_DFF_P_``  +6.109
``stage1_left_inverse[6]$_DFF_P_``    +6.109
``stage1_left_inverse[3]$_DFF_P_``    +6.110
``stage1_right_inverse[21]$_DFF_P_``  +6.115
``stage1_left_inverse[5]$_DFF_P_``    +6.115
``stage1_left_inverse[4]$_DFF_P_``    +6.116
``stage1_table_data[4]$_DFF_P_``      +6.117
``stage1_left_inverse[9]$_DFF_P_``    +6.117
``stage1_left_inverse[8]$_DFF_P_``    +6.117
``stage1_left_inverse[7]$_DFF_P_``    +6.118
``stage1_left_inverse[22]$_DFF_P_``   +6.119
``stage1_right_shift[1]$_DFF_P_``     +6.121
``stage1_left_inverse[0]$_DFF_P_``    +6.123
``stage1_left_inverse[15]$_DFF_P_``   +6.124
``stage1_addr[1]$_DFF_P_``            +6.124
``stage1_left_inverse[11]$_DFF_P_``   +6.125
``stage1_left_inverse[21]$_DFF_P_``   +6.127
``stage1_height[6]$_DFF_P_``          +6.127
``stage1_table_data[0]$_DFF_P_``      +6.128
``stage1_left_inverse[1]$_DFF_P_``    +6.128
``stage1_height[4]$_DFF_P_``          +6.130
``stage1_addr[6]$_DFF_P_``            +6.130
``stage1_height[5]$_DFF_P_``          +6.133
``stage1_left_inverse[16]$_DFF_P_``   +6.134
``stage1_table_data[7]$_DFF_P_``      +6.136
``stage1_left_inverse[18]$_DFF_P_``   +6.137
``stage1_left_inverse[12]$_DFF_P_``   +6.139
``stage1_left_inverse[17]$_DFF_P_``   +6.140
``stage1_left_inverse[19]$_DFF_P_``   +6.140
``stage1_left_inverse[13]$_DFF_P_``   +6.140
``stage1_left_inverse[20]$_DFF_P_``   +6.146
``stage1_height[7]$_DFF_P_``          +6.152
``stage1_left_inverse[14]$_DFF_P_``   +6.152
====================================  ===========
