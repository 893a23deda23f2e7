Routed slack of the row-setup candidates of raster_tile
=======================================================

This record is written by ``scripts/clone_record.tcl`` (``make clone-record``)
from the final netlist and slow-corner parasitics of the whole sign-off
run tile-l (raster_tile) and top-ae (palmira_rast), in func mode. It lists every register that the row clone
stage looked at (``stage1_*``) with its worst setup
slack through its output, as the stage reads slack on the placement.

Of 194 candidates, 0 have less routed slack than the stage's threshold of
0.25 ns; the least is +0.482 ns.

====================================  ===========
Register                              Slack (ns)
====================================  ===========
``stage1_right_height[1]$_DFF_P_``    +0.482
``stage1_left_height[1]$_DFF_P_``     +0.498
``stage1_left_height[2]$_DFF_P_``     +0.501
``stage1_left_height[0]$_DFF_P_``     +0.521
``stage1_right_height[2]$_DFF_P_``    +0.538
``stage1_left_height[5]$_DFF_P_``     +0.539
``stage1_right_slope[4]$_DFF_P_``     +0.555
``stage1_left_height[3]$_DFF_P_``     +0.561
``stage1_right_height[3]$_DFF_P_``    +0.582
``stage1_left_height[4]$_DFF_P_``     +0.586
``stage1_right_slope[0]$_DFF_P_``     +0.599
``stage1_right_height[5]$_DFF_P_``    +0.610
``stage1_right_height[4]$_DFF_P_``    +0.615
``stage1_right_height[0]$_DFF_P_``    +0.617
``stage1_right_slope[5]$_DFF_P_``     +0.652
``stage1_right_slope[3]$_DFF_P_``     +0.652
``stage1_right_slope[2]$_DFF_P_``     +0.669
``stage1_left_slope[10]$_DFF_P_``     +0.677
``stage1_left_slope[0]$_DFF_P_``      +0.689
``stage1_right_slope[1]$_DFF_P_``     +0.733
``stage1_left_height[6]$_DFF_P_``     +0.781
``stage1_left_slope[5]$_DFF_P_``      +0.795
``stage1_left_slope[2]$_DFF_P_``      +0.835
``stage1_left_slope[7]$_DFF_P_``      +0.847
``stage1_right_height[7]$_DFF_P_``    +0.847
``stage1_left_slope[4]$_DFF_P_``      +0.848
``stage1_right_slope[6]$_DFF_P_``     +0.862
``stage1_right_height[6]$_DFF_P_``    +0.868
``stage1_left_height[7]$_DFF_P_``     +0.871
``stage1_left_slope[1]$_DFF_P_``      +0.879
``stage1_right_slope[9]$_DFF_P_``     +0.894
``stage1_right_slope[8]$_DFF_P_``     +0.900
``stage1_left_slope[3]$_DFF_P_``      +0.912
``stage1_right_slope[7]$_DFF_P_``     +0.941
``stage1_right_height[8]$_DFF_P_``    +0.955
``stage1_left_slope[6]$_DFF_P_``      +0.989
``stage1_left_slope[9]$_DFF_P_``      +0.996
``stage1_left_slope[8]$_DFF_P_``      +1.039
``stage1_left_slope[12]$_DFF_P_``     +1.199
``stage1_left_slope[13]$_DFF_P_``     +1.207
``stage1_left_slope[11]$_DFF_P_``     +1.218
``stage1_right_slope[15]$_DFF_P_``    +1.261
``stage1_left_offset[2]$_DFF_P_``     +1.267
``stage1_right_slope[10]$_DFF_P_``    +1.275
``stage1_left_height[8]$_DFF_P_``     +1.311
``stage1_right_offset[4]$_DFF_P_``    +1.351
``stage1_right_slope[14]$_DFF_P_``    +1.373
``stage1_right_offset[7]$_DFF_P_``    +1.388
``stage1_right_offset[3]$_DFF_P_``    +1.406
``stage1_right_offset[5]$_DFF_P_``    +1.427
``stage1_left_slope[15]$_DFF_P_``     +1.439
``stage1_right_slope[11]$_DFF_P_``    +1.469
``stage1_left_offset[5]$_DFF_P_``     +1.471
``stage1_left_slope[14]$_DFF_P_``     +1.494
``stage1_right_offset[1]$_DFF_P_``    +1.513
``stage1_right_offset[8]$_DFF_P_``    +1.515
``stage1_right_slope[13]$_DFF_P_``    +1.532
``stage1_right_slope[12]$_DFF_P_``    +1.532
``stage1_left_offset[4]$_DFF_P_``     +1.550
``stage1_right_offset[2]$_DFF_P_``    +1.563
``stage1_left_offset[1]$_DFF_P_``     +1.563
``stage1_left_offset[3]$_DFF_P_``     +1.596
``stage1_left_offset[9]$_DFF_P_``     +1.621
``stage1_left_offset[8]$_DFF_P_``     +1.647
``stage1_left_offset[6]$_DFF_P_``     +1.677
``stage1_right_offset[6]$_DFF_P_``    +1.698
``stage1_left_offset[7]$_DFF_P_``     +1.729
``stage1_left_offset[11]$_DFF_P_``    +1.739
``stage1_right_offset[10]$_DFF_P_``   +1.780
``stage1_right_offset[9]$_DFF_P_``    +1.822
``stage1_right_offset[17]$_DFF_P_``   +1.822
``stage1_left_offset[0]$_DFF_P_``     +1.829
``stage1_right_offset[0]$_DFF_P_``    +1.829
``stage1_right_offset[11]$_DFF_P_``   +1.894
``stage1_left_offset[12]$_DFF_P_``    +1.967
``stage1_left_offset[17]$_DFF_P_``    +1.968
``stage1_right_offset[18]$_DFF_P_``   +2.015
``stage1_left_offset[14]$_DFF_P_``    +2.022
``stage1_left_offset[13]$_DFF_P_``    +2.056
``stage1_left_offset[10]$_DFF_P_``    +2.075
``stage1_left_offset[16]$_DFF_P_``    +2.076
``stage1_left_offset[15]$_DFF_P_``    +2.078
``stage1_right_offset[15]$_DFF_P_``   +2.088
``stage1_right_offset[12]$_DFF_P_``   +2.098
``stage1_left_offset[18]$_DFF_P_``    +2.186
``stage1_right_offset[16]$_DFF_P_``   +2.241
``stage1_right_offset[13]$_DFF_P_``   +2.243
``stage1_right_offset[14]$_DFF_P_``   +2.280
``stage1_right_offset[20]$_DFF_P_``   +2.307
``stage1_right_offset[19]$_DFF_P_``   +2.314
``stage1_left_offset[19]$_DFF_P_``    +2.762
``stage1_right_offset[21]$_DFF_P_``   +2.770
``stage1_left_offset[20]$_DFF_P_``    +2.804
``stage1_left_offset[21]$_DFF_P_``    +3.053
``stage1_left_offset[22]$_DFF_P_``    +3.221
``stage1_right_offset[23]$_DFF_P_``   +3.631
``stage1_right_offset[22]$_DFF_P_``   +3.664
``stage1_left_offset[23]$_DFF_P_``    +4.138
``stage1_right_offset[24]$_DFF_P_``   +4.278
``stage1_left_offset[24]$_DFF_P_``    +4.564
``stage1_left_offset[25]$_DFF_P_``    +5.190
``stage1_right_offset[25]$_DFF_P_``   +5.406
``stage1_left_offset[26]$_DFF_P_``    +5.519
``stage1_right_offset[26]$_DFF_P_``   +5.564
``stage1_height[8]$_DFF_P_``          +5.680
``stage1_height[1]$_DFF_P_``          +5.907
``stage1_bank$_DFF_P_``               +5.931
``stage1_tag[4]$_DFF_P_``             +5.935
``stage1_addr[2]$_DFF_P_``            +5.936
``stage1_addr[7]$_DFF_P_``            +5.938
``stage1_addr[6]$_DFF_P_``            +5.943
``stage1_addr[4]$_DFF_P_``            +5.960
``stage1_height[2]$_DFF_P_``          +5.971
``stage1_add$_DFF_P_``                +5.974
``stage1_height[6]$_DFF_P_``          +5.981
``stage1_addr[3]$_DFF_P_``            +5.983
``stage1_tag[5]$_DFF_P_``             +5.985
``stage1_table_data[1]$_DFF_P_``      +5.986
``stage1_tag[0]$_DFF_P_``             +5.999
``stage1_height[0]$_DFF_P_``          +6.000
``stage1_left_shift[1]$_DFF_P_``      +6.002
``stage1_left_shift[0]$_DFF_P_``      +6.004
``stage1_right_shift[1]$_DFF_P_``     +6.014
``stage1_left_shift[2]$_DFF_P_``      +6.016
``stage1_table_data[7]$_DFF_P_``      +6.017
``stage1_tag[2]$_DFF_P_``             +6.023
``stage1_height[7]$_DFF_P_``          +6.024
``stage1_height[4]$_DFF_P_``          +6.030
``stage1_tag[3]$_DFF_P_``             +6.031
``stage1_kind[1]$_DFF_P_``            +6.032
``stage1_addr[5]$_DFF_P_``            +6.036
``stage1_height[3]$_DFF_P_``          +6.057
``stage1_left_shift[3]$_DFF_P_``      +6.075
``stage1_right_shift[2]$_DFF_P_``     +6.080
``stage1_table_data[6]$_DFF_P_``      +6.088
``stage1_height[5]$_DFF_P_``          +6.089
``stage1_tag[1]$_DFF_P_``             +6.089
``stage1_right_shift[0]$_DFF_P_``     +6.102
``stage1_addr[1]$_DFF_P_``            +6.105
``stage1_right_inverse[22]$_DFF_P_``  +6.111
``stage1_right_inverse[20]$_DFF_P_``  +6.112
``stage1_kind[0]$_DFF_P_``            +6.113
``stage1_table_data[2]$_DFF_P_``      +6.114
``stage1_right_shift[3]$_DFF_P_``     +6.126
``stage1_right_inverse[18]$_DFF_P_``  +6.130
``stage1_right_inverse[2]$_DFF_P_``   +6.132
``stage1_table_data[5]$_DFF_P_``      +6.139
``stage1_right_inverse[19]$_DFF_P_``  +6.140
``stage1_left_inverse[7]$_DFF_P_``    +6.144
``stage1_left_inverse[6]$_DFF_P_``    +6.150
``stage1_right_inverse[1]$_DFF_P_``   +6.152
``stage1_table_data[3]$_DFF_P_``      +6.153
``stage1_hold$_DFF_P_``               +6.159
``stage1_right_inverse[13]$_DFF_P_``  +6.160
``stage1_left_inverse[15]$_DFF_P_``   +6.161
``stage1_right_inverse[4]$_DFF_P_``   +6.161
``stage1_addr[0]$_DFF_P_``            +6.165
``stage1_left_inverse[12]$_DFF_P_``   +6.166
``stage1_right_inverse[0]$_DFF_P_``   +6.167
``stage1_left_inverse[3]$_DFF_P_``    +6.168
``stage1_left_inverse[2]$_DFF_P_``    +6.169
``stage1_right_inverse[3]$_DFF_P_``   +6.172
``stage1_left_inverse[18]$_DFF_P_``   +6.173
``stage1_left_inverse[5]$_DFF_P_``    +6.173
``stage1_right_inverse[12]$_DFF_P_``  +6.175
``stage1_right_inverse[11]$_DFF_P_``  +6.176
``stage1_right_inverse[17]$_DFF_P_``  +6.177
``stage1_table_data[4]$_DFF_P_``      +6.178
``stage1_left_inverse[14]$_DFF_P_``   +6.180
``stage1_table_data[0]$_DFF_P_``      +6.180
``stage1_left_inverse[8]$_DFF_P_``    +6.180
``stage1_right_inverse[10]$_DFF_P_``  +6.182
``stage1_right_inverse[8]$_DFF_P_``   +6.183
``stage1_left_inverse[19]$_DFF_P_``   +6.187
``stage1_left_inverse[20]$_DFF_P_``   +6.189
``stage1_left_inverse[16]$_DFF_P_``   +6.189
``stage1_right_inverse[5]$_DFF_P_``   +6.190
``stage1_left_inverse[17]$_DFF_P_``   +6.191
``stage1_left_inverse[0]$_DFF_P_``    +6.191
``stage1_left_inverse[1]$_DFF_P_``    +6.193
``stage1_left_inverse[10]$_DFF_P_``   +6.195
``stage1_left_inverse[9]$_DFF_P_``    +6.196
``stage1_right_inverse[14]$_DFF_P_``  +6.197
``stage1_right_inverse[15]$_DFF_P_``  +6.197
``stage1_left_inverse[22]$_DFF_P_``   +6.198
``stage1_left_inverse[13]$_DFF_P_``   +6.199
``stage1_right_inverse[7]$_DFF_P_``   +6.200
``stage1_right_inverse[9]$_DFF_P_``   +6.200
``stage1_left_inverse[4]$_DFF_P_``    +6.200
``stage1_right_inverse[21]$_DFF_P_``  +6.201
``stage1_right_inverse[16]$_DFF_P_``  +6.205
``stage1_left_inverse[11]$_DFF_P_``   +6.207
``stage1_left_inverse[21]$_DFF_P_``   +6.217
``stage1_right_inverse[6]$_DFF_P_``   +6.227
====================================  ===========
