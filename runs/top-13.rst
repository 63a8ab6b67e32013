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

Top-14 (f80b9b5)
----------------

``make -f flow/flow.mk top-final THREADS=8`` with ``TOP_BUILD`` set to a
second build folder holding top-13's stages up to placement, beside
release-6, then moved to main's build folder. The clock tree stage buffered
the same seven gate pins as ``cts-probe-4``. The detailed route took 1,523 s
(beside release-6) and left 27 violations, which the ECO stage cleared; the
finishing and closing ECOs ended at 0. The flow's extraction read setup
+0.167 ns at slow and hold +0.080 ns at fast.

* ``clock-top-14``: CLOCK CHECK PASS, every tap within -0.139 to +0.046 ns
  of plan, clock pins at most 106 ps at typical, block skew 0.624 ns.
* ``flat-top-14``: FLAT PASS (shift hold +0.014 ns at fast).
* ``strict-antenna-14``: one gate over 220, at 232.7 (Metal2), inside bank
  row A's pair 0 (see top-15).
* ``signoff-top-15`` was stopped after 23 checks once its electrical miss
  was read: ``hold13826/X``, an ``sg13g2_dlygate4sd3_1`` that the route
  stage's shift-mode hold repair had put at the spine's foot (1,179, 1,667 um)
  on the net to ``u_link2``'s ``scan_in[6]`` pin across bank row A, drives
  322 fF against 300 fF. The finishing ECO had read it, with two more such
  cells at 374.9 and 274.4 fF, and found no larger size for them. Release-5
  had failed on the same class (two cells at 315 fF).

The closing ECO now gives each driver that the extracted wires load beyond
85% of its limit, and that has no larger size, an ``sg13g2_buf_8`` beside
it that takes its loads (``buffer_overloaded_drivers``). ``drive-trial-1``
ran the procedure on top-14's ``11_finish.odb`` with its extraction: each of
the three cells got its buffer.

Top-15 (953a1c4)
----------------

The closing ECO of 953a1c4 on top-14's ``11_finish.odb`` in main's build
folder (8 threads): 13 nets held out of the design repair, two delay cells
buffered (322.0 and 274.4 fF; the stage's design repair, which runs first,
had already resized the third, ``hold13821``, to ``sg13g2_buf_2``), six new drivers checked, 0 routing violations,
setup +0.167 ns and hold +0.076 ns by the flow's extraction; 26,633 cells.

* ``signoff-top-16`` (with ``--record``): SIGNOFF PASS, 30 checks. Setup
  +0.167 ns at slow (``g_link[3].u_queue.read_pointer[0]`` to
  ``u_frame_store.bank_data[11]``), hold +0.076 ns in functional mode and
  +0.014 ns in shift mode at fast (``frame_toggle`` into
  ``u_output_frame.u_toggle_sync.stage1``), the largest load 254.9 fF,
  clock-pin slew 106 ps, IR drop 0.059%, power 50.858 mW.
* ``clock-top-15``: CLOCK CHECK PASS, every tap within -0.139 to +0.045 ns
  of plan, clock pins at most 106 ps at typical, regions 0.123 to
  0.436 ns, block 0.623 ns.
* ``flat-top-15``: FLAT PASS in both modes at both corners.
* ``checks-13``: scan shift simulation, gate-enable timing, idle ratio
  (17.94%) and TopMetal2 spacing pass.
