// =============================================================================
// chan_secded.sv : two-stage (72,64) correction of returned words
// =============================================================================

module chan_secded
    import chan_ecc_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [63:0] in_data,
    input  logic [7:0]  in_ecc,
    input  logic [4:0]  in_slot,
    input  logic [2:0]  in_frag,
    input  logic [3:0]  in_word,

    output logic        out_valid,
    output logic [63:0] out_data,
    output logic [4:0]  out_slot,
    output logic [2:0]  out_frag,
    output logic [3:0]  out_word,
    output logic        busy,

    output logic        stat_sec,
    output logic        stat_ded,
    output logic [4:0]  stat_ded_slot
);

    // -------------------------------------------------------------------------
    // Syndrome stage
    // -------------------------------------------------------------------------

    logic        check_valid;
    logic [63:0] check_data;
    logic [6:0]  check_syndrome;
    logic        check_parity;
    logic [4:0]  check_slot;
    logic [2:0]  check_frag;
    logic [3:0]  check_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            check_data     <= in_data;
            check_syndrome <= in_ecc[6:0] ^ ecc_check_bits(in_data);
            check_parity   <= ^{in_ecc, in_data};
            check_slot     <= in_slot;
            check_frag     <= in_frag;
            check_word     <= in_word;
        end
    end

    // -------------------------------------------------------------------------
    // Correction stage
    // -------------------------------------------------------------------------

    logic [63:0] data_hit;
    logic        check_hit;
    logic        syndrome_zero;
    logic        correctable;
    logic        single_error;
    logic        double_error;

    for (genvar index = 0; index < 64; index++) begin : g_data_hit
        localparam logic [6:0] POSITION = ecc_data_position(index);
        assign data_hit[index] = (check_syndrome == POSITION);
    end

    always_comb begin
        check_hit = 1'b0;
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            check_hit = check_hit | (check_syndrome == 7'(1 << bit_index));
        end
    end

    assign syndrome_zero = (check_syndrome == '0);
    assign correctable   = syndrome_zero | check_hit | (|data_hit);
    assign single_error  = check_parity & correctable;
    assign double_error  = check_parity ? ~correctable : ~syndrome_zero;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            stat_sec  <= 1'b0;
            stat_ded  <= 1'b0;
        end else begin
            out_valid <= check_valid;
            stat_sec  <= check_valid & single_error;
            stat_ded  <= check_valid & double_error;
        end
    end

    // An uncorrectable word leaves as received, since no data_hit bit is set
    always_ff @(posedge clk) begin
        if (check_valid) begin
            out_data <= check_data ^ (data_hit & {64{check_parity}});
            out_slot <= check_slot;
            out_frag <= check_frag;
            out_word <= check_word;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stat_ded_slot <= '0;
        end else if (check_valid && double_error) begin
            stat_ded_slot <= check_slot;
        end
    end

    assign busy = check_valid | out_valid;

endmodule
