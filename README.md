# dolerite-mvr

dolerite-mvr is a four-link ARINC 818 mosaic receiver in IHP SG13G2 with an
87.5 MHz core clock. Each of four hardened partitions (`mvr_link`, placed as
`u_link0` to `u_link3`) checks one camera link's Fibre Channel frames, parses
its ADVB containers, crops and box-averages the picture to a 160 x 120
window and carries it to the core clock through a two-port SRAM FIFO. The
top (`mvr_top`) keeps two copies of every window in ten 2048 x 64 banks
behind a crossbar, converts each source's frame rate, and scans a 640 x 480,
60 Hz mosaic out on the display clock. Configuration arrives as packets in
the links' ancillary data.

<img src="doc/images/mvr_top_routed.png" width="480" alt="mvr_top routed: ten banks in two rows, the spine between them, four partitions along the south edge">

The routed top of run top-17 (commit a01aac3) streamed with the routed
partition of run link-final-s15: bank row B at the top, the spine, bank row A, the strip of
port buffers and the four partitions in link order 2, 0, 3, 1 along the
south edge. The routed partition (`doc/images/mvr_link_routed.png`, run
link-final-s15) has its two FIFO SRAMs on its north and south edges, their
pin edges facing the logic between them.

**Main after release 1.0.** Release 1.0 (below) is the signed-off release.
Main has since changed the flow, not the RTL. The figures in the targets
table come from release-9, `make signoff` from a clean clone (below), where
both levels are SIGNOFF PASS and every project check passes. Main's own
rebuild agrees: the partition of run link-final-s15 (signoff-link-14,
SIGNOFF PASS) and the top of run top-17 at a01aac3 (top-12's placement at
d04abbe with the partition's views of 0e355ab, the clock tree stage to the
finishing ECO from f80b9b5 as run top-14, and the closing ECO from
a01aac3), read by sign-off as signoff-top-18: SIGNOFF PASS with 30 checks,
setup +0.168 ns at slow, hold +0.014 ns at fast in shift mode, 50.858 mW;
its project checks are checks-15 and strict-antenna-17. Since release 1.0 the top's
flow has changed as follows (`runs/top-11.rst`, `runs/top-13.rst`):

- the link multiplexers' scan inputs get a feed built like the trunk and
  padded to the `core_clk` pins in shift mode at both corners
  (`flow/mvr_top/scan_feed.tcl`), in place of placement's repair buffers;
- the floorplan leaves five rows above each partition's `core_clk` pin, so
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
  `ANTENNAMAXAREACAR`, which the checker does not read) exceeds 190.

**`make signoff` from a clean clone** (release-9): a clean clone of
0113e76 with an empty HOME at 8 threads (4 h 12 min), fast-forwarded to
c8076c2 during the top's detailed route, before the closing ECO had run
(the commits between change the closing ECO's bank-input rule, run records
and the README). Both levels are SIGNOFF PASS there: the partition with
link-final-s15's figures (setup +0.262 ns, hold +0.043 ns, 10.808 mW), the
top with setup +0.142 ns, hold +0.068 ns and 50.856 mW, and each record
check passes (16 of 16, 20 of 20). Every project check in `make signoff`'s
own list passes on release-9's files: the reset simulation, the long reset
sweep, the scan shift simulation, both clock checks (taps -0.139 to
+0.056 ns of plan), gate-enable timing, flat timing, the idle ratio
(17.94%) and TopMetal2 spacing with its self-test; `make signoff` ended with
"every build, sign-off and check passed". The stricter antenna deck finds
no gate over 220 on its top GDS and none over 200 inside a bank
(strict-antenna-release-9). Release-6 (f80b9b5 fast-forwarded to 953a1c4)
and release-8 (11f1aa1, one commit throughout) had passed the same way
before the bank-input diodes.

## Targets

