# ============================================================================
# c4_gates.patch
# Release 1.2 metal-only patch: hold of the residual taps
# ============================================================================
#
# Written by hand from release 1.1's final netlist (commit deab49a) and the
# RTL of change C4; eco/apply_gates.tcl applies it. Each cell block names a
# spare cell, its group and the logic it takes over, then one line a pin:
#
#   PIN NET [was OLD]
#
# A net that the start database lacks is created. A pin of a spare cell that
# the patch connects is released from the tie net named after "was"; the
# stage stops if the pin is on any other net. Spare pins that the patch does
# not name stay on their ties (logic 0). Names are the database's, without
# Verilog escapes.

# ----------------------------------------------------------------------------
# Estimator: hold_residual register
# ----------------------------------------------------------------------------
# The same enable as adapt: net9133 is the complement of net10705, which
# selects adapt's hold in its own flip-flop, so A1 loads and A0 holds.
cell u_spare_e_6_mux2_1_0 group e_6 does "next hold_residual = load ? h1_rdata[53] : hold_residual"
  A0       eco_est_hold                        was u_spare_e_6_tie_3_lo
  A1       u_core.u_mem_h1.read_data_q[53]     was u_spare_e_6_tie_3_lo
  S        net9133                             was u_spare_e_6_tie_3_lo
  X        eco_est_hold_next

cell u_spare_e_6_dfrbpq_1_0 group e_6 does "u_core.u_est.hold_residual"
  D        eco_est_hold_next                   was u_spare_e_6_tie_0_lo
  CLK      clknet_leaf_49__00954_              was u_spare_e_6_tie_0_lo
  RESET_B  net8617                             was u_spare_e_6_tie_0_lo
  Q        eco_est_hold

cell u_spare_e_6_buf_4_0 group e_6 does "hold_residual towards lane 0"
  A        eco_est_hold                        was u_spare_e_6_tie_1_lo
  X        eco_est_hold_west

# ----------------------------------------------------------------------------
# Lane 0: residual corrections from step (6, 3) on
# ----------------------------------------------------------------------------
# residual = group[4] | group[3] | group[2] & group[1] & (group[0] | phase[2]
# | phase[1] & phase[0]), which is {step_group, step_phase} >= {6, 3}.
cell u_spare_e_3_nor2_2_0 group e_3 does "w = !(group[4] | group[3])"
  A        u_core.u_est.step_group[4]          was u_spare_e_3_tie_0_lo
  B        u_core.u_est.step_group[3]          was u_spare_e_3_tie_1_lo
  Y        eco_group_low

cell u_spare_e_3_nand2_2_0 group e_3 does "a = !(group[2] & group[1])"
  A        u_core.u_est.step_group[2]          was u_spare_e_3_tie_0_lo
  B        _03605_                             was u_spare_e_3_tie_0_lo
  Y        eco_group_21_n

cell u_spare_e_3_nor2_2_1 group e_3 does "m = !(group[0] | phase[2])"
  A        net14070                            was u_spare_e_3_tie_1_lo
  B        u_core.u_est.step_phase[2]          was u_spare_e_3_tie_1_lo
  Y        eco_lane0_m

cell u_spare_e_3_nand2_2_1 group e_3 does "c = !(phase[1] & phase[0])"
  A        u_core.u_est.step_phase[1]          was u_spare_e_3_tie_0_lo
  B        u_core.u_est.step_phase[0]          was u_spare_e_3_tie_0_lo
  Y        eco_lane0_c

cell u_spare_e_3_a21oi_1_0 group e_3 does "q = !(m & c | a): group 6 or 7 at phase 3 or later"
  A1       eco_lane0_m                         was u_spare_e_3_tie_1_lo
  A2       eco_lane0_c                         was u_spare_e_3_tie_1_lo
  B1       eco_group_21_n                      was u_spare_e_3_tie_1_lo
  Y        eco_lane0_q

cell u_spare_e_3_inv_4_0 group e_3 does "group[4] | group[3]"
  A        eco_group_low                       was u_spare_e_3_tie_1_lo
  Y        eco_group_high

cell u_spare_e_3_o21ai_1_0 group e_3 does "!(hold_residual & residual)"
  A1       eco_group_high                      was u_spare_e_3_tie_2_lo
  A2       eco_lane0_q                         was u_spare_e_3_tie_2_lo
  B1       eco_est_hold_west                   was u_spare_e_3_tie_2_lo
  Y        eco_lane0_update_n

cell u_spare_e_3_mux2_1_0 group e_3 does "tap_adapt = adapt & !(hold_residual & residual)"
  A1       net2248                             was u_spare_e_3_tie_3_lo
  S        eco_lane0_update_n                  was u_spare_e_3_tie_3_lo
  X        eco_lane0_adapt

