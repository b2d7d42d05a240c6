// =============================================================================
// dqe_stripe_sched.sv : page striping, slot allocation and request fan-out
// =============================================================================

module dqe_stripe_sched (
    input  logic            clk,
    input  logic            rst_n,

    // Credit FIFO
    input  logic            credit_valid,
    input  logic [5:0]      credit_queue,
    input  logic [33:0]     credit_page,
    output logic            credit_pop,

    // Slot table
    input  logic            free_valid,
    input  logic [4:0]      free_slot,
    output logic            alloc_valid,
    output logic [4:0]      alloc_slot,
    output logic [5:0]      alloc_queue,
    output logic [33:0]     alloc_page,

    // Page order for egress
    output logic            head_valid,
    output logic [4:0]      head_slot,
    input  logic            head_pop,

    // Partition requests
    output logic [3:0]      req_valid,
    input  logic [3:0]      req_ready,
    output logic [4:0]      req_slot,
    output logic [5:0]      req_queue,
    output logic [33:0]     req_page,
    output logic [3:0][2:0] req_frag0,
    output logic [3:0][2:0] req_frag1,

    // Offset table access from the register port
    input  logic            offset_write,
    input  logic [5:0]      offset_write_queue,
    input  logic [2:0]      offset_write_value,
    input  logic [5:0]      offset_read_queue,
    output logic [2:0]      offset_read_value
);

    // -------------------------------------------------------------------------
    // Page start
    // -------------------------------------------------------------------------

    logic       start;
    logic [2:0] offset;

    logic [63:0][2:0] offset_table;

    // A page starts only when every partition has taken the one before
    assign start       = credit_valid & free_valid & ~|req_valid;
    assign credit_pop  = start;
    assign alloc_valid = start;
    assign alloc_slot  = free_slot;
    assign alloc_queue = credit_queue;
    assign alloc_page  = credit_page;

    assign offset            = offset_table[credit_queue];
    assign offset_read_value = offset_table[offset_read_queue];

    // -------------------------------------------------------------------------
    // Start offsets
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            offset_table <= '0;
        end else begin
            for (int queue = 0; queue < 64; queue++) begin
                if (offset_write && offset_write_queue == 6'(queue)) begin
                    offset_table[queue] <= offset_write_value;
                end else if (start && credit_queue == 6'(queue)) begin
                    offset_table[queue] <= offset + 3'd1;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Partition requests
    // -------------------------------------------------------------------------

    // Fragment k goes to PC (offset + k) mod 8, so PC p holds fragment
    // (p - offset) mod 8.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_valid <= '0;
        end else begin
            for (int channel = 0; channel < 4; channel++) begin
                if (start) begin
                    req_valid[channel] <= 1'b1;
                end else if (req_ready[channel]) begin
                    req_valid[channel] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            req_slot  <= free_slot;
            req_queue <= credit_queue;
            req_page  <= credit_page;
            for (int channel = 0; channel < 4; channel++) begin
                req_frag0[channel] <= 3'(2 * channel) - offset;
                req_frag1[channel] <= 3'(2 * channel + 1) - offset;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Order FIFO
    // -------------------------------------------------------------------------

    // The oldest page sits in a head register, which is placed near egress.
    // There is one entry per slot, so the FIFO can never overflow.
    logic [31:0][4:0] order_slot;
    logic [5:0]       order_write;
    logic [5:0]       order_read;
    logic             order_empty;
    logic             head_load;
    logic             order_push;

    assign order_empty = order_write == order_read;
    assign head_load   = ~head_valid | head_pop;
    assign order_push  = start & ~(head_load & order_empty);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            head_slot   <= '0;
            order_write <= '0;
            order_read  <= '0;
        end else begin
            if (head_load) begin
                if (!order_empty) begin
                    head_valid <= 1'b1;
                    head_slot  <= order_slot[order_read[4:0]];
                    order_read <= order_read + 6'd1;
                end else begin
                    head_valid <= start;
                    head_slot  <= free_slot;
                end
            end
            if (order_push) begin
                order_write <= order_write + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (order_push) begin
            order_slot[order_write[4:0]] <= free_slot;
        end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(order_push && order_write == {~order_read[5], order_read[4:0]}))
                else $error("order FIFO overflow");
            assert (!(head_pop && !head_valid))
                else $error("page released with no page outstanding");
        end
    end

endmodule
