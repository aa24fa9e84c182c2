// ============================================================================
// scan_shift_tb.sv
// Shifts data through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS      = 7;
    localparam real PERIOD_NS   = 40.0;
    localparam int  TAIL_CYCLES = 64;
    localparam int  FLUSH_EXTRA = 8;

    // Points in the shift cycle, as fractions of the period after the rising edge
    localparam real EARLY_DRIVE = 0.25;
    localparam real RISE_SAMPLE = 0.375;
    localparam real LATE_DRIVE  = 0.625;
    localparam real FALL_SAMPLE = 0.875;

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
    // Chain table from the layout
    // ------------------------------------------------------------------------
    int flop_count;
    int table_flops  [CHAINS];
    int table_groups [CHAINS];

    // ------------------------------------------------------------------------
    // One shift pass
    // ------------------------------------------------------------------------
    // Each chain gets its own stream, so swapped chains are told apart: a
    // single 1, zeros until every chain has shown that marker, then random
    // bits for the longest chain and a tail. scan_out is compared after the
    // rising edge and again after the falling edge, so a falling-edge flop at
    // the tail shows as a bit that changes between the two.
    bit  stream [CHAINS][$];
    int  length [CHAINS];
    int  errors;
    int  shown;
    int  cycles;
    int  longest;
    bit  found_all;

    function automatic bit expected_bit(int chain, int cycle);
        return stream[chain][cycle - length[chain]];
    endfunction

    task automatic check_bit(int chain, int cycle, logic value, string point);
        if (value !== expected_bit(chain, cycle)) begin
            errors++;
            if (shown < 10) begin
                $display("scan: chain %0d cycle %0d scan_out %b after the %s edge, expected %b (bit %0d of the stream)",
                         chain, cycle, value, point, expected_bit(chain, cycle), cycle - length[chain]);
                shown++;
            end
        end
    endtask

    task automatic drive_bits(int cycle);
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
    endtask

    task automatic shift_pass(real drive_point, int flush);
        int limit;
        logic [CHAINS-1:0] after_rise;

        for (int chain = 0; chain < CHAINS; chain++) begin
            stream[chain].delete();
            length[chain] = 0;
        end
        found_all = 0;
        longest   = 0;

        // zeros until the chains hold no earlier data
        scan_in = '0;
        repeat (flush)
            @(posedge clk);
        cycles += flush;

        limit = flop_count + 1;
        for (int cycle = 0; cycle <= limit; cycle++) begin
            @(posedge clk);
            if (drive_point < RISE_SAMPLE) begin
                #(PERIOD_NS * drive_point);
                drive_bits(cycle);
                #(PERIOD_NS * (RISE_SAMPLE - drive_point));
            end else begin
                #(PERIOD_NS * RISE_SAMPLE);
            end
            after_rise = scan_out;
            if (drive_point >= RISE_SAMPLE) begin
                #(PERIOD_NS * (drive_point - RISE_SAMPLE));
                drive_bits(cycle);
                #(PERIOD_NS * (FALL_SAMPLE - drive_point));
            end else begin
                #(PERIOD_NS * (FALL_SAMPLE - RISE_SAMPLE));
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (length[chain] == 0 && cycle > 0 && scan_out[chain] === 1'b1)
                    length[chain] = cycle;
                if (length[chain] > 0) begin
                    check_bit(chain, cycle, after_rise[chain], "rising");
                    check_bit(chain, cycle, scan_out[chain], "falling");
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
            cycles++;
        end
        if (!found_all)
            for (int chain = 0; chain < CHAINS; chain++)
                if (length[chain] == 0)
                    $display("scan: chain %0d never showed its marker in %0d cycles", chain, flop_count + 1);
    endtask

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------
    // The first pass drives each bit after the falling edge and the second
    // after the rising edge. A rising-edge head takes the bit at the next
    // rising edge either way, but a falling-edge head takes an early bit half
    // a cycle sooner, so its chain would come out one cycle shorter in the
    // second pass. Each group of falling-edge flops behind a rising-edge flop
    // takes its bit half a cycle after that flop, so a chain shifts in its
    // flop count less its falling-edge groups.
    int  late_length  [CHAINS];
    int  early_length [CHAINS];
    bit  late_found;

    initial begin
        int seed;
        int total;
        int shortest;
        int table_longest;
        int faults;

        if (!$value$plusargs("flops=%d", flop_count) || flop_count <= 0) begin
            $error("scan: no flop count given (+flops=N)");
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d_flops=%%d", chain), table_flops[chain])
                    || !$value$plusargs($sformatf("chain%0d_groups=%%d", chain), table_groups[chain])) begin
                $error("scan: no chain table for chain %0d (+chain%0d_flops=N +chain%0d_groups=N)", chain, chain, chain);
                $finish;
            end
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        errors = 0;
        shown  = 0;
        cycles = 0;

        rst_n     = 1'b1;
        test_mode = 1'b1;
        scan_en   = 1'b1;

        shift_pass(LATE_DRIVE, 0);
        late_found = found_all;
        late_length = length;
        shift_pass(EARLY_DRIVE, longest + FLUSH_EXTRA);
        early_length = length;

        // verdict
        faults        = 0;
        total         = 0;
        shortest      = flop_count;
        table_longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan: chain %0d holds %0d flops with %0d falling-edge groups, shifts in %0d cycles (late bits) and %0d (early bits)",
                     chain, table_flops[chain], table_groups[chain], late_length[chain], early_length[chain]);
            if (late_length[chain] > 0 && early_length[chain] != late_length[chain]) begin
                $display("scan: chain %0d takes early bits a cycle sooner, so it starts on a falling-edge flop", chain);
                faults++;
            end
            if (late_length[chain] > 0 && late_length[chain] + table_groups[chain] != table_flops[chain]) begin
                $display("scan: chain %0d shifts in %0d cycles, not %0d flops less %0d groups",
                         chain, late_length[chain], table_flops[chain], table_groups[chain]);
                faults++;
            end
            total += table_flops[chain];
            shortest = (table_flops[chain] < shortest) ? table_flops[chain] : shortest;
            table_longest = (table_flops[chain] > table_longest) ? table_flops[chain] : table_longest;
        end
        if (!late_found || !found_all)
            $error("scan: a chain is broken");
        else if (errors > 0)
            $error("scan: %0d bits came out wrong", errors);
        else if (faults > 0)
            $error("scan: %0d chains shift in the wrong number of cycles", faults);
        else if (total != flop_count)
            $error("scan: the chains hold %0d flops, but the netlist holds %0d flip-flops", total, flop_count);
        else
            $display("scan: PASS, %0d flops in %0d chains of %0d to %0d, heads and tails on the rising edge, %0d cycles at %.0f ns",
                     total, CHAINS, shortest, table_longest, cycles, PERIOD_NS);
        $finish;
    end

endmodule