* ``strict-antenna-15``: one gate over 220, at 232.7 on Metal2, inside
  ``u_frame_store.g_pair[0].u_pair.u_low.u_ram``. It was first named the
  ``A_CLK`` input on the clock net ``clk_slew_1_0_net11657`` by the clock
  pin nearest to it; that was wrong, the gate is on ``A_ADDR[1]`` (see
  the stricter antenna deck's gate below).

Release-6
---------

``make signoff THREADS=6`` from a clean clone of f80b9b5 with an empty
HOME. The clone was fast-forwarded to 6ec30c6 (run records only) during the
partition's route stage and to 953a1c4 (the closing ECO's
``buffer_overloaded_drivers``) before the top's closing ECO began, so every
stage ran from the files of the commit that it would have run from at
953a1c4. The partition is SIGNOFF PASS with link-final-s15's figures
(setup +0.262 ns, hold +0.043 ns, 10.808 mW); the top is SIGNOFF PASS with
setup +0.201 ns, hold +0.013 ns at fast in shift mode, 50.865 mW and 26,632
cells, and its record check passes against top-13's recorded figures
(20 of 20). The top's closing ECO buffered the same two delay cells as
top-15's.

The stricter antenna deck's gate (top-16, release-7, top-16b, top-16c)
----------------------------------------------------------------------

``strict-antenna-15`` had named the one gate over 220 (232.7 on Metal2,
inside bank 0 of row A, ``u_frame_store.g_pair[0].u_pair.u_low.u_ram``) by
the clock net whose pin lies nearest to it, ``A_CLK`` on
``clk_slew_1_0_net11657``. That reading was wrong, and the first two fixes
aimed at it:

* ``top-16`` (59ef103): the clock tree stage gave each bank's ``A_CLK`` an
  ``sg13g2_antennanp`` at the edge of its halo, ahead of the tap plan, on
  top-12's placement in a second build folder (8 threads). The stage placed
  ten diodes, the farthest 30.9 um from its pin, with every tap arrival as
  on top-14. The route stage then began with shift hold at -0.306 ns
  (TNS -10.753 ns; top-14 -0.144 ns, -0.986 ns) and padded 405 delay cells
  (439), and the detailed route stood at 969 violations after its fourth
  iteration (top-14: 609), 755 after the 14th (38) and 631 after the 15th
  (23), the last iteration taking 35 minutes. It was stopped as not
  converging, and 59ef103 reverted (8b903dc).
* ``release-7``: ``make signoff THREADS=6`` from a clean clone of 59ef103
  with an empty HOME. The partition is SIGNOFF PASS (29 checks, record 16
  of 16, link-final-s15's figures). The top's route stage repeated
  top-16's (shift hold -0.306 ns before its repair; 8,905 violations after
  the first iteration and 826 after the 11th on both), so it was stopped
  with top-16.
* ``top-16b`` (f46431d): the closing ECO gave the ten ``A_CLK`` nets their
  diodes instead, on top-15's ``11_finish.odb`` (8 threads): 25.8 to
  38.8 um from the pins, 42 nets rerouted, 0 violations, 229 s.
  ``strict-antenna-16`` on its GDS read the same gate at the same 232.7,
  and every other figure as on top-15.

