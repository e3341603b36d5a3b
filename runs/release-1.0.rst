release-1.0: signoff run --release at both levels
=================================================

The release runs of the ninth pass's layouts (runs/isb_core-signoff-9.rst),
each started from a clean working tree: isb_core-release-2 on commit 42f2ba3
and isb_chip-release-2 on commit e1f29a0 (signoff 1.6d). Between the two
commits, and while the runs went on, only documents, records, the chip's rows
of runs/signoff.csv and a project row of signoff/pending changed. Release 1.0
is the commit that adds this record; the RTL freeze commit is 8a75e7f.

The release bars are the limits files' own; the one item open in
signoff/pending is the project's (unit placement by regions) and no check
reads it. The eighth pass's release runs of the same configuration,
isb_core-release-1 and isb_chip-release-1, had failed only on the htx window
(and the chip on levels).

isb_core-release-2
------------------

``signoff run signoff/isb_core.toml --release``, 45 min::

    PASS  slack        39 of 39 items passed, 427 s
    PASS  lvs          10 of 10 items passed, 1833 s
    PASS  drc          3 of 3 items passed, 1913 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS isb_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of isb_core-signoff-9 (setup +0.042956 ns, hold
+0.050006 ns, power 41.463 mW), which its record check compared with
runs/signoff.csv.

isb_chip-release-2
------------------

``signoff run signoff/isb_chip.toml --release``, 47 min::

    PASS  slack        24 of 24 items passed, 82 s
    PASS  lvs          25 of 25 items passed, 1013 s
    PASS  drc          3 of 3 items passed, 2671 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS isb_chip: 31 passed; not applicable: frozen, rebuilt, faults

Its DRC took ``isb_core`` as a black box on isb_core-release-2's passing run,
as the run notes, and its record check compared its figures with those of
isb_chip-signoff-9 in runs/signoff.csv (htx window at slow +0.016618 /
+0.010685 ns through the timing view).
