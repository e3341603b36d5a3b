// Included at the end of the mutated ring_mgr for the miter. The environment
// follows frame_rx, the scheduler and host_rd: a failed open is marked only
// with its evaluation or answer, a release goes with a grant for an
// enabled context whose query it answers, host_rd starts only frames it was
// granted, one at a time, and owes at most 135 frames (eight waiting grants and
// the burst in progress, 15 frames each). We count the released frames that
// have not started, and RELEASED must equal that count plus the frame held, so
// RELEASED is 0 whenever the host holds a frame of the context.

// power-up in reset
reg checking = 1'b0;

always @(posedge clk) checking <= 1'b1;

// frame held by the host
reg owed_held;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        owed_held <= 1'b0;
    end else if (host_return) begin
        owed_held <= 1'b0;
    end else if (hr_frame_start) begin
        owed_held <= 1'b1;
    end else if (hr_frame_done) begin
        owed_held <= 1'b0;
    end
end

always @(*) begin
    if (!checking) assume (!rst_n);
    if (release_valid) assume ((sch_query_ep == release_ep) && sch_enabled);
    if (open_failed) assume (open_eval || open_ack);
    if (hr_frame_start) assume ((hr_frame_ep < NUM_EP) && (!owed_held || hr_frame_done));
    assert (owed_held == host_hold);
end

// released frames not yet started, per context
generate
    for (index = 0; index < NUM_EP; index = index + 1) begin : g_owed
        reg  [7:0]  owed;
        wire        owed_release;
        wire        owed_start;
        wire [13:0] released_here;

        assign owed_release = release_valid && (release_ep == index);
        assign owed_start = hr_frame_start && (hr_frame_ep == index);
        assign released_here = ctx_released[14*index +: 14];

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                owed <= 8'd0;
            end else if (host_return) begin
                owed <= 8'd0;
            end else begin
                owed <= owed + (owed_release ? {4'd0, release_frames} : 8'd0) - {7'd0, owed_start};
            end
        end

        always @(*) begin
            if (owed_release) assume ({1'b0, owed} + {5'd0, release_frames} <= 9'd135);
            if (owed_start) assume (owed != 8'd0);
            assert (released_here == {6'd0, owed} + {13'd0, host_hold && (host_ep == index)});
        end
    end
endgenerate
