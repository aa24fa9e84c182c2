// ============================================================================
// bist_port_monitor.sv
// Counts the accesses on each macro's BIST port
// ============================================================================

`timescale 1ns/1ps

module bist_port_monitor (
    input wire A_BIST_CLK,
    input wire A_BIST_EN,
    input wire A_BIST_MEN,
    input wire A_BIST_WEN,
    input wire A_BIST_REN,
    input wire A_MEN
);

    int writes = 0;
    int reads  = 0;
    int mixed  = 0;

    always @(posedge A_BIST_CLK) begin
        if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1) begin
            if (A_BIST_WEN === 1'b1)
                writes++;
            if (A_BIST_REN === 1'b1)
                reads++;
            if (A_MEN === 1'b1)
                mixed++;
        end
    end

    final
        $display("FIGURE bist_port %m writes %0d reads %0d functional_enables %0d", writes, reads, mixed);

endmodule

// Every instance of the kit macro gets a monitor, in the RTL and in a netlist.
bind RM_IHPSG13_1P_512x64_c2_bm_bist bist_port_monitor u_bist_port_monitor (
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_MEN      (A_MEN)
);
