isb_chip-trial-10: the chip on the tenth pass's routed isb_core, before any ECO round
====================================================================================

A trial of the chip's stages and sign-off on isb_core-route-10 (bad3619), run
beside the first ECO round in a build folder of its own, to find what the chip
needs before isb_core is final. isb_core's views were written from the routed
database (6_final.odb of isb_core-eco-parasitics) with sign-off's extraction of
it, and its GDS by the flow's ``do-gds``. The chip's stages took 4 minutes on 4
threads. Because isb_core had no port buffers on scan_out, no htx structure 4
and no decap cells in its fill yet, its timing and density figures say nothing
about the final chip.

Keep-out
--------

``make keepout-gds`` on the chip's GDS failed::

    FAIL 14/0: 318 shapes inside, from sg13g2_fill_1, sg13g2_fill_2, first at (3002.33,559.26;3002.95,559.62)
    FAIL 31/0: 160 shapes inside, from sg13g2_fill_1, sg13g2_fill_2, first at (3002.16,561.19;3003.12,563.61)
    FAIL keep-out x 3002.88 to 3302.88 um, y 378.00 to 678.00 um in isb_chip: shapes inside: 478, on 2 of 57 layers

isb_core's rows end at the square's west edge, and the last filler of each of
the 80 rows there reaches 0.24 um into it with NWell (31/0) and 0.07 um with
pSD (14/0). No logic cell stands within 2 um of the edge. The chip's fill left
the square empty. Each filler shape is counted twice at the chip, since the
chip's GDS holds the standard cells' layouts from the kit's library and from
isb_core's GDS, merged into one cell (36 shapes in sg13g2_fill_1 against 18).

isb_core-final now runs ``flow/isb_core/keepout_fillers.tcl`` ahead of the
flow's finish step. It replaces every fill or decap cell that ends within one
site (0.48 um) of the edge by one-site fillers that stop a site short, and
stops on any other cell there, or when it finds none. On the routed database
it replaced 80 fillers by 2, and with that database's GDS::

    PASS keep-out x 2634.24 to 2934.24 um, y 11.34 to 311.34 um in isb_core: shapes inside: 0, on 0 of 34 layers
    PASS keep-out x 3002.88 to 3302.88 um, y 378.00 to 678.00 um in isb_chip: shapes inside: 0, on 0 of 57 layers

On the first ECO round's database, whose fill has decap cells, it replaced 80
cells by 79 one-site fillers.

Density
-------

The kit's density deck in ``signoff run --only lock,design,grid,routing,drc,lvs``
on the chip with the cut-back fillers (2243 s)::

    Activ      Density % = 36.17%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 16.34%  [Min = 15.00%]
    Metal1     Density % = 41.95%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 35.81%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % = 42.67%  [Min = 25.00%,  Max = 70.00%]

with three AFil.g2 windows under 25% Activ: (400, 400) at 24.37%, (400, 2400)
at 23.98% and (2400, 400) at 24.34%. These are the three windows inside
isb_core that failed in isb_chip-drc-3 before the ECO's fill carried decap
cells, and this isb_core had none yet. Metal2's global density is 0.81 points
above its minimum, against 0.89 in isb_chip-drc-7 with the square filled.

Other results
-------------

The kit's extra-rule decks of the same run had not finished after 2 h 45 min,
and were stopped without a report when, beside the third ECO round, the
machine held 33 GB in swap. The other checks of the run passed
(lock, design, grid, routing). LVS
stopped with ``error inside/isb_core: nothing shows that this macro is clean``,
since isb_core had no sign-off run of its own. A first full run, stopped in
its bench compilation, had reported before it at slow in func the htx window
at -0.099 ns (setup) and -0.080 ns (hold), and in shift scan_out[3] at
-1.573 ns with 2.936 ns of slew at its pad, driven by the test_mode gate
without the port buffer that the first ECO round adds.
