// ============================================================================
// scan_shift_tb.sv
// Shifts data through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS      = 7;
    localparam real PERIOD_NS   = 40.0;
    localparam int  TAIL_CYCLES = 64;

    logic              clk;
    logic              rst_n;
    logic              test_mode;
    logic              scan_en;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;
    wire  [3:0]        tdm_tx;
    wire               ring_sdo;
    wire               alarm;

    pcmrx_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .tdm_bclk  (1'b0),
        .tdm_fsync (1'b0),
        .tdm_rx    (4'b0),
        .tdm_echo  (4'b0),
        .tdm_tx    (tdm_tx),
        .ring_clk  (1'b0),
        .ring_sdi  (1'b0),
        .ring_load (1'b0),
        .ring_sdo  (ring_sdo),
        .alarm     (alarm),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Chain order of the netlist
    // ------------------------------------------------------------------------
    // Lengths, inversions and the Q of every flop by its chain position, as
    // the chain tracer read them from the netlist under test
    `include "scan_chain_order.svh"

    // ------------------------------------------------------------------------
    // Shift clock
    // ------------------------------------------------------------------------
    initial begin
        clk = 1'b0;
        forever begin
            #(PERIOD_NS / 2.0);
            clk = ~clk;
        end
    end

    // ------------------------------------------------------------------------
    // Chain data
    // ------------------------------------------------------------------------
    // Each chain gets its own stream, so swapped chains are told apart. The
    // stream is a single 1, zeros until every chain has shown that marker,
    // then random bits for the longest chain and a tail.
    bit stream [CHAINS][$];
    int length [CHAINS];
    int flop_count;
    int limit;
    int errors;
    int shown;
    int order_errors;
    int order_shown;

    function automatic bit expected_bit(int chain, int cycle);
        return stream[chain][cycle - length[chain]] ^ CHAIN_OUT_INVERTED[chain];
    endfunction

    // Each flop takes its predecessor's bit once between two samples, so
    // the flop at position p holds the bit driven p + 1 cycles earlier.
    task automatic check_positions(int cycle);
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int position = 0; position < CHAIN_LENGTH[chain] && position < cycle; position++) begin
                bit expected;
                expected = stream[chain][cycle - 1 - position] ^ CHAIN_INVERTED[chain][position];
                if (chain_q[chain][position] !== expected) begin
                    order_errors++;
                    if (order_shown < 10) begin
                        $display("scan: chain %0d position %0d cycle %0d holds %b, expected %b",
                                 chain, position, cycle, chain_q[chain][position], expected);
                        order_shown++;
                    end
                end
            end
        end
    endtask

    initial begin
        int cycle;
        int longest;
        int total;
        int shortest;
        int mismatched;
        int seed;
        bit found_all;

        if (!$value$plusargs("flops=%d", flop_count) || flop_count <= 0) begin
            $error("scan: no flop count given (+flops=N)");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        limit  = flop_count + 1;
        errors       = 0;
        shown        = 0;
        order_errors = 0;
        order_shown  = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            length[chain] = 0;

        rst_n     = 1'b1;
        test_mode = 1'b1;
        scan_en   = 1'b1;
        scan_in   = '0;

        // Bits change after the falling edge, so that the falling-edge flops at
        // the head of a chain and the rising-edge ones take a bit one whole
        // cycle after it is driven. A falling-edge flop behind a rising-edge
        // one takes its bit in the same cycle, and its chain counts one short.
        @(posedge clk);
        #(PERIOD_NS * 0.625);

        cycle     = 0;
        found_all = 0;
        longest   = 0;
        while (1) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                bit value;
                if (cycle == 0)
                    value = 1'b1;
                else if (!found_all)
                    value = 1'b0;
                else
                    value = $urandom_range(1, 0);
                stream[chain].push_back(value);
                scan_in[chain] = value;
            end

            // sample in the second half of the cycle, after both edges
            #(PERIOD_NS * 0.25);
            check_positions(cycle);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (length[chain] == 0) begin
                    if (scan_out[chain] === !CHAIN_OUT_INVERTED[chain] && cycle > 0)
                        length[chain] = cycle;
                end else if (scan_out[chain] !== expected_bit(chain, cycle)) begin
                    errors++;
                    if (shown < 10) begin
                        $display("scan: chain %0d cycle %0d scan_out %b, expected %b (bit %0d of the stream)",
                                 chain, cycle, scan_out[chain], expected_bit(chain, cycle), cycle - length[chain]);
                        shown++;
                    end
                end
            end

            if (!found_all) begin
                found_all = 1;
                for (int chain = 0; chain < CHAINS; chain++)
                    if (length[chain] == 0)
                        found_all = 0;
                if (found_all) begin
                    for (int chain = 0; chain < CHAINS; chain++)
                        longest = (length[chain] > longest) ? length[chain] : longest;
                    limit = cycle + longest + TAIL_CYCLES;
                end
            end

            cycle++;
            if (cycle > limit)
                break;
            #(PERIOD_NS * 0.75);
        end

        // verdict
        total      = 0;
        mismatched = 0;
        shortest   = flop_count;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] == 0)
                $display("scan: chain %0d never showed its marker in %0d cycles", chain, flop_count + 1);
            else
                $display("scan: chain %0d shifts through %0d flops, %0d in the netlist's order",
                         chain, length[chain], CHAIN_LENGTH[chain]);
            if (length[chain] != CHAIN_LENGTH[chain])
                mismatched++;
            total += length[chain];
            shortest = (length[chain] < shortest) ? length[chain] : shortest;
        end
        if (!found_all)
            $error("scan: a chain is broken");
        else if (total != flop_count)
            $error("scan: the chains shift through %0d stages, but the netlist holds %0d flip-flops", total, flop_count);
        else if (mismatched > 0)
            $error("scan: %0d chains shift through another number of flops than the netlist stitches", mismatched);
        else if (errors > 0)
            $error("scan: %0d bits came out wrong", errors);
        else if (order_errors > 0)
            $error("scan: %0d flop values out of the netlist's chain order", order_errors);
        else
            $display("scan: PASS, %0d flops in %0d chains of %0d to %0d in the netlist's order, %0d cycles at %.0f ns",
                     total, CHAINS, shortest, longest, cycle, PERIOD_NS);
        $finish;
    end

endmodule
