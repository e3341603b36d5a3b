// Register map behind the SPI port. Writes act in the cycle of req_valid and
// reads answer four cycles later, except a read of BUF_DATA_LO, which fetches
// the word at BUF_ADDR through the S port and answers when the data returns.
// CTX_STATUS comes from ring_mgr, which registers the context select and then
// the selected level and READY, so no read path crosses the bank array in one
// cycle. rsp_valid pulses for reads only.
module regs #(
    parameter NUM_EP = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 req_valid,
    input  wire                 req_write,
    input  wire [6:0]           req_addr,
    input  wire [31:0]          req_wdata,
    output reg                  rsp_valid,
    output reg  [31:0]          rsp_rdata,

    output reg                  s_req_valid,
    input  wire                 s_req_ready,
    output reg                  s_req_write,
    output wire [13:0]          s_req_addr,
    output wire [63:0]          s_req_wdata,
    input  wire                 s_rsp_valid,
    input  wire [63:0]          s_rsp_rdata,

    output wire                 soft_link_rst,
    output wire                 soft_host_rst,
    input  wire                 link_in_reset,
    input  wire                 host_in_reset,

    output reg  [NUM_EP-1:0]    cfg_pending,
    input  wire [NUM_EP-1:0]    cfg_done,
    output reg  [NUM_EP*14-1:0] cfg_base,
    output reg  [NUM_EP*14-1:0] cfg_size,
    output reg  [NUM_EP*4-1:0]  cfg_interval,
    output wire [NUM_EP*4-1:0]  cfg_burst,
    output reg  [NUM_EP*14-1:0] cfg_window_low,
    output reg  [NUM_EP*14-1:0] cfg_window_high,

    output wire [3:0]           stat_ep,
    input  wire [13:0]          stat_level,
    input  wire [13:0]          stat_ready,

    input  wire [15:0]          timer_count,
    input  wire [13:0]          timer_phase,
    input  wire                 timer_locked,
    input  wire [NUM_EP-1:0]    jitter_set,

    input  wire                 cnt_crc_error,
    input  wire                 cnt_frame_error,
    input  wire                 cnt_seq_gap,
    input  wire                 cnt_overflow,
    input  wire                 cnt_cut_frame,
    input  wire                 cnt_zero_response,
    input  wire                 cnt_itp_missed,
    input  wire                 cnt_request_drop
);

    localparam [6:0] ADDR_ID           = 7'h00;
    localparam [6:0] ADDR_CONTROL      = 7'h01;
    localparam [6:0] ADDR_STATUS       = 7'h02;
    localparam [6:0] ADDR_CTX_BUSY     = 7'h03;
    localparam [6:0] ADDR_TIMER        = 7'h04;
    localparam [6:0] ADDR_ITP_MISSED   = 7'h05;
    localparam [6:0] ADDR_CRC_ERRORS   = 7'h08;
    localparam [6:0] ADDR_FRAME_ERRORS = 7'h09;
    localparam [6:0] ADDR_SEQ_GAPS     = 7'h0A;
    localparam [6:0] ADDR_OVERFLOW     = 7'h0B;
    localparam [6:0] ADDR_CUT_FRAMES   = 7'h0C;
    localparam [6:0] ADDR_ZERO_RESP    = 7'h0D;
    localparam [6:0] ADDR_REQUEST_DROP = 7'h0E;
    localparam [6:0] ADDR_BUF_ADDR     = 7'h10;
    localparam [6:0] ADDR_BUF_DATA_LO  = 7'h11;
    localparam [6:0] ADDR_BUF_DATA_HI  = 7'h12;
    localparam [6:0] ADDR_JITTER_FLAGS = 7'h20;

    localparam [7:0] EP_COUNT = NUM_EP[7:0];
    localparam COUNTERS = 8;

    wire write_strobe;
    wire read_strobe;

    assign write_strobe = req_valid && req_write;
    assign read_strobe = req_valid && !req_write;

    // control
    reg [1:0] control;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= 2'b00;
        end else if (write_strobe && (req_addr == ADDR_CONTROL)) begin
            control <= req_wdata[1:0];
        end
    end

    assign soft_link_rst = control[0];
    assign soft_host_rst = control[1];

    // event counters
    wire [COUNTERS-1:0]    count_event;
    wire [7*COUNTERS-1:0]  count_addr;
    wire [16*COUNTERS-1:0] count_value;

    assign count_event = {cnt_request_drop, cnt_zero_response, cnt_cut_frame, cnt_overflow,
                          cnt_seq_gap, cnt_frame_error, cnt_crc_error, cnt_itp_missed};
    assign count_addr = {ADDR_REQUEST_DROP, ADDR_ZERO_RESP, ADDR_CUT_FRAMES, ADDR_OVERFLOW,
                         ADDR_SEQ_GAPS, ADDR_FRAME_ERRORS, ADDR_CRC_ERRORS, ADDR_ITP_MISSED};

    genvar index;
    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : g_counter
            reg  [15:0] value;
            wire        clear;

            assign clear = write_strobe && (req_addr == count_addr[7*index +: 7]);

            // clear beats increment
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 16'd0;
                end else if (clear) begin
                    value <= 16'd0;
                end else if (count_event[index] && (value != 16'hFFFF)) begin
                    value <= value + 16'd1;
                end
            end

            assign count_value[16*index +: 16] = value;
        end
    endgenerate

    // jitter flags, set beats clear
    reg  [NUM_EP-1:0] jitter_flags;
    wire [NUM_EP-1:0] jitter_clear;

    assign jitter_clear = (write_strobe && (req_addr == ADDR_JITTER_FLAGS)) ? req_wdata[NUM_EP-1:0] : {NUM_EP{1'b0}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            jitter_flags <= {NUM_EP{1'b0}};
        end else begin
            jitter_flags <= (jitter_flags & ~jitter_clear) | jitter_set;
        end
    end

    // endpoint contexts
    reg  [NUM_EP*4-1:0] burst_field;
    wire [31:0]         context_word [0:15];
    wire [1:0]          context_reg;

    assign context_reg = req_addr[1:0];

    generate
        for (index = 0; index < NUM_EP; index = index + 1) begin : g_context
            wire selected;

            assign selected = write_strobe && req_addr[6] && (req_addr[5:2] == index);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    cfg_base[14*index +: 14] <= 14'd0;
                    cfg_size[14*index +: 14] <= 14'd0;
                    cfg_interval[4*index +: 4] <= 4'd0;
                    burst_field[4*index +: 4] <= 4'd0;
                    cfg_window_low[14*index +: 14] <= 14'd0;
                    cfg_window_high[14*index +: 14] <= 14'd0;
                end else if (selected) begin
                    if (context_reg == 2'd0) begin
                        cfg_base[14*index +: 14] <= req_wdata[13:0];
                        cfg_size[14*index +: 14] <= req_wdata[29:16];
                    end
                    if (context_reg == 2'd1) begin
                        cfg_interval[4*index +: 4] <= req_wdata[3:0];
                        burst_field[4*index +: 4] <= req_wdata[11:8];
                    end
                    if (context_reg == 2'd2) begin
                        cfg_window_low[14*index +: 14] <= req_wdata[13:0];
                        cfg_window_high[14*index +: 14] <= req_wdata[29:16];
                    end
                end
            end

            // A new CTX_BASE write in the cycle of cfg_done keeps the context
            // pending, so ring_mgr applies the newer setting as well.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    cfg_pending[index] <= 1'b0;
                end else if (selected && (context_reg == 2'd0)) begin
                    cfg_pending[index] <= 1'b1;
                end else if (cfg_done[index]) begin
                    cfg_pending[index] <= 1'b0;
                end
            end

            assign cfg_burst[4*index +: 4] = (burst_field[4*index +: 4] == 4'd0) ? 4'd1 : burst_field[4*index +: 4];
        end

        for (index = NUM_EP; index < 16; index = index + 1) begin : g_no_context
            assign context_word[index] = 32'd0;
        end
    endgenerate

    // buffer access through the S port
    reg  [13:0] buf_addr;
    reg  [31:0] data_lo_held;
    reg  [31:0] data_hi_kept;
    reg  [31:0] write_hi;
    reg         fetch_wait;
    wire        s_accept;

    assign s_accept = s_req_valid && s_req_ready;
    assign s_req_addr = buf_addr;
    assign s_req_wdata = {write_hi, data_lo_held};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buf_addr <= 14'd0;
        end else if (write_strobe && (req_addr == ADDR_BUF_ADDR)) begin
            buf_addr <= req_wdata[13:0];
        end else if (read_strobe && (req_addr == ADDR_BUF_DATA_HI)) begin
            buf_addr <= buf_addr + 14'd1;
        end else if (s_accept && s_req_write) begin
            buf_addr <= buf_addr + 14'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_lo_held <= 32'd0;
        end else if (write_strobe && (req_addr == ADDR_BUF_DATA_LO)) begin
            data_lo_held <= req_wdata;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_req_valid <= 1'b0;
            s_req_write <= 1'b0;
            write_hi <= 32'd0;
        end else if (read_strobe && (req_addr == ADDR_BUF_DATA_LO)) begin
            s_req_valid <= 1'b1;
            s_req_write <= 1'b0;
        end else if (write_strobe && (req_addr == ADDR_BUF_DATA_HI)) begin
            s_req_valid <= 1'b1;
            s_req_write <= 1'b1;
            write_hi <= req_wdata;
        end else if (s_accept) begin
            s_req_valid <= 1'b0;
        end
    end

    // Only the fetch of BUF_DATA_LO waits for a response, so any response that
    // the buffer might give to a write is ignored.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_wait <= 1'b0;
            data_hi_kept <= 32'd0;
        end else if (read_strobe && (req_addr == ADDR_BUF_DATA_LO)) begin
            fetch_wait <= 1'b1;
        end else if (fetch_wait && s_rsp_valid) begin
            fetch_wait <= 1'b0;
            data_hi_kept <= s_rsp_rdata[63:32];
        end
    end

    // read address, also the CTX_STATUS query
    reg [6:0] read_addr;
    reg [2:0] read_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_addr <= 7'd0;
            read_stage <= 3'd0;
        end else begin
            if (read_strobe) begin
                read_addr <= req_addr;
            end
            read_stage <= {read_stage[1:0], read_strobe && (req_addr != ADDR_BUF_DATA_LO)};
        end
    end

    assign stat_ep = read_addr[5:2];

    // local read mux
    generate
        for (index = 0; index < NUM_EP; index = index + 1) begin : g_context_read
            reg [31:0] word;

            always @(*) begin
                case (read_addr[1:0])
                    2'd0: word = {2'b00, cfg_size[14*index +: 14], 2'b00, cfg_base[14*index +: 14]};
                    2'd1: word = {20'd0, burst_field[4*index +: 4], 4'd0, cfg_interval[4*index +: 4]};
                    2'd2: word = {2'b00, cfg_window_high[14*index +: 14], 2'b00, cfg_window_low[14*index +: 14]};
                    default: word = 32'd0;
                endcase
            end

            assign context_word[index] = word;
        end
    endgenerate

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (read_addr[6]) begin
            read_value = context_word[read_addr[5:2]];
        end else begin
            case (read_addr)
                ADDR_ID:           read_value = {16'h15B0, 8'h00, EP_COUNT};
                ADDR_CONTROL:      read_value = {30'd0, control};
                ADDR_STATUS:       read_value = {29'd0, host_in_reset, link_in_reset, timer_locked};
                ADDR_CTX_BUSY:     read_value[NUM_EP-1:0] = cfg_pending;
                ADDR_TIMER:        read_value = {2'b00, timer_phase, timer_count};
                ADDR_ITP_MISSED:   read_value[15:0] = count_value[15:0];
                ADDR_CRC_ERRORS:   read_value[15:0] = count_value[31:16];
                ADDR_FRAME_ERRORS: read_value[15:0] = count_value[47:32];
                ADDR_SEQ_GAPS:     read_value[15:0] = count_value[63:48];
                ADDR_OVERFLOW:     read_value[15:0] = count_value[79:64];
                ADDR_CUT_FRAMES:   read_value[15:0] = count_value[95:80];
                ADDR_ZERO_RESP:    read_value[15:0] = count_value[111:96];
                ADDR_REQUEST_DROP: read_value[15:0] = count_value[127:112];
                ADDR_BUF_ADDR:     read_value[13:0] = buf_addr;
                ADDR_BUF_DATA_HI:  read_value = data_hi_kept;
                ADDR_JITTER_FLAGS: read_value[NUM_EP-1:0] = jitter_flags;
                default:           read_value = 32'd0;
            endcase
        end
    end

    // The local word is taken in the third cycle and held, so that the big
    // mux above ends at a flop and only a 2-to-1 select follows the status
    // lines that come back from ring_mgr. The address is held for two cycles
    // before it, since no read follows another that closely (a_read_spacing),
    // and the constraints give the mux two cycles (multicycle path from
    // read_addr).
    reg [31:0] local_word;
    reg        status_read;

    always @(posedge clk) begin
        if (rst_n) begin
            a_read_spacing: assert (!(read_strobe && read_stage[0]));
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            local_word <= 32'd0;
            status_read <= 1'b0;
        end else if (read_stage[1]) begin
            local_word <= read_value;
            status_read <= read_addr[6] && (read_addr[1:0] == 2'd3) && (read_addr[5:2] < NUM_EP);
        end
    end

    // response
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_rdata <= 32'd0;
        end else if (read_stage[2]) begin
            rsp_valid <= 1'b1;
            rsp_rdata <= status_read ? {2'b00, stat_ready, 2'b00, stat_level} : local_word;
        end else if (fetch_wait && s_rsp_valid) begin
            rsp_valid <= 1'b1;
            rsp_rdata <= s_rsp_rdata[31:0];
        end else begin
            rsp_valid <= 1'b0;
        end
    end

endmodule
