// ============================================================================
// add_compare_select.sv
// Sixteen-state add-compare-select and survivor write
// ============================================================================

module add_compare_select
    import pcmrx_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         slot_start,
    input  logic [6:0]   slot_cycle,
    input  token_t       token,
    input  logic [11:0]  branch_metric [4],
    input  logic [7:0]   nearest_code [4],
    output mem_request_t m0_request,
    input  logic [63:0]  m0_rdata,
    output mem_request_t s_request [6],
    output logic [3:0]   best_state,
    output logic         busy
);

    // ------------------------------------------------------------------------
    // Slot schedule
    // ------------------------------------------------------------------------
    // M0 word w is read in cycle w and written in cycle 24 + w. State t is
    // added in cycle 5 + t, compared a cycle later and tracked for the best
    // state a cycle after that.
    localparam logic [6:0] CYCLE_LOAD_FIRST     = 7'd2;
    localparam logic [6:0] CYCLE_ADD_FIRST      = 7'd5;
    localparam logic [6:0] CYCLE_ADD_LAST       = 7'd20;
    localparam logic [6:0] CYCLE_COMPARE_FIRST  = 7'd6;
    localparam logic [6:0] CYCLE_COMPARE_LAST   = 7'd21;
    localparam logic [6:0] CYCLE_TRACK_FIRST    = 7'd7;
    localparam logic [6:0] CYCLE_TRACK_LAST     = 7'd22;
    localparam logic [6:0] CYCLE_BEST           = 7'd23;
    localparam logic [6:0] CYCLE_WRITE_FIRST    = 7'd24;
    localparam logic [6:0] CYCLE_WRITE_LAST     = 7'd27;
    localparam logic [6:0] CYCLE_SURVIVOR_WRITE = 7'd25;
    localparam logic [6:0] CYCLE_CLEAR_LAST     = 7'd31;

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
        end else if (slot_cycle == (clear_q ? CYCLE_CLEAR_LAST : CYCLE_WRITE_LAST)) begin
            busy_q <= 1'b0;
        end
    end

    assign busy = slot_start ? (token.valid || token.clear) : busy_q;

    // ------------------------------------------------------------------------
    // Branch subsets
    // ------------------------------------------------------------------------
    // The branch from s into t carries subset k({s[3], t}). Both generators
    // include bit 4, so the branch from the second predecessor carries the
    // first one's subset with its high bit inverted.
    localparam logic [4:0] GENERATOR_HIGH = 5'b11101;
    localparam logic [4:0] GENERATOR_LOW  = 5'b10011;

    function automatic logic [1:0] branch_subset(input logic [4:0] register);
        logic high;
        high = ^(register & GENERATOR_HIGH);
        return {high, high ^ (^(register & GENERATOR_LOW))};
    endfunction

    // ------------------------------------------------------------------------
    // Metrics
    // ------------------------------------------------------------------------
    // metric_q[i] first holds old metric i. States 2j and 2j+1 are the only
    // successors of states j and 8 + j, so once both are added their new
    // metrics take slots j and 8 + j.
    logic [15:0] metric_q [16];
    logic [15:0] result_q;
    logic [3:0]  result_state_q;
    logic        track_active;

    assign track_active = slot_cycle >= CYCLE_TRACK_FIRST && slot_cycle <= CYCLE_TRACK_LAST;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 16; i++) begin
                metric_q[i] <= '0;
            end
        end else begin
            for (int w = 0; w < 4; w++) begin
                if (slot_cycle == CYCLE_LOAD_FIRST + 7'(w)) begin
                    for (int lane = 0; lane < 4; lane++) begin
                        metric_q[4*w + lane] <= m0_rdata[16*lane +: 16];
                    end
                end
            end
            if (track_active) begin
                metric_q[{result_state_q[0], result_state_q[3:1]}] <= result_q;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Add step
    // ------------------------------------------------------------------------
    // branch_metric and nearest_code are read straight from the BMU, which
    // holds them until its cycle 75, long after their last use here.
    logic [3:0]  add_state_q;
    logic [3:0]  add_state_next;
    logic [1:0]  add_subset_q;
    logic [15:0] sum_q [2];
    logic [3:0]  sum_state_q;

    assign add_state_next = add_state_q + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_state_q  <= '0;
            add_subset_q <= '0;
        end else if (slot_start) begin
            add_state_q  <= '0;
            add_subset_q <= '0;
        end else if (slot_cycle >= CYCLE_ADD_FIRST && slot_cycle <= CYCLE_ADD_LAST) begin
            add_state_q  <= add_state_next;
            add_subset_q <= branch_subset({1'b0, add_state_next});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_q[0]    <= '0;
            sum_q[1]    <= '0;
            sum_state_q <= '0;
        end else begin
            sum_q[0]    <= metric_q[{1'b0, add_state_q[3:1]}] + 16'(branch_metric[add_subset_q]);
            sum_q[1]    <= metric_q[{1'b1, add_state_q[3:1]}] + 16'(branch_metric[{~add_subset_q[1], add_subset_q[0]}]);
            sum_state_q <= add_state_q;
        end
    end

    // ------------------------------------------------------------------------
    // Compare step
    // ------------------------------------------------------------------------
    // Metrics wrap, so a is smaller than b when a - b is negative in 16 bits.
    // On a tie the first predecessor wins.
    function automatic logic metric_less(input logic [15:0] a, input logic [15:0] b);
        return $signed(16'(a - b)) < 16'sd0;
    endfunction

    logic        choice;
    logic [15:0] select_q;

    assign choice = metric_less(sum_q[1], sum_q[0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_q       <= '0;
            result_state_q <= '0;
        end else begin
            result_q       <= choice ? sum_q[1] : sum_q[0];
            result_state_q <= sum_state_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_q <= '0;
        end else if (slot_cycle >= CYCLE_COMPARE_FIRST && slot_cycle <= CYCLE_COMPARE_LAST) begin
            select_q[sum_state_q] <= choice;
        end
    end

    // ------------------------------------------------------------------------
    // Best state
    // ------------------------------------------------------------------------
    // States arrive in order, so only a strictly smaller metric replaces
    logic [15:0] best_metric_q;
    logic [3:0]  best_state_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_metric_q <= '0;
            best_state_q  <= '0;
        end else if (slot_cycle == CYCLE_TRACK_FIRST || (track_active && metric_less(result_q, best_metric_q))) begin
            best_metric_q <= result_q;
            best_state_q  <= result_state_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_state <= '0;
        end else if (symbol_q && slot_cycle == CYCLE_BEST) begin
            best_state <= best_state_q;
        end
    end

    // ------------------------------------------------------------------------
    // M0 requests
    // ------------------------------------------------------------------------
    logic       m0_enable_q;
    logic       m0_write_q;
    logic [1:0] m0_word_q;
    logic       work;

    assign work = symbol_q || clear_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m0_enable_q <= 1'b0;
            m0_write_q  <= 1'b0;
            m0_word_q   <= '0;
        end else begin
            m0_enable_q <= start_symbol
                        || (symbol_q && slot_cycle >= 7'd1 && slot_cycle <= 7'd2)
                        || (work && slot_cycle >= CYCLE_WRITE_FIRST - 7'd1 && slot_cycle <= CYCLE_WRITE_LAST - 7'd1);
            m0_write_q  <= work && slot_cycle >= CYCLE_WRITE_FIRST - 7'd1 && slot_cycle <= CYCLE_WRITE_LAST - 7'd1;
            m0_word_q   <= 2'(slot_cycle + 7'd1);
        end
    end

    // The token reaches only enable and address, for the read in cycle 0
    always_comb begin
        m0_request         = '0;
        m0_request.enable  = start_symbol || m0_enable_q;
        m0_request.write   = m0_write_q;
        m0_request.address = start_symbol ? {token.call, 2'd0} : (m0_enable_q ? {call_q, m0_word_q} : '0);
        if (m0_write_q) begin
            m0_request.mask = '1;
            // New metric 4w + l sits in slot 8(l mod 2) + 2w + l/2
            if (symbol_q) begin
                for (int lane = 0; lane < 4; lane++) begin
                    m0_request.data[16*lane +: 16] = metric_q[{lane[0], m0_word_q, lane[1]}];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Survivor requests
    // ------------------------------------------------------------------------
    // A symbol writes slot sym24 (macro sym24 / 4, word sym24 mod 4). A clear
    // writes word w of all six macros in cycle 25 + 2w.
    logic [5:0] survivor_enable_q;
    logic [1:0] survivor_word_q;
    logic       survivor_data_q;
    logic       clear_write;

    assign clear_write = clear_q
                      && slot_cycle >= CYCLE_SURVIVOR_WRITE - 7'd1
                      && slot_cycle <= CYCLE_CLEAR_LAST - 7'd1
                      && !slot_cycle[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            survivor_enable_q <= '0;
            survivor_word_q   <= '0;
            survivor_data_q   <= 1'b0;
        end else if (symbol_q && slot_cycle == CYCLE_SURVIVOR_WRITE - 7'd1) begin
            survivor_enable_q <= 6'd1 << sym24_q[4:2];
            survivor_word_q   <= sym24_q[1:0];
            survivor_data_q   <= 1'b1;
        end else if (clear_write) begin
            survivor_enable_q <= '1;
            survivor_word_q   <= 2'((slot_cycle - (CYCLE_SURVIVOR_WRITE - 7'd1)) >> 1);
            survivor_data_q   <= 1'b0;
        end else begin
            survivor_enable_q <= '0;
            survivor_data_q   <= 1'b0;
        end
    end

    always_comb begin
        for (int b = 0; b < 6; b++) begin
            s_request[b] = '0;
            if (survivor_enable_q[b]) begin
                s_request[b].enable  = 1'b1;
                s_request[b].write   = 1'b1;
                s_request[b].address = {call_q, survivor_word_q};
                s_request[b].mask    = '1;
                if (survivor_data_q) begin
                    s_request[b].data = {nearest_code[3], nearest_code[2], nearest_code[1], nearest_code[0], 16'd0, select_q};
                end
            end
        end
    end

endmodule
