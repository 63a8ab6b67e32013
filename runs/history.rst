History of runs and fixes
=========================

This page keeps the account of how the design came from release 1.0 to
release 1.1, run by run, in the order the work was done. Each run is a row
in the table of this folder's index, and the records beside it give the
reports. The project's state at release 1.1 is in the README.

Flow changes after release 1.0
------------------------------

Release 1.0 (run release-3) and release 1.1 (run release-11) share the
RTL. The top's flow changed as follows (``runs/top-11.rst``,
``runs/top-13.rst``):

- the link multiplexers' scan inputs get a feed built like the trunk and
  padded to the ``core_clk`` pins in shift mode at both corners
  (``flow/mvr_top/scan_feed.tcl``), in place of placement's repair buffers;
- the floorplan leaves five rows above each partition's ``core_clk`` pin, so
  that the trunk's leg there ends on a buffer and routes in the clock
  layers, blocked to the placer until the clock tree stage places that
  buffer, and the TopMetal2 pairs are re-spaced to reach those rows;
- the partition's views keep the hold checks of the crop inputs and
  outputs and between its two clocks, which the top's shift mode times;
- the clock tree stage pads each trunk tap to its plan less 0.18 ns, the
  offset by which top-12's extracted wires read every tap later than the
  stage's estimate, and gives each local clock gate's clock pin over the
  typical limit a buffer ahead of balancing;
- the closing ECO keeps the nets that exceed the fanout limit only by their
  antenna diodes out of its design repair, upsizes or buffers the drivers
  that the extracted wires load beyond 85% of their limit, and sizes the
  drivers that its repairs create by their placed wires, and gives each
  bank input a diode near the pin where OpenROAD's antenna checker's ratio
  plus the bank's own cumulative ratio behind the pin (the LEF's
  ``ANTENNAMAXAREACAR``, which the checker does not read) exceeds 190.


Closed at 0ea16fe
-----------------

Runs link-final-s15, top-8, signoff-link-14, signoff-top-10, signoff-top-11 and checks-8; ``runs/top-7.rst``.

- **The partition is signed off** (signoff-link-14, SIGNOFF PASS, 29
  checks): setup +0.262 ns at slow, hold +0.043 ns func and +0.057 ns
  shift at fast, clock-pin slew 66 ps. Its power moved from 11.205 to
  10.808 mW with the clock-tree power steps, which the record check caught
  (signoff-link-13), so its figures were recorded again.
- **The top is signed off** (signoff-top-11, SIGNOFF PASS, 30 checks):
  setup +0.200 ns at slow, hold +0.068 ns at fast in both modes, clock-pin
  slew 94 ps at the registers, IR drop 0.057%, DRC, LVS, antenna and
  routing clean. Its power fell from 52.262 to 50.717 mW and its excepted
  endpoints from 714 to 698, which the record check caught
  (signoff-top-10), so its figures were recorded again. The closing ECO
  answered the two sign-off runs before it: setup -0.067 ns on one path
  and one SRAM input's slew (signoff-top-8), then two crossbar registers'
  clock-pin slew at 168 ps (signoff-top-9).
- **The idle ratio**: 17.79% against 18% (checks-8; 8.58 mW idle over
  48.24 mW at full load, release-3 had 19.66%). The clock tree draws
  6.11 mW of the idle power (7.22 mW on release-3), after the clock-power
  steps below.
- The top's clock check at slow and fast: all 16 trunk taps within 0.3 ns
  of plan (+0.017 to +0.231 ns; P1 was +0.360 ns on release-3), every region
  within 0.6 ns (S3 0.424 ns, was 0.822 ns) and the block within 0.8 ns
  (0.582 ns, was 0.913 ns). P1's trunk ends at a buffer in the east column,
  so its leg reaches the pin over the bank in the clock layers; each
  partition's ``rx_clk`` pin is driven from a buffer beside its multiplexer
  (59 to 60 ps at slow, were up to 237 ps at typical); the tree stage
  balances each region from its latest sink; a balancing delay cell moves
  with the buffer that it feeds.
- Clock power: in each partition the tree builder's runs of
  ``sg13g2_buf_16`` delay buffers are replaced by delay cells and the leaf
  buffers ahead of every clock gate take the smallest size that holds the
  slew targets (doc/specification.rst, "Clock power").
