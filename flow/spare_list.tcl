# rv40_recon the cells of a spare group (specification, spare cells)
#
# Role, master and the tie that drives each input. The tie values give each gate the state of least leakage in the
# typical library's state-dependent tables (nor2 and buf_4 high, every other input low); the flip-flops' scan pins,
# clocks and resets are joined by flow/spare_cells.tcl and the scan stitch.

# Cells of a group in their row order, with the tie that drives each input
set ::spare_cells {
  tielo_0 sg13g2_tielo    {}
  ff_0    sg13g2_sdfrbpq_1 {D tielo_0}
  gate    sg13g2_slgcp_1  {GATE tielo_0}
  ff_1    sg13g2_sdfrbpq_1 {D tielo_0}
  nand2_0 sg13g2_nand2_1  {A tielo_0 B tielo_0}
  nand2_1 sg13g2_nand2_1  {A tielo_0 B tielo_0}
  inv_0   sg13g2_inv_2    {A tielo_0}
  tielo_1 sg13g2_tielo    {}
  inv_1   sg13g2_inv_2    {A tielo_1}
  mux2    sg13g2_mux2_1   {A0 tielo_1 A1 tielo_1 S tielo_1}
  xnor2   sg13g2_xnor2_1  {A tielo_1 B tielo_1}
  a21oi   sg13g2_a21oi_1  {A1 tielo_1 A2 tielo_1 B1 tielo_2}
  tielo_2 sg13g2_tielo    {}
  o21ai   sg13g2_o21ai_1  {A1 tielo_2 A2 tielo_2 B1 tielo_2}
  tiehi   sg13g2_tiehi    {}
  nor2_0  sg13g2_nor2_1   {A tiehi B tiehi}
  nor2_1  sg13g2_nor2_1   {A tiehi B tiehi}
  buf     sg13g2_buf_4    {A tiehi}
}

