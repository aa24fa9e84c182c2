// ============================================================================
// reset_stage.sv
// Local copy of a synchronized reset, one cycle later
// ============================================================================

module reset_stage (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_q <= 1'b0;
        end else begin
            stage_q <= 1'b1;
        end
    end

    // In scan test the reset comes straight from the pad, as in reset_sync
    sg13g2_mux2_2 u_cell (
        .A0 (stage_q),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
