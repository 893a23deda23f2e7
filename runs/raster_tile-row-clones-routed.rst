Routed slack of the row-setup candidates of raster_tile
=======================================================

This record is written by ``scripts/clone_record.tcl`` (``make clone-record``)
from the final netlist and slow-corner parasitics of the whole sign-off
run top-ak and tile-r, in func mode. It lists every register that the row clone
stage looked at (``stage1_*``) with its worst setup
slack through its output, as the stage reads slack on the placement.

Of 194 candidates, 0 have less routed slack than the stage's threshold of
0.25 ns; the least is +0.449 ns.

====================================  ===========
Register                              Slack (ns)
====================================  ===========
``stage1_right_height[1]$_DFF_P_``    +0.449
``stage1_right_height[3]$_DFF_P_``    +0.475
``stage1_left_height[1]$_DFF_P_``     +0.511
``stage1_left_height[3]$_DFF_P_``     +0.525
``stage1_left_height[2]$_DFF_P_``     +0.526
``stage1_left_height[0]$_DFF_P_``     +0.531
``stage1_right_height[0]$_DFF_P_``    +0.549
``stage1_right_slope[4]$_DFF_P_``     +0.554
``stage1_right_height[5]$_DFF_P_``    +0.577
``stage1_right_height[2]$_DFF_P_``    +0.584
``stage1_left_slope[0]$_DFF_P_``      +0.588
``stage1_right_slope[5]$_DFF_P_``     +0.591
``stage1_left_slope[1]$_DFF_P_``      +0.633
``stage1_right_slope[0]$_DFF_P_``     +0.635
``stage1_right_height[4]$_DFF_P_``    +0.652
``stage1_left_height[4]$_DFF_P_``     +0.661
``stage1_right_slope[2]$_DFF_P_``     +0.672
``stage1_left_height[5]$_DFF_P_``     +0.677
``stage1_right_slope[3]$_DFF_P_``     +0.748
``stage1_left_slope[2]$_DFF_P_``      +0.751
``stage1_left_slope[4]$_DFF_P_``      +0.773
``stage1_left_slope[10]$_DFF_P_``     +0.792
``stage1_left_slope[7]$_DFF_P_``      +0.808
``stage1_right_slope[9]$_DFF_P_``     +0.815
``stage1_right_height[6]$_DFF_P_``    +0.824
``stage1_left_height[6]$_DFF_P_``     +0.837
``stage1_left_slope[5]$_DFF_P_``      +0.838
``stage1_right_slope[1]$_DFF_P_``     +0.847
``stage1_right_slope[8]$_DFF_P_``     +0.848
``stage1_left_slope[3]$_DFF_P_``      +0.849
``stage1_left_height[7]$_DFF_P_``     +0.857
``stage1_right_slope[6]$_DFF_P_``     +0.857
``stage1_right_slope[7]$_DFF_P_``     +0.891
``stage1_left_slope[6]$_DFF_P_``      +0.915
``stage1_right_height[7]$_DFF_P_``    +0.923
``stage1_left_slope[11]$_DFF_P_``     +0.962
``stage1_left_slope[8]$_DFF_P_``      +0.993
``stage1_left_slope[13]$_DFF_P_``     +1.090
``stage1_left_slope[9]$_DFF_P_``      +1.180
``stage1_right_height[8]$_DFF_P_``    +1.193
``stage1_right_slope[10]$_DFF_P_``    +1.222
``stage1_left_height[8]$_DFF_P_``     +1.256
``stage1_left_offset[2]$_DFF_P_``     +1.281
``stage1_left_slope[12]$_DFF_P_``     +1.314
``stage1_right_slope[15]$_DFF_P_``    +1.323
``stage1_right_offset[4]$_DFF_P_``    +1.340
``stage1_right_slope[14]$_DFF_P_``    +1.362
``stage1_right_slope[11]$_DFF_P_``    +1.428
``stage1_left_offset[5]$_DFF_P_``     +1.435
``stage1_right_slope[13]$_DFF_P_``    +1.454
``stage1_right_slope[12]$_DFF_P_``    +1.463
``stage1_left_offset[4]$_DFF_P_``     +1.465
``stage1_right_offset[7]$_DFF_P_``    +1.493
``stage1_left_offset[3]$_DFF_P_``     +1.535
``stage1_left_slope[14]$_DFF_P_``     +1.543
``stage1_right_offset[5]$_DFF_P_``    +1.544
``stage1_right_offset[3]$_DFF_P_``    +1.554
``stage1_left_slope[15]$_DFF_P_``     +1.568
``stage1_right_offset[1]$_DFF_P_``    +1.571
``stage1_left_offset[1]$_DFF_P_``     +1.583
``stage1_right_offset[8]$_DFF_P_``    +1.598
``stage1_left_offset[6]$_DFF_P_``     +1.677
``stage1_right_offset[2]$_DFF_P_``    +1.694
``stage1_right_offset[6]$_DFF_P_``    +1.697
``stage1_left_offset[12]$_DFF_P_``    +1.709
``stage1_right_offset[10]$_DFF_P_``   +1.719
``stage1_left_offset[11]$_DFF_P_``    +1.732
``stage1_left_offset[7]$_DFF_P_``     +1.735
``stage1_left_offset[8]$_DFF_P_``     +1.766
``stage1_right_offset[11]$_DFF_P_``   +1.785
``stage1_left_offset[9]$_DFF_P_``     +1.796
``stage1_right_offset[17]$_DFF_P_``   +1.814
``stage1_right_offset[9]$_DFF_P_``    +1.839
``stage1_left_offset[13]$_DFF_P_``    +1.893
``stage1_left_offset[0]$_DFF_P_``     +1.933
``stage1_right_offset[0]$_DFF_P_``    +1.940
``stage1_left_offset[15]$_DFF_P_``    +1.970
``stage1_left_offset[14]$_DFF_P_``    +1.989
``stage1_left_offset[17]$_DFF_P_``    +2.011
``stage1_right_offset[18]$_DFF_P_``   +2.053
``stage1_right_offset[12]$_DFF_P_``   +2.065
``stage1_left_offset[16]$_DFF_P_``    +2.086
``stage1_right_offset[15]$_DFF_P_``   +2.104
``stage1_left_offset[10]$_DFF_P_``    +2.134
``stage1_left_offset[18]$_DFF_P_``    +2.139
``stage1_right_offset[13]$_DFF_P_``   +2.233
``stage1_right_offset[16]$_DFF_P_``   +2.275
``stage1_right_offset[19]$_DFF_P_``   +2.375
``stage1_right_offset[20]$_DFF_P_``   +2.403
``stage1_right_offset[14]$_DFF_P_``   +2.409
``stage1_right_offset[21]$_DFF_P_``   +2.764
``stage1_left_offset[19]$_DFF_P_``    +2.789
``stage1_left_offset[20]$_DFF_P_``    +2.899
``stage1_left_offset[21]$_DFF_P_``    +3.144
``stage1_left_offset[22]$_DFF_P_``    +3.310
``stage1_right_offset[22]$_DFF_P_``   +3.598
``stage1_right_offset[23]$_DFF_P_``   +3.781
``stage1_left_offset[23]$_DFF_P_``    +4.115
``stage1_right_offset[24]$_DFF_P_``   +4.295
``stage1_left_offset[24]$_DFF_P_``    +4.553
``stage1_left_offset[25]$_DFF_P_``    +5.176
``stage1_right_offset[25]$_DFF_P_``   +5.318
``stage1_right_offset[26]$_DFF_P_``   +5.536
``stage1_left_offset[26]$_DFF_P_``    +5.557
``stage1_height[8]$_DFF_P_``          +5.623
``stage1_addr[6]$_DFF_P_``            +5.837
``stage1_addr[7]$_DFF_P_``            +5.912
``stage1_addr[5]$_DFF_P_``            +5.925
``stage1_addr[4]$_DFF_P_``            +5.939
``stage1_addr[2]$_DFF_P_``            +5.997
``stage1_left_shift[1]$_DFF_P_``      +6.000
``stage1_bank$_DFF_P_``               +6.006
``stage1_right_shift[1]$_DFF_P_``     +6.009
``stage1_right_inverse[6]$_DFF_P_``   +6.033
``stage1_addr[3]$_DFF_P_``            +6.056
``stage1_left_shift[2]$_DFF_P_``      +6.059
``stage1_right_inverse[19]$_DFF_P_``  +6.061
``stage1_right_shift[2]$_DFF_P_``     +6.061
``stage1_addr[1]$_DFF_P_``            +6.071
``stage1_left_shift[3]$_DFF_P_``      +6.076
``stage1_right_inverse[22]$_DFF_P_``  +6.078
``stage1_tag[5]$_DFF_P_``             +6.089
``stage1_tag[0]$_DFF_P_``             +6.091
``stage1_left_inverse[14]$_DFF_P_``   +6.094
``stage1_height[0]$_DFF_P_``          +6.097
``stage1_height[4]$_DFF_P_``          +6.097
``stage1_left_shift[0]$_DFF_P_``      +6.098
``stage1_right_inverse[18]$_DFF_P_``  +6.100
``stage1_right_inverse[4]$_DFF_P_``   +6.102
``stage1_right_inverse[2]$_DFF_P_``   +6.104
``stage1_tag[2]$_DFF_P_``             +6.106
``stage1_right_inverse[16]$_DFF_P_``  +6.108
``stage1_right_inverse[1]$_DFF_P_``   +6.108
``stage1_right_inverse[0]$_DFF_P_``   +6.109
``stage1_height[3]$_DFF_P_``          +6.110
``stage1_table_data[0]$_DFF_P_``      +6.110
``stage1_table_data[1]$_DFF_P_``      +6.110
``stage1_table_data[6]$_DFF_P_``      +6.113
``stage1_left_inverse[4]$_DFF_P_``    +6.115
``stage1_tag[4]$_DFF_P_``             +6.115
``stage1_right_inverse[20]$_DFF_P_``  +6.117
``stage1_addr[0]$_DFF_P_``            +6.117
``stage1_height[2]$_DFF_P_``          +6.118
``stage1_right_inverse[11]$_DFF_P_``  +6.118
``stage1_right_shift[3]$_DFF_P_``     +6.121
``stage1_tag[1]$_DFF_P_``             +6.128
``stage1_table_data[7]$_DFF_P_``      +6.129
``stage1_table_data[3]$_DFF_P_``      +6.133
``stage1_right_inverse[5]$_DFF_P_``   +6.134
``stage1_tag[3]$_DFF_P_``             +6.138
``stage1_table_data[4]$_DFF_P_``      +6.140
``stage1_right_shift[0]$_DFF_P_``     +6.140
``stage1_table_data[5]$_DFF_P_``      +6.143
``stage1_height[1]$_DFF_P_``          +6.144
``stage1_left_inverse[7]$_DFF_P_``    +6.146
``stage1_left_inverse[1]$_DFF_P_``    +6.147
``stage1_table_data[2]$_DFF_P_``      +6.150
``stage1_right_inverse[15]$_DFF_P_``  +6.150
``stage1_left_inverse[3]$_DFF_P_``    +6.152
``stage1_right_inverse[14]$_DFF_P_``  +6.152
``stage1_left_inverse[5]$_DFF_P_``    +6.153
``stage1_right_inverse[13]$_DFF_P_``  +6.155
``stage1_left_inverse[17]$_DFF_P_``   +6.156
``stage1_right_inverse[17]$_DFF_P_``  +6.156
``stage1_right_inverse[12]$_DFF_P_``  +6.157
``stage1_kind[1]$_DFF_P_``            +6.160
``stage1_left_inverse[6]$_DFF_P_``    +6.160
``stage1_left_inverse[15]$_DFF_P_``   +6.161
``stage1_left_inverse[20]$_DFF_P_``   +6.164
``stage1_right_inverse[7]$_DFF_P_``   +6.165
``stage1_right_inverse[3]$_DFF_P_``   +6.166
``stage1_left_inverse[18]$_DFF_P_``   +6.168
``stage1_left_inverse[19]$_DFF_P_``   +6.168
``stage1_left_inverse[13]$_DFF_P_``   +6.170
``stage1_left_inverse[2]$_DFF_P_``    +6.170
``stage1_hold$_DFF_P_``               +6.170
``stage1_add$_DFF_P_``                +6.170
``stage1_left_inverse[16]$_DFF_P_``   +6.172
``stage1_left_inverse[11]$_DFF_P_``   +6.172
``stage1_left_inverse[0]$_DFF_P_``    +6.174
``stage1_left_inverse[22]$_DFF_P_``   +6.174
``stage1_right_inverse[10]$_DFF_P_``  +6.177
``stage1_left_inverse[9]$_DFF_P_``    +6.178
``stage1_left_inverse[8]$_DFF_P_``    +6.179
``stage1_height[5]$_DFF_P_``          +6.179
``stage1_left_inverse[10]$_DFF_P_``   +6.180
``stage1_left_inverse[21]$_DFF_P_``   +6.181
``stage1_left_inverse[12]$_DFF_P_``   +6.185
``stage1_right_inverse[21]$_DFF_P_``  +6.187
``stage1_height[6]$_DFF_P_``          +6.188
``stage1_right_inverse[8]$_DFF_P_``   +6.194
``stage1_right_inverse[9]$_DFF_P_``   +6.202
``stage1_kind[0]$_DFF_P_``            +6.206
``stage1_height[7]$_DFF_P_``          +6.209
====================================  ===========
