isb_core-grt-5: synthesis to global route with the register read over two cycles
==================================================================================

``make isb_core-grt`` from an empty build folder at the content of commit
8a75e7f (RTL with the local word taken in the third cycle of a read and its
multicycle path, the tree stage's test-clock mux handling, antenna repair
with dont_touch nets open), 4 threads. Synthesis to global route took about
15 minutes on this machine.

Three tries before it stopped and were not kept:

* Global route stopped in its antenna repair on the RTL of 61e6400 with the
  tree-stage changes (``[ERROR ODB-0373] Attempt to connect iterm to dont_touch
  net htx_spine_htx_mark_0_repeater_net``). Antenna repair now runs with the
  dont_touch nets open (flow/isb_core/dont_touch_nets.tcl).
* Timing-driven global placement on the new RTL stopped twice at its second
  virtual pass on an STA assertion (``sta::RequiredCmp::requiredsSave`` under
  ``rsz::Rebuffer::fullyRebuffer``), and a trial with the second pass at 30%
  overflow stopped the same way. A trial with one pass at 64% placed, so the
  flow now weights nets once (``-timing_driven_net_reweight_overflow 64``).
* The flow writes its synthesized netlist's constraints out before the scan
  flops replace the plain ones, and the multicycle path came out as
  ``set_multicycle_path -hold -from  1``, which the placement check refused
  (``FAIL sdc read without warnings``). The exception is now set only on the
  scan netlist (func.sdc).

Tree stage
----------

The test-clock muxes were FIRM for the tree, and no clone came back
(``CTS-0010 Clock net "spi_clk_int" has 120 sinks``, no ``clonenet``). The
delay buffers ahead of their A1 inputs were removed::

    pre_cts: test-clock muxes held for the tree: u_clk_rst.u_hclk_mux.u_mux u_clk_rst.u_lrx_clk_mux.u_mux u_clk_rst.u_spi_clk_mux.u_mux
    [INFO CTS-0037] Total number of delay buffers: 152
    delay buffers removed ahead of the test-clock muxes: 78
    after repair, slow corner: setup WNS -1.720 ns, TNS -59.11 ns, hold WNS -0.410 ns
    after repair, fast corner: setup WNS -0.006 ns, TNS -0.02 ns, hold WNS -1.665 ns

The slow-corner WNS is htx_clk's forwarded output (both corners loaded, judged
at sign-off with one), and the fast-corner hold is bc_data's (the same). The
worst core_clk path is ``u_ring_mgr.g_context[3].u_context.ready[13]`` at
-0.69 ns; the register read is no longer among the worst paths (-0.87 ns
after the tree on the previous RTL, in the first try above).

Global route
------------

::

    global route: 172 dont_touch nets open to antenna repair
    Total          3736124        668705           17.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5829919 um
    [INFO GRT-0012] Found 0 antenna violations.
    global route: 172 nets dont_touch again
    global route, slow corner: setup WNS -1.723 ns, TNS -68.07 ns, hold WNS -0.325 ns
    global route, fast corner: setup WNS -0.003 ns, TNS -0.00 ns, hold WNS -1.629 ns

No overflow. The worst core_clk setup at global route is -0.89 ns
(``u_ring_mgr.g_context[3].u_context.ready[13]``), against -3.829 ns at the
same point of the fourth pass (isb_core-grt-4), and hold at fast -0.25 ns on
a bank's write data register, both left to the ECO on sign-off's parasitics
as before. Detailed routing was started on this database.

Picture: runs/isb_core-grt-5-placed.png (placed block, from
``make isb_core-place-picture``).
