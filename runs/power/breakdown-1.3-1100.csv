level,unit,class,mw
fmu,activity and branch gates,buffers on scan hops,0.0027
fmu,activity and branch gates,clock gates,0.0218
fmu,activity and branch gates,clock tree buffers,0.4449
fmu,activity and branch gates,combinational logic,0.0001
fmu,activity and branch gates,flop clock pins,0.0709
fmu,activity and branch gates,flop data and outputs,0.0084
fmu,activity and branch gates,hold buffers,0.0000
fmu,activity and branch gates,leakage LVT,0.0001
fmu,activity and branch gates,leakage RVT,0.0000
fmu,activity and branch gates,leakage SLVT,0.0005
fmu,activity and branch gates,repair buffers,0.0001
fmu,activity and branch gates,slow leakage LVT,0.0013
fmu,activity and branch gates,slow leakage RVT,0.0005
fmu,activity and branch gates,slow leakage SLVT,0.0029
fmu,arbiter,buffers on scan hops,0.0025
fmu,arbiter,clock tree buffers,0.2827
fmu,arbiter,combinational logic,0.1840
fmu,arbiter,flop clock pins,0.1393
fmu,arbiter,flop data and outputs,0.1415
fmu,arbiter,leakage LVT,0.0003
fmu,arbiter,leakage RVT,0.0001
fmu,arbiter,leakage SLVT,0.0021
fmu,arbiter,repair buffers,0.1147
fmu,arbiter,slow leakage LVT,0.0027
fmu,arbiter,slow leakage RVT,0.0010
fmu,arbiter,slow leakage SLVT,0.0124
fmu,crossbar and transport,buffers on scan hops,0.0604
fmu,crossbar and transport,clock gates,0.0200
fmu,crossbar and transport,clock tree buffers,1.7356
fmu,crossbar and transport,combinational logic,2.7622
fmu,crossbar and transport,flop clock pins,1.2796
fmu,crossbar and transport,flop data and outputs,1.3557
fmu,crossbar and transport,leakage LVT,0.0021
fmu,crossbar and transport,leakage RVT,0.0009
fmu,crossbar and transport,leakage SLVT,0.0072
fmu,crossbar and transport,repair buffers,6.0434
fmu,crossbar and transport,slow leakage LVT,0.0202
fmu,crossbar and transport,slow leakage RVT,0.0117
fmu,crossbar and transport,slow leakage SLVT,0.0449
fmu,intake,buffers on scan hops,0.1078
fmu,intake,clock gates,0.0067
fmu,intake,clock tree buffers,0.8338
fmu,intake,combinational logic,0.1638
fmu,intake,flop clock pins,1.3468
fmu,intake,flop data and outputs,1.5278
fmu,intake,hold buffers,0.5807
fmu,intake,leakage LVT,0.0005
fmu,intake,leakage RVT,0.0007
fmu,intake,leakage SLVT,0.0120
fmu,intake,repair buffers,2.1080
fmu,intake,slow leakage LVT,0.0055
fmu,intake,slow leakage RVT,0.0100
fmu,intake,slow leakage SLVT,0.0721
fmu,output collection,buffers on scan hops,0.0221
fmu,output collection,clock gates,0.0004
fmu,output collection,clock tree buffers,0.0074
fmu,output collection,combinational logic,0.0000
fmu,output collection,flop clock pins,0.0000
fmu,output collection,flop data and outputs,0.0001
fmu,output collection,hold buffers,0.0000
fmu,output collection,leakage LVT,0.0038
fmu,output collection,leakage RVT,0.0010
fmu,output collection,leakage SLVT,0.0130
fmu,output collection,repair buffers,0.0861
fmu,output collection,slow leakage LVT,0.0417
fmu,output collection,slow leakage RVT,0.0140
fmu,output collection,slow leakage SLVT,0.0771
fmu,partition pins,clock tree buffers,0.1158
fmu,partition pins,combinational logic,1.0432
fmu,partition pins,leakage LVT,0.0005
fmu,partition pins,leakage RVT,0.0002
fmu,partition pins,leakage SLVT,0.0116
fmu,partition pins,repair buffers,2.5390
fmu,partition pins,slow leakage LVT,0.0053
fmu,partition pins,slow leakage RVT,0.0024
fmu,partition pins,slow leakage SLVT,0.0731
fmu,register port,buffers on scan hops,0.0008
fmu,register port,clock tree buffers,0.1489
fmu,register port,combinational logic,0.0000
fmu,register port,flop clock pins,0.1790
fmu,register port,flop data and outputs,0.0207
fmu,register port,hold buffers,0.0000
fmu,register port,leakage LVT,0.0001
fmu,register port,leakage RVT,0.0001
fmu,register port,leakage SLVT,0.0021
fmu,register port,repair buffers,0.0067
fmu,register port,slow leakage LVT,0.0010
fmu,register port,slow leakage RVT,0.0015
fmu,register port,slow leakage SLVT,0.0136
fmu,sequencer and reset,buffers on scan hops,0.0007
fmu,sequencer and reset,clock tree buffers,0.0308
fmu,sequencer and reset,combinational logic,0.0000
fmu,sequencer and reset,flop clock pins,0.0518
fmu,sequencer and reset,flop data and outputs,0.0066
fmu,sequencer and reset,hold buffers,0.0000
fmu,sequencer and reset,leakage LVT,0.0000
fmu,sequencer and reset,leakage RVT,0.0000
fmu,sequencer and reset,leakage SLVT,0.0004
fmu,sequencer and reset,repair buffers,0.0000
fmu,sequencer and reset,slow leakage LVT,0.0002
fmu,sequencer and reset,slow leakage RVT,0.0003
fmu,sequencer and reset,slow leakage SLVT,0.0026
fmu,spare cells,combinational logic,0.0000
fmu,spare cells,leakage SLVT,0.0041
fmu,spare cells,slow leakage SLVT,0.0215
fmu_part,BIST,buffers on scan hops,0.0033
fmu_part,BIST,clock gates,0.0033
fmu_part,BIST,clock tree buffers,0.2632
fmu_part,BIST,combinational logic,0.5788
fmu_part,BIST,flop clock pins,0.0100
fmu_part,BIST,flop data and outputs,0.0012
fmu_part,BIST,hold buffers,0.0000
fmu_part,BIST,leakage LVT,0.0006
fmu_part,BIST,leakage RVT,0.0005
fmu_part,BIST,leakage SLVT,0.0032
fmu_part,BIST,repair buffers,0.0018
fmu_part,BIST,slow leakage LVT,0.0065
fmu_part,BIST,slow leakage RVT,0.0072
fmu_part,BIST,slow leakage SLVT,0.0195
fmu_part,P0,buffers on scan hops,0.0049
fmu_part,P0,clock gates,0.0203
fmu_part,P0,clock tree buffers,0.7845
fmu_part,P0,combinational logic,0.0748
fmu_part,P0,flop clock pins,1.3875
fmu_part,P0,flop data and outputs,1.0919
fmu_part,P0,hold buffers,0.3310
fmu_part,P0,leakage LVT,0.0002
fmu_part,P0,leakage RVT,0.0005
fmu_part,P0,leakage SLVT,0.0011
fmu_part,P0,repair buffers,0.6013
fmu_part,P0,slow leakage LVT,0.0023
fmu_part,P0,slow leakage RVT,0.0062
fmu_part,P0,slow leakage SLVT,0.0065
fmu_part,P1,buffers on scan hops,0.1375
fmu_part,P1,clock gates,0.0206
fmu_part,P1,clock tree buffers,3.9275
fmu_part,P1,combinational logic,2.6263
fmu_part,P1,flop clock pins,7.1194
fmu_part,P1,flop data and outputs,4.8748
fmu_part,P1,hold buffers,0.0196
fmu_part,P1,leakage LVT,0.0047
fmu_part,P1,leakage RVT,0.0026
fmu_part,P1,leakage SLVT,0.0348
fmu_part,P1,repair buffers,0.7369
fmu_part,P1,slow leakage LVT,0.0447
fmu_part,P1,slow leakage RVT,0.0336
fmu_part,P1,slow leakage SLVT,0.2073
fmu_part,P2,buffers on scan hops,0.0628
fmu_part,P2,clock gates,0.0205
fmu_part,P2,clock tree buffers,3.7865
fmu_part,P2,combinational logic,9.6119
fmu_part,P2,flop clock pins,7.3656
fmu_part,P2,flop data and outputs,3.7716
fmu_part,P2,leakage LVT,0.0142
fmu_part,P2,leakage RVT,0.0026
fmu_part,P2,leakage SLVT,0.1118
fmu_part,P2,repair buffers,1.0259
fmu_part,P2,slow leakage LVT,0.1362
fmu_part,P2,slow leakage RVT,0.0334
fmu_part,P2,slow leakage SLVT,0.7003
fmu_part,P3,buffers on scan hops,0.0561
fmu_part,P3,clock gates,0.0199
fmu_part,P3,clock tree buffers,2.8468
fmu_part,P3,combinational logic,8.1205
fmu_part,P3,flop clock pins,5.1282
fmu_part,P3,flop data and outputs,2.9298
fmu_part,P3,hold buffers,0.0155
fmu_part,P3,leakage LVT,0.0140
fmu_part,P3,leakage RVT,0.0020
fmu_part,P3,leakage SLVT,0.1422
fmu_part,P3,repair buffers,0.2785
fmu_part,P3,slow leakage LVT,0.1355
fmu_part,P3,slow leakage RVT,0.0260
fmu_part,P3,slow leakage SLVT,0.8886
fmu_part,control,combinational logic,0.0001
fmu_part,control,flop clock pins,0.0207
fmu_part,control,flop data and outputs,0.0025
fmu_part,control,hold buffers,0.0000
fmu_part,control,leakage RVT,0.0000
fmu_part,control,leakage SLVT,0.0002
fmu_part,control,repair buffers,0.0000
fmu_part,control,slow leakage RVT,0.0001
fmu_part,control,slow leakage SLVT,0.0014
fmu_part,occupancy,buffers on scan hops,0.0628
fmu_part,occupancy,clock gates,0.0837
fmu_part,occupancy,clock tree buffers,0.3432
fmu_part,occupancy,combinational logic,0.3205
fmu_part,occupancy,flop clock pins,0.2345
fmu_part,occupancy,flop data and outputs,0.0368
fmu_part,occupancy,leakage LVT,0.0012
fmu_part,occupancy,leakage RVT,0.0016
fmu_part,occupancy,leakage SLVT,0.0025
fmu_part,occupancy,repair buffers,0.5105
fmu_part,occupancy,slow leakage LVT,0.0135
fmu_part,occupancy,slow leakage RVT,0.0208
fmu_part,occupancy,slow leakage SLVT,0.0148
fmu_part,read stage,buffers on scan hops,0.0381
fmu_part,read stage,clock gates,0.0203
fmu_part,read stage,clock tree buffers,1.0513
fmu_part,read stage,combinational logic,0.6301
fmu_part,read stage,flop clock pins,1.7369
fmu_part,read stage,flop data and outputs,1.4152
fmu_part,read stage,hold buffers,0.0795
fmu_part,read stage,leakage LVT,0.0005
fmu_part,read stage,leakage RVT,0.0005
fmu_part,read stage,leakage SLVT,0.0036
fmu_part,read stage,repair buffers,0.5995
fmu_part,read stage,slow leakage LVT,0.0050
fmu_part,read stage,slow leakage RVT,0.0064
fmu_part,read stage,slow leakage SLVT,0.0215
fmu_part,register file pins,clock tree buffers,3.3368
fmu_part,register file pins,combinational logic,0.0000
fmu_part,register file pins,leakage LVT,0.0007
fmu_part,register file pins,slow leakage LVT,0.0064
fmu_part,register files,register files,389.1467
fmu_part,resolve,buffers on scan hops,0.0098
fmu_part,resolve,clock gates,0.0033
fmu_part,resolve,clock tree buffers,0.0000
fmu_part,resolve,combinational logic,2.6245
fmu_part,resolve,flop clock pins,0.0315
fmu_part,resolve,flop data and outputs,0.0037
fmu_part,resolve,leakage LVT,0.0057
fmu_part,resolve,leakage RVT,0.0012
fmu_part,resolve,leakage SLVT,0.0611
fmu_part,resolve,repair buffers,0.1668
fmu_part,resolve,slow leakage LVT,0.0562
fmu_part,resolve,slow leakage RVT,0.0165
fmu_part,resolve,slow leakage SLVT,0.3770
fmu_part,spare cells,combinational logic,0.0000
fmu_part,spare cells,leakage SLVT,0.0375
fmu_part,spare cells,slow leakage SLVT,0.1952
fmu_part,write copy,buffers on scan hops,0.1781
fmu_part,write copy,clock gates,0.0038
fmu_part,write copy,clock tree buffers,0.1634
fmu_part,write copy,combinational logic,2.4809
fmu_part,write copy,flop clock pins,0.0787
fmu_part,write copy,flop data and outputs,0.6532
fmu_part,write copy,hold buffers,3.2254
fmu_part,write copy,leakage LVT,0.0009
fmu_part,write copy,leakage RVT,0.0023
fmu_part,write copy,leakage SLVT,0.0013
fmu_part,write copy,repair buffers,1.6687
fmu_part,write copy,slow leakage LVT,0.0101
fmu_part,write copy,slow leakage RVT,0.0324
fmu_part,write copy,slow leakage SLVT,0.0085
