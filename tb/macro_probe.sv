// ============================================================================
// macro_probe.sv
// SRAM pin probe and read-data fault
// ============================================================================

`timescale 1ns/1ps

// Bound into every RM_IHPSG13_1P_512x64_c2_bm_bist, so it sees only the
// macro's own pins and works alike on the RTL and on netlists that keep the
// macro instances and their names.
module macro_probe
    import pcmrx_tb_pkg::*;
(
    input wire        A_CLK,
    input wire        A_MEN,
    input wire        A_WEN,
    input wire        A_REN,
    input wire [8:0]  A_ADDR,
    input wire [63:0] A_DIN,
    input wire [63:0] A_BM,
    input wire        A_BIST_EN,
    input wire        A_BIST_MEN,
    input wire        A_BIST_WEN,
    input wire        A_BIST_REN
);

    int    index;
    string path;

    // ------------------------------------------------------------------------
    // Macro from the instance name
    // ------------------------------------------------------------------------
    initial begin
        path  = $sformatf("%m");
        index = macro_index(path);
        pcmrx_tb.register_probe(PROBE_MACRO, index, path);
    end

    // ------------------------------------------------------------------------
    // Pins in the middle of each clk cycle
    // ------------------------------------------------------------------------
    // These are the values that the macro takes at the edge that ends the
    // cycle, free of the races at that edge.
    logic array_read;
    logic write_through;

    always @(negedge pcmrx_tb.clk) begin
        if (A_BIST_EN === 1'b1) begin
            array_read    = A_BIST_MEN && A_BIST_REN && !A_BIST_WEN;
            write_through = A_BIST_MEN && A_BIST_REN && A_BIST_WEN;
        end else begin
            array_read    = A_MEN && A_REN && !A_WEN;
            write_through = A_MEN && A_REN && A_WEN;
        end
        if (pcmrx_tb.macro_checks && index >= 0)
            pcmrx_tb.macro_cycle(index, A_BIST_EN === 1'b0 && A_MEN === 1'b1,
                                 A_WEN, A_REN, A_ADDR, A_DIN, (A_MEN && A_REN) || (A_BIST_MEN && A_BIST_REN));
    end

    // Pins just after the edge that starts a cycle, for a run that cuts that
    // cycle with a reset
    always @(posedge pcmrx_tb.clk) begin
        if (index == MACRO_H1 && pcmrx_tb.watch_h1) begin
            #(0.5);
            pcmrx_tb.h1_cycle_start(A_MEN, A_WEN, A_ADDR, A_DIN);
        end
    end

    // ------------------------------------------------------------------------
    // Read-path fault
    // ------------------------------------------------------------------------
    // Bit 37 of every word read from the array comes out high, while data
    // written through to A_DOUT passes unchanged. Every March element that
    // reads a 0 in that bit must then fail on this macro.
    bit fault_held = 1'b0;

    always @(posedge A_CLK) begin
        if (pcmrx_tb.fault_macro == index && array_read === 1'b1 && !fault_held) begin
            force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[FAULT_BIT] = 1'b1;
            fault_held = 1'b1;
        end else if (fault_held && (pcmrx_tb.fault_macro != index || write_through === 1'b1)) begin
            release RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[FAULT_BIT];
            fault_held = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Clock edges and idle pins
    // ------------------------------------------------------------------------
    // Cycle n is judged at the next sample, once A_BIST_EN of cycle n + 1 is
    // known. A clock edge needs an access or an A_BIST_EN change next to its
    // cycle, and each change needs an edge without an access on either side.
    // In functional mode away from a change, a cycle without an access has
    // A_WEN, A_ADDR, A_DIN and A_BM at 0.
    int           edges;
    logic         access_before;
    logic         mode_before;
    logic         mode_earlier;
    logic [137:0] request_before;
    bit           sampled;
    bit           mode_next_to_change;

    initial begin
        edges   = 0;
        sampled = 1'b0;
    end

    always @(posedge A_CLK)
        edges++;

    always @(negedge pcmrx_tb.clk) begin
        if (!pcmrx_tb.macro_checks) begin
            sampled = 1'b0;
        end else begin
            if (sampled && !pcmrx_tb.test_mode) begin
                mode_next_to_change = (mode_before !== mode_earlier) || (mode_before !== A_BIST_EN);
                if (edges > 1)
                    pcmrx_tb.fail($sformatf("%s clock rose %0d times in one cycle", MACRO_NAMES[index], edges));
                else if (edges == 1 && access_before !== 1'b1 && !mode_next_to_change)
                    pcmrx_tb.fail($sformatf("%s clock rose in a cycle without an access or a BIST mode change",
                                            MACRO_NAMES[index]));
                else if (mode_next_to_change && (edges != 1 || access_before !== 1'b0))
                    pcmrx_tb.fail($sformatf("%s next to an A_BIST_EN change: %0d clock edges, access %b",
                                            MACRO_NAMES[index], edges, access_before));
                if (!mode_next_to_change && mode_before === 1'b0 && access_before === 1'b0 && request_before !== '0)
                    pcmrx_tb.fail($sformatf("%s pins without an access: A_WEN %b, A_ADDR %h, A_DIN %h, A_BM %h",
                                            MACRO_NAMES[index], request_before[137], request_before[136:128],
                                            request_before[127:64], request_before[63:0]));
            end
            access_before  = A_MEN || A_BIST_MEN;
            request_before = {A_WEN, A_ADDR, A_DIN, A_BM};
            mode_earlier  = sampled ? mode_before : A_BIST_EN;
            mode_before   = A_BIST_EN;
            sampled       = 1'b1;
        end
        edges = 0;
    end

endmodule