Figures name the run in `runs/` that made them. Unless a row says
otherwise they come from release-9: `make signoff THREADS=8` from a clean
clone of 0113e76, fast-forwarded to c8076c2 before the top's closing ECO
ran (both levels' sign-off and the project's checks in that run;
`runs/top-13.rst` says how it was made). Main's rebuild (the partition of
link-final-s15 with signoff-link-14, the top of top-17 at a01aac3 with
signoff-top-18 and checks-15) gives the same verdicts; where its figure
differs by more than a few ps it is given in the row. The project's clock
check reads the flow's extraction, whose slow file equals sign-off's below
its header (route-13). Release 1.0's figures are in `runs/top-5.rst`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Link words taken | one per link cycle | 100% of link cycles | release-9 (partition bench) |
| Crossbar | four writes and one read per core cycle | 5.000 accesses per cycle on five banks | `make ci-xbar`; ci-15 |
| Pixel output | no underrun | 0 pixel underruns | release-9 (top bench) |
| core_clk 87.5 MHz, setup at the slow corner | met | partition +0.262 ns; top +0.142 ns (top-17: +0.168 ns), met in both modes at every corner | release-9; signoff-top-18 |
| rx_clk 53.125 MHz, pix_clk 25.175 MHz | met | partition rx_clk met; top rx_clk_N and pix_clk met in both modes at every corner | release-9 |
| Hold at every corner, both modes | 0 ns, 50 ps uncertainty | partition met in both modes (+0.043 ns func, +0.057 ns shift at fast); top met in both modes (+0.080 ns func, +0.068 ns shift at fast; top-17: shift +0.014 ns, a pixel-to-core synchroniser's first stage) | release-9; signoff-top-18 |
| Hold across the levels (flat) | 0 ns | top-8: shift -0.312 ns at slow; release-5 (820f745): shift -0.128 ns at fast on crop-setting registers whose hold checks the views left out; top-12 to top-17 and release-9 (with link-final-s15's partition figures): met in both modes at both corners (release-9: shift hold +0.018 ns at fast, func setup +0.142 ns at slow) | checks-8; release-5; checks-15; release-9 |
| Setup uncertainty, hold uncertainty, 5% derates | 3% of each period, 50 ps | in every SDC; sign-off's sdc check passes at both levels | release-9 |
| Link input delay | 8.5 ns from `rx_clk` pin | constrained against the pin | release-9; CI (`signoff --early`) |
| Pixel output delay | 16 ns to `pix_clk` pin | constrained against the pin | release-9; CI (`signoff --early`) |
| Clock-pin slew | 150 ps at typical | partition 66 ps; top 101 ps (top-17: 106 ps); the project check passes at every corner and mode on every register, latch, macro, gate and partition clock pin; on top-13 a local clock gate's pin read 192 ps; sign-off's clocks check passes | release-9 |
| core_clk insertion | 5.1 ns at every sink | partition 1.078 to 1.361 ns from its pin; top 3.686 to 4.320 ns | release-9 |
| core_clk skew | 0.6 ns in a partition or region, 0.8 ns across | partition 0.283 ns; top regions 0.122 to 0.436 ns, block 0.634 ns | release-9 |
| rx_clk insertion and skew | 4.6 ns, 0.5 ns | partition 1.468 to 1.837 ns, skew 0.369 ns; top 1.734 to 2.126 ns, skew 0.369 ns on each link | release-9 |
| pix_clk insertion and skew | 2.7 ns, 0.5 ns | 1.449 to 1.916 ns, skew 0.467 ns | release-9 |
| Trunk taps | within 0.3 ns of plan | all 16 within 0.3 ns (-0.139 to +0.056 ns; top-17's in `doc/trunk_taps.rst`, -0.139 to +0.046 ns); top-12 had P1 at +0.305 ns | release-9; checks-15 |
| Idle power | 18% of full load at most | 17.94% (8.676 mW idle, 48.357 mW full load, slow corner, final netlists, SRAMs left out; top-17's by kind and domain in `doc/idle_power.rst`); release-3 had 19.66% | release-9; checks-15 |
| Starting utilization in partitions | 52% | 51.5% (floorplan check) | `make link-check`; CI |
| Die area | partition 850,000 um², top 12,000,000 um² | 849,139 um²; 11,985,081 um² | release-9 (sign-off goals) |
| Channels between partitions | 40 um at most | 39.84 um (partitions of 960 um at x = 50.40, 1,050.24, 2,050.08 and 3,049.92 um) | `make top-check` on release-3's placement (same floorplan) |
| Static IR drop | 1.0% partition, 2.0% top | 0.028% and 0.059% (static, ideal supplies at the grid pins) | release-9 |
| TopMetal2 spacing of wide lines | 5 um | no TopMetal2 line over 5 um wide in the final GDS, partitions included (`make tm2-spacing`) | release-9 |
| Cells | about 80,000 placed in all (estimate) | partition 19,583, top 26,645, 4 x 19,583 + 26,645 = 104,977 (top-17: 26,646) | release-9 |

## What is closed and what is open

**RTL freeze** is declared at commit 053aacf, the last RTL change. From
there an RTL change needs a reason from a report, a review or a failing
test; none has been made since.

Closed at 0ea16fe (runs link-final-s15, top-8, signoff-link-14,
signoff-top-10, signoff-top-11 and checks-8; `runs/top-7.rst`):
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
  partition's `rx_clk` pin is driven from a buffer beside its multiplexer
  (59 to 60 ps at slow, were up to 237 ps at typical); the tree stage
  balances each region from its latest sink; a balancing delay cell moves
  with the buffer that it feeds.
- Clock power: in each partition the tree builder's runs of
  `sg13g2_buf_16` delay buffers are replaced by delay cells and the leaf
  buffers ahead of every clock gate take the smallest size that holds the
  slew targets (doc/specification.rst, "Clock power").
- The route stage repairs shift-mode hold again on the global routes as
  they came out (one output was left 0.037 ns short after the first
  repair on a trial's routes), and the top's closing ECO
  (`flow/common/close.tcl`) repairs functional setup, slew and the clock
  pins that the extracted wires leave over the typical limit, after the
  ECO's antenna rounds and the finishing ECO have rerouted nets.
- CI passes at 05e8299 (ci-23, 19 min 5 s), ae610a1 (ci-22, 27 min 41 s, beside release-9), 0113e76 (ci-21, 29 min 7 s), d93a16e (ci-20, 23 min 56 s, beside release-8), 0a5cb71 (ci-19, 21 min 6 s), 843da2c (ci-18, 17 min 38 s), 15a4db6 (ci-17), 0e355ab (ci-16), 8b5fc46
  (ci-15) and c558d7f (ci-14). At dbb4f8b it had failed (ci-13): the partition's shift
  constraints gave `rx_clk` a source latency on its port, which sign-off's
  sdc check refuses.
- Still closed from release 1.0: the interface specification, the
  specification with its floorplan derivation and trunk plan, the review
  table, the integration notes and the hand-off (`make handoff`), the
  Murphi model of the buffer handshake (`make model`), full RTL of both
  levels at `SPAN_MAX` = 8, the benches, directed runs, reset sweep,
  mutant bars and coverage (see Verification), and the trunk kept out of
  every repair after the tree (every net whole).

Since 0ea16fe (runs top-9 to top-11, release-5; `runs/top-11.rst`):
- The shift-mode hold miss at the slow corner is answered at its cause. On
  run top-8 each link multiplexer's scan input was fed from `scan_clk`
  through placement's repair buffers of size 1 and 2 on a 2 mm net, so
  `rx_clk` reached the partition pins 0.30 to 0.54 ns after `core_clk` at
  slow. The feed is now built like the trunk and padded to the `core_clk`
  pins at both corners. On run top-9 flat timing in shift mode passed at
  slow (+0.027 ns, was -0.312 ns).
- The partition legs of the trunk end on a buffer 12 um from each
  `core_clk` pin, in rows that the floorplan leaves there, and route over
  bank row A on TopMetal1. On top-8 three of them had run down the bank
  gaps on Metal2 as leaf nets (210 and 162 ps at typical at two pins, taps
  P0 and P3 0.17 to 0.18 ns late).
- The top's clock check passes on release-5's files (a clean clone at
  820f745): every tap within 0.3 ns of plan (+0.025 to +0.261 ns), every
  region within 0.6 ns, the block at 0.654 ns, and clock pins at most
  113 ps at typical, the partitions' `core_clk` pins included (210 and
  162 ps on top-8).
- The top's detailed route took 458 s on top-9, 541 s on release-5 and
  691 s on top-11, against 4,630 s on top-8.
- The partition built from a clean clone at 6 threads (release-5) gave the
  same sign-off figures as link-final-s15 at 12 threads (setup +0.262 ns,
  hold +0.043 ns, 10.808 mW; record 16 of 16).
- The closing ECO's clock-pin step and the clock-slew repair share one
  grouping procedure (`buffer_pin_groups`); the partition's clock tree
  stage gave the same DEF with it.

Since d04abbe (runs top-13 to top-15; `runs/top-13.rst`):
- **The top is signed off again** (signoff-top-16, SIGNOFF PASS, 30 checks; recorded). Top-12's sign-off had failed
  electrical on two `sg13g2_buf_1` fanout buffers at 356.1 and 310.5 fF:
  the closing ECO's design repair had split nets that exceed the kit's
  fanout limit of 8 only by their antenna diodes (sign-off counts a diode
  as capacitance, not fanout) and sized the new buffers by wire-load
  models. Top-14's failed on a shift-mode hold delay cell at the spine's
  foot driving `u_link2`'s `scan_in[6]` across bank row A (322 fF; a delay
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
  `core_clk` pin is routed 1.7 mm round the clock nets that crowd the root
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
  8.677 mW idle over 48.359 mW at full load; `doc/idle_power.rst`) and
  TopMetal2 spacing.
- The stricter antenna deck finds no gate over 220 on top-13's GDS (the
  gate inside `u_link1` at 879.2 on top-12 is gone); on top-14's and
  top-15's it finds one (see below).

Since 953a1c4 (runs top-16 to top-16c, release-7; `runs/top-13.rst`):
- **The stricter antenna deck finds no gate over 220** on top-16c's GDS
  (strict-antenna-16c: two gates at 200.5 and 200.3; top-15 had one at
  232.7 and eight more over 200). The gate at 232.7 sits on `A_ADDR[1]`
  of bank 0 (`net8538`, 193.5 um of Metal2 into the pin with no cell on
  it), which OpenROAD's antenna checker reads at 192.72 and passes: it
  takes a bank's own metal from the LEF, which gives less than the drawn
  layout. The closing ECO now gives each bank input that the checker reads
  over 150 a diode near the pin (19 on top-16c). It had first been named
  the `A_CLK` input by the nearest clock pin; diodes on the ten `A_CLK`
  nets (top-16b) left it unchanged, and the same diodes placed at the
  clock tree stage (top-16) led the top's detailed route to 631
  violations after 15 iterations at 35 minutes an iteration (reverted).
- The top of main's build (top-16c) is signed off (signoff-top-17, SIGNOFF
  PASS, 30 checks, recorded) and its project checks pass (checks-14).
- `make signoff` runs each group of project checks beside the work that
  it does not depend on (`scripts/make_signoff.sh`): the reset checks
  beside the partition's build, the partition's clock check beside its
  sign-off, and the top's checks in two groups (idle power alone) beside
  the top's sign-off. On release-6 the checks took 2 h 45 min after the
  top's GDS, one after another.

Since 0113e76 (runs top-17, strict-antenna-17, release-9; `runs/top-13.rst`):
- The difference between the stricter antenna deck and OpenROAD's checker
  at a bank input is found: the checker counts only the routed wires and
  reads neither the pin's partial metal area nor its `ANTENNAMAXAREACAR`
  (the cumulative ratio of the bank's own metal behind the pin, 4.50 at
  `A_BM` to 70.25 at `A_ADDR[5]` in the bank's LEF). The checker's ratio
  plus that value predicts the deck within 0.3 to 0.4 at all seven bank
  gates that the deck read over 200 on top-15. The closing ECO now judges
  each bank input that way against 190, in place of the fixed 150 by the
  checker, which could have left an address pin near 220.6: on top-15's
  finished database (top-17) 13 diodes in place of 19, and the stricter
  deck finds no gate over 200 inside a bank and none over 220 anywhere.
  The two gates at 200.5 and 200.3 are traced: one inside `u_link2`, one
  at a shift-mode hold cell's input above `u_link0`.
- Release-9 (`make signoff` from a clean clone, above) passes with this
  rule: both levels SIGNOFF PASS, every project check passes, and the
  stricter deck finds one gate over 200 on its GDS (200.5, inside
  `u_link2`, at a parser `nor2` by position; why in that partition alone
  was not found).

Open (`signoff/pending` is empty: no listed miss stands on main's rebuild):
- Nothing is open against a target: `signoff/pending` is empty, both
  levels are SIGNOFF PASS and every project check passes on release-9
  (above) and on main's rebuild (top-17).
- Weaknesses found and not yet closed:
  - the bank inputs' rule (the checker's ratio plus the pin's
    `ANTENNAMAXAREACAR`, against 190) is checked against the deck at seven
    gates of one layout (top-15) and by the deck's result on top-17. The
    partition's FIFO SRAM inputs are not judged that way: on
    link-final-s15 the checker's ratio plus the SRAM's own is at most 123.6
    at its 616 SRAM pins, so none stands near 200 there, but the partition's
    flow does not apply the rule (the closing ECO runs at the top only);
  - why the ten diodes at the clock tree stage upset the top's detailed
    route (top-16) was not found: its 631 violations lay on TopMetal1
    (447), Metal5 (96) and Metal4 (75), mostly in the clock layers
    (Metal5 and TopMetal1), and where on the layout was not read; the stage's shift-mode hold before its repair read
    -0.306 ns against -0.144 ns without them;
  - the taps' padding offset (0.18 ns) and the scan feed's target
    (-0.11 ns) rest on one run's extraction each (top-12, top-11); no stage
    checks or pads the taps or the feed again on the extracted wires;
  - the ECOs' timing repairs still judge the nets that they create by
    wire-load models (EST-0027): the closing ECO now sizes new drivers by
    their placed wires, but its hold repair cannot see a new clock
    buffer's real delay (a trial that buffered gate clock pins there,
    close-trial-4, lost 0.065 ns of hold), so the gates' pins are buffered
    at the tree stage instead;
  - the route stage's shift-mode hold repair puts delay cells at the
    spine's foot on nets that then cross bank row A to partition pins; the
    closing ECO buffers the ones that the wire overloads, while placing
    the delay at the partition's end would answer the cause (the route
    stage is shared with the partition, which was not rebuilt);
  - the ECO stage, shared with the partition, still counts diodes as
    fanout in its design repair (one fanout violation at the top's ECO
    stage of top-12 and top-14, none over a limit afterwards);
  - the clock tree stage finds the floorplan's row blockages by position
    (above the partitions, below bank row A) and fails unless it finds
    four;
  - the partition's abstract, as OpenROAD writes it, has no antenna
    values, so the top's antenna check does not see the partition inputs
    (edge diodes stand in); one coverage exclusion
    (read_pointer == head_start) rests on reading the RTL; the short reset
    sweep in CI judges few whole output frames; release 1.0 is unchanged,
    and its figures, not main's, carry the release bars.

