// Frame receiver. Link words from lrx_fifo are parsed into frames, checked
// (header, word count, CRC-32) and packed two to a 64-bit buffer word. When a
// frame with a good header brings its first payload word we ask ring_mgr to
// open it, queue its payload words for the W port, and write the descriptor
// last, once the end word has brought the CRC. A frame is committed or aborted
// only after all its writes have left through the W port. The next start word
// is taken meanwhile and its first payload word in the cycle of that commit or
// abort, so that its open goes out in that cycle.
//
// The link cannot be held, so a frame that fails its header, length or code
// checks is left at once. Its open, if still outstanding, becomes an orphan
// that is aborted or forgotten when ring_mgr answers, and the next frame's
// open waits for that while its payload words are queued.
module frame_rx #(
    parameter NUM_EP = 8
) (
    input  wire              clk,
    input  wire              rst_n,

    input  wire              in_valid,
    output wire              in_ready,
    input  wire [35:0]       in_word,

    output reg               open_valid,
    output reg  [3:0]        open_ep,
    output reg  [7:0]        open_words,
    input  wire              open_ack,
    input  wire              open_ok,
    input  wire [13:0]       open_base,
    input  wire [13:0]       open_size,
    input  wire [13:0]       open_offset,
    output reg               commit,
    output reg               abort,
    output reg               open_failed,
    input  wire [NUM_EP-1:0] ctx_clear,

    output reg               w_req_valid,
    input  wire              w_req_ready,
    output reg  [13:0]       w_req_addr,
    output reg  [63:0]       w_req_wdata,

    output reg               cnt_crc_error,
    output reg               cnt_frame_error,
    output reg               cnt_seq_gap,
    output reg               cnt_overflow
);

    localparam CODE_START = 2'b10;
    localparam CODE_PAYLOAD = 2'b01;
    localparam CODE_END = 2'b11;

    // CRC-32, reflected, 32 bits least significant byte first
    function [31:0] crc_step;
        input [31:0] crc_in;
        input [31:0] data;
        reg   [31:0] remainder;
        integer      bit_index;
        begin
            remainder = crc_in ^ data;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                if (remainder[0]) begin
                    remainder = (remainder >> 1) ^ 32'hEDB88320;
                end else begin
                    remainder = remainder >> 1;
                end
            end
            crc_step = remainder;
        end
    endfunction

    // input register
    reg        word_valid;
    reg [35:0] word;

    // frame being received
    reg        in_frame;
    reg        frame_bad;
    reg        stray_counted;
    reg [10:0] frame_length;
    reg [3:0]  frame_ep;
    reg [11:0] frame_seq;
    reg [8:0]  expected_words;
    reg [8:0]  payload_count;
    reg        payload_excess;
    reg [31:0] crc;
    reg [31:0] pack_low;
    reg        open_deferred;

    // open frame and its ring
    reg        opening;
    reg        granted;
    reg        orphan;
    reg        orphan_owed;
    reg        refused_room;
    reg [13:0] ring_base;
    reg [13:0] ring_size;
    reg [13:0] descriptor_offset;
    reg [13:0] payload_offset;

    // frame being closed
    reg        closing;
    reg        close_crc_error;
    reg [3:0]  closing_ep;
    reg [11:0] closing_seq;

    // W queue and request
    reg [64:0] queue_entry [0:3];
    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;
    reg [2:0]  queue_count;
    reg        request_last;

    // word decode
    wire [1:0] code;
    wire       mixed;
    wire       is_start;
    wire       is_payload;
    wire       is_end;

    assign code = word[33:32];
    assign mixed = (word[35:34] != word[33:32]);
    assign is_start = !mixed && (code == CODE_START);
    assign is_payload = !mixed && (code == CODE_PAYLOAD);
    assign is_end = !mixed && (code == CODE_END);

    // While a frame closes only the next start word is taken, and in the
    // cycle that it ends also a payload word of the next frame. An end word
    // waits for its frame's open to go out, so that a close always finds its
    // open answered or on the way.
    wire finishing;
    wire end_wait;
    wire take;
    wire take_start;
    wire start_inside;
    wire take_payload;
    wire take_end;
    wire take_stray;
    wire close_start;

    assign end_wait = open_deferred && !frame_bad && is_end && (payload_count != 9'd0);
    assign take = word_valid && ((closing && !finishing) ? (is_start && !in_frame) :
                                 closing ? ((is_start && !in_frame) || (is_payload && in_frame)) :
                                 ((queue_count != 3'd4) && !end_wait));
    assign in_ready = !word_valid || take;
    assign take_start = take && is_start;
    assign start_inside = take_start && in_frame;
    assign take_payload = take && is_payload && in_frame;
    assign take_end = take && is_end && in_frame;
    assign take_stray = take && !in_frame && (mixed || is_payload || is_end);
    assign close_start = take_end || start_inside;

    // header checks
    wire [10:0] header_length;
    wire [3:0]  header_ep;
    wire        header_ok;
    wire [11:0] length_round4;
    wire [11:0] length_round8;

    assign header_length = word[10:0];
    assign header_ep = word[15:12];
    assign header_ok = (header_length != 11'd0) && (header_length <= 11'd1024) && (header_ep < NUM_EP);
    assign length_round4 = {1'b0, header_length} + 12'd3;
    assign length_round8 = {1'b0, header_length} + 12'd7;

    // payload packing
    wire        writable;
    wire        last_payload;
    wire [31:0] last_mask;
    wire [31:0] payload_data;

    wire        own_open;

    assign own_open = (opening || granted) && !orphan;
    assign writable = !frame_bad && (own_open || open_deferred) && (payload_count != expected_words);
    assign last_payload = (payload_count == expected_words - 9'd1);
    assign last_mask = (frame_length[1:0] == 2'd1) ? 32'h000000FF :
                       (frame_length[1:0] == 2'd2) ? 32'h0000FFFF :
                       (frame_length[1:0] == 2'd3) ? 32'h00FFFFFF :
                       32'hFFFFFFFF;
    assign payload_data = last_payload ? (word[31:0] & last_mask) : word[31:0];

    // one CRC network for header and payload
    wire [31:0] crc_next;

    assign crc_next = crc_step(is_start ? 32'hFFFFFFFF : crc, word[31:0]);

    // end word verdict
    wire count_bad;
    wire crc_bad;
    wire end_good;

    assign count_bad = payload_excess || (payload_count != expected_words);
    assign crc_bad = (~crc != word[31:0]);
    assign end_good = !frame_bad && !count_bad && !crc_bad;

    // queue push
    reg        push;
    reg [64:0] push_entry;

    always @(*) begin
        push = 1'b0;
        push_entry = {1'b0, 32'd0, payload_data};
        if (take_payload && writable) begin
            if (payload_count[0]) begin
                push = 1'b1;
                push_entry = {1'b0, payload_data, pack_low};
            end else if (last_payload) begin
                push = 1'b1;
            end
        end
        if (take_end && own_open && end_good) begin
            push = 1'b1;
            push_entry = {1'b1, word[31:0], frame_seq, frame_ep, 5'd0, frame_length};
        end
    end

    // close
    wire doomed;
    wire flush_abort;
    wire finish_commit;
    wire finish_abort;
    wire finish_drop;
    wire finish;
    wire grant_now;
    wire flush_refused;
    wire flush_own;
    wire busy_after;
    wire open_issue;

    // The descriptor is the last write of a good frame, so the commit is
    // registered on the edge that hands it to the buffer.
    assign doomed = closing && close_crc_error;
    assign flush_abort = doomed && granted;
    assign finish_commit = closing && granted && !close_crc_error && w_req_valid && w_req_ready && request_last;
    assign finish_abort = flush_abort && !w_req_valid;
    assign finish_drop = closing && !opening && !granted;
    assign finish = finish_commit || finish_abort || finish_drop;
    assign finishing = finish;
    assign grant_now = opening && open_ack && open_ok;
    assign flush_refused = opening && open_ack && !open_ok;
    assign flush_own = flush_refused && !orphan;

    // A frame that fails at its close is dropped at once. If ring_mgr holds
    // its open by then, it is counted with the abort instead, because a link
    // reset before the abort counts it as a cut frame. If its open is still
    // unanswered, it is counted now and ring_mgr is told (open_failed), so
    // that a grant followed by a link reset does not count it again.
    wire close_error;
    wire drop_now;
    wire new_orphan;
    wire orphan_abort;
    wire orphan_done;
    wire held_now;

    assign close_error = start_inside || frame_bad || count_bad;
    assign drop_now = close_start && close_error;
    assign new_orphan = drop_now && own_open && !flush_refused;
    assign held_now = granted || grant_now;
    assign orphan_abort = orphan && held_now && !w_req_valid;
    assign orphan_done = orphan_abort || (orphan && flush_refused);

    // A frame opens at its first payload word, so that a start word alone
    // costs ring_mgr nothing. If another frame closes or an orphan waits, it
    // opens in the cycle of that commit or abort. ring_mgr evaluates the open
    // a cycle later, by which time the commit has moved the ring's pointers.
    assign busy_after = (closing && !finish) || (orphan && !orphan_done) || new_orphan;
    assign open_issue = open_deferred && !frame_bad && (take_payload || (payload_count != 9'd0)) && !drop_now &&
                        !busy_after;

    // W port request, the first one straight from the open answer
    wire        issue_enable;
    wire        load;
    wire [64:0] head_entry;
    wire [13:0] issue_base;
    wire [13:0] issue_size;
    wire [13:0] issue_payload_offset;
    wire [13:0] issue_descriptor_offset;
    wire [13:0] head_offset;
    wire [13:0] payload_offset_next;
    wire [13:0] open_offset_next;

    assign issue_enable = (granted || grant_now) && !doomed && !orphan;
    assign load = (!w_req_valid || w_req_ready) && (queue_count != 3'd0) && issue_enable;
    assign head_entry = queue_entry[queue_head];
    assign open_offset_next = (open_offset + 14'd1 == open_size) ? 14'd0 : open_offset + 14'd1;
    assign issue_base = granted ? ring_base : open_base;
    assign issue_size = granted ? ring_size : open_size;
    assign issue_payload_offset = granted ? payload_offset : open_offset_next;
    assign issue_descriptor_offset = granted ? descriptor_offset : open_offset;
    assign head_offset = head_entry[64] ? issue_descriptor_offset : issue_payload_offset;
    assign payload_offset_next = (issue_payload_offset + 14'd1 == issue_size) ? 14'd0 : issue_payload_offset + 14'd1;

    // input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word <= 36'd0;
        end else if (in_ready) begin
            word_valid <= in_valid;
            word <= in_word;
        end
    end

    // frame parse
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            frame_bad <= 1'b0;
            stray_counted <= 1'b0;
            frame_length <= 11'd0;
            frame_ep <= 4'd0;
            frame_seq <= 12'd0;
            expected_words <= 9'd0;
            payload_count <= 9'd0;
            payload_excess <= 1'b0;
            crc <= 32'd0;
            pack_low <= 32'd0;
            open_deferred <= 1'b0;
        end else begin
            if (take_start) begin
                in_frame <= 1'b1;
                frame_bad <= !header_ok;
                stray_counted <= 1'b0;
                frame_length <= header_length;
                frame_ep <= header_ep;
                frame_seq <= word[27:16];
                expected_words <= length_round4[10:2];
                payload_count <= 9'd0;
                payload_excess <= 1'b0;
                crc <= crc_next;
            end

            if (take_payload) begin
                crc <= crc_next;
                if (payload_count == expected_words) begin
                    payload_excess <= 1'b1;
                end else begin
                    payload_count <= payload_count + 9'd1;
                end
                if (!payload_count[0]) begin
                    pack_low <= payload_data;
                end
            end

            if (take && mixed && in_frame) begin
                frame_bad <= 1'b1;
            end

            if (take_end) begin
                in_frame <= 1'b0;
            end

            if (take_stray) begin
                stray_counted <= 1'b1;
            end

            if (open_issue || drop_now) begin
                open_deferred <= 1'b0;
            end
            if (take_start && header_ok) begin
                open_deferred <= 1'b1;
            end
        end
    end

    // open handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_valid <= 1'b0;
            open_ep <= 4'd0;
            open_words <= 8'd0;
            opening <= 1'b0;
            granted <= 1'b0;
            orphan <= 1'b0;
            orphan_owed <= 1'b0;
            refused_room <= 1'b0;
            ring_base <= 14'd0;
            ring_size <= 14'd0;
            descriptor_offset <= 14'd0;
            payload_offset <= 14'd0;
        end else begin
            open_valid <= open_issue;

            if (take_start) begin
                open_ep <= header_ep;
                open_words <= length_round8[10:3] + 8'd1;
            end

            if (opening && open_ack) begin
                opening <= 1'b0;
                granted <= open_ok;
                refused_room <= !open_ok && (open_size != 14'd0);
                ring_base <= open_base;
                ring_size <= open_size;
                descriptor_offset <= open_offset;
                payload_offset <= open_offset_next;
            end

            if (load && !head_entry[64]) begin
                payload_offset <= payload_offset_next;
            end

            if (finish) begin
                granted <= 1'b0;
                refused_room <= 1'b0;
            end

            if (orphan_abort) begin
                granted <= 1'b0;
            end
            if (orphan_done) begin
                orphan <= 1'b0;
            end
            if (new_orphan) begin
                orphan <= 1'b1;
                orphan_owed <= held_now;
            end

            if (open_issue) begin
                opening <= 1'b1;
            end
        end
    end

    // close
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closing <= 1'b0;
            close_crc_error <= 1'b0;
            closing_ep <= 4'd0;
            closing_seq <= 12'd0;
        end else begin
            if (finish) begin
                closing <= 1'b0;
            end

            if (close_start && !close_error) begin
                closing <= 1'b1;
                close_crc_error <= crc_bad;
                closing_ep <= frame_ep;
                closing_seq <= frame_seq;
            end
        end
    end

    // queue of four words
    integer entry_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin
                queue_entry[entry_index] <= 65'd0;
            end
        end else if (push) begin
            queue_entry[flush_abort ? 2'd0 : queue_tail] <= push_entry;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
        end else if (flush_abort) begin
            queue_head <= 2'd0;
            queue_tail <= {1'b0, push};
            queue_count <= {2'd0, push};
        end else if (flush_own || drop_now) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (load) begin
                queue_head <= queue_head + 2'd1;
            end
            if (push && !load) begin
                queue_count <= queue_count + 3'd1;
            end
            if (load && !push) begin
                queue_count <= queue_count - 3'd1;
            end
        end
    end

    // W port request register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_req_valid <= 1'b0;
        end else if (load) begin
            w_req_valid <= 1'b1;
        end else if (w_req_ready) begin
            w_req_valid <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_req_addr <= 14'd0;
            w_req_wdata <= 64'd0;
            request_last <= 1'b0;
        end else if (load) begin
            w_req_addr <= issue_base + head_offset;
            w_req_wdata <= head_entry[63:0];
            request_last <= head_entry[64];
        end
    end

    // expected sequence numbers
    wire [NUM_EP-1:0] gap_by_ep;
    wire              seq_gap;

    genvar ep_index;
    generate
        for (ep_index = 0; ep_index < NUM_EP; ep_index = ep_index + 1) begin : g_seq
            reg        known;
            reg [11:0] expected;
            wire       commit_here;

            assign commit_here = commit && (closing_ep == ep_index);
            assign gap_by_ep[ep_index] = (closing_ep == ep_index) && known && (expected != closing_seq);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    known <= 1'b0;
                    expected <= 12'd0;
                end else if (ctx_clear[ep_index]) begin
                    known <= 1'b0;
                end else if (commit_here) begin
                    known <= 1'b1;
                    expected <= closing_seq + 12'd1;
                end
            end
        end
    endgenerate

    assign seq_gap = |gap_by_ep;

    // An orphan's count can meet another frame error, so one is carried over.
    reg        error_owed;
    wire       error_now;
    wire       error_at_abort;
    wire [1:0] error_events;

    assign error_now = (take_stray && !stray_counted) || (drop_now && !(new_orphan && held_now)) ||
                       (finish_drop && !refused_room);
    assign error_at_abort = orphan_done && orphan_owed;
    assign error_events = {1'b0, error_now} + {1'b0, error_at_abort} + {1'b0, error_owed};

    // commit, abort and counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit <= 1'b0;
            abort <= 1'b0;
            open_failed <= 1'b0;
            cnt_crc_error <= 1'b0;
            cnt_frame_error <= 1'b0;
            error_owed <= 1'b0;
            cnt_seq_gap <= 1'b0;
            cnt_overflow <= 1'b0;
        end else begin
            commit <= finish_commit;
            abort <= finish_abort || orphan_abort;
            open_failed <= new_orphan && !held_now;
            cnt_seq_gap <= finish_commit && seq_gap;
            cnt_frame_error <= (error_events != 2'd0);
            error_owed <= (error_events >= 2'd2);
            cnt_crc_error <= (finish_abort || (finish_drop && refused_room)) && close_crc_error;
            cnt_overflow <= finish_drop && refused_room && !close_crc_error;
        end
    end

endmodule
