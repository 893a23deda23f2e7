Routed slack of the row-setup candidates of palmira_rast_160
============================================================

This record is written by ``scripts/clone_record.tcl`` (``make clone-record``)
from the final netlist and slow-corner parasitics of the whole sign-off
run top160-r18 and tile160-r18, in func mode. It lists every register that the row clone
stage looked at (``u_feeder.g_tile*``) with its worst setup
slack through its output, as the stage reads slack on the placement.

Of 704 candidates, 0 have less routed slack than the stage's threshold of
0.25 ns; the least is +3.051 ns.

================================================  ===========
Register                                          Slack (ns)
================================================  ===========
``u_feeder.g_tile[3].addr[4]$_DFF_P_``            +3.051
``u_feeder.g_tile[3].kind[1]$_DFF_P_``            +3.065
``u_feeder.g_tile[3].addr[5]$_DFF_P_``            +3.112
``u_feeder.g_tile[3].right_offset[26]$_DFF_P_``   +3.127
``u_feeder.g_tile[3].right_offset[24]$_DFF_P_``   +3.201
``u_feeder.g_tile[3].right_shift[2]$_DFF_P_``     +3.231
``u_feeder.g_tile[3].add$_DFF_P_``                +3.243
``u_feeder.g_tile[0].entry_data[7]$_DFF_P_``      +3.249
``u_feeder.g_tile[0].addr[2]$_DFF_P_``            +3.273
``u_feeder.g_tile[0].addr[3]$_DFF_P_``            +3.296
``u_feeder.g_tile[3].tag[0]$_DFF_P_``             +3.317
``u_feeder.g_tile[3].kind[0]$_DFF_P_``            +3.333
``u_feeder.g_tile[0].height[4]$_DFF_P_``          +3.372
``u_feeder.g_tile[3].left_shift[1]$_DFF_P_``      +3.380
``u_feeder.g_tile[0].addr[7]$_DFF_P_``            +3.387
``u_feeder.g_tile[0].height[5]$_DFF_P_``          +3.429
``u_feeder.g_tile[3].height[5]$_DFF_P_``          +3.434
``u_feeder.g_tile[3].left_inverse[1]$_DFF_P_``    +3.440
``u_feeder.g_tile[3].addr[6]$_DFF_P_``            +3.442
``u_feeder.g_tile[0].kind[0]$_DFF_P_``            +3.442
``u_feeder.g_tile[3].right_inverse[13]$_DFF_P_``  +3.454
``u_feeder.g_tile[0].kind[1]$_DFF_P_``            +3.457
``u_feeder.g_tile[3].tag[5]$_DFF_P_``             +3.464
``u_feeder.g_tile[0].entry_data[0]$_DFF_P_``      +3.478
``u_feeder.g_tile[0].entry_data[2]$_DFF_P_``      +3.485
``u_feeder.g_tile[2].addr[2]$_DFF_P_``            +3.496
``u_feeder.g_tile[0].addr[1]$_DFF_P_``            +3.502
``u_feeder.g_tile[3].right_inverse[4]$_DFF_P_``   +3.502
``u_feeder.g_tile[3].right_inverse[20]$_DFF_P_``  +3.512
``u_feeder.g_tile[0].addr[6]$_DFF_P_``            +3.516
``u_feeder.g_tile[2].addr[4]$_DFF_P_``            +3.518
``u_feeder.g_tile[3].left_offset[24]$_DFF_P_``    +3.520
``u_feeder.g_tile[3].left_inverse[18]$_DFF_P_``   +3.523
``u_feeder.g_tile[0].addr[4]$_DFF_P_``            +3.529
``u_feeder.g_tile[0].addr[5]$_DFF_P_``            +3.536
``u_feeder.g_tile[2].addr[6]$_DFF_P_``            +3.545
``u_feeder.g_tile[1].addr[2]$_DFF_P_``            +3.547
``u_feeder.g_tile[0].entry_data[3]$_DFF_P_``      +3.552
``u_feeder.g_tile[2].height[5]$_DFF_P_``          +3.553
``u_feeder.g_tile[3].left_inverse[9]$_DFF_P_``    +3.553
``u_feeder.g_tile[3].addr[2]$_DFF_P_``            +3.554
``u_feeder.g_tile[1].height[5]$_DFF_P_``          +3.558
``u_feeder.g_tile[3].tag[2]$_DFF_P_``             +3.562
``u_feeder.g_tile[3].left_inverse[5]$_DFF_P_``    +3.562
``u_feeder.g_tile[3].height[4]$_DFF_P_``          +3.562
``u_feeder.g_tile[3].left_shift[3]$_DFF_P_``      +3.565
``u_feeder.g_tile[2].addr[5]$_DFF_P_``            +3.570
``u_feeder.g_tile[3].right_inverse[8]$_DFF_P_``   +3.571
``u_feeder.g_tile[1].addr[4]$_DFF_P_``            +3.573
``u_feeder.g_tile[3].right_inverse[2]$_DFF_P_``   +3.573
``u_feeder.g_tile[3].left_inverse[2]$_DFF_P_``    +3.574
``u_feeder.g_tile[3].addr[0]$_DFF_P_``            +3.575
``u_feeder.g_tile[3].command_bank$_DFF_P_``       +3.587
``u_feeder.g_tile[0].addr[0]$_DFF_P_``            +3.597
``u_feeder.g_tile[3].right_inverse[11]$_DFF_P_``  +3.604
``u_feeder.g_tile[0].height[1]$_DFF_P_``          +3.605
``u_feeder.g_tile[3].tag[1]$_DFF_P_``             +3.606
``u_feeder.g_tile[3].right_inverse[15]$_DFF_P_``  +3.606
``u_feeder.g_tile[3].right_inverse[22]$_DFF_P_``  +3.613
``u_feeder.g_tile[1].addr[5]$_DFF_P_``            +3.614
``u_feeder.g_tile[3].left_inverse[22]$_DFF_P_``   +3.615
``u_feeder.g_tile[3].right_inverse[7]$_DFF_P_``   +3.616
``u_feeder.g_tile[1].addr[6]$_DFF_P_``            +3.619
``u_feeder.g_tile[3].height[6]$_DFF_P_``          +3.621
``u_feeder.g_tile[3].right_inverse[17]$_DFF_P_``  +3.640
``u_feeder.g_tile[0].height[2]$_DFF_P_``          +3.645
``u_feeder.g_tile[3].right_inverse[9]$_DFF_P_``   +3.647
``u_feeder.g_tile[3].left_inverse[13]$_DFF_P_``   +3.649
``u_feeder.g_tile[0].height[7]$_DFF_P_``          +3.651
``u_feeder.g_tile[3].left_inverse[21]$_DFF_P_``   +3.656
``u_feeder.g_tile[3].left_inverse[7]$_DFF_P_``    +3.661
``u_feeder.g_tile[3].height[8]$_DFF_P_``          +3.671
``u_feeder.g_tile[0].right_slope[0]$_DFF_P_``     +3.675
``u_feeder.g_tile[3].right_inverse[6]$_DFF_P_``   +3.677
``u_feeder.g_tile[0].entry_data[6]$_DFF_P_``      +3.679
``u_feeder.g_tile[3].right_shift[1]$_DFF_P_``     +3.681
``u_feeder.g_tile[2].entry_data[3]$_DFF_P_``      +3.683
``u_feeder.g_tile[3].left_inverse[16]$_DFF_P_``   +3.684
``u_feeder.g_tile[3].left_inverse[19]$_DFF_P_``   +3.684
``u_feeder.g_tile[0].add$_DFF_P_``                +3.687
``u_feeder.g_tile[3].left_inverse[4]$_DFF_P_``    +3.690
``u_feeder.g_tile[3].left_slope[11]$_DFF_P_``     +3.691
``u_feeder.g_tile[3].right_inverse[1]$_DFF_P_``   +3.693
``u_feeder.g_tile[0].tag[0]$_DFF_P_``             +3.700
``u_feeder.g_tile[3].right_slope[1]$_DFF_P_``     +3.709
``u_feeder.g_tile[3].right_inverse[5]$_DFF_P_``   +3.710
``u_feeder.g_tile[2].addr[7]$_DFF_P_``            +3.712
``u_feeder.g_tile[3].left_inverse[10]$_DFF_P_``   +3.714
``u_feeder.g_tile[3].right_offset[14]$_DFF_P_``   +3.715
``u_feeder.g_tile[2].tag[0]$_DFF_P_``             +3.727
``u_feeder.g_tile[0].right_slope[12]$_DFF_P_``    +3.736
``u_feeder.g_tile[2].hold$_DFF_P_``               +3.737
``u_feeder.g_tile[1].entry_data[3]$_DFF_P_``      +3.741
``u_feeder.g_tile[0].right_slope[9]$_DFF_P_``     +3.749
``u_feeder.g_tile[1].hold$_DFF_P_``               +3.749
``u_feeder.g_tile[3].right_inverse[10]$_DFF_P_``  +3.752
``u_feeder.g_tile[1].tag[0]$_DFF_P_``             +3.752
``u_feeder.g_tile[0].left_slope[5]$_DFF_P_``      +3.757
``u_feeder.g_tile[2].addr[3]$_DFF_P_``            +3.762
``u_feeder.g_tile[0].right_slope[11]$_DFF_P_``    +3.769
``u_feeder.g_tile[3].tag[3]$_DFF_P_``             +3.770
``u_feeder.g_tile[2].add$_DFF_P_``                +3.771
``u_feeder.g_tile[3].right_slope[6]$_DFF_P_``     +3.772
``u_feeder.g_tile[3].entry_data[3]$_DFF_P_``      +3.772
``u_feeder.g_tile[0].hold$_DFF_P_``               +3.777
``u_feeder.g_tile[0].tag[4]$_DFF_P_``             +3.781
``u_feeder.g_tile[1].tag[4]$_DFF_P_``             +3.783
``u_feeder.g_tile[3].hold$_DFF_P_``               +3.785
``u_feeder.g_tile[2].height[3]$_DFF_P_``          +3.785
``u_feeder.g_tile[0].height[3]$_DFF_P_``          +3.787
``u_feeder.g_tile[0].left_slope[12]$_DFF_P_``     +3.787
``u_feeder.g_tile[3].height[1]$_DFF_P_``          +3.787
``u_feeder.g_tile[0].left_shift[1]$_DFF_P_``      +3.793
``u_feeder.g_tile[2].entry_data[7]$_DFF_P_``      +3.801
``u_feeder.g_tile[2].kind[0]$_DFF_P_``            +3.805
``u_feeder.g_tile[1].entry_data[7]$_DFF_P_``      +3.807
``u_feeder.g_tile[3].addr[7]$_DFF_P_``            +3.810
``u_feeder.g_tile[1].addr[7]$_DFF_P_``            +3.811
``u_feeder.g_tile[1].kind[0]$_DFF_P_``            +3.812
``u_feeder.g_tile[1].add$_DFF_P_``                +3.812
``u_feeder.g_tile[0].left_slope[11]$_DFF_P_``     +3.819
``u_feeder.g_tile[2].tag[4]$_DFF_P_``             +3.828
``u_feeder.g_tile[1].addr[3]$_DFF_P_``            +3.830
``u_feeder.g_tile[3].addr[3]$_DFF_P_``            +3.831
``u_feeder.g_tile[3].tag[4]$_DFF_P_``             +3.839
``u_feeder.g_tile[3].left_inverse[12]$_DFF_P_``   +3.851
``u_feeder.g_tile[3].left_inverse[11]$_DFF_P_``   +3.862
``u_feeder.g_tile[0].tag[5]$_DFF_P_``             +3.866
``u_feeder.g_tile[2].addr[1]$_DFF_P_``            +3.867
``u_feeder.g_tile[3].right_inverse[18]$_DFF_P_``  +3.869
``u_feeder.g_tile[0].command_bank$_DFF_P_``       +3.876
``u_feeder.g_tile[0].left_slope[13]$_DFF_P_``     +3.883
``u_feeder.g_tile[0].left_slope[8]$_DFF_P_``      +3.884
``u_feeder.g_tile[3].left_offset[13]$_DFF_P_``    +3.887
``u_feeder.g_tile[2].entry_data[2]$_DFF_P_``      +3.891
``u_feeder.g_tile[3].entry_data[7]$_DFF_P_``      +3.892
``u_feeder.g_tile[1].addr[1]$_DFF_P_``            +3.894
``u_feeder.g_tile[1].height[4]$_DFF_P_``          +3.895
``u_feeder.g_tile[3].right_offset[1]$_DFF_P_``    +3.895
``u_feeder.g_tile[2].tag[1]$_DFF_P_``             +3.900
``u_feeder.g_tile[1].height[3]$_DFF_P_``          +3.901
``u_feeder.g_tile[3].left_inverse[14]$_DFF_P_``   +3.902
``u_feeder.g_tile[2].right_offset[24]$_DFF_P_``   +3.908
``u_feeder.g_tile[1].entry_data[6]$_DFF_P_``      +3.910
``u_feeder.g_tile[3].right_offset[3]$_DFF_P_``    +3.919
``u_feeder.g_tile[2].command_bank$_DFF_P_``       +3.920
``u_feeder.g_tile[3].addr[1]$_DFF_P_``            +3.920
``u_feeder.g_tile[2].height[4]$_DFF_P_``          +3.924
``u_feeder.g_tile[1].entry_data[2]$_DFF_P_``      +3.929
``u_feeder.g_tile[1].height[1]$_DFF_P_``          +3.933
``u_feeder.g_tile[3].right_offset[25]$_DFF_P_``   +3.938
``u_feeder.g_tile[3].entry_data[2]$_DFF_P_``      +3.944
``u_feeder.g_tile[1].command_bank$_DFF_P_``       +3.947
``u_feeder.g_tile[2].tag[5]$_DFF_P_``             +3.948
``u_feeder.g_tile[1].kind[1]$_DFF_P_``            +3.948
``u_feeder.g_tile[3].left_slope[13]$_DFF_P_``     +3.949
``u_feeder.g_tile[1].tag[2]$_DFF_P_``             +3.953
``u_feeder.g_tile[3].right_inverse[12]$_DFF_P_``  +3.954
``u_feeder.g_tile[0].entry_data[5]$_DFF_P_``      +3.959
``u_feeder.g_tile[2].entry_data[0]$_DFF_P_``      +3.963
``u_feeder.g_tile[3].height[3]$_DFF_P_``          +3.964
``u_feeder.g_tile[1].entry_data[5]$_DFF_P_``      +3.965
``u_feeder.g_tile[1].addr[0]$_DFF_P_``            +3.970
``u_feeder.g_tile[2].addr[0]$_DFF_P_``            +3.971
``u_feeder.g_tile[0].right_inverse[1]$_DFF_P_``   +3.971
``u_feeder.g_tile[1].entry_data[0]$_DFF_P_``      +3.972
``u_feeder.g_tile[2].height[1]$_DFF_P_``          +3.972
``u_feeder.g_tile[2].entry_data[6]$_DFF_P_``      +3.974
``u_feeder.g_tile[3].right_slope[9]$_DFF_P_``     +3.975
``u_feeder.g_tile[0].left_inverse[14]$_DFF_P_``   +3.976
``u_feeder.g_tile[3].entry_data[6]$_DFF_P_``      +3.976
``u_feeder.g_tile[1].tag[1]$_DFF_P_``             +3.976
``u_feeder.g_tile[3].left_inverse[20]$_DFF_P_``   +3.979
``u_feeder.g_tile[0].entry_data[4]$_DFF_P_``      +3.982
``u_feeder.g_tile[0].right_offset[25]$_DFF_P_``   +3.983
``u_feeder.g_tile[0].right_offset[26]$_DFF_P_``   +3.985
``u_feeder.g_tile[2].entry_data[4]$_DFF_P_``      +3.985
``u_feeder.g_tile[2].kind[1]$_DFF_P_``            +3.988
``u_feeder.g_tile[0].tag[1]$_DFF_P_``             +3.991
``u_feeder.g_tile[0].tag[2]$_DFF_P_``             +3.995
``u_feeder.g_tile[1].tag[5]$_DFF_P_``             +3.999
``u_feeder.g_tile[3].left_offset[18]$_DFF_P_``    +4.000
``u_feeder.g_tile[3].left_offset[15]$_DFF_P_``    +4.002
``u_feeder.g_tile[3].left_offset[26]$_DFF_P_``    +4.005
``u_feeder.g_tile[3].right_offset[12]$_DFF_P_``   +4.005
``u_feeder.g_tile[2].entry_data[5]$_DFF_P_``      +4.006
``u_feeder.g_tile[3].left_slope[12]$_DFF_P_``     +4.006
``u_feeder.g_tile[0].right_offset[13]$_DFF_P_``   +4.008
``u_feeder.g_tile[1].right_offset[24]$_DFF_P_``   +4.008
``u_feeder.g_tile[1].tag[3]$_DFF_P_``             +4.009
``u_feeder.g_tile[3].left_slope[1]$_DFF_P_``      +4.010
``u_feeder.g_tile[0].left_offset[13]$_DFF_P_``    +4.013
``u_feeder.g_tile[0].right_offset[2]$_DFF_P_``    +4.014
``u_feeder.g_tile[3].right_offset[2]$_DFF_P_``    +4.015
``u_feeder.g_tile[3].entry_data[0]$_DFF_P_``      +4.018
``u_feeder.g_tile[3].entry_data[5]$_DFF_P_``      +4.020
``u_feeder.g_tile[0].tag[3]$_DFF_P_``             +4.021
``u_feeder.g_tile[1].right_offset[26]$_DFF_P_``   +4.021
``u_feeder.g_tile[0].right_slope[4]$_DFF_P_``     +4.023
``u_feeder.g_tile[0].right_offset[7]$_DFF_P_``    +4.024
``u_feeder.g_tile[0].left_slope[9]$_DFF_P_``      +4.025
``u_feeder.g_tile[1].entry_data[4]$_DFF_P_``      +4.025
``u_feeder.g_tile[3].right_slope[2]$_DFF_P_``     +4.026
``u_feeder.g_tile[3].right_offset[4]$_DFF_P_``    +4.026
``u_feeder.g_tile[2].tag[3]$_DFF_P_``             +4.031
``u_feeder.g_tile[3].entry_data[4]$_DFF_P_``      +4.036
``u_feeder.g_tile[3].left_offset[19]$_DFF_P_``    +4.037
``u_feeder.g_tile[3].right_slope[15]$_DFF_P_``    +4.039
``u_feeder.g_tile[3].left_offset[2]$_DFF_P_``     +4.040
``u_feeder.g_tile[3].height[2]$_DFF_P_``          +4.040
``u_feeder.g_tile[0].right_slope[7]$_DFF_P_``     +4.043
``u_feeder.g_tile[0].right_inverse[6]$_DFF_P_``   +4.045
``u_feeder.g_tile[1].right_offset[3]$_DFF_P_``    +4.046
``u_feeder.g_tile[2].tag[2]$_DFF_P_``             +4.046
``u_feeder.g_tile[0].left_offset[25]$_DFF_P_``    +4.047
``u_feeder.g_tile[0].right_offset[1]$_DFF_P_``    +4.047
``u_feeder.g_tile[2].right_offset[0]$_DFF_P_``    +4.048
``u_feeder.g_tile[3].right_slope[3]$_DFF_P_``     +4.048
``u_feeder.g_tile[0].right_shift[1]$_DFF_P_``     +4.049
``u_feeder.g_tile[1].height[0]$_DFF_P_``          +4.049
``u_feeder.g_tile[0].right_slope[2]$_DFF_P_``     +4.052
``u_feeder.g_tile[0].left_offset[0]$_DFF_P_``     +4.054
``u_feeder.g_tile[0].right_inverse[2]$_DFF_P_``   +4.055
``u_feeder.g_tile[3].left_offset[25]$_DFF_P_``    +4.055
``u_feeder.g_tile[0].left_offset[24]$_DFF_P_``    +4.056
``u_feeder.g_tile[3].left_offset[22]$_DFF_P_``    +4.057
``u_feeder.g_tile[2].right_offset[26]$_DFF_P_``   +4.057
``u_feeder.g_tile[0].right_offset[0]$_DFF_P_``    +4.062
``u_feeder.g_tile[0].right_inverse[21]$_DFF_P_``  +4.063
``u_feeder.g_tile[1].left_offset[13]$_DFF_P_``    +4.063
``u_feeder.g_tile[3].right_slope[8]$_DFF_P_``     +4.064
``u_feeder.g_tile[0].left_inverse[16]$_DFF_P_``   +4.065
``u_feeder.g_tile[0].right_offset[24]$_DFF_P_``   +4.065
``u_feeder.g_tile[3].right_slope[7]$_DFF_P_``     +4.066
``u_feeder.g_tile[3].right_offset[10]$_DFF_P_``   +4.067
``u_feeder.g_tile[3].left_slope[5]$_DFF_P_``      +4.067
``u_feeder.g_tile[3].left_offset[20]$_DFF_P_``    +4.067
``u_feeder.g_tile[0].left_slope[7]$_DFF_P_``      +4.068
``u_feeder.g_tile[1].right_offset[0]$_DFF_P_``    +4.069
``u_feeder.g_tile[0].height[0]$_DFF_P_``          +4.070
``u_feeder.g_tile[0].entry_data[1]$_DFF_P_``      +4.070
``u_feeder.g_tile[0].height[6]$_DFF_P_``          +4.071
``u_feeder.g_tile[2].left_inverse[14]$_DFF_P_``   +4.073
``u_feeder.g_tile[2].left_offset[18]$_DFF_P_``    +4.073
``u_feeder.g_tile[1].height[6]$_DFF_P_``          +4.074
``u_feeder.g_tile[0].left_offset[18]$_DFF_P_``    +4.077
``u_feeder.g_tile[3].right_offset[17]$_DFF_P_``   +4.078
``u_feeder.g_tile[0].right_inverse[12]$_DFF_P_``  +4.079
``u_feeder.g_tile[1].right_offset[25]$_DFF_P_``   +4.079
``u_feeder.g_tile[0].right_slope[3]$_DFF_P_``     +4.079
``u_feeder.g_tile[2].left_offset[13]$_DFF_P_``    +4.080
``u_feeder.g_tile[1].right_offset[1]$_DFF_P_``    +4.080
``u_feeder.g_tile[1].left_offset[18]$_DFF_P_``    +4.081
``u_feeder.g_tile[3].right_offset[0]$_DFF_P_``    +4.084
``u_feeder.g_tile[0].right_inverse[8]$_DFF_P_``   +4.085
``u_feeder.g_tile[1].left_slope[12]$_DFF_P_``     +4.088
``u_feeder.g_tile[1].left_offset[19]$_DFF_P_``    +4.089
``u_feeder.g_tile[3].left_slope[6]$_DFF_P_``      +4.089
``u_feeder.g_tile[3].left_offset[21]$_DFF_P_``    +4.091
``u_feeder.g_tile[2].right_offset[25]$_DFF_P_``   +4.091
``u_feeder.g_tile[2].entry_data[1]$_DFF_P_``      +4.092
``u_feeder.g_tile[3].left_offset[5]$_DFF_P_``     +4.092
``u_feeder.g_tile[3].left_slope[3]$_DFF_P_``      +4.094
``u_feeder.g_tile[1].entry_data[1]$_DFF_P_``      +4.096
``u_feeder.g_tile[2].height[0]$_DFF_P_``          +4.097
``u_feeder.g_tile[1].left_offset[24]$_DFF_P_``    +4.098
``u_feeder.g_tile[0].right_inverse[10]$_DFF_P_``  +4.098
``u_feeder.g_tile[0].right_shift[2]$_DFF_P_``     +4.101
``u_feeder.g_tile[2].right_offset[1]$_DFF_P_``    +4.101
``u_feeder.g_tile[0].right_inverse[17]$_DFF_P_``  +4.103
``u_feeder.g_tile[1].right_offset[20]$_DFF_P_``   +4.103
``u_feeder.g_tile[0].right_offset[3]$_DFF_P_``    +4.104
``u_feeder.g_tile[2].left_slope[12]$_DFF_P_``     +4.105
``u_feeder.g_tile[0].left_offset[26]$_DFF_P_``    +4.109
``u_feeder.g_tile[3].left_offset[9]$_DFF_P_``     +4.110
``u_feeder.g_tile[0].right_inverse[11]$_DFF_P_``  +4.113
``u_feeder.g_tile[3].left_offset[23]$_DFF_P_``    +4.113
``u_feeder.g_tile[3].right_inverse[0]$_DFF_P_``   +4.115
``u_feeder.g_tile[0].left_slope[1]$_DFF_P_``      +4.115
``u_feeder.g_tile[3].right_slope[5]$_DFF_P_``     +4.116
``u_feeder.g_tile[3].right_slope[4]$_DFF_P_``     +4.116
``u_feeder.g_tile[0].left_slope[15]$_DFF_P_``     +4.119
``u_feeder.g_tile[0].left_slope[6]$_DFF_P_``      +4.120
``u_feeder.g_tile[2].right_offset[3]$_DFF_P_``    +4.123
``u_feeder.g_tile[3].left_offset[4]$_DFF_P_``     +4.124
``u_feeder.g_tile[1].right_shift[1]$_DFF_P_``     +4.125
``u_feeder.g_tile[0].right_offset[6]$_DFF_P_``    +4.125
``u_feeder.g_tile[1].right_offset[6]$_DFF_P_``    +4.126
``u_feeder.g_tile[0].left_offset[22]$_DFF_P_``    +4.127
``u_feeder.g_tile[3].left_offset[17]$_DFF_P_``    +4.128
``u_feeder.g_tile[0].right_inverse[22]$_DFF_P_``  +4.130
``u_feeder.g_tile[0].left_slope[2]$_DFF_P_``      +4.130
``u_feeder.g_tile[3].left_inverse[8]$_DFF_P_``    +4.131
``u_feeder.g_tile[3].height[0]$_DFF_P_``          +4.131
``u_feeder.g_tile[0].left_offset[20]$_DFF_P_``    +4.131
``u_feeder.g_tile[0].right_inverse[13]$_DFF_P_``  +4.132
``u_feeder.g_tile[2].right_offset[6]$_DFF_P_``    +4.132
``u_feeder.g_tile[0].left_offset[4]$_DFF_P_``     +4.133
``u_feeder.g_tile[2].right_offset[9]$_DFF_P_``    +4.133
``u_feeder.g_tile[3].left_shift[0]$_DFF_P_``      +4.136
``u_feeder.g_tile[1].right_offset[7]$_DFF_P_``    +4.137
``u_feeder.g_tile[1].left_offset[15]$_DFF_P_``    +4.137
``u_feeder.g_tile[3].right_slope[10]$_DFF_P_``    +4.139
``u_feeder.g_tile[0].left_offset[19]$_DFF_P_``    +4.141
``u_feeder.g_tile[0].height[8]$_DFF_P_``          +4.141
``u_feeder.g_tile[2].left_offset[24]$_DFF_P_``    +4.143
``u_feeder.g_tile[0].right_offset[4]$_DFF_P_``    +4.144
``u_feeder.g_tile[0].right_offset[20]$_DFF_P_``   +4.144
``u_feeder.g_tile[2].left_offset[15]$_DFF_P_``    +4.146
``u_feeder.g_tile[0].left_inverse[6]$_DFF_P_``    +4.146
``u_feeder.g_tile[1].left_offset[1]$_DFF_P_``     +4.147
``u_feeder.g_tile[1].left_offset[26]$_DFF_P_``    +4.147
``u_feeder.g_tile[0].right_slope[13]$_DFF_P_``    +4.149
``u_feeder.g_tile[2].left_offset[19]$_DFF_P_``    +4.150
``u_feeder.g_tile[0].right_inverse[9]$_DFF_P_``   +4.150
``u_feeder.g_tile[0].left_offset[14]$_DFF_P_``    +4.151
``u_feeder.g_tile[0].right_offset[17]$_DFF_P_``   +4.151
``u_feeder.g_tile[0].left_offset[16]$_DFF_P_``    +4.151
``u_feeder.g_tile[0].right_offset[21]$_DFF_P_``   +4.151
``u_feeder.g_tile[2].right_offset[4]$_DFF_P_``    +4.151
``u_feeder.g_tile[1].left_inverse[14]$_DFF_P_``   +4.152
``u_feeder.g_tile[2].left_offset[0]$_DFF_P_``     +4.152
``u_feeder.g_tile[0].right_inverse[19]$_DFF_P_``  +4.153
``u_feeder.g_tile[0].left_inverse[10]$_DFF_P_``   +4.153
``u_feeder.g_tile[0].left_offset[15]$_DFF_P_``    +4.154
``u_feeder.g_tile[3].left_offset[16]$_DFF_P_``    +4.155
``u_feeder.g_tile[0].left_inverse[9]$_DFF_P_``    +4.156
``u_feeder.g_tile[3].entry_data[1]$_DFF_P_``      +4.156
``u_feeder.g_tile[2].right_offset[21]$_DFF_P_``   +4.157
``u_feeder.g_tile[1].right_offset[5]$_DFF_P_``    +4.158
``u_feeder.g_tile[2].right_slope[12]$_DFF_P_``    +4.158
``u_feeder.g_tile[0].left_slope[4]$_DFF_P_``      +4.158
``u_feeder.g_tile[1].right_offset[22]$_DFF_P_``   +4.160
``u_feeder.g_tile[2].height[6]$_DFF_P_``          +4.164
``u_feeder.g_tile[0].left_slope[14]$_DFF_P_``     +4.167
``u_feeder.g_tile[2].left_offset[25]$_DFF_P_``    +4.167
``u_feeder.g_tile[0].right_offset[15]$_DFF_P_``   +4.168
``u_feeder.g_tile[0].right_offset[9]$_DFF_P_``    +4.169
``u_feeder.g_tile[2].left_slope[9]$_DFF_P_``      +4.169
``u_feeder.g_tile[0].left_slope[10]$_DFF_P_``     +4.169
``u_feeder.g_tile[3].left_offset[14]$_DFF_P_``    +4.171
``u_feeder.g_tile[2].left_offset[4]$_DFF_P_``     +4.172
``u_feeder.g_tile[2].height[7]$_DFF_P_``          +4.173
``u_feeder.g_tile[2].left_offset[9]$_DFF_P_``     +4.174
``u_feeder.g_tile[2].right_slope[3]$_DFF_P_``     +4.175
``u_feeder.g_tile[1].left_offset[22]$_DFF_P_``    +4.175
``u_feeder.g_tile[2].left_inverse[9]$_DFF_P_``    +4.176
``u_feeder.g_tile[1].left_slope[9]$_DFF_P_``      +4.177
``u_feeder.g_tile[0].right_offset[22]$_DFF_P_``   +4.177
``u_feeder.g_tile[0].left_offset[5]$_DFF_P_``     +4.177
``u_feeder.g_tile[2].left_slope[6]$_DFF_P_``      +4.178
``u_feeder.g_tile[1].left_offset[16]$_DFF_P_``    +4.178
``u_feeder.g_tile[2].left_offset[5]$_DFF_P_``     +4.179
``u_feeder.g_tile[2].height[8]$_DFF_P_``          +4.179
``u_feeder.g_tile[2].right_offset[7]$_DFF_P_``    +4.179
``u_feeder.g_tile[1].height[7]$_DFF_P_``          +4.180
``u_feeder.g_tile[1].right_offset[4]$_DFF_P_``    +4.181
``u_feeder.g_tile[0].left_offset[1]$_DFF_P_``     +4.183
``u_feeder.g_tile[1].left_offset[0]$_DFF_P_``     +4.183
``u_feeder.g_tile[2].right_offset[22]$_DFF_P_``   +4.184
``u_feeder.g_tile[0].right_slope[1]$_DFF_P_``     +4.186
``u_feeder.g_tile[3].right_inverse[14]$_DFF_P_``  +4.187
``u_feeder.g_tile[2].right_offset[2]$_DFF_P_``    +4.187
``u_feeder.g_tile[2].right_offset[18]$_DFF_P_``   +4.189
``u_feeder.g_tile[0].left_offset[23]$_DFF_P_``    +4.189
``u_feeder.g_tile[0].left_offset[11]$_DFF_P_``    +4.189
``u_feeder.g_tile[1].right_slope[3]$_DFF_P_``     +4.190
``u_feeder.g_tile[0].right_slope[15]$_DFF_P_``    +4.191
``u_feeder.g_tile[0].left_shift[2]$_DFF_P_``      +4.192
``u_feeder.g_tile[2].right_slope[8]$_DFF_P_``     +4.192
``u_feeder.g_tile[1].left_offset[5]$_DFF_P_``     +4.192
``u_feeder.g_tile[0].right_offset[16]$_DFF_P_``   +4.192
``u_feeder.g_tile[3].right_slope[14]$_DFF_P_``    +4.192
``u_feeder.g_tile[2].left_offset[16]$_DFF_P_``    +4.193
``u_feeder.g_tile[3].right_offset[20]$_DFF_P_``   +4.194
``u_feeder.g_tile[1].right_offset[16]$_DFF_P_``   +4.196
``u_feeder.g_tile[2].right_slope[2]$_DFF_P_``     +4.196
``u_feeder.g_tile[2].left_offset[1]$_DFF_P_``     +4.196
``u_feeder.g_tile[2].right_inverse[12]$_DFF_P_``  +4.197
``u_feeder.g_tile[3].left_offset[0]$_DFF_P_``     +4.197
``u_feeder.g_tile[2].left_offset[26]$_DFF_P_``    +4.197
``u_feeder.g_tile[0].right_slope[14]$_DFF_P_``    +4.198
``u_feeder.g_tile[0].left_offset[9]$_DFF_P_``     +4.198
``u_feeder.g_tile[1].height[8]$_DFF_P_``          +4.199
``u_feeder.g_tile[1].left_offset[25]$_DFF_P_``    +4.200
``u_feeder.g_tile[0].left_offset[3]$_DFF_P_``     +4.200
``u_feeder.g_tile[3].height[7]$_DFF_P_``          +4.200
``u_feeder.g_tile[0].right_slope[6]$_DFF_P_``     +4.200
``u_feeder.g_tile[2].right_inverse[6]$_DFF_P_``   +4.200
``u_feeder.g_tile[2].left_offset[8]$_DFF_P_``     +4.201
``u_feeder.g_tile[2].left_offset[20]$_DFF_P_``    +4.201
``u_feeder.g_tile[0].right_offset[5]$_DFF_P_``    +4.201
``u_feeder.g_tile[0].right_offset[18]$_DFF_P_``   +4.202
``u_feeder.g_tile[2].right_offset[19]$_DFF_P_``   +4.203
``u_feeder.g_tile[3].left_offset[6]$_DFF_P_``     +4.203
``u_feeder.g_tile[1].right_offset[9]$_DFF_P_``    +4.203
``u_feeder.g_tile[1].right_offset[10]$_DFF_P_``   +4.203
``u_feeder.g_tile[0].right_shift[3]$_DFF_P_``     +4.204
``u_feeder.g_tile[3].left_slope[2]$_DFF_P_``      +4.204
``u_feeder.g_tile[1].right_slope[4]$_DFF_P_``     +4.205
``u_feeder.g_tile[1].left_offset[21]$_DFF_P_``    +4.205
``u_feeder.g_tile[2].right_slope[13]$_DFF_P_``    +4.206
``u_feeder.g_tile[2].right_slope[5]$_DFF_P_``     +4.206
``u_feeder.g_tile[1].right_inverse[12]$_DFF_P_``  +4.206
``u_feeder.g_tile[0].right_slope[10]$_DFF_P_``    +4.206
``u_feeder.g_tile[1].left_offset[9]$_DFF_P_``     +4.206
``u_feeder.g_tile[1].left_inverse[9]$_DFF_P_``    +4.207
``u_feeder.g_tile[0].left_inverse[20]$_DFF_P_``   +4.207
``u_feeder.g_tile[2].left_offset[14]$_DFF_P_``    +4.208
``u_feeder.g_tile[1].right_offset[14]$_DFF_P_``   +4.209
``u_feeder.g_tile[1].right_slope[1]$_DFF_P_``     +4.209
``u_feeder.g_tile[3].left_offset[8]$_DFF_P_``     +4.209
``u_feeder.g_tile[1].right_offset[2]$_DFF_P_``    +4.210
``u_feeder.g_tile[0].right_offset[14]$_DFF_P_``   +4.210
``u_feeder.g_tile[0].right_offset[8]$_DFF_P_``    +4.210
``u_feeder.g_tile[2].right_slope[1]$_DFF_P_``     +4.211
``u_feeder.g_tile[1].left_offset[6]$_DFF_P_``     +4.211
``u_feeder.g_tile[2].left_slope[1]$_DFF_P_``      +4.212
``u_feeder.g_tile[0].right_slope[5]$_DFF_P_``     +4.213
``u_feeder.g_tile[3].right_offset[18]$_DFF_P_``   +4.214
``u_feeder.g_tile[1].right_slope[14]$_DFF_P_``    +4.214
``u_feeder.g_tile[0].right_offset[23]$_DFF_P_``   +4.215
``u_feeder.g_tile[0].left_offset[2]$_DFF_P_``     +4.215
``u_feeder.g_tile[1].left_inverse[20]$_DFF_P_``   +4.215
``u_feeder.g_tile[0].left_offset[21]$_DFF_P_``    +4.216
``u_feeder.g_tile[0].left_inverse[0]$_DFF_P_``    +4.217
``u_feeder.g_tile[3].left_inverse[0]$_DFF_P_``    +4.217
``u_feeder.g_tile[1].left_slope[8]$_DFF_P_``      +4.217
``u_feeder.g_tile[0].left_offset[8]$_DFF_P_``     +4.218
``u_feeder.g_tile[2].right_offset[23]$_DFF_P_``   +4.218
``u_feeder.g_tile[1].right_offset[18]$_DFF_P_``   +4.219
``u_feeder.g_tile[0].right_offset[19]$_DFF_P_``   +4.220
``u_feeder.g_tile[2].left_offset[3]$_DFF_P_``     +4.220
``u_feeder.g_tile[1].left_inverse[16]$_DFF_P_``   +4.220
``u_feeder.g_tile[2].right_inverse[13]$_DFF_P_``  +4.220
``u_feeder.g_tile[2].left_offset[22]$_DFF_P_``    +4.220
``u_feeder.g_tile[2].right_offset[16]$_DFF_P_``   +4.221
``u_feeder.g_tile[3].right_offset[6]$_DFF_P_``    +4.222
``u_feeder.g_tile[0].left_inverse[5]$_DFF_P_``    +4.222
``u_feeder.g_tile[0].right_slope[8]$_DFF_P_``     +4.222
``u_feeder.g_tile[2].right_shift[1]$_DFF_P_``     +4.223
``u_feeder.g_tile[1].left_offset[14]$_DFF_P_``    +4.223
``u_feeder.g_tile[2].right_offset[17]$_DFF_P_``   +4.223
``u_feeder.g_tile[1].left_offset[20]$_DFF_P_``    +4.224
``u_feeder.g_tile[0].right_inverse[20]$_DFF_P_``  +4.226
``u_feeder.g_tile[1].left_slope[1]$_DFF_P_``      +4.227
``u_feeder.g_tile[1].right_offset[15]$_DFF_P_``   +4.228
``u_feeder.g_tile[1].right_slope[6]$_DFF_P_``     +4.229
``u_feeder.g_tile[2].right_shift[3]$_DFF_P_``     +4.229
``u_feeder.g_tile[3].right_offset[7]$_DFF_P_``    +4.229
``u_feeder.g_tile[2].right_offset[5]$_DFF_P_``    +4.230
``u_feeder.g_tile[1].left_slope[6]$_DFF_P_``      +4.231
``u_feeder.g_tile[0].left_offset[17]$_DFF_P_``    +4.231
``u_feeder.g_tile[2].right_slope[6]$_DFF_P_``     +4.231
``u_feeder.g_tile[2].right_offset[15]$_DFF_P_``   +4.232
``u_feeder.g_tile[1].left_slope[7]$_DFF_P_``      +4.232
``u_feeder.g_tile[3].left_offset[3]$_DFF_P_``     +4.232
``u_feeder.g_tile[2].right_inverse[15]$_DFF_P_``  +4.233
``u_feeder.g_tile[3].left_slope[9]$_DFF_P_``      +4.233
``u_feeder.g_tile[1].right_slope[5]$_DFF_P_``     +4.233
``u_feeder.g_tile[1].right_offset[17]$_DFF_P_``   +4.234
``u_feeder.g_tile[1].left_offset[3]$_DFF_P_``     +4.234
``u_feeder.g_tile[0].left_slope[0]$_DFF_P_``      +4.235
``u_feeder.g_tile[3].right_offset[22]$_DFF_P_``   +4.235
``u_feeder.g_tile[0].right_shift[0]$_DFF_P_``     +4.235
``u_feeder.g_tile[1].left_shift[1]$_DFF_P_``      +4.235
``u_feeder.g_tile[0].left_offset[12]$_DFF_P_``    +4.236
``u_feeder.g_tile[1].right_slope[9]$_DFF_P_``     +4.236
``u_feeder.g_tile[1].right_inverse[13]$_DFF_P_``  +4.237
``u_feeder.g_tile[0].left_inverse[7]$_DFF_P_``    +4.237
``u_feeder.g_tile[2].right_offset[14]$_DFF_P_``   +4.238
``u_feeder.g_tile[1].right_offset[23]$_DFF_P_``   +4.238
``u_feeder.g_tile[1].left_inverse[6]$_DFF_P_``    +4.238
``u_feeder.g_tile[1].left_offset[11]$_DFF_P_``    +4.238
``u_feeder.g_tile[0].left_offset[10]$_DFF_P_``    +4.238
``u_feeder.g_tile[2].right_inverse[8]$_DFF_P_``   +4.239
``u_feeder.g_tile[2].right_inverse[5]$_DFF_P_``   +4.240
``u_feeder.g_tile[2].left_slope[7]$_DFF_P_``      +4.240
``u_feeder.g_tile[3].right_slope[12]$_DFF_P_``    +4.240
``u_feeder.g_tile[2].right_slope[0]$_DFF_P_``     +4.241
``u_feeder.g_tile[2].left_inverse[20]$_DFF_P_``   +4.241
``u_feeder.g_tile[1].right_slope[10]$_DFF_P_``    +4.241
``u_feeder.g_tile[2].right_slope[11]$_DFF_P_``    +4.242
``u_feeder.g_tile[2].left_offset[10]$_DFF_P_``    +4.242
``u_feeder.g_tile[3].right_offset[9]$_DFF_P_``    +4.242
``u_feeder.g_tile[2].right_slope[15]$_DFF_P_``    +4.243
``u_feeder.g_tile[0].right_offset[12]$_DFF_P_``   +4.243
``u_feeder.g_tile[3].left_offset[10]$_DFF_P_``    +4.245
``u_feeder.g_tile[1].right_slope[2]$_DFF_P_``     +4.245
``u_feeder.g_tile[0].right_inverse[15]$_DFF_P_``  +4.246
``u_feeder.g_tile[1].right_inverse[20]$_DFF_P_``  +4.246
``u_feeder.g_tile[2].right_inverse[11]$_DFF_P_``  +4.247
``u_feeder.g_tile[1].right_inverse[6]$_DFF_P_``   +4.247
``u_feeder.g_tile[0].right_offset[11]$_DFF_P_``   +4.247
``u_feeder.g_tile[0].right_inverse[3]$_DFF_P_``   +4.247
``u_feeder.g_tile[2].right_slope[4]$_DFF_P_``     +4.249
``u_feeder.g_tile[1].right_slope[7]$_DFF_P_``     +4.249
``u_feeder.g_tile[1].right_shift[0]$_DFF_P_``     +4.250
``u_feeder.g_tile[1].right_offset[12]$_DFF_P_``   +4.251
``u_feeder.g_tile[0].right_offset[10]$_DFF_P_``   +4.251
``u_feeder.g_tile[0].right_inverse[7]$_DFF_P_``   +4.252
``u_feeder.g_tile[1].left_offset[17]$_DFF_P_``    +4.252
``u_feeder.g_tile[2].left_offset[17]$_DFF_P_``    +4.252
``u_feeder.g_tile[1].right_inverse[22]$_DFF_P_``  +4.252
``u_feeder.g_tile[2].right_offset[20]$_DFF_P_``   +4.252
``u_feeder.g_tile[2].left_offset[6]$_DFF_P_``     +4.253
``u_feeder.g_tile[2].left_offset[21]$_DFF_P_``    +4.253
``u_feeder.g_tile[3].right_slope[0]$_DFF_P_``     +4.254
``u_feeder.g_tile[0].right_inverse[4]$_DFF_P_``   +4.255
``u_feeder.g_tile[1].right_slope[15]$_DFF_P_``    +4.255
``u_feeder.g_tile[1].right_slope[11]$_DFF_P_``    +4.255
``u_feeder.g_tile[0].left_inverse[12]$_DFF_P_``   +4.257
``u_feeder.g_tile[2].right_offset[10]$_DFF_P_``   +4.257
``u_feeder.g_tile[2].left_offset[12]$_DFF_P_``    +4.257
``u_feeder.g_tile[1].left_offset[23]$_DFF_P_``    +4.258
``u_feeder.g_tile[3].left_slope[0]$_DFF_P_``      +4.259
``u_feeder.g_tile[3].right_shift[3]$_DFF_P_``     +4.259
``u_feeder.g_tile[2].height[2]$_DFF_P_``          +4.260
``u_feeder.g_tile[1].right_slope[0]$_DFF_P_``     +4.260
``u_feeder.g_tile[0].left_offset[6]$_DFF_P_``     +4.260
``u_feeder.g_tile[2].left_slope[5]$_DFF_P_``      +4.261
``u_feeder.g_tile[2].left_slope[11]$_DFF_P_``     +4.261
``u_feeder.g_tile[1].right_inverse[7]$_DFF_P_``   +4.262
``u_feeder.g_tile[2].left_offset[11]$_DFF_P_``    +4.262
``u_feeder.g_tile[2].left_slope[8]$_DFF_P_``      +4.262
``u_feeder.g_tile[3].right_offset[5]$_DFF_P_``    +4.262
``u_feeder.g_tile[1].right_slope[12]$_DFF_P_``    +4.263
``u_feeder.g_tile[1].left_offset[2]$_DFF_P_``     +4.264
``u_feeder.g_tile[3].right_offset[21]$_DFF_P_``   +4.264
``u_feeder.g_tile[3].left_offset[7]$_DFF_P_``     +4.264
``u_feeder.g_tile[1].right_inverse[1]$_DFF_P_``   +4.265
``u_feeder.g_tile[1].left_offset[4]$_DFF_P_``     +4.265
``u_feeder.g_tile[2].right_inverse[1]$_DFF_P_``   +4.265
``u_feeder.g_tile[0].left_inverse[21]$_DFF_P_``   +4.265
``u_feeder.g_tile[0].right_inverse[18]$_DFF_P_``  +4.266
``u_feeder.g_tile[1].right_shift[3]$_DFF_P_``     +4.267
``u_feeder.g_tile[2].right_offset[13]$_DFF_P_``   +4.267
``u_feeder.g_tile[2].right_offset[8]$_DFF_P_``    +4.267
``u_feeder.g_tile[2].left_slope[0]$_DFF_P_``      +4.267
``u_feeder.g_tile[3].left_slope[7]$_DFF_P_``      +4.267
``u_feeder.g_tile[1].right_offset[8]$_DFF_P_``    +4.268
``u_feeder.g_tile[1].left_slope[0]$_DFF_P_``      +4.268
``u_feeder.g_tile[1].left_slope[3]$_DFF_P_``      +4.269
``u_feeder.g_tile[3].right_offset[16]$_DFF_P_``   +4.269
``u_feeder.g_tile[0].right_inverse[5]$_DFF_P_``   +4.270
``u_feeder.g_tile[1].right_offset[19]$_DFF_P_``   +4.271
``u_feeder.g_tile[2].left_offset[2]$_DFF_P_``     +4.271
``u_feeder.g_tile[1].right_offset[13]$_DFF_P_``   +4.271
``u_feeder.g_tile[1].left_offset[10]$_DFF_P_``    +4.272
``u_feeder.g_tile[1].right_inverse[18]$_DFF_P_``  +4.272
``u_feeder.g_tile[0].left_inverse[19]$_DFF_P_``   +4.272
``u_feeder.g_tile[1].left_offset[8]$_DFF_P_``     +4.273
``u_feeder.g_tile[3].right_inverse[19]$_DFF_P_``  +4.273
``u_feeder.g_tile[2].right_shift[2]$_DFF_P_``     +4.274
``u_feeder.g_tile[2].right_inverse[0]$_DFF_P_``   +4.274
``u_feeder.g_tile[2].right_inverse[20]$_DFF_P_``  +4.274
``u_feeder.g_tile[1].right_shift[2]$_DFF_P_``     +4.274
``u_feeder.g_tile[1].left_offset[12]$_DFF_P_``    +4.275
``u_feeder.g_tile[1].right_slope[8]$_DFF_P_``     +4.275
``u_feeder.g_tile[3].left_offset[1]$_DFF_P_``     +4.276
``u_feeder.g_tile[3].left_slope[4]$_DFF_P_``      +4.277
``u_feeder.g_tile[2].right_slope[14]$_DFF_P_``    +4.277
``u_feeder.g_tile[2].right_inverse[19]$_DFF_P_``  +4.277
``u_feeder.g_tile[1].left_slope[15]$_DFF_P_``     +4.277
``u_feeder.g_tile[1].right_offset[21]$_DFF_P_``   +4.277
``u_feeder.g_tile[2].left_slope[3]$_DFF_P_``      +4.277
``u_feeder.g_tile[2].right_offset[11]$_DFF_P_``   +4.278
``u_feeder.g_tile[2].right_inverse[7]$_DFF_P_``   +4.278
``u_feeder.g_tile[2].right_offset[12]$_DFF_P_``   +4.279
``u_feeder.g_tile[1].height[2]$_DFF_P_``          +4.279
``u_feeder.g_tile[2].left_slope[14]$_DFF_P_``     +4.279
``u_feeder.g_tile[2].right_slope[9]$_DFF_P_``     +4.279
``u_feeder.g_tile[1].left_slope[2]$_DFF_P_``      +4.279
``u_feeder.g_tile[2].right_slope[10]$_DFF_P_``    +4.279
``u_feeder.g_tile[2].right_inverse[22]$_DFF_P_``  +4.279
``u_feeder.g_tile[1].left_inverse[19]$_DFF_P_``   +4.280
``u_feeder.g_tile[0].right_inverse[0]$_DFF_P_``   +4.280
``u_feeder.g_tile[1].left_inverse[21]$_DFF_P_``   +4.280
``u_feeder.g_tile[1].right_inverse[16]$_DFF_P_``  +4.280
``u_feeder.g_tile[3].right_offset[19]$_DFF_P_``   +4.281
``u_feeder.g_tile[2].left_slope[15]$_DFF_P_``     +4.281
``u_feeder.g_tile[2].left_slope[2]$_DFF_P_``      +4.282
``u_feeder.g_tile[3].right_offset[11]$_DFF_P_``   +4.283
``u_feeder.g_tile[2].right_shift[0]$_DFF_P_``     +4.283
``u_feeder.g_tile[2].right_slope[7]$_DFF_P_``     +4.284
``u_feeder.g_tile[2].left_inverse[17]$_DFF_P_``   +4.284
``u_feeder.g_tile[1].left_slope[11]$_DFF_P_``     +4.285
``u_feeder.g_tile[2].left_inverse[16]$_DFF_P_``   +4.285
``u_feeder.g_tile[0].right_inverse[16]$_DFF_P_``  +4.285
``u_feeder.g_tile[1].right_inverse[8]$_DFF_P_``   +4.286
``u_feeder.g_tile[2].left_shift[2]$_DFF_P_``      +4.288
``u_feeder.g_tile[0].right_inverse[14]$_DFF_P_``  +4.289
``u_feeder.g_tile[1].right_inverse[17]$_DFF_P_``  +4.290
``u_feeder.g_tile[1].right_inverse[11]$_DFF_P_``  +4.290
``u_feeder.g_tile[3].right_offset[15]$_DFF_P_``   +4.290
``u_feeder.g_tile[3].right_shift[0]$_DFF_P_``     +4.290
``u_feeder.g_tile[0].left_inverse[1]$_DFF_P_``    +4.293
``u_feeder.g_tile[0].left_inverse[8]$_DFF_P_``    +4.293
``u_feeder.g_tile[2].left_offset[23]$_DFF_P_``    +4.293
``u_feeder.g_tile[3].left_slope[8]$_DFF_P_``      +4.295
``u_feeder.g_tile[1].left_inverse[17]$_DFF_P_``   +4.296
``u_feeder.g_tile[1].right_offset[11]$_DFF_P_``   +4.296
``u_feeder.g_tile[3].right_offset[23]$_DFF_P_``   +4.296
``u_feeder.g_tile[1].left_inverse[1]$_DFF_P_``    +4.298
``u_feeder.g_tile[0].left_inverse[17]$_DFF_P_``   +4.298
``u_feeder.g_tile[1].left_slope[5]$_DFF_P_``      +4.298
``u_feeder.g_tile[3].right_inverse[21]$_DFF_P_``  +4.299
``u_feeder.g_tile[1].right_inverse[21]$_DFF_P_``  +4.300
``u_feeder.g_tile[1].right_inverse[15]$_DFF_P_``  +4.300
``u_feeder.g_tile[1].left_shift[2]$_DFF_P_``      +4.300
``u_feeder.g_tile[3].right_offset[8]$_DFF_P_``    +4.300
``u_feeder.g_tile[0].left_shift[3]$_DFF_P_``      +4.301
``u_feeder.g_tile[0].left_shift[0]$_DFF_P_``      +4.301
``u_feeder.g_tile[1].right_inverse[5]$_DFF_P_``   +4.303
``u_feeder.g_tile[1].left_shift[3]$_DFF_P_``      +4.304
``u_feeder.g_tile[3].left_inverse[17]$_DFF_P_``   +4.304
``u_feeder.g_tile[1].right_inverse[19]$_DFF_P_``  +4.304
``u_feeder.g_tile[2].left_inverse[19]$_DFF_P_``   +4.304
``u_feeder.g_tile[1].left_inverse[13]$_DFF_P_``   +4.304
``u_feeder.g_tile[2].right_inverse[3]$_DFF_P_``   +4.305
``u_feeder.g_tile[0].left_slope[3]$_DFF_P_``      +4.305
``u_feeder.g_tile[2].right_inverse[9]$_DFF_P_``   +4.307
``u_feeder.g_tile[2].right_inverse[18]$_DFF_P_``  +4.307
``u_feeder.g_tile[2].left_slope[13]$_DFF_P_``     +4.307
``u_feeder.g_tile[0].left_offset[7]$_DFF_P_``     +4.307
``u_feeder.g_tile[3].left_offset[11]$_DFF_P_``    +4.307
``u_feeder.g_tile[1].right_inverse[10]$_DFF_P_``  +4.308
``u_feeder.g_tile[1].right_inverse[3]$_DFF_P_``   +4.308
``u_feeder.g_tile[2].left_inverse[21]$_DFF_P_``   +4.309
``u_feeder.g_tile[1].left_inverse[8]$_DFF_P_``    +4.309
``u_feeder.g_tile[2].left_inverse[8]$_DFF_P_``    +4.309
``u_feeder.g_tile[2].right_inverse[4]$_DFF_P_``   +4.311
``u_feeder.g_tile[0].left_inverse[2]$_DFF_P_``    +4.312
``u_feeder.g_tile[3].right_offset[13]$_DFF_P_``   +4.313
``u_feeder.g_tile[2].right_inverse[17]$_DFF_P_``  +4.313
``u_feeder.g_tile[1].left_slope[4]$_DFF_P_``      +4.313
``u_feeder.g_tile[1].right_inverse[9]$_DFF_P_``   +4.313
``u_feeder.g_tile[2].right_inverse[16]$_DFF_P_``  +4.314
``u_feeder.g_tile[3].right_slope[13]$_DFF_P_``    +4.314
``u_feeder.g_tile[2].right_inverse[10]$_DFF_P_``  +4.315
``u_feeder.g_tile[0].left_inverse[3]$_DFF_P_``    +4.315
``u_feeder.g_tile[2].left_offset[7]$_DFF_P_``     +4.317
``u_feeder.g_tile[1].right_inverse[4]$_DFF_P_``   +4.317
``u_feeder.g_tile[1].left_shift[0]$_DFF_P_``      +4.320
``u_feeder.g_tile[1].right_inverse[0]$_DFF_P_``   +4.320
``u_feeder.g_tile[3].left_inverse[6]$_DFF_P_``    +4.320
``u_feeder.g_tile[0].left_inverse[18]$_DFF_P_``   +4.320
``u_feeder.g_tile[2].right_inverse[2]$_DFF_P_``   +4.322
``u_feeder.g_tile[2].right_inverse[21]$_DFF_P_``  +4.322
``u_feeder.g_tile[2].left_inverse[12]$_DFF_P_``   +4.324
``u_feeder.g_tile[2].right_inverse[14]$_DFF_P_``  +4.324
``u_feeder.g_tile[1].right_inverse[14]$_DFF_P_``  +4.324
``u_feeder.g_tile[3].right_slope[11]$_DFF_P_``    +4.325
``u_feeder.g_tile[2].left_inverse[5]$_DFF_P_``    +4.329
``u_feeder.g_tile[3].left_offset[12]$_DFF_P_``    +4.330
``u_feeder.g_tile[1].right_slope[13]$_DFF_P_``    +4.330
``u_feeder.g_tile[2].left_inverse[18]$_DFF_P_``   +4.330
``u_feeder.g_tile[1].left_inverse[12]$_DFF_P_``   +4.330
``u_feeder.g_tile[2].left_inverse[1]$_DFF_P_``    +4.333
``u_feeder.g_tile[2].left_inverse[3]$_DFF_P_``    +4.333
``u_feeder.g_tile[3].left_slope[15]$_DFF_P_``     +4.336
``u_feeder.g_tile[2].left_inverse[0]$_DFF_P_``    +4.337
``u_feeder.g_tile[0].left_inverse[4]$_DFF_P_``    +4.338
``u_feeder.g_tile[0].left_inverse[13]$_DFF_P_``   +4.339
``u_feeder.g_tile[3].right_inverse[16]$_DFF_P_``  +4.341
``u_feeder.g_tile[1].left_inverse[15]$_DFF_P_``   +4.341
``u_feeder.g_tile[3].right_inverse[3]$_DFF_P_``   +4.342
``u_feeder.g_tile[1].left_inverse[18]$_DFF_P_``   +4.343
``u_feeder.g_tile[1].left_slope[10]$_DFF_P_``     +4.345
``u_feeder.g_tile[1].left_inverse[10]$_DFF_P_``   +4.346
``u_feeder.g_tile[2].left_inverse[13]$_DFF_P_``   +4.347
``u_feeder.g_tile[3].left_slope[14]$_DFF_P_``     +4.348
``u_feeder.g_tile[1].right_inverse[2]$_DFF_P_``   +4.348
``u_feeder.g_tile[2].left_inverse[4]$_DFF_P_``    +4.350
``u_feeder.g_tile[2].left_inverse[6]$_DFF_P_``    +4.353
``u_feeder.g_tile[3].left_inverse[3]$_DFF_P_``    +4.354
``u_feeder.g_tile[2].left_inverse[7]$_DFF_P_``    +4.355
``u_feeder.g_tile[2].left_slope[10]$_DFF_P_``     +4.355
``u_feeder.g_tile[1].left_inverse[22]$_DFF_P_``   +4.356
``u_feeder.g_tile[0].left_inverse[22]$_DFF_P_``   +4.357
``u_feeder.g_tile[1].left_slope[13]$_DFF_P_``     +4.358
``u_feeder.g_tile[1].left_slope[14]$_DFF_P_``     +4.359
``u_feeder.g_tile[2].left_slope[4]$_DFF_P_``      +4.361
``u_feeder.g_tile[1].left_offset[7]$_DFF_P_``     +4.362
``u_feeder.g_tile[1].left_inverse[3]$_DFF_P_``    +4.363
``u_feeder.g_tile[2].left_shift[3]$_DFF_P_``      +4.364
``u_feeder.g_tile[0].left_inverse[15]$_DFF_P_``   +4.365
``u_feeder.g_tile[1].left_inverse[5]$_DFF_P_``    +4.366
``u_feeder.g_tile[0].left_inverse[11]$_DFF_P_``   +4.370
``u_feeder.g_tile[1].left_inverse[7]$_DFF_P_``    +4.370
``u_feeder.g_tile[2].left_shift[1]$_DFF_P_``      +4.371
``u_feeder.g_tile[2].left_inverse[11]$_DFF_P_``   +4.372
``u_feeder.g_tile[2].left_inverse[22]$_DFF_P_``   +4.374
``u_feeder.g_tile[1].left_inverse[4]$_DFF_P_``    +4.375
``u_feeder.g_tile[2].left_inverse[10]$_DFF_P_``   +4.378
``u_feeder.g_tile[2].left_shift[0]$_DFF_P_``      +4.378
``u_feeder.g_tile[3].left_shift[2]$_DFF_P_``      +4.382
``u_feeder.g_tile[2].left_inverse[2]$_DFF_P_``    +4.388
``u_feeder.g_tile[3].left_slope[10]$_DFF_P_``     +4.394
``u_feeder.g_tile[2].left_inverse[15]$_DFF_P_``   +4.401
``u_feeder.g_tile[1].left_inverse[2]$_DFF_P_``    +4.404
``u_feeder.g_tile[3].left_inverse[15]$_DFF_P_``   +4.412
``u_feeder.g_tile[1].left_inverse[11]$_DFF_P_``   +4.419
``u_feeder.g_tile[1].left_inverse[0]$_DFF_P_``    +4.431
================================================  ===========
