// ============================================================================
// branch_metric_unit.sv
// Precoder inverse, nearest subset levels and branch metrics
// ============================================================================

module branch_metric_unit
    import pcmrx_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               slot_start,
    input  logic [6:0]         slot_cycle,
    input  token_t             token,
    input  logic signed [15:0] z,
    input  logic [31:0]        error_power,
    output mem_request_t       m1_request,
    input  logic [63:0]        m1_rdata,
    output mem_request_t       h1_request,
    output logic [11:0]        branch_metric [4],
    output logic [7:0]         nearest_code [4],
    output logic               busy
);

    // ------------------------------------------------------------------------
    // Slot schedule
    // ------------------------------------------------------------------------
    // M1 words 0 to 3 are read in cycles 0 to 3. The level search takes three
    // pipeline steps (level, distance, select) for each pair of mask bits.
    // The H1 writes leave here in cycles 77 and 78 and reach the macro one
    // cycle later, through the H1 write stage.
    localparam logic [6:0] CYCLE_MASK_LOW       = 7'd2;
    localparam logic [6:0] CYCLE_MASK_HIGH      = 7'd3;
    localparam logic [6:0] CYCLE_CONFIG         = 7'd4;
    localparam logic [6:0] CYCLE_STATE          = 7'd5;
    localparam logic [6:0] CYCLE_ROUND          = 7'd6;
    localparam logic [6:0] CYCLE_ACCUMULATE     = 7'd7;
    localparam logic [6:0] CYCLE_SYMBOL         = 7'd8;
    localparam logic [6:0] CYCLE_MAGNITUDE      = 7'd9;
    localparam logic [6:0] CYCLE_LEVEL_FIRST    = 7'd9;
    localparam logic [6:0] CYCLE_LEVEL_LAST     = 7'd72;
    localparam logic [6:0] CYCLE_SEARCH_START   = 7'd10;
    localparam logic [6:0] CYCLE_SELECT_FIRST   = 7'd11;
    localparam logic [6:0] CYCLE_SELECT_LAST    = 7'd74;
    localparam logic [6:0] CYCLE_DECIDE         = 7'd75;
    localparam logic [6:0] CYCLE_ERROR          = 7'd76;
    localparam logic [6:0] CYCLE_POWER          = 7'd77;
    localparam logic [6:0] CYCLE_DECISION_WRITE = 7'd77;
    localparam logic [6:0] CYCLE_STATUS_WRITE   = 7'd78;
    localparam logic [6:0] CYCLE_STATE_WRITE    = 7'd79;

    // Mask bits 2s and 2s+1 sit here in the level step of pair s
    localparam int MASK_TAP = 116;

    localparam logic [16:0]        DISTANCE_START = 17'h1FFFF;
    localparam logic signed [15:0] LINEAR_MAX     = 16'sh7FFF;
    localparam logic signed [15:0] LINEAR_MIN     = 16'sh8000;

    // ------------------------------------------------------------------------
    // Token
    // ------------------------------------------------------------------------
    logic       start_symbol;
    logic       symbol_q;
    logic       clear_q;
    logic [6:0] call_q;
    logic [4:0] sym24_q;
    logic       busy_q;
    logic       unused_token_bits;

    // A clear token clears instead of processing a symbol
    assign start_symbol      = slot_start && token.valid && !token.clear;
    assign unused_token_bits = ^token.sym32;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_q <= 1'b0;
            clear_q  <= 1'b0;
            call_q   <= '0;
            sym24_q  <= '0;
        end else if (slot_start) begin
            symbol_q <= token.valid && !token.clear;
            clear_q  <= token.clear;
            call_q   <= token.call;
            sym24_q  <= token.sym24;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
        end else if (slot_start) begin
            busy_q <= token.valid || token.clear;
        end else if (slot_cycle == CYCLE_STATE_WRITE) begin
            busy_q <= 1'b0;
        end
    end

    assign busy = slot_start ? (token.valid || token.clear) : busy_q;

    // ------------------------------------------------------------------------
    // Inputs from the estimator and M1
    // ------------------------------------------------------------------------
    logic signed [15:0] z_q;
    logic signed [15:0] z1_q;
    logic [31:0]        power_q;
    logic signed [15:0] c1_q;
    logic signed [15:0] c2_q;
    logic [1:0]         modulus_q;
    logic [3:0]         mu_q;
    logic               adapt_q;
    logic               hold_residual_q;

    // z and z1 are zero for a clear token, which writes them as the new state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            z_q  <= '0;
            z1_q <= '0;
        end else if (slot_start) begin
            z_q  <= start_symbol ? z : '0;
            z1_q <= '0;
        end else if (symbol_q && slot_cycle == CYCLE_STATE) begin
            z1_q <= m1_rdata[15:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_q      <= '0;
            c2_q      <= '0;
            modulus_q <= '0;
            mu_q      <= '0;
            adapt_q   <= 1'b0;
            hold_residual_q <= 1'b0;
        end else if (symbol_q && slot_cycle == CYCLE_CONFIG) begin
            c1_q      <= m1_rdata[31:16];
            c2_q      <= m1_rdata[47:32];
            modulus_q <= m1_rdata[9:8];
            mu_q      <= m1_rdata[7:4];
            adapt_q   <= m1_rdata[3];
            hold_residual_q <= m1_rdata[10];
        end
    end

    // ------------------------------------------------------------------------
    // Level mask
    // ------------------------------------------------------------------------
    // The mask register rotates by two bits every cycle, so the pair that the
    // level step needs is always at the same place and no wide mux is needed.
    // Word 1 is loaded two places low because word 0 has rotated once by then.
    logic [127:0] mask_q;
    logic [127:0] mask_rotated;

    assign mask_rotated = {mask_q[1:0], mask_q[127:2]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_q <= '0;
        end else if (slot_cycle == CYCLE_MASK_LOW) begin
            mask_q <= {mask_rotated[127:64], m1_rdata};
        end else if (slot_cycle == CYCLE_MASK_HIGH) begin
            mask_q <= {mask_rotated[127:126], m1_rdata, mask_rotated[61:0]};
        end else begin
            mask_q <= mask_rotated;
        end
    end

    // ------------------------------------------------------------------------
    // Multiplier
    // ------------------------------------------------------------------------
    // One 16 x 16 multiplier in two steps forms c2*z2 (from the read register),
    // then c1*z1, and at the end the square of the error. The second step adds
    // the rounding constant, the first product, or the error power shifted up
    // six places, so the power update needs no adder of its own.
    logic               multiply_state_q;
    logic               multiply_round_q;
    logic               multiply_accumulate_q;
    logic               multiply_power_q;
    logic signed [15:0] multiplier_a;
    logic signed [15:0] multiplier_b;
    logic signed [24:0] partial_low_q;
    logic signed [23:0] partial_high_q;
    logic signed [37:0] product_addend;
    logic signed [37:0] product_sum;
    logic signed [32:0] product_q;
    logic [11:0]        square_operand_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_state_q      <= 1'b0;
            multiply_round_q      <= 1'b0;
            multiply_accumulate_q <= 1'b0;
            multiply_power_q      <= 1'b0;
        end else begin
            multiply_state_q      <= slot_cycle == CYCLE_STATE - 7'd1;
            multiply_round_q      <= slot_cycle == CYCLE_ROUND - 7'd1;
            multiply_accumulate_q <= slot_cycle == CYCLE_ACCUMULATE - 7'd1;
            multiply_power_q      <= slot_cycle == CYCLE_POWER - 7'd1;
        end
    end

    always_comb begin
        if (multiply_state_q) begin
            multiplier_a = c2_q;
            multiplier_b = m1_rdata[31:16];
        end else if (multiply_round_q) begin
            multiplier_a = c1_q;
            multiplier_b = z1_q;
        end else begin
            multiplier_a = {4'd0, square_operand_q};
            multiplier_b = {4'd0, square_operand_q};
        end
    end

    always_comb begin
        if (multiply_round_q) begin
            product_addend = 38'sd8192;
        end else if (multiply_accumulate_q) begin
            product_addend = 38'(product_q);
        end else if (multiply_power_q) begin
            product_addend = $signed({power_q, 6'd0});
        end else begin
            product_addend = '0;
        end
    end

    assign product_sum = (38'(partial_high_q) <<< 8) + 38'(partial_low_q) + product_addend;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_low_q  <= '0;
            partial_high_q <= '0;
            product_q      <= '0;
        end else begin
            partial_low_q  <= multiplier_a * $signed({1'b0, multiplier_b[7:0]});
            partial_high_q <= multiplier_a * $signed(multiplier_b[15:8]);
            product_q      <= product_sum[32:0];
        end
    end

    // ------------------------------------------------------------------------
    // Precoder inverse
    // ------------------------------------------------------------------------
    logic signed [18:0] prediction_wide;
    logic signed [15:0] prediction;
    logic signed [16:0] symbol_sum;
    logic signed [16:0] symbol;
    logic signed [16:0] v_q;
    logic               negative_q;

    assign prediction_wide = product_q[32:14];

    always_comb begin
        if (prediction_wide > 19'sd32767) begin
            prediction = LINEAR_MAX;
        end else if (prediction_wide < -19'sd32768) begin
            prediction = LINEAR_MIN;
        end else begin
            prediction = prediction_wide[15:0];
        end
    end

    assign symbol_sum = 17'(z_q) + 17'(prediction);

    always_comb begin
        case (modulus_q)
            2'd1:    symbol = 17'($signed(symbol_sum[13:0]));
            2'd2:    symbol = 17'($signed(symbol_sum[14:0]));
            2'd3:    symbol = 17'($signed(symbol_sum[15:0]));
            default: symbol = symbol_sum;
        endcase
    end

    // v_q holds v for one cycle and then |v|, with the sign in negative_q
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v_q        <= '0;
            negative_q <= 1'b0;
        end else if (slot_cycle == CYCLE_SYMBOL) begin
            v_q <= symbol;
        end else if (slot_cycle == CYCLE_MAGNITUDE) begin
            v_q        <= v_q[16] ? -v_q : v_q;
            negative_q <= v_q[16];
        end
    end

    // ------------------------------------------------------------------------
    // Level step
    // ------------------------------------------------------------------------
    logic [5:0]  level_pair;
    logic [5:0]  step_even;
    logic [5:0]  step_odd;
    logic [12:0] scaled_even;
    logic [12:0] scaled_odd;
    logic [12:0] magnitude_q [2];
    logic [1:0]  pair_mask_q;
    logic [1:0]  pair_rank_q;
    logic [1:0]  rank_q;
    logic        any_level_q;
    logic        level_active;

    assign level_pair   = 6'(slot_cycle - CYCLE_LEVEL_FIRST);
    assign level_active = symbol_q && slot_cycle >= CYCLE_LEVEL_FIRST && slot_cycle <= CYCLE_LEVEL_LAST;

    // mag(i) + 33 = (2m + 33) << e
    assign step_even   = {1'b1, level_pair[2:0], 1'b0, 1'b1};
    assign step_odd    = {1'b1, level_pair[2:0], 1'b1, 1'b1};
    assign scaled_even = 13'(step_even) << level_pair[5:3];
    assign scaled_odd  = 13'(step_odd) << level_pair[5:3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_q[0] <= '0;
            magnitude_q[1] <= '0;
            pair_mask_q    <= '0;
            pair_rank_q    <= '0;
        end else begin
            magnitude_q[0] <= scaled_even - 13'd33;
            magnitude_q[1] <= scaled_odd - 13'd33;
            pair_mask_q    <= mask_q[MASK_TAP+1:MASK_TAP];
            pair_rank_q    <= rank_q;
        end
    end

    // Subset rank: set mask bits below the pair, modulo 4
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rank_q      <= '0;
            any_level_q <= 1'b0;
        end else if (slot_start) begin
            rank_q      <= '0;
            any_level_q <= 1'b0;
        end else if (level_active) begin
            rank_q      <= rank_q + 2'(mask_q[MASK_TAP]) + 2'(mask_q[MASK_TAP+1]);
            any_level_q <= any_level_q || mask_q[MASK_TAP] || mask_q[MASK_TAP+1];
        end
    end

    // ------------------------------------------------------------------------
    // Distance step
    // ------------------------------------------------------------------------
    // Each magnitude gives a near level, on the side of v, at |a - mag|, and
    // a far level at a + mag, with a = |v|. Candidates 0 and 1 are the near
    // and far levels of 2s, 2 and 3 those of 2s+1. The two levels of one
    // magnitude never share a subset, so each subset sees at most one early
    // candidate (from 2s) and one late candidate (from 2s+1), and the early
    // one goes first.
    logic signed [17:0] near_difference [2];
    logic signed [17:0] near_reverse [2];
    logic [16:0]        distance_q [4];
    logic [3:0]         below_q;
    logic [1:0]         near_subset_even;
    logic [1:0]         near_subset_odd;
    logic [1:0]         candidate_subset [4];
    logic [1:0]         early_pick_q [4];
    logic [1:0]         late_pick_q [4];

    // +mag(i) is in subset r and -mag(i) in subset 3 - r, the complement
    assign near_subset_even    = pair_rank_q ^ {2{negative_q}};
    assign near_subset_odd     = (pair_rank_q + 2'(pair_mask_q[0])) ^ {2{negative_q}};
    assign candidate_subset[0] = near_subset_even;
    assign candidate_subset[1] = ~near_subset_even;
    assign candidate_subset[2] = near_subset_odd;
    assign candidate_subset[3] = ~near_subset_odd;

    always_comb begin
        for (int m = 0; m < 2; m++) begin
            near_difference[m] = $signed({1'b0, v_q}) - $signed({5'd0, magnitude_q[m]});
            near_reverse[m]    = $signed({5'd0, magnitude_q[m]}) - $signed({1'b0, v_q});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 4; c++) begin
                distance_q[c] <= '0;
            end
            below_q <= '0;
            for (int k = 0; k < 4; k++) begin
                early_pick_q[k] <= '0;
                late_pick_q[k]  <= '0;
            end
        end else begin
            for (int m = 0; m < 2; m++) begin
                distance_q[2*m]   <= near_difference[m][17] ? near_reverse[m][16:0] : near_difference[m][16:0];
                distance_q[2*m+1] <= v_q + 17'(magnitude_q[m]);
                below_q[2*m]      <= negative_q ? near_reverse[m][17] : near_difference[m][17];
                below_q[2*m+1]    <= negative_q;
            end
            for (int k = 0; k < 4; k++) begin
                early_pick_q[k][0] <= pair_mask_q[0] && candidate_subset[0] == 2'(k);
                early_pick_q[k][1] <= pair_mask_q[0] && candidate_subset[1] == 2'(k);
                late_pick_q[k][0]  <= pair_mask_q[1] && candidate_subset[2] == 2'(k);
                late_pick_q[k][1]  <= pair_mask_q[1] && candidate_subset[3] == 2'(k);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Select step
    // ------------------------------------------------------------------------
    logic [5:0]  select_pair;
    logic [7:0]  candidate_code [4];
    logic        select_active;
    logic [16:0] best_distance_q [4];
    logic [3:0]  best_below_q;
    logic [7:0]  best_code_q [4];

    assign select_pair   = 6'(slot_cycle - CYCLE_SELECT_FIRST);
    assign select_active = symbol_q && slot_cycle >= CYCLE_SELECT_FIRST && slot_cycle <= CYCLE_SELECT_LAST;

    assign candidate_code[0] = {negative_q, select_pair, 1'b0};
    assign candidate_code[1] = {!negative_q, select_pair, 1'b0};
    assign candidate_code[2] = {negative_q, select_pair, 1'b1};
    assign candidate_code[3] = {!negative_q, select_pair, 1'b1};

    for (genvar k = 0; k < 4; k++) begin : g_subset
        logic        early_valid;
        logic        late_valid;
        logic [16:0] early_distance;
        logic [16:0] late_distance;
        logic        early_below;
        logic        late_below;
        logic [7:0]  early_code;
        logic [7:0]  late_code;
        logic        early_beats_best;
        logic        late_beats_best;
        logic        late_beats_early;
        logic        take_early;
        logic        take_late;

        assign early_valid    = |early_pick_q[k];
        assign late_valid     = |late_pick_q[k];
        assign early_distance = ({17{early_pick_q[k][0]}} & distance_q[0])
                              | ({17{early_pick_q[k][1]}} & distance_q[1]);
        assign late_distance  = ({17{late_pick_q[k][0]}} & distance_q[2])
                              | ({17{late_pick_q[k][1]}} & distance_q[3]);
        assign early_below    = (early_pick_q[k][0] && below_q[0]) || (early_pick_q[k][1] && below_q[1]);
        assign late_below     = (late_pick_q[k][0] && below_q[2]) || (late_pick_q[k][1] && below_q[3]);
        assign early_code     = early_pick_q[k][0] ? candidate_code[0] : candidate_code[1];
        assign late_code      = late_pick_q[k][0] ? candidate_code[2] : candidate_code[3];

        // Only a strictly smaller distance replaces
        assign early_beats_best = early_valid && early_distance < best_distance_q[k];
        assign late_beats_best  = late_valid && late_distance < best_distance_q[k];
        assign late_beats_early = late_distance < early_distance;
        assign take_late        = late_valid && (early_beats_best ? late_beats_early : late_beats_best);
        assign take_early       = early_beats_best && !take_late;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                best_distance_q[k] <= '0;
                best_below_q[k]    <= 1'b0;
                best_code_q[k]     <= '0;
            end else if (slot_cycle == CYCLE_SEARCH_START) begin
                best_distance_q[k] <= DISTANCE_START;
                best_below_q[k]    <= 1'b0;
                best_code_q[k]     <= '0;
            end else if (select_active && take_late) begin
                best_distance_q[k] <= late_distance;
                best_below_q[k]    <= late_below;
                best_code_q[k]     <= late_code;
            end else if (select_active && take_early) begin
                best_distance_q[k] <= early_distance;
                best_below_q[k]    <= early_below;
                best_code_q[k]     <= early_code;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tentative decision
    // ------------------------------------------------------------------------
    logic [3:0]  nearest;
    logic [3:0]  nearest_q;
    logic [11:0] clamped_distance [4];
    logic [11:0] clamped_nearest;
    logic [11:0] clamped_symbol;
    logic [7:0]  decision_q;
    logic [7:0]  decision_next;

    // Lowest subset with the smallest distance
    assign nearest[0] = !(best_distance_q[1] < best_distance_q[0])
                     && !(best_distance_q[2] < best_distance_q[0])
                     && !(best_distance_q[3] < best_distance_q[0]);
    assign nearest[1] = (best_distance_q[1] < best_distance_q[0])
                     && !(best_distance_q[2] < best_distance_q[1])
                     && !(best_distance_q[3] < best_distance_q[1]);
    assign nearest[2] = (best_distance_q[2] < best_distance_q[0])
                     && (best_distance_q[2] < best_distance_q[1])
                     && !(best_distance_q[3] < best_distance_q[2]);
    assign nearest[3] = (best_distance_q[3] < best_distance_q[0])
                     && (best_distance_q[3] < best_distance_q[1])
                     && (best_distance_q[3] < best_distance_q[2]);

    assign clamped_symbol = (|v_q[16:12]) ? 12'hFFF : v_q[11:0];

    always_comb begin
        clamped_nearest = '0;
        decision_next   = '0;
        for (int k = 0; k < 4; k++) begin
            clamped_distance[k] = (|best_distance_q[k][16:12]) ? 12'hFFF : best_distance_q[k][11:0];
            clamped_nearest     = clamped_nearest | ({12{nearest[k]}} & clamped_distance[k]);
            decision_next       = decision_next | ({8{nearest[k]}} & best_code_q[k]);
        end
    end

    // With an empty mask every subset keeps code 0x00, which is level 0, so
    // the error is v itself: distance |v| on the side of v.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nearest_q        <= '0;
            decision_q       <= '0;
            square_operand_q <= '0;
            for (int k = 0; k < 4; k++) begin
                nearest_code[k] <= '0;
            end
        end else if (symbol_q && slot_cycle == CYCLE_DECIDE) begin
            nearest_q        <= nearest;
            decision_q       <= decision_next;
            square_operand_q <= any_level_q ? clamped_nearest : clamped_symbol;
            for (int k = 0; k < 4; k++) begin
                nearest_code[k] <= best_code_q[k];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Branch metrics
    // ------------------------------------------------------------------------
    // One 8-bit squarer serves the four subsets in cycles 75 to 78
    logic        metric_active_q;
    logic [1:0]  metric_subset_q;
    logic [16:0] metric_distance;
    logic [7:0]  metric_clamped;
    logic [11:0] metric_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_active_q <= 1'b0;
            metric_subset_q <= '0;
        end else if (symbol_q && slot_cycle == CYCLE_DECIDE - 7'd1) begin
            metric_active_q <= 1'b1;
            metric_subset_q <= '0;
        end else if (metric_active_q) begin
            metric_active_q <= metric_subset_q != 2'd3;
            metric_subset_q <= metric_subset_q + 2'd1;
        end
    end

    assign metric_distance = best_distance_q[metric_subset_q];
    assign metric_clamped  = (|metric_distance[16:8]) ? 8'hFF : metric_distance[7:0];
    assign metric_value    = 12'((16'(metric_clamped) * 16'(metric_clamped)) >> 4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                branch_metric[k] <= '0;
            end
        end else if (metric_active_q) begin
            branch_metric[metric_subset_q] <= metric_value;
        end
    end

    // ------------------------------------------------------------------------
    // Error and error power
    // ------------------------------------------------------------------------
    logic [16:0]        nearest_distance;
    logic               nearest_below;
    logic signed [15:0] error_next;
    logic signed [15:0] error_q;

    always_comb begin
        if (!any_level_q) begin
            nearest_distance = v_q;
            nearest_below    = negative_q;
        end else begin
            nearest_distance = '0;
            nearest_below    = 1'b0;
            for (int k = 0; k < 4; k++) begin
                nearest_distance = nearest_distance | ({17{nearest_q[k]}} & best_distance_q[k]);
                nearest_below    = nearest_below || (nearest_q[k] && best_below_q[k]);
            end
        end
    end

    always_comb begin
        if (nearest_below) begin
            error_next = (nearest_distance >= 17'd32768) ? LINEAR_MIN : -$signed(nearest_distance[15:0]);
        end else begin
            error_next = (nearest_distance >= 17'd32767) ? LINEAR_MAX : $signed(nearest_distance[15:0]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_q <= '0;
        end else if (symbol_q && slot_cycle == CYCLE_ERROR) begin
            error_q <= error_next;
        end
    end

    // power_q takes pw - (pw >> 6) at the slot start and adds the scaled
    // square in the multiplier's second step.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_q <= '0;
        end else if (slot_start) begin
            power_q <= error_power - (error_power >> 6);
        end else if (symbol_q && slot_cycle == CYCLE_POWER) begin
            power_q <= product_sum[37:6];
        end
    end

    // ------------------------------------------------------------------------
    // M1 requests
    // ------------------------------------------------------------------------
    // Reads of words 1 to 3 in cycles 1 to 3, the precoder state in cycle 79
    logic       m1_enable_q;
    logic       m1_write_q;
    logic [1:0] m1_word_q;
    logic       work;

    assign work = symbol_q || clear_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m1_enable_q <= 1'b0;
            m1_write_q  <= 1'b0;
            m1_word_q   <= '0;
        end else begin
            m1_enable_q <= start_symbol
                        || (symbol_q && slot_cycle >= 7'd1 && slot_cycle <= 7'd2)
                        || (work && slot_cycle == CYCLE_STATE_WRITE - 7'd1);
            m1_write_q  <= work && slot_cycle == CYCLE_STATE_WRITE - 7'd1;
            m1_word_q   <= (slot_cycle == CYCLE_STATE_WRITE - 7'd1) ? 2'd3 : 2'(slot_cycle + 7'd1);
        end
    end

    // The token reaches only enable and address, for the read in cycle 0
    always_comb begin
        m1_request         = '0;
        m1_request.enable  = start_symbol || m1_enable_q;
        m1_request.write   = m1_write_q;
        m1_request.address = start_symbol ? {token.call, 2'd0} : (m1_enable_q ? {call_q, m1_word_q} : '0);
        if (m1_write_q) begin
            m1_request.data = {32'd0, z1_q, z_q};
            m1_request.mask = {32'd0, 32'hFFFF_FFFF};
        end
    end

    // ------------------------------------------------------------------------
    // H1 requests
    // ------------------------------------------------------------------------
    logic decision_write_q;
    logic status_write_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_write_q <= 1'b0;
            status_write_q   <= 1'b0;
        end else begin
            decision_write_q <= symbol_q && slot_cycle == CYCLE_DECISION_WRITE - 7'd1;
            status_write_q   <= symbol_q && slot_cycle == CYCLE_STATUS_WRITE - 7'd1;
        end
    end

    always_comb begin
        h1_request = '0;
        if (decision_write_q) begin
            h1_request.enable  = 1'b1;
            h1_request.write   = 1'b1;
            h1_request.address = {call_q, sym24_q[4:3]};
            h1_request.data    = {8{decision_q}};
            h1_request.mask    = 64'hFF << {sym24_q[2:0], 3'b000};
        end else if (status_write_q) begin
            h1_request.enable  = 1'b1;
            h1_request.write   = 1'b1;
            h1_request.address = {call_q, 2'd3};
            h1_request.data    = {10'd0, hold_residual_q, adapt_q, mu_q, power_q, error_q};
            h1_request.mask    = '1;
        end
    end

endmodule
