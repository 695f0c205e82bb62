level,unit,class,mw
fmu,activity and branch gates,buffers on scan hops,0.0000
fmu,activity and branch gates,clock gates,0.0214
fmu,activity and branch gates,clock tree buffers,0.4494
fmu,activity and branch gates,combinational logic,0.0002
fmu,activity and branch gates,flop clock pins,0.0774
fmu,activity and branch gates,flop data and outputs,0.0091
fmu,activity and branch gates,leakage LVT,0.0001
fmu,activity and branch gates,leakage RVT,0.0000
fmu,activity and branch gates,leakage SLVT,0.0000
fmu,activity and branch gates,repair buffers,0.0001
fmu,activity and branch gates,slow leakage LVT,0.0013
fmu,activity and branch gates,slow leakage RVT,0.0006
fmu,activity and branch gates,slow leakage SLVT,0.0001
fmu,arbiter,buffers on scan hops,0.0019
fmu,arbiter,clock tree buffers,0.3099
fmu,arbiter,combinational logic,0.2043
fmu,arbiter,flop clock pins,0.1519
fmu,arbiter,flop data and outputs,0.1659
fmu,arbiter,leakage LVT,0.0004
fmu,arbiter,leakage RVT,0.0001
fmu,arbiter,leakage SLVT,0.0001
fmu,arbiter,repair buffers,0.1166
fmu,arbiter,slow leakage LVT,0.0036
fmu,arbiter,slow leakage RVT,0.0011
fmu,arbiter,slow leakage SLVT,0.0007
fmu,crossbar and transport,buffers on scan hops,0.0548
fmu,crossbar and transport,clock gates,0.0219
fmu,crossbar and transport,clock tree buffers,1.8245
fmu,crossbar and transport,combinational logic,2.8907
fmu,crossbar and transport,flop clock pins,1.3949
fmu,crossbar and transport,flop data and outputs,1.4555
fmu,crossbar and transport,hold buffers,0.0086
fmu,crossbar and transport,leakage LVT,0.0020
fmu,crossbar and transport,leakage RVT,0.0010
fmu,crossbar and transport,leakage SLVT,0.0006
fmu,crossbar and transport,repair buffers,6.7270
fmu,crossbar and transport,slow leakage LVT,0.0196
fmu,crossbar and transport,slow leakage RVT,0.0129
fmu,crossbar and transport,slow leakage SLVT,0.0040
fmu,intake,buffers on scan hops,0.0725
fmu,intake,clock gates,0.0080
fmu,intake,clock tree buffers,0.9225
fmu,intake,combinational logic,0.1222
fmu,intake,flop clock pins,1.4682
fmu,intake,flop data and outputs,1.6451
fmu,intake,hold buffers,0.5158
fmu,intake,leakage LVT,0.0006
fmu,intake,leakage RVT,0.0008
fmu,intake,leakage SLVT,0.0004
fmu,intake,repair buffers,2.1651
fmu,intake,slow leakage LVT,0.0061
fmu,intake,slow leakage RVT,0.0113
fmu,intake,slow leakage SLVT,0.0025
fmu,output collection,buffers on scan hops,0.0178
fmu,output collection,clock gates,0.0005
fmu,output collection,clock tree buffers,0.0505
fmu,output collection,combinational logic,0.0002
fmu,output collection,flop clock pins,0.0000
fmu,output collection,flop data and outputs,0.0001
fmu,output collection,hold buffers,0.0000
fmu,output collection,leakage LVT,0.0040
fmu,output collection,leakage RVT,0.0011
fmu,output collection,leakage SLVT,0.0009
fmu,output collection,repair buffers,0.0548
fmu,output collection,slow leakage LVT,0.0438
fmu,output collection,slow leakage RVT,0.0150
fmu,output collection,slow leakage SLVT,0.0053
fmu,partition pins,clock tree buffers,0.1120
fmu,partition pins,combinational logic,1.0116
fmu,partition pins,hold buffers,0.0000
fmu,partition pins,leakage LVT,0.0008
fmu,partition pins,leakage RVT,0.0002
fmu,partition pins,leakage SLVT,0.0001
fmu,partition pins,repair buffers,2.2963
fmu,partition pins,slow leakage LVT,0.0077
fmu,partition pins,slow leakage RVT,0.0035
fmu,partition pins,slow leakage SLVT,0.0003
fmu,register port,buffers on scan hops,0.0035
fmu,register port,clock tree buffers,0.0866
fmu,register port,combinational logic,0.0069
fmu,register port,flop clock pins,0.1980
fmu,register port,flop data and outputs,0.0229
fmu,register port,hold buffers,0.0000
fmu,register port,leakage LVT,0.0001
fmu,register port,leakage RVT,0.0001
fmu,register port,repair buffers,0.0053
fmu,register port,slow leakage LVT,0.0009
fmu,register port,slow leakage RVT,0.0018
fmu,sequencer and reset,buffers on scan hops,0.0011
fmu,sequencer and reset,clock tree buffers,0.0224
fmu,sequencer and reset,combinational logic,0.0000
fmu,sequencer and reset,flop clock pins,0.0565
fmu,sequencer and reset,flop data and outputs,0.0072
fmu,sequencer and reset,hold buffers,0.0000
fmu,sequencer and reset,leakage LVT,0.0000
fmu,sequencer and reset,leakage RVT,0.0000
fmu,sequencer and reset,repair buffers,0.0006
fmu,sequencer and reset,slow leakage LVT,0.0004
fmu,sequencer and reset,slow leakage RVT,0.0003
fmu,spare cells,combinational logic,0.0000
fmu,spare cells,leakage SLVT,0.0041
fmu,spare cells,slow leakage SLVT,0.0215
fmu_part,BIST,clock gates,0.0036
fmu_part,BIST,clock tree buffers,0.2859
fmu_part,BIST,combinational logic,0.6299
fmu_part,BIST,flop clock pins,0.0109
fmu_part,BIST,flop data and outputs,0.0012
fmu_part,BIST,hold buffers,0.0000
fmu_part,BIST,leakage LVT,0.0008
fmu_part,BIST,leakage RVT,0.0005
fmu_part,BIST,leakage SLVT,0.0002
fmu_part,BIST,repair buffers,0.0028
fmu_part,BIST,slow leakage LVT,0.0084
fmu_part,BIST,slow leakage RVT,0.0074
fmu_part,BIST,slow leakage SLVT,0.0012
fmu_part,P0,buffers on scan hops,0.0000
fmu_part,P0,clock gates,0.0223
fmu_part,P0,clock tree buffers,0.8465
fmu_part,P0,combinational logic,0.0010
fmu_part,P0,flop clock pins,1.5126
fmu_part,P0,flop data and outputs,1.1630
fmu_part,P0,hold buffers,0.2456
fmu_part,P0,leakage LVT,0.0003
fmu_part,P0,leakage RVT,0.0004
fmu_part,P0,leakage SLVT,0.0009
fmu_part,P0,repair buffers,0.5816
fmu_part,P0,slow leakage LVT,0.0025
fmu_part,P0,slow leakage RVT,0.0052
fmu_part,P0,slow leakage SLVT,0.0054
fmu_part,P1,buffers on scan hops,0.0018
fmu_part,P1,clock gates,0.0225
fmu_part,P1,clock tree buffers,4.2967
fmu_part,P1,combinational logic,2.7612
fmu_part,P1,flop clock pins,7.7608
fmu_part,P1,flop data and outputs,5.2681
fmu_part,P1,hold buffers,0.0662
fmu_part,P1,leakage LVT,0.0065
fmu_part,P1,leakage RVT,0.0025
fmu_part,P1,leakage SLVT,0.0139
fmu_part,P1,repair buffers,0.8090
fmu_part,P1,slow leakage LVT,0.0614
fmu_part,P1,slow leakage RVT,0.0330
fmu_part,P1,slow leakage SLVT,0.0790
fmu_part,P2,buffers on scan hops,0.0019
fmu_part,P2,clock gates,0.0224
fmu_part,P2,clock tree buffers,4.1114
fmu_part,P2,combinational logic,10.0585
fmu_part,P2,flop clock pins,8.0292
fmu_part,P2,flop data and outputs,4.0357
fmu_part,P2,leakage LVT,0.0200
fmu_part,P2,leakage RVT,0.0028
fmu_part,P2,leakage SLVT,0.0267
fmu_part,P2,repair buffers,1.2063
fmu_part,P2,slow leakage LVT,0.1941
fmu_part,P2,slow leakage RVT,0.0368
fmu_part,P2,slow leakage SLVT,0.1638
fmu_part,P3,buffers on scan hops,0.0035
fmu_part,P3,clock gates,0.0217
fmu_part,P3,clock tree buffers,3.0900
fmu_part,P3,combinational logic,8.5035
fmu_part,P3,flop clock pins,5.5903
fmu_part,P3,flop data and outputs,3.1856
fmu_part,P3,hold buffers,0.0021
fmu_part,P3,leakage LVT,0.0232
fmu_part,P3,leakage RVT,0.0021
fmu_part,P3,leakage SLVT,0.0342
fmu_part,P3,repair buffers,0.2918
fmu_part,P3,slow leakage LVT,0.2269
fmu_part,P3,slow leakage RVT,0.0277
fmu_part,P3,slow leakage SLVT,0.2060
fmu_part,control,combinational logic,0.0001
fmu_part,control,flop clock pins,0.0226
fmu_part,control,flop data and outputs,0.0027
fmu_part,control,hold buffers,0.0000
fmu_part,control,leakage RVT,0.0000
fmu_part,control,leakage SLVT,0.0002
fmu_part,control,repair buffers,0.0000
fmu_part,control,slow leakage RVT,0.0001
fmu_part,control,slow leakage SLVT,0.0014
fmu_part,occupancy,buffers on scan hops,0.0000
fmu_part,occupancy,clock gates,0.0913
fmu_part,occupancy,clock tree buffers,0.4292
fmu_part,occupancy,combinational logic,0.3845
fmu_part,occupancy,flop clock pins,0.2556
fmu_part,occupancy,flop data and outputs,0.0401
fmu_part,occupancy,leakage LVT,0.0014
fmu_part,occupancy,leakage RVT,0.0016
fmu_part,occupancy,leakage SLVT,0.0001
fmu_part,occupancy,repair buffers,0.5154
fmu_part,occupancy,slow leakage LVT,0.0146
fmu_part,occupancy,slow leakage RVT,0.0209
fmu_part,occupancy,slow leakage SLVT,0.0003
fmu_part,read stage,buffers on scan hops,0.0000
fmu_part,read stage,clock gates,0.0219
fmu_part,read stage,clock tree buffers,1.1426
fmu_part,read stage,combinational logic,0.6475
fmu_part,read stage,flop clock pins,1.8934
fmu_part,read stage,flop data and outputs,1.5418
fmu_part,read stage,hold buffers,0.1436
fmu_part,read stage,leakage LVT,0.0006
fmu_part,read stage,leakage RVT,0.0005
fmu_part,read stage,leakage SLVT,0.0031
fmu_part,read stage,repair buffers,0.6423
fmu_part,read stage,slow leakage LVT,0.0055
fmu_part,read stage,slow leakage RVT,0.0064
fmu_part,read stage,slow leakage SLVT,0.0188
fmu_part,register file pins,clock tree buffers,3.6943
fmu_part,register file pins,combinational logic,0.0000
fmu_part,register file pins,leakage LVT,0.0007
fmu_part,register file pins,slow leakage LVT,0.0062
fmu_part,register files,register files,423.4208
fmu_part,resolve,buffers on scan hops,0.0000
fmu_part,resolve,clock gates,0.0036
fmu_part,resolve,clock tree buffers,0.0000
fmu_part,resolve,combinational logic,2.6910
fmu_part,resolve,flop clock pins,0.0343
fmu_part,resolve,flop data and outputs,0.0038
fmu_part,resolve,hold buffers,0.0000
fmu_part,resolve,leakage LVT,0.0092
fmu_part,resolve,leakage RVT,0.0013
fmu_part,resolve,leakage SLVT,0.0213
fmu_part,resolve,repair buffers,0.1646
fmu_part,resolve,slow leakage LVT,0.0910
fmu_part,resolve,slow leakage RVT,0.0170
fmu_part,resolve,slow leakage SLVT,0.1259
fmu_part,spare cells,combinational logic,0.0000
fmu_part,spare cells,leakage SLVT,0.0375
fmu_part,spare cells,slow leakage SLVT,0.1952
fmu_part,write copy,buffers on scan hops,0.0000
fmu_part,write copy,clock gates,0.0041
fmu_part,write copy,clock tree buffers,0.1794
fmu_part,write copy,combinational logic,2.7135
fmu_part,write copy,flop clock pins,0.0891
fmu_part,write copy,flop data and outputs,0.7067
fmu_part,write copy,hold buffers,1.6663
fmu_part,write copy,leakage LVT,0.0009
fmu_part,write copy,leakage RVT,0.0017
fmu_part,write copy,repair buffers,1.9843
fmu_part,write copy,slow leakage LVT,0.0102
fmu_part,write copy,slow leakage RVT,0.0233
