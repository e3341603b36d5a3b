isb_chip-drc-4: the chip's DRC, run alone with swap
===================================================

``signoff run signoff/isb_chip.toml --only drc --out
build/signoff/isb_chip-drc`` on the GDS of isb_chip-signoff-4 (commit
8a75e7f, ``patience = 3``), started once isb_core's sign-off had left its
DRC, with 70 GB of swap under /var/cache beside the machine's 47 GB. The
scan simulation and, for its last hour, a local CI run shared the machine.
The run was stopped after 98 minutes without a verdict;
its log got no further than
``signoff 1.6d: isb_chip (block, ihp-sg13g2); logs in .../signoff/isb_chip-drc``.

The kit's density deck finished in 2082 s with no marker. The three AFil.g2
windows inside isb_core that failed in isb_chip-drc-3 now pass, with decap
cells in isb_core's fill::

    Activ      Density % = 41.24%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 20.40%  [Min = 15.00%]
    Metal1     Density % = 43.61%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 50.48%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % = 42.95%  [Min = 25.00%,  Max = 70.00%]
    KLayout DRC run for density table completed in 2081.86 seconds

The extra-rule decks, flat on one thread each, were still running when the
run was stopped, none with a report:

======  ==========  ==============
deck    CPU time    peak RSS
======  ==========  ==============
extra0  about 95 m  30.1 GB
extra1  about 96 m  14.5 GB
extra2  about 95 m  18.5 GB
extra4  about 95 m  22.3 GB
======  ==========  ==============

extra3, extra5 and the front-end, back-end and well decks had not started.
Together the four decks held up to 80 GB, so the chip's DRC as sign-off runs
it needs the swap and well over two hours on this machine. It reads isb_core
flat; the memory goes to isb_core's flattened content (isb_chip-drc-3).
