// ============================================================================
// scan_flush_tb.v
// Scan shift testbench for a routed netlist
// ============================================================================

`timescale 1ns/10ps

module scan_flush_tb;

    reg clock = 1'b0;

    `include "scan_flush_dut.vh"

    // Shift clock, 40 ns
    always #20 clock = ~clock;

    integer cycles;
    integer cycle;
    integer seed;
    integer unknown;
    integer index;
    integer hold;

    // Each cycle strobes the outputs ahead of the capture edge and then
    // applies the next input bit to every chain, so that a chain of N flops
    // shows on its scan_out what went in N lines earlier. A chain's input
    // toggles at random with a chance of 1 in hold, which keeps the logic
    // behind the flops quiet and the simulation short.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 4000;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("hold=%d", hold)) begin
            hold = 8;
        end
        scan_in = {CHAINS{1'b0}};
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clock);
            unknown = 0;
            for (index = 0; index < OTHER_BITS; index = index + 1) begin
                if (other_outputs[index] !== 1'b0 && other_outputs[index] !== 1'b1) begin
                    unknown = unknown + 1;
                end
            end
            for (index = 0; index < CHAINS; index = index + 1) begin
                if ({$random(seed)} % hold == 0) begin
                    scan_in[index] = ~scan_in[index];
                end
            end
            $display("SHIFT %0d %b %b %0d", cycle, scan_in, scan_out, unknown);
        end
        $display("SHIFT DONE");
        $finish;
    end

endmodule
