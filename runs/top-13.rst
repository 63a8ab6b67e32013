The top's capacitance, trunk taps and clock-gate pins (top-13 and after)
=========================================================================

Top-12 (``runs/top-11.rst``) left three project items open on main's
rebuild: sign-off's electrical check (two fanout buffers over 300 fF), the
record check, and the top's clock check (tap P1 0.305 ns late against 0.3,
one clock gate's clock pin at 153 ps at typical). This page records what was
read on top-12's files, the trials, and the runs that followed. The
partition was not rebuilt.

The fanout buffers (read on top-12's databases)
-----------------------------------------------

``fanout14084`` and ``fanout14088`` (``sg13g2_buf_1``) first appear in
``12_close.odb``: the closing ECO's ``repair_design`` found 7 fanout
violations and inserted 8 buffers in 9 nets. ``fanout14084`` took six
``a22oi_1`` inputs, a ``buf_2`` and four antenna diodes from ``net7550``
(driven by ``place7550``, ``sg13g2_buf_4``), with loads from x = 1,159 to
2,582 um. The net had seven loads and four diodes: over the kit's fanout
limit of 8 only by its diodes, which sign-off counts as capacitance and not
as fanout (its electrical note says so), while the repair counts every
input. The repair judged the new net by wire-load models (EST-0027), so it
gave the buffer size 1.

The closing ECO now takes the nets that exceed the limit only by their
diodes out of its design repair (``hold_diode_fanout``), upsizes drivers
over 85% of their limit on the extracted wires, as the finishing ECO does,
and sizes each driver that its repairs create by its placed wire's half
perimeter at the kit's signal capacitance scaled by 1.12
(``size_new_drivers``).

``close-trial-3`` ran that closing ECO on a copy of top-12's
``11_finish.odb``: 11 nets held, no fanout buffer, two ``buf_1`` drivers
upsized; the final extraction's largest loads were 285.8 fF on a hold delay
cell (``sg13g2_dlygate4sd3_1``, no larger size) and 254 fF on
``buf_1`` placement buffers, none over a limit. A first run of the new
procedure in top-13 stopped on a command that this OpenROAD does not have
(``sta::find_liberty_port``); the procedure now reads the new net's pin
capacitance from the timer, and its stage ran again (``top-13b`` in the
records is that restart).

The trunk taps (probes on top-12's final files)
-----------------------------------------------

Every tap of top-12 came 0.108 to 0.305 ns late against its plan on the
extracted wires, while the clock tree stage's estimate had put each within
0.09 ns. ``trunk-probe-1`` read the arrival at every trunk cell at the slow
corner on top-12's ``final.odb`` twice, once with the flow's extraction and
once with the clock tree stage's estimate (placement, the trunk and long
clock figures of ``flow/mvr_top/cts.tcl``), each in a session of its own:

* 0.124 ns of the difference arises before the root buffer
  (``clk_root/A`` at 0.540 ns by the estimate, 0.664 ns extracted; the root
  mux's input slew 0.262 against 0.383 ns). The net from the ``core_clk``
  pin (north edge, x = 2,120 um) to the root mux is routed down the gap
  west of bank pair 2 (x = 1,724 um) and back along the spine on Metal5,
  about 1.7 mm against its 0.94 mm of half perimeter;
* the differences grow to 0.16 to 0.20 ns at the launch buffers through
  the gates and padding cells, and the trunk's spine estimate is slightly
  pessimistic (the difference falls by about 0.04 ns along P1's spine);
* each partition leg adds 0.03 to 0.14 ns (P1 0.14 ns: 0.88 mm of Metal5 in
  its global route, against a straight TopMetal1 run in the estimate). The
  legs cross bank row A through the gaps between banks (P1 at x = 4,212 um,
  P3 at 2,556 um).

``trunk-grt-probe`` global-routed top-12's ``7_cts.odb`` again in five
variants and read the guides of the port net and the four legs:

* as the flow routes (thirty congestion iterations): the same detours;
* with the non-default rule taken off those five nets, with TopMetal1's
  adjustment at 0, or with the nets made signal nets: detours remain (the
  signal variant takes Metal2 and Metal3 round the banks);
* with every other net taken out of the route: all five run straight on
  TopMetal1 (port net 939 um of TopMetal1 and 74 um of Metal5, legs 684 to
  691 um of TopMetal1 and 28 um of Metal5).

So other nets crowd the straight paths. Near the root the column above
the root mux carries 11 to 14 clock nets on TopMetal1 (bank pair 2's region,
the trunk's gates and launch buffers), and the 88 scan-chain ports beside the
``core_clk`` pin cross bank B2 on TopMetal1 at x = 2,138 to 2,512 um.

An estimate from the global routes (``estimate_parasitics -global_routing`` on
top-12's ``8_grt.odb``, ``trunk-grt-est``) read the taps 0.13 to 0.33 ns
early against the extraction, further off than the placement estimate
(0.11 to 0.28 ns). The clock tree stage therefore keeps its placement
estimate and pads each tap to its plan less 0.18 ns, the mean offset
(``flow/mvr_top/clock_plan.tcl``). The clock check still judges each tap on
the extracted wires against the plan itself. The offset rests on one run's
extraction: no stage pads the taps again on extracted wires.

Top-13 (7b0be2d and f80b9b5's tap offset, before the clock-gate step)
----------------------------------------------------------------------

``make -f flow/flow.mk top-final THREADS=8`` in main's build folder, from
the clock tree stage (link-final-s15's partition). The stage padded every
tap within -0.080 to +0.040 ns of its target by its estimate, and the scan
feed came -0.147 to -0.072 ns at slow and -0.057 to -0.039 ns at fast. The
detailed route took 336 s to 0 violations; the ECO, finishing and closing
stages each ended at 0. The closing ECO held 12 nets out of its design
repair, upsized three drivers (two scan flops to ``sdfrbpq_2``, one
``buf_1``) and checked four new drivers, none over 85% of its limit. The
flow's extraction read setup +0.228 ns at slow and hold +0.080 ns at fast.

* ``clock-top-13``: every tap within -0.141 to +0.064 ns of plan (was
  +0.108 to +0.305 ns), but the check fails at typical on one clock gate's
  clock pin, ``_14839_/CLK`` at 192 ps: a tree builder's leaf
  (``clknet_leaf_3_clk_tap_S3_net``, ``sg13g2_buf_16`` at 3,138, 1,775 um)
  drives four local gates over 1.24 mm, and this gate stands 717 um from it.
  The tree's procedures count a gate as a cell of the tree, held to the
  tree's slow-corner target, while the check holds its clock pin to the
  clock-pin limit.
* ``flat-top-13``: FLAT PASS in both modes at both corners.
* ``strict-antenna-13`` (the stricter copy of the kit's deck on top-13's
  GDS): no gate over 220; the largest 217.9 at (2,966, 1,598 um), the gate
  of top-12 at 879.2 no longer shows.
* ``signoff-top-14`` and ``checks-11``: see the runs table.

The clock-gate pins
-------------------

``close-trial-4`` gave the gates' clock pins the closing ECO's buffer step
on a copy of top-13's ``11_finish.odb``: three groups, four gates (the
estimate read ``_14839_`` at 0.221 ns, the other three at 0.143 to 0.150 ns).
The extraction after its route read hold +0.015 ns at fast (+0.080 ns
without the step): a scan path into ``u_config.staged_crop[1][14]`` lost
0.065 ns to the new buffer ``clk_close_213917`` (0.14 ns at fast) in front
of its gate, since the closing ECO's hold repair judges the new clock net by
wire-load models. The step was not kept there. The clock tree stage now
buffers such pins ahead of balancing (``flow/common/gate_slew.tcl``);
``cts-probe-4`` ran that stage on top-13's ``6_place.odb``: seven gate pins
over the limit by the estimate (0.157 to 0.235 ns), seven buffers, then
balancing as before (346 delay cells) and the taps padded within -0.080 to
+0.040 ns of their targets.
