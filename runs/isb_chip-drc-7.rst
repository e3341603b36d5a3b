isb_chip-drc-7: the chip's DRC on the seventh pass
=================================================

``signoff run signoff/isb_chip.toml --only drc --out
build/signoff/isb_chip-drc-7`` on the chip GDS of isb_chip-signoff-7, started
after isb_core-signoff-7 had passed its own DRC and LVS. Unlike isb_chip-drc-4
(stopped after 98 minutes, the extra decks at up to 30 GB each), sign-off now
found isb_core's passing run and took isb_core as a black box, so the decks
read the pad ring, the chip's own cells, seal ring and fill without isb_core's
content. The run took 44 minutes, most of it in the density deck, beside an
ECO round and a CI run::

    FAIL  drc          3 of 4 items passed, 2654 s
            fail pending/*: nothing fails under the pending row isb_chip:drc: remove the row
            note: black boxes, not checked inside: isb_core (passed in .../signoff/isb_core-signoff-7/report.json)
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 233: the extra rules were run
            note: not counted: 1066 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The items that passed: the GDS holds every shape and cell of the database,
and the kit's 863 KLayout rules with the extra ones and the density deck
leave no counted marker. The only failure is the pending row, now removed.
The density deck's figures over the die::

    Activ      Density % = 41.24%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 20.41%  [Min = 15.00%]
    Metal1     Density % = 43.62%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 35.89%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 50.19%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % = 42.95%  [Min = 25.00%,  Max = 70.00%]
    KLayout DRC run for density table completed in 1792.99 seconds

Metal2 is within 0.9 points of its minimum. isb_core's own DRC (main rules,
as its release leaves the extra ones out) passed in isb_core-signoff-7; the
extra rules have therefore not been run over isb_core's content.
