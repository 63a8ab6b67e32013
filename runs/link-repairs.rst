Link partition repairs after release 1.1
========================================

Three faults of release 1.1's partition were shown by directed inputs after
the release (review rows E1 to E3). Each is repaired at its cause, each has a
testbench run that fails on the RTL of release 1.1 (92f85dd, which equals
630f9b7's) and passes on the repair, and both levels were laid out again and
signed off (results below).

Causes and repairs
------------------

**Flush after a late link clock (E1).** The link side's flush acknowledge has
no reset, so it powers up at random and stands still while ``rx_clk`` is
stopped. The core side left its reset requesting and moved on at the first
acknowledge that it sampled high, so with a link clock that started after
the core reset's release it could end a flush that the link side never saw
and read link pointers, frame queue pointers and a ready toggle that no flush
had cleared. The core side now resets to a wait state with its request low
and raises the request only once its synchroniser of the acknowledge, which
resets high, shows the acknowledge low. The link side holds its acknowledge
through its reset as before, and from the second edge after the release lets
it follow the request, so one that powered up high falls there (in every
other reachable state it behaves as before).

The pixel FIFO has the same handshake with the raster as the requesting
side. It keeps its request from reset, because ``core_clk`` and ``pix_clk``
both run during the power-up reset, so the request clears its acknowledge
and pointers before either reset ends.

**Frame after a SEQ_CNT gap (E2).** The parser placed every arriving SOFn3
frame at the next lines, and wrote its words although its SEQ_CNT, known at
header word 3, was wrong. A video frame now writes words only with the
expected SEQ_CNT.

**SOFi3 frame ended by EOFt (E3).** The parser took a SOFi3 frame as good
only with EOFn, so a container whose SOFi3 frame ended with EOFt never
started. Either EOF now starts the container, and EOFt truncates it in the
next cycle.

Attempts withdrawn
------------------

- The pixel FIFO's read side with the same wait state: a pixel reset then
  raised no request until after its release, and the core side took the
  raster's toggle clear inside the reset as an output frame start (short
  reset sweep: 19 errors a seed; 1 a seed with the raster clearing on the
  request instead). Withdrawn for the reason above.
- An asynchronous reset on the link side's acknowledge, with the core side as
  in release 1.1: the handshake could then finish only after the link reset's
  release, and ``test=reset_rx`` failed with ``wake_rx`` still high 8 link
  edges after a long link reset ended. Not kept.
- The wait state with the acknowledge held while the reset flag is set (the
  first form of the repair, 933663b): an acknowledge that starts unknown in
  the four-state reset simulation stayed unknown, so the core side never
  ran there (``make reset-sim`` failed). The link-side change above mends
  that. The same simulation also showed the link side's crossing registers
  unknown for up to 7 cycles after release, until the first flush clears
  them, so the link bench now watches those registers from the first cycle
  in which the core side runs (``scripts/reset_sim.sh``).

Testbench runs before and after
-------------------------------

Runs on 92f85dd's RTL used a copy of the repaired tree with only ``rtl/``
taken from 92f85dd.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1's RTL
     - Repaired RTL
   * - Partition's power-up bench, short sweep (inputs A and B, 32 cases a
       seed, seeds 1 and 2)
     - fails on both seeds: input A in 1 and 4 of 16 cases, input B in 1
       and 3 (write beats and window frames before the first container,
       packets with ``cfg_good`` high, packets over eight words)
     - 0 of 32 cases fail on each seed; 0 of 32 on each of seeds 1 to 8 in the long sweep (repairs-1)
   * - Top's power-up run, short sweep (links 0 and 1 started late, 32
       start states)
     - fails on 7 (seeds 3, 8, 13, 19, 22, 29, 31): "reading side starts
       on 071, which was not cleared since it stopped", and link 0 sends no
       good window frame
     - 32 of 32 pass
   * - ``test=sequence_gap`` (partition, extra run)
     - "window frame 1: index 2399 without wr_last" (2,400 data beats, then
       the bad beat at index 2400)
     - passes: 2,380 data beats, then the bad last beat (seeds 1 to 9)
   * - ``test=errors_frame`` and ``test=errors_container``, bounds
       tightened with the model
     - "window frame 6 ended bad after 800 words, more than the 760 of
       lines that arrived", and 40 against 0, 1,200 against 1,160
     - pass
   * - ``test=initial_eoft`` (partition, extra run)
     - "crop settings taken at link cycle 8500, expected at the container
       start (SOFi3 8031, EOF 8064)", then "window frame 1 ended good, the
       model says bad after 0 words"
     - passes with both EOFt forms (seeds 1 to 9)

The reset sweep's self-test starts the core side's flush as in release 1.1
and is caught on both seeds. On the repaired RTL, ``make reset-sim`` passes
(64 s) and the short reset sweep passes (99 s, against 50 s before the
power-up runs were added).

