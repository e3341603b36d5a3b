isb_core-eco3-6: a third ECO round on the sixth pass (not taken)
================================================================

eco.tcl once more on isb_core-eco2-6's result with that round's extraction
(``ECO_INPUT=5_4_eco2 ECO_OUTPUT=5_4_eco3``, commit 7c12760's scripts, 8
threads, in a scratch work folder), to close the last endpoint of
isb_core-signoff-6. From its log::

    routed, forwarded outputs aside, slow corner: setup WNS -0.011 ns, TNS -0.01 ns, hold WNS 0.254 ns
    after setup repair, slow corner: setup WNS 0.330 ns, TNS 0.00 ns, hold WNS 0.254 ns
    eco: 1284 nets to route again, 0 of them for a diagonal joint
    eco: antennas after detailed routing, round 1: 15 nets
    eco: antennas after detailed routing, round 2: 3 nets
    after the ECO, forwarded outputs aside, slow corner: setup WNS -0.064 ns, TNS -0.14 ns, hold WNS 0.254 ns
    after the ECO, forwarded outputs aside: 3 setup and 0 hold endpoints violated, 0 slew, 0 capacitance and 1 fanout violations, 0 loaded nets without parasitics

Its own reading of the ECO's first line equals sign-off's (-0.011 ns). The
round repaired to +0.330 ns by estimate and routed came out at -0.064 ns
over 3 endpoints: the nets it changes are estimated again, and routed they
are slower, as in the first round at a smaller scale. A third round is
therefore not part of the flow; what is left wants the estimate of the
changed nets to hold (their detours round the banks), not more rounds.

The seventh pass's first ECO round (isb_core-eco-7, with the trunk of
23782d3) ran at low priority beside these runs and was stopped by the
stage's 120-minute limit in the detailed routing of its second antenna
round (155 and then 13 antenna nets); its routed database before the ECO is
at -0.829 ns (runs/isb_core-south-trunk.rst).