- The route stage repairs shift-mode hold again on the global routes as
  they came out (one output was left 0.037 ns short after the first
  repair on a trial's routes), and the top's closing ECO
  (``flow/common/close.tcl``) repairs functional setup, slew and the clock
  pins that the extracted wires leave over the typical limit, after the
  ECO's antenna rounds and the finishing ECO have rerouted nets.
- CI passes at 05e8299 (ci-23, 19 min 5 s), ae610a1 (ci-22, 27 min 41 s, beside release-9), 0113e76 (ci-21, 29 min 7 s), d93a16e (ci-20, 23 min 56 s, beside release-8), 0a5cb71 (ci-19, 21 min 6 s), 843da2c (ci-18, 17 min 38 s), 15a4db6 (ci-17), 0e355ab (ci-16), 8b5fc46
  (ci-15) and c558d7f (ci-14). At dbb4f8b it had failed (ci-13): the partition's shift
  constraints gave ``rx_clk`` a source latency on its port, which sign-off's
  sdc check refuses.
- Still closed from release 1.0: the interface specification, the
  specification with its floorplan derivation and trunk plan, the review
  table, the integration notes and the hand-off (``make handoff``), the
  Murphi model of the buffer handshake (``make model``), full RTL of both
  levels at ``SPAN_MAX`` = 8, the benches, directed runs, reset sweep,
  mutant bars and coverage (see Verification), and the trunk kept out of
  every repair after the tree (every net whole).

After 0ea16fe
-------------

Runs top-9 to top-11, release-5; ``runs/top-11.rst``.

- The shift-mode hold miss at the slow corner is answered at its cause. On
  run top-8 each link multiplexer's scan input was fed from ``scan_clk``
  through placement's repair buffers of size 1 and 2 on a 2 mm net, so
  ``rx_clk`` reached the partition pins 0.30 to 0.54 ns after ``core_clk`` at
  slow. The feed is now built like the trunk and padded to the ``core_clk``
  pins at both corners. On run top-9 flat timing in shift mode passed at
  slow (+0.027 ns, was -0.312 ns).
- The partition legs of the trunk end on a buffer 12 um from each
  ``core_clk`` pin, in rows that the floorplan leaves there, and route over
  bank row A on TopMetal1. On top-8 three of them had run down the bank
  gaps on Metal2 as leaf nets (210 and 162 ps at typical at two pins, taps
  P0 and P3 0.17 to 0.18 ns late).
- The top's clock check passes on release-5's files (a clean clone at
  820f745): every tap within 0.3 ns of plan (+0.025 to +0.261 ns), every
  region within 0.6 ns, the block at 0.654 ns, and clock pins at most
  113 ps at typical, the partitions' ``core_clk`` pins included (210 and
  162 ps on top-8).
- The top's detailed route took 458 s on top-9, 541 s on release-5 and
  691 s on top-11, against 4,630 s on top-8.
- The partition built from a clean clone at 6 threads (release-5) gave the
  same sign-off figures as link-final-s15 at 12 threads (setup +0.262 ns,
  hold +0.043 ns, 10.808 mW; record 16 of 16).
- The closing ECO's clock-pin step and the clock-slew repair share one
  grouping procedure (``buffer_pin_groups``); the partition's clock tree
  stage gave the same DEF with it.

After d04abbe
-------------

Runs top-13 to top-15; ``runs/top-13.rst``.

- **The top is signed off again** (signoff-top-16, SIGNOFF PASS, 30 checks; recorded). Top-12's sign-off had failed
  electrical on two ``sg13g2_buf_1`` fanout buffers at 356.1 and 310.5 fF:
  the closing ECO's design repair had split nets that exceed the kit's
  fanout limit of 8 only by their antenna diodes (sign-off counts a diode
  as capacitance, not fanout) and sized the new buffers by wire-load
  models. Top-14's failed on a shift-mode hold delay cell at the spine's
  foot driving ``u_link2``'s ``scan_in[6]`` across bank row A (322 fF; a delay
  cell has no larger size), the class that release-5 had shown at 315 fF.
  The closing ECO now keeps those nets out of its design repair, upsizes
  the drivers that the extracted wires load beyond 85% of their limit,
  gives those with no larger size a buffer beside them, and sizes the
  drivers that its repairs create by their placed wires.
- **The top's clock check passes** (clock-top-15): every tap within
  -0.139 to +0.045 ns of plan (top-12: +0.108 to +0.305 ns, P1 over),
  clock pins at most 106 ps at typical, regions 0.123 to 0.436 ns, the
  block 0.623 ns (insertion 3.686 to 4.309 ns). On top-12 0.124 ns of the
  taps' common offset arose ahead of the root buffer: the net from the
  ``core_clk`` pin is routed 1.7 mm round the clock nets that crowd the root
  (0.94 mm of half perimeter, and straight when routed alone), and the
  partition legs cross bank row A through the gaps between banks on
  Metal5. The clock tree stage pads to plan less that offset (0.18 ns).
  On top-13 a local clock gate's clock pin read 192 ps at typical, 717 um
  from its leaf driver; the tree stage now gives such pins a buffer ahead
  of balancing (seven on top-14 and top-15).
- Flat timing passes in both modes at both corners on top-13, top-14 and
  top-15 (flat-top-15: func setup +0.167 ns at slow, hold +0.057 ns at
  fast; shift hold +0.014 ns at fast).
