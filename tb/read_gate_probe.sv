// ============================================================================
// read_gate_probe.sv
// Read register clock gate pin probe
// ============================================================================

`timescale 1ns/1ps

// Bound into every sg13g2_slgcp_1. Only the gates named u_read_clock_gate
// inside a wrapper u_mem_NAME report their enable.
module read_gate_probe
    import pcmrx_tb_pkg::*;
(
    input wire GATE
);

    int    index;
    string path;

    initial begin
        path  = $sformatf("%m");
        index = -1;
        for (int i = 0; i + 17 <= path.len(); i++)
            if (path.substr(i, i + 16) == "u_read_clock_gate")
                index = macro_index(path);
        if (index >= 0)
            pcmrx_tb.register_probe(PROBE_READ_GATE, index, path);
    end

    always @(negedge pcmrx_tb.clk)
        if (pcmrx_tb.macro_checks && index >= 0)
            pcmrx_tb.read_gate_cycle(index, GATE);

endmodule
