// =============================================================================
// ICGx2_ASAP7_75t_R.v : behavioural clock gate model for own simulations
// =============================================================================

// The sign-off bench build supplies the kit's own model. This one stands in
// for the project's quick simulations only, and follows the cell's function:
// a latch open while CLK is low, ANDed with CLK.
module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg enable_latched;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;
endmodule
