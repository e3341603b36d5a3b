isb_chip-route-1: the pad ring around the routed partition, to GDS
===================================================================

The chip flow (flow/chip.mk) ran for the first time on isb_core's real views:
its abstract with the ports' antenna areas and a Liberty view per corner,
written from the final database of run isb_core-route-3, one corner a session.
The flow is the one of commit 6bfcefc, with three changes found on the way:

* Synthesis of isb_chip reads no view of isb_core. With the timing views in the
  Liberty list, the front end took their cell for the RTL's and stopped
  (``Module `isb_core' ... does not have a parameter named 'AW'``).
* The GDS allows the SRAM's empty bit-cell kit cells, as the platform does;
  with isb_core's layout merged they stopped the write (8 errors).
* The antenna diodes' instance names lose their bus brackets. Sign-off's power
  check could not match them between SPEF and layout
  (``instance antenna_core_hevt\[0\]:A not found``), and 31 of 72 nets read
  as partly extracted.

From the logs (``3_place.log``, ``5_route.log``)::

    antenna diodes: 40 at isb_core's inputs, 32 at pad inputs
    Total          2643430          1694            0.06%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 11774 um
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The GDS (``6_gds.log``) merges isb_core's layout, the pads, the kit's seal ring
and the project's tile fill::

    wrote .../isb_chip/results/ihp-sg13g2/isb_chip/base/6_final.gds with 0 errors

Merging isb_core's 115 MB layout and the fill takes about 13 GB of memory in
KLayout. The picture ``isb_chip-route-1.png`` shows the final DEF: pads, bond
pads, the core ring and the TopMetal2 straps over isb_core's outline.
