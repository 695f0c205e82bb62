level,unit,class,mw
fmu,activity and branch gates,buffers on scan hops,0.0011
fmu,activity and branch gates,clock gates,0.0215
fmu,activity and branch gates,clock tree buffers,0.3981
fmu,activity and branch gates,combinational logic,0.0003
fmu,activity and branch gates,flop clock pins,0.0709
fmu,activity and branch gates,flop data and outputs,0.0083
fmu,activity and branch gates,hold buffers,0.0000
fmu,activity and branch gates,leakage LVT,0.0001
fmu,activity and branch gates,leakage RVT,0.0000
fmu,activity and branch gates,leakage SLVT,0.0003
fmu,activity and branch gates,repair buffers,0.0063
fmu,activity and branch gates,slow leakage LVT,0.0010
fmu,activity and branch gates,slow leakage RVT,0.0006
fmu,activity and branch gates,slow leakage SLVT,0.0018
fmu,arbiter,buffers on scan hops,0.0056
fmu,arbiter,clock tree buffers,0.2988
fmu,arbiter,combinational logic,0.1881
fmu,arbiter,flop clock pins,0.1393
fmu,arbiter,flop data and outputs,0.1463
fmu,arbiter,leakage LVT,0.0003
fmu,arbiter,leakage RVT,0.0001
fmu,arbiter,leakage SLVT,0.0008
fmu,arbiter,repair buffers,0.1490
fmu,arbiter,slow leakage LVT,0.0033
fmu,arbiter,slow leakage RVT,0.0011
fmu,arbiter,slow leakage SLVT,0.0046
fmu,crossbar and transport,buffers on scan hops,0.0649
fmu,crossbar and transport,clock gates,0.0201
fmu,crossbar and transport,clock tree buffers,1.7101
fmu,crossbar and transport,combinational logic,2.7227
fmu,crossbar and transport,flop clock pins,1.2796
fmu,crossbar and transport,flop data and outputs,1.3791
fmu,crossbar and transport,hold buffers,0.0029
fmu,crossbar and transport,leakage LVT,0.0014
fmu,crossbar and transport,leakage RVT,0.0010
fmu,crossbar and transport,leakage SLVT,0.0034
fmu,crossbar and transport,repair buffers,5.8974
fmu,crossbar and transport,slow leakage LVT,0.0140
fmu,crossbar and transport,slow leakage RVT,0.0132
fmu,crossbar and transport,slow leakage SLVT,0.0210
fmu,intake,buffers on scan hops,0.0735
fmu,intake,clock gates,0.0069
fmu,intake,clock tree buffers,0.8600
fmu,intake,combinational logic,0.1535
fmu,intake,flop clock pins,1.3468
fmu,intake,flop data and outputs,1.5320
fmu,intake,hold buffers,0.4411
fmu,intake,leakage LVT,0.0005
fmu,intake,leakage RVT,0.0007
fmu,intake,leakage SLVT,0.0115
fmu,intake,repair buffers,2.2432
fmu,intake,slow leakage LVT,0.0053
fmu,intake,slow leakage RVT,0.0099
fmu,intake,slow leakage SLVT,0.0690
fmu,output collection,buffers on scan hops,0.0250
fmu,output collection,clock gates,0.0004
fmu,output collection,clock tree buffers,0.0607
fmu,output collection,combinational logic,0.0020
fmu,output collection,flop clock pins,0.0000
fmu,output collection,flop data and outputs,0.0003
fmu,output collection,hold buffers,0.0000
fmu,output collection,leakage LVT,0.0033
fmu,output collection,leakage RVT,0.0011
fmu,output collection,leakage SLVT,0.0142
fmu,output collection,repair buffers,0.0247
fmu,output collection,slow leakage LVT,0.0364
fmu,output collection,slow leakage RVT,0.0144
fmu,output collection,slow leakage SLVT,0.0846
fmu,partition pins,clock tree buffers,0.1360
fmu,partition pins,combinational logic,0.9928
fmu,partition pins,leakage LVT,0.0005
fmu,partition pins,leakage RVT,0.0002
fmu,partition pins,leakage SLVT,0.0084
fmu,partition pins,repair buffers,2.6036
fmu,partition pins,slow leakage LVT,0.0052
fmu,partition pins,slow leakage RVT,0.0027
fmu,partition pins,slow leakage SLVT,0.0536
fmu,register port,buffers on scan hops,0.0007
fmu,register port,clock tree buffers,0.0896
fmu,register port,combinational logic,0.0000
fmu,register port,flop clock pins,0.1790
fmu,register port,flop data and outputs,0.0208
fmu,register port,hold buffers,0.0000
fmu,register port,leakage LVT,0.0001
fmu,register port,leakage RVT,0.0001
fmu,register port,leakage SLVT,0.0019
fmu,register port,repair buffers,0.0055
fmu,register port,slow leakage LVT,0.0007
fmu,register port,slow leakage RVT,0.0015
fmu,register port,slow leakage SLVT,0.0126
fmu,sequencer and reset,buffers on scan hops,0.0002
fmu,sequencer and reset,clock tree buffers,0.0240
fmu,sequencer and reset,combinational logic,0.0000
fmu,sequencer and reset,flop clock pins,0.0518
fmu,sequencer and reset,flop data and outputs,0.0066
fmu,sequencer and reset,hold buffers,0.0000
fmu,sequencer and reset,leakage LVT,0.0000
fmu,sequencer and reset,leakage RVT,0.0000
fmu,sequencer and reset,leakage SLVT,0.0002
fmu,sequencer and reset,repair buffers,0.0022
fmu,sequencer and reset,slow leakage LVT,0.0003
fmu,sequencer and reset,slow leakage RVT,0.0003
fmu,sequencer and reset,slow leakage SLVT,0.0013
fmu_part,BIST,buffers on scan hops,0.0057
fmu_part,BIST,clock gates,0.0033
fmu_part,BIST,clock tree buffers,0.3250
fmu_part,BIST,combinational logic,0.6317
fmu_part,BIST,flop clock pins,0.0100
fmu_part,BIST,flop data and outputs,0.0011
fmu_part,BIST,leakage LVT,0.0005
fmu_part,BIST,leakage RVT,0.0005
fmu_part,BIST,leakage SLVT,0.0011
fmu_part,BIST,repair buffers,0.0001
fmu_part,BIST,slow leakage LVT,0.0052
fmu_part,BIST,slow leakage RVT,0.0076
fmu_part,BIST,slow leakage SLVT,0.0068
fmu_part,P0,buffers on scan hops,0.0165
fmu_part,P0,clock gates,0.0208
fmu_part,P0,clock tree buffers,0.8804
fmu_part,P0,combinational logic,0.0775
fmu_part,P0,flop clock pins,1.3856
fmu_part,P0,flop data and outputs,1.0780
fmu_part,P0,hold buffers,0.2499
fmu_part,P0,leakage LVT,0.0003
fmu_part,P0,leakage RVT,0.0004
fmu_part,P0,leakage SLVT,0.0002
fmu_part,P0,repair buffers,0.6494
fmu_part,P0,slow leakage LVT,0.0025
fmu_part,P0,slow leakage RVT,0.0056
fmu_part,P0,slow leakage SLVT,0.0013
fmu_part,P1,buffers on scan hops,0.0697
fmu_part,P1,clock gates,0.0204
fmu_part,P1,clock tree buffers,3.9802
fmu_part,P1,combinational logic,2.5868
fmu_part,P1,flop clock pins,7.0795
fmu_part,P1,flop data and outputs,4.6692
fmu_part,P1,hold buffers,0.0001
fmu_part,P1,leakage LVT,0.0045
fmu_part,P1,leakage RVT,0.0029
fmu_part,P1,leakage SLVT,0.0104
fmu_part,P1,repair buffers,0.7309
fmu_part,P1,slow leakage LVT,0.0426
fmu_part,P1,slow leakage RVT,0.0371
fmu_part,P1,slow leakage SLVT,0.0626
fmu_part,P2,buffers on scan hops,0.0190
fmu_part,P2,clock gates,0.0198
fmu_part,P2,clock tree buffers,3.7626
fmu_part,P2,combinational logic,9.3346
fmu_part,P2,flop clock pins,7.3323
fmu_part,P2,flop data and outputs,3.7013
fmu_part,P2,leakage LVT,0.0137
fmu_part,P2,leakage RVT,0.0035
fmu_part,P2,leakage SLVT,0.0379
fmu_part,P2,repair buffers,1.1287
fmu_part,P2,slow leakage LVT,0.1348
fmu_part,P2,slow leakage RVT,0.0451
fmu_part,P2,slow leakage SLVT,0.2339
fmu_part,P3,buffers on scan hops,0.0530
fmu_part,P3,clock gates,0.0202
fmu_part,P3,clock tree buffers,2.6998
fmu_part,P3,combinational logic,8.7500
fmu_part,P3,flop clock pins,5.1119
fmu_part,P3,flop data and outputs,2.9749
fmu_part,P3,hold buffers,0.0112
fmu_part,P3,leakage LVT,0.0204
fmu_part,P3,leakage RVT,0.0029
fmu_part,P3,leakage SLVT,0.0399
fmu_part,P3,repair buffers,0.2479
fmu_part,P3,slow leakage LVT,0.1987
fmu_part,P3,slow leakage RVT,0.0391
fmu_part,P3,slow leakage SLVT,0.2555
fmu_part,control,buffers on scan hops,0.0000
fmu_part,control,combinational logic,0.0001
fmu_part,control,flop clock pins,0.0199
fmu_part,control,flop data and outputs,0.0023
fmu_part,control,hold buffers,0.0000
fmu_part,control,leakage RVT,0.0000
fmu_part,control,repair buffers,0.0000
fmu_part,control,slow leakage RVT,0.0002
fmu_part,occupancy,buffers on scan hops,0.0097
fmu_part,occupancy,clock gates,0.0837
fmu_part,occupancy,clock tree buffers,0.3042
fmu_part,occupancy,combinational logic,0.2220
fmu_part,occupancy,flop clock pins,0.2345
fmu_part,occupancy,flop data and outputs,0.0368
fmu_part,occupancy,leakage LVT,0.0011
fmu_part,occupancy,leakage RVT,0.0016
fmu_part,occupancy,leakage SLVT,0.0018
fmu_part,occupancy,repair buffers,0.5010
fmu_part,occupancy,slow leakage LVT,0.0126
fmu_part,occupancy,slow leakage RVT,0.0212
fmu_part,occupancy,slow leakage SLVT,0.0112
fmu_part,read stage,buffers on scan hops,0.0196
fmu_part,read stage,clock gates,0.0204
fmu_part,read stage,clock tree buffers,1.0812
fmu_part,read stage,combinational logic,0.6416
fmu_part,read stage,flop clock pins,1.7301
fmu_part,read stage,flop data and outputs,1.3557
fmu_part,read stage,leakage LVT,0.0007
fmu_part,read stage,leakage RVT,0.0005
fmu_part,read stage,leakage SLVT,0.0002
fmu_part,read stage,repair buffers,0.4212
fmu_part,read stage,slow leakage LVT,0.0066
fmu_part,read stage,slow leakage RVT,0.0063
fmu_part,read stage,slow leakage SLVT,0.0016
fmu_part,register file pins,clock tree buffers,3.3810
fmu_part,register file pins,combinational logic,0.0000
fmu_part,register file pins,leakage LVT,0.0007
fmu_part,register file pins,slow leakage LVT,0.0067
fmu_part,register files,register files,389.0703
fmu_part,resolve,buffers on scan hops,0.0121
fmu_part,resolve,clock gates,0.0033
fmu_part,resolve,clock tree buffers,0.0000
fmu_part,resolve,combinational logic,2.5589
fmu_part,resolve,flop clock pins,0.0300
fmu_part,resolve,flop data and outputs,0.0034
fmu_part,resolve,hold buffers,0.0000
fmu_part,resolve,leakage LVT,0.0061
fmu_part,resolve,leakage RVT,0.0016
fmu_part,resolve,leakage SLVT,0.0074
fmu_part,resolve,repair buffers,0.0385
fmu_part,resolve,slow leakage LVT,0.0607
fmu_part,resolve,slow leakage RVT,0.0218
fmu_part,resolve,slow leakage SLVT,0.0452
fmu_part,write copy,buffers on scan hops,0.1806
fmu_part,write copy,clock gates,0.0038
fmu_part,write copy,clock tree buffers,0.1056
fmu_part,write copy,combinational logic,2.2215
fmu_part,write copy,flop clock pins,0.0787
fmu_part,write copy,flop data and outputs,0.6543
fmu_part,write copy,hold buffers,3.0068
fmu_part,write copy,leakage LVT,0.0010
fmu_part,write copy,leakage RVT,0.0023
fmu_part,write copy,leakage SLVT,0.0010
fmu_part,write copy,repair buffers,1.9155
fmu_part,write copy,slow leakage LVT,0.0106
fmu_part,write copy,slow leakage RVT,0.0312
fmu_part,write copy,slow leakage SLVT,0.0074