# ----------------------------------------------------------------------------
# Lane 1: residual corrections from step (6, 0) on
# ----------------------------------------------------------------------------
# residual = group[4] | group[3] | group[2] & group[1], which is step_group
# >= 6. The terms w and a come from lane 0's cells.
cell u_spare_e_4_nand2_2_0 group e_4 does "residual = !(w & a)"
  A        eco_group_low                       was u_spare_e_4_tie_0_lo
  B        eco_group_21_n                      was u_spare_e_4_tie_0_lo
  Y        eco_lane1_residual

cell u_spare_e_6_nand2_2_0 group e_6 does "!(hold_residual & residual)"
  A        eco_est_hold                        was u_spare_e_6_tie_0_lo
  B        eco_lane1_residual                  was u_spare_e_6_tie_0_lo
  Y        eco_lane1_update_n

cell u_spare_e_8_mux2_1_0 group e_8 does "tap_adapt = adapt & !(hold_residual & residual)"
  A1       u_core.u_est.adapt                  was u_spare_e_8_tie_3_lo
  S        eco_lane1_update_n                  was u_spare_e_8_tie_3_lo
  X        eco_lane1_adapt

# ----------------------------------------------------------------------------
# Lanes: the update select takes tap_adapt in place of adapt
# ----------------------------------------------------------------------------
# These four gates are the only loads through which adapt reaches the lanes'
# tap_next: two in lane 0 through net2248, two in lane 1 on adapt itself.
cell _46235_ group lane0 does "correction_valid & adapt, lane 0"
  B        eco_lane0_adapt                     was net2248

cell _46237_ group lane0 does "!(adapt | !correction_valid), lane 0"
  A        eco_lane0_adapt                     was net2248

cell _46857_ group lane1 does "correction_valid & adapt, lane 1"
  B        eco_lane1_adapt                     was u_core.u_est.adapt

cell _46935_ group lane1 does "!(adapt | !correction_valid), lane 1"
  A        eco_lane1_adapt                     was u_core.u_est.adapt

# ----------------------------------------------------------------------------
# BMU: hold_residual_q register
# ----------------------------------------------------------------------------
# The same enable as adapt_q (net6462, CYCLE_CONFIG of a symbol); net4719 is
# the buffered m1_rdata[10].
cell u_spare_m_4_mux2_1_0 group m_4 does "next hold_residual_q = load ? m1_rdata[10] : hold_residual_q"
  A0       eco_bmu_hold                        was u_spare_m_4_tie_3_lo
  A1       net4719                             was u_spare_m_4_tie_3_lo
  S        net6462                             was u_spare_m_4_tie_3_lo
  X        eco_bmu_hold_next

cell u_spare_m_4_dfrbpq_1_0 group m_4 does "u_core.u_bmu.hold_residual_q"
  D        eco_bmu_hold_next                   was u_spare_m_4_tie_0_lo
  CLK      clknet_leaf_447__00954_             was u_spare_m_4_tie_0_lo
  RESET_B  net18120                            was u_spare_m_4_tie_0_lo
  Q        eco_bmu_hold

cell u_spare_m_4_buf_4_0 group m_4 does "hold_residual_q towards the H1 write stage"
  A        eco_bmu_hold                        was u_spare_m_4_tie_1_lo
  X        eco_bmu_hold_east

# ----------------------------------------------------------------------------
# H1 write data bit 53
# ----------------------------------------------------------------------------
# Bit 52 is decision_write_q & decision_q[4] | status_select & adapt_q; bit
# 53 was decision_write_q & decision_q[5] (_14029_) and gains status_select &
# hold_residual_q. net5020 is a buffered status_select, as net5027 at bit 52.
cell u_spare_m_6_a21oi_1_0 group m_6 does "!(status_select & hold_residual_q | decision bit 5)"
  A1       net5020                             was u_spare_m_6_tie_1_lo
  A2       eco_bmu_hold_east                   was u_spare_m_6_tie_1_lo
  B1       _14029_                             was u_spare_m_6_tie_1_lo
  Y        eco_h1_data_53_n

cell u_spare_m_6_inv_4_0 group m_6 does "h1_request.data[53]"
  A        eco_h1_data_53_n                    was u_spare_m_6_tie_1_lo
  Y        eco_h1_data_53

cell u_core.u_h1_write_stage.request_out[117]$_DFF_PN0_ group h1_write_stage does "request_out[117], H1 data bit 53"
  D        eco_h1_data_53                      was _14029_