The deck's own figures for that gate (``m2_ratio`` 231.76, ``v2_ratio``
0.18, ``m3_ratio`` 0) show a Metal2 component with no diffusion that
Metal3 joins to a driver, which the ``A_CLK`` net is not: it runs 24 um on
Metal2 from its driver's output into the pin, and on top-16b also to the
diode. The bank's nets were then read in the routed DEF, taking for each
pin the Metal2 wire that touches it on Metal2: ``net8538`` on ``A_ADDR[1]``
(pin at x = 438.5 um, beside ``A_CLK`` at 436.9 um) has 193.5 um of Metal2
there with no cell on it, and OpenROAD's ``check_antennas -verbose`` reads
that pin at 192.72 on Metal2 against 200, so it passed. The difference (40)
is the bank's own metal, which its LEF gives as a partial area of 4.05 um2
and the drawn layout as more. On top-15's files the checker read 29 bank
pins over 120, 20 over 150 and 13 over 180, the highest 198.97
(``A_DIN[38]`` of pair 0's upper bank). Each of the deck's seven gates over
200 inside a bank lies within 4 um (in x) of exactly one bank pin that the
checker read over 100: 232.7 against 192.72 at ``A_ADDR[1]``, and 209.1,
208.6, 206.2, 203.8, 202.8 and 202.2 against 198.97, 198.40, 195.99, 193.62,
192.66 and 192.04 at six ``A_DIN`` pins, a difference of 40.0 and of 10.1
to 10.2. The deck's other two gates over 200 (200.5 and 200.3) lie outside
the banks and were not traced.

* ``top-16c``: the closing ECO now reads every bank pin with
  ``check_antennas -verbose`` on the finishing ECO's wires and gives each
  pin over 150 (where the checker counts no diffusion) a diode near the
  pin, on top-15's ``11_finish.odb`` (4 threads): 2,878 bank pins read, 19
  diodes (``A_ADDR[1]`` of bank 0 at 192.7 among them), 25.3 to 29.5 um
  from their pins, 51 nets rerouted, 0 violations, 358 s.
* ``strict-antenna-16c``: the stricter deck on top-16c's GDS finds no gate
  over 220; two gates stand just over 200 (200.5 on Metal4 and 200.3 on
  Metal3, at (735.5, 677.2) and (1,821.7, 987.4) um), against nine over
  200 on top-15 (232.7, 209.1, 208.6, 206.2 and 203.8 the highest).

Top-16c is main's build from here: top-15's stages up to the finishing ECO
with the closing ECO of 193dd50, moved into main's build folder (top-16b
kept aside). It has 26,652 cells (19 diodes more than top-15).

* ``signoff-top-17`` (with ``--record``): SIGNOFF PASS, 30 checks. Setup
  +0.167 ns at slow (the same path as top-15), hold +0.079 ns in
  functional mode and +0.014 ns in shift mode at fast (``frame_toggle``
  into ``u_output_frame.u_toggle_sync.stage1``), the largest load
  254.9 fF, clock-pin slew 106 ps, IR drop 0.059%, power 50.859 mW.
* ``checks-14`` (top-16c's files, the top's checks in make signoff's two
  groups, beside signoff-top-17): scan shift simulation, top clock check
  (every tap -0.139 to +0.046 ns of plan, clock pins at most 106 ps at
  typical), gate-enable timing, flat timing (shift hold +0.014 ns at fast),
  TopMetal2 spacing and its self-test pass, and so does the idle ratio
  (17.94%: 8.678 mW idle over 48.359 mW at full load), whose group of one
  took 70 minutes.
* ``main-signoff-16``: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on
  main's build with top-16b's files, the first run of the grouped checks:
  the partition's sign-off passed (29 checks, figures as recorded) beside
  the reset simulation, the long reset sweep and the partition's clock
  check, which passed. It was stopped during the top's sign-off once
  strict-antenna-16 had shown that top-16b's diodes missed the gate.
* ``strict-antenna-release-8``: the stricter deck on release-8's top GDS
  (a clean clone of 11f1aa1, whose closing ECO gives the ``A_CLK`` nets
  their diodes and not the bank inputs) finds the same gate at 232.7 on
  ``A_ADDR[1]`` of bank 0 as on top-15, and seven more over 200.

Release-8
---------

``make signoff THREADS=8`` from a clean clone of 11f1aa1 with an empty
HOME, one commit throughout (06:11 to 10:06 UTC, 3 h 55 min, beside main's
runs and ci-20). Both levels are SIGNOFF PASS: the partition with
link-final-s15's figures (29 checks, record 16 of 16), the top with setup
+0.142 ns, hold +0.068 ns, 50.857 mW and record 20 of 20 against top-15's
recorded figures (30 checks). Every project check in make signoff's list
passes, in its groups: the reset simulation, the long reset sweep, the
partition's clock check, the scan shift simulation, the top's clock check,
gate-enable timing, flat timing, the idle ratio (17.94%) and TopMetal2
spacing with its self-test; make signoff ended with "every build, sign-off
and check passed". Its closing ECO is 11f1aa1's (diodes on the ten
``A_CLK`` nets), so the stricter deck's gate at 232.7 stands on its GDS
(strict-antenna-release-8); 193dd50's bank-input diodes were run on main's
build only (top-16c).

