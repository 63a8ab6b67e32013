Release 1.1 (run release-11)
============================

Release 1.1 is built from commit 630f9b7. Run release-11 made every file and
figure of it: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean
clone of that commit, with an empty HOME and no build folder, from
18:36 to 20:56 UTC on 2026-12-27 (2 h 19 min). The clone stood where
sign-off's lock check finds the locked files, so it compared the locked
limits, testbenches and test cases at both levels. The run was not moved forward.
The commits after 630f9b7 up to the one whose message begins "Release 1.1"
add records, documents and ``scripts/path_excerpts.tcl``, which writes the
path tables below from the run's reports and is read by no build, sign-off
or check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Partition (``mvr_link``)
     - Top (``mvr_top``)
   * - Sign-off with the release bars
     - SIGNOFF PASS, 30 passed (not applicable: frozen, rebuilt, levels,
       faults); lock 0 of 146 locked files changed; record 16 of 16
     - SIGNOFF PASS, 31 passed (not applicable: frozen, rebuilt, faults);
       record 20 of 20
   * - Setup, slow corner
     - +0.262 ns (func)
     - +0.148 ns (func)
   * - Hold, fast corner
     - +0.043 ns (func), +0.057 ns (shift)
     - +0.080 ns (func), +0.068 ns (shift)
   * - Clock-pin slew at typical
     - 66 ps
     - 101 ps
   * - Largest load, slow corner
     - 61.2 fF (an SRAM output, limit 64 fF)
     - 254.9 fF (limit 300 fF)
   * - Power on the workload
     - 10.808 mW
     - 50.853 mW
   * - Static IR drop
     - 0.028%
     - 0.059%
   * - Cells placed
     - 19,583
     - 26,653
   * - Routing, DRC, LVS, antenna
     - 0 router violations, DRC and LVS clean, 0 antenna nets
     - 0 router violations, DRC and LVS clean, 0 antenna nets
   * - Mutants, coverage
     - 27 of 30 (20 of 20 in control logic); lines and branches 100%
     - 27 of 30 (15 of 20 in control logic); lines 99.76%, branches 99.33%

Every project check in ``make signoff``'s list passed on the same files, and
the run ended with "make signoff: every build, sign-off and check passed":

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Reset simulation (``reset-sim``)
     - pass
   * - Long reset sweep with its self-test (``reset-sweep``, ``RESET_SWEEP=long``)
     - pass on all six start states (700 trials, 16 commit trials and 1,262
       resets each, 0 monitor faults); the self-test's fault is caught
   * - Partition clock check (``link-clock-check``)
     - pass: ``core_clk`` 1.078 to 1.361 ns, skew 0.283 ns; ``rx_clk``
       1.468 to 1.837 ns, skew 0.369 ns; 87 ps at typical
   * - Scan shift simulation (``scan-sim``)
     - pass, both levels, at zero delay and with routed delays at fast and
       slow; its self-test faults are caught
   * - Top clock check (``top-clock-check``)
     - pass: taps -0.138 to +0.051 ns of plan, regions 0.123 to 0.437 ns,
       block 0.628 ns (3.687 to 4.315 ns), clock pins at most 101 ps at
       typical
   * - Gate-enable timing (``gate-enable-timing``)
     - pass at both corners: partition 58 enables, top 117 (worst setup
       +0.350 ns at slow)
   * - Flat timing (``flat-timing``)
     - pass: func setup +0.148 ns at slow, hold +0.057 ns at fast; shift
       hold +0.018 ns at fast
   * - Idle ratio (``idle-power``)
     - pass: 17.94% (8.674 mW idle over 48.354 mW at full load, standard cells, slow corner); by kind and domain in ``doc/idle_power.rst``
   * - TopMetal2 spacing and its self-test (``tm2-spacing``)
     - pass: no wide TopMetal2 line within 5 um of another over more than
       50 um

After the run, in the same clone: ``make handoff HANDOFF_RUN=release-11``
(below), ``make link-check top-check``, ``make ci-xbar``, the routed
pictures of both levels from the run's GDS files
(``make -f flow/flow.mk link-route-image top-route-image``), and the kit's
antenna deck with diodes not counted on the top's GDS (a copy made at run
time, not committed).

* ``make link-check`` passes: the partition's starting utilization is
  51.5%, with its FIFO SRAMs and pins as planned. ``make ci-xbar`` passes
  with 5.000 accesses per cycle, and its conflict self-test fails as it
  should.
* ``make top-check`` fails 8 of its items: the partitions and the four
  bank-row-A SRAMs above them do not keep their 20 um halo free of rows,
  because the floorplan places five rows above each partition's
  ``core_clk`` pin, from 10 um above the partition to 10 um below the bank,
  for the trunk's leg buffer (blocked to the placer until the clock tree
  stage). Top-15's placement on main fails the same 8 items. The check is
  not in ``make signoff``'s list, and the release-3 record of its passing
  predates those rows. Its other items pass, the partitions' origins at
  x = 50.40, 1,050.24, 2,050.08 and 3,049.92 um among them.
