// ============================================================================
// macro_probe.sv
// SRAM pin checks and read-data fault
// ============================================================================

`timescale 1ns/1ps

// Bound into every RM_IHPSG13_1P_512x64_c2_bm_bist, so it sees only the
// macro's own pins and works alike on the RTL and on netlists that keep the
// macro instances and their names.
module macro_probe
    import pcmrx_tb_pkg::*;
(
    input wire       A_CLK,
    input wire       A_MEN,
    input wire       A_WEN,
    input wire [8:0] A_ADDR,
    input wire       A_BIST_EN,
    input wire       A_BIST_MEN
);

    int    index;
    string path;

    // ------------------------------------------------------------------------
    // Macro from the instance name
    // ------------------------------------------------------------------------
    initial begin
        path  = $sformatf("%m");
        index = macro_index(path);
        pcmrx_tb.register_probe(index, path);
    end

    // ------------------------------------------------------------------------
    // Read-data fault
    // ------------------------------------------------------------------------
    // One bit of A_DOUT is held high, so every read of a 0 in that bit fails
    initial begin
        forever begin
            wait (pcmrx_tb.fault_macro == index);
            force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[FAULT_BIT] = 1'b1;
            $display("NOTE %s fault: A_DOUT[%0d] of %s held high", time_text(), FAULT_BIT, MACRO_NAMES[index]);
            wait (pcmrx_tb.fault_macro != index);
            release RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[FAULT_BIT];
        end
    end

endmodule
