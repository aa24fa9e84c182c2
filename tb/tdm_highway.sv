// ============================================================================
// tdm_highway.sv
// Four TDM highways: bit clock, frame pulse, data and output checks
// ============================================================================

`timescale 1ns/1ps

module tdm_highway
    import pcmrx_tb_pkg::*;
(
    output logic       tdm_bclk,
    output logic       tdm_fsync,
    output logic [3:0] tdm_rx,
    output logic [3:0] tdm_echo,
    input  logic [3:0] tdm_tx
);

    localparam int VECTOR_WORDS = 3 * TIMESLOTS * MAX_FRAMES;

    // Inputs change this long after the rising edge, the full input budget,
    // so a sample taken on the wrong edge sees the previous bit.
    localparam real INPUT_DELAY_NS = 200.0;

    // ------------------------------------------------------------------------
    // Test case
    // ------------------------------------------------------------------------
    // Bit 32 of every entry is set before reading, so an entry that the file
    // did not fill is found.
    logic [32:0] vectors      [0:VECTOR_WORDS-1];
    logic [64:0] config_words [0:3];
    int          vector_frames;
    bit          vectors_loaded;
    string       case_name;
    string       case_folder;

    // ------------------------------------------------------------------------
    // Clock and position
    // ------------------------------------------------------------------------
    bit      running;
    bit      framing;
    int      preroll_bits;
    bit      pause_request;
    bit      paused;
    int      frame;
    int      bit_index;
    event    bit_start;
    realtime half_period;

    // ------------------------------------------------------------------------
    // Expected output
    // ------------------------------------------------------------------------
    expect_mode_t mode [CALLS];
    int           base [CALLS];
    logic [7:0]   idle_register;
    logic [7:0]   call_idle;
    bit           high_before_frames;
    bit           check_unknown;

    logic [7:0]   tx_shift [4];
    int           vector_checked [CALLS];
    int           mismatches     [CALLS];
    int           bytes_checked;
    int           errors;

    initial begin
        tdm_bclk           = 1'b0;
        tdm_fsync          = 1'b0;
        tdm_rx             = 4'hF;
        tdm_echo           = 4'hF;
        running            = 1'b0;
        framing            = 1'b0;
        preroll_bits       = 0;
        pause_request      = 1'b0;
        paused             = 1'b0;
        frame              = 0;
        bit_index          = 0;
        half_period        = BCLK_PERIOD_NS / 2.0;
        vector_frames      = 0;
        vectors_loaded     = 1'b0;
        idle_register      = 8'hFF;
        call_idle          = 8'hFF;
        high_before_frames = 1'b1;
        check_unknown      = 1'b0;
        bytes_checked      = 0;
        errors             = 0;
        for (int c = 0; c < CALLS; c++) begin
            mode[c]           = EXPECT_NONE;
            base[c]           = 0;
            vector_checked[c] = 0;
            mismatches[c]     = 0;
        end
        for (int h = 0; h < 4; h++)
            tx_shift[h] = '0;
    end

    function automatic void fail(input string text);
        errors++;
        if (errors <= 40)
            $display("ERROR %s highway: %s", time_text(), text);
    endfunction

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------
    task automatic load_case(input string name, output bit ok);
        int    file;
        int    count;
        int    fields;
        string folder;
        string source;
        string root;

        // Vectors stand beside this file's folder, so that a copy of the
        // project run from another root reads its own
        source = `__FILE__;
        root   = (source.len() > 17) ? source.substr(0, source.len() - 18) : "";

        ok          = 1'b0;
        case_name   = name;
        folder      = {root, "tests/cases/", name, "/"};
        case_folder = folder;

        file = $fopen({folder, "info.txt"}, "r");
        if (file == 0) begin
            fail({"cannot open ", folder, "info.txt"});
            return;
        end
        fields = $fscanf(file, "%d", count);
        $fclose(file);
        if (fields != 1 || count < 2 || count > MAX_FRAMES) begin
            fail($sformatf("%sinfo.txt: frame count unreadable or outside 2 to %0d", folder, MAX_FRAMES));
            return;
        end

        file = $fopen({folder, "frames.hex"}, "r");
        if (file == 0) begin
            fail({"cannot open ", folder, "frames.hex"});
            return;
        end
        $fclose(file);
        file = $fopen({folder, "config.hex"}, "r");
        if (file == 0) begin
            fail({"cannot open ", folder, "config.hex"});
            return;
        end
        $fclose(file);

        for (int i = 0; i < VECTOR_WORDS; i++)
            vectors[i] = {1'b1, 32'd0};
        for (int i = 0; i < 4; i++)
            config_words[i] = {1'b1, 64'd0};
        $readmemh({folder, "frames.hex"}, vectors, 0, 3 * TIMESLOTS * count - 1);
        $readmemh({folder, "config.hex"}, config_words, 0, 3);

        for (int i = 0; i < 3 * TIMESLOTS * count; i++) begin
            if (vectors[i][32] !== 1'b0) begin
                fail($sformatf("%sframes.hex: entry %0d missing or unknown (%0d frames expected)", folder, i, count));
                return;
            end
        end
        for (int i = 0; i < 4; i++) begin
            if (config_words[i][64] !== 1'b0) begin
                fail($sformatf("%sconfig.hex: word %0d missing or unknown", folder, i));
                return;
            end
        end
        vector_frames  = count;
        vectors_loaded = 1'b1;

        // The format fixes frame 0 and the fill frames, so a disagreement is a
        // fault of the case or of its generator.
        for (int f = 0; f < count && f <= LAST_FILL_FRAME; f++) begin
            for (int t = 0; t < TIMESLOTS; t++) begin
                logic [31:0] expected;
                expected = (f == 0) ? 32'hFFFF_FFFF : {4{config_idle()}};
                if (vectors[3 * (TIMESLOTS * f + t) + 2][31:0] != expected) begin
                    fail($sformatf("%sframes.hex: frame %0d timeslot %0d expects %h, but the format fixes %h",
                                   folder, f, t, vectors[3 * (TIMESLOTS * f + t) + 2][31:0], expected));
                    return;
                end
            end
        end

        $display("NOTE %s case %s: %0d frames, configuration %h %h %h %h", time_text(), name, count,
                 config_words[0][63:0], config_words[1][63:0], config_words[2][63:0], config_words[3][63:0]);
        ok = 1'b1;
    endtask

    function automatic logic [63:0] config_word(input int index);
        return config_words[index][63:0];
    endfunction

    function automatic logic [7:0] config_idle();
        return config_words[3][63:56];
    endfunction

    function automatic logic [7:0] octet(input int vector_frame, input int timeslot, input int kind, input int highway);
        logic [32:0] entry;
        entry = vectors[3 * (TIMESLOTS * vector_frame + timeslot) + kind];
        return entry[8 * highway +: 8];
    endfunction

    // ------------------------------------------------------------------------
    // Data driven for a call
    // ------------------------------------------------------------------------
    // Before its base frame a call gets the samples of vector frame 0, which
    // the chip discards, and after the last vector frame it gets 0xFF.
    function automatic logic [7:0] input_octet(input int timeslot, input int highway, input int kind);
        int call;
        int vector_frame;
        call         = 4 * timeslot + highway;
        vector_frame = frame - base[call];
        if (!vectors_loaded || vector_frame >= vector_frames)
            return 8'hFF;
        if (vector_frame < 0)
            vector_frame = 0;
        return octet(vector_frame, timeslot, kind, highway);
    endfunction

    function automatic int expected_octet(input int timeslot, input int highway, output int vector_frame);
        int call;
        call         = 4 * timeslot + highway;
        vector_frame = -1;
        case (mode[call])
            EXPECT_IDLE: return int'(idle_register);
            EXPECT_HIGH: return 255;
            EXPECT_VECTOR: begin
                vector_frame = frame - base[call];
                if (vector_frame <= 0)
                    return int'(idle_register);
                if (vector_frame >= vector_frames)
                    return -1;
                if (vector_frame <= LAST_FILL_FRAME)
                    return int'(call_idle);
                return int'(octet(vector_frame, timeslot, 2, highway));
            end
            default: return -1;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Bit clock and data
    // ------------------------------------------------------------------------
    // The bit's levels are chosen at the rising edge and driven after the
    // input delay.
    logic       next_fsync;
    logic [3:0] next_rx;
    logic [3:0] next_echo;

    function automatic void prepare_bit();
        int timeslot;
        int position;
        timeslot   = bit_index / 8;
        position   = 7 - bit_index % 8;
        next_fsync = (bit_index == 0);
        for (int h = 0; h < 4; h++) begin
            logic [7:0] received;
            logic [7:0] echo;
            received     = input_octet(timeslot, h, 0);
            echo         = input_octet(timeslot, h, 1);
            next_rx[h]   = received[position];
            next_echo[h] = echo[position];
        end
    endfunction

    function automatic void drive_bit();
        tdm_fsync = next_fsync;
        tdm_rx    = next_rx;
        tdm_echo  = next_echo;
    endfunction

    initial begin
        forever begin
            wait (running);
            tdm_bclk = 1'b1;
            if (framing) begin
                prepare_bit();
                if (bit_index == 0 && pause_request) begin
                    drive_bit();
                    paused = 1'b1;
                    wait (!pause_request);
                    paused = 1'b0;
                    prepare_bit();
                end
                -> bit_start;
            end else begin
                next_fsync = 1'b0;
                next_rx    = 4'hF;
                next_echo  = 4'hF;
            end
            #(INPUT_DELAY_NS);
            drive_bit();
            #(half_period - INPUT_DELAY_NS);
            tdm_bclk = 1'b0;
            sample();
            #(half_period);
            advance();
        end
    end

    // Lines set by the run while the bit clock is held, for test mode
    function automatic void hold_lines(input logic fsync, input logic [3:0] received, input logic [3:0] echo);
        if (!paused)
            fail("highway lines set while the bit clock runs");
        tdm_fsync = fsync;
        tdm_rx    = received;
        tdm_echo  = echo;
    endfunction

    function automatic void advance();
        if (framing) begin
            bit_index++;
            if (bit_index == FRAME_BITS) begin
                bit_index = 0;
                frame++;
            end
        end else begin
            preroll_bits--;
            if (preroll_bits <= 0) begin
                framing   = 1'b1;
                frame     = 0;
                bit_index = 0;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Output checks at the falling edge
    // ------------------------------------------------------------------------
    function automatic void sample();
        int timeslot;
        if (check_unknown && $isunknown(tdm_tx))
            fail($sformatf("tdm_tx is %b at frame %0d bit %0d", tdm_tx, frame, bit_index));
        if (!framing) begin
            if (high_before_frames && tdm_tx !== 4'hF)
                fail($sformatf("tdm_tx is %b before the first frame pulse, expected high", tdm_tx));
            return;
        end
        for (int h = 0; h < 4; h++)
            tx_shift[h] = {tx_shift[h][6:0], tdm_tx[h]};
        if (bit_index % 8 != 7)
            return;

        timeslot = bit_index / 8;
        for (int h = 0; h < 4; h++) begin
            int call;
            int expected;
            int vector_frame;
            call     = 4 * timeslot + h;
            expected = expected_octet(timeslot, h, vector_frame);
            if (expected < 0)
                continue;
            bytes_checked++;
            if (vector_frame >= 0)
                vector_checked[call]++;
            if ($isunknown(tx_shift[h]) || tx_shift[h] != 8'(expected)) begin
                mismatches[call]++;
                fail($sformatf("frame %0d timeslot %0d highway %0d (call %0d, %s%s): sent %h, expected %h",
                               frame, timeslot, h, call, mode[call].name(),
                               vector_frame >= 0 ? $sformatf(" vector frame %0d", vector_frame) : "",
                               tx_shift[h], 8'(expected)));
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Control from the runs
    // ------------------------------------------------------------------------
    // Start the bit clock with some periods that carry no frame pulse, so the
    // chip's reset synchronizers see edges before frame 0.
    task automatic start(input int periods, input bit pause_at_frame_zero);
        preroll_bits  = periods;
        framing       = 1'b0;
        pause_request = pause_at_frame_zero;
        running       = 1'b1;
        if (pause_at_frame_zero)
            wait (paused);
    endtask

    // Hold the bit clock high at the start of the next frame, after the
    // rising edge that ends the last timeslot, with the frame pulse driven.
    task automatic pause();
        pause_request = 1'b1;
        wait (paused);
    endtask

    task automatic resume();
        pause_request = 1'b0;
        wait (!paused);
    endtask

    function automatic longint position();
        return longint'(frame) * FRAME_BITS + bit_index;
    endfunction

    // Return at the rising edge that starts the given bit period
    task automatic wait_bit(input longint target);
        if (framing && position() > target)
            fail($sformatf("run asked for bit %0d of frame %0d, already past",
                           target % FRAME_BITS, target / FRAME_BITS));
        while (!(framing && !paused && position() == target))
            @(bit_start);
    endtask

    task automatic wait_frame(input int target);
        wait_bit(longint'(target) * FRAME_BITS);
    endtask

    function automatic void set_modes(input int first_timeslot, input int last_timeslot, input expect_mode_t new_mode);
        for (int t = first_timeslot; t <= last_timeslot; t++)
            for (int h = 0; h < 4; h++)
                mode[4 * t + h] = new_mode;
    endfunction

    function automatic void set_bases(input int first_timeslot, input int last_timeslot, input int new_base);
        for (int t = first_timeslot; t <= last_timeslot; t++)
            for (int h = 0; h < 4; h++)
                base[4 * t + h] = new_base;
    endfunction

    // Check and drive no vector frame from this one on
    function automatic void limit_frames(input int count);
        if (count < vector_frames)
            vector_frames = count;
    endfunction

    // Calls whose every checked byte matched, over all frames of the case
    function automatic int clean_calls();
        int count;
        count = 0;
        for (int c = 0; c < CALLS; c++)
            if (mismatches[c] == 0 && vector_checked[c] >= vector_frames)
                count++;
        return count;
    endfunction

endmodule
