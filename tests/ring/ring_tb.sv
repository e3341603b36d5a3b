// Unit testbench of ring_mgr and host_rd, with the scheduler granting bursts
`timescale 1ns/1ps

module ring_tb;

    localparam NUM_EP = 8;

    reg clk = 1'b0;
    reg hclk = 1'b0;
    reg rst_n = 1'b0;
    reg link_rst_n = 1'b0;
    reg host_rst_n = 1'b0;

    always #5.714 clk = ~clk;

    initial begin
        #3.1;
        forever #10.0 hclk = ~hclk;
    end

    integer errors = 0;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string text);
        begin
            errors = errors + 1;
            if (errors <= 30) begin
                $display("ERROR at cycle %0d: %s", cycle, text);
            end
        end
    endtask

    // register-side settings
    reg  [NUM_EP-1:0]    cfg_pending = '0;
    reg  [NUM_EP*14-1:0] cfg_base = '0;
    reg  [NUM_EP*14-1:0] cfg_size = '0;
    wire [NUM_EP-1:0]    cfg_done;
    reg  [NUM_EP*4-1:0]  cfg_burst = '0;
    wire [NUM_EP-1:0]    ctx_clear;

    // link side
    reg         open_valid = 1'b0;
    reg  [3:0]  open_ep = 4'd0;
    reg  [7:0]  open_words = 8'd0;
    wire        open_ack;
    wire        open_ok;
    wire [13:0] open_base;
    wire [13:0] open_size;
    wire [13:0] open_offset;
    reg         commit = 1'b0;
    reg         abort = 1'b0;
    wire        cnt_cut_frame;

    // scheduler side
    reg         ev_valid = 1'b0;
    reg  [3:0]  ev_ep = 4'd0;
    wire        ev_ready;
    wire [3:0]  sch_query_ep;
    wire        sch_enabled;
    wire [13:0] sch_ready;
    wire [13:0] sch_level;
    wire        release_valid;
    wire [3:0]  release_ep;
    wire [3:0]  release_frames;
    wire        gr_valid;
    wire        gr_ready;
    wire [3:0]  gr_ep;
    wire [3:0]  gr_frames;
    wire        cnt_zero_response;

    // host side
    wire [3:0]  hr_query_ep;
    wire [13:0] hr_base;
    wire [13:0] hr_size;
    wire [13:0] hr_offset;
    wire        hr_frame_start;
    wire [3:0]  hr_frame_ep;
    wire [7:0]  hr_frame_words;
    wire        hr_frame_done;
    wire        r_req_valid;
    reg         r_req_ready = 1'b1;
    wire [13:0] r_req_addr;
    reg         r_rsp_valid = 1'b0;
    reg  [63:0] r_rsp_rdata = 64'd0;
    wire        tx_valid;
    wire [63:0] tx_data;
    wire [10:0] tx_meta;
    wire [4:0]  tx_space;

    reg  [3:0]  stat_ep = 4'd0;
    wire [13:0] stat_level;
    wire [13:0] stat_ready;

    ring_mgr #(.NUM_EP(NUM_EP)) u_ring (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .link_rst_n     (link_rst_n),
        .host_rst_n     (host_rst_n),
        .open_valid     (open_valid),
        .open_ep        (open_ep),
        .open_words     (open_words),
        .open_ack       (open_ack),
        .open_ok        (open_ok),
        .open_base      (open_base),
        .open_size      (open_size),
        .open_offset    (open_offset),
        .commit         (commit),
        .abort          (abort),
        .open_failed    (1'b0),
        .ctx_clear      (ctx_clear),
        .sch_query_ep   (sch_query_ep),
        .sch_enabled    (sch_enabled),
        .sch_ready      (sch_ready),
        .sch_level      (sch_level),
        .release_valid  (release_valid),
        .release_ep     (release_ep),
        .release_frames (release_frames),
        .hr_query_ep    (hr_query_ep),
        .hr_base        (hr_base),
        .hr_size        (hr_size),
        .hr_offset      (hr_offset),
        .hr_frame_start (hr_frame_start),
        .hr_frame_ep    (hr_frame_ep),
        .hr_frame_words (hr_frame_words),
        .hr_frame_done  (hr_frame_done),
        .stat_ep        (stat_ep),
        .stat_level     (stat_level),
        .stat_ready     (stat_ready),
        .cfg_pending    (cfg_pending),
        .cfg_base       (cfg_base),
        .cfg_size       (cfg_size),
        .cfg_done       (cfg_done),
        .cnt_cut_frame  (cnt_cut_frame)
    );

    scheduler #(.NUM_EP(NUM_EP)) u_scheduler (
        .clk              (clk),
        .rst_n            (rst_n),
        .ev_valid         (ev_valid),
        .ev_ready         (ev_ready),
        .ev_ep            (ev_ep),
        .itp_valid        (1'b0),
        .itp_data         (27'd0),
        .cfg_interval     ({NUM_EP{4'd0}}),
        .cfg_burst        (cfg_burst),
        .cfg_window_low   ({NUM_EP{14'd0}}),
        .cfg_window_high  ({NUM_EP{14'h3FFF}}),
        .query_ep         (sch_query_ep),
        .query_enabled    (sch_enabled),
        .query_ready      (sch_ready),
        .query_level      (sch_level),
        .release_valid    (release_valid),
        .release_ep       (release_ep),
        .release_frames   (release_frames),
        .gr_valid         (gr_valid),
        .gr_ready         (gr_ready),
        .gr_ep            (gr_ep),
        .gr_frames        (gr_frames),
        .boundary         (),
        .timer_count      (),
        .timer_phase      (),
        .timer_locked     (),
        .jitter_set       (),
        .cnt_itp_missed   (),
        .cnt_zero_response(cnt_zero_response)
    );

    host_rd u_host (
        .clk          (clk),
        .rst_n        (host_rst_n),
        .gr_valid     (gr_valid),
        .gr_ready     (gr_ready),
        .gr_ep        (gr_ep),
        .gr_frames    (gr_frames),
        .query_ep     (hr_query_ep),
        .query_base   (hr_base),
        .query_size   (hr_size),
        .query_offset (hr_offset),
        .frame_start  (hr_frame_start),
        .frame_ep     (hr_frame_ep),
        .frame_words  (hr_frame_words),
        .frame_done   (hr_frame_done),
        .r_req_valid  (r_req_valid),
        .r_req_ready  (r_req_ready),
        .r_req_addr   (r_req_addr),
        .r_rsp_valid  (r_rsp_valid),
        .r_rsp_rdata  (r_rsp_rdata),
        .tx_valid     (tx_valid),
        .tx_data      (tx_data),
        .tx_meta      (tx_meta),
        .tx_space     (tx_space)
    );

    wire [13:0] dut_released [NUM_EP];
    wire [13:0] dut_c [NUM_EP];
    wire [13:0] dut_r [NUM_EP];

    genvar probe;
    generate
        for (probe = 0; probe < NUM_EP; probe = probe + 1) begin : g_probe
            assign dut_released[probe] = u_ring.g_context[probe].u_context.released;
            assign dut_c[probe] = u_ring.g_context[probe].u_context.c_offset;
            assign dut_r[probe] = u_ring.g_context[probe].u_context.r_offset;
        end
    endgenerate

    // buffer contents
    logic [63:0] mem [0:16383];
    bit          is_descriptor [0:16383];

    function automatic logic [63:0] payload_word(input int ep, input int seq, input int index, input int length);
        logic [63:0] word;
        int valid;
        begin
            word = {ep[3:0], seq[11:0], index[15:0], 32'h9E3779B9 ^ (seq * 40503) ^ (index * 32'h9E3779B1)};
            valid = length - 8 * index;
            if (valid < 8) begin
                word = word & ((64'd1 << (8 * valid)) - 64'd1);
            end
            payload_word = word;
        end
    endfunction

    function automatic int frame_words(input int length);
        frame_words = 1 + (length + 7) / 8;
    endfunction

    // reference model of each context
    int  model_base [NUM_EP];
    int  model_size [NUM_EP];
    int  model_c [NUM_EP];
    int  model_r [NUM_EP];
    int  model_level [NUM_EP];
    int  model_ready [NUM_EP];
    int  model_released [NUM_EP];
    int  next_seq [NUM_EP];
    int  queue_seq [NUM_EP][$];
    int  queue_length [NUM_EP][$];
    int  grant_ep [$];
    int  grant_frames [$];
    int  cut_expected = 0;
    int  cut_seen = 0;
    int  zero_seen = 0;
    int  frames_sent = 0;
    int  clear_seen [NUM_EP];
    int  done_seen [NUM_EP];
    bit  host_held = 1'b0;
    int  host_held_ep = 0;

    function automatic bit model_enabled(input int ep);
        model_enabled = (ep < NUM_EP) && (model_size[ep] != 0) && !cfg_pending[ep];
    endfunction

    // link commit in flight, recorded by the link task
    bit  link_held = 1'b0;
    int  link_held_ep = 0;
    int  link_held_length = 0;
    int  link_held_seq = 0;

    // transmit check state
    int  tx_frame_ep = -1;
    int  tx_frame_index = 0;
    int  tx_frame_word = 0;
    int  tx_grant_left = 0;
    bit  tx_grant_started = 1'b0;

    // htx_fifo model: 16 entries, read pointer seen two core cycles late
    int  fifo_kind [$];
    bit  fifo_grant_first [$];
    bit  fifo_grant_last [$];
    int  fifo_written = 0;
    int  fifo_read = 0;
    int  fifo_read_sync1 = 0;
    int  fifo_read_sync2 = 0;
    int  fifo_written_h1 = 0;
    int  fifo_written_h2 = 0;
    int  idle_in_burst = 0;
    int  busy_in_burst = 0;
    int  commit_with_done = 0;
    bit  last_word_ep6 = 1'b0;
    int  cut_same_cycle = 0;
    int  commit_with_release = 0;
    bit  measuring = 1'b0;
    int  max_in_flight = 0;

    assign tx_space = 5'(16 - (fifo_written - fifo_read_sync2));

    // one monitor for every event at the core edge
    always @(posedge clk) begin
        if (rst_n) begin
            fifo_read_sync1 <= fifo_read;
            fifo_read_sync2 <= fifo_read_sync1;

            // settings applied
            for (int e = 0; e < NUM_EP; e++) begin
                if (cfg_done[e]) begin
                    done_seen[e] = done_seen[e] + 1;
                    if (!ctx_clear[e]) fail($sformatf("cfg_done %0d without ctx_clear", e));
                    if (model_released[e] != 0) fail($sformatf("context %0d applied with RELEASED %0d", e, model_released[e]));
                    if (host_held && host_held_ep == e) fail($sformatf("context %0d applied while host_rd holds it", e));
                    if (link_held && link_held_ep == e) fail($sformatf("context %0d applied while the link holds it", e));
                    model_base[e] = cfg_base[14*e +: 14];
                    model_size[e] = cfg_size[14*e +: 14];
                    model_c[e] = 0;
                    model_r[e] = 0;
                    model_level[e] = 0;
                    model_ready[e] = 0;
                    model_released[e] = 0;
                    queue_seq[e].delete();
                    queue_length[e].delete();
                end
                if (ctx_clear[e]) begin
                    clear_seen[e] = clear_seen[e] + 1;
                end
            end

            // grants and releases
            if (gr_valid && gr_ready) begin
                int burst;
                int frames;
                burst = (gr_ep < NUM_EP) ? cfg_burst[4*gr_ep[2:0] +: 4] : 1;
                if (burst == 0) burst = 1;
                frames = (model_enabled(gr_ep) && model_ready[gr_ep] >= burst) ? burst : 0;
                if (gr_frames != frames) begin
                    fail($sformatf("grant for ep %0d: %0d frames, model READY %0d wants %0d", gr_ep, gr_frames, model_ready[gr_ep], frames));
                end
                if (frames == 0) zero_seen = zero_seen + 1;
                grant_ep.push_back(gr_ep);
                grant_frames.push_back(gr_frames);
            end
            if (release_valid) begin
                model_ready[release_ep] = model_ready[release_ep] - release_frames;
                model_released[release_ep] = model_released[release_ep] + release_frames;
            end

            // events that meet on one context
            if (commit && link_held && hr_frame_done && host_held && link_held_ep == host_held_ep) begin
                commit_with_done = commit_with_done + 1;
            end
            if (commit && link_held && release_valid && link_held_ep == release_ep) begin
                commit_with_release = commit_with_release + 1;
            end

            // link commit
            if (commit && link_held) begin
                model_ready[link_held_ep] = model_ready[link_held_ep] + 1;
                model_level[link_held_ep] = model_level[link_held_ep] + frame_words(link_held_length);
                model_c[link_held_ep] = (model_c[link_held_ep] + frame_words(link_held_length)) % model_size[link_held_ep];
                queue_seq[link_held_ep].push_back(link_held_seq);
                queue_length[link_held_ep].push_back(link_held_length);
                link_held = 1'b0;
            end
            if (abort) begin
                link_held = 1'b0;
            end

            // host frames
            if (hr_frame_done) begin
                if (!host_held) fail("frame_done without a frame");
                model_finish_frame(host_held_ep);
                host_held = 1'b0;
                frames_sent = frames_sent + 1;
            end
            if (hr_frame_start) begin
                if (host_held) fail("frame_start while a frame is held");
                host_held = 1'b1;
                host_held_ep = hr_frame_ep;
                if (queue_length[hr_frame_ep].size() == 0) begin
                    fail("frame_start with no committed frame");
                end else if (hr_frame_words != frame_words(queue_length[hr_frame_ep][0])) begin
                    fail($sformatf("frame_start words %0d, expected %0d", hr_frame_words, frame_words(queue_length[hr_frame_ep][0])));
                end
            end

            if (cnt_cut_frame) cut_seen = cut_seen + 1;
            if (!link_rst_n && u_ring.link_hold && u_ring.host_return && u_ring.host_hold) begin
                cut_same_cycle = cut_same_cycle + 1;
            end

            // words into htx_fifo
            if (tx_valid && tx_meta[5] && !tx_meta[6] && tx_meta[3:0] == 4'd6) begin
                last_word_ep6 = 1'b1;
            end
            if (tx_valid) begin
                if (tx_space == 5'd0) fail("write into a full htx_fifo");
                check_word();
            end
            if (fifo_written - fifo_read > max_in_flight) begin
                max_in_flight = fifo_written - fifo_read;
            end
        end
    end

    task automatic model_finish_frame(input int ep);
        begin
            model_released[ep] = model_released[ep] - 1;
            model_level[ep] = model_level[ep] - frame_words(queue_length[ep][0]);
            model_r[ep] = (model_r[ep] + frame_words(queue_length[ep][0])) % model_size[ep];
            void'(queue_seq[ep].pop_front());
            void'(queue_length[ep].pop_front());
        end
    endtask

    task automatic check_word();
        int ep;
        int length;
        int seq;
        int last_index;
        bit grant_first;
        bit grant_last;
        logic [63:0] expected;
        begin
            grant_first = 1'b0;
            grant_last = 1'b0;
            if (grant_ep.size() == 0) begin
                fail("htx_fifo word without a grant");
            end else if (tx_meta[6]) begin
                if (grant_frames[0] != 0) fail("zero-length entry for a granted burst");
                if (tx_meta[3:0] != grant_ep[0]) fail("zero-length entry endpoint");
                if (tx_meta[5:4] != 2'b11 || tx_meta[10:7] != 4'd0) fail("zero-length entry markers");
                void'(grant_ep.pop_front());
                void'(grant_frames.pop_front());
            end else begin
                ep = grant_ep[0];
                if (grant_frames[0] == 0) fail("data for a zero-length grant");
                if (tx_frame_ep < 0) begin
                    if (!tx_meta[4]) fail("frame does not begin with first");
                    tx_frame_ep = ep;
                    tx_frame_word = 0;
                    if (!tx_grant_started) begin
                        tx_grant_started = 1'b1;
                        tx_grant_left = grant_frames[0];
                        grant_first = 1'b1;
                    end
                end
                if (queue_length[ep].size() == 0) begin
                    fail("data with no frame in the model");
                end else begin
                    length = queue_length[ep][0];
                    seq = queue_seq[ep][0];
                    last_index = (length + 7) / 8 - 1;
                    expected = payload_word(ep, seq, tx_frame_word, length);
                    if (tx_data !== expected) begin
                        fail($sformatf("ep %0d seq %0d word %0d: %h, expected %h", ep, seq, tx_frame_word, tx_data, expected));
                    end
                    if (tx_meta[3:0] != ep) fail("word endpoint");
                    if (tx_meta[4] != (tx_frame_word == 0)) fail("first marker");
                    if (tx_meta[5] != (tx_frame_word == last_index)) fail("last marker");
                    if (tx_meta[10:7] != ((tx_frame_word == last_index) ? ((length - 1) % 8 + 1) : 8)) begin
                        fail($sformatf("valid bytes %0d in word %0d of a %0d-byte frame", tx_meta[10:7], tx_frame_word, length));
                    end
                    if (tx_frame_word == last_index) begin
                        tx_frame_ep = -1;
                        tx_grant_left = tx_grant_left - 1;
                        if (tx_grant_left == 0) begin
                            grant_last = 1'b1;
                            tx_grant_started = 1'b0;
                            void'(grant_ep.pop_front());
                            void'(grant_frames.pop_front());
                        end
                    end
                    tx_frame_word = tx_frame_word + 1;
                end
            end
            fifo_written = fifo_written + 1;
            fifo_kind.push_back(tx_meta[6] ? 1 : ((tx_meta[10:7] <= 4) ? 1 : 2));
            fifo_grant_first.push_back(grant_first);
            fifo_grant_last.push_back(grant_last);
        end
    endtask

    // htx_fifo read side on hclk
    int  read_left = 0;
    bit  in_burst = 1'b0;

    always @(posedge hclk) begin
        fifo_written_h1 <= fifo_written;
        fifo_written_h2 <= fifo_written_h1;
        if (host_rst_n) begin
            if (read_left == 0 && fifo_read < fifo_written_h2) begin
                read_left = fifo_kind[0];
                if (fifo_grant_first[0]) in_burst = 1'b1;
                if (fifo_grant_last[0]) in_burst = 1'b0;
            end
            if (read_left > 0) begin
                if (in_burst && measuring) busy_in_burst = busy_in_burst + 1;
                read_left = read_left - 1;
                if (read_left == 0) begin
                    void'(fifo_kind.pop_front());
                    void'(fifo_grant_first.pop_front());
                    void'(fifo_grant_last.pop_front());
                    fifo_read = fifo_read + 1;
                end
            end else if (in_burst && measuring) begin
                idle_in_burst = idle_in_burst + 1;
            end
        end
    end

    // buffer R port: in order, 6 cycles, sometimes a few more, with stalls
    logic [63:0] response_data [$];
    int          response_due [$];
    int          last_due = 0;
    bit          response_payload [$];
    bit          response_now_payload = 1'b0;
    int          stall_percent = 10;
    int          max_reads = 0;

    always @(posedge clk) begin
        if (r_req_valid && r_req_ready) begin
            int due;
            due = cycle + 6 + (($urandom_range(0, 99) < 10) ? $urandom_range(1, 2) : 0);
            if (due <= last_due) due = last_due + 1;
            last_due = due;
            response_data.push_back(mem[r_req_addr]);
            response_due.push_back(due);
            response_payload.push_back(!is_descriptor[r_req_addr]);
            if (measuring && response_due.size() > max_reads) max_reads = response_due.size();
        end
    end

    always @(negedge clk) begin
        r_req_ready <= ($urandom_range(0, 99) >= stall_percent);
        if (response_due.size() != 0 && response_due[0] <= cycle) begin
            r_rsp_valid <= 1'b1;
            r_rsp_rdata <= response_data[0];
            response_now_payload <= response_payload[0];
            void'(response_due.pop_front());
            void'(response_data.pop_front());
            void'(response_payload.pop_front());
        end else begin
            r_rsp_valid <= 1'b0;
            response_now_payload <= 1'b0;
            r_rsp_rdata <= {$urandom, $urandom};
        end
    end

    // credit: payload reads issued and not yet written never exceed tx_space
    always @(negedge clk) begin
        int issued;
        #1;
        if (rst_n && host_rst_n) begin
            issued = 0;
            foreach (response_payload[i]) issued = issued + response_payload[i];
            issued = issued + (r_rsp_valid && response_now_payload);
            issued = issued + (r_req_valid && !is_descriptor[r_req_addr]);
            if (issued > tx_space) fail($sformatf("%0d payload reads issued against %0d free htx_fifo entries", issued, tx_space));
        end
    end

    // regs model: pending falls the cycle after cfg_done
    always @(posedge clk) begin
        cfg_pending <= cfg_pending & ~cfg_done;
    end

    task automatic configure(input int ep, input int base, input int size);
        begin
            @(negedge clk);
            cfg_base[14*ep +: 14] = base[13:0];
            cfg_size[14*ep +: 14] = size[13:0];
            cfg_pending[ep] = 1'b1;
        end
    endtask

    task automatic wait_applied(input int ep, input int limit);
        int waited;
        begin
            waited = 0;
            while (cfg_pending[ep] && waited < limit) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (cfg_pending[ep]) fail($sformatf("context %0d not applied", ep));
            @(negedge clk);
        end
    endtask

    // link side: open, write, then commit or abort
    int open_result;

    task automatic link_open(input int ep, input int length);
        int waited;
        begin
            @(negedge clk);
            open_valid = 1'b1;
            open_ep = ep[3:0];
            open_words = frame_words(length);
            @(negedge clk);
            open_valid = 1'b0;
            waited = 0;
            while (!open_ack && waited < 10) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (!open_ack) fail("no open_ack");
            if (waited > 1) fail($sformatf("open_ack %0d cycles late", waited));
            if (open_ok) begin
                open_result = 1;
                if (ep >= NUM_EP) fail("open ok for an unknown endpoint");
                if (open_base != model_base[ep] || open_size != model_size[ep] || open_offset != model_c[ep]) begin
                    fail($sformatf("open ep %0d: base %0d size %0d offset %0d, model %0d %0d %0d", ep, open_base, open_size,
                                   open_offset, model_base[ep], model_size[ep], model_c[ep]));
                end
                is_descriptor[(open_base + open_offset) % 16384] = 1'b1;
                mem[(open_base + open_offset) % 16384] = {32'hC0DE0000 | next_seq[ep], next_seq[ep][11:0], ep[3:0], 5'd0, length[10:0]};
                for (int i = 0; i < (length + 7) / 8; i++) begin
                    mem[(open_base + (open_offset + 1 + i) % open_size) % 16384] = payload_word(ep, next_seq[ep], i, length);
                    is_descriptor[(open_base + (open_offset + 1 + i) % open_size) % 16384] = 1'b0;
                end
                link_held = 1'b1;
                link_held_ep = ep;
                link_held_length = length;
                link_held_seq = next_seq[ep];
                next_seq[ep] = (next_seq[ep] + 1) % 4096;
            end else if (open_size == 14'd0) begin
                open_result = 0;
            end else begin
                open_result = 2;
            end
        end
    endtask

    task automatic link_close(input bit good);
        begin
            @(negedge clk);
            commit = good;
            abort = !good;
            @(negedge clk);
            commit = 1'b0;
            abort = 1'b0;
        end
    endtask

    task automatic link_frame(input int ep, input int length);
        begin
            link_open(ep, length);
            if (open_result != 1) fail($sformatf("frame of %0d bytes for ep %0d refused", length, ep));
            repeat ($urandom_range(0, 3)) @(negedge clk);
            link_close(1'b1);
        end
    endtask

    // host requests
    task automatic request(input int ep);
        begin
            @(negedge clk);
            while (!host_rst_n) @(negedge clk);
            ev_valid = 1'b1;
            ev_ep = ep[3:0];
            @(posedge clk);
            while (!ev_ready) @(posedge clk);
            #1;
            ev_valid = 1'b0;
        end
    endtask

    task automatic wait_quiet(input int limit);
        int waited;
        begin
            waited = 0;
            while ((grant_ep.size() != 0 || host_held || ev_valid || response_due.size() != 0) && waited < limit) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (grant_ep.size() != 0) fail($sformatf("%0d grants not served", grant_ep.size()));
            repeat (4) @(posedge clk);
            #1;
        end
    endtask

    // model against the contexts, through the register port where it can
    task automatic check_contexts(input string where);
        begin
            for (int e = 0; e < NUM_EP; e++) begin
                // the status port registers the select and then the word
                stat_ep = e[3:0];
                repeat (2) @(posedge clk);
                #0.1;
                if (stat_ready != model_ready[e] || stat_level != model_level[e] || dut_released[e] != model_released[e]) begin
                    fail($sformatf("%s: ep %0d READY %0d level %0d RELEASED %0d, model %0d %0d %0d", where, e, stat_ready, stat_level,
                                   dut_released[e], model_ready[e], model_level[e], model_released[e]));
                end
                if (model_size[e] != 0 && (dut_c[e] != model_c[e] || dut_r[e] != model_r[e])) begin
                    fail($sformatf("%s: ep %0d C %0d R %0d, model %0d %0d", where, e, dut_c[e], dut_r[e], model_c[e], model_r[e]));
                end
            end
        end
    endtask

    task automatic host_reset(input int cycles);
        begin
            @(negedge clk);
            host_rst_n = 1'b0;
            host_reset_model();
            repeat (cycles) @(negedge clk);
            host_rst_n = 1'b1;
        end
    endtask

    // host reset as the model sees it: the held frame is skipped, released
    // frames return, and everything in the host path is lost
    task automatic host_reset_model();
        begin
            if (host_held) begin
                model_finish_frame(host_held_ep);
                cut_expected = cut_expected + 1;
                host_held = 1'b0;
            end
            for (int e = 0; e < NUM_EP; e++) begin
                model_ready[e] = model_ready[e] + model_released[e];
                model_released[e] = 0;
            end
            grant_ep.delete();
            grant_frames.delete();
            tx_frame_ep = -1;
            tx_grant_started = 1'b0;
            fifo_kind.delete();
            fifo_grant_first.delete();
            fifo_grant_last.delete();
            fifo_written = 0;
            fifo_read = 0;
            fifo_read_sync1 = 0;
            fifo_read_sync2 = 0;
            fifo_written_h1 = 0;
            fifo_written_h2 = 0;
            read_left = 0;
            in_burst = 1'b0;
        end
    endtask

    // link and host traffic together on rings 6 and 7
    task automatic mixed_link_traffic();
        int ep;
        int length;
        begin
            for (int i = 0; i < 60; i++) begin
                ep = 6 + (i % 2);
                length = $urandom_range(1, 1024);
                link_open(ep, length);
                if (open_result == 1) begin
                    repeat ($urandom_range(0, 20)) @(negedge clk);
                    link_close(1'b1);
                end else begin
                    repeat (200) @(negedge clk);
                end
            end
        end
    endtask

    bit mixed_go = 1'b0;
    bit mixed_done = 1'b0;

    initial begin
        wait (mixed_go);
        for (int i = 0; i < 120; i++) begin
            request(6 + (i % 2));
            repeat ($urandom_range(20, 300)) @(negedge clk);
        end
        mixed_done = 1'b1;
    end

    // main sequence
    int zero_before;
    int cut_before;
    int sent_before;
    int expected_before;
    int done_cycle;

    initial begin
        for (int e = 0; e < NUM_EP; e++) begin
            model_base[e] = 0;
            model_size[e] = 0;
            model_c[e] = 0;
            model_r[e] = 0;
            model_level[e] = 0;
            model_ready[e] = 0;
            model_released[e] = 0;
            next_seq[e] = 0;
            clear_seen[e] = 0;
            done_seen[e] = 0;
        end
        for (int a = 0; a < 16384; a++) begin
            mem[a] = 64'hDEAD_0000_0000_0000 | a;
        end

        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        link_rst_n = 1'b1;
        host_rst_n = 1'b1;
        repeat (4) @(posedge clk);

        // rings; ep5 stays disabled
        configure(0, 0, 1000);
        configure(1, 1000, 300);
        configure(2, 1300, 2000);
        configure(3, 3300, 600);
        configure(4, 3900, 387);
        configure(6, 4300, 1000);
        configure(7, 5300, 1000);
        wait_applied(7, 10);
        cfg_burst = {4'd1, 4'd1, 4'd1, 4'd1, 4'd2, 4'd3, 4'd1, 4'd2};
        check_contexts("after setup");

        // A: a burst of two frames over 1,024, 200 and 1,024 bytes
        link_frame(0, 1024);
        link_frame(0, 200);
        link_frame(0, 1024);
        check_contexts("A committed");
        measuring = 1'b1;
        request(0);
        wait_quiet(4000);
        measuring = 1'b0;
        check_contexts("A sent");
        if (model_ready[0] != 1) fail("A: READY after the burst");
        if (zero_seen != 0) fail("A: zero-length response");
        request(0);
        wait_quiet(100);
        if (zero_seen != 1) fail("A: second request not answered with zero length");
        link_frame(0, 1000);
        link_frame(0, 1024);
        link_frame(0, 1024);
        link_frame(0, 1024);
        measuring = 1'b1;
        request(0);
        request(0);
        wait_quiet(8000);
        measuring = 1'b0;
        check_contexts("A second burst");
        $display("A: %0d frames sent, %0d busy and %0d idle hclk cycles inside bursts, at most %0d words in htx_fifo and %0d reads in flight",
                 frames_sent, busy_in_burst, idle_in_burst, max_in_flight, max_reads);
        if (idle_in_burst != 0) fail("A: host bus idle inside a burst");

        // B: ring wrap with random lengths, 300-word ring
        for (int i = 0; i < 40; i++) begin
            int length;
            length = $urandom_range(1, 1024);
            link_open(1, length);
            if (open_result == 1) begin
                link_close(1'b1);
            end else begin
                if (open_result != 2) fail("B: refusal is not for room");
                if (model_size[1] - model_level[1] >= frame_words(length)) fail("B: refused with room");
                request(1);
                wait_quiet(4000);
            end
        end
        while (model_ready[1] != 0) begin
            request(1);
            wait_quiet(4000);
        end
        check_contexts("B drained");
        $display("B: %0d frames sent through the 300-word ring, C = %0d", frames_sent, model_c[1]);

        // C: host reset in mid-burst, five times at different points
        zero_before = zero_seen;
        cut_before = cut_seen;
        expected_before = cut_expected;
        for (int round = 0; round < 5; round++) begin
            while (model_ready[2] < 9) begin
                link_frame(2, $urandom_range(100, 1024));
            end
            request(2);
            request(2);
            case (round)
                0: repeat (3) @(posedge clk);
                1: begin
                    wait (hr_frame_start);
                    @(posedge clk);
                end
                2: begin
                    wait (hr_frame_start);
                    repeat (60) @(posedge clk);
                end
                3: begin
                    wait (hr_frame_done);
                    @(posedge clk);
                end
                default: begin
                    wait (hr_frame_done);
                    wait (hr_frame_start);
                    repeat (20) @(posedge clk);
                end
            endcase
            host_reset(40);
            repeat (4) @(posedge clk);
            check_contexts($sformatf("C round %0d after reset", round));
            request(2);
            wait_quiet(8000);
            check_contexts($sformatf("C round %0d after the next burst", round));
        end
        repeat (3) @(posedge clk);
        if (zero_seen != zero_before) fail($sformatf("C: %0d zero-length responses", zero_seen - zero_before));
        if (cut_seen - cut_before != cut_expected - expected_before) begin
            fail($sformatf("C: %0d cut frames, expected %0d", cut_seen - cut_before, cut_expected - expected_before));
        end
        $display("C: five host resets, %0d frames cut, %0d zero-length responses", cut_seen - cut_before, zero_seen - zero_before);

        // D: reconfiguration while the link holds a frame, host_rd holds
        // another and released frames are still owed
        link_frame(3, 1024);
        link_frame(3, 1024);
        link_frame(3, 1024);
        request(3);
        wait (hr_frame_start);
        @(negedge clk);
        link_open(3, 800);
        if (open_result != 1) fail("D: open refused");
        configure(3, 7000, 800);
        repeat (3) @(negedge clk);
        if (done_seen[3] != 1) fail("D: setting applied while held");
        zero_before = zero_seen;
        request(3);
        repeat (3) @(negedge clk);
        if (zero_seen != zero_before + 1) fail("D: request while pending not answered with zero length");
        link_close(1'b1);
        repeat (3) @(negedge clk);
        if (!cfg_pending[3]) fail("D: setting applied with frames released");
        wait (hr_frame_done);
        wait (hr_frame_start);
        wait (hr_frame_done);
        done_cycle = cycle;
        wait_applied(3, 10);
        if (done_seen[3] != 2 || clear_seen[3] != 2) fail("D: cfg_done or ctx_clear missing");
        $display("D: applied %0d cycles after the last frame end", cycle - done_cycle);
        check_contexts("D applied");
        link_open(3, 500);
        if (open_result != 1 || open_offset != 0 || open_base != 7000) fail("D: first frame in the new ring");
        link_close(1'b1);
        link_frame(3, 8);
        request(3);
        wait_quiet(4000);
        check_contexts("D new ring");

        // E: link reset while the link holds a frame
        cut_before = cut_seen;
        link_open(6, 1024);
        @(negedge clk);
        link_rst_n = 1'b0;
        link_held = 1'b0;
        repeat (5) @(negedge clk);
        link_rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if (cut_seen != cut_before + 1) fail("E: link cut not counted");
        check_contexts("E after link reset");
        link_frame(6, 1024);
        link_frame(6, 24);

        // F: link and host cuts in one cycle give two pulses
        link_frame(7, 1024);
        request(7);
        wait (hr_frame_start);
        repeat (10) @(posedge clk);
        link_open(6, 64);
        cut_before = cut_seen;
        // ring_mgr registers the host reset, so the host reset goes first
        @(negedge clk);
        host_rst_n = 1'b0;
        host_reset_model();
        @(negedge clk);
        link_rst_n = 1'b0;
        link_held = 1'b0;
        repeat (5) @(negedge clk);
        link_rst_n = 1'b1;
        host_rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if (cut_seen != cut_before + 2) fail($sformatf("F: %0d cut pulses, expected 2", cut_seen - cut_before));
        if (cut_same_cycle == 0) fail("F: link and host cuts not in one cycle");
        check_contexts("F after both resets");

        // G: refused opens
        link_open(5, 100);
        if (open_result != 0) fail("G: disabled context not refused with size 0");
        link_open(9, 100);
        if (open_result != 0) fail("G: unknown endpoint not refused with size 0");
        link_frame(4, 1024);
        link_frame(4, 1024);
        link_frame(4, 1024);
        link_open(4, 8);
        if (open_result != 2) fail("G: full ring not refused for room");
        check_contexts("G");

        // H: link and host traffic together on two rings
        mixed_go = 1'b1;
        mixed_link_traffic();
        wait (mixed_done);
        wait_quiet(20000);
        check_contexts("H");

        // J: a commit in the cycle of a frame end on the same ring
        link_frame(6, 1024);
        request(6);
        link_open(6, 200);
        if (open_result != 1) fail("J: open refused");
        last_word_ep6 = 1'b0;
        wait (last_word_ep6);
        link_close(1'b1);
        wait_quiet(4000);
        if (commit_with_done == 0) fail("J: commit and frame end did not meet");
        check_contexts("J");

        // K: a commit in the cycle of a release on the same ring
        link_frame(7, 512);
        link_open(7, 256);
        if (open_result != 1) fail("K: open refused");
        @(negedge clk);
        ev_valid = 1'b1;
        ev_ep = 4'd7;
        @(negedge clk);
        commit = 1'b1;
        @(negedge clk);
        commit = 1'b0;
        ev_valid = 1'b0;
        wait_quiet(4000);
        if (commit_with_release == 0) fail("K: commit and release did not meet");
        check_contexts("K");

        // I: host reset while a grant waits and descriptors are in flight
        while (model_ready[2] < 9) begin
            link_frame(2, $urandom_range(1, 1024));
        end
        request(2);
        request(2);
        request(2);
        wait (hr_frame_start);
        @(posedge clk);
        host_reset(40);
        repeat (4) @(posedge clk);
        check_contexts("I after reset");
        request(2);
        wait_quiet(8000);
        check_contexts("I end");

        // L: a request and an open in the first cycle after each reset ends
        while (model_ready[2] < 3) begin
            link_frame(2, 300);
        end
        zero_before = zero_seen;
        sent_before = frames_sent;
        @(negedge clk);
        host_rst_n = 1'b0;
        host_reset_model();
        repeat (20) @(negedge clk);
        host_rst_n = 1'b1;
        ev_valid = 1'b1;
        ev_ep = 4'd2;
        @(posedge clk);
        while (!ev_ready) @(posedge clk);
        #1;
        ev_valid = 1'b0;
        wait_quiet(4000);
        if (zero_seen != zero_before || frames_sent != sent_before + 3) fail("L: request right after the host reset");
        @(negedge clk);
        link_rst_n = 1'b0;
        repeat (20) @(negedge clk);
        @(posedge clk);
        #1;
        link_rst_n = 1'b1;
        link_frame(2, 64);
        check_contexts("L");

        $display("one context: commit with frame end %0d times, commit with release %0d times", commit_with_done, commit_with_release);
        $display("total: %0d frames sent, %0d zero-length responses, %0d cut frames (%0d expected)", frames_sent, zero_seen, cut_seen, cut_expected);
        if (cut_seen != cut_expected + 2) fail("cut frames against the model");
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
