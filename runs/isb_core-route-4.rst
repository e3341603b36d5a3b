isb_core-route-4: second pass from a clean checkout, make signoff
=================================================================

``make signoff`` in a fresh clone (build/ empty), flow at commits 2de8f9a to
524369b, the stages as the make recipes give them. Against isb_core-route-3
this pass changes the following.

* ``test_mode`` gets a buf_8 beside its port (``io_cells.tcl``), which
  buffer_ports had skipped because the input is under case analysis. It now
  drives 14 loads behind that buffer.
* Repair after the tree and in the ECO holds slew to 1.0 ns and load to
  0.2 pF, below sign-off's 2.5 ns and 300 fF. Set in the flow's SDC these limits
  crashed timing-driven global placement (``Rebuffer::fullyRebuffer``, signal 6,
  on the first attempt of this pass), so they are set around ``repair_design``
  alone. After the tree 876 buffers went on 872 nets.
* The htx DDR registers' clock pins are evened out after the tree
  (``htx_skew.tcl``): buffers on each early pin until it is within 0.07 ns of
  the latest. The first attempt with four rounds stopped short, so it runs up
  to ten::

    htx_skew: DDR register clock latency 1.536 to 2.131 ns before balancing
    htx_skew: round 5, 10 buffers, latency 2.107 to 2.183 ns
    htx_skew: round 9, 9 buffers, latency 2.199 to 2.275 ns
    htx_skew: 159 buffers on DDR register clock pins

* The ECO's hold repair keeps 0.3 ns of setup, and a scan_out gate that drives
  its port directly (put in at stitching, where buffer_ports leaves it alone)
  gets a port buffer. The ECO had stopped on a second gate of the same name in
  the first attempt.

Global route (``5_1_grt.log``), no overflow::

    Metal2          591389        150308           25.42%             0 /  0 /  0
    Metal3          981078        216453           22.06%             0 /  0 /  0
    Metal4         1010946        118920           11.76%             0 /  0 /  0
    Metal5         1152711        111054            9.63%             0 /  0 /  0
    Total          3736124        596735           15.97%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5238928 um
    global route, slow corner: setup WNS -1.735 ns, TNS -34.24 ns, hold WNS -0.410 ns

The slow corner's worst setup at global route includes the htx outputs, which
a session with both corners loaded times against a mixed forwarded clock; the
worst internal path was the register read mux at -0.42 ns
(``u_regs.read_addr[2]`` driving 0.42 pF).

Detailed route: 0 violations after 17:54 on eight threads, then two antenna
rounds (1 net, then 0), and ``check_antennas`` finds 0 nets.

ECO (``5_4_eco.log``), on sign-off's parasitics of the routed database::

    routed, forwarded outputs aside, slow corner: setup WNS -1.059 ns, TNS -4.78 ns, hold WNS 0.016 ns
    routed, forwarded outputs aside, fast corner: setup WNS 5.068 ns, TNS 0.00 ns, hold WNS -0.119 ns
    [INFO RSZ-0034] Found 364 slew violations.
    [INFO RSZ-0036] Found 768 capacitance violations.
    [INFO RSZ-0039] Resized 317 instances.
    [INFO RSZ-0038] Inserted 222 buffers in 968 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 167 hold buffers.
    eco: 6158 nets to route again, 0 of them for a diagonal joint

The first pass's routed database had -2.488 ns and -34.45 ns of TNS at the
same point. Setup repair saw no violation after repair_design, because the
nets that it changed carry no parasitics in that session (EST-0027); sign-off
judges the result.

After the ECO (its own extraction, which reads wires about 10% lighter than
sign-off's slow corner)::

    after the ECO, forwarded outputs aside, slow corner: setup WNS -2.500 ns, TNS -24.71 ns, hold WNS 0.056 ns
    after the ECO, forwarded outputs aside, fast corner: setup WNS 5.054 ns, TNS 0.00 ns, hold WNS -0.188 ns

The ECO made setup worse: -1.059 ns before it, -2.50 ns after it by its own
measure and -3.56 ns at sign-off, all on the register read mux
(``u_regs.read_addr`` to ``u_regs.rsp_rdata``). Repair_design buffered 968
nets under the tighter limits while the nets it created carried no
parasitics, and the 6,158 rerouted nets came out longer than it assumed. The
first pass's ECO, with the Liberty's limits, had ended at -0.774 ns. In the
placed database ``u_regs`` sits in the east logic column (x 2,356 to 2,609 um)
and the ring contexts whose status it reads in the west one (x 38 to 410 um),
so the context address goes out and the status comes back across the bank
array within one cycle. This path needs a register stage in the RTL, or
placement that keeps the two together, rather than more repair. The SPI leaves a whole
dummy byte (400 ns) between the request and the read data, so a second cycle
costs nothing at the interface.

Layout after the ECO, fill and GDS: runs/isb_core-route-4.png (same floorplan
as isb_core-route-3).
