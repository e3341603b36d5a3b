// Scan shift check on the stitched isb_core netlist
`timescale 1ns/1ps

module scan_tb #(
    parameter integer LENGTH0 = 1688,
    parameter integer LENGTH1 = 1688,
    parameter integer LENGTH2 = 1688,
    parameter integer LENGTH3 = 1688,
    parameter integer CYCLES = 2000
);

    localparam real HALF_PERIOD = 5.714;
    localparam real QUARTER_PERIOD = 2.857;

    reg        core_clk = 1'b0;
    reg        rst_n = 1'b1;
    reg        test_mode = 1'b1;
    reg        scan_en = 1'b1;
    reg  [3:0] scan_in = 4'd0;

    wire       htx_clk;
    wire [15:0] htx_data;
    wire [3:0] htx_mark;
    wire       bc_clk;
    wire [3:0] bc_data;
    wire       bc_ctl;
    wire       spi_miso;
    wire [3:0] scan_out;

    // functional clocks stay low, the test muxes select core_clk
    isb_core dut (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .lrx_clk   (1'b0),
        .lrx_data  (16'd0),
        .lrx_ctl   (2'd0),
        .hclk      (1'b0),
        .htx_clk   (htx_clk),
        .htx_data  (htx_data),
        .htx_mark  (htx_mark),
        .hevt      (9'd0),
        .bc_clk    (bc_clk),
        .bc_data   (bc_data),
        .bc_ctl    (bc_ctl),
        .spi_sclk  (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #(HALF_PERIOD) core_clk = ~core_clk;

    // pattern and record
    integer expected [0:3];
    reg [CYCLES-1:0] sent [0:3];
    reg [CYCLES-1:0] received [0:3];
    reg [CYCLES-1:0] unknown [0:3];
    reg [31:0] lfsr [0:3];
    integer cycle;
    integer chain;
    integer lag;
    integer bit_index;
    integer errors;
    integer measured;
    integer failures;
    reg matched;

    initial begin
        expected[0] = LENGTH0;
        expected[1] = LENGTH1;
        expected[2] = LENGTH2;
        expected[3] = LENGTH3;
        lfsr[0] = 32'h1d87_2b41;
        lfsr[1] = 32'h6e0c_93a5;
        lfsr[2] = 32'h52f1_0c7e;
        lfsr[3] = 32'h0b3a_d6e9;

        // The reset pulse starts high and falls, because the models apply an
        // asynchronous reset only on its edge.
        #(3.0 * HALF_PERIOD);
        rst_n = 1'b0;
        #(4.0 * HALF_PERIOD);
        rst_n = 1'b1;
        @(posedge core_clk);

        // shift, new bit after each rising edge, sample after each falling edge
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            #(QUARTER_PERIOD);
            for (chain = 0; chain < 4; chain = chain + 1) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
                sent[chain][cycle] = lfsr[chain][0];
            end
            @(negedge core_clk);
            #(QUARTER_PERIOD);
            for (chain = 0; chain < 4; chain = chain + 1) begin
                received[chain][cycle] = scan_out[chain] === 1'b1;
                unknown[chain][cycle] = scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1;
            end
            @(posedge core_clk);
        end

        // compare, and on a mismatch look for the delay the chain really has
        failures = 0;
        for (chain = 0; chain < 4; chain = chain + 1) begin
            errors = 0;
            for (bit_index = expected[chain]; bit_index < CYCLES; bit_index = bit_index + 1) begin
                if (unknown[chain][bit_index] || received[chain][bit_index] != sent[chain][bit_index - expected[chain]]) begin
                    errors = errors + 1;
                end
            end
            measured = -1;
            for (lag = 0; lag < CYCLES - 64 && measured < 0; lag = lag + 1) begin
                matched = 1'b1;
                for (bit_index = lag; bit_index < CYCLES; bit_index = bit_index + 1) begin
                    if (unknown[chain][bit_index] || received[chain][bit_index] != sent[chain][bit_index - lag]) begin
                        matched = 1'b0;
                    end
                end
                if (matched) begin
                    measured = lag;
                end
            end
            if (errors == 0 && expected[chain] < CYCLES - 64) begin
                $display("SCAN PASS chain %0d: %0d registers, scan_out follows scan_in by %0d cycles over %0d bits",
                    chain, expected[chain], measured, CYCLES - expected[chain]);
            end else begin
                failures = failures + 1;
                if (measured < 0) begin
                    $display("SCAN FAIL chain %0d: %0d registers, %0d of %0d bits wrong, no delay below %0d cycles matches",
                        chain, expected[chain], errors, CYCLES - expected[chain], CYCLES - 64);
                end else begin
                    $display("SCAN FAIL chain %0d: %0d registers, %0d of %0d bits wrong, scan_out follows scan_in by %0d cycles",
                        chain, expected[chain], errors, CYCLES - expected[chain], measured);
                end
            end
        end
        if (failures == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL: %0d chains", failures);
        end
        $finish;
    end

endmodule