## Verification

Each level has a self-checking bench written from the interface
specification: the partition's bench (`tb/link/mvr_link_tb.sv`) against the
link model's expected window words and packets, and the top's
(`tb/top/mvr_top_tb.sv`) against the top model's expected raster. Their
twelve runs each are named in `designs/mvr_link.json` and `design.json`.
Two extra benches, named in the sign-off configurations, count for coverage
and mutants:

| Bench | Runs | What it checks |
|---|---|---|
| partition bench, extra run | `test=partial_rows` | rows that end inside a 64-bit word at every position 1 to 7, at spans 1 and 2, with even and odd x0 (cases written by `tb/link/gen_partial_rows.py`) |
| top directed bench (`tb/top/mvr_top_directed_tb.sv`) | `test=crop_core_reset` | the crop that links take after a core reset (review row P3), and span 8 over 848 columns on link 2 |
| | `test=truncate_in_window` | containers cut in mid-window at spans 1 and 2: the cut frame is never shown and the next one is shown whole |
| | `test=frame_start_bar` | a frame that completes after output frame start is shown one frame later in windows at line 0 and at once lower down (review row P5) |

The directed bench makes its own link streams, with pictures that a bench
function defines per pixel or per 8 x 8 block, and checks that every window
shows one whole candidate picture or the background in each output frame.

