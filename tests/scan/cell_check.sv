// Kit scan flop, lockup latch and clock gate models under the simulator in use
`timescale 1ns/1ps

module cell_check;

    reg  clk = 1'b0;
    reg  reset_n = 1'b1;
    reg  data = 1'b0;
    wire gated_clk;
    wire first;
    wire held;
    wire second;

    sg13g2_slgcp_1 gate (.CLK(clk), .GATE(1'b0), .SCE(1'b1), .GCLK(gated_clk));
    sg13g2_sdfrbpq_1 first_flop (.CLK(clk), .D(1'b1), .SCD(data), .SCE(1'b1), .RESET_B(reset_n), .Q(first));
    sg13g2_dllrq_1 lockup (.D(first), .GATE_N(clk), .RESET_B(1'b1), .Q(held));
    sg13g2_sdfrbpq_1 second_flop (.CLK(gated_clk), .D(1'b1), .SCD(held), .SCE(1'b1), .RESET_B(reset_n), .Q(second));

    always #20 clk = ~clk;

    reg [7:0] pattern = 8'b1011_0010;
    reg [7:0] seen;
    integer cycle;

    initial begin
        #10 reset_n = 1'b0;
        #20 reset_n = 1'b1;
        if (first !== 1'b0 || second !== 1'b0) begin
            $display("SCAN FAIL: kit flop models do not reset under this simulator");
            $finish;
        end
        for (cycle = 0; cycle < 10; cycle = cycle + 1) begin
            @(posedge clk);
            #10 data = cycle < 8 ? pattern[cycle] : 1'b0;
            if (cycle >= 2) begin
                seen[cycle - 2] = second;
            end
        end
        if (seen === pattern) begin
            $display("SCAN PASS kit cell models shift");
        end else begin
            $display("SCAN FAIL: kit cell models shift %b instead of %b under this simulator", seen, pattern);
        end
        $finish;
    end

endmodule
