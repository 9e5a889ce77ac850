# Written by scripts/spare_plan.py --tcl from build/havel_trk32/pnr/2_place.v
set spare_pitch 75.0
set spare_mix {
  nand sg13g2_nand2_2   1
  nor  sg13g2_nor2_2    1
  and  sg13g2_and2_2    1
  or   sg13g2_or2_2     1
  aoi  sg13g2_a21oi_2   1
  xor  sg13g2_xor2_1    1
  mux  sg13g2_mux2_1    1
  inv  sg13g2_inv_4     1
  buf  sg13g2_buf_2     1
  bufx sg13g2_buf_8     1
  flop sg13g2_sdfrbpq_1 1
}
set spare_ties {tielo sg13g2_tielo 3 tiehi sg13g2_tiehi 1}
set spare_max_distance {nand 103 nor 110 and 100 or 105 aoi 96 xor 95 mux 95 inv 137 buf 118 bufx 112 flop 175}
set spare_islands 239
