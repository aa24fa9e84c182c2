// ============================================================================
// pcmrx_tb_pkg.sv
// Testbench constants, ring words and check modes
// ============================================================================

`timescale 1ns/1ps

package pcmrx_tb_pkg;

    // ------------------------------------------------------------------------
    // Sizes and clocks
    // ------------------------------------------------------------------------
    localparam int  CALLS          = 128;
    localparam int  TIMESLOTS      = 32;
    localparam int  FRAME_BITS     = 256;
    localparam int  MAX_FRAMES     = 512;
    localparam real CLK_PERIOD_NS  = 8.333;
    localparam real BCLK_PERIOD_NS = 488.281;
    localparam real RING_PERIOD_NS = 100.0;
    localparam real FRAME_NS       = 125000.0;

    // Every call sends its idle byte up to this vector frame, because the
    // packer drops the first 23 releases and needs at least one more symbol.
    localparam int LAST_FILL_FRAME = 24;

    // ------------------------------------------------------------------------
    // Ring operations and status codes
    // ------------------------------------------------------------------------
    localparam logic [3:0] OP_NOP       = 4'd0;
    localparam logic [3:0] OP_REG_WRITE = 4'd1;
    localparam logic [3:0] OP_REG_READ  = 4'd2;
    localparam logic [3:0] OP_MEM_WRITE = 4'd3;
    localparam logic [3:0] OP_MEM_READ  = 4'd4;

    localparam int ST_OK       = 0;
    localparam int ST_REFUSED  = 1;
    localparam int ST_BUSY     = 2;
    localparam int ST_IN_RESET = 3;
    localparam int ST_TIMEOUT  = 4;
    localparam int ST_BAD      = 5;
    localparam int ST_IN_TEST  = 6;
    localparam int ST_PENDING  = 7;
    localparam int ST_ANY      = -1;

    localparam logic [7:0] COMMAND_MARKER  = 8'hA5;
    localparam logic [7:0] RESPONSE_MARKER = 8'h5A;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    localparam logic [11:0] REG_ID            = 12'h000;
    localparam logic [11:0] REG_CONTROL       = 12'h001;
    localparam logic [11:0] REG_ALARM_CAUSE   = 12'h002;
    localparam logic [11:0] REG_ALARM_MASK    = 12'h003;
    localparam logic [11:0] REG_IDLE_BYTE     = 12'h004;
    localparam logic [11:0] REG_STATUS        = 12'h005;
    localparam logic [11:0] REG_SLOT_MAX      = 12'h006;
    localparam logic [11:0] REG_SLOT_UNITS    = 12'h007;
    localparam logic [11:0] REG_SLOT_PACKER   = 12'h008;
    localparam logic [11:0] REG_FRAME_COUNT   = 12'h009;
    localparam logic [11:0] REG_CALL_ENABLE   = 12'h010;
    localparam logic [11:0] REG_CALL_ACTIVE   = 12'h014;
    localparam logic [11:0] REG_MBIST_CONTROL = 12'h020;
    localparam logic [11:0] REG_MBIST_STATUS  = 12'h021;
    localparam logic [11:0] REG_MBIST_FAIL    = 12'h022;
    localparam logic [11:0] REG_MEM_DATA_LO   = 12'h030;
    localparam logic [11:0] REG_MEM_DATA_HI   = 12'h031;

    localparam logic [31:0] CHIP_ID = 32'h50434D52;

    localparam logic [31:0] CONTROL_CORE_SRST = 32'h1;
    localparam logic [31:0] CONTROL_TDM_SRST  = 32'h2;

    localparam logic [31:0] CAUSE_OVERFLOW   = 32'h1;
    localparam logic [31:0] CAUSE_UNDERRUN   = 32'h2;
    localparam logic [31:0] CAUSE_OVERRUN    = 32'h4;
    localparam logic [31:0] CAUSE_MBIST_FAIL = 32'h8;

    localparam logic [31:0] STATUS_SCHEDULER = 32'h1;
    localparam logic [31:0] STATUS_MBIST     = 32'h2;
    localparam logic [31:0] STATUS_CORE_SRST = 32'h4;

    localparam logic [31:0] MBIST_DONE    = 32'h1;
    localparam logic [31:0] MBIST_RUNNING = 32'h2;
    localparam logic [31:0] MBIST_FAILED  = 32'h4;

    // ------------------------------------------------------------------------
    // Per-call memory addresses
    // ------------------------------------------------------------------------
    localparam int SPACE_M1        = 0;
    localparam int SPACE_H1        = 1;
    localparam int SPACE_BROADCAST = 2;

    function automatic logic [11:0] memory_address(input int space, input int call, input int word);
        return {2'(space), 1'b0, 9'(4 * call + word)};
    endfunction

    // ------------------------------------------------------------------------
    // Ring words
    // ------------------------------------------------------------------------
    function automatic logic [63:0] command_word(input logic [3:0] op, input logic [11:0] address,
                                                 input logic [31:0] data);
        logic [63:0] word;
        word    = {COMMAND_MARKER, op, address, data, 8'd0};
        word[0] = ^word;
        return word;
    endfunction

    function automatic string status_name(input int status);
        case (status)
            ST_OK:       return "OK";
            ST_REFUSED:  return "REFUSED";
            ST_BUSY:     return "BUSY";
            ST_IN_RESET: return "IN_RESET";
            ST_TIMEOUT:  return "TIMEOUT";
            ST_BAD:      return "BAD";
            ST_IN_TEST:  return "IN_TEST";
            ST_PENDING:  return "PENDING";
            ST_ANY:      return "any";
            default:     return $sformatf("code %0d", status);
        endcase
    endfunction

    // Enable word of register r for the calls of timeslots first to last
    function automatic logic [31:0] enable_bits(input int register, input int first, input int last);
        logic [31:0] bits;
        bits = '0;
        for (int b = 0; b < 32; b++) begin
            int timeslot;
            timeslot = (32 * register + b) / 4;
            if (timeslot >= first && timeslot <= last)
                bits[b] = 1'b1;
        end
        return bits;
    endfunction

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------
    // Order of the MBIST_FAIL bits, and the wrapper instance of each macro
    localparam int    MACROS           = 14;
    localparam string MACRO_NAMES [14] = '{"T0", "T1", "T2", "T3", "H0", "H1", "S0",
                                           "S1", "S2", "S3", "S4", "S5", "M0", "M1"};

    localparam int MACRO_H1 = 5;
    localparam int MACRO_S0 = 6;
    localparam int MACRO_S5 = 11;

    // Probe kinds: macro pins, read register clock gate
    localparam int PROBE_MACRO     = 0;
    localparam int PROBE_READ_GATE = 1;

    // Survivor reads of one symbol's traceback
    localparam int TRACEBACK_READS = 24;

    // Read-data bit that the mbist_fault run holds high, and the default macro
    localparam int FAULT_BIT   = 37;
    localparam int FAULT_MACRO = 7;

    // Index of the macro whose wrapper u_mem_NAME appears in an instance path,
    // or -1. A netlist keeps the name inside one escaped identifier.
    function automatic int macro_index(input string path);
        for (int i = 0; i + 8 <= path.len(); i++) begin
            if (path.substr(i, i + 5) == "u_mem_") begin
                string name;
                name = path.substr(i + 6, i + 7).toupper();
                foreach (MACRO_NAMES[m])
                    if (MACRO_NAMES[m] == name)
                        return m;
            end
        end
        return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Highway check modes, one per call
    // ------------------------------------------------------------------------
    typedef enum int {
        EXPECT_NONE,
        EXPECT_IDLE,
        EXPECT_HIGH,
        EXPECT_VECTOR
    } expect_mode_t;

    function automatic string time_text();
        return $sformatf("%0.3f us", $realtime / 1000.0);
    endfunction

    // ------------------------------------------------------------------------
    // Number formats
    // ------------------------------------------------------------------------
    // Linear value of a code in index form
    function automatic longint code_value(input logic [7:0] code);
        longint magnitude;
        magnitude = ((2 * longint'(code[3:0]) + 33) << code[6:4]) - 33;
        return code[7] ? -magnitude : magnitude;
    endfunction

    function automatic longint saturate(input longint value, input int bits);
        longint limit;
        limit = longint'(1) << (bits - 1);
        if (value >= limit)
            return limit - 1;
        if (value < -limit)
            return -limit;
        return value;
    endfunction

    // Low bits of a value read as a signed number
    function automatic longint sign_extend(input longint value, input int bits);
        longint sign;
        sign = longint'(1) << (bits - 1);
        return ((value & ((sign << 1) - 1)) ^ sign) - sign;
    endfunction

endpackage
