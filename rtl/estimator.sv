// ============================================================================
// estimator.sv
// Echo and residual canceller with delayed LMS
// ============================================================================

module estimator
    import pcmrx_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,
    input  logic                slot_start,
    input  logic [6:0]          slot_cycle,
    input  token_t              token,
    input  logic [7:0]          rx_octet,
    input  logic [7:0]          echo_octet,
    output mem_request_t        t_request [4],
    input  logic [63:0]         t_rdata [4],
    output mem_request_t        h0_request,
    input  logic [63:0]         h0_rdata,
    output mem_request_t        h1_request,
    input  logic [63:0]         h1_rdata,
    output logic signed [15:0]  z,
    output logic [31:0]         error_power,
    output logic                busy
);

    // Lane 0 holds the most words, so it sets the length of the sequence
    localparam int         WORDS_MAX  = (16 + LANES - 1) / LANES;
    localparam logic [4:0] LAST_GROUP = 5'(WORDS_MAX + 1);

    // Slot start
    logic        start_access;
    logic        start_clear;
    logic        start_symbol;

    // Call
    logic [6:0]  call;
    logic [4:0]  sym32;
    logic [4:0]  decision_last;
    logic [7:0]  received_code;
    logic signed [13:0] received;
    logic        symbol;
    logic        busy_hold;

    // History requests of cycles 1 to 4
    logic        history_enable;
    logic        history_write;
    logic        history_code;
    logic [8:0]  history_address;
    logic [7:0]  history_byte_mask;
    logic        history_enable_next;
    logic        history_write_next;
    logic        history_code_next;
    logic [1:0]  history_word_next;
    logic [7:0]  history_byte_mask_next;
    logic [6:0]  history_call_next;
    logic        clear_done;

    // History contents
    logic        read_enable;
    logic [1:0]  read_word;
    logic [7:0]  history [57];
    logic signed [15:0] error;
    logic [31:0] power;
    logic [3:0]  mu;
    logic        adapt;
    logic        hold_residual;

    // Sequence
    logic        step_start;
    logic        step_valid;
    logic [4:0]  step_group;
    logic [2:0]  step_phase;
    logic        step_last;

    // Tap requests
    logic [3:0]  tap_enable;
    logic [3:0]  tap_write;
    logic [8:0]  tap_address [4];
    logic [LANES-1:0] tap_lane [4];
    logic [3:0]  tap_enable_next;
    logic [3:0]  tap_write_next;
    logic [8:0]  tap_address_next [4];
    logic [LANES-1:0] tap_lane_next [4];
    logic        bank_collision;

    // Lanes
    logic [59:0] tap_word [LANES];
    logic signed [39:0] accumulator [LANES];
    logic signed [39:0] total;
    logic signed [23:0] total_high;

    // ------------------------------------------------------------------------
    // Token
    // ------------------------------------------------------------------------
    // A clear token is cleared even when its valid bit is also set.
    assign start_access = slot_start && (token.valid || token.clear);
    assign start_clear  = slot_start && token.clear;
    assign start_symbol = slot_start && token.valid && !token.clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            call          <= '0;
            sym32         <= '0;
            decision_last <= '0;
            received_code <= '0;
        end else if (start_access) begin
            call          <= token.call;
            sym32         <= token.sym32;
            decision_last <= (token.sym24 == 5'd0) ? 5'd23 : token.sym24 - 5'd1;
            received_code <= octet_to_code(rx_octet);
        end
    end

    code_to_linear u_received (
        .code   (received_code),
        .linear (received)
    );

    // ------------------------------------------------------------------------
    // History requests
    // ------------------------------------------------------------------------
    // Word 0 is requested straight from the token in cycle 0, words 1 to 3
    // from registers in cycles 1 to 3, and a symbol then writes its echo code
    // into H0 in cycle 4. A clear writes zeros instead of reading.
    always_comb begin
        history_enable_next    = 1'b0;
        history_write_next     = 1'b0;
        history_code_next      = 1'b0;
        history_word_next      = '0;
        history_byte_mask_next = '0;
        history_call_next      = call;
        if (start_access) begin
            history_enable_next    = 1'b1;
            history_write_next     = token.clear;
            history_word_next      = 2'd1;
            history_byte_mask_next = {8{token.clear}};
            history_call_next      = token.call;
        end else if (history_enable && !history_code && history_address[1:0] != 2'd3) begin
            history_enable_next    = 1'b1;
            history_write_next     = history_write;
            history_word_next      = history_address[1:0] + 2'd1;
            history_byte_mask_next = history_byte_mask;
        end else if (history_enable && !history_code && !history_write) begin
            history_enable_next    = 1'b1;
            history_write_next     = 1'b1;
            history_code_next      = 1'b1;
            history_word_next      = sym32[4:3];
            history_byte_mask_next = 8'd1 << sym32[2:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_enable    <= 1'b0;
            history_write     <= 1'b0;
            history_code      <= 1'b0;
            history_address   <= '0;
            history_byte_mask <= '0;
        end else begin
            history_enable    <= history_enable_next;
            history_write     <= history_write_next;
            history_code      <= history_code_next;
            history_address   <= history_enable_next ? {history_call_next, history_word_next} : '0;
            history_byte_mask <= history_byte_mask_next;
        end
    end

    assign clear_done = history_enable && history_write && !history_code && history_address[1:0] == 2'd3;

    always_comb begin
        h0_request.enable  = history_enable || start_access;
        h0_request.write   = history_write || start_clear;
        h0_request.address = history_address | ({token.call, 2'd0} & {9{start_access}});
        h0_request.data    = {8{history[56]}} & {64{history_code}};
        for (int b = 0; b < 8; b++) begin
            h0_request.mask[8 * b +: 8] = {8{history_byte_mask[b] || start_clear}};
        end

        h1_request.enable  = (history_enable && !history_code) || start_access;
        h1_request.write   = (history_write && !history_code) || start_clear;
        h1_request.address = (history_address & {9{!history_code}}) | ({token.call, 2'd0} & {9{start_access}});
        h1_request.data    = '0;
        h1_request.mask    = {64{(history_write && !history_code) || start_clear}};
    end

    // ------------------------------------------------------------------------
    // History contents
    // ------------------------------------------------------------------------
    // Read data of word k stands in the read registers in cycle k + 2.
    assign read_enable = symbol && slot_cycle >= 7'd2 && slot_cycle <= 7'd5;
    assign read_word   = 2'(slot_cycle - 7'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int e = 0; e < 57; e++) begin
                history[e] <= '0;
            end
            error <= '0;
            power <= '0;
            mu    <= '0;
            adapt <= 1'b0;
            hold_residual <= 1'b0;
        end else begin
            if (start_symbol) begin
                history[56] <= octet_to_code(echo_octet);
            end
            for (int w = 0; w < 4; w++) begin
                if (read_enable && read_word == 2'(w)) begin
                    for (int m = 0; m < 8; m++) begin
                        history[8 * w + m] <= h0_rdata[8 * m +: 8];
                        if (w < 3) begin
                            history[32 + 8 * w + m] <= h1_rdata[8 * m +: 8];
                        end
                    end
                end
            end
            if (read_enable && read_word == 2'd3) begin
                error <= $signed(h1_rdata[15:0]);
                power <= h1_rdata[47:16];
                mu    <= h1_rdata[51:48];
                adapt <= h1_rdata[52];
                hold_residual <= h1_rdata[53];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // The step counter reads 0 in cycle 4. A lane issues its multiplies four
    // cycles after the step that names them, once all history has landed. The
    // last product is in the accumulators at step (LAST_GROUP, 3).
    assign step_start = symbol && slot_cycle == 7'd3;
    assign step_last  = step_valid && step_group == LAST_GROUP && step_phase == 3'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            step_group <= '0;
            step_phase <= '0;
        end else if (step_start) begin
            step_valid <= 1'b1;
            step_group <= '0;
            step_phase <= '0;
        end else if (step_last) begin
            step_valid <= 1'b0;
            step_group <= '0;
            step_phase <= '0;
        end else if (step_valid) begin
            if (step_phase == 3'd5) begin
                step_phase <= '0;
                step_group <= step_group + 5'd1;
            end else begin
                step_phase <= step_phase + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tap requests
    // ------------------------------------------------------------------------
    // A lane reads word g in phase 3 of group g and writes it back in phase 0
    // of group g + 2, so reads fall on cycles 0 and writes on cycles 3 modulo
    // 6. In one step the lanes address words l + LANES * g, which lie in
    // different banks for every LANES up to 3.
    always_comb begin
        int word;
        int words;
        logic [1:0] bank;
        for (int b = 0; b < 4; b++) begin
            tap_enable_next[b]  = 1'b0;
            tap_write_next[b]   = 1'b0;
            tap_address_next[b] = '0;
            tap_lane_next[b]    = '0;
        end
        bank_collision = 1'b0;

        if (history_enable_next && history_write_next && !history_code_next) begin
            for (int b = 0; b < 4; b++) begin
                tap_enable_next[b]  = 1'b1;
                tap_write_next[b]   = 1'b1;
                tap_address_next[b] = {history_call_next, history_word_next};
            end
        end

        for (int l = 0; l < LANES; l++) begin
            words = (16 - l + LANES - 1) / LANES;
            word  = -1;
            if (step_valid && step_phase == 3'd3 && int'(step_group) < words) begin
                word = l + LANES * int'(step_group);
            end else if (step_valid && step_phase == 3'd0 && step_group >= 5'd2 && int'(step_group) <= words + 1) begin
                word = l + LANES * (int'(step_group) - 2);
            end
            bank = 2'(word);
            if (word >= 0) begin
                bank_collision         = bank_collision || tap_enable_next[bank];
                tap_enable_next[bank]  = 1'b1;
                tap_write_next[bank]   = (step_phase == 3'd0);
                tap_address_next[bank] = {call, 2'(word / 4)};
                tap_lane_next[bank]    = (step_phase == 3'd0) ? LANES'(1 << l) : '0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_enable <= '0;
            tap_write  <= '0;
            for (int b = 0; b < 4; b++) begin
                tap_address[b] <= '0;
                tap_lane[b]    <= '0;
            end
        end else begin
            tap_enable <= tap_enable_next;
            tap_write  <= tap_write_next;
            for (int b = 0; b < 4; b++) begin
                tap_address[b] <= tap_address_next[b];
                tap_lane[b]    <= tap_lane_next[b];
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            t_request[b].enable  = tap_enable[b] || start_clear;
            t_request[b].write   = tap_write[b] || start_clear;
            t_request[b].address = tap_address[b] | ({token.call, 2'd0} & {9{start_clear}});
            t_request[b].data    = '0;
            for (int l = 0; l < LANES; l++) begin
                t_request[b].data[59:0] = t_request[b].data[59:0] | (tap_word[l] & {60{tap_lane[b][l]}});
            end
            t_request[b].mask    = {64{tap_write[b] || start_clear}};
        end
    end

    always_comb begin
        assert (!bank_collision);
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    for (genvar i = 0; i < LANES; i++) begin : g_lane
        mac_lane #(
            .LANE (i)
        ) u_lane (
            .clk           (clk),
            .rst_n         (rst_n),
            .start         (step_start),
            .received      (received),
            .step_valid    (step_valid),
            .step_group    (step_group),
            .step_phase    (step_phase),
            .sym32         (sym32),
            .decision_last (decision_last),
            .history       (history),
            .error         (error),
            .mu            (mu),
            .adapt         (adapt),
            .hold_residual (hold_residual),
            .t_rdata       (t_rdata),
            .tap_word      (tap_word[i]),
            .accumulator   (accumulator[i])
        );
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    always_comb begin
        total = '0;
        for (int l = 0; l < LANES; l++) begin
            total = total + accumulator[l];
        end
    end

    assign total_high = total[39:16];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol      <= 1'b0;
            busy_hold   <= 1'b0;
            z           <= '0;
            error_power <= '0;
        end else begin
            if (start_symbol) begin
                symbol <= 1'b1;
            end else if (step_last) begin
                symbol <= 1'b0;
            end

            if (start_access) begin
                busy_hold <= 1'b1;
            end else if (clear_done || step_last) begin
                busy_hold <= 1'b0;
            end

            if (clear_done) begin
                z           <= '0;
                error_power <= '0;
            end else if (step_last) begin
                z           <= (total_high > 24'sd32767)  ? 16'sd32767
                             : (total_high < -24'sd32768) ? -16'sd32768
                             : 16'(total_high);
                error_power <= power;
            end
        end
    end

    assign busy = busy_hold || start_access;

endmodule
