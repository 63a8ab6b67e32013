Top run top-2: rebuilt trunk on the route-14 partition
======================================================

Top-2 laid the top out again from its floorplan on the views of partition
run route-14, with the link pins under the partition's own (now in its east
corridor), the rebuilt core_clk trunk and trees of commit 77c5e19, edge
diodes before global routing and the ECO of commit 77c5e19. It ran with 8
threads.

Tree stage
----------

Every tap came within 0.06 ns of its plan by the flow's estimate, and every
region but the spine column S3 within the 0.35 ns window::

    FLOW tap S0  planned 3.243 ns  arrival 3.300 ns  difference +0.057 ns  delay cells 4
    FLOW span S3  3.680 to 4.297 ns (0.617 ns), 1147 sinks
    FLOW trunk delay cells 62, balancing delay cells 577, trunk diodes 138
    FLOW clock slew on the trunk: clock pins up to 0.370 ns at typical (u_link3/core_clk), tree inputs up to 0.349 ns at slow (u_core_mux.u_mux/A0), 5 over

The block's sinks outside the partitions spanned 3.68 to 4.30 ns, the tail
in S3. Clock pins below the taps came to at most 0.150 ns at typical, and the
trunk's own pins at most 0.370 ns (the partition pin of link 3), which the
tree's slew repair does not reach.

Routing and ECO
---------------

================================ =====================================
Stage                            Result
================================ =====================================
global route                     164 congested gcells, 0 after repair
shift-mode hold repair           -1.021 ns to -0.274 ns (8 buffers, RSZ-0064)
detailed route                   12 violations after 20 passes
flow, routed, slow-corner file   core_clk setup -0.526 ns, hold -0.057 ns
ECO                              74 nets repaired, 38 hold buffers, 202 nets rerouted
antenna rounds in the ECO        77, 6, 1 nets
after the ECO                    2 violations (TopMetal1 spacing between scan_out[0] and scan_out[17])
flow, final, slow-corner file    core_clk setup +0.094 ns, hold -0.048 ns
================================ =====================================

With the slow-corner file the flow now sees the setup miss of signoff-top-2
(-0.586 ns there, -0.526 ns here), and the ECO repaired it. The antenna rounds
after the ECO's hold repair rerouted enough nets to take hold back below zero.

Changes that followed
---------------------

* Shift-mode hold endpoints that repair_timing leaves get delay cells on their
  data pins, one a round (103 cells and +0.050 ns by the flow's estimate on
  this run's global routes).
* The top's ECO repairs hold with a margin of 0.08 ns.
* The ECO routes again from scratch each net that the router leaves a marker
  on, up to two rounds, and repairs antennas within 20% of the limit.

No sign-off run was made on this layout. Run top-3 repeats the top with these
changes.
