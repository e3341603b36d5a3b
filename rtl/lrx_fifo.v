// Link receive FIFO from lrx_clk to core_clk
module lrx_fifo (
    input  wire        wr_clk,
    input  wire        wr_rst_n,
    input  wire        wr_valid,
    input  wire [35:0] wr_data,
    input  wire        rd_clk,
    input  wire        rd_rst_n,
    output wire        rd_valid,
    input  wire        rd_ready,
    output wire [35:0] rd_data
);

    // The capture cannot be held, so a word that meets a full FIFO is lost.
    // frame_rx takes a word in every core cycle, against one link word in
    // 1.75, except while a frame that passed its checks closes, while an end
    // word waits for its frame's open to follow an orphan's answer, and while
    // its W queue is full. Only a frame that brought payload opens, so a
    // failing start word, alone or with its end word, costs ring_mgr nothing.
    wire wr_full;

    isb_async_fifo #(
        .WIDTH     (36),
        .ADDR_BITS (3)
    ) u_fifo (
        .wr_clk   (wr_clk),
        .wr_rst_n (wr_rst_n),
        .wr_valid (wr_valid),
        .wr_data  (wr_data),
        .wr_full  (wr_full),
        .wr_space (),
        .rd_clk   (rd_clk),
        .rd_rst_n (rd_rst_n),
        .rd_valid (rd_valid),
        .rd_ready (rd_ready),
        .rd_data  (rd_data)
    );

    always @(posedge wr_clk) begin
        if (wr_rst_n) begin
            a_no_word_lost: assert (!(wr_valid && wr_full));
        end
    end

endmodule
