// ============================================================================
// register_bank.sv
// Ring registers, alarms, call enables and host memory access
// ============================================================================

module register_bank import pcmrx_pkg::*; (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         core_srst_active,
    input  logic         command_valid,
    input  logic [3:0]   command_op,
    input  logic [11:0]  command_address,
    input  logic [31:0]  command_data,
    output logic         response_valid,
    output logic [3:0]   response_status,
    output logic [31:0]  response_data,
    output logic         core_srst,
    output logic         tdm_srst,
    output logic [7:0]   idle_byte,
    output logic [127:0] call_enable,
    output logic         alarm,
    input  logic [127:0] call_active,
    input  logic         running,
    input  logic [15:0]  frame_count,
    input  logic [6:0]   slot_max,
    input  logic [6:0]   unit_max [5],
    output logic         monitor_clear,
    input  logic         slot_overrun,
    input  logic         ingress_overflow,
    input  logic         egress_underrun,
    input  logic         host_cycle,
    output mem_request_t host_m1_request,
    output mem_request_t host_h1_request,
    input  logic [63:0]  m1_rdata,
    input  logic [63:0]  h1_rdata,
    output logic         mbist_start,
    input  logic         mbist_running,
    input  logic         mbist_done,
    input  logic [13:0]  mbist_fail
);

    // ------------------------------------------------------------------------
    // Operations, status codes and addresses
    // ------------------------------------------------------------------------
    localparam logic [3:0] OP_NOP       = 4'd0;
    localparam logic [3:0] OP_REG_WRITE = 4'd1;
    localparam logic [3:0] OP_REG_READ  = 4'd2;
    localparam logic [3:0] OP_MEM_WRITE = 4'd3;
    localparam logic [3:0] OP_MEM_READ  = 4'd4;

    localparam logic [3:0] STATUS_OK       = 4'd0;
    localparam logic [3:0] STATUS_IN_RESET = 4'd3;
    localparam logic [3:0] STATUS_TIMEOUT  = 4'd4;
    localparam logic [3:0] STATUS_BAD      = 4'd5;
    localparam logic [3:0] STATUS_IN_TEST  = 4'd6;

    localparam logic [11:0] ADDRESS_ID            = 12'h000;
    localparam logic [11:0] ADDRESS_CONTROL       = 12'h001;
    localparam logic [11:0] ADDRESS_ALARM_CAUSE   = 12'h002;
    localparam logic [11:0] ADDRESS_ALARM_MASK    = 12'h003;
    localparam logic [11:0] ADDRESS_IDLE_BYTE     = 12'h004;
    localparam logic [11:0] ADDRESS_STATUS        = 12'h005;
    localparam logic [11:0] ADDRESS_SLOT_MAX      = 12'h006;
    localparam logic [11:0] ADDRESS_SLOT_UNITS    = 12'h007;
    localparam logic [11:0] ADDRESS_SLOT_PACKER   = 12'h008;
    localparam logic [11:0] ADDRESS_FRAME_COUNT   = 12'h009;
    localparam logic [11:0] ADDRESS_MBIST_CONTROL = 12'h020;
    localparam logic [11:0] ADDRESS_MBIST_STATUS  = 12'h021;
    localparam logic [11:0] ADDRESS_MBIST_FAIL    = 12'h022;
    localparam logic [11:0] ADDRESS_MEM_DATA_LO   = 12'h030;
    localparam logic [11:0] ADDRESS_MEM_DATA_HI   = 12'h031;

    // CALL_ENABLE at 0x010 to 0x013, CALL_ACTIVE at 0x014 to 0x017
    localparam logic [8:0] CALL_GROUP = 9'h002;

    localparam logic [31:0] CHIP_ID = 32'h5043_4D52;

    localparam logic [1:0] TARGET_M1        = 2'd0;
    localparam logic [1:0] TARGET_H1        = 2'd1;
    localparam logic [1:0] TARGET_BROADCAST = 2'd2;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------
    logic        held;
    logic        call_address;
    logic [1:0]  call_word;
    logic        address_known;
    logic        address_writable;
    logic [31:0] read_data;
    logic        memory_address_ok;
    logic        memory_write;
    logic [3:0]  command_status;
    logic        execute;
    logic [3:0]  execute_status;
    logic        accepted;
    logic        register_write;
    logic        memory_start;

    logic [3:0]  alarm_cause;
    logic [3:0]  alarm_mask;
    logic        mbist_failed;
    logic        mbist_failed_seen;
    logic [3:0]  cause_set;
    logic [3:0]  cause_clear;
    logic [63:0] memory_data;

    logic        wait_m1_write;
    logic        wait_m1_read;
    logic        wait_h1_read;
    logic        broadcast;
    logic [8:0]  memory_address;
    logic [9:0]  wait_count;
    logic        read_from_h1;
    logic        read_stage1;
    logic        read_stage2;
    logic        waiting;
    logic        m1_grant;
    logic        m1_write_grant;
    logic        h1_grant;
    logic        granted;
    logic        write_done;
    logic        timed_out;
    logic        memory_finish;
    logic [63:0] read_word;

    logic        response_pending;
    logic        finish_q;
    logic        timed_out_q;
    logic        read_stage3;
    logic [3:0]  register_status;
    logic [31:0] register_data;
    logic [31:0] memory_word;

    // The register bank stays out of core_srst, but the datapath behind it is
    // held until its reset synchronizer has released.
    assign held = core_srst || core_srst_active;

    // ------------------------------------------------------------------------
    // Address decode and read multiplexer
    // ------------------------------------------------------------------------
    assign call_address = (command_address[11:3] == CALL_GROUP);
    assign call_word    = command_address[1:0];

    always_comb begin
        address_known    = 1'b1;
        address_writable = 1'b0;
        read_data        = '0;
        if (call_address) begin
            address_writable = !command_address[2];
            if (command_address[2]) begin
                read_data = call_active[{call_word, 5'd0} +: 32];
            end else begin
                read_data = call_enable[{call_word, 5'd0} +: 32];
            end
        end else begin
            case (command_address)
                ADDRESS_ID: begin
                    read_data = CHIP_ID;
                end
                ADDRESS_CONTROL: begin
                    address_writable = 1'b1;
                    read_data        = {30'd0, tdm_srst, core_srst};
                end
                ADDRESS_ALARM_CAUSE: begin
                    address_writable = 1'b1;
                    read_data        = {28'd0, alarm_cause};
                end
                ADDRESS_ALARM_MASK: begin
                    address_writable = 1'b1;
                    read_data        = {28'd0, alarm_mask};
                end
                ADDRESS_IDLE_BYTE: begin
                    address_writable = 1'b1;
                    read_data        = {24'd0, idle_byte};
                end
                ADDRESS_STATUS: begin
                    read_data = {29'd0, held, mbist_running, running};
                end
                ADDRESS_SLOT_MAX: begin
                    address_writable = 1'b1;
                    read_data        = {25'd0, slot_max};
                end
                ADDRESS_SLOT_UNITS: begin
                    read_data = {1'b0, unit_max[3], 1'b0, unit_max[2], 1'b0, unit_max[1], 1'b0, unit_max[0]};
                end
                ADDRESS_SLOT_PACKER: begin
                    read_data = {25'd0, unit_max[4]};
                end
                ADDRESS_FRAME_COUNT: begin
                    read_data = {16'd0, frame_count};
                end
                ADDRESS_MBIST_CONTROL: begin
                    address_writable = 1'b1;
                end
                ADDRESS_MBIST_STATUS: begin
                    read_data = {29'd0, mbist_failed, mbist_running, mbist_done};
                end
                ADDRESS_MBIST_FAIL: begin
                    read_data = {18'd0, mbist_fail};
                end
                ADDRESS_MEM_DATA_LO: begin
                    address_writable = 1'b1;
                    read_data        = memory_data[31:0];
                end
                ADDRESS_MEM_DATA_HI: begin
                    address_writable = 1'b1;
                    read_data        = memory_data[63:32];
                end
                default: begin
                    address_known = 1'b0;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Command status
    // ------------------------------------------------------------------------
    assign memory_write      = (command_op == OP_MEM_WRITE);
    assign memory_address_ok = !command_address[9]
                            && ((command_address[11:10] == TARGET_M1)
                             || (command_address[11:10] == TARGET_H1 && !memory_write)
                             || (command_address[11:10] == TARGET_BROADCAST && memory_write));

    always_comb begin
        command_status = STATUS_OK;
        case (command_op)
            OP_NOP: begin
                command_status = STATUS_OK;
            end
            OP_REG_WRITE: begin
                if (!address_known || !address_writable) begin
                    command_status = STATUS_BAD;
                end else if (call_address && (held || mbist_running)) begin
                    command_status = STATUS_BAD;
                end else if (command_address == ADDRESS_MBIST_CONTROL && command_data[0]) begin
                    if (held) begin
                        command_status = STATUS_IN_RESET;
                    end else if (call_enable != '0) begin
                        command_status = STATUS_BAD;
                    end
                end
            end
            OP_REG_READ: begin
                if (!address_known) begin
                    command_status = STATUS_BAD;
                end
            end
            OP_MEM_WRITE, OP_MEM_READ: begin
                if (!memory_address_ok) begin
                    command_status = STATUS_BAD;
                end else if (held) begin
                    command_status = STATUS_IN_RESET;
                end else if (mbist_running) begin
                    command_status = STATUS_IN_TEST;
                end
            end
            default: begin
                command_status = STATUS_BAD;
            end
        endcase
    end

    // The status is registered and the command executes one cycle later,
    // which keeps the decode and the checks off the register write paths.
    // The ring interface holds the command fields until the next command.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            execute        <= 1'b0;
            execute_status <= STATUS_OK;
        end else begin
            execute        <= command_valid;
            execute_status <= command_status;
        end
    end

    assign accepted       = execute && (execute_status == STATUS_OK);
    assign register_write = accepted && (command_op == OP_REG_WRITE);
    assign memory_start   = accepted && (command_op == OP_MEM_WRITE || command_op == OP_MEM_READ);

    // ------------------------------------------------------------------------
    // Control, idle byte and memory data registers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_srst  <= 1'b0;
            tdm_srst   <= 1'b0;
            alarm_mask <= '0;
            idle_byte  <= 8'hFF;
        end else if (register_write) begin
            case (command_address)
                ADDRESS_CONTROL: begin
                    core_srst <= command_data[0];
                    tdm_srst  <= command_data[1];
                end
                ADDRESS_ALARM_MASK: begin
                    alarm_mask <= command_data[3:0];
                end
                ADDRESS_IDLE_BYTE: begin
                    idle_byte <= command_data[7:0];
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_data <= '0;
        end else if (read_stage2) begin
            memory_data <= read_word;
        end else if (register_write && command_address == ADDRESS_MEM_DATA_LO) begin
            memory_data[31:0] <= command_data;
        end else if (register_write && command_address == ADDRESS_MEM_DATA_HI) begin
            memory_data[63:32] <= command_data;
        end
    end

    // ------------------------------------------------------------------------
    // Call enable
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            call_enable <= '0;
        end else if (held) begin
            call_enable <= '0;
        end else if (register_write && call_address) begin
            for (int word = 0; word < 4; word++) begin
                if (call_word == 2'(word)) begin
                    call_enable[32 * word +: 32] <= command_data;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot monitor clear and MBIST start
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            monitor_clear <= 1'b0;
            mbist_start   <= 1'b0;
        end else begin
            monitor_clear <= register_write && (command_address == ADDRESS_SLOT_MAX);
            mbist_start   <= register_write && (command_address == ADDRESS_MBIST_CONTROL)
                          && command_data[0] && !mbist_running;
        end
    end

    // ------------------------------------------------------------------------
    // Alarm
    // ------------------------------------------------------------------------
    assign mbist_failed = (mbist_fail != '0);
    assign cause_set    = {mbist_failed && !mbist_failed_seen, slot_overrun, egress_underrun, ingress_overflow};
    assign cause_clear  = (register_write && command_address == ADDRESS_ALARM_CAUSE) ? command_data[3:0] : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_failed_seen <= 1'b0;
            alarm_cause       <= '0;
            alarm             <= 1'b0;
        end else begin
            mbist_failed_seen <= mbist_failed;
            alarm_cause       <= (alarm_cause & ~cause_clear) | cause_set;
            alarm             <= ((alarm_cause & ~alarm_mask) != '0);
        end
    end

    // ------------------------------------------------------------------------
    // Host memory engine
    // ------------------------------------------------------------------------
    // A request waits for a host cycle of the scheduler. Its fields come from
    // registers and are gated by host_cycle alone, because the requests of
    // all units are ORed at each macro.
    assign waiting        = wait_m1_write || wait_m1_read || wait_h1_read;
    assign m1_grant       = (wait_m1_write || wait_m1_read) && host_cycle;
    assign m1_write_grant = wait_m1_write && host_cycle;
    assign h1_grant       = wait_h1_read && host_cycle;
    assign granted        = m1_grant || h1_grant;
    assign write_done     = m1_write_grant && (!broadcast || memory_address[8:2] == 7'h7F);
    assign timed_out      = waiting && !host_cycle && (wait_count == 10'h3FF);
    assign memory_finish  = write_done || read_stage2 || timed_out;
    assign read_word      = read_from_h1 ? h1_rdata : m1_rdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_m1_write  <= 1'b0;
            wait_m1_read   <= 1'b0;
            wait_h1_read   <= 1'b0;
            broadcast      <= 1'b0;
            memory_address <= '0;
            wait_count     <= '0;
            read_from_h1   <= 1'b0;
        end else if (memory_start) begin
            wait_m1_write <= memory_write;
            wait_m1_read  <= !memory_write && command_address[11:10] == TARGET_M1;
            wait_h1_read  <= !memory_write && command_address[11:10] == TARGET_H1;
            broadcast     <= command_address[11:10] == TARGET_BROADCAST;
            read_from_h1  <= command_address[11:10] == TARGET_H1;
            wait_count    <= '0;
            if (command_address[11:10] == TARGET_BROADCAST) begin
                memory_address <= {7'd0, command_address[1:0]};
            end else begin
                memory_address <= command_address[8:0];
            end
        end else if (granted) begin
            wait_count <= '0;
            if (m1_write_grant && broadcast && !write_done) begin
                memory_address[8:2] <= memory_address[8:2] + 7'd1;
            end else begin
                wait_m1_write <= 1'b0;
                wait_m1_read  <= 1'b0;
                wait_h1_read  <= 1'b0;
            end
        end else if (timed_out) begin
            wait_m1_write <= 1'b0;
            wait_m1_read  <= 1'b0;
            wait_h1_read  <= 1'b0;
        end else if (waiting) begin
            wait_count <= wait_count + 10'd1;
        end
    end

    // Read data stands in the wrapper's read register two cycles after the request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
        end else begin
            read_stage1 <= granted && !m1_write_grant;
            read_stage2 <= read_stage1;
        end
    end

    always_comb begin
        host_m1_request         = '0;
        host_m1_request.enable  = m1_grant;
        host_m1_request.write   = m1_write_grant;
        host_m1_request.address = memory_address & {9{m1_grant}};
        host_m1_request.data    = memory_data & {64{m1_write_grant}};

        // Only the idle byte of word 3 belongs to the host
        host_m1_request.mask[63:56] = {8{m1_write_grant}};
        host_m1_request.mask[55:0]  = {56{m1_write_grant && memory_address[1:0] != 2'd3}};

        host_h1_request         = '0;
        host_h1_request.enable  = h1_grant;
        host_h1_request.address = memory_address & {9{h1_grant}};
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------
    // The response takes one more cycle. The read multiplexer and the memory
    // word are registered apart from the choice between them, which the
    // time-out decides, because these paths span the register bank's sources
    // across band M. The ring waits for the response, so the cycle is free.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_pending <= 1'b0;
            finish_q         <= 1'b0;
            timed_out_q      <= 1'b0;
            read_stage3      <= 1'b0;
            register_status  <= STATUS_OK;
            register_data    <= '0;
            memory_word      <= '0;
        end else begin
            response_pending <= (execute && !memory_start) || memory_finish;
            finish_q         <= memory_finish;
            timed_out_q      <= timed_out;
            read_stage3      <= read_stage2;
            register_status  <= execute_status;
            register_data    <= (command_op == OP_REG_READ && execute_status == STATUS_OK) ? read_data : 32'd0;
            memory_word      <= read_word[31:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_valid  <= 1'b0;
            response_status <= '0;
            response_data   <= '0;
        end else begin
            response_valid <= response_pending;
            if (finish_q) begin
                response_status <= timed_out_q ? STATUS_TIMEOUT : STATUS_OK;
                response_data   <= read_stage3 ? memory_word : 32'd0;
            end else begin
                response_status <= register_status;
                response_data   <= register_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (command_valid) begin
            command_while_idle : assert (!execute && !waiting && !read_stage1 && !read_stage2 && !response_pending);
        end
    end

endmodule
