// =============================================================================
// dqe_reset_sync.sv : asynchronous assert, synchronous release
// =============================================================================

module dqe_reset_sync #(
    parameter bit REGISTERED_OUTPUT = 1'b0
) (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst_n_out
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // A registered output changes only at a clock edge. Logic that writes a
    // pointer and its storage from one reset then sees one resolved value at
    // the edge, since the asynchronous clear of stage2 can fall inside it.
    if (REGISTERED_OUTPUT) begin : g_registered
        logic stage3;

        always_ff @(posedge clk) begin
            stage3 <= stage2;
        end

        assign rst_n_out = stage3;
    end else begin : g_direct
        assign rst_n_out = stage2;
    end

endmodule
