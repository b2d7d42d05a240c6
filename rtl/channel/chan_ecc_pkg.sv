// =============================================================================
// chan_ecc_pkg.sv : (72,64) SEC-DED code functions
// =============================================================================

package chan_ecc_pkg;

    // Codeword position of a data bit
    function automatic logic [6:0] ecc_data_position(input int index);
        logic [6:0] position;
        int         found;
        position = '0;
        found = 0;
        for (int candidate = 3; candidate < 72; candidate++) begin
            if ((candidate & (candidate - 1)) != 0) begin
                if (found == index) begin
                    position = 7'(candidate);
                end
                found++;
            end
        end
        return position;
    endfunction

    // Data bits covered by check bits 0 to 6
    function automatic logic [6:0][63:0] ecc_build_masks();
        logic [6:0][63:0] masks;
        logic [6:0]       position;
        masks = '0;
        for (int index = 0; index < 64; index++) begin
            position = ecc_data_position(index);
            for (int check = 0; check < 7; check++) begin
                masks[check][index] = position[check];
            end
        end
        return masks;
    endfunction

    localparam logic [6:0][63:0] ECC_MASKS = ecc_build_masks();

    function automatic logic [6:0] ecc_check_bits(input logic [63:0] data);
        logic [6:0] check;
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            check[bit_index] = ^(data & ECC_MASKS[bit_index]);
        end
        return check;
    endfunction

    // Check bit 7 is the parity of the data and check bits 0 to 6
    function automatic logic [7:0] ecc_encode(input logic [63:0] data);
        logic [6:0] check;
        check = ecc_check_bits(data);
        return {^{data, check}, check};
    endfunction

endpackage
