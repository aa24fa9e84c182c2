// ============================================================================
// traceback.sv
// Survivor traceback over 24 symbols
// ============================================================================

module traceback
    import pcmrx_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         slot_start,
    input  logic [6:0]   slot_cycle,
    input  token_t       token,
    input  logic [3:0]   best_state,
    output mem_request_t s_request [6],
    input  logic [63:0]  s_rdata [6],
    output logic [7:0]   decision,
    output logic         busy
);

    // ------------------------------------------------------------------------
    // Slot schedule
    // ------------------------------------------------------------------------
    // Step i reads survivor slot (sym24 - i) mod 24 in cycle 2i and follows
    // its select in cycle 2i + 2.
    localparam logic [6:0] CYCLE_REQUEST_LAST = 7'd46;
    localparam logic [6:0] CYCLE_STEP_FIRST   = 7'd2;
    localparam logic [6:0] CYCLE_STEP_LAST    = 7'd48;
    localparam logic [4:0] SLOT_LAST          = 5'd23;

    // ------------------------------------------------------------------------
    // Token
    // ------------------------------------------------------------------------
    logic       start_symbol;
    logic       symbol_q;
    logic [6:0] call_q;
    logic       busy_q;
    logic       unused_token_bits;

    assign start_symbol      = slot_start && token.valid && !token.clear;
    assign unused_token_bits = ^token.sym32;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_q <= 1'b0;
            call_q   <= '0;
        end else if (slot_start) begin
            symbol_q <= token.valid && !token.clear;
            call_q   <= token.call;
        end
    end

    // A clear token has nothing to trace
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
        end else if (slot_start) begin
            busy_q <= start_symbol;
        end else if (slot_cycle == CYCLE_STEP_LAST) begin
            busy_q <= 1'b0;
        end
    end

    assign busy = slot_start ? start_symbol : busy_q;

    // ------------------------------------------------------------------------
    // Read addresses
    // ------------------------------------------------------------------------
    // The address of the next step does not depend on the state, so it is
    // registered a cycle ahead of its request.
    logic [4:0] slot_q;
    logic [4:0] slot_previous;
    logic       request_q;
    logic [5:0] request_bank_q;
    logic [1:0] request_word_q;
    logic [5:0] data_bank_q;
    logic [5:0] first_bank;
    logic       odd_cycle;

    assign slot_previous = (slot_q == 5'd0) ? SLOT_LAST : slot_q - 5'd1;
    assign first_bank    = 6'd1 << token.sym24[4:2];
    assign odd_cycle     = symbol_q && slot_cycle[0] && slot_cycle < CYCLE_STEP_LAST;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q         <= '0;
            request_q      <= 1'b0;
            request_bank_q <= '0;
            request_word_q <= '0;
            data_bank_q    <= '0;
        end else if (start_symbol) begin
            slot_q         <= token.sym24;
            request_q      <= 1'b0;
            request_bank_q <= first_bank;
            request_word_q <= token.sym24[1:0];
        end else if (odd_cycle) begin
            data_bank_q    <= request_bank_q;
            slot_q         <= slot_previous;
            request_q      <= slot_cycle < CYCLE_REQUEST_LAST;
            request_bank_q <= 6'd1 << slot_previous[4:2];
            request_word_q <= slot_previous[1:0];
        end else begin
            request_q      <= 1'b0;
        end
    end

    always_comb begin
        for (int b = 0; b < 6; b++) begin
            s_request[b]         = '0;
            s_request[b].enable  = (start_symbol && first_bank[b]) || (request_q && request_bank_q[b]);
            s_request[b].address = (start_symbol && first_bank[b]) ? {token.call, token.sym24[1:0]}
                                 : (request_q && request_bank_q[b]) ? {call_q, request_word_q} : '0;
        end
    end

    // ------------------------------------------------------------------------
    // Trace
    // ------------------------------------------------------------------------
    // Select bit t of the survivor word picks the predecessor {bit, t[3:1]},
    // and the branch into t carries subset k({bit, t}).
    localparam logic [4:0] GENERATOR_HIGH = 5'b11101;
    localparam logic [4:0] GENERATOR_LOW  = 5'b10011;

    logic [63:0] survivor;
    logic [15:0] selects;
    logic [3:0]  state_q;
    logic        select;
    logic [4:0]  branch;
    logic [1:0]  subset;
    logic        step;
    logic        unused_survivor_bits;

    always_comb begin
        survivor = '0;
        for (int b = 0; b < 6; b++) begin
            survivor = survivor | ({64{data_bank_q[b]}} & s_rdata[b]);
        end
    end

    assign selects              = survivor[15:0];
    assign select               = selects[state_q];
    assign branch               = {select, state_q};
    assign subset               = {^(branch & GENERATOR_HIGH), ^(branch & (GENERATOR_HIGH ^ GENERATOR_LOW))};
    assign unused_survivor_bits = ^survivor[31:16];
    assign step                 = symbol_q && !slot_cycle[0]
                               && slot_cycle >= CYCLE_STEP_FIRST && slot_cycle <= CYCLE_STEP_LAST;

    // best_state is taken at the slot start, before the ACS moves on
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= '0;
        end else if (start_symbol) begin
            state_q <= best_state;
        end else if (step) begin
            state_q <= {select, state_q[3:1]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision <= '0;
        end else if (step && slot_cycle == CYCLE_STEP_LAST) begin
            decision <= survivor[{1'b1, subset, 3'd0} +: 8];
        end
    end

endmodule
