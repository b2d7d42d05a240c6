// =============================================================================
// scan_shift_check.sv : pattern source and checker of every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_check
    import scan_chains_pkg::*;
#(
    parameter int CLOCK_COUNT = 4
) (
    input  logic [CLOCK_COUNT-1:0] clocks,
    input  logic [CHAIN_COUNT-1:0] scan_out,
    output logic [CHAIN_COUNT-1:0] scan_in,
    output logic                   done
);

    // Random bits beyond the chain length, then a walking one in zeros
    localparam int RANDOM_EXTRA = 32;
    localparam int WALK_BITS    = 40;
    localparam int REPORT_LIMIT = 5;

    int errors   [CHAIN_COUNT];
    bit finished [CHAIN_COUNT];

    for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
        localparam int LENGTH       = CHAIN_LENGTH[chain];
        localparam int RANDOM_BITS  = LENGTH + RANDOM_EXTRA;
        localparam int PATTERN_BITS = RANDOM_BITS + WALK_BITS;

        bit   pattern [PATTERN_BITS];
        logic clock;
        logic expected;

        assign clock = clocks[CHAIN_CLOCK[chain]];

        initial begin
            bit [31:0] lfsr;

            // Pattern
            lfsr = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
            for (int position = 0; position < PATTERN_BITS; position++) begin
                if (position < RANDOM_BITS) begin
                    pattern[position] = lfsr[0];
                    lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
                end else begin
                    pattern[position] = position == RANDOM_BITS + WALK_BITS / 2;
                end
            end

            // Shift: bit N enters on clock edge N+1 and leaves LENGTH edges later
            errors[chain] = 0;
            scan_in[chain] = pattern[0];
            for (int cycle = 1; cycle < LENGTH + PATTERN_BITS; cycle++) begin
                @(negedge clock);
                if (cycle >= LENGTH) begin
                    expected = pattern[cycle - LENGTH] ^ CHAIN_INVERTS[chain];
                    if ($isunknown(scan_out[chain]) || scan_out[chain] !== expected) begin
                        errors[chain]++;
                        if (errors[chain] <= REPORT_LIMIT && $isunknown(scan_out[chain]))
                            $display("error: chain %0d bit %0d: X at scan_out after filling, at %t",
                                     chain, cycle - LENGTH, $realtime);
                        else if (errors[chain] <= REPORT_LIMIT)
                            $display("error: chain %0d bit %0d: scan_out %b, expected %b, at %t",
                                     chain, cycle - LENGTH, scan_out[chain], expected, $realtime);
                    end
                end
                scan_in[chain] = cycle < PATTERN_BITS ? pattern[cycle] : 1'b0;
            end
            finished[chain] = 1;
        end
    end

    // Verdict
    initial begin
        int failed;
        $timeformat(-9, 1, " ns", 0);
        done = 0;
        wait (finished.and());
        failed = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $display("chain %2d  length %6d  %s  %0d wrong bits", chain, CHAIN_LENGTH[chain],
                     CHAIN_INVERTS[chain] ? "inverting" : "true     ", errors[chain]);
            failed += errors[chain] != 0;
        end
        if (failed)
            $error("FAIL scan shift: %0d of %0d chains wrong", failed, CHAIN_COUNT);
        else
            $display("PASS scan shift: %0d chains", CHAIN_COUNT);
        done = 1;
    end

endmodule
