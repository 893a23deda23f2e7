Routed slack of the row-setup candidates of palmira_rast
========================================================

This record is written by ``scripts/clone_record.tcl`` (``make clone-record``)
from the final netlist and slow-corner parasitics of the whole sign-off
run top-ao and tile-u, in func mode. It lists every register that the row clone
stage looked at (``u_feeder.g_tile*``) with its worst setup
slack through its output, as the stage reads slack on the placement.

Of 704 candidates, 0 have less routed slack than the stage's threshold of
0.25 ns; the least is +2.194 ns.

================================================  ===========
Register                                          Slack (ns)
================================================  ===========
``u_feeder.g_tile[0].left_inverse[16]$_DFF_P_``   +2.194
``u_feeder.g_tile[0].right_offset[11]$_DFF_P_``   +2.237
``u_feeder.g_tile[0].right_inverse[18]$_DFF_P_``  +2.411
``u_feeder.g_tile[0].left_shift[3]$_DFF_P_``      +2.476
``u_feeder.g_tile[3].right_offset[18]$_DFF_P_``   +2.981
``u_feeder.g_tile[3].right_offset[15]$_DFF_P_``   +3.112
``u_feeder.g_tile[3].right_offset[1]$_DFF_P_``    +3.117
``u_feeder.g_tile[3].addr[5]$_DFF_P_``            +3.356
``u_feeder.g_tile[3].height[2]$_DFF_P_``          +3.748
``u_feeder.g_tile[3].addr[3]$_DFF_P_``            +3.773
``u_feeder.g_tile[0].addr[3]$_DFF_P_``            +3.877
``u_feeder.g_tile[3].command_bank$_DFF_P_``       +3.899
``u_feeder.g_tile[0].kind[1]$_DFF_P_``            +3.962
``u_feeder.g_tile[0].addr[1]$_DFF_P_``            +3.974
``u_feeder.g_tile[3].right_slope[11]$_DFF_P_``    +3.975
``u_feeder.g_tile[0].addr[5]$_DFF_P_``            +4.018
``u_feeder.g_tile[3].addr[2]$_DFF_P_``            +4.027
``u_feeder.g_tile[3].addr[7]$_DFF_P_``            +4.043
``u_feeder.g_tile[3].addr[6]$_DFF_P_``            +4.058
``u_feeder.g_tile[0].height[5]$_DFF_P_``          +4.061
``u_feeder.g_tile[0].height[3]$_DFF_P_``          +4.085
``u_feeder.g_tile[3].height[4]$_DFF_P_``          +4.089
``u_feeder.g_tile[0].entry_data[7]$_DFF_P_``      +4.090
``u_feeder.g_tile[0].hold$_DFF_P_``               +4.093
``u_feeder.g_tile[0].addr[6]$_DFF_P_``            +4.144
``u_feeder.g_tile[0].height[8]$_DFF_P_``          +4.187
``u_feeder.g_tile[2].addr[5]$_DFF_P_``            +4.191
``u_feeder.g_tile[1].addr[5]$_DFF_P_``            +4.222
``u_feeder.g_tile[3].left_offset[25]$_DFF_P_``    +4.234
``u_feeder.g_tile[3].right_offset[24]$_DFF_P_``   +4.255
``u_feeder.g_tile[3].height[5]$_DFF_P_``          +4.259
``u_feeder.g_tile[3].right_offset[21]$_DFF_P_``   +4.261
``u_feeder.g_tile[3].entry_data[2]$_DFF_P_``      +4.264
``u_feeder.g_tile[2].addr[6]$_DFF_P_``            +4.271
``u_feeder.g_tile[0].addr[7]$_DFF_P_``            +4.284
``u_feeder.g_tile[3].kind[1]$_DFF_P_``            +4.286
``u_feeder.g_tile[3].right_shift[3]$_DFF_P_``     +4.290
``u_feeder.g_tile[3].right_shift[1]$_DFF_P_``     +4.307
``u_feeder.g_tile[3].addr[0]$_DFF_P_``            +4.308
``u_feeder.g_tile[2].addr[7]$_DFF_P_``            +4.320
``u_feeder.g_tile[1].addr[7]$_DFF_P_``            +4.320
``u_feeder.g_tile[1].addr[6]$_DFF_P_``            +4.328
``u_feeder.g_tile[3].right_offset[25]$_DFF_P_``   +4.335
``u_feeder.g_tile[3].kind[0]$_DFF_P_``            +4.341
``u_feeder.g_tile[3].height[7]$_DFF_P_``          +4.349
``u_feeder.g_tile[3].right_offset[23]$_DFF_P_``   +4.360
``u_feeder.g_tile[3].right_offset[6]$_DFF_P_``    +4.361
``u_feeder.g_tile[2].height[4]$_DFF_P_``          +4.366
``u_feeder.g_tile[3].height[8]$_DFF_P_``          +4.370
``u_feeder.g_tile[3].right_slope[14]$_DFF_P_``    +4.375
``u_feeder.g_tile[3].height[0]$_DFF_P_``          +4.376
``u_feeder.g_tile[3].addr[4]$_DFF_P_``            +4.378
``u_feeder.g_tile[3].height[1]$_DFF_P_``          +4.384
``u_feeder.g_tile[3].right_slope[10]$_DFF_P_``    +4.386
``u_feeder.g_tile[3].right_offset[26]$_DFF_P_``   +4.389
``u_feeder.g_tile[2].addr[2]$_DFF_P_``            +4.389
``u_feeder.g_tile[3].right_offset[2]$_DFF_P_``    +4.389
``u_feeder.g_tile[0].height[0]$_DFF_P_``          +4.392
``u_feeder.g_tile[3].right_offset[14]$_DFF_P_``   +4.396
``u_feeder.g_tile[1].command_bank$_DFF_P_``       +4.398
``u_feeder.g_tile[3].entry_data[5]$_DFF_P_``      +4.402
``u_feeder.g_tile[3].right_inverse[2]$_DFF_P_``   +4.411
``u_feeder.g_tile[3].right_offset[17]$_DFF_P_``   +4.412
``u_feeder.g_tile[1].addr[2]$_DFF_P_``            +4.413
``u_feeder.g_tile[1].addr[3]$_DFF_P_``            +4.415
``u_feeder.g_tile[1].height[2]$_DFF_P_``          +4.423
``u_feeder.g_tile[0].entry_data[0]$_DFF_P_``      +4.425
``u_feeder.g_tile[3].right_inverse[1]$_DFF_P_``   +4.426
``u_feeder.g_tile[3].hold$_DFF_P_``               +4.426
``u_feeder.g_tile[3].entry_data[6]$_DFF_P_``      +4.426
``u_feeder.g_tile[2].addr[3]$_DFF_P_``            +4.427
``u_feeder.g_tile[0].entry_data[5]$_DFF_P_``      +4.430
``u_feeder.g_tile[2].command_bank$_DFF_P_``       +4.431
``u_feeder.g_tile[2].height[2]$_DFF_P_``          +4.436
``u_feeder.g_tile[0].addr[0]$_DFF_P_``            +4.437
``u_feeder.g_tile[0].height[2]$_DFF_P_``          +4.438
``u_feeder.g_tile[2].entry_data[5]$_DFF_P_``      +4.442
``u_feeder.g_tile[3].left_offset[24]$_DFF_P_``    +4.447
``u_feeder.g_tile[1].height[4]$_DFF_P_``          +4.448
``u_feeder.g_tile[2].entry_data[6]$_DFF_P_``      +4.450
``u_feeder.g_tile[3].left_shift[3]$_DFF_P_``      +4.452
``u_feeder.g_tile[2].entry_data[2]$_DFF_P_``      +4.460
``u_feeder.g_tile[3].entry_data[4]$_DFF_P_``      +4.461
``u_feeder.g_tile[3].tag[0]$_DFF_P_``             +4.463
``u_feeder.g_tile[3].left_inverse[7]$_DFF_P_``    +4.467
``u_feeder.g_tile[3].addr[1]$_DFF_P_``            +4.468
``u_feeder.g_tile[3].left_slope[5]$_DFF_P_``      +4.470
``u_feeder.g_tile[3].right_slope[9]$_DFF_P_``     +4.471
``u_feeder.g_tile[1].addr[0]$_DFF_P_``            +4.472
``u_feeder.g_tile[3].right_offset[5]$_DFF_P_``    +4.472
``u_feeder.g_tile[1].addr[4]$_DFF_P_``            +4.472
``u_feeder.g_tile[0].command_bank$_DFF_P_``       +4.474
``u_feeder.g_tile[2].addr[0]$_DFF_P_``            +4.483
``u_feeder.g_tile[2].kind[0]$_DFF_P_``            +4.484
``u_feeder.g_tile[3].height[3]$_DFF_P_``          +4.485
``u_feeder.g_tile[0].right_slope[3]$_DFF_P_``     +4.487
``u_feeder.g_tile[3].height[6]$_DFF_P_``          +4.487
``u_feeder.g_tile[2].addr[4]$_DFF_P_``            +4.488
``u_feeder.g_tile[0].entry_data[2]$_DFF_P_``      +4.492
``u_feeder.g_tile[0].add$_DFF_P_``                +4.492
``u_feeder.g_tile[1].entry_data[5]$_DFF_P_``      +4.494
``u_feeder.g_tile[0].entry_data[4]$_DFF_P_``      +4.496
``u_feeder.g_tile[0].addr[2]$_DFF_P_``            +4.497
``u_feeder.g_tile[3].right_inverse[17]$_DFF_P_``  +4.506
``u_feeder.g_tile[3].left_slope[1]$_DFF_P_``      +4.511
``u_feeder.g_tile[1].entry_data[2]$_DFF_P_``      +4.517
``u_feeder.g_tile[2].kind[1]$_DFF_P_``            +4.520
``u_feeder.g_tile[3].right_shift[2]$_DFF_P_``     +4.522
``u_feeder.g_tile[3].right_inverse[5]$_DFF_P_``   +4.528
``u_feeder.g_tile[3].right_inverse[8]$_DFF_P_``   +4.530
``u_feeder.g_tile[3].left_inverse[2]$_DFF_P_``    +4.532
``u_feeder.g_tile[3].right_slope[1]$_DFF_P_``     +4.533
``u_feeder.g_tile[3].right_slope[3]$_DFF_P_``     +4.533
``u_feeder.g_tile[3].entry_data[3]$_DFF_P_``      +4.543
``u_feeder.g_tile[1].height[5]$_DFF_P_``          +4.547
``u_feeder.g_tile[3].left_inverse[21]$_DFF_P_``   +4.549
``u_feeder.g_tile[3].add$_DFF_P_``                +4.551
``u_feeder.g_tile[0].entry_data[6]$_DFF_P_``      +4.552
``u_feeder.g_tile[0].addr[4]$_DFF_P_``            +4.553
``u_feeder.g_tile[3].right_inverse[10]$_DFF_P_``  +4.553
``u_feeder.g_tile[1].entry_data[6]$_DFF_P_``      +4.554
``u_feeder.g_tile[1].kind[0]$_DFF_P_``            +4.555
``u_feeder.g_tile[2].height[1]$_DFF_P_``          +4.562
``u_feeder.g_tile[0].kind[0]$_DFF_P_``            +4.566
``u_feeder.g_tile[1].kind[1]$_DFF_P_``            +4.570
``u_feeder.g_tile[2].tag[0]$_DFF_P_``             +4.573
``u_feeder.g_tile[2].height[5]$_DFF_P_``          +4.578
``u_feeder.g_tile[3].tag[3]$_DFF_P_``             +4.587
``u_feeder.g_tile[3].left_offset[8]$_DFF_P_``     +4.589
``u_feeder.g_tile[3].entry_data[0]$_DFF_P_``      +4.591
``u_feeder.g_tile[3].right_inverse[13]$_DFF_P_``  +4.594
``u_feeder.g_tile[0].height[4]$_DFF_P_``          +4.595
``u_feeder.g_tile[3].right_inverse[14]$_DFF_P_``  +4.595
``u_feeder.g_tile[3].left_slope[0]$_DFF_P_``      +4.597
``u_feeder.g_tile[3].left_inverse[16]$_DFF_P_``   +4.607
``u_feeder.g_tile[1].height[6]$_DFF_P_``          +4.607
``u_feeder.g_tile[3].right_offset[19]$_DFF_P_``   +4.612
``u_feeder.g_tile[1].hold$_DFF_P_``               +4.626
``u_feeder.g_tile[2].addr[1]$_DFF_P_``            +4.630
``u_feeder.g_tile[0].height[6]$_DFF_P_``          +4.633
``u_feeder.g_tile[1].height[1]$_DFF_P_``          +4.634
``u_feeder.g_tile[3].left_slope[15]$_DFF_P_``     +4.635
``u_feeder.g_tile[2].height[0]$_DFF_P_``          +4.635
``u_feeder.g_tile[0].right_slope[0]$_DFF_P_``     +4.640
``u_feeder.g_tile[1].addr[1]$_DFF_P_``            +4.640
``u_feeder.g_tile[3].left_shift[2]$_DFF_P_``      +4.641
``u_feeder.g_tile[3].right_inverse[9]$_DFF_P_``   +4.643
``u_feeder.g_tile[3].entry_data[7]$_DFF_P_``      +4.646
``u_feeder.g_tile[2].entry_data[3]$_DFF_P_``      +4.650
``u_feeder.g_tile[2].hold$_DFF_P_``               +4.655
``u_feeder.g_tile[3].left_inverse[4]$_DFF_P_``    +4.655
``u_feeder.g_tile[2].add$_DFF_P_``                +4.658
``u_feeder.g_tile[3].entry_data[1]$_DFF_P_``      +4.658
``u_feeder.g_tile[1].tag[0]$_DFF_P_``             +4.662
``u_feeder.g_tile[0].height[1]$_DFF_P_``          +4.665
``u_feeder.g_tile[3].left_offset[26]$_DFF_P_``    +4.665
``u_feeder.g_tile[1].height[0]$_DFF_P_``          +4.670
``u_feeder.g_tile[3].left_offset[11]$_DFF_P_``    +4.672
``u_feeder.g_tile[0].tag[0]$_DFF_P_``             +4.674
``u_feeder.g_tile[2].height[7]$_DFF_P_``          +4.678
``u_feeder.g_tile[0].left_slope[0]$_DFF_P_``      +4.683
``u_feeder.g_tile[0].right_slope[13]$_DFF_P_``    +4.683
``u_feeder.g_tile[1].height[7]$_DFF_P_``          +4.691
``u_feeder.g_tile[3].right_offset[3]$_DFF_P_``    +4.692
``u_feeder.g_tile[3].right_inverse[11]$_DFF_P_``  +4.697
``u_feeder.g_tile[2].entry_data[4]$_DFF_P_``      +4.702
``u_feeder.g_tile[1].height[8]$_DFF_P_``          +4.703
``u_feeder.g_tile[1].add$_DFF_P_``                +4.708
``u_feeder.g_tile[3].tag[2]$_DFF_P_``             +4.709
``u_feeder.g_tile[2].entry_data[0]$_DFF_P_``      +4.711
``u_feeder.g_tile[1].entry_data[4]$_DFF_P_``      +4.712
``u_feeder.g_tile[3].right_slope[2]$_DFF_P_``     +4.714
``u_feeder.g_tile[1].height[3]$_DFF_P_``          +4.718
``u_feeder.g_tile[2].tag[2]$_DFF_P_``             +4.722
``u_feeder.g_tile[0].height[7]$_DFF_P_``          +4.725
``u_feeder.g_tile[1].entry_data[3]$_DFF_P_``      +4.725
``u_feeder.g_tile[2].height[6]$_DFF_P_``          +4.726
``u_feeder.g_tile[0].tag[3]$_DFF_P_``             +4.729
``u_feeder.g_tile[2].tag[3]$_DFF_P_``             +4.730
``u_feeder.g_tile[3].tag[1]$_DFF_P_``             +4.734
``u_feeder.g_tile[3].left_offset[12]$_DFF_P_``    +4.738
``u_feeder.g_tile[0].right_shift[3]$_DFF_P_``     +4.738
``u_feeder.g_tile[2].tag[1]$_DFF_P_``             +4.745
``u_feeder.g_tile[0].entry_data[3]$_DFF_P_``      +4.748
``u_feeder.g_tile[2].height[8]$_DFF_P_``          +4.749
``u_feeder.g_tile[3].right_slope[8]$_DFF_P_``     +4.757
``u_feeder.g_tile[0].left_slope[7]$_DFF_P_``      +4.762
``u_feeder.g_tile[3].right_slope[4]$_DFF_P_``     +4.764
``u_feeder.g_tile[1].entry_data[0]$_DFF_P_``      +4.766
``u_feeder.g_tile[2].entry_data[1]$_DFF_P_``      +4.767
``u_feeder.g_tile[3].right_slope[12]$_DFF_P_``    +4.769
``u_feeder.g_tile[3].tag[5]$_DFF_P_``             +4.771
``u_feeder.g_tile[0].left_inverse[4]$_DFF_P_``    +4.773
``u_feeder.g_tile[2].height[3]$_DFF_P_``          +4.774
``u_feeder.g_tile[3].tag[4]$_DFF_P_``             +4.778
``u_feeder.g_tile[2].entry_data[7]$_DFF_P_``      +4.780
``u_feeder.g_tile[3].right_inverse[16]$_DFF_P_``  +4.780
``u_feeder.g_tile[3].left_offset[7]$_DFF_P_``     +4.782
``u_feeder.g_tile[3].right_offset[20]$_DFF_P_``   +4.786
``u_feeder.g_tile[1].tag[2]$_DFF_P_``             +4.792
``u_feeder.g_tile[3].right_inverse[20]$_DFF_P_``  +4.794
``u_feeder.g_tile[0].entry_data[1]$_DFF_P_``      +4.797
``u_feeder.g_tile[3].right_offset[9]$_DFF_P_``    +4.807
``u_feeder.g_tile[0].tag[2]$_DFF_P_``             +4.808
``u_feeder.g_tile[1].entry_data[7]$_DFF_P_``      +4.813
``u_feeder.g_tile[3].right_offset[0]$_DFF_P_``    +4.816
``u_feeder.g_tile[1].tag[3]$_DFF_P_``             +4.816
``u_feeder.g_tile[3].right_inverse[21]$_DFF_P_``  +4.817
``u_feeder.g_tile[2].right_offset[20]$_DFF_P_``   +4.822
``u_feeder.g_tile[3].right_slope[7]$_DFF_P_``     +4.827
``u_feeder.g_tile[3].right_offset[8]$_DFF_P_``    +4.831
``u_feeder.g_tile[3].right_inverse[6]$_DFF_P_``   +4.832
``u_feeder.g_tile[3].left_slope[12]$_DFF_P_``     +4.836
``u_feeder.g_tile[1].tag[1]$_DFF_P_``             +4.838
``u_feeder.g_tile[3].right_offset[4]$_DFF_P_``    +4.841
``u_feeder.g_tile[1].entry_data[1]$_DFF_P_``      +4.843
``u_feeder.g_tile[3].right_offset[11]$_DFF_P_``   +4.855
``u_feeder.g_tile[3].right_inverse[0]$_DFF_P_``   +4.857
``u_feeder.g_tile[2].tag[4]$_DFF_P_``             +4.862
``u_feeder.g_tile[3].right_offset[7]$_DFF_P_``    +4.864
``u_feeder.g_tile[0].tag[1]$_DFF_P_``             +4.865
``u_feeder.g_tile[3].left_slope[9]$_DFF_P_``      +4.866
``u_feeder.g_tile[3].right_offset[16]$_DFF_P_``   +4.870
``u_feeder.g_tile[0].left_slope[12]$_DFF_P_``     +4.876
``u_feeder.g_tile[1].tag[5]$_DFF_P_``             +4.877
``u_feeder.g_tile[3].left_inverse[17]$_DFF_P_``   +4.877
``u_feeder.g_tile[3].left_slope[8]$_DFF_P_``      +4.879
``u_feeder.g_tile[3].left_slope[3]$_DFF_P_``      +4.879
``u_feeder.g_tile[0].left_inverse[8]$_DFF_P_``    +4.884
``u_feeder.g_tile[1].tag[4]$_DFF_P_``             +4.885
``u_feeder.g_tile[3].left_offset[10]$_DFF_P_``    +4.886
``u_feeder.g_tile[3].right_slope[5]$_DFF_P_``     +4.890
``u_feeder.g_tile[3].left_offset[1]$_DFF_P_``     +4.890
``u_feeder.g_tile[0].tag[4]$_DFF_P_``             +4.891
``u_feeder.g_tile[0].left_slope[6]$_DFF_P_``      +4.894
``u_feeder.g_tile[2].tag[5]$_DFF_P_``             +4.912
``u_feeder.g_tile[3].right_slope[13]$_DFF_P_``    +4.912
``u_feeder.g_tile[3].right_slope[0]$_DFF_P_``     +4.921
``u_feeder.g_tile[3].left_slope[7]$_DFF_P_``      +4.925
``u_feeder.g_tile[0].right_offset[6]$_DFF_P_``    +4.932
``u_feeder.g_tile[3].left_slope[10]$_DFF_P_``     +4.942
``u_feeder.g_tile[3].right_offset[22]$_DFF_P_``   +4.942
``u_feeder.g_tile[3].left_shift[1]$_DFF_P_``      +4.942
``u_feeder.g_tile[0].left_inverse[3]$_DFF_P_``    +4.947
``u_feeder.g_tile[0].tag[5]$_DFF_P_``             +4.948
``u_feeder.g_tile[0].right_slope[9]$_DFF_P_``     +4.950
``u_feeder.g_tile[3].right_offset[13]$_DFF_P_``   +4.960
``u_feeder.g_tile[2].right_offset[24]$_DFF_P_``   +4.973
``u_feeder.g_tile[3].left_slope[11]$_DFF_P_``     +4.974
``u_feeder.g_tile[3].left_offset[22]$_DFF_P_``    +4.976
``u_feeder.g_tile[0].right_slope[1]$_DFF_P_``     +4.977
``u_feeder.g_tile[3].left_slope[2]$_DFF_P_``      +4.981
``u_feeder.g_tile[3].right_inverse[19]$_DFF_P_``  +4.986
``u_feeder.g_tile[0].right_inverse[4]$_DFF_P_``   +4.987
``u_feeder.g_tile[1].right_offset[23]$_DFF_P_``   +4.988
``u_feeder.g_tile[3].right_slope[6]$_DFF_P_``     +4.992
``u_feeder.g_tile[0].right_slope[5]$_DFF_P_``     +4.993
``u_feeder.g_tile[0].right_offset[7]$_DFF_P_``    +4.995
``u_feeder.g_tile[3].right_inverse[3]$_DFF_P_``   +4.996
``u_feeder.g_tile[3].left_inverse[13]$_DFF_P_``   +5.002
``u_feeder.g_tile[3].right_inverse[4]$_DFF_P_``   +5.003
``u_feeder.g_tile[3].left_slope[13]$_DFF_P_``     +5.004
``u_feeder.g_tile[3].right_offset[12]$_DFF_P_``   +5.012
``u_feeder.g_tile[3].right_shift[0]$_DFF_P_``     +5.018
``u_feeder.g_tile[3].left_inverse[0]$_DFF_P_``    +5.022
``u_feeder.g_tile[3].left_offset[15]$_DFF_P_``    +5.023
``u_feeder.g_tile[3].right_inverse[22]$_DFF_P_``  +5.030
``u_feeder.g_tile[3].left_offset[5]$_DFF_P_``     +5.030
``u_feeder.g_tile[3].left_slope[6]$_DFF_P_``      +5.036
``u_feeder.g_tile[3].right_offset[10]$_DFF_P_``   +5.040
``u_feeder.g_tile[2].right_offset[23]$_DFF_P_``   +5.040
``u_feeder.g_tile[3].right_inverse[12]$_DFF_P_``  +5.051
``u_feeder.g_tile[0].right_slope[12]$_DFF_P_``    +5.053
``u_feeder.g_tile[0].right_inverse[15]$_DFF_P_``  +5.057
``u_feeder.g_tile[3].left_offset[21]$_DFF_P_``    +5.063
``u_feeder.g_tile[3].right_slope[15]$_DFF_P_``    +5.064
``u_feeder.g_tile[1].right_slope[6]$_DFF_P_``     +5.065
``u_feeder.g_tile[0].right_inverse[9]$_DFF_P_``   +5.066
``u_feeder.g_tile[1].right_offset[3]$_DFF_P_``    +5.066
``u_feeder.g_tile[3].left_inverse[5]$_DFF_P_``    +5.069
``u_feeder.g_tile[0].right_slope[6]$_DFF_P_``     +5.071
``u_feeder.g_tile[3].left_inverse[18]$_DFF_P_``   +5.072
``u_feeder.g_tile[2].right_offset[11]$_DFF_P_``   +5.078
``u_feeder.g_tile[3].left_offset[17]$_DFF_P_``    +5.079
``u_feeder.g_tile[3].right_inverse[18]$_DFF_P_``  +5.081
``u_feeder.g_tile[0].right_inverse[2]$_DFF_P_``   +5.089
``u_feeder.g_tile[2].right_offset[9]$_DFF_P_``    +5.090
``u_feeder.g_tile[3].left_inverse[1]$_DFF_P_``    +5.095
``u_feeder.g_tile[2].right_offset[8]$_DFF_P_``    +5.098
``u_feeder.g_tile[0].right_offset[0]$_DFF_P_``    +5.099
``u_feeder.g_tile[1].right_offset[15]$_DFF_P_``   +5.100
``u_feeder.g_tile[0].right_inverse[1]$_DFF_P_``   +5.101
``u_feeder.g_tile[2].right_offset[3]$_DFF_P_``    +5.103
``u_feeder.g_tile[0].right_offset[4]$_DFF_P_``    +5.103
``u_feeder.g_tile[2].right_offset[7]$_DFF_P_``    +5.104
``u_feeder.g_tile[1].right_offset[16]$_DFF_P_``   +5.104
``u_feeder.g_tile[0].right_offset[3]$_DFF_P_``    +5.106
``u_feeder.g_tile[1].right_offset[11]$_DFF_P_``   +5.106
``u_feeder.g_tile[3].left_inverse[15]$_DFF_P_``   +5.108
``u_feeder.g_tile[3].left_slope[4]$_DFF_P_``      +5.108
``u_feeder.g_tile[2].right_inverse[21]$_DFF_P_``  +5.110
``u_feeder.g_tile[0].left_offset[5]$_DFF_P_``     +5.111
``u_feeder.g_tile[0].left_slope[14]$_DFF_P_``     +5.113
``u_feeder.g_tile[1].right_inverse[19]$_DFF_P_``  +5.116
``u_feeder.g_tile[3].right_inverse[7]$_DFF_P_``   +5.116
``u_feeder.g_tile[0].right_shift[1]$_DFF_P_``     +5.117
``u_feeder.g_tile[2].right_inverse[3]$_DFF_P_``   +5.120
``u_feeder.g_tile[3].right_inverse[15]$_DFF_P_``  +5.123
``u_feeder.g_tile[2].right_offset[22]$_DFF_P_``   +5.123
``u_feeder.g_tile[2].right_offset[6]$_DFF_P_``    +5.124
``u_feeder.g_tile[1].right_offset[9]$_DFF_P_``    +5.125
``u_feeder.g_tile[2].left_offset[24]$_DFF_P_``    +5.125
``u_feeder.g_tile[0].right_offset[23]$_DFF_P_``   +5.127
``u_feeder.g_tile[0].right_inverse[20]$_DFF_P_``  +5.127
``u_feeder.g_tile[1].right_offset[8]$_DFF_P_``    +5.127
``u_feeder.g_tile[2].right_offset[21]$_DFF_P_``   +5.132
``u_feeder.g_tile[1].right_offset[21]$_DFF_P_``   +5.132
``u_feeder.g_tile[2].right_offset[17]$_DFF_P_``   +5.133
``u_feeder.g_tile[2].right_inverse[4]$_DFF_P_``   +5.137
``u_feeder.g_tile[3].left_offset[23]$_DFF_P_``    +5.139
``u_feeder.g_tile[0].right_inverse[16]$_DFF_P_``  +5.139
``u_feeder.g_tile[2].right_offset[14]$_DFF_P_``   +5.140
``u_feeder.g_tile[2].right_slope[6]$_DFF_P_``     +5.141
``u_feeder.g_tile[0].left_shift[1]$_DFF_P_``      +5.141
``u_feeder.g_tile[1].right_offset[6]$_DFF_P_``    +5.145
``u_feeder.g_tile[1].right_inverse[12]$_DFF_P_``  +5.146
``u_feeder.g_tile[0].right_slope[14]$_DFF_P_``    +5.146
``u_feeder.g_tile[1].left_slope[3]$_DFF_P_``      +5.148
``u_feeder.g_tile[2].right_inverse[0]$_DFF_P_``   +5.148
``u_feeder.g_tile[1].right_slope[5]$_DFF_P_``     +5.149
``u_feeder.g_tile[1].right_inverse[3]$_DFF_P_``   +5.152
``u_feeder.g_tile[0].right_offset[8]$_DFF_P_``    +5.153
``u_feeder.g_tile[1].right_offset[25]$_DFF_P_``   +5.155
``u_feeder.g_tile[1].right_slope[10]$_DFF_P_``    +5.155
``u_feeder.g_tile[2].right_offset[19]$_DFF_P_``   +5.157
``u_feeder.g_tile[2].right_slope[10]$_DFF_P_``    +5.157
``u_feeder.g_tile[0].right_offset[9]$_DFF_P_``    +5.158
``u_feeder.g_tile[2].right_slope[3]$_DFF_P_``     +5.159
``u_feeder.g_tile[0].right_slope[15]$_DFF_P_``    +5.160
``u_feeder.g_tile[2].right_shift[1]$_DFF_P_``     +5.160
``u_feeder.g_tile[0].right_inverse[3]$_DFF_P_``   +5.161
``u_feeder.g_tile[0].right_offset[17]$_DFF_P_``   +5.166
``u_feeder.g_tile[1].right_offset[19]$_DFF_P_``   +5.166
``u_feeder.g_tile[0].right_inverse[11]$_DFF_P_``  +5.167
``u_feeder.g_tile[1].right_offset[24]$_DFF_P_``   +5.167
``u_feeder.g_tile[1].right_offset[7]$_DFF_P_``    +5.167
``u_feeder.g_tile[0].left_slope[11]$_DFF_P_``     +5.169
``u_feeder.g_tile[2].right_inverse[19]$_DFF_P_``  +5.170
``u_feeder.g_tile[3].left_offset[20]$_DFF_P_``    +5.171
``u_feeder.g_tile[0].left_offset[24]$_DFF_P_``    +5.171
``u_feeder.g_tile[1].right_slope[3]$_DFF_P_``     +5.172
``u_feeder.g_tile[1].right_inverse[4]$_DFF_P_``   +5.173
``u_feeder.g_tile[1].right_offset[2]$_DFF_P_``    +5.173
``u_feeder.g_tile[1].right_slope[11]$_DFF_P_``    +5.176
``u_feeder.g_tile[2].right_slope[12]$_DFF_P_``    +5.176
``u_feeder.g_tile[2].right_offset[15]$_DFF_P_``   +5.177
``u_feeder.g_tile[2].right_offset[13]$_DFF_P_``   +5.179
``u_feeder.g_tile[1].right_slope[8]$_DFF_P_``     +5.180
``u_feeder.g_tile[1].right_offset[17]$_DFF_P_``   +5.181
``u_feeder.g_tile[2].right_inverse[9]$_DFF_P_``   +5.182
``u_feeder.g_tile[1].right_offset[0]$_DFF_P_``    +5.183
``u_feeder.g_tile[2].left_shift[1]$_DFF_P_``      +5.185
``u_feeder.g_tile[3].left_shift[0]$_DFF_P_``      +5.185
``u_feeder.g_tile[0].left_slope[3]$_DFF_P_``      +5.186
``u_feeder.g_tile[2].right_inverse[2]$_DFF_P_``   +5.187
``u_feeder.g_tile[0].right_offset[21]$_DFF_P_``   +5.188
``u_feeder.g_tile[0].right_slope[2]$_DFF_P_``     +5.189
``u_feeder.g_tile[0].left_inverse[22]$_DFF_P_``   +5.191
``u_feeder.g_tile[0].right_inverse[19]$_DFF_P_``  +5.191
``u_feeder.g_tile[1].right_inverse[8]$_DFF_P_``   +5.192
``u_feeder.g_tile[2].right_slope[8]$_DFF_P_``     +5.193
``u_feeder.g_tile[1].right_inverse[9]$_DFF_P_``   +5.193
``u_feeder.g_tile[1].right_offset[14]$_DFF_P_``   +5.194
``u_feeder.g_tile[1].right_slope[12]$_DFF_P_``    +5.195
``u_feeder.g_tile[0].right_slope[8]$_DFF_P_``     +5.195
``u_feeder.g_tile[1].right_offset[18]$_DFF_P_``   +5.195
``u_feeder.g_tile[2].right_offset[12]$_DFF_P_``   +5.196
``u_feeder.g_tile[2].right_shift[0]$_DFF_P_``     +5.196
``u_feeder.g_tile[1].right_slope[14]$_DFF_P_``    +5.197
``u_feeder.g_tile[2].right_inverse[5]$_DFF_P_``   +5.197
``u_feeder.g_tile[0].right_offset[2]$_DFF_P_``    +5.197
``u_feeder.g_tile[1].right_inverse[20]$_DFF_P_``  +5.199
``u_feeder.g_tile[2].right_slope[7]$_DFF_P_``     +5.199
``u_feeder.g_tile[1].right_offset[13]$_DFF_P_``   +5.199
``u_feeder.g_tile[0].left_slope[1]$_DFF_P_``      +5.199
``u_feeder.g_tile[2].right_offset[25]$_DFF_P_``   +5.199
``u_feeder.g_tile[2].right_offset[18]$_DFF_P_``   +5.200
``u_feeder.g_tile[2].right_inverse[22]$_DFF_P_``  +5.201
``u_feeder.g_tile[2].right_inverse[18]$_DFF_P_``  +5.202
``u_feeder.g_tile[2].right_inverse[7]$_DFF_P_``   +5.202
``u_feeder.g_tile[0].right_offset[24]$_DFF_P_``   +5.203
``u_feeder.g_tile[2].right_offset[10]$_DFF_P_``   +5.204
``u_feeder.g_tile[1].right_offset[20]$_DFF_P_``   +5.205
``u_feeder.g_tile[2].right_offset[16]$_DFF_P_``   +5.206
``u_feeder.g_tile[2].right_slope[1]$_DFF_P_``     +5.206
``u_feeder.g_tile[1].right_offset[10]$_DFF_P_``   +5.209
``u_feeder.g_tile[1].right_slope[9]$_DFF_P_``     +5.213
``u_feeder.g_tile[1].left_offset[25]$_DFF_P_``    +5.213
``u_feeder.g_tile[2].right_offset[2]$_DFF_P_``    +5.213
``u_feeder.g_tile[0].right_offset[15]$_DFF_P_``   +5.213
``u_feeder.g_tile[2].right_offset[0]$_DFF_P_``    +5.213
``u_feeder.g_tile[1].left_slope[5]$_DFF_P_``      +5.214
``u_feeder.g_tile[1].right_inverse[0]$_DFF_P_``   +5.215
``u_feeder.g_tile[0].left_slope[2]$_DFF_P_``      +5.215
``u_feeder.g_tile[2].right_inverse[12]$_DFF_P_``  +5.215
``u_feeder.g_tile[1].right_slope[15]$_DFF_P_``    +5.216
``u_feeder.g_tile[0].right_offset[25]$_DFF_P_``   +5.216
``u_feeder.g_tile[2].left_offset[12]$_DFF_P_``    +5.217
``u_feeder.g_tile[2].left_slope[0]$_DFF_P_``      +5.217
``u_feeder.g_tile[2].right_inverse[8]$_DFF_P_``   +5.219
``u_feeder.g_tile[2].left_slope[8]$_DFF_P_``      +5.220
``u_feeder.g_tile[1].right_slope[1]$_DFF_P_``     +5.220
``u_feeder.g_tile[2].right_inverse[20]$_DFF_P_``  +5.220
``u_feeder.g_tile[2].right_slope[5]$_DFF_P_``     +5.220
``u_feeder.g_tile[2].right_slope[9]$_DFF_P_``     +5.221
``u_feeder.g_tile[2].left_slope[3]$_DFF_P_``      +5.221
``u_feeder.g_tile[0].right_slope[10]$_DFF_P_``    +5.221
``u_feeder.g_tile[0].right_inverse[0]$_DFF_P_``   +5.222
``u_feeder.g_tile[3].left_offset[0]$_DFF_P_``     +5.223
``u_feeder.g_tile[1].right_slope[13]$_DFF_P_``    +5.223
``u_feeder.g_tile[0].left_slope[5]$_DFF_P_``      +5.224
``u_feeder.g_tile[1].left_shift[1]$_DFF_P_``      +5.224
``u_feeder.g_tile[1].right_inverse[21]$_DFF_P_``  +5.224
``u_feeder.g_tile[2].right_slope[11]$_DFF_P_``    +5.225
``u_feeder.g_tile[0].right_inverse[14]$_DFF_P_``  +5.226
``u_feeder.g_tile[0].right_offset[20]$_DFF_P_``   +5.227
``u_feeder.g_tile[0].right_offset[13]$_DFF_P_``   +5.228
``u_feeder.g_tile[1].left_offset[6]$_DFF_P_``     +5.229
``u_feeder.g_tile[1].left_offset[2]$_DFF_P_``     +5.232
``u_feeder.g_tile[2].right_inverse[14]$_DFF_P_``  +5.233
``u_feeder.g_tile[2].right_offset[4]$_DFF_P_``    +5.233
``u_feeder.g_tile[2].right_slope[14]$_DFF_P_``    +5.234
``u_feeder.g_tile[2].right_shift[2]$_DFF_P_``     +5.234
``u_feeder.g_tile[2].right_inverse[1]$_DFF_P_``   +5.235
``u_feeder.g_tile[2].right_slope[13]$_DFF_P_``    +5.235
``u_feeder.g_tile[1].right_slope[0]$_DFF_P_``     +5.236
``u_feeder.g_tile[1].right_shift[0]$_DFF_P_``     +5.236
``u_feeder.g_tile[2].right_shift[3]$_DFF_P_``     +5.237
``u_feeder.g_tile[1].right_shift[3]$_DFF_P_``     +5.237
``u_feeder.g_tile[2].right_inverse[17]$_DFF_P_``  +5.237
``u_feeder.g_tile[2].right_slope[0]$_DFF_P_``     +5.237
``u_feeder.g_tile[2].left_offset[4]$_DFF_P_``     +5.238
``u_feeder.g_tile[1].left_slope[0]$_DFF_P_``      +5.238
``u_feeder.g_tile[1].right_shift[1]$_DFF_P_``     +5.239
``u_feeder.g_tile[2].left_offset[2]$_DFF_P_``     +5.241
``u_feeder.g_tile[0].right_offset[19]$_DFF_P_``   +5.242
``u_feeder.g_tile[1].right_offset[4]$_DFF_P_``    +5.242
``u_feeder.g_tile[0].right_inverse[6]$_DFF_P_``   +5.244
``u_feeder.g_tile[0].right_inverse[10]$_DFF_P_``  +5.245
``u_feeder.g_tile[1].right_offset[1]$_DFF_P_``    +5.245
``u_feeder.g_tile[1].right_inverse[2]$_DFF_P_``   +5.246
``u_feeder.g_tile[3].left_offset[6]$_DFF_P_``     +5.247
``u_feeder.g_tile[0].left_offset[25]$_DFF_P_``    +5.247
``u_feeder.g_tile[3].left_offset[19]$_DFF_P_``    +5.247
``u_feeder.g_tile[1].left_offset[0]$_DFF_P_``     +5.247
``u_feeder.g_tile[1].right_inverse[18]$_DFF_P_``  +5.248
``u_feeder.g_tile[2].right_inverse[15]$_DFF_P_``  +5.249
``u_feeder.g_tile[3].left_offset[4]$_DFF_P_``     +5.249
``u_feeder.g_tile[2].right_offset[26]$_DFF_P_``   +5.249
``u_feeder.g_tile[1].right_offset[12]$_DFF_P_``   +5.250
``u_feeder.g_tile[0].right_shift[2]$_DFF_P_``     +5.250
``u_feeder.g_tile[1].left_slope[8]$_DFF_P_``      +5.250
``u_feeder.g_tile[2].right_inverse[6]$_DFF_P_``   +5.250
``u_feeder.g_tile[1].right_offset[5]$_DFF_P_``    +5.252
``u_feeder.g_tile[0].right_offset[18]$_DFF_P_``   +5.254
``u_feeder.g_tile[1].left_slope[9]$_DFF_P_``      +5.255
``u_feeder.g_tile[1].right_slope[7]$_DFF_P_``     +5.255
``u_feeder.g_tile[1].right_inverse[5]$_DFF_P_``   +5.256
``u_feeder.g_tile[2].left_offset[19]$_DFF_P_``    +5.258
``u_feeder.g_tile[0].right_inverse[22]$_DFF_P_``  +5.260
``u_feeder.g_tile[0].right_inverse[8]$_DFF_P_``   +5.261
``u_feeder.g_tile[1].left_slope[1]$_DFF_P_``      +5.261
``u_feeder.g_tile[0].right_slope[11]$_DFF_P_``    +5.262
``u_feeder.g_tile[2].left_offset[22]$_DFF_P_``    +5.262
``u_feeder.g_tile[0].left_shift[0]$_DFF_P_``      +5.262
``u_feeder.g_tile[2].left_offset[0]$_DFF_P_``     +5.263
``u_feeder.g_tile[2].right_inverse[10]$_DFF_P_``  +5.265
``u_feeder.g_tile[2].left_offset[15]$_DFF_P_``    +5.265
``u_feeder.g_tile[1].left_offset[19]$_DFF_P_``    +5.265
``u_feeder.g_tile[0].right_inverse[12]$_DFF_P_``  +5.267
``u_feeder.g_tile[2].right_offset[1]$_DFF_P_``    +5.267
``u_feeder.g_tile[1].right_offset[22]$_DFF_P_``   +5.268
``u_feeder.g_tile[0].left_inverse[18]$_DFF_P_``   +5.268
``u_feeder.g_tile[3].left_offset[14]$_DFF_P_``    +5.268
``u_feeder.g_tile[3].left_inverse[14]$_DFF_P_``   +5.269
``u_feeder.g_tile[3].left_inverse[6]$_DFF_P_``    +5.270
``u_feeder.g_tile[2].left_slope[5]$_DFF_P_``      +5.270
``u_feeder.g_tile[0].right_inverse[21]$_DFF_P_``  +5.271
``u_feeder.g_tile[0].right_inverse[5]$_DFF_P_``   +5.271
``u_feeder.g_tile[0].right_offset[14]$_DFF_P_``   +5.272
``u_feeder.g_tile[2].right_inverse[13]$_DFF_P_``  +5.273
``u_feeder.g_tile[1].right_offset[26]$_DFF_P_``   +5.273
``u_feeder.g_tile[0].left_shift[2]$_DFF_P_``      +5.273
``u_feeder.g_tile[1].right_inverse[7]$_DFF_P_``   +5.275
``u_feeder.g_tile[0].right_offset[26]$_DFF_P_``   +5.277
``u_feeder.g_tile[2].right_offset[5]$_DFF_P_``    +5.277
``u_feeder.g_tile[1].right_inverse[14]$_DFF_P_``  +5.278
``u_feeder.g_tile[1].right_shift[2]$_DFF_P_``     +5.278
``u_feeder.g_tile[1].right_inverse[17]$_DFF_P_``  +5.279
``u_feeder.g_tile[2].right_inverse[16]$_DFF_P_``  +5.279
``u_feeder.g_tile[2].left_shift[2]$_DFF_P_``      +5.280
``u_feeder.g_tile[1].left_offset[15]$_DFF_P_``    +5.280
``u_feeder.g_tile[1].right_inverse[22]$_DFF_P_``  +5.281
``u_feeder.g_tile[0].right_offset[22]$_DFF_P_``   +5.282
``u_feeder.g_tile[1].left_shift[2]$_DFF_P_``      +5.283
``u_feeder.g_tile[2].right_slope[15]$_DFF_P_``    +5.283
``u_feeder.g_tile[2].left_offset[1]$_DFF_P_``     +5.283
``u_feeder.g_tile[0].right_offset[16]$_DFF_P_``   +5.284
``u_feeder.g_tile[1].right_slope[2]$_DFF_P_``     +5.284
``u_feeder.g_tile[1].left_slope[2]$_DFF_P_``      +5.285
``u_feeder.g_tile[2].left_offset[21]$_DFF_P_``    +5.285
``u_feeder.g_tile[0].right_offset[1]$_DFF_P_``    +5.285
``u_feeder.g_tile[2].left_offset[16]$_DFF_P_``    +5.287
``u_feeder.g_tile[3].left_offset[2]$_DFF_P_``     +5.287
``u_feeder.g_tile[1].right_inverse[13]$_DFF_P_``  +5.287
``u_feeder.g_tile[1].right_inverse[11]$_DFF_P_``  +5.287
``u_feeder.g_tile[2].right_inverse[11]$_DFF_P_``  +5.287
``u_feeder.g_tile[0].right_inverse[17]$_DFF_P_``  +5.288
``u_feeder.g_tile[0].left_inverse[14]$_DFF_P_``   +5.288
``u_feeder.g_tile[1].left_offset[12]$_DFF_P_``    +5.289
``u_feeder.g_tile[0].left_slope[13]$_DFF_P_``     +5.290
``u_feeder.g_tile[1].right_inverse[10]$_DFF_P_``  +5.290
``u_feeder.g_tile[1].left_offset[21]$_DFF_P_``    +5.290
``u_feeder.g_tile[2].left_offset[8]$_DFF_P_``     +5.290
``u_feeder.g_tile[0].right_shift[0]$_DFF_P_``     +5.290
``u_feeder.g_tile[3].left_offset[16]$_DFF_P_``    +5.291
``u_feeder.g_tile[1].right_inverse[6]$_DFF_P_``   +5.292
``u_feeder.g_tile[1].left_offset[3]$_DFF_P_``     +5.293
``u_feeder.g_tile[1].right_inverse[1]$_DFF_P_``   +5.295
``u_feeder.g_tile[0].right_offset[5]$_DFF_P_``    +5.295
``u_feeder.g_tile[3].left_offset[9]$_DFF_P_``     +5.295
``u_feeder.g_tile[3].left_inverse[8]$_DFF_P_``    +5.297
``u_feeder.g_tile[3].left_inverse[9]$_DFF_P_``    +5.299
``u_feeder.g_tile[1].left_slope[13]$_DFF_P_``     +5.300
``u_feeder.g_tile[2].left_offset[25]$_DFF_P_``    +5.300
``u_feeder.g_tile[2].right_slope[2]$_DFF_P_``     +5.300
``u_feeder.g_tile[2].left_offset[18]$_DFF_P_``    +5.304
``u_feeder.g_tile[2].left_slope[9]$_DFF_P_``      +5.304
``u_feeder.g_tile[1].left_shift[3]$_DFF_P_``      +5.304
``u_feeder.g_tile[1].left_offset[14]$_DFF_P_``    +5.305
``u_feeder.g_tile[3].left_inverse[3]$_DFF_P_``    +5.307
``u_feeder.g_tile[1].left_slope[15]$_DFF_P_``     +5.307
``u_feeder.g_tile[0].right_offset[12]$_DFF_P_``   +5.307
``u_feeder.g_tile[1].left_shift[0]$_DFF_P_``      +5.308
``u_feeder.g_tile[3].left_offset[13]$_DFF_P_``    +5.310
``u_feeder.g_tile[3].left_inverse[10]$_DFF_P_``   +5.310
``u_feeder.g_tile[2].left_offset[6]$_DFF_P_``     +5.311
``u_feeder.g_tile[3].left_inverse[19]$_DFF_P_``   +5.312
``u_feeder.g_tile[2].left_offset[26]$_DFF_P_``    +5.312
``u_feeder.g_tile[1].right_inverse[16]$_DFF_P_``  +5.313
``u_feeder.g_tile[0].left_offset[19]$_DFF_P_``    +5.314
``u_feeder.g_tile[2].left_offset[20]$_DFF_P_``    +5.316
``u_feeder.g_tile[0].right_inverse[7]$_DFF_P_``   +5.318
``u_feeder.g_tile[2].left_shift[3]$_DFF_P_``      +5.319
``u_feeder.g_tile[2].left_offset[14]$_DFF_P_``    +5.320
``u_feeder.g_tile[1].left_slope[14]$_DFF_P_``     +5.320
``u_feeder.g_tile[0].left_slope[15]$_DFF_P_``     +5.320
``u_feeder.g_tile[0].left_slope[8]$_DFF_P_``      +5.321
``u_feeder.g_tile[1].left_offset[22]$_DFF_P_``    +5.321
``u_feeder.g_tile[1].right_slope[4]$_DFF_P_``     +5.323
``u_feeder.g_tile[0].left_offset[0]$_DFF_P_``     +5.324
``u_feeder.g_tile[2].left_offset[7]$_DFF_P_``     +5.324
``u_feeder.g_tile[0].left_offset[26]$_DFF_P_``    +5.326
``u_feeder.g_tile[3].left_inverse[11]$_DFF_P_``   +5.326
``u_feeder.g_tile[0].left_slope[9]$_DFF_P_``      +5.327
``u_feeder.g_tile[3].left_offset[18]$_DFF_P_``    +5.327
``u_feeder.g_tile[3].left_inverse[22]$_DFF_P_``   +5.327
``u_feeder.g_tile[2].left_offset[5]$_DFF_P_``     +5.328
``u_feeder.g_tile[1].right_inverse[15]$_DFF_P_``  +5.329
``u_feeder.g_tile[1].left_offset[26]$_DFF_P_``    +5.331
``u_feeder.g_tile[1].left_slope[12]$_DFF_P_``     +5.334
``u_feeder.g_tile[0].left_slope[4]$_DFF_P_``      +5.334
``u_feeder.g_tile[1].left_offset[1]$_DFF_P_``     +5.336
``u_feeder.g_tile[0].right_offset[10]$_DFF_P_``   +5.336
``u_feeder.g_tile[0].right_inverse[13]$_DFF_P_``  +5.336
``u_feeder.g_tile[2].left_inverse[10]$_DFF_P_``   +5.337
``u_feeder.g_tile[1].left_offset[13]$_DFF_P_``    +5.339
``u_feeder.g_tile[0].left_offset[13]$_DFF_P_``    +5.340
``u_feeder.g_tile[1].left_offset[16]$_DFF_P_``    +5.340
``u_feeder.g_tile[1].left_offset[18]$_DFF_P_``    +5.342
``u_feeder.g_tile[3].left_slope[14]$_DFF_P_``     +5.342
``u_feeder.g_tile[2].left_offset[13]$_DFF_P_``    +5.343
``u_feeder.g_tile[2].left_offset[9]$_DFF_P_``     +5.344
``u_feeder.g_tile[2].left_shift[0]$_DFF_P_``      +5.344
``u_feeder.g_tile[1].left_offset[11]$_DFF_P_``    +5.345
``u_feeder.g_tile[0].right_slope[7]$_DFF_P_``     +5.347
``u_feeder.g_tile[2].left_offset[17]$_DFF_P_``    +5.348
``u_feeder.g_tile[2].left_slope[2]$_DFF_P_``      +5.348
``u_feeder.g_tile[2].left_slope[1]$_DFF_P_``      +5.349
``u_feeder.g_tile[1].left_offset[24]$_DFF_P_``    +5.349
``u_feeder.g_tile[1].left_slope[4]$_DFF_P_``      +5.350
``u_feeder.g_tile[2].right_slope[4]$_DFF_P_``     +5.354
``u_feeder.g_tile[2].left_slope[6]$_DFF_P_``      +5.355
``u_feeder.g_tile[2].left_offset[23]$_DFF_P_``    +5.355
``u_feeder.g_tile[1].left_inverse[13]$_DFF_P_``   +5.355
``u_feeder.g_tile[0].right_slope[4]$_DFF_P_``     +5.357
``u_feeder.g_tile[3].left_offset[3]$_DFF_P_``     +5.359
``u_feeder.g_tile[0].left_offset[2]$_DFF_P_``     +5.359
``u_feeder.g_tile[3].left_inverse[20]$_DFF_P_``   +5.359
``u_feeder.g_tile[1].left_slope[10]$_DFF_P_``     +5.360
``u_feeder.g_tile[1].left_offset[5]$_DFF_P_``     +5.360
``u_feeder.g_tile[0].left_offset[15]$_DFF_P_``    +5.361
``u_feeder.g_tile[2].left_offset[11]$_DFF_P_``    +5.362
``u_feeder.g_tile[2].left_inverse[0]$_DFF_P_``    +5.363
``u_feeder.g_tile[1].left_slope[7]$_DFF_P_``      +5.363
``u_feeder.g_tile[2].left_inverse[8]$_DFF_P_``    +5.363
``u_feeder.g_tile[3].left_inverse[12]$_DFF_P_``   +5.363
``u_feeder.g_tile[2].left_slope[13]$_DFF_P_``     +5.364
``u_feeder.g_tile[2].left_slope[7]$_DFF_P_``      +5.365
``u_feeder.g_tile[0].left_offset[20]$_DFF_P_``    +5.365
``u_feeder.g_tile[1].left_offset[23]$_DFF_P_``    +5.367
``u_feeder.g_tile[1].left_slope[11]$_DFF_P_``     +5.367
``u_feeder.g_tile[0].left_offset[6]$_DFF_P_``     +5.369
``u_feeder.g_tile[2].left_inverse[4]$_DFF_P_``    +5.369
``u_feeder.g_tile[2].left_offset[3]$_DFF_P_``     +5.371
``u_feeder.g_tile[2].left_slope[12]$_DFF_P_``     +5.371
``u_feeder.g_tile[0].left_offset[4]$_DFF_P_``     +5.372
``u_feeder.g_tile[2].left_slope[15]$_DFF_P_``     +5.373
``u_feeder.g_tile[1].left_inverse[15]$_DFF_P_``   +5.374
``u_feeder.g_tile[2].left_inverse[13]$_DFF_P_``   +5.375
``u_feeder.g_tile[1].left_inverse[18]$_DFF_P_``   +5.375
``u_feeder.g_tile[0].left_offset[11]$_DFF_P_``    +5.377
``u_feeder.g_tile[0].left_inverse[13]$_DFF_P_``   +5.377
``u_feeder.g_tile[0].left_offset[8]$_DFF_P_``     +5.379
``u_feeder.g_tile[0].left_inverse[12]$_DFF_P_``   +5.382
``u_feeder.g_tile[0].left_offset[12]$_DFF_P_``    +5.383
``u_feeder.g_tile[1].left_slope[6]$_DFF_P_``      +5.385
``u_feeder.g_tile[0].left_offset[10]$_DFF_P_``    +5.387
``u_feeder.g_tile[0].left_offset[21]$_DFF_P_``    +5.387
``u_feeder.g_tile[1].left_offset[20]$_DFF_P_``    +5.388
``u_feeder.g_tile[2].left_slope[11]$_DFF_P_``     +5.388
``u_feeder.g_tile[2].left_slope[14]$_DFF_P_``     +5.389
``u_feeder.g_tile[2].left_slope[10]$_DFF_P_``     +5.389
``u_feeder.g_tile[1].left_offset[10]$_DFF_P_``    +5.390
``u_feeder.g_tile[1].left_offset[4]$_DFF_P_``     +5.391
``u_feeder.g_tile[0].left_slope[10]$_DFF_P_``     +5.392
``u_feeder.g_tile[2].left_offset[10]$_DFF_P_``    +5.395
``u_feeder.g_tile[1].left_offset[17]$_DFF_P_``    +5.395
``u_feeder.g_tile[2].left_inverse[3]$_DFF_P_``    +5.397
``u_feeder.g_tile[2].left_inverse[21]$_DFF_P_``   +5.400
``u_feeder.g_tile[0].left_offset[9]$_DFF_P_``     +5.402
``u_feeder.g_tile[2].left_inverse[17]$_DFF_P_``   +5.403
``u_feeder.g_tile[2].left_inverse[2]$_DFF_P_``    +5.404
``u_feeder.g_tile[2].left_inverse[14]$_DFF_P_``   +5.404
``u_feeder.g_tile[1].left_offset[8]$_DFF_P_``     +5.404
``u_feeder.g_tile[2].left_inverse[12]$_DFF_P_``   +5.404
``u_feeder.g_tile[0].left_offset[22]$_DFF_P_``    +5.404
``u_feeder.g_tile[2].left_slope[4]$_DFF_P_``      +5.405
``u_feeder.g_tile[2].left_inverse[22]$_DFF_P_``   +5.405
``u_feeder.g_tile[1].left_inverse[14]$_DFF_P_``   +5.405
``u_feeder.g_tile[0].left_offset[23]$_DFF_P_``    +5.406
``u_feeder.g_tile[2].left_inverse[16]$_DFF_P_``   +5.408
``u_feeder.g_tile[0].left_inverse[17]$_DFF_P_``   +5.410
``u_feeder.g_tile[1].left_inverse[7]$_DFF_P_``    +5.412
``u_feeder.g_tile[2].left_inverse[11]$_DFF_P_``   +5.412
``u_feeder.g_tile[2].left_inverse[15]$_DFF_P_``   +5.413
``u_feeder.g_tile[0].left_inverse[7]$_DFF_P_``    +5.414
``u_feeder.g_tile[1].left_inverse[10]$_DFF_P_``   +5.415
``u_feeder.g_tile[2].left_inverse[18]$_DFF_P_``   +5.415
``u_feeder.g_tile[0].left_offset[1]$_DFF_P_``     +5.417
``u_feeder.g_tile[1].left_offset[7]$_DFF_P_``     +5.418
``u_feeder.g_tile[2].left_inverse[5]$_DFF_P_``    +5.420
``u_feeder.g_tile[2].left_inverse[7]$_DFF_P_``    +5.420
``u_feeder.g_tile[0].left_offset[16]$_DFF_P_``    +5.424
``u_feeder.g_tile[0].left_offset[14]$_DFF_P_``    +5.424
``u_feeder.g_tile[2].left_inverse[1]$_DFF_P_``    +5.426
``u_feeder.g_tile[0].left_inverse[0]$_DFF_P_``    +5.426
``u_feeder.g_tile[0].left_offset[18]$_DFF_P_``    +5.429
``u_feeder.g_tile[0].left_inverse[15]$_DFF_P_``   +5.432
``u_feeder.g_tile[1].left_inverse[2]$_DFF_P_``    +5.435
``u_feeder.g_tile[0].left_offset[3]$_DFF_P_``     +5.436
``u_feeder.g_tile[0].left_offset[7]$_DFF_P_``     +5.436
``u_feeder.g_tile[1].left_inverse[6]$_DFF_P_``    +5.437
``u_feeder.g_tile[2].left_inverse[19]$_DFF_P_``   +5.440
``u_feeder.g_tile[1].left_inverse[5]$_DFF_P_``    +5.441
``u_feeder.g_tile[1].left_inverse[8]$_DFF_P_``    +5.442
``u_feeder.g_tile[2].left_inverse[20]$_DFF_P_``   +5.443
``u_feeder.g_tile[1].left_inverse[22]$_DFF_P_``   +5.443
``u_feeder.g_tile[1].left_offset[9]$_DFF_P_``     +5.444
``u_feeder.g_tile[0].left_offset[17]$_DFF_P_``    +5.448
``u_feeder.g_tile[0].left_inverse[5]$_DFF_P_``    +5.448
``u_feeder.g_tile[1].left_inverse[4]$_DFF_P_``    +5.448
``u_feeder.g_tile[1].left_inverse[21]$_DFF_P_``   +5.449
``u_feeder.g_tile[1].left_inverse[1]$_DFF_P_``    +5.456
``u_feeder.g_tile[1].left_inverse[9]$_DFF_P_``    +5.457
``u_feeder.g_tile[1].left_inverse[11]$_DFF_P_``   +5.457
``u_feeder.g_tile[1].left_inverse[17]$_DFF_P_``   +5.462
``u_feeder.g_tile[0].left_inverse[11]$_DFF_P_``   +5.463
``u_feeder.g_tile[0].left_inverse[1]$_DFF_P_``    +5.464
``u_feeder.g_tile[1].left_inverse[16]$_DFF_P_``   +5.465
``u_feeder.g_tile[2].left_inverse[9]$_DFF_P_``    +5.467
``u_feeder.g_tile[2].left_inverse[6]$_DFF_P_``    +5.468
``u_feeder.g_tile[0].left_inverse[10]$_DFF_P_``   +5.469
``u_feeder.g_tile[1].left_inverse[3]$_DFF_P_``    +5.471
``u_feeder.g_tile[1].left_inverse[19]$_DFF_P_``   +5.472
``u_feeder.g_tile[0].left_inverse[21]$_DFF_P_``   +5.473
``u_feeder.g_tile[0].left_inverse[2]$_DFF_P_``    +5.474
``u_feeder.g_tile[0].left_inverse[6]$_DFF_P_``    +5.476
``u_feeder.g_tile[0].left_inverse[19]$_DFF_P_``   +5.477
``u_feeder.g_tile[0].left_inverse[9]$_DFF_P_``    +5.480
``u_feeder.g_tile[1].left_inverse[0]$_DFF_P_``    +5.485
``u_feeder.g_tile[1].left_inverse[20]$_DFF_P_``   +5.486
``u_feeder.g_tile[0].left_inverse[20]$_DFF_P_``   +5.494
``u_feeder.g_tile[1].left_inverse[12]$_DFF_P_``   +5.514
================================================  ===========
