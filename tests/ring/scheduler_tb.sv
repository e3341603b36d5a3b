// Unit testbench of scheduler and bc_tx
`timescale 1ns/1ps

module scheduler_tb #(
    parameter NUM_EP = 8
);

    localparam SHORT_EVEN = 20;
    localparam SHORT_ODD = 21;
    localparam LONG_EVEN = 10937;
    localparam LONG_ODD = 10938;
    localparam real CORE_NS = 1000.0 / 87.5;
    localparam real DELTA_NS = 1000.0 / 60.0;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg bc_clk = 1'b0;

    always #5.714 clk = ~clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bc_clk <= 1'b0;
        end else begin
            bc_clk <= ~bc_clk;
        end
    end

    integer errors = 0;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string text);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("ERROR at cycle %0d: %s", cycle, text);
            end
        end
    endtask

    // endpoint settings, of which the first NUM_EP are used (all levels are 100):
    // ep0 n=1, ep1 n=16, ep2 n=3, ep3 disabled, ep4 inside,
    // ep5 n=2 above, ep6 n=16 inside, ep7 n=5 below, ep8 n=4 on both window
    // edges, ep9 n=1 one below, ep10 n=2 one above, ep11 n=3 below
    localparam [47:0] ALL_INTERVAL = {4'd2, 4'd1, 4'd0, 4'd3,
                                      4'd4, 4'd15, 4'd1, 4'd0, 4'd0, 4'd2, 4'd15, 4'd0};
    localparam [47:0] ALL_BURST = {4'd15, 4'd0, 4'd1, 4'd4,
                                   4'd1, 4'd1, 4'd1, 4'd2, 4'd2, 4'd3, 4'd0, 4'd2};
    localparam [167:0] ALL_LOW = {14'd200, 14'd0, 14'd101, 14'd100,
                                  14'd200, 14'd50, 14'd10, 14'd50, 14'd50, 14'd200, 14'd200, 14'd200};
    localparam [167:0] ALL_HIGH = {14'd300, 14'd99, 14'd200, 14'd100,
                                   14'd300, 14'd150, 14'd50, 14'd150, 14'd150, 14'd300, 14'd300, 14'd300};

    initial begin
        if ((NUM_EP < 4) || (NUM_EP > 12)) begin
            $display("NUM_EP %0d is outside the 4 to 12 that the settings cover", NUM_EP);
            $display("BENCH FAIL");
            $finish(0);
        end
    end

    // ring_mgr query model, shared by both instances
    reg        model_enabled [0:15];
    reg [13:0] model_ready [0:15];
    reg [13:0] model_level [0:15];

    // configuration
    reg [NUM_EP*4-1:0]  cfg_interval;
    reg [NUM_EP*4-1:0]  cfg_burst;
    reg [NUM_EP*14-1:0] cfg_low;
    reg [NUM_EP*14-1:0] cfg_high;

    // long instance: chip intervals, events and grants
    reg         ev_valid = 1'b0;
    reg  [3:0]  ev_ep = 4'd0;
    wire        ev_ready;
    reg         itp_valid = 1'b0;
    reg  [26:0] itp_data = 27'd0;
    wire [3:0]  long_query_ep;
    wire        long_release;
    wire [3:0]  long_release_ep;
    wire [3:0]  long_release_frames;
    wire        gr_valid;
    reg         gr_ready = 1'b1;
    wire [3:0]  gr_ep;
    wire [3:0]  gr_frames;
    wire        long_boundary;
    wire [15:0] long_count;
    wire [13:0] long_phase;
    wire        long_locked;
    wire [NUM_EP-1:0] long_jitter;
    wire        long_missed;
    wire        long_zero;
    wire [3:0]  long_bc_data;
    wire        long_bc_ctl;

    scheduler #(
        .NUM_EP        (NUM_EP),
        .INTERVAL_EVEN (LONG_EVEN),
        .INTERVAL_ODD  (LONG_ODD)
    ) dut_long (
        .clk              (clk),
        .rst_n            (rst_n),
        .ev_valid         (ev_valid),
        .ev_ready         (ev_ready),
        .ev_ep            (ev_ep),
        .itp_valid        (itp_valid),
        .itp_data         (itp_data),
        .cfg_interval     (cfg_interval),
        .cfg_burst        (cfg_burst),
        .cfg_window_low   (cfg_low),
        .cfg_window_high  (cfg_high),
        .query_ep         (long_query_ep),
        .query_enabled    (model_enabled[long_query_ep]),
        .query_ready      (model_ready[long_query_ep]),
        .query_level      (model_level[long_query_ep]),
        .release_valid    (long_release),
        .release_ep       (long_release_ep),
        .release_frames   (long_release_frames),
        .gr_valid         (gr_valid),
        .gr_ready         (gr_ready),
        .gr_ep            (gr_ep),
        .gr_frames        (gr_frames),
        .boundary         (long_boundary),
        .timer_count      (long_count),
        .timer_phase      (long_phase),
        .timer_locked     (long_locked),
        .jitter_set       (long_jitter),
        .cnt_itp_missed   (long_missed),
        .cnt_zero_response(long_zero)
    );

    bc_tx long_bc (
        .clk          (clk),
        .rst_n        (rst_n),
        .bc_clk_phase (bc_clk),
        .boundary     (long_boundary),
        .count        (long_count),
        .bc_data      (long_bc_data),
        .bc_ctl       (long_bc_ctl)
    );

    // short instance: boundaries and jitter windows over 2^15 intervals
    wire [3:0]  short_query_ep;
    wire        short_release;
    wire [3:0]  short_release_ep;
    wire [3:0]  short_release_frames;
    wire        short_gr_valid;
    wire [3:0]  short_gr_ep;
    wire [3:0]  short_gr_frames;
    wire        short_boundary;
    wire [15:0] short_count;
    wire [13:0] short_phase;
    wire        short_locked;
    wire [NUM_EP-1:0] short_jitter;
    wire        short_missed;
    wire        short_zero;
    wire        short_ev_ready;
    wire [3:0]  short_bc_data;
    wire        short_bc_ctl;

    scheduler #(
        .NUM_EP        (NUM_EP),
        .INTERVAL_EVEN (SHORT_EVEN),
        .INTERVAL_ODD  (SHORT_ODD)
    ) dut_short (
        .clk              (clk),
        .rst_n            (rst_n),
        .ev_valid         (1'b0),
        .ev_ready         (short_ev_ready),
        .ev_ep            (4'd0),
        .itp_valid        (1'b0),
        .itp_data         (27'd0),
        .cfg_interval     (cfg_interval),
        .cfg_burst        (cfg_burst),
        .cfg_window_low   (cfg_low),
        .cfg_window_high  (cfg_high),
        .query_ep         (short_query_ep),
        .query_enabled    (model_enabled[short_query_ep]),
        .query_ready      (model_ready[short_query_ep]),
        .query_level      (model_level[short_query_ep]),
        .release_valid    (short_release),
        .release_ep       (short_release_ep),
        .release_frames   (short_release_frames),
        .gr_valid         (short_gr_valid),
        .gr_ready         (1'b1),
        .gr_ep            (short_gr_ep),
        .gr_frames        (short_gr_frames),
        .boundary         (short_boundary),
        .timer_count      (short_count),
        .timer_phase      (short_phase),
        .timer_locked     (short_locked),
        .jitter_set       (short_jitter),
        .cnt_itp_missed   (short_missed),
        .cnt_zero_response(short_zero)
    );

    bc_tx short_bc (
        .clk          (clk),
        .rst_n        (rst_n),
        .bc_clk_phase (bc_clk),
        .boundary     (short_boundary),
        .count        (short_count),
        .bc_data      (short_bc_data),
        .bc_ctl       (short_bc_ctl)
    );

    // release model: READY drops in the cycle after the release
    always @(posedge clk) begin
        if (long_release) begin
            model_ready[long_release_ep] <= model_ready[long_release_ep] - {10'd0, long_release_frames};
        end
    end

    // expected window checks
    function automatic bit due_at(input int ep, input logic [15:0] count);
        logic [15:0] mask;
        begin
            mask = (16'd1 << cfg_interval[4*ep +: 4]) - 16'd1;
            due_at = ((count & mask) == 16'd0);
        end
    endfunction

    function automatic bit outside(input int ep);
        begin
            outside = (model_level[ep] < cfg_low[14*ep +: 14]) || (model_level[ep] > cfg_high[14*ep +: 14]);
        end
    endfunction

    // short instance: interval lengths and jitter pulses
    integer      short_last_boundary = -1;
    logic [15:0] short_last_count = 16'd0;
    logic [NUM_EP-1:0] short_expected = '0;
    integer      short_boundaries = 0;
    integer      n16_pulses = 0;
    integer      n16_count = -1;
    integer      n1_pulses = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (short_jitter != 0) begin
                for (int e = 0; e < NUM_EP; e++) begin
                    if (short_jitter[e]) begin
                        if (!short_expected[e]) begin
                            fail($sformatf("short: unexpected jitter flag %0d at count %h", e, short_last_count));
                        end
                        short_expected[e] = 1'b0;
                        if (e == 1) begin
                            n16_pulses = n16_pulses + 1;
                            n16_count = short_last_count;
                        end
                        if (e == 0) begin
                            n1_pulses = n1_pulses + 1;
                        end
                    end
                end
            end
            if (short_boundary) begin
                if (short_expected != 0) begin
                    fail($sformatf("short: jitter flags %b missing at count %h", short_expected, short_last_count));
                end
                if (short_count != short_last_count + 16'd1) begin
                    fail($sformatf("short: count %h after %h", short_count, short_last_count));
                end
                if (short_last_boundary >= 0) begin
                    if ((cycle - short_last_boundary) != (short_last_count[0] ? SHORT_ODD : SHORT_EVEN)) begin
                        fail($sformatf("short: interval of %0d cycles at count %h", cycle - short_last_boundary, short_last_count));
                    end
                end
                short_last_boundary = cycle;
                short_last_count = short_count;
                short_boundaries = short_boundaries + 1;
                for (int e = 0; e < NUM_EP; e++) begin
                    short_expected[e] = model_enabled[e] && outside(e) && due_at(e, short_count);
                end
            end
        end
    end

    // back-channel receivers, one per instance
    logic [15:0] bc_expected [2][$];
    integer      bc_words [2];
    logic [15:0] bc_word [2];
    integer      bc_nibble [2];
    logic [3:0]  bc_data_seen [2];
    logic        bc_ctl_seen [2];

    initial begin
        for (int side = 0; side < 2; side++) begin
            bc_words[side] = 0;
            bc_nibble[side] = -1;
            bc_word[side] = 16'd0;
        end
    end

    task automatic bc_sample(input int side, input logic [3:0] data, input logic ctl);
        begin
            bc_data_seen[side] = data;
            bc_ctl_seen[side] = ctl;
            if (ctl) begin
                if (bc_nibble[side] >= 0) begin
                    fail($sformatf("bc %0d: bc_ctl inside a word", side));
                end
                bc_word[side] = {12'd0, data};
                bc_nibble[side] = 1;
            end else if (bc_nibble[side] >= 0) begin
                bc_word[side][4*bc_nibble[side] +: 4] = data;
                bc_nibble[side] = bc_nibble[side] + 1;
                if (bc_nibble[side] == 4) begin
                    bc_nibble[side] = -1;
                    bc_words[side] = bc_words[side] + 1;
                    if (bc_expected[side].size() == 0) begin
                        fail($sformatf("bc %0d: word %h without a boundary", side, bc_word[side]));
                    end else begin
                        if (bc_word[side] !== bc_expected[side][0]) begin
                            fail($sformatf("bc %0d: word %h, expected %h", side, bc_word[side], bc_expected[side][0]));
                        end
                        void'(bc_expected[side].pop_front());
                    end
                end
            end else if (data != 4'd0) begin
                fail($sformatf("bc %0d: data %h while idle", side, data));
            end
        end
    endtask

    // bc_clk rises at edges where it was low, and the outputs must hold there
    always @(posedge clk) begin
        if (rst_n) begin
            if (long_boundary) begin
                bc_expected[0].push_back(long_count);
            end
            if (short_boundary) begin
                bc_expected[1].push_back(short_count);
            end
            if (!bc_clk) begin
                bc_sample(0, long_bc_data, long_bc_ctl);
                bc_sample(1, short_bc_data, short_bc_ctl);
            end
        end
    end

    always @(negedge clk) begin
        if (rst_n && bc_clk) begin
            if ((long_bc_data !== bc_data_seen[0]) || (long_bc_ctl !== bc_ctl_seen[0]) ||
                (short_bc_data !== bc_data_seen[1]) || (short_bc_ctl !== bc_ctl_seen[1])) begin
                fail("bc outputs changed on a rising bc_clk edge");
            end
        end
    end

    // long instance: boundary log, missed-ITP pulses, grants
    integer long_boundaries = 0;
    integer long_last_boundary = 0;
    integer missed_pulses = 0;
    integer zero_pulses = 0;
    integer grants = 0;
    integer zero_grants = 0;
    logic   expect_zero_pulse = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (long_boundary) begin
                long_boundaries = long_boundaries + 1;
                long_last_boundary = cycle;
            end
            if (long_missed) begin
                missed_pulses = missed_pulses + 1;
            end
            if (long_zero) begin
                zero_pulses = zero_pulses + 1;
                if (!expect_zero_pulse) begin
                    fail("cnt_zero_response without a zero-length grant");
                end
            end
            expect_zero_pulse = 1'b0;
            if (gr_valid && gr_ready) begin
                logic [3:0] burst;
                logic [3:0] frames;
                burst = (gr_ep < NUM_EP) ? cfg_burst[4*gr_ep +: 4] : 4'd0;
                if (burst == 4'd0) begin
                    burst = 4'd1;
                end
                frames = ((gr_ep < NUM_EP) && model_enabled[gr_ep] && (model_ready[gr_ep] >= burst)) ? burst : 4'd0;
                if (gr_frames !== frames) begin
                    fail($sformatf("grant for ep %0d has %0d frames, expected %0d", gr_ep, gr_frames, frames));
                end
                if (long_query_ep !== gr_ep) begin
                    fail("query port not on the granted endpoint");
                end
                if (long_release !== (frames != 0)) begin
                    fail("release does not match the grant");
                end
                if (long_release && ((long_release_ep !== gr_ep) || (long_release_frames !== frames))) begin
                    fail("release endpoint or frames wrong");
                end
                grants = grants + 1;
                if (frames == 0) begin
                    zero_grants = zero_grants + 1;
                    expect_zero_pulse = 1'b1;
                end
            end else if (long_release) begin
                fail("release without an accepted grant");
            end
        end
    end

    // The phase counts one per cycle and restarts at each boundary. Only the
    // edge three cycles after itp_valid may load another phase.
    logic [13:0] phase_last = 14'd0;
    logic [3:0]  itp_history = 4'd0;
    logic        phase_running = 1'b0;

    always @(posedge clk) begin
        itp_history = {itp_history[2:0], itp_valid};
        if (phase_running && !itp_history[3]) begin
            if (long_phase != (long_boundary ? 14'd0 : phase_last + 14'd1)) begin
                fail($sformatf("phase %0d after %0d without an ITP", long_phase, phase_last));
            end
        end
        phase_last = long_phase;
        phase_running = rst_n;
    end

    // long instance: jitter pulses and boundary counts, and the cycles in
    // which a sweep ends with one boundary queued and another arriving
    bit          long_collect = 1'b0;
    integer      long_pulses [NUM_EP];
    logic [15:0] long_counts [$];
    integer      queued_at_last = 0;
    integer      queued_in_sweep = 0;
    integer      merged = 0;
    logic [15:0] merged_count = 16'd0;

    always @(posedge clk) begin
        if (rst_n && long_collect) begin
            for (int e = 0; e < NUM_EP; e++) begin
                if (long_jitter[e]) begin
                    long_pulses[e] = long_pulses[e] + 1;
                end
            end
            if (long_boundary) begin
                long_counts.push_back(long_count);
            end
        end
        if (rst_n && dut_long.sweep_last && dut_long.queue_valid[0] && dut_long.boundary) begin
            queued_at_last = queued_at_last + 1;
        end
        if (rst_n && dut_long.sweep_active && !dut_long.sweep_last && dut_long.queue_valid[0] && dut_long.boundary) begin
            queued_in_sweep = queued_in_sweep + 1;
        end
        if (rst_n && dut_long.push && dut_long.kept_valid[1]) begin
            merged = merged + 1;
            merged_count = long_count;
        end
    end

    // event driver
    task automatic send_request(input logic [3:0] ep);
        begin
            @(negedge clk);
            ev_valid = 1'b1;
            ev_ep = ep;
            @(posedge clk);
            while (!ev_ready) begin
                @(posedge clk);
            end
            #1;
            ev_valid = 1'b0;
        end
    endtask

    // ITP: wait until the phase is at_phase, pulse itp_valid in that cycle,
    // whatever the request port is doing, and check the phase and count three
    // edges later.
    integer itp_error;
    logic [15:0] itp_count_after;
    integer itp_boundary_pulse;
    bit itp_late;

    task automatic send_itp(input bit relative, input logic [13:0] count_value, input logic [12:0] delta, input integer at_phase, input bit check_phase);
        integer expected_phase;
        real    real_cycles;
        logic [15:0] count_then;
        logic [13:0] phase_then;
        logic [13:0] interval_last;
        logic [13:0] diff;
        logic [15:0] count_expected;
        integer natural_then;
        integer start_cycle;
        logic [13:0] host_count;
        begin
            @(negedge clk);
            while (long_phase != at_phase) begin
                @(negedge clk);
            end
            host_count = relative ? (long_count[13:0] + count_value) : count_value;
            itp_valid = 1'b1;
            itp_data = {delta, host_count};
            @(posedge clk);
            #1;
            start_cycle = cycle;
            itp_valid = 1'b0;
            itp_data = 27'h5A5A5A5;
            @(posedge clk);
            #1;
            // now in the conversion cycle; the next edge applies
            @(negedge clk);
            count_then = long_count;
            phase_then = long_phase;
            interval_last = count_then[0] ? (LONG_ODD - 1) : (LONG_EVEN - 1);
            natural_then = (phase_then >= interval_last);
            @(posedge clk);
            #1;
            if (cycle - start_cycle != 2) begin
                fail("ITP apply timing");
            end
            real_cycles = delta * DELTA_NS / CORE_NS;
            expected_phase = $rtoi(real_cycles + 1.0e-9) + 12;

            // a late ITP belongs to the next interval: phase less the length of the
            // interval that its count names, count one more
            itp_late = 0;
            if (expected_phase >= (host_count[0] ? LONG_ODD : LONG_EVEN)) begin
                expected_phase -= host_count[0] ? LONG_ODD : LONG_EVEN;
                host_count += 14'd1;
                itp_late = 1;
            end
            if (check_phase && (long_phase != expected_phase)) begin
                fail($sformatf("delta %0d gives phase %0d, expected %0d", delta, long_phase, expected_phase));
            end
            diff = host_count - (count_then[13:0] + natural_then);
            count_expected = count_then + natural_then[15:0] + {{2{diff[13]}}, diff};
            if (long_count != count_expected) begin
                fail($sformatf("count %h after ITP %h at local %h", long_count, host_count, count_then));
            end
            itp_error = expected_phase - (natural_then ? 0 : phase_then + 1);
            itp_count_after = long_count;
            itp_boundary_pulse = long_boundary;
            if (long_boundary !== (natural_then || (!diff[13] && (diff != 0)))) begin
                fail("boundary pulse after ITP");
            end
        end
    endtask

    function automatic integer phase_of(input logic [12:0] delta);
        real real_cycles;
        begin
            real_cycles = delta * DELTA_NS / CORE_NS;
            phase_of = $rtoi(real_cycles + 1.0e-9) + 12;
        end
    endfunction

    // ITP whose phase error is error_cycles, with diff 0 unless skew is set
    task automatic itp_with_error(input logic [12:0] delta, input integer error_cycles, input integer skew);
        integer at_phase;
        begin
            at_phase = phase_of(delta) - 3 - error_cycles;
            send_itp(1'b1, skew[13:0], delta, at_phase, 1'b1);
            if (itp_error != error_cycles) begin
                fail($sformatf("phase error %0d, wanted %0d", itp_error, error_cycles));
            end
            repeat (3) @(posedge clk);
        end
    endtask

    task automatic wait_boundaries(input integer count);
        integer target;
        begin
            target = long_boundaries + count;
            while (long_boundaries < target) begin
                @(posedge clk);
            end
            #1;
        end
    endtask

    integer      queued_before;
    bit          sweep_overlap;

    // A forward correction three cycles after a natural boundary, with its
    // phase a few cycles short of the interval's end, makes three boundaries
    // within one sweep. The phase puts the third in the last cycle of the
    // first sweep while the second waits in the queue, and each count must
    // still get its checks. With the first count at 2 mod 4, only the third
    // flags ep2. With the phase one more, the third boundary comes a cycle
    // before the sweep ends and waits behind the second. The regular run
    // does both, and +sweep_overlap only the second (make
    // probe-sweep-overlap).
    // ITP for a third boundary `third` cycles after the natural one
    task automatic overlap_itp(input integer third);
        integer      phase;
        logic [12:0] delta;
        begin
            phase = LONG_ODD + 3 - third;
            delta = delta_reaching(phase);
            if ((phase < LONG_ODD) && (phase_of(delta) == phase)) begin
                send_itp(1'b1, 14'd1, delta, 0, 1'b1);
            end else begin
                // The conversion skips some phases, and a phase of LONG_ODD
                // is taken into the next interval. Send the ITP a cycle
                // earlier, in the interval's last cycle, and aim one lower.
                delta = delta_reaching(phase - 1);
                send_itp(1'b1, 14'd2, delta, LONG_ODD - 1, 1'b1);
            end
        end
    endtask

    function automatic logic [12:0] delta_reaching(input integer phase);
        begin
            delta_reaching = 13'd0;
            while (phase_of(delta_reaching) < phase) begin
                delta_reaching = delta_reaching + 13'd1;
            end
        end
    endfunction

    task automatic overlap_cases();
    for (int variant = $test$plusargs("sweep_overlap") ? 1 : 0; variant < 2; variant++) begin
        sweep_overlap = (variant == 1);
        do begin
            wait_boundaries(1);
        end while (long_count[1:0] != 2'd1);
        repeat (30) @(posedge clk);
        for (int e = 0; e < NUM_EP; e++) begin
            long_pulses[e] = 0;
        end
        long_counts.delete();
        queued_before = sweep_overlap ? queued_in_sweep : queued_at_last;
        long_collect = 1'b1;
        overlap_itp(sweep_overlap ? NUM_EP - 1 : NUM_EP);
        repeat (60) @(posedge clk);
        long_collect = 1'b0;
        if (sweep_overlap) begin
            if (queued_in_sweep != queued_before + 1) begin
                fail("no boundary inside a sweep with another queued");
            end
        end else if (queued_at_last != queued_before + 1) begin
            fail("no boundary in the last cycle of a sweep with another queued");
        end
        if (long_counts.size() != 3) begin
            fail($sformatf("%0d boundaries around the late forward correction, expected 3", long_counts.size()));
        end else begin
            for (int i = 1; i < 3; i++) begin
                if (long_counts[i] != long_counts[0] + i) begin
                    fail($sformatf("boundary counts %h %h %h", long_counts[0], long_counts[1], long_counts[2]));
                end
            end
            for (int e = 0; e < NUM_EP; e++) begin
                integer expected;
                expected = 0;
                for (int i = 0; i < 3; i++) begin
                    expected += model_enabled[e] && outside(e) && due_at(e, long_counts[i]);
                end
                if (long_pulses[e] != expected) begin
                    fail($sformatf("ep%0d: %0d jitter flags for counts %h to %h, expected %0d",
                                   e, long_pulses[e], long_counts[0], long_counts[2], expected));
                end
            end
            if (long_pulses[2] != 1) begin
                fail("no ep2 jitter flag at the count divisible by 4");
            end
        end
    end
    endtask

    bit          merge_requests_on = 1'b0;
    integer      merge_before;
    integer      merge_grants;
    integer      merge_zero_grants;
    integer      merge_zero_pulses;
    logic [15:0] merge_first;

    initial begin
        forever begin
            @(negedge clk);
            if (merge_requests_on) begin
                send_request(4'd9);
            end
        end
    end

    // Two forward corrections, each with its phase in the interval's last
    // cycle, while requests hold up the sweeps. The first comes 3 cycles
    // after a natural boundary of odd count N and makes N + 1 and N + 2.
    // The second comes once the back channel has only N + 2 left to send
    // and the sweep of N + 1 runs with N + 2 waiting. It makes N + 5 and
    // N + 6, and N + 6 finds two sets waiting, so it is merged into the one
    // of N + 5. The merged sweep must check each endpoint due at either
    // count once.
    // Requests take the query port in every third cycle, so the sweep moves
    // at most three endpoints in the four cycles from the ITP to N + 6, and
    // one at endpoint NUM_EP - 5 or lower is still running then. With fewer
    // than eight endpoints the sweep of N + 1 is past that point before
    // bc_tx has room for two more words, so the case is left out. Its two
    // ITPs would have to come closer together and would overflow bc_tx.
    task automatic merge_case();
        do begin
            wait_boundaries(1);
        end while (long_count[0] != 1'b0);
        repeat (30) @(posedge clk);
        for (int e = 0; e < NUM_EP; e++) begin
            long_pulses[e] = 0;
        end
        long_counts.delete();
        merge_before = merged;
        merge_grants = grants;
        merge_zero_grants = zero_grants;
        merge_zero_pulses = zero_pulses;
        long_collect = 1'b1;
        @(negedge clk);
        while (long_phase != LONG_EVEN - 40) begin
            @(negedge clk);
        end
        merge_requests_on = 1'b1;
        while (long_phase != 14'd0) begin
            @(negedge clk);
        end
        merge_first = long_count;
        itp_valid = 1'b1;
        itp_data = {13'd7491, long_count[13:0] + 14'd1};
        @(negedge clk);
        itp_valid = 1'b0;
        while (long_count != merge_first + 16'd2 || long_bc.wait_valid != 2'b00 ||
               dut_long.queue_valid != 2'b01 || dut_long.sweep_ep > NUM_EP - 5) begin
            if (long_count == merge_first + 16'd2 && dut_long.queue_valid == 2'b00) begin
                fail("no cycle for the second forward correction");
                break;
            end
            @(negedge clk);
        end
        itp_valid = 1'b1;
        itp_data = {13'd7491, long_count[13:0] + 14'd3};
        @(negedge clk);
        itp_valid = 1'b0;
        repeat (80) @(posedge clk);
        merge_requests_on = 1'b0;
        repeat (20) @(posedge clk);
        long_collect = 1'b0;

        // the grant counts below start from the ones before these requests
        grants = merge_grants;
        zero_grants = merge_zero_grants;
        zero_pulses = merge_zero_pulses;

        if (merged != merge_before + 1 || merged_count != merge_first + 16'd6) begin
            fail($sformatf("%0d merges, the last at count %h, expected one at %h", merged - merge_before,
                           merged_count, merge_first + 16'd6));
        end
        if (long_counts.size() != 5) begin
            fail($sformatf("%0d boundaries around two late forward corrections, expected 5", long_counts.size()));
        end
        for (int e = 0; e < NUM_EP; e++) begin
            integer expected;
            expected = 0;
            for (int i = 0; i < 3; i++) begin
                expected += model_enabled[e] && outside(e) && due_at(e, merge_first + i);
            end
            expected += model_enabled[e] && outside(e) && (due_at(e, merge_first + 16'd5) || due_at(e, merge_first + 16'd6));
            if (long_pulses[e] != expected) begin
                fail($sformatf("ep%0d: %0d jitter flags for counts %h to %h with one merge, expected %0d",
                               e, long_pulses[e], merge_first, merge_first + 16'd6, expected));
            end
        end
    endtask

    // The late-correction cases run in a process of their own, which keeps
    // the main sequence small enough for the simulator's code splitting.
    event late_cases_go;
    event late_cases_done;

    initial begin
        forever begin
            @(late_cases_go);
            overlap_cases();
            if (NUM_EP >= 8) begin
                merge_case();
            end
            -> late_cases_done;
        end
    end

    // main sequence
    // With four endpoints ep4 is absent, so both of its requests get
    // zero-length grants. Below eight endpoints ep1, whose burst of 0 also
    // means one frame, takes ep7's part as the single-frame endpoint.
    localparam ZERO_GRANTS = (NUM_EP > 4) ? 7 : 8;
    localparam [3:0] SINGLE_EP = (NUM_EP > 7) ? 4'd7 : 4'd1;

    integer missed_before;
    integer boundaries_before;
    integer pulses_before;
    logic [15:0] count_before;

    initial begin
        for (int e = 0; e < 16; e++) begin
            model_enabled[e] = (e < NUM_EP);
            model_ready[e] = 14'd0;
            model_level[e] = 14'd100;
        end
        cfg_interval = ALL_INTERVAL[NUM_EP*4-1:0];
        cfg_burst = ALL_BURST[NUM_EP*4-1:0];
        cfg_low = ALL_LOW[NUM_EP*14-1:0];
        cfg_high = ALL_HIGH[NUM_EP*14-1:0];
        model_enabled[3] = 1'b0;

        repeat (5) @(posedge clk);
        #1;
        rst_n = 1'b1;

        // free-running intervals before any ITP
        wait_boundaries(1);
        boundaries_before = long_last_boundary;
        count_before = long_count;
        wait_boundaries(1);
        if (long_last_boundary - boundaries_before != (count_before[0] ? LONG_ODD : LONG_EVEN)) begin
            fail("long interval length");
        end
        boundaries_before = long_last_boundary;
        count_before = long_count;
        wait_boundaries(1);
        if (long_last_boundary - boundaries_before != (count_before[0] ? LONG_ODD : LONG_EVEN)) begin
            fail("long interval length");
        end

        // 35/24 conversion over the delta range, with a large phase error so
        // that none of these counts towards lock
        begin
            logic [12:0] deltas [14];
            deltas = '{13'd0, 13'd1, 13'd2, 13'd23, 13'd24, 13'd25, 13'd47, 13'd48, 13'd100, 13'd999,
                       13'd4321, 13'd6000, 13'd7000, 13'd7499};
            for (int i = 0; i < 14; i++) begin
                integer at_phase;
                at_phase = phase_of(deltas[i]) + 200;
                if (at_phase > 10000) begin
                    at_phase = phase_of(deltas[i]) - 300;
                end
                send_itp(1'b1, 14'd0, deltas[i], at_phase, 1'b1);
                repeat (3) @(posedge clk);
            end
            for (int i = 0; i < 12; i++) begin
                logic [12:0] delta;
                delta = $urandom_range(0, 7400);
                send_itp(1'b1, 14'd0, delta, phase_of(delta) - 100, 1'b1);
                repeat (3) @(posedge clk);
            end
        end
        if (long_locked) begin
            fail("locked after ITPs far off phase");
        end

        // beyond one interval: taken into the next interval, with its boundary at once
        send_itp(1'b1, 14'd0, 13'd8191, 5000, 1'b1);
        if (!itp_late || itp_boundary_pulse !== 1) begin
            fail("a phase beyond the interval is not taken into the next one");
        end
        repeat (3) @(posedge clk);

        // lock: two in a row within 16 cycles
        itp_with_error(13'd300, 0, 0);
        if (long_locked) fail("locked after one good ITP");
        itp_with_error(13'd300, 17, 0);
        if (long_locked) fail("locked with an error of 17");
        itp_with_error(13'd310, 16, 0);
        if (long_locked) fail("locked after an error of 17 and one good ITP");
        itp_with_error(13'd320, -17, 0);
        if (long_locked) fail("locked with an error of -17");
        itp_with_error(13'd330, -16, 0);
        if (long_locked) fail("locked after one good ITP");
        itp_with_error(13'd340, 3, 0);
        if (!long_locked) fail("not locked after two good ITPs");

        // count off by one is out of tolerance; lock is kept until ITPs stop
        itp_with_error(13'd340, 0, 1);
        itp_with_error(13'd340, 0, 0);
        if (!long_locked) fail("lock dropped by one ITP");

        // loss: the eighth boundary without an ITP
        missed_before = missed_pulses;
        wait_boundaries(7);
        if (!long_locked) fail("lock lost before eight boundaries");
        wait_boundaries(1);
        repeat (2) @(posedge clk);
        if (long_locked) fail("lock kept after eight boundaries without ITP");
        if (missed_pulses != missed_before + 1) fail("cnt_itp_missed not pulsed once at loss");
        wait_boundaries(10);
        if (missed_pulses != missed_before + 1) fail("cnt_itp_missed pulsed again without a new lock");

        // forward correction across a boundary after missing ITPs: the ITP
        // lands in the cycle of the natural boundary and is one interval ahead
        count_before = long_count;
        send_itp(1'b1, 14'd2, 13'd0, (long_count[0] ? LONG_ODD : LONG_EVEN) - 3, 1'b1);
        if (itp_count_after != count_before + 16'd2) fail("forward correction across the boundary");
        if (!itp_boundary_pulse) fail("no boundary at the forward correction");
        @(posedge clk);
        #1;
        pulses_before = long_boundaries;
        repeat (5) @(posedge clk);
        if (long_boundaries != pulses_before) fail("two boundaries for one forward correction");

        // forward by five, backward by three
        count_before = long_count;
        send_itp(1'b1, 14'd5, 13'd700, 4000, 1'b1);
        if (itp_count_after != count_before + 16'd5) fail("forward by five");
        if (!itp_boundary_pulse) fail("no boundary for forward by five");
        repeat (20) @(posedge clk);
        count_before = long_count;
        send_itp(1'b1, -14'sd3, 13'd700, 4000, 1'b1);
        if (itp_count_after != count_before - 16'd3) fail("backward by three");
        if (itp_boundary_pulse) fail("boundary for a backward correction");
        repeat (20) @(posedge clk);

        // the host count wraps at 2^14 and the upper bits follow
        send_itp(1'b0, 14'h3FFE, 13'd500, 3000, 1'b1);
        repeat (20) @(posedge clk);
        count_before = long_count;
        send_itp(1'b0, 14'h0003, 13'd500, 3000, 1'b1);
        if (itp_count_after != count_before + 16'd5) fail("forward across the 14-bit wrap");
        if (itp_count_after[15:14] != count_before[15:14] + 2'd1) fail("upper count bits after the wrap");
        repeat (20) @(posedge clk);

        // a generated boundary right after a natural one: bc_tx queues it
        wait_boundaries(1);
        count_before = long_count;
        send_itp(1'b1, 14'd1, 13'd0, 2, 1'b0);
        if (!itp_boundary_pulse) fail("no generated boundary after a natural one");
        if (itp_count_after != count_before + 16'd1) fail("count after generated boundary");

        -> late_cases_go;
        @(late_cases_done);

        // relock
        itp_with_error(13'd200, 1, 0);
        if (long_locked) fail("locked after one good ITP");
        itp_with_error(13'd200, -2, 0);
        if (!long_locked) fail("no relock");

        // requests
        model_ready[0] = 14'd5;
        model_ready[1] = 14'd1;
        model_ready[2] = 14'd2;
        model_ready[3] = 14'd10;
        model_ready[4] = 14'd3;
        send_request(4'd0);
        send_request(4'd1);
        send_request(4'd2);
        send_request(4'd3);
        send_request(4'd9);
        send_request(4'd15);
        send_request(4'd4);
        send_request(4'd4);
        send_request(4'd0);
        send_request(4'd0);
        repeat (3) @(posedge clk);
        if (model_ready[0] != 14'd1) fail("ep0 READY after two bursts of 2");
        if (model_ready[4] != ((NUM_EP > 4) ? 14'd1 : 14'd3)) fail("ep4 READY after one burst of 2");

        // stall while the grant is not taken, and an ITP taken meanwhile
        gr_ready = 1'b0;
        fork
            send_request(4'd1);
            begin
                repeat (30) @(posedge clk);
                if (grants == 0) fail("no grants");
                itp_with_error(13'd250, 2, 0);
                if (!long_locked) fail("lock lost by an ITP during a stalled grant");
                if (grants != 10) fail("grant taken while gr_ready was low");
                #1;
                gr_ready = 1'b1;
            end
        join
        repeat (3) @(posedge clk);
        if (grants != 11) fail($sformatf("%0d grants, expected 11", grants));
        if (zero_grants != ZERO_GRANTS) fail($sformatf("%0d zero-length grants, expected %0d", zero_grants, ZERO_GRANTS));
        if (zero_pulses != ZERO_GRANTS) fail("zero-length counter pulses");

        // requests around a boundary share the query port with the checks
        model_ready[SINGLE_EP] = 14'd100;
        wait_boundaries(1);
        for (int i = 0; i < 6; i++) begin
            send_request(SINGLE_EP);
        end
        repeat (20) @(posedge clk);
        if (model_ready[SINGLE_EP] != 14'd94) fail($sformatf("ep%0d READY after six single frames", SINGLE_EP));

        // ITPs among back-to-back requests
        begin
            bit itps_done;
            integer grants_before;
            itps_done = 0;
            grants_before = grants;
            fork
                while (!itps_done) begin
                    send_request(4'd9);
                end
                begin
                    itp_with_error(13'd260, -1, 0);
                    itp_with_error(13'd270, 1, 0);
                    itps_done = 1;
                end
            join
            repeat (3) @(posedge clk);
            if (!long_locked) fail("lock lost by ITPs among requests");
            if (grants - grants_before < 100) fail($sformatf("%0d grants while the ITPs ran", grants - grants_before));
        end

        // run the short instance past 2^15 intervals
        while (short_count < 16'h8003) begin
            @(posedge clk);
        end
        @(posedge short_boundary);
        repeat (12) @(posedge clk);
        if (n16_pulses != 1 || n16_count != 16'h8000) begin
            fail($sformatf("n = 16 checks: %0d pulses, last at count %h", n16_pulses, n16_count));
        end
        if (n1_pulses != short_boundaries) begin
            fail($sformatf("n = 1 checks: %0d pulses for %0d boundaries", n1_pulses, short_boundaries));
        end
        for (int side = 0; side < 2; side++) begin
            if (bc_expected[side].size() > 1) begin
                fail($sformatf("bc %0d: %0d words not sent", side, bc_expected[side].size()));
            end
        end

        $display("short instance: %0d boundaries, n = 16 flag at count %h, back-channel words %0d", short_boundaries, n16_count, bc_words[1]);
        $display("long instance: %0d boundaries, %0d grants (%0d zero-length), back-channel words %0d", long_boundaries, grants, zero_grants, bc_words[0]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("errors: %0d", errors);
            $display("BENCH FAIL");
        end
        $finish(0);
    end

    initial begin
        #20ms;
        $display("watchdog");
        $display("BENCH FAIL");
        $finish(0);
    end

endmodule
