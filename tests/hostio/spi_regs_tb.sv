// Unit testbench of spi_slave and regs with a model of the buffer S port
`timescale 1ns/1ps
module spi_regs_tb;

    localparam NUM_EP = 8;
    localparam real CORE_PERIOD = 11.428;
    localparam real SCLK_HALF = 25.0;

    reg core_clk = 1'b0;

    always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

    reg rst_n = 1'b0;
    reg core_rst_n = 1'b0;
    reg sclk = 1'b0;
    reg cs_n = 1'b1;
    reg mosi = 1'b0;
    wire miso;

    // design
    wire        req_valid;
    wire        req_write;
    wire [6:0]  req_addr;
    wire [31:0] req_wdata;
    wire        rsp_valid;
    wire [31:0] rsp_rdata;

    wire        s_req_valid;
    reg         s_req_ready = 1'b0;
    wire        s_req_write;
    wire [13:0] s_req_addr;
    wire [63:0] s_req_wdata;
    reg         s_rsp_valid = 1'b0;
    reg  [63:0] s_rsp_rdata = 64'd0;

    wire                 soft_link_rst;
    wire                 soft_host_rst;
    reg                  link_in_reset = 1'b0;
    reg                  host_in_reset = 1'b0;
    wire [NUM_EP-1:0]    cfg_pending;
    reg  [NUM_EP-1:0]    cfg_done = '0;
    wire [NUM_EP*14-1:0] cfg_base;
    wire [NUM_EP*14-1:0] cfg_size;
    wire [NUM_EP*4-1:0]  cfg_interval;
    wire [NUM_EP*4-1:0]  cfg_burst;
    wire [NUM_EP*14-1:0] cfg_window_low;
    wire [NUM_EP*14-1:0] cfg_window_high;
    wire [3:0]           stat_ep;
    wire [13:0]          stat_level;
    wire [13:0]          stat_ready;
    reg  [15:0]          timer_count = 16'd0;
    reg  [13:0]          timer_phase = 14'd0;
    reg                  timer_locked = 1'b0;
    reg  [NUM_EP-1:0]    jitter_set = '0;
    reg  [7:0]           count_pulse = 8'd0;
    reg  [7:0]           count_collide = 8'd0;
    wire [7:0]           count_event;

    spi_slave u_spi (
        .sclk       (sclk),
        .sclk_rst_n (rst_n),
        .cs_n       (cs_n),
        .mosi       (mosi),
        .miso       (miso),
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .req_valid  (req_valid),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .rsp_valid  (rsp_valid),
        .rsp_rdata  (rsp_rdata)
    );

    regs #(.NUM_EP(NUM_EP)) u_regs (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .req_valid         (req_valid),
        .req_write         (req_write),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .rsp_valid         (rsp_valid),
        .rsp_rdata         (rsp_rdata),
        .s_req_valid       (s_req_valid),
        .s_req_ready       (s_req_ready),
        .s_req_write       (s_req_write),
        .s_req_addr        (s_req_addr),
        .s_req_wdata       (s_req_wdata),
        .s_rsp_valid       (s_rsp_valid),
        .s_rsp_rdata       (s_rsp_rdata),
        .soft_link_rst     (soft_link_rst),
        .soft_host_rst     (soft_host_rst),
        .link_in_reset     (link_in_reset),
        .host_in_reset     (host_in_reset),
        .cfg_pending       (cfg_pending),
        .cfg_done          (cfg_done),
        .cfg_base          (cfg_base),
        .cfg_size          (cfg_size),
        .cfg_interval      (cfg_interval),
        .cfg_burst         (cfg_burst),
        .cfg_window_low    (cfg_window_low),
        .cfg_window_high   (cfg_window_high),
        .stat_ep           (stat_ep),
        .stat_level        (stat_level),
        .stat_ready        (stat_ready),
        .timer_count       (timer_count),
        .timer_phase       (timer_phase),
        .timer_locked      (timer_locked),
        .jitter_set        (jitter_set),
        .cnt_crc_error     (count_event[1]),
        .cnt_frame_error   (count_event[2]),
        .cnt_seq_gap       (count_event[3]),
        .cnt_overflow      (count_event[4]),
        .cnt_cut_frame     (count_event[5]),
        .cnt_zero_response (count_event[6]),
        .cnt_itp_missed    (count_event[0]),
        .cnt_request_drop  (count_event[7])
    );

    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR %0t: %s", $realtime, message);
    endtask

    task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] want);
        if (seen !== want) begin
            fail($sformatf("%s: %h, want %h", what, seen, want));
        end
    endtask

    // counter index i sits at this address; index 0 is ITP_MISSED
    function automatic logic [6:0] counter_addr(input integer index);
        case (index)
            0: counter_addr = 7'h05;
            1: counter_addr = 7'h08;
            2: counter_addr = 7'h09;
            3: counter_addr = 7'h0A;
            4: counter_addr = 7'h0B;
            5: counter_addr = 7'h0C;
            6: counter_addr = 7'h0D;
            default: counter_addr = 7'h0E;
        endcase
    endfunction

    // counter increments, optionally in the very cycle of a clearing write
    genvar counter_index;
    generate
        for (counter_index = 0; counter_index < 8; counter_index = counter_index + 1) begin : g_count
            assign count_event[counter_index] = count_pulse[counter_index] ||
                (count_collide[counter_index] && req_valid && req_write && (req_addr == counter_addr(counter_index)));
        end
    endgenerate

    // ring_mgr status model, select and values each one register deep
    logic [3:0]  stat_select = 4'd0;
    logic [13:0] stat_level_q = 14'd0;
    logic [13:0] stat_ready_q = 14'd0;

    always @(posedge core_clk) begin
        stat_select <= stat_ep;
        stat_level_q <= 14'(stat_select * 1000 + 7);
        stat_ready_q <= 14'(stat_select * 3 + 1);
    end

    assign stat_level = stat_level_q;
    assign stat_ready = stat_ready_q;

    // context reset model: done one cycle after it is allowed
    reg [NUM_EP-1:0] done_allowed = '0;

    always @(posedge core_clk) begin
        cfg_done <= cfg_pending & done_allowed & ~cfg_done;
    end

    // jitter collision: a set in the cycle of a clearing write
    reg [NUM_EP-1:0] jitter_collide = '0;

    always @(posedge core_clk) begin
        if (req_valid && req_write && (req_addr == 7'h20)) begin
            jitter_set <= '0;
        end
    end

    // S port model, memory of the buffer
    logic [63:0] memory [logic [13:0]];
    logic [63:0] read_pipe [$];
    integer      read_delay [$];
    integer      s_reads = 0;
    integer      s_writes = 0;
    integer      ready_percent = 70;
    logic        held_valid = 1'b0;
    logic [78:0] held_request;

    function automatic logic [63:0] memory_word(input logic [13:0] addr);
        if (!memory.exists(addr)) begin
            memory[addr] = {$urandom, $urandom};
        end
        return memory[addr];
    endfunction

    always @(posedge core_clk) begin
        integer index;
        // a held request must not change
        if (held_valid && (!s_req_valid || {s_req_write, s_req_addr, s_req_wdata} !== held_request)) begin
            fail("S request changed while waiting");
        end
        held_valid = s_req_valid && !s_req_ready;
        held_request = {s_req_write, s_req_addr, s_req_wdata};
        if (s_req_valid && s_req_ready) begin
            if (s_req_write) begin
                memory[s_req_addr] = s_req_wdata;
                s_writes = s_writes + 1;
            end else begin
                read_pipe.push_back(memory_word(s_req_addr));
                read_delay.push_back(5);
                s_reads = s_reads + 1;
            end
        end
        // data six cycles after the request is taken
        s_rsp_valid <= 1'b0;
        if (read_delay.size() > 0) begin
            for (index = 0; index < read_delay.size(); index = index + 1) begin
                read_delay[index] = read_delay[index] - 1;
            end
            if (read_delay[0] < 0) begin
                void'(read_delay.pop_front());
                s_rsp_valid <= 1'b1;
                s_rsp_rdata <= read_pipe.pop_front();
            end
        end
        s_req_ready <= ($urandom_range(99) < ready_percent);
    end

    // read responses seen by spi_slave
    integer rsp_count = 0;
    real    rsp_time = 0.0;

    always @(posedge core_clk) begin
        if (rsp_valid) begin
            rsp_count = rsp_count + 1;
            rsp_time = $realtime;
        end
    end

    // Every read but BUF_DATA_LO answers exactly four cycles after req_valid,
    // and nothing else raises rsp_valid apart from a fetch.
    localparam READ_LATENCY = 4;

    integer core_cycle = 0;
    integer plain_due = -1;
    integer fetch_open = 0;

    always @(posedge core_clk) begin
        core_cycle = core_cycle + 1;
        if (rsp_valid) begin
            if (core_cycle == plain_due) begin
                plain_due = -1;
            end else if (fetch_open > 0) begin
                fetch_open = fetch_open - 1;
            end else begin
                fail("rsp_valid without a read waiting for it");
            end
        end else if (core_cycle == plain_due) begin
            fail($sformatf("no rsp_valid %0d cycles after the read of %02hh", READ_LATENCY, req_addr));
            plain_due = -1;
        end
        if (req_valid && !req_write) begin
            if (req_addr == 7'h11) begin
                fetch_open = fetch_open + 1;
            end else begin
                plain_due = core_cycle + READ_LATENCY;
            end
        end
    end

    // requests seen by regs, against the commands that reached their last bit
    integer requests_seen = 0;
    integer requests_sent = 0;

    always @(posedge core_clk) begin
        if (req_valid) begin
            requests_seen = requests_seen + 1;
        end
    end

    // SPI master, mode 0, sclk at 20 MHz
    integer reads_done = 0;
    real    edge8_time;
    real    fetch_max = 0.0;
    real    fetch_limit = 1.0e9;
    real    fetch_normal;
    real    plain_max = 0.0;

    task automatic spi_transfer(input logic [7:0] command, input logic [31:0] wdata, input integer bits,
                                output logic [31:0] rdata);
        integer index;
        logic   is_read;
        logic [47:0] out_bits;
        is_read = command[7];
        out_bits = is_read ? {command, 40'd0} : {command, wdata, 8'd0};
        rdata = 32'd0;
        cs_n = 1'b0;
        for (index = 0; index < bits; index = index + 1) begin
            mosi = out_bits[47 - index];
            #(SCLK_HALF);
            sclk = 1'b1;
            if (is_read && index >= 16 && index < 48) begin
                rdata[47 - index] = miso;
            end else if (miso !== 1'b0) begin
                fail($sformatf("miso %b at bit %0d outside read data", miso, index + 1));
            end
            if (index == 7) begin
                edge8_time = $realtime;
            end
            #(SCLK_HALF);
            if (index == bits - 1) begin
                // cs_n rises 25 ns after the last rising edge
                sclk = 1'b0;
                cs_n = 1'b1;
            end else begin
                sclk = 1'b0;
            end
            if (is_read && index == 15) begin
                if (rsp_time <= edge8_time) begin
                    fail("read data not back by the falling edge after bit 16");
                end else begin
                    if (command[6:0] == 7'h11) begin
                        if (rsp_time - edge8_time > fetch_max) fetch_max = rsp_time - edge8_time;
                    end else if (rsp_time - edge8_time > plain_max) begin
                        plain_max = rsp_time - edge8_time;
                    end
                    fetch_limit = $realtime - edge8_time;
                end
            end
        end
        mosi = 1'b0;
        #1.0;
        if (miso !== 1'b0) begin
            fail("miso not 0 after cs_n rose");
        end
        if (is_read && bits == 48) begin
            reads_done = reads_done + 1;
        end
        #(49.0 + $urandom_range(30));

        // A read is taken at bit 8 and a write at bit 40, once each. The wait
        // above covers the request toggle's synchronizer.
        if (bits >= (is_read ? 8 : 40)) begin
            requests_sent = requests_sent + 1;
        end
        if (requests_seen != requests_sent) begin
            fail($sformatf("%0d requests for %0d commands, the last %02hh of %0d bits",
                           requests_seen, requests_sent, command, bits));
            requests_seen = requests_sent;
        end
    endtask

    task automatic reg_write(input logic [6:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        spi_transfer({1'b0, addr}, data, 40, unused);
    endtask

    task automatic reg_read(input logic [6:0] addr, output logic [31:0] data);
        spi_transfer({1'b1, addr}, 32'd0, 48, data);
    endtask

    task automatic check_read(input logic [6:0] addr, input logic [31:0] want);
        logic [31:0] data;
        reg_read(addr, data);
        expect_equal($sformatf("read of %02hh", addr), data, want);
    endtask

    // wait until the core has taken the last write
    task automatic settle;
        repeat (6) @(posedge core_clk);
    endtask

    task automatic pulse_counter(input integer index, input integer times);
        repeat (times) begin
            @(posedge core_clk);
            count_pulse[index] <= 1'b1;
            @(posedge core_clk);
            count_pulse[index] <= 1'b0;
        end
    endtask

    initial begin
        #5000000.0;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    integer      index;
    integer      ep;
    logic [31:0] data;
    logic [63:0] words [0:7];

    initial begin
        $timeformat(-9, 1, " ns", 10);
        repeat (10) @(posedge core_clk);
        rst_n = 1'b1;
        repeat (2) @(posedge core_clk);
        core_rst_n <= 1'b1;

        // no request from reset alone
        repeat (12) @(posedge core_clk);
        if (requests_seen != 0) begin
            fail($sformatf("req_valid pulsed %0d times after reset without a transfer", requests_seen));
            requests_seen = 0;
        end
        #3.7;

        // identity, control and status
        check_read(7'h00, 32'h15B0_0008);
        reg_write(7'h01, 32'hFFFF_FFFF);
        settle();
        expect_equal("soft resets", {soft_host_rst, soft_link_rst}, 2'b11);
        check_read(7'h01, 32'h0000_0003);
        reg_write(7'h01, 32'h0000_0002);
        settle();
        expect_equal("soft resets", {soft_host_rst, soft_link_rst}, 2'b10);
        reg_write(7'h01, 32'h0000_0000);
        timer_locked = 1'b1;
        link_in_reset = 1'b0;
        host_in_reset = 1'b1;
        check_read(7'h02, 32'h0000_0005);
        timer_locked = 1'b0;
        link_in_reset = 1'b1;
        host_in_reset = 1'b0;
        check_read(7'h02, 32'h0000_0002);
        link_in_reset = 1'b0;
        timer_count = 16'hBEEF;
        timer_phase = 14'h2ABC;
        check_read(7'h04, {2'b00, 14'h2ABC, 16'hBEEF});

        // unlisted addresses and contexts above NUM_EP
        check_read(7'h06, 32'd0);
        check_read(7'h07, 32'd0);
        check_read(7'h0F, 32'd0);
        check_read(7'h13, 32'd0);
        check_read(7'h3F, 32'd0);
        reg_write(7'h60, 32'h0100_0200);
        reg_write(7'h61, 32'h0000_0F0F);
        settle();
        expect_equal("pending after a write above NUM_EP", cfg_pending, '0);
        check_read(7'h60, 32'd0);
        check_read(7'h7F, 32'd0);

        // context setting, busy until applied
        reg_write(7'h48, 32'hFFFF_1234);
        settle();
        expect_equal("cfg_base[2]", cfg_base[28 +: 14], 14'h1234);
        expect_equal("cfg_size[2]", cfg_size[28 +: 14], 14'h3FFF);
        expect_equal("cfg_pending", cfg_pending, 8'h04);
        check_read(7'h03, 32'h0000_0004);
        check_read(7'h48, 32'h3FFF_1234);
        reg_write(7'h7C, 32'h0300_1000);
        reg_write(7'h5C, 32'h0300_1000);
        settle();
        expect_equal("cfg_pending", cfg_pending, 8'h84);
        done_allowed = 8'h04;
        settle();
        check_read(7'h03, 32'h0000_0080);
        done_allowed = 8'hFF;
        settle();
        check_read(7'h03, 32'h0000_0000);
        expect_equal("cfg_base[7]", cfg_base[98 +: 14], 14'h1000);
        expect_equal("cfg_size[7]", cfg_size[98 +: 14], 14'h0300);

        // interval, burst and window
        reg_write(7'h5D, 32'hFFFF_FA0F);
        reg_write(7'h41, 32'h0000_0003);
        reg_write(7'h4A, 32'hC123_C456);
        settle();
        expect_equal("cfg_interval[7]", cfg_interval[28 +: 4], 4'hF);
        expect_equal("cfg_burst[7]", cfg_burst[28 +: 4], 4'hA);
        expect_equal("cfg_interval[0]", cfg_interval[0 +: 4], 4'h3);
        expect_equal("cfg_burst[0] for 0", cfg_burst[0 +: 4], 4'h1);
        expect_equal("cfg_window_low[2]", cfg_window_low[28 +: 14], 14'h0456);
        expect_equal("cfg_window_high[2]", cfg_window_high[28 +: 14], 14'h0123);
        check_read(7'h5D, 32'h0000_0A0F);
        check_read(7'h41, 32'h0000_0003);
        check_read(7'h4A, 32'h0123_0456);

        // context status of every context
        for (ep = 0; ep < NUM_EP; ep = ep + 1) begin
            check_read(7'h43 + 7'(4 * ep), {2'b00, 14'(ep * 3 + 1), 2'b00, 14'(ep * 1000 + 7)});
        end

        // counters count, clear on write and stop at FFFFh
        for (index = 0; index < 8; index = index + 1) begin
            pulse_counter(index, index + 2);
        end
        for (index = 0; index < 8; index = index + 1) begin
            check_read(counter_addr(index), 32'(index + 2));
        end
        reg_write(7'h08, 32'h1234_5678);
        check_read(7'h08, 32'd0);
        check_read(7'h09, 32'd4);
        @(posedge core_clk);
        count_pulse[3] <= 1'b1;
        repeat (65540) @(posedge core_clk);
        count_pulse[3] <= 1'b0;
        check_read(7'h0A, 32'h0000_FFFF);
        pulse_counter(3, 2);
        check_read(7'h0A, 32'h0000_FFFF);
        reg_write(7'h0A, 32'd0);
        check_read(7'h0A, 32'd0);

        // a clear and an increment in one cycle lose the increment
        pulse_counter(4, 5);
        count_collide[4] = 1'b1;
        reg_write(7'h0B, 32'd0);
        count_collide[4] = 1'b0;
        check_read(7'h0B, 32'd0);
        pulse_counter(4, 1);
        check_read(7'h0B, 32'd1);

        // REQUEST_DROPS
        check_read(7'h0E, 32'd9);
        pulse_counter(7, 3);
        reg_write(7'h01, 32'h0000_0002);
        settle();
        expect_equal("host reset", soft_host_rst, 1'b1);
        host_in_reset = 1'b1;
        check_read(7'h0E, 32'd12);
        reg_write(7'h01, 32'h0000_0000);
        settle();
        host_in_reset = 1'b0;
        check_read(7'h0E, 32'd12);
        reg_write(7'h0E, 32'hFFFF_FFFF);
        check_read(7'h0E, 32'd0);
        check_read(7'h0D, 32'd8);
        @(posedge core_clk);
        count_pulse[7] <= 1'b1;
        repeat (65536) @(posedge core_clk);
        count_pulse[7] <= 1'b0;
        check_read(7'h0E, 32'h0000_FFFF);
        pulse_counter(7, 3);
        check_read(7'h0E, 32'h0000_FFFF);
        count_collide[7] = 1'b1;
        reg_write(7'h0E, 32'd0);
        count_collide[7] = 1'b0;
        check_read(7'h0E, 32'd0);
        pulse_counter(7, 2);
        check_read(7'h0E, 32'd2);

        // jitter flags: sticky, write 1 clears, a set beats a clear
        @(posedge core_clk);
        jitter_set <= 8'hA5;
        @(posedge core_clk);
        jitter_set <= 8'h00;
        check_read(7'h20, 32'h0000_00A5);
        reg_write(7'h20, 32'h0000_0005);
        check_read(7'h20, 32'h0000_00A0);
        // hold bit 5 set until the clearing write has been taken
        @(posedge core_clk);
        jitter_set <= 8'h20;
        reg_write(7'h20, 32'hFFFF_FFFF);
        settle();
        check_read(7'h20, 32'h0000_0020);
        reg_write(7'h20, 32'h0000_0020);
        check_read(7'h20, 32'h0000_0000);

        // buffer writes with the address wrapping
        reg_write(7'h10, 32'hFFFF_FFFE);
        check_read(7'h10, 32'h0000_3FFE);
        reg_write(7'h11, 32'h1111_1111);
        reg_write(7'h12, 32'h2222_2222);
        reg_write(7'h11, 32'h3333_3333);
        reg_write(7'h12, 32'h4444_4444);
        settle();
        expect_equal("word 3FFEh", memory_word(14'h3FFE), 64'h2222_2222_1111_1111);
        expect_equal("word 3FFFh", memory_word(14'h3FFF), 64'h4444_4444_3333_3333);
        check_read(7'h10, 32'h0000_0000);
        reg_write(7'h10, 32'h0000_0100);
        for (index = 0; index < 8; index = index + 1) begin
            words[index] = {$urandom, $urandom};
            reg_write(7'h11, words[index][31:0]);
            reg_write(7'h12, words[index][63:32]);
        end
        settle();
        for (index = 0; index < 8; index = index + 1) begin
            expect_equal($sformatf("word %0h", 14'h0100 + index), memory_word(14'(14'h0100 + index)), words[index]);
        end
        check_read(7'h10, 32'h0000_0108);

        // buffer reads, BUF_ADDR moves on a read of BUF_DATA_HI only
        reg_write(7'h10, 32'h0000_0100);
        for (index = 0; index < 8; index = index + 1) begin
            check_read(7'h11, words[index][31:0]);
            if (index == 3) begin
                check_read(7'h11, words[index][31:0]);
                check_read(7'h10, 32'h0000_0103);
            end
            check_read(7'h12, words[index][63:32]);
        end
        check_read(7'h10, 32'h0000_0108);
        reg_write(7'h10, 32'h0000_2345);
        check_read(7'h11, memory_word(14'h2345)[31:0]);
        check_read(7'h12, memory_word(14'h2345)[63:32]);

        // reads with the S port slow to accept
        fetch_normal = fetch_max;
        fetch_max = 0.0;
        ready_percent = 25;
        reg_write(7'h10, 32'h0000_0100);
        for (index = 0; index < 8; index = index + 1) begin
            check_read(7'h11, words[index][31:0]);
            check_read(7'h12, words[index][63:32]);
        end
        ready_percent = 70;

        // incomplete commands are ignored
        reg_write(7'h01, 32'd0);
        spi_transfer({1'b0, 7'h01}, 32'h0000_0003, 39, data);
        spi_transfer({1'b0, 7'h01}, 32'h0000_0003, 12, data);
        spi_transfer({1'b1, 7'h11}, 32'h0000_0000, 5, data);
        settle();
        expect_equal("soft resets after cut writes", {soft_host_rst, soft_link_rst}, 2'b00);
        check_read(7'h01, 32'd0);

        settle();
        $display("%0d complete reads, %0d read responses, %0d S reads, %0d S writes", reads_done, rsp_count, s_reads, s_writes);
        $display("bit 8 to read data back: at most %0.1f ns (%0.1f cycles) for a register, %0.1f ns for BUF_DATA_LO (%0.1f with the S port accepting 1 in 4 cycles), needed by %0.1f ns",
                 plain_max, plain_max / CORE_PERIOD, fetch_normal, fetch_max, fetch_limit);
        if (plain_max > 8.0 * CORE_PERIOD + 0.01) begin
            fail("a register read took more than 8 core cycles from bit 8");
        end
        if (rsp_count != reads_done) begin
            fail("rsp_valid count differs from the number of reads");
        end
        $display("%0d errors", errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
