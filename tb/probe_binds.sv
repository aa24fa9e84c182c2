// ============================================================================
// probe_binds.sv
// Probes bound into the kit's SRAM and clock gate cells
// ============================================================================

`timescale 1ns/1ps

bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_probe u_probe (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DIN      (A_DIN),
    .A_BM       (A_BM),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN)
);

bind sg13g2_slgcp_1 read_gate_probe u_probe (
    .GATE (GATE)
);
