// Ring manager. Each endpoint context keeps its ring setting, the commit (C)
// and read (R) offsets, the fill level and the READY and RELEASED frame counts.
// frame_rx opens a frame against the free space and holds it until commit or
// abort, the scheduler moves frames from READY to RELEASED, and host_rd holds
// one frame at a time and moves R at its end. A new setting is applied only
// when nothing holds or owes frames to the context.
module ring_mgr #(
    parameter NUM_EP = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 link_rst_n,
    input  wire                 host_rst_n,

    input  wire                 open_valid,
    input  wire [3:0]           open_ep,
    input  wire [7:0]           open_words,
    output reg                  open_ack,
    output reg                  open_ok,
    output reg  [13:0]          open_base,
    output reg  [13:0]          open_size,
    output reg  [13:0]          open_offset,
    input  wire                 commit,
    input  wire                 abort,
    input  wire                 open_failed,
    output reg  [NUM_EP-1:0]    ctx_clear,

    input  wire [3:0]           sch_query_ep,
    output wire                 sch_enabled,
    output wire [13:0]          sch_ready,
    output wire [13:0]          sch_level,
    input  wire                 release_valid,
    input  wire [3:0]           release_ep,
    input  wire [3:0]           release_frames,

    input  wire [3:0]           hr_query_ep,
    output wire [13:0]          hr_base,
    output wire [13:0]          hr_size,
    output wire [13:0]          hr_offset,
    input  wire                 hr_frame_start,
    input  wire [3:0]           hr_frame_ep,
    input  wire [7:0]           hr_frame_words,
    input  wire                 hr_frame_done,

    input  wire [3:0]           stat_ep,
    output reg  [13:0]          stat_level,
    output reg  [13:0]          stat_ready,

    input  wire [NUM_EP-1:0]    cfg_pending,
    input  wire [NUM_EP*14-1:0] cfg_base,
    input  wire [NUM_EP*14-1:0] cfg_size,
    output reg  [NUM_EP-1:0]    cfg_done,

    output reg                  cnt_cut_frame
);

    localparam PAD = 16 - NUM_EP;

    // context state, padded to 16 endpoints with zeros
    wire [NUM_EP*14-1:0] ctx_base;
    wire [NUM_EP*14-1:0] ctx_size;
    wire [NUM_EP*14-1:0] ctx_c;
    wire [NUM_EP*14-1:0] ctx_r;
    wire [NUM_EP*14-1:0] ctx_level;
    wire [NUM_EP*14-1:0] ctx_ready;
    wire [NUM_EP*14-1:0] ctx_released;

    wire [16*14-1:0] all_base;
    wire [16*14-1:0] all_size;
    wire [16*14-1:0] all_c;
    wire [16*14-1:0] all_r;
    wire [16*14-1:0] all_level;
    wire [16*14-1:0] all_ready;
    wire [15:0]      all_pending;

    assign all_base = {{(PAD*14){1'b0}}, ctx_base};
    assign all_size = {{(PAD*14){1'b0}}, ctx_size};
    assign all_c = {{(PAD*14){1'b0}}, ctx_c};
    assign all_r = {{(PAD*14){1'b0}}, ctx_r};
    assign all_level = {{(PAD*14){1'b0}}, ctx_level};
    assign all_ready = {{(PAD*14){1'b0}}, ctx_ready};
    assign all_pending = {{PAD{1'b0}}, cfg_pending};

    // scheduler, host and register queries
    wire [13:0] sch_size;

    assign sch_size = all_size[14*sch_query_ep +: 14];
    assign sch_enabled = (sch_size != 14'd0) && !all_pending[sch_query_ep];
    assign sch_ready = all_ready[14*sch_query_ep +: 14];
    assign sch_level = all_level[14*sch_query_ep +: 14];

    assign hr_base = all_base[14*hr_query_ep +: 14];
    assign hr_size = all_size[14*hr_query_ep +: 14];
    assign hr_offset = all_r[14*hr_query_ep +: 14];

    // The register read takes a cycle for the select to reach the contexts and
    // one for the selected values, because regs sits across the bank array.
    reg [3:0] stat_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_select <= 4'd0;
            stat_level <= 14'd0;
            stat_ready <= 14'd0;
        end else begin
            stat_select <= stat_ep;
            stat_level <= all_level[14*stat_select +: 14];
            stat_ready <= all_ready[14*stat_select +: 14];
        end
    end

    // link hold and open request
    reg        open_req;
    reg [3:0]  open_req_ep;
    reg [7:0]  open_req_words;
    reg        link_hold;
    reg        link_failed;
    reg [3:0]  link_ep;
    reg [7:0]  link_words;
    reg [13:0] link_c_next;

    // open check, one cycle after open_valid
    wire        open_eval;
    wire [13:0] open_sel_base;
    wire [13:0] open_sel_size;
    wire [13:0] open_sel_c;
    wire [13:0] open_sel_level;
    wire        open_usable;
    wire [13:0] open_free;
    wire        open_fits;
    wire        open_grant;
    wire [14:0] open_end;
    wire [13:0] open_c_next;

    // An open that meets a frame still held waits for its commit or abort.
    assign open_eval = open_req && !link_hold && link_rst_n;
    assign open_sel_base = all_base[14*open_req_ep +: 14];
    assign open_sel_size = all_size[14*open_req_ep +: 14];
    assign open_sel_c = all_c[14*open_req_ep +: 14];
    assign open_sel_level = all_level[14*open_req_ep +: 14];
    assign open_usable = (open_sel_size != 14'd0) && !all_pending[open_req_ep];
    assign open_free = open_sel_size - open_sel_level;
    assign open_fits = (open_free >= {6'd0, open_req_words});
    assign open_grant = open_usable && open_fits;
    assign open_end = {1'b0, open_sel_c} + {7'd0, open_req_words};
    assign open_c_next = (open_end >= {1'b0, open_sel_size}) ? (open_end[13:0] - open_sel_size) : open_end[13:0];

    // host hold
    reg        host_hold;
    reg [3:0]  host_ep;
    reg [7:0]  host_words;
    reg [13:0] host_r_next;
    reg        host_in_reset;
    reg        host_returned;

    wire        host_done;
    wire        host_start;
    wire        host_return;
    wire        host_skip;
    wire [13:0] start_size;
    wire [13:0] start_r;
    wire [14:0] start_end;
    wire [13:0] start_r_next;

    // The host reset is registered before it fans out to the contexts.
    // host_rd sits in reset from the cycle before, so it starts and ends no
    // frame and takes no grant while the frames return.
    assign host_done = hr_frame_done && host_hold;
    assign host_start = hr_frame_start;
    assign host_return = host_in_reset && !host_returned;
    assign host_skip = host_return && host_hold;

    // The next frame may start in the cycle that ends the previous one, so
    // it starts from the R that the previous frame leaves.
    assign start_size = all_size[14*hr_frame_ep +: 14];
    assign start_r = (host_done && (host_ep == hr_frame_ep)) ? host_r_next : all_r[14*hr_frame_ep +: 14];
    assign start_end = {1'b0, start_r} + {7'd0, hr_frame_words};
    assign start_r_next = (start_end >= {1'b0, start_size}) ? (start_end[13:0] - start_size) : start_end[13:0];

    // link side
    wire link_commit;
    wire link_cut;

    assign link_commit = commit && link_hold && link_rst_n;
    assign link_cut = !link_rst_n && link_hold && !link_failed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_req <= 1'b0;
            open_req_ep <= 4'd0;
            open_req_words <= 8'd0;
            link_hold <= 1'b0;
            link_failed <= 1'b0;
            link_ep <= 4'd0;
            link_words <= 8'd0;
            link_c_next <= 14'd0;
        end else begin
            if (!link_rst_n) begin
                open_req <= 1'b0;
            end else if (open_valid) begin
                open_req <= 1'b1;
                open_req_ep <= open_ep;
                open_req_words <= open_words;
            end else if (open_eval) begin
                open_req <= 1'b0;
            end

            // frame_rx counts a frame that fails while its open is unanswered,
            // so its hold is marked and a link reset before the abort does not
            // count it as cut. frame_rx sends an open only once the last hold
            // is released, so the open is evaluated in the next cycle and the
            // mark comes with the evaluation or with the answer.
            if (open_eval && open_grant) begin
                link_failed <= open_failed;
            end else if (open_failed && open_ack) begin
                link_failed <= 1'b1;
            end

            if (!link_rst_n) begin
                link_hold <= 1'b0;
            end else if (open_eval && open_grant) begin
                link_hold <= 1'b1;
                link_ep <= open_req_ep;
                link_words <= open_req_words;
                link_c_next <= open_c_next;
            end else if (commit || abort) begin
                link_hold <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && link_rst_n) begin
            a_failed_open_answered: assert (!open_failed || open_eval || open_ack);
        end
    end

    // open answer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_ack <= 1'b0;
            open_ok <= 1'b0;
            open_base <= 14'd0;
            open_size <= 14'd0;
            open_offset <= 14'd0;
        end else begin
            open_ack <= open_eval;
            if (open_eval) begin
                open_ok <= open_grant;
                open_base <= open_sel_base;
                open_size <= open_usable ? open_sel_size : 14'd0;
                open_offset <= open_sel_c;
            end
        end
    end

    // host side
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_hold <= 1'b0;
            host_ep <= 4'd0;
            host_words <= 8'd0;
            host_r_next <= 14'd0;
            host_in_reset <= 1'b0;
            host_returned <= 1'b0;
        end else begin
            host_in_reset <= !host_rst_n;
            host_returned <= host_in_reset;

            if (host_return) begin
                host_hold <= 1'b0;
            end else if (host_start) begin
                host_hold <= 1'b1;
                host_ep <= hr_frame_ep;
                host_words <= hr_frame_words;
                host_r_next <= start_r_next;
            end else if (host_done) begin
                host_hold <= 1'b0;
            end
        end
    end

    // cut frames, one pulse each
    reg        cut_pending;
    wire [1:0] cut_count;

    assign cut_count = {1'b0, link_cut} + {1'b0, host_skip} + {1'b0, cut_pending};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_cut_frame <= 1'b0;
            cut_pending <= 1'b0;
        end else begin
            cnt_cut_frame <= (cut_count != 2'd0);
            cut_pending <= (cut_count >= 2'd2);
        end
    end

    // contexts
    wire [NUM_EP-1:0] apply;

    genvar index;
    generate
        for (index = 0; index < NUM_EP; index = index + 1) begin : g_context
            wire commit_here;
            wire release_here;
            wire done_here;
            wire link_here;
            wire host_here;
            wire open_here;

            assign commit_here = link_commit && (link_ep == index);
            assign release_here = release_valid && (release_ep == index);
            assign done_here = (host_done || host_skip) && (host_ep == index);

            // The cycle after cfg_done is masked, because cfg_pending only
            // falls then.
            assign link_here = link_hold && (link_ep == index);
            assign host_here = host_hold && (host_ep == index);
            assign open_here = (open_valid && (open_ep == index)) || (open_req && (open_req_ep == index));
            assign apply[index] = cfg_pending[index] && !cfg_done[index] && !link_here && !host_here && !open_here &&
                                  (ctx_released[14*index +: 14] == 14'd0);

            ring_context u_context (
                .clk            (clk),
                .rst_n          (rst_n),
                .scan_en        (scan_en),
                .apply          (apply[index]),
                .cfg_base       (cfg_base[14*index +: 14]),
                .cfg_size       (cfg_size[14*index +: 14]),
                .commit         (commit_here),
                .commit_offset  (link_c_next),
                .commit_words   (link_words),
                .release_valid  (release_here),
                .release_frames (release_frames),
                .done           (done_here),
                .done_offset    (host_r_next),
                .done_words     (host_words),
                .host_return    (host_return),
                .base           (ctx_base[14*index +: 14]),
                .size           (ctx_size[14*index +: 14]),
                .c_offset       (ctx_c[14*index +: 14]),
                .r_offset       (ctx_r[14*index +: 14]),
                .level          (ctx_level[14*index +: 14]),
                .ready          (ctx_ready[14*index +: 14]),
                .released       (ctx_released[14*index +: 14])
            );
        end
    endgenerate

    // setting applied
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_done <= {NUM_EP{1'b0}};
            ctx_clear <= {NUM_EP{1'b0}};
        end else begin
            cfg_done <= apply;
            ctx_clear <= apply;
        end
    end

endmodule
