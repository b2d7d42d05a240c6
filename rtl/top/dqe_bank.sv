// =============================================================================
// dqe_bank.sv : one reassembly bank of two SRAM halves
// =============================================================================

module dqe_bank (
    input  logic        clk,
    input  logic        rst_n,

    // Crossbar write port
    input  logic [1:0]  write_enable,
    input  logic [7:0]  write_address,
    input  logic [63:0] write_data,

    // Egress read port
    input  logic [1:0]  read_enable,
    input  logic [7:0]  read_address,
    output logic [63:0] read_data
);

    logic [1:0]       chip_enable;
    logic [1:0][7:0]  address;
    logic [1:0][63:0] half_data;
    logic             read_half;

    // Each half picks its own address, since one half can be read while the
    // other is written.
    always_comb begin
        for (int half = 0; half < 2; half++) begin
            chip_enable[half] = write_enable[half] | read_enable[half];
            address[half]     = write_enable[half] ? write_address : read_address;
        end
    end

    dqe_sram_256x64 u_half0 (
        .clk          (clk),
        .chip_enable  (chip_enable[0]),
        .write_enable (write_enable[0]),
        .address      (address[0]),
        .write_data   (write_data),
        .read_data    (half_data[0])
    );

    dqe_sram_256x64 u_half1 (
        .clk          (clk),
        .chip_enable  (chip_enable[1]),
        .write_enable (write_enable[1]),
        .address      (address[1]),
        .write_data   (write_data),
        .read_data    (half_data[1])
    );

    // Read data select
    always_ff @(posedge clk) begin
        read_half <= read_enable[1];
    end

    assign read_data = read_half ? half_data[1] : half_data[0];

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(|(write_enable & read_enable)))
                else $error("SRAM read and written in one cycle");
            assert (!(&read_enable))
                else $error("both halves read in one cycle");
        end
    end

endmodule
