Release 1.0 rebuilt from its sources: rebuild-1 to rebuild-3
============================================================

Release 1.0 (19cb4d0) was signed off on databases that the flow had made stage
by stage over several commits. The last ECO rounds ran before
signoff/isb_core.toml named the per-edge htx window, and that file is an input
of the stage isb_core-eco-parasitics, so `make` at 19cb4d0 had never run the
ECO rounds from that stage. rebuild-1 rebuilds them, and in a second checkout
the stages before them from an empty build folder, to show that the committed
files make the signed-off layout. rebuild-2 runs `make signoff` from an empty
build folder on another machine, and rebuild-3 again after the ECO rounds'
time limit was raised.

rebuild-1: stages from an empty build folder
--------------------------------------------

A fresh clone of 19cb4d0 with an empty build folder ran `make
isb_core-route`: synthesis, floorplan, placement, the tree, global and
detailed routing with fill cells, 34 min from 14:03 to 14:37 on 4 threads (8
for detailed routing), beside the ECO rounds below. Every database it wrote
is byte for byte the one in the kept build folder, except the global route's,
whose routing result is again identical:

.. list-table::
   :header-rows: 1

   * - database
     - MD5, empty folder
     - MD5, kept folder
   * - 1_2_yosys.v
     - 584501a4a8e2...
     - 584501a4a8e2...
   * - 1_synth.odb
     - 56f7262a306a...
     - 56f7262a306a...
   * - 2_floorplan.odb
     - a8cf5321d599...
     - a8cf5321d599...
   * - 3_place.odb
     - 94ad13a29151...
     - 94ad13a29151...
   * - 4_cts.odb
     - cfb5caa8cab6...
     - cfb5caa8cab6...
   * - 5_1_grt.odb
     - 77a8806ba283...
     - 1bd680daaf4d...
   * - 5_2_route.odb, 5_3_fillcell.odb
     - dc3c131f1f6e...
     - dc3c131f1f6e...

rebuild-1: ECO rounds at the release's sources
----------------------------------------------

