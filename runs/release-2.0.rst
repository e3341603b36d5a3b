release-2.0: signoff run --release at both levels
=================================================

The release runs of the tenth pass's layouts (runs/isb_core-signoff-10.rst),
both started from a clean working tree on commit 5fe5a15 (signoff 1.6d), side
by side. While they ran, only documents and run records changed. Release 2.0
is the commit that adds this record; the RTL freeze commit is bd80040.

The release bars are the limits files' own; the one item open in
signoff/pending is the project's (unit placement by regions) and no check
reads it.

isb_core-release-3
------------------

``signoff run signoff/isb_core.toml --release --out
build/signoff/isb_core-release-3``, 44 min::

    PASS  slack        39 of 39 items passed, 377 s
    PASS  lvs          10 of 10 items passed, 1407 s
    PASS  drc          3 of 3 items passed, 1573 s
    PASS  routing      5 of 5 items passed, 2620 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS isb_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of isb_core-signoff-10 (setup +0.061966 ns, hold
+0.045841 ns, power 41.835 mW), which its record check compared with
runs/signoff.csv.

isb_chip-release-3
------------------

``signoff run signoff/isb_chip.toml --release --out
build/signoff/isb_chip-release-3``, 62 min::

    PASS  slack        24 of 24 items passed, 89 s
    PASS  lvs          25 of 25 items passed, 1295 s
    PASS  drc          3 of 3 items passed, 3702 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS isb_chip: 31 passed; not applicable: frozen, rebuilt, faults

Its levels and DRC checks took ``isb_core`` on isb_core-signoff-10's passing
run (DRC as a black box), and its record check compared its figures with those of
isb_chip-signoff-10 in runs/signoff.csv (htx window at slow +0.006992 /
+0.018915 ns through the timing view).
