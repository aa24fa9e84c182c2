// ============================================================================
// tdm_interface.sv
// Highway shift registers, bit counter and FIFO sides
// ============================================================================

module tdm_interface (
    input  logic        tdm_clk,
    input  logic        tdm_clk_inverted,
    input  logic        tdm_rst_n,
    input  logic        tdm_fsync,
    input  logic [3:0]  tdm_rx,
    input  logic [3:0]  tdm_echo,
    output logic [3:0]  tdm_tx,
    output logic        ingress_write,
    output logic [69:0] ingress_data,
    input  logic        ingress_full,
    output logic        egress_read,
    input  logic        egress_empty,
    input  logic [36:0] egress_data,
    input  logic [7:0]  idle_byte_sync,
    output logic        ingress_overflow_toggle,
    output logic        egress_underrun_toggle
);

    logic       fsync_sample;
    logic [3:0] rx_sample;
    logic [3:0] echo_sample;

    logic [7:0] bit_count;
    logic       frame_locked;

    logic [7:0] rx_shift   [4];
    logic [7:0] echo_shift [4];
    logic [7:0] tx_shift   [4];

    logic       byte_complete;
    logic [4:0] timeslot;

    logic       timeslot_load;
    logic [4:0] next_timeslot;
    logic [4:0] egress_tag;
    logic [4:0] tag_ahead;
    logic       head_match;
    logic       head_stale;
    logic       egress_armed;

    // ------------------------------------------------------------------------
    // Falling-edge input flops
    // ------------------------------------------------------------------------
    always_ff @(posedge tdm_clk_inverted or negedge tdm_rst_n) begin
        if (!tdm_rst_n) begin
            fsync_sample <= 1'b0;
            rx_sample    <= '0;
            echo_sample  <= '0;
        end else begin
            fsync_sample <= tdm_fsync;
            rx_sample    <= tdm_rx;
            echo_sample  <= tdm_echo;
        end
    end

    // ------------------------------------------------------------------------
    // Bit counter
    // ------------------------------------------------------------------------
    // bit_count is the bit period of the sample taken at the last rising
    // edge, so it lags the period on the line by one.
    always_ff @(posedge tdm_clk or negedge tdm_rst_n) begin
        if (!tdm_rst_n) begin
            bit_count    <= '0;
            frame_locked <= 1'b0;
        end else begin
            bit_count    <= fsync_sample ? 8'd0 : bit_count + 8'd1;
            frame_locked <= frame_locked || fsync_sample;
        end
    end

    assign timeslot = bit_count[7:3];

    // ------------------------------------------------------------------------
    // Receive shift registers
    // ------------------------------------------------------------------------
    always_ff @(posedge tdm_clk or negedge tdm_rst_n) begin
        if (!tdm_rst_n) begin
            for (int h = 0; h < 4; h++) begin
                rx_shift[h]   <= '0;
                echo_shift[h] <= '0;
            end
        end else begin
            for (int h = 0; h < 4; h++) begin
                rx_shift[h]   <= {rx_shift[h][6:0], rx_sample[h]};
                echo_shift[h] <= {echo_shift[h][6:0], echo_sample[h]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ingress word
    // ------------------------------------------------------------------------
    // The shift registers hold the whole timeslot for one bit period after
    // its eighth bit, and the word is written at the end of that period.
    assign byte_complete = frame_locked && (bit_count[2:0] == 3'd7);
    assign ingress_write = byte_complete && !ingress_full;

    assign ingress_data = {
        timeslot == 5'd0,
        timeslot,
        rx_shift[3],
        rx_shift[2],
        rx_shift[1],
        rx_shift[0],
        echo_shift[3],
        echo_shift[2],
        echo_shift[1],
        echo_shift[0]
    };

    always_ff @(posedge tdm_clk or negedge tdm_rst_n) begin
        if (!tdm_rst_n) begin
            ingress_overflow_toggle <= 1'b0;
        end else if (byte_complete && ingress_full) begin
            ingress_overflow_toggle <= !ingress_overflow_toggle;
        end
    end

    // ------------------------------------------------------------------------
    // Egress head check
    // ------------------------------------------------------------------------
    // A head word tagged up to seven timeslots ahead waits for its timeslot,
    // which is normal after a start, and is not an underrun. Any other tag
    // is stale and is dropped at once, one word per bit period. After a
    // frame pulse that moves the count, a head word that looks ahead waits
    // and the FIFO can fill, so the stream follows the new count within 12
    // timeslots (interface description, section 2).
    assign timeslot_load = frame_locked && (bit_count[2:0] == 3'd6);
    assign next_timeslot = timeslot + 5'd1;
    assign egress_tag    = egress_data[36:32];
    assign tag_ahead     = egress_tag - next_timeslot;
    assign head_match    = !egress_empty && (tag_ahead == 5'd0);
    assign head_stale    = !egress_empty && (tag_ahead[4:3] != 2'b00);
    assign egress_read   = frame_locked && (head_stale || (timeslot_load && head_match));

    always_ff @(posedge tdm_clk or negedge tdm_rst_n) begin
        if (!tdm_rst_n) begin
            egress_armed <= 1'b0;
        end else if (!egress_empty) begin
            egress_armed <= 1'b1;
        end
    end

    always_ff @(posedge tdm_clk or negedge tdm_rst_n) begin
        if (!tdm_rst_n) begin
            egress_underrun_toggle <= 1'b0;
        end else if (timeslot_load && egress_armed && (egress_empty || head_stale)) begin
            egress_underrun_toggle <= !egress_underrun_toggle;
        end
    end

    // ------------------------------------------------------------------------
    // Transmit shift registers
    // ------------------------------------------------------------------------
    // Ones shift in behind each byte, so the outputs stay high from reset
    // until the first timeslot after the frame pulse.
    always_ff @(posedge tdm_clk or negedge tdm_rst_n) begin
        if (!tdm_rst_n) begin
            for (int h = 0; h < 4; h++) begin
                tx_shift[h] <= 8'hFF;
            end
        end else if (timeslot_load) begin
            for (int h = 0; h < 4; h++) begin
                tx_shift[h] <= head_match ? egress_data[8*h +: 8] : idle_byte_sync;
            end
        end else begin
            for (int h = 0; h < 4; h++) begin
                tx_shift[h] <= {tx_shift[h][6:0], 1'b1};
            end
        end
    end

    for (genvar h = 0; h < 4; h++) begin : g_tx
        assign tdm_tx[h] = tx_shift[h][7];
    end

endmodule