- The project's other checks pass on top-15 (checks-13): the scan shift
  simulation, gate-enable timing at both corners, the idle ratio (17.94%:
  8.677 mW idle over 48.359 mW at full load; ``doc/idle_power.rst``) and
  TopMetal2 spacing.
- The stricter antenna deck finds no gate over 220 on top-13's GDS (the
  gate inside ``u_link1`` at 879.2 on top-12 is gone); on top-14's and
  top-15's it finds one (see below).

After 953a1c4
-------------

Runs top-16 to top-16c, release-7; ``runs/top-13.rst``.

- **The stricter antenna deck finds no gate over 220** on top-16c's GDS
  (strict-antenna-16c: two gates at 200.5 and 200.3; top-15 had one at
  232.7 and eight more over 200). The gate at 232.7 sits on ``A_ADDR[1]``
  of bank 0 (``net8538``, 193.5 um of Metal2 into the pin with no cell on
  it), which OpenROAD's antenna checker reads at 192.72 and passes: it
  takes a bank's own metal from the LEF, which gives less than the drawn
  layout. The closing ECO now gives each bank input that the checker reads
  over 150 a diode near the pin (19 on top-16c). It had first been named
  the ``A_CLK`` input by the nearest clock pin; diodes on the ten ``A_CLK``
  nets (top-16b) left it unchanged, and the same diodes placed at the
  clock tree stage (top-16) led the top's detailed route to 631
  violations after 15 iterations at 35 minutes an iteration (reverted).
- The top of main's build (top-16c) is signed off (signoff-top-17, SIGNOFF
  PASS, 30 checks, recorded) and its project checks pass (checks-14).
- ``make signoff`` runs each group of project checks beside the work that
  it does not depend on (``scripts/make_signoff.sh``): the reset checks
  beside the partition's build, the partition's clock check beside its
  sign-off, and the top's checks in two groups (idle power alone) beside
  the top's sign-off. On release-6 the checks took 2 h 45 min after the
  top's GDS, one after another.

After 0113e76
-------------

Runs top-17, strict-antenna-17, release-9; ``runs/top-13.rst``.

- The difference between the stricter antenna deck and OpenROAD's checker
  at a bank input is found: the checker counts only the routed wires and
  reads neither the pin's partial metal area nor its ``ANTENNAMAXAREACAR``
  (the cumulative ratio of the bank's own metal behind the pin, 4.50 at
  ``A_BM`` to 70.25 at ``A_ADDR[5]`` in the bank's LEF). The checker's ratio
  plus that value predicts the deck within 0.3 to 0.4 at all seven bank
  gates that the deck read over 200 on top-15. The closing ECO now judges
  each bank input that way against 190, in place of the fixed 150 by the
  checker, which could have left an address pin near 220.6: on top-15's
  finished database (top-17) 13 diodes in place of 19, and the stricter
  deck finds no gate over 200 inside a bank and none over 220 anywhere.
  The two gates at 200.5 and 200.3 are traced: one inside ``u_link2``, one
  at a shift-mode hold cell's input above ``u_link0``.
- Release-9 (``make signoff`` from a clean clone, above) passes with this
  rule: both levels SIGNOFF PASS, every project check passes, and the
  stricter deck finds one gate over 200 on its GDS (200.5, inside
  ``u_link2``, at a parser ``nor2`` by position; why in that partition alone
  was not found).

Release-9 was ``make signoff`` from a clean clone of
0113e76 with an empty HOME at 8 threads (4 h 12 min), fast-forwarded to
c8076c2 during the top's detailed route, before the closing ECO had run
(the commits between change the closing ECO's bank-input rule, run records
and the README). Both levels are SIGNOFF PASS there: the partition with
link-final-s15's figures (setup +0.262 ns, hold +0.043 ns, 10.808 mW), the
top with setup +0.142 ns, hold +0.068 ns and 50.856 mW, and each record
check passes (16 of 16, 20 of 20). Every project check in ``make signoff``'s
own list passes on release-9's files: the reset simulation, the long reset
sweep, the scan shift simulation, both clock checks (taps -0.139 to
+0.056 ns of plan), gate-enable timing, flat timing, the idle ratio
(17.94%) and TopMetal2 spacing with its self-test; ``make signoff`` ended with
"every build, sign-off and check passed". The stricter antenna deck finds
no gate over 220 on its top GDS and none over 200 inside a bank
(strict-antenna-release-9). Release-6 (f80b9b5 fast-forwarded to 953a1c4)
and release-8 (11f1aa1, one commit throughout) had passed the same way
before the bank-input diodes.

Release 1.1
-----------

Runs release-11, handoff-release-11 and strict-antenna-release-11.

Release 1.1 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
of 630f9b7, one commit throughout (``runs/release-1.1.rst``). Both levels
are SIGNOFF PASS with the release bars, every project check in ``make
signoff``'s list passes, and the hand-off reads back 25 of 25. Its top
differs slightly from release-9's, because the detailed route does not
repeat at 8 threads.
