# ROUNDED RESOLVE FROM SPARE CELLS
# The colour register of each channel loads floor((S + 4) / 8) in place of
# floor(S / 8). That is the old D value plus a carry-in of S[2] while the
# register loads (sum_valid), and the old D value itself while it holds, so
# the change reads the old D nets and leaves the adder alone. S[2] comes from
# bits 0 to 2 of the two registered half sums. Registers offer QN only.
set NAND2 {NAND2x2_ASAP7_75t_SL NAND2x1_ASAP7_75t_SL}
set NOR2 {NOR2x2_ASAP7_75t_SL NOR2x1_ASAP7_75t_SL}
set INV {INVx2_ASAP7_75t_SL INVx1_ASAP7_75t_SL}
set XOR2 XOR2x2_ASAP7_75t_SL
set XNOR2 XNOR2x2_ASAP7_75t_SL
set AOI21 AOI21x1_ASAP7_75t_SL
set NAND2_STRONG NAND2x2_ASAP7_75t_SL          ;# for gates with four loads
set NOR2_STRONG NOR2x2_ASAP7_75t_SL

for {set channel 0} {$channel < 4} {incr channel} {
  set c c$channel
  set near u_resolve.near_sum_q\[$channel\]
  set far u_resolve.far_sum_q\[$channel\]
  for {set bit 0} {$bit < 8} {incr bit} {
    set d$bit d:u_resolve.color\[[expr {$channel * 8 + $bit}]\]
  }

  # ROUND BIT
  eco_cell $NOR2 ${c}_a0  [list A qn:$near\[0\] B qn:$far\[0\] Y ${c}_a0]
  eco_cell $NOR2 ${c}_t1  [list A qn:$near\[1\] B qn:$far\[1\] Y ${c}_t1]
  eco_cell $XOR2 ${c}_x1  [list A qn:$near\[1\] B qn:$far\[1\] Y ${c}_x1]
  eco_cell $AOI21 ${c}_k2n [list A1 ${c}_x1 A2 ${c}_a0 B ${c}_t1 Y ${c}_k2n]
  eco_cell $XOR2 ${c}_x2  [list A qn:$near\[2\] B qn:$far\[2\] Y ${c}_x2]
  eco_cell $XOR2 ${c}_rn  [list A ${c}_x2 B ${c}_k2n Y ${c}_rn]
  eco_cell $NOR2_STRONG ${c}_g   [list A ${c}_rn B qn:sum_valid Y ${c}_g]
  eco_cell $INV ${c}_gn  [list A ${c}_g Y ${c}_gn]

  # CARRIES
  # c_i = g & d0 .. d(i-1), built from pairs of old bits so that no output
  # is more than five gates behind the old D nets.
  eco_cell $NAND2 ${c}_p01n [list A $d0 B $d1 Y ${c}_p01n]
  eco_cell $NAND2 ${c}_p23n [list A $d2 B $d3 Y ${c}_p23n]
  eco_cell $NAND2 ${c}_p45n [list A $d4 B $d5 Y ${c}_p45n]
  eco_cell $INV   ${c}_d4n  [list A $d4 Y ${c}_d4n]
  eco_cell $INV   ${c}_p45  [list A ${c}_p45n Y ${c}_p45]
  eco_cell $NOR2  ${c}_p03  [list A ${c}_p01n B ${c}_p23n Y ${c}_p03]
  eco_cell $NAND2 ${c}_q46n [list A ${c}_p45 B $d6 Y ${c}_q46n]
  eco_cell $NAND2 ${c}_c1n  [list A ${c}_g B $d0 Y ${c}_c1n]
  eco_cell $NOR2  ${c}_c2   [list A ${c}_gn B ${c}_p01n Y ${c}_c2]
  eco_cell $NAND2 ${c}_c3n  [list A ${c}_c2 B $d2 Y ${c}_c3n]
  eco_cell $NAND2_STRONG ${c}_c4n  [list A ${c}_g B ${c}_p03 Y ${c}_c4n]
  eco_cell $NOR2  ${c}_c5   [list A ${c}_c4n B ${c}_d4n Y ${c}_c5]
  eco_cell $NOR2  ${c}_c6   [list A ${c}_c4n B ${c}_p45n Y ${c}_c6]
  eco_cell $NOR2  ${c}_c7   [list A ${c}_c4n B ${c}_q46n Y ${c}_c7]

  # SUM BITS
  eco_cell $XOR2  ${c}_o0 [list A $d0 B ${c}_g Y ${c}_o0]
  eco_cell $XNOR2 ${c}_o1 [list A $d1 B ${c}_c1n Y ${c}_o1]
  eco_cell $XOR2  ${c}_o2 [list A $d2 B ${c}_c2 Y ${c}_o2]
  eco_cell $XNOR2 ${c}_o3 [list A $d3 B ${c}_c3n Y ${c}_o3]
  eco_cell $XNOR2 ${c}_o4 [list A $d4 B ${c}_c4n Y ${c}_o4]
  eco_cell $XOR2  ${c}_o5 [list A $d5 B ${c}_c5 Y ${c}_o5]
  eco_cell $XOR2  ${c}_o6 [list A $d6 B ${c}_c6 Y ${c}_o6]
  eco_cell $XOR2  ${c}_o7 [list A $d7 B ${c}_c7 Y ${c}_o7]

  for {set bit 0} {$bit < 8} {incr bit} {
    eco_rewire u_resolve.color\[[expr {$channel * 8 + $bit}]\] D ${c}_o$bit
  }
}
