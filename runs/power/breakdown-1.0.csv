level,unit,class,mw
fmu,activity and branch gates,buffers on scan hops,0.0024
fmu,activity and branch gates,clock gates,0.0222
fmu,activity and branch gates,clock tree buffers,0.4340
fmu,activity and branch gates,combinational logic,0.0001
fmu,activity and branch gates,flop clock pins,0.0709
fmu,activity and branch gates,flop data and outputs,0.0084
fmu,activity and branch gates,hold buffers,0.0003
fmu,activity and branch gates,leakage LVT,0.0001
fmu,activity and branch gates,leakage RVT,0.0000
fmu,activity and branch gates,leakage SLVT,0.0004
fmu,activity and branch gates,repair buffers,0.0140
fmu,activity and branch gates,slow leakage LVT,0.0012
fmu,activity and branch gates,slow leakage RVT,0.0006
fmu,activity and branch gates,slow leakage SLVT,0.0026
fmu,arbiter,buffers on scan hops,0.0033
fmu,arbiter,clock tree buffers,0.2726
fmu,arbiter,combinational logic,0.2025
fmu,arbiter,flop clock pins,0.1393
fmu,arbiter,flop data and outputs,0.1518
fmu,arbiter,leakage LVT,0.0003
fmu,arbiter,leakage RVT,0.0001
fmu,arbiter,leakage SLVT,0.0015
fmu,arbiter,repair buffers,0.1359
fmu,arbiter,slow leakage LVT,0.0029
fmu,arbiter,slow leakage RVT,0.0011
fmu,arbiter,slow leakage SLVT,0.0090
fmu,crossbar and transport,buffers on scan hops,0.0878
fmu,crossbar and transport,clock gates,0.0203
fmu,crossbar and transport,clock tree buffers,1.7773
fmu,crossbar and transport,combinational logic,2.8019
fmu,crossbar and transport,flop clock pins,1.2796
fmu,crossbar and transport,flop data and outputs,1.4444
fmu,crossbar and transport,leakage LVT,0.0016
fmu,crossbar and transport,leakage RVT,0.0010
fmu,crossbar and transport,leakage SLVT,0.0044
fmu,crossbar and transport,repair buffers,6.1180
fmu,crossbar and transport,slow leakage LVT,0.0154
fmu,crossbar and transport,slow leakage RVT,0.0131
fmu,crossbar and transport,slow leakage SLVT,0.0276
fmu,intake,buffers on scan hops,0.1866
fmu,intake,clock gates,0.0067
fmu,intake,clock tree buffers,0.9094
fmu,intake,combinational logic,0.1340
fmu,intake,flop clock pins,1.3468
fmu,intake,flop data and outputs,1.5505
fmu,intake,hold buffers,1.3922
fmu,intake,leakage LVT,0.0005
fmu,intake,leakage RVT,0.0010
fmu,intake,leakage SLVT,0.0114
fmu,intake,repair buffers,2.2290
fmu,intake,slow leakage LVT,0.0057
fmu,intake,slow leakage RVT,0.0138
fmu,intake,slow leakage SLVT,0.0683
fmu,output collection,buffers on scan hops,0.0327
fmu,output collection,clock gates,0.0004
fmu,output collection,clock tree buffers,0.0481
fmu,output collection,combinational logic,0.0000
fmu,output collection,flop clock pins,0.0000
fmu,output collection,flop data and outputs,0.0003
fmu,output collection,hold buffers,0.0000
fmu,output collection,leakage LVT,0.0037
fmu,output collection,leakage RVT,0.0012
fmu,output collection,leakage SLVT,0.0151
fmu,output collection,repair buffers,0.0325
fmu,output collection,slow leakage LVT,0.0405
fmu,output collection,slow leakage RVT,0.0163
fmu,output collection,slow leakage SLVT,0.0904
fmu,partition pins,clock tree buffers,0.1064
fmu,partition pins,combinational logic,1.0481
fmu,partition pins,leakage LVT,0.0005
fmu,partition pins,leakage RVT,0.0002
fmu,partition pins,leakage SLVT,0.0073
fmu,partition pins,repair buffers,2.8043
fmu,partition pins,slow leakage LVT,0.0049
fmu,partition pins,slow leakage RVT,0.0029
fmu,partition pins,slow leakage SLVT,0.0462
fmu,register port,buffers on scan hops,0.0050
fmu,register port,clock tree buffers,0.1187
fmu,register port,combinational logic,0.0000
fmu,register port,flop clock pins,0.1790
fmu,register port,flop data and outputs,0.0208
fmu,register port,hold buffers,0.0000
fmu,register port,leakage LVT,0.0001
fmu,register port,leakage RVT,0.0001
fmu,register port,leakage SLVT,0.0019
fmu,register port,repair buffers,0.0021
fmu,register port,slow leakage LVT,0.0010
fmu,register port,slow leakage RVT,0.0016
fmu,register port,slow leakage SLVT,0.0126
fmu,sequencer and reset,buffers on scan hops,0.0000
fmu,sequencer and reset,clock tree buffers,0.0083
fmu,sequencer and reset,combinational logic,0.0000
fmu,sequencer and reset,flop clock pins,0.0518
fmu,sequencer and reset,flop data and outputs,0.0066
fmu,sequencer and reset,leakage LVT,0.0000
fmu,sequencer and reset,leakage RVT,0.0000
fmu,sequencer and reset,leakage SLVT,0.0003
fmu,sequencer and reset,repair buffers,0.0000
fmu,sequencer and reset,slow leakage LVT,0.0002
fmu,sequencer and reset,slow leakage RVT,0.0003
fmu,sequencer and reset,slow leakage SLVT,0.0019
fmu_part,BIST,buffers on scan hops,0.0356
fmu_part,BIST,clock gates,0.0033
fmu_part,BIST,clock tree buffers,0.4964
fmu_part,BIST,combinational logic,0.8596
fmu_part,BIST,flop clock pins,0.0100
fmu_part,BIST,flop data and outputs,0.0012
fmu_part,BIST,hold buffers,0.0000
fmu_part,BIST,leakage LVT,0.0004
fmu_part,BIST,leakage RVT,0.0005
fmu_part,BIST,leakage SLVT,0.0001
fmu_part,BIST,repair buffers,0.0076
fmu_part,BIST,slow leakage LVT,0.0035
fmu_part,BIST,slow leakage RVT,0.0066
fmu_part,BIST,slow leakage SLVT,0.0009
fmu_part,P0,buffers on scan hops,0.0056
fmu_part,P0,clock gates,0.0201
fmu_part,P0,clock tree buffers,0.7471
fmu_part,P0,combinational logic,0.0010
fmu_part,P0,flop clock pins,1.3856
fmu_part,P0,flop data and outputs,1.0669
fmu_part,P0,hold buffers,0.7095
fmu_part,P0,leakage LVT,0.0002
fmu_part,P0,leakage RVT,0.0007
fmu_part,P0,leakage SLVT,0.0002
fmu_part,P0,repair buffers,0.7418
fmu_part,P0,slow leakage LVT,0.0023
fmu_part,P0,slow leakage RVT,0.0092
fmu_part,P0,slow leakage SLVT,0.0013
fmu_part,P1,buffers on scan hops,0.0899
fmu_part,P1,clock gates,0.0199
fmu_part,P1,clock tree buffers,3.7418
fmu_part,P1,combinational logic,3.3295
fmu_part,P1,flop clock pins,7.0804
fmu_part,P1,flop data and outputs,5.5864
fmu_part,P1,hold buffers,0.0249
fmu_part,P1,leakage LVT,0.0045
fmu_part,P1,leakage RVT,0.0029
fmu_part,P1,leakage SLVT,0.0106
fmu_part,P1,repair buffers,0.5098
fmu_part,P1,slow leakage LVT,0.0428
fmu_part,P1,slow leakage RVT,0.0381
fmu_part,P1,slow leakage SLVT,0.0648
fmu_part,P2,buffers on scan hops,0.0426
fmu_part,P2,clock gates,0.0201
fmu_part,P2,clock tree buffers,4.0072
fmu_part,P2,combinational logic,11.1146
fmu_part,P2,flop clock pins,7.3357
fmu_part,P2,flop data and outputs,3.8311
fmu_part,P2,leakage LVT,0.0141
fmu_part,P2,leakage RVT,0.0035
fmu_part,P2,leakage SLVT,0.0439
fmu_part,P2,repair buffers,0.8844
fmu_part,P2,slow leakage LVT,0.1366
fmu_part,P2,slow leakage RVT,0.0448
fmu_part,P2,slow leakage SLVT,0.2732
fmu_part,P3,buffers on scan hops,0.3047
fmu_part,P3,clock gates,0.0197
fmu_part,P3,clock tree buffers,2.7724
fmu_part,P3,combinational logic,8.7572
fmu_part,P3,flop clock pins,5.1147
fmu_part,P3,flop data and outputs,3.0448
fmu_part,P3,hold buffers,0.0056
fmu_part,P3,leakage LVT,0.0224
fmu_part,P3,leakage RVT,0.0027
fmu_part,P3,leakage SLVT,0.0390
fmu_part,P3,repair buffers,0.2826
fmu_part,P3,slow leakage LVT,0.2187
fmu_part,P3,slow leakage RVT,0.0348
fmu_part,P3,slow leakage SLVT,0.2486
fmu_part,control,buffers on scan hops,0.0045
fmu_part,control,combinational logic,0.0001
fmu_part,control,flop clock pins,0.0199
fmu_part,control,flop data and outputs,0.0023
fmu_part,control,hold buffers,0.0000
fmu_part,control,leakage RVT,0.0000
fmu_part,control,repair buffers,0.0000
fmu_part,control,slow leakage RVT,0.0002
fmu_part,occupancy,buffers on scan hops,0.0277
fmu_part,occupancy,clock gates,0.0203
fmu_part,occupancy,clock tree buffers,1.5585
fmu_part,occupancy,combinational logic,0.2071
fmu_part,occupancy,flop clock pins,3.7514
fmu_part,occupancy,flop data and outputs,0.2654
fmu_part,occupancy,hold buffers,0.0324
fmu_part,occupancy,leakage LVT,0.0003
fmu_part,occupancy,leakage RVT,0.0015
fmu_part,occupancy,repair buffers,0.5552
fmu_part,occupancy,slow leakage LVT,0.0027
fmu_part,occupancy,slow leakage RVT,0.0201
fmu_part,read stage,buffers on scan hops,0.0255
fmu_part,read stage,clock gates,0.0204
fmu_part,read stage,clock tree buffers,0.9702
fmu_part,read stage,combinational logic,0.6859
fmu_part,read stage,flop clock pins,1.7297
fmu_part,read stage,flop data and outputs,1.4115
fmu_part,read stage,hold buffers,0.0875
fmu_part,read stage,leakage LVT,0.0006
fmu_part,read stage,leakage RVT,0.0005
fmu_part,read stage,leakage SLVT,0.0006
fmu_part,read stage,repair buffers,0.5242
fmu_part,read stage,slow leakage LVT,0.0059
fmu_part,read stage,slow leakage RVT,0.0065
fmu_part,read stage,slow leakage SLVT,0.0037
fmu_part,register file pins,clock tree buffers,3.1553
fmu_part,register file pins,combinational logic,0.0000
fmu_part,register file pins,leakage LVT,0.0006
fmu_part,register file pins,slow leakage LVT,0.0060
fmu_part,register files,register files,389.0906
fmu_part,resolve,buffers on scan hops,0.0047
fmu_part,resolve,clock gates,0.0033
fmu_part,resolve,clock tree buffers,0.0272
fmu_part,resolve,combinational logic,2.5271
fmu_part,resolve,flop clock pins,0.0300
fmu_part,resolve,flop data and outputs,0.0035
fmu_part,resolve,hold buffers,0.0000
fmu_part,resolve,leakage LVT,0.0064
fmu_part,resolve,leakage RVT,0.0015
fmu_part,resolve,leakage SLVT,0.0087
fmu_part,resolve,repair buffers,0.0918
fmu_part,resolve,slow leakage LVT,0.0636
fmu_part,resolve,slow leakage RVT,0.0210
fmu_part,resolve,slow leakage SLVT,0.0545
fmu_part,write copy,buffers on scan hops,0.2781
fmu_part,write copy,clock gates,0.0230
fmu_part,write copy,clock tree buffers,2.5533
fmu_part,write copy,combinational logic,2.5352
fmu_part,write copy,flop clock pins,4.6895
fmu_part,write copy,flop data and outputs,2.6130
fmu_part,write copy,hold buffers,4.1176
fmu_part,write copy,leakage LVT,0.0005
fmu_part,write copy,leakage RVT,0.0027
fmu_part,write copy,leakage SLVT,0.0019
fmu_part,write copy,repair buffers,1.4113
fmu_part,write copy,slow leakage LVT,0.0048
fmu_part,write copy,slow leakage RVT,0.0375
fmu_part,write copy,slow leakage SLVT,0.0126
