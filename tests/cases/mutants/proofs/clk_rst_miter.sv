// clk_rst against its mutated copy, every output compared after the first step
module clk_rst_miter (
    input wire core_clk,
    input wire lrx_clk_pin,
    input wire hclk_pin,
    input wire spi_sclk_pin,
    input wire rst_n,
    input wire test_mode,
    input wire soft_link_rst,
    input wire soft_host_rst
);

    wire [10:0] original;
    wire [10:0] mutant;

    clk_rst_original u_original (
        .core_clk        (core_clk),
        .lrx_clk_pin     (lrx_clk_pin),
        .hclk_pin        (hclk_pin),
        .spi_sclk_pin    (spi_sclk_pin),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .soft_link_rst   (soft_link_rst),
        .soft_host_rst   (soft_host_rst),
        .lrx_clk         (original[0]),
        .hclk            (original[1]),
        .spi_clk         (original[2]),
        .core_rst_n      (original[3]),
        .link_core_rst_n (original[4]),
        .link_lrx_rst_n  (original[5]),
        .host_core_rst_n (original[6]),
        .host_hclk_rst_n (original[7]),
        .spi_rst_n       (original[8]),
        .bc_clk          (original[9]),
        .bc_clk_phase    (original[10])
    );

    clk_rst_mutant u_mutant (
        .core_clk        (core_clk),
        .lrx_clk_pin     (lrx_clk_pin),
        .hclk_pin        (hclk_pin),
        .spi_sclk_pin    (spi_sclk_pin),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .soft_link_rst   (soft_link_rst),
        .soft_host_rst   (soft_host_rst),
        .lrx_clk         (mutant[0]),
        .hclk            (mutant[1]),
        .spi_clk         (mutant[2]),
        .core_rst_n      (mutant[3]),
        .link_core_rst_n (mutant[4]),
        .link_lrx_rst_n  (mutant[5]),
        .host_core_rst_n (mutant[6]),
        .host_hclk_rst_n (mutant[7]),
        .spi_rst_n       (mutant[8]),
        .bc_clk          (mutant[9]),
        .bc_clk_phase    (mutant[10])
    );

    // power-up in reset
    reg first = 1'b1;

    always @($global_clock) first <= 1'b0;

    always @(*) begin
        if (first) assume (!rst_n);
        if (!first) assert (original == mutant);
    end

endmodule
