isb_core-htx-structures: second and third structure for the htx window
======================================================================

Each htx output (htx_data, htx_mark and htx_clk itself) leaves isb_core
through a DDR cell: a rise and a fall register on the hclk spine, a gate that
combines them, and a port buffer. The window at the partition's pins is
+/-0.25 ns against htx_clk, with 0.05 ns of uncertainty on each side, so the
paths after the spine's root get 0.20 ns a check. Structure 1 is the flow's
cell (``sg13g2_sdfrbpq_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_8``).

Figures come from OpenSTA sessions on the routed database of isb_core-route-5
(``5_3_fillcell.odb``), one kit corner a session, ``func.sdc``, propagated
clocks and sign-off's parasitics of that database. The edits are made in the
session, and the nets that they create carry placement estimates. Worst slack
(ns) over the 20 htx_data and htx_mark outputs:

==========================================  =======  ==========  =========  ==========  =========
structure                                   corner   setup rise  hold rise  setup fall  hold fall
==========================================  =======  ==========  =========  ==========  =========
1: xor2_1, buf_8                            slow     +0.027      -0.054     -0.021      -0.082
1                                           typical  +0.094      +0.034     +0.054      +0.021
1                                           fast     +0.128      +0.093     +0.107      +0.088
2: xnor2_1, inv_4 as port driver            slow     +0.027      +0.015     +0.054      -0.071
2                                           typical  +0.086      +0.077     +0.099      +0.024
2                                           fast     +0.129      +0.114     +0.131      +0.088
3: xnor2_1, inv_2, buf_8, sdfrbpq_2         slow     +0.027      +0.005     +0.043      -0.045
3                                           typical  +0.085      +0.068     +0.098      +0.043
3                                           fast     +0.125      +0.113     +0.129      +0.099
==========================================  =======  ==========  =========  ==========  =========

Where structure 1 loses the window, on its worst check (hold on the falling
edge, htx_mark[0] against htx_clk, slow): the XOR and the port buffer take
0.123 ns, CK to Q 0.078 ns and the clock spread after CRPR 0.082 ns, against
0.20 ns. The XOR has a slow and a fast arc for each output edge, about 0.04 ns
apart, and which one a bit takes depends on the other register, while htx_clk
alternates between them every cycle. The buf_8's delay then moves by 0.5 ns
per ns of the XOR's slew. CK to Q follows the Q loads, 8.8 fF on htx_mark[0]
against 17.3 fF on htx_clk's fall register. Of the clock share only 0.034 ns
is nominal, the rest the 5% derate on the unshared branches. The fall
registers' inverter costs 0.009 ns, since clock and data pass one each.

Structure 2 makes a rising port edge come from a falling gate output, and its
inverter is half as sensitive to input slew as the buf_8. Structure 3 keeps
the buf_8, unloads the gate with an inverter and halves CK to Q's load
sensitivity with the stronger register. It is the best of the three at every
corner, and it keeps the port's drive as it is for the chip's pads (slew at
the pin 0.047 to 0.050 ns at slow, 0.07 to 0.09 ns with an inv_4).
``flow/isb_core/htx_eco.tcl`` applies it as an ECO edit, and is not yet part
of the ECO.

The routed database of isb_core-eco-3 (structure 1) reads, with sign-off's
parasitics, -0.015 ns setup and -0.077 ns hold on the falling edge at slow,
met at typical and fast.

Not run or not met
------------------

* A routed trial of structure 3 inside the ECO was stopped by the ECO's time
  limit in its last antenna round, so structure 3 has no routed figure.
* None of the three structures meets the window at slow. The best, -0.045 ns,
  is short by the spine's derate and by htx_clk's own heavy fall-register Q
  net. The falling edge as a whole is 0.002 ns short of fitting at slow even
  if it were centred perfectly.