`make signoff` in the checkout of 19cb4d0, on the kept build folder, kept the
stages up to isb_core-route by their content stamps and ran
isb_core-eco-parasitics and the six ECO rounds again. Each round's SPEFs are
those of the signed-off build apart from their date line, and the databases
whose earlier copies were still on disk are byte for byte the same:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result against the signed-off build
   * - isb_core-eco-parasitics
     - 14:03 to 14:11
     - (its SPEF is the ECO's input only)
   * - isb_core-eco
     - 82 min
     - SPEF differs only in its date line by size; the earlier copy was overwritten before it could be compared
   * - isb_core-eco2
     - 52 min
     - three SPEFs the same
   * - isb_core-eco3
     - 21 min
     - three SPEFs and 5_4_eco3.odb the same
   * - isb_core-eco4
     - 21 min
     - three SPEFs and 5_4_eco4.odb the same
   * - isb_core-eco5
     - 31 min
     - three SPEFs and 5_4_eco5.odb the same
   * - isb_core-eco6
     - 33 min
     - three SPEFs and 5_4_eco6.odb the same
   * - isb_core-final, views
     - 8 min
     - 6_final.v the same; 6_final.gds the same apart from the dates of its library and cells; the three timing views the same apart from their date lines

The ECO rounds thus make the signed-off layout of release 1.0 from the
release's own files, and isb_core-signoff-9 and the release runs stand for
it. The chip's floorplan, placement and routing stages were kept by their
stamps, since isb_core's abstract is unchanged. Its GDS stage ran again,
because the stage hashes isb_core's GDS, whose header dates change with every
write. Its netlist is the same file. In its GDS every cell but the top is the
same apart from dates, and the top cell holds the same 120,163 elements in
another order: the fill arrays are written in an order that changes from run
to run. The layout is thus the same, though not byte for byte.

rebuild-1: sign-off of the rebuilt layout
-----------------------------------------

The sign-off run of `isb_core` on the rebuilt layout started at 18:21. The
machine was shut down while it ran, with its build folder, so its result was
never read, and the chip's GDS stage and sign-off, the scan simulation and the
project's checks did not run after it. The layout it would have judged is the
one that isb_core-signoff-9 and isb_core-release-2 judged (the same netlist
and, apart from dates, the same GDS and timing views, as above), but no
`signoff` run of this rebuild exists.

rebuild-2: from an empty build folder on another machine
--------------------------------------------------------

`make signoff` in a fresh clone of d5af7a0 (release 1.0 and the antenna
check, which changes no stage input) started from an empty build folder on a
machine of the same kind at 18:53 (log build/checks/isb_core-views.log).
Every database is compared with rebuild-1's:

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - result against rebuild-1
   * - isb_core-synth, -floorplan
     - 18:52
     - 1_2_yosys.v, 1_synth.odb and 2_floorplan.odb the same
   * - isb_core-place
     - 18:57
     - 3_place.odb the same
   * - isb_core-cts
     - 19:00
     - 4_cts.odb the same
   * - isb_core-grt
     - 19:11
     - 5_1_grt.odb the same as rebuild-1's (77a8806ba283...)
   * - isb_core-route
     - 19:54
     - 5_2_route.odb and 5_3_fillcell.odb the same
   * - isb_core-eco-parasitics
     - 20:10
     - (its SPEF is the ECO's input only)
   * - isb_core-eco
     - stopped at 22:10
     - error 124, the round's two-hour limit (see below)

The machine is slower than the first one: its processor reports 2.0 GHz, and
the detailed route of isb_core-route took 43 min (its first 14 min beside the
project's CI checks, `.ci/run`, on the same machine) where rebuild-1's took
23.5 min beside one ECO round. The first ECO round's repair took about 20 min, its detailed route of
the changed nets 59 min 26 s on 8 threads (``DRT-0267 cpu time = 07:44:08,
elapsed time = 00:59:26``), and the route of its antenna round was in its
second iteration when the limit stopped it, 120 min after the round began::

    [INFO DRT-0195] Start 1st optimization iteration.
    ...
        Completing 90% with 2215 violations.
        elapsed time = 00:16:06, memory = 6772.04 (MB).
    make[2]: *** [/opt/orfs/flow/Makefile:839: run] Terminated
    make[1]: *** [flow/flow.mk:143: isb_core-eco] Error 124
    FAIL isb_core-views (11981 s, log build/checks/isb_core-views.log)

A `make signoff` from an empty build folder thus failed on this machine at a
round that had finished in 82 min on the first. The limit exists to stop a route that
does not converge (the fourth pass's incremental route ran 83 minutes
unfinished), not to bound a converging one on a slower machine, so commit
bb80040 raises it to 240 min for every ECO round (ECO_LIMIT in flow/flow.mk).
The limit is part of each round's command and so of its stamp: every ECO round
runs again, with the same scripts and inputs.

rebuild-3: the ECO rounds with the 240-minute limit
---------------------------------------------------

`make signoff` at bb80040 in the same clone and build folder kept the stages
to isb_core-eco-parasitics by their stamps and began the first ECO round again
at 22:12. Its repair and the detailed route of the changed nets took about
85 min, as in rebuild-2, and the route of its first antenna round
(155 nets) took 45 min (``DRT-0267 cpu time = 05:42:52, elapsed time =
00:45:11``), leaving 13 nets (``eco: antennas after detailed routing, round
2: 13 nets``). The route of that second antenna round was at 50% of its first
iteration at 00:31, 139 min into the round, when the run was stopped so that
the work could be handed in between runs. No stamp past
isb_core-eco-parasitics was written; the round runs again from its start. Its
length on this machine is thus at least 140 min; on the first machine it
took 82 min.

Not run in rebuild-2 or rebuild-3: ECO rounds 2 to 6, final, views, the chip's
stages, both sign-off runs, the scan simulation and the project's checks.

rebuild-4: the eleventh pass from an empty build folder at 67f834e
------------------------------------------------------------------

The build folder of the eleventh pass was gone, so `make isb_core-views` at
67f834e (the head's flow, with isb_core-eco8 as the last ECO round) began from
an empty build folder at 00:04 on a machine of the same kind (15 cores,
2445 MHz in /proc/cpuinfo). Each stage's figures are read from its own log
(build/isb_core/logs/ihp-sg13g2/isb_core/base) and compared with the rows of
runs/runs.csv for the eleventh pass (11f):

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - figures against the eleventh pass
   * - isb_core-synth to -grt
     - 00:22
     - 4 threads
   * - isb_core-route
     - 01:00
     - ``Elapsed time: 38:04.76``; on sign-off's extraction, forwarded outputs
       aside, ``setup WNS -1.361 ns, TNS -77.53 ns, hold WNS -0.549 ns`` at
       slow, as isb_core-route-11f
   * - isb_core-eco-parasitics
     - 01:10
     - (its SPEF is the ECO's input only)
   * - isb_core-eco (8 threads)
     - 02:20
     - ``setup WNS -0.298 ns, TNS -2.24 ns`` at slow, ``hold WNS -0.038 ns``
       at fast, 25 setup and 21 hold endpoints; antenna rounds 25 and 1 nets;
       as isb_core-eco-11f
   * - isb_core-eco2 (8 threads)
     - 03:07
     - ``setup WNS 0.000 ns``, ``hold WNS 0.021 ns`` at fast, 0 setup and 0
       hold endpoints, 1036 nets routed again; as isb_core-eco2-11f
   * - isb_core-eco3 (8 threads)
     - 04:00
     - ``setup WNS -0.001 ns`` at slow, ``hold WNS 0.007 ns`` at fast, 1 setup
       endpoint; as isb_core-eco3-11f
   * - isb_core-eco4 (14 threads)
     - 04:14
     - ``setup WNS -0.001 ns`` at slow, ``hold WNS 0.022 ns`` at fast, 1 setup
       endpoint, 4 nets routed again; as isb_core-eco4-11f on 8 threads
   * - isb_core-eco-setup (14 threads)
     - 04:29
     - ``setup WNS 0.087 ns`` at slow, ``hold WNS 0.022 ns`` at fast, 4 cells
       changed, 12 nets routed again, no setup, hold, slew or capacitance
       miss; as isb_core-eco-setup-11f2
   * - isb_core-eco5 (14 threads)
     - 05:00
     - ``setup WNS 0.087 ns``, ``hold WNS 0.022 ns``, 109 cells new or
       changed, 249 nets routed again, antenna rounds 2 and 0 nets; as
       isb_core-eco5-11f
   * - isb_core-eco6 (14 threads)
     - 05:38
     - ``setup WNS 0.087 ns``, ``hold WNS 0.022 ns``, 57 cells new or
       changed, 163 nets routed again, antenna rounds 1 and 1 nets and a third
       route; no setup, hold, slew or capacitance miss; as isb_core-eco6-11f

isb_core-eco7 began at 05:38 and was stopped unfinished, with the run, so
that the work could be handed in between runs; no stamp past isb_core-eco6
was written. Not run in rebuild-4: isb_core-eco7, isb_core-eco8 with its
shift check, isb_core-final, the views, the chip's stages, both sign-off
runs, the scan simulation and the project's checks. The stages through
isb_core-eco6 took 5 h 34 min, the rounds on 14 threads 14 to 38 min each.
