Routed slack of the row-setup candidates of palmira_rast_160
============================================================

This record is written by ``scripts/clone_record.tcl`` (``make clone-record``)
from the final netlist and slow-corner parasitics of the whole sign-off
run tile160-r17 and top160-r17, in func mode. It lists every register that the row clone
stage looked at (``u_feeder.g_tile*``) with its worst setup
slack through its output, as the stage reads slack on the placement.

Of 704 candidates, 0 have less routed slack than the stage's threshold of
0.25 ns; the least is +1.550 ns.

================================================  ===========
Register                                          Slack (ns)
================================================  ===========
``u_feeder.g_tile[0].entry_data[6]$_DFF_P_``      +1.550
``u_feeder.g_tile[0].left_inverse[4]$_DFF_P_``    +1.659
``u_feeder.g_tile[0].left_inverse[16]$_DFF_P_``   +1.793
``u_feeder.g_tile[0].right_inverse[2]$_DFF_P_``   +1.837
``u_feeder.g_tile[3].right_offset[25]$_DFF_P_``   +2.480
``u_feeder.g_tile[3].left_offset[18]$_DFF_P_``    +2.573
``u_feeder.g_tile[3].addr[5]$_DFF_P_``            +3.188
``u_feeder.g_tile[3].addr[2]$_DFF_P_``            +3.256
``u_feeder.g_tile[3].addr[1]$_DFF_P_``            +3.320
``u_feeder.g_tile[0].addr[2]$_DFF_P_``            +3.347
``u_feeder.g_tile[3].right_offset[24]$_DFF_P_``   +3.441
``u_feeder.g_tile[0].kind[0]$_DFF_P_``            +3.458
``u_feeder.g_tile[0].height[5]$_DFF_P_``          +3.473
``u_feeder.g_tile[3].right_inverse[3]$_DFF_P_``   +3.494
``u_feeder.g_tile[3].right_inverse[6]$_DFF_P_``   +3.544
``u_feeder.g_tile[3].right_slope[6]$_DFF_P_``     +3.558
``u_feeder.g_tile[0].entry_data[0]$_DFF_P_``      +3.564
``u_feeder.g_tile[1].height[5]$_DFF_P_``          +3.574
``u_feeder.g_tile[0].right_slope[2]$_DFF_P_``     +3.582
``u_feeder.g_tile[3].addr[4]$_DFF_P_``            +3.599
``u_feeder.g_tile[1].addr[2]$_DFF_P_``            +3.600
``u_feeder.g_tile[2].addr[2]$_DFF_P_``            +3.606
``u_feeder.g_tile[0].height[7]$_DFF_P_``          +3.609
``u_feeder.g_tile[3].right_shift[1]$_DFF_P_``     +3.609
``u_feeder.g_tile[2].addr[6]$_DFF_P_``            +3.610
``u_feeder.g_tile[1].addr[6]$_DFF_P_``            +3.614
``u_feeder.g_tile[3].right_inverse[8]$_DFF_P_``   +3.614
``u_feeder.g_tile[3].addr[6]$_DFF_P_``            +3.617
``u_feeder.g_tile[3].height[5]$_DFF_P_``          +3.623
``u_feeder.g_tile[3].right_inverse[2]$_DFF_P_``   +3.626
``u_feeder.g_tile[3].right_inverse[1]$_DFF_P_``   +3.628
``u_feeder.g_tile[3].right_inverse[9]$_DFF_P_``   +3.629
``u_feeder.g_tile[1].addr[4]$_DFF_P_``            +3.632
``u_feeder.g_tile[0].left_offset[0]$_DFF_P_``     +3.633
``u_feeder.g_tile[3].right_slope[8]$_DFF_P_``     +3.634
``u_feeder.g_tile[2].height[5]$_DFF_P_``          +3.636
``u_feeder.g_tile[0].addr[6]$_DFF_P_``            +3.641
``u_feeder.g_tile[2].addr[4]$_DFF_P_``            +3.645
``u_feeder.g_tile[3].right_inverse[5]$_DFF_P_``   +3.654
``u_feeder.g_tile[0].addr[4]$_DFF_P_``            +3.659
``u_feeder.g_tile[0].entry_data[1]$_DFF_P_``      +3.661
``u_feeder.g_tile[1].addr[5]$_DFF_P_``            +3.662
``u_feeder.g_tile[2].addr[5]$_DFF_P_``            +3.669
``u_feeder.g_tile[3].left_inverse[20]$_DFF_P_``   +3.672
``u_feeder.g_tile[3].left_shift[1]$_DFF_P_``      +3.674
``u_feeder.g_tile[3].left_inverse[22]$_DFF_P_``   +3.681
``u_feeder.g_tile[0].right_slope[8]$_DFF_P_``     +3.682
``u_feeder.g_tile[0].right_slope[15]$_DFF_P_``    +3.685
``u_feeder.g_tile[0].right_shift[1]$_DFF_P_``     +3.687
``u_feeder.g_tile[3].right_inverse[10]$_DFF_P_``  +3.699
``u_feeder.g_tile[0].addr[5]$_DFF_P_``            +3.701
``u_feeder.g_tile[3].left_inverse[4]$_DFF_P_``    +3.718
``u_feeder.g_tile[3].left_inverse[7]$_DFF_P_``    +3.731
``u_feeder.g_tile[0].right_slope[7]$_DFF_P_``     +3.733
``u_feeder.g_tile[3].right_inverse[11]$_DFF_P_``  +3.733
``u_feeder.g_tile[3].left_inverse[21]$_DFF_P_``   +3.735
``u_feeder.g_tile[3].right_inverse[13]$_DFF_P_``  +3.743
``u_feeder.g_tile[3].left_inverse[13]$_DFF_P_``   +3.743
``u_feeder.g_tile[3].left_inverse[1]$_DFF_P_``    +3.747
``u_feeder.g_tile[0].kind[1]$_DFF_P_``            +3.759
``u_feeder.g_tile[0].height[3]$_DFF_P_``          +3.761
``u_feeder.g_tile[0].addr[0]$_DFF_P_``            +3.765
``u_feeder.g_tile[0].tag[5]$_DFF_P_``             +3.771
``u_feeder.g_tile[0].left_slope[5]$_DFF_P_``      +3.778
``u_feeder.g_tile[0].addr[3]$_DFF_P_``            +3.788
``u_feeder.g_tile[3].right_inverse[15]$_DFF_P_``  +3.811
``u_feeder.g_tile[3].left_inverse[11]$_DFF_P_``   +3.816
``u_feeder.g_tile[3].height[6]$_DFF_P_``          +3.823
``u_feeder.g_tile[0].left_slope[8]$_DFF_P_``      +3.823
``u_feeder.g_tile[3].command_bank$_DFF_P_``       +3.827
``u_feeder.g_tile[3].hold$_DFF_P_``               +3.832
``u_feeder.g_tile[3].right_slope[1]$_DFF_P_``     +3.833
``u_feeder.g_tile[1].tag[0]$_DFF_P_``             +3.836
``u_feeder.g_tile[1].addr[7]$_DFF_P_``            +3.842
``u_feeder.g_tile[3].tag[4]$_DFF_P_``             +3.843
``u_feeder.g_tile[3].right_slope[15]$_DFF_P_``    +3.843
``u_feeder.g_tile[3].tag[0]$_DFF_P_``             +3.844
``u_feeder.g_tile[1].tag[5]$_DFF_P_``             +3.844
``u_feeder.g_tile[2].tag[5]$_DFF_P_``             +3.846
``u_feeder.g_tile[2].addr[7]$_DFF_P_``            +3.847
``u_feeder.g_tile[3].addr[7]$_DFF_P_``            +3.847
``u_feeder.g_tile[3].entry_data[3]$_DFF_P_``      +3.849
``u_feeder.g_tile[2].entry_data[3]$_DFF_P_``      +3.852
``u_feeder.g_tile[3].tag[5]$_DFF_P_``             +3.853
``u_feeder.g_tile[0].addr[7]$_DFF_P_``            +3.853
``u_feeder.g_tile[2].tag[0]$_DFF_P_``             +3.854
``u_feeder.g_tile[3].right_offset[26]$_DFF_P_``   +3.863
``u_feeder.g_tile[3].height[4]$_DFF_P_``          +3.864
``u_feeder.g_tile[2].kind[1]$_DFF_P_``            +3.869
``u_feeder.g_tile[3].left_offset[24]$_DFF_P_``    +3.871
``u_feeder.g_tile[2].hold$_DFF_P_``               +3.871
``u_feeder.g_tile[0].right_offset[26]$_DFF_P_``   +3.872
``u_feeder.g_tile[1].addr[3]$_DFF_P_``            +3.874
``u_feeder.g_tile[3].tag[2]$_DFF_P_``             +3.875
``u_feeder.g_tile[1].entry_data[1]$_DFF_P_``      +3.876
``u_feeder.g_tile[0].right_offset[7]$_DFF_P_``    +3.877
``u_feeder.g_tile[3].right_slope[7]$_DFF_P_``     +3.878
``u_feeder.g_tile[1].entry_data[3]$_DFF_P_``      +3.878
``u_feeder.g_tile[2].addr[3]$_DFF_P_``            +3.881
``u_feeder.g_tile[0].entry_data[3]$_DFF_P_``      +3.881
``u_feeder.g_tile[0].tag[0]$_DFF_P_``             +3.884
``u_feeder.g_tile[2].add$_DFF_P_``                +3.891
``u_feeder.g_tile[1].hold$_DFF_P_``               +3.891
``u_feeder.g_tile[0].tag[2]$_DFF_P_``             +3.893
``u_feeder.g_tile[0].right_offset[24]$_DFF_P_``   +3.895
``u_feeder.g_tile[0].hold$_DFF_P_``               +3.895
``u_feeder.g_tile[1].tag[2]$_DFF_P_``             +3.900
``u_feeder.g_tile[1].kind[1]$_DFF_P_``            +3.902
``u_feeder.g_tile[0].add$_DFF_P_``                +3.904
``u_feeder.g_tile[1].kind[0]$_DFF_P_``            +3.905
``u_feeder.g_tile[3].addr[3]$_DFF_P_``            +3.906
``u_feeder.g_tile[3].right_slope[2]$_DFF_P_``     +3.909
``u_feeder.g_tile[2].tag[2]$_DFF_P_``             +3.910
``u_feeder.g_tile[3].add$_DFF_P_``                +3.910
``u_feeder.g_tile[0].height[0]$_DFF_P_``          +3.910
``u_feeder.g_tile[3].right_slope[10]$_DFF_P_``    +3.912
``u_feeder.g_tile[3].right_slope[5]$_DFF_P_``     +3.914
``u_feeder.g_tile[3].kind[1]$_DFF_P_``            +3.915
``u_feeder.g_tile[0].left_inverse[14]$_DFF_P_``   +3.915
``u_feeder.g_tile[3].right_offset[17]$_DFF_P_``   +3.918
``u_feeder.g_tile[1].add$_DFF_P_``                +3.919
``u_feeder.g_tile[0].left_slope[9]$_DFF_P_``      +3.921
``u_feeder.g_tile[0].right_offset[25]$_DFF_P_``   +3.921
``u_feeder.g_tile[0].entry_data[7]$_DFF_P_``      +3.924
``u_feeder.g_tile[1].entry_data[7]$_DFF_P_``      +3.925
``u_feeder.g_tile[2].tag[4]$_DFF_P_``             +3.931
``u_feeder.g_tile[3].kind[0]$_DFF_P_``            +3.932
``u_feeder.g_tile[2].kind[0]$_DFF_P_``            +3.933
``u_feeder.g_tile[1].addr[1]$_DFF_P_``            +3.934
``u_feeder.g_tile[1].right_offset[26]$_DFF_P_``   +3.935
``u_feeder.g_tile[0].right_slope[11]$_DFF_P_``    +3.936
``u_feeder.g_tile[2].entry_data[7]$_DFF_P_``      +3.938
``u_feeder.g_tile[0].right_slope[10]$_DFF_P_``    +3.938
``u_feeder.g_tile[1].right_offset[1]$_DFF_P_``    +3.939
``u_feeder.g_tile[1].command_bank$_DFF_P_``       +3.941
``u_feeder.g_tile[0].command_bank$_DFF_P_``       +3.943
``u_feeder.g_tile[1].tag[4]$_DFF_P_``             +3.944
``u_feeder.g_tile[0].tag[4]$_DFF_P_``             +3.947
``u_feeder.g_tile[2].right_offset[1]$_DFF_P_``    +3.952
``u_feeder.g_tile[1].height[4]$_DFF_P_``          +3.953
``u_feeder.g_tile[1].height[3]$_DFF_P_``          +3.954
``u_feeder.g_tile[3].entry_data[7]$_DFF_P_``      +3.955
``u_feeder.g_tile[1].entry_data[2]$_DFF_P_``      +3.955
``u_feeder.g_tile[1].left_offset[13]$_DFF_P_``    +3.955
``u_feeder.g_tile[0].height[8]$_DFF_P_``          +3.957
``u_feeder.g_tile[2].addr[1]$_DFF_P_``            +3.961
``u_feeder.g_tile[2].right_offset[0]$_DFF_P_``    +3.962
``u_feeder.g_tile[0].right_offset[13]$_DFF_P_``   +3.963
``u_feeder.g_tile[2].command_bank$_DFF_P_``       +3.963
``u_feeder.g_tile[2].height[4]$_DFF_P_``          +3.964
``u_feeder.g_tile[3].right_slope[12]$_DFF_P_``    +3.966
``u_feeder.g_tile[0].addr[1]$_DFF_P_``            +3.966
``u_feeder.g_tile[3].left_inverse[12]$_DFF_P_``   +3.973
``u_feeder.g_tile[0].tag[3]$_DFF_P_``             +3.975
``u_feeder.g_tile[2].right_offset[25]$_DFF_P_``   +3.975
``u_feeder.g_tile[1].height[0]$_DFF_P_``          +3.978
``u_feeder.g_tile[2].right_offset[26]$_DFF_P_``   +3.981
``u_feeder.g_tile[2].entry_data[2]$_DFF_P_``      +3.981
``u_feeder.g_tile[0].height[4]$_DFF_P_``          +3.984
``u_feeder.g_tile[0].right_inverse[1]$_DFF_P_``   +3.986
``u_feeder.g_tile[3].left_shift[2]$_DFF_P_``      +3.987
``u_feeder.g_tile[0].right_slope[13]$_DFF_P_``    +3.990
``u_feeder.g_tile[1].height[1]$_DFF_P_``          +3.994
``u_feeder.g_tile[1].right_offset[25]$_DFF_P_``   +3.995
``u_feeder.g_tile[3].entry_data[6]$_DFF_P_``      +3.995
``u_feeder.g_tile[0].entry_data[4]$_DFF_P_``      +3.996
``u_feeder.g_tile[3].height[1]$_DFF_P_``          +3.997
``u_feeder.g_tile[3].right_offset[4]$_DFF_P_``    +3.999
``u_feeder.g_tile[0].left_slope[1]$_DFF_P_``      +4.004
``u_feeder.g_tile[2].height[1]$_DFF_P_``          +4.005
``u_feeder.g_tile[2].entry_data[1]$_DFF_P_``      +4.006
``u_feeder.g_tile[3].entry_data[1]$_DFF_P_``      +4.007
``u_feeder.g_tile[0].right_inverse[8]$_DFF_P_``   +4.012
``u_feeder.g_tile[3].left_slope[12]$_DFF_P_``     +4.013
``u_feeder.g_tile[2].left_offset[13]$_DFF_P_``    +4.013
``u_feeder.g_tile[0].entry_data[2]$_DFF_P_``      +4.014
``u_feeder.g_tile[2].height[3]$_DFF_P_``          +4.014
``u_feeder.g_tile[3].right_offset[2]$_DFF_P_``    +4.015
``u_feeder.g_tile[1].right_offset[24]$_DFF_P_``   +4.015
``u_feeder.g_tile[0].right_offset[3]$_DFF_P_``    +4.015
``u_feeder.g_tile[3].tag[1]$_DFF_P_``             +4.017
``u_feeder.g_tile[3].right_inverse[14]$_DFF_P_``  +4.018
``u_feeder.g_tile[2].height[0]$_DFF_P_``          +4.019
``u_feeder.g_tile[3].right_offset[14]$_DFF_P_``   +4.019
``u_feeder.g_tile[0].right_inverse[11]$_DFF_P_``  +4.021
``u_feeder.g_tile[3].right_offset[1]$_DFF_P_``    +4.021
``u_feeder.g_tile[3].addr[0]$_DFF_P_``            +4.023
``u_feeder.g_tile[0].right_slope[5]$_DFF_P_``     +4.023
``u_feeder.g_tile[3].entry_data[2]$_DFF_P_``      +4.026
``u_feeder.g_tile[2].entry_data[6]$_DFF_P_``      +4.026
``u_feeder.g_tile[3].right_slope[3]$_DFF_P_``     +4.029
``u_feeder.g_tile[3].right_offset[3]$_DFF_P_``    +4.029
``u_feeder.g_tile[0].entry_data[5]$_DFF_P_``      +4.030
``u_feeder.g_tile[0].right_inverse[21]$_DFF_P_``  +4.031
``u_feeder.g_tile[1].right_offset[3]$_DFF_P_``    +4.033
``u_feeder.g_tile[3].left_offset[13]$_DFF_P_``    +4.034
``u_feeder.g_tile[0].left_slope[11]$_DFF_P_``     +4.035
``u_feeder.g_tile[2].right_offset[24]$_DFF_P_``   +4.037
``u_feeder.g_tile[3].right_offset[0]$_DFF_P_``    +4.037
``u_feeder.g_tile[2].left_offset[15]$_DFF_P_``    +4.037
``u_feeder.g_tile[1].entry_data[5]$_DFF_P_``      +4.037
``u_feeder.g_tile[2].right_offset[3]$_DFF_P_``    +4.038
``u_feeder.g_tile[3].entry_data[5]$_DFF_P_``      +4.039
``u_feeder.g_tile[2].addr[0]$_DFF_P_``            +4.040
``u_feeder.g_tile[2].right_offset[4]$_DFF_P_``    +4.040
``u_feeder.g_tile[3].height[0]$_DFF_P_``          +4.041
``u_feeder.g_tile[3].height[2]$_DFF_P_``          +4.043
``u_feeder.g_tile[0].right_slope[14]$_DFF_P_``    +4.043
``u_feeder.g_tile[3].entry_data[0]$_DFF_P_``      +4.044
``u_feeder.g_tile[0].height[1]$_DFF_P_``          +4.044
``u_feeder.g_tile[0].right_inverse[9]$_DFF_P_``   +4.046
``u_feeder.g_tile[3].left_offset[16]$_DFF_P_``    +4.047
``u_feeder.g_tile[0].right_offset[1]$_DFF_P_``    +4.047
``u_feeder.g_tile[2].entry_data[5]$_DFF_P_``      +4.049
``u_feeder.g_tile[1].right_offset[0]$_DFF_P_``    +4.049
``u_feeder.g_tile[1].right_shift[1]$_DFF_P_``     +4.053
``u_feeder.g_tile[3].left_slope[11]$_DFF_P_``     +4.054
``u_feeder.g_tile[1].left_offset[18]$_DFF_P_``    +4.055
``u_feeder.g_tile[1].entry_data[0]$_DFF_P_``      +4.056
``u_feeder.g_tile[2].left_slope[12]$_DFF_P_``     +4.057
``u_feeder.g_tile[1].tag[1]$_DFF_P_``             +4.058
``u_feeder.g_tile[2].right_offset[2]$_DFF_P_``    +4.058
``u_feeder.g_tile[2].left_offset[18]$_DFF_P_``    +4.059
``u_feeder.g_tile[0].right_shift[0]$_DFF_P_``     +4.059
``u_feeder.g_tile[3].height[3]$_DFF_P_``          +4.060
``u_feeder.g_tile[0].left_offset[16]$_DFF_P_``    +4.060
``u_feeder.g_tile[0].right_offset[0]$_DFF_P_``    +4.064
``u_feeder.g_tile[0].right_inverse[17]$_DFF_P_``  +4.066
``u_feeder.g_tile[0].left_offset[18]$_DFF_P_``    +4.069
``u_feeder.g_tile[2].right_offset[6]$_DFF_P_``    +4.070
``u_feeder.g_tile[2].right_slope[0]$_DFF_P_``     +4.071
``u_feeder.g_tile[3].left_offset[15]$_DFF_P_``    +4.071
``u_feeder.g_tile[3].left_slope[4]$_DFF_P_``      +4.071
``u_feeder.g_tile[1].addr[0]$_DFF_P_``            +4.072
``u_feeder.g_tile[2].right_slope[3]$_DFF_P_``     +4.072
``u_feeder.g_tile[1].right_offset[7]$_DFF_P_``    +4.073
``u_feeder.g_tile[0].right_slope[12]$_DFF_P_``    +4.073
``u_feeder.g_tile[0].left_offset[13]$_DFF_P_``    +4.074
``u_feeder.g_tile[2].tag[3]$_DFF_P_``             +4.074
``u_feeder.g_tile[2].right_offset[8]$_DFF_P_``    +4.074
``u_feeder.g_tile[1].right_offset[9]$_DFF_P_``    +4.075
``u_feeder.g_tile[1].right_offset[22]$_DFF_P_``   +4.075
``u_feeder.g_tile[0].left_offset[25]$_DFF_P_``    +4.075
``u_feeder.g_tile[0].left_slope[2]$_DFF_P_``      +4.078
``u_feeder.g_tile[1].left_slope[12]$_DFF_P_``     +4.078
``u_feeder.g_tile[2].tag[1]$_DFF_P_``             +4.081
``u_feeder.g_tile[1].entry_data[6]$_DFF_P_``      +4.081
``u_feeder.g_tile[0].right_offset[21]$_DFF_P_``   +4.082
``u_feeder.g_tile[1].right_offset[10]$_DFF_P_``   +4.082
``u_feeder.g_tile[1].entry_data[4]$_DFF_P_``      +4.084
``u_feeder.g_tile[3].left_offset[26]$_DFF_P_``    +4.084
``u_feeder.g_tile[3].right_shift[3]$_DFF_P_``     +4.085
``u_feeder.g_tile[1].left_inverse[14]$_DFF_P_``   +4.085
``u_feeder.g_tile[1].tag[3]$_DFF_P_``             +4.086
``u_feeder.g_tile[3].right_offset[12]$_DFF_P_``   +4.087
``u_feeder.g_tile[1].right_offset[15]$_DFF_P_``   +4.088
``u_feeder.g_tile[1].right_offset[6]$_DFF_P_``    +4.088
``u_feeder.g_tile[0].right_inverse[12]$_DFF_P_``  +4.089
``u_feeder.g_tile[0].tag[1]$_DFF_P_``             +4.090
``u_feeder.g_tile[2].entry_data[0]$_DFF_P_``      +4.090
``u_feeder.g_tile[3].right_offset[10]$_DFF_P_``   +4.091
``u_feeder.g_tile[0].right_inverse[18]$_DFF_P_``  +4.091
``u_feeder.g_tile[3].left_inverse[14]$_DFF_P_``   +4.091
``u_feeder.g_tile[0].left_slope[12]$_DFF_P_``     +4.091
``u_feeder.g_tile[0].left_offset[24]$_DFF_P_``    +4.092
``u_feeder.g_tile[2].right_offset[7]$_DFF_P_``    +4.093
``u_feeder.g_tile[1].right_offset[4]$_DFF_P_``    +4.093
``u_feeder.g_tile[0].right_offset[6]$_DFF_P_``    +4.093
``u_feeder.g_tile[1].right_offset[17]$_DFF_P_``   +4.094
``u_feeder.g_tile[2].entry_data[4]$_DFF_P_``      +4.095
``u_feeder.g_tile[1].left_offset[24]$_DFF_P_``    +4.096
``u_feeder.g_tile[3].right_inverse[22]$_DFF_P_``  +4.096
``u_feeder.g_tile[1].right_slope[10]$_DFF_P_``    +4.097
``u_feeder.g_tile[1].right_slope[0]$_DFF_P_``     +4.098
``u_feeder.g_tile[1].right_offset[2]$_DFF_P_``    +4.098
``u_feeder.g_tile[3].entry_data[4]$_DFF_P_``      +4.098
``u_feeder.g_tile[0].right_inverse[16]$_DFF_P_``  +4.099
``u_feeder.g_tile[1].right_slope[14]$_DFF_P_``    +4.100
``u_feeder.g_tile[3].right_slope[9]$_DFF_P_``     +4.100
``u_feeder.g_tile[0].right_offset[23]$_DFF_P_``   +4.100
``u_feeder.g_tile[2].right_slope[15]$_DFF_P_``    +4.101
``u_feeder.g_tile[2].right_offset[18]$_DFF_P_``   +4.101
``u_feeder.g_tile[2].right_slope[6]$_DFF_P_``     +4.101
``u_feeder.g_tile[1].left_inverse[6]$_DFF_P_``    +4.103
``u_feeder.g_tile[1].right_slope[11]$_DFF_P_``    +4.104
``u_feeder.g_tile[1].right_offset[16]$_DFF_P_``   +4.106
``u_feeder.g_tile[2].right_offset[5]$_DFF_P_``    +4.106
``u_feeder.g_tile[0].left_slope[7]$_DFF_P_``      +4.106
``u_feeder.g_tile[3].right_offset[6]$_DFF_P_``    +4.106
``u_feeder.g_tile[0].right_shift[2]$_DFF_P_``     +4.107
``u_feeder.g_tile[1].right_offset[18]$_DFF_P_``   +4.107
``u_feeder.g_tile[1].right_offset[14]$_DFF_P_``   +4.108
``u_feeder.g_tile[2].right_offset[14]$_DFF_P_``   +4.109
``u_feeder.g_tile[0].right_offset[18]$_DFF_P_``   +4.110
``u_feeder.g_tile[2].right_offset[22]$_DFF_P_``   +4.112
``u_feeder.g_tile[3].tag[3]$_DFF_P_``             +4.112
``u_feeder.g_tile[1].left_slope[9]$_DFF_P_``      +4.114
``u_feeder.g_tile[1].right_inverse[12]$_DFF_P_``  +4.114
``u_feeder.g_tile[1].height[8]$_DFF_P_``          +4.116
``u_feeder.g_tile[2].right_offset[21]$_DFF_P_``   +4.116
``u_feeder.g_tile[2].left_offset[24]$_DFF_P_``    +4.117
``u_feeder.g_tile[2].left_offset[16]$_DFF_P_``    +4.117
``u_feeder.g_tile[1].right_offset[8]$_DFF_P_``    +4.118
``u_feeder.g_tile[1].right_offset[5]$_DFF_P_``    +4.118
``u_feeder.g_tile[2].right_slope[10]$_DFF_P_``    +4.119
``u_feeder.g_tile[1].right_slope[8]$_DFF_P_``     +4.120
``u_feeder.g_tile[1].right_slope[3]$_DFF_P_``     +4.120
``u_feeder.g_tile[1].right_offset[21]$_DFF_P_``   +4.122
``u_feeder.g_tile[1].right_slope[7]$_DFF_P_``     +4.123
``u_feeder.g_tile[1].right_slope[6]$_DFF_P_``     +4.123
``u_feeder.g_tile[0].left_shift[1]$_DFF_P_``      +4.123
``u_feeder.g_tile[2].right_slope[14]$_DFF_P_``    +4.123
``u_feeder.g_tile[2].right_offset[13]$_DFF_P_``   +4.124
``u_feeder.g_tile[3].left_inverse[16]$_DFF_P_``   +4.125
``u_feeder.g_tile[1].left_offset[15]$_DFF_P_``    +4.125
``u_feeder.g_tile[2].right_inverse[22]$_DFF_P_``  +4.125
``u_feeder.g_tile[0].right_offset[17]$_DFF_P_``   +4.126
``u_feeder.g_tile[1].left_offset[14]$_DFF_P_``    +4.126
``u_feeder.g_tile[1].right_offset[13]$_DFF_P_``   +4.127
``u_feeder.g_tile[3].left_offset[2]$_DFF_P_``     +4.128
``u_feeder.g_tile[2].right_slope[11]$_DFF_P_``    +4.128
``u_feeder.g_tile[2].right_offset[9]$_DFF_P_``    +4.128
``u_feeder.g_tile[2].right_offset[20]$_DFF_P_``   +4.129
``u_feeder.g_tile[3].left_offset[21]$_DFF_P_``    +4.129
``u_feeder.g_tile[3].right_inverse[20]$_DFF_P_``  +4.130
``u_feeder.g_tile[0].right_slope[3]$_DFF_P_``     +4.130
``u_feeder.g_tile[2].left_offset[19]$_DFF_P_``    +4.131
``u_feeder.g_tile[3].left_slope[6]$_DFF_P_``      +4.131
``u_feeder.g_tile[2].height[8]$_DFF_P_``          +4.131
``u_feeder.g_tile[0].right_slope[1]$_DFF_P_``     +4.131
``u_feeder.g_tile[3].height[8]$_DFF_P_``          +4.131
``u_feeder.g_tile[2].right_inverse[6]$_DFF_P_``   +4.131
``u_feeder.g_tile[0].left_slope[6]$_DFF_P_``      +4.132
``u_feeder.g_tile[0].right_slope[0]$_DFF_P_``     +4.133
``u_feeder.g_tile[2].right_offset[17]$_DFF_P_``   +4.134
``u_feeder.g_tile[2].left_inverse[14]$_DFF_P_``   +4.134
``u_feeder.g_tile[0].left_slope[13]$_DFF_P_``     +4.136
``u_feeder.g_tile[0].right_offset[5]$_DFF_P_``    +4.136
``u_feeder.g_tile[0].right_slope[6]$_DFF_P_``     +4.138
``u_feeder.g_tile[3].left_offset[4]$_DFF_P_``     +4.138
``u_feeder.g_tile[0].right_offset[19]$_DFF_P_``   +4.138
``u_feeder.g_tile[1].right_slope[1]$_DFF_P_``     +4.138
``u_feeder.g_tile[1].height[6]$_DFF_P_``          +4.139
``u_feeder.g_tile[3].right_offset[19]$_DFF_P_``   +4.139
``u_feeder.g_tile[0].right_offset[22]$_DFF_P_``   +4.140
``u_feeder.g_tile[0].left_slope[10]$_DFF_P_``     +4.140
``u_feeder.g_tile[2].right_offset[16]$_DFF_P_``   +4.140
``u_feeder.g_tile[2].left_offset[21]$_DFF_P_``    +4.141
``u_feeder.g_tile[2].right_inverse[12]$_DFF_P_``  +4.142
``u_feeder.g_tile[1].right_inverse[6]$_DFF_P_``   +4.143
``u_feeder.g_tile[3].right_shift[0]$_DFF_P_``     +4.143
``u_feeder.g_tile[0].left_offset[19]$_DFF_P_``    +4.143
``u_feeder.g_tile[2].left_slope[9]$_DFF_P_``      +4.143
``u_feeder.g_tile[0].right_offset[9]$_DFF_P_``    +4.144
``u_feeder.g_tile[3].left_slope[13]$_DFF_P_``     +4.144
``u_feeder.g_tile[2].right_offset[19]$_DFF_P_``   +4.144
``u_feeder.g_tile[1].right_slope[15]$_DFF_P_``    +4.144
``u_feeder.g_tile[1].right_inverse[15]$_DFF_P_``  +4.145
``u_feeder.g_tile[3].left_slope[1]$_DFF_P_``      +4.145
``u_feeder.g_tile[3].right_offset[9]$_DFF_P_``    +4.145
``u_feeder.g_tile[1].left_offset[16]$_DFF_P_``    +4.146
``u_feeder.g_tile[0].right_offset[4]$_DFF_P_``    +4.146
``u_feeder.g_tile[3].right_offset[7]$_DFF_P_``    +4.147
``u_feeder.g_tile[2].right_inverse[7]$_DFF_P_``   +4.147
``u_feeder.g_tile[1].right_shift[0]$_DFF_P_``     +4.148
``u_feeder.g_tile[1].right_slope[5]$_DFF_P_``     +4.149
``u_feeder.g_tile[3].right_offset[16]$_DFF_P_``   +4.149
``u_feeder.g_tile[3].left_slope[5]$_DFF_P_``      +4.149
``u_feeder.g_tile[0].left_offset[20]$_DFF_P_``    +4.149
``u_feeder.g_tile[2].right_slope[5]$_DFF_P_``     +4.152
``u_feeder.g_tile[2].right_slope[2]$_DFF_P_``     +4.152
``u_feeder.g_tile[3].right_shift[2]$_DFF_P_``     +4.152
``u_feeder.g_tile[1].right_inverse[13]$_DFF_P_``  +4.152
``u_feeder.g_tile[3].right_inverse[0]$_DFF_P_``   +4.152
``u_feeder.g_tile[0].right_offset[15]$_DFF_P_``   +4.152
``u_feeder.g_tile[2].height[2]$_DFF_P_``          +4.153
``u_feeder.g_tile[2].left_offset[20]$_DFF_P_``    +4.153
``u_feeder.g_tile[1].right_slope[9]$_DFF_P_``     +4.153
``u_feeder.g_tile[0].right_inverse[13]$_DFF_P_``  +4.155
``u_feeder.g_tile[1].right_inverse[11]$_DFF_P_``  +4.156
``u_feeder.g_tile[3].right_inverse[19]$_DFF_P_``  +4.156
``u_feeder.g_tile[2].right_inverse[13]$_DFF_P_``  +4.156
``u_feeder.g_tile[0].right_inverse[22]$_DFF_P_``  +4.156
``u_feeder.g_tile[1].left_inverse[0]$_DFF_P_``    +4.157
``u_feeder.g_tile[2].right_inverse[3]$_DFF_P_``   +4.157
``u_feeder.g_tile[1].right_slope[2]$_DFF_P_``     +4.157
``u_feeder.g_tile[1].height[2]$_DFF_P_``          +4.157
``u_feeder.g_tile[1].right_inverse[20]$_DFF_P_``  +4.158
``u_feeder.g_tile[3].right_offset[8]$_DFF_P_``    +4.158
``u_feeder.g_tile[2].right_slope[1]$_DFF_P_``     +4.158
``u_feeder.g_tile[2].right_shift[1]$_DFF_P_``     +4.159
``u_feeder.g_tile[0].right_offset[14]$_DFF_P_``   +4.159
``u_feeder.g_tile[3].left_inverse[8]$_DFF_P_``    +4.160
``u_feeder.g_tile[2].right_inverse[20]$_DFF_P_``  +4.160
``u_feeder.g_tile[0].right_offset[16]$_DFF_P_``   +4.161
``u_feeder.g_tile[3].right_offset[18]$_DFF_P_``   +4.162
``u_feeder.g_tile[0].left_offset[15]$_DFF_P_``    +4.163
``u_feeder.g_tile[3].right_slope[14]$_DFF_P_``    +4.163
``u_feeder.g_tile[0].right_offset[8]$_DFF_P_``    +4.164
``u_feeder.g_tile[2].right_shift[3]$_DFF_P_``     +4.165
``u_feeder.g_tile[2].right_offset[12]$_DFF_P_``   +4.165
``u_feeder.g_tile[3].right_slope[0]$_DFF_P_``     +4.165
``u_feeder.g_tile[0].left_offset[8]$_DFF_P_``     +4.165
``u_feeder.g_tile[0].right_offset[2]$_DFF_P_``    +4.165
``u_feeder.g_tile[0].right_slope[9]$_DFF_P_``     +4.165
``u_feeder.g_tile[2].height[7]$_DFF_P_``          +4.165
``u_feeder.g_tile[0].right_inverse[20]$_DFF_P_``  +4.166
``u_feeder.g_tile[2].right_offset[23]$_DFF_P_``   +4.166
``u_feeder.g_tile[0].left_slope[14]$_DFF_P_``     +4.166
``u_feeder.g_tile[2].right_slope[13]$_DFF_P_``    +4.166
``u_feeder.g_tile[0].height[6]$_DFF_P_``          +4.166
``u_feeder.g_tile[2].left_offset[0]$_DFF_P_``     +4.167
``u_feeder.g_tile[1].right_inverse[22]$_DFF_P_``  +4.167
``u_feeder.g_tile[0].right_inverse[6]$_DFF_P_``   +4.168
``u_feeder.g_tile[0].right_shift[3]$_DFF_P_``     +4.168
``u_feeder.g_tile[3].left_slope[9]$_DFF_P_``      +4.168
``u_feeder.g_tile[1].left_offset[20]$_DFF_P_``    +4.169
``u_feeder.g_tile[3].left_offset[22]$_DFF_P_``    +4.170
``u_feeder.g_tile[1].right_offset[11]$_DFF_P_``   +4.171
``u_feeder.g_tile[2].right_offset[15]$_DFF_P_``   +4.172
``u_feeder.g_tile[2].left_offset[25]$_DFF_P_``    +4.173
``u_feeder.g_tile[3].left_offset[20]$_DFF_P_``    +4.173
``u_feeder.g_tile[1].left_offset[17]$_DFF_P_``    +4.173
``u_feeder.g_tile[1].left_offset[5]$_DFF_P_``     +4.174
``u_feeder.g_tile[1].right_slope[13]$_DFF_P_``    +4.174
``u_feeder.g_tile[1].left_offset[1]$_DFF_P_``     +4.175
``u_feeder.g_tile[3].right_offset[22]$_DFF_P_``   +4.175
``u_feeder.g_tile[3].height[7]$_DFF_P_``          +4.175
``u_feeder.g_tile[1].right_offset[23]$_DFF_P_``   +4.175
``u_feeder.g_tile[2].left_inverse[9]$_DFF_P_``    +4.175
``u_feeder.g_tile[1].right_inverse[7]$_DFF_P_``   +4.175
``u_feeder.g_tile[1].height[7]$_DFF_P_``          +4.176
``u_feeder.g_tile[1].left_offset[4]$_DFF_P_``     +4.176
``u_feeder.g_tile[0].right_offset[20]$_DFF_P_``   +4.177
``u_feeder.g_tile[1].left_slope[8]$_DFF_P_``      +4.177
``u_feeder.g_tile[2].height[6]$_DFF_P_``          +4.179
``u_feeder.g_tile[1].right_offset[12]$_DFF_P_``   +4.179
``u_feeder.g_tile[0].right_inverse[0]$_DFF_P_``   +4.179
``u_feeder.g_tile[3].right_inverse[21]$_DFF_P_``  +4.179
``u_feeder.g_tile[2].right_slope[4]$_DFF_P_``     +4.180
``u_feeder.g_tile[2].right_shift[2]$_DFF_P_``     +4.180
``u_feeder.g_tile[1].right_inverse[21]$_DFF_P_``  +4.181
``u_feeder.g_tile[2].left_offset[14]$_DFF_P_``    +4.181
``u_feeder.g_tile[0].left_inverse[11]$_DFF_P_``   +4.181
``u_feeder.g_tile[3].left_offset[19]$_DFF_P_``    +4.181
``u_feeder.g_tile[1].left_offset[25]$_DFF_P_``    +4.182
``u_feeder.g_tile[1].right_shift[2]$_DFF_P_``     +4.182
``u_feeder.g_tile[1].right_shift[3]$_DFF_P_``     +4.182
``u_feeder.g_tile[3].right_offset[21]$_DFF_P_``   +4.182
``u_feeder.g_tile[1].right_inverse[3]$_DFF_P_``   +4.183
``u_feeder.g_tile[0].left_slope[15]$_DFF_P_``     +4.183
``u_feeder.g_tile[1].right_offset[19]$_DFF_P_``   +4.183
``u_feeder.g_tile[1].left_offset[22]$_DFF_P_``    +4.184
``u_feeder.g_tile[2].right_slope[8]$_DFF_P_``     +4.184
``u_feeder.g_tile[1].left_slope[11]$_DFF_P_``     +4.185
``u_feeder.g_tile[1].right_inverse[16]$_DFF_P_``  +4.186
``u_feeder.g_tile[3].right_offset[5]$_DFF_P_``    +4.187
``u_feeder.g_tile[0].left_offset[22]$_DFF_P_``    +4.188
``u_feeder.g_tile[3].right_offset[13]$_DFF_P_``   +4.189
``u_feeder.g_tile[2].right_slope[7]$_DFF_P_``     +4.189
``u_feeder.g_tile[1].left_slope[0]$_DFF_P_``      +4.190
``u_feeder.g_tile[0].left_inverse[6]$_DFF_P_``    +4.190
``u_feeder.g_tile[2].left_offset[1]$_DFF_P_``     +4.190
``u_feeder.g_tile[3].right_offset[23]$_DFF_P_``   +4.191
``u_feeder.g_tile[2].right_inverse[14]$_DFF_P_``  +4.191
``u_feeder.g_tile[0].left_inverse[9]$_DFF_P_``    +4.194
``u_feeder.g_tile[3].right_slope[13]$_DFF_P_``    +4.194
``u_feeder.g_tile[1].left_offset[26]$_DFF_P_``    +4.194
``u_feeder.g_tile[2].left_slope[11]$_DFF_P_``     +4.195
``u_feeder.g_tile[2].right_shift[0]$_DFF_P_``     +4.195
``u_feeder.g_tile[0].right_inverse[19]$_DFF_P_``  +4.196
``u_feeder.g_tile[2].right_offset[10]$_DFF_P_``   +4.196
``u_feeder.g_tile[3].right_inverse[18]$_DFF_P_``  +4.197
``u_feeder.g_tile[2].right_slope[9]$_DFF_P_``     +4.197
``u_feeder.g_tile[3].left_inverse[5]$_DFF_P_``    +4.197
``u_feeder.g_tile[2].left_offset[4]$_DFF_P_``     +4.197
``u_feeder.g_tile[2].left_slope[0]$_DFF_P_``      +4.198
``u_feeder.g_tile[1].right_slope[4]$_DFF_P_``     +4.199
``u_feeder.g_tile[0].right_slope[4]$_DFF_P_``     +4.200
``u_feeder.g_tile[1].right_inverse[5]$_DFF_P_``   +4.200
``u_feeder.g_tile[3].right_inverse[4]$_DFF_P_``   +4.200
``u_feeder.g_tile[0].height[2]$_DFF_P_``          +4.200
``u_feeder.g_tile[2].left_inverse[16]$_DFF_P_``   +4.201
``u_feeder.g_tile[1].left_offset[8]$_DFF_P_``     +4.202
``u_feeder.g_tile[3].right_offset[15]$_DFF_P_``   +4.202
``u_feeder.g_tile[2].left_offset[2]$_DFF_P_``     +4.205
``u_feeder.g_tile[2].right_offset[11]$_DFF_P_``   +4.205
``u_feeder.g_tile[1].right_slope[12]$_DFF_P_``    +4.205
``u_feeder.g_tile[0].left_inverse[1]$_DFF_P_``    +4.205
``u_feeder.g_tile[2].left_offset[3]$_DFF_P_``     +4.206
``u_feeder.g_tile[3].right_offset[11]$_DFF_P_``   +4.207
``u_feeder.g_tile[1].left_offset[12]$_DFF_P_``    +4.207
``u_feeder.g_tile[2].right_inverse[15]$_DFF_P_``  +4.207
``u_feeder.g_tile[1].right_inverse[2]$_DFF_P_``   +4.208
``u_feeder.g_tile[3].right_offset[20]$_DFF_P_``   +4.209
``u_feeder.g_tile[0].right_inverse[5]$_DFF_P_``   +4.210
``u_feeder.g_tile[2].right_slope[12]$_DFF_P_``    +4.210
``u_feeder.g_tile[1].right_inverse[19]$_DFF_P_``  +4.212
``u_feeder.g_tile[2].left_offset[22]$_DFF_P_``    +4.212
``u_feeder.g_tile[2].left_offset[26]$_DFF_P_``    +4.212
``u_feeder.g_tile[3].left_inverse[9]$_DFF_P_``    +4.212
``u_feeder.g_tile[2].right_inverse[10]$_DFF_P_``  +4.213
``u_feeder.g_tile[2].left_offset[9]$_DFF_P_``     +4.213
``u_feeder.g_tile[0].right_offset[10]$_DFF_P_``   +4.213
``u_feeder.g_tile[2].left_offset[5]$_DFF_P_``     +4.214
``u_feeder.g_tile[1].right_offset[20]$_DFF_P_``   +4.215
``u_feeder.g_tile[3].left_offset[9]$_DFF_P_``     +4.215
``u_feeder.g_tile[3].right_slope[11]$_DFF_P_``    +4.216
``u_feeder.g_tile[3].right_inverse[12]$_DFF_P_``  +4.216
``u_feeder.g_tile[1].right_inverse[0]$_DFF_P_``   +4.217
``u_feeder.g_tile[1].right_inverse[14]$_DFF_P_``  +4.217
``u_feeder.g_tile[3].right_inverse[17]$_DFF_P_``  +4.218
``u_feeder.g_tile[0].right_inverse[10]$_DFF_P_``  +4.219
``u_feeder.g_tile[2].left_offset[17]$_DFF_P_``    +4.222
``u_feeder.g_tile[2].right_inverse[16]$_DFF_P_``  +4.222
``u_feeder.g_tile[0].right_inverse[4]$_DFF_P_``   +4.223
``u_feeder.g_tile[0].left_inverse[7]$_DFF_P_``    +4.224
``u_feeder.g_tile[0].left_offset[26]$_DFF_P_``    +4.224
``u_feeder.g_tile[2].right_inverse[21]$_DFF_P_``  +4.224
``u_feeder.g_tile[1].left_offset[19]$_DFF_P_``    +4.225
``u_feeder.g_tile[1].left_offset[2]$_DFF_P_``     +4.225
``u_feeder.g_tile[1].right_inverse[8]$_DFF_P_``   +4.225
``u_feeder.g_tile[3].left_offset[11]$_DFF_P_``    +4.226
``u_feeder.g_tile[0].right_inverse[7]$_DFF_P_``   +4.226
``u_feeder.g_tile[0].right_inverse[15]$_DFF_P_``  +4.226
``u_feeder.g_tile[1].right_inverse[10]$_DFF_P_``  +4.227
``u_feeder.g_tile[1].right_inverse[1]$_DFF_P_``   +4.227
``u_feeder.g_tile[3].left_offset[14]$_DFF_P_``    +4.228
``u_feeder.g_tile[1].left_offset[9]$_DFF_P_``     +4.229
``u_feeder.g_tile[2].left_inverse[6]$_DFF_P_``    +4.229
``u_feeder.g_tile[0].left_offset[21]$_DFF_P_``    +4.229
``u_feeder.g_tile[0].right_offset[12]$_DFF_P_``   +4.229
``u_feeder.g_tile[1].left_slope[13]$_DFF_P_``     +4.229
``u_feeder.g_tile[0].right_offset[11]$_DFF_P_``   +4.230
``u_feeder.g_tile[1].right_inverse[4]$_DFF_P_``   +4.230
``u_feeder.g_tile[0].left_offset[17]$_DFF_P_``    +4.231
``u_feeder.g_tile[2].right_inverse[11]$_DFF_P_``  +4.231
``u_feeder.g_tile[0].left_shift[3]$_DFF_P_``      +4.232
``u_feeder.g_tile[0].right_inverse[3]$_DFF_P_``   +4.232
``u_feeder.g_tile[1].left_inverse[9]$_DFF_P_``    +4.232
``u_feeder.g_tile[1].left_slope[3]$_DFF_P_``      +4.233
``u_feeder.g_tile[1].left_inverse[18]$_DFF_P_``   +4.234
``u_feeder.g_tile[3].left_offset[1]$_DFF_P_``     +4.234
``u_feeder.g_tile[0].left_offset[23]$_DFF_P_``    +4.234
``u_feeder.g_tile[2].left_inverse[20]$_DFF_P_``   +4.234
``u_feeder.g_tile[2].right_inverse[2]$_DFF_P_``   +4.234
``u_feeder.g_tile[2].right_inverse[19]$_DFF_P_``  +4.235
``u_feeder.g_tile[1].right_inverse[18]$_DFF_P_``  +4.236
``u_feeder.g_tile[2].right_inverse[8]$_DFF_P_``   +4.237
``u_feeder.g_tile[0].left_offset[5]$_DFF_P_``     +4.237
``u_feeder.g_tile[3].right_slope[4]$_DFF_P_``     +4.238
``u_feeder.g_tile[2].left_offset[10]$_DFF_P_``    +4.238
``u_feeder.g_tile[0].left_offset[4]$_DFF_P_``     +4.238
``u_feeder.g_tile[0].left_offset[1]$_DFF_P_``     +4.238
``u_feeder.g_tile[1].left_slope[7]$_DFF_P_``      +4.239
``u_feeder.g_tile[1].right_inverse[17]$_DFF_P_``  +4.239
``u_feeder.g_tile[1].left_inverse[16]$_DFF_P_``   +4.240
``u_feeder.g_tile[1].left_offset[6]$_DFF_P_``     +4.241
``u_feeder.g_tile[2].right_inverse[0]$_DFF_P_``   +4.242
``u_feeder.g_tile[2].right_inverse[5]$_DFF_P_``   +4.242
``u_feeder.g_tile[0].left_offset[2]$_DFF_P_``     +4.243
``u_feeder.g_tile[2].right_inverse[9]$_DFF_P_``   +4.243
``u_feeder.g_tile[0].right_inverse[14]$_DFF_P_``  +4.244
``u_feeder.g_tile[0].left_inverse[10]$_DFF_P_``   +4.244
``u_feeder.g_tile[2].left_offset[12]$_DFF_P_``    +4.244
``u_feeder.g_tile[1].left_offset[21]$_DFF_P_``    +4.245
``u_feeder.g_tile[2].right_inverse[18]$_DFF_P_``  +4.247
``u_feeder.g_tile[3].left_offset[3]$_DFF_P_``     +4.248
``u_feeder.g_tile[3].left_offset[12]$_DFF_P_``    +4.248
``u_feeder.g_tile[2].right_inverse[4]$_DFF_P_``   +4.251
``u_feeder.g_tile[1].left_offset[0]$_DFF_P_``     +4.252
``u_feeder.g_tile[2].left_offset[8]$_DFF_P_``     +4.252
``u_feeder.g_tile[1].left_slope[2]$_DFF_P_``      +4.252
``u_feeder.g_tile[2].left_shift[1]$_DFF_P_``      +4.254
``u_feeder.g_tile[1].left_slope[1]$_DFF_P_``      +4.254
``u_feeder.g_tile[0].left_shift[0]$_DFF_P_``      +4.254
``u_feeder.g_tile[2].right_inverse[17]$_DFF_P_``  +4.255
``u_feeder.g_tile[3].left_inverse[3]$_DFF_P_``    +4.255
``u_feeder.g_tile[3].right_inverse[7]$_DFF_P_``   +4.257
``u_feeder.g_tile[0].left_slope[3]$_DFF_P_``      +4.257
``u_feeder.g_tile[3].right_inverse[16]$_DFF_P_``  +4.257
``u_feeder.g_tile[0].left_offset[14]$_DFF_P_``    +4.258
``u_feeder.g_tile[2].left_slope[1]$_DFF_P_``      +4.258
``u_feeder.g_tile[2].left_offset[11]$_DFF_P_``    +4.258
``u_feeder.g_tile[3].left_offset[25]$_DFF_P_``    +4.259
``u_feeder.g_tile[0].left_inverse[0]$_DFF_P_``    +4.260
``u_feeder.g_tile[1].left_offset[11]$_DFF_P_``    +4.261
``u_feeder.g_tile[2].left_offset[6]$_DFF_P_``     +4.261
``u_feeder.g_tile[2].left_inverse[8]$_DFF_P_``    +4.261
``u_feeder.g_tile[1].left_offset[10]$_DFF_P_``    +4.262
``u_feeder.g_tile[1].left_shift[1]$_DFF_P_``      +4.262
``u_feeder.g_tile[1].right_inverse[9]$_DFF_P_``   +4.262
``u_feeder.g_tile[2].left_slope[6]$_DFF_P_``      +4.262
``u_feeder.g_tile[3].left_offset[17]$_DFF_P_``    +4.263
``u_feeder.g_tile[3].left_inverse[6]$_DFF_P_``    +4.264
``u_feeder.g_tile[1].left_inverse[17]$_DFF_P_``   +4.266
``u_feeder.g_tile[3].left_slope[7]$_DFF_P_``      +4.266
``u_feeder.g_tile[1].left_slope[10]$_DFF_P_``     +4.267
``u_feeder.g_tile[1].left_offset[3]$_DFF_P_``     +4.267
``u_feeder.g_tile[1].left_offset[23]$_DFF_P_``    +4.267
``u_feeder.g_tile[2].left_offset[23]$_DFF_P_``    +4.268
``u_feeder.g_tile[3].left_offset[5]$_DFF_P_``     +4.269
``u_feeder.g_tile[2].left_slope[5]$_DFF_P_``      +4.270
``u_feeder.g_tile[1].left_inverse[3]$_DFF_P_``    +4.270
``u_feeder.g_tile[3].left_offset[10]$_DFF_P_``    +4.272
``u_feeder.g_tile[1].left_inverse[19]$_DFF_P_``   +4.272
``u_feeder.g_tile[0].left_offset[9]$_DFF_P_``     +4.274
``u_feeder.g_tile[2].right_inverse[1]$_DFF_P_``   +4.275
``u_feeder.g_tile[0].left_offset[10]$_DFF_P_``    +4.275
``u_feeder.g_tile[3].left_offset[0]$_DFF_P_``     +4.277
``u_feeder.g_tile[1].left_offset[7]$_DFF_P_``     +4.277
``u_feeder.g_tile[1].left_slope[6]$_DFF_P_``      +4.277
``u_feeder.g_tile[2].left_offset[7]$_DFF_P_``     +4.278
``u_feeder.g_tile[2].left_slope[8]$_DFF_P_``      +4.278
``u_feeder.g_tile[3].left_slope[8]$_DFF_P_``      +4.279
``u_feeder.g_tile[0].left_slope[0]$_DFF_P_``      +4.279
``u_feeder.g_tile[2].left_slope[3]$_DFF_P_``      +4.280
``u_feeder.g_tile[1].left_inverse[20]$_DFF_P_``   +4.281
``u_feeder.g_tile[3].left_shift[3]$_DFF_P_``      +4.281
``u_feeder.g_tile[1].left_shift[2]$_DFF_P_``      +4.282
``u_feeder.g_tile[3].left_slope[14]$_DFF_P_``     +4.282
``u_feeder.g_tile[2].left_slope[7]$_DFF_P_``      +4.282
``u_feeder.g_tile[0].left_inverse[20]$_DFF_P_``   +4.282
``u_feeder.g_tile[3].left_inverse[18]$_DFF_P_``   +4.283
``u_feeder.g_tile[0].left_offset[3]$_DFF_P_``     +4.284
``u_feeder.g_tile[3].left_slope[2]$_DFF_P_``      +4.284
``u_feeder.g_tile[2].left_inverse[13]$_DFF_P_``   +4.286
``u_feeder.g_tile[3].left_inverse[0]$_DFF_P_``    +4.287
``u_feeder.g_tile[1].left_slope[5]$_DFF_P_``      +4.287
``u_feeder.g_tile[2].left_slope[14]$_DFF_P_``     +4.291
``u_feeder.g_tile[0].left_offset[6]$_DFF_P_``     +4.291
``u_feeder.g_tile[3].left_slope[0]$_DFF_P_``      +4.293
``u_feeder.g_tile[0].left_inverse[18]$_DFF_P_``   +4.293
``u_feeder.g_tile[2].left_inverse[18]$_DFF_P_``   +4.294
``u_feeder.g_tile[0].left_inverse[15]$_DFF_P_``   +4.295
``u_feeder.g_tile[0].left_offset[12]$_DFF_P_``    +4.298
``u_feeder.g_tile[2].left_inverse[17]$_DFF_P_``   +4.299
``u_feeder.g_tile[1].left_inverse[13]$_DFF_P_``   +4.301
``u_feeder.g_tile[0].left_offset[11]$_DFF_P_``    +4.302
``u_feeder.g_tile[2].left_inverse[15]$_DFF_P_``   +4.304
``u_feeder.g_tile[1].left_inverse[8]$_DFF_P_``    +4.305
``u_feeder.g_tile[0].left_inverse[17]$_DFF_P_``   +4.306
``u_feeder.g_tile[1].left_slope[14]$_DFF_P_``     +4.308
``u_feeder.g_tile[1].left_shift[0]$_DFF_P_``      +4.309
``u_feeder.g_tile[1].left_slope[15]$_DFF_P_``     +4.309
``u_feeder.g_tile[0].left_inverse[5]$_DFF_P_``    +4.310
``u_feeder.g_tile[1].left_inverse[15]$_DFF_P_``   +4.310
``u_feeder.g_tile[2].left_inverse[0]$_DFF_P_``    +4.311
``u_feeder.g_tile[0].left_slope[4]$_DFF_P_``      +4.312
``u_feeder.g_tile[2].left_inverse[2]$_DFF_P_``    +4.312
``u_feeder.g_tile[3].left_slope[3]$_DFF_P_``      +4.313
``u_feeder.g_tile[2].left_slope[4]$_DFF_P_``      +4.313
``u_feeder.g_tile[2].left_slope[2]$_DFF_P_``      +4.313
``u_feeder.g_tile[2].left_inverse[21]$_DFF_P_``   +4.315
``u_feeder.g_tile[3].left_shift[0]$_DFF_P_``      +4.317
``u_feeder.g_tile[1].left_inverse[1]$_DFF_P_``    +4.318
``u_feeder.g_tile[2].left_slope[10]$_DFF_P_``     +4.319
``u_feeder.g_tile[0].left_shift[2]$_DFF_P_``      +4.320
``u_feeder.g_tile[1].left_inverse[22]$_DFF_P_``   +4.320
``u_feeder.g_tile[3].left_offset[8]$_DFF_P_``     +4.322
``u_feeder.g_tile[1].left_inverse[12]$_DFF_P_``   +4.322
``u_feeder.g_tile[2].left_slope[15]$_DFF_P_``     +4.322
``u_feeder.g_tile[2].left_shift[0]$_DFF_P_``      +4.322
``u_feeder.g_tile[2].left_shift[3]$_DFF_P_``      +4.323
``u_feeder.g_tile[3].left_offset[23]$_DFF_P_``    +4.325
``u_feeder.g_tile[2].left_shift[2]$_DFF_P_``      +4.325
``u_feeder.g_tile[3].left_inverse[2]$_DFF_P_``    +4.326
``u_feeder.g_tile[0].left_inverse[8]$_DFF_P_``    +4.326
``u_feeder.g_tile[1].left_slope[4]$_DFF_P_``      +4.326
``u_feeder.g_tile[0].left_inverse[21]$_DFF_P_``   +4.327
``u_feeder.g_tile[2].left_slope[13]$_DFF_P_``     +4.329
``u_feeder.g_tile[3].left_slope[15]$_DFF_P_``     +4.330
``u_feeder.g_tile[1].left_inverse[5]$_DFF_P_``    +4.338
``u_feeder.g_tile[2].left_inverse[12]$_DFF_P_``   +4.339
``u_feeder.g_tile[2].left_inverse[22]$_DFF_P_``   +4.340
``u_feeder.g_tile[1].left_inverse[7]$_DFF_P_``    +4.341
``u_feeder.g_tile[0].left_inverse[12]$_DFF_P_``   +4.342
``u_feeder.g_tile[3].left_offset[6]$_DFF_P_``     +4.343
``u_feeder.g_tile[2].left_inverse[4]$_DFF_P_``    +4.344
``u_feeder.g_tile[2].left_inverse[1]$_DFF_P_``    +4.345
``u_feeder.g_tile[2].left_inverse[19]$_DFF_P_``   +4.345
``u_feeder.g_tile[0].left_inverse[22]$_DFF_P_``   +4.347
``u_feeder.g_tile[2].left_inverse[10]$_DFF_P_``   +4.348
``u_feeder.g_tile[0].left_inverse[19]$_DFF_P_``   +4.349
``u_feeder.g_tile[3].left_inverse[19]$_DFF_P_``   +4.350
``u_feeder.g_tile[3].left_inverse[17]$_DFF_P_``   +4.351
``u_feeder.g_tile[1].left_shift[3]$_DFF_P_``      +4.351
``u_feeder.g_tile[1].left_inverse[4]$_DFF_P_``    +4.352
``u_feeder.g_tile[1].left_inverse[2]$_DFF_P_``    +4.353
``u_feeder.g_tile[3].left_offset[7]$_DFF_P_``     +4.353
``u_feeder.g_tile[2].left_inverse[5]$_DFF_P_``    +4.354
``u_feeder.g_tile[3].left_inverse[10]$_DFF_P_``   +4.356
``u_feeder.g_tile[0].left_inverse[13]$_DFF_P_``   +4.357
``u_feeder.g_tile[1].left_inverse[21]$_DFF_P_``   +4.359
``u_feeder.g_tile[2].left_inverse[7]$_DFF_P_``    +4.360
``u_feeder.g_tile[0].left_inverse[3]$_DFF_P_``    +4.361
``u_feeder.g_tile[3].left_slope[10]$_DFF_P_``     +4.363
``u_feeder.g_tile[0].left_offset[7]$_DFF_P_``     +4.370
``u_feeder.g_tile[1].left_inverse[11]$_DFF_P_``   +4.372
``u_feeder.g_tile[2].left_inverse[3]$_DFF_P_``    +4.373
``u_feeder.g_tile[0].left_inverse[2]$_DFF_P_``    +4.374
``u_feeder.g_tile[3].left_inverse[15]$_DFF_P_``   +4.389
``u_feeder.g_tile[2].left_inverse[11]$_DFF_P_``   +4.390
``u_feeder.g_tile[1].left_inverse[10]$_DFF_P_``   +4.399
================================================  ===========