The bank inputs judged with the bank's own metal (top-17)
---------------------------------------------------------

The seven differences between the stricter deck and OpenROAD's antenna
checker at the bank gates of top-15 (40.0 at ``A_ADDR[1]``, 10.1 to 10.2 at
six ``A_DIN`` pins) were read against the bank's LEF in the kit. Each pin
gives ``ANTENNAGATEAREA`` 0.20085, an ``ANTENNAPARTIALMETALAREA`` on Metal2
and an ``ANTENNAMAXAREACAR``, the cumulative ratio of the bank's own metal
behind the pin: 39.66 at ``A_ADDR[1]`` and 9.84 at every ``A_DIN`` pin.
The checker reads neither: at ``A_ADDR[1]`` of bank 0 it read 192.72, which
is the routed Metal2 alone (193.5 um at the kit's 0.2 um width over
0.20085 um2 gives 192.7). Its ratio plus the pin's ``ANTENNAMAXAREACAR``
predicts the deck's figure within 0.3 to 0.4 at all seven gates (232.4
against 232.7, 208.8 against 209.1, 208.2 against 208.6, 205.8 against
206.2, 203.5 against 203.8, 202.5 against 202.8, 201.9 against 202.2;
script run on top-15's saved ``check_antennas -verbose`` report, not
committed). The bank's inputs carry 4.50 (``A_BM``) to 70.25
(``A_ADDR[5]``), so the fixed threshold of 150 could have left an address
pin at about 220.6 by the deck, while it gave diodes to ``A_DIN`` pins
that stood under 200. A run-time copy of the LEF with larger partial metal
areas, named before as the more general fix, would not help, since the
checker does not read those areas.

