# isb_chip in functional mode with the htx window narrowed to +/-0.1 ns, below the
# spread of the output pads' own rise and fall, so flat timing must fail on it
source flow/isb_chip/func.sdc

set_output_delay -clock htx_clk -max -0.1 $htx_outputs
set_output_delay -clock htx_clk -min 0.1 $htx_outputs
set_output_delay -clock htx_clk -clock_fall -max -0.1 -add_delay $htx_outputs
set_output_delay -clock htx_clk -clock_fall -min 0.1 -add_delay $htx_outputs
