// ============================================================================
// reset_release_monitor.sv
// Time of the first rst_n release at the chip
// ============================================================================

`timescale 1ns/1ps

module reset_release_monitor (
    input wire rst_n
);

    bit released = 1'b0;

    always @(posedge rst_n) begin
        if (!released) begin
            released = 1'b1;
            $display("FIGURE reset_release_ps %0d", longint'($realtime * 1000.0));
        end
    end

endmodule

bind pcmrx_chip reset_release_monitor u_reset_release_monitor (
    .rst_n (rst_n)
);