Layout run repairs-1
--------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at b8d5f8b on the
partition and top built from that RTL: partition SIGNOFF PASS (29 checks;
setup +0.539 ns, hold +0.040 ns, 10.620 mW), top SIGNOFF PASS (30 checks;
setup +0.193 ns, hold +0.064 ns, 50.2 mW), figures recorded in
``runs/signoff.csv``. Every project check in the list passed (taps -0.176 to
+0.064 ns, block skew 0.640 ns, flat hold +0.040 ns in both modes, long
reset sweep with the power-up runs) except the idle-power check: 18.12%
(8.642 mW over 47.690 mW) against 18%, listed in ``signoff/pending``. The
full-load clock tree fell by 0.794 mW against release 1.1 while the idle
power fell by 0.032 mW. ``make handoff`` and CI were not run on this commit.

Clock tree stage: leaves with a dummy load (run repairs-2)
----------------------------------------------------------

Run repairs-1 missed only the idle ratio, by 0.12 points. The full-load
clock tree power had fallen by 0.794 mW, the idle power by only 0.032 mW.
The always-on downsizing of the clock tree stage
(``flow/common/clock_slew.tcl``) took any leaf buffer that also drives the
tree builder's dummy load for an inner node of the tree and left it at the
builder's size, ``sg13g2_buf_16``. On repairs-1's layouts, 26 ``rx_clk``
leaf buffers of each partition (3 on ``core_clk``) and 10 always-on leaves
of the top (4 on ``core_clk``, 6 on ``pix_clk``) drove registers and one
dummy each. Those buffers switch in the idle window. The stage now counts a
dummy load as a sink when it tests for a leaf, and removes the dummy loads of
the leaves that it resizes. The sizes it may choose are unchanged
(``sg13g2_buf_4`` and larger) (f3ed962).

Both levels were built again from the tree stage on (the partition from its
placement, the top from its floorplan because the partition's views
changed), at 8 threads. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at
14634be, 15:25 to 18:14 UTC on 2026-12-28 (ended 'every build,
sign-off and check passed'):

- Partition: the stage resized 73 of 74 always-on buffers to
  ``sg13g2_buf_4`` (44 of 45 on repairs-1) and removed 29 dummy loads.
  Balancing added 12 delay cells (9). Detailed route took 459 s with 0
  violations, and the ECO left 0. SIGNOFF PASS, 29 checks: setup
  +0.770 ns at slow, hold +0.031 ns at fast (func and shift), 10.354 mW
  (10.620), 19,437 cells placed (19,451), IR drop 0.040%, worst clock-pin slew
  89 ps at typical, mutants 27 of 30 (20 of 20 in control logic),
  coverage 100%.
- Top: the stage resized 32 always-on buffers (22) and removed 10 dummy
  loads. At the start of its ECO stage the routed top read -1.378 ns at
  slow, on the read pointer of link 3's queue to ``u_frame_store.bank_data``
  through an ``sg13g2_a22oi_1`` placed 600 to 750 um from its neighbours on
  the path, which drives 0.20 pF (review row D1). The ECO repaired it
  (+0.148 ns), and its route left 28 markers next to ``u_link3``'s pins and on a
  TopMetal1 scan input wire. The finishing ECO's route cleared them (0
  violations). After the closing ECO the flow read setup +0.194 ns and hold
  +0.078 ns. SIGNOFF PASS, 30 checks: setup +0.194 ns at slow, hold
  +0.078 ns at fast (func and shift), 48.83 mW (50.2), 26,824 cells placed,
  IR drop 0.069%, worst clock-pin slew 103 ps, mutants 28 of 30 (16 of 20 in
  control logic; survivors 4, 26, 94, 95, 99 and 101 as on repairs-1).
- Project checks, every one passes: idle ratio 16.52% (7.701 mW idle over
  46.602 mW at full load; repairs-1 18.12%, 8.642 over 47.690), the clock
  tree's idle power 5.149 mW (6.080 mW on repairs-1); clock checks with taps
  -0.225 to -0.085 ns against the plan (repairs-1 -0.176 to +0.064), block
  skew 0.554 ns, regions at most 0.421 ns, ``pix_clk`` skew 0.401 ns,
  ``rx_clk`` from the top's pins 1.683 to 2.028 ns (skew 0.334 ns),
  partition ``core_clk`` 1.034 to 1.291 ns; gate-enable timing (top setup
  +0.194 ns at slow); flat timing (setup +0.194 ns at slow, hold +0.031 ns at
  fast in both modes); scan shift; TopMetal2 spacing; the reset simulation
  and the long reset sweep.
- ``make handoff HANDOFF_RUN=repairs-2`` at ec0d688 (clean tree, the
  commit that records the run): 25 of 25 read-backs pass, every worst slack
  within 1.1 ps of sign-off.

The partition's setup is 0.231 ns better than on repairs-1 and the top's
equal. Every tap now lies early of its plan, the earliest by 0.225 ns against
the tolerance of 0.3 ns (repairs-1: -0.176 to +0.064 ns). The shift was not
traced: the taps' padding offset (0.18 ns) was fitted on an earlier run, and
the top was placed and routed again here.
