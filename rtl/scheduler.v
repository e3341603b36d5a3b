// Service-interval scheduler. A bus-interval timer, locked to the host's ITPs,
// alternates intervals of INTERVAL_EVEN and INTERVAL_ODD cycles by the parity
// of its count. A request gets its burst when the ring holds it and a
// zero-length grant otherwise, and after each boundary the endpoints that are
// due have their fill level checked against the jitter window.
module scheduler #(
    parameter NUM_EP = 8,
    parameter INTERVAL_EVEN = 10937,
    parameter INTERVAL_ODD = 10938
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 ev_valid,
    output wire                 ev_ready,
    input  wire [3:0]           ev_ep,
    input  wire                 itp_valid,
    input  wire [26:0]          itp_data,

    input  wire [NUM_EP*4-1:0]  cfg_interval,
    input  wire [NUM_EP*4-1:0]  cfg_burst,
    input  wire [NUM_EP*14-1:0] cfg_window_low,
    input  wire [NUM_EP*14-1:0] cfg_window_high,

    output wire [3:0]           query_ep,
    input  wire                 query_enabled,
    input  wire [13:0]          query_ready,
    input  wire [13:0]          query_level,
    output wire                 release_valid,
    output wire [3:0]           release_ep,
    output wire [3:0]           release_frames,

    output wire                 gr_valid,
    input  wire                 gr_ready,
    output wire [3:0]           gr_ep,
    output wire [3:0]           gr_frames,

    output reg                  boundary,
    output reg  [15:0]          timer_count,
    output reg  [13:0]          timer_phase,
    output reg                  timer_locked,
    output reg  [NUM_EP-1:0]    jitter_set,
    output reg                  cnt_itp_missed,
    output reg                  cnt_zero_response
);

    // From the hclk edge that samples the ITP's first byte to the core edge
    // that loads the new phase there are 11 to 12 cycles: 7 for the three
    // further bytes and the holding register, 1 to 2 for the toggle's
    // synchronizer, and 3 here (capture, two stages of conversion).
    localparam ITP_LATENCY = 12;
    localparam [32:0] LATENCY_TERM = ITP_LATENCY << 17;
    localparam [13:0] LAST_EVEN = INTERVAL_EVEN - 1;
    localparam [13:0] LAST_ODD = INTERVAL_ODD - 1;
    localparam PAD = 16 - NUM_EP;

    // configuration, padded to 16 endpoints
    wire [63:0]  all_burst;
    wire [223:0] all_low;
    wire [223:0] all_high;

    assign all_burst = {{(PAD*4){1'b0}}, cfg_burst};
    assign all_low = {{(PAD*14){1'b0}}, cfg_window_low};
    assign all_high = {{(PAD*14){1'b0}}, cfg_window_high};

    // The request at the FIFO head is copied into a register and decided a
    // cycle later, which keeps the FIFO read off the query path. The event
    // stays in the FIFO until its grant is taken, so a host reset drops it.
    reg        request_seen;
    reg  [3:0] request_ep;
    wire       request_go;
    wire [3:0] burst_field;
    wire [3:0] burst;
    wire       granted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            request_ep <= 4'd0;
        end else begin
            request_seen <= ev_valid && !request_go;
            request_ep <= ev_ep;
        end
    end

    assign gr_valid = request_seen && ev_valid;
    assign request_go = gr_valid && gr_ready;
    assign ev_ready = request_go;

    assign burst_field = all_burst[4*request_ep +: 4];
    assign burst = (burst_field == 4'd0) ? 4'd1 : burst_field;
    assign granted = (request_ep < NUM_EP) && query_enabled && (query_ready >= {10'd0, burst});

    assign gr_ep = request_ep;
    assign gr_frames = granted ? burst : 4'd0;

    // The release goes with the accepted grant, so a host reset can never
    // strand released frames outside host_rd.
    assign release_valid = request_go && granted;
    assign release_ep = request_ep;
    assign release_frames = burst;

    // query port, requests first
    reg              sweep_active;
    reg [3:0]        sweep_ep;
    reg [NUM_EP-1:0] sweep_due;

    wire request_turn;
    wire check_go;

    assign request_turn = request_seen && gr_ready;
    assign check_go = sweep_active && !request_turn;
    assign query_ep = request_turn ? request_ep : sweep_ep;

    // ITP capture
    // itp_data comes straight from hevt_rx's holding register on hclk, which
    // is loaded with the toggle and holds until after the acknowledge, so it
    // is taken in the cycle of itp_valid and never later.
    reg        itp_capture_valid;
    reg [12:0] itp_capture_delta;
    reg [13:0] itp_capture_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            itp_capture_valid <= 1'b0;
            itp_capture_delta <= 13'd0;
            itp_capture_count <= 14'd0;
        end else begin
            itp_capture_valid <= itp_valid;
            if (itp_valid) begin
                itp_capture_delta <= itp_data[26:14];
                itp_capture_count <= itp_data[13:0];
            end
        end
    end

    // phase conversion, first stage
    // floor(delta * 35 / 24) is floor(floor(delta * 35 / 8) / 3), and
    // floor(y / 3) for 16-bit y is (y * AAABh) >> 17, with
    // AAABh = 2 * 5 * 17 * 257 + 1.
    wire [18:0] delta_35;
    wire [15:0] delta_eighths;
    wire [22:0] delta_85;

    assign delta_35 = {1'b0, itp_capture_delta, 5'd0} + {5'd0, itp_capture_delta, 1'b0} + {6'd0, itp_capture_delta};
    assign delta_eighths = delta_35[18:3];
    assign delta_85 = {1'b0, delta_eighths, 6'd0} + {3'd0, delta_eighths, 4'd0} + {5'd0, delta_eighths, 2'd0} + {7'd0, delta_eighths};

    reg        itp_convert_valid;
    reg [15:0] itp_convert_eighths;
    reg [22:0] itp_convert_85;
    reg [13:0] itp_convert_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            itp_convert_valid <= 1'b0;
            itp_convert_eighths <= 16'd0;
            itp_convert_85 <= 23'd0;
            itp_convert_count <= 14'd0;
        end else begin
            itp_convert_valid <= itp_capture_valid;
            if (itp_capture_valid) begin
                itp_convert_eighths <= delta_eighths;
                itp_convert_85 <= delta_85;
                itp_convert_count <= itp_capture_count;
            end
        end
    end

    // phase conversion, second stage
    wire [30:0] delta_21845;
    wire [32:0] phase_sum;
    wire [13:0] itp_phase;
    wire        itp_apply;

    assign delta_21845 = {itp_convert_85, 8'd0} + {8'd0, itp_convert_85};
    assign phase_sum = {1'b0, delta_21845, 1'b0} + {17'd0, itp_convert_eighths} + LATENCY_TERM;
    assign itp_phase = phase_sum[30:17];
    assign itp_apply = itp_convert_valid;

    // free-running timer
    wire [13:0] interval_last;
    wire        natural;
    wire [15:0] count_next;
    wire [13:0] phase_next;

    assign interval_last = timer_count[0] ? LAST_ODD : LAST_EVEN;
    assign natural = (timer_phase >= interval_last);
    assign count_next = natural ? (timer_count + 16'd1) : timer_count;
    assign phase_next = natural ? 14'd0 : (timer_phase + 14'd1);

    // count correction
    wire [13:0] count_diff;
    wire [15:0] count_corrected;
    wire        count_forward;
    wire [14:0] phase_error;

    // An ITP whose phase reaches the end of the current interval belongs to the
    // next one: its phase is reduced by the length of the interval that the ITP
    // counts (its parity), and its count
    // increased by one, before the count correction.
    wire [13:0] length_last;
    wire        itp_late;
    wire [13:0] itp_phase_taken;
    wire [13:0] itp_count_taken;

    assign length_last = itp_convert_count[0] ? LAST_ODD : LAST_EVEN;
    assign itp_late = (itp_phase > length_last);
    assign itp_phase_taken = itp_late ? (itp_phase - length_last - 14'd1) : itp_phase;
    assign itp_count_taken = itp_late ? (itp_convert_count + 14'd1) : itp_convert_count;

    assign count_diff = itp_count_taken - count_next[13:0];
    assign count_corrected = count_next + {{2{count_diff[13]}}, count_diff};
    assign count_forward = !count_diff[13] && (count_diff != 14'd0);
    assign phase_error = {1'b0, itp_phase_taken} - {1'b0, phase_next};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer_count <= 16'd0;
            timer_phase <= 14'd0;
            boundary <= 1'b0;
        end else if (itp_apply) begin
            timer_count <= count_corrected;
            timer_phase <= itp_phase_taken;
            boundary <= natural || count_forward;
        end else begin
            timer_count <= count_next;
            timer_phase <= phase_next;
            boundary <= natural;
        end
    end

    // lock
    reg       check_valid;
    reg       check_good;
    reg       good_in_row;
    reg [3:0] missed;

    wire phase_close;
    wire itp_gap;

    assign phase_close = ($signed(phase_error) >= -15'sd16) && ($signed(phase_error) <= 15'sd16);
    assign itp_gap = natural && !itp_apply && (missed == 4'd7);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
            check_good <= 1'b0;
            good_in_row <= 1'b0;
            missed <= 4'd0;
            timer_locked <= 1'b0;
            cnt_itp_missed <= 1'b0;
        end else begin
            check_valid <= itp_apply;
            check_good <= (count_diff == 14'd0) && phase_close;
            cnt_itp_missed <= itp_gap && timer_locked;

            if (itp_apply) begin
                missed <= 4'd0;
            end else if (natural && (missed != 4'd8)) begin
                missed <= missed + 4'd1;
            end

            if (itp_gap) begin
                timer_locked <= 1'b0;
                good_in_row <= 1'b0;
            end else if (check_valid) begin
                good_in_row <= check_good;
                if (check_good && good_in_row) begin
                    timer_locked <= 1'b1;
                end
            end
        end
    end

    // endpoints due at the count
    wire [NUM_EP-1:0] boundary_due;

    genvar e;
    generate
        for (e = 0; e < NUM_EP; e = e + 1) begin : due
            wire [15:0] mask = (16'd1 << cfg_interval[4*e +: 4]) - 16'd1;
            assign boundary_due[e] = ((timer_count & mask) == 16'd0);
        end
    endgenerate

    // jitter windows
    // The query answer is registered before the compare, because the query
    // port's select already follows gr_ready from host_rd in the same cycle.
    wire [15:0] sweep_due_all;
    wire        check_due;
    wire        sweep_last;

    assign sweep_due_all = {{PAD{1'b0}}, sweep_due};
    assign check_due = sweep_due_all[sweep_ep];
    assign sweep_last = check_go && (sweep_ep == (NUM_EP - 1));

    reg        compare_valid;
    reg [3:0]  compare_ep;
    reg [13:0] compare_level;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
            compare_ep <= 4'd0;
            compare_level <= 14'd0;
        end else begin
            compare_valid <= check_go && check_due && query_enabled;
            compare_ep <= sweep_ep;
            compare_level <= query_level;
        end
    end

    wire [13:0] check_low;
    wire [13:0] check_high;
    wire        check_outside;
    wire        check_hit;

    assign check_low = all_low[14*compare_ep +: 14];
    assign check_high = all_high[14*compare_ep +: 14];
    assign check_outside = (compare_level < check_low) || (compare_level > check_high);
    assign check_hit = compare_valid && check_outside;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            jitter_set <= {NUM_EP{1'b0}};
        end else begin
            jitter_set <= {{(NUM_EP-1){1'b0}}, check_hit} << compare_ep;
        end
    end

    // Boundaries that come while a sweep runs wait in two entries, each the
    // set of endpoints due at its count. A sweep takes NUM_EP cycles and one
    // more for each request that takes the query port, and ITPs are taken at
    // least 27 core cycles apart, so one ITP adds at most two boundaries
    // behind a sweep (its generated one and the natural one right after it).
    // A third can only wait when ITPs at that limit meet sweeps slowed by
    // requests, and then its due endpoints are merged into the last entry, so
    // every endpoint due at a boundary is still compared after it.
    reg [1:0]        queue_valid;
    reg [NUM_EP-1:0] queue_first;
    reg [NUM_EP-1:0] queue_second;

    wire             sweep_start;
    wire             pop;
    wire             push;
    wire [1:0]       kept_valid;
    wire [NUM_EP-1:0] kept_first;

    assign sweep_start = boundary && (!sweep_active || (sweep_last && !queue_valid[0]));
    assign pop = sweep_last && queue_valid[0];
    assign push = boundary && !sweep_start;
    assign kept_valid = pop ? {1'b0, queue_valid[1]} : queue_valid;
    assign kept_first = pop ? queue_second : queue_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b0;
            sweep_ep <= 4'd0;
            sweep_due <= {NUM_EP{1'b0}};
            queue_valid <= 2'b00;
            queue_first <= {NUM_EP{1'b0}};
            queue_second <= {NUM_EP{1'b0}};
        end else begin
            if (sweep_start || pop) begin
                sweep_active <= 1'b1;
                sweep_ep <= 4'd0;
                sweep_due <= pop ? queue_first : boundary_due;
            end else if (sweep_last) begin
                sweep_active <= 1'b0;
                sweep_ep <= 4'd0;
            end else if (check_go) begin
                sweep_ep <= sweep_ep + 4'd1;
            end

            queue_valid <= kept_valid | {push && kept_valid[0], push && !kept_valid[0]};
            queue_first <= (push && !kept_valid[0]) ? boundary_due : kept_first;
            if (push && kept_valid[0]) begin
                queue_second <= (kept_valid[1] ? queue_second : {NUM_EP{1'b0}}) | boundary_due;
            end
        end
    end

    // zero-length responses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_zero_response <= 1'b0;
        end else begin
            cnt_zero_response <= request_go && !granted;
        end
    end

endmodule
