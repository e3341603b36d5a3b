isb_core-eco-5-study: where the ECO's detoured repeaters come from
==================================================================

The ECO of isb_core-eco-4 was run again on the same routed database and
sign-off parasitics, up to its incremental global route only (no detailed
route), in a scratch copy of the work tree, with measurements after the
route: each touched net's guide length against its pins' half perimeter,
and slack with the rerouted nets estimated from their global routes and
every other net from sign-off's parasitics. Each run took about 7 minutes on
4 threads. The unchanged ECO repeated isb_core-eco-4 line for line
(``after hold repair, slow corner: setup WNS 0.130 ns``, 9015 nets to route
again, the same worst path through ``wire23929`` and ``wire17324``).

In the two slew-repair rounds, legalization moved 508 of repair's new cells
from over a bank into a channel between bank rows, and only 268 into the
logic columns. We tried moving every new cell that lies over a bank sideways
to the nearest logic column (at the same height) before each legalization,
and a second variant that spreads them up to 150 um into the column.

=============================================  ===============  ===============  ===============
figure                                         ECO as it is     shift to the     shift, up to
                                                                nearest column   150 um deep
=============================================  ===============  ===============  ===============
new cells moved from a bank into a channel     508              12               9
estimate after hold repair, setup WNS, slow    +0.130 ns        +0.289 ns        +0.258 ns
touched nets / nets rerouted (GRT-0009)        9015 / 3353      8646 / 3028      8822 / 3153
nets routed over twice their half perimeter    169              196              133
total guide length of touched nets             1,950,815 um     2,051,680 um     1,979,701 um
setup WNS / TNS, slow, rerouted nets from       -1.944 /         -0.411 /         -0.925 /
their global routes                            -29.80 ns        -3.43 ns         -3.48 ns
hold WNS, fast, same estimate                  -0.199 ns        -0.262 ns        -0.262 ns
setup / hold endpoints violated                69 / 163         20 / 405         20 / 422
=============================================  ===============  ===============  ===============

The worst nets in the global router's own per-net lines
are ``net27257 global route wire length: 7408.80um`` for pins 1307 um apart
in the unchanged ECO and ``net27317 5198.40um`` with the shift. The global
route's estimate finds the same worst path as the routed result of
isb_core-eco-4 but milder (-1.944 ns against -3.131 ns).

The shift takes the estimate from -1.944 to -0.411 ns but does not cut the
detours: they gather in the north channel and the upper east column in every
variant, and several of the worst nets end at repeaters that stood in a
channel before the ECO (``wire23928``, ``wire23843``), which moving the new
cells can't reach. The shift also doubles the fast-corner hold misses by
this estimate (405, on the scan-enable pins of bank 1 and 3 registers, down
to -0.26 ns). Neither variant is in the flow. What the next pass needs is
repair that does not buffer along a path through the channels at all, or
each step's nets judged on their global routes before the detailed route.

Not run: detailed route, antennas, fill and extraction of any variant, so no
routed figure. A variant that also moved new cells already in a channel
spent over 10 minutes in the incremental global route and was stopped.
