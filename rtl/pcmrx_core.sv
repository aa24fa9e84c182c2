// ============================================================================
// pcmrx_core.sv
// Core with units, memories, clocks and resets
// ============================================================================

module pcmrx_core import pcmrx_pkg::*; (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       tdm_bclk,
    input  logic       tdm_fsync,
    input  logic [3:0] tdm_rx,
    input  logic [3:0] tdm_echo,
    output logic [3:0] tdm_tx,
    input  logic       ring_clk,
    input  logic       ring_sdi,
    input  logic       ring_load,
    output logic       ring_sdo,
    output logic       alarm,
    input  logic       test_mode,
    // The layout swaps in scan flip-flops and stitches the chains, so the
    // scan ports have no load in the RTL.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic       scan_en,
    input  logic [6:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [6:0] scan_out
);

    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------
    // clocks and resets
    logic                tdm_clock;
    logic                tdm_clock_inverted;
    logic                ring_clock;
    logic                soft_core_reset;
    logic                soft_tdm_reset;
    logic                datapath_reset_n;
    logic                tdm_reset_n;
    logic                fifo_reset_n;
    logic                core_srst_active;
    logic                register_rst_n;
    logic                datapath_rst_n;
    logic                regs_hold_rst_n;
    logic                sched_rst_n;
    logic                est_rst_n;
    logic                bmu_rst_n;
    logic                h1_write_stage_rst_n;
    logic                acs_rst_n;
    logic                tb_rst_n;
    logic                pack_rst_n;
    logic                egress_rst_n;
    logic                mem_t0_rst_n;
    logic                mem_t1_rst_n;
    logic                mem_t2_rst_n;
    logic                mem_t3_rst_n;
    logic                mem_h0_rst_n;
    logic                mem_h1_rst_n;
    logic                mem_s0_rst_n;
    logic                mem_s1_rst_n;
    logic                mem_s2_rst_n;
    logic                mem_s3_rst_n;
    logic                mem_s4_rst_n;
    logic                mem_s5_rst_n;
    logic                mem_m0_rst_n;
    logic                mem_m1_rst_n;
    logic                mbist_rst_n;
    logic                tdm_rst_n;
    logic                ring_rst_n;
    logic                fifo_clk_rst_n;
    logic                fifo_tdm_rst_n;

    // ring and register bank
    logic                command_valid;
    logic [3:0]          command_op;
    logic [11:0]         command_address;
    logic [31:0]         command_data;
    logic                response_valid;
    logic [3:0]          response_status;
    logic [31:0]         response_data;
    logic                core_srst;
    logic                tdm_srst;
    logic [7:0]          idle_byte;
    logic [7:0]          idle_byte_sync;
    logic [CALLS-1:0]    call_enable;
    logic [CALLS-1:0]    call_active;
    logic [CALLS-1:0]    call_live;
    logic                monitor_clear;
    mem_request_t        host_m1_request;
    mem_request_t        host_h1_request;
    logic                mbist_start;

    // TDM side and FIFOs
    logic                tdm_ingress_write;
    logic [69:0]         tdm_ingress_data;
    logic                tdm_ingress_full;
    logic                tdm_egress_read;
    logic                tdm_egress_empty;
    logic [36:0]         tdm_egress_data;
    logic                ingress_overflow_toggle;
    logic                egress_underrun_toggle;
    logic                ingress_empty;
    logic [69:0]         ingress_data;
    logic                ingress_read;
    logic                egress_write;
    logic [36:0]         egress_data;
    logic                egress_full;

    // alarm toggles
    logic                overflow_toggle_seen;
    logic                underrun_toggle_seen;
    logic                ingress_started;
    logic                egress_started;
    logic                overflow_toggle_counted;
    logic                underrun_toggle_counted;
    logic                overflow_toggle_sync;
    logic                underrun_toggle_sync;
    logic                overflow_toggle_last;
    logic                underrun_toggle_last;
    logic                ingress_overflow;
    logic                egress_underrun;

    // scheduler
    logic                slot_start;
    logic [6:0]          slot_cycle;
    logic                timeslot_start;
    logic [4:0]          timeslot;
    logic [1:0]          slot_in_timeslot;
    logic                running;
    token_t              token [5];
    logic [7:0]          rx_octet;
    logic [7:0]          echo_octet;
    logic                host_cycle;
    logic [15:0]         frame_count;
    logic [4:0]          unit_busy;
    logic [6:0]          slot_max;
    logic [6:0]          unit_max [5];
    logic                slot_overrun;

    // datapath
    logic signed [15:0]  z;
    logic [31:0]         error_power;
    logic [11:0]         branch_metric [4];
    logic [7:0]          nearest_code [4];
    logic [3:0]          best_state;
    logic [7:0]          decision;
    logic                cleared;
    logic [6:0]          cleared_call;

    // memory requests
    mem_request_t        est_t_request [4];
    mem_request_t        est_h0_request;
    mem_request_t        est_h1_request;
    mem_request_t        bmu_m1_request;
    mem_request_t        bmu_h1_request;
    mem_request_t        h1_stage_request;
    mem_request_t        acs_m0_request;
    mem_request_t        acs_s_request [6];
    mem_request_t        tb_s_request [6];
    mem_request_t        pack_m1_request;
    mem_request_t        egress_m1_request;
    mem_request_t        h1_request;
    mem_request_t        m1_request;
    mem_request_t        s_request [6];
    logic [3:0]          h1_enables;
    logic [3:0]          m1_enables;
    logic [5:0]          s_acs_enables;
    logic [5:0]          s_tb_enables;

    // memory read data
    logic [63:0]         t_rdata [4];
    logic [63:0]         h0_rdata;
    logic [63:0]         h1_rdata;
    logic [63:0]         s_rdata [6];
    logic [63:0]         m0_rdata;
    logic [63:0]         m1_rdata;

    // MBIST
    logic                mbist_running;
    logic                mbist_done;
    logic [MACROS-1:0]   mbist_fail;
    logic [MACROS-1:0]   bist_select;
    logic [MACROS-1:0]   bist_enable;
    logic [MACROS-1:0]   bist_men;
    logic [MACROS-1:0]   bist_wen;
    logic [MACROS-1:0]   bist_ren;
    logic [8:0]          bist_address;
    logic                bist_invert;
    logic                bist_checker;
    logic                bist_compare;
    logic                bist_clear;
    logic [MACROS-1:0]   bist_fail;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    clock_mux u_tdm_clock_mux (
        .clk0    (tdm_bclk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (tdm_clock)
    );

    clock_mux u_ring_clock_mux (
        .clk0    (ring_clk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (ring_clock)
    );

    clock_inverter u_tdm_clock_inverter (
        .clk   (tdm_clock),
        .clk_n (tdm_clock_inverted)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // The soft resets are blocked in test mode so that a scan shift through
    // the control register cannot reset the other flip-flops.
    assign soft_core_reset = core_srst && !test_mode;
    assign soft_tdm_reset  = tdm_srst && !test_mode;

    assign datapath_reset_n = rst_n && !soft_core_reset;
    assign tdm_reset_n      = rst_n && !soft_tdm_reset;
    assign fifo_reset_n     = rst_n && !soft_core_reset && !soft_tdm_reset;

    reset_sync u_clk_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (register_rst_n)
    );

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n     (datapath_reset_n),
        .test_mode (test_mode),
        .rst_n_out (datapath_rst_n)
    );

    // Each datapath unit, and the register bank's hold, takes the datapath
    // reset from a stage of its own, placed beside it, one cycle after the
    // synchronizer. A single tree from the synchronizer missed recovery by
    // 0.15 ns at flops 1.1 mm away.
    reset_stage u_regs_hold_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (regs_hold_rst_n)
    );

    reset_stage u_sched_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (sched_rst_n)
    );

    reset_stage u_est_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (est_rst_n)
    );

    reset_stage u_bmu_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (bmu_rst_n)
    );

    reset_stage u_h1_write_stage_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (h1_write_stage_rst_n)
    );

    reset_stage u_acs_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (acs_rst_n)
    );

    reset_stage u_tb_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (tb_rst_n)
    );

    reset_stage u_pack_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (pack_rst_n)
    );

    reset_stage u_egress_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (egress_rst_n)
    );

    reset_stage u_mem_t0_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mem_t0_rst_n)
    );

    reset_stage u_mem_t1_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mem_t1_rst_n)
    );

    reset_stage u_mem_t2_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mem_t2_rst_n)
    );

    reset_stage u_mem_t3_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mem_t3_rst_n)
    );

    reset_stage u_mem_h0_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mem_h0_rst_n)
    );

    reset_stage u_mem_h1_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mem_h1_rst_n)
    );

    reset_stage u_mem_s0_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mem_s0_rst_n)
    );

    reset_stage u_mem_s1_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mem_s1_rst_n)
    );

    reset_stage u_mem_s2_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mem_s2_rst_n)
    );

    reset_stage u_mem_s3_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mem_s3_rst_n)
    );

    reset_stage u_mem_s4_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mem_s4_rst_n)
    );

    reset_stage u_mem_s5_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mem_s5_rst_n)
    );

    reset_stage u_mem_m0_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mem_m0_rst_n)
    );

    reset_stage u_mem_m1_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mem_m1_rst_n)
    );

    reset_stage u_mbist_reset (
        .clk       (clk),
        .rst_n     (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mbist_rst_n)
    );

    reset_sync u_tdm_reset_sync (
        .clk       (tdm_clock),
        .rst_n     (tdm_reset_n),
        .test_mode (test_mode),
        .rst_n_out (tdm_rst_n)
    );

    reset_sync u_ring_reset_sync (
        .clk       (ring_clock),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_n)
    );

    reset_sync u_fifo_clk_reset_sync (
        .clk       (clk),
        .rst_n     (fifo_reset_n),
        .test_mode (test_mode),
        .rst_n_out (fifo_clk_rst_n)
    );

    reset_sync u_fifo_tdm_reset_sync (
        .clk       (tdm_clock),
        .rst_n     (fifo_reset_n),
        .test_mode (test_mode),
        .rst_n_out (fifo_tdm_rst_n)
    );

    // ------------------------------------------------------------------------
    // Ring and register bank
    // ------------------------------------------------------------------------
    ring_interface u_ring (
        .ring_clk        (ring_clock),
        .ring_rst_n      (ring_rst_n),
        .ring_sdi        (ring_sdi),
        .ring_load       (ring_load),
        .ring_sdo        (ring_sdo),
        .clk             (clk),
        .rst_n           (register_rst_n),
        .command_valid   (command_valid),
        .command_op      (command_op),
        .command_address (command_address),
        .command_data    (command_data),
        .response_valid  (response_valid),
        .response_status (response_status),
        .response_data   (response_data)
    );

    assign core_srst_active = !regs_hold_rst_n;

    register_bank u_regs (
        .clk              (clk),
        .rst_n            (register_rst_n),
        .core_srst_active (core_srst_active),
        .command_valid    (command_valid),
        .command_op       (command_op),
        .command_address  (command_address),
        .command_data     (command_data),
        .response_valid   (response_valid),
        .response_status  (response_status),
        .response_data    (response_data),
        .core_srst        (core_srst),
        .tdm_srst         (tdm_srst),
        .idle_byte        (idle_byte),
        .call_enable      (call_enable),
        .alarm            (alarm),
        .call_active      (call_active),
        .running          (running),
        .frame_count      (frame_count),
        .slot_max         (slot_max),
        .unit_max         (unit_max),
        .monitor_clear    (monitor_clear),
        .slot_overrun     (slot_overrun),
        .ingress_overflow (ingress_overflow),
        .egress_underrun  (egress_underrun),
        .host_cycle       (host_cycle),
        .host_m1_request  (host_m1_request),
        .host_h1_request  (host_h1_request),
        .m1_rdata         (m1_rdata),
        .h1_rdata         (h1_rdata),
        .mbist_start      (mbist_start),
        .mbist_running    (mbist_running),
        .mbist_done       (mbist_done),
        .mbist_fail       (mbist_fail)
    );

    // ------------------------------------------------------------------------
    // TDM side and FIFOs
    // ------------------------------------------------------------------------
    for (genvar i = 0; i < 8; i++) begin : g_idle_byte
        sync_2ff #(.RESET_VALUE(1)) u_idle_byte_sync (
            .clk   (tdm_clock),
            .rst_n (tdm_rst_n),
            .d     (idle_byte[i]),
            .q     (idle_byte_sync[i])
        );
    end

    tdm_interface u_tdm (
        .tdm_clk                 (tdm_clock),
        .tdm_clk_inverted        (tdm_clock_inverted),
        .tdm_rst_n               (tdm_rst_n),
        .tdm_fsync               (tdm_fsync),
        .tdm_rx                  (tdm_rx),
        .tdm_echo                (tdm_echo),
        .tdm_tx                  (tdm_tx),
        .ingress_write           (tdm_ingress_write),
        .ingress_data            (tdm_ingress_data),
        .ingress_full            (tdm_ingress_full),
        .egress_read             (tdm_egress_read),
        .egress_empty            (tdm_egress_empty),
        .egress_data             (tdm_egress_data),
        .idle_byte_sync          (idle_byte_sync),
        .ingress_overflow_toggle (ingress_overflow_toggle),
        .egress_underrun_toggle  (egress_underrun_toggle)
    );

    async_fifo #(.WIDTH(70)) u_ingress_fifo (
        .write_clk   (tdm_clock),
        .write_rst_n (fifo_tdm_rst_n),
        .write       (tdm_ingress_write),
        .write_data  (tdm_ingress_data),
        .full        (tdm_ingress_full),
        .read_clk    (clk),
        .read_rst_n  (fifo_clk_rst_n),
        .read        (ingress_read),
        .read_data   (ingress_data),
        .empty       (ingress_empty)
    );

    async_fifo #(.WIDTH(37)) u_egress_fifo (
        .write_clk   (clk),
        .write_rst_n (fifo_clk_rst_n),
        .write       (egress_write),
        .write_data  (egress_data),
        .full        (egress_full),
        .read_clk    (tdm_clock),
        .read_rst_n  (fifo_tdm_rst_n),
        .read        (tdm_egress_read),
        .read_data   (tdm_egress_data),
        .empty       (tdm_egress_empty)
    );

    // ------------------------------------------------------------------------
    // Alarm toggles from the TDM side
    // ------------------------------------------------------------------------
    // A FIFO side in reset reads as full or empty, and core_srst leaves the
    // TDM side running through it. An event therefore counts only once a word
    // has passed the FIFO since its last reset. The raw toggles keep their
    // own reset, so the followers take the TDM reset and the counted toggles
    // the FIFO reset, like the clk side that synchronizes them.
    always_ff @(posedge tdm_clock or negedge tdm_rst_n) begin
        if (!tdm_rst_n) begin
            overflow_toggle_seen <= 1'b0;
            underrun_toggle_seen <= 1'b0;
        end else begin
            overflow_toggle_seen <= ingress_overflow_toggle;
            underrun_toggle_seen <= egress_underrun_toggle;
        end
    end

    always_ff @(posedge tdm_clock or negedge fifo_tdm_rst_n) begin
        if (!fifo_tdm_rst_n) begin
            ingress_started         <= 1'b0;
            egress_started          <= 1'b0;
            overflow_toggle_counted <= 1'b0;
            underrun_toggle_counted <= 1'b0;
        end else begin
            if (tdm_ingress_write && !tdm_ingress_full) begin
                ingress_started <= 1'b1;
            end
            if (!tdm_egress_empty) begin
                egress_started <= 1'b1;
            end
            if (ingress_started && (ingress_overflow_toggle != overflow_toggle_seen)) begin
                overflow_toggle_counted <= !overflow_toggle_counted;
            end
            if (egress_started && (egress_underrun_toggle != underrun_toggle_seen)) begin
                underrun_toggle_counted <= !underrun_toggle_counted;
            end
        end
    end

    sync_2ff u_overflow_sync (
        .clk   (clk),
        .rst_n (fifo_clk_rst_n),
        .d     (overflow_toggle_counted),
        .q     (overflow_toggle_sync)
    );

    sync_2ff u_underrun_sync (
        .clk   (clk),
        .rst_n (fifo_clk_rst_n),
        .d     (underrun_toggle_counted),
        .q     (underrun_toggle_sync)
    );

    always_ff @(posedge clk or negedge fifo_clk_rst_n) begin
        if (!fifo_clk_rst_n) begin
            overflow_toggle_last <= 1'b0;
            underrun_toggle_last <= 1'b0;
        end else begin
            overflow_toggle_last <= overflow_toggle_sync;
            underrun_toggle_last <= underrun_toggle_sync;
        end
    end

    assign ingress_overflow = (overflow_toggle_sync != overflow_toggle_last);
    assign egress_underrun  = (underrun_toggle_sync != underrun_toggle_last);

    // ------------------------------------------------------------------------
    // Scheduler
    // ------------------------------------------------------------------------
    scheduler u_sched (
        .clk              (clk),
        .rst_n            (sched_rst_n),
        .ingress_empty    (ingress_empty),
        .ingress_data     (ingress_data),
        .ingress_read     (ingress_read),
        .call_enable      (call_enable),
        .cleared          (cleared),
        .cleared_call     (cleared_call),
        .call_active      (call_active),
        .slot_start       (slot_start),
        .slot_cycle       (slot_cycle),
        .timeslot_start   (timeslot_start),
        .timeslot         (timeslot),
        .slot_in_timeslot (slot_in_timeslot),
        .running          (running),
        .token            (token),
        .rx_octet         (rx_octet),
        .echo_octet       (echo_octet),
        .host_cycle       (host_cycle),
        .frame_count      (frame_count),
        .unit_busy        (unit_busy),
        .monitor_clear    (monitor_clear),
        .slot_max         (slot_max),
        .unit_max         (unit_max),
        .slot_overrun     (slot_overrun)
    );

    // ------------------------------------------------------------------------
    // Datapath units
    // ------------------------------------------------------------------------
    estimator u_est (
        .clk         (clk),
        .rst_n       (est_rst_n),
        .slot_start  (slot_start),
        .slot_cycle  (slot_cycle),
        .token       (token[0]),
        .rx_octet    (rx_octet),
        .echo_octet  (echo_octet),
        .t_request   (est_t_request),
        .t_rdata     (t_rdata),
        .h0_request  (est_h0_request),
        .h0_rdata    (h0_rdata),
        .h1_request  (est_h1_request),
        .h1_rdata    (h1_rdata),
        .z           (z),
        .error_power (error_power),
        .busy        (unit_busy[0])
    );

    branch_metric_unit u_bmu (
        .clk           (clk),
        .rst_n         (bmu_rst_n),
        .slot_start    (slot_start),
        .slot_cycle    (slot_cycle),
        .token         (token[1]),
        .z             (z),
        .error_power   (error_power),
        .m1_request    (bmu_m1_request),
        .m1_rdata      (m1_rdata),
        .h1_request    (bmu_h1_request),
        .branch_metric (branch_metric),
        .nearest_code  (nearest_code),
        .busy          (unit_busy[1])
    );

    h1_write_stage u_h1_write_stage (
        .clk         (clk),
        .rst_n       (h1_write_stage_rst_n),
        .request_in  (bmu_h1_request),
        .request_out (h1_stage_request)
    );

    add_compare_select u_acs (
        .clk           (clk),
        .rst_n         (acs_rst_n),
        .slot_start    (slot_start),
        .slot_cycle    (slot_cycle),
        .token         (token[2]),
        .branch_metric (branch_metric),
        .nearest_code  (nearest_code),
        .m0_request    (acs_m0_request),
        .m0_rdata      (m0_rdata),
        .s_request     (acs_s_request),
        .best_state    (best_state),
        .busy          (unit_busy[2])
    );

    traceback u_tb (
        .clk        (clk),
        .rst_n      (tb_rst_n),
        .slot_start (slot_start),
        .slot_cycle (slot_cycle),
        .token      (token[3]),
        .best_state (best_state),
        .s_request  (tb_s_request),
        .s_rdata    (s_rdata),
        .decision   (decision),
        .busy       (unit_busy[3])
    );

    byte_packer u_pack (
        .clk          (clk),
        .rst_n        (pack_rst_n),
        .slot_start   (slot_start),
        .slot_cycle   (slot_cycle),
        .token        (token[4]),
        .decision     (decision),
        .m1_request   (pack_m1_request),
        .m1_rdata     (m1_rdata),
        .cleared      (cleared),
        .cleared_call (cleared_call),
        .busy         (unit_busy[4])
    );

    assign call_live = call_enable & call_active;

    egress_reader u_egress (
        .clk              (clk),
        .rst_n            (egress_rst_n),
        .slot_start       (slot_start),
        .slot_cycle       (slot_cycle),
        .timeslot_start   (timeslot_start),
        .timeslot         (timeslot),
        .slot_in_timeslot (slot_in_timeslot),
        .call_live        (call_live),
        .idle_byte        (idle_byte),
        .m1_request       (egress_m1_request),
        .m1_rdata         (m1_rdata),
        .fifo_write       (egress_write),
        .fifo_data        (egress_data),
        .fifo_full        (egress_full)
    );

    // ------------------------------------------------------------------------
    // Memory requests
    // ------------------------------------------------------------------------
    // Idle requests are all zero, so each macro takes the OR of its users.
    assign h1_request = est_h1_request | h1_stage_request | host_h1_request;
    assign m1_request = bmu_m1_request | pack_m1_request | egress_m1_request | host_m1_request;

    for (genvar i = 0; i < 6; i++) begin : g_survivor_request
        assign s_request[i]     = acs_s_request[i] | tb_s_request[i];
        assign s_acs_enables[i] = acs_s_request[i].enable;
        assign s_tb_enables[i]  = tb_s_request[i].enable;
    end

    function automatic logic at_most_one(input logic [3:0] enables);
        return (enables & (enables - 4'd1)) == 4'd0;
    endfunction

    assign h1_enables = {1'b0, est_h1_request.enable, h1_stage_request.enable, host_h1_request.enable};
    assign m1_enables = {bmu_m1_request.enable, pack_m1_request.enable, egress_m1_request.enable,
                         host_m1_request.enable};

    always @(posedge clk) begin
        if (h1_enables != '0) begin
            h1_single_user : assert (at_most_one(h1_enables));
        end
        if (m1_enables != '0) begin
            m1_single_user : assert (at_most_one(m1_enables));
        end
        if (s_acs_enables != '0) begin
            s_single_user : assert ((s_acs_enables & s_tb_enables) == '0);
        end
    end

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------
    sram_512x64 u_mem_t0 (
        .clk          (clk),
        .rst_n        (mem_t0_rst_n),
        .test_mode    (test_mode),
        .request      (est_t_request[0]),
        .rdata        (t_rdata[0]),
        .bist_select  (bist_select[MACRO_T0]),
        .bist_enable  (bist_enable[MACRO_T0]),
        .bist_men     (bist_men[MACRO_T0]),
        .bist_wen     (bist_wen[MACRO_T0]),
        .bist_ren     (bist_ren[MACRO_T0]),
        .bist_address (bist_address),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[MACRO_T0])
    );

    sram_512x64 u_mem_t1 (
        .clk          (clk),
        .rst_n        (mem_t1_rst_n),
        .test_mode    (test_mode),
        .request      (est_t_request[1]),
        .rdata        (t_rdata[1]),
        .bist_select  (bist_select[MACRO_T1]),
        .bist_enable  (bist_enable[MACRO_T1]),
        .bist_men     (bist_men[MACRO_T1]),
        .bist_wen     (bist_wen[MACRO_T1]),
        .bist_ren     (bist_ren[MACRO_T1]),
        .bist_address (bist_address),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[MACRO_T1])
    );

    sram_512x64 u_mem_t2 (
        .clk          (clk),
        .rst_n        (mem_t2_rst_n),
        .test_mode    (test_mode),
        .request      (est_t_request[2]),
        .rdata        (t_rdata[2]),
        .bist_select  (bist_select[MACRO_T2]),
        .bist_enable  (bist_enable[MACRO_T2]),
        .bist_men     (bist_men[MACRO_T2]),
        .bist_wen     (bist_wen[MACRO_T2]),
        .bist_ren     (bist_ren[MACRO_T2]),
        .bist_address (bist_address),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[MACRO_T2])
    );

    sram_512x64 u_mem_t3 (
        .clk          (clk),
        .rst_n        (mem_t3_rst_n),
        .test_mode    (test_mode),
        .request      (est_t_request[3]),
        .rdata        (t_rdata[3]),
        .bist_select  (bist_select[MACRO_T3]),
        .bist_enable  (bist_enable[MACRO_T3]),
        .bist_men     (bist_men[MACRO_T3]),
        .bist_wen     (bist_wen[MACRO_T3]),
        .bist_ren     (bist_ren[MACRO_T3]),
        .bist_address (bist_address),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[MACRO_T3])
    );

    sram_512x64 u_mem_h0 (
        .clk          (clk),
        .rst_n        (mem_h0_rst_n),
        .test_mode    (test_mode),
        .request      (est_h0_request),
        .rdata        (h0_rdata),
        .bist_select  (bist_select[MACRO_H0]),
        .bist_enable  (bist_enable[MACRO_H0]),
        .bist_men     (bist_men[MACRO_H0]),
        .bist_wen     (bist_wen[MACRO_H0]),
        .bist_ren     (bist_ren[MACRO_H0]),
        .bist_address (bist_address),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[MACRO_H0])
    );

    sram_512x64 u_mem_h1 (
        .clk          (clk),
        .rst_n        (mem_h1_rst_n),
        .test_mode    (test_mode),
        .request      (h1_request),
        .rdata        (h1_rdata),
        .bist_select  (bist_select[MACRO_H1]),
        .bist_enable  (bist_enable[MACRO_H1]),
        .bist_men     (bist_men[MACRO_H1]),
        .bist_wen     (bist_wen[MACRO_H1]),
        .bist_ren     (bist_ren[MACRO_H1]),
        .bist_address (bist_address),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[MACRO_H1])
    );

    sram_512x64 u_mem_s0 (
        .clk          (clk),
        .rst_n        (mem_s0_rst_n),
        .test_mode    (test_mode),
        .request      (s_request[0]),
        .rdata        (s_rdata[0]),
        .bist_select  (bist_select[MACRO_S0]),
        .bist_enable  (bist_enable[MACRO_S0]),
        .bist_men     (bist_men[MACRO_S0]),
        .bist_wen     (bist_wen[MACRO_S0]),
        .bist_ren     (bist_ren[MACRO_S0]),
        .bist_address (bist_address),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[MACRO_S0])
    );

    sram_512x64 u_mem_s1 (
        .clk          (clk),
        .rst_n        (mem_s1_rst_n),
        .test_mode    (test_mode),
        .request      (s_request[1]),
        .rdata        (s_rdata[1]),
        .bist_select  (bist_select[MACRO_S0 + 1]),
        .bist_enable  (bist_enable[MACRO_S0 + 1]),
        .bist_men     (bist_men[MACRO_S0 + 1]),
        .bist_wen     (bist_wen[MACRO_S0 + 1]),
        .bist_ren     (bist_ren[MACRO_S0 + 1]),
        .bist_address (bist_address),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[MACRO_S0 + 1])
    );

    sram_512x64 u_mem_s2 (
        .clk          (clk),
        .rst_n        (mem_s2_rst_n),
        .test_mode    (test_mode),
        .request      (s_request[2]),
        .rdata        (s_rdata[2]),
        .bist_select  (bist_select[MACRO_S0 + 2]),
        .bist_enable  (bist_enable[MACRO_S0 + 2]),
        .bist_men     (bist_men[MACRO_S0 + 2]),
        .bist_wen     (bist_wen[MACRO_S0 + 2]),
        .bist_ren     (bist_ren[MACRO_S0 + 2]),
        .bist_address (bist_address),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[MACRO_S0 + 2])
    );

    sram_512x64 u_mem_s3 (
        .clk          (clk),
        .rst_n        (mem_s3_rst_n),
        .test_mode    (test_mode),
        .request      (s_request[3]),
        .rdata        (s_rdata[3]),
        .bist_select  (bist_select[MACRO_S0 + 3]),
        .bist_enable  (bist_enable[MACRO_S0 + 3]),
        .bist_men     (bist_men[MACRO_S0 + 3]),
        .bist_wen     (bist_wen[MACRO_S0 + 3]),
        .bist_ren     (bist_ren[MACRO_S0 + 3]),
        .bist_address (bist_address),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[MACRO_S0 + 3])
    );

    sram_512x64 u_mem_s4 (
        .clk          (clk),
        .rst_n        (mem_s4_rst_n),
        .test_mode    (test_mode),
        .request      (s_request[4]),
        .rdata        (s_rdata[4]),
        .bist_select  (bist_select[MACRO_S0 + 4]),
        .bist_enable  (bist_enable[MACRO_S0 + 4]),
        .bist_men     (bist_men[MACRO_S0 + 4]),
        .bist_wen     (bist_wen[MACRO_S0 + 4]),
        .bist_ren     (bist_ren[MACRO_S0 + 4]),
        .bist_address (bist_address),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[MACRO_S0 + 4])
    );

    sram_512x64 u_mem_s5 (
        .clk          (clk),
        .rst_n        (mem_s5_rst_n),
        .test_mode    (test_mode),
        .request      (s_request[5]),
        .rdata        (s_rdata[5]),
        .bist_select  (bist_select[MACRO_S0 + 5]),
        .bist_enable  (bist_enable[MACRO_S0 + 5]),
        .bist_men     (bist_men[MACRO_S0 + 5]),
        .bist_wen     (bist_wen[MACRO_S0 + 5]),
        .bist_ren     (bist_ren[MACRO_S0 + 5]),
        .bist_address (bist_address),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[MACRO_S0 + 5])
    );

    sram_512x64 u_mem_m0 (
        .clk          (clk),
        .rst_n        (mem_m0_rst_n),
        .test_mode    (test_mode),
        .request      (acs_m0_request),
        .rdata        (m0_rdata),
        .bist_select  (bist_select[MACRO_M0]),
        .bist_enable  (bist_enable[MACRO_M0]),
        .bist_men     (bist_men[MACRO_M0]),
        .bist_wen     (bist_wen[MACRO_M0]),
        .bist_ren     (bist_ren[MACRO_M0]),
        .bist_address (bist_address),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[MACRO_M0])
    );

    sram_512x64 u_mem_m1 (
        .clk          (clk),
        .rst_n        (mem_m1_rst_n),
        .test_mode    (test_mode),
        .request      (m1_request),
        .rdata        (m1_rdata),
        .bist_select  (bist_select[MACRO_M1]),
        .bist_enable  (bist_enable[MACRO_M1]),
        .bist_men     (bist_men[MACRO_M1]),
        .bist_wen     (bist_wen[MACRO_M1]),
        .bist_ren     (bist_ren[MACRO_M1]),
        .bist_address (bist_address),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[MACRO_M1])
    );

    // ------------------------------------------------------------------------
    // MBIST
    // ------------------------------------------------------------------------
    mbist_controller u_mbist (
        .clk          (clk),
        .rst_n        (mbist_rst_n),
        .start        (mbist_start),
        .running      (mbist_running),
        .done         (mbist_done),
        .bist_select  (bist_select),
        .bist_enable  (bist_enable),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_address (bist_address),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail),
        .fail         (mbist_fail)
    );

endmodule
