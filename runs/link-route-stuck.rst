Partition: why the router stuck after every incremental route
==============================================================

Every repair on the partition after its first global route (the shift hold
stage of route-8 to route-10, the three ECO variants of route-11, and the
repair margins of route-12) left the detailed router stuck at 175 to 610
violations, while the first global route of the same database routed clean.
This record reads the router's violation report of one stuck run, the ECO
variant of 8a50f53 on the route-11 database, which ended at 580 markers.

Where the markers are
---------------------

========================== ======= ============================================
Rule and layer             Markers Nets
========================== ======= ============================================
Short, Metal4              400     VDD or VSS against a signal net
Metal spacing, Metal4      54
Short, Metal5              49
Metal spacing, Metal5      54
Cut spacing, Via4          23
========================== ======= ============================================

Of the 580 markers, 413 name VDD or VSS as one of their two nets. The signal
nets are the upper SRAM's write data (``sram_write_data[*]``, 335 markers),
``end_positions[*]`` (41) and six buffer nets that the ECO had inserted on
those nets (231). Every marker lies between x = 204 and 395 um and between
y = 517 and 645 um, on the body of the lower SRAM, which then stood at
y = 514.08 to 651.05 um. None lies in its 15 um pin strip, in the channel
between the SRAMs, or in the east corridor.

.. image:: ../doc/images/link_stuck_markers.png
   :width: 500
   :alt: route-11 placement with the SRAM outlines and the 580 markers of the stuck ECO over the lower SRAM

The picture (``scripts/layout_image.py`` with ``markers_file``, drawn on the
route-11 placement rebuilt from commit f85e63e) shows the markers as columns
running north over the lower SRAM towards the channel. The Metal4 shorts are
against the SRAM's own Metal4 supply pins, and the Metal5 ones against the
straps that cross them.

Cause
-----

The upper SRAM's pins faced the channel, which was open only to the east, and
the link side that writes it sat south of the lower SRAM. The first global
route kept Metal2 to Metal4 closed over each SRAM by a region adjustment and
took these nets round through the channel's mouth. The incremental global
route of each repair took them straight north across the lower SRAM through
the gaps between its Metal4 supply pins, and reported congestion that
``-allow_congestion`` left for the detailed router::

    FLOW the ECO touched 120 nets
    [WARNING GRT-0115] Global routing finished with congestion.

The detailed router had only guides over the SRAM, where every track is held
by a supply pin or a strap, so the shorts could not be cleared. The same ECO
also legalised one new cell 275 um from where the repair put it (``max
displacement 274.9 u``), a buffer placed in the SRAM's shadow. No log of these
runs holds a pin without an access point (DRT-1231).

The cause is therefore the floorplan, which made the upper SRAM's pins a
pocket behind the lower SRAM, together with an adjustment that the
incremental routes did not keep.

Fix
---

* The floorplan now puts the upper SRAM R0 on the north edge and the lower
  one MX on the south edge, so both pin edges face one band of logic of
  about 585 um and no net needs to cross or go round an SRAM (the derivation
  is in the specification's partition floorplan section).
* Each SRAM carries a routing obstruction on Metal2 to Metal4 over its body,
  outside its pin strip. It is stored in the database, so every incremental
  route sees it.
* The repairs are back where they belong: slew, capacitance, setup and hold
  at global route with margins, shift-mode hold before detailed routing, and
  a scripted ECO on the routed database.
