// =============================================================================
// dqe_write_xbar.sv : lane-to-bank write arbiter and crossbar
// =============================================================================

module dqe_write_xbar (
    input  logic             clk,
    input  logic             rst_n,

    // Lane requests, lane 2n+M is retM of channel n
    input  logic [7:0][4:0]  lane_req_valid,
    input  logic [7:0][14:0] lane_req_bank,
    input  logic [7:0][4:0]  lane_req_half,
    input  logic [7:0][29:0] lane_req_id,
    output logic [7:0]       lane_grant_valid,
    output logic [7:0][5:0]  lane_grant_id,

    // Lane write registers
    input  logic [7:0]       lane_wr_valid,
    input  logic [7:0]       lane_wr_drop,
    input  logic [7:0][7:0]  lane_wr_addr,
    input  logic [7:0][63:0] lane_wr_data,

    // SRAMs that egress reads two cycles later, [half][bank]
    input  logic [1:0][7:0]  read_mask,

    // Bank write ports, [bank][half]
    output logic [7:0][1:0]  bank_write_enable,
    output logic [7:0][7:0]  bank_write_address,
    output logic [7:0][63:0] bank_write_data,

    // Write events for the slot table
    output logic [7:0]       event_valid,
    output logic [7:0]       event_drop
);

    localparam int REQUESTS = 5;

    // -------------------------------------------------------------------------
    // Request stage
    // -------------------------------------------------------------------------

    // The requests cross from the far partitions into flops beside the
    // arbiter, so the matching starts from local registers. They are then a
    // cycle old, and the grants of the two cycles before are both masked.
    logic [7:0][REQUESTS-1:0]      held_valid;
    logic [7:0][REQUESTS-1:0][2:0] held_bank;
    logic [7:0][REQUESTS-1:0]      held_half;
    logic [7:0][REQUESTS-1:0][5:0] held_id;
    logic [7:0]                    grant_before_valid;
    logic [7:0][5:0]               grant_before_id;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_valid         <= '0;
            grant_before_valid <= '0;
        end else begin
            held_valid         <= lane_req_valid;
            grant_before_valid <= lane_grant_valid;
        end
    end

    always_ff @(posedge clk) begin
        held_bank       <= lane_req_bank;
        held_half       <= lane_req_half;
        held_id         <= lane_req_id;
        grant_before_id <= lane_grant_id;
    end

    // -------------------------------------------------------------------------
    // Diagonal priority
    // -------------------------------------------------------------------------

    // Banks are rotated into columns so that the wavefront always starts on
    // column diagonal 0. Column c holds bank (c + priority) mod 8, kept as one
    // register per column to keep an adder off the request path.
    logic [2:0]      priority_last;
    logic [7:0][2:0] column_bank;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int column = 0; column < 8; column++) begin
                column_bank[column] <= 3'(column);
            end
            priority_last <= 3'd7;
        end else begin
            for (int column = 0; column < 8; column++) begin
                column_bank[column] <= column_bank[column] + 3'd1;
            end
            priority_last <= column_bank[0];
        end
    end

    // -------------------------------------------------------------------------
    // Cell requests
    // -------------------------------------------------------------------------

    logic [7:0][REQUESTS-1:0]      request_open;
    logic [1:0][7:0]               column_read;
    logic [7:0][7:0][REQUESTS-1:0] candidate;
    logic [7:0][7:0][REQUESTS-1:0] choice;
    logic [7:0][7:0]               cell_request;
    logic [7:0][7:0]               choice_half;
    logic [7:0][7:0][5:0]          choice_id;

    // Own grants of the two cycles before
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            for (int r = 0; r < REQUESTS; r++) begin
                request_open[lane][r] = held_valid[lane][r]
                                      & ~(lane_grant_valid[lane] & (held_id[lane][r] == lane_grant_id[lane]))
                                      & ~(grant_before_valid[lane] & (held_id[lane][r] == grant_before_id[lane]));
            end
        end
    end

    // Read mask in column order
    always_comb begin
        for (int half = 0; half < 2; half++) begin
            for (int column = 0; column < 8; column++) begin
                column_read[half][column] = read_mask[half][column_bank[column]];
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            for (int column = 0; column < 8; column++) begin
                for (int r = 0; r < REQUESTS; r++) begin
                    candidate[lane][column][r] = request_open[lane][r]
                                               & (held_bank[lane][r] == column_bank[column])
                                               & ~column_read[held_half[lane][r]][column];
                end
            end
        end
    end

    // Lowest request first. Each cell's entry and half are ready before the
    // wavefront settles, which keeps the grant path short.
    always_comb begin : cell_choice
        logic older;
        for (int lane = 0; lane < 8; lane++) begin
            for (int column = 0; column < 8; column++) begin
                older = 1'b0;
                for (int r = 0; r < REQUESTS; r++) begin
                    choice[lane][column][r] = candidate[lane][column][r] & ~older;
                    older = older | candidate[lane][column][r];
                end
                cell_request[lane][column] = |candidate[lane][column];
                choice_half[lane][column]  = |(choice[lane][column] & held_half[lane]);
                choice_id[lane][column]    = '0;
                for (int r = 0; r < REQUESTS; r++) begin
                    choice_id[lane][column] = choice_id[lane][column]
                                            | ({6{choice[lane][column][r]}} & held_id[lane][r]);
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Oldest-first pass
    // -------------------------------------------------------------------------

    // Each lane offers only its oldest open request, so a row holds at most
    // one cell and every column simply takes the lane that comes first on
    // the diagonals. In column order that is lane c, then c-1, and so on.
    logic [7:0][REQUESTS-1:0] oldest_open;
    logic [7:0][7:0]          first_request;
    logic [7:0][7:0]          first_grant;
    logic [7:0]               row_taken;
    logic [7:0]               column_taken;

    always_comb begin : oldest_request
        logic older;
        for (int lane = 0; lane < 8; lane++) begin
            older = 1'b0;
            for (int r = 0; r < REQUESTS; r++) begin
                oldest_open[lane][r] = request_open[lane][r] & ~older;
                older = older | request_open[lane][r];
            end
            for (int column = 0; column < 8; column++) begin
                first_request[lane][column] = |(candidate[lane][column] & oldest_open[lane]);
            end
        end
    end

    always_comb begin : first_pass
        logic       column_free;
        logic [2:0] lane;
        first_grant = '0;
        for (int column = 0; column < 8; column++) begin
            column_free = 1'b1;
            for (int wave = 0; wave < 8; wave++) begin
                lane = 3'(column - wave);
                first_grant[lane][column] = first_request[lane][column] & column_free;
                column_free = column_free & ~first_request[lane][column];
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            row_taken[lane] = |first_grant[lane];
        end
        for (int column = 0; column < 8; column++) begin
            column_taken[column] = 1'b0;
            for (int lane = 0; lane < 8; lane++) begin
                column_taken[column] = column_taken[column] | first_request[lane][column];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Wavefront over the remaining lanes and banks
    // -------------------------------------------------------------------------

    logic [7:0][7:0] grant;

    always_comb begin : wavefront
        logic [7:0] row_free;
        logic [7:0] column_free;
        logic [2:0] column;
        row_free    = ~row_taken;
        column_free = ~column_taken;
        grant       = first_grant;
        for (int wave = 0; wave < 8; wave++) begin
            for (int lane = 0; lane < 8; lane++) begin
                column = 3'(lane + wave);
                if (cell_request[lane][column] && row_free[lane] && column_free[column]) begin
                    grant[lane][column] = 1'b1;
                    row_free[lane]      = 1'b0;
                    column_free[column] = 1'b0;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Grants to lanes and column records
    // -------------------------------------------------------------------------

    logic [7:0][5:0] next_grant_id;
    logic [7:0][7:0] next_column_lane;
    logic [7:0]      next_column_half;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            next_grant_id[lane] = '0;
            for (int column = 0; column < 8; column++) begin
                next_grant_id[lane] = next_grant_id[lane]
                                    | ({6{grant[lane][column]}} & choice_id[lane][column]);
            end
        end
    end

    always_comb begin
        for (int column = 0; column < 8; column++) begin
            next_column_half[column] = 1'b0;
            for (int lane = 0; lane < 8; lane++) begin
                next_column_lane[column][lane] = grant[lane][column];
                next_column_half[column] = next_column_half[column]
                                         | (grant[lane][column] & choice_half[lane][column]);
            end
        end
    end

    logic [7:0][7:0] column_lane;
    logic [7:0]      column_half;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_grant_valid <= '0;
            lane_grant_id    <= '0;
            column_lane      <= '0;
            column_half      <= '0;
        end else begin
            for (int lane = 0; lane < 8; lane++) begin
                lane_grant_valid[lane] <= |grant[lane];
            end
            lane_grant_id <= next_grant_id;
            column_lane   <= next_column_lane;
            column_half   <= next_column_half;
        end
    end

    // -------------------------------------------------------------------------
    // Bank records
    // -------------------------------------------------------------------------

    // Columns go back to banks one cycle after the grant, while the lanes
    // load their write registers.
    logic [7:0][7:0] bank_lane;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_lane         <= '0;
            bank_write_enable <= '0;
        end else begin
            for (int bank = 0; bank < 8; bank++) begin
                bank_lane[bank]            <= column_lane[3'(bank) - priority_last];
                bank_write_enable[bank][0] <= |column_lane[3'(bank) - priority_last]
                                            & ~column_half[3'(bank) - priority_last];
                bank_write_enable[bank][1] <= |column_lane[3'(bank) - priority_last]
                                            & column_half[3'(bank) - priority_last];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Write multiplexers
    // -------------------------------------------------------------------------

    // Nothing but the registered one-hot lane select may sit on this path,
    // which runs from the partitions' write registers straight to the SRAMs.
    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            bank_write_address[bank] = '0;
            bank_write_data[bank]    = '0;
            event_drop[bank]         = 1'b0;
            for (int lane = 0; lane < 8; lane++) begin
                bank_write_address[bank] = bank_write_address[bank]
                                         | ({8{bank_lane[bank][lane]}} & lane_wr_addr[lane]);
                bank_write_data[bank]    = bank_write_data[bank]
                                         | ({64{bank_lane[bank][lane]}} & lane_wr_data[lane]);
                event_drop[bank]         = event_drop[bank]
                                         | (bank_lane[bank][lane] & lane_wr_drop[lane]);
            end
            event_valid[bank] = |bank_write_enable[bank];
        end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    // Reads announced two cycles before they happen
    logic [1:0][7:0] read_soon;
    logic [1:0][7:0] read_now;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_soon <= '0;
            read_now  <= '0;
        end else begin
            read_soon <= read_mask;
            read_now  <= read_soon;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            for (int bank = 0; bank < 8; bank++) begin
                for (int half = 0; half < 2; half++) begin
                    assert (!(bank_write_enable[bank][half] && read_now[half][bank]))
                        else $error("write into bank %0d half %0d while egress reads it", bank, half);
                end
            end
            for (int lane = 0; lane < 8; lane++) begin
                assert ((grant[lane] & (grant[lane] - 8'd1)) == 8'd0)
                    else $error("lane %0d granted more than one bank", lane);
            end
            for (int column = 0; column < 8; column++) begin
                assert ((next_column_lane[column] & (next_column_lane[column] - 8'd1)) == 8'd0)
                    else $error("bank %0d granted to more than one lane", column_bank[column]);
            end
            for (int bank = 0; bank < 8; bank++) begin
                assert (!event_valid[bank] || |(bank_lane[bank] & lane_wr_valid))
                    else $error("bank %0d written from a lane without a valid word", bank);
            end
        end
    end

endmodule
