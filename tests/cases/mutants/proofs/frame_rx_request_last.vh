// Included at the end of the mutated frame_rx. request_reset follows
// request_last of rtl/frame_rx.v, reset included. We only need the two to
// agree while w_req_valid is high, because request_last is read only together
// with it. UNGUARDED drops that condition and must fail right after reset.
reg request_reset;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        request_reset <= 1'b0;
    end else if (load) begin
        request_reset <= head_entry[64];
    end
end

// power-up in reset
reg checking = 1'b0;

always @(posedge clk) checking <= 1'b1;

always @(*) begin
    if (!checking) assume (!rst_n);
`ifdef UNGUARDED
    if (checking) assert (request_last == request_reset);
`else
    if (checking && w_req_valid) assert (request_last == request_reset);
`endif
end
