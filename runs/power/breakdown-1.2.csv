level,unit,class,mw
fmu,activity and branch gates,buffers on scan hops,0.0015
fmu,activity and branch gates,clock gates,0.0215
fmu,activity and branch gates,clock tree buffers,0.4471
fmu,activity and branch gates,combinational logic,0.0002
fmu,activity and branch gates,flop clock pins,0.0709
fmu,activity and branch gates,flop data and outputs,0.0083
fmu,activity and branch gates,hold buffers,0.0000
fmu,activity and branch gates,leakage LVT,0.0001
fmu,activity and branch gates,leakage RVT,0.0000
fmu,activity and branch gates,leakage SLVT,0.0000
fmu,activity and branch gates,repair buffers,0.0001
fmu,activity and branch gates,slow leakage LVT,0.0013
fmu,activity and branch gates,slow leakage RVT,0.0006
fmu,activity and branch gates,slow leakage SLVT,0.0002
fmu,arbiter,buffers on scan hops,0.0076
fmu,arbiter,clock tree buffers,0.2932
fmu,arbiter,combinational logic,0.1998
fmu,arbiter,flop clock pins,0.1393
fmu,arbiter,flop data and outputs,0.1554
fmu,arbiter,leakage LVT,0.0004
fmu,arbiter,leakage RVT,0.0001
fmu,arbiter,leakage SLVT,0.0003
fmu,arbiter,repair buffers,0.1166
fmu,arbiter,slow leakage LVT,0.0038
fmu,arbiter,slow leakage RVT,0.0011
fmu,arbiter,slow leakage SLVT,0.0015
fmu,crossbar and transport,buffers on scan hops,0.0554
fmu,crossbar and transport,clock gates,0.0200
fmu,crossbar and transport,clock tree buffers,1.6990
fmu,crossbar and transport,combinational logic,2.6262
fmu,crossbar and transport,flop clock pins,1.2796
fmu,crossbar and transport,flop data and outputs,1.3498
fmu,crossbar and transport,hold buffers,0.0057
fmu,crossbar and transport,leakage LVT,0.0013
fmu,crossbar and transport,leakage RVT,0.0009
fmu,crossbar and transport,leakage SLVT,0.0005
fmu,crossbar and transport,repair buffers,6.0022
fmu,crossbar and transport,slow leakage LVT,0.0123
fmu,crossbar and transport,slow leakage RVT,0.0121
fmu,crossbar and transport,slow leakage SLVT,0.0034
fmu,intake,buffers on scan hops,0.0844
fmu,intake,clock gates,0.0068
fmu,intake,clock tree buffers,0.8104
fmu,intake,combinational logic,0.1194
fmu,intake,flop clock pins,1.3467
fmu,intake,flop data and outputs,1.4955
fmu,intake,hold buffers,0.8142
fmu,intake,leakage LVT,0.0004
fmu,intake,leakage RVT,0.0008
fmu,intake,leakage SLVT,0.0106
fmu,intake,repair buffers,1.8965
fmu,intake,slow leakage LVT,0.0046
fmu,intake,slow leakage RVT,0.0104
fmu,intake,slow leakage SLVT,0.0637
fmu,output collection,buffers on scan hops,0.0144
fmu,output collection,clock gates,0.0004
fmu,output collection,clock tree buffers,0.0461
fmu,output collection,combinational logic,0.0000
fmu,output collection,flop clock pins,0.0000
fmu,output collection,flop data and outputs,0.0001
fmu,output collection,hold buffers,0.0000
fmu,output collection,leakage LVT,0.0037
fmu,output collection,leakage RVT,0.0011
fmu,output collection,leakage SLVT,0.0062
fmu,output collection,repair buffers,0.0618
fmu,output collection,slow leakage LVT,0.0399
fmu,output collection,slow leakage RVT,0.0144
fmu,output collection,slow leakage SLVT,0.0373
fmu,partition pins,clock tree buffers,0.1047
fmu,partition pins,combinational logic,0.9198
fmu,partition pins,leakage LVT,0.0004
fmu,partition pins,leakage RVT,0.0001
fmu,partition pins,leakage SLVT,0.0019
fmu,partition pins,repair buffers,2.1755
fmu,partition pins,slow leakage LVT,0.0038
fmu,partition pins,slow leakage RVT,0.0020
fmu,partition pins,slow leakage SLVT,0.0119
fmu,register port,buffers on scan hops,0.0002
fmu,register port,clock tree buffers,0.1051
fmu,register port,combinational logic,0.0000
fmu,register port,flop clock pins,0.1790
fmu,register port,flop data and outputs,0.0208
fmu,register port,hold buffers,0.0000
fmu,register port,leakage LVT,0.0001
fmu,register port,leakage RVT,0.0001
fmu,register port,leakage SLVT,0.0016
fmu,register port,repair buffers,0.0001
fmu,register port,slow leakage LVT,0.0009
fmu,register port,slow leakage RVT,0.0014
fmu,register port,slow leakage SLVT,0.0109
fmu,sequencer and reset,buffers on scan hops,0.0000
fmu,sequencer and reset,clock tree buffers,0.0143
fmu,sequencer and reset,combinational logic,0.0031
fmu,sequencer and reset,flop clock pins,0.0517
fmu,sequencer and reset,flop data and outputs,0.0066
fmu,sequencer and reset,hold buffers,0.0000
fmu,sequencer and reset,leakage LVT,0.0000
fmu,sequencer and reset,leakage RVT,0.0000
fmu,sequencer and reset,leakage SLVT,0.0000
fmu,sequencer and reset,repair buffers,0.0039
fmu,sequencer and reset,slow leakage LVT,0.0003
fmu,sequencer and reset,slow leakage RVT,0.0003
fmu,sequencer and reset,slow leakage SLVT,0.0002
fmu,spare cells,combinational logic,0.0000
fmu,spare cells,leakage SLVT,0.0041
fmu,spare cells,slow leakage SLVT,0.0215
fmu_part,BIST,buffers on scan hops,0.0000
fmu_part,BIST,clock gates,0.0033
fmu_part,BIST,clock tree buffers,0.1975
fmu_part,BIST,combinational logic,0.5974
fmu_part,BIST,flop clock pins,0.0100
fmu_part,BIST,flop data and outputs,0.0012
fmu_part,BIST,leakage LVT,0.0002
fmu_part,BIST,leakage RVT,0.0006
fmu_part,BIST,leakage SLVT,0.0009
fmu_part,BIST,repair buffers,0.0017
fmu_part,BIST,slow leakage LVT,0.0026
fmu_part,BIST,slow leakage RVT,0.0078
fmu_part,BIST,slow leakage SLVT,0.0055
fmu_part,P0,buffers on scan hops,0.0032
fmu_part,P0,clock gates,0.0207
fmu_part,P0,clock tree buffers,0.8868
fmu_part,P0,combinational logic,0.0774
fmu_part,P0,flop clock pins,1.3856
fmu_part,P0,flop data and outputs,1.0759
fmu_part,P0,hold buffers,0.2133
fmu_part,P0,leakage LVT,0.0003
fmu_part,P0,leakage RVT,0.0004
fmu_part,P0,leakage SLVT,0.0003
fmu_part,P0,repair buffers,0.6089
fmu_part,P0,slow leakage LVT,0.0025
fmu_part,P0,slow leakage RVT,0.0058
fmu_part,P0,slow leakage SLVT,0.0015
fmu_part,P1,buffers on scan hops,0.0419
fmu_part,P1,clock gates,0.0198
fmu_part,P1,clock tree buffers,3.9245
fmu_part,P1,combinational logic,2.6788
fmu_part,P1,flop clock pins,7.0796
fmu_part,P1,flop data and outputs,4.5300
fmu_part,P1,hold buffers,0.0195
fmu_part,P1,leakage LVT,0.0050
fmu_part,P1,leakage RVT,0.0028
fmu_part,P1,leakage SLVT,0.0056
fmu_part,P1,repair buffers,0.6397
fmu_part,P1,slow leakage LVT,0.0480
fmu_part,P1,slow leakage RVT,0.0367
fmu_part,P1,slow leakage SLVT,0.0356
fmu_part,P2,buffers on scan hops,0.0544
fmu_part,P2,clock gates,0.0209
fmu_part,P2,clock tree buffers,3.6744
fmu_part,P2,combinational logic,9.4518
fmu_part,P2,flop clock pins,7.3324
fmu_part,P2,flop data and outputs,3.6993
fmu_part,P2,leakage LVT,0.0119
fmu_part,P2,leakage RVT,0.0040
fmu_part,P2,leakage SLVT,0.0191
fmu_part,P2,repair buffers,1.0272
fmu_part,P2,slow leakage LVT,0.1179
fmu_part,P2,slow leakage RVT,0.0513
fmu_part,P2,slow leakage SLVT,0.1180
fmu_part,P3,buffers on scan hops,0.0559
fmu_part,P3,clock gates,0.0202
fmu_part,P3,clock tree buffers,2.7124
fmu_part,P3,combinational logic,8.8090
fmu_part,P3,flop clock pins,5.1114
fmu_part,P3,flop data and outputs,2.9153
fmu_part,P3,hold buffers,0.0190
fmu_part,P3,leakage LVT,0.0223
fmu_part,P3,leakage RVT,0.0028
fmu_part,P3,leakage SLVT,0.0341
fmu_part,P3,repair buffers,0.3783
fmu_part,P3,slow leakage LVT,0.2187
fmu_part,P3,slow leakage RVT,0.0366
fmu_part,P3,slow leakage SLVT,0.2157
fmu_part,control,clock tree buffers,0.0267
fmu_part,control,combinational logic,0.0001
fmu_part,control,flop clock pins,0.0201
fmu_part,control,flop data and outputs,0.0023
fmu_part,control,hold buffers,0.0000
fmu_part,control,leakage LVT,0.0000
fmu_part,control,leakage RVT,0.0000
fmu_part,control,repair buffers,0.0000
fmu_part,control,slow leakage LVT,0.0003
fmu_part,control,slow leakage RVT,0.0001
fmu_part,occupancy,buffers on scan hops,0.0206
fmu_part,occupancy,clock gates,0.0836
fmu_part,occupancy,clock tree buffers,0.4905
fmu_part,occupancy,combinational logic,0.2291
fmu_part,occupancy,flop clock pins,0.2345
fmu_part,occupancy,flop data and outputs,0.0371
fmu_part,occupancy,hold buffers,0.0239
fmu_part,occupancy,leakage LVT,0.0021
fmu_part,occupancy,leakage RVT,0.0015
fmu_part,occupancy,leakage SLVT,0.0031
fmu_part,occupancy,repair buffers,0.5728
fmu_part,occupancy,slow leakage LVT,0.0219
fmu_part,occupancy,slow leakage RVT,0.0199
fmu_part,occupancy,slow leakage SLVT,0.0194
fmu_part,read stage,buffers on scan hops,0.0307
fmu_part,read stage,clock gates,0.0199
fmu_part,read stage,clock tree buffers,1.0563
fmu_part,read stage,combinational logic,0.6510
fmu_part,read stage,flop clock pins,1.7297
fmu_part,read stage,flop data and outputs,1.3965
fmu_part,read stage,hold buffers,0.0224
fmu_part,read stage,leakage LVT,0.0006
fmu_part,read stage,leakage RVT,0.0005
fmu_part,read stage,leakage SLVT,0.0003
fmu_part,read stage,repair buffers,0.4015
fmu_part,read stage,slow leakage LVT,0.0059
fmu_part,read stage,slow leakage RVT,0.0065
fmu_part,read stage,slow leakage SLVT,0.0019
fmu_part,register file pins,clock tree buffers,3.3754
fmu_part,register file pins,combinational logic,0.0000
fmu_part,register file pins,leakage LVT,0.0007
fmu_part,register file pins,slow leakage LVT,0.0067
fmu_part,register files,register files,388.9970
fmu_part,resolve,buffers on scan hops,0.0163
fmu_part,resolve,clock gates,0.0033
fmu_part,resolve,clock tree buffers,0.0315
fmu_part,resolve,combinational logic,2.5854
fmu_part,resolve,flop clock pins,0.0300
fmu_part,resolve,flop data and outputs,0.0035
fmu_part,resolve,hold buffers,0.0000
fmu_part,resolve,leakage LVT,0.0056
fmu_part,resolve,leakage RVT,0.0018
fmu_part,resolve,leakage SLVT,0.0051
fmu_part,resolve,repair buffers,0.0746
fmu_part,resolve,slow leakage LVT,0.0544
fmu_part,resolve,slow leakage RVT,0.0249
fmu_part,resolve,slow leakage SLVT,0.0307
fmu_part,spare cells,combinational logic,0.0000
fmu_part,spare cells,leakage SLVT,0.0375
fmu_part,spare cells,slow leakage SLVT,0.1952
fmu_part,write copy,buffers on scan hops,0.0799
fmu_part,write copy,clock gates,0.0038
fmu_part,write copy,clock tree buffers,0.2146
fmu_part,write copy,combinational logic,2.2026
fmu_part,write copy,flop clock pins,0.0787
fmu_part,write copy,flop data and outputs,0.6531
fmu_part,write copy,hold buffers,3.2698
fmu_part,write copy,leakage LVT,0.0010
fmu_part,write copy,leakage RVT,0.0024
fmu_part,write copy,leakage SLVT,0.0031
fmu_part,write copy,repair buffers,1.9787
fmu_part,write copy,slow leakage LVT,0.0110
fmu_part,write copy,slow leakage RVT,0.0327
fmu_part,write copy,slow leakage SLVT,0.0210
