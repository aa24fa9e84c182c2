// ============================================================================
// read_gate_probe.sv
// Read register clock gate pin probe
// ============================================================================

`timescale 1ns/1ps

// Bound into every sg13g2_slgcp_1. Only the gates named u_read_clock_gate
// inside a wrapper u_mem_NAME report their enable. The layout may copy a
// read gate for a far group of its flip-flops (u_cell_copyN); a copy does
// not report, but its enable must equal the reported one in every cycle.
module read_gate_probe
    import pcmrx_tb_pkg::*;
(
    input wire GATE
);

    int    index;
    int    copy_of;
    string path;

    initial begin
        path    = $sformatf("%m");
        index   = -1;
        copy_of = -1;
        for (int i = 0; i + 17 <= path.len(); i++)
            if (path.substr(i, i + 16) == "u_read_clock_gate")
                index = macro_index(path);
        for (int i = 0; index >= 0 && i + 5 <= path.len(); i++)
            if (path.substr(i, i + 4) == "_copy") begin
                copy_of = index;
                index   = -1;
            end
        if (index >= 0)
            pcmrx_tb.register_probe(PROBE_READ_GATE, index, path);
    end

    always @(negedge pcmrx_tb.clk)
        if (pcmrx_tb.macro_checks && index >= 0)
            pcmrx_tb.read_gate_cycle(index, GATE);

    // The reported enable is taken at the same edge, so the copy looks a
    // picosecond later
    always @(negedge pcmrx_tb.clk)
        if (pcmrx_tb.macro_checks && copy_of >= 0) begin
            #0.001;
            if (GATE !== pcmrx_tb.read_gate[copy_of])
                pcmrx_tb.fail($sformatf("%s read clock gate copy %s has enable %b, the gate %b",
                                        MACRO_NAMES[copy_of], path, GATE, pcmrx_tb.read_gate[copy_of]));
        end

endmodule
