// =============================================================================
// dqe_regs.sv : register port, counters and error capture
// =============================================================================

module dqe_regs (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            pin_rst_n,
    input  logic            scan_en,

    // Register port
    input  logic            reg_req,
    input  logic            reg_we,
    input  logic [11:0]     reg_addr,
    // Only the offset registers store write data
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]     reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic            reg_ack,
    output logic [31:0]     reg_rdata,

    // Partition status, by PC
    input  logic [7:0]      stat_sec,
    input  logic [7:0]      stat_ded,
    input  logic [7:0][4:0] stat_ded_slot,
    input  logic [7:0]      stat_drop,
    input  logic [3:0]      stat_ready,
    output logic            channels_ready,

    // Events and state of the top
    input  logic            credit_accepted,
    input  logic            page_sent,
    input  logic            credit_empty,
    input  logic            pages_idle,

    // Offset table
    output logic            offset_write,
    output logic [5:0]      offset_write_queue,
    output logic [2:0]      offset_write_value,
    output logic [5:0]      offset_read_queue,
    input  logic [2:0]      offset_read_value,

    // Double-bit reports for the slot table, a cycle after the partitions
    output logic [7:0]      ded_report,
    output logic [7:0][4:0] ded_report_slot,

    // Slot of the captured double-bit word
    output logic [4:0]      error_slot,
    input  logic [5:0]      error_queue,
    input  logic [33:0]     error_page
);

    localparam logic [31:0] ID_VALUE = 32'h5944_0002;

    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_STATUS      = 12'h001;
    localparam logic [11:0] ADDR_CREDITS     = 12'h002;
    localparam logic [11:0] ADDR_PAGES       = 12'h003;
    localparam logic [11:0] ADDR_DROPPED     = 12'h004;
    localparam logic [11:0] ADDR_DED_CAPTURE = 12'h005;
    localparam logic [11:0] ADDR_DED_PAGE_LO = 12'h006;
    localparam logic [11:0] ADDR_DED_PAGE_HI = 12'h007;

    // -------------------------------------------------------------------------
    // Access sequence
    // -------------------------------------------------------------------------

    logic        port_req;
    logic        port_we;
    logic [11:0] port_addr;
    logic [2:0]  port_wdata;
    logic        access_start;
    logic        ack;
    logic        ack_last;
    logic        write_strobe;
    logic [31:0] read_value;

    // Port inputs are steady from the start of an access to its ack
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_req <= 1'b0;
        end else begin
            port_req <= reg_req;
        end
    end

    always_ff @(posedge clk) begin
        port_we    <= reg_we;
        port_addr  <= reg_addr;
        port_wdata <= reg_wdata[2:0];
    end

    // reg_req is still high, one cycle late, in the cycle after the ack
    assign access_start = port_req & ~ack & ~ack_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack          <= 1'b0;
            ack_last     <= 1'b0;
            write_strobe <= 1'b0;
            reg_rdata    <= '0;
        end else begin
            ack          <= access_start;
            ack_last     <= ack;
            write_strobe <= access_start & port_we;
            reg_rdata    <= access_start && !port_we ? read_value : 32'd0;
        end
    end

    // The reset pin gates the port directly. The synchronized reset gates it
    // too, since it stays low at the edge after a pulse that no edge sees,
    // where its synchronous reset would lose the access.
    assign reg_ack = ack & pin_rst_n & rst_n;

    // -------------------------------------------------------------------------
    // Writes
    // -------------------------------------------------------------------------

    // Writes take effect in the ack cycle. Counter clears are applied one
    // cycle later, together with the events, which are registered too.
    logic       clear_credits;
    logic       clear_pages;
    logic       clear_dropped;
    logic       rearm_capture;
    logic [7:0] clear_sec;
    logic [7:0] clear_ded;

    assign offset_write       = write_strobe && port_addr[11:6] == 6'b000001;
    assign offset_write_queue = port_addr[5:0];
    assign offset_write_value = port_wdata;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_credits <= 1'b0;
            clear_pages   <= 1'b0;
            clear_dropped <= 1'b0;
            rearm_capture <= 1'b0;
            clear_sec     <= '0;
            clear_ded     <= '0;
        end else begin
            clear_credits <= write_strobe && port_addr == ADDR_CREDITS;
            clear_pages   <= write_strobe && port_addr == ADDR_PAGES;
            clear_dropped <= write_strobe && port_addr == ADDR_DROPPED;
            rearm_capture <= write_strobe && port_addr == ADDR_DED_CAPTURE;
            for (int pc = 0; pc < 8; pc++) begin
                clear_sec[pc] <= write_strobe && port_addr == 12'h010 + 12'(pc);
                clear_ded[pc] <= write_strobe && port_addr == 12'h018 + 12'(pc);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Status inputs
    // -------------------------------------------------------------------------

    logic [7:0]      sec_event;
    logic [7:0]      ded_event;
    logic [7:0][4:0] ded_slot;
    logic [7:0]      drop_event;
    logic [3:0]      ready_state;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sec_event   <= '0;
            ded_event   <= '0;
            drop_event  <= '0;
            ready_state <= '0;
        end else begin
            sec_event   <= stat_sec;
            ded_event   <= stat_ded;
            drop_event  <= stat_drop;
            ready_state <= stat_ready;
        end
    end

    always_ff @(posedge clk) begin
        ded_slot <= stat_ded_slot;
    end

    assign channels_ready = &ready_state;
    assign ded_report      = ded_event;
    assign ded_report_slot = ded_slot;

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    logic [31:0]      credits;
    logic [31:0]      pages;
    logic [31:0]      dropped;
    logic [7:0][31:0] sec_count;
    logic [7:0][31:0] ded_count;
    logic [3:0]       drop_sum;

    always_comb begin
        drop_sum = '0;
        for (int pc = 0; pc < 8; pc++) begin
            drop_sum = drop_sum + 4'(drop_event[pc]);
        end
    end

    dqe_event_counter u_credits (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (clear_credits),
        .step    (credit_accepted),
        .value   (credits)
    );

    dqe_event_counter u_pages (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (clear_pages),
        .step    (page_sent),
        .value   (pages)
    );

    dqe_event_counter #(
        .STEP_WIDTH (4)
    ) u_dropped (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (clear_dropped),
        .step    (drop_sum),
        .value   (dropped)
    );

    for (genvar pc = 0; pc < 8; pc++) begin : g_pc
        dqe_event_counter u_sec (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .clear   (clear_sec[pc]),
            .step    (sec_event[pc]),
            .value   (sec_count[pc])
        );

        dqe_event_counter u_ded (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .clear   (clear_ded[pc]),
            .step    (ded_event[pc]),
            .value   (ded_count[pc])
        );
    end

    // -------------------------------------------------------------------------
    // Double-bit error capture
    // -------------------------------------------------------------------------

    // The PC and slot are taken first. Queue and page pointer follow a cycle
    // later from the slot table, which stands at the far end of the block.
    logic        capture_valid;
    logic        capture;
    logic        capture_fill;
    logic [2:0]  error_pc;
    logic [2:0]  capture_pc;
    logic [4:0]  capture_slot;
    logic [5:0]  capture_queue;
    logic [33:0] capture_page;
    logic        capture_clk;
    logic        fill_clk;

    // Lowest PC first
    always_comb begin
        error_pc = '0;
        for (int pc = 7; pc >= 0; pc--) begin
            if (ded_event[pc]) begin
                error_pc = 3'(pc);
            end
        end
    end

    assign capture    = |ded_event && (!capture_valid || rearm_capture);
    assign error_slot = capture_slot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_fill  <= 1'b0;
        end else begin
            if (capture) begin
                capture_valid <= 1'b1;
            end else if (rearm_capture) begin
                capture_valid <= 1'b0;
            end
            capture_fill <= capture;
        end
    end

    dqe_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    dqe_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (capture_fill),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_pc   <= error_pc;
        capture_slot <= ded_slot[error_pc];
    end

    always_ff @(posedge fill_clk) begin
        capture_queue <= error_queue;
        capture_page  <= error_page;
    end

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    // Capture fields read as zero while no capture is held, which is also
    // what a write to DED_CAPTURE leaves. A new capture reads as held only
    // once its queue and page are filled, a cycle after its PC and slot, so
    // that no read mixes two captures.
    logic [31:0] status;
    logic        capture_shown;
    logic [31:0] capture_word;
    logic [33:0] capture_pointer;

    assign capture_shown   = capture_valid & ~capture_fill;
    assign capture_word    = {capture_shown, 4'd0, capture_pc, 2'd0, capture_queue, 11'd0, capture_slot}
                           & {32{capture_shown}};
    assign capture_pointer = capture_page & {34{capture_shown}};

    assign status = {22'd0,
                     pages_idle,
                     credit_empty,
                     3'd0,
                     ready_state,
                     channels_ready};

    assign offset_read_queue = port_addr[5:0];

    always_comb begin
        read_value = '0;
        case (port_addr)
            ADDR_ID:          read_value = ID_VALUE;
            ADDR_STATUS:      read_value = status;
            ADDR_CREDITS:     read_value = credits;
            ADDR_PAGES:       read_value = pages;
            ADDR_DROPPED:     read_value = dropped;
            ADDR_DED_CAPTURE: read_value = capture_word;
            ADDR_DED_PAGE_LO: read_value = capture_pointer[31:0];
            ADDR_DED_PAGE_HI: read_value = {30'd0, capture_pointer[33:32]};
            default: begin
                if (port_addr[11:4] == 8'h01) begin
                    read_value = port_addr[3] ? ded_count[port_addr[2:0]] : sec_count[port_addr[2:0]];
                end else if (port_addr[11:6] == 6'b000001) begin
                    read_value = {29'd0, offset_read_value};
                end
            end
        endcase
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    // The reset pin is asynchronous, so it is checked outside the clock
    always_comb begin
        assert final (!(reg_ack && !pin_rst_n))
            else $error("register access acknowledged while core_rst_n is low");
    end

endmodule
