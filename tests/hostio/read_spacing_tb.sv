// Unit testbench of the register read's spacing, on regs alone
//
// Reads come two cycles apart, the closest that the read pipeline allows: the
// local word is taken in the third cycle of a read, two cycles after its address
// (multicycle path in the constraints), so the next strobe may come with that
// edge but not one cycle earlier. Each read must answer with its own register.
// With BACK_TO_BACK = 1 the second read follows the first in the next cycle,
// which the assertion a_read_spacing in regs must stop.
`timescale 1ns/1ps
module read_spacing_tb #(
    parameter BACK_TO_BACK = 0
);

    localparam NUM_EP = 8;
    localparam real CORE_PERIOD = 11.428;

    reg clk = 1'b0;
    always #(CORE_PERIOD / 2.0) clk = !clk;
    reg rst_n = 1'b0;

    reg         req_valid = 1'b0;
    reg         req_write = 1'b0;
    reg  [6:0]  req_addr = 7'd0;
    reg  [31:0] req_wdata = 32'd0;
    wire        rsp_valid;
    wire [31:0] rsp_rdata;
    reg  [15:0] timer_count = 16'h1234;
    reg  [13:0] timer_phase = 14'h0567;

    regs #(.NUM_EP(NUM_EP)) u_regs (
        .clk               (clk),
        .rst_n             (rst_n),
        .req_valid         (req_valid),
        .req_write         (req_write),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .rsp_valid         (rsp_valid),
        .rsp_rdata         (rsp_rdata),
        .s_req_valid       (),
        .s_req_ready       (1'b0),
        .s_req_write       (),
        .s_req_addr        (),
        .s_req_wdata       (),
        .s_rsp_valid       (1'b0),
        .s_rsp_rdata       (64'd0),
        .soft_link_rst     (),
        .soft_host_rst     (),
        .link_in_reset     (1'b0),
        .host_in_reset     (1'b0),
        .cfg_pending       (),
        .cfg_done          ({NUM_EP{1'b0}}),
        .cfg_base          (),
        .cfg_size          (),
        .cfg_interval      (),
        .cfg_burst         (),
        .cfg_window_low    (),
        .cfg_window_high   (),
        .stat_ep           (),
        .stat_level        (14'd0),
        .stat_ready        (14'd0),
        .timer_count       (timer_count),
        .timer_phase       (timer_phase),
        .timer_locked      (1'b1),
        .jitter_set        ({NUM_EP{1'b0}}),
        .cnt_crc_error     (1'b0),
        .cnt_frame_error   (1'b0),
        .cnt_seq_gap       (1'b0),
        .cnt_overflow      (1'b0),
        .cnt_cut_frame     (1'b0),
        .cnt_zero_response (1'b0),
        .cnt_itp_missed    (1'b0),
        .cnt_request_drop  (1'b0)
    );

    // ID, TIMER, STATUS and ID again, each with the word it must answer
    localparam [6:0] ADDRESSES [0:3] = '{7'h00, 7'h04, 7'h02, 7'h00};
    wire [31:0] expected [0:3];
    assign expected[0] = {16'h15B0, 8'h00, 8'(NUM_EP)};
    assign expected[1] = {2'b00, timer_phase, timer_count};
    assign expected[2] = {29'd0, 1'b0, 1'b0, 1'b1};
    assign expected[3] = {16'h15B0, 8'h00, 8'(NUM_EP)};

    integer errors = 0;
    integer answers = 0;

    always @(posedge clk) begin
        if (rsp_valid) begin
            if (answers > 3) begin
                errors = errors + 1;
                $display("ERROR %0t: answer %0d, only 4 reads were made", $realtime, answers);
            end else if (rsp_rdata !== expected[answers]) begin
                errors = errors + 1;
                $display("ERROR %0t: read %0d of address %h answers %h, want %h", $realtime,
                         answers, ADDRESSES[answers], rsp_rdata, expected[answers]);
            end
            answers = answers + 1;
        end
    end

    integer read;

    initial begin
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        for (read = 0; read < 4; read = read + 1) begin
            req_valid <= 1'b1;
            req_addr <= ADDRESSES[read];
            @(posedge clk);
            req_valid <= 1'b0;
            if (!(BACK_TO_BACK && read == 0)) begin
                @(posedge clk);
            end
        end
        repeat (10) @(posedge clk);
        if (answers != 4) begin
            errors = errors + 1;
            $display("ERROR: %0d answers to 4 reads", answers);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
