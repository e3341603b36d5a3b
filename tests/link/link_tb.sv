// Unit testbench of the link receive path (lrx_capture, lrx_fifo, frame_rx)
`timescale 1ps/1ps

module link_tb;

    localparam NUM_EP = 8;
    localparam [31:0] CRC_POLY = 32'hEDB88320;

    localparam KIND_FRAME = 0;
    localparam KIND_STRAY = 1;

    localparam VERDICT_OK = 0;
    localparam VERDICT_FRAME = 1;
    localparam VERDICT_CRC = 2;

    localparam DECIDE_GRANT = 0;
    localparam DECIDE_OFF = 1;
    localparam DECIDE_ROOM = 2;

    localparam VARIANT_GOOD = 0;
    localparam VARIANT_BAD_CRC = 1;
    localparam VARIANT_BAD_LENGTH = 2;
    localparam VARIANT_SHORT = 3;
    localparam VARIANT_LONG = 4;
    localparam VARIANT_BAD_EP = 5;
    localparam VARIANT_MIXED = 6;
    localparam VARIANT_CUT = 7;
    localparam VARIANT_DIRTY_TAIL = 8;

    class frame_record;
        int        kind;
        bit        header_ok;
        int        ep;
        int        seq;
        int        length;
        int        open_words;
        int        verdict;
        bit [31:0] crc_word;
        bit [63:0] payload[$];
    endclass

    // clocks and resets
    logic core_clk = 1'b0;
    logic lrx_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic lrx_rst_n = 1'b0;

    // The clocks stop at the end, so the run ends without $finish and the
    // verdict stays the last line of the log.
    bit running = 1'b1;

    initial begin
        while (running) begin
            #5714;
            core_clk = ~core_clk;
        end
    end

    initial begin
        #3217;
        while (running) begin
            #10000;
            lrx_clk = ~lrx_clk;
        end
    end

    // pins and unit connections
    logic [15:0] lrx_data = 16'd0;
    logic [1:0]  lrx_ctl = 2'd0;

    wire         cap_valid;
    wire [35:0]  cap_word;
    wire         lf_valid;
    wire         lf_ready;
    wire [35:0]  lf_word;

    wire         open_valid;
    wire [3:0]   open_ep;
    wire [7:0]   open_words;
    logic        open_ack = 1'b0;
    logic        open_ok = 1'b0;
    logic [13:0] open_base = 14'd0;
    logic [13:0] open_size = 14'd0;
    logic [13:0] open_offset = 14'd0;
    wire         commit;
    wire         abort;
    logic [NUM_EP-1:0] ctx_clear = '0;

    wire         w_req_valid;
    logic        w_req_ready = 1'b1;
    wire [13:0]  w_req_addr;
    wire [63:0]  w_req_wdata;

    wire         cnt_crc_error;
    wire         cnt_frame_error;
    wire         cnt_seq_gap;
    wire         cnt_overflow;

    lrx_capture u_lrx_capture (
        .lrx_clk   (lrx_clk),
        .rst_n     (lrx_rst_n),
        .lrx_data  (lrx_data),
        .lrx_ctl   (lrx_ctl),
        .word_valid(cap_valid),
        .word      (cap_word)
    );

    lrx_fifo u_lrx_fifo (
        .wr_clk   (lrx_clk),
        .wr_rst_n (lrx_rst_n),
        .wr_valid (cap_valid),
        .wr_data  (cap_word),
        .rd_clk   (core_clk),
        .rd_rst_n (core_rst_n),
        .rd_valid (lf_valid),
        .rd_ready (lf_ready),
        .rd_data  (lf_word)
    );

    frame_rx #(.NUM_EP(NUM_EP)) u_frame_rx (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .in_valid       (lf_valid),
        .in_ready       (lf_ready),
        .in_word        (lf_word),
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

    // random numbers, xorshift so that a seed gives the same run anywhere
    int unsigned random_state = 32'h1234ABCD;

    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return (random_word() % 100) < percent;
    endfunction

    // reference CRC, byte by byte
    function automatic bit [31:0] crc_word_step(bit [31:0] crc_in, bit [31:0] data);
        bit [31:0] remainder;
        remainder = crc_in;
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
            remainder = remainder ^ {24'd0, data[8 * byte_index +: 8]};
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                remainder = remainder[0] ? ((remainder >> 1) ^ CRC_POLY) : (remainder >> 1);
            end
        end
        return remainder;
    endfunction

    // errors and tallies
    int errors = 0;
    int tally_commit = 0;
    int tally_abort_frame = 0;
    int tally_drop_frame = 0;
    int tally_orphan = 0;
    int tally_orphan_waiting = 0;
    int tally_orphan_refused = 0;
    int tally_abort_crc = 0;
    int tally_drop_header = 0;
    int tally_drop_off = 0;
    int tally_room_overflow = 0;
    int tally_room_crc = 0;
    int tally_stray = 0;
    int tally_seq_gap = 0;
    int tally_cut = 0;
    int tally_wrap = 0;
    int tally_link_reset = 0;
    int tally_queue_full = 0;
    int tally_input_hold = 0;
    int tally_write_stall = 0;
    int count_frame_error = 0;
    int count_crc_error = 0;
    int count_overflow = 0;
    int count_seq_gap = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t ps: %s", $time, message);
        end
    endtask

    // stimulus: one 36-bit slot per lrx_clk cycle, 0 is idle
    bit [35:0]   slots[$];
    frame_record records[$];
    int          idle_percent = 0;
    int          next_seq[16];
    bit          last_was_cut = 1'b0;
    bit          last_was_stray = 1'b0;

    task automatic push_idles();
        if (idle_percent > 0 && chance(idle_percent)) begin
            repeat (random_range(1, 3)) slots.push_back(36'd0);
        end
    endtask

    task automatic push_word(bit [1:0] code, bit [31:0] data);
        slots.push_back({code, code, data});
        push_idles();
    endtask

    task automatic push_mixed();
        bit [1:0] code_low;
        bit [1:0] code_high;
        code_low = 2'(random_range(0, 3));
        code_high = 2'(random_range(0, 3));
        if (code_high == code_low) begin
            code_high = code_low ^ 2'b01;
        end
        slots.push_back({code_high, code_low, random_word()});
        push_idles();
    endtask

    // stray words between frames: one count per gap
    task automatic make_stray();
        frame_record record;
        int count;
        record = new();
        record.kind = KIND_STRAY;
        count = random_range(1, 3);
        for (int index = 0; index < count; index++) begin
            case (random_range(0, 2))
                0: push_word(2'b01, random_word());
                1: push_word(2'b11, random_word());
                default: push_mixed();
            endcase
        end
        records.push_back(record);
        last_was_stray = 1'b1;
    endtask

    int length_low = 0;
    int length_high = 0;
    int bare_words = -1;

    function automatic int pick_length();
        if (length_high != 0) begin
            return random_range(length_low, length_high);
        end
        case (random_range(0, 5))
            0: return random_range(1, 9);
            1: return random_range(1015, 1024);
            2: return 1024;
            default: return random_range(1, 1024);
        endcase
    endfunction

    task automatic make_frame(int variant, int ep, int length);
        frame_record record;
        bit [31:0]   words[$];
        bit [31:0]   header;
        bit [31:0]   crc;
        bit [31:0]   end_word;
        int          payload_words;
        int          sent_words;
        int          seq;
        int          mixed_at;

        record = new();
        record.kind = KIND_FRAME;

        seq = next_seq[ep];
        if (chance(8)) begin
            seq = (seq + random_range(2, 4000)) % 4096;
        end
        next_seq[ep] = (seq + 1) % 4096;

        header = {4'd0, 12'(seq), 4'(ep), 1'b0, 11'(length)};
        payload_words = (length + 3) / 4;

        // payload as sent
        sent_words = payload_words;
        if (variant == VARIANT_BAD_LENGTH) begin
            sent_words = random_range(0, 4);
        end else if (variant == VARIANT_SHORT) begin
            sent_words = payload_words - random_range(1, payload_words < 2 ? payload_words : 2);
        end else if (variant == VARIANT_LONG) begin
            sent_words = payload_words + random_range(1, 3);
        end else if (variant == VARIANT_CUT) begin
            sent_words = random_range(0, payload_words - 1);
        end
        if (bare_words >= 0 && (variant == VARIANT_SHORT || variant == VARIANT_CUT)) begin
            sent_words = bare_words;
        end

        for (int index = 0; index < sent_words; index++) begin
            bit [31:0] data;
            data = random_word();
            if (index == payload_words - 1 && (length % 4) != 0 && variant != VARIANT_DIRTY_TAIL) begin
                data = data & ((32'd1 << (8 * (length % 4))) - 32'd1);
            end
            words.push_back(data);
        end

        crc = crc_word_step(32'hFFFFFFFF, header);
        foreach (words[index]) begin
            crc = crc_word_step(crc, words[index]);
        end
        end_word = ~crc;
        if (variant == VARIANT_BAD_CRC) begin
            end_word = end_word ^ (32'd1 << random_range(0, 31));
        end

        // words on the link
        mixed_at = (variant == VARIANT_MIXED) ? random_range(0, sent_words) : -1;
        push_word(2'b10, header);
        foreach (words[index]) begin
            if (index == mixed_at) begin
                push_mixed();
            end
            push_word(2'b01, words[index]);
        end
        if (mixed_at == sent_words) begin
            push_mixed();
        end
        if (variant != VARIANT_CUT) begin
            push_word(2'b11, end_word);
        end

        // what the buffer should hold
        for (int index = 0; index < payload_words; index += 2) begin
            bit [31:0] low;
            bit [31:0] high;
            low = (index < words.size()) ? words[index] : 32'd0;
            high = (index + 1 < payload_words && index + 1 < words.size()) ? words[index + 1] : 32'd0;
            if (index == payload_words - 1 && (length % 4) != 0) begin
                low = low & ((32'd1 << (8 * (length % 4))) - 32'd1);
            end
            if (index + 1 == payload_words - 1 && (length % 4) != 0) begin
                high = high & ((32'd1 << (8 * (length % 4))) - 32'd1);
            end
            record.payload.push_back({high, low});
        end

        record.header_ok = (length >= 1) && (length <= 1024) && (ep < NUM_EP);
        record.ep = ep;
        record.seq = seq;
        record.length = length;
        record.open_words = 1 + (length + 7) / 8;
        record.crc_word = end_word;
        if (!record.header_ok || variant == VARIANT_SHORT || variant == VARIANT_LONG || variant == VARIANT_MIXED || variant == VARIANT_CUT) begin
            record.verdict = VERDICT_FRAME;
        end else if (variant == VARIANT_BAD_CRC) begin
            record.verdict = VERDICT_CRC;
        end else begin
            record.verdict = VERDICT_OK;
        end
        if (variant == VARIANT_CUT) begin
            tally_cut++;
        end
        records.push_back(record);
        last_was_cut = (variant == VARIANT_CUT);
        last_was_stray = 1'b0;
    endtask

    // one random frame or gap, the spread of faults set by fault_percent
    task automatic make_random(int fault_percent);
        int variant;
        int ep;
        int length;
        if (!last_was_cut && !last_was_stray && chance(fault_percent / 4)) begin
            make_stray();
            return;
        end
        variant = VARIANT_GOOD;
        if (chance(fault_percent)) begin
            variant = random_range(VARIANT_BAD_CRC, VARIANT_DIRTY_TAIL);
        end
        ep = random_range(0, NUM_EP - 1);
        length = pick_length();
        if (variant == VARIANT_BAD_LENGTH) begin
            length = chance(30) ? 0 : random_range(1025, 2047);
        end
        if (variant == VARIANT_BAD_EP) begin
            ep = random_range(NUM_EP, 15);
        end
        make_frame(variant, ep, length);
    endtask

    // link driver: data reaches the capture registers 2 to 4 ns after its
    // launch edge, which stands for the pad delay and the hold repair
    bit [35:0] current_slot = 36'd0;
    longint    slots_launched = 0;
    time       first_launch_time = 0;
    bit        mark_first_launch = 1'b0;

    always @(posedge lrx_clk) begin
        current_slot = (slots.size() > 0) ? slots.pop_front() : 36'd0;
        slots_launched++;
        if (mark_first_launch && current_slot != 36'd0) begin
            first_launch_time = $time;
            mark_first_launch = 1'b0;
        end
        #(random_range(2000, 4000));
        lrx_data = current_slot[15:0];
        lrx_ctl = current_slot[33:32];
    end

    always @(negedge lrx_clk) begin
        #(random_range(2000, 4000));
        lrx_data = current_slot[31:16];
        lrx_ctl = current_slot[35:34];
    end

    // link FIFO: never full at a write, and its true fill
    int fifo_fill = 0;
    int fifo_fill_max = 0;

    always @(posedge lrx_clk) begin
        if (lrx_rst_n && cap_valid) begin
            if (u_lrx_fifo.u_fifo.wr_full) begin
                fail("link FIFO full, a word was lost");
            end else begin
                fifo_fill++;
            end
        end
        if (fifo_fill > fifo_fill_max) begin
            fifo_fill_max = fifo_fill;
        end
    end

    // ring manager and buffer model
    int        ring_base[NUM_EP];
    int        ring_size[NUM_EP];
    int        ring_commit[NUM_EP];
    int        ring_fill[NUM_EP];
    bit        seq_known[NUM_EP];
    int        seq_expected[NUM_EP];
    bit [63:0] buffer_model[16384];

    int  ack_latency_low = 1;
    int  ack_latency_high = 3;
    int  write_stall_percent = 10;
    int  free_percent = 60;
    int  busy_percent = 3;
    int  clear_per_mille = 2;
    time last_commit_time = 0;

    // frame_active: an open is outstanding or granted. orphan: its frame
    // failed at its close and was counted, and only the abort of a granted
    // open is still to come.
    bit  frame_active = 1'b0;
    bit  frame_granted = 1'b0;
    bit  orphan = 1'b0;
    bit  orphan_aborted = 1'b0;
    bit  ack_pending = 1'b0;
    int  ack_countdown = 0;
    int  decision = DECIDE_GRANT;
    int  frame_ep = 0;
    int  frame_offset = 0;
    int  frame_words = 0;
    int  frame_writes = 0;

    task automatic check_close(bit abort_taken);
        frame_record record;
        bit expect_commit;
        bit expect_abort;
        bit expect_crc;
        bit expect_frame;
        bit expect_gap;
        bit expect_overflow;
        string text;

        if (records.size() == 0) begin
            fail("close pulse with no frame or gap outstanding");
            return;
        end
        record = records[0];
        expect_commit = 1'b0;
        expect_abort = 1'b0;
        expect_crc = 1'b0;
        expect_frame = 1'b0;
        expect_gap = 1'b0;
        expect_overflow = 1'b0;

        if (record.kind == KIND_STRAY) begin
            expect_frame = 1'b1;
            tally_stray++;
        end else if (!record.header_ok) begin
            expect_frame = 1'b1;
            tally_drop_header++;
        end else if (record.verdict == VERDICT_FRAME) begin
            // counted at its close, whatever the open's state
            expect_frame = 1'b1;
            if (frame_active && !orphan) begin
                if (ack_pending || frame_granted) begin
                    orphan = 1'b1;
                    tally_orphan++;
                    tally_orphan_waiting += ack_pending;
                end else begin
                    frame_active = 1'b0;
                end
            end
            tally_drop_frame++;
        end else if (!frame_active || ack_pending || orphan) begin
            fail($sformatf("frame of ep %0d closed before its open was answered", record.ep));
        end else if (decision == DECIDE_OFF) begin
            expect_frame = 1'b1;
            tally_drop_off++;
        end else if (decision == DECIDE_ROOM) begin
            expect_crc = (record.verdict == VERDICT_CRC);
            expect_overflow = (record.verdict == VERDICT_OK);
            tally_room_crc += expect_crc;
            tally_room_overflow += expect_overflow;
        end else if (record.verdict == VERDICT_OK) begin
            expect_commit = 1'b1;
            expect_gap = seq_known[record.ep] && (seq_expected[record.ep] != record.seq);
        end else begin
            expect_abort = 1'b1;
            expect_crc = 1'b1;
            tally_abort_crc++;
        end

        if ({commit, abort && !abort_taken, cnt_crc_error, cnt_frame_error, cnt_seq_gap, cnt_overflow} !=
            {expect_commit, expect_abort, expect_crc, expect_frame, expect_gap, expect_overflow}) begin
            text = $sformatf("kind %0d ep %0d seq %0d length %0d verdict %0d decision %0d: ",
                             record.kind, record.ep, record.seq, record.length, record.verdict, decision);
            text = {text, $sformatf("commit/abort/crc/frame/gap/overflow %b%b%b%b%b%b, expected %b%b%b%b%b%b",
                                    commit, abort && !abort_taken, cnt_crc_error, cnt_frame_error, cnt_seq_gap, cnt_overflow,
                                    expect_commit, expect_abort, expect_crc, expect_frame, expect_gap, expect_overflow)};
            fail(text);
        end

        if (expect_commit && commit) begin
            bit [63:0] descriptor;
            int        size;
            int        base;
            if (frame_writes != frame_words) begin
                fail($sformatf("commit after %0d of %0d writes", frame_writes, frame_words));
            end
            base = ring_base[record.ep];
            size = ring_size[record.ep];
            descriptor = {record.crc_word, 12'(record.seq), 4'(record.ep), 5'd0, 11'(record.length)};
            if (buffer_model[base + frame_offset] != descriptor) begin
                fail($sformatf("descriptor %h, expected %h", buffer_model[base + frame_offset], descriptor));
            end
            foreach (record.payload[index]) begin
                int address;
                address = base + (frame_offset + 1 + index) % size;
                if (buffer_model[address] != record.payload[index]) begin
                    fail($sformatf("payload word %0d of ep %0d at %0d is %h, expected %h",
                                   index, record.ep, address, buffer_model[address], record.payload[index]));
                end
            end
            if (frame_offset + frame_words > size) begin
                tally_wrap++;
            end
            tally_commit++;
            tally_seq_gap += expect_gap;
            seq_known[record.ep] = 1'b1;
            seq_expected[record.ep] = (record.seq + 1) % 4096;
            ring_commit[record.ep] = (frame_offset + frame_words) % size;
            ring_fill[record.ep] += frame_words;
            if (chance(free_percent)) begin
                ring_fill[record.ep] = 0;
            end
            last_commit_time = $time;
        end
        if (abort && frame_writes > frame_words) begin
            fail("aborted frame wrote past its words");
        end

        void'(records.pop_front());
        if (!orphan) begin
            frame_active = 1'b0;
            frame_granted = 1'b0;
        end
    endtask

    task automatic check_open();
        frame_record record;
        int size;
        if (records.size() == 0 || frame_active) begin
            fail("open with no frame outstanding");
            return;
        end
        record = records[0];
        if (record.kind != KIND_FRAME || !record.header_ok) begin
            fail($sformatf("open for a frame that should fail its header (ep %0d length %0d)", record.ep, record.length));
            return;
        end
        if (open_ep != 4'(record.ep) || open_words != 8'(record.open_words)) begin
            fail($sformatf("open ep %0d words %0d, expected ep %0d words %0d",
                           open_ep, open_words, record.ep, record.open_words));
        end
        size = ring_size[record.ep];
        if (size == 0 || chance(busy_percent)) begin
            decision = DECIDE_OFF;
        end else if (record.open_words > size - ring_fill[record.ep]) begin
            decision = DECIDE_ROOM;
        end else begin
            decision = DECIDE_GRANT;
        end
        frame_active = 1'b1;
        frame_granted = 1'b0;
        ack_pending = 1'b1;
        ack_countdown = random_range(ack_latency_low, ack_latency_high) - 1;
        frame_ep = record.ep;
        frame_offset = ring_commit[record.ep];
        frame_words = record.open_words;
        frame_writes = 0;
    endtask

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            records.delete();
            frame_active = 1'b0;
            frame_granted = 1'b0;
            orphan = 1'b0;
            ack_pending = 1'b0;
            open_ack <= 1'b0;
            ctx_clear <= '0;
            w_req_ready <= 1'b1;
            for (int ep = 0; ep < NUM_EP; ep++) begin
                seq_known[ep] = 1'b0;
            end
        end else begin
            // W port
            if (w_req_valid && !w_req_ready) begin
                tally_write_stall++;
            end
            if (w_req_valid && w_req_ready) begin
                if (!frame_granted) begin
                    fail($sformatf("write to %0d outside a granted frame", w_req_addr));
                end else begin
                    int base;
                    int size;
                    int expected_address;
                    base = ring_base[frame_ep];
                    size = ring_size[frame_ep];
                    if (frame_writes < frame_words - 1) begin
                        expected_address = base + (frame_offset + 1 + frame_writes) % size;
                    end else begin
                        expected_address = base + frame_offset;
                    end
                    if (frame_writes >= frame_words) begin
                        fail("more writes than the frame owns");
                    end else if (int'(w_req_addr) != expected_address) begin
                        fail($sformatf("write %0d of ep %0d to %0d, expected %0d",
                                       frame_writes, frame_ep, w_req_addr, expected_address));
                    end
                    buffer_model[w_req_addr] = w_req_wdata;
                    frame_writes++;
                end
            end

            // the abort of an orphan, then close and counter pulses, then a new open
            if (abort && !orphan && frame_active && frame_granted && records.size() != 0 &&
                records[0].kind == KIND_FRAME && records[0].header_ok && records[0].verdict == VERDICT_FRAME) begin
                // a frame that failed with its open granted is counted with the abort
                orphan = 1'b1;
                tally_orphan++;
            end
            orphan_aborted = abort && orphan;
            if (orphan_aborted) begin
                if (!frame_granted) begin
                    fail("abort of an orphan whose open was not granted");
                end
                if (frame_writes > frame_words) begin
                    fail("orphan wrote past its words");
                end
                tally_abort_frame++;
                orphan = 1'b0;
                frame_active = 1'b0;
                frame_granted = 1'b0;
            end
            if (commit || (abort && !orphan_aborted) || cnt_crc_error || cnt_frame_error || cnt_seq_gap || cnt_overflow) begin
                count_frame_error += cnt_frame_error;
                count_crc_error += cnt_crc_error;
                count_overflow += cnt_overflow;
                count_seq_gap += cnt_seq_gap;
                check_close(orphan_aborted);
            end
            if (open_valid) begin
                check_open();
            end

            // answer the open, other cycles carry noise
            open_ack <= 1'b0;
            open_ok <= 1'(random_word());
            open_base <= 14'(random_word());
            open_size <= 14'(random_word());
            open_offset <= 14'(random_word());
            if (ack_pending) begin
                if (ack_countdown == 0) begin
                    ack_pending = 1'b0;
                    open_ack <= 1'b1;
                    open_ok <= (decision == DECIDE_GRANT);
                    open_size <= (decision == DECIDE_OFF) ? 14'd0 : 14'(ring_size[frame_ep]);
                    if (decision == DECIDE_GRANT) begin
                        open_base <= 14'(ring_base[frame_ep]);
                        open_offset <= 14'(frame_offset);
                        frame_granted = 1'b1;
                    end else if (orphan) begin
                        orphan = 1'b0;
                        frame_active = 1'b0;
                        tally_orphan_refused++;
                    end
                end else begin
                    ack_countdown--;
                end
            end

            // context resets between frames
            ctx_clear <= '0;
            if (!frame_active && random_range(0, 999) < clear_per_mille) begin
                int ep;
                ep = random_range(0, NUM_EP - 1);
                ctx_clear[ep] <= 1'b1;
                seq_known[ep] = 1'b0;
                ring_commit[ep] = 0;
                ring_fill[ep] = 0;
            end

            w_req_ready <= !chance(write_stall_percent);

            if (u_frame_rx.queue_count == 3'd4) begin
                tally_queue_full++;
            end
            if (lf_valid && !lf_ready) begin
                tally_input_hold++;
            end
            if (lf_valid && lf_ready) begin
                fifo_fill--;
            end
        end
    end

    // helpers for the sequence below
    task automatic wait_drained(string phase);
        int cycles;
        while (slots.size() != 0) begin
            @(posedge core_clk);
        end
        cycles = 0;
        while ((records.size() != 0 || frame_active) && cycles < 2000) begin
            @(posedge core_clk);
            cycles++;
        end
        repeat (20) @(posedge core_clk);
        if (records.size() != 0 || frame_active) begin
            fail($sformatf("%s: %0d frames or gaps never closed", phase, records.size()));
        end
    endtask

    task automatic release_resets();
        @(posedge core_clk);
        #100;
        core_rst_n = 1'b1;
        repeat (3) @(posedge lrx_clk);
        #100;
        lrx_rst_n = 1'b1;
    endtask

    // Link reset in the middle of a 1,024-byte frame, either at payload word
    // cut_at or while its open waits for the answer. The first word after the
    // reset is a start word.
    task automatic link_reset_at(int cut_at, bit in_open_wait);
        longint target;
        int      open_records;
        int      wait_cycles;
        repeat (3) make_random(20);
        if (last_was_cut) begin
            make_frame(VARIANT_GOOD, 0, 16);
        end
        idle_percent = 0;
        repeat (30) slots.push_back(36'd0);
        target = slots_launched + slots.size() + 1 + cut_at;
        make_frame(VARIANT_GOOD, 1, 1024);
        if (in_open_wait) begin
            wait_cycles = 0;
            while (!(records.size() == 1 && !frame_active) && wait_cycles < 5000) begin
                @(posedge core_clk);
                wait_cycles++;
            end
            ack_latency_low = 10;
            ack_latency_high = 12;
            while (!(frame_active && ack_pending) && wait_cycles < 5000) begin
                @(posedge core_clk);
                wait_cycles++;
            end
            if (wait_cycles >= 5000) begin
                fail("the frame to be cut never opened");
            end
            @(posedge core_clk);
            #1000;
        end else begin
            while (slots_launched < target) begin
                @(posedge lrx_clk);
            end
            @(negedge lrx_clk);
            #1000;
        end
        ack_latency_low = 1;
        ack_latency_high = 3;
        open_records = records.size();
        core_rst_n = 1'b0;
        lrx_rst_n = 1'b0;
        tally_link_reset++;
        if (open_records != 1) begin
            fail($sformatf("link reset met %0d open frames, expected 1", open_records));
        end
        slots.delete();
        repeat (12) slots.push_back({2'(random_range(1, 3)), 2'(random_range(1, 3)), random_word()});
        repeat (12) @(posedge lrx_clk);
        fifo_fill = 0;

        // core side leaves reset first
        @(posedge core_clk);
        #100;
        core_rst_n = 1'b1;
        repeat (2) @(negedge lrx_clk);

        // a start word launched before the release must be ignored
        slots.delete();
        slots.push_back({2'b10, 2'b10, 4'd0, 12'd77, 4'd2, 1'b0, 11'd8});
        idle_percent = 20;
        make_frame(VARIANT_GOOD, 3, random_range(1, 1024));
        repeat (40) make_random(25);
        make_frame(VARIANT_GOOD, 4, 100);
        @(posedge lrx_clk);
        @(posedge lrx_clk);
        #100;
        lrx_rst_n = 1'b1;
        wait_drained("after link reset");
    endtask

    // rings: sizes from exactly one full frame up, one disabled, one at the top
    initial begin
        int base;
        int sizes[NUM_EP];
        sizes = '{1000, 300, 0, 200, 2048, 129, 500, 140};
        base = 64;
        for (int ep = 0; ep < NUM_EP; ep++) begin
            ring_size[ep] = sizes[ep];
            ring_base[ep] = (ep == NUM_EP - 1) ? 16384 - sizes[ep] : base;
            base += sizes[ep] + 37;
            ring_commit[ep] = 0;
            ring_fill[ep] = 0;
            seq_known[ep] = 1'b0;
        end
    end

    // A run that hangs still ends with a verdict.
    initial begin
        #20ms;
        if (running) begin
            fail("watchdog: the run did not end by 20 ms");
            $display("BENCH FAIL");
            running = 1'b0;
        end
    end

    // sequence
    real payload_mbps;
    int  run_lengths[4] = '{5, 12, 64, 12};
    int  run_variants[4] = '{VARIANT_CUT, VARIANT_CUT, VARIANT_SHORT, VARIANT_CUT};
    int  run_eps[4] = '{1, 1, 1, 2};

    initial begin
        string seed_text;
        if ($value$plusargs("seed=%d", random_state)) begin
            seed_text = $sformatf("%0d", random_state);
        end else begin
            seed_text = "default";
        end
        if (random_state == 0) begin
            random_state = 1;
        end
        for (int ep = 0; ep < 16; ep++) begin
            next_seq[ep] = (ep == 3) ? 4090 : random_range(0, 4095);
        end
        begin
            // model check: CRC-32 of "123456789" is CBF43926
            bit [31:0] crc;
            bit [7:0]  text_bytes[9];
            text_bytes = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
            crc = 32'hFFFFFFFF;
            foreach (text_bytes[index]) begin
                crc = crc ^ {24'd0, text_bytes[index]};
                for (int bit_index = 0; bit_index < 8; bit_index++) begin
                    crc = crc[0] ? ((crc >> 1) ^ CRC_POLY) : (crc >> 1);
                end
            end
            if (~crc != 32'hCBF43926) begin
                fail($sformatf("reference CRC gives %h for the check string", ~crc));
            end
            if (~crc_word_step(crc_word_step(32'hFFFFFFFF, 32'h34333231), 32'h38373635) != 32'h9AE0DAAF) begin
                fail("reference CRC by words disagrees with the CRC of \"12345678\"");
            end
        end

        release_resets();
        repeat (20) @(posedge core_clk);

        // mixed traffic with every fault
        idle_percent = 25;
        for (int index = 0; index < 700; index++) begin
            make_random(45);
        end
        make_frame(VARIANT_GOOD, 0, 64);
        wait_drained("mixed traffic");
        $display("phase mixed traffic: done, errors %0d", errors);

        // late answers from the ring manager fill the queue and hold the FIFO
        idle_percent = 0;
        ack_latency_low = 14;
        ack_latency_high = 16;
        length_low = 200;
        length_high = 1024;
        fifo_fill_max = 0;
        for (int index = 0; index < 60; index++) begin
            make_random(0);
        end
        wait_drained("late ring manager");
        $display("phase late ring manager: done, FIFO fill at most %0d of 8, errors %0d", fifo_fill_max, errors);

        // shortest frames back to back (three or four link words), the ring
        // manager answering in 2 cycles and W rarely stalled
        idle_percent = 0;
        ack_latency_low = 2;
        ack_latency_high = 2;
        write_stall_percent = 2;
        fifo_fill_max = 0;
        for (int index = 0; index < 400; index++) begin
            make_frame(VARIANT_GOOD, random_range(0, NUM_EP - 1), random_range(1, 8));
        end
        wait_drained("short frames");
        $display("phase short frames: done, FIFO fill at most %0d of 8, errors %0d", fifo_fill_max, errors);

        // runs of frames that fail at once, bare start words and two-word
        // frames, each run followed by three good frames, at the link rate
        ack_latency_low = 2;
        ack_latency_high = 3;
        busy_percent = 0;
        free_percent = 100;
        foreach (run_lengths[run]) begin
            int commits_before;
            int drops_before;
            string run_kind;
            commits_before = tally_commit;
            drops_before = tally_drop_frame;
            fifo_fill_max = 0;
            bare_words = 0;
            repeat (run_lengths[run]) make_frame(run_variants[run], run_eps[run], 100);
            bare_words = -1;
            repeat (3) make_frame(VARIANT_GOOD, 1, 20);
            wait_drained("failing runs");
            run_kind = (run_variants[run] == VARIANT_CUT) ? "start words" : "two-word frames";
            $display("phase failing runs: %0d %s for ep %0d, %0d counted, %0d of 3 good frames stored, FIFO fill at most %0d of 8",
                     run_lengths[run], run_kind, run_eps[run],
                     tally_drop_frame - drops_before, tally_commit - commits_before, fifo_fill_max);
            if (tally_drop_frame - drops_before != run_lengths[run] || tally_commit - commits_before != 3) begin
                fail("a run of failing frames lost a frame");
            end
        end
        busy_percent = 3;
        free_percent = 60;
        write_stall_percent = 10;

        // frames cut by a start word after one payload word, while their open
        // waits for a late answer, some of them refused
        begin
            int orphans_before;
            orphans_before = tally_orphan_waiting;
            ack_latency_low = 4;
            ack_latency_high = 6;
            busy_percent = 30;
            bare_words = 1;
            repeat (40) make_frame(VARIANT_CUT, random_range(0, NUM_EP - 1), 100);
            bare_words = -1;
            repeat (3) make_frame(VARIANT_GOOD, 1, 20);
            wait_drained("orphans before the answer");
            $display("phase orphans before the answer: %0d of 40 cut before the answer, errors %0d",
                     tally_orphan_waiting - orphans_before, errors);
            busy_percent = 3;
        end

        // back-to-back full frames at the link rate
        length_low = 0;
        length_high = 0;
        ack_latency_low = 1;
        ack_latency_high = 3;
        free_percent = 100;
        clear_per_mille = 0;
        busy_percent = 0;
        fifo_fill_max = 0;
        begin
            int commits_before;
            commits_before = tally_commit;
            mark_first_launch = 1'b1;
            for (int index = 0; index < 40; index++) begin
                make_frame(VARIANT_GOOD, (index % 2 == 0) ? 4 : 0, 1024);
            end
            wait_drained("back-to-back");
            payload_mbps = (tally_commit - commits_before) * 1024.0 * 1.0e6 / real'(last_commit_time - first_launch_time);
            $display("phase back-to-back: %0d of 40 frames of 1024 bytes stored, payload %0.1f MB/s, FIFO fill at most %0d of 8",
                     tally_commit - commits_before, payload_mbps, fifo_fill_max);
            if (tally_commit - commits_before != 40) begin
                fail("back-to-back frames were dropped");
            end
            if (payload_mbps < 195.0) begin
                fail("back-to-back payload below 195 MB/s");
            end
        end

        // link resets in mid-frame and in the open wait
        free_percent = 60;
        busy_percent = 3;
        clear_per_mille = 2;
        link_reset_at(60, 1'b0);
        link_reset_at(0, 1'b1);
        $display("phase link reset: done, errors %0d", errors);

        // summary
        $display("stored %0d, failed at close %0d (orphans %0d, %0d before the answer, %0d aborted, %0d refused), aborted on crc %0d",
                 tally_commit, tally_drop_frame, tally_orphan, tally_orphan_waiting, tally_abort_frame, tally_orphan_refused,
                 tally_abort_crc);
        $display("dropped at header %0d, context off %0d, no room %0d (overflow) %0d (crc)",
                 tally_drop_header, tally_drop_off, tally_room_overflow, tally_room_crc);
        $display("stray gaps %0d, cut by a start %0d, wrapped frames %0d, sequence gaps %0d, link resets %0d",
                 tally_stray, tally_cut, tally_wrap, tally_seq_gap, tally_link_reset);
        $display("counter pulses: frame %0d, crc %0d, overflow %0d, seq gap %0d",
                 count_frame_error, count_crc_error, count_overflow, count_seq_gap);
        $display("cycles with W stalled %0d, queue full %0d, input held %0d, seed %s",
                 tally_write_stall, tally_queue_full, tally_input_hold, seed_text);

        // every case must have been met
        if (tally_commit == 0 || tally_drop_frame == 0 || tally_orphan_waiting == 0 || tally_abort_frame == 0 ||
            tally_orphan_refused == 0 ||
            tally_abort_crc == 0 || tally_drop_header == 0 ||
            tally_drop_off == 0 || tally_room_overflow == 0 || tally_room_crc == 0 ||
            tally_stray == 0 || tally_cut == 0 || tally_wrap == 0 || tally_seq_gap == 0 ||
            tally_queue_full == 0 || tally_input_hold == 0 || tally_write_stall == 0) begin
            fail("a case was not exercised");
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("errors: %0d", errors);
            $display("BENCH FAIL");
        end
        running = 1'b0;
    end

endmodule