`make reset-sweep` is the reset sweep of the top (`tb/reset/`). From a
random start state (Verilator's random initial values) and random clock
phases, every reset is asserted at power-up for the specification's
minimum of 160 ns, released together or one by one. Then each trial waits
for a change of one crossing's writing register (20 kinds: the link FIFO,
frame queue, packet toggles, flush handshake, crop handshake and wake flag of
a partition, and the pixel FIFO, its handshake, the output frame toggle and
the settings toggle), and asserts the link reset, the core reset, the pixel
reset or all of them for 160 ns in the writing cycle or 0.1 ns before or
after the reading clock's first, second or third edge. Its 32 monitors, on
every pointer and toggle of the crossings, check that each pointer and toggle that a running reading side
takes was held by the writing side within its last three reading edges, and
that each pointer steps forward. The sweep runs once with the RTL's
synchroniser and once with a model that takes a bit changing within 1 ns of
an edge one edge late at random. Trials that time packets to commit at the
output frame start that ends a pixel flush measure when the core side copies
the active set (review row P6). A self-test reintroduces fault P1 (link
pointers cleared by the link reset) and must fail.

| Sweep | Trials | Start states | Time (3 jobs) | Result |
|---|---|---|---|---|
| `make reset-sweep` (CI) | 20 trials and 8 commit trials on each start state | 2 (one with the RTL's synchroniser, one with late capture) | 1 min 56 s with the self-test when every bench is built again | pass on both; the self-test's fault is caught |
| `make reset-sweep RESET_SWEEP=long` | 700 trials and 16 commit trials on each | 6 (three of each) | 10 min 25 s with the self-test | pass on all six: 173.7 ms simulated and 1,262 resets each, 31 or 32 output frames judged, 0 monitor faults |

### Surviving mutants

The mutant bars are met at both levels (partition 27 of 30 and 20 of 20 in
control logic in signoff-link-6; top 27 of 30 and 15 of 20 in
signoff-top-2). With the extra benches the top catches 28 of 30 and 16 of
20, and the partition 27 of 30 and 20 of 20 (`signoff run ... --only
mutants` on the sign-off configurations with the extra benches added).
Each survivor was either answered with a bench run that catches it or found
unable to change any output under legal inputs:

| Level | Mutant | Answer |
|---|---|---|
| partition | 0: `mvr_link_core_read.v:149`, the ACTIVE case match stuck at 1 for `end_good` | No effect at the ports. `end_good` is read only with `end_known`, which rises in ACTIVE only, in the cycle that writes `end_good` correctly; the extra writes in IDLE and ABORT come while `end_known` is low and are overwritten. |
| partition | 3: `mvr_link_parse.v:161`, `current_initial` never reset | No effect at the ports. Every use is qualified by `frame_word` or `frame_end`, which cannot rise after a link reset before a frame start, and the frame start loads `current_initial` a cycle earlier. |
| partition | 8: `mvr_link_pack.v:150`, `mean_count[0]` stuck at 1 in one slot's compare | The mutation writes one slot beyond the means that arrive when their count is even. Applied by hand to each slot of a copy of the RTL, it is caught in slots 4, 5, 7 and 8 by the existing runs and in 2, 6, 9 and 10 only by `test=partial_rows`. Sign-off's mutant survives the extra run, so it lies in slot 0, 1 or 3. No legal crop reaches those: a write at the current slot is always overwritten by the next mean, and slot 3 needs a row that starts on an odd slot with two means a beat and ends at slot 3, which a source width that is a multiple of 8 rules out at span 2, while span 1 writes slot 4 or above and spans 4 and 8 give one mean a beat. |
| top | 4: `u_link3` read pointer synchroniser bit 4 stuck at 0 | No effect at the top's ports. It changes only link 3's FIFO-full and unread flags: a false full needs more than 224 words in the FIFO, where the reset sweep saw at most 2 with four links at full rate, and a false empty only drops the wake flag while the core side is still clocked. The partition's own bench, which holds credits back, covers the same logic. |
| top | 5: `u_link2` lane 1, bit 377 of `rotated` stuck at 0 | Caught by `test=crop_core_reset` (span 8 over 848 columns, so that lane 1 uses its entry 26 with sums above 8,191). |
| top | 26: `g_link[1].u_hold`, the countdown condition inverted | Power only: the hold never counts down, so link 1's gate stays open. |
| top, control | 94: pair 2 `low_sampled` stuck at 1 | Power only: the capture and pair select registers reload every cycle, and the reader takes the pair's data only in the cycle after a read, which is unchanged. |
| top, control | 95: `u_link2` `event_start` stuck at 1 for `setting_columns` | No effect: the column count follows its inputs one cycle before the container start's event, and they change only at container start, at least 30 link cycles after the last use by the previous window. |
| top, control | 99: `~link_running[2]` stuck at 0 in the partition's wake term | No effect: `wake_rx` rises with the link reset asynchronously and stays high until the flush ends, so the gate opens in the same cycle without the reset term. |
| top, control | 101: `u_link0` `container_ok` inverted for `frame_words` | No effect: the register follows the header fields instead of loading them at container start, and those change only inside a SOFi3 frame, which closes any open container first. |
| top, control | 110: `u_link1` `frame_word & current_video` stuck at 1 in `video_now` | Caught by `test=truncate_in_window` (a cut at span 2 leaves `remaining` above 0, and the next SOFi3 frame's words then enter the crop as video). |

### Open in verification

- Review row R8 (enable-register timing) is covered by timing runs, not by
  a bench.
- The reset sweep runs at the real clock periods, so an output frame takes
  16.7 ms and the short sweep judges few whole frames; its monitors, not the
  display check, carry it.

## Size

Cells counted by `scripts/cell_growth.tcl` in each stage's database, fill
cells left out, in the databases of link-final-s15 and top-17.

| Stage | Partition | Top | What the stage adds |
|---|---|---|---|
| synthesis (floorplan) | 13,821 | 13,190 | |
| scan | 13,821 | 13,190 | scan flops replace flops one for one, lockup latches at the top |
| placement | 17,541 | 19,905 | tie cells split to the fanout limit of 8, fanout buffers of scan enable, resets and selects, placement hold repair |
| clock tree | 19,147 | 23,659 | clock buffers, dummy loads, balancing delay cells, the top's trunk and its diodes, the clock-gate pins' buffers |
| global route | 19,280 | 25,438 | edge diodes, repair, antenna diodes |
| detailed route | 19,548 | 26,306 | shift-mode hold cells |
| ECO | 19,583 | 26,610 | ECO repair and antenna diodes |
| finishing ECO (top only) | | 26,624 | shift-mode hold cells, antenna diodes; resized drivers count once |
| closing ECO (top only) | | 26,646 | setup, slew and hold repair, buffers after overloaded delay cells, diodes at bank inputs |

Scan itself adds no cells but takes area, since each scan flop is larger
than its plain twin. The growth from synthesis to the final layout is 42%
in the partition, of which repair and fanout buffers are 20 points, the
clock tree 11 (its balancing cells grew from 12 to 259 with the clock-tree
power steps, release-3 had 19,253 cells), ties 5, hold cells 5 and diodes 1.
At the top it is 102% (top-17): repair and fanout buffers 33 points, hold
cells 23 (most of them for shift mode, whose crossings between the former
clock domains see the skew of separate trees), the trunk and trees 20,
diodes 14 and ties 12. All five levels together place 4 x 19,583 + 26,646
= 104,978 cells against the estimate of about 80,000. The function is
neither padded nor cut.

## Release

**Release 1.0** is the commit whose message begins "Release 1.0". Its
figures all come from run release-3: `make signoff` from a clean clone of
8307fa2 (23:44 UTC on 2026-12-25), the flow and checks of that commit, and
`signoff run --release` at each level on the files that run built, both
SIGNOFF PASS. The commits after 8307fa2 up to the release change no flow,
constraint, RTL or check: they add the records, the documents, the
regenerated pin tables of the integration notes and the Makefile's comment
on `SIGNOFF_FLAGS`. The released design builds from its commit with `make
signoff`, and `make signoff SIGNOFF_FLAGS=--release` applies the release
bars (sign-off refuses `--release` together with `--record`, which stopped
both sign-off steps of release-3's own `make signoff`; `runs/top-5.rst`).

`make handoff HANDOFF_RUN=release-3` wrote and read back every view of
both levels from release-3's databases (handoff-release-3: 25 of 25
read-backs pass; timing read back from the hand-off netlist, SPEF and SDC
within 1.2 ps of sign-off's). The views themselves are not committed.

Main has moved on from the release (see the top of this page); the
release's figures are in `runs/top-5.rst`. The release is signed off at
both levels. The project's own checks found misses on it (flat timing in
shift mode, the top's clock check, the idle ratio and the stricter antenna
deck's two gates), listed with their figures in `runs/top-5.rst`; main's
are under "Open" above and in `signoff/pending`.

## Tools

The project needs, on PATH: the `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, Yosys (with read_slang), Verilator 5, Icarus Verilog
13, Python 3, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT` with
OpenROAD-flow-scripts' platform in `$FLOW_HOME` (its `util/def2stream.py`
and `util/generate_klayout_tech.py` stream the GDS at run time). `make
model` also needs rumur (Debian package `rumur`).

## Use

    .ci/run                 the test command: installs what it needs and runs `make ci`
    make ci                 cases, benches and mutants of both levels, crossbar bench,
                            reset sweep, partition flow through global placement,
                            signoff --early on both levels, floorplan and scan check
    make model              Murphi model of the buffer handshake
    make -f flow/flow.mk link-final   partition to GDS, LEF and Liberty per corner
    make -f flow/flow.mk top-final    top to GDS on the routed partition
    make signoff            both levels from a clean checkout to GDS, the whole
                            sign-off of each, and the project's own scripts
                            beside them (scripts/make_signoff.sh)
    make signoff SIGNOFF_FLAGS=--release   the same with the release bars, which
                            compare the figures with runs/signoff.csv
    make handoff            every view of both levels with its manifest, each read back
    make reset-sim reset-sweep scan-sim link-clock-check top-clock-check
    make gate-enable-timing flat-timing idle-power tm2-spacing
                            the project's own scripts, one at a time
    make trunk-table TRUNK_RUN=NAME   the measured trunk taps in doc/trunk_taps.rst
    make link-image top-image   placement pictures
    make -f flow/flow.mk link-route-image top-route-image   routed pictures from the GDS

Build results go to `build/`, which may be a link to a cache folder.
