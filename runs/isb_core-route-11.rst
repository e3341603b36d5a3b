isb_core-route-11: detailed route of the eleventh pass
======================================================

``make isb_core-views`` in the build folder of isb_core-grt-11c (d346656),
detailed routing on 8 threads. The machine also ran a local CI run and
two small simulation jobs meanwhile, so the stage's 45 min 41 s (tenth pass:
30 min) is not a clean figure.

The first detailed route ended clean after six iterations (24,587, 7,927,
6,603, 173, 2 and 0 violations). drt_antennas.tcl then found 82 nets over the
antenna ratio and put in 120 diodes, routed again to 0 violations, found 9
nets and put in 28, and routed again to 0. One net is left over the ratio::

    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0001] Found 1 pin violations.

The ECO rounds repair antennas after each of their routes. Sign-off's
extraction of the routed database (``make isb_core-eco-parasitics``), as the
first ECO round reads it::

    routed, forwarded outputs aside, slow corner: setup WNS -0.867 ns, TNS -55.42 ns, hold WNS -0.273 ns
    routed, forwarded outputs aside, fast corner: setup WNS 5.041 ns, TNS 0.00 ns, hold WNS -0.199 ns
    routed, forwarded outputs aside: 181 setup and 312 hold endpoints violated, 10 slew, 7 capacitance and 1 fanout violations, 0 loaded nets without parasitics

The tenth pass's routed database read -2.276 ns with TNS -119.32 ns and 184
setup endpoints (isb_core-eco-10). Layout: runs/isb_core-route-11.png
(6_final.def of the stage that gives sign-off its database to extract).

frame_rx now takes an lrx_fifo word in the same cycle as it decides on the W
request, so the read of lrx_fifo follows frame_rx's state combinationally.
The buffer ties its W ready high, so no path comes from the buffer. In an
OpenSTA session on the same extraction (slow corner, ``func.sdc``,
propagated clocks) the worst path into lrx_fifo's read pointer starts at
``u_frame_rx.granted`` and has +4.402 ns::

    u_lrx_fifo.u_fifo.rd_bin[3]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   14.19    9.79    4.40 (MET)

11f: detailed route on the wider south channel (af26b1a)
--------------------------------------------------------

``make isb_core-route`` in the build folder of isb_core-grt-11f (af26b1a, global
route identical to 11e), detailed routing on 8 threads with nothing else
running: 39 min 01 s (``Elapsed time: 39:01.12``). The first detailed route
ended clean after five iterations (26,061, 7,448, 6,924, 243 and 0
violations). drt_antennas.tcl then found 79 nets over the antenna ratio and
put in 140 diodes, routed again to 0 violations, found 8 nets and put in 15,
and routed again to 0. Four nets are left over the ratio for the ECO rounds::

    [INFO ANT-0002] Found 4 net violations.
    [INFO ANT-0001] Found 4 pin violations.

Wire length 5,170,203 um and 389,437 vias. Sign-off's
extraction of the routed database (``make isb_core-eco-parasitics``, the
input of the first ECO round)::

    routed, forwarded outputs aside, slow corner: setup WNS -1.361 ns, TNS -77.53 ns, hold WNS -0.549 ns
    routed, forwarded outputs aside, fast corner: setup WNS 5.180 ns, TNS 0.00 ns, hold WNS -0.493 ns
    routed, forwarded outputs aside: 154 setup and 311 hold endpoints violated, 16 slew, 3 capacitance and 1 fanout violations, 0 loaded nets without parasitics

So the routed database is 0.49 ns worse than 11c's at the worst endpoint,
although its global route was 0.73 ns better, and it has 27 fewer setup
endpoints. In an OpenSTA session on the same extraction (slow corner,
``func.sdc``, propagated clocks) the worst core_clk endpoints are the
scheduler's jitter flags (``u_scheduler.jitter_set[0]`` -1.361 ns, from
``compare_ep[0]``), a clock gate's enable in ring_mgr (context 1, -1.268 ns,
from ``open_req_ep[0]``), host_rd's read offset (-1.07 ns), ring_mgr's ready
counts (-1.04 ns) and regs' request address (-0.98 ns). The jitter path runs
through two chains of three ``sg13g2_buf_8`` wire repeaters (about 1.0 ns
each), so it still crosses the core between the west and east logic::

    u_scheduler.jitter_set[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   15.19   16.55   -1.36 (VIOLATED)
    u_ring_mgr.g_context[1].u_context.u_gate.u_gate/GATE (sg13g2_slgcp_1)   13.67   14.94   -1.27 (VIOLATED)
    u_host_rd.read_offset[4]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   14.81   15.88   -1.07 (VIOLATED)

The worst hold endpoint is a bank's scan input
(``g_channel[1].g_bank[2].u_bank.request_wdata[5]/SCD``, -0.55 ns). The ECO
rounds repair both. Layout: runs/isb_core-route-11f.png (6_final.def of the
stage that gives sign-off its database to extract).
