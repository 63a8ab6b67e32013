Top run top-1 on the routed partition
=====================================

Top-1 was the top's first run to GDS on the routed partition's views, with
the clock trees balanced below their taps and the tap plan taken from the
balanced trial trees. Its stages up to global routing read the views of
route-5, and its ECO and stream-out those of route-11 (the partition's pins
and abstract are the same in both).

At the tree stage every tap came within 0.09 ns of its plan, and the flow's
estimate put every region sink between 3.79 and 4.51 ns, so the block skew
outside the partitions read 0.73 ns (limit 0.8 ns)::

    FLOW balancing added 318 delay cells in all
    FLOW tree S2  sinks   626  arrival 3.935 to 4.514 ns, mean 4.125 ns, 1.484 ns below the tap

Global routing left 264 congested gcells, which the repair's incremental
route cleared. The detailed router stopped at 4 violations after 20 passes,
and the ECO (repair of slew, capacitance and hold on the extracted wires,
652 nets) left 4 again. The flow then read every clock's setup and hold as
met (core_clk +0.236 ns, hold +0.080 ns).

The first ECO of top-1 stopped at its end with ``can not find channel named
"file4"``, because its script was edited while it ran; the ECO was run
again from the routed database.

What the final layout shows
---------------------------

The project's clock check on the flow's extraction finds every region
within 0.6 ns but the block at 1.25 ns, and seven taps more than 0.3 ns
early. Both come from 19 trunk nets that have no parasitics in the flow's
SPEF, so their wires count as no delay. The sign-off run (signoff-top-2)
finds the same nets without parasitics in its own extraction (23 of 24,602
loaded nets, among them ``clk_root_spine_net`` and the gated trunks of
links 1 and 2). The trunk nets carry the double-width, double-space rule.
Whether their wires are open or only not extracted has not been found.

The scan trace finds that the lockup latch ``scan_lockup_40_3`` in chain 40
is no longer opened by the low phase of the clock of the flop before it.
The balancing put delay cells into the clock branches after the chains were
stitched. The shift simulation of the same netlist passes.
