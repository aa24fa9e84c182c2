// ============================================================================
// pcmrx_tb.sv
// Self-checking top-level testbench of PCMRX
// ============================================================================

`timescale 1ns/1ps

module pcmrx_tb;

    import pcmrx_tb_pkg::*;

    logic       clk;
    logic       rst_n;
    logic       ring_clk;
    logic       test_mode;
    logic       scan_en;
    logic [6:0] scan_in;
    wire        tdm_bclk;
    wire        tdm_fsync;
    wire  [3:0] tdm_rx;
    wire  [3:0] tdm_echo;
    wire  [3:0] tdm_tx;
    wire        ring_sdi;
    wire        ring_load;
    wire        ring_sdo;
    wire        alarm;
    wire  [6:0] scan_out;

    // ------------------------------------------------------------------------
    // Chip and bench modules
    // ------------------------------------------------------------------------
    pcmrx_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .tdm_bclk  (tdm_bclk),
        .tdm_fsync (tdm_fsync),
        .tdm_rx    (tdm_rx),
        .tdm_echo  (tdm_echo),
        .tdm_tx    (tdm_tx),
        .ring_clk  (ring_clk),
        .ring_sdi  (ring_sdi),
        .ring_load (ring_load),
        .ring_sdo  (ring_sdo),
        .alarm     (alarm),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    tdm_highway u_highway (
        .tdm_bclk  (tdm_bclk),
        .tdm_fsync (tdm_fsync),
        .tdm_rx    (tdm_rx),
        .tdm_echo  (tdm_echo),
        .tdm_tx    (tdm_tx)
    );

    ring_host u_ring (
        .ring_clk  (ring_clk),
        .ring_sdo  (ring_sdo),
        .ring_sdi  (ring_sdi),
        .ring_load (ring_load)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    real clk_period      = CLK_PERIOD_NS;
    real clk_scale       = 1.0;
    bit  clock_from_ring = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = CLK_PERIOD_NS;
        clk = 1'b0;
        forever begin
            #(clk_period * clk_scale / 2.0);
            if (!clock_from_ring)
                clk = ~clk;
        end
    end

    // In test mode the ring runs on clk, so clk then follows the ring clock
    // and the ring host keeps its own timing.
    always @(ring_clk) begin
        if (clock_from_ring)
            clk = ring_clk;
    end

    // The ring clock starts off the core clock's phase, since the two are unrelated
    initial begin
        ring_clk = 1'b0;
        #(37.0);
        forever begin
            #(RING_PERIOD_NS / 2.0);
            ring_clk = ~ring_clk;
        end
    end

    // ------------------------------------------------------------------------
    // Errors, alarm level and watchdog
    // ------------------------------------------------------------------------
    int      errors      = 0;
    bit      finished    = 1'b0;
    bit      alarm_known = 1'b0;
    bit      alarm_quiet = 1'b0;
    realtime watchdog_ns = 20_000_000.0;
    string   test_name   = "workload";

    function automatic void fail(input string text);
        errors++;
        if (errors <= 40)
            $display("ERROR %s %s: %s", time_text(), test_name, text);
    endfunction

    always @(alarm or alarm_known or alarm_quiet) begin
        if (alarm_known && $isunknown(alarm))
            fail($sformatf("alarm is %b after reset", alarm));
        else if (alarm_quiet && alarm !== 1'b0)
            fail("alarm is high while no cause should be set");
    end

    // ------------------------------------------------------------------------
    // Macro probes
    // ------------------------------------------------------------------------
    // The probes are bound by tb/probe_binds.sv, which only the runs with
    // +probes compile in, because they look past the chip's ports.
    int    fault_macro  = -1;
    bit    macro_checks = 1'b0;
    bit    probes_on    = 1'b0;
    bit    timed        = 1'b0;
    int    probe_count [2][MACROS];

    localparam string PROBE_KINDS [2] = '{"macro", "read clock gate"};

    function automatic void register_probe(input int kind, input int index, input string path);
        if (index < 0) begin
            fail({"no macro name in probe path ", path});
            return;
        end
        probe_count[kind][index]++;
    endfunction

    // Each macro must carry exactly one probe of each kind, or its checks would not run
    function automatic void check_probes();
        foreach (probe_count[k, m])
            if (probe_count[k][m] != 1)
                fail($sformatf("macro %s has %0d %s probes, expected 1", MACRO_NAMES[m], probe_count[k][m],
                               PROBE_KINDS[k]));
    endfunction

    // Accesses of the current cycle, reported in its middle by the probes
    bit          functional_write [MACROS];
    bit          functional_read  [MACROS];
    logic [6:0]  access_call      [MACROS];
    logic        any_read         [MACROS];
    logic        read_gate        [MACROS];
    logic        read_before      [MACROS];
    bit          read_known       [MACROS];
    int          survivor_reads   [CALLS];

    // H1 writes that a run waits for: a decision write seen in the middle of
    // a cycle, and the status write of the same call seen at the start of the
    // next. The last word 3 written for each call is what H1 holds.
    bit          watch_h1 = 1'b0;
    int          watch_call;
    bit          watch_decision;
    bit          watch_status;
    logic [63:0] watch_data;
    logic [63:0] status_written [CALLS];
    bit          status_known   [CALLS];

    function automatic void macro_cycle(input int index, input logic functional, input logic write_enable,
                                        input logic read_enable, input logic [8:0] address, input logic [63:0] data,
                                        input logic read);
        functional_write[index] = (functional && write_enable) === 1'b1;
        functional_read[index]  = (functional && read_enable && !write_enable) === 1'b1;
        access_call[index]      = address[8:2];
        any_read[index]         = read;
        if (index == MACRO_H1 && functional_write[index]) begin
            if (address[1:0] == 2'd3) begin
                status_written[address[8:2]] = data;
                status_known[address[8:2]]   = 1'b1;
            end else if (watch_h1 && !watch_decision) begin
                watch_call     = int'(address[8:2]);
                watch_decision = 1'b1;
            end
        end
    endfunction

    function automatic void h1_cycle_start(input logic enable, input logic write_enable, input logic [8:0] address,
                                           input logic [63:0] data);
        watch_status = (enable && write_enable) === 1'b1 && int'(address[8:2]) == watch_call
                    && address[1:0] == 2'd3;
        watch_data   = data;
    endfunction

    function automatic void read_gate_cycle(input int index, input logic gate);
        read_gate[index] = gate;
    endfunction

    // The read register's clock gate opens in the cycle after a read and
    // only then. A reset may cut a read, so the check starts afresh.
    always @(negedge rst_n)
        foreach (read_known[m])
            read_known[m] = 1'b0;

    // The traceback reads the survivor macros only in the slot after the ACS
    // wrote a symbol's survivor word (one macro), 24 times. A clear writes
    // all six macros at once and is never traced.
    always @(posedge clk) begin
        if (macro_checks) begin
            int writes;
            int written_call;
            foreach (read_gate[m]) begin
                if (read_known[m] && read_gate[m] !== read_before[m])
                    fail($sformatf("%s read register clock enable is %b, expected %b after %s",
                                   MACRO_NAMES[m], read_gate[m], read_before[m],
                                   read_before[m] ? "a read" : "a cycle without a read"));
                read_before[m] = any_read[m];
                read_known[m]  = !$isunknown(any_read[m]);
            end

            writes = 0;
            for (int m = MACRO_S0; m <= MACRO_S5; m++) begin
                if (functional_write[m]) begin
                    writes++;
                    written_call = int'(access_call[m]);
                end
            end
            if (writes == 1)
                survivor_reads[written_call] = TRACEBACK_READS;
            else if (writes == MACRO_S5 - MACRO_S0 + 1)
                survivor_reads[written_call] = 0;
            else if (writes != 0)
                fail($sformatf("survivor words written on %0d macros in one cycle", writes));

            for (int m = MACRO_S0; m <= MACRO_S5; m++) begin
                if (functional_read[m]) begin
                    if (survivor_reads[access_call[m]] == 0)
                        fail($sformatf("%s read for call %0d without a symbol to trace", MACRO_NAMES[m],
                                       access_call[m]));
                    else
                        survivor_reads[access_call[m]]--;
                end
            end
        end
        foreach (functional_write[m]) begin
            functional_write[m] = 1'b0;
            functional_read[m]  = 1'b0;
        end
    end

    task automatic finish();
        int total;
        if (finished)
            return;
        finished = 1'b1;
        total    = errors + u_ring.errors + u_highway.errors;
        $display("NOTE %s %s: %0d ring commands, %0d highway bytes checked, %0d errors",
                 time_text(), test_name, u_ring.commands, u_highway.bytes_checked, total);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in run %s", total, test_name);
        $finish;
    endtask

    initial begin
        #(1.0);
        while ($realtime < watchdog_ns)
            #(10_000.0);
        fail($sformatf("watchdog: run not finished after %0.1f us", watchdog_ns / 1000.0));
        finish();
    end

    // ------------------------------------------------------------------------
    // Common steps
    // ------------------------------------------------------------------------
    // Traffic before a reset, and the vector frames checked after a restart:
    // data bytes start at frame 25, so frame 27 shows three of them. Frames 1
    // to 24 all carry the idle byte, so a restart that only has to come up
    // cleanly is followed to frame 2, the first after a symbol.
    localparam int RESET_FRAME      = 2;
    localparam int RESTART_FRAMES   = 28;
    localparam int SHORT_RESTART    = 3;

    // A transfer takes 65 ring periods. A broadcast in traffic gets one host
    // cycle a slot, so its 128 words are written within 128 slots of 117
    // cycles (124.8 us). The next command is loaded a transfer after this
    // wait, 136.5 us after the broadcast.
    localparam int TRANSFER_PERIODS  = 65;
    localparam int BROADCAST_PERIODS = 1300;

    localparam int          SAMPLE_CALLS      [3] = '{0, 77, 127};
    localparam logic [3:0]  UNKNOWN_OPS       [3] = '{4'd5, 4'd7, 4'd15};
    localparam logic [11:0] UNKNOWN_ADDRESSES [8] = '{12'h00A, 12'h00F, 12'h018, 12'h023,
                                                     12'h02F, 12'h032, 12'h100, 12'hFFF};
    localparam int          BACKGROUND_WORDS  [6] = '{0, 1, 258, 301, 510, 511};

    function automatic void note(input string text);
        $display("NOTE %s %s at frame %0d bit %0d", time_text(), text, u_highway.frame, u_highway.bit_index);
    endfunction

    task automatic check_level(input string name, input logic actual, input logic expected);
        if (actual !== expected)
            fail($sformatf("%s is %b, expected %b", name, actual, expected));
    endtask

    // Return when a command started now has its load edge within 50 ns of the
    // start of the given bit period. A transfer takes 65 ring periods after
    // the first rising edge, which comes up to one period after the call.
    task automatic load_at(input int frame, input int bit_in_frame);
        longint target;
        target = longint'(frame) * FRAME_BITS + bit_in_frame;
        u_highway.wait_bit(target - 15);
        #(15.0 * BCLK_PERIOD_NS - 65.5 * RING_PERIOD_NS);
    endtask

    // Change the checks of some timeslots at a later frame start
    task automatic schedule_modes(input int frame, input int first, input int last, input expect_mode_t new_mode);
        fork
            begin
                u_highway.wait_frame(frame);
                u_highway.set_modes(first, last, new_mode);
            end
        join_none
    endtask

    task automatic power_on();
        rst_n = 1'b0;
        u_ring.forget();
        #(1000.0);
        u_ring.idle(1);
        rst_n = 1'b1;
        u_ring.idle(3);
        // With +timed the macro clocks rise 2 to 3.5 ns after the clk edge
        // and their pins later still, so the pin checks, which sample at the
        // falling edge, stay off. The probes still register and plant the
        // fault.
        if (probes_on) begin
            check_probes();
            macro_checks = !timed;
        end
        alarm_known             = 1'b1;
        u_highway.check_unknown = 1'b1;
        u_highway.start(16, 1'b1);
    endtask

    // M1 broadcast of the case's configuration, with the given idle byte
    task automatic configure(input logic [7:0] idle);
        logic [63:0] word;
        for (int w = 0; w < 3; w++)
            u_ring.memory_write(SPACE_BROADCAST, 0, w, u_highway.config_word(w), ST_OK);
        word = u_highway.config_word(3);
        u_ring.memory_write(SPACE_BROADCAST, 0, 3, {idle, word[55:0]}, ST_OK);
        u_highway.call_idle = idle;
    endtask

    // Words 0 to 2 of M1 belong to the host alone, so they read back alike
    // with the highways stopped or running.
    task automatic check_configuration();
        foreach (SAMPLE_CALLS[i])
            for (int w = 0; w < 3; w++)
                u_ring.check_memory(SPACE_M1, SAMPLE_CALLS[i], w, u_highway.config_word(w), '1);
    endtask

    task automatic enable_all();
        for (int r = 0; r < 4; r++)
            u_ring.write(REG_CALL_ENABLE + 12'(r), '1);
    endtask

    task automatic check_enable(input logic [31:0] value);
        for (int r = 0; r < 4; r++)
            u_ring.check_read(REG_CALL_ENABLE + 12'(r), value);
    endtask

    task automatic check_active(input logic [31:0] value);
        for (int r = 0; r < 4; r++)
            u_ring.check_read(REG_CALL_ACTIVE + 12'(r), value);
    endtask

    // ------------------------------------------------------------------------
    // Precoder inverse and level search on chosen settings
    // ------------------------------------------------------------------------
    // The calls of one timeslot take the case's octets with adaptation off,
    // moduli 0 to 3 on highways 0 to 3 and their own coefficients and masks.
    // Their taps stay zero, so z is lin(a), and v, the tentative decision, the
    // error and the error power follow from the octets alone. Highway 0 has
    // no permitted level, so its error is v. The other masks hold adjacent
    // pairs whose lower index has an odd rank, which puts both levels of a
    // pair step into one subset.
    localparam int     PRECODER_TIMESLOT = 10;
    localparam longint PRECODER_C1 [4]   = '{32767, -6554, 16384, 32767};
    localparam longint PRECODER_C2 [4]   = '{-32768, 3277, -8192, -32768};
    localparam int     PAIR_OFFSET [4]   = '{0, 8, 4, 2};

    bit precoder_calls = 1'b0;

    function automatic logic [127:0] precoder_mask(input int highway);
        logic [127:0] mask;
        mask = '0;
        if (highway == 0)
            return mask;
        mask[PAIR_OFFSET[highway] % 4 == 0 ? 0 : 1] = 1'b1;
        for (int i = PAIR_OFFSET[highway]; i + 1 < 128; i += 8) begin
            mask[i]     = 1'b1;
            mask[i + 1] = 1'b1;
        end
        return mask;
    endfunction

    function automatic logic [63:0] precoder_setting(input int highway);
        return {16'd0, 16'(PRECODER_C2[highway]), 16'(PRECODER_C1[highway]), 6'd0, 2'(highway), 4'd0, 1'b0, 3'd6};
    endfunction

    task automatic configure_precoder_calls();
        for (int h = 0; h < 4; h++) begin
            logic [127:0] mask;
            mask = precoder_mask(h);
            u_ring.memory_write(SPACE_M1, 4 * PRECODER_TIMESLOT + h, 0, mask[63:0], ST_OK);
            u_ring.memory_write(SPACE_M1, 4 * PRECODER_TIMESLOT + h, 1, mask[127:64], ST_OK);
            u_ring.memory_write(SPACE_M1, 4 * PRECODER_TIMESLOT + h, 2, precoder_setting(h), ST_OK);
        end
    endtask

    // Nearest permitted level of each subset, visited in index order with the
    // positive level first, and the lowest subset of the smallest distance
    function automatic logic [7:0] nearest_level(input logic [127:0] mask, input longint v);
        longint     distance [4];
        logic [7:0] code [4];
        int         rank;
        int         best;
        for (int k = 0; k < 4; k++) begin
            distance[k] = (longint'(1) << 17) - 1;
            code[k]     = 8'h00;
        end
        rank = 0;
        for (int i = 0; i < 128; i++) begin
            longint magnitude;
            longint gap;
            int     positive;
            int     negative;
            if (!mask[i])
                continue;
            magnitude = code_value({1'b0, 7'(i)});
            positive  = rank % 4;
            negative  = 3 - rank % 4;
            gap       = (v > magnitude) ? v - magnitude : magnitude - v;
            if (gap < distance[positive]) begin
                distance[positive] = gap;
                code[positive]     = {1'b0, 7'(i)};
            end
            gap = (v > -magnitude) ? v + magnitude : -magnitude - v;
            if (gap < distance[negative]) begin
                distance[negative] = gap;
                code[negative]     = {1'b1, 7'(i)};
            end
            rank++;
        end
        best = 0;
        for (int k = 1; k < 4; k++)
            if (distance[k] < distance[best])
                best = k;
        return code[best];
    endfunction

    // H1 word 3 and z of each call after each symbol, from its clear on.
    // Symbol n takes the samples of vector frame n + 1.
    logic [63:0] precoder_status [4][MAX_FRAMES];
    logic [15:0] precoder_z      [4][MAX_FRAMES];

    function automatic void compute_precoder_calls(input int symbols);
        for (int h = 0; h < 4; h++) begin
            logic [127:0] mask;
            longint       z;
            longint       z1;
            longint       z2;
            longint       prediction;
            longint       v;
            longint       error;
            longint       magnitude;
            logic [31:0]  power;
            mask  = precoder_mask(h);
            z1    = 0;
            z2    = 0;
            power = '0;
            for (int n = 0; n < symbols; n++) begin
                z          = code_value(~u_highway.octet(n + 1, PRECODER_TIMESLOT, 0, h));
                prediction = saturate((PRECODER_C1[h] * z1 + PRECODER_C2[h] * z2 + 8192) >>> 14, 16);
                v          = z + prediction;
                if (h != 0)
                    v = sign_extend(v, 13 + h);
                error      = saturate(v - code_value(nearest_level(mask, v)), 16);
                magnitude  = (error < 0) ? -error : error;
                if (magnitude > 4095)
                    magnitude = 4095;
                power      = power - (power >> 6) + 32'((magnitude * magnitude) >> 6);
                z2         = z1;
                z1         = z;
                precoder_status[h][n] = {11'd0, 1'b0, 4'd0, power, 16'(error)};
                precoder_z[h][n]      = 16'(z);
            end
        end
    endfunction

    // The packer state is known while it still counts its start releases
    task automatic check_precoder_call(input int highway, input int symbols, input bit state);
        logic [63:0] expected;
        logic [63:0] compared;
        u_ring.check_memory(SPACE_H1, 4 * PRECODER_TIMESLOT + highway, 3, precoder_status[highway][symbols - 1], '1);
        if (state) begin
            expected = {u_highway.call_idle, 8'd0, 5'(symbols), 1'b0, 3'd0, 7'd0,
                        precoder_z[highway][symbols - 2], precoder_z[highway][symbols - 1]};
            compared = (symbols <= 23) ? '1 : 64'hFF00_0000_FFFF_FFFF;
            u_ring.check_memory(SPACE_M1, 4 * PRECODER_TIMESLOT + highway, 3, expected, compared);
        end
    endtask

    // Every call's status after each frame, and one call's precoder and
    // packer state, read while the words stand between two symbols
    task automatic check_precoder_calls(input int last_frame);
        compute_precoder_calls(last_frame);
        for (int f = 2; f <= last_frame; f++) begin
            load_at(f, (PRECODER_TIMESLOT + 3) * 8 + 4);
            for (int h = 0; h < 4; h++)
                check_precoder_call(h, f, h == f % 4);
        end
        u_ring.flush();
    endtask

    task automatic check_setup();
        u_ring.check_read(REG_ID, CHIP_ID);
        check_configuration();
        check_enable('1);
    endtask

    // Reset, configuration and enables with the highways stopped before
    // frame 0, then traffic from frame 0 with every call checked. The setup
    // is read back in frames 0 and 1, which no command needs otherwise,
    // unless setup_reads_first asks for it before frame 0.
    bit setup_reads_first = 1'b0;

    bit hold_calls = 1'b0;

    task automatic start_case(input string name, input bit other_idle, output int frames, output bit ok);
        logic [7:0] idle;
        u_highway.load_case(name, ok);
        if (!ok)
            return;
        frames      = u_highway.vector_frames;
        if (hold_calls) begin
            load_hold_case(frames, ok);
            if (!ok)
                return;
        end
        watchdog_ns = (frames + 16) * FRAME_NS + 4_000_000.0;

        idle = u_highway.config_idle();
        if (other_idle) begin
            idle = idle ^ 8'h5A;
            if (idle == 8'hFF)
                idle = idle ^ 8'h3C;
        end

        power_on();
        configure(idle);
        if (precoder_calls)
            configure_precoder_calls();
        enable_all();
        if (setup_reads_first)
            check_setup();
        check_active('0);
        u_ring.flush();

        u_highway.set_bases(0, 31, 0);
        u_highway.set_modes(0, 31, EXPECT_VECTOR);
        if (precoder_calls)
            schedule_modes(LAST_FILL_FRAME + 1, PRECODER_TIMESLOT, PRECODER_TIMESLOT, EXPECT_NONE);
        alarm_quiet = 1'b1;
        u_highway.resume();
        if (hold_calls)
            write_hold_calls(0);
        if (!setup_reads_first)
            check_setup();
    endtask

    // Stop after the frame, so the registers are read with the scheduler idle
    task automatic stop_after(input int frame);
        u_highway.wait_frame(frame);
        u_highway.pause();
    endtask

    task automatic check_clean_end(input logic [31:0] active);
        u_ring.check_read(REG_ALARM_CAUSE, '0);
        check_active(active);
        u_ring.flush();
        check_level("alarm", alarm, 1'b0);
    endtask

    // Enable every call again with the highways running. Each write lands in
    // the middle of a timeslot at least two after the last of its calls, or
    // ahead of the first, so every call clears in the frame after the given
    // one. Stopping the bit clock instead could leave the last timeslot's
    // word inside the TDM side until the restart.
    task automatic restart_in_traffic(input int frame, input int count);
        u_highway.limit_frames(count);
        u_highway.set_bases(0, 31, frame + 1);
        schedule_modes(frame, 0, 31, EXPECT_VECTOR);
        load_at(frame, 10 * 8 + 4);
        u_ring.write(REG_CALL_ENABLE, '1);
        load_at(frame, 18 * 8 + 4);
        u_ring.write(REG_CALL_ENABLE + 12'd1, '1);
        load_at(frame, 26 * 8 + 4);
        u_ring.write(REG_CALL_ENABLE + 12'd2, '1);
        load_at(frame + 1, 4 * 8 + 4);
        u_ring.write(REG_CALL_ENABLE + 12'd3, '1);
        check_enable('1);
        u_ring.flush();
        stop_after(frame + count);
    endtask

    // Nothing is loaded behind a broadcast in traffic until it is done
    task automatic broadcast_in_traffic(input int word, input logic [63:0] value);
        int ticket;
        u_ring.write(REG_MEM_DATA_LO, value[31:0]);
        u_ring.write(REG_MEM_DATA_HI, value[63:32]);
        u_ring.issue(OP_MEM_WRITE, memory_address(SPACE_BROADCAST, 0, word), '0, ST_OK, ticket);
        u_ring.idle(BROADCAST_PERIODS);
    endtask

    // ------------------------------------------------------------------------
    // Whole case with every call: the workload's throughput figures, and the
    // number formats at their limits
    // ------------------------------------------------------------------------
    localparam string UNIT_NAMES  [5] = '{"estimator", "BMU", "ACS", "traceback", "packer"};
    localparam int    UNIT_LEAST  [5] = '{49, 80, 32, 49, 13};
    localparam int    UNIT_BUDGET [5] = '{70, 80, 32, 52, 13};

    task automatic read_slot_monitor(output int slot_max);
        logic [31:0] maximum;
        logic [31:0] units;
        logic [31:0] packer;
        int          largest;
        u_ring.read(REG_SLOT_MAX, maximum);
        u_ring.read(REG_SLOT_UNITS, units);
        u_ring.read(REG_SLOT_PACKER, packer);
        $display("NOTE %s slot monitor: estimator %0d, BMU %0d, ACS %0d, traceback %0d, packer %0d, largest %0d",
                 time_text(), units[6:0], units[14:8], units[22:16], units[30:24], packer[6:0], maximum[6:0]);
        largest = int'(packer[6:0]);
        for (int u = 0; u < 4; u++)
            if (int'(units[8 * u +: 7]) > largest)
                largest = int'(units[8 * u +: 7]);
        if (int'(maximum[6:0]) != largest)
            fail($sformatf("SLOT_MAX %0d is not the largest unit maximum %0d", maximum[6:0], largest));
        if (maximum[31:7] != '0 || units[31] || units[23] || units[15] || units[7] || packer[31:7] != '0)
            fail($sformatf("slot monitor unused bits set: %h %h %h", maximum, units, packer));
        slot_max = int'(maximum[6:0]);

        // The last memory cycles of the slot schedule set the lower bounds,
        // and a clear token has already run through every unit.
        foreach (UNIT_NAMES[u]) begin
            int busy;
            busy = (u < 4) ? int'(units[8 * u +: 7]) : int'(packer[6:0]);
            if (busy < UNIT_LEAST[u] || busy > UNIT_BUDGET[u])
                fail($sformatf("%s busy for %0d cycles of a slot, expected %0d to %0d",
                               UNIT_NAMES[u], busy, UNIT_LEAST[u], UNIT_BUDGET[u]));
        end
    endtask

    task automatic run_case(input string name, input bit figures);
        int frames;
        bit ok;
        int slot_max;
        start_case(name, 1'b0, frames, ok);
        if (!ok)
            return;
        if (precoder_calls)
            check_precoder_calls(frames - 4);
        stop_after(frames - 1);

        read_slot_monitor(slot_max);
        if (slot_max == 0)
            fail("slot monitor reads 0 after the workload");
        u_ring.check_read_masked(REG_FRAME_COUNT, 32'(frames), 32'hFFFF);
        u_ring.check_read_masked(REG_STATUS, '0, STATUS_MBIST | STATUS_CORE_SRST);
        check_clean_end('1);
        if (figures) begin
            $display("FIGURE slot_cycles %0d", slot_max);
            $display("FIGURE decoded_calls %0d", u_highway.clean_calls());
        end
    endtask

    // ------------------------------------------------------------------------
    // Residual hold of the watched calls
    // ------------------------------------------------------------------------
    // The case's writes.hex gives the word 2 writes of the calls of
    // HOLD_TIMESLOT, one a line (frame, call, word, value), and status.hex
    // their H1 word 3 after every frame. A write of frame f must be seen first
    // by the call's symbol of frame f, so it lands in the middle of timeslot
    // HOLD_TIMESLOT - 6 of frame f, after the reads of frame f - 1. Frame 0
    // writes go in at the start of traffic, ahead of the first symbol.
    localparam int HOLD_TIMESLOT      = 8;
    localparam int HOLD_WRITE_OFFSET  = 6;
    localparam int HOLD_WRITES        = 16;
    localparam int PACKER_FIRST_FRAME = 26;
    localparam int PACKER_LAST_FRAME  = 31;

    logic [64:0] hold_entries [4 * HOLD_WRITES];
    logic [64:0] hold_status  [4 * MAX_FRAMES];
    int          hold_count;

    function automatic int hold_frame(input int write);
        return int'(hold_entries[4 * write][63:0]);
    endfunction

    function automatic int hold_call(input int write);
        return int'(hold_entries[4 * write + 1][63:0]);
    endfunction

    function automatic logic [63:0] hold_value(input int write);
        return hold_entries[4 * write + 3][63:0];
    endfunction

    // Writes may fall on frames 3 to the last before the packer checks, at
    // most one a frame, so that each lands between the status reads.
    task automatic load_hold_case(input int frames, output bit ok);
        string folder;
        int    file;
        int    previous;
        ok     = 1'b0;
        folder = u_highway.case_folder;
        foreach (hold_entries[i])
            hold_entries[i] = {1'b1, 64'd0};
        foreach (hold_status[i])
            hold_status[i] = {1'b1, 64'd0};
        file = $fopen({folder, "writes.hex"}, "r");
        if (file == 0) begin
            fail({"cannot open ", folder, "writes.hex"});
            return;
        end
        $fclose(file);
        file = $fopen({folder, "status.hex"}, "r");
        if (file == 0) begin
            fail({"cannot open ", folder, "status.hex"});
            return;
        end
        $fclose(file);
        $readmemh({folder, "writes.hex"}, hold_entries);
        $readmemh({folder, "status.hex"}, hold_status, 0, 4 * frames - 1);

        for (int i = 0; i < 4 * frames; i++) begin
            if (hold_status[i][64] !== 1'b0) begin
                fail($sformatf("%sstatus.hex: entry %0d missing or unknown", folder, i));
                return;
            end
        end
        hold_count = 0;
        previous   = 0;
        while (hold_count < HOLD_WRITES && hold_entries[4 * hold_count][64] === 1'b0) begin
            int frame;
            frame = hold_frame(hold_count);
            if (hold_entries[4 * hold_count + 3][64] !== 1'b0 || hold_entries[4 * hold_count + 2][63:0] != 64'd2
                    || hold_call(hold_count) / 4 != HOLD_TIMESLOT) begin
                fail($sformatf("%swrites.hex: write %0d is not a word 2 write for timeslot %0d",
                               folder, hold_count, HOLD_TIMESLOT));
                return;
            end
            if (frame != 0 && (frame < 3 || frame >= PACKER_FIRST_FRAME || frame == previous)) begin
                fail($sformatf("%swrites.hex: write %0d in frame %0d cannot be placed", folder, hold_count, frame));
                return;
            end
            previous = frame;
            hold_count++;
        end
        if (hold_count == 0) begin
            fail({folder, "writes.hex: no write"});
            return;
        end
        ok = 1'b1;
    endtask

    task automatic write_hold_calls(input int frame);
        for (int w = 0; w < hold_count; w++) begin
            if (hold_frame(w) == frame) begin
                int          ticket;
                logic [63:0] value;
                value = hold_value(w);
                u_ring.write(REG_MEM_DATA_LO, value[31:0]);
                u_ring.write(REG_MEM_DATA_HI, value[63:32]);
                if (frame != 0)
                    load_at(frame, (HOLD_TIMESLOT - HOLD_WRITE_OFFSET) * 8 + 4);
                u_ring.issue(OP_MEM_WRITE, memory_address(SPACE_M1, hold_call(w), 2), '0, ST_OK, ticket);
            end
        end
    endtask

    // Error, error power and the copies of mu, adapt and hold_residual after
    // the symbol of the frame, read while the words stand between two symbols
    task automatic check_hold_calls(input int frame);
        load_at(frame, (HOLD_TIMESLOT + 3) * 8 + 4);
        for (int h = 0; h < 4; h++)
            u_ring.check_memory(SPACE_H1, 4 * HOLD_TIMESLOT + h, 3, hold_status[4 * frame + h][63:0], '1);
    endtask

    // ------------------------------------------------------------------------
    // Six bits a symbol: fill pattern, packer status and residual hold
    // ------------------------------------------------------------------------
    // After symbol 23 + m the packer holds 6(m + 1) mod 8 bits and has a
    // pending byte unless m is a multiple of four.
    localparam int PACKER_CALLS [3] = '{0, 37, 62};

    task automatic check_packer(input int frame);
        int          call;
        int          timeslot;
        int          highway;
        int          m;
        int          ticket;
        logic [31:0] expected;
        logic [31:0] mask;
        call     = PACKER_CALLS[(frame - PACKER_FIRST_FRAME) % 3];
        timeslot = call / 4;
        highway  = call % 4;
        m        = frame - 24;
        expected = '0;
        mask     = 32'hFF00_FF80;
        expected[9:7]   = 3'((6 * (m + 1)) % 8);
        expected[10]    = (m % 4 != 0);
        expected[15:11] = 5'd23;
        expected[31:24] = u_highway.config_idle();
        if (m % 4 != 0) begin
            expected[23:16] = u_highway.octet(frame + 1, timeslot, 2, highway);
            mask[23:16]     = 8'hFF;
        end
        load_at(frame, (timeslot + 16) * 8 + 4);
        u_ring.issue(OP_MEM_READ, memory_address(SPACE_M1, call, 3), '0, ST_OK, ticket);
        u_ring.check_read_masked(REG_MEM_DATA_HI, expected, mask);
    endtask

    task automatic run_bits6();
        int          frames;
        bit          ok;
        int          slot_max;
        logic [63:0] setting;
        start_case("bits6", 1'b0, frames, ok);
        if (!ok)
            return;
        setting = u_highway.config_word(2);
        if (setting[2:0] != 3'd5)
            fail($sformatf("case bits6 carries %0d bits a symbol", setting[2:0] + 1));
        if (frames <= PACKER_LAST_FRAME + 1)
            fail($sformatf("case bits6 has %0d frames, the checks need %0d", frames, PACKER_LAST_FRAME + 2));

        // Packer state in frames 26 to 31, the hold status in every other
        // frame from 2 on, and each hold write ahead of its frame
        for (int f = 2; f < frames; f++) begin
            if (f >= PACKER_FIRST_FRAME && f <= PACKER_LAST_FRAME)
                check_packer(f);
            else
                check_hold_calls(f);
            if (f + 1 < PACKER_FIRST_FRAME)
                write_hold_calls(f + 1);
        end
        u_ring.flush();

        u_highway.pause();
        read_slot_monitor(slot_max);
        check_clean_end('1);
    endtask

    // ------------------------------------------------------------------------
    // rst_n in traffic, ring commands from the first and the third edge
    // ------------------------------------------------------------------------
    // Status writes of the reset frame that the first reset may cut
    localparam int CUT_FIRST_TIMESLOT = 2;
    localparam int CUT_LAST_TIMESLOT  = 13;

    // The cut must change H1, or its loss cannot show. Each status write from
    // CUT_FIRST_TIMESLOT on is compared with the word that its call's last
    // write left, and the first one that differs is cut. The first write in
    // CUT_LAST_TIMESLOT is cut in any case, so the run goes on.
    task automatic cut_status_write(output int call, output logic [63:0] status_before);
        bit changes;
        int repeats;
        u_highway.wait_bit(RESET_FRAME * FRAME_BITS + CUT_FIRST_TIMESLOT * 8);
        watch_h1 = 1'b1;
        repeats  = 0;
        forever begin
            watch_decision = 1'b0;
            wait (watch_decision);
            @(posedge clk);
            #(1.0);
            call          = watch_call;
            status_before = status_written[call];
            changes       = status_known[call] && watch_data !== status_before;
            if (!watch_status || changes
                || u_highway.position() >= RESET_FRAME * FRAME_BITS + CUT_LAST_TIMESLOT * 8)
                break;
            repeats++;
        end
        rst_n    = 1'b0;
        watch_h1 = 1'b0;
        note($sformatf("rst_n asserted in the cycle of call %0d's H1 status write (%0d repeated before it)",
                       call, repeats));
        if (!watch_status)
            fail($sformatf("the cycle after call %0d's decision write carries no status write", call));
        else if (!changes)
            fail($sformatf("the status write of call %0d repeats the word %h, so its loss cannot show",
                           call, status_before));
    endtask

    task automatic run_rst_n();
        int          frames;
        bit          ok;
        int          ticket;
        int          cut_call;
        longint      high_from;
        logic [63:0] word;
        logic [63:0] status_before;
        start_case("workload", 1'b0, frames, ok);
        if (!ok)
            return;

        // With the pin checks the reset cuts an H1 status write, which must
        // then not take place. Without them it lands at a fixed time in
        // timeslot 13. A command is shifted from the first edge.
        if (macro_checks) begin
            cut_status_write(cut_call, status_before);
        end else begin
            u_highway.wait_bit(RESET_FRAME * FRAME_BITS + 13 * 8 + 4);
            #(123.0);
            rst_n = 1'b0;
            note("rst_n asserted");
        end
        high_from = (u_highway.position() / 8 + 1) * 8;
        u_ring.forget();
        u_highway.set_modes(0, 31, EXPECT_NONE);
        #(20.0);
        if (tdm_tx !== 4'hF)
            fail($sformatf("tdm_tx is %b in reset, expected high", tdm_tx));
        check_level("alarm", alarm, 1'b0);
        u_highway.wait_bit(high_from);
        u_highway.set_modes(0, 31, EXPECT_HIGH);
        #(1500.0);
        u_ring.idle(1);
        rst_n = 1'b1;
        note("rst_n released, command from the first edge");
        word  = command_word(OP_REG_WRITE, REG_ALARM_MASK, 32'hF);
        u_ring.transfer(word, ST_REFUSED, 1'b0, '0, '0, 1'b0, ticket);
        u_ring.check_read(REG_ALARM_MASK, '0);
        u_ring.check_read(REG_ID, CHIP_ID);
        if (macro_checks)
            u_ring.check_memory(SPACE_H1, cut_call, 3, status_before, '1);
        u_ring.flush();

        u_highway.wait_frame(RESET_FRAME + 1);
        u_highway.set_modes(0, 31, EXPECT_IDLE);

        // reset in timeslot 20 of the next frame, then a command shifted from the third edge
        u_highway.wait_bit((RESET_FRAME + 1) * FRAME_BITS + 20 * 8 + 1);
        #(77.0);
        rst_n = 1'b0;
        note("rst_n asserted");
        u_ring.forget();
        u_highway.set_modes(0, 31, EXPECT_NONE);
        u_highway.wait_bit((RESET_FRAME + 1) * FRAME_BITS + 21 * 8);
        u_highway.set_modes(0, 31, EXPECT_HIGH);
        #(1500.0);
        u_ring.idle(1);
        rst_n = 1'b1;
        note("rst_n released, command from the third edge");
        u_ring.idle(2);
        u_ring.write(REG_ALARM_MASK, 32'h6);
        u_ring.check_read(REG_ALARM_MASK, 32'h6);
        u_ring.write(REG_ALARM_MASK, '0);
        u_ring.check_read(REG_ALARM_MASK, '0);
        u_ring.flush();

        u_highway.wait_frame(RESET_FRAME + 2);
        u_highway.set_modes(0, 31, EXPECT_IDLE);

        // Register reset values and memories kept. A false underrun would
        // stand in ALARM_CAUSE until the read at the end of the run.
        u_ring.check_read(REG_ALARM_CAUSE, '0);
        u_ring.check_read(REG_CONTROL, '0);
        u_ring.check_read(REG_IDLE_BYTE, 32'hFF);
        check_enable('0);
        check_active('0);
        for (int w = 0; w < 3; w++)
            u_ring.check_memory(SPACE_M1, 77, w, u_highway.config_word(w), '1);
        u_ring.flush();

        // Every domain starts afresh as after power-up, which the workload run
        // follows to the end, so a few frames show a clean restart.
        restart_in_traffic(RESET_FRAME + 3, SHORT_RESTART);
        check_clean_end('1);
        run_test_mode();
    endtask

    // ------------------------------------------------------------------------
    // Test mode without scan shift
    // ------------------------------------------------------------------------
    // Every domain runs on clk and every reset comes straight from rst_n. One
    // clk period is a bit period of the TDM side, so after a frame pulse the
    // outputs carry timeslot 0 high and then IDLE_BYTE, changed on the rising
    // edge of clk. tdm_srst and core_srst have no effect.
    localparam int TEST_MODE_BITS = 1200;

    bit test_output_done;

    task automatic check_test_mode_output(input logic [7:0] idle);
        for (int p = 0; p < TEST_MODE_BITS; p++) begin
            logic [3:0] expected;
            @(posedge clk);
            #(10.0);
            u_highway.hold_lines(p == 0, 4'hF, 4'hF);
            #(15.0);
            expected = (p < 8) ? 4'hF : {4{idle[7 - p % 8]}};
            if (tdm_tx !== expected) begin
                fail($sformatf("test mode: tdm_tx is %b in bit period %0d after the frame pulse, expected %b",
                               tdm_tx, p, expected));
                break;
            end
        end
        test_output_done = 1'b1;
    endtask

    task automatic run_test_mode();
        logic [7:0] idle;
        idle = 8'h5A;
        alarm_quiet = 1'b0;
        rst_n       = 1'b0;
        u_ring.forget();
        #(100.0);
        test_mode       = 1'b1;
        clock_from_ring = 1'b1;
        u_highway.hold_lines(1'b0, 4'hF, 4'hF);
        #(1000.0);
        u_ring.idle(1);
        rst_n = 1'b1;
        note("test mode, rst_n released");
        u_ring.idle(3);
        u_ring.check_read(REG_ID, CHIP_ID);
        u_ring.write(REG_IDLE_BYTE, 32'(idle));
        u_ring.check_read(REG_IDLE_BYTE, 32'(idle));
        u_ring.flush();
        if (tdm_tx !== 4'hF)
            fail($sformatf("test mode: tdm_tx is %b before the frame pulse, expected high", tdm_tx));

        test_output_done = 1'b0;
        fork
            check_test_mode_output(idle);
        join_none
        u_ring.write(REG_CONTROL, CONTROL_TDM_SRST | CONTROL_CORE_SRST);
        u_ring.check_read(REG_CONTROL, CONTROL_TDM_SRST | CONTROL_CORE_SRST);
        u_ring.write(REG_CONTROL, '0);
        u_ring.check_read(REG_CONTROL, '0);
        u_ring.flush();
        wait (test_output_done);
    endtask

    // ------------------------------------------------------------------------
    // core_srst in traffic, released through the ring
    // ------------------------------------------------------------------------
    task automatic run_rst_core();
        int frames;
        bit ok;
        int ticket;
        start_case("workload", 1'b1, frames, ok);
        if (!ok)
            return;
        u_ring.write(REG_ALARM_MASK, CAUSE_MBIST_FAIL);
        u_ring.write(REG_MEM_DATA_LO, 32'h1357_9BDF);
        u_ring.write(REG_MEM_DATA_HI, 32'h2468_ACE0);
        u_ring.flush();

        // set in timeslot 13
        load_at(RESET_FRAME, 13 * 8 + 2);
        u_ring.write(REG_CONTROL, CONTROL_CORE_SRST);
        note("core_srst set");
        u_highway.set_modes(13, 13, EXPECT_NONE);
        u_highway.set_modes(0, 12, EXPECT_IDLE);
        u_highway.set_modes(14, 31, EXPECT_IDLE);
        schedule_modes(RESET_FRAME + 1, 13, 13, EXPECT_IDLE);

        // datapath held, register bank working
        u_ring.check_read(REG_CONTROL, CONTROL_CORE_SRST);
        u_ring.check_read(REG_STATUS, STATUS_CORE_SRST);
        check_enable('0);
        u_ring.write_expect(REG_CALL_ENABLE + 12'd1, '1, ST_BAD);
        check_enable('0);
        check_active('0);
        u_ring.check_read(REG_SLOT_MAX, '0);
        u_ring.check_read(REG_SLOT_UNITS, '0);
        u_ring.check_read(REG_SLOT_PACKER, '0);
        u_ring.check_read(REG_FRAME_COUNT, '0);
        u_ring.check_read(REG_MBIST_STATUS, '0);
        u_ring.check_read(REG_MBIST_FAIL, '0);
        u_ring.issue(OP_MEM_READ, memory_address(SPACE_M1, 3, 2), '0, ST_IN_RESET, ticket);
        u_ring.issue(OP_MEM_WRITE, memory_address(SPACE_M1, 3, 2), '0, ST_IN_RESET, ticket);
        u_ring.write_expect(REG_MBIST_CONTROL, 32'h1, ST_IN_RESET);
        u_ring.check_read(REG_ALARM_MASK, CAUSE_MBIST_FAIL);
        u_ring.check_read(REG_MEM_DATA_LO, 32'h1357_9BDF);
        u_ring.check_read(REG_MEM_DATA_HI, 32'h2468_ACE0);
        u_ring.check_read(REG_IDLE_BYTE, 32'hFF);
        u_ring.write(REG_ALARM_MASK, '0);
        u_ring.check_read(REG_ALARM_MASK, '0);
        u_ring.check_read(REG_ALARM_CAUSE, '0);
        u_ring.flush();

        // release in timeslot 9 two frames later, with a memory read and register reads right behind it
        load_at(RESET_FRAME + 2, 9 * 8 + 3);
        u_ring.write(REG_CONTROL, '0);
        note("core_srst released");
        u_ring.check_memory(SPACE_M1, 3, 2, u_highway.config_word(2), '1);
        u_ring.check_read_masked(REG_STATUS, '0, ~STATUS_SCHEDULER);
        check_enable('0);
        u_ring.check_read(REG_CONTROL, '0);
        u_ring.flush();

        // the case's own idle byte back, no false underrun, calls restarted
        broadcast_in_traffic(3, u_highway.config_word(3));
        u_highway.call_idle = u_highway.config_idle();
        u_ring.check_read(REG_ALARM_CAUSE, '0);
        u_ring.flush();
        restart_in_traffic(RESET_FRAME + 5, RESTART_FRAMES);
        check_clean_end('1);
    endtask

    // ------------------------------------------------------------------------
    // tdm_srst in traffic, released in the middle of a frame
    // ------------------------------------------------------------------------
    // The core keeps its state, so each call goes on with the first vector
    // frame it has not used. Timeslots 0 to 12 of the reset frame went in
    // before the reset and 13 to 31 did not.
    task automatic run_rst_tdm();
        int          frames;
        bit          ok;
        logic [63:0] pattern;
        logic [63:0] setting;
        localparam int RECOVERY = RESET_FRAME + 3;
        start_case("workload", 1'b0, frames, ok);
        if (!ok)
            return;

        load_at(RESET_FRAME, 13 * 8 + 3);
        u_ring.write(REG_CONTROL, CONTROL_TDM_SRST);
        note("tdm_srst set");
        u_highway.set_modes(13, 13, EXPECT_NONE);
        u_highway.set_modes(0, 12, EXPECT_HIGH);
        u_highway.set_modes(14, 31, EXPECT_HIGH);
        schedule_modes(RESET_FRAME + 1, 13, 13, EXPECT_HIGH);

        // Data after the release repeats samples already used, so any word
        // taken before the frame pulse shows as a wrong decision later.
        u_highway.limit_frames(RESTART_FRAMES);
        u_highway.set_bases(0, 12, RECOVERY - RESET_FRAME - 1);
        u_highway.set_bases(13, 31, RECOVERY - RESET_FRAME);

        // Timeslot 0 of the first frame is all ones, and timeslots 1 to 3 come
        // before the first egress word.
        schedule_modes(RECOVERY, 4, 31, EXPECT_VECTOR);
        schedule_modes(RECOVERY, 1, 3, EXPECT_IDLE);
        schedule_modes(RECOVERY, 0, 0, EXPECT_HIGH);
        schedule_modes(RECOVERY + 1, 0, 3, EXPECT_VECTOR);

        // per-call configuration written and read back, IDLE_BYTE changed
        pattern = 64'hC3A5_0F96_5A3C_E187;
        setting = u_highway.config_word(0);
        u_ring.check_read(REG_CONTROL, CONTROL_TDM_SRST);
        u_ring.check_read_masked(REG_STATUS, '0, ~STATUS_SCHEDULER);
        u_ring.memory_write(SPACE_M1, 99, 0, pattern, ST_OK);
        u_ring.check_memory(SPACE_M1, 99, 0, pattern, '1);
        u_ring.memory_write(SPACE_M1, 99, 0, setting, ST_OK);
        u_ring.check_memory(SPACE_M1, 99, 0, setting, '1);
        u_ring.write(REG_IDLE_BYTE, 32'hB5);
        u_ring.check_read(REG_IDLE_BYTE, 32'hB5);
        u_highway.idle_register = 8'hB5;
        check_enable('1);
        check_active('1);
        u_ring.check_read(REG_ALARM_CAUSE, '0);
        u_ring.flush();

        // release in timeslot 20 of the frame before recovery, with memory and register reads right behind it
        load_at(RECOVERY - 1, 20 * 8 + 3);
        u_ring.write(REG_CONTROL, '0);
        note("tdm_srst released");
        u_ring.check_memory(SPACE_M1, 99, 0, setting, '1);
        u_ring.check_read(REG_CONTROL, '0);
        u_ring.flush();
        u_highway.wait_frame(RECOVERY + 2);
        u_ring.check_read(REG_ALARM_CAUSE, '0);
        u_ring.flush();

        stop_after(RECOVERY - RESET_FRAME + RESTART_FRAMES - 1);
        check_clean_end('1);
    endtask

    // ------------------------------------------------------------------------
    // Ring protocol and registers
    // ------------------------------------------------------------------------
    task automatic run_ring();
        bit          ok;
        int          ticket;
        int          slot_max;
        logic [63:0] word;
        logic [63:0] setting;
        logic [63:0] state;
        logic [7:0]  idle;
        u_highway.load_case("workload", ok);
        if (!ok)
            return;
        watchdog_ns = 24 * FRAME_NS;
        idle        = u_highway.config_idle();
        power_on();

        // reset values
        u_ring.check_read(REG_ID, CHIP_ID);
        u_ring.check_read(REG_CONTROL, '0);
        u_ring.check_read(REG_ALARM_CAUSE, '0);
        u_ring.check_read(REG_ALARM_MASK, '0);
        u_ring.check_read(REG_IDLE_BYTE, 32'hFF);
        u_ring.check_read(REG_STATUS, '0);
        u_ring.check_read(REG_SLOT_MAX, '0);
        u_ring.check_read(REG_SLOT_UNITS, '0);
        u_ring.check_read(REG_SLOT_PACKER, '0);
        u_ring.check_read(REG_FRAME_COUNT, '0);
        check_enable('0);
        check_active('0);
        u_ring.check_read(REG_MBIST_STATUS, '0);
        u_ring.check_read(REG_MBIST_FAIL, '0);
        u_ring.check_read(REG_MEM_DATA_LO, '0);
        u_ring.check_read(REG_MEM_DATA_HI, '0);

        // widths, NOP
        u_ring.write(REG_ALARM_MASK, '1);
        u_ring.check_read(REG_ALARM_MASK, 32'hF);
        u_ring.write(REG_IDLE_BYTE, 32'hFFFF_FF96);
        u_ring.check_read(REG_IDLE_BYTE, 32'h96);
        u_highway.idle_register = 8'h96;
        u_ring.write(REG_MEM_DATA_LO, 32'hA5A5_5A5A);
        u_ring.check_read(REG_MEM_DATA_LO, 32'hA5A5_5A5A);
        u_ring.write(REG_MEM_DATA_HI, 32'h0F0F_F0F0);
        u_ring.check_read(REG_MEM_DATA_HI, 32'h0F0F_F0F0);
        u_ring.issue(OP_NOP, '0, '0, ST_OK, ticket);

        // refused: marker, parity bit, a data bit
        word        = command_word(OP_REG_WRITE, REG_ALARM_MASK, 32'h3);
        word[63:56] = 8'hA4;
        word[0]     = ^word[63:1];
        u_ring.transfer(word, ST_REFUSED, 1'b0, '0, '0, 1'b1, ticket);
        word        = command_word(OP_REG_WRITE, REG_ALARM_MASK, 32'h3);
        word[0]     = ~word[0];
        u_ring.transfer(word, ST_REFUSED, 1'b0, '0, '0, 1'b1, ticket);
        word        = command_word(OP_REG_WRITE, REG_ALARM_MASK, 32'h3);
        word[20]    = ~word[20];
        u_ring.transfer(word, ST_REFUSED, 1'b0, '0, '0, 1'b1, ticket);
        u_ring.check_read(REG_ALARM_MASK, 32'hF);
        u_ring.write(REG_ALARM_MASK, '0);

        // BAD: operation, address, read-only register, memory space
        foreach (UNKNOWN_OPS[i])
            u_ring.issue(UNKNOWN_OPS[i], REG_ALARM_MASK, 32'h1, ST_BAD, ticket);
        foreach (UNKNOWN_ADDRESSES[i])
            u_ring.issue(OP_REG_READ, UNKNOWN_ADDRESSES[i], '0, ST_BAD, ticket);
        u_ring.write_expect(12'h00A, 32'h1, ST_BAD);
        u_ring.write_expect(REG_ID, 32'h1, ST_BAD);
        u_ring.write_expect(REG_STATUS, 32'h1, ST_BAD);
        u_ring.write_expect(REG_SLOT_UNITS, 32'h1, ST_BAD);
        u_ring.write_expect(REG_SLOT_PACKER, 32'h1, ST_BAD);
        u_ring.write_expect(REG_FRAME_COUNT, 32'h1, ST_BAD);
        u_ring.write_expect(REG_CALL_ACTIVE, 32'h1, ST_BAD);
        u_ring.write_expect(REG_CALL_ACTIVE + 12'd3, 32'h1, ST_BAD);
        u_ring.write_expect(REG_MBIST_STATUS, 32'h1, ST_BAD);
        u_ring.write_expect(REG_MBIST_FAIL, 32'h1, ST_BAD);
        u_ring.issue(OP_MEM_WRITE, memory_address(SPACE_H1, 5, 3), '0, ST_BAD, ticket);
        u_ring.issue(OP_MEM_READ, memory_address(SPACE_BROADCAST, 0, 1), '0, ST_BAD, ticket);
        u_ring.issue(OP_MEM_READ, memory_address(3, 5, 1), '0, ST_BAD, ticket);
        u_ring.issue(OP_MEM_WRITE, memory_address(3, 5, 1), '0, ST_BAD, ticket);
        u_ring.issue(OP_MEM_READ, memory_address(SPACE_M1, 5, 1) | 12'h200, '0, ST_BAD, ticket);
        u_ring.check_read(REG_ID, CHIP_ID);
        u_ring.check_read(REG_STATUS, '0);
        check_active('0);

        // calls 5 and 77 enabled before frame 0
        configure(idle);
        setting = u_highway.config_word(2);
        u_ring.write(REG_CALL_ENABLE, 32'h1 << 5);
        u_ring.write(REG_CALL_ENABLE + 12'd2, 32'h1 << 13);
        u_ring.check_read(REG_CALL_ENABLE, 32'h1 << 5);
        u_ring.check_read(REG_CALL_ENABLE + 12'd1, '0);
        u_ring.check_read(REG_CALL_ENABLE + 12'd2, 32'h1 << 13);
        u_ring.check_read(REG_CALL_ENABLE + 12'd3, '0);
        check_active('0);
        u_ring.flush();
        u_highway.set_modes(0, 31, EXPECT_IDLE);
        u_highway.set_bases(0, 31, 0);
        u_highway.mode[5]  = EXPECT_VECTOR;
        u_highway.mode[77] = EXPECT_VECTOR;
        u_highway.set_modes(0, 0, EXPECT_HIGH);
        schedule_modes(1, 0, 0, EXPECT_IDLE);
        alarm_quiet = 1'b1;
        u_highway.resume();
        stop_after(1);

        // active calls, frame count, slot monitor cleared by a write
        u_ring.check_read(REG_CALL_ACTIVE, 32'h1 << 5);
        u_ring.check_read(REG_CALL_ACTIVE + 12'd1, '0);
        u_ring.check_read(REG_CALL_ACTIVE + 12'd2, 32'h1 << 13);
        u_ring.check_read(REG_CALL_ACTIVE + 12'd3, '0);
        u_ring.check_read_masked(REG_FRAME_COUNT, 32'd2, 32'hFFFF);
        u_ring.check_read_masked(REG_STATUS, '0, ~STATUS_SCHEDULER);
        read_slot_monitor(slot_max);
        if (slot_max == 0)
            fail("slot monitor reads 0 with two calls running");
        u_ring.write(REG_SLOT_MAX, 32'h55);
        u_ring.check_read(REG_SLOT_MAX, '0);
        u_ring.check_read(REG_SLOT_UNITS, '0);
        u_ring.check_read(REG_SLOT_PACKER, '0);

        // word 3 takes only the idle byte from the host
        u_ring.memory_read(SPACE_M1, 77, 3, state);
        u_ring.memory_write(SPACE_M1, 77, 3, 64'h5CFF_FFFF_FFFF_FFFF, ST_OK);
        u_ring.check_memory(SPACE_M1, 77, 3, {8'h5C, state[55:0]}, '1);
        u_ring.memory_write(SPACE_M1, 77, 3, {idle, 56'd0}, ST_OK);
        u_ring.check_memory(SPACE_M1, 77, 3, {idle, state[55:0]}, '1);
        u_ring.memory_read(SPACE_H1, 5, 3, state);
        if (state[63:54] != '0 || state[53] != setting[10])
            fail($sformatf("H1 word 3 of call 5 is %h, bits 63:54 must be 0 and bit 53 the hold_residual bit %b",
                           state, setting[10]));
        u_ring.flush();

        // in traffic: a 1-to-1 enable write changes nothing, memory reads use the host cycle
        u_highway.resume();
        u_ring.write(REG_CALL_ENABLE, 32'h1 << 5);
        u_ring.check_memory(SPACE_M1, 77, 2, setting, '1);
        u_ring.check_memory(SPACE_M1, 5, 0, u_highway.config_word(0), '1);
        check_configuration();
        u_ring.flush();

        // disabled calls lose their active bit at once
        u_highway.wait_frame(4);
        u_ring.write(REG_CALL_ENABLE, '0);
        u_ring.write(REG_CALL_ENABLE + 12'd2, '0);
        u_highway.mode[5]  = EXPECT_NONE;
        u_highway.mode[77] = EXPECT_NONE;
        check_active('0);
        u_ring.flush();
        u_highway.wait_frame(6);
        u_highway.mode[5]  = EXPECT_IDLE;
        u_highway.mode[77] = EXPECT_IDLE;
        u_ring.write(REG_SLOT_MAX, '0);

        // A broadcast in traffic gets one host cycle a slot, so the next
        // commands find it pending and are dropped as busy.
        u_ring.write(REG_MEM_DATA_LO, '0);
        u_ring.write(REG_MEM_DATA_HI, 32'h6B00_0000);
        u_ring.issue(OP_MEM_WRITE, memory_address(SPACE_BROADCAST, 0, 3), '0, ST_PENDING, ticket);
        u_ring.issue(OP_REG_READ, REG_ID, '0, ST_BUSY, ticket);
        u_ring.issue(OP_REG_WRITE, REG_ALARM_MASK, 32'hF, ST_BUSY, ticket);
        u_ring.idle(BROADCAST_PERIODS - 2 * TRANSFER_PERIODS);
        u_ring.check_read(REG_ALARM_MASK, '0);
        u_ring.check_memory(SPACE_M1, 5, 3, 64'h6B00_0000_0000_0000, 64'hFF00_0000_0000_0000);
        u_ring.check_memory(SPACE_M1, 77, 3, 64'h6B00_0000_0000_0000, 64'hFF00_0000_0000_0000);
        broadcast_in_traffic(3, {idle, 56'd0});
        u_ring.check_memory(SPACE_M1, 77, 3, {idle, 56'd0}, 64'hFF00_0000_0000_0000);

        // Slots whose token is neither valid nor clear leave every unit idle
        u_ring.check_read(REG_SLOT_MAX, '0);
        u_ring.check_read(REG_SLOT_UNITS, '0);
        u_ring.check_read(REG_SLOT_PACKER, '0);
        u_ring.flush();
        u_highway.pause();
        check_clean_end('0);
    endtask

    // ------------------------------------------------------------------------
    // Host memory commands with no slot running
    // ------------------------------------------------------------------------
    task automatic run_host_idle();
        bit          ok;
        int          ticket;
        logic [63:0] setting;
        logic [63:0] pattern;
        u_highway.load_case("workload", ok);
        if (!ok)
            return;
        watchdog_ns = 16 * FRAME_NS;
        power_on();

        // bit clock stopped: broadcast, single words, read back
        configure(u_highway.config_idle());
        check_configuration();
        setting = u_highway.config_word(1);
        pattern = 64'h96C3_5AA5_0FF0_3CC3;
        u_ring.memory_write(SPACE_M1, 40, 1, pattern, ST_OK);
        u_ring.check_memory(SPACE_M1, 40, 1, pattern, '1);
        u_ring.check_memory(SPACE_M1, 41, 1, setting, '1);
        u_ring.memory_write(SPACE_M1, 40, 1, setting, ST_OK);
        u_ring.check_memory(SPACE_M1, 40, 1, setting, '1);
        u_ring.flush();

        // tdm_srst set with the highways running
        u_highway.set_modes(0, 31, EXPECT_IDLE);
        u_highway.set_modes(0, 0, EXPECT_HIGH);
        schedule_modes(1, 0, 0, EXPECT_IDLE);
        alarm_quiet = 1'b1;
        u_highway.resume();
        load_at(1, 10 * 8);
        u_ring.write(REG_CONTROL, CONTROL_TDM_SRST);
        u_highway.set_modes(0, 31, EXPECT_NONE);
        schedule_modes(2, 0, 31, EXPECT_HIGH);
        pattern = ~pattern;
        u_ring.memory_write(SPACE_M1, 127, 0, pattern, ST_OK);
        u_ring.check_memory(SPACE_M1, 127, 0, pattern, '1);
        u_ring.memory_write(SPACE_BROADCAST, 0, 0, u_highway.config_word(0), ST_OK);
        u_ring.check_memory(SPACE_M1, 127, 0, u_highway.config_word(0), '1);
        u_ring.check_memory(SPACE_M1, 0, 0, u_highway.config_word(0), '1);
        u_ring.flush();

        // released in timeslot 8 of frame 2: from the next frame pulse the
        // scheduler runs again and memory commands take the host cycle
        load_at(2, 8 * 8);
        u_ring.write(REG_CONTROL, '0);
        u_ring.flush();
        u_highway.wait_frame(3);
        u_highway.set_modes(0, 31, EXPECT_IDLE);
        u_highway.set_modes(0, 0, EXPECT_HIGH);
        schedule_modes(4, 0, 0, EXPECT_IDLE);
        u_ring.memory_write(SPACE_M1, 64, 2, setting, ST_OK);
        u_ring.check_memory(SPACE_M1, 64, 2, setting, '1);
        u_ring.memory_write(SPACE_M1, 64, 2, u_highway.config_word(2), ST_OK);
        u_ring.check_memory(SPACE_M1, 64, 2, u_highway.config_word(2), '1);
        u_ring.flush();
        stop_after(4);
        check_clean_end('0);
    endtask

    // ------------------------------------------------------------------------
    // Alarm causes, mask and output level
    // ------------------------------------------------------------------------
    task automatic run_alarms();
        bit ok;
        u_highway.load_case("workload", ok);
        if (!ok)
            return;
        watchdog_ns = 24 * FRAME_NS;
        power_on();
        u_ring.check_read(REG_ALARM_CAUSE, '0);
        u_highway.set_modes(0, 31, EXPECT_IDLE);
        alarm_quiet = 1'b1;
        u_highway.resume();

        // no underrun from the reset to the first egress word, nor after it
        u_highway.wait_frame(2);
        u_ring.check_read(REG_ALARM_CAUSE, '0);
        u_ring.flush();
        check_level("alarm", alarm, 1'b0);

        // Core clock at a quarter rate: the core falls behind the highways,
        // the ingress FIFO overflows and egress words come too late.
        alarm_quiet = 1'b0;
        u_highway.set_modes(0, 31, EXPECT_NONE);
        u_highway.wait_frame(3);
        clk_scale = 4.0;
        u_highway.wait_frame(5);
        clk_scale = 1.0;
        u_ring.check_read(REG_ALARM_CAUSE, CAUSE_OVERFLOW | CAUSE_UNDERRUN);
        u_ring.flush();
        check_level("alarm", alarm, 1'b1);

        // tdm_srst clears both FIFOs; causes stay until written, also through core_srst
        u_ring.write(REG_CONTROL, CONTROL_TDM_SRST);
        u_ring.write(REG_CONTROL, '0);
        u_ring.flush();
        u_highway.wait_frame(7);
        u_ring.check_read(REG_ALARM_CAUSE, CAUSE_OVERFLOW | CAUSE_UNDERRUN);
        u_ring.write(REG_CONTROL, CONTROL_CORE_SRST);
        u_ring.check_read(REG_ALARM_CAUSE, CAUSE_OVERFLOW | CAUSE_UNDERRUN);
        u_ring.write(REG_CONTROL, '0);

        // mask and write-one-to-clear
        u_ring.write(REG_ALARM_MASK, CAUSE_OVERFLOW | CAUSE_UNDERRUN);
        u_ring.check_read(REG_ALARM_CAUSE, CAUSE_OVERFLOW | CAUSE_UNDERRUN);
        u_ring.flush();
        check_level("alarm with both causes masked", alarm, 1'b0);
        u_ring.write(REG_ALARM_MASK, CAUSE_OVERFLOW);
        u_ring.flush();
        check_level("alarm with underrun unmasked", alarm, 1'b1);
        u_ring.write(REG_ALARM_MASK, '0);
        u_ring.write(REG_ALARM_CAUSE, '0);
        u_ring.check_read(REG_ALARM_CAUSE, CAUSE_OVERFLOW | CAUSE_UNDERRUN);
        u_ring.write(REG_ALARM_CAUSE, CAUSE_OVERRUN | CAUSE_MBIST_FAIL);
        u_ring.check_read(REG_ALARM_CAUSE, CAUSE_OVERFLOW | CAUSE_UNDERRUN);
        u_ring.write(REG_ALARM_CAUSE, CAUSE_OVERFLOW);
        u_ring.check_read(REG_ALARM_CAUSE, CAUSE_UNDERRUN);
        u_ring.flush();
        check_level("alarm with underrun left", alarm, 1'b1);
        u_ring.write(REG_ALARM_CAUSE, CAUSE_UNDERRUN);
        u_ring.check_read(REG_ALARM_CAUSE, '0);
        u_ring.flush();
        check_level("alarm after clearing", alarm, 1'b0);

        // no cause comes back in a whole frame with the highways in step again
        alarm_quiet = 1'b1;
        u_highway.wait_frame(u_highway.frame + 1);
        u_highway.set_modes(0, 31, EXPECT_IDLE);
        u_highway.wait_frame(u_highway.frame + 1);
        u_ring.check_read(REG_ALARM_CAUSE, '0);
        u_ring.flush();
        u_highway.pause();
        check_clean_end('0);
    endtask

    // ------------------------------------------------------------------------
    // Calls enabled in mid-frame after power-up
    // ------------------------------------------------------------------------
    // M1 word 3 holds whatever power-up left, so a call must send IDLE_BYTE
    // until its clear, then its idle byte. Timeslots 12 to 15 clear in
    // frame 2, 8 to 11 and 16 to 31 in frame 3, 0 to 7 in frame 4.
    task automatic run_enable_midframe();
        bit ok;
        u_highway.load_case("workload", ok);
        if (!ok)
            return;
        watchdog_ns = 16 * FRAME_NS;
        power_on();
        u_ring.write(REG_IDLE_BYTE, 32'h96);
        u_highway.idle_register = 8'h96;
        configure(u_highway.config_idle());
        u_ring.flush();
        u_highway.limit_frames(SHORT_RESTART);
        u_highway.set_modes(0, 31, EXPECT_VECTOR);
        u_highway.set_modes(0, 0, EXPECT_HIGH);
        schedule_modes(1, 0, 0, EXPECT_VECTOR);
        u_highway.set_bases(0, 7, 4);
        u_highway.set_bases(8, 11, 3);
        u_highway.set_bases(12, 15, 2);
        u_highway.set_bases(16, 31, 3);
        alarm_quiet = 1'b1;
        u_highway.resume();
        check_configuration();

        // Each write lands in the middle of a timeslot. Timeslot 11 is left
        // out of the first write, because its slots straddle that moment,
        // and the second write of the register enables it alone.
        load_at(2, 12 * 8 + 4);
        u_ring.write(REG_CALL_ENABLE + 12'd1, ~enable_bits(1, 11, 11));
        load_at(2, 26 * 8 + 4);
        u_ring.write(REG_CALL_ENABLE + 12'd2, '1);
        load_at(2, 30 * 8 + 4);
        u_ring.write(REG_CALL_ENABLE + 12'd1, '1);
        load_at(3, 2 * 8 + 4);
        u_ring.write(REG_CALL_ENABLE + 12'd3, '1);
        load_at(3, 10 * 8 + 4);
        u_ring.write(REG_CALL_ENABLE, '1);
        check_enable('1);
        u_ring.flush();

        stop_after(4 + SHORT_RESTART - 1);
        check_clean_end('1);
    endtask

    // ------------------------------------------------------------------------
    // MBIST through the ring, then traffic
    // ------------------------------------------------------------------------
    // Poll MBIST_STATUS until a read sees done. The poll that saw done and
    // the one before it bracket the end.
    task automatic wait_mbist_done(input int start);
        int      done;
        int      ticket;
        int      polls [$];
        realtime finish_time;
        int      cycles;
        done = -1;
        while (done < 0 && polls.size() < 400) begin
            u_ring.issue(OP_REG_READ, REG_MBIST_STATUS, '0, ST_OK, ticket);
            polls.push_back(ticket);
            if (polls.size() > 2 && u_ring.answered[polls[polls.size() - 3]]) begin
                logic [63:0] response;
                response = u_ring.received[polls[polls.size() - 3]];
                if (response[8])
                    done = polls[polls.size() - 3];
            end
        end
        u_ring.flush();

        if (done < 0) begin
            fail("MBIST not done after 400 status reads");
        end else begin
            finish_time = (u_ring.load_time[done] + u_ring.load_time[done - 1]) / 2.0;
            cycles      = int'((finish_time - u_ring.load_time[start]) / clk_period);
            $display("FIGURE mbist_cycles %0d", cycles);
            if (cycles < 64800 || cycles > 79200)
                fail($sformatf("MBIST took %0d cycles, expected about 72,000", cycles));
        end
    endtask

    task automatic run_mbist();
        bit      ok;
        int      start;
        int      ticket;
        u_highway.load_case("workload", ok);
        if (!ok)
            return;
        watchdog_ns = (RESTART_FRAMES + 24) * FRAME_NS;
        power_on();

        // refused while a call is enabled
        u_ring.check_read(REG_MBIST_STATUS, '0);
        u_ring.write(REG_CALL_ENABLE, 32'h1 << 9);
        u_ring.write_expect(REG_MBIST_CONTROL, 32'h1, ST_BAD);
        u_ring.check_read(REG_MBIST_STATUS, '0);
        u_ring.write(REG_CALL_ENABLE, '0);
        u_ring.check_read(REG_CALL_ENABLE, '0);
        u_ring.flush();

        // running: memory and enable commands refused, status polled
        u_ring.issue(OP_REG_WRITE, REG_MBIST_CONTROL, 32'h1, ST_OK, start);
        u_ring.check_read_masked(REG_STATUS, STATUS_MBIST, STATUS_MBIST | STATUS_CORE_SRST);
        u_ring.check_read(REG_MBIST_STATUS, MBIST_RUNNING);
        u_ring.issue(OP_MEM_READ, memory_address(SPACE_M1, 9, 2), '0, ST_IN_TEST, ticket);
        u_ring.issue(OP_MEM_WRITE, memory_address(SPACE_M1, 9, 2), '0, ST_IN_TEST, ticket);
        u_ring.write_expect(REG_CALL_ENABLE, 32'h1, ST_BAD);
        u_ring.check_read(REG_CALL_ENABLE, '0);
        wait_mbist_done(start);
        u_ring.check_read(REG_MBIST_STATUS, MBIST_DONE);
        u_ring.check_read(REG_MBIST_FAIL, '0);
        u_ring.check_read_masked(REG_STATUS, '0, STATUS_MBIST | STATUS_CORE_SRST);
        u_ring.check_read(REG_ALARM_CAUSE, '0);
        u_ring.flush();
        check_level("alarm", alarm, 1'b0);

        // The last write element leaves the checkerboard's 0 background,
        // bit k of word a being (k + a) mod 2.
        foreach (BACKGROUND_WORDS[i]) begin
            int address;
            address = BACKGROUND_WORDS[i];
            u_ring.check_memory((i % 2 == 0) ? SPACE_M1 : SPACE_H1, address / 4, address % 4,
                                address[0] ? 64'h5555_5555_5555_5555 : 64'hAAAA_AAAA_AAAA_AAAA, '1);
        end

        // Memories hold the March background now: disabled calls send
        // IDLE_BYTE, then enabled calls clear and decode.
        u_ring.write(REG_IDLE_BYTE, 32'h96);
        u_highway.idle_register = 8'h96;
        configure(u_highway.config_idle());
        u_ring.flush();
        u_highway.set_modes(0, 31, EXPECT_IDLE);
        u_highway.set_modes(0, 0, EXPECT_HIGH);
        alarm_quiet = 1'b1;
        u_highway.resume();
        check_configuration();
        restart_in_traffic(1, RESTART_FRAMES);
        check_clean_end('1);
    endtask

    // ------------------------------------------------------------------------
    // MBIST with a fault in one macro's read data
    // ------------------------------------------------------------------------
    // The fault must set that macro's fail bit alone, the failed flag and the
    // MBIST cause. A second run without the fault clears the fail bits.
    task automatic run_mbist_fault();
        bit ok;
        int macro;
        int start;
        u_highway.load_case("workload", ok);
        if (!ok)
            return;
        if (!$value$plusargs("fault_macro=%d", macro))
            macro = FAULT_MACRO;
        if (macro < 0 || macro >= MACROS) begin
            fail($sformatf("fault_macro %0d is not a macro index 0 to %0d", macro, MACROS - 1));
            return;
        end
        if (!probes_on) begin
            fail("run mbist_fault plants its fault through the macro probes, so it needs +probes");
            return;
        end
        watchdog_ns = 16 * FRAME_NS;
        power_on();

        fault_macro = macro;
        note($sformatf("fault in %s", MACRO_NAMES[macro]));
        alarm_quiet = 1'b0;
        u_ring.issue(OP_REG_WRITE, REG_MBIST_CONTROL, 32'h1, ST_OK, start);
        wait_mbist_done(start);
        u_ring.check_read(REG_MBIST_STATUS, MBIST_DONE | MBIST_FAILED);
        u_ring.check_read(REG_MBIST_FAIL, 32'h1 << macro);
        u_ring.check_read(REG_ALARM_CAUSE, CAUSE_MBIST_FAIL);
        u_ring.flush();
        check_level("alarm after the failed MBIST", alarm, 1'b1);

        // The cause clears once written, while the fail bits stay
        u_ring.write(REG_ALARM_CAUSE, CAUSE_MBIST_FAIL);
        u_ring.check_read(REG_ALARM_CAUSE, '0);
        u_ring.check_read(REG_MBIST_FAIL, 32'h1 << macro);
        u_ring.flush();
        check_level("alarm after clearing the MBIST cause", alarm, 1'b0);

        // fault removed: the next start clears every fail bit
        fault_macro = -1;
        alarm_quiet = 1'b1;
        u_ring.issue(OP_REG_WRITE, REG_MBIST_CONTROL, 32'h1, ST_OK, start);
        wait_mbist_done(start);
        u_ring.check_read(REG_MBIST_STATUS, MBIST_DONE);
        u_ring.check_read(REG_MBIST_FAIL, '0);
        u_ring.check_read(REG_ALARM_CAUSE, '0);
        u_ring.flush();
        check_level("alarm", alarm, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------------
    initial begin
        rst_n     = 1'b0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = '0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        probes_on = $test$plusargs("probes");
        timed     = $test$plusargs("timed");
        #(1.0);
        $display("NOTE run %s, clk period %0.3f ns", test_name, clk_period);
        case (test_name)
            // The workload run reads its setup back before frame 0, so the
            // activity that gives the power figure stays that of the recorded runs.
            "workload": begin
                setup_reads_first = 1'b1;
                run_case("workload", 1'b1);
            end
            "limits": begin
                precoder_calls = 1'b1;
                run_case("limits", 1'b0);
            end
            "bits6": begin
                hold_calls = 1'b1;
                run_bits6();
            end
            "rst_n":           run_rst_n();
            "rst_core":        run_rst_core();
            "rst_tdm":         run_rst_tdm();
            "host_idle":       run_host_idle();
            "alarms":          run_alarms();
            "ring":            run_ring();
            "enable_midframe": run_enable_midframe();
            "mbist":           run_mbist();
            "mbist_fault":     run_mbist_fault();
            default:           fail({"no run named ", test_name});
        endcase
        finish();
    end

endmodule