* The stricter antenna deck (strict-antenna-release-11, 15 minutes) marks
  one gate, at 200.5 on Metal4 near (735.5, 677.2) um inside ``u_link2``,
  the gate that release-9 showed at the same place and ratio. No gate is
  over 220, and none over 200 inside a bank.

Comparison with the earlier runs
--------------------------------

Release-9 (a clean clone of 0113e76 moved forward to c8076c2 before the top's
closing ECO) and an earlier ``make signoff THREADS=8`` from a clean clone of
630f9b7 without ``--release`` (whose files were not kept; its figures are
those that it printed) are compared with release-11 here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier clean clone of 630f9b7
     - Release-9
     - Release-11
   * - Partition sign-off
     - PASS, 30 passed
     - PASS, 29 passed
     - PASS, 30 passed
   * - Partition setup, hold, power
     - +0.262 ns, +0.043 ns, 10.808 mW
     - +0.262 ns, +0.043 ns, 10.808 mW
     - +0.262 ns, +0.043 ns, 10.808 mW
   * - Top sign-off
     - PASS, 31 passed
     - PASS, 30 passed
     - PASS, 31 passed
   * - Top setup (slow), hold (fast)
     - +0.142 ns, +0.068 ns
     - +0.142 ns, +0.068 ns
     - +0.148 ns, +0.068 ns
   * - Top power
     - 50.856 mW
     - 50.856 mW
     - 50.853 mW
   * - Taps, block skew
     - -0.139 to +0.056 ns, 0.634 ns
     - -0.139 to +0.056 ns, 0.634 ns
     - -0.138 to +0.051 ns, 0.628 ns
   * - Flat shift hold (fast)
     - +0.018 ns
     - +0.018 ns
     - +0.018 ns
   * - Idle ratio
     - 17.94% (8.6755 over 48.3574 mW)
     - 17.94% (8.676 over 48.357 mW)
     - 17.94% (8.674 over 48.354 mW)

The partitions are the same: release-9 and release-11 wrote equal final
netlists, DEF, LEF and timing views (equal checksums). The sign-off counts
differ by the lock check alone, which release-9's clone could not run,
because it stood where the lock check finds no locked files.

The tops differ, and the difference starts in the detailed route. Release-9
and release-11 read equal inputs (the partition's views by checksum, the same
flow files), and their stage logs agree line for line through synthesis,
placement, the clock tree, global routing and the repairs before detailed
routing. The detailed router's first iteration then left 8,278 markers on
release-9 and 8,285 on release-11, at 8 threads each, and the two layouts
differ from there: the top's ECO stages start from routes that differ, and
release-11 ends with setup +0.148 ns in place of +0.142 ns on the same path,
0.006 ns less block skew, and 8 more cells (26,653 against 26,645). The
earlier clean run of 630f9b7 printed release-9's figures, so two of three
runs at 8 threads gave the same top. The detailed route does not repeat
exactly at a pinned thread count, as release-3 and top-5 had shown with
three Metal4 shorts. Every difference lies well inside the record's
tolerance, and every figure still meets its bar.

Worst paths, taps and clock pins
--------------------------------

The tables below are written by ``scripts/path_excerpts.tcl`` from
release-11's sign-off reports, its final databases and extraction, and the
top's clock check. Each path is timed again in a session of its own, and
the script fails unless that slack equals sign-off's within 2 ps.

.. include:: release-1.1-paths-top.rst

.. include:: release-1.1-paths-link.rst

Hand-off
--------

The first ``make handoff HANDOFF_RUN=release-11`` in the release clone, at
630f9b7, failed 1 of 25 read-backs: the supply pin table of the integration
notes gave 48 ``VSS`` straps on TopMetal2, where the final DEF has 47. The
table had not been written again since release-3, before the TopMetal2
pairs were re-spaced. The tables were written again from release-11's DEF
files (``make handoff-doc``) and committed with the notes brought to
release 1.1 (049eda8). In the clone moved forward to that commit, which
changes only ``doc/integration.rst``, with a clean tree, ``make handoff
HANDOFF_RUN=release-11`` wrote every view of both levels from release-11's
final databases in 4 min 15 s, and all 25 read-backs pass. Its manifest
names commit 049eda8, run release-11 and a clean tree. The timing read back
from the hand-off netlist, SPEF and SDC lies within 3.1 ps of sign-off's
worst slack in every mode and corner at both levels (tolerance 20 ps); the
largest differences are the partition's functional hold at fast (+0.0462
against +0.0430 ns) and the top's shift hold at fast (+0.0697 against
+0.0682 ns). The views themselves are not committed.
