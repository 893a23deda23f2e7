Routed slack of the row-setup candidates of raster_tile
=======================================================

This record is written by ``scripts/clone_record.tcl`` (``make clone-record``)
from the final netlist and slow-corner parasitics of the whole sign-off
run top-ao and tile-u, in func mode. It lists every register that the row clone
stage looked at (``stage1_*``) with its worst setup
slack through its output, as the stage reads slack on the placement.

Of 194 candidates, 0 have less routed slack than the stage's threshold of
0.25 ns; the least is +0.561 ns.

====================================  ===========
Register                              Slack (ns)
====================================  ===========
``stage1_right_height[0]$_DFF_P_``    +0.561
``stage1_right_height[2]$_DFF_P_``    +0.570
``stage1_left_height[2]$_DFF_P_``     +0.575
``stage1_right_height[1]$_DFF_P_``    +0.585
``stage1_left_height[1]$_DFF_P_``     +0.609
``stage1_right_slope[6]$_DFF_P_``     +0.641
``stage1_right_slope[4]$_DFF_P_``     +0.641
``stage1_right_height[3]$_DFF_P_``    +0.646
``stage1_right_slope[0]$_DFF_P_``     +0.654
``stage1_right_height[4]$_DFF_P_``    +0.656
``stage1_right_height[5]$_DFF_P_``    +0.668
``stage1_left_height[3]$_DFF_P_``     +0.682
``stage1_left_height[5]$_DFF_P_``     +0.696
``stage1_left_slope[0]$_DFF_P_``      +0.716
``stage1_right_slope[8]$_DFF_P_``     +0.717
``stage1_right_slope[3]$_DFF_P_``     +0.717
``stage1_left_height[4]$_DFF_P_``     +0.739
``stage1_right_slope[2]$_DFF_P_``     +0.743
``stage1_left_slope[10]$_DFF_P_``     +0.795
``stage1_left_height[6]$_DFF_P_``     +0.804
``stage1_left_height[0]$_DFF_P_``     +0.813
``stage1_right_slope[7]$_DFF_P_``     +0.829
``stage1_left_height[7]$_DFF_P_``     +0.849
``stage1_left_slope[5]$_DFF_P_``      +0.855
``stage1_left_slope[2]$_DFF_P_``      +0.887
``stage1_right_height[6]$_DFF_P_``    +0.905
``stage1_left_slope[1]$_DFF_P_``      +0.910
``stage1_left_slope[4]$_DFF_P_``      +0.931
``stage1_right_slope[1]$_DFF_P_``     +0.962
``stage1_right_slope[5]$_DFF_P_``     +0.968
``stage1_right_slope[9]$_DFF_P_``     +0.978
``stage1_right_height[7]$_DFF_P_``    +1.079
``stage1_left_slope[11]$_DFF_P_``     +1.116
``stage1_right_slope[15]$_DFF_P_``    +1.138
``stage1_left_slope[9]$_DFF_P_``      +1.140
``stage1_left_height[8]$_DFF_P_``     +1.155
``stage1_left_slope[8]$_DFF_P_``      +1.159
``stage1_right_slope[11]$_DFF_P_``    +1.176
``stage1_right_slope[13]$_DFF_P_``    +1.179
``stage1_right_slope[12]$_DFF_P_``    +1.186
``stage1_right_height[8]$_DFF_P_``    +1.242
``stage1_left_slope[3]$_DFF_P_``      +1.244
``stage1_left_slope[7]$_DFF_P_``      +1.246
``stage1_left_slope[6]$_DFF_P_``      +1.285
``stage1_right_slope[10]$_DFF_P_``    +1.286
``stage1_left_slope[12]$_DFF_P_``     +1.301
``stage1_left_offset[2]$_DFF_P_``     +1.364
``stage1_right_offset[3]$_DFF_P_``    +1.392
``stage1_left_offset[1]$_DFF_P_``     +1.504
``stage1_left_slope[15]$_DFF_P_``     +1.507
``stage1_right_offset[7]$_DFF_P_``    +1.516
``stage1_right_offset[4]$_DFF_P_``    +1.516
``stage1_right_offset[8]$_DFF_P_``    +1.594
``stage1_left_offset[5]$_DFF_P_``     +1.597
``stage1_right_offset[1]$_DFF_P_``    +1.600
``stage1_right_offset[5]$_DFF_P_``    +1.625
``stage1_left_slope[13]$_DFF_P_``     +1.628
``stage1_left_offset[3]$_DFF_P_``     +1.664
``stage1_left_offset[11]$_DFF_P_``    +1.679
``stage1_right_slope[14]$_DFF_P_``    +1.680
``stage1_left_offset[4]$_DFF_P_``     +1.714
``stage1_left_slope[14]$_DFF_P_``     +1.730
``stage1_right_offset[2]$_DFF_P_``    +1.747
``stage1_left_offset[6]$_DFF_P_``     +1.749
``stage1_left_offset[8]$_DFF_P_``     +1.750
``stage1_right_offset[0]$_DFF_P_``    +1.753
``stage1_right_offset[6]$_DFF_P_``    +1.765
``stage1_right_offset[9]$_DFF_P_``    +1.781
``stage1_left_offset[7]$_DFF_P_``     +1.807
``stage1_left_offset[12]$_DFF_P_``    +1.844
``stage1_right_offset[10]$_DFF_P_``   +1.846
``stage1_left_offset[9]$_DFF_P_``     +1.898
``stage1_left_offset[0]$_DFF_P_``     +1.952
``stage1_right_offset[18]$_DFF_P_``   +1.953
``stage1_right_offset[11]$_DFF_P_``   +1.967
``stage1_right_offset[12]$_DFF_P_``   +1.970
``stage1_left_offset[10]$_DFF_P_``    +1.983
``stage1_right_offset[17]$_DFF_P_``   +1.984
``stage1_left_offset[17]$_DFF_P_``    +2.105
``stage1_right_offset[13]$_DFF_P_``   +2.122
``stage1_right_offset[14]$_DFF_P_``   +2.135
``stage1_left_offset[13]$_DFF_P_``    +2.138
``stage1_right_offset[15]$_DFF_P_``   +2.156
``stage1_right_offset[20]$_DFF_P_``   +2.163
``stage1_left_offset[16]$_DFF_P_``    +2.210
``stage1_right_offset[16]$_DFF_P_``   +2.224
``stage1_left_offset[14]$_DFF_P_``    +2.240
``stage1_left_offset[18]$_DFF_P_``    +2.251
``stage1_right_offset[19]$_DFF_P_``   +2.279
``stage1_left_offset[15]$_DFF_P_``    +2.454
``stage1_left_offset[20]$_DFF_P_``    +2.670
``stage1_left_offset[19]$_DFF_P_``    +2.745
``stage1_right_offset[21]$_DFF_P_``   +2.913
``stage1_left_offset[21]$_DFF_P_``    +3.048
``stage1_left_offset[22]$_DFF_P_``    +3.312
``stage1_right_offset[22]$_DFF_P_``   +3.482
``stage1_right_offset[23]$_DFF_P_``   +3.800
``stage1_left_offset[23]$_DFF_P_``    +4.140
``stage1_right_offset[24]$_DFF_P_``   +4.326
``stage1_left_offset[24]$_DFF_P_``    +4.610
``stage1_left_offset[25]$_DFF_P_``    +5.204
``stage1_right_offset[25]$_DFF_P_``   +5.432
``stage1_left_offset[26]$_DFF_P_``    +5.468
``stage1_right_offset[26]$_DFF_P_``   +5.569
``stage1_addr[6]$_DFF_P_``            +5.973
``stage1_addr[5]$_DFF_P_``            +5.990
``stage1_addr[7]$_DFF_P_``            +5.998
``stage1_table_data[6]$_DFF_P_``      +6.013
``stage1_addr[4]$_DFF_P_``            +6.017
``stage1_addr[2]$_DFF_P_``            +6.028
``stage1_tag[4]$_DFF_P_``             +6.030
``stage1_table_data[7]$_DFF_P_``      +6.034
``stage1_kind[0]$_DFF_P_``            +6.041
``stage1_hold$_DFF_P_``               +6.052
``stage1_tag[2]$_DFF_P_``             +6.060
``stage1_left_shift[1]$_DFF_P_``      +6.067
``stage1_addr[3]$_DFF_P_``            +6.072
``stage1_kind[1]$_DFF_P_``            +6.073
``stage1_left_shift[3]$_DFF_P_``      +6.076
``stage1_tag[1]$_DFF_P_``             +6.077
``stage1_left_shift[2]$_DFF_P_``      +6.081
``stage1_right_inverse[19]$_DFF_P_``  +6.086
``stage1_tag[5]$_DFF_P_``             +6.086
``stage1_right_shift[2]$_DFF_P_``     +6.087
``stage1_add$_DFF_P_``                +6.089
``stage1_left_shift[0]$_DFF_P_``      +6.095
``stage1_right_shift[3]$_DFF_P_``     +6.096
``stage1_right_inverse[13]$_DFF_P_``  +6.098
``stage1_right_inverse[16]$_DFF_P_``  +6.098
``stage1_tag[0]$_DFF_P_``             +6.098
``stage1_height[3]$_DFF_P_``          +6.101
``stage1_left_inverse[0]$_DFF_P_``    +6.102
``stage1_table_data[2]$_DFF_P_``      +6.103
``stage1_right_inverse[15]$_DFF_P_``  +6.104
``stage1_left_inverse[7]$_DFF_P_``    +6.115
``stage1_right_inverse[0]$_DFF_P_``   +6.117
``stage1_addr[0]$_DFF_P_``            +6.118
``stage1_table_data[3]$_DFF_P_``      +6.123
``stage1_left_inverse[2]$_DFF_P_``    +6.123
``stage1_tag[3]$_DFF_P_``             +6.125
``stage1_left_inverse[3]$_DFF_P_``    +6.126
``stage1_table_data[5]$_DFF_P_``      +6.128
``stage1_left_inverse[1]$_DFF_P_``    +6.130
``stage1_height[7]$_DFF_P_``          +6.132
``stage1_right_shift[1]$_DFF_P_``     +6.136
``stage1_bank$_DFF_P_``               +6.136
``stage1_addr[1]$_DFF_P_``            +6.136
``stage1_left_inverse[4]$_DFF_P_``    +6.136
``stage1_left_inverse[15]$_DFF_P_``   +6.140
``stage1_height[2]$_DFF_P_``          +6.141
``stage1_right_inverse[18]$_DFF_P_``  +6.144
``stage1_table_data[0]$_DFF_P_``      +6.144
``stage1_height[8]$_DFF_P_``          +6.144
``stage1_right_shift[0]$_DFF_P_``     +6.144
``stage1_left_inverse[6]$_DFF_P_``    +6.145
``stage1_right_inverse[3]$_DFF_P_``   +6.147
``stage1_left_inverse[5]$_DFF_P_``    +6.147
``stage1_left_inverse[16]$_DFF_P_``   +6.149
``stage1_right_inverse[5]$_DFF_P_``   +6.149
``stage1_table_data[1]$_DFF_P_``      +6.150
``stage1_left_inverse[22]$_DFF_P_``   +6.152
``stage1_height[6]$_DFF_P_``          +6.154
``stage1_right_inverse[9]$_DFF_P_``   +6.161
``stage1_left_inverse[21]$_DFF_P_``   +6.162
``stage1_right_inverse[10]$_DFF_P_``  +6.163
``stage1_left_inverse[11]$_DFF_P_``   +6.163
``stage1_right_inverse[11]$_DFF_P_``  +6.165
``stage1_left_inverse[8]$_DFF_P_``    +6.166
``stage1_height[0]$_DFF_P_``          +6.167
``stage1_right_inverse[6]$_DFF_P_``   +6.168
``stage1_left_inverse[9]$_DFF_P_``    +6.169
``stage1_right_inverse[2]$_DFF_P_``   +6.169
``stage1_left_inverse[10]$_DFF_P_``   +6.170
``stage1_right_inverse[8]$_DFF_P_``   +6.170
``stage1_right_inverse[1]$_DFF_P_``   +6.170
``stage1_right_inverse[14]$_DFF_P_``  +6.171
``stage1_table_data[4]$_DFF_P_``      +6.171
``stage1_height[4]$_DFF_P_``          +6.171
``stage1_right_inverse[22]$_DFF_P_``  +6.172
``stage1_right_inverse[17]$_DFF_P_``  +6.172
``stage1_right_inverse[7]$_DFF_P_``   +6.173
``stage1_right_inverse[20]$_DFF_P_``  +6.175
``stage1_right_inverse[4]$_DFF_P_``   +6.177
``stage1_left_inverse[12]$_DFF_P_``   +6.177
``stage1_height[5]$_DFF_P_``          +6.178
``stage1_height[1]$_DFF_P_``          +6.178
``stage1_right_inverse[21]$_DFF_P_``  +6.182
``stage1_left_inverse[19]$_DFF_P_``   +6.183
``stage1_left_inverse[13]$_DFF_P_``   +6.184
``stage1_left_inverse[17]$_DFF_P_``   +6.185
``stage1_left_inverse[20]$_DFF_P_``   +6.186
``stage1_right_inverse[12]$_DFF_P_``  +6.192
``stage1_left_inverse[14]$_DFF_P_``   +6.193
``stage1_left_inverse[18]$_DFF_P_``   +6.193
====================================  ===========
