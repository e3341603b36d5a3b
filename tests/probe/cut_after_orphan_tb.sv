// Link reset between the close of a failed frame and the abort of its open
`timescale 1ns/1ps

module cut_after_orphan_tb;

    localparam NUM_EP = 8;

    reg clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg link_rst_n = 1'b0;

    always #5.714 clk = ~clk;

    integer errors = 0;

    task automatic fail(input string text);
        errors = errors + 1;
        $display("ERROR %0t: %s", $time, text);
    endtask

    // frame_rx input and W port
    reg         in_valid = 1'b0;
    reg  [35:0] in_word = 36'd0;
    wire        in_ready;
    wire        w_req_valid;
    reg         w_req_ready = 1'b1;
    wire [13:0] w_req_addr;
    wire [63:0] w_req_wdata;

    // between frame_rx and ring_mgr
    wire              open_valid;
    wire [3:0]        open_ep;
    wire [7:0]        open_words;
    wire              open_ack;
    wire              open_ok;
    wire [13:0]       open_base;
    wire [13:0]       open_size;
    wire [13:0]       open_offset;
    wire              commit;
    wire              abort;
    wire              open_failed;
    wire [NUM_EP-1:0] ctx_clear;

    wire cnt_crc_error;
    wire cnt_frame_error;
    wire cnt_seq_gap;
    wire cnt_overflow;
    wire cnt_cut_frame;

    // register side of ring_mgr
    reg  [NUM_EP-1:0]    cfg_pending = '0;
    reg  [NUM_EP*14-1:0] cfg_base = '0;
    reg  [NUM_EP*14-1:0] cfg_size = '0;
    wire [NUM_EP-1:0]    cfg_done;

    wire [13:0] hr_base;
    wire [13:0] hr_size;
    wire [13:0] hr_offset;
    wire        sch_enabled;
    wire [13:0] sch_ready;
    wire [13:0] sch_level;
    wire [13:0] stat_level;
    wire [13:0] stat_ready;

    // Wired as in isb_core: frame_rx sits in the link reset, and ring_mgr
    // sees that reset as its link_rst_n input.
    frame_rx #(.NUM_EP(NUM_EP)) u_frame_rx (
        .clk            (clk),
        .rst_n          (link_rst_n),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_word        (in_word),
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
        .open_failed    (open_failed),
        .ctx_clear      (ctx_clear),
        .w_req_valid    (w_req_valid),
        .w_req_ready    (w_req_ready),
        .w_req_addr     (w_req_addr),
        .w_req_wdata    (w_req_wdata),
        .cnt_crc_error  (cnt_crc_error),
        .cnt_frame_error(cnt_frame_error),
        .cnt_seq_gap    (cnt_seq_gap),
        .cnt_overflow   (cnt_overflow)
    );

    ring_mgr #(.NUM_EP(NUM_EP)) u_ring (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (1'b0),
        .link_rst_n     (link_rst_n),
        .host_rst_n     (1'b1),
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
        .open_failed    (open_failed),
        .ctx_clear      (ctx_clear),
        .sch_query_ep   (4'd0),
        .sch_enabled    (sch_enabled),
        .sch_ready      (sch_ready),
        .sch_level      (sch_level),
        .release_valid  (1'b0),
        .release_ep     (4'd0),
        .release_frames (4'd0),
        .hr_query_ep    (4'd0),
        .hr_base        (hr_base),
        .hr_size        (hr_size),
        .hr_offset      (hr_offset),
        .hr_frame_start (1'b0),
        .hr_frame_ep    (4'd0),
        .hr_frame_words (8'd0),
        .hr_frame_done  (1'b0),
        .stat_ep        (4'd0),
        .stat_level     (stat_level),
        .stat_ready     (stat_ready),
        .cfg_pending    (cfg_pending),
        .cfg_base       (cfg_base),
        .cfg_size       (cfg_size),
        .cfg_done       (cfg_done),
        .cnt_cut_frame  (cnt_cut_frame)
    );

    // counters as regs keeps them, one count per pulse at the core edge
    integer frame_errors = 0;
    integer cut_frames = 0;
    integer crc_errors = 0;
    integer overflow_drops = 0;
    integer commits = 0;
    integer aborts = 0;

    always @(posedge clk) begin
        frame_errors <= frame_errors + cnt_frame_error;
        cut_frames <= cut_frames + cnt_cut_frame;
        crc_errors <= crc_errors + cnt_crc_error;
        overflow_drops <= overflow_drops + cnt_overflow;
        commits <= commits + commit;
        aborts <= aborts + abort;
    end

    // CRC-32 as frame_rx forms it
    function automatic [31:0] crc_step(input [31:0] crc_in, input [31:0] data);
        reg [31:0] remainder;
        remainder = crc_in ^ data;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            remainder = remainder[0] ? ((remainder >> 1) ^ 32'hEDB88320) : (remainder >> 1);
        end
        return remainder;
    endfunction

    // One word per call, set after a falling edge and taken at the next
    // rising edge that finds in_ready high.
    task automatic send_word(input [1:0] code, input [31:0] data);
        @(negedge clk);
        in_valid = 1'b1;
        in_word = {code, code, data};
        #1;
        while (!in_ready) begin
            @(negedge clk);
            #1;
        end
    endtask

    // A frame of length bytes that brings only payload_words payload words
    // before its end word, so that it fails its word count at the close. The
    // end word carries the CRC of what was sent, so the count is its only fault.
    task automatic send_cut_frame(input [3:0] ep, input [11:0] seq, input [10:0] length,
                                  input integer payload_words, input [15:0] pattern);
        reg [31:0] header;
        reg [31:0] crc;
        reg [31:0] data;
        header = {4'd0, seq, ep, 1'b0, length};
        crc = crc_step(32'hFFFFFFFF, header);
        send_word(2'b10, header);
        for (int index = 0; index < payload_words; index++) begin
            data = {pattern, 16'(index)};
            crc = crc_step(crc, data);
            send_word(2'b01, data);
        end
        send_word(2'b11, ~crc);
        @(negedge clk);
        in_valid = 1'b0;
    endtask

    // A 64-byte frame (16 payload words) with 12 of them
    task automatic send_short_frame(input [3:0] ep, input [11:0] seq);
        send_cut_frame(ep, seq, 11'd64, 12, 16'hC0DE);
    endtask

    // A 100-byte frame (25 payload words) that ends after payload_words of
    // them. At one word per cycle its end word fails the count before
    // ring_mgr answers the open, which goes out with the first payload word.
    task automatic send_early_end(input [3:0] ep, input [11:0] seq, input integer payload_words);
        send_cut_frame(ep, seq, 11'd100, payload_words, 16'hFA11);
    endtask

    // One trial. The link reset enters reset_after core edges after the
    // cycle in which frame_rx drops the frame, 0.1 ns after the edge as the
    // CONTROL register's output would, and lasts 4 cycles. A stall holds
    // w_req_ready low from the ninth payload word until stall cycles after
    // the close, which keeps a payload write pending and the abort waiting.
    integer reached = 0;

    task automatic trial(input integer reset_after, input integer stall);
        integer frame_errors_before;
        integer cut_frames_before;
        integer aborts_before;
        integer frame_rise;
        integer cut_rise;
        integer cycles;
        reg     hold_at_close;
        reg     granted_at_close;
        reg     hold_at_reset;
        reg     orphan_at_reset;
        reg     abort_at_reset;
        reg     counted_before_reset;
        string  text;

        frame_errors_before = frame_errors;
        cut_frames_before = cut_frames;
        aborts_before = aborts;

        fork
            send_short_frame(4'd0, 12'(100 + reset_after + 10 * stall));
            begin
                cycles = 0;
                while (u_frame_rx.payload_count != 9'd9 && cycles < 200) begin
                    @(negedge clk);
                    cycles++;
                end
                if (stall > 0) begin
                    w_req_ready = 1'b0;
                end
            end
        join_any

        // the close
        cycles = 0;
        @(negedge clk);
        while (!u_frame_rx.drop_now && cycles < 200) begin
            @(negedge clk);
            cycles++;
        end
        wait fork;
        if (cycles >= 200) begin
            fail("the frame never reached its close");
            w_req_ready = 1'b1;
            return;
        end
        hold_at_close = u_ring.link_hold;
        granted_at_close = u_frame_rx.granted;
        fork
            begin
                if (stall > 0) begin
                    repeat (stall) @(negedge clk);
                    w_req_ready = 1'b1;
                end
            end
        join_none

        // the link reset
        repeat (reset_after) @(posedge clk);
        #0.1;
        hold_at_reset = u_ring.link_hold;
        orphan_at_reset = u_frame_rx.orphan;
        abort_at_reset = u_frame_rx.abort;
        counted_before_reset = (frame_errors != frame_errors_before);
        link_rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #0.1;
        link_rst_n = 1'b1;
        repeat (12) @(posedge clk);
        wait fork;
        w_req_ready = 1'b1;

        frame_rise = frame_errors - frame_errors_before;
        cut_rise = cut_frames - cut_frames_before;
        reached += (hold_at_reset && granted_at_close);
        text = $sformatf("reset at close+%0d, W stall %0d: at the close granted %0b hold %0b, at the reset hold %0b orphan %0b abort %0b and FRAME_ERRORS %0s; FRAME_ERRORS +%0d CUT_FRAMES +%0d, aborts %0d",
                         reset_after, stall, granted_at_close, hold_at_close, hold_at_reset, orphan_at_reset,
                         abort_at_reset, counted_before_reset ? "counted" : "not counted",
                         frame_rise, cut_rise, aborts - aborts_before);
        if (frame_rise + cut_rise != 1) begin
            fail($sformatf("%s: counted %0d times, expected once", text, frame_rise + cut_rise));
        end else begin
            $display("ok %s", text);
        end
        if (!granted_at_close || !hold_at_close) begin
            fail("the open was not granted before the close");
        end
    endtask

    function automatic string words_text(input integer payload_words);
        return (payload_words == 1) ? "1 payload word" : $sformatf("%0d payload words", payload_words);
    endfunction

    // One trial of a frame that fails while its open is unanswered. ring_mgr
    // grants the open after the close, and frame_rx aborts it a cycle later.
    // The link reset enters reset_after core cycles after the cycle of the
    // grant, 0.1 ns after an edge, and lasts 4 cycles.
    task automatic failed_open_trial(input integer payload_words, input integer reset_after, output reg held_failed);
        integer frame_errors_before;
        integer cut_frames_before;
        integer aborts_before;
        integer frame_rise;
        integer cut_rise;
        integer cycles;
        reg     closed;
        reg     unanswered_at_close;
        reg     grant_seen;
        reg     hold_at_reset;
        reg     abort_at_reset;
        reg     counted_before_reset;
        string  text;

        frame_errors_before = frame_errors;
        cut_frames_before = cut_frames;
        aborts_before = aborts;
        held_failed = 1'b0;

        fork
            send_early_end(4'd0, 12'(200 + 10 * payload_words + reset_after), payload_words);
        join_none

        // the close, then the grant
        closed = 1'b0;
        unanswered_at_close = 1'b0;
        grant_seen = 1'b0;
        cycles = 0;
        while (!grant_seen && cycles < 200) begin
            @(negedge clk);
            cycles++;
            if (u_frame_rx.drop_now && !closed) begin
                closed = 1'b1;
                unanswered_at_close = u_frame_rx.opening && !open_ack;
            end
            grant_seen = u_ring.open_eval && u_ring.open_grant;
        end
        if (!grant_seen || !closed) begin
            fail($sformatf("%0s: %s", words_text(payload_words),
                           !grant_seen ? "the open was never granted" : "the frame did not close before the grant"));
            wait fork;
            return;
        end

        // the link reset
        repeat (reset_after + 1) @(posedge clk);
        #0.1;
        hold_at_reset = u_ring.link_hold;
        abort_at_reset = abort;
        counted_before_reset = (frame_errors != frame_errors_before);
        link_rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #0.1;
        link_rst_n = 1'b1;
        repeat (12) @(posedge clk);
        wait fork;

        frame_rise = frame_errors - frame_errors_before;
        cut_rise = cut_frames - cut_frames_before;
        held_failed = hold_at_reset && unanswered_at_close;
        text = $sformatf("%0s, reset at grant+%0d: at the close open unanswered %0b, at the reset hold %0b abort %0b and FRAME_ERRORS %0s; FRAME_ERRORS +%0d CUT_FRAMES +%0d, aborts %0d",
                         words_text(payload_words), reset_after, unanswered_at_close, hold_at_reset, abort_at_reset,
                         counted_before_reset ? "counted" : "not counted", frame_rise, cut_rise,
                         aborts - aborts_before);
        if (frame_rise + cut_rise != 1) begin
            fail($sformatf("%s: counted %0d times, expected once", text, frame_rise + cut_rise));
        end else begin
            $display("ok %s", text);
        end
        if (!unanswered_at_close) begin
            fail($sformatf("%0s: the open was answered before the close", words_text(payload_words)));
        end
    endtask

    initial begin
        #20us;
        fail("watchdog: the run did not end by 20 us");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        repeat (4) @(posedge clk);
        #0.1;
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;

        // ring of endpoint 0
        @(negedge clk);
        cfg_base[13:0] = 14'd0;
        cfg_size[13:0] = 14'd1000;
        cfg_pending[0] = 1'b1;
        while (!cfg_done[0]) @(negedge clk);
        cfg_pending[0] = 1'b0;
        repeat (4) @(negedge clk);

        // without a reset, the frame is counted once and its open aborted
        begin
            integer frame_errors_before;
            integer aborts_before;
            frame_errors_before = frame_errors;
            aborts_before = aborts;
            send_short_frame(4'd0, 12'd90);
            repeat (12) @(posedge clk);
            if (frame_errors - frame_errors_before != 1 || aborts - aborts_before != 1 || cut_frames != 0) begin
                fail($sformatf("no reset: FRAME_ERRORS +%0d, aborts %0d, CUT_FRAMES %0d, expected 1, 1, 0",
                               frame_errors - frame_errors_before, aborts - aborts_before, cut_frames));
            end else begin
                $display("ok no reset: FRAME_ERRORS +1, aborts 1, CUT_FRAMES 0");
            end
        end

        // resets around the abort, then inside a stall of the W port
        for (int reset_after = 1; reset_after <= 4; reset_after++) begin
            trial(reset_after, 0);
        end
        trial(3, 6);
        trial(9, 6);

        if (reached == 0) begin
            fail("no reset met a granted open of the failed frame");
        end

        // Frames that fail while their open is unanswered. With one payload
        // word frame_rx marks the open as it is evaluated, with two as it is
        // answered.
        for (int payload_words = 1; payload_words <= 2; payload_words++) begin
            string held_list;
            reg    held_failed;
            held_list = "";
            for (int reset_after = 0; reset_after <= 4; reset_after++) begin
                failed_open_trial(payload_words, reset_after, held_failed);
                if (held_failed) begin
                    held_list = {held_list, $sformatf(" grant+%0d", reset_after)};
                end
            end
            if (held_list == "") begin
                fail($sformatf("%0s: no reset met the hold of a failed frame", words_text(payload_words)));
            end else begin
                $display("%0s: hold of the failed frame met by the reset at%s", words_text(payload_words), held_list);
            end
        end

        // A granted frame is cut again after the failed ones.
        trial(2, 0);

        if (commits != 0 || crc_errors != 0 || overflow_drops != 0) begin
            fail($sformatf("%0d commits, %0d CRC errors, %0d overflow drops, expected none", commits, crc_errors,
                           overflow_drops));
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("errors: %0d", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
