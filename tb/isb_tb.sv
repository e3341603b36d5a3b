// Self-checking testbench of isb_chip

module isb_tb;
  import isb_model_pkg::*;

  // pins
  logic core_clk = 0;
  logic rst_n = 1;
  logic lrx_clk = 0;
  logic [15:0] lrx_data = 0;
  logic [1:0] lrx_ctl = 0;
  logic hclk = 0;
  wire htx_clk;
  wire [15:0] htx_data;
  wire [3:0] htx_mark;
  logic [8:0] hevt = 0;
  wire bc_clk;
  wire [3:0] bc_data;
  wire bc_ctl;
  logic spi_sclk = 0;
  // spi_cs_n starts low and rises once rst_n has first fallen. With rst_n it
  // forms one asynchronous reset of the SPI shifter, which a simulator applies
  // only on an edge, so it must not be held from time 0.
  logic spi_cs_n = 0;
  initial begin
    wait (rst_n == 1'b0);
    #1.0;
    spi_cs_n = 1;
  end
  logic spi_mosi = 0;
  wire spi_miso;
  // test_mode starts high for 1 ns, ahead of the first reset. With a select
  // that never changes, Verilator merges each muxed clock into its pin clock
  // and was seen to miss a falling edge of hclk at the DDR outputs.
  logic test_mode = 1;
  initial #1 test_mode = 0;
  logic scan_en = 0;
  logic [3:0] scan_in = 0;
  wire [3:0] scan_out;

  isb_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .lrx_clk(lrx_clk),
    .lrx_data(lrx_data),
    .lrx_ctl(lrx_ctl),
    .hclk(hclk),
    .htx_clk(htx_clk),
    .htx_data(htx_data),
    .htx_mark(htx_mark),
    .hevt(hevt),
    .bc_clk(bc_clk),
    .bc_data(bc_data),
    .bc_ctl(bc_ctl),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam real LINK_PERIOD = 20.0;
  localparam real HOST_PERIOD = 20.0;
  localparam real SPI_HALF = 25.0;
  localparam real SPI_WRITE_SPAN = 1975.0;
  localparam real DELTA_UNIT = 1000.0 / 60.0;

  real core_period = 11.428;
  string test_name = "workload";
  isb_random rng = new(32'h2545_F491);
  isb_model model = new(11.428);
  bit checks_on = 0;
  realtime reset_release_time = 0;
  int tx_seq[16];

  // ---------------------------------------------------------------------
  // clocks, with odd phase offsets

  initial begin
    real period_arg;
    period_arg = 11.428;
    if ($value$plusargs("period_ns=%f", period_arg)) begin
      core_period = period_arg;
    end
    #1.37;
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  // lrx_clk_hold stops lrx_clk low at the end of its current period
  bit lrx_clk_hold = 0;

  initial begin
    #3.71;
    forever begin
      while (lrx_clk_hold) begin
        #(LINK_PERIOD);
      end
      lrx_clk = 1;
      #(LINK_PERIOD / 2.0);
      lrx_clk = 0;
      #(LINK_PERIOD / 2.0);
    end
  end

  initial begin
    #7.93;
    forever begin
      hclk = 1;
      #(HOST_PERIOD / 2.0);
      hclk = 0;
      #(HOST_PERIOD / 2.0);
    end
  end

  // ---------------------------------------------------------------------
  // common helpers

  function automatic int unsigned random32();
    return rng.next();
  endfunction

  function automatic int random_range(int low, int high);
    return rng.range(low, high);
  endfunction

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  task automatic finish_run();
    $display("test %s ends at %0.1f us", test_name, $realtime / 1000.0);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
    end
    $finish;
  endtask

  task automatic wait_ns(real span);
    #(span);
  endtask

  // ---------------------------------------------------------------------
  // link transmitter

  typedef struct {
    bit [1:0] code_low;
    bit [1:0] code_high;
    bit [31:0] data;
    realtime not_before;
    int tag;
    int ep;
  } link_entry_t;

  link_entry_t link_queue[$];
  bit link_garbage = 0;
  int link_skip_words = 0;
  int link_next_tag = 0;
  int link_starts = 0;
  int link_start_ep = -1;
  realtime tag_start_time[int];
  realtime tag_end_time[int];

  initial begin
    link_entry_t word;
    realtime t_edge;
    bit taken;
    forever begin
      @(posedge lrx_clk);
      t_edge = $realtime;
      #0.5;
      taken = 0;
      word.code_low = CODE_IDLE;
      word.code_high = CODE_IDLE;
      word.data = 0;
      word.tag = -1;
      word.ep = -1;
      if (link_garbage) begin
        word.code_low = CODE_PAYLOAD;
        word.code_high = CODE_PAYLOAD;
        word.data = random32();
      end else if (link_queue.size() > 0 && link_queue[0].not_before <= t_edge) begin
        word = link_queue.pop_front();
        taken = 1;
      end
      lrx_data = word.data[15:0];
      lrx_ctl = word.code_low;
      if (taken && word.code_low == CODE_START && word.code_high == CODE_START) begin
        link_starts++;
        link_start_ep = word.ep;
        tag_start_time[word.tag] = t_edge;
      end
      @(negedge lrx_clk);
      #0.5;
      lrx_data = word.data[31:16];
      lrx_ctl = word.code_high;
      if (rst_n && link_skip_words > 0) begin
        link_skip_words--;
      end else if (rst_n) begin
        model.link_word(word.code_low, word.code_high, word.data, $realtime);
      end
      if (taken && word.code_low == CODE_END) begin
        tag_end_time[word.tag] = t_edge + LINK_PERIOD;
      end
    end
  end

  function automatic void link_push(bit [1:0] code_low, bit [1:0] code_high, bit [31:0] data, int tag, int ep, realtime not_before);
    link_entry_t word;
    word.code_low = code_low;
    word.code_high = code_high;
    word.data = data;
    word.tag = tag;
    word.ep = ep;
    word.not_before = not_before;
    link_queue.push_back(word);
  endfunction

  function automatic void link_idle(int count);
    for (int i = 0; i < count; i++) begin
      link_push(CODE_IDLE, CODE_IDLE, 0, -1, -1, 0);
    end
  endfunction

  // Queues one frame. word_change adds (or with a negative value removes)
  // payload words after the CRC is formed, idles go between payload words,
  // a set end_code_high sends the end word with unequal halves, and padding
  // fills the unused bytes of the last word with non-zero values.
  function automatic int link_frame(int ep, int seq, int length, realtime not_before = 0, bit crc_error = 0,
                                    int word_change = 0, int idles = 0, bit [1:0] end_code_high = CODE_END,
                                    int header_length = -1, bit padding = 0);
    bit [7:0] bytes[$];
    bit [31:0] header;
    bit [31:0] crc;
    bit [31:0] word;
    int words;
    int tag;
    int idle_at[$];
    tag = link_next_tag++;
    words = (length + 3) / 4;
    for (int i = 0; i < 4 * words; i++) begin
      if (i < length) begin
        bytes.push_back(8'(random32()));
      end else begin
        bytes.push_back(padding ? 8'(random_range(1, 255)) : 8'd0);
      end
    end
    header = {4'd0, seq[11:0], ep[3:0], 1'b0, (header_length >= 0) ? header_length[10:0] : length[10:0]};
    crc = link_crc(header, bytes);
    if (crc_error) begin
      crc = crc ^ (32'd1 << random_range(0, 31));
    end
    for (int i = 0; i < idles; i++) begin
      idle_at.push_back(random_range(0, words));
    end
    link_push(CODE_START, CODE_START, header, tag, ep, not_before);
    for (int w = 0; w < words + word_change; w++) begin
      foreach (idle_at[i]) begin
        if (idle_at[i] == w) begin
          link_push(CODE_IDLE, CODE_IDLE, random32(), tag, ep, 0);
        end
      end
      if (w < words) begin
        word = {bytes[4 * w + 3], bytes[4 * w + 2], bytes[4 * w + 1], bytes[4 * w]};
      end else begin
        word = random32();
      end
      link_push(CODE_PAYLOAD, CODE_PAYLOAD, word, tag, ep, 0);
    end
    link_push(CODE_END, end_code_high, crc, tag, ep, 0);
    return tag;
  endfunction

  function automatic int link_frame_next(int ep, int length, realtime not_before = 0, bit padding = 0);
    int tag;
    tag = link_frame(ep, tx_seq[ep], length, not_before, 0, 0, 0, CODE_END, -1, padding);
    tx_seq[ep] = (tx_seq[ep] + 1) % 4096;
    return tag;
  endfunction

  task automatic wait_link_drained();
    while (link_queue.size() > 0) begin
      #100;
    end
    #1500;
  endtask

  // background frame stream
  bit stream_on = 0;
  int stream_eps[$];
  int stream_index = 0;
  int stream_length = 1024;
  int stream_left = -1;
  bit stream_hold[16];

  initial begin
    int ep;
    forever begin
      @(posedge lrx_clk);
      if (stream_on && stream_left != 0 && link_queue.size() < 40 && stream_eps.size() > 0) begin
        for (int i = 0; i < stream_eps.size(); i++) begin
          ep = stream_eps[stream_index % stream_eps.size()];
          stream_index++;
          if (!stream_hold[ep]) begin
            void'(link_frame_next(ep, stream_length));
            if (stream_left > 0) begin
              stream_left--;
            end
            break;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // host event transmitter

  localparam int EVENT_RAW = 0;
  localparam int EVENT_REQUEST = 1;
  localparam int EVENT_ITP = 2;

  typedef struct {
    int kind;
    bit [8:0] value;
    realtime not_before;
    int ep;
    int itp_count;
    realtime boundary;
  } event_entry_t;

  event_entry_t event_queue[$];
  realtime last_request_sample = 0;
  realtime last_itp_sample = 0;

  initial begin
    event_entry_t entry;
    event_entry_t follow;
    realtime t_edge;
    realtime t_sample;
    bit [8:0] value;
    int delta;
    bit [26:0] timestamp;
    forever begin
      @(posedge hclk);
      t_edge = $realtime;
      t_sample = t_edge + HOST_PERIOD;
      #(2.0 + 0.1 * random_range(0, 100));
      value = 0;
      if (event_queue.size() > 0 && event_queue[0].not_before <= t_sample) begin
        entry = event_queue.pop_front();
        case (entry.kind)
          EVENT_REQUEST: begin
            value = {1'b1, 4'b0001, entry.ep[3:0]};
            if (rst_n) begin
              model.host_request(entry.ep, t_sample);
            end
            last_request_sample = t_sample;
          end
          EVENT_ITP: begin
            delta = int'($floor((t_sample - entry.boundary) / DELTA_UNIT));
            if (delta < 0 || delta > 8191) begin
              fail($sformatf("bench: ITP delta %0d out of range", delta));
            end
            timestamp = {delta[12:0], entry.itp_count[13:0]};
            value = {1'b1, 5'b00100, timestamp[26:24]};
            follow.kind = EVENT_RAW;
            follow.not_before = 0;
            follow.value = {1'b0, timestamp[7:0]};
            event_queue.push_front(follow);
            follow.value = {1'b0, timestamp[15:8]};
            event_queue.push_front(follow);
            follow.value = {1'b0, timestamp[23:16]};
            event_queue.push_front(follow);
            model.itp(entry.itp_count, delta, t_sample, t_sample + 3.0 * HOST_PERIOD);
            last_itp_sample = t_sample;
          end
          default: value = entry.value;
        endcase
      end
      hevt = value;
    end
  end

  function automatic void request(int ep, realtime not_before = 0);
    event_entry_t entry;
    entry.kind = EVENT_REQUEST;
    entry.ep = ep;
    entry.value = 0;
    entry.not_before = not_before;
    entry.itp_count = 0;
    entry.boundary = 0;
    event_queue.push_back(entry);
  endfunction

  function automatic void event_raw(bit [8:0] value);
    event_entry_t entry;
    entry.kind = EVENT_RAW;
    entry.ep = 0;
    entry.value = value;
    entry.not_before = 0;
    entry.itp_count = 0;
    entry.boundary = 0;
    event_queue.push_back(entry);
  endfunction

  function automatic void itp_event(int itp_count, realtime boundary, realtime not_before);
    event_entry_t entry;
    entry.kind = EVENT_ITP;
    entry.ep = 0;
    entry.value = 0;
    entry.not_before = not_before;
    entry.itp_count = itp_count & 16'h3FFF;
    entry.boundary = boundary;
    event_queue.push_back(entry);
  endfunction

  // requests not yet answered
  function automatic int requests_waiting();
    int count;
    count = model.pending.size();
    foreach (event_queue[i]) begin
      if (event_queue[i].kind == EVENT_REQUEST) begin
        count++;
      end
    end
    return count;
  endfunction

  // The background host keeps one request waiting behind the response on the bus.
  bit host_stream_on = 0;
  int host_stream_eps[$];
  int host_stream_index = 0;

  initial begin
    int ep;
    forever begin
      @(posedge hclk);
      if (host_stream_on && rst_n && !model.host_in_reset && requests_waiting() == 0 && host_stream_eps.size() > 0) begin
        for (int i = 0; i < host_stream_eps.size(); i++) begin
          ep = host_stream_eps[host_stream_index % host_stream_eps.size()];
          host_stream_index++;
          if (model.ready_sure_now(ep, $realtime) >= model.ctx[ep].burst()) begin
            request(ep);
            break;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // host receiver

  bit rx_on = 0;
  bit rx_cut_allowed = 0;
  bit rx_gap_reported = 0;
  int rx_gap_cycles = 0;
  int rx_last_length = 1024;
  bit rx_in_frame = 0;
  bit rx_burst_open = 0;
  bit rx_mismatch = 0;
  isb_frame rx_frame;
  int rx_bytes = 0;
  int rx_frame_index = 0;
  int rx_frame_starts = 0;
  realtime rx_frame_start_time = 0;
  int rx_frame_ep = -1;
  realtime htx_rise_time = 0;
  realtime htx_fall_time = 0;
  realtime mark_seen_time = 0;
  realtime host_quiet_since = 0;
  bit [15:0] rise_data = 0;
  bit [3:0] rise_mark = 0;
  bit rise_seen = 0;
  longint payload_delivered = 0;
  int responses_granted = 0;
  int zero_length_seen = 0;
  int zero_length_ep = -1;
  bit rx_log_on = 0;
  realtime response_begin[$];
  realtime response_end[$];
  int response_bytes[$];
  realtime current_response_begin = 0;
  int current_response_bytes = 0;

  function automatic void rx_reset();
    rx_in_frame = 0;
    rx_burst_open = 0;
    rx_frame = null;
    rise_seen = 0;
  endfunction

  // Nothing reaches the host bus in host reset, so the frame that the reset
  // cut is settled when the reset is cleared, and every later cycle is checked.
  function automatic void rx_reset_end();
    if (rx_in_frame && rx_cut_allowed) begin
      model.frame_cut(rx_frame);
    end
    rx_in_frame = 0;
    rx_burst_open = 0;
    rx_cut_allowed = 0;
    rise_seen = 0;
  endfunction

  function automatic void rx_close_burst(realtime t);
    if (rx_burst_open && model.burst.size() == 0) begin
      rx_burst_open = 0;
      if (rx_log_on) begin
        response_begin.push_back(current_response_begin);
        response_end.push_back(t);
        response_bytes.push_back(current_response_bytes);
      end
    end
  endfunction

  function automatic void rx_cycle(bit [15:0] data_low, bit [3:0] mark_rise, bit [15:0] data_high, bit [3:0] mark_fall, realtime t);
    bit valid;
    bit first;
    bit last;
    bit zero;
    bit granted;
    bit [7:0] value;
    int count;
    valid = mark_fall[0];
    first = mark_fall[1];
    last = mark_fall[2];
    zero = mark_fall[3];

    // idle
    if (mark_fall == 4'b0000) begin
      if (!model.host_in_reset && t > host_quiet_since + 200.0 && (mark_rise != 0 || data_low != 0 || data_high != 0)) begin
        fail($sformatf("idle host cycle carries marker %h and data %h_%h", mark_rise, data_high, data_low));
      end
      if (rx_in_frame) begin
        if (rx_cut_allowed) begin
          model.frame_cut(rx_frame);
          rx_in_frame = 0;
          rx_burst_open = 0;
          rx_cut_allowed = 0;
        end else begin
          fail($sformatf("idle cycle inside frame %0d of endpoint %0d after %0d bytes", rx_frame.seq, rx_frame.ep, rx_bytes));
          model.frame_sent(rx_frame);
          rx_in_frame = 0;
          rx_close_burst(t);
        end
      end else if (rx_burst_open && model.burst.size() > 0 && !model.host_in_reset) begin
        rx_gap_cycles++;
        if (!rx_gap_reported && rx_last_length >= 32) begin
          fail("idle cycle between the frames of a burst");
          rx_gap_reported = 1;
        end
      end
      return;
    end

    // zero-length response
    if (mark_fall == 4'b1110) begin
      if (rx_in_frame || (rx_burst_open && model.burst.size() > 0)) begin
        fail("zero-length response inside a burst");
        rx_in_frame = 0;
      end
      void'(model.response_start(1, mark_rise, t));
      zero_length_seen++;
      zero_length_ep = mark_rise;
      return;
    end

    if (!valid || zero) begin
      fail($sformatf("invalid marker nibble %b", mark_fall));
      return;
    end

    if (first) begin
      if (rx_in_frame) begin
        if (rx_cut_allowed) begin
          model.frame_cut(rx_frame);
          rx_cut_allowed = 0;
        end else begin
          fail($sformatf("new frame before the last cycle of frame %0d of endpoint %0d", rx_frame.seq, rx_frame.ep));
          model.frame_sent(rx_frame);
        end
        rx_in_frame = 0;
      end
      if (!rx_burst_open || model.burst.size() == 0) begin
        rx_burst_open = 0;
        granted = model.response_start(0, last ? -1 : int'(mark_rise), t);
        if (!granted) begin
          return;
        end
        rx_burst_open = 1;
        rx_gap_reported = 0;
        rx_frame_index = 0;
        responses_granted++;
        current_response_begin = t - 15.0;
        current_response_bytes = 0;
      end else begin
        rx_frame_index++;
      end
      rx_frame = model.next_burst_frame();
      if (rx_frame == null) begin
        fail("frame with no burst granted");
        rx_burst_open = 0;
        return;
      end
      rx_in_frame = 1;
      rx_bytes = 0;
      rx_mismatch = 0;
      rx_frame_starts++;
      rx_frame_start_time = t - 15.0;
      rx_frame_ep = rx_frame.ep;
    end else if (!rx_in_frame) begin
      if (!model.host_in_reset && !rx_cut_allowed) begin
        fail("valid host cycle outside a frame");
      end
      return;
    end

    if (!last && mark_rise != rx_frame.ep[3:0]) begin
      fail($sformatf("frame of endpoint %0d shows endpoint %0d", rx_frame.ep, mark_rise));
    end
    count = last ? int'(mark_rise) : 4;
    if (count < 1 || count > 4) begin
      fail($sformatf("last cycle shows %0d valid bytes", count));
      count = 4;
    end
    for (int b = 0; b < count; b++) begin
      value = (b < 2) ? data_low[8 * b +: 8] : data_high[8 * (b - 2) +: 8];
      if (rx_bytes < rx_frame.length) begin
        if (value != rx_frame.data[rx_bytes] && !rx_mismatch) begin
          fail($sformatf("frame %0d of endpoint %0d byte %0d is %02h, expected %02h", rx_frame.seq, rx_frame.ep, rx_bytes,
                         value, rx_frame.data[rx_bytes]));
          rx_mismatch = 1;
        end
      end
      rx_bytes++;
    end
    if (last) begin
      if (rx_bytes != rx_frame.length) begin
        fail($sformatf("frame %0d of endpoint %0d has %0d bytes, expected %0d", rx_frame.seq, rx_frame.ep, rx_bytes, rx_frame.length));
      end
      model.frame_sent(rx_frame);
      rx_last_length = rx_frame.length;
      rx_cut_allowed = 0;
      payload_delivered += rx_frame.length;
      current_response_bytes += rx_frame.length;
      rx_in_frame = 0;
      rx_close_burst(t + 5.0);
    end else if (rx_bytes >= rx_frame.length) begin
      fail($sformatf("frame %0d of endpoint %0d runs past its %0d bytes", rx_frame.seq, rx_frame.ep, rx_frame.length));
    end
  endfunction

  initial begin
    forever begin
      @(posedge htx_clk);
      if (rx_on && !model.host_in_reset && htx_rise_time > host_quiet_since + 200.0) begin
        if ($realtime - htx_rise_time < HOST_PERIOD - 0.01 || $realtime - htx_rise_time > HOST_PERIOD + 0.01) begin
          fail($sformatf("htx_clk period %0.3f ns", $realtime - htx_rise_time));
        end
      end
      htx_rise_time = $realtime;
      #(HOST_PERIOD / 4.0);
      rise_data = htx_data;
      rise_mark = htx_mark;
      rise_seen = 1;
      if (htx_mark != 0) begin
        mark_seen_time = $realtime;
      end
    end
  end

  initial begin
    forever begin
      @(negedge htx_clk);
      htx_fall_time = $realtime;
      #(HOST_PERIOD / 4.0);
      if (htx_mark != 0) begin
        mark_seen_time = $realtime;
      end
      if (rx_on && rise_seen) begin
        rx_cycle(rise_data, rise_mark, htx_data, htx_mark, $realtime);
      end
      rise_seen = 0;
    end
  end

  // htx launch edges
  initial begin
    realtime t_change;
    realtime t_edge;
    forever begin
      @(htx_data or htx_mark);
      t_change = $realtime;
      #0.1;
      t_edge = (htx_rise_time > htx_fall_time) ? htx_rise_time : htx_fall_time;
      if (rx_on && !model.host_in_reset && t_change > host_quiet_since + 200.0 && t_change - t_edge > 0.8) begin
        fail($sformatf("htx output changed %0.3f ns after an htx_clk edge", t_change - t_edge));
      end
    end
  end

  // host outputs in host reset

  localparam real HOST_RESET_ENTRY = 300.0;

  bit host_held = 0;
  bit host_held_failed = 0;
  int host_reset_number = 0;
  int host_held_windows = 0;
  realtime host_reset_write_time = 0;
  realtime htx_change_time = 0;
  real host_quiet_delay_max = 0;
  event host_reset_written;

  // The outputs must be low from shortly after the write that sets the reset
  // until the write that clears it.
  initial begin
    int number;
    forever begin
      @(host_reset_written);
      number = host_reset_number;
      #(HOST_RESET_ENTRY);
      if (model.host_in_reset && host_reset_number == number) begin
        host_held = 1;
        host_held_failed = 0;
        host_held_windows++;
        if (htx_change_time - host_reset_write_time > host_quiet_delay_max) begin
          host_quiet_delay_max = htx_change_time - host_reset_write_time;
        end
      end
    end
  end

  initial begin
    forever begin
      @(htx_clk or htx_data or htx_mark or host_held);
      if (host_held && !host_held_failed && (htx_clk !== 1'b0 || htx_data !== 16'd0 || htx_mark !== 4'd0)) begin
        fail($sformatf("host outputs in host reset: htx_clk %b, htx_data %h, htx_mark %h, %0.1f ns after the CONTROL write",
                       htx_clk, htx_data, htx_mark, $realtime - host_reset_write_time));
        host_held_failed = 1;
      end
      if (!host_held) begin
        htx_change_time = $realtime;
      end
    end
  end

  // Outputs while rst_n is low, from 0.5 ns after it falls, and the host
  // outputs idle for 100 ns after it rises. rst_n puts the host domain in
  // reset at once, so no register may show its old value on either hclk edge.
  localparam real RESET_SETTLE = 0.5;
  localparam real RESET_QUIET = 100.0;

  bit reset_low_watch = 0;
  bit reset_quiet_watch = 0;
  bit reset_watch_failed = 0;

  initial begin
    forever begin
      @(negedge rst_n);
      reset_watch_failed = 0;
      reset_quiet_watch = 0;
      #(RESET_SETTLE);
      if (!rst_n) begin
        reset_low_watch = 1;
        reset_quiet_watch = 1;
      end
      wait (rst_n);
      reset_low_watch = 0;
      #(RESET_QUIET);
      if (rst_n) begin
        reset_quiet_watch = 0;
      end
    end
  end

  initial begin
    forever begin
      @(htx_clk or htx_data or htx_mark or bc_clk or reset_low_watch or reset_quiet_watch);
      if (reset_low_watch && !reset_watch_failed && (htx_clk !== 1'b0 || bc_clk !== 1'b0)) begin
        fail($sformatf("htx_clk %b and bc_clk %b while rst_n is low", htx_clk, bc_clk));
        reset_watch_failed = 1;
      end
      if (reset_quiet_watch && !reset_watch_failed && (htx_data !== 16'd0 || htx_mark !== 4'd0)) begin
        if (rst_n) begin
          fail($sformatf("host outputs not idle right after rst_n: htx_data %h, htx_mark %h", htx_data, htx_mark));
        end else begin
          fail($sformatf("host outputs not idle while rst_n is low: htx_data %h, htx_mark %h", htx_data, htx_mark));
        end
        reset_watch_failed = 1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // back channel

  bit bc_on = 0;
  int bc_nibbles = 0;
  int bc_value = 0;
  realtime bc_word_time = 0;
  realtime bc_rise_time = 0;
  realtime bc_fall_time = 0;
  int bc_words = 0;
  int bc_last_value = 0;
  realtime bc_last_time = 0;
  int bc_previous_value = 0;
  realtime bc_previous_time = 0;

  // host bus-interval grid
  bit grid_on = 0;
  realtime grid_start = 0;
  bit phase_check_on = 0;
  real phase_offsets[$];

  function automatic realtime grid_boundary(int k);
    return grid_start + k * HOST_INTERVAL_NS;
  endfunction

  function automatic int grid_interval(realtime t);
    return int'($floor((t - grid_start) / HOST_INTERVAL_NS));
  endfunction

  function automatic void bc_word_done(int value, realtime t);
    bit natural;
    realtime nearest;
    natural = model.bc_word(value, t);
    bc_words++;
    bc_previous_value = bc_last_value;
    bc_previous_time = bc_last_time;
    bc_last_value = value;
    bc_last_time = t;
    if (natural && phase_check_on) begin
      nearest = grid_boundary(int'($floor((t - grid_start) / HOST_INTERVAL_NS + 0.5)));
      phase_offsets.push_back((t - nearest) / core_period);
    end
  endfunction

  initial begin
    forever begin
      @(posedge bc_clk);
      if (bc_on && $realtime > reset_release_time + 200.0) begin
        if ($realtime - bc_rise_time > 2.0 * core_period + 0.01 || $realtime - bc_rise_time < 2.0 * core_period - 0.01) begin
          fail($sformatf("bc_clk period %0.3f ns", $realtime - bc_rise_time));
        end
      end
      bc_rise_time = $realtime;
      if (bc_on) begin
        if (bc_ctl) begin
          if (bc_nibbles != 0) begin
            fail($sformatf("bc_ctl high at nibble %0d of a back-channel word", bc_nibbles));
          end
          bc_nibbles = 1;
          bc_value = bc_data;
          bc_word_time = $realtime;
        end else if (bc_nibbles > 0) begin
          bc_value = bc_value | (int'(bc_data) << (4 * bc_nibbles));
          bc_nibbles++;
          if (bc_nibbles == 4) begin
            bc_nibbles = 0;
            bc_word_done(bc_value, bc_word_time);
          end
        end
      end
    end
  end

  initial begin
    forever begin
      @(negedge bc_clk);
      bc_fall_time = $realtime;
    end
  end

  initial begin
    realtime t_change;
    forever begin
      @(bc_data or bc_ctl);
      t_change = $realtime;
      #0.1;
      if (bc_on && t_change > reset_release_time + 200.0 && (t_change - bc_fall_time > 0.05 || bc_clk)) begin
        fail($sformatf("back channel changed away from a falling bc_clk edge (%0.3f ns after it)", t_change - bc_fall_time));
      end
    end
  end

  // scan_out in functional mode
  initial begin
    forever begin
      #497.3;
      if (checks_on && rst_n && scan_out !== 4'b0000) begin
        fail($sformatf("scan_out is %b in functional mode", scan_out));
      end
    end
  end

  // ---------------------------------------------------------------------
  // SPI master, mode 0 at 20 MHz

  realtime spi_first_rise = 0;
  realtime spi_last_rise = 0;
  realtime spi_command_rise = 0;
  realtime spi_dummy_rise = 0;

  // The interface gives no minimum high time of spi_cs_n. Between the reads
  // of spi_read_burst it stays high for one half period of sclk.
  localparam real SPI_CS_HIGH = 50.0;
  real spi_cs_high = SPI_CS_HIGH;

  // One process performs every transfer, so that its code is not repeated
  // at each caller.
  typedef struct {
    bit read;
    bit [6:0] address;
    bit [31:0] write_data;
    int stop_after;
    realtime start_at;
    bit [31:0] tail;
  } spi_job_t;

  spi_job_t spi_jobs[$];
  int spi_jobs_posted = 0;
  int spi_jobs_done = 0;
  event spi_posted;
  event spi_done;
  bit [31:0] spi_read_data[int];
  bit [31:0] spi_expected[int];
  bit [31:0] spi_mask[int];

  initial begin
    spi_job_t job;
    bit [47:0] shift_out;
    bit [31:0] read_data;
    bit [31:0] expected;
    bit [31:0] mask;
    int total;
    int count;
    bit sample;
    forever begin
      while (spi_jobs.size() == 0) begin
        @(spi_posted);
      end
      job = spi_jobs.pop_front();
      if (job.start_at > $realtime) begin
        #(job.start_at - $realtime);
      end
      total = job.read ? 48 : 40;
      count = (job.stop_after > 0) ? job.stop_after : total;
      shift_out = job.read ? {1'b1, job.address, 40'd0} : {1'b0, job.address, job.write_data, 8'd0};
      read_data = 0;
      expected = 0;
      mask = 0;
      if (checks_on && spi_miso !== 1'b0) begin
        fail("spi_miso is not 0 while spi_cs_n is high");
      end
      spi_cs_n = 0;
      spi_mosi = shift_out[47];
      #(SPI_HALF);
      for (int i = 1; i <= count; i++) begin
        sample = spi_miso;
        if (job.read && i > 16 && i <= 48) begin
          read_data = {read_data[30:0], sample};
        end else if (checks_on && sample !== 1'b0) begin
          fail($sformatf("spi_miso is not 0 at bit %0d of a %s of %0d clocks", i, job.read ? "read" : "write", count));
        end
        spi_sclk = 1;
        if (i == 1) begin
          spi_first_rise = $realtime;
        end
        if (i == 8) begin
          spi_command_rise = $realtime;
        end
        if (i == 16) begin
          spi_dummy_rise = $realtime;
        end
        if (job.read && i == 12 && count >= total) begin
          expected = model.reg_read(job.address, mask);
        end
        if (!job.read && i == total) begin
          if (job.address == REG_CONTROL && job.write_data[1] && !model.host_in_reset) begin
            host_reset_number++;
            host_reset_write_time = $realtime;
            host_quiet_since = $realtime;
            rx_cut_allowed = 1;
            ->host_reset_written;
          end
          if (job.address == REG_CONTROL && !job.write_data[1] && model.host_in_reset) begin
            host_held = 0;
            rx_reset_end();
          end
          model.reg_write(job.address, job.write_data);
        end
        if (i == count) begin
          spi_last_rise = $realtime;
        end
        #(SPI_HALF);
        spi_sclk = 0;
        if (i < count) begin
          spi_mosi = (i < 48) ? shift_out[47 - i] : ((i >= 64 && i < 96) ? job.tail[95 - i] : 1'b0);
          #(SPI_HALF);
        end
      end

      // earliest legal spi_cs_n rise
      #0.001;
      spi_cs_n = 1;
      spi_mosi = 0;
      #20.0;
      if (checks_on && spi_miso !== 1'b0) begin
        fail("spi_miso is not 0 after spi_cs_n rose");
      end
      spi_read_data[spi_jobs_done + 1] = read_data;
      spi_expected[spi_jobs_done + 1] = expected;
      spi_mask[spi_jobs_done + 1] = mask;
      spi_jobs_done++;
      ->spi_done;
      #(spi_cs_high - 20.0);
    end
  end

  task automatic spi_transfer(input bit read, input bit [6:0] address, input bit [31:0] write_data,
                              output bit [31:0] read_data, output bit [31:0] expected, output bit [31:0] mask,
                              input int stop_after = 0, input realtime start_at = 0, input bit [31:0] tail = 0);
    spi_job_t job;
    int ticket;
    job.read = read;
    job.address = address;
    job.write_data = write_data;
    job.stop_after = stop_after;
    job.start_at = start_at;
    job.tail = tail;
    spi_jobs.push_back(job);
    spi_jobs_posted++;
    ticket = spi_jobs_posted;
    ->spi_posted;
    while (spi_jobs_done < ticket) begin
      @(spi_done);
    end
    read_data = spi_read_data[ticket];
    expected = spi_expected[ticket];
    mask = spi_mask[ticket];
    spi_read_data.delete(ticket);
    spi_expected.delete(ticket);
    spi_mask.delete(ticket);
  endtask

  task automatic reg_write(bit [6:0] address, bit [31:0] data, realtime start_at = 0);
    bit [31:0] read_data;
    bit [31:0] expected;
    bit [31:0] mask;
    spi_transfer(0, address, data, read_data, expected, mask, 0, start_at);
  endtask

  task automatic reg_read(bit [6:0] address, output bit [31:0] value);
    bit [31:0] expected;
    bit [31:0] mask;
    spi_transfer(1, address, 0, value, expected, mask);
  endtask

  task automatic reg_check(bit [6:0] address, string what);
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] mask;
    spi_transfer(1, address, 0, value, expected, mask);
    if (((value ^ expected) & mask) != 0) begin
      fail($sformatf("%s (%02hh) reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
    end
  endtask

  task automatic reg_expect(bit [6:0] address, bit [31:0] want, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== want) begin
      fail($sformatf("%s (%02hh) reads %08h, expected %08h", what, address, value, want));
    end
  endtask

  task automatic check_counters(string when);
    reg_check(REG_CRC_ERRORS, {"CRC_ERRORS ", when});
    reg_check(REG_FRAME_ERRORS, {"FRAME_ERRORS ", when});
    reg_check(REG_SEQ_GAPS, {"SEQ_GAPS ", when});
    reg_check(REG_OVERFLOW_DROPS, {"OVERFLOW_DROPS ", when});
    reg_check(REG_CUT_FRAMES, {"CUT_FRAMES ", when});
    reg_check(REG_ZERO_RESPONSES, {"ZERO_RESPONSES ", when});
    reg_check(REG_REQUEST_DROPS, {"REQUEST_DROPS ", when});
    reg_check(REG_ITP_MISSED, {"ITP_MISSED ", when});
  endtask

  task automatic check_contexts(string when);
    for (int e = 0; e < NUM_EP; e++) begin
      reg_check(REG_CTX_STATUS + 7'(4 * e), $sformatf("CTX_STATUS(%0d) %s", e, when));
    end
  endtask

  task automatic buffer_check(int address, int count, string what);
    reg_write(REG_BUF_ADDR, address);
    for (int i = 0; i < count; i++) begin
      reg_check(REG_BUF_DATA_LO, $sformatf("%s word %0d low", what, i));
      reg_check(REG_BUF_DATA_HI, $sformatf("%s word %0d high", what, i));
    end
  endtask

  // Polls CTX_BUSY until the context is applied, then applies it in the model.
  task automatic wait_context_applied(int e);
    bit [31:0] value;
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_CTX_BUSY, value);
      if (!value[e]) begin
        model.ctx_apply(e);
        return;
      end
    end
    fail($sformatf("CTX_BUSY bit %0d stays set", e));
    model.ctx_apply(e);
  endtask

  task automatic context_setup(int e, int base, int size, int interval_log2, int burst, int low = 0, int high = 16'h3FFF);
    reg_write(REG_CTX_SCHED + 7'(4 * e), {20'd0, burst[3:0], 4'd0, interval_log2[3:0]});
    reg_write(REG_CTX_WINDOW + 7'(4 * e), {2'd0, high[13:0], 2'd0, low[13:0]});
    reg_write(REG_CTX_BASE + 7'(4 * e), {2'd0, size[13:0], 2'd0, base[13:0]});
    wait_context_applied(e);
  endtask

  task automatic set_burst(int e, int burst, int interval_log2 = 0);
    reg_write(REG_CTX_SCHED + 7'(4 * e), {20'd0, burst[3:0], 4'd0, interval_log2[3:0]});
  endtask

  // ---------------------------------------------------------------------
  // register map with its reset values and fields

  localparam int MAP_NONE = 0;
  localparam int MAP_FIXED = 1;
  localparam int MAP_STATUS = 2;
  localparam int MAP_TIMER = 3;
  localparam int MAP_COUNTER = 4;
  localparam int MAP_FLAGS = 5;
  localparam int MAP_FIELDS = 6;
  localparam int MAP_BUFFER = 7;

  // For MAP_FIELDS the mask holds the writable bits, otherwise the bits that
  // may read 1. Every other bit must read 0.
  typedef struct {
    string name;
    int kind;
    bit [31:0] reset_value;
    bit [31:0] mask;
  } map_entry_t;

  map_entry_t reg_map[128];
  bit [31:0] map_value[128];
  bit [31:0] map_override[int];

  function automatic void map_entry(bit [6:0] address, string name, int kind, bit [31:0] reset_value, bit [31:0] mask);
    reg_map[address].name = name;
    reg_map[address].kind = kind;
    reg_map[address].reset_value = reset_value;
    reg_map[address].mask = mask;
  endfunction

  function automatic void map_build();
    bit [31:0] ep_bits;
    ep_bits = (32'd1 << NUM_EP) - 1;
    for (int a = 0; a < 128; a++) begin
      map_entry(7'(a), "unlisted address", MAP_NONE, 0, 0);
    end
    map_entry(REG_ID, "ID", MAP_FIXED, {16'h15B0, 8'd0, 8'(NUM_EP)}, 32'hFFFF_00FF);
    map_entry(REG_CONTROL, "CONTROL", MAP_FIELDS, 0, 32'h0000_0003);
    map_entry(REG_STATUS, "STATUS", MAP_STATUS, 0, 32'h0000_0007);
    map_entry(REG_CTX_BUSY, "CTX_BUSY", MAP_STATUS, 0, ep_bits);
    map_entry(REG_TIMER, "TIMER", MAP_TIMER, 0, 32'h3FFF_FFFF);
    map_entry(REG_ITP_MISSED, "ITP_MISSED", MAP_COUNTER, 0, 32'h0000_FFFF);
    map_entry(REG_CRC_ERRORS, "CRC_ERRORS", MAP_COUNTER, 0, 32'h0000_FFFF);
    map_entry(REG_FRAME_ERRORS, "FRAME_ERRORS", MAP_COUNTER, 0, 32'h0000_FFFF);
    map_entry(REG_SEQ_GAPS, "SEQ_GAPS", MAP_COUNTER, 0, 32'h0000_FFFF);
    map_entry(REG_OVERFLOW_DROPS, "OVERFLOW_DROPS", MAP_COUNTER, 0, 32'h0000_FFFF);
    map_entry(REG_CUT_FRAMES, "CUT_FRAMES", MAP_COUNTER, 0, 32'h0000_FFFF);
    map_entry(REG_ZERO_RESPONSES, "ZERO_RESPONSES", MAP_COUNTER, 0, 32'h0000_FFFF);
    map_entry(REG_REQUEST_DROPS, "REQUEST_DROPS", MAP_COUNTER, 0, 32'h0000_FFFF);
    map_entry(REG_BUF_ADDR, "BUF_ADDR", MAP_FIELDS, 0, 32'h0000_3FFF);
    map_entry(REG_BUF_DATA_LO, "BUF_DATA_LO", MAP_BUFFER, 0, 32'hFFFF_FFFF);
    map_entry(REG_BUF_DATA_HI, "BUF_DATA_HI", MAP_BUFFER, 0, 32'hFFFF_FFFF);
    map_entry(REG_JITTER_FLAGS, "JITTER_FLAGS", MAP_FLAGS, 0, ep_bits);
    for (int e = 0; e < NUM_EP; e++) begin
      map_entry(REG_CTX_BASE + 7'(4 * e), $sformatf("CTX_BASE(%0d)", e), MAP_FIELDS, 0, 32'h3FFF_3FFF);
      map_entry(REG_CTX_SCHED + 7'(4 * e), $sformatf("CTX_SCHED(%0d)", e), MAP_FIELDS, 0, 32'h0000_0F0F);
      map_entry(REG_CTX_WINDOW + 7'(4 * e), $sformatf("CTX_WINDOW(%0d)", e), MAP_FIELDS, 0, 32'h3FFF_3FFF);
      map_entry(REG_CTX_STATUS + 7'(4 * e), $sformatf("CTX_STATUS(%0d)", e), MAP_STATUS, 0, 32'h3FFF_3FFF);
    end
    for (int a = REG_CTX_BASE + 4 * NUM_EP; a < 128; a++) begin
      reg_map[a].name = $sformatf("register %0d of absent context %0d", a % 4, (a - REG_CTX_BASE) / 4);
    end
    foreach (map_value[a]) begin
      map_value[a] = reg_map[a].reset_value;
    end
  endfunction

  // The timer runs free from the release of the core reset until an ITP is
  // taken, so its count and phase give the core cycles since rst_n rose. The
  // value is taken about 5 cycles after rising sclk edge 8 of the read, and
  // the timer starts 2 cycles after rst_n.
  localparam real TIMER_LEAD_LOW = 0.0;
  localparam real TIMER_LEAD_HIGH = 6.0;

  task automatic timer_check(bit [31:0] value, string what);
    int count;
    int phase;
    real total;
    real elapsed;
    count = value[15:0];
    phase = value[29:16];
    total = real'(count / 2) * (INTERVAL_EVEN + INTERVAL_ODD) + ((count % 2 == 1) ? INTERVAL_EVEN : 0) + phase;
    elapsed = (spi_command_rise - reset_release_time) / core_period;
    if (value[31:30] != 0 || total - elapsed < TIMER_LEAD_LOW || total - elapsed > TIMER_LEAD_HIGH) begin
      fail($sformatf("TIMER %s reads %08h (%0.0f core cycles), expected %0.1f to %0.1f cycles since rst_n", what, value,
                     total, elapsed + TIMER_LEAD_LOW, elapsed + TIMER_LEAD_HIGH));
    end
  endtask

  task automatic timer_kept(string what);
    bit [31:0] value;
    reg_read(REG_TIMER, value);
    timer_check(value, what);
  endtask

  // Reads one address and compares it with map_value, or for JITTER_FLAGS
  // with the model, whose flags follow the bus-interval boundaries.
  task automatic map_check(bit [6:0] address, string what);
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] mask;
    spi_transfer(1, address, 0, value, expected, mask);
    if ((value & ~reg_map[address].mask) != 0) begin
      fail($sformatf("%s (%02hh) %s reads %08h, reserved bits set", reg_map[address].name, address, what, value));
    end
    case (reg_map[address].kind)
      MAP_TIMER: timer_check(value, what);
      MAP_FLAGS: begin
        if (((value ^ expected) & mask) != 0) begin
          fail($sformatf("%s (%02hh) %s reads %08h, expected %08h", reg_map[address].name, address, what, value, expected));
        end
      end
      default: begin
        if (value !== map_value[address]) begin
          fail($sformatf("%s (%02hh) %s reads %08h, expected %08h", reg_map[address].name, address, what, value,
                         map_value[address]));
        end
      end
    endcase
    if (address == REG_BUF_DATA_HI) begin
      map_value[REG_BUF_ADDR] = (map_value[REG_BUF_ADDR] + 1) & 32'h3FFF;
    end
  endtask

  // Every address but BUF_DATA_LO, whose read returns a buffer word.
  task automatic map_check_all(string what);
    for (int a = 0; a < 128; a++) begin
      if (a != REG_BUF_DATA_LO) begin
        map_check(7'(a), what);
      end
    end
  endtask

  // map_override holds the registers that the test has already changed.
  task automatic map_reset_check(string what);
    foreach (map_value[a]) begin
      map_value[a] = map_override.exists(a) ? map_override[a] : reg_map[a].reset_value;
    end
    map_check_all(what);
  endtask

  task automatic map_write(bit [6:0] address, bit [31:0] data);
    reg_write(address, data);
    if (reg_map[address].kind == MAP_FIELDS) begin
      map_value[address] = data & reg_map[address].mask;
    end
  endtask

  // A BUF_DATA_HI write with no BUF_DATA_LO write since reset stores its
  // low half from the holding register, which starts at 0.
  task automatic holding_reset_check(int address, string what);
    bit [31:0] high;
    bit [31:0] value;
    high = random32() | 32'h8000_0001;
    reg_write(REG_BUF_ADDR, address);
    reg_write(REG_BUF_DATA_HI, high);
    reg_write(REG_BUF_ADDR, address);
    reg_read(REG_BUF_DATA_LO, value);
    if (value !== 0) begin
      fail($sformatf("buffer word from BUF_DATA_HI alone %s has low half %08h, expected 0", what, value));
    end
    reg_read(REG_BUF_DATA_HI, value);
    if (value !== high) begin
      fail($sformatf("buffer word from BUF_DATA_HI alone %s has high half %08h, expected %08h", what, value, high));
    end
    map_value[REG_BUF_ADDR] = (address + 1) & 32'h3FFF;
    map_value[REG_BUF_DATA_HI] = high;
  endtask

  function automatic bit map_plain_field(int address);
    return reg_map[address].kind == MAP_FIELDS && address != REG_CONTROL;
  endfunction

  task automatic contexts_applied();
    for (int e = 0; e < NUM_EP; e++) begin
      wait_context_applied(e);
    end
  endtask

  // Every field with a value of its own, then all ones and back to reset.
  // Writes of all ones to the other addresses must change nothing but clear
  // the counters and flags.
  task automatic map_field_check();
    bit [31:0] value;
    int e;
    for (int a = 0; a < 128; a++) begin
      if (map_plain_field(a)) begin
        value = random32();
        if (a >= REG_CTX_BASE && a % 4 == 0) begin
          e = (a - REG_CTX_BASE) / 4;
          value = {2'(random_range(0, 3)), 14'(random_range(1, 2047)), 2'(random_range(0, 3)), 14'(2048 * e)};
        end
        map_write(7'(a), value);
        if (a >= REG_CTX_BASE && a % 4 == 0) begin
          map_check(7'(a), "right after its write");
        end
      end
    end
    for (int a = 0; a < 128; a++) begin
      if (reg_map[a].kind != MAP_FIELDS && reg_map[a].kind != MAP_BUFFER) begin
        reg_write(7'(a), 32'hFFFF_FFFF);
      end
    end
    contexts_applied();
    map_check_all("with every field written");
    spi_read_burst("with every context set");

    for (int a = 0; a < 128; a++) begin
      if (map_plain_field(a)) begin
        map_write(7'(a), 32'hFFFF_FFFF);
      end
    end
    contexts_applied();
    for (int a = 0; a < 128; a++) begin
      if (map_plain_field(a)) begin
        map_check(7'(a), "written with all ones");
      end
    end
    for (int a = 0; a < 128; a++) begin
      if (map_plain_field(a)) begin
        map_write(7'(a), reg_map[a].reset_value);
      end
    end
    contexts_applied();
    for (int a = 0; a < 128; a++) begin
      if (map_plain_field(a)) begin
        map_check(7'(a), "back at its reset value");
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // host helpers

  function automatic bit requests_queued();
    foreach (event_queue[i]) begin
      if (event_queue[i].kind == EVENT_REQUEST) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Requests beyond the bound that are still unanswered once the bus has
  // been quiet for 4 us were dropped.
  task automatic wait_host_idle(real limit = 400000.0);
    realtime t_start;
    t_start = $realtime;
    forever begin
      #100;
      if (requests_waiting() == 0 && model.burst.size() == 0 && !rx_in_frame) begin
        break;
      end
      if (!requests_queued() && model.burst.size() == 0 && !rx_in_frame && model.drops_unsettled()
          && $realtime - mark_seen_time > 4000.0 && $realtime - last_request_sample > 4000.0) begin
        model.settle_requests();
        break;
      end
      if ($realtime - t_start > limit) begin
        fail("host responses did not complete");
        break;
      end
    end
    #300;
  endtask

  task automatic wait_response(int zero_before, int granted_before, real limit = 200000.0);
    realtime t_start;
    t_start = $realtime;
    while (zero_length_seen == zero_before && responses_granted == granted_before) begin
      #50;
      if ($realtime - t_start > limit) begin
        fail("no response to a request");
        break;
      end
    end
  endtask

  // Requests one endpoint until its ring holds no frame.
  task automatic drain(int ep);
    realtime t_start;
    t_start = $realtime;
    while (model.ctx[ep].frames.size() > 0) begin
      if (model.ready_sure_now(ep, $realtime) >= model.ctx[ep].burst()) begin
        request(ep);
        wait_host_idle();
      end else begin
        #1000;
      end
      if ($realtime - t_start > 600000.0) begin
        fail($sformatf("endpoint %0d does not drain", ep));
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // reset

  task automatic chip_reset(real low_time = 300.0);
    checks_on = 0;
    rx_on = 0;
    bc_on = 0;
    grid_on = 0;
    phase_check_on = 0;
    stream_on = 0;
    host_stream_on = 0;
    link_garbage = 0;
    link_queue.delete();
    event_queue.delete();
    host_held = 0;
    host_reset_number++;
    rst_n = 0;
    #(low_time + 0.37);
    rst_n = 1;
    reset_release_time = $realtime;
    host_quiet_since = $realtime;
    model.reset_all();
    model.forget_buffer();
    foreach (tx_seq[i]) begin
      tx_seq[i] = 0;
    end
    rx_reset();
    bc_nibbles = 0;
    checks_on = 1;
    rx_on = 1;
    bc_on = 1;
  endtask

  // ---------------------------------------------------------------------
  // tests

  // common waits

  task automatic wait_link_start(int ep = -1);
    int seen;
    realtime t_start;
    t_start = $realtime;
    forever begin
      seen = link_starts;
      while (link_starts == seen) begin
        #20;
        if ($realtime - t_start > 200000.0) begin
          fail("bench: no frame start on the link");
          return;
        end
      end
      if (ep < 0 || link_start_ep == ep) begin
        return;
      end
    end
  endtask

  // Waits for the first frame of a granted burst on the host bus.
  task automatic wait_burst_start(int ep = -1);
    int seen;
    realtime t_start;
    t_start = $realtime;
    forever begin
      seen = rx_frame_starts;
      while (rx_frame_starts == seen) begin
        #20;
        if ($realtime - t_start > 200000.0) begin
          fail("bench: no burst starts on the host bus");
          return;
        end
      end
      if (rx_frame_index == 0 && (ep < 0 || rx_frame_ep == ep)) begin
        return;
      end
    end
  endtask

  task automatic wait_ready(int ep, int frames, real limit = 400000.0);
    realtime t_start;
    t_start = $realtime;
    while (model.ready_sure_now(ep, $realtime) < frames) begin
      #500;
      if ($realtime - t_start > limit) begin
        fail($sformatf("bench: endpoint %0d never held %0d frames", ep, frames));
        return;
      end
    end
  endtask

  function automatic bit any_ready(int eps[$]);
    foreach (eps[i]) begin
      if (model.ready_sure_now(eps[i], $realtime) >= model.ctx[eps[i]].burst()) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Stops the stream, then delivers every frame with bursts of one.
  task automatic finish_traffic(int eps[$]);
    realtime t_start;
    stream_on = 0;
    wait_link_drained();
    t_start = $realtime;
    while (any_ready(eps) && $realtime - t_start < 400000.0) begin
      #2000;
    end
    host_stream_on = 0;
    wait_host_idle();
    foreach (eps[i]) begin
      set_burst(eps[i], 1);
    end
    foreach (eps[i]) begin
      drain(eps[i]);
      if (model.ctx[eps[i]].frames.size() > 0) begin
        fail($sformatf("frames left in ring %0d", eps[i]));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // workload: link write and host read at full rate together

  bit monitor_on = 0;

  task automatic register_traffic(int eps[$]);
    bit [31:0] value;
    isb_frame newest;
    int e;
    while (monitor_on) begin
      e = eps[random_range(0, eps.size() - 1)];
      reg_read(REG_CTX_STATUS + 7'(4 * e), value);
      reg_read(REG_TIMER, value);
      if (model.ctx[e].frames.size() > 0) begin
        newest = model.ctx[e].frames[model.ctx[e].frames.size() - 1];
        buffer_check(newest.position, 2, $sformatf("frame %0d of endpoint %0d", newest.seq, e));
      end
      #(1000.0 * random_range(3, 8));
    end
  endtask

  task automatic test_workload();
    int eps[$];
    int link_frames;
    int measured;
    int first_tag;
    int last_tag;
    realtime link_span;
    realtime host_span;
    longint host_bytes;
    real link_rate;
    real host_rate;
    eps = '{1, 4, 5};
    link_frames = 39;
    measured = 6;
    context_setup(1, 0, 4000, 0, 4);
    context_setup(4, 4096, 4000, 0, 4);
    context_setup(5, 8192, 4000, 0, 4);

    // link at full rate
    first_tag = link_next_tag;
    stream_eps = eps;
    stream_length = 1024;
    stream_left = link_frames;
    stream_on = 1;

    // host starts on prefilled rings
    foreach (eps[i]) begin
      wait_ready(eps[i], 5);
    end
    rx_log_on = 1;
    host_stream_eps = eps;
    host_stream_on = 1;
    monitor_on = 1;
    fork
      register_traffic(eps);
    join_none
    while (response_end.size() < measured || stream_left != 0 || link_queue.size() > 0) begin
      #1000;
      if ($realtime > 1.2e6) begin
        fail("workload does not finish");
        break;
      end
    end
    monitor_on = 0;
    while (spi_jobs_done != spi_jobs_posted) begin
      @(spi_done);
    end
    finish_traffic(eps);

    // figures
    last_tag = first_tag + link_frames - 1;
    if (!tag_start_time.exists(first_tag) || !tag_end_time.exists(last_tag) || response_end.size() < measured) begin
      fail("bench: throughput window incomplete");
    end else begin
      link_span = tag_end_time[last_tag] - tag_start_time[first_tag];
      link_rate = 1000.0 * real'(payload_delivered) / link_span;
      host_bytes = 0;
      for (int i = 0; i < measured; i++) begin
        host_bytes += response_bytes[i];
      end
      host_span = response_end[measured - 1] - response_begin[0];
      host_rate = 1000.0 * real'(host_bytes) / host_span;
      $display("FIGURE link_payload_mbps %0.2f", link_rate);
      $display("FIGURE host_read_mbps %0.2f", host_rate);
      $display("link: %0d payload bytes delivered of %0d frames sent in %0.1f ns", payload_delivered, link_frames, link_span);
      $display("host: %0d bytes in %0d bursts in %0.1f ns", host_bytes, measured, host_span);
      if (link_rate < 195.0) begin
        fail($sformatf("link payload %0.2f MB/s is below 195", link_rate));
      end
      if (host_rate < 196.6) begin
        fail($sformatf("host read %0.2f MB/s is below 196.6", host_rate));
      end
    end
    check_counters("after the workload");
    check_contexts("after the workload");
    reg_check(REG_JITTER_FLAGS, "JITTER_FLAGS after the workload");
  endtask

  // ---------------------------------------------------------------------
  // resets: each domain alone in mid-traffic, and the first access after it

  int htx_rises = 0;

  initial begin
    forever begin
      @(posedge htx_clk);
      htx_rises++;
    end
  end

  // The link reset ends while lrx_clk is stopped, and a 64-byte frame for
  // context 0 follows lead_idles idle words as the clock starts again. The lrx
  // side leaves reset at the second rising edge, so a word launched at the
  // first edge was launched in reset and is ignored. A frame that starts there
  // leaves stray words and one FRAME_ERRORS count, and one that starts at the
  // second edge is stored.
  task automatic link_restart_case(int lead_idles);
    int tag;
    int errors_before;
    reg_write(REG_CONTROL, 1);
    lrx_clk_hold = 1;
    reg_write(REG_CONTROL, 0);
    #300;
    errors_before = model.frame_errors;
    link_idle(lead_idles);
    tag = link_frame_next(0, 64);
    link_skip_words = 1;
    lrx_clk_hold = 0;
    while (!tag_end_time.exists(tag)) begin
      #20;
    end
    #(COMMIT_MAX_NS);
    if (model.frame_errors != errors_before + ((lead_idles == 0) ? 1 : 0)) begin
      fail("bench: link restart case left an unexpected frame error count");
    end
    check_counters($sformatf("after a frame %0d words into a link clock restart", lead_idles));
  endtask

  task automatic test_resets();
    int rises;
    int cut_before;
    int windows_before;
    int tag;
    int ep;
    int zero_before;
    int granted_before;
    realtime release_time;
    realtime land;
    bit [31:0] value;
    context_setup(0, 0, 3000, 0, 1);
    context_setup(3, 4096, 3000, 0, 2);
    stream_eps = '{0, 3};
    stream_length = 1024;
    stream_left = -1;
    stream_on = 1;
    host_stream_eps = '{0, 3};
    host_stream_on = 1;
    #20000;

    // link reset mid-frame
    wait_link_start();
    #600;
    cut_before = model.cut_frames;
    reg_write(REG_CONTROL, 1);
    if (model.cut_frames != cut_before + 1) begin
      fail("bench: the link reset fell outside a frame");
    end
    stream_on = 0;
    link_queue.delete();
    link_garbage = 1;
    reg_check(REG_STATUS, "STATUS in link reset");
    link_garbage = 0;

    // a whole frame in link reset, ignored
    tag = link_frame_next(0, 64);
    while (!tag_end_time.exists(tag)) begin
      #20;
    end
    #500;
    check_counters("in link reset");
    timer_kept("in link reset");
    reg_check(REG_CTX_BASE, "CTX_BASE(0) in link reset");
    reg_check(REG_CTX_SCHED + 12, "CTX_SCHED(3) in link reset");

    // The first frame after the reset jumps its sequence number, which
    // must not count as a gap. The SPI read starts as the frame does.
    reg_write(REG_CONTROL, 0);
    release_time = spi_last_rise;
    tx_seq[0] = (tx_seq[0] + 100) % 4096;
    tag = link_frame_next(0, 1024, release_time + 200.0);
    stream_on = 1;
    reg_check(REG_STATUS, "STATUS right after the link reset");
    if (spi_first_rise - release_time > 200.0) begin
      fail("bench: first SPI transfer after the link reset is late");
    end
    while (!tag_start_time.exists(tag)) begin
      #20;
    end
    if (tag_start_time[tag] - (release_time + 200.0) > LINK_PERIOD) begin
      fail("bench: first frame after the link reset is late");
    end
    while (!tag_end_time.exists(tag)) begin
      #20;
    end
    #(COMMIT_MAX_NS);
    check_counters("after the first frame after the link reset");
    #15000;
    if (model.ctx[0].frames.size() == 0 && model.frames_sent == 0) begin
      fail("bench: no traffic");
    end

    // link reset released with lrx_clk stopped
    stream_on = 0;
    wait_link_drained();
    link_restart_case(0);
    link_restart_case(1);
    stream_on = 1;
    #5000;

    // host reset mid-burst
    wait_burst_start(3);
    land = rx_frame_start_time + 256 * HOST_PERIOD + random_range(30, 90) * HOST_PERIOD;
    host_stream_on = 0;
    cut_before = model.cut_frames;
    windows_before = host_held_windows;
    reg_write(REG_CONTROL, 2, land - SPI_WRITE_SPAN);
    if (spi_last_rise - mark_seen_time > 50.0) begin
      fail("bench: the host reset fell outside a frame");
    end
    // A request and an ITP in host reset are ignored, so the timer still
    // runs free.
    request(0, spi_last_rise + 400.0);
    itp_event(16'h0155, spi_last_rise - 40000.0, spi_last_rise + 400.0);
    reg_check(REG_STATUS, "STATUS in host reset");
    timer_kept("in host reset");
    reg_check(REG_CTX_BASE + 12, "CTX_BASE(3) in host reset");
    reg_check(REG_CTX_SCHED + 12, "CTX_SCHED(3) in host reset");
    reg_write(REG_CONTROL, 0);
    release_time = spi_last_rise;
    zero_before = zero_length_seen;
    granted_before = responses_granted;
    ep = (model.ready_sure_now(3, $realtime) >= 2) ? 3 : 0;
    request(ep, release_time + 200.0);
    reg_check(REG_STATUS, "STATUS right after the host reset");
    wait_response(zero_before, granted_before);
    if (last_request_sample - (release_time + 200.0) > HOST_PERIOD) begin
      fail("bench: first request after the host reset is late");
    end
    if (model.cut_frames != cut_before + 1) begin
      fail("the host reset cut no frame on the host bus");
    end
    if (host_held_windows != windows_before + 1) begin
      fail("bench: host outputs not checked in the host reset");
    end
    check_counters("after the host reset");
    timer_kept("after the host reset");
    host_stream_on = 1;
    #15000;

    // context reset mid-frame
    host_stream_on = 0;
    wait_host_idle();
    wait_link_start(3);
    #400;
    stream_hold[3] = 1;
    reg_write(REG_CTX_BASE + 12, {2'd0, 14'd3000, 2'd0, 14'd4096});
    reg_read(REG_CTX_BUSY, value);
    if (!value[3]) begin
      fail("CTX_BUSY bit 3 is clear while a frame of context 3 is open");
    end
    wait_context_applied(3);
    reg_check(REG_CTX_STATUS + 12, "CTX_STATUS(3) after its reset");
    stream_hold[3] = 0;
    host_stream_on = 1;
    #30000;
    if (model.ctx[3].frames.size() == 0 && model.ctx[3].commit_total == 0) begin
      fail("no frame stored in context 3 after its reset");
    end

    // chip reset mid-traffic
    wait_burst_start();
    #(1500.0 + random_range(0, 100) * 0.37);
    chip_reset(200.0);
    release_time = reset_release_time;
    zero_before = zero_length_seen;
    granted_before = responses_granted;
    tag = link_frame_next(0, 64, release_time + 100.0);
    request(0, release_time + 100.0);
    reg_write(REG_BUF_ADDR, 14'h1234, release_time + 100.0);
    if (spi_first_rise - SPI_HALF > release_time + 100.0 + 0.01) begin
      fail("bench: first SPI transfer after rst_n is late");
    end
    wait_response(zero_before, granted_before);
    if (zero_length_ep != 0 || zero_length_seen != zero_before + 1) begin
      fail("the first request after rst_n got no zero-length response for endpoint 0");
    end
    if (tag_start_time[tag] - (release_time + 100.0) > LINK_PERIOD || last_request_sample - (release_time + 100.0) > HOST_PERIOD) begin
      fail("bench: first accesses after rst_n are late");
    end
    #2000;

    // every register at its reset value, but for the first accesses
    map_override.delete();
    map_override[REG_BUF_ADDR] = 14'h1234;
    map_override[REG_FRAME_ERRORS] = 1;
    map_override[REG_ZERO_RESPONSES] = 1;
    map_reset_check("after rst_n");
    check_counters("after rst_n");
    holding_reset_check(14'h2F00, "after rst_n");

    // traffic again
    context_setup(0, 0, 3000, 0, 1);
    ep = 0;
    void'(link_frame_next(ep, 300));
    void'(link_frame_next(ep, 1024));
    wait_link_drained();
    drain(ep);
    check_counters("at the end");
    check_contexts("at the end");

    // In test mode core_clk replaces hclk, so htx_clk follows core_clk. The
    // pin checks are switched off first, and the run ends here.
    void'(link_frame_next(ep, 1024));
    wait_link_drained();
    request(ep);
    wait_burst_start(ep);
    #600;
    checks_on = 0;
    rx_on = 0;
    bc_on = 0;
    test_mode = 1;
    #500;

    // Test mode bypasses the reset synchronizers, so a rst_n pulse that
    // ends while core_clk is high is followed by a falling edge before any
    // rising one. The frame on the host bus must not show in that half.
    @(posedge core_clk);
    #1.0;
    rst_n = 0;
    #2.0;
    rst_n = 1;
    #500;
    rises = htx_rises;
    #1000;
    rises = htx_rises - rises;
    test_mode = 0;
    $display("htx_clk rose %0d times in 1 us of test mode", rises);
    if (rises < int'($floor(1000.0 / core_period)) || rises > int'($ceil(1000.0 / core_period))) begin
      fail($sformatf("htx_clk rose %0d times in 1 us of test mode, expected those of core_clk", rises));
    end
  endtask

  // ---------------------------------------------------------------------
  // host resets in mid-burst, five times

  task automatic test_host_resets();
    int eps[$];
    int cut_before;
    int zero_before;
    int granted_before;
    int ep;
    realtime land;
    realtime release_time;
    eps = '{0, 2};
    context_setup(0, 0, 4000, 0, 3);
    context_setup(2, 6000, 4000, 0, 3);
    stream_eps = eps;
    stream_length = 1024;
    stream_left = -1;
    stream_on = 1;
    host_stream_eps = eps;
    host_stream_on = 1;
    for (int round = 0; round < 5; round++) begin
      wait_burst_start();
      land = rx_frame_start_time + random_range(1, 2) * 256 * HOST_PERIOD + random_range(30, 90) * HOST_PERIOD;
      host_stream_on = 0;
      cut_before = model.cut_frames;
      reg_write(REG_CONTROL, 2, land - SPI_WRITE_SPAN);
      if (spi_last_rise - mark_seen_time > 50.0) begin
        fail($sformatf("bench: host reset %0d fell outside a frame", round + 1));
      end
      request(eps[random_range(0, 1)], spi_last_rise + 400.0);
      reg_check(REG_STATUS, $sformatf("STATUS in host reset %0d", round + 1));
      timer_kept($sformatf("in host reset %0d", round + 1));
      reg_check(REG_CTX_SCHED + 7'(4 * eps[round % 2]), $sformatf("CTX_SCHED(%0d) in host reset %0d", eps[round % 2], round + 1));
      #(1000.0 * random_range(1, 3));
      reg_write(REG_CONTROL, 0);
      release_time = spi_last_rise;
      ep = (model.ready_sure_now(0, $realtime) >= model.ready_sure_now(2, $realtime)) ? 0 : 2;
      zero_before = zero_length_seen;
      granted_before = responses_granted;
      request(ep, release_time + 200.0);
      reg_check(REG_STATUS, $sformatf("STATUS right after host reset %0d", round + 1));
      wait_response(zero_before, granted_before);
      if (model.cut_frames != cut_before + 1) begin
        fail($sformatf("host reset %0d cut no frame", round + 1));
      end
      check_counters($sformatf("after host reset %0d", round + 1));
      host_stream_on = 1;
      #(1000.0 * random_range(4, 12));
    end
    finish_traffic(eps);

    // A host reset while every context has a grant waiting behind a burst
    // must return all of their released frames to READY.
    set_burst(0, 3);
    context_setup(1, 4000, 1000, 0, 2);
    for (int e = 3; e < NUM_EP; e++) begin
      context_setup(e, 10000 + 800 * (e - 3), 800, 0, 2);
    end
    for (int i = 0; i < 3; i++) begin
      void'(link_frame_next(0, 1024));
    end
    for (int e = 1; e < NUM_EP; e++) begin
      void'(link_frame_next(e, random_range(100, 400)));
      void'(link_frame_next(e, random_range(100, 400)));
    end
    wait_link_drained();
    for (int e = 0; e < NUM_EP; e++) begin
      request(e);
    end
    wait_burst_start(0);
    land = rx_frame_start_time + random_range(30, 90) * HOST_PERIOD;
    cut_before = model.cut_frames;
    reg_write(REG_CONTROL, 2, land - SPI_WRITE_SPAN);
    if (spi_last_rise - mark_seen_time > 50.0) begin
      fail("bench: the host reset with grants for every context fell outside a frame");
    end
    #1000;
    reg_write(REG_CONTROL, 0);
    check_contexts("after a host reset with a grant waiting for every context");
    if (model.cut_frames != cut_before + 1) begin
      fail("the host reset with grants for every context cut no frame");
    end
    for (int e = 0; e < NUM_EP; e++) begin
      set_burst(e, 1);
      drain(e);
    end

    $display("host outputs checked low in %0d host resets, the last change %0.1f ns after the CONTROL write",
             host_held_windows, host_quiet_delay_max);
    if (host_held_windows != 6) begin
      fail($sformatf("bench: host outputs checked in %0d of 6 host resets", host_held_windows));
    end
    if (model.frames_sent + model.cut_frames != model.frames_stored) begin
      fail($sformatf("%0d frames stored, %0d sent and %0d cut", model.frames_stored, model.frames_sent, model.cut_frames));
    end
    check_counters("at the end");
    check_contexts("at the end");
  endtask

  // ---------------------------------------------------------------------
  // link errors

  task automatic test_link_errors();
    int tag;
    bit [31:0] header;
    bit [7:0] bytes[$];
    context_setup(0, 0, 2000, 0, 1);
    context_setup(1, 2048, 2000, 0, 1);
    context_setup(2, 4096, 2000, 0, 1);
    context_setup(3, 6144, 2000, 0, 1);
    context_setup(4, 8192, 140, 0, 1);

    // CRC, length, word count
    void'(link_frame(0, 10, 100));
    link_idle(3);
    void'(link_frame(0, 11, 64, 0, 1));
    link_idle(3);
    void'(link_frame(0, 11, 1024, 0, 0, 0, 5));
    link_idle(2);
    void'(link_frame(0, 12, 0));
    link_idle(2);
    void'(link_frame(0, 12, 1025));
    link_idle(2);
    void'(link_frame(0, 12, 100, 0, 0, -1));
    link_idle(2);
    void'(link_frame(0, 12, 100, 0, 0, 1));
    link_idle(2);
    void'(link_frame(0, 12, 1500, 0, 1));
    link_idle(2);

    // endpoints
    void'(link_frame(9, 0, 40));
    link_idle(2);
    void'(link_frame(5, 0, 40));
    link_idle(2);
    void'(link_frame(NUM_EP, 0, 40));
    link_idle(2);
    void'(link_frame(7, 0, 24, 0, 1));
    link_idle(2);
    void'(link_frame(12, 0, 40, 0, 1));
    link_idle(2);

    // stray words
    link_push(CODE_PAYLOAD, CODE_PAYLOAD, random32(), -1, -1, 0);
    link_push(CODE_PAYLOAD, CODE_PAYLOAD, random32(), -1, -1, 0);
    link_idle(1);
    link_push(CODE_PAYLOAD, CODE_PAYLOAD, random32(), -1, -1, 0);
    link_push(CODE_END, CODE_END, random32(), -1, -1, 0);
    link_idle(2);
    void'(link_frame(1, 0, 33));
    link_push(CODE_END, CODE_END, random32(), -1, -1, 0);
    link_idle(2);

    // start word inside a frame
    tag = link_next_tag++;
    header = {4'd0, 12'd1, 4'd1, 1'b0, 11'd200};
    link_push(CODE_START, CODE_START, header, tag, 1, 0);
    for (int i = 0; i < 10; i++) begin
      link_push(CODE_PAYLOAD, CODE_PAYLOAD, random32(), tag, 1, 0);
    end
    void'(link_frame(1, 1, 200));
    link_idle(2);

    // halves with different codes
    void'(link_frame(2, 0, 50, 0, 0, 0, 0, CODE_PAYLOAD));
    link_idle(4);
    void'(link_frame(2, 0, 17));
    link_idle(2);
    link_push(CODE_START, CODE_IDLE, random32(), -1, -1, 0);
    link_idle(2);
    void'(link_frame(2, 1, 20));
    link_idle(2);

    // a start half beside an idle half inside a frame with a good CRC
    tag = link_next_tag++;
    header = {4'd0, 12'd2, 4'd2, 1'b0, 11'd12};
    for (int i = 0; i < 12; i++) begin
      bytes.push_back(8'(random32()));
    end
    link_push(CODE_START, CODE_START, header, tag, 2, 0);
    link_push(CODE_PAYLOAD, CODE_PAYLOAD, {bytes[3], bytes[2], bytes[1], bytes[0]}, tag, 2, 0);
    link_push(CODE_START, CODE_IDLE, random32(), tag, 2, 0);
    link_push(CODE_PAYLOAD, CODE_PAYLOAD, {bytes[7], bytes[6], bytes[5], bytes[4]}, tag, 2, 0);
    link_push(CODE_PAYLOAD, CODE_PAYLOAD, {bytes[11], bytes[10], bytes[9], bytes[8]}, tag, 2, 0);
    link_push(CODE_END, CODE_END, link_crc(header, bytes), tag, 2, 0);
    link_idle(2);
    void'(link_frame(2, 2, 30));
    link_idle(2);

    // sequence numbers
    void'(link_frame(3, 4094, 64));
    void'(link_frame(3, 4095, 64));
    void'(link_frame(3, 0, 64));
    void'(link_frame(3, 5, 64));
    void'(link_frame(3, 6, 64));
    void'(link_frame(3, 7, 64, 0, 1));
    void'(link_frame(3, 8, 64));
    link_idle(2);

    // check order on a full ring
    void'(link_frame(4, 0, 1024));
    link_idle(2);
    void'(link_frame(4, 1, 1024, 0, 1));
    link_idle(2);
    void'(link_frame(4, 1, 1024));
    link_idle(2);
    void'(link_frame(4, 1, 1024, 0, 0, -1));
    link_idle(2);
    void'(link_frame(4, 1, 16));
    link_idle(2);

    // short frames
    for (int length = 1; length <= 9; length++) begin
      void'(link_frame(1, length + 1, length));
      link_idle(1);
    end
    wait_link_drained();
    check_counters("after the link errors");
    check_contexts("after the link errors");

    // stored short frames
    foreach (model.ctx[1].frames[i]) begin
      if (model.ctx[1].frames[i].length == 1 || model.ctx[1].frames[i].length == 9) begin
        buffer_check(model.ctx[1].frames[i].position, model.ctx[1].frames[i].words,
                     $sformatf("frame of %0d bytes", model.ctx[1].frames[i].length));
      end
    end

    // clearing counters
    reg_write(REG_FRAME_ERRORS, 32'hFFFF_FFFF);
    reg_write(REG_CRC_ERRORS, 0);
    reg_write(REG_SEQ_GAPS, 1);
    check_counters("after clearing");

    for (int e = 0; e <= 4; e++) begin
      drain(e);
    end
    request(0);
    wait_host_idle();
    check_counters("at the end");
    check_contexts("at the end");

    // failing and good frames alternating at the full link rate
    link_pair_case("8 start words, each before a 1-byte frame", 8, 0, 1, 3);
    link_pair_case("64 two-word frames, each before a 1-byte frame", 64, 1, 1, 0);
    link_pair_case("64 start words, each before an 8-byte frame", 64, 0, 8, 0);

    // link reset just after a failed frame's close, with its open granted
    // before the close, and with the close between the open and its answer
    link_cut_after_close_case(12, 60.0, 2.5, 17);
    link_cut_after_close_case(1, 62.0, 2.0, 20);
  endtask

  // ---------------------------------------------------------------------
  // link errors at the full link rate

  localparam bit [31:0] PAIR_HEADER = 32'h0000_1064;
  localparam int PAIR_EP = 1;
  localparam int PAIR_TAIL_LENGTH = 20;

  // Sends pairs of a failing frame of PAIR_HEADER (a start word alone, or a
  // start and an end word) and a good frame of good_length bytes, then
  // tail_frames good frames, every word in the lrx_clk cycle after the one
  // before. Every failing frame must be counted once and every good one stored.
  task automatic link_pair_case(string what, int pairs, bit with_end, int good_length, int tail_frames);
    bit [31:0] value;
    bit [31:0] errors_before;
    bit [31:0] errors_after;
    int first_tag;
    int last_tag;
    int tag;
    int words;
    realtime span;

    // empty ring after rst_n
    chip_reset();
    #200;
    context_setup(PAIR_EP, 0, 16'h1000, 0, 1);
    reg_read(REG_FRAME_ERRORS, errors_before);

    // words, queued at once
    first_tag = link_next_tag;
    for (int p = 0; p < pairs; p++) begin
      tag = link_next_tag++;
      link_push(CODE_START, CODE_START, PAIR_HEADER, tag, PAIR_EP, 0);
      if (with_end) begin
        link_push(CODE_END, CODE_END, random32(), tag, PAIR_EP, 0);
      end
      last_tag = link_frame_next(PAIR_EP, good_length);
    end
    for (int f = 0; f < tail_frames; f++) begin
      last_tag = link_frame_next(PAIR_EP, PAIR_TAIL_LENGTH);
    end
    words = pairs * ((with_end ? 2 : 1) + (good_length + 3) / 4 + 2) + tail_frames * ((PAIR_TAIL_LENGTH + 3) / 4 + 2);
    wait_link_drained();
    span = tag_end_time[last_tag] - tag_start_time[first_tag];
    if (span < words * LINK_PERIOD - 0.01 || span > words * LINK_PERIOD + 0.01) begin
      fail($sformatf("bench: %s took %0.1f ns on the link for %0d words", what, span, words));
    end

    // counts
    reg_read(REG_FRAME_ERRORS, errors_after);
    reg_read(REG_CTX_STATUS + 7'(4 * PAIR_EP), value);
    $display("%s: FRAME_ERRORS +%0d, READY %0d, fill %0d words", what, errors_after - errors_before, value[29:16],
             value[13:0]);
    if (errors_after - errors_before != pairs) begin
      fail($sformatf("%s: FRAME_ERRORS rose by %0d, expected %0d", what, errors_after - errors_before, pairs));
    end
    if (value[29:16] != pairs + tail_frames) begin
      fail($sformatf("%s: READY is %0d, expected %0d", what, value[29:16], pairs + tail_frames));
    end
    check_counters({"after ", what});
    check_contexts({"after ", what});
  endtask

  // A frame of length 100 that brings payload_words payload words before its
  // end word, then CONTROL = 1 whose last sclk edge lands offset ns after the
  // end word left the pins. The steps sweep the link reset across the close of
  // the frame and the abort of its open, and the frame must be counted once,
  // as a frame error or as a cut frame. With one payload word the end word
  // closes the frame while its open waits for an answer. A reset before the
  // grant finds the frame neither admitted nor failed, so the sweeps start
  // after it.
  task automatic link_cut_after_close_case(int payload_words, real first_offset, real step, int count);
    bit [31:0] errors_before;
    bit [31:0] cut_before;
    bit [31:0] errors_after;
    bit [31:0] cut_after;
    realtime t_start;
    realtime t_end;
    realtime t_write;

    chip_reset();
    #200;
    context_setup(PAIR_EP, 0, 16'h1000, 0, 1);
    for (int i = 0; i < count; i++) begin
      reg_read(REG_FRAME_ERRORS, errors_before);
      reg_read(REG_CUT_FRAMES, cut_before);
      t_start = edge_after($realtime + 3000.0, 3.71, LINK_PERIOD);
      t_end = t_start + (payload_words + 1) * LINK_PERIOD;
      t_write = t_end + first_offset + step * i;
      void'(link_frame(PAIR_EP, tx_seq[PAIR_EP], 100, t_start - 1.0, 0, payload_words - 25));
      tx_seq[PAIR_EP] = (tx_seq[PAIR_EP] + 1) % 4096;
      reg_write(REG_CONTROL, 1, t_write - SPI_WRITE_SPAN);
      reg_write(REG_CONTROL, 0);
      reg_read(REG_FRAME_ERRORS, errors_after);
      reg_read(REG_CUT_FRAMES, cut_after);
      $display("SWEEP link reset %0.1f ns after the end word of %0d payload words at the pins: FRAME_ERRORS +%0d, CUT_FRAMES +%0d",
               t_write - t_end, payload_words, errors_after - errors_before, cut_after - cut_before);
      if ((errors_after - errors_before) + (cut_after - cut_before) != 1) begin
        fail($sformatf("a frame failed %0.1f ns before a link reset is counted %0d times, expected once",
                       t_write - t_end, (errors_after - errors_before) + (cut_after - cut_before)));
      end
      model.frame_errors = errors_after;
      model.cut_frames = cut_after;
      reg_check(REG_CTX_STATUS + 7'(4 * PAIR_EP), "CTX_STATUS(1) after a link reset at a failed frame");
    end
    void'(link_frame_next(PAIR_EP, 40));
    wait_link_drained();
    check_counters("after the link resets at failed frames");
    check_contexts("after the link resets at failed frames");
  endtask

  // ---------------------------------------------------------------------
  // rings: overflow, underflow, bursts, short last cycles and wrap

  // Reads the last payload word of a stored frame over SPI, which is the only
  // view of its unused bytes.
  task automatic check_last_word(isb_context c, isb_frame f);
    int address;
    address = c.base + (f.position - c.base + f.words - 1) % c.size;
    buffer_check(address, 1, $sformatf("last word of a frame of %0d bytes", f.length));
  endtask

  task automatic test_rings();
    int zero_before;
    int granted_before;
    int lengths[$];
    int eps[$];
    int length;
    int need;
    context_setup(0, 0, 300, 0, 3);
    context_setup(1, 400, 200, 0, 1);
    context_setup(2, 1000, 1000, 0, 2);
    context_setup(3, 2100, 700, 0, 1);
    context_setup(4, 3000, 389, 0, 1);

    // overflow and exact fit
    void'(link_frame_next(0, 1024));
    link_idle(4);
    void'(link_frame_next(0, 1024));
    link_idle(4);
    void'(link_frame_next(0, 1024));
    link_idle(4);
    void'(link_frame_next(0, 200));
    link_idle(4);
    void'(link_frame_next(0, 64));
    link_idle(4);
    void'(link_frame_next(0, 48));
    link_idle(4);
    void'(link_frame_next(0, 1));
    link_idle(4);

    // The second frame fits only if the first one is left out of the count.
    void'(link_frame_next(1, 1024));
    void'(link_frame_next(1, 600));
    void'(link_frame_next(1, 400));
    wait_link_drained();
    if (model.overflow_drops != 3) begin
      fail("bench: overflow cases misbuilt");
    end
    reg_check(REG_OVERFLOW_DROPS, "OVERFLOW_DROPS");
    check_contexts("with full rings");

    // two requests in one interval
    zero_before = zero_length_seen;
    granted_before = responses_granted;
    request(0);
    request(0);
    wait_host_idle();
    if (responses_granted != granted_before + 1 || zero_length_seen != zero_before + 1) begin
      fail("two requests against 5 frames with bursts of 3: expected one burst and one zero-length response");
    end
    check_contexts("after the first burst");
    request(0);
    wait_host_idle();

    // ring 0 wraps
    void'(link_frame_next(0, 1024));
    void'(link_frame_next(0, 200));
    wait_link_drained();
    buffer_check(model.ctx[0].frames[2].position, 3, "frame after the wrap of ring 0");
    request(0);
    wait_host_idle();
    request(0);
    wait_host_idle();
    check_contexts("after ring 0");

    // burst of 2 frames
    void'(link_frame_next(2, 1024));
    void'(link_frame_next(2, 200));
    void'(link_frame_next(2, 1024));
    wait_link_drained();
    granted_before = responses_granted;
    request(2);
    wait_host_idle();
    if (model.ctx[2].frames.size() != 1 || responses_granted != granted_before + 1) begin
      fail("a burst of 2 did not send exactly the first two frames");
    end
    check_contexts("after a burst of 2");
    request(2);
    wait_host_idle();
    void'(link_frame_next(2, 1021));
    wait_link_drained();
    request(2);
    wait_host_idle();

    // last-cycle byte counts
    lengths = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 1021, 1022, 1023, 1024, 511};
    foreach (lengths[i]) begin
      void'(link_frame_next(3, lengths[i]));
    end
    wait_link_drained();
    drain(3);

    // link padding is stored as 0
    lengths = '{1, 2, 3, 5, 6, 7, 4, 11, 15, 250, 503, 1017, 1019, 1022};
    foreach (lengths[i]) begin
      void'(link_frame_next(3, lengths[i], 0, 1));
    end
    wait_link_drained();
    foreach (model.ctx[3].frames[i]) begin
      check_last_word(model.ctx[3], model.ctx[3].frames[i]);
    end
    drain(3);

    // frame across the ring end
    void'(link_frame_next(4, 1024));
    void'(link_frame_next(4, 1024));
    wait_link_drained();
    drain(4);
    void'(link_frame_next(4, 1024));
    void'(link_frame_next(4, 200));
    wait_link_drained();
    buffer_check(3000 + 387, 2, "frame across the end of ring 4");
    buffer_check(3000, 1, "frame across the end of ring 4, after the wrap");

    // ring 4 wrapping under traffic
    host_stream_eps = '{4};
    host_stream_on = 1;
    for (int i = 0; i < 30; i++) begin
      length = (random_range(0, 3) == 0) ? 1024 : random_range(1, 1024);
      need = 1 + (length + 7) / 8;
      while (link_queue.size() > 0 || model.ctx[4].size - model.ctx[4].fill() < need) begin
        #100;
      end
      #40;
      void'(link_frame_next(4, length));
    end
    wait_link_drained();
    finish_traffic('{4});

    // zero-length responses
    zero_before = zero_length_seen;
    request(5);
    wait_host_idle();
    if (zero_length_seen != zero_before + 1 || zero_length_ep != 5) begin
      fail("no zero-length response for disabled endpoint 5");
    end
    request(12);
    wait_host_idle();
    if (zero_length_seen != zero_before + 2 || zero_length_ep != 12) begin
      fail("no zero-length response for endpoint 12");
    end
    for (int e = NUM_EP; e < NUM_EP + 2; e++) begin
      request(e);
      wait_host_idle();
      if (zero_length_ep != e) begin
        fail($sformatf("no zero-length response for unknown endpoint %0d", e));
      end
    end
    if (zero_length_seen != zero_before + 4) begin
      fail("unknown endpoints got other responses than zero-length ones");
    end

    // Zero-length responses queued behind a burst fill the transmit FIFO
    // faster than the host bus empties it.
    void'(link_frame_next(2, 1024));
    void'(link_frame_next(2, 1024));
    wait_link_drained();
    zero_before = zero_length_seen;
    granted_before = responses_granted;
    request(2);
    eps = '{5, 6, 7, 9, 12, 15, 5, 6, 7, 9};
    foreach (eps[i]) begin
      request(eps[i]);
    end
    wait_host_idle();
    if (responses_granted != granted_before + 1 || zero_length_seen != zero_before + 10) begin
      fail("a burst and ten requests behind it: expected the burst, then ten zero-length responses");
    end

    // bursts of 5 and 10 frames in every context
    for (int e = 0; e < NUM_EP; e++) begin
      context_setup(e, 4096 + 224 * e, 200, 0, 5);
      for (int i = 0; i < 15; i++) begin
        void'(link_frame_next(e, random_range(32, 64), 0, 1));
      end
      wait_link_drained();
      granted_before = responses_granted;
      request(e);
      wait_host_idle();
      reg_check(REG_CTX_STATUS + 7'(4 * e), $sformatf("CTX_STATUS(%0d) after a burst of 5", e));
      set_burst(e, 10);
      request(e);
      wait_host_idle();
      reg_check(REG_CTX_STATUS + 7'(4 * e), $sformatf("CTX_STATUS(%0d) after a burst of 10", e));
      zero_before = zero_length_seen;
      request(e);
      wait_host_idle();
      if (responses_granted != granted_before + 2 || zero_length_seen != zero_before + 1) begin
        fail($sformatf("bursts of 5 and 10 from 15 frames of endpoint %0d: expected two bursts, then a zero-length response", e));
      end
    end

    // small rings of 2 to 64 words, each holding one frame of up to 8 bytes
    for (int e = 0; e < NUM_EP; e++) begin
      context_setup(e, 6000 + 64 * e, (e < 2) ? 2 : 1 << (e - 1), 0, 1);
      void'(link_frame_next(e, random_range(1, 8), 0, 1));
      link_idle(4);
    end
    void'(link_frame_next(0, 1));
    wait_link_drained();
    reg_check(REG_OVERFLOW_DROPS, "OVERFLOW_DROPS after a frame for a full ring of 2 words");
    check_contexts("with the smallest rings");
    for (int e = 0; e < NUM_EP; e++) begin
      granted_before = responses_granted;
      request(e);
      wait_host_idle();
      if (responses_granted != granted_before + 1) begin
        fail($sformatf("no burst from the ring of context %0d with its one frame", e));
      end
    end
    check_counters("at the end");
    check_contexts("at the end");
  endtask

  // ---------------------------------------------------------------------
  // bursts of short frames: idle cycles only after frames under 32 bytes

  task automatic test_short_bursts();
    int lengths[$];
    int gaps_before;
    lengths = '{1, 4, 5, 8, 12, 16, 20, 24, 28, 29, 32};
    context_setup(1, 512, 400, 0, 10);
    foreach (lengths[i]) begin
      for (int f = 0; f < 10; f++) begin
        void'(link_frame_next(1, lengths[i], 0, 1));
      end
      wait_link_drained();
      gaps_before = rx_gap_cycles;
      request(1);
      wait_host_idle();
      $display("burst of 10 frames of %0d bytes: %0d idle cycles between its frames", lengths[i], rx_gap_cycles - gaps_before);
    end

    // Short frames read while the link writes another ring, so that host
    // reads lose banks to link writes at frame ends.
    context_setup(0, 4096, 8000, 0, 1);
    set_burst(1, 15);
    stream_eps = '{0};
    stream_length = 1024;
    stream_left = -1;
    stream_on = 1;
    for (int round = 0; round < 8; round++) begin
      for (int f = 0; f < 15; f++) begin
        void'(link_frame_next(1, random_range(17, 64), 0, 1));
      end
      wait_ready(1, 15);
      request(1);
      wait_host_idle();
    end
    stream_on = 0;
    wait_link_drained();
    context_setup(0, 4096, 8000, 0, 1);
    check_counters("at the end");
    check_contexts("at the end");
  endtask

  // ---------------------------------------------------------------------
  // ring reconfiguration under traffic

  task automatic test_reconfig();
    bit [31:0] value;
    int next;
    int zero_before;
    int granted_before;
    realtime land;
    realtime write_time;
    context_setup(0, 0, 3000, 0, 1);
    context_setup(1, 3072, 3000, 0, 1);
    context_setup(2, 6144, 2000, 0, 1);
    stream_eps = '{0, 1, 2};
    stream_length = 1024;
    stream_left = -1;
    stream_on = 1;
    host_stream_eps = '{0, 1};
    host_stream_on = 1;
    wait_ready(2, 3);

    // move while the link writes
    wait_link_start(2);
    #400;
    stream_hold[2] = 1;
    reg_write(REG_CTX_BASE + 8, {2'd0, 14'd1500, 2'd0, 14'd9000});
    reg_read(REG_CTX_BUSY, value);
    if (!value[2]) begin
      fail("CTX_BUSY bit 2 is clear while the link writes a frame of context 2");
    end
    wait_context_applied(2);
    reg_check(REG_CTX_BASE + 8, "CTX_BASE(2) after the move");
    reg_check(REG_CTX_STATUS + 8, "CTX_STATUS(2) after the move");
    host_stream_on = 0;
    wait_host_idle();
    zero_before = zero_length_seen;
    request(2);
    wait_host_idle();
    if (zero_length_seen != zero_before + 1) begin
      fail("stale frames granted after the move of ring 2");
    end
    host_stream_on = 1;
    stream_hold[2] = 0;
    wait_ready(2, 3);
    buffer_check(9000, 2, "first frame in the moved ring 2");

    // move back while the host sends
    host_stream_on = 0;
    wait_host_idle();
    set_burst(2, 2);
    stream_on = 0;
    wait_link_drained();
    stream_hold[2] = 1;
    request(2);
    wait_burst_start(2);
    land = rx_frame_start_time + 256 * HOST_PERIOD + 20 * HOST_PERIOD;
    reg_write(REG_CTX_BASE + 8, {2'd0, 14'd2000, 2'd0, 14'd6144}, land - SPI_WRITE_SPAN);
    write_time = spi_last_rise;
    void'(link_frame_next(2, 16, write_time + 300.0));
    request(2, write_time + 300.0);
    reg_read(REG_CTX_BUSY, value);
    if (!value[2]) begin
      fail("CTX_BUSY bit 2 is clear while the host sends a frame of context 2");
    end
    zero_before = zero_length_seen;
    wait_context_applied(2);
    wait_host_idle();
    if (zero_length_seen != zero_before + 1) begin
      fail("a request for busy context 2 got no zero-length response");
    end
    reg_check(REG_FRAME_ERRORS, "FRAME_ERRORS after a frame for a busy context");
    reg_check(REG_CTX_STATUS + 8, "CTX_STATUS(2) after the move back");

    // traffic after the move
    set_burst(2, 1);
    stream_hold[2] = 0;
    stream_on = 1;
    host_stream_eps = '{0, 1, 2};
    host_stream_on = 1;
    #40000;
    finish_traffic('{0, 1, 2});

    // Every context moves while the link holds a frame of it, and other
    // writes, one of them to the next context's CTX_BASE, come before the move
    // applies. The new ring must then hold exactly 155 words at its new base.
    for (int e = 0; e < NUM_EP; e++) begin
      next = (e + 1) % NUM_EP;
      context_setup(e, 11000 + 300 * e, 300, 0, 1);
      void'(link_frame(e, tx_seq[e], 64, 0, 0, 0, 700));
      tx_seq[e] = (tx_seq[e] + 1) % 4096;
      wait_link_start(e);
      #200;
      reg_write(REG_CTX_BASE + 7'(4 * e), {2'd0, 14'd155, 2'd0, 14'(14000 + 300 * e)});
      reg_write(REG_CTX_WINDOW + 7'(4 * e), 32'h3FFF_0000);
      reg_write(REG_CTX_BASE + 7'(4 * next), 32'h0AAA_0555);
      wait_context_applied(next);
      reg_write(REG_CTX_SCHED + 7'(4 * e), 32'h0000_0100);
      reg_check(REG_CTX_BUSY, $sformatf("CTX_BUSY while context %0d waits for its frame", e));
      wait_context_applied(e);
      reg_write(REG_CTX_BASE + 7'(4 * next), 0);
      wait_context_applied(next);
      reg_check(REG_CTX_BASE + 7'(4 * e), $sformatf("CTX_BASE(%0d) after its move", e));
      void'(link_frame_next(e, 1024));
      link_idle(4);
      void'(link_frame_next(e, 200));
      link_idle(4);
      void'(link_frame_next(e, 8));
      wait_link_drained();
      reg_check(REG_CTX_STATUS + 7'(4 * e), $sformatf("CTX_STATUS(%0d) in its moved ring", e));
      buffer_check(14000 + 300 * e, 1, $sformatf("descriptor at the new base of ring %0d", e));
      drain(e);
    end

    // A CTX_BASE write while a second grant of the context waits behind the
    // first burst. Both bursts must still come from the old ring, because
    // the new base applies only once RELEASED is 0.
    for (int e = 0; e < NUM_EP; e++) begin
      context_setup(e, 300 * e, 300, 0, 2);
      for (int f = 0; f < 4; f++) begin
        void'(link_frame_next(e, 512));
      end
      wait_link_drained();
      wait_ready(e, 4);
      granted_before = responses_granted;
      request(e);
      request(e);
      wait_burst_start(e);
      reg_write(REG_CTX_BASE + 7'(4 * e), {2'd0, 14'd300, 2'd0, 14'(3000 + 300 * e)});
      reg_read(REG_CTX_BUSY, value);
      if (!value[e]) begin
        fail($sformatf("CTX_BUSY bit %0d is clear while two bursts of context %0d are on their way", e, e));
      end
      wait_host_idle();
      wait_context_applied(e);
      if (responses_granted != granted_before + 2) begin
        fail($sformatf("context %0d moved with two grants on their way: %0d bursts sent, expected 2", e, responses_granted - granted_before));
      end
      reg_check(REG_CTX_STATUS + 7'(4 * e), $sformatf("CTX_STATUS(%0d) after a move behind two grants", e));
    end

    // move while the host sends, every context
    for (int e = 0; e < NUM_EP; e++) begin
      context_setup(e, 6000 + 300 * e, 300, 0, 1);
      void'(link_frame_next(e, 1024));
      wait_link_drained();
      wait_ready(e, 1);
      request(e);
      wait_burst_start(e);
      land = rx_frame_start_time + 64 * HOST_PERIOD;
      reg_write(REG_CTX_BASE + 7'(4 * e), {2'd0, 14'd300, 2'd0, 14'(9000 + 300 * e)}, land - SPI_WRITE_SPAN);
      if (!rx_in_frame || rx_frame_ep != e || spi_last_rise < rx_frame_start_time) begin
        fail($sformatf("bench: the CTX_BASE(%0d) write did not land inside the frame on the host bus", e));
      end
      reg_read(REG_CTX_BUSY, value);
      if (!value[e]) begin
        fail($sformatf("CTX_BUSY bit %0d is clear while the host sends a frame of context %0d", e, e));
      end
      if (!rx_in_frame) begin
        fail($sformatf("bench: the frame of context %0d ended before CTX_BUSY was read", e));
      end
      wait_host_idle();
      wait_context_applied(e);
      reg_check(REG_CTX_BASE + 7'(4 * e), $sformatf("CTX_BASE(%0d) after a move behind a frame on the host bus", e));
      reg_check(REG_CTX_STATUS + 7'(4 * e), $sformatf("CTX_STATUS(%0d) after a move behind a frame on the host bus", e));

      // one frame in the new ring
      void'(link_frame_next(e, 200));
      wait_link_drained();
      reg_check(REG_CTX_STATUS + 7'(4 * e), $sformatf("CTX_STATUS(%0d) with a frame in its new ring", e));
      buffer_check(9000 + 300 * e, 1, $sformatf("descriptor at the new base of ring %0d", e));
      drain(e);
    end
    check_counters("at the end");
    check_contexts("at the end");
  endtask

  // ---------------------------------------------------------------------
  // SPI register port

  task automatic test_spi();
    bit [31:0] read_data;
    bit [31:0] expected;
    bit [31:0] mask;
    int zero_before;

    // reset values, every address
    map_override.delete();
    map_reset_check("after reset");
    holding_reset_check(14'h2F00, "after reset");

    // fields, read-only and reserved bits
    map_field_check();

    // CONTROL, one domain at a time
    reg_write(REG_CONTROL, 1);
    reg_expect(REG_CONTROL, 1, "CONTROL with the link reset");
    reg_expect(REG_STATUS, 2, "STATUS with the link reset");
    reg_write(REG_CONTROL, 2);
    reg_expect(REG_CONTROL, 2, "CONTROL with the host reset");
    reg_expect(REG_STATUS, 4, "STATUS with the host reset");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 3, "CONTROL with both resets");
    reg_expect(REG_STATUS, 6, "STATUS with both domains in reset");
    reg_write(REG_CONTROL, 0);
    reg_expect(REG_CONTROL, 0, "CONTROL after the domain resets");
    reg_expect(REG_STATUS, 0, "STATUS after the domain resets");

    // buffer words with auto-increment
    reg_write(REG_BUF_ADDR, 14'h2000);
    for (int i = 0; i < 12; i++) begin
      reg_write(REG_BUF_DATA_LO, random32());
      reg_write(REG_BUF_DATA_HI, random32());
    end
    reg_check(REG_BUF_ADDR, "BUF_ADDR after 12 buffer writes");
    buffer_check(14'h2000, 12, "SPI buffer word");
    reg_check(REG_BUF_ADDR, "BUF_ADDR after 12 buffer reads");

    // BUF_ADDR wraps
    reg_write(REG_BUF_ADDR, 14'h3FFE);
    for (int i = 0; i < 3; i++) begin
      reg_write(REG_BUF_DATA_LO, random32());
      reg_write(REG_BUF_DATA_HI, random32());
    end
    reg_check(REG_BUF_ADDR, "BUF_ADDR after a wrap");
    buffer_check(14'h3FFE, 3, "buffer word across the wrap");

    // incomplete commands
    reg_write(REG_BUF_ADDR, 14'h0100);
    reg_write(REG_BUF_DATA_LO, random32());
    reg_write(REG_BUF_DATA_HI, random32());
    reg_write(REG_BUF_ADDR, 14'h0100);
    spi_transfer(0, REG_BUF_ADDR, 14'h0222, read_data, expected, mask, 39);
    spi_transfer(0, REG_BUF_ADDR, 14'h0333, read_data, expected, mask, 8);
    spi_transfer(0, REG_BUF_DATA_LO, random32(), read_data, expected, mask, 30);
    spi_transfer(0, REG_BUF_DATA_HI, random32(), read_data, expected, mask, 39);
    spi_transfer(1, REG_CONTROL, 0, read_data, expected, mask, 20);
    spi_transfer(0, REG_CONTROL, 32'h3, read_data, expected, mask, 1);
    reg_check(REG_BUF_ADDR, "BUF_ADDR after incomplete commands");
    reg_check(REG_CONTROL, "CONTROL after incomplete commands");
    buffer_check(14'h0100, 1, "buffer word after an incomplete write");

    // Clocks beyond bit 48 shift out 0 and start nothing. From clock 65 on,
    // MOSI carries a read command of BUF_DATA_HI, which a bit counter that
    // wrapped would take as a second command and increment BUF_ADDR.
    reg_write(REG_BUF_ADDR, 14'h0100);
    spi_transfer(1, REG_BUF_DATA_LO, 0, read_data, expected, mask, 80, 0, {1'b1, REG_BUF_DATA_HI, 24'hFF_FFFF});
    if (((read_data ^ expected) & mask) != 0) begin
      fail($sformatf("BUF_DATA_LO read with 80 clocks gives %08h, expected %08h", read_data, expected));
    end
    spi_transfer(1, REG_BUF_DATA_HI, 0, read_data, expected, mask, 96, 0, {1'b1, REG_BUF_DATA_HI, 24'h00_0000});
    if (((read_data ^ expected) & mask) != 0) begin
      fail($sformatf("BUF_DATA_HI read with 96 clocks gives %08h, expected %08h", read_data, expected));
    end
    spi_transfer(0, REG_JITTER_FLAGS, 0, read_data, expected, mask, 90, 0, {1'b1, REG_BUF_DATA_HI, 24'h55_5555});
    reg_check(REG_BUF_ADDR, "BUF_ADDR after transfers of 80 to 96 clocks");

    // clearing counters
    link_push(CODE_PAYLOAD, CODE_PAYLOAD, random32(), -1, -1, 0);
    link_idle(2);
    wait_link_drained();
    reg_check(REG_FRAME_ERRORS, "FRAME_ERRORS after a stray word");
    reg_write(REG_FRAME_ERRORS, 32'h1234_5678);
    reg_check(REG_FRAME_ERRORS, "FRAME_ERRORS after its write");
    zero_before = zero_length_seen;
    request(5);
    wait_host_idle();
    reg_check(REG_ZERO_RESPONSES, "ZERO_RESPONSES");
    reg_write(REG_ZERO_RESPONSES, 0);
    reg_check(REG_ZERO_RESPONSES, "ZERO_RESPONSES after its write");
    reg_write(REG_REQUEST_DROPS, 32'hFFFF_FFFF);
    reg_check(REG_REQUEST_DROPS, "REQUEST_DROPS after its write");

    // A 100-byte frame takes 14 words of this 40-word ring. The second frame
    // skips four numbers, the third finds no room and the fourth, which has
    // room, fails its CRC.
    context_setup(1, 15000, 40, 0, 1);
    void'(link_frame(1, 0, 100));
    void'(link_frame(1, 5, 100));
    void'(link_frame(1, 6, 200));
    void'(link_frame(1, 7, 16, 0, 1));
    wait_link_drained();
    reg_expect(REG_SEQ_GAPS, 1, "SEQ_GAPS after a skipped number");
    reg_expect(REG_OVERFLOW_DROPS, 1, "OVERFLOW_DROPS after a frame without room");
    reg_expect(REG_CRC_ERRORS, 1, "CRC_ERRORS after a bad CRC");
    reg_write(REG_SEQ_GAPS, 32'h0000_0001);
    reg_write(REG_OVERFLOW_DROPS, 32'h8000_0000);
    reg_write(REG_CRC_ERRORS, 32'h0000_FFFF);
    reg_expect(REG_SEQ_GAPS, 0, "SEQ_GAPS after its write");
    reg_expect(REG_OVERFLOW_DROPS, 0, "OVERFLOW_DROPS after its write");
    reg_expect(REG_CRC_ERRORS, 0, "CRC_ERRORS after its write");
    drain(1);
    reg_write(REG_CTX_BASE + 4, 0);
    wait_context_applied(1);

    // buffer access under traffic
    context_setup(0, 0, 3000, 0, 1);
    stream_eps = '{0};
    stream_length = 1024;
    stream_left = -1;
    stream_on = 1;
    host_stream_eps = '{0};
    host_stream_on = 1;
    for (int i = 0; i < 10; i++) begin
      reg_write(REG_BUF_ADDR, 14'h3000 + 8 * i);
      for (int w = 0; w < 3; w++) begin
        reg_write(REG_BUF_DATA_LO, random32());
        reg_write(REG_BUF_DATA_HI, random32());
      end
      buffer_check(14'h3000 + 8 * i, 3, "SPI buffer word under traffic");
      if (model.ctx[0].frames.size() > 0) begin
        buffer_check(model.ctx[0].frames[model.ctx[0].frames.size() - 1].position, 2, "ring word under traffic");
      end
    end
    finish_traffic('{0});
    void'(link_frame_next(0, 200));
    void'(link_frame_next(0, 64));
    wait_link_drained();
    spi_read_burst("with frames in ring 0");
    drain(0);
    check_counters("at the end");
    check_contexts("at the end");
  endtask

  // Reads every listed register in back-to-back transfers at 20 MHz, with
  // spi_cs_n high for one half period of sclk between them.
  task automatic spi_read_burst(string what);
    bit [6:0] addresses[$];
    spi_job_t job;
    int first;
    int ticket;
    addresses = '{REG_ID, REG_CONTROL, REG_STATUS, REG_CTX_BUSY, REG_TIMER, REG_ITP_MISSED, REG_CRC_ERRORS,
                  REG_FRAME_ERRORS, REG_SEQ_GAPS, REG_OVERFLOW_DROPS, REG_CUT_FRAMES, REG_ZERO_RESPONSES,
                  REG_REQUEST_DROPS, REG_BUF_ADDR, REG_BUF_DATA_LO, REG_BUF_DATA_HI, REG_JITTER_FLAGS};
    for (int e = 0; e < NUM_EP; e++) begin
      for (int r = 0; r < 4; r++) begin
        addresses.push_back(REG_CTX_BASE + 7'(4 * e + r));
      end
    end
    addresses.push_back(REG_BUF_DATA_LO);
    addresses.push_back(REG_BUF_DATA_HI);
    addresses.push_back(REG_BUF_ADDR);
    while (spi_jobs_done != spi_jobs_posted) begin
      @(spi_done);
    end
    spi_cs_high = SPI_HALF;
    first = spi_jobs_posted + 1;
    foreach (addresses[i]) begin
      job.read = 1;
      job.address = addresses[i];
      job.write_data = 0;
      job.stop_after = 0;
      job.start_at = 0;
      job.tail = 0;
      spi_jobs.push_back(job);
      spi_jobs_posted++;
    end
    ->spi_posted;
    while (spi_jobs_done < spi_jobs_posted) begin
      @(spi_done);
    end
    spi_cs_high = SPI_CS_HIGH;
    foreach (addresses[i]) begin
      ticket = first + i;
      if (((spi_read_data[ticket] ^ spi_expected[ticket]) & spi_mask[ticket]) != 0) begin
        fail($sformatf("back-to-back read %0d of %02hh %s reads %08h, expected %08h under mask %08h", i, addresses[i], what,
                       spi_read_data[ticket], spi_expected[ticket], spi_mask[ticket]));
      end
      spi_read_data.delete(ticket);
      spi_expected.delete(ticket);
      spi_mask.delete(ticket);
    end
  endtask

  // ---------------------------------------------------------------------
  // bus-interval timer

  int host_count_base = 0;

  function automatic int host_count(int k);
    return (host_count_base + k) & 16'h3FFF;
  endfunction

  // Reads TIMER to learn the local count, and returns the time of the next
  // local boundary, known to some tens of cycles.
  task automatic learn_timer(output realtime next_boundary);
    bit [31:0] value;
    realtime t_fetch;
    reg_read(REG_TIMER, value);
    t_fetch = (spi_command_rise + spi_dummy_rise) / 2.0;
    if (!model.count_known) begin
      model.count = value[15:0];
      model.count_known = 1;
    end else if (value[15:0] != model.count) begin
      fail($sformatf("TIMER count %04h, expected %04h", value[15:0], model.count));
    end
    if (value[29:16] > 10938) begin
      fail($sformatf("TIMER phase %0d beyond the interval", value[29:16]));
    end
    next_boundary = t_fetch + (INTERVAL_CYCLES - value[29:16]) * core_period;
  endtask

  // Places the host grid half an interval away from the free-running
  // boundaries, so that the first ITP meets none of them.
  task automatic start_grid();
    realtime next_boundary;
    learn_timer(next_boundary);
    grid_start = next_boundary - HOST_INTERVAL_NS / 2.0;
    while (grid_start < $realtime + 2000.0) begin
      grid_start += HOST_INTERVAL_NS;
    end
    grid_on = 1;
  endtask

  task automatic send_itp_at(int itp_count, realtime boundary, realtime not_before);
    realtime last;
    last = last_itp_sample;
    itp_event(itp_count, boundary, not_before);
    while (last_itp_sample == last) begin
      #100;
    end
    #(ITP_LATENCY * core_period + 1000.0);
    model.take_itps($realtime);
  endtask

  task automatic send_itp(int k, real offset);
    send_itp_at(host_count(k), grid_boundary(k), grid_boundary(k) + offset);
  endtask

  task automatic wait_until(realtime t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  task automatic check_phase(string what);
    real low;
    real high;
    if (phase_offsets.size() < 3) begin
      fail($sformatf("bench: %0d boundaries for the phase check %s", phase_offsets.size(), what));
      return;
    end
    low = phase_offsets[0];
    high = phase_offsets[0];
    foreach (phase_offsets[i]) begin
      if (phase_offsets[i] < low) begin
        low = phase_offsets[i];
      end
      if (phase_offsets[i] > high) begin
        high = phase_offsets[i];
      end
    end
    $display("boundary phase %s: %0d words, %0.1f to %0.1f core cycles after the host's boundary", what, phase_offsets.size(), low, high);
    if (high - low > 9.0 || low < -4.0 || high > 32.0) begin
      fail($sformatf("boundary phase %s spreads from %0.1f to %0.1f core cycles", what, low, high));
    end
    phase_offsets.delete();
  endtask

  task automatic check_timer(int k);
    bit [31:0] value;
    real phase_low;
    real phase_high;
    reg_read(REG_TIMER, value);
    phase_low = (spi_command_rise - grid_boundary(k)) / core_period - 8.0;
    phase_high = (spi_dummy_rise + SPI_HALF - grid_boundary(k)) / core_period + 8.0;
    if (value[15:0] != model.count) begin
      fail($sformatf("TIMER count %04h, expected %04h", value[15:0], model.count));
    end
    if (real'(value[29:16]) < phase_low || real'(value[29:16]) > phase_high) begin
      fail($sformatf("TIMER phase %0d, expected %0.0f to %0.0f", value[29:16], phase_low, phase_high));
    end
  endtask

  task automatic test_itp();
    realtime last_itp;
    int zero_before;
    start_grid();
    host_count_base = (model.count + 16'h1234) & 16'h3FFF;

    // lock on ITPs
    for (int k = 0; k < 6; k++) begin
      send_itp(k, (k == 0) ? 1000.0 * random_range(3, 50) : 1000.0 * random_range(3, 115));
      if (k == 0) begin
        reg_check(REG_STATUS, "STATUS after the first ITP");
        phase_check_on = 1;
        phase_offsets.delete();
      end
      if (k >= 2) begin
        reg_check(REG_STATUS, $sformatf("STATUS after ITP %0d", k + 1));
      end
      if (k == 4) begin
        check_timer(k);
      end
    end
    last_itp = last_itp_sample;
    wait_until(grid_boundary(6) + 20000.0);
    check_phase("while locked");
    phase_check_on = 0;

    // missing ITPs
    wait_until(last_itp + 6.5 * HOST_INTERVAL_NS);
    reg_check(REG_STATUS, "STATUS 6.5 intervals after the last ITP");
    wait_until(last_itp + 9.5 * HOST_INTERVAL_NS);
    reg_check(REG_STATUS, "STATUS 9.5 intervals after the last ITP");
    reg_check(REG_ITP_MISSED, "ITP_MISSED after lock was lost");

    // count corrections of +1, +3 and -2
    host_count_base += 1;
    send_itp(16, 1000.0 * random_range(3, 115));
    host_count_base += 3;
    send_itp(17, 1000.0 * random_range(3, 115));
    host_count_base -= 2;
    send_itp(18, 1000.0 * random_range(3, 115));
    reg_check(REG_STATUS, "STATUS after relock");
    phase_check_on = 1;

    // abandoned ITP, unknown events
    wait_until(grid_boundary(19) + 1000.0 * random_range(3, 60));
    zero_before = zero_length_seen;
    event_raw({1'b1, 5'b00100, 3'b101});
    event_raw({1'b0, 8'h5A});
    request(7);
    event_raw({1'b0, 8'hC3});
    event_raw({1'b0, 8'h0F});
    event_raw({1'b1, 8'h35});
    event_raw({1'b1, 8'h00});
    event_raw({1'b1, 8'hF0});
    event_raw({1'b0, 8'h77});
    wait_host_idle();
    if (zero_length_seen != zero_before + 1) begin
      fail("the request inside an ITP got no zero-length response");
    end
    send_itp(20, 1000.0 * random_range(3, 115));
    send_itp(21, 1000.0 * random_range(3, 115));
    wait_until(grid_boundary(22) + 20000.0);
    check_phase("after relock");
    phase_check_on = 0;
    check_timer(22);
    check_counters("after relock");
    reg_check(REG_STATUS, "STATUS after relock");

    // ITP pairs, ignored below 16 hclk cycles between fourth bytes
    itp_pair(23, 8000.0, 4);
    itp_pair(23, 20000.0, 8);
    itp_pair(23, 32000.0, 15);
    reg_check(REG_STATUS, "STATUS after the ignored ITPs");
    itp_pair(23, 44000.0, 16);
    reg_check(REG_ITP_MISSED, "ITP_MISSED after the ITP pairs");

    itp_queue_cases();
  endtask

  // The second ITP of a pair starts spacing hclk cycles after the first, so
  // their fourth bytes are as far apart. It carries a count 2 ahead of the
  // host's and a boundary PAIR_LEAD earlier, so the timer's count and phase
  // show whether it was taken.
  localparam real PAIR_LEAD = 20000.0;

  task automatic itp_pair(int k, real offset, int spacing);
    realtime t_first;
    realtime t_second;
    int ignored_before;
    bit ignored;
    ignored_before = model.itps_ignored;
    t_first = edge_after(grid_boundary(k) + offset, 7.93, HOST_PERIOD);
    t_second = t_first + spacing * HOST_PERIOD;
    itp_event(host_count(k), grid_boundary(k), t_first);
    itp_event(host_count(k) + 2, grid_boundary(k) - PAIR_LEAD, t_second);
    wait_until(t_second + 10.0);
    if (last_itp_sample < t_second - 1.0 || last_itp_sample > t_second + 1.0) begin
      fail($sformatf("bench: second ITP of a pair sampled at %0.1f ns, planned at %0.1f ns", last_itp_sample, t_second));
    end
    wait_until(t_second + ITP_LATENCY * core_period + 1000.0);
    model.take_itps($realtime);
    ignored = model.itps_ignored != ignored_before;
    if (ignored) begin
      $display("ITP pair %0d hclk cycles apart: the second ignored", spacing);
    end else begin
      $display("ITP pair %0d hclk cycles apart: the second taken", spacing);
    end
    if (ignored != (spacing < ITP_BUSY_CYCLES)) begin
      fail("bench: the model's ITP window disagrees with the pair's spacing");
    end
    check_timer_model($sformatf("after an ITP pair %0d hclk cycles apart", spacing));
  endtask

  // TIMER against the phase that the model's last ITP gives, within the
  // interval that it set
  task automatic check_timer_model(string what);
    bit [31:0] value;
    real phase_low;
    real phase_high;
    reg_read(REG_TIMER, value);
    phase_low = (spi_command_rise - model.reference_time) / core_period - 8.0;
    phase_high = (spi_dummy_rise + SPI_HALF - model.reference_time) / core_period + 8.0;
    if (phase_high > INTERVAL_EVEN) begin
      fail($sformatf("bench: TIMER read %s too late for the phase check", what));
    end
    if (value[15:0] != model.count) begin
      fail($sformatf("TIMER count %04h %s, expected %04h", value[15:0], what, model.count));
    end
    if (real'(value[29:16]) < phase_low || real'(value[29:16]) > phase_high) begin
      fail($sformatf("TIMER phase %0d %s, expected %0.0f to %0.0f", value[29:16], what, phase_low, phase_high));
    end
  endtask

  // Moves the count forward to target with ITPs in host interval k.
  task automatic move_count(int target, int k, inout real offset);
    int step;
    int low_target;
    while (model.count != target) begin
      step = (target - model.count) & 16'hFFFF;
      if (step > 8191) begin
        step = 8191;
      end
      low_target = (model.count + step) & 16'h3FFF;
      host_count_base = (low_target - k) & 16'h3FFF;
      send_itp(k, offset);
      offset += 6000.0;
    end
  endtask

  task automatic check_flags(string what);
    reg_check(REG_JITTER_FLAGS, what);
    reg_write(REG_JITTER_FLAGS, 32'h0000_0002);
    reg_check(REG_JITTER_FLAGS, {what, ", after clearing bit 1"});
    reg_write(REG_JITTER_FLAGS, 32'hFFFF_FFFF);
    reg_check(REG_JITTER_FLAGS, {what, ", after clearing"});
  endtask

  task automatic natural_boundaries(int count, string what);
    int seen;
    for (int i = 0; i < count; i++) begin
      seen = bc_words;
      while (bc_words == seen) begin
        #1000;
      end
      #10000;
      check_flags($sformatf("JITTER_FLAGS after count %04h %s", bc_last_value, what));
    end
  endtask

  // Sets the count with ITPs that each place themselves 114 us after a
  // boundary of their own, so the next natural boundary follows 11 us later.
  localparam real ITP_LEAD = 114000.0;

  task automatic step_count(int target);
    int step;
    while (model.count != target) begin
      step = (target - model.count) & 16'hFFFF;
      if (step >= 32768) begin
        step -= 65536;
      end
      if (step > 8191) begin
        step = 8191;
      end
      if (step < -8192) begin
        step = -8192;
      end
      send_itp_at(model.count + step, $realtime + 200.0 - ITP_LEAD, $realtime + 200.0);
    end
  endtask

  // A count correction of +1 taken about 4 cycles into a natural word gives
  // a second word while the natural one is still on bc_data. Taken about 0.5
  // cycles into the word, its boundary also comes while the jitter checks of
  // the natural one still run. earliest and latest bound the take, in cycles
  // after the natural word.
  task automatic queued_pair(int natural_count, real lead = 3.75, real earliest = 1.5, real latest = 6.0);
    int seen;
    realtime t_natural;
    realtime t_sample;
    realtime t_take;
    realtime t_start;
    seen = bc_words;
    while (bc_words == seen) begin
      #1000;
    end
    #2000;
    step_count((natural_count - 2) & 16'hFFFF);

    // Two natural words are 10,937 cycles apart to within one cycle, because
    // a word starts on a falling bc_clk edge.
    t_start = $realtime;
    while (bc_last_value != ((natural_count - 1) & 16'hFFFF) || bc_last_time < t_start) begin
      #1000;
      if ($realtime - t_start > 2.0 * HOST_INTERVAL_NS) begin
        fail($sformatf("bench: no back-channel word %04h", (natural_count - 1) & 16'hFFFF));
        return;
      end
    end
    t_natural = bc_last_time + 10937.0 * core_period;
    t_sample = t_natural + (lead - ITP_LATENCY) * core_period;
    itp_event(natural_count + 1, t_sample - ITP_LEAD, t_sample - HOST_PERIOD / 2.0);
    seen = bc_words;
    while (bc_words < seen + 2) begin
      #1000;
      if ($realtime - t_start > 3.0 * HOST_INTERVAL_NS) begin
        fail($sformatf("bench: no back-channel words after %04h", (natural_count - 1) & 16'hFFFF));
        return;
      end
    end
    t_take = last_itp_sample + ITP_LATENCY * core_period;
    $display("back-channel words %04h and %04h %0.1f core cycles apart, ITP taken %0.1f cycles after the first",
             bc_previous_value, bc_last_value, (bc_last_time - bc_previous_time) / core_period,
             (t_take - bc_previous_time) / core_period);
    if (bc_previous_value != (natural_count & 16'hFFFF) || bc_last_value != ((natural_count + 1) & 16'hFFFF)) begin
      fail($sformatf("back-channel words %04h, %04h, expected %04h, %04h", bc_previous_value, bc_last_value,
                     natural_count & 16'hFFFF, (natural_count + 1) & 16'hFFFF));
    end
    if (t_take < bc_previous_time + earliest * core_period || t_take > bc_previous_time + latest * core_period) begin
      fail("bench: the count correction missed the natural word");
    end
  endtask

  // Three boundaries close together: the natural one of count N, and from
  // one ITP of count N + 1 taken lead cycles after the natural word a
  // generated one of N + 1 and, b3 cycles after the natural word, the natural
  // one of N + 2. Requests for zero_ep follow the ITP on hevt and take the
  // query port from the checks in every second cycle, so that the checks of N
  // still run when N + 2 comes, while the back channel has already sent N.
  // Whether N + 2 meets the last cycle of those checks exactly depends on the
  // synchronizers' phase, so the callers step b3 by a quarter cycle. After a
  // triple from N the next one from N + 4 needs no ITP to set the count.
  task automatic boundary_triple(int natural_count, real lead, real b3, int zero_ep);
    int seen;
    int delta;
    real phase;
    realtime t_natural;
    realtime t_sample;
    realtime t_start;
    if (model.count != ((natural_count - 2) & 16'hFFFF)) begin
      seen = bc_words;
      while (bc_words == seen) begin
        #1000;
      end
      #2000;
      step_count((natural_count - 2) & 16'hFFFF);
    end
    t_start = $realtime;
    while (bc_last_value != ((natural_count - 1) & 16'hFFFF) || bc_last_time < t_start) begin
      #1000;
      if ($realtime - t_start > 2.0 * HOST_INTERVAL_NS) begin
        fail($sformatf("bench: no back-channel word %04h", (natural_count - 1) & 16'hFFFF));
        return;
      end
    end
    reg_write(REG_JITTER_FLAGS, 32'hFFFF_FFFF);
    t_natural = bc_last_time + (((natural_count - 1) & 1) ? 10938.0 : 10937.0) * core_period;
    t_sample = edge_after(t_natural + (lead - ITP_LATENCY) * core_period, 7.93, HOST_PERIOD);
    phase = (((natural_count + 1) & 1) ? 10938.0 : 10937.0) + 1.0 + (t_sample - t_natural) / core_period + ITP_LATENCY - b3;
    delta = int'($ceil((phase - ITP_LATENCY) * 24.0 / 35.0));
    itp_event(natural_count + 1, t_sample - (delta + 0.5) * DELTA_UNIT, t_sample - HOST_PERIOD / 2.0);
    for (int i = 0; i < 2 * NUM_EP; i++) begin
      request(zero_ep);
    end
    seen = bc_words;
    wait_until(t_natural + 40000.0);
    $display("count %04h, ITP with phase %0d taken %0.1f cycles after the natural word: %0d back-channel words, the last %04h",
             natural_count, (delta * 35) / 24 + ITP_LATENCY, (t_sample - t_natural) / core_period + ITP_LATENCY,
             bc_words - seen, bc_last_value);
    if (bc_words - seen != 3) begin
      fail($sformatf("%0d back-channel words for three boundaries from %04h", bc_words - seen, natural_count));
    end
    wait_host_idle();
    check_flags($sformatf("JITTER_FLAGS after three boundaries from %04h", natural_count));
  endtask

  task automatic test_itp_intervals();
    real offset;
    int k;

    // rings at 28 words, wrapped past their end (C < R)
    context_setup(0, 0, 150, 0, 1, 10, 40);
    context_setup(1, 1024, 150, 0, 1, 20, 30);
    context_setup(2, 2048, 150, 1, 1, 0, 20);
    context_setup(3, 3072, 150, 15, 1, 0, 10);
    context_setup(4, 4096, 150, 0, 1, 28, 28);
    context_setup(5, 5120, 150, 2, 1, 29, 40);
    context_setup(6, 6144, 150, 3, 1, 0, 27);
    context_setup(7, 7168, 150, 4, 1, 30, 60);
    for (int e = 0; e < NUM_EP; e++) begin
      void'(link_frame_next(e, 1024));
    end
    wait_link_drained();
    for (int e = 0; e < NUM_EP; e++) begin
      drain(e);
    end
    for (int e = 0; e < NUM_EP; e++) begin
      void'(link_frame_next(e, 100));
      void'(link_frame_next(e, 100));
    end
    wait_link_drained();
    reg_write(REG_JITTER_FLAGS, 32'hFFFF_FFFF);
    check_contexts("with the rings filled");

    // across 4000h, no check at n = 16
    start_grid();
    k = 0;
    offset = 3000.0;
    move_count(16'h3FFE, k, offset);
    check_flags("JITTER_FLAGS after the count moved to 3FFEh");
    natural_boundaries(3, "near 4000h");

    // across 8000h, checked at n = 16
    k = grid_interval($realtime);
    offset = $realtime - grid_boundary(k) + 3000.0;
    if (offset > 60000.0) begin
      k++;
      offset = 3000.0;
    end
    move_count(16'h7FFE, k, offset);
    check_flags("JITTER_FLAGS after the count moved to 7FFEh");
    natural_boundaries(3, "near 8000h");

    // a corrected word queued behind a natural one, every bit both ways
    queued_pair(16'h7FFF);
    queued_pair(16'h7FFE);
    queued_pair(16'h03FF);
    reg_check(REG_JITTER_FLAGS, "JITTER_FLAGS after the queued words");

    // the second boundary while the first one's checks run, due at n = 2 and 3
    reg_write(REG_JITTER_FLAGS, 32'hFFFF_FFFF);
    queued_pair(16'h0803, 0.5, -2.5, 3.8);
    check_flags("JITTER_FLAGS after a boundary queued in the checks of 0803h");
    queued_pair(16'h0C07, 0.5, -2.5, 3.8);
    check_flags("JITTER_FLAGS after a boundary queued in the checks of 0C07h");
    check_counters("after the queued words");

    // N + 2 due at n = 3, N and N + 1 not
    for (int i = 0; i < 6; i++) begin
      boundary_triple(16'h0812 + 4 * i, 0.5, 7.0 + 0.25 * i, 12);
    end
    check_counters("after three boundaries close together");

    late_itp_cases();
    skipped_boundary_cases();
  endtask

  // ---------------------------------------------------------------------
  // skipped boundary inside the checks of a natural one

  // An ITP of count 0018h with delta 7491 gives phase 10,936, the last cycle
  // of the even interval. Taken a few cycles after the natural boundary of
  // 0017h, it generates the boundary of 0018h, and the natural one of 0019h
  // follows a cycle later, so three boundaries fall inside one sweep of the
  // checks and one back-channel word. Every context checks at even counts
  // with an empty ring below its window, so the checks at 0018h set every
  // flag. lead places the take in cycles after the word of 0017h.
  localparam int SKIP_DELTA = 7491;

  task automatic skipped_boundary(real lead);
    int seen;
    int values[$];
    bit [31:0] flags;
    realtime t_start;
    realtime t_natural;
    realtime t_sample;
    if (bc_last_value != 16'h0019) begin
      seen = bc_words;
      while (bc_words == seen) begin
        #1000;
      end
      #2000;
    end
    step_count(16'h0015);
    t_start = $realtime;
    while (bc_last_value != 16'h0016 || bc_last_time < t_start) begin
      #1000;
      if ($realtime - t_start > 2.0 * HOST_INTERVAL_NS) begin
        fail("bench: no back-channel word 0016h");
        return;
      end
    end
    #1000;
    reg_write(REG_JITTER_FLAGS, 32'hFFFF_FFFF);
    reg_check(REG_JITTER_FLAGS, "JITTER_FLAGS cleared in interval 0016h");

    t_natural = bc_last_time + 10937.0 * core_period;
    t_sample = edge_after(t_natural + (lead - ITP_LATENCY) * core_period, 7.93, HOST_PERIOD);
    itp_event(16'h0018, t_sample - (SKIP_DELTA + 0.5) * DELTA_UNIT, t_sample - HOST_PERIOD / 2.0);
    seen = bc_words;
    while ($realtime < t_natural + 20000.0) begin
      #5;
      if (bc_words != seen) begin
        values.push_back(bc_last_value);
        seen = bc_words;
      end
    end
    reg_read(REG_JITTER_FLAGS, flags);
    $display("ITP of count 0018h with phase %0d taken %0.1f cycles after word 0017h: words %p, JITTER_FLAGS %02h",
             (SKIP_DELTA * 35) / 24 + ITP_LATENCY, (t_sample - t_natural) / core_period + ITP_LATENCY, values, flags);
    if (values.size() != 3 || values[0] != 16'h0017 || values[1] != 16'h0018 || values[2] != 16'h0019) begin
      fail($sformatf("back-channel words %p around a skipped boundary, expected 0017h, 0018h, 0019h", values));
    end
    if (flags[NUM_EP-1:0] != {NUM_EP{1'b1}}) begin
      fail($sformatf("JITTER_FLAGS %02h after the checks at 0018h, expected every flag", flags));
    end
    reg_check(REG_JITTER_FLAGS, "JITTER_FLAGS after a skipped boundary");
  endtask

  task automatic skipped_boundary_cases();
    for (int e = 0; e < NUM_EP; e++) begin
      context_setup(e, 1024 * e, 512, 1, 1, 1, 16'h3FFF);
    end
    for (int i = 0; i < 8; i++) begin
      skipped_boundary(0.5 + 0.5 * i);
    end
    reg_write(REG_JITTER_FLAGS, 32'hFFFF_FFFF);
    check_counters("after the skipped boundaries");
  endtask

  // An ITP sampled 124.95 us into its interval (delta 7497) converts to a
  // phase of 10945 cycles, beyond the interval, and belongs to the next one.
  // The locked timer must keep its boundaries and send no extra word, and a
  // forward correction must send exactly one word.
  localparam real LATE_OFFSET = 124950.0;

  // Fails when a natural word after a late ITP lies more than 3.5 cycles
  // outside the phases seen before it: the ITP latency varies by up to about
  // 2 cycles (the specification's ITP section), the conversion's floor loses
  // up to 1 cycle, and the interval lengths of 10,937 and 10,938 cycles stand
  // half a cycle either side of the host's 125 us.
  task automatic check_late_phase(real low, real high, string what);
    foreach (phase_offsets[i]) begin
      if (phase_offsets[i] < low - 3.5 || phase_offsets[i] > high + 3.5) begin
        fail($sformatf("%s: a boundary %0.1f core cycles after the host's, %0.1f to %0.1f before the late ITP", what, phase_offsets[i], low, high));
        break;
      end
    end
  endtask

  // An ITP of count W at the end of interval W, taken LATE_TAKE cycles after
  // the first nibble of word W + 1, so about 6 cycles after the local
  // boundary. The delta is exact, because the sample edge is known. A phase
  // at or beyond the length of interval W (10,937 cycles when W is even,
  // 10,938 when odd) belongs to W + 1 and sends no word. A shorter one takes
  // the count back to W, and the next boundary repeats W + 1 at once.
  localparam real LATE_TAKE = 4.0;

  task automatic late_edge(int parity, int delta);
    int seen;
    int words;
    int value;
    int phase;
    bit late;
    realtime t_start;
    realtime t_natural;
    realtime t_sample;
    t_start = $realtime;
    do begin
      seen = bc_words;
      while (bc_words == seen) begin
        #1000;
        if ($realtime - t_start > 3.0 * HOST_INTERVAL_NS) begin
          fail("bench: no back-channel word before an ITP at the interval's end");
          return;
        end
      end
    end while ((bc_last_value & 1) != parity);
    value = bc_last_value;
    phase = (delta * 35) / 24 + ITP_LATENCY;
    late = phase >= (parity ? 10938 : 10937);

    t_natural = bc_last_time + (parity ? 10938.0 : 10937.0) * core_period;
    t_sample = edge_after(t_natural + (LATE_TAKE - ITP_LATENCY) * core_period, 7.93, HOST_PERIOD);
    itp_event(value, t_sample - (delta + 0.5) * DELTA_UNIT, t_sample - HOST_PERIOD / 2.0);
    seen = bc_words;
    wait_until(t_natural + 20000.0);
    words = bc_words - seen;
    $display("ITP of count %04h with phase %0d: %0d back-channel words at the boundary, the last %04h",
             value & 16'h3FFF, phase, words, bc_last_value);
    if (words != (late ? 1 : 2) || bc_last_value != ((value + 1) & 16'hFFFF)) begin
      fail($sformatf("ITP of count %04h with phase %0d: %0d words at the boundary, the last %04h, expected %0d, the last %04h",
                     value & 16'h3FFF, phase, words, bc_last_value, late ? 1 : 2, (value + 1) & 16'hFFFF));
    end
  endtask

  // Locks the timer on four ITPs from a fresh grid and gives the range of the
  // boundary phase that it then holds.
  task automatic lock_timer(input logic [15:0] count_offset, output real low, output real high);
    start_grid();
    host_count_base = (model.count + count_offset) & 16'h3FFF;
    for (int k = 0; k < 4; k++) begin
      send_itp(k, 1000.0 * random_range(3, 100));
      if (k == 0) begin
        phase_check_on = 1;
        phase_offsets.delete();
      end
    end
    wait_until(grid_boundary(4) + 20000.0);
    low = 1.0e9;
    high = -1.0e9;
    foreach (phase_offsets[i]) begin
      low = (phase_offsets[i] < low) ? phase_offsets[i] : low;
      high = (phase_offsets[i] > high) ? phase_offsets[i] : high;
    end
  endtask

  task automatic late_itp_cases();
    real low;
    real high;
    lock_timer(16'h0345, low, high);
    check_phase("before the late ITP");
    reg_check(REG_STATUS, "STATUS before the late ITP");

    // locked, count right
    send_itp(4, LATE_OFFSET);
    wait_until(grid_boundary(8) + 20000.0);
    check_late_phase(low, high, "after a late ITP");
    check_phase("after a late ITP");
    reg_check(REG_STATUS, "STATUS after the late ITP");

    // count 2 ahead, after two ITPs that restore the phase
    send_itp(8, 1000.0 * random_range(3, 100));
    send_itp(9, 1000.0 * random_range(3, 100));
    wait_until(grid_boundary(10) + 20000.0);
    phase_offsets.delete();
    host_count_base += 2;
    send_itp(10, LATE_OFFSET);
    wait_until(grid_boundary(14) + 20000.0);
    check_late_phase(low, high, "after a late ITP with a count correction");
    check_phase("after a late ITP with a count correction");

    // phases of 10,936 to 10,939 against both interval lengths
    phase_check_on = 0;
    late_edge(0, 7492);
    late_edge(0, 7491);
    late_edge(1, 7493);
    late_edge(1, 7492);
    reg_check(REG_STATUS, "STATUS after ITPs at the interval's end");
    check_counters("at the end");
  endtask

  // ---------------------------------------------------------------------
  // ITPs right behind requests

  // The scheduler takes a request every second core cycle at best, and none
  // while host_rd holds eight grants, so requests that come at one per hclk
  // cycle wait in the request FIFO. An ITP that follows them must still reach
  // the timer with its fixed latency. Endpoint 0 gets bursts and endpoint 1,
  // whose ring stays empty, zero-length responses.
  localparam int QUEUE_EP = 0;
  localparam int EMPTY_EP = 1;

  // Sends the ITP of host interval k right behind a run of requests, first
  // the ones granted a burst (frames frames of length bytes each), then the
  // zero-length ones. With second set, the ITP of interval k + 1 follows while
  // the first still waits. The boundaries must keep the locked phase (low to
  // high) with one back-channel word per host boundary. Clean ITPs in
  // intervals k + 3 and k + 4 then bring the timer back.
  task automatic queued_itp(int bursts, int frames, int length, int zero_length, bit second, real low, real high,
                            string what);
    int k;
    int words_before;
    int words;
    realtime last;

    // frames for the bursts
    if (bursts > 0) begin
      set_burst(QUEUE_EP, frames);
      for (int f = 0; f < bursts * frames; f++) begin
        void'(link_frame_next(QUEUE_EP, length));
      end
      wait_link_drained();
    end

    // requests, then the ITP in the next hclk cycle
    k = grid_interval($realtime) + 1;
    wait_until(grid_boundary(k) + 1000.0 * random_range(5, 40));
    words_before = bc_words;
    last = last_itp_sample;
    for (int i = 0; i < bursts; i++) begin
      request(QUEUE_EP);
    end
    for (int i = 0; i < zero_length; i++) begin
      request(EMPTY_EP);
    end
    itp_event(host_count(k), grid_boundary(k), 0);
    if (second) begin
      itp_event(host_count(k + 1), grid_boundary(k + 1), grid_boundary(k + 1) + 1000.0 * random_range(3, 15));
    end
    while (last_itp_sample == last) begin
      #100;
    end
    $display("%s: ITP of interval %0d sampled %0.1f us into it", what, k, (last_itp_sample - grid_boundary(k)) / 1000.0);
    wait_host_idle();
    if (second) begin
      while (last_itp_sample < grid_boundary(k + 1)) begin
        #100;
      end
    end
    #(ITP_LATENCY * core_period + 1000.0);
    model.take_itps($realtime);

    // three host boundaries
    wait_until(grid_boundary(k + 3) + 40000.0);
    words = bc_words - words_before;
    if (words != 3) begin
      fail($sformatf("%s: %0d back-channel words for 3 host boundaries", what, words));
    end
    check_late_phase(low, high, what);
    check_phase(what);
    reg_check(REG_STATUS, {"STATUS ", what});

    send_itp(k + 3, 1000.0 * random_range(50, 100));
    send_itp(k + 4, 1000.0 * random_range(50, 100));
  endtask

  task automatic itp_queue_cases();
    real low;
    real high;
    context_setup(QUEUE_EP, 0, 8192, 0, 1);
    context_setup(EMPTY_EP, 8192, 512, 0, 1);

    // lock
    lock_timer(16'h0567, low, high);
    check_phase("before the queued ITPs");
    reg_check(REG_STATUS, "STATUS before the queued ITPs");

    // Requests at one per hclk cycle outrun the scheduler, and host_rd keeps
    // up with zero-length grants. Runs of 34 go beyond the 2 x NUM_EP that the
    // host may have waiting, so the model lets the last ones be dropped.
    queued_itp(0, 0, 0, 8, 0, low, high, "after an ITP behind 8 requests");
    queued_itp(0, 0, 0, 34, 0, low, high, "after an ITP behind 34 requests");
    queued_itp(0, 0, 0, 34, 0, low, high, "after another ITP behind 34 requests");

    // One burst runs and eight grants fill host_rd's queue, so gr_ready is low
    // and six requests wait in the request FIFO ahead of the ITP.
    queued_itp(1, 1, 64, 14, 0, low, high, "after an ITP behind a 64-byte burst and 14 requests");
    queued_itp(1, 1, 1024, 14, 0, low, high, "after an ITP behind a 1024-byte burst and 14 requests");

    // Two bursts of 15 frames of 1,024 bytes hold the FIFO head past the next
    // host boundary, so requests still wait when the ITP of the next interval
    // comes.
    queued_itp(2, 15, 1024, 9, 1, low, high, "after two ITPs behind two bursts of 15 frames");

    reg_check(REG_STATUS, "STATUS at the end");
    check_counters("at the end");
    check_contexts("at the end");
  endtask

  // ---------------------------------------------------------------------
  // cases from the ring model

  function automatic realtime edge_after(realtime t, realtime first, real period);
    return first + period * $ceil((t - first) / period);
  endfunction

  // A link reset swept across the open of a 64-byte frame. The frame is either
  // cut or ignored, and the context must take the next frame and apply a
  // CTX_BASE write.
  task automatic case_link_reset_open(real first_offset, real step, int count);
    bit [31:0] value;
    int cut_before;
    realtime t_header;
    realtime t_write;
    context_setup(1, 500, 120, 0, 1);
    for (int i = 0; i < count; i++) begin
      t_header = edge_after($realtime + 3000.0, 3.71, LINK_PERIOD);
      t_write = t_header + first_offset + step * i;
      void'(link_frame_next(1, 64, t_header - 1.0));
      cut_before = model.cut_frames;
      reg_write(REG_CONTROL, 1, t_write - SPI_WRITE_SPAN);
      reg_write(REG_CONTROL, 0);
      void'(link_frame_next(1, 40 + i, spi_last_rise + 200.0));
      reg_read(REG_CUT_FRAMES, value);
      $display("SWEEP link reset %0.1f ns after the header at the pins: %s", t_write - t_header,
               (value == cut_before) ? "ignored" : "cut");
      if (value != cut_before && value != cut_before + 1) begin
        fail($sformatf("CUT_FRAMES %0d after a link reset at one header, expected %0d or %0d", value, cut_before, cut_before + 1));
      end
      model.cut_frames = value;
      reg_check(REG_CTX_STATUS + 4, "CTX_STATUS(1) after the frame that follows a link reset");
      reg_write(REG_CTX_BASE + 4, {2'd0, 14'd120, 2'd0, 14'd500});
      wait_context_applied(1);
    end
  endtask

  // A request swept across a CTX_BASE write of its context. Either answer is
  // allowed, the setting must apply and READY must stay in range.
  task automatic case_request_reconfigure(real first_offset, real step, int count);
    int zero_before;
    realtime t_sample;
    realtime t_write;
    context_setup(2, 1000, 200, 0, 1);
    for (int i = 0; i < count; i++) begin
      void'(link_frame_next(2, 48 + i));
      wait_link_drained();
      reg_check(REG_CTX_STATUS + 8, "CTX_STATUS(2) before the request");
      t_sample = edge_after($realtime + 3000.0, 7.93, HOST_PERIOD);
      t_write = t_sample + first_offset + step * i;
      zero_before = zero_length_seen;
      model.busy_unsure[2] = 1;
      request(2, t_sample - 1.0);
      reg_write(REG_CTX_BASE + 8, {2'd0, 14'd200, 2'd0, 14'd1000}, t_write - SPI_WRITE_SPAN);
      wait_host_idle();
      $display("SWEEP CTX_BASE write %0.1f ns after the request: %s", t_write - t_sample,
               (zero_length_seen != zero_before) ? "zero-length" : "granted");
      wait_context_applied(2);
      model.busy_unsure[2] = 0;
      reg_check(REG_CTX_STATUS + 8, "CTX_STATUS(2) after a request met a CTX_BASE write");
    end
  endtask

  // Two requests in consecutive hclk cycles, each granted a burst of 2
  task automatic case_back_to_back_grants();
    int lengths[$];
    int granted_before;
    context_setup(3, 2000, 90, 0, 2);
    lengths = '{40, 200, 8, 100, 64, 33, 120, 9};
    for (int round = 0; round < 3; round++) begin
      foreach (lengths[i]) begin
        if (i < 4 || round > 0) begin
          void'(link_frame_next(3, lengths[(i + round) % lengths.size()]));
        end
      end
      wait_link_drained();
      while (model.ctx[3].frames.size() > 4) begin
        request(3);
        wait_host_idle();
      end
      reg_check(REG_CTX_STATUS + 12, "CTX_STATUS(3) before two requests");
      granted_before = responses_granted;
      request(3);
      request(3);
      wait_host_idle();
      if (responses_granted != granted_before + 2) begin
        fail("two requests against 4 frames with bursts of 2: expected two bursts");
      end
      reg_check(REG_CTX_STATUS + 12, "CTX_STATUS(3) after two bursts back to back");
    end
  endtask

  // A request swept across the commit of a frame into an empty ring, whose
  // descriptor word holds a stale descriptor from an earlier lap
  task automatic case_descriptor_after_commit(int first_cycle, int count);
    int length;
    int zero_before;
    int granted_before;
    realtime t_start;
    realtime t_end;
    context_setup(4, 3000, 23, 0, 1);
    for (int i = 0; i < count; i++) begin
      length = 9 + (7 * i) % 40;
      t_start = edge_after($realtime + 200.0, 3.71, LINK_PERIOD);
      t_end = t_start + LINK_PERIOD * ((length + 3) / 4 + 2);
      void'(link_frame_next(4, length, t_start - 1.0));
      zero_before = zero_length_seen;
      granted_before = responses_granted;
      request(4, edge_after(t_end, 7.93, HOST_PERIOD) + HOST_PERIOD * (first_cycle + i) - 1.0);
      wait_host_idle();
      $display("SWEEP request %0d hclk cycles after the end word: %s", first_cycle + i,
               (zero_length_seen != zero_before) ? "zero-length" : "granted");
      drain(4);
    end
    reg_check(REG_CTX_STATUS + 16, "CTX_STATUS(4) after the requests at commit");
  endtask

  task automatic test_ring_cases();
    case_link_reset_open(-30.0, 15.3, 20);
    case_request_reconfigure(-30.0, 15.3, 20);
    case_back_to_back_grants();
    case_descriptor_after_commit(-2, 16);
    check_counters("at the end");
    check_contexts("at the end");
  endtask

  // A grant that host_rd holds when the host reset comes may skip its first
  // frame, counted, before anything reaches the bus.
  task automatic settle_host_cut(int e, real offset);
    bit [31:0] value;
    isb_context c;
    c = model.ctx[e];
    reg_read(REG_CTX_STATUS + 7'(4 * e), value);
    if (c.frames.size() > 0 && value[13:0] == c.fill() - c.frames[0].words && value[29:16] == c.ready_frames() - 1) begin
      model.frame_cut(c.frames[0]);
      $display("SWEEP host reset %0.1f ns after the request: held frame skipped", offset);
    end else begin
      $display("SWEEP host reset %0.1f ns after the request: no frame skipped", offset);
    end
  endtask

  // A request swept across a host reset. The request may be lost, the first
  // response after the reset must answer a later request, READY must hold
  // every committed frame, and the ring must drain and apply a CTX_BASE write.
  task automatic case_host_reset_request(real first_offset, real step, int count);
    int zero_before;
    int granted_before;
    realtime t_sample;
    realtime t_write;
    context_setup(0, 0, 400, 0, 2);
    for (int i = 0; i < count; i++) begin
      for (int f = 0; f < 4; f++) begin
        void'(link_frame_next(0, 60 + 4 * i + f));
      end
      wait_link_drained();
      t_sample = edge_after($realtime + 3000.0, 7.93, HOST_PERIOD);
      t_write = t_sample + first_offset + step * i;
      request(0, t_sample - 1.0);
      reg_write(REG_CONTROL, 2, t_write - SPI_WRITE_SPAN);
      reg_write(REG_CONTROL, 0);
      settle_host_cut(0, t_write - t_sample);
      reg_check(REG_CTX_STATUS, "CTX_STATUS(0) after a host reset at a request");
      reg_check(REG_CUT_FRAMES, "CUT_FRAMES after a host reset at a request");
      zero_before = zero_length_seen;
      granted_before = responses_granted;
      request(0);
      wait_host_idle();
      if (responses_granted != granted_before + 1 || zero_length_seen != zero_before) begin
        fail("the first request after a host reset got no burst of 2 from 4 ready frames");
      end
      set_burst(0, 1);
      drain(0);
      set_burst(0, 2);
      reg_write(REG_CTX_BASE, {2'd0, 14'd400, 2'd0, 14'd0});
      wait_context_applied(0);
    end
  endtask

  // A host reset while a frame that host_rd has finished is still on the bus.
  // Only the frame that host_rd holds is counted, the finished one is lost.
  task automatic case_host_reset_done_frame(int first_cycle, int step, int count);
    bit [31:0] value;
    int cut_before;
    realtime t_sample;
    realtime latency;
    isb_frame held;
    isb_context c;
    c = model.ctx[5];
    context_setup(5, 5000, 600, 0, 2);

    // request to first bus cycle
    void'(link_frame_next(5, 120));
    void'(link_frame_next(5, 200));
    wait_link_drained();
    request(5);
    wait_burst_start(5);
    latency = rx_frame_start_time - last_request_sample;
    wait_host_idle();
    $display("first bus cycle %0.1f ns after the request", latency);

    for (int i = 0; i < count; i++) begin
      void'(link_frame_next(5, 120));
      void'(link_frame_next(5, 200));
      void'(link_frame_next(5, 64));
      wait_link_drained();
      held = c.frames[1];
      cut_before = model.cut_frames;
      t_sample = edge_after($realtime + 3000.0, 7.93, HOST_PERIOD);
      request(5, t_sample - 1.0);
      reg_write(REG_CONTROL, 2, t_sample + latency + HOST_PERIOD * (first_cycle + step * i) - SPI_WRITE_SPAN);
      if (spi_last_rise - mark_seen_time > 50.0 || rx_frame_index != 0) begin
        fail("bench: the host reset fell outside the first frame of the burst");
      end
      reg_write(REG_CONTROL, 0);

      // the finished frame gone uncounted, or no frame finished yet
      reg_read(REG_CTX_STATUS + 20, value);
      if (c.frames.size() > 0 && c.frames[0] == held && value[13:0] == c.fill() - held.words
          && value[29:16] == c.ready_frames() - 1) begin
        model.retire_frame(held);
        $display("SWEEP host reset %0d hclk cycles into a finished frame: held frame skipped", first_cycle + step * i);
      end else begin
        $display("SWEEP host reset %0d hclk cycles into a finished frame: frame on the bus cut", first_cycle + step * i);
      end
      if (model.cut_frames != cut_before + 1) begin
        fail("bench: no frame cut on the host bus");
      end
      reg_check(REG_CUT_FRAMES, "CUT_FRAMES after a host reset behind a finished frame");
      reg_check(REG_CTX_STATUS + 20, "CTX_STATUS(5) after a host reset behind a finished frame");
      set_burst(5, 1);
      drain(5);
      set_burst(5, 2);
    end
  endtask

  // Requests waiting behind bursts of four 1,024-byte frames (20 us on the
  // bus). Up to 2 x NUM_EP may wait without a drop. Beyond that a request that
  // finds the request FIFO full is dropped and counted, and the FIFO and
  // host_rd's 8 grants hold at most REQUEST_FIFO + 9 of a run sent while the
  // burst runs. A host reset discards waiting requests without a count.
  function automatic int request_fifo_entries();
    int entries;
    entries = 1;
    while (entries < 2 * NUM_EP + 8) begin
      entries *= 2;
    end
    return entries;
  endfunction

  localparam int BOUND_EP = 1;
  localparam int GRANT_EP = 2;
  localparam int DISABLED_EP = 4;
  localparam int OVERFLOW_RUN = 60;

  // The scheduler counts a zero-length response when it hands the grant to
  // host_rd, so grants that a host reset discards may be counted as well.
  task automatic settle_zero_responses(string what);
    bit [31:0] value;
    reg_read(REG_ZERO_RESPONSES, value);
    if (value < model.zero_responses || value > model.zero_responses + model.zero_slack) begin
      fail($sformatf("ZERO_RESPONSES %0d %s, expected %0d to %0d", value, what, model.zero_responses,
                     model.zero_responses + model.zero_slack));
    end
    model.zero_responses = value;
    model.zero_slack = 0;
  endtask

  task automatic case_request_bound();
    bit [31:0] drops;
    int eps[$];
    int others[$];
    int zero_before;
    int granted_before;
    int drops_before;
    int answered;
    int cut_before;
    int held;
    realtime land;
    context_setup(BOUND_EP, 6000, 8000, 0, 4);
    context_setup(GRANT_EP, 14100, 1000, 0, 1);
    for (int f = 0; f < 12; f++) begin
      void'(link_frame_next(BOUND_EP, 1024));
    end
    for (int f = 0; f < NUM_EP; f++) begin
      void'(link_frame_next(GRANT_EP, random_range(40, 120)));
    end
    wait_link_drained();

    // at the bound, half of them granted
    request(BOUND_EP);
    wait_burst_start(BOUND_EP);
    zero_before = zero_length_seen;
    granted_before = responses_granted;
    others = '{DISABLED_EP, NUM_EP, 12, DISABLED_EP, 9, 15, DISABLED_EP, 13};
    for (int i = 0; i < NUM_EP; i++) begin
      eps.push_back(GRANT_EP);
      eps.push_back(others[i % others.size()]);
    end
    foreach (eps[i]) begin
      request(eps[i]);
    end
    wait_host_idle();
    if (responses_granted != granted_before + NUM_EP || zero_length_seen != zero_before + NUM_EP) begin
      fail($sformatf("%0d requests waiting behind a burst: %0d bursts and %0d zero-length responses, expected %0d of each",
                     2 * NUM_EP, responses_granted - granted_before, zero_length_seen - zero_before, NUM_EP));
    end
    reg_check(REG_REQUEST_DROPS, "REQUEST_DROPS after 2 x NUM_EP requests waiting");

    // beyond the bound
    request(BOUND_EP);
    wait_burst_start(BOUND_EP);
    zero_before = zero_length_seen;
    drops_before = model.request_drops;
    for (int i = 0; i < OVERFLOW_RUN; i++) begin
      request(DISABLED_EP);
    end
    wait_host_idle();
    answered = zero_length_seen - zero_before;
    reg_read(REG_REQUEST_DROPS, drops);
    $display("%0d requests back to back behind a burst: %0d answered, REQUEST_DROPS %0d", OVERFLOW_RUN, answered, drops);
    if (answered + drops != OVERFLOW_RUN || drops != model.request_drops - drops_before) begin
      fail($sformatf("%0d requests sent: %0d responses and REQUEST_DROPS %0d", OVERFLOW_RUN, answered, drops));
    end
    held = request_fifo_entries() + 8 + 1;
    if (drops < OVERFLOW_RUN - held || drops > OVERFLOW_RUN - 2 * NUM_EP) begin
      fail($sformatf("REQUEST_DROPS %0d after %0d requests behind a burst, expected %0d to %0d", drops, OVERFLOW_RUN,
                     OVERFLOW_RUN - held, OVERFLOW_RUN - 2 * NUM_EP));
    end
    check_counters("after requests beyond the bound");

    // host reset with requests waiting
    request(BOUND_EP);
    wait_burst_start(BOUND_EP);
    for (int i = 0; i < 2 * NUM_EP; i++) begin
      request(DISABLED_EP);
    end
    land = rx_frame_start_time + 256 * HOST_PERIOD + random_range(30, 90) * HOST_PERIOD;
    zero_before = zero_length_seen;
    cut_before = model.cut_frames;
    reg_write(REG_CONTROL, 2, land - SPI_WRITE_SPAN);
    if (spi_last_rise - mark_seen_time > 50.0 || zero_length_seen != zero_before) begin
      fail("bench: the host reset fell outside the burst");
    end
    request(DISABLED_EP, spi_last_rise + 400.0);
    #1000;
    reg_write(REG_CONTROL, 0);
    reg_check(REG_REQUEST_DROPS, "REQUEST_DROPS after a host reset with requests waiting");
    if (model.cut_frames != cut_before + 1) begin
      fail("the host reset behind waiting requests cut no frame");
    end
    request(DISABLED_EP);
    wait_host_idle();
    if (zero_length_seen != zero_before + 1) begin
      fail($sformatf("%0d responses after the host reset to one request", zero_length_seen - zero_before));
    end
    settle_zero_responses("after a host reset with requests waiting");
    reg_write(REG_REQUEST_DROPS, 32'hFFFF_FFFF);
    reg_check(REG_REQUEST_DROPS, "REQUEST_DROPS after its write");
    set_burst(BOUND_EP, 1);
    drain(BOUND_EP);
  endtask

  task automatic test_host_cases();
    case_host_reset_request(80.0, 13.3, 10);
    case_host_reset_done_frame(8, 4, 5);
    case_request_bound();
    check_counters("at the end");
    check_contexts("at the end");
  endtask

  // ---------------------------------------------------------------------
  // link at full rate: faulty frames back to back ahead of good ones

  localparam int RATE_EP = 1;
  localparam bit [31:0] RATE_HEADER = 32'h0000_1064;
  localparam int RATE_GOOD = 3;
  localparam int RATE_LENGTH = 20;

  // Reads every word of a stored frame and reports the first one that differs.
  task automatic stored_frame_check(isb_context c, isb_frame f, string what);
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] mask;
    string half_name;
    int address;
    for (int w = 0; w < f.words; w++) begin
      address = c.base + (f.position - c.base + w) % c.size;
      if (w == 0 || address == c.base) begin
        reg_write(REG_BUF_ADDR, address);
      end
      for (int half = 0; half < 2; half++) begin
        spi_transfer(1, half ? REG_BUF_DATA_HI : REG_BUF_DATA_LO, 0, value, expected, mask);
        if (((value ^ expected) & mask) != 0) begin
          half_name = half ? "high" : "low";
          fail($sformatf("%s: frame %0d of endpoint %0d, word %0d at %0d, %s half reads %08h, expected %08h", what, f.seq,
                         f.ep, w, address, half_name, value, expected));
          return;
        end
      end
    end
  endtask

  // Sends faulty frames of RATE_HEADER for context 1 (start words alone, or
  // each followed by an end word), then three good frames, every word in the
  // lrx_clk cycle after the one before.
  task automatic link_rate_case(string what, int faulty, bit with_end);
    bit [31:0] value;
    bit [31:0] errors_before;
    bit [31:0] errors_after;
    int model_before;
    int first_tag;
    int last_tag;
    int tag;
    int words;
    realtime span;

    // empty ring after rst_n
    chip_reset();
    #200;
    context_setup(RATE_EP, 0, 16'h1000, 0, RATE_GOOD);
    reg_read(REG_CTX_STATUS + 7'(4 * RATE_EP), value);
    if (value != 0) begin
      fail($sformatf("%s: CTX_STATUS(%0d) reads %08h before the words, expected an empty ring", what, RATE_EP, value));
    end
    reg_read(REG_FRAME_ERRORS, errors_before);
    model_before = model.frame_errors;

    // words, queued at once
    first_tag = link_next_tag;
    for (int f = 0; f < faulty; f++) begin
      tag = link_next_tag++;
      link_push(CODE_START, CODE_START, RATE_HEADER, tag, RATE_EP, 0);
      if (with_end) begin
        link_push(CODE_END, CODE_END, random32(), tag, RATE_EP, 0);
      end
    end
    for (int f = 0; f < RATE_GOOD; f++) begin
      last_tag = link_frame_next(RATE_EP, RATE_LENGTH);
    end
    words = faulty * (with_end ? 2 : 1) + RATE_GOOD * ((RATE_LENGTH + 3) / 4 + 2);
    wait_link_drained();
    span = tag_end_time[last_tag] - tag_start_time[first_tag];
    if (span < words * LINK_PERIOD - 0.01 || span > words * LINK_PERIOD + 0.01) begin
      fail($sformatf("bench: %s took %0.1f ns on the link for %0d words", what, span, words));
    end
    if (model.frame_errors - model_before != faulty || model.ctx[RATE_EP].ready_frames() != RATE_GOOD) begin
      fail($sformatf("bench: %s gives the model %0d frame errors and %0d frames", what, model.frame_errors - model_before,
                     model.ctx[RATE_EP].ready_frames()));
    end

    // counts
    reg_read(REG_FRAME_ERRORS, errors_after);
    reg_read(REG_CTX_STATUS + 7'(4 * RATE_EP), value);
    $display("%s: FRAME_ERRORS +%0d, READY %0d, fill %0d words", what, errors_after - errors_before, value[29:16],
             value[13:0]);
    if (errors_after - errors_before != faulty) begin
      fail($sformatf("%s: FRAME_ERRORS rose by %0d, expected %0d", what, errors_after - errors_before, faulty));
    end
    if (value[29:16] != RATE_GOOD) begin
      fail($sformatf("%s: READY is %0d, expected %0d", what, value[29:16], RATE_GOOD));
    end
    if (value[13:0] != model.ctx[RATE_EP].fill()) begin
      fail($sformatf("%s: fill level %0d words, expected %0d", what, value[13:0], model.ctx[RATE_EP].fill()));
    end
    reg_check(REG_CRC_ERRORS, {"CRC_ERRORS after ", what});
    reg_check(REG_SEQ_GAPS, {"SEQ_GAPS after ", what});
    reg_check(REG_OVERFLOW_DROPS, {"OVERFLOW_DROPS after ", what});

    // stored frames, then one burst of all three on the host bus
    foreach (model.ctx[RATE_EP].frames[i]) begin
      stored_frame_check(model.ctx[RATE_EP], model.ctx[RATE_EP].frames[i], what);
    end
    request(RATE_EP);
    wait_host_idle();
    reg_check(REG_CTX_STATUS + 7'(4 * RATE_EP), {"CTX_STATUS(1) after the burst of ", what});
  endtask

  task automatic test_link_rate();
    if (core_period < 11.427 || core_period > 11.429) begin
      fail($sformatf("bench: link_rate runs with core_clk at 11.428 ns, not %0.3f ns", core_period));
    end
    link_rate_case("case (a), 5 start words", 5, 0);
    link_rate_case("case (b), 12 start words", 12, 0);
    link_rate_case("case (c), 64 frames of a start and an end word", 64, 1);
  endtask

  // Each test runs in a process of its own, which keeps the generated code
  // of any one process small enough to compile quickly.
  real watchdog_limit = 1.0e6;
  bit test_known = 0;
  event test_start;
  event test_end;

  initial begin
    int seed;
    seed = 0;
    foreach (tx_seq[i]) begin
      tx_seq[i] = 0;
    end
    foreach (stream_hold[i]) begin
      stream_hold[i] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    map_build();
    rng.state = 32'h2545_F491 ^ seed;
    case (test_name)
      "itp": watchdog_limit = 9.5e6;
      "itp_intervals": watchdog_limit = 9.5e6;
      "host_cases": watchdog_limit = 2.0e6;
      "reconfig": watchdog_limit = 2.0e6;
      "link_errors": watchdog_limit = 2.0e6;
      "spi": watchdog_limit = 3.0e6;
      default: watchdog_limit = 1.0e6;
    endcase
    #0.5;
    model.tc = core_period;
    model.th = HOST_PERIOD;
    model.forget_buffer();
    chip_reset();
    #200;
    ->test_start;
    #1;
    if (test_known) begin
      @(test_end);
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    #2000;
    finish_run();
  end

  initial begin
    #1.0;
    #(watchdog_limit);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_limit / 1000.0));
    finish_run();
  end

  initial begin
    @(test_start);
    if (test_name == "workload") begin
      test_known = 1;
      test_workload();
      ->test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "resets") begin
      test_known = 1;
      test_resets();
      ->test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "host_resets") begin
      test_known = 1;
      test_host_resets();
      ->test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "link_errors") begin
      test_known = 1;
      test_link_errors();
      test_link_rate();
      ->test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "rings") begin
      test_known = 1;
      test_rings();
      ->test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "short_bursts") begin
      test_known = 1;
      test_short_bursts();
      ->test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reconfig") begin
      test_known = 1;
      test_reconfig();
      ->test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "spi") begin
      test_known = 1;
      test_spi();
      ->test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "itp") begin
      test_known = 1;
      test_itp();
      ->test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "itp_intervals") begin
      test_known = 1;
      test_itp_intervals();
      ->test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "ring_cases") begin
      test_known = 1;
      test_ring_cases();
      ->test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "host_cases") begin
      test_known = 1;
      test_host_cases();
      ->test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "link_rate") begin
      test_known = 1;
      test_link_rate();
      ->test_end;
    end
  end

endmodule
