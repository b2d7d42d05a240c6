// =============================================================================
// dqe_slot_table.sv : page slots, word counts and dropped fragments
// =============================================================================

module dqe_slot_table (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // Allocation by the scheduler
    output logic            free_valid,
    output logic [4:0]      free_slot,
    input  logic            alloc_valid,
    input  logic [4:0]      alloc_slot,
    input  logic [5:0]      alloc_queue,
    input  logic [33:0]     alloc_page,

    // Bank writes, address {slot, fragment}
    input  logic [7:0]      event_valid,
    input  logic [7:0][7:0] event_address,
    input  logic [7:0]      event_drop,

    // Head page for egress
    input  logic [4:0]      head_slot,
    output logic            head_complete,
    output logic [7:0]      head_dropped,
    output logic            head_error,
    output logic [5:0]      head_queue,
    input  logic            release_valid,
    input  logic [4:0]      release_slot,

    // Double-bit reports by PC, with the slot of each word
    input  logic [7:0]      ded_report,
    input  logic [7:0][4:0] ded_report_slot,

    // Double-bit error capture
    input  logic [4:0]      error_slot,
    output logic [5:0]      error_queue,
    output logic [33:0]     error_page,

    output logic            all_free
);

    // -------------------------------------------------------------------------
    // Free slots
    // -------------------------------------------------------------------------

    logic [31:0] slot_free;
    logic        free_request;
    logic [4:0]  free_request_slot;

    // A slot is freed a cycle after egress decides its last beat, because
    // the decision comes from the far side of the bank groups.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_request      <= 1'b0;
            free_request_slot <= '0;
        end else begin
            free_request      <= release_valid;
            free_request_slot <= release_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_free <= '1;
        end else begin
            for (int slot = 0; slot < 32; slot++) begin
                if (free_request && free_request_slot == 5'(slot)) begin
                    slot_free[slot] <= 1'b1;
                end else if (alloc_valid && alloc_slot == 5'(slot)) begin
                    slot_free[slot] <= 1'b0;
                end
            end
        end
    end

    // Lowest free slot
    always_comb begin
        free_slot = '0;
        for (int slot = 31; slot >= 0; slot--) begin
            if (slot_free[slot]) begin
                free_slot = 5'(slot);
            end
        end
    end

    assign free_valid = |slot_free;
    assign all_free   = &slot_free;

    // -------------------------------------------------------------------------
    // Queue and page pointer store
    // -------------------------------------------------------------------------

    logic [31:0][5:0]  slot_queue;
    logic [31:0][33:0] slot_page;

    for (genvar slot = 0; slot < 32; slot++) begin : g_store
        logic        store_clk;
        logic [5:0]  store_queue;
        logic [33:0] store_page;

        dqe_clock_gate u_store_gate (
            .clk         (clk),
            .enable      (alloc_valid && alloc_slot == 5'(slot)),
            .test_enable (scan_en),
            .gated_clk   (store_clk)
        );

        always_ff @(posedge store_clk) begin
            store_queue <= alloc_queue;
            store_page  <= alloc_page;
        end

        assign slot_queue[slot] = store_queue;
        assign slot_page[slot]  = store_page;
    end

    assign head_queue  = slot_queue[head_slot];
    assign error_queue = slot_queue[error_slot];
    assign error_page  = slot_page[error_slot];

    // -------------------------------------------------------------------------
    // Write events
    // -------------------------------------------------------------------------

    logic [7:0]      write_valid;
    logic [7:0][7:0] write_address;
    logic [7:0]      write_drop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= '0;
        end else begin
            write_valid <= event_valid;
        end
    end

    always_ff @(posedge clk) begin
        write_address <= event_address;
        write_drop    <= event_drop;
    end

    // -------------------------------------------------------------------------
    // Word counts and dropped fragments
    // -------------------------------------------------------------------------

    // Counts run from 0 to 128, so bit 7 is the complete flag.
    logic [31:0][7:0] word_count;
    logic [31:0][7:0] dropped;
    logic [31:0][7:0] slot_hit;
    logic [31:0][3:0] increment;
    logic [31:0][7:0] drop_hit;

    function automatic logic [3:0] count_ones(input logic [7:0] bits);
        logic [1:0] pair0;
        logic [1:0] pair1;
        logic [1:0] pair2;
        logic [1:0] pair3;
        logic [2:0] quad0;
        logic [2:0] quad1;
        pair0 = {1'b0, bits[0]} + {1'b0, bits[1]};
        pair1 = {1'b0, bits[2]} + {1'b0, bits[3]};
        pair2 = {1'b0, bits[4]} + {1'b0, bits[5]};
        pair3 = {1'b0, bits[6]} + {1'b0, bits[7]};
        quad0 = {1'b0, pair0} + {1'b0, pair1};
        quad1 = {1'b0, pair2} + {1'b0, pair3};
        return {1'b0, quad0} + {1'b0, quad1};
    endfunction

    always_comb begin
        for (int slot = 0; slot < 32; slot++) begin
            for (int bank = 0; bank < 8; bank++) begin
                slot_hit[slot][bank] = write_valid[bank] && write_address[bank][7:3] == 5'(slot);
            end
            for (int fragment = 0; fragment < 8; fragment++) begin
                drop_hit[slot][fragment] = 1'b0;
                for (int bank = 0; bank < 8; bank++) begin
                    drop_hit[slot][fragment] = drop_hit[slot][fragment]
                                             | (slot_hit[slot][bank]
                                                & write_drop[bank]
                                                & (write_address[bank][2:0] == 3'(fragment)));
                end
            end
            increment[slot] = count_ones(slot_hit[slot]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_count <= '0;
            dropped    <= '0;
        end else begin
            for (int slot = 0; slot < 32; slot++) begin
                if (free_request && free_request_slot == 5'(slot)) begin
                    word_count[slot] <= '0;
                    dropped[slot]    <= '0;
                end else begin
                    word_count[slot] <= word_count[slot] + 8'(increment[slot]);
                    dropped[slot]    <= dropped[slot] | drop_hit[slot];
                end
            end
        end
    end

    assign head_complete = word_count[head_slot][7];
    assign head_dropped  = dropped[head_slot];

    // -------------------------------------------------------------------------
    // Damaged pages
    // -------------------------------------------------------------------------

    // The register block samples the reports beside the partitions, so they
    // are registered again here before the slots are matched. A report
    // always comes before its word's bank write, so the mark is set before
    // the slot completes and stays until the slot is released.
    logic [7:0]      report_valid;
    logic [7:0][4:0] report_slot;
    logic [31:0]     uncorrectable;
    logic [31:0]     report_hit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            report_valid <= '0;
        end else begin
            report_valid <= ded_report;
        end
    end

    always_ff @(posedge clk) begin
        report_slot <= ded_report_slot;
    end

    always_comb begin
        for (int slot = 0; slot < 32; slot++) begin
            report_hit[slot] = 1'b0;
            for (int pc = 0; pc < 8; pc++) begin
                report_hit[slot] = report_hit[slot]
                                 | (report_valid[pc] & (report_slot[pc] == 5'(slot)));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            uncorrectable <= '0;
        end else begin
            for (int slot = 0; slot < 32; slot++) begin
                if (free_request && free_request_slot == 5'(slot)) begin
                    uncorrectable[slot] <= 1'b0;
                end else if (report_hit[slot]) begin
                    uncorrectable[slot] <= 1'b1;
                end
            end
        end
    end

    assign head_error = uncorrectable[head_slot] | (|dropped[head_slot]);

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n) begin
            for (int slot = 0; slot < 32; slot++) begin
                assert (9'(word_count[slot]) + 9'(increment[slot]) <= 9'd128)
                    else $error("slot %0d written more than 128 times", slot);
                assert (!(slot_free[slot] && |slot_hit[slot]))
                    else $error("write into free slot %0d", slot);
            end
            assert (!(alloc_valid && !slot_free[alloc_slot]))
                else $error("slot %0d allocated twice", alloc_slot);
            assert (!(free_request && slot_free[free_request_slot]))
                else $error("free slot %0d released", free_request_slot);
            assert (!(free_request && !word_count[free_request_slot][7]))
                else $error("slot %0d released before it was complete", free_request_slot);
            for (int slot = 0; slot < 32; slot++) begin
                assert (!(report_hit[slot] && (slot_free[slot] || word_count[slot][7])))
                    else $error("double-bit report for slot %0d after it completed", slot);
            end
        end
    end

endmodule
