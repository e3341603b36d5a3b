isb_chip-antenna-1: antennas of the chip's GDS with diodes credited by layer
===========================================================================

The kit's antenna deck, which `signoff` runs, credits a protection diode to
every layer of its net. A diode that only a higher metal joins protects nothing
while the lower layers are etched, so a net can pass the deck and still break
the rule in the layout. OpenROAD's abstract of a hardened block also carries no
antenna values, which is where the chip's nets into `isb_core` could hide such a
miss. `make antenna-gds` (scripts/antenna_strict.sh) runs a copy of the kit's
deck, edited at run time in build/, that credits a diode only from the layer
that joins it upwards, over the chip's final GDS with `isb_core` in it.
scripts/antenna_ratios.py then lets a ratio stand up to a tenth over the rule
(220 against 200 for metal, 22 against 20 for vias) and fails every other item.

The GDS is the one that isb_chip-signoff-9 and isb_chip-release-2 signed off
(stage isb_chip-gds of c570fda, unchanged since). KLayout 0.30 ran the deck on
one thread in 29 min 49 s at a peak of 6.9 GB; threads do not shorten it, since
a run at four threads used 101% of one core.

The first run of the script could not write its report (KLayout takes a
relative report path from the GDS's folder), and the check failed on the
missing file, as it should:

::

    ERROR cannot read build/scripts/antenna/antenna.lyrdb

With absolute paths it passes:

::

    PASS Ant.b ratio 201.4 (rule 200, at most 220) in isb_core, 2 gate shapes, first polygon: (1720.94,737.69;1720.94,738.11;1721.07,738.11;1721.07,737.69)
    PASS Ant.b ratio 200.0 (rule 200, at most 220) in isb_core, 6 gate shapes, first polygon: (619.2,941.81;619.2,942.55;619.33,942.55;619.33,941.81)
    antenna: 2 nets over the rule, 0 failing

Both nets lie inside `isb_core` and carry a long Metal3 run, and no net across
the partition's edge is flagged. Looked up in isb_core's eco6 database:

.. list-table::
   :header-rows: 1

   * - net
     - gate
     - ratio up to TopMetal2
     - Metal3 alone
   * - net24145
     - A of wire26339 (sg13g2_buf_8), six gate fingers
     - 200.0
     - 198.2
   * - net26841
     - A of hold25604 (sg13g2_dlygate4sd3_1)
     - 201.4
     - 43.5

Both stand within the margin, so they are left as routed. `make
antenna-gds-bad` feeds the parser a report with a ratio of 230 and an Ant.h
item, and passes only if both fail.
