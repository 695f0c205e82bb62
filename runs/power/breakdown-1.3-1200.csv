level,unit,class,mw
fmu,activity and branch gates,buffers on scan hops,0.0030
fmu,activity and branch gates,clock gates,0.0238
fmu,activity and branch gates,clock tree buffers,0.4855
fmu,activity and branch gates,combinational logic,0.0002
fmu,activity and branch gates,flop clock pins,0.0774
fmu,activity and branch gates,flop data and outputs,0.0091
fmu,activity and branch gates,hold buffers,0.0000
fmu,activity and branch gates,leakage LVT,0.0001
fmu,activity and branch gates,leakage RVT,0.0000
fmu,activity and branch gates,leakage SLVT,0.0005
fmu,activity and branch gates,repair buffers,0.0001
fmu,activity and branch gates,slow leakage LVT,0.0013
fmu,activity and branch gates,slow leakage RVT,0.0005
fmu,activity and branch gates,slow leakage SLVT,0.0029
fmu,arbiter,buffers on scan hops,0.0027
fmu,arbiter,clock tree buffers,0.3082
fmu,arbiter,combinational logic,0.2004
fmu,arbiter,flop clock pins,0.1519
fmu,arbiter,flop data and outputs,0.1541
fmu,arbiter,leakage LVT,0.0003
fmu,arbiter,leakage RVT,0.0001
fmu,arbiter,leakage SLVT,0.0021
fmu,arbiter,repair buffers,0.1253
fmu,arbiter,slow leakage LVT,0.0027
fmu,arbiter,slow leakage RVT,0.0010
fmu,arbiter,slow leakage SLVT,0.0124
fmu,crossbar and transport,buffers on scan hops,0.0659
fmu,crossbar and transport,clock gates,0.0218
fmu,crossbar and transport,clock tree buffers,1.8920
fmu,crossbar and transport,combinational logic,3.0090
fmu,crossbar and transport,flop clock pins,1.3949
fmu,crossbar and transport,flop data and outputs,1.4764
fmu,crossbar and transport,leakage LVT,0.0021
fmu,crossbar and transport,leakage RVT,0.0009
fmu,crossbar and transport,leakage SLVT,0.0072
fmu,crossbar and transport,repair buffers,6.5815
fmu,crossbar and transport,slow leakage LVT,0.0202
fmu,crossbar and transport,slow leakage RVT,0.0117
fmu,crossbar and transport,slow leakage SLVT,0.0448
fmu,intake,buffers on scan hops,0.1175
fmu,intake,clock gates,0.0073
fmu,intake,clock tree buffers,0.9090
fmu,intake,combinational logic,0.1784
fmu,intake,flop clock pins,1.4682
fmu,intake,flop data and outputs,1.6653
fmu,intake,hold buffers,0.6340
fmu,intake,leakage LVT,0.0005
fmu,intake,leakage RVT,0.0007
fmu,intake,leakage SLVT,0.0120
fmu,intake,repair buffers,2.3005
fmu,intake,slow leakage LVT,0.0055
fmu,intake,slow leakage RVT,0.0100
fmu,intake,slow leakage SLVT,0.0721
fmu,output collection,buffers on scan hops,0.0240
fmu,output collection,clock gates,0.0005
fmu,output collection,clock tree buffers,0.0081
fmu,output collection,combinational logic,0.0000
fmu,output collection,flop clock pins,0.0000
fmu,output collection,flop data and outputs,0.0001
fmu,output collection,hold buffers,0.0000
fmu,output collection,leakage LVT,0.0038
fmu,output collection,leakage RVT,0.0010
fmu,output collection,leakage SLVT,0.0130
fmu,output collection,repair buffers,0.0933
fmu,output collection,slow leakage LVT,0.0417
fmu,output collection,slow leakage RVT,0.0140
fmu,output collection,slow leakage SLVT,0.0771
fmu,partition pins,clock tree buffers,0.1262
fmu,partition pins,combinational logic,1.1354
fmu,partition pins,leakage LVT,0.0005
fmu,partition pins,leakage RVT,0.0002
fmu,partition pins,leakage SLVT,0.0116
fmu,partition pins,repair buffers,2.7650
fmu,partition pins,slow leakage LVT,0.0053
fmu,partition pins,slow leakage RVT,0.0024
fmu,partition pins,slow leakage SLVT,0.0730
fmu,register port,buffers on scan hops,0.0010
fmu,register port,clock tree buffers,0.1604
fmu,register port,combinational logic,0.0000
fmu,register port,flop clock pins,0.1937
fmu,register port,flop data and outputs,0.0224
fmu,register port,hold buffers,0.0000
fmu,register port,leakage LVT,0.0001
fmu,register port,leakage RVT,0.0001
fmu,register port,leakage SLVT,0.0021
fmu,register port,repair buffers,0.0075
fmu,register port,slow leakage LVT,0.0010
fmu,register port,slow leakage RVT,0.0015
fmu,register port,slow leakage SLVT,0.0136
fmu,sequencer and reset,buffers on scan hops,0.0007
fmu,sequencer and reset,clock tree buffers,0.0337
fmu,sequencer and reset,combinational logic,0.0000
fmu,sequencer and reset,flop clock pins,0.0566
fmu,sequencer and reset,flop data and outputs,0.0072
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
fmu_part,BIST,buffers on scan hops,0.0036
fmu_part,BIST,clock gates,0.0036
fmu_part,BIST,clock tree buffers,0.2870
fmu_part,BIST,combinational logic,0.6272
fmu_part,BIST,flop clock pins,0.0109
fmu_part,BIST,flop data and outputs,0.0013
fmu_part,BIST,hold buffers,0.0000
fmu_part,BIST,leakage LVT,0.0006
fmu_part,BIST,leakage RVT,0.0005
fmu_part,BIST,leakage SLVT,0.0032
fmu_part,BIST,repair buffers,0.0020
fmu_part,BIST,slow leakage LVT,0.0064
fmu_part,BIST,slow leakage RVT,0.0072
fmu_part,BIST,slow leakage SLVT,0.0195
fmu_part,P0,buffers on scan hops,0.0053
fmu_part,P0,clock gates,0.0221
fmu_part,P0,clock tree buffers,0.8552
fmu_part,P0,combinational logic,0.0811
fmu_part,P0,flop clock pins,1.5126
fmu_part,P0,flop data and outputs,1.1889
fmu_part,P0,hold buffers,0.3601
fmu_part,P0,leakage LVT,0.0002
fmu_part,P0,leakage RVT,0.0005
fmu_part,P0,leakage SLVT,0.0011
fmu_part,P0,repair buffers,0.6549
fmu_part,P0,slow leakage LVT,0.0023
fmu_part,P0,slow leakage RVT,0.0062
fmu_part,P0,slow leakage SLVT,0.0065
fmu_part,P1,buffers on scan hops,0.1494
fmu_part,P1,clock gates,0.0225
fmu_part,P1,clock tree buffers,4.2813
fmu_part,P1,combinational logic,2.8670
fmu_part,P1,flop clock pins,7.7608
fmu_part,P1,flop data and outputs,5.3218
fmu_part,P1,hold buffers,0.0212
fmu_part,P1,leakage LVT,0.0047
fmu_part,P1,leakage RVT,0.0026
fmu_part,P1,leakage SLVT,0.0348
fmu_part,P1,repair buffers,0.7985
fmu_part,P1,slow leakage LVT,0.0447
fmu_part,P1,slow leakage RVT,0.0335
fmu_part,P1,slow leakage SLVT,0.2070
fmu_part,P2,buffers on scan hops,0.0685
fmu_part,P2,clock gates,0.0224
fmu_part,P2,clock tree buffers,4.1276
fmu_part,P2,combinational logic,10.4660
fmu_part,P2,flop clock pins,8.0292
fmu_part,P2,flop data and outputs,4.1003
fmu_part,P2,leakage LVT,0.0142
fmu_part,P2,leakage RVT,0.0026
fmu_part,P2,leakage SLVT,0.1117
fmu_part,P2,repair buffers,1.1120
fmu_part,P2,slow leakage LVT,0.1360
fmu_part,P2,slow leakage RVT,0.0334
fmu_part,P2,slow leakage SLVT,0.6995
fmu_part,P3,buffers on scan hops,0.0613
fmu_part,P3,clock gates,0.0217
fmu_part,P3,clock tree buffers,3.1033
fmu_part,P3,combinational logic,8.8175
fmu_part,P3,flop clock pins,5.5903
fmu_part,P3,flop data and outputs,3.1764
fmu_part,P3,hold buffers,0.0161
fmu_part,P3,leakage LVT,0.0140
fmu_part,P3,leakage RVT,0.0020
fmu_part,P3,leakage SLVT,0.1423
fmu_part,P3,repair buffers,0.2980
fmu_part,P3,slow leakage LVT,0.1356
fmu_part,P3,slow leakage RVT,0.0260
fmu_part,P3,slow leakage SLVT,0.8893
fmu_part,control,combinational logic,0.0001
fmu_part,control,flop clock pins,0.0226
fmu_part,control,flop data and outputs,0.0027
fmu_part,control,hold buffers,0.0000
fmu_part,control,leakage RVT,0.0000
fmu_part,control,leakage SLVT,0.0002
fmu_part,control,repair buffers,0.0000
fmu_part,control,slow leakage RVT,0.0001
fmu_part,control,slow leakage SLVT,0.0014
fmu_part,occupancy,buffers on scan hops,0.0686
fmu_part,occupancy,clock gates,0.0913
fmu_part,occupancy,clock tree buffers,0.3741
fmu_part,occupancy,combinational logic,0.3459
fmu_part,occupancy,flop clock pins,0.2556
fmu_part,occupancy,flop data and outputs,0.0399
fmu_part,occupancy,leakage LVT,0.0012
fmu_part,occupancy,leakage RVT,0.0016
fmu_part,occupancy,leakage SLVT,0.0025
fmu_part,occupancy,repair buffers,0.5417
fmu_part,occupancy,slow leakage LVT,0.0135
fmu_part,occupancy,slow leakage RVT,0.0208
fmu_part,occupancy,slow leakage SLVT,0.0149
fmu_part,read stage,buffers on scan hops,0.0415
fmu_part,read stage,clock gates,0.0221
fmu_part,read stage,clock tree buffers,1.1460
fmu_part,read stage,combinational logic,0.6865
fmu_part,read stage,flop clock pins,1.8934
fmu_part,read stage,flop data and outputs,1.5408
fmu_part,read stage,hold buffers,0.0866
fmu_part,read stage,leakage LVT,0.0005
fmu_part,read stage,leakage RVT,0.0005
fmu_part,read stage,leakage SLVT,0.0036
fmu_part,read stage,repair buffers,0.6523
fmu_part,read stage,slow leakage LVT,0.0050
fmu_part,read stage,slow leakage RVT,0.0064
fmu_part,read stage,slow leakage SLVT,0.0215
fmu_part,register file pins,clock tree buffers,3.6375
fmu_part,register file pins,combinational logic,0.0000
fmu_part,register file pins,leakage LVT,0.0007
fmu_part,register file pins,slow leakage LVT,0.0064
fmu_part,register files,register files,423.4372
fmu_part,resolve,buffers on scan hops,0.0106
fmu_part,resolve,clock gates,0.0036
fmu_part,resolve,clock tree buffers,0.0000
fmu_part,resolve,combinational logic,2.8515
fmu_part,resolve,flop clock pins,0.0343
fmu_part,resolve,flop data and outputs,0.0041
fmu_part,resolve,leakage LVT,0.0057
fmu_part,resolve,leakage RVT,0.0012
fmu_part,resolve,leakage SLVT,0.0610
fmu_part,resolve,repair buffers,0.1837
fmu_part,resolve,slow leakage LVT,0.0562
fmu_part,resolve,slow leakage RVT,0.0165
fmu_part,resolve,slow leakage SLVT,0.3765
fmu_part,spare cells,combinational logic,0.0000
fmu_part,spare cells,leakage SLVT,0.0375
fmu_part,spare cells,slow leakage SLVT,0.1952
fmu_part,write copy,buffers on scan hops,0.1925
fmu_part,write copy,clock gates,0.0041
fmu_part,write copy,clock tree buffers,0.1799
fmu_part,write copy,combinational logic,2.6887
fmu_part,write copy,flop clock pins,0.0891
fmu_part,write copy,flop data and outputs,0.7082
fmu_part,write copy,hold buffers,3.5039
fmu_part,write copy,leakage LVT,0.0009
fmu_part,write copy,leakage RVT,0.0023
fmu_part,write copy,leakage SLVT,0.0013
fmu_part,write copy,repair buffers,1.8141
fmu_part,write copy,slow leakage LVT,0.0101
fmu_part,write copy,slow leakage RVT,0.0324
fmu_part,write copy,slow leakage SLVT,0.0085
