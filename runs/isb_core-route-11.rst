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
