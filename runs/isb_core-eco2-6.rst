isb_core-eco2-6: a second ECO round on the sixth pass
=====================================================

The ECO repairs on estimates for every net that it changes, and routed,
those nets came out slower: in isb_core-eco-6 the repair closed at +0.300 ns
by its own estimate and the routed result read -1.804 ns with sign-off's
rules (runs/isb_core-signoff-5.rst). So eco.tcl runs again on its own result
(``ECO_INPUT=5_4_eco ECO_OUTPUT=5_4_eco2``) with its own extraction of that
result (``5_4_eco_slow.spef``, ``5_4_eco_fast.spef``: the kit's rules with
sign-off's capacitance unit of each corner), where every net that the first
round changed now carries its routed wire.

Two changes to eco.tcl make a second round run: its input, output and
parasitics are named by the environment (the first round's names stay the
default), and the fill is removed before the parasitics are read. The first
round's result holds decap cells tied to the supplies, and removing them
after the files were read left the estimator with changed nets, on which
the first inserted buffer stopped (``[ERROR EST-0104] inconsistent
parasitics state``, once at an SRAM pin buffer and once at an estimate of
that net).

Run in a scratch work folder on isb_core-eco-6's result, 8 threads, from its
log::

    routed, forwarded outputs aside, slow corner: setup WNS -1.804 ns, TNS -83.37 ns, hold WNS 0.223 ns
    routed, forwarded outputs aside: 127 setup and 0 hold endpoints violated, 15 slew, 4 capacitance and 1 fanout violations, 0 loaded nets without parasitics
    eco: 7 SRAM pins buffered
    after setup repair, slow corner: setup WNS 0.304 ns, TNS 0.00 ns, hold WNS -0.015 ns
    after hold repair, slow corner: setup WNS 0.304 ns, TNS 0.00 ns, hold WNS 0.254 ns
    eco: 3494 nets to route again, 0 of them for a diagonal joint
    eco: antennas after detailed routing, round 1: 30 nets
    eco: antennas after detailed routing, round 2: 3 nets
    after the ECO, forwarded outputs aside, slow corner: setup WNS -0.011 ns, TNS -0.01 ns, hold WNS 0.254 ns
    after the ECO, forwarded outputs aside, fast corner: setup WNS 5.144 ns, TNS 0.00 ns, hold WNS 0.093 ns
    after the ECO, forwarded outputs aside: 1 setup and 0 hold endpoints violated, 0 slew, 0 capacitance and 1 fanout violations, 0 loaded nets without parasitics

The second round takes the routed setup from -1.804 ns to -0.011 ns (one
endpoint) and clears the slew and load misses, by the ECO's extraction. It
ran 101 minutes with another flow on the machine; one worker of its first
antenna round's detailed routing took 35 minutes. It becomes the stage
isb_core-eco2 (flow.mk), whose result and SPEF are the final database's.
Sign-off of this database: isb_core-signoff-6.
