// =============================================================================
// yarrow_dqe_tb.sv : self-checking top-level testbench of yarrow_dqe
// =============================================================================

`timescale 1ns/1ps

module yarrow_dqe_tb;

    import tb_bench_pkg::*;

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_STATUS      = 12'h001;
    localparam logic [11:0] REG_CREDITS     = 12'h002;
    localparam logic [11:0] REG_PAGES       = 12'h003;
    localparam logic [11:0] REG_DROPPED     = 12'h004;
    localparam logic [11:0] REG_DED_CAPTURE = 12'h005;
    localparam logic [11:0] REG_DED_PAGE_LO = 12'h006;
    localparam logic [11:0] REG_DED_PAGE_HI = 12'h007;
    localparam logic [11:0] REG_SEC_COUNT   = 12'h010;
    localparam logic [11:0] REG_DED_COUNT   = 12'h018;
    localparam logic [11:0] REG_OFFSET      = 12'h040;

    localparam logic [31:0] ID_VALUE        = 32'h5944_0002;
    localparam logic [31:0] STATUS_IDLE     = 32'h0000_031F;

    // -------------------------------------------------------------------------
    // Design ports
    // -------------------------------------------------------------------------

    logic         core_clk;
    logic         core_rst_n;
    logic         phy_clk      [4];
    logic         phy_rst_n    [4];
    logic         rd_clk       [8];
    logic         cmd_clk      [4];
    logic [65:0]  cmd_link     [4];
    logic [63:0]  rl_data      [8];
    logic [7:0]   rl_ecc       [8];
    logic         rl_valid     [8];
    logic         rl_refresh_busy [8];
    logic         rl_credit    [8];

    logic         scan_en;
    logic [23:0]  scan_in;
    logic [23:0]  scan_out;

    logic         crd_valid;
    logic [5:0]   crd_queue;
    logic [33:0]  crd_page;
    logic         crd_ready;

    logic         egr_valid;
    logic [255:0] egr_data;
    logic [5:0]   egr_queue;
    logic         egr_start;
    logic         egr_end;
    logic         egr_error;
    logic         egr_ready;

    logic         reg_req;
    logic         reg_we;
    logic [11:0]  reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    real core_period;
    real core_high;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 0.941;
        core_high = $floor(core_period * 500.0) / 1000.0;
        core_clk  = 1'b0;
        forever begin
            #(core_period - core_high) core_clk = 1'b1;
            #(core_high) core_clk = 1'b0;
        end
    end

    // The rd clocks of late_rd_channel lead its phy_clk by a fraction of a
    // cycle, so that a channel reset released just before a phy_clk edge
    // reaches the rd domains one cycle after the phy domain
    int late_rd_channel = -1;

    function automatic real rd_clock_phase(input int lane);
        real phase = clock_phase(400 + lane);
        if (lane / 2 == late_rd_channel) begin
            phase = clock_phase(300 + lane / 2) - (0.2 + 0.1 * clock_phase(500 + lane) / 1.25);
            if (phase < 0.0)
                phase += 1.25;
        end
        return phase;
    endfunction

    // 800 MHz clocks start at a phase drawn from the seed
    for (genvar n = 0; n < 4; n++) begin : g_phy_clock
        initial begin
            phy_clk[n] = 1'b0;
            #0.001;
            #(clock_phase(300 + n));
            forever begin
                #0.625 phy_clk[n] = 1'b1;
                #0.625 phy_clk[n] = 1'b0;
            end
        end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_rd_clock
        initial begin
            rd_clk[lane] = 1'b0;
            #0.001;
            #(rd_clock_phase(lane));
            forever begin
                #0.625 rd_clk[lane] = 1'b1;
                #0.625 rd_clk[lane] = 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    yarrow_dqe dut (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .scan_en              (scan_en),
        .scan_in              (scan_in),
        .scan_out             (scan_out),

        .crd_valid            (crd_valid),
        .crd_queue            (crd_queue),
        .crd_page             (crd_page),
        .crd_ready            (crd_ready),

        .egr_valid            (egr_valid),
        .egr_data             (egr_data),
        .egr_queue            (egr_queue),
        .egr_start            (egr_start),
        .egr_end              (egr_end),
        .egr_error            (egr_error),
        .egr_ready            (egr_ready),

        .reg_req              (reg_req),
        .reg_we               (reg_we),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_ack              (reg_ack),
        .reg_rdata            (reg_rdata),

        .ch0_phy_clk          (phy_clk[0]),
        .ch0_phy_rst_n        (phy_rst_n[0]),
        .ch0_rd_clk0          (rd_clk[0]),
        .ch0_rd_clk1          (rd_clk[1]),
        .ch0_cmd_clk          (cmd_clk[0]),
        .ch0_cmd_link         (cmd_link[0]),
        .ch0_rl0_data         (rl_data[0]),
        .ch0_rl0_ecc          (rl_ecc[0]),
        .ch0_rl0_valid        (rl_valid[0]),
        .ch0_rl0_refresh_busy (rl_refresh_busy[0]),
        .ch0_rl0_credit       (rl_credit[0]),
        .ch0_rl1_data         (rl_data[1]),
        .ch0_rl1_ecc          (rl_ecc[1]),
        .ch0_rl1_valid        (rl_valid[1]),
        .ch0_rl1_refresh_busy (rl_refresh_busy[1]),
        .ch0_rl1_credit       (rl_credit[1]),

        .ch1_phy_clk          (phy_clk[1]),
        .ch1_phy_rst_n        (phy_rst_n[1]),
        .ch1_rd_clk0          (rd_clk[2]),
        .ch1_rd_clk1          (rd_clk[3]),
        .ch1_cmd_clk          (cmd_clk[1]),
        .ch1_cmd_link         (cmd_link[1]),
        .ch1_rl0_data         (rl_data[2]),
        .ch1_rl0_ecc          (rl_ecc[2]),
        .ch1_rl0_valid        (rl_valid[2]),
        .ch1_rl0_refresh_busy (rl_refresh_busy[2]),
        .ch1_rl0_credit       (rl_credit[2]),
        .ch1_rl1_data         (rl_data[3]),
        .ch1_rl1_ecc          (rl_ecc[3]),
        .ch1_rl1_valid        (rl_valid[3]),
        .ch1_rl1_refresh_busy (rl_refresh_busy[3]),
        .ch1_rl1_credit       (rl_credit[3]),

        .ch2_phy_clk          (phy_clk[2]),
        .ch2_phy_rst_n        (phy_rst_n[2]),
        .ch2_rd_clk0          (rd_clk[4]),
        .ch2_rd_clk1          (rd_clk[5]),
        .ch2_cmd_clk          (cmd_clk[2]),
        .ch2_cmd_link         (cmd_link[2]),
        .ch2_rl0_data         (rl_data[4]),
        .ch2_rl0_ecc          (rl_ecc[4]),
        .ch2_rl0_valid        (rl_valid[4]),
        .ch2_rl0_refresh_busy (rl_refresh_busy[4]),
        .ch2_rl0_credit       (rl_credit[4]),
        .ch2_rl1_data         (rl_data[5]),
        .ch2_rl1_ecc          (rl_ecc[5]),
        .ch2_rl1_valid        (rl_valid[5]),
        .ch2_rl1_refresh_busy (rl_refresh_busy[5]),
        .ch2_rl1_credit       (rl_credit[5]),

        .ch3_phy_clk          (phy_clk[3]),
        .ch3_phy_rst_n        (phy_rst_n[3]),
        .ch3_rd_clk0          (rd_clk[6]),
        .ch3_rd_clk1          (rd_clk[7]),
        .ch3_cmd_clk          (cmd_clk[3]),
        .ch3_cmd_link         (cmd_link[3]),
        .ch3_rl0_data         (rl_data[6]),
        .ch3_rl0_ecc          (rl_ecc[6]),
        .ch3_rl0_valid        (rl_valid[6]),
        .ch3_rl0_refresh_busy (rl_refresh_busy[6]),
        .ch3_rl0_credit       (rl_credit[6]),
        .ch3_rl1_data         (rl_data[7]),
        .ch3_rl1_ecc          (rl_ecc[7]),
        .ch3_rl1_valid        (rl_valid[7]),
        .ch3_rl1_refresh_busy (rl_refresh_busy[7]),
        .ch3_rl1_credit       (rl_credit[7])
    );

    // -------------------------------------------------------------------------
    // Controllers, queue manager and egress receiver
    // -------------------------------------------------------------------------

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        tb_lane #(
            .CHANNEL (lane / 2),
            .LANE    (lane % 2)
        ) u_lane (
            .phy_rst_n    (phy_rst_n[lane / 2]),
            .cmd_clk      (cmd_clk[lane / 2]),
            .cmd_link     (cmd_link[lane / 2]),
            .rd_clk       (rd_clk[lane]),
            .data         (rl_data[lane]),
            .ecc          (rl_ecc[lane]),
            .valid        (rl_valid[lane]),
            .refresh_busy (rl_refresh_busy[lane]),
            .credit       (rl_credit[lane])
        );
    end

    tb_credit_source u_credit_source (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .crd_ready  (crd_ready),
        .crd_valid  (crd_valid),
        .crd_queue  (crd_queue),
        .crd_page   (crd_page)
    );

    tb_egress_sink u_egress_sink (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .egr_valid  (egr_valid),
        .egr_data   (egr_data),
        .egr_queue  (egr_queue),
        .egr_start  (egr_start),
        .egr_end    (egr_end),
        .egr_error  (egr_error),
        .egr_ready  (egr_ready)
    );

    always @(negedge core_rst_n) begin
        if (book != null && $realtime > 0)
            book.core_reset();
    end

    // cmd_clk stops while its channel is held in reset. A netlist that
    // starts from random state holds its reset synchronizer and the clock
    // gate's latch as they power up until the first phy_clk edges, so the
    // check starts at the second rising edge.
    for (genvar n = 0; n < 4; n++) begin : g_cmd_clock_watch
        realtime reset_fall = 0;
        int      phy_edges = 0;

        always @(negedge phy_rst_n[n])
            reset_fall = $realtime;

        always @(posedge phy_clk[n])
            if (phy_edges < 2)
                phy_edges++;

        always @(posedge cmd_clk[n])
            if (phy_rst_n[n] === 1'b0 && $realtime > reset_fall && phy_edges >= 2)
                tb_fail($sformatf("ch%0d_cmd_clk rose while ch%0d_phy_rst_n was low", n, n));
    end

    // -------------------------------------------------------------------------
    // Register port
    // -------------------------------------------------------------------------

    bit     register_busy;
    longint reset_cycles;
    int     core_falls;

    always @(negedge core_rst_n)
        core_falls++;

    initial begin
        reg_req       = 1'b0;
        reg_we        = 1'b0;
        reg_addr      = '0;
        reg_wdata     = '0;
        register_busy = 0;
        reset_cycles  = 0;
    end

    // reg_ack only answers an access, and never while core_rst_n is low
    always @(posedge core_clk) begin
        if (core_rst_n !== 1'b1) begin
            reset_cycles++;
            if (reset_cycles > 2 && reg_ack !== 1'b0)
                tb_fail("reg_ack is not low while core_rst_n is low");
        end else if ($isunknown(reg_ack))
            tb_fail("reg_ack is unknown after reset");
        else if (reg_ack && !register_busy)
            tb_fail("reg_ack without an access");
    end

    // One access. reg_ack must come two to four cycles after the start, and an
    // access under way when the core reset is asserted starts again after it.
    // A reset pulse between two edges counts as a reset seen at the edge
    // before, so the access is lost and starts again from the next edge.
    task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                   output logic [31:0] read_data, output realtime ack_time);
        int cycles   = -1;
        bit finished = 0;
        int falls    = core_falls;

        while (register_busy)
            @(negedge core_clk);
        register_busy = 1;
        @(negedge core_clk);
        reg_req   = 1'b1;
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = write_data;
        read_data = '0;
        ack_time  = 0;

        while (!finished) begin
            @(posedge core_clk);
            if (core_rst_n !== 1'b1) begin
                cycles = -1;
                falls  = core_falls;
            end else if (falls != core_falls) begin
                cycles = 0;
                falls  = core_falls;
                if (reg_ack !== 1'b0)
                    tb_fail($sformatf("reg_ack at the first core_clk edge after a core_rst_n pulse, for the access to %h that the pulse cut",
                                      address));
            end else begin
                cycles++;
                if (reg_ack === 1'b1) begin
                    if (cycles < 2)
                        tb_fail($sformatf("reg_ack %0d cycles after the access to %h started", cycles, address));
                    read_data = reg_rdata;
                    ack_time  = $realtime;
                    finished  = 1;
                end else if (cycles >= 4) begin
                    tb_fail($sformatf("no reg_ack 4 cycles after the access to %h started", address));
                    finished = 1;
                end
            end
        end

        @(negedge core_clk);
        reg_req = 1'b0;
        if (write && ack_time > 0)
            register_written(address, write_data, ack_time);
        @(posedge core_clk);
        if (reg_ack !== 1'b0)
            tb_fail("reg_ack high for more than one cycle");
        @(negedge core_clk);
        register_busy = 0;
    endtask

    // What a write does to the bench's own copy of the registers
    function automatic void register_written(input logic [11:0] address, input logic [31:0] value, input realtime when);
        if (address == REG_CREDITS)
            book.credits_floor = when;
        else if (address == REG_PAGES)
            book.pages_floor = when;
        else if (address == REG_DROPPED)
            book.dropped_count = 0;
        else if (address == REG_DED_CAPTURE)
            book.capture_valid = 0;
        else if (address >= REG_SEC_COUNT && address < REG_SEC_COUNT + 8)
            book.sec_count[address - REG_SEC_COUNT] = 0;
        else if (address >= REG_DED_COUNT && address < REG_DED_COUNT + 8)
            book.ded_count[address - REG_DED_COUNT] = 0;
        else if (address >= REG_OFFSET && address < REG_OFFSET + 64)
            book.offset[address - REG_OFFSET] = int'(value[2:0]);
    endfunction

    task automatic register_write(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] unused;
        realtime     when;
        register_access(1, address, value, unused, when);
    endtask

    task automatic register_read(input logic [11:0] address, output logic [31:0] value);
        realtime when;
        register_access(0, address, '0, value, when);
    endtask

    task automatic register_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        register_read(address, value);
        if (value !== expected)
            tb_fail($sformatf("%s (%h) reads %h, expected %h", name, address, value, expected));
    endtask

    // A counter read while its events go on lies between the counts at the
    // start and at the end of the access
    task automatic register_expect_counting(input logic [11:0] address, input string name);
        logic [31:0] value;
        int          low = (address == REG_CREDITS) ? book.credits_count() : book.pages_count();
        int          high;
        register_read(address, value);
        high = (address == REG_CREDITS) ? book.credits_count() : book.pages_count();
        if (int'(value) < low || int'(value) > high)
            tb_fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
    endtask

    // Offsets change only while no credit of the queue waits for the scheduler
    task automatic set_offset(input int queue, input logic [31:0] value);
        book.queue_locked[queue] = 1;
        @(posedge core_clk);
        @(negedge core_clk);
        while (!book.queue_scheduled(queue))
            @(negedge core_clk);
        register_write(REG_OFFSET + 12'(queue), value);
        book.queue_locked[queue] = 0;
    endtask

    // -------------------------------------------------------------------------
    // Common steps
    // -------------------------------------------------------------------------

    string    test_name;
    realtime  time_limit;
    int       last_beats;
    realtime  last_progress;

    task automatic configure_lanes(input real latency_min, input real latency_max, input int gap_permille,
                                   input int credit_delay_min, input int credit_delay_max, input int initial_credits);
        for (int pc = 0; pc < 8; pc++) begin
            book.lane[pc].latency_min      = latency_min;
            book.lane[pc].latency_max      = latency_max;
            book.lane[pc].gap_permille     = gap_permille;
            book.lane[pc].credit_delay_min = credit_delay_min;
            book.lane[pc].credit_delay_max = credit_delay_max;
            book.lane[pc].initial_credits  = initial_credits;
        end
    endtask

    task automatic start_up();
        realtime release_time [5];
        core_rst_n = 1'b0;
        foreach (phy_rst_n[n])
            phy_rst_n[n] = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        foreach (release_time[i])
            release_time[i] = test_random.real_range(40.0, 48.0);
        fork
            begin
                #(release_time[0]);
                phy_rst_n[0] = 1'b1;
            end
            begin
                #(release_time[1]);
                phy_rst_n[1] = 1'b1;
            end
            begin
                #(release_time[2]);
                phy_rst_n[2] = 1'b1;
            end
            begin
                #(release_time[3]);
                phy_rst_n[3] = 1'b1;
            end
            begin
                #(release_time[4]);
                core_rst_n = 1'b1;
            end
        join
    endtask

    task automatic wait_drained();
        int quiet = 0;
        while (quiet < 40) begin
            @(posedge core_clk);
            quiet = book.drained() ? quiet + 1 : 0;
        end
    endtask

    task automatic wait_pages_left(input int count);
        while (book.pages_left < count)
            @(posedge core_clk);
    endtask

    // First word on each lane from a rising edge of rd_clk after watch_from
    realtime watch_from;
    realtime first_word_at [8];

    for (genvar lane = 0; lane < 8; lane++) begin : g_word_watch
        always @(posedge rd_clk[lane])
            if (rl_valid[lane] === 1'b1 && watch_from > 0 && first_word_at[lane] < watch_from)
                first_word_at[lane] = $realtime;
    end

    function automatic realtime first_word_after(input realtime from);
        realtime first = 0;
        foreach (first_word_at[lane])
            if (first_word_at[lane] >= from && (first == 0 || first_word_at[lane] < first))
                first = first_word_at[lane];
        return first;
    endfunction

    // A new plan of credits with no gap, offered from the next cycle on
    task automatic hold_credits(input int count);
        book.plan_queue.delete();
        book.plan_page.delete();
        book.plan_gap.delete();
        for (int i = 0; i < count; i++)
            book.add_credit(6'(test_random.range(0, 63)), 34'(test_random.next()), 0);
    endtask

    // First cycle of crd_ready high after a core reset. The credit held across
    // the reset must be taken in that cycle.
    task automatic wait_first_credit(output realtime rise, output int cycles);
        int   taken  = book.accepted;
        logic ready;
        cycles = 0;
        do begin
            @(posedge core_clk);
            ready = crd_ready;
            cycles++;
        end while (ready !== 1'b1 && cycles < 4000);
        rise       = $realtime;
        watch_from = rise;
        #0.01;
        if (ready !== 1'b1)
            tb_fail($sformatf("crd_ready still low %0d cycles after the core reset", cycles));
        else if (book.accepted != taken + 1)
            tb_fail("the credit held across the reset was not taken in the first cycle of crd_ready");
    endtask

    task automatic wait_all_returned();
        for (int waited = 0; waited < 4000 && !book.all_returned(); waited++)
            @(posedge core_clk);
    endtask

    task automatic add_pages(input int count, input int queue_low, input int queue_high, input int gap_max);
        for (int i = 0; i < count; i++)
            book.add_credit(6'(test_random.range(queue_low, queue_high)), 34'(test_random.next()),
                            test_random.chance(400) ? 0 : test_random.range(0, gap_max));
    endtask

    task automatic random_refresh(input int pc, input realtime from, input realtime to,
                                  input real length_min, input real length_max, input real space_min, input real space_max);
        realtime at = from + test_random.real_range(0.0, space_max);
        while (at < to) begin
            realtime length = test_random.real_range(length_min, length_max);
            book.lane[pc].add_refresh(at, at + length);
            at += length + test_random.real_range(space_min, space_max);
        end
    endtask

    task automatic check_registers();
        int choice;
        register_expect(REG_ID, ID_VALUE, "ID");
        register_expect(REG_STATUS, STATUS_IDLE, "STATUS");
        register_expect(REG_CREDITS, book.credits_count(), "CREDITS");
        register_expect(REG_PAGES, book.pages_count(), "PAGES");
        register_expect(REG_DROPPED, book.dropped_count, "DROPPED");
        for (int pc = 0; pc < 8; pc++) begin
            register_expect(REG_SEC_COUNT + 12'(pc), book.sec_count[pc], $sformatf("SEC_COUNT[%0d]", pc));
            register_expect(REG_DED_COUNT + 12'(pc), book.ded_count[pc], $sformatf("DED_COUNT[%0d]", pc));
        end

        check_capture(choice);
        for (int queue = 0; queue < 64; queue++)
            register_expect(REG_OFFSET + 12'(queue), book.offset[queue], $sformatf("OFFSET[%0d]", queue));
    endtask

    // A clearing write leaves the whole capture register at zero
    task automatic check_capture(output int found);
        logic [31:0] value;
        logic [31:0] expected;
        string       choices = "";

        found = -1;
        if (!book.capture_valid) begin
            register_expect(REG_DED_CAPTURE, 32'h0, "DED_CAPTURE");
            return;
        end
        register_read(REG_DED_CAPTURE, value);
        foreach (book.capture_choices[i]) begin
            expected        = '0;
            expected[31]    = 1'b1;
            expected[26:24] = book.capture_choices[i].pc;
            expected[21:16] = book.capture_choices[i].queue_id;
            expected[4:0]   = book.capture_choices[i].slot;
            choices = {choices, (i > 0) ? " or " : "", $sformatf("%h", expected)};
            if (value === expected && found < 0)
                found = i;
        end
        if (found < 0) begin
            tb_fail($sformatf("DED_CAPTURE (%h) reads %h, expected %s", REG_DED_CAPTURE, value, choices));
            return;
        end
        register_expect(REG_DED_PAGE_LO, book.capture_choices[found].page[31:0], "DED_PAGE_LO");
        register_expect(REG_DED_PAGE_HI, {30'b0, book.capture_choices[found].page[33:32]}, "DED_PAGE_HI");
    endtask

    task automatic finish_run();
        wait_drained();
        repeat (20)
            @(posedge core_clk);
        book.final_checks();
        check_registers();
        check_registers();
        tb_note($sformatf("%0d pages checked, %0d fragments dropped (%0d just after a channel reset), %0d egress stall cycles",
                          book.pages_left, book.zero_fragments, book.late_drops, book.stall_cycles));
        tb_note($sformatf("%0d refresh-busy periods, at most %0d commands of a PC after a rise, longest read latency %0.1f ns",
                          refresh_periods(), most_after_rise(), max_latency()));
        tb_note($sformatf("%0d damaged pages (%0d by dropped fragments alone), %0d clean, first pages after a reset %0d clean and %0d damaged",
                          book.damaged_pages, book.drop_damaged, book.clean_pages, book.first_clean, book.first_damaged));
        if (book.least_lead >= 0)
            tb_note($sformatf("least cycles from the first uncorrectable word of a page at the pins to its egr_start: %0d", book.least_lead));
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", error_count);
        $finish;
    endtask

    function automatic int refresh_periods();
        int count = 0;
        for (int pc = 0; pc < 8; pc++)
            count += book.lane[pc].refresh_periods;
        return count;
    endfunction

    function automatic int most_after_rise();
        int most = 0;
        for (int pc = 0; pc < 8; pc++)
            if (book.lane[pc].most_after_rise > most)
                most = book.lane[pc].most_after_rise;
        return most;
    endfunction

    function automatic real max_latency();
        real latency = 0.0;
        for (int pc = 0; pc < 8; pc++)
            if (book.lane[pc].max_latency > latency)
                latency = book.lane[pc].max_latency;
        return latency;
    endfunction

    // -------------------------------------------------------------------------
    // Watchdog
    // -------------------------------------------------------------------------

    initial begin
        time_limit    = 60_000.0;
        last_beats    = 0;
        last_progress = 0;
        forever begin
            #1000;
            if ($realtime > time_limit) begin
                $display("BENCH FAIL: watchdog, run %s still going at %0.0f ns", test_name, $realtime);
                $finish;
            end
            if (book.beats_taken != last_beats || book.pages.size() == 0 || book.egress_hold) begin
                last_beats    = book.beats_taken;
                last_progress = $realtime;
            end else if ($realtime - last_progress > 20_000.0) begin
                $display("BENCH FAIL: watchdog, no egress beat for 20 us with %0d pages outstanding", book.pages.size());
                $finish;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Runs
    // -------------------------------------------------------------------------

    initial begin
        read_plusargs();
        book        = new();
        core_rst_n  = 1'b0;
        foreach (phy_rst_n[n])
            phy_rst_n[n] = 1'b0;
        scan_en     = 1'b0;
        scan_in     = '0;
        test_random = new(seed_value, 1);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "random";
        tb_note($sformatf("run %s, seed %0d", test_name, seed_value));
        if (test_name == "channel_reset")
            late_rd_channel = 1 + seed_value % 3;

        // The sign-off takes twelve runs at most, so each damage run also
        // follows the run of the same kind of stimulus in one simulation
        case (test_name)
            "workload":       run_workload();
            "random":         run_random();
            "burst":          run_burst();
            "egress_ready":   run_egress_ready();
            "core_reset": begin
                run_core_reset();
                error_core_reset();
                core_reset_pulses(12);
            end
            "channel_reset": begin
                run_channel_reset();
                error_channel_reset();
            end
            "ecc": begin
                run_ecc();
                error_pages();
                capture_rearm(16);
            end
            "registers":      run_registers();
            "refresh":        run_refresh();
            "error_pages": begin
                start_up();
                error_pages();
            end
            "error_core_reset": begin
                start_up();
                error_core_reset();
            end
            "error_channel_reset": begin
                start_up();
                error_channel_reset();
            end
            default: begin
                $display("BENCH FAIL: unknown run %s", test_name);
                $finish;
            end
        endcase
        finish_run();
    end

    // Sustained workload with credits offered in every cycle, egr_ready high
    // and refresh-busy periods on every PC throughout, each PC's starting
    // 1.042 us after its last, at phases that put periods of several PCs of
    // one channel and of other channels one after another
    task automatic run_workload();
        localparam int  PAGES          = 500;
        localparam int  FIRST          = 80;
        localparam int  LAST           = 492;
        localparam real REFRESH_EVERY  = 1042.0;
        localparam real REFRESH_LENGTH = 348.0;
        real     refresh_phase [8] = '{864.0, 12.0, 144.0, 694.0, 883.0, 376.0, 979.0, 639.0};
        realtime window_start;
        real     page_cycles;

        configure_lanes(20.0, 20.0, 0, 2, 12, 64);
        book.ready_mode = READY_HIGH;
        add_pages(PAGES, 0, 63, 0);
        for (int pc = 0; pc < 8; pc++)
            for (realtime at = refresh_phase[pc]; at < 20_000.0; at += REFRESH_EVERY)
                book.lane[pc].add_refresh(at, at + REFRESH_LENGTH);
        start_up();

        wait_pages_left(FIRST);
        window_start = $realtime;
        book.latency_from = window_start;
        for (int pc = 0; pc < 8; pc++)
            book.lane[pc].max_latency = 0.0;

        while (book.start_cycle.size() <= LAST)
            @(posedge core_clk);
        page_cycles = real'(book.start_cycle[LAST] - book.start_cycle[FIRST]) / real'(LAST - FIRST);
        $display("FIGURE page_cycles %0.2f", page_cycles);
        tb_note($sformatf("pages %0d to %0d measured, longest read latency of a command in the window %0.1f ns",
                          FIRST, LAST, max_latency()));
        for (int pc = 0; pc < 8; pc++)
            if (book.lane[pc].refresh_periods == 0)
                tb_fail($sformatf("PC%0d had no refresh-busy period", pc));
        if (max_latency() > 400.0)
            tb_fail($sformatf("the controller model answered in %0.1f ns, outside the operating condition", max_latency()));
        if (page_cycles > 32.0)
            tb_fail($sformatf("%0.2f core cycles per page over pages %0d to %0d, more than 32", page_cycles, FIRST, LAST));
    endtask

    // Random traffic with credit, refresh and egress stalls, and register
    // accesses alongside
    task automatic run_random();
        bit traffic_done = 0;

        for (int pc = 0; pc < 8; pc++) begin
            real low = test_random.real_range(40.0, 250.0);
            book.lane[pc].latency_min      = low;
            book.lane[pc].latency_max      = test_random.real_range(low, 400.0);
            book.lane[pc].gap_permille     = test_random.range(0, 250);
            book.lane[pc].credit_delay_min = test_random.range(1, 20);
            book.lane[pc].credit_delay_max = test_random.range(20, 320);
            book.lane[pc].initial_credits  = test_random.range(2, 16);
            book.lane[pc].initial_wait     = test_random.range(0, 20);
            random_refresh(pc, 200.0, 12_000.0, 30.0, 350.0, 300.0, 2500.0);
        end
        book.ready_mode     = READY_RANDOM;
        book.ready_permille = 700;
        add_pages(60, 0, 63, 6);
        add_pages(40, 4, 7, 3);
        add_pages(60, 0, 63, 6);
        damage_planned(150);
        start_up();

        fork
            begin
                wait_pages_left(40);
                book.ready_mode = READY_BURSTS;
                wait_pages_left(80);
                book.ready_mode     = READY_RANDOM;
                book.ready_permille = 350;
                wait_pages_left(120);
                book.ready_mode = READY_HIGH;
                wait_drained();
                traffic_done = 1;
            end
            while (!traffic_done) begin
                case (test_random.range(0, 5))
                    0: register_expect(REG_ID, ID_VALUE, "ID");
                    1: register_expect(12'(test_random.range(8, 15)), 32'h0, "unmapped index");
                    2: register_expect_counting(REG_CREDITS, "CREDITS");
                    3: register_expect_counting(REG_PAGES, "PAGES");
                    4: set_offset(test_random.range(0, 63), 32'(test_random.next()));
                    default: begin
                        logic [31:0] status;
                        register_read(REG_STATUS, status);
                        if (status & ~32'h0000_031F)
                            tb_fail($sformatf("STATUS reads %h, bits outside 9:8 and 4:0 set", status));
                    end
                endcase
                repeat (test_random.range(5, 80))
                    @(posedge core_clk);
            end
        join
    endtask

    // 32 credits after idle with the lanes at full rate and their returns
    // skewed by one fragment per PC, so that every lane aims at one bank
    task automatic run_burst();
        configure_lanes(100.0, 100.0, 0, 2, 4, 16);
        book.ready_mode = READY_HIGH;
        start_up();
        repeat (200)
            @(posedge core_clk);

        for (int pc = 0; pc < 8; pc++) begin
            book.lane[pc].latency_min = 100.0 + 20.0 * pc;
            book.lane[pc].latency_max = book.lane[pc].latency_min;
        end
        for (int queue = 0; queue < 32; queue++)
            book.add_credit(6'(queue), 34'(test_random.next()), 0);
        wait_drained();

        for (int queue = 32; queue < 64; queue++)
            set_offset(queue, 5);
        for (int pc = 0; pc < 8; pc++) begin
            book.lane[pc].latency_min = 100.0 + 20.0 * (7 - pc);
            book.lane[pc].latency_max = book.lane[pc].latency_min;
        end
        for (int queue = 32; queue < 64; queue++)
            book.add_credit(6'(queue), 34'(test_random.next()), 0);
        wait_drained();

        for (int pc = 0; pc < 8; pc++) begin
            book.lane[pc].latency_min = 100.0 + 10.0 * ((3 * pc) % 8);
            book.lane[pc].latency_max = book.lane[pc].latency_min;
        end
        for (int i = 0; i < 32; i++)
            book.add_credit(6'(test_random.range(0, 63)), 34'(test_random.next()), 0);
        wait_drained();

        // Another skew, with egress stalls moving the reads against the writes
        for (int pc = 0; pc < 8; pc++) begin
            book.lane[pc].latency_min = 100.0 + 20.0 * ((5 * pc) % 8);
            book.lane[pc].latency_max = book.lane[pc].latency_min;
        end
        book.ready_mode = READY_BURSTS;
        for (int i = 0; i < 32; i++)
            book.add_credit(6'(test_random.range(0, 63)), 34'(test_random.next()), 0);
        wait_drained();
        book.ready_mode = READY_HIGH;
    endtask

    // egr_ready toggles at random during pages, and the sink checks every beat
    task automatic run_egress_ready();
        configure_lanes(80.0, 150.0, 50, 2, 12, 16);
        book.ready_mode     = READY_RANDOM;
        book.ready_permille = 500;
        add_pages(160, 0, 63, 0);
        damage_planned(150);
        start_up();
        wait_pages_left(40);
        book.ready_mode = READY_TOGGLE;
        wait_pages_left(80);
        book.ready_mode = READY_BURSTS;
        wait_pages_left(120);
        book.ready_mode     = READY_RANDOM;
        book.ready_permille = 200;
    endtask

    // Core reset alone in mid-traffic, with a credit and a register write held
    // across it, and an offset written before its queue's first credit
    task automatic run_core_reset();
        logic [5:0]  written_queue = 6'd9;
        logic [31:0] value;
        realtime     hold_start;
        int          busy_lanes;

        configure_lanes(250.0, 400.0, 50, 2, 12, 16);
        book.ready_mode = READY_RANDOM;
        book.ready_permille = 800;
        for (int pc = 0; pc < 8; pc++)
            random_refresh(pc, 300.0, 1200.0, 50.0, 200.0, 200.0, 600.0);
        start_up();
        set_offset(3, 5);
        set_offset(written_queue, 2);
        add_pages(50, 0, 20, 1);
        add_pages(100, 0, 20, 0);

        // Every FIFO is filled before the reset. Egress is held so that slots
        // and the credit FIFO fill, every PC is in refresh so that the request
        // queues hold commands, and the lanes are in mid-fragment, half of
        // them waiting before the last word.
        wait_pages_left(45);
        book.egress_hold = 1;
        hold_start = $realtime;
        for (int pc = 0; pc < 8; pc++) begin
            book.lane[pc].add_refresh(hold_start, hold_start + 350.0);
            book.lane[pc].hold_last_word = (pc % 2 == 0);
        end
        repeat (test_random.range(150, 250))
            @(posedge core_clk);
        busy_lanes = 0;
        for (int cycle = 0; cycle < 400 && busy_lanes < 6; cycle++) begin
            @(posedge core_clk);
            busy_lanes = 0;
            for (int pc = 0; pc < 8; pc++)
                busy_lanes += (book.lane[pc].word > 0);
        end
        if (book.pages.size() < 8 || busy_lanes < 2)
            tb_fail($sformatf("core reset test: %0d pages and %0d busy lanes before the reset", book.pages.size(), busy_lanes));
        register_read(REG_STATUS, value);
        if (value[9] !== 1'b0 || value[4:0] !== 5'h1F || (book.pages.size() > 34 && value[8] !== 1'b0))
            tb_fail($sformatf("STATUS reads %h with %0d pages waiting", value, book.pages.size()));

        // Register write under way as the reset is asserted
        book.queue_locked[written_queue] = 1;
        fork
            register_write(REG_OFFSET + 12'(written_queue), 32'h0000_0006);
        join_none
        @(posedge core_clk);
        @(posedge core_clk);
        #(test_random.real_range(0.05, 0.4));
        core_rst_n = 1'b0;
        for (int pc = 0; pc < 8; pc++)
            book.lane[pc].hold_last_word = 0;

        // New plan once the queue manager has seen the last transfer. A credit
        // is held from the first cycle after the reset, and the credit of the
        // queue whose offset is being written follows it.
        @(negedge core_clk);
        #0.1;
        book.plan_queue.delete();
        book.plan_page.delete();
        book.plan_gap.delete();
        book.add_credit(6'd3, 34'(test_random.next()), 0);
        book.add_credit(written_queue, 34'(test_random.next()), 0);
        repeat (test_random.range(6, 20))
            @(posedge core_clk);
        book.egress_hold = 0;
        @(negedge core_clk);
        #(test_random.real_range(0.0, 0.3));
        core_rst_n = 1'b1;

        // The held write completes after the reset, then the queue may go on
        while (register_busy)
            @(negedge core_clk);
        book.queue_locked[written_queue] = 0;
        wait_drained();
        register_read(REG_OFFSET + 12'(written_queue), value);
        if (value !== 32'd7)
            tb_fail($sformatf("OFFSET[%0d] reads %h after one page from offset 6", written_queue, value));

        // A short reset in free-flowing traffic with a register read in the
        // first cycle after it, then further resets at different points of
        // the drain and restart
        book.ready_mode = READY_HIGH;
        add_pages(80, 0, 20, 0);
        wait_pages_left(book.pages_left + 20);
        for (int pulse = 0; pulse < 6; pulse++) begin
            @(negedge core_clk);
            #(test_random.real_range(0.05, 0.4));
            core_rst_n = 1'b0;
            repeat (pulse == 0 ? 3 : 2 + 4 * pulse)
                @(posedge core_clk);
            #(test_random.real_range(0.05, 0.4));
            core_rst_n = 1'b1;
            if (pulse == 0)
                register_expect_counting(REG_CREDITS, "CREDITS in the first cycle after the reset");
            repeat (5 + 10 * pulse)
                @(posedge core_clk);
        end
        wait_drained();

        // Words back as soon as the drain ends
        core_reset_early_words(8);
    endtask

    // Each channel reset alone in mid-traffic, twice, with both request queues
    // of the channel held by refresh. In the first round one lane is streaming
    // in mid-fragment. In the second both lanes wait before the last word of
    // a fragment, so that a fragment lacking one word is dropped.
    task automatic run_channel_reset();
        logic [31:0] status;
        int          pc;
        int          waited;

        configure_lanes(100.0, 250.0, 30, 2, 12, 16);
        book.ready_mode = READY_RANDOM;
        book.ready_permille = 850;
        add_pages(230, 0, 63, 1);
        start_up();

        for (int round = 0; round < 2; round++)
            for (int channel = 0; channel < 4; channel++) begin
                pc = 2 * channel + (channel + round) % 2;
                wait_pages_left(20 + 25 * (4 * round + channel));
                book.lane[2 * channel].add_refresh($realtime, $realtime + 300.0);
                book.lane[2 * channel + 1].add_refresh($realtime, $realtime + 300.0);
                repeat (test_random.range(100, 200))
                    @(posedge core_clk);

                if (round == 0) begin
                    for (waited = 0; waited < 2000 && (book.lane[pc].word < 9 || book.lane[pc].word > 14); waited++)
                        @(posedge core_clk);
                    if (book.lane[pc].word < 9)
                        tb_fail($sformatf("channel reset test: PC%0d is not in mid-fragment", pc));
                end else begin
                    book.lane[2 * channel].hold_last_word = 1;
                    book.lane[2 * channel + 1].hold_last_word = 1;
                    for (waited = 0; waited < 2000 && (book.lane[2 * channel].word != 15 || book.lane[2 * channel + 1].word != 15); waited++)
                        @(posedge core_clk);
                    repeat (30)
                        @(posedge core_clk);
                end
                #(test_random.real_range(0.05, 0.5));
                phy_rst_n[channel] = 1'b0;
                tb_note($sformatf("channel %0d reset", channel));
                book.lane[2 * channel].initial_wait = 0;
                book.lane[2 * channel + 1].initial_wait = 0;
                book.lane[2 * channel].hold_last_word = 0;
                book.lane[2 * channel + 1].hold_last_word = 0;

                repeat (20)
                    @(posedge core_clk);
                register_read(REG_STATUS, status);
                if (status[0] !== 1'b0 || status[channel + 1] !== 1'b0)
                    tb_fail($sformatf("STATUS reads %h with channel %0d in reset", status, channel));
                repeat (test_random.range(5, 40))
                    @(posedge core_clk);

                #(test_random.real_range(0.0, 0.9));
                phy_rst_n[channel] = 1'b1;
                register_read(REG_DROPPED, status);
            end

        // Short resets of channels 2 and 3, each following the one before at
        // a different point of the restart
        wait_pages_left(book.pages_left + 5);
        for (int pulse = 0; pulse < 12; pulse++) begin
            #(test_random.real_range(0.05, 0.5));
            phy_rst_n[2 + pulse % 2] = 1'b0;
            #(3.0);
            phy_rst_n[2 + pulse % 2] = 1'b1;
            #(5.0 + 8.0 * (pulse / 2));
        end
        wait_drained();
        if (book.dropped_count == 0)
            tb_fail("no fragment was dropped by the channel resets");

        // Channel resets in the restart after a core reset
        if (seed_value % 2)
            core_then_channel_reset(9, 17, 2);
        else
            core_then_channel_reset(9, 10, 1);

        // Channel resets inside a core reset
        channel_reset_in_core_reset(16);

        // Channel resets behind a full backlog
        deep_backlog_reset(0);
        deep_backlog_reset(3);
    endtask

    // A channel reset behind a full backlog. With the read latency at the
    // operating limit and credits back to back, each PC of the channel holds
    // more than a dozen fragments when the reset falls. Its lanes then make
    // up the missing words faster than the crossbar writes them, and their
    // lane buffers stay full for some hundred cycles while the tail passes
    // every entry.
    task automatic deep_backlog_reset(input int channel);
        configure_lanes(380.0, 400.0, 0, 2, 12, 16);
        book.ready_mode = READY_HIGH;
        add_pages(64, 0, 63, 0);
        wait_pages_left(book.pages_left + 28);

        #(test_random.real_range(0.05, 0.5));
        phy_rst_n[channel] = 1'b0;
        tb_note($sformatf("channel %0d reset behind a full backlog", channel));
        book.lane[2 * channel].initial_wait = 0;
        book.lane[2 * channel + 1].initial_wait = 0;
        repeat (20)
            @(posedge core_clk);
        #(test_random.real_range(0.0, 0.9));
        phy_rst_n[channel] = 1'b1;
        wait_drained();
    endtask

    // A short reset of late_rd_channel inside a long core reset, while the
    // rd ends of its return FIFOs wait in READY, so that they restart with
    // the channel reset kept (DR-19). Were discard to fall in the one cycle
    // of RUN before such an end stops, the partition would show ready for a
    // cycle, and crd_ready would rise and fall again. The core reset is
    // released at a phase against rd_clk that steps across one rd_clk cycle
    // over the rounds.
    task automatic channel_reset_in_core_reset(input int rounds);
        int      channel = late_rd_channel;
        realtime rise;
        int      cycles;

        configure_lanes(0.0, 10.0, 0, 1, 6, 16);
        book.ready_mode = READY_HIGH;
        for (int round = 0; round < rounds; round++) begin
            wait_all_returned();
            @(negedge core_clk);
            #(test_random.real_range(0.05, 0.4));
            core_rst_n = 1'b0;
            @(negedge core_clk);
            #0.1;
            hold_credits(2);
            repeat (16)
                @(posedge core_clk);

            #(test_random.real_range(0.05, 0.4));
            phy_rst_n[channel] = 1'b0;
            book.lane[2 * channel].initial_wait = 0;
            book.lane[2 * channel + 1].initial_wait = 0;
            #3.0;
            @(posedge phy_clk[channel]);
            #(1.25 - 0.08);
            phy_rst_n[channel] = 1'b1;
            repeat (8)
                @(posedge core_clk);

            @(posedge rd_clk[2 * channel]);
            #(0.01 + 1.25 * real'(round) / real'(rounds));
            core_rst_n = 1'b1;
            wait_first_credit(rise, cycles);
            wait_pages_left(book.pages_left + 2);
        end
        wait_drained();
    endtask

    // Core resets in traffic whose words come back with no read latency. The
    // credit held across each reset is taken as crd_ready rises, and its words
    // reach the return FIFOs a few cycles after the drain has ended. Every
    // other reset comes just after the lanes have returned every command, so
    // that the drain ends as soon as the return FIFOs restart.
    task automatic core_reset_early_words(input int pulses);
        real     step = test_random.real_range(0.2, 0.45);
        realtime release_time;
        realtime rise;
        realtime first;
        int      cycles;

        book.ready_mode = READY_HIGH;
        for (int pc = 0; pc < 8; pc++) begin
            book.lane[pc].gap_permille     = 0;
            book.lane[pc].credit_delay_min = 1;
            book.lane[pc].credit_delay_max = 4;
        end
        for (int pulse = 0; pulse < pulses; pulse++) begin
            for (int pc = 0; pc < 8; pc++) begin
                book.lane[pc].latency_min = step * pulse;
                book.lane[pc].latency_max = step * pulse;
            end
            if (pulse % 2 == 0) begin
                add_pages(2, 0, 63, 0);
                repeat (test_random.range(12, 30))
                    @(posedge core_clk);
            end else
                wait_all_returned();

            @(negedge core_clk);
            #(test_random.real_range(0.05, 0.4));
            core_rst_n = 1'b0;
            @(negedge core_clk);
            #0.1;
            hold_credits(4);
            repeat (test_random.range(2, 6))
                @(posedge core_clk);
            #(test_random.real_range(0.05, 0.4));
            core_rst_n = 1'b1;
            release_time = $realtime;

            wait_first_credit(rise, cycles);
            wait_pages_left(book.pages_left + 2);
            first = first_word_after(rise);
            tb_note($sformatf("early words %0d: crd_ready %0.1f ns after the release, first word %0.2f ns after crd_ready",
                              pulse, rise - release_time, first - rise));
            if (first == 0)
                tb_fail("no word returned after the first credit");
        end
        wait_drained();
    endtask

    // A core reset, then within a few core cycles a reset of late_rd_channel,
    // released just before a phy_clk edge so that its rd domains leave reset
    // one cycle after its phy domain. The credit held across both resets is
    // taken as crd_ready rises. A core reset alone comes first, and the
    // cycles that it takes to raise crd_ready place the channel resets of the
    // later rounds, which step up to that cycle from the given offset.
    task automatic core_then_channel_reset(input int rounds, input int first_offset, input int step);
        int      channel = late_rd_channel;
        int      restart_cycles = 0;
        int      delay;
        int      cycles;
        realtime release_time;
        realtime channel_time;
        realtime rise;
        realtime phy_edge;
        realtime rd_edge [2];

        configure_lanes(0.0, 10.0, 0, 1, 6, 16);
        book.ready_mode = READY_HIGH;
        add_pages(2, 0, 63, 0);
        for (int round = 0; round <= rounds; round++) begin
            wait_all_returned();
            @(negedge core_clk);
            #(test_random.real_range(0.05, 0.4));
            core_rst_n = 1'b0;
            @(negedge core_clk);
            #0.1;
            hold_credits(4);
            delay = 2 + restart_cycles - first_offset + step * (round - 1);
            fork
                begin
                    repeat (2)
                        @(posedge core_clk);
                    #(test_random.real_range(0.05, 0.4));
                    core_rst_n   = 1'b1;
                    release_time = $realtime;
                    wait_first_credit(rise, cycles);
                end
                if (round > 0) begin
                    repeat (delay > 1 ? delay : 1)
                        @(posedge core_clk);
                    #(test_random.real_range(0.05, 0.4));
                    phy_rst_n[channel] = 1'b0;
                    channel_time = $realtime;
                    book.lane[2 * channel].initial_wait = 0;
                    book.lane[2 * channel + 1].initial_wait = 0;
                    #3.0;
                    @(posedge phy_clk[channel]);
                    #(1.25 - 0.08);
                    phy_rst_n[channel] = 1'b1;
                    fork
                        begin
                            @(posedge phy_clk[channel]);
                            phy_edge = $realtime;
                        end
                        begin
                            @(posedge rd_clk[2 * channel]);
                            rd_edge[0] = $realtime;
                        end
                        begin
                            @(posedge rd_clk[2 * channel + 1]);
                            rd_edge[1] = $realtime;
                        end
                    join
                end
            join

            if (round == 0) begin
                restart_cycles = cycles;
                tb_note($sformatf("reset order: crd_ready %0d cycles after a core reset alone", cycles));
            end else begin
                tb_note($sformatf("reset order %0d: channel %0d reset at %0.1f ns, rd domains %0.2f and %0.2f ns after phy, crd_ready at %0.1f ns",
                                  round, channel, channel_time - release_time, rd_edge[0] - phy_edge,
                                  rd_edge[1] - phy_edge, rise - release_time));
                if (rd_edge[0] - phy_edge < 0.8 || rd_edge[1] - phy_edge < 0.8)
                    tb_fail("the rd domains of the reset channel were not released after its phy domain");
            end
            wait_pages_left(book.pages_left + 2);
        end
        wait_drained();
    endtask

    // Single- and double-bit errors on the lanes, with the counters and the
    // capture read back
    task automatic run_ecc();
        logic [33:0] page;
        int          pc;
        int          word;
        int          position;

        configure_lanes(60.0, 120.0, 0, 2, 12, 16);
        book.ready_mode = READY_HIGH;
        start_up();

        // Single-bit errors in data and check bits
        for (int i = 0; i < 24; i++) begin
            page = 34'(test_random.next());
            for (int j = 0; j < 3; j++) begin
                pc   = test_random.range(0, 7);
                word = test_random.range(0, 15);
                position = (j == 0) ? test_random.range(0, 63) : (j == 1) ? 64 + test_random.range(0, 6) : 71;
                book.injection[word_key(pc, page, word)] = 72'(1) << position;
            end
            book.add_credit(6'(test_random.range(0, 63)), page, test_random.range(0, 3));
        end
        wait_drained();
        check_registers();
        for (int i = 0; i < 8; i++)
            register_write(REG_SEC_COUNT + 12'(i), 32'hFFFF_FFFF);
        check_registers();

        // A double-bit word alone, then a second one that must not replace it
        page = 34'h2_8765_4321;
        book.injection[word_key(5, page, 9)] = (72'(1) << 3) | (72'(1) << 40);
        book.add_credit(6'd17, page, 0);
        wait_drained();
        check_registers();

        page = 34'h1_0000_0ABC;
        book.injection[word_key(2, page, 0)] = (72'(1) << 0) | (72'(1) << 4) | (72'(1) << 63);
        book.add_credit(6'd40, page, 0);
        wait_drained();
        check_registers();

        // Writes to other registers leave the capture armed as it is
        register_write(REG_SEC_COUNT + 12'd2, 32'h0);
        register_write(REG_DED_COUNT + 12'd5, 32'h0);
        register_write(REG_CREDITS, 32'h0);
        set_offset(40, 3);
        register_write(12'h00D, 32'hFFFF_FFFF);
        check_registers();

        // Re-arm, then a double error in the check bits alone
        register_write(REG_DED_CAPTURE, 32'h0);
        check_registers();
        page = 34'h3_FFFF_0001;
        book.injection[word_key(6, page, 15)] = (72'(1) << 65) | (72'(1) << 70);
        book.add_credit(6'd63, page, 0);
        wait_drained();
        check_registers();

        // Both kinds on every PC, left in the counters for the final reads
        for (int i = 0; i < 32; i++) begin
            page = 34'(test_random.next());
            pc   = i % 8;
            word = test_random.range(0, 15);
            book.injection[word_key(pc, page, word)] = (i < 16)
                ? 72'(1) << test_random.range(0, 71)
                : (72'(1) << test_random.range(0, 35)) | (72'(1) << test_random.range(36, 71));
            book.add_credit(6'(test_random.range(0, 63)), page, 0);
        end
        wait_drained();
    endtask

    // -------------------------------------------------------------------------
    // Damaged pages
    // -------------------------------------------------------------------------

    // Two flipped bits, in the data (kind 0), in the check bits (kind 1) or
    // one in each (kind 2)
    function automatic logic [71:0] double_flip(input int kind);
        int first  = test_random.range(0, 63);
        int second = (first + test_random.range(1, 63)) % 64;
        case (kind)
            0:       return (72'(1) << first) | (72'(1) << second);
            1:       return (72'(1) << (64 + first % 4)) | (72'(1) << (68 + second % 4));
            default: return (72'(1) << first) | (72'(1) << (64 + second % 8));
        endcase
    endfunction

    task automatic inject_double(input int pc, input logic [33:0] page, input int word, input int kind);
        book.injection[word_key(pc, page, word)] = double_flip(kind);
    endtask

    // Three flipped bits whose syndrome is neither zero, a power of two nor
    // a data position, so that q = 1 and the word is still uncorrectable
    task automatic inject_triple(input int pc, input logic [33:0] page, input int word);
        logic [71:0] flip;
        logic [63:0] corrected;
        do
            flip = (72'(1) << test_random.range(0, 23)) | (72'(1) << test_random.range(24, 47))
                 | (72'(1) << test_random.range(48, 71));
        while (secded_decode(flip[63:0], flip[71:64], corrected) != DECODE_DOUBLE);
        book.injection[word_key(pc, page, word)] = flip;
    endtask

    // Uncorrectable words in some of the planned pages, drawn from a stream of
    // their own so that the traffic stays as it was. The pages just after the
    // first damaged one stay clean, because the capture register takes the
    // first report and two lanes may cross in either order.
    task automatic damage_planned(input int permille);
        tb_random source = new(seed_value, 600);
        int       first  = -1;
        foreach (book.plan_page[i])
            if ((first < 0 || i - first > 12) && source.chance(permille)) begin
                book.injection[word_key(source.range(0, 7), book.plan_page[i], source.range(0, 15))]
                    = (72'(1) << source.range(0, 35)) | (72'(1) << source.range(36, 71));
                if (first < 0)
                    first = i;
            end
    endtask

    task automatic add_damaged(input logic [33:0] page);
        inject_double(test_random.range(0, 7), page, test_random.range(0, 15), test_random.range(0, 2));
        book.add_credit(6'(test_random.range(0, 63)), page, 0);
    endtask

    task automatic add_page(input logic [33:0] page);
        book.add_credit(6'(test_random.range(0, 63)), page, 0);
    endtask

    // Whether every fragment outside the channel is back at the pins
    function automatic bit others_returned(input int channel);
        foreach (book.pages[i])
            for (int fragment = 0; fragment < 8; fragment++)
                if (book.pages[i].pc_of(fragment) / 2 != channel && !book.pages[i].returned[fragment])
                    return 0;
        return book.plan_queue.size() == 0;
    endfunction

    function automatic void forget_restarts();
        book.core_restart = "";
        foreach (book.channel_restarted[channel])
            book.channel_restarted[channel] = 0;
    endfunction

    task automatic expect_first_page(input string reset, input bit damaged, input int clean_before, input int damaged_before);
        string kind = "clean";
        if (damaged)
            kind = "damaged";
        if (book.first_clean - clean_before != int'(!damaged) || book.first_damaged - damaged_before != int'(damaged))
            tb_fail($sformatf("%s: the first page after it did not leave %s", reset, kind));
        else
            tb_note($sformatf("%s: the first page after it left %s", reset, kind));
    endtask

    // Uncorrectable words in known pages. A damaged page on each PC, with the
    // word first or last in its fragment, is followed by a clean page. Then
    // every slot takes damaged pages, and then a mix, while egr_ready stalls,
    // and last come lone pages whose last words are uncorrectable.
    task automatic error_pages();
        logic [33:0] page;
        int          planned       = 0;
        int          damaged       = book.damaged_pages;
        int          clean_after   = book.clean_after_damaged;
        int          damaged_reuse = book.damaged_reuse;
        int          clean_reuse   = book.clean_reuse;
        int          left;

        configure_lanes(60.0, 120.0, 0, 2, 12, 16);
        book.ready_mode = READY_HIGH;

        // One damaged page on each PC
        for (int pc = 0; pc < 8; pc++) begin
            page = 34'(test_random.next());
            inject_double(pc, page, (pc % 2) ? 15 : 0, pc % 3);
            add_page(page);
            add_page(34'(test_random.next()));
            planned++;
        end

        // Two uncorrectable words in one page, on two PCs and in one fragment
        page = 34'(test_random.next());
        inject_double(1, page, 0, 0);
        inject_double(6, page, 15, 1);
        add_page(page);
        page = 34'(test_random.next());
        inject_double(4, page, 0, 2);
        inject_double(4, page, 15, 0);
        add_page(page);

        // A triple error with q = 1, then single errors that leave a page clean
        page = 34'(test_random.next());
        inject_triple(test_random.range(0, 7), page, test_random.range(0, 15));
        add_page(page);
        page = 34'(test_random.next());
        for (int pc = 0; pc < 8; pc += 3)
            book.injection[word_key(pc, page, 15 - pc)] = 72'(1) << test_random.range(0, 71);
        add_page(page);
        planned += 3;
        wait_drained();

        // Every slot, with egress stalls
        left = book.pages_left;
        book.ready_mode = READY_BURSTS;
        for (int i = 0; i < 36; i++)
            add_damaged(34'(test_random.next()));
        for (int i = 0; i < 24; i++) begin
            page = 34'(test_random.next());
            if (test_random.chance(400)) begin
                add_damaged(page);
                planned++;
            end else
                add_page(page);
        end
        planned += 36;
        wait_pages_left(left + 36);
        book.ready_mode     = READY_RANDOM;
        book.ready_permille = 700;
        wait_drained();
        book.ready_mode = READY_HIGH;

        if (book.damaged_pages - damaged != planned)
            tb_fail($sformatf("%0d damaged pages left egress, %0d planned", book.damaged_pages - damaged, planned));
        if (book.clean_after_damaged == clean_after)
            tb_fail("no clean page followed a damaged page");
        if (book.damaged_reuse == damaged_reuse || book.clean_reuse == clean_reuse)
            tb_fail("no page took a slot that a damaged page had used");
        tb_note($sformatf("damaged pages: %0d planned, %0d clean pages right after a damaged one, %0d damaged and %0d clean pages in a slot of a damaged one",
                          planned, book.clean_after_damaged - clean_after, book.damaged_reuse - damaged_reuse,
                          book.clean_reuse - clean_reuse));
        last_word_errors();
    endtask

    function automatic realtime last_return(input tb_page record);
        realtime last = 0;
        foreach (record.returned_at[fragment])
            if (record.returned_at[fragment] > last)
                last = record.returned_at[fragment];
        return last;
    endfunction

    function automatic void spread(input int value, inout int least, inout int most);
        if (value < least)
            least = value;
        if (value > most)
            most = value;
    endfunction

    // Pages read with equal latency on every PC. With word 15 uncorrectable
    // on every PC, several PCs report at once, but the first report sets the
    // mark a cycle or two ahead of the last bank write. The later pages
    // therefore carry the flip only in the fragment that returns last, whose
    // report then comes as late before the release decision as the pipeline
    // allows. The train's gap lets each page complete only after the egress
    // reads of the one before.
    task automatic last_word_errors();
        localparam int EVERY_PAGES = 4;
        localparam int LAST_PAGES  = 4;
        localparam int TRAIN_PAGES = 8;
        localparam int TRAIN_GAP   = 48;
        tb_page      record;
        tb_page      every[$];
        tb_page      last[$];
        logic [33:0] page;
        int          taken;
        int          choice;
        int          first_least    = 1000;
        int          first_most     = 0;
        int          last_least     = 1000;
        int          last_most      = 0;
        int          single_least   = 1000;
        int          single_most    = 0;
        int          open_captures  = 0;
        int          later_captures = 0;
        bit          slot_used[32];
        int          slots          = 0;

        configure_lanes(80.0, 80.0, 0, 2, 12, 16);
        book.ready_mode = READY_HIGH;
        wait_drained();

        // Lone pages, word 15 uncorrectable on every PC
        for (int i = 0; i < EVERY_PAGES; i++) begin
            page = 34'(test_random.next());
            register_write(REG_DED_CAPTURE, 32'h0);
            for (int pc = 0; pc < 8; pc++)
                inject_double(pc, page, 15, (pc + i) % 3);
            add_page(page);
            wait_drained();
            every.push_back(book.last_started);
            if (book.capture_choices.size() > 1)
                open_captures++;
            check_capture(choice);
            if (choice > 0)
                later_captures++;
        end

        // Lone pages, word 15 uncorrectable in the last fragment back
        for (int i = 0; i < LAST_PAGES; i++) begin
            page = 34'(test_random.next());
            book.last_word_flip[page] = double_flip(i % 3);
            add_page(page);
            wait_drained();
            last.push_back(book.last_started);
        end

        // Train of such pages
        taken = book.accepted;
        for (int i = 0; i < TRAIN_PAGES; i++) begin
            page = 34'(test_random.next());
            book.last_word_flip[page] = double_flip(i % 3);
            book.add_credit(6'(test_random.range(0, 63)), page, (i == 0) ? 0 : TRAIN_GAP);
        end
        for (int i = 0; i < TRAIN_PAGES; i++) begin
            while (book.accepted <= taken + i)
                @(posedge core_clk);
            last.push_back(book.pages[book.pages.size() - 1]);
        end
        wait_drained();

        // Cycles from the words at the pins to egr_start
        foreach (every[i]) begin
            spread(core_edges(every[i].first_error_at, every[i].started_at), first_least, first_most);
            spread(core_edges(every[i].last_error_at, every[i].started_at), last_least, last_most);
        end
        foreach (last[i]) begin
            record = last[i];
            if (!record.uncorrectable || record.first_error_at != record.last_error_at
                    || record.last_error_at != last_return(record))
                tb_fail($sformatf("page %0d: its only uncorrectable word is not its last word at the pins", record.number));
            spread(core_edges(record.last_error_at, record.started_at), single_least, single_most);
            if (!slot_used[record.slot])
                slots++;
            slot_used[record.slot] = 1;
            if (verbose)
                tb_note($sformatf("page %0d in slot %0d: uncorrectable word at the pins %0.3f ns, egr_start %0.3f ns",
                                  record.number, record.slot, record.last_error_at, record.started_at));
        end

        tb_note($sformatf("%0d lone pages with word 15 uncorrectable on every PC: %0d to %0d cycles from the first such word at the pins to egr_start, %0d to %0d from the last; %0d captures open to several PCs, %0d taken by a PC after the first at the pins",
                          every.size(), first_least, first_most, last_least, last_most, open_captures, later_captures));
        tb_note($sformatf("%0d pages in %0d slots with word 15 uncorrectable in the last fragment back: %0d to %0d cycles from that word at the pins to egr_start",
                          last.size(), slots, single_least, single_most));
    endtask

    // A core reset in mid-page while damaged pages hold every slot. The first
    // page after the first reset is clean, and after the second damaged.
    task automatic error_core_reset();
        logic [33:0] page;
        realtime     rise;
        int          cycles;
        int          first_clean;
        int          first_damaged;

        configure_lanes(60.0, 120.0, 0, 2, 12, 16);
        book.ready_mode = READY_HIGH;
        wait_drained();
        for (int round = 0; round < 2; round++) begin
            forget_restarts();
            first_clean   = book.first_clean;
            first_damaged = book.first_damaged;

            // Damaged pages complete behind a held egress
            book.egress_hold = 1;
            for (int i = 0; i < 32; i++)
                add_damaged(34'(test_random.next()));
            wait_all_returned();
            repeat (40)
                @(posedge core_clk);

            book.egress_hold = 0;
            while (!book.streaming || book.egress_beat < 6 + 12 * round)
                @(posedge core_clk);
            @(negedge core_clk);
            #(test_random.real_range(0.05, 0.4));
            core_rst_n = 1'b0;

            // New plan once the queue manager has seen the last transfer
            @(negedge core_clk);
            #0.1;
            book.plan_queue.delete();
            book.plan_page.delete();
            book.plan_gap.delete();
            page = 34'(test_random.next());
            if (round == 1)
                inject_double(test_random.range(0, 7), page, 15 * test_random.range(0, 1), test_random.range(0, 2));
            add_page(page);
            for (int i = 0; i < 8; i++)
                add_page(34'(test_random.next()));
            repeat (test_random.range(3, 8))
                @(posedge core_clk);
            #(test_random.real_range(0.05, 0.4));
            core_rst_n = 1'b1;
            wait_first_credit(rise, cycles);
            wait_drained();
            expect_first_page($sformatf("core reset %0d in mid-page", round), round == 1, first_clean, first_damaged);
        end
    endtask

    // Channel resets that drop fragments of pages in mid-page. Complete pages
    // of the channel, one of them damaged, wait behind a held egress and must
    // keep their marks. The channel's lane-0 PC is held by refresh and its
    // lane-1 PC waits before the last word of a fragment. The first page after
    // the first reset is clean and after the second damaged. The two seeds
    // reset all four channels between them.
    task automatic error_channel_reset();
        logic [31:0] status;
        logic [33:0] page;
        int          channel;
        int          waited;
        int          first_clean;
        int          first_damaged;
        int          drop_damaged;
        string       name;

        configure_lanes(60.0, 120.0, 0, 2, 12, 16);
        book.ready_mode = READY_HIGH;
        for (int round = 0; round < 2; round++) begin
            channel = (2 * round + seed_value) % 4;
            name    = $sformatf("channel %0d reset in mid-page", channel);
            wait_drained();
            forget_restarts();
            first_clean   = book.first_clean;
            first_damaged = book.first_damaged;
            drop_damaged  = book.drop_damaged;

            book.egress_hold = 1;
            for (int i = 0; i < 4; i++) begin
                page = 34'(test_random.next());
                if (i == 1)
                    inject_double(2 * channel + round % 2, page, test_random.range(0, 15), round % 3);
                add_page(page);
            end
            wait_all_returned();
            repeat (40)
                @(posedge core_clk);

            book.lane[2 * channel].add_refresh($realtime, $realtime + 300.0);
            book.lane[2 * channel + 1].hold_last_word = 1;
            add_pages(6, 0, 63, 0);
            for (waited = 0; waited < 2000 && !(others_returned(channel) && book.lane[2 * channel + 1].word == 15); waited++)
                @(posedge core_clk);
            if (!others_returned(channel) || book.lane[2 * channel + 1].word != 15)
                tb_fail($sformatf("%s: the pages are not in mid-page", name));

            // Reset with a complete page leaving egress
            book.egress_hold = 0;
            while (!book.streaming || book.egress_beat < 8)
                @(posedge core_clk);
            #(test_random.real_range(0.05, 0.5));
            phy_rst_n[channel] = 1'b0;
            book.lane[2 * channel].initial_wait = 0;
            book.lane[2 * channel + 1].initial_wait = 0;
            book.lane[2 * channel + 1].hold_last_word = 0;
            repeat (test_random.range(20, 40))
                @(posedge core_clk);
            #(test_random.real_range(0.0, 0.9));
            phy_rst_n[channel] = 1'b1;

            // First pages once the channel is back
            status = '0;
            for (waited = 0; waited < 100 && status[channel + 1] !== 1'b1; waited++)
                register_read(REG_STATUS, status);
            if (status[channel + 1] !== 1'b1)
                tb_fail($sformatf("%s: STATUS reads %h long after the reset", name, status));
            page = 34'(test_random.next());
            if (round == 1 && seed_value % 2)
                inject_double(2 * channel, page, 0, 1);
            else if (round == 1)
                inject_double((2 * channel + 3) % 8, page, 15, 2);
            add_page(page);
            add_pages(3, 0, 63, 0);
            wait_drained();

            if (book.drop_damaged == drop_damaged)
                tb_fail($sformatf("%s: no page was damaged by dropped fragments", name));
            expect_first_page(name, round == 1, first_clean, first_damaged);
        end
    endtask

    // Core reset pulses that fall between two edges of core_clk, so that no
    // edge sees them, with credits offered in every cycle. The block is idle
    // or busy with traffic, and every third round also has a register write
    // in progress. A credit taken at the edge after a pulse must still become
    // a page, and the write must not be acknowledged there.
    task automatic core_reset_pulses(input int rounds);
        localparam int WRITE_QUEUE = 57;
        tb_page  record;
        realtime edge_time;
        real     width;
        real     start;
        int      kind;
        int      taken;
        int      waited;

        configure_lanes(60.0, 120.0, 0, 2, 12, 16);
        book.ready_mode = READY_HIGH;
        wait_drained();
        for (int round = 0; round < rounds; round++) begin
            kind = round % 3;
            book.pulse_credits.delete();

            // Traffic paced by gaps, then credits in every cycle
            if (kind == 1) begin
                taken = book.accepted;
                for (int i = 0; i < 24; i++)
                    book.add_credit(6'(test_random.range(0, 47)), 34'(test_random.next()), 20);
                while (book.accepted < taken + 8 + round % 5)
                    @(posedge core_clk);
                foreach (book.plan_gap[i])
                    book.plan_gap[i] = 0;
                repeat (test_random.range(1, 6))
                    @(posedge core_clk);
            end else begin
                wait_drained();
                if (kind == 2) begin
                    book.queue_locked[WRITE_QUEUE] = 1;
                    fork
                        register_write(REG_OFFSET + 12'(WRITE_QUEUE), 32'(1 + round % 7));
                    join_none
                    @(posedge reg_req);
                    repeat ((round / 3) % 2)
                        @(posedge core_clk);
                end
                @(posedge core_clk);
            end
            edge_time = $realtime;
            #0.01;
            if (kind != 1)
                for (int i = 0; i < 6; i++)
                    book.add_credit(6'(test_random.range(0, 47)), 34'(test_random.next()), 0);

            width = test_random.real_range(0.1, 0.8);
            start = test_random.real_range(0.03, core_period - 0.05 - width);
            #(edge_time + start - $realtime);
            core_rst_n = 1'b0;
            #(width);
            core_rst_n = 1'b1;

            // The credit offered at the next edge stays offered until taken,
            // and no other follows
            @(posedge core_clk);
            #0.1;
            while (book.plan_queue.size() > 1) begin
                void'(book.plan_queue.pop_back());
                void'(book.plan_page.pop_back());
                void'(book.plan_gap.pop_back());
            end

            for (waited = 0; waited < 2000 && !book.drained(); waited++)
                @(posedge core_clk);
            foreach (book.pulse_credits[i]) begin
                record = book.pulse_credits[i];
                if (record.started_at == 0) begin
                    tb_fail($sformatf("pulse round %0d: the credit of page %h (queue %0d), taken at the first core_clk edge after the core_rst_n pulse at %0.3f ns, never became a page",
                                      round, record.pointer, record.queue, record.pulse_at));
                    book.forget_page(record);
                end
            end
            if (kind == 2) begin
                while (register_busy)
                    @(negedge core_clk);
                book.queue_locked[WRITE_QUEUE] = 0;
                register_expect(REG_OFFSET + 12'(WRITE_QUEUE), book.offset[WRITE_QUEUE],
                                $sformatf("OFFSET[%0d] after a write cut by a core_rst_n pulse", WRITE_QUEUE));
            end
        end
        wait_drained();
        tb_note($sformatf("%0d core_rst_n pulses between clock edges", rounds));
    endtask

    // A capture read back to back as it is taken, each of a page of another
    // queue than the capture before it. Every read that shows the capture
    // valid must show the new PC, queue and slot, and the page pointer
    // registers must then show its page.
    task automatic capture_rearm(input int rounds);
        logic [33:0] page;
        logic [31:0] value;
        logic [31:0] expected;
        tb_capture   capture;
        int          pc;
        int          queue_id;
        int          shown;
        int          first_shown = 0;

        configure_lanes(20.0, 20.0, 0, 2, 12, 16);
        book.ready_mode = READY_HIGH;
        wait_drained();

        // The capture that each round replaces
        page = 34'(test_random.next());
        inject_double(test_random.range(0, 7), page, test_random.range(0, 15), 0);
        book.add_credit(6'd42, page, 0);
        wait_drained();
        check_capture(shown);

        for (int round = 0; round < rounds; round++) begin
            queue_id = (round % 2) ? 42 : 54;
            pc       = (round % 2) ? test_random.range(0, 7) : 1;
            register_write(REG_DED_CAPTURE, 32'h0);
            page = 34'(test_random.next());
            inject_double(pc, page, test_random.range(0, 15), round % 3);
            book.add_credit(6'(queue_id), page, 0);
            repeat (round % 5)
                @(posedge core_clk);

            shown = 0;
            for (int reads = 0; reads < 200 && shown < 3; reads++) begin
                register_read(REG_DED_CAPTURE, value);
                if (value[31] !== 1'b1) begin
                    if (value !== 32'h0)
                        tb_fail($sformatf("capture round %0d: DED_CAPTURE reads %h while re-armed", round, value));
                    continue;
                end
                shown++;
                if (!book.capture_valid) begin
                    tb_fail($sformatf("capture round %0d: DED_CAPTURE reads %h before the double-bit word reached the pins", round, value));
                    continue;
                end
                capture         = book.capture_choices[0];
                expected        = '0;
                expected[31]    = 1'b1;
                expected[26:24] = capture.pc;
                expected[21:16] = capture.queue_id;
                expected[4:0]   = capture.slot;
                if (value !== expected)
                    tb_fail($sformatf("capture round %0d: DED_CAPTURE reads %h in read %0d since the re-arm, the %0s to show the capture, expected %h (PC%0d, queue %0d, slot %0d)",
                                      round, value, reads + 1, (shown == 1) ? "first" : "next", expected, capture.pc,
                                      capture.queue_id, capture.slot));
                else if (shown == 1)
                    first_shown++;
            end
            if (shown == 0)
                tb_fail($sformatf("capture round %0d: DED_CAPTURE never showed the capture", round));
            else begin
                register_expect(REG_DED_PAGE_LO, page[31:0], "DED_PAGE_LO after the capture");
                register_expect(REG_DED_PAGE_HI, {30'b0, page[33:32]}, "DED_PAGE_HI after the capture");
            end
            wait_drained();
        end
        tb_note($sformatf("%0d captures read back to back, %0d right in the first read to show them", rounds, first_shown));
    endtask

    // Identity, status, counters and their clearing, offsets and unmapped
    // indices
    task automatic run_registers();
        logic [31:0] value;
        logic [11:0] address;
        realtime     ack_time;

        configure_lanes(60.0, 120.0, 0, 2, 12, 16);
        book.ready_mode = READY_HIGH;
        start_up();

        value = 0;
        for (int i = 0; i < 200 && value !== STATUS_IDLE; i++)
            register_read(REG_STATUS, value);
        if (value !== STATUS_IDLE)
            tb_fail($sformatf("STATUS reads %h after reset, expected %h", value, STATUS_IDLE));
        check_registers();

        // Read-only registers ignore writes
        register_write(REG_ID, 32'h0);
        register_write(REG_STATUS, 32'h0);
        register_write(REG_DED_PAGE_LO, 32'hFFFF_FFFF);
        register_write(REG_DED_PAGE_HI, 32'hFFFF_FFFF);
        register_expect(REG_ID, ID_VALUE, "ID");
        register_expect(REG_STATUS, STATUS_IDLE, "STATUS");

        // Unmapped indices read zero, and writes there change nothing
        foreach (book.offset[queue])
            set_offset(queue, 32'(test_random.next()));
        for (int i = 0; i < 40; i++) begin
            case (i % 5)
                0: address = 12'(test_random.range(8, 15));
                1: address = 12'(test_random.range(32, 63));
                2: address = 12'(test_random.range(128, 4095));
                3: address = 12'h040 | (12'(test_random.range(1, 31)) << 7);
                default: address = 12'h080 + 12'(test_random.range(0, 127));
            endcase
            register_write(address, 32'hFFFF_FFFF);
            register_expect(address, 32'h0, "unmapped index");
        end
        register_expect(12'hFFF, 32'h0, "unmapped index");
        check_registers();

        // Traffic through the new offsets
        for (int i = 0; i < 48; i++)
            book.add_credit(6'(i % 8), 34'(test_random.next()), test_random.range(0, 2));
        wait_drained();
        check_registers();

        // Clearing writes while the events go on. An event in the ack cycle
        // counts after the clear. Credits are taken every cycle after idle,
        // and the page clears step through the beat of egr_end.
        add_pages(80, 0, 63, 0);
        while (book.credits_count() < 3)
            @(posedge core_clk);
        register_write(REG_CREDITS, 32'h1234_5678);
        register_expect_counting(REG_CREDITS, "CREDITS after a clear in traffic");
        for (int phase = 0; phase < 8; phase++) begin
            while (book.egress_beat != 24 + phase)
                @(posedge core_clk);
            register_write(REG_PAGES, 32'h0);
            register_expect_counting(REG_PAGES, "PAGES after a clear in traffic");
        end
        wait_drained();
        check_registers();

        register_write(REG_DROPPED, 32'h0);
        register_write(REG_DED_CAPTURE, 32'h0);
        for (int pc = 0; pc < 8; pc++) begin
            register_write(REG_SEC_COUNT + 12'(pc), 32'h0);
            register_write(REG_DED_COUNT + 12'(pc), 32'h0);
        end
        register_access(1, REG_CREDITS, 32'h0, value, ack_time);
        register_access(1, REG_PAGES, 32'h0, value, ack_time);
        check_registers();
    endtask

    // Refresh-busy periods back to back on every PC with read latency near
    // the operating limit
    task automatic run_refresh();
        configure_lanes(360.0, 400.0, 20, 2, 12, 16);
        book.ready_mode = READY_HIGH;
        // Short gaps between long periods leave a backlog of commands at
        // every rise, which is where the four-command limit is tested
        for (int pc = 0; pc < 8; pc++) begin
            random_refresh(pc, 150.0, 3000.0, 150.0, 350.0, 2.0, 40.0);
            random_refresh(pc, 3000.0, 12_000.0, 150.0, 350.0, 20.0, 250.0);
        end
        add_pages(140, 0, 63, 0);
        start_up();
        wait_pages_left(140);
        for (int pc = 0; pc < 8; pc++)
            if (book.lane[pc].refresh_periods < 3)
                tb_fail($sformatf("PC%0d had only %0d refresh-busy periods", pc, book.lane[pc].refresh_periods));
    endtask

endmodule
