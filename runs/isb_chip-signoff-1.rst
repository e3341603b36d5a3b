isb_chip-signoff-1: the first complete sign-off of the chip
============================================================

``signoff run signoff/isb_chip.toml --record`` on the chip of run
isb_chip-route-1 around isb_core of run isb_core-route-3, configuration at
commit 518582d, every check but DRC; DRC ran alone afterwards (a full-chip
deck took up to 14 GB). The run's lines, before the chip's pending rows were
written:

.. code-block:: text

   PASS  lock, size, structure, equiv, placement, antenna, rtl, grid, clocks,
         corners, sdc, exceptions, macros, design, routing, coverage, bench,
         power, ir, gatesim, mutants, parasitics, crossings, goals
   FAIL  slack        18 of 24 items passed, 92 s
   FAIL  electrical   15 of 19 items passed, 92 s
   FAIL  constrained  15 of 19 items passed, 93 s
   ERROR lvs          25 of 26 items passed, 580 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL isb_chip (not signed off): 24 passed; failed: lvs, slack, electrical, constrained, levels; ...; not run: drc

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -6.6794 ns (at least 0), u_core/htx_data[12] to htx_data[12]; 25 of 26 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.95989 ns (at least 0), hevt[0] to u_core/hevt[0]; 9 of 32 endpoints miss
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/p2c 2.556 ns (at most 1.2)
   fail clock/func: 2 register clock pins have no clock: u_core/bc_clk, u_core/htx_clk
   fail endpoints/func: 4 endpoints are unconstrained: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   error inside/isb_core: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   fail isb_core: no run of its own has judged this GDS; see 'signoff help levels'

The run computed power and IR while isb_core's own run was in progress, so
isb_core's power was missing (power_mw 48.9 in runs/signoff.csv, pads and
diodes alone). ``--only power,ir`` afterwards, with isb_core's run in place,
gave 96.2 mW and drops of 0.539% (VDD) and 0.414% (VSS) against the 1% share.

The htx outputs are judged at the chip pins by the project's flat timing
(``make flat-timing``, isb_core's and isb_chip's final netlists and sign-off
parasitics stitched), since the chip reads isb_core through its Liberty:

.. code-block:: text

   flat timing of isb_chip, mode func, corner slow
   FAIL setup                        worst -0.774 ns, total -2.981 ns
   FAIL hold                         worst -0.066 ns, total -0.297 ns
   FAIL htx window rise              data -0.986 to +0.850 ns from htx_clk, setup slack 0.104 (htx_data[0]), hold slack -0.066 (htx_data[1])
   FAIL htx window fall              data -0.842 to +1.126 ns from htx_clk, setup slack -0.109 (htx_data[0]), hold slack 0.139 (htx_data[1])
   PASS lrx capture rise             18 registers, setup slack 2.157 (...q_rise[15]...), hold slack 2.622 (...q_rise[3]...)
   PASS lrx capture fall             18 registers, setup slack 2.737 (...q_fall[0]...), hold slack 2.405 (...q_fall[17]...)
   flat timing of isb_chip, mode func, corner fast
   PASS htx window rise              data -0.669 to +0.390 ns from htx_clk, setup slack 0.443 (htx_data[12]), hold slack 0.152 (htx_data[1])
   PASS htx window fall              data -0.325 to +0.768 ns from htx_clk, setup slack 0.095 (htx_data[12]), hold slack 0.526 (htx_data[1])
   PASS lrx capture rise             18 registers, setup slack 6.009, hold slack 0.466
   PASS lrx capture fall             18 registers, setup slack 6.279, hold slack 0.415
   flat timing of isb_chip, mode shift, corner slow
   FAIL hold                         worst -3.173 ns, total -154.181 ns

Every flat run also reports ``FAIL parasitics: 72 loaded drivers
unannotated``: the chip's port nets, which join a port to its pad inside the
bond pad and carry no wire. The script counts them as unannotated; it does not
yet tell them apart from a net that lost its parasitics.

DRC did not finish. In its own invocation (``--only drc``, two cores), the
kit's maximal deck on the full chip, with isb_core's layout and the fill merged,
grew past 26 GB in 30 minutes beside isb_core's DRC and was stopped before the
machine ran out of memory. The chip's DRC is still to be run alone.
