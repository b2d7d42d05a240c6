// =============================================================================
// fakeram_256x64.v : synchronous single-port RAM model for own simulations
// =============================================================================

`timescale 1ns/1ps

// The sign-off bench build supplies the kit's own model. This one follows the
// macro's pins. A write replaces the word, and the read data is registered.
module fakeram_256x64 (
    output reg [63:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [63:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [63:0] memory [0:255];

    always @(posedge clk)
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end

endmodule
