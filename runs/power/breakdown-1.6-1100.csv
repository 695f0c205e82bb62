level,unit,class,mw
fmu,activity and branch gates,buffers on scan hops,0.0000
fmu,activity and branch gates,clock gates,0.0196
fmu,activity and branch gates,clock tree buffers,0.4118
fmu,activity and branch gates,combinational logic,0.0001
fmu,activity and branch gates,flop clock pins,0.0709
fmu,activity and branch gates,flop data and outputs,0.0083
fmu,activity and branch gates,leakage LVT,0.0001
fmu,activity and branch gates,leakage RVT,0.0000
fmu,activity and branch gates,leakage SLVT,0.0000
fmu,activity and branch gates,repair buffers,0.0001
fmu,activity and branch gates,slow leakage LVT,0.0013
fmu,activity and branch gates,slow leakage RVT,0.0006
fmu,activity and branch gates,slow leakage SLVT,0.0001
fmu,arbiter,buffers on scan hops,0.0017
fmu,arbiter,clock tree buffers,0.2843
fmu,arbiter,combinational logic,0.1874
fmu,arbiter,flop clock pins,0.1393
fmu,arbiter,flop data and outputs,0.1522
fmu,arbiter,leakage LVT,0.0004
fmu,arbiter,leakage RVT,0.0001
fmu,arbiter,leakage SLVT,0.0001
fmu,arbiter,repair buffers,0.1075
fmu,arbiter,slow leakage LVT,0.0036
fmu,arbiter,slow leakage RVT,0.0011
fmu,arbiter,slow leakage SLVT,0.0007
fmu,crossbar and transport,buffers on scan hops,0.0505
fmu,crossbar and transport,clock gates,0.0201
fmu,crossbar and transport,clock tree buffers,1.6737
fmu,crossbar and transport,combinational logic,2.6538
fmu,crossbar and transport,flop clock pins,1.2796
fmu,crossbar and transport,flop data and outputs,1.3368
fmu,crossbar and transport,hold buffers,0.0079
fmu,crossbar and transport,leakage LVT,0.0020
fmu,crossbar and transport,leakage RVT,0.0010
fmu,crossbar and transport,leakage SLVT,0.0006
fmu,crossbar and transport,repair buffers,6.1800
fmu,crossbar and transport,slow leakage LVT,0.0196
fmu,crossbar and transport,slow leakage RVT,0.0129
fmu,crossbar and transport,slow leakage SLVT,0.0040
fmu,intake,buffers on scan hops,0.0663
fmu,intake,clock gates,0.0074
fmu,intake,clock tree buffers,0.8463
fmu,intake,combinational logic,0.1122
fmu,intake,flop clock pins,1.3468
fmu,intake,flop data and outputs,1.5095
fmu,intake,hold buffers,0.4725
fmu,intake,leakage LVT,0.0006
fmu,intake,leakage RVT,0.0008
fmu,intake,leakage SLVT,0.0004
fmu,intake,repair buffers,1.9840
fmu,intake,slow leakage LVT,0.0061
fmu,intake,slow leakage RVT,0.0113
fmu,intake,slow leakage SLVT,0.0025
fmu,output collection,buffers on scan hops,0.0164
fmu,output collection,clock gates,0.0004
fmu,output collection,clock tree buffers,0.0463
fmu,output collection,combinational logic,0.0002
fmu,output collection,flop clock pins,0.0000
fmu,output collection,flop data and outputs,0.0001
fmu,output collection,hold buffers,0.0000
fmu,output collection,leakage LVT,0.0040
fmu,output collection,leakage RVT,0.0011
fmu,output collection,leakage SLVT,0.0009
fmu,output collection,repair buffers,0.0501
fmu,output collection,slow leakage LVT,0.0438
fmu,output collection,slow leakage RVT,0.0150
fmu,output collection,slow leakage SLVT,0.0053
fmu,partition pins,clock tree buffers,0.1028
fmu,partition pins,combinational logic,0.9291
fmu,partition pins,hold buffers,0.0000
fmu,partition pins,leakage LVT,0.0008
fmu,partition pins,leakage RVT,0.0002
fmu,partition pins,leakage SLVT,0.0001
fmu,partition pins,repair buffers,2.1070
fmu,partition pins,slow leakage LVT,0.0077
fmu,partition pins,slow leakage RVT,0.0035
fmu,partition pins,slow leakage SLVT,0.0003
fmu,register port,buffers on scan hops,0.0032
fmu,register port,clock tree buffers,0.0816
fmu,register port,combinational logic,0.0064
fmu,register port,flop clock pins,0.1830
fmu,register port,flop data and outputs,0.0212
fmu,register port,hold buffers,0.0000
fmu,register port,leakage LVT,0.0001
fmu,register port,leakage RVT,0.0001
fmu,register port,repair buffers,0.0050
fmu,register port,slow leakage LVT,0.0009
fmu,register port,slow leakage RVT,0.0018
fmu,sequencer and reset,buffers on scan hops,0.0010
fmu,sequencer and reset,clock tree buffers,0.0205
fmu,sequencer and reset,combinational logic,0.0000
fmu,sequencer and reset,flop clock pins,0.0518
fmu,sequencer and reset,flop data and outputs,0.0066
fmu,sequencer and reset,hold buffers,0.0000
fmu,sequencer and reset,leakage LVT,0.0000
fmu,sequencer and reset,leakage RVT,0.0000
fmu,sequencer and reset,repair buffers,0.0005
fmu,sequencer and reset,slow leakage LVT,0.0004
fmu,sequencer and reset,slow leakage RVT,0.0003
fmu,spare cells,combinational logic,0.0000
fmu,spare cells,leakage SLVT,0.0041
fmu,spare cells,slow leakage SLVT,0.0215
fmu_part,BIST,clock gates,0.0033
fmu_part,BIST,clock tree buffers,0.2622
fmu_part,BIST,combinational logic,0.5811
fmu_part,BIST,flop clock pins,0.0100
fmu_part,BIST,flop data and outputs,0.0011
fmu_part,BIST,hold buffers,0.0000
fmu_part,BIST,leakage LVT,0.0008
fmu_part,BIST,leakage RVT,0.0005
fmu_part,BIST,leakage SLVT,0.0002
fmu_part,BIST,repair buffers,0.0026
fmu_part,BIST,slow leakage LVT,0.0084
fmu_part,BIST,slow leakage RVT,0.0074
fmu_part,BIST,slow leakage SLVT,0.0012
fmu_part,P0,buffers on scan hops,0.0000
fmu_part,P0,clock gates,0.0205
fmu_part,P0,clock tree buffers,0.7766
fmu_part,P0,combinational logic,0.0010
fmu_part,P0,flop clock pins,1.3875
fmu_part,P0,flop data and outputs,1.0680
fmu_part,P0,hold buffers,0.2255
fmu_part,P0,leakage LVT,0.0003
fmu_part,P0,leakage RVT,0.0004
fmu_part,P0,leakage SLVT,0.0009
fmu_part,P0,repair buffers,0.5341
fmu_part,P0,slow leakage LVT,0.0025
fmu_part,P0,slow leakage RVT,0.0052
fmu_part,P0,slow leakage SLVT,0.0054
fmu_part,P1,buffers on scan hops,0.0016
fmu_part,P1,clock gates,0.0206
fmu_part,P1,clock tree buffers,3.9416
fmu_part,P1,combinational logic,2.5320
fmu_part,P1,flop clock pins,7.1194
fmu_part,P1,flop data and outputs,4.8259
fmu_part,P1,hold buffers,0.0611
fmu_part,P1,leakage LVT,0.0065
fmu_part,P1,leakage RVT,0.0025
fmu_part,P1,leakage SLVT,0.0140
fmu_part,P1,repair buffers,0.7454
fmu_part,P1,slow leakage LVT,0.0614
fmu_part,P1,slow leakage RVT,0.0331
fmu_part,P1,slow leakage SLVT,0.0790
fmu_part,P2,buffers on scan hops,0.0017
fmu_part,P2,clock gates,0.0205
fmu_part,P2,clock tree buffers,3.7716
fmu_part,P2,combinational logic,9.2381
fmu_part,P2,flop clock pins,7.3656
fmu_part,P2,flop data and outputs,3.7125
fmu_part,P2,leakage LVT,0.0200
fmu_part,P2,leakage RVT,0.0029
fmu_part,P2,leakage SLVT,0.0267
fmu_part,P2,repair buffers,1.1123
fmu_part,P2,slow leakage LVT,0.1943
fmu_part,P2,slow leakage RVT,0.0369
fmu_part,P2,slow leakage SLVT,0.1640
fmu_part,P3,buffers on scan hops,0.0032
fmu_part,P3,clock gates,0.0199
fmu_part,P3,clock tree buffers,2.8346
fmu_part,P3,combinational logic,7.8311
fmu_part,P3,flop clock pins,5.1282
fmu_part,P3,flop data and outputs,2.9383
fmu_part,P3,hold buffers,0.0022
fmu_part,P3,leakage LVT,0.0232
fmu_part,P3,leakage RVT,0.0021
fmu_part,P3,leakage SLVT,0.0342
fmu_part,P3,repair buffers,0.2738
fmu_part,P3,slow leakage LVT,0.2267
fmu_part,P3,slow leakage RVT,0.0277
fmu_part,P3,slow leakage SLVT,0.2059
fmu_part,control,combinational logic,0.0001
fmu_part,control,flop clock pins,0.0207
fmu_part,control,flop data and outputs,0.0025
fmu_part,control,hold buffers,0.0000
fmu_part,control,leakage RVT,0.0000
fmu_part,control,leakage SLVT,0.0002
fmu_part,control,repair buffers,0.0000
fmu_part,control,slow leakage RVT,0.0001
fmu_part,control,slow leakage SLVT,0.0014
fmu_part,occupancy,buffers on scan hops,0.0000
fmu_part,occupancy,clock gates,0.0838
fmu_part,occupancy,clock tree buffers,0.3937
fmu_part,occupancy,combinational logic,0.3578
fmu_part,occupancy,flop clock pins,0.2345
fmu_part,occupancy,flop data and outputs,0.0370
fmu_part,occupancy,leakage LVT,0.0014
fmu_part,occupancy,leakage RVT,0.0016
fmu_part,occupancy,leakage SLVT,0.0001
fmu_part,occupancy,repair buffers,0.4839
fmu_part,occupancy,slow leakage LVT,0.0146
fmu_part,occupancy,slow leakage RVT,0.0209
fmu_part,occupancy,slow leakage SLVT,0.0003
fmu_part,read stage,buffers on scan hops,0.0000
fmu_part,read stage,clock gates,0.0201
fmu_part,read stage,clock tree buffers,1.0481
fmu_part,read stage,combinational logic,0.5943
fmu_part,read stage,flop clock pins,1.7369
fmu_part,read stage,flop data and outputs,1.4160
fmu_part,read stage,hold buffers,0.1319
fmu_part,read stage,leakage LVT,0.0006
fmu_part,read stage,leakage RVT,0.0005
fmu_part,read stage,leakage SLVT,0.0031
fmu_part,read stage,repair buffers,0.5903
fmu_part,read stage,slow leakage LVT,0.0055
fmu_part,read stage,slow leakage RVT,0.0064
fmu_part,read stage,slow leakage SLVT,0.0188
fmu_part,register file pins,clock tree buffers,3.3889
fmu_part,register file pins,combinational logic,0.0000
fmu_part,register file pins,leakage LVT,0.0007
fmu_part,register file pins,slow leakage LVT,0.0062
fmu_part,register files,register files,389.1316
fmu_part,resolve,buffers on scan hops,0.0000
fmu_part,resolve,clock gates,0.0033
fmu_part,resolve,clock tree buffers,0.0000
fmu_part,resolve,combinational logic,2.4772
fmu_part,resolve,flop clock pins,0.0315
fmu_part,resolve,flop data and outputs,0.0035
fmu_part,resolve,hold buffers,0.0000
fmu_part,resolve,leakage LVT,0.0092
fmu_part,resolve,leakage RVT,0.0013
fmu_part,resolve,leakage SLVT,0.0213
fmu_part,resolve,repair buffers,0.1495
fmu_part,resolve,slow leakage LVT,0.0912
fmu_part,resolve,slow leakage RVT,0.0170
fmu_part,resolve,slow leakage SLVT,0.1258
fmu_part,spare cells,combinational logic,0.0000
fmu_part,spare cells,leakage SLVT,0.0375
fmu_part,spare cells,slow leakage SLVT,0.1952
fmu_part,write copy,buffers on scan hops,0.0000
fmu_part,write copy,clock gates,0.0038
fmu_part,write copy,clock tree buffers,0.1630
fmu_part,write copy,combinational logic,2.4976
fmu_part,write copy,flop clock pins,0.0787
fmu_part,write copy,flop data and outputs,0.6520
fmu_part,write copy,hold buffers,1.5428
fmu_part,write copy,leakage LVT,0.0009
fmu_part,write copy,leakage RVT,0.0017
fmu_part,write copy,repair buffers,1.8251
fmu_part,write copy,slow leakage LVT,0.0102
fmu_part,write copy,slow leakage RVT,0.0233
