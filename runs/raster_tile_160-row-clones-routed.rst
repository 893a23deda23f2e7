Routed slack of the row-setup candidates of raster_tile_160
===========================================================

This record is written by ``scripts/clone_record.tcl`` (``make clone-record``)
from the final netlist and slow-corner parasitics of the whole sign-off
run top160-r18 and tile160-r18, in func mode. It lists every register that the row clone
stage looked at (``stage1_*``) with its worst setup
slack through its output, as the stage reads slack on the placement.

Of 194 candidates, 0 have less routed slack than the stage's threshold of
0.25 ns; the least is +0.418 ns.

====================================  ===========
Register                              Slack (ns)
====================================  ===========
``stage1_left_height[0]$_DFF_P_``     +0.418
``stage1_left_height[1]$_DFF_P_``     +0.459
``stage1_left_height[2]$_DFF_P_``     +0.462
``stage1_left_slope[0]$_DFF_P_``      +0.490
``stage1_right_height[3]$_DFF_P_``    +0.516
``stage1_right_height[2]$_DFF_P_``    +0.548
``stage1_left_slope[7]$_DFF_P_``      +0.549
``stage1_left_height[3]$_DFF_P_``     +0.553
``stage1_right_height[0]$_DFF_P_``    +0.555
``stage1_left_height[5]$_DFF_P_``     +0.602
``stage1_left_height[7]$_DFF_P_``     +0.618
``stage1_right_height[1]$_DFF_P_``    +0.620
``stage1_left_height[6]$_DFF_P_``     +0.628
``stage1_left_height[4]$_DFF_P_``     +0.630
``stage1_left_slope[3]$_DFF_P_``      +0.648
``stage1_left_slope[1]$_DFF_P_``      +0.658
``stage1_left_slope[6]$_DFF_P_``      +0.664
``stage1_left_slope[2]$_DFF_P_``      +0.676
``stage1_left_slope[4]$_DFF_P_``      +0.690
``stage1_left_slope[5]$_DFF_P_``      +0.718
``stage1_right_height[7]$_DFF_P_``    +0.722
``stage1_right_height[6]$_DFF_P_``    +0.734
``stage1_right_height[4]$_DFF_P_``    +0.753
``stage1_left_slope[9]$_DFF_P_``      +0.756
``stage1_right_slope[0]$_DFF_P_``     +0.779
``stage1_right_height[5]$_DFF_P_``    +0.782
``stage1_left_slope[8]$_DFF_P_``      +0.867
``stage1_right_slope[1]$_DFF_P_``     +0.901
``stage1_right_slope[8]$_DFF_P_``     +0.909
``stage1_right_slope[13]$_DFF_P_``    +0.926
``stage1_left_offset[3]$_DFF_P_``     +0.927
``stage1_right_slope[14]$_DFF_P_``    +0.948
``stage1_right_slope[4]$_DFF_P_``     +0.951
``stage1_left_height[8]$_DFF_P_``     +0.979
``stage1_left_offset[1]$_DFF_P_``     +0.986
``stage1_left_offset[16]$_DFF_P_``    +0.993
``stage1_right_slope[9]$_DFF_P_``     +1.016
``stage1_left_slope[14]$_DFF_P_``     +1.045
``stage1_left_slope[12]$_DFF_P_``     +1.049
``stage1_right_height[8]$_DFF_P_``    +1.051
``stage1_right_slope[12]$_DFF_P_``    +1.079
``stage1_right_offset[16]$_DFF_P_``   +1.090
``stage1_left_offset[0]$_DFF_P_``     +1.095
``stage1_left_offset[2]$_DFF_P_``     +1.113
``stage1_right_slope[2]$_DFF_P_``     +1.123
``stage1_left_slope[15]$_DFF_P_``     +1.123
``stage1_left_slope[11]$_DFF_P_``     +1.128
``stage1_left_offset[17]$_DFF_P_``    +1.151
``stage1_right_slope[11]$_DFF_P_``    +1.152
``stage1_right_slope[10]$_DFF_P_``    +1.170
``stage1_right_slope[15]$_DFF_P_``    +1.174
``stage1_right_slope[3]$_DFF_P_``     +1.195
``stage1_right_slope[6]$_DFF_P_``     +1.197
``stage1_left_slope[13]$_DFF_P_``     +1.201
``stage1_left_slope[10]$_DFF_P_``     +1.205
``stage1_right_slope[7]$_DFF_P_``     +1.268
``stage1_right_slope[5]$_DFF_P_``     +1.281
``stage1_right_offset[2]$_DFF_P_``    +1.289
``stage1_right_offset[3]$_DFF_P_``    +1.299
``stage1_left_offset[4]$_DFF_P_``     +1.318
``stage1_right_offset[17]$_DFF_P_``   +1.329
``stage1_right_offset[0]$_DFF_P_``    +1.347
``stage1_right_offset[1]$_DFF_P_``    +1.402
``stage1_left_offset[18]$_DFF_P_``    +1.419
``stage1_right_offset[18]$_DFF_P_``   +1.447
``stage1_left_offset[7]$_DFF_P_``     +1.447
``stage1_left_offset[13]$_DFF_P_``    +1.534
``stage1_left_offset[6]$_DFF_P_``     +1.535
``stage1_right_offset[14]$_DFF_P_``   +1.537
``stage1_left_offset[5]$_DFF_P_``     +1.591
``stage1_left_offset[12]$_DFF_P_``    +1.660
``stage1_left_offset[9]$_DFF_P_``     +1.671
``stage1_left_offset[8]$_DFF_P_``     +1.679
``stage1_left_offset[11]$_DFF_P_``    +1.686
``stage1_right_offset[4]$_DFF_P_``    +1.727
``stage1_right_offset[19]$_DFF_P_``   +1.735
``stage1_left_offset[14]$_DFF_P_``    +1.779
``stage1_right_offset[8]$_DFF_P_``    +1.798
``stage1_right_offset[12]$_DFF_P_``   +1.825
``stage1_right_offset[7]$_DFF_P_``    +1.826
``stage1_right_offset[11]$_DFF_P_``   +1.838
``stage1_right_offset[9]$_DFF_P_``    +1.843
``stage1_right_offset[5]$_DFF_P_``    +1.853
``stage1_right_offset[15]$_DFF_P_``   +1.853
``stage1_right_offset[13]$_DFF_P_``   +1.870
``stage1_left_offset[19]$_DFF_P_``    +1.884
``stage1_left_offset[15]$_DFF_P_``    +1.892
``stage1_left_offset[10]$_DFF_P_``    +1.935
``stage1_right_offset[6]$_DFF_P_``    +1.941
``stage1_left_offset[20]$_DFF_P_``    +1.946
``stage1_right_offset[10]$_DFF_P_``   +2.015
``stage1_right_offset[20]$_DFF_P_``   +2.125
``stage1_right_offset[21]$_DFF_P_``   +2.567
``stage1_left_offset[21]$_DFF_P_``    +2.602
``stage1_right_offset[23]$_DFF_P_``   +2.720
``stage1_right_offset[22]$_DFF_P_``   +2.783
``stage1_left_offset[22]$_DFF_P_``    +2.842
``stage1_right_offset[24]$_DFF_P_``   +3.137
``stage1_left_offset[23]$_DFF_P_``    +3.194
``stage1_left_offset[24]$_DFF_P_``    +3.524
``stage1_left_offset[25]$_DFF_P_``    +4.011
``stage1_right_offset[25]$_DFF_P_``   +4.162
``stage1_left_offset[26]$_DFF_P_``    +4.411
``stage1_right_offset[26]$_DFF_P_``   +4.553
``stage1_height[3]$_DFF_P_``          +4.839
``stage1_left_shift[2]$_DFF_P_``      +4.869
``stage1_left_shift[0]$_DFF_P_``      +4.874
``stage1_left_shift[1]$_DFF_P_``      +4.877
``stage1_table_data[7]$_DFF_P_``      +4.880
``stage1_tag[5]$_DFF_P_``             +4.889
``stage1_hold$_DFF_P_``               +4.920
``stage1_kind[1]$_DFF_P_``            +4.922
``stage1_kind[0]$_DFF_P_``            +4.940
``stage1_right_shift[3]$_DFF_P_``     +5.040
``stage1_addr[3]$_DFF_P_``            +5.052
``stage1_left_shift[3]$_DFF_P_``      +5.055
``stage1_addr[1]$_DFF_P_``            +5.082
``stage1_right_shift[1]$_DFF_P_``     +5.097
``stage1_addr[7]$_DFF_P_``            +5.098
``stage1_tag[0]$_DFF_P_``             +5.104
``stage1_addr[2]$_DFF_P_``            +5.108
``stage1_left_inverse[1]$_DFF_P_``    +5.128
``stage1_table_data[6]$_DFF_P_``      +5.132
``stage1_addr[4]$_DFF_P_``            +5.137
``stage1_addr[0]$_DFF_P_``            +5.140
``stage1_addr[5]$_DFF_P_``            +5.145
``stage1_tag[4]$_DFF_P_``             +5.147
``stage1_left_inverse[7]$_DFF_P_``    +5.152
``stage1_tag[1]$_DFF_P_``             +5.154
``stage1_left_inverse[21]$_DFF_P_``   +5.159
``stage1_table_data[3]$_DFF_P_``      +5.159
``stage1_table_data[0]$_DFF_P_``      +5.164
``stage1_height[5]$_DFF_P_``          +5.165
``stage1_tag[3]$_DFF_P_``             +5.167
``stage1_left_inverse[0]$_DFF_P_``    +5.168
``stage1_left_inverse[6]$_DFF_P_``    +5.169
``stage1_left_inverse[12]$_DFF_P_``   +5.175
``stage1_left_inverse[3]$_DFF_P_``    +5.176
``stage1_height[7]$_DFF_P_``          +5.177
``stage1_left_inverse[13]$_DFF_P_``   +5.184
``stage1_left_inverse[2]$_DFF_P_``    +5.185
``stage1_left_inverse[4]$_DFF_P_``    +5.186
``stage1_right_inverse[11]$_DFF_P_``  +5.188
``stage1_right_inverse[13]$_DFF_P_``  +5.189
``stage1_height[1]$_DFF_P_``          +5.190
``stage1_left_inverse[8]$_DFF_P_``    +5.196
``stage1_left_inverse[19]$_DFF_P_``   +5.197
``stage1_table_data[4]$_DFF_P_``      +5.203
``stage1_right_inverse[14]$_DFF_P_``  +5.205
``stage1_left_inverse[10]$_DFF_P_``   +5.206
``stage1_right_inverse[16]$_DFF_P_``  +5.208
``stage1_left_inverse[22]$_DFF_P_``   +5.211
``stage1_table_data[5]$_DFF_P_``      +5.214
``stage1_left_inverse[5]$_DFF_P_``    +5.215
``stage1_height[2]$_DFF_P_``          +5.216
``stage1_right_inverse[5]$_DFF_P_``   +5.216
``stage1_right_inverse[18]$_DFF_P_``  +5.217
``stage1_right_shift[0]$_DFF_P_``     +5.218
``stage1_left_inverse[9]$_DFF_P_``    +5.220
``stage1_left_inverse[15]$_DFF_P_``   +5.222
``stage1_right_inverse[9]$_DFF_P_``   +5.223
``stage1_add$_DFF_P_``                +5.223
``stage1_right_inverse[8]$_DFF_P_``   +5.223
``stage1_left_inverse[14]$_DFF_P_``   +5.224
``stage1_right_shift[2]$_DFF_P_``     +5.224
``stage1_height[0]$_DFF_P_``          +5.225
``stage1_height[8]$_DFF_P_``          +5.225
``stage1_tag[2]$_DFF_P_``             +5.225
``stage1_right_inverse[2]$_DFF_P_``   +5.225
``stage1_right_inverse[20]$_DFF_P_``  +5.227
``stage1_table_data[2]$_DFF_P_``      +5.227
``stage1_right_inverse[15]$_DFF_P_``  +5.228
``stage1_left_inverse[17]$_DFF_P_``   +5.233
``stage1_left_inverse[16]$_DFF_P_``   +5.235
``stage1_right_inverse[1]$_DFF_P_``   +5.236
``stage1_right_inverse[4]$_DFF_P_``   +5.237
``stage1_height[6]$_DFF_P_``          +5.238
``stage1_left_inverse[20]$_DFF_P_``   +5.240
``stage1_table_data[1]$_DFF_P_``      +5.240
``stage1_right_inverse[0]$_DFF_P_``   +5.240
``stage1_right_inverse[17]$_DFF_P_``  +5.242
``stage1_right_inverse[3]$_DFF_P_``   +5.244
``stage1_left_inverse[18]$_DFF_P_``   +5.244
``stage1_right_inverse[7]$_DFF_P_``   +5.244
``stage1_right_inverse[19]$_DFF_P_``  +5.246
``stage1_right_inverse[21]$_DFF_P_``  +5.246
``stage1_right_inverse[12]$_DFF_P_``  +5.247
``stage1_right_inverse[10]$_DFF_P_``  +5.250
``stage1_left_inverse[11]$_DFF_P_``   +5.252
``stage1_right_inverse[6]$_DFF_P_``   +5.252
``stage1_right_inverse[22]$_DFF_P_``  +5.260
``stage1_addr[6]$_DFF_P_``            +5.269
``stage1_height[4]$_DFF_P_``          +5.269
``stage1_bank$_DFF_P_``               +5.277
====================================  ===========
