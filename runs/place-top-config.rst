Top placement and the configuration word register
=================================================

Runs place-2 and place-3 took ``mvr_top`` through detailed placement on the
placed abstract of ``mvr_link``, with scan flops, clock gates, hold repair,
5% derates and uncertainty in, and ideal clocks.

In place-2 the slow corner missed on ``core_clk``::

  FLOW timing slow  setup core_clk   endpoints  11130  WNS   -0.598 ns  TNS   -1.390 ns

The worst path ran from the decoder's link select register
``u_config.link`` through the select buffers to a gate on ``u_link0``'s
``cfg_data[22]``, then to a gate beside ``u_link1``, and back to
``u_config.staged_crop[2][22]``: three logic levels and eight buffers over
about 5.5 mm of wire. A ``nand2_1`` alone took 4.12 ns driving 0.28 pF at a
2.9 ns slew. The four partitions lie up to 4 mm apart along the south edge,
so a one-cycle select across all of them cannot be met by settings.

The fix was in the RTL (commit 2a34866). The selected link's word is now
registered before it is staged, which the packet protocol allows, since the
decoder only has to accept one word per cycle. The top bench passed all
twelve runs after the change.

========= ================== ================ ===============
Run       core_clk WNS (ns)  TNS (ns)         hold WNS (ns)
========= ================== ================ ===============
place-2   -0.598             -1.390           +0.051
place-3   +1.200             0                +0.049
========= ================== ================ ===============

Not checked here: clock trees, routing and extracted parasitics. Place-3
ran on RTL before the crossing flush rework was merged (df2432b), which
changed no path of this kind.
