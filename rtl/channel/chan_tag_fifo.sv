// =============================================================================
// chan_tag_fifo.sv : in-order fragment tags of one lane
// =============================================================================

module chan_tag_fifo (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       push,
    input  logic [7:0] push_tag,
    input  logic       pop,
    output logic [7:0] head_tag,
    output logic       empty,
    output logic       room_one,
    output logic       room_two
);

    localparam int DEPTH = 32;

    localparam logic [5:0] FULL_COUNT = 6'(DEPTH);
    localparam logic [5:0] ONE_FREE   = 6'(DEPTH - 1);

    logic [7:0] storage [DEPTH];
    logic [4:0] write_index;
    logic [4:0] read_index;
    logic [5:0] count;

    assign head_tag = storage[read_index];
    assign empty    = (count == '0);
    assign room_one = (count < FULL_COUNT);
    assign room_two = (count < ONE_FREE);

    always_ff @(posedge clk) begin
        if (push) begin
            storage[write_index] <= push_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
        end else begin
            if (push) begin
                write_index <= write_index + 1'b1;
            end
            if (pop) begin
                read_index <= read_index + 1'b1;
            end
            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
        end
    end

    // The registered reset is unknown until its first edge, so the checks
    // start once an edge has seen it applied
    logic checks_on = 1'b0;

    always_ff @(posedge clk) begin
        checks_on <= checks_on | ~rst_n;
    end

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(push && !room_one))
        else $error("tag FIFO written while full");

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(pop && empty))
        else $error("tag FIFO read while empty");

endmodule
