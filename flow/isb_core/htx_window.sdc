# htx window at the partition's pins, each htx_clk edge on its own
#
# Read after func.sdc by sign-off and in the hand-off SDC. The flow keeps func.sdc's
# symmetric +/-0.25 ns, which is tighter on every side than this budget.
#
# The requirement is +/-0.8 ns between htx_clk and its data at the chip pins, 0.75 ns
# after the clock's 0.05 ns of uncertainty. Between the partition's pins and the chip
# pins each output passes a 30 mA pad into 8 pF, which at slow takes 3.88 ns for a
# rising and 3.73 ns for a falling output (the kit's pad Liberty), with 5% OCV. The
# clock crosses its pad in one direction only: it rises at its rising edge and falls
# at its falling edge, while a data bit may do either. At htx_clk's rising edge the
# pads can therefore make data late by at most 1.05 x 3.88 - 0.95 x 3.88 = 0.39 ns and
# early by at most 1.05 x 3.88 - 0.95 x 3.73 = 0.53 ns; at the falling edge late by
# 1.05 x 3.88 - 0.95 x 3.73 = 0.53 ns and early by 1.05 x 3.73 - 0.95 x 3.73 = 0.37 ns.
# Allowing 0.02 ns for the chip's nets between the partition and the pads leaves the
# partition 0.75 - 0.41 = 0.34 ns on the short side of each edge and 0.75 - 0.55 =
# 0.20 ns on the long side. The long side is 0.535 ns at typical (2.38 and 2.07 ns)
# and 0.50 ns at fast (1.71 and 1.36 ns), within the same 0.55 ns; the short sides
# are shorter there. With the clock's 0.05 ns of uncertainty, which this partition
# times too, the output delays are 0.39 and 0.25 ns.
set htx_outputs [get_ports {htx_data[*] htx_mark[*]}]
unset_output_delay -clock htx_clk $htx_outputs
unset_output_delay -clock htx_clk -clock_fall $htx_outputs
# rising edge: data may follow htx_clk by 0.34 ns and lead it by 0.20 ns
set_output_delay -clock htx_clk -max -0.39 $htx_outputs
set_output_delay -clock htx_clk -min 0.25 -add_delay $htx_outputs
# falling edge: data may follow htx_clk by 0.20 ns and lead it by 0.34 ns
set_output_delay -clock htx_clk -clock_fall -max -0.25 -add_delay $htx_outputs
set_output_delay -clock htx_clk -clock_fall -min 0.39 -add_delay $htx_outputs