* ``top-17``: the closing ECO now judges each bank input by the checker's
  ratio plus the pin's ``ANTENNAMAXAREACAR`` from the bank's LEF against a
  target of 190 (``flow/common/close.tcl``, ``bank_pin_ratios``; a missing
  LEF, a LEF with no such value or a pin that it does not list fails the
  stage: the procedure that reads the LEF was seen to fail on a missing
  file and on the kit's technology LEF, the third case was not tried), on
  top-15's ``11_finish.odb`` in a second build folder (4 threads): 2,878
  bank pins read, 13 diodes (the six pins that top-16c gave one at 150.7
  to 171.4, ``A_MEN`` and five ``A_DIN`` pins, stand at 160.5 to 185.5 with
  the bank's metal and get none), 25.4 to 29.5 um from their pins, 45 nets
  rerouted, 0 violations,
  406 s; flow timing core_clk setup +0.168 ns at slow, hold +0.080 ns at
  fast. The largest figure left on a bank pin without a diode is 185.5
  (``A_MEN`` of pair 0's upper bank).
* ``strict-antenna-17``: the stricter deck on top-17's GDS finds no gate
  over 220 and none over 200 inside a bank; the two gates over 200 are the
  same as on top-16c. The one at 200.5 on Metal4, (735.5, 677.2) um, lies
  inside ``u_link2``; the one at 200.3 on Metal3, (1,821.7, 987.4) um, is
  the input of ``hold_pad_1_15113491`` (``sg13g2_dlygate4sd3_1``, a
  shift-mode hold cell on ``g_link[0].u_crop.crop_y0[9]``) above
  ``u_link0`` (traced on top-17's ``final.odb`` by position).
* ``link-antennas-s15``: ``check_antennas -verbose`` on link-final-s15's
  ``final.odb`` read with the FIFO SRAM's LEF
  (``RM_IHPSG13_2P_256x32_c2_bm_bist``, whose address inputs carry up to
  82.44): the checker's ratio plus the pin's ``ANTENNAMAXAREACAR`` is at
  most 123.6 at the partition's 616 SRAM pins (``A_ADDR[7]`` of the lower
  FIFO SRAM), so no partition SRAM input stands near 200 on this layout.
  The partition's flow does not apply the rule.

Top-17 is main's build from here (top-16c kept aside). It has 26,646
cells (six diodes fewer than top-16c).

* ``signoff-top-18`` (with ``--record``): SIGNOFF PASS, 30 checks. Setup
  +0.168 ns at slow, hold +0.080 ns in functional mode and +0.014 ns in
  shift mode at fast, the largest load 254.9 fF, clock-pin slew 106 ps,
  IR drop 0.059%, power 50.858 mW.
* ``checks-15`` (top-17's files, the top's checks in make signoff's two
  groups, beside signoff-top-18): scan shift simulation, top clock check
  (every tap -0.139 to +0.046 ns of plan, clock pins at most 106 ps at
  typical, block skew 0.624 ns), gate-enable timing, flat timing (shift
  hold +0.014 ns at fast), TopMetal2 spacing and its self-test pass, and so
  does the idle ratio (17.94%: 8.677 mW idle over 48.359 mW at full load).
  ``doc/idle_power.rst`` and ``doc/trunk_taps.rst`` were written again
  from these runs, and the routed picture from top-17's GDS.

Top-16's route (read again from its log): the 631 violations that its
detailed route left after 15 iterations lay on TopMetal1 (447: 240 shorts,
207 spacing), Metal5 (96), Metal4 (75), TopVia1 (8) and Via4 (5), mostly
in the top's clock layers (Metal5 and TopMetal1), while the ten diodes sat on
Metal1 beside the banks' ``A_CLK`` pins. Where on the layout they lay was
not read (the run's build folder was not kept), so the cause stays open.

Release-9
---------

``make signoff THREADS=8`` from a clean clone of 0113e76 with an empty
HOME (10:36 to 14:48 UTC, 4 h 12 min, beside top-17's sign-off and checks
and ci-21 and ci-22). At 12:13, during the top's detailed route and before
its closing ECO had run, the clone was fast-forwarded to c8076c2; the
commits between change ``flow/common/close.tcl`` (a01aac3, the bank-input
rule above), run records and the README, so every stage that ran before
the fast-forward has the same inputs at both commits. Both levels are
SIGNOFF PASS: the partition with link-final-s15's figures (setup
+0.262 ns, hold +0.043 ns, 10.808 mW; 29 checks, record 16 of 16), the top
with setup +0.142 ns, hold +0.068 ns and 50.856 mW (30 checks, record 20
of 20 against top-17's recorded figures). Its closing ECO read 2,878 bank
pins and gave 13 a diode. Every project check in make signoff's list
passes, in its groups: the reset simulation, the long reset sweep (six
start states, and its self-test's fault caught), the partition's clock
check, the scan shift simulation, the top's clock check (taps -0.139 to
+0.056 ns of plan, block skew 0.634 ns), gate-enable timing, flat timing
(shift hold +0.018 ns at fast), the idle ratio (17.94%: 8.676 mW idle over
48.357 mW) and TopMetal2 spacing with its self-test; make signoff ended
with "every build, sign-off and check passed".

* ``strict-antenna-release-9``: the stricter deck on release-9's top GDS
  finds no gate over 220 and none over 200 inside a bank. One gate stands
  over 200: 200.5 on Metal4 at (735.5, 677.2) um, inside ``u_link2``, at
  the inputs of the parser's ``sg13g2_nor2_1`` ``_16271_`` (traced by
  position on link-final-s15's ``final.odb`` in main's build, with ``u_link2`` at
  (50.4, 90.72) um and unrotated). The four partitions are one GDS cell,
  and why the deck finds it in ``u_link2`` alone was not found. The gate
  at 200.3 beside ``u_link0`` on top-17 is not there.
