Partition route-5: lower SRAM facing south
==========================================

Route-5 was the first partition run with the lower FIFO SRAM in R0, the
route stage saving its database before extraction, and the new ECO stage
(runs/route-patches.rst). Global routing left no overflow after repair, and
the detailed router finished clean::

    [INFO DRT-0199]   Number of violations = 0.
    FLOW the ECO touched 73 nets
    FLOW routing after the ECO left 0 violations

The whole sign-off run on it (signoff-link-2) passed routing, DRC, LVS,
power and IR drop. The failures it still lists under those checks are the
pending rows of route-4, which now fail because nothing under them fails.

==================== ============================= =============================
Check                signoff-link-1 (route-4)      signoff-link-2 (route-5)
==================== ============================= =============================
routing              10,900 violations             pass
DRC                  23,098 faults                 pass
LVS                  1 short                       pass
antenna              7 nets, worst ratio 399       2 nets, worst ratio 252
hold, func           -0.047 ns (slow)              met at every corner
hold, shift          -0.100 ns (fast)              -0.157 ns (fast)
clock-pin slew, typ  485 ps on 29 pins             331 ps on 1 pin
electrical, slow     slew 172 pins, cap 19,        slew 20 pins, cap 13 (SRAM
                     fanout 7                      read data), fanout met
==================== ============================= =============================

What is left
------------

Shift-mode hold misses sit between each core-side synchroniser's source
register and its first stage (``u_pack.g_read_sync[2].u_sync.d`` to
``stage1``). Functional mode bounds that crossing by a maximum delay, so the
flow's hold repair, which ran in functional mode, never saw it. In shift mode
both ends run on scan_clk with the two trees' skew between them.

The rx_clk tree skew is 0.73 ns against 0.5 ns (``scripts/clock_check.sh``
on the route-5 layout with the flow's nominal extraction). The late sinks are
the SRAM write registers and the frame queue in the channel, behind one clock
gate south of the lower SRAM::

     1    0.12    0.75    0.59    1.15 ^ _16396_/GCLK (sg13g2_slgcp_1)
     2    0.08    0.08    0.35    1.49 ^ clkbuf_0__06887_/X (sg13g2_buf_16)

The tree builder put the gated tree's root buffer 185 um away in the channel,
so the gate's weak output drives the wire across the SRAM. It had also placed
the gate over the SRAM, so the next legalisation pushed the two apart.

The remaining slew and capacitance misses are SRAM read data pins (85 fF
against 64 fF) and SRAM BIST inputs tied in groups of eight (0.58 ns against
0.48 ns at typical), and 20 pins on long nets at the slow corner, which sign-off
reads with its corner extraction (about 11% above the flow's nominal one).

Changes for the next run
------------------------

* The ECO stage repairs hold in shift mode too, and repairs slew and
  capacitance with a 20% margin.
* The ECO stage gives antenna diodes to the nets that it reroutes.
* After the tree is built, each gated tree's root buffer is moved beside its
  gate, once the cells are legal, and each tree is balanced from its port:
  leaf drivers more than 0.25 ns ahead of the tree's 95th percentile get a
  delay cell.
* SRAM pins on a tie net take a tie cell for every two pins.

Run route-6 (the same with only the tree changes, in a scratch build folder)
was stopped in its ECO stage once the gate buffer move was found not to take
effect; its route stage had given an rx_clk skew of 0.69 ns.

Route-7
-------

The first run with these changes (route-7) paired the tied SRAM pins across
the two SRAMs, so every tie net crossed the lower SRAM. Its global route did
not converge in 30 passes (4,185 overflow after three) and was stopped; with
the pairs taken on one SRAM the global route left no overflow.

Its ECO stage then stopped twice. Reading the shift-mode SDC after the
functional repair crashed the timer::

    terminate called after throwing an instance of 'std::runtime_error'
      what():  ORD-2018
    ... sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

It crashed the same way with the modes the other way round, after only hold
buffers had been added. The SDCs time their ports from a register clock pin
(``-reference_pin``), and the timer cannot seed those arrivals once the netlist
has changed in the session. A shift-mode ECO in a session of its own added
116 hold buffers on the routed database, and the router did not clear the
faults round them (3,099 after the first pass, 439 after sixteen), so it was
stopped too.

The shift-mode hold repair then moved to a stage of its own after global
routing, before any wire was drawn, with a margin of 0.1 ns. There the flow
read the shift hold as -0.118 ns, against -0.128 ns on the routed wires.
Three runs of it were made:

========= ============================================ ===================================
Run       Hold stage                                   Detailed route from its database
========= ============================================ ===================================
route-8   repair_timing, then a delay cell at each     9,093 after the first pass, 396
          endpoint under the margin (91 cells),        after sixteen; stopped
          shift hold +0.085 ns (flow estimate)
route-9   repair_timing only (2 buffers), shift        7,515, then 175 after six; stopped
          hold -0.084 ns (flow estimate)
route-10  the same, with the global routing            the same counts pass for pass;
          adjustments set in the stage's session       stopped
========= ============================================ ===================================

Route-7's own global route had given a clean detailed route, so the hold
stage itself, not its cells, upsets the router. The cause has not been found.
The stage was taken out again (route-11 routes from the global
route stage), and the shift hold misses stay open. The global routing
adjustments are now set in every session that routes globally, since the
incremental routes of the ECO stage ran without them before.
