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
