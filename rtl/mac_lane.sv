// ============================================================================
// mac_lane.sv
// One estimator lane: tap update, filter and accumulator
// ============================================================================

module mac_lane
    import pcmrx_pkg::*;
#(
    parameter int LANE = 0
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                start,
    input  logic signed [13:0]  received,
    input  logic                step_valid,
    input  logic [4:0]          step_group,
    input  logic [2:0]          step_phase,
    input  logic [4:0]          sym32,
    input  logic [4:0]          decision_last,
    input  logic [7:0]          history [57],
    input  logic signed [15:0]  error,
    input  logic [3:0]          mu,
    input  logic                adapt,
    input  logic                hold_residual,
    input  logic [63:0]         t_rdata [4],
    output logic [59:0]         tap_word,
    output logic signed [39:0]  accumulator
);

    localparam int WORDS = (16 - LANE + LANES - 1) / LANES;

    localparam logic [1:0] OPERAND_ERROR  = 2'd0;
    localparam logic [1:0] OPERAND_LOW    = 2'd1;
    localparam logic [1:0] OPERAND_MIDDLE = 2'd2;
    localparam logic [1:0] OPERAND_HIGH   = 2'd3;

    localparam logic [1:0] SOURCE_ECHO     = 2'd0;
    localparam logic [1:0] SOURCE_HISTORY  = 2'd1;
    localparam logic [1:0] SOURCE_DECISION = 2'd2;

    localparam logic [5:0] ENTRY_ECHO = 6'd56;

    // Sequence decode
    logic        slot_update;
    logic        slot_filter;
    logic [1:0]  slot_operand;
    logic [3:0]  slot_word;
    logic [1:0]  slot_tap;
    logic [5:0]  tap_index;
    logic [5:0]  sample_index;
    logic [1:0]  slot_source;
    logic [4:0]  slot_offset;

    // Sample pipeline
    logic        index_update;
    logic        index_filter;
    logic [1:0]  index_operand;
    logic [1:0]  index_source;
    logic [4:0]  index_offset;
    logic [5:0]  decision_difference;
    logic [4:0]  decision_slot;
    logic [5:0]  entry;
    logic        entry_update;
    logic        entry_filter;
    logic [1:0]  entry_operand;
    logic [5:0]  entry_index;
    logic        code_update;
    logic        code_filter;
    logic [1:0]  code_operand;
    logic [7:0]  code;
    logic signed [13:0] code_value;
    logic signed [19:0] operand;

    // Multiplier and its tags
    logic        issue_update;
    logic        issue_filter;
    logic signed [19:0] operand_a;
    logic signed [15:0] operand_b;
    logic signed [35:0] product;
    logic        stage1_update;
    logic        stage1_filter;
    logic        product_update;
    logic        product_filter;

    // Tap update
    logic signed [21:0] correction;
    logic        correction_valid;
    logic [59:0] old_taps;
    logic        load_taps;
    logic [1:0]  load_bank;
    logic signed [22:0] tap_sum;
    logic signed [21:0] tap_rounded;
    logic signed [19:0] tap_saturated;
    logic signed [19:0] tap_next;
    logic        correction_residual;
    logic        tap_adapt;

    // ------------------------------------------------------------------------
    // Sequence decode
    // ------------------------------------------------------------------------
    // A step names the multiply that issues four cycles later. Each group of
    // six steps updates the three taps of word g and then filters with word
    // g - 1. The filter of the last word moves into the update slots of group
    // WORDS, which saves three cycles.
    always_comb begin
        slot_update  = 1'b0;
        slot_filter  = 1'b0;
        slot_operand = OPERAND_ERROR;
        slot_word    = '0;
        slot_tap     = '0;
        if (step_valid) begin
            if (step_phase < 3'd3 && int'(step_group) < WORDS) begin
                slot_update = 1'b1;
                slot_word   = step_group[3:0];
                slot_tap    = step_phase[1:0];
            end else if (step_phase >= 3'd3 && step_group != 5'd0 && int'(step_group) < WORDS) begin
                slot_filter  = 1'b1;
                slot_word    = 4'(step_group - 5'd1);
                slot_tap     = 2'(step_phase - 3'd3);
                slot_operand = (slot_tap == 2'd0) ? OPERAND_LOW : OPERAND_MIDDLE;
            end else if (step_phase < 3'd3 && int'(step_group) == WORDS) begin
                slot_filter  = 1'b1;
                slot_word    = 4'(WORDS - 1);
                slot_tap     = step_phase[1:0];
                slot_operand = (slot_tap == 2'd2) ? OPERAND_HIGH : OPERAND_MIDDLE;
            end
        end
    end

    // Sample of each tap: the filter of echo tap j takes sample j and its
    // update sample j + 1, where sample 0 is the new echo code and sample i
    // is H0 slot p - i. Residual taps read one sample further on, into the
    // decisions.
    always_comb begin
        tap_index    = 6'(3 * (LANE + LANES * int'(slot_word)) + int'(slot_tap));
        sample_index = tap_index + {5'd0, tap_index >= 6'd32} + {5'd0, slot_update};
        if (sample_index == 6'd0) begin
            slot_source = SOURCE_ECHO;
            slot_offset = '0;
        end else if (sample_index <= 6'd32) begin
            slot_source = SOURCE_HISTORY;
            slot_offset = sample_index[4:0];
        end else begin
            slot_source = SOURCE_DECISION;
            slot_offset = 5'(sample_index - 6'd33);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_update  <= 1'b0;
            index_filter  <= 1'b0;
            index_operand <= '0;
            index_source  <= '0;
            index_offset  <= '0;
        end else begin
            index_update  <= slot_update;
            index_filter  <= slot_filter;
            index_operand <= slot_operand;
            index_source  <= slot_source;
            index_offset  <= slot_offset;
        end
    end

    // ------------------------------------------------------------------------
    // History entry
    // ------------------------------------------------------------------------
    // Entries 0 to 31 are the H0 slots, 32 to 55 the decision slots and 56
    // the new echo code.
    assign decision_difference = {1'b0, decision_last} - {1'b0, index_offset};
    assign decision_slot       = decision_difference[5] ? 5'(decision_difference + 6'd24)
                                                        : decision_difference[4:0];

    always_comb begin
        case (index_source)
            SOURCE_HISTORY:  entry = {1'b0, sym32 - index_offset};
            SOURCE_DECISION: entry = {1'b1, decision_slot};
            default:         entry = ENTRY_ECHO;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_update  <= 1'b0;
            entry_filter  <= 1'b0;
            entry_operand <= '0;
            entry_index   <= '0;
        end else begin
            entry_update  <= index_update;
            entry_filter  <= index_filter;
            entry_operand <= index_operand;
            entry_index   <= entry;
        end
    end

    // ------------------------------------------------------------------------
    // Code select
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_update  <= 1'b0;
            code_filter  <= 1'b0;
            code_operand <= '0;
            code         <= '0;
        end else begin
            code_update  <= entry_update;
            code_filter  <= entry_filter;
            code_operand <= entry_operand;
            code         <= (entry_index <= ENTRY_ECHO) ? history[entry_index] : '0;
        end
    end

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------
    // The write-back word shifts by one tap at every update, so a filter
    // takes its updated tap from the position where it stands in that cycle.
    code_to_linear u_code_to_linear (
        .code   (code),
        .linear (code_value)
    );

    always_comb begin
        case (code_operand)
            OPERAND_LOW:    operand = $signed(tap_word[19:0]);
            OPERAND_MIDDLE: operand = $signed(tap_word[39:20]);
            OPERAND_HIGH:   operand = $signed(tap_word[59:40]);
            default:        operand = 20'(error);
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_update <= 1'b0;
            issue_filter <= 1'b0;
            operand_a    <= '0;
            operand_b    <= '0;
        end else begin
            issue_update <= code_update;
            issue_filter <= code_filter;
            if (code_update || code_filter) begin
                operand_a <= operand;
                operand_b <= 16'(code_value);
            end else begin
                operand_a <= '0;
                operand_b <= '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Multiplier
    // ------------------------------------------------------------------------
    signed_multiplier #(
        .A_WIDTH (20),
        .B_WIDTH (16)
    ) u_multiplier (
        .clk     (clk),
        .rst_n   (rst_n),
        .a       (operand_a),
        .b       (operand_b),
        .product (product)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_update  <= 1'b0;
            stage1_filter  <= 1'b0;
            product_update <= 1'b0;
            product_filter <= 1'b0;
        end else begin
            stage1_update  <= issue_update;
            stage1_filter  <= issue_filter;
            product_update <= stage1_update;
            product_filter <= stage1_filter;
        end
    end

    // ------------------------------------------------------------------------
    // Tap update
    // ------------------------------------------------------------------------
    // The correction is the product shifted by s - 1 = 7 + mu. The last
    // rounding step joins the tap add: tap + ((c + 1) >>> 1) equals
    // ({tap, 1} + c) >>> 1.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            correction       <= '0;
            correction_valid <= 1'b0;
        end else begin
            correction       <= $signed(product[28:7]) >>> mu;
            correction_valid <= product_update;
        end
    end

    assign tap_sum       = 23'($signed({old_taps[19:0], 1'b1})) + 23'(correction);
    assign tap_rounded   = 22'(tap_sum >>> 1);
    assign tap_saturated = (tap_rounded > 22'sd524287)  ? 20'sd524287
                         : (tap_rounded < -22'sd524288) ? -20'sd524288
                         : 20'(tap_rounded);
    // Residual taps hold while hold_residual is set. The correction of tap k
    // of the lane's word g arrives seven cycles after the step that names its
    // multiply, in phase k + 1 of group g + 1, and in no other step.
    // RESIDUAL_STEP is the step of the lane's first residual correction (tap
    // 32 or the first tap after it), taken back to phase 0 of its group where
    // that correction is the group's first: every correction from that step
    // on belongs to a residual tap, and none before it does.
    localparam int         RESIDUAL_WORD = (30 - 3 * LANE + 3 * LANES - 1) / (3 * LANES);
    localparam int         RESIDUAL_TAP  = 32 - 3 * (LANE + LANES * RESIDUAL_WORD);
    localparam logic [7:0] RESIDUAL_STEP = {5'(RESIDUAL_WORD + 1),
                                            3'((RESIDUAL_TAP > 0) ? RESIDUAL_TAP + 1 : 0)};

    assign correction_residual = {step_group, step_phase} >= RESIDUAL_STEP;
    assign tap_adapt           = adapt && !(hold_residual && correction_residual);
    assign tap_next            = tap_adapt ? tap_saturated : $signed(old_taps[19:0]);

    // The step that the decode reads: out of reset, a correction arrives only
    // in phases 1 to 3 of groups 1 to WORDS. Unknown values before the first
    // reset are not out of reset.
    always @(posedge clk) begin
        if (rst_n && (^{correction_valid, step_valid, step_phase, step_group}) !== 1'bx) begin
            assert (!correction_valid || (step_valid && step_phase >= 3'd1 && step_phase <= 3'd3
                                          && step_group >= 5'd1 && int'(step_group) <= WORDS));
        end
    end

    // Read data of word g - 1 arrives in phase 0 of group g
    assign load_taps = step_valid && step_phase == 3'd0 && step_group != 5'd0 && int'(step_group) <= WORDS;
    assign load_bank = 2'(LANE + LANES * (int'(step_group) - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            old_taps <= '0;
            tap_word <= '0;
        end else begin
            if (load_taps) begin
                old_taps <= t_rdata[load_bank][59:0];
            end else if (correction_valid) begin
                old_taps <= {20'd0, old_taps[59:20]};
            end
            if (correction_valid) begin
                tap_word <= {tap_next, tap_word[59:20]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------------
    // Lane 0 starts from lin(a) * 2^16 + 2^15 - 1 and every lane subtracts its
    // products. The sum of the lanes, shifted down by 16, is then
    // lin(a) - ((acc + 2^15) >>> 16) before saturation, with no further adder.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
        end else if (start) begin
            accumulator <= (LANE == 0) ? $signed({{10{received[13]}}, received, 16'h7fff}) : '0;
        end else if (product_filter) begin
            accumulator <= accumulator - 40'(product);
        end
    end

endmodule
