The top's finishing ECO (top-finish-1), signoff-top-6 and release-3
====================================================================

The finishing ECO
-----------------

Signoff-top-5 left two items open at the top: 22 driver pins over their
capacitance limit at the slow corner (worst ``place9433/X``, a
``sg13g2_buf_1``, at 348.1 fF against 300 fF), and shift-mode hold at the fast
corner on three pixel FIFO pointer synchroniser first stages (-0.015 ns).

Both were read on top-5's final database with the flow's own extraction
(``final_slow.spef``, ``final_fast.spef``) in sessions of their own:

* The flow's extraction gives the same 22 pins and the same worst load as
  sign-off (348.1 fF on ``place9433/X``). Of the 22, 16 are ``place`` and
  ``output`` buffers and 6 are crop registers of the ``g_link`` channels,
  each at drive strength 1 (``sg13g2_buf_1``, ``sg13g2_sdfrbpq_1``).
  Why the ECO stage's ``repair_design``, which reads the route stage's
  extraction, left them was not looked into. The limit in the kit's slow
  Liberty grows with the drive (300 fF at size 1, 600 fF at size 2), so a
  larger cell of the same family meets it at the driver, with no cell in
  the rowless strips that these nets cross.
* In shift mode at fast, five endpoints had less than 0.05 ns of hold
  slack, all synchroniser first stages (``u_pixel_fifo.g_pointer[0..3]``
  read synchronisers and ``u_pixel_fifo.u_request_sync``), each fed from
  its ``d`` register through no cell or one inverter, with the capture
  clock 0.20 to 0.25 ns after the launch clock. The next endpoint stood at
  +0.078 ns. Their functional paths
  are crossings under a delay bound far above a delay cell's.

The route stage repairs shift-mode hold on global-route estimates, and the
ECO stage reads only the functional constraints (a second SDC in one
session crashed the timer in run route-7). The fix is therefore a stage of
its own after the ECO, ``flow/common/finish.tcl`` (``11_finish.odb``, top
only): it opens the ECO stage's database, reads the shift-mode constraints
and the ECO stage's extraction of each corner, removes the fillers, repairs
hold with a margin of 0.05 ns, gives each standard cell whose net loads it
beyond 85% of its limit the next drive strength that carries the load within
85% (``upsize_loaded_drivers`` in ``flow/common/incremental.tcl``; clock and
do-not-touch nets left out), legalises only the changed cells, routes the
touched nets again with the trunk's wires taken off as in the ECO, and runs
the ECO's antenna and marker rounds, now procedures that both stages call.

Top-finish-1 ran the stage on top-5's ECO database (commit 8307fa2, 8
threads)::

    FLOW timing fast  hold scan_clk   endpoints  16973  WNS   -0.015 ns  TNS     -0.038 ns
    [INFO RSZ-0032] Inserted 5 hold buffers.
    FLOW no larger cell for hold14077/X (sg13g2_dlygate4sd3_1) at 292.8 fF
    FLOW resized 102 drivers over 85% of their capacitance limit; 1 have no larger cell
    FLOW rerouting 299 touched nets
    FLOW the finishing ECO's repair and route took 190 s
    FLOW antenna round 1: 9 nets over the ratio
    FLOW antenna round 2: 4 nets over the ratio
    FLOW antenna round 3: 1 nets over the ratio
    FLOW diode antenna_pin_4 beside hold12920/A on scan_in[30]
    FLOW antenna round 4: 0 nets over the ratio
    FLOW routing after the ECO left 0 violations
    FLOW timing fast  hold scan_clk   endpoints  16973  WNS    0.073 ns  TNS      0.000 ns

The 102 resized cells are 71 ``sg13g2_buf_1`` (43 ``place``, 22 ``output``,
5 ``wire`` and one ``fanout`` buffer) to ``sg13g2_buf_2``, 25 scan registers
to ``sg13g2_sdfrbpq_2`` (19 crop registers, the rest pair data, bank row,
configuration and staged crop registers) and 6 ``sg13g2_mux2_1`` to
``sg13g2_mux2_2``. The one delay cell at 292.8 fF has no larger twin and
stays under its limit.

Two faults of the first attempts were mended before this run: a port net's
name is not escaped in the database while a net inside the hierarchy is
(``scan_in[0]``), and the first explicit diode of the second stage took the
name ``antenna_pin_1`` that the ECO stage had given (``dbInst_create``
returned NULL); the diode names now skip those in use. After the first of
these edits to ``incremental.tcl`` a make of the top was started before the
stage outputs were touched, so it took the partition's route stage as stale,
deleted its database and began it again; it was stopped, the partition's
route stage was run again alone (0 violations, as before) and every stage
output of both levels was touched in stage order, so that neither level's
ECO, views or top stages ran again. The partition's ECO database, views and
GDS are those of link-route-16.

Signoff-top-6
-------------

Sign-off on top-finish-1's layout (``--record``) said **SIGNOFF PASS**
(30 checks; frozen, rebuilt, faults and record not applicable):

* setup +0.300 ns at the slow corner (``g_link[1].u_queue.read_pointer[1]``
  to a clock-gate enable), up from +0.161 ns, since the larger drivers are
  faster;
* hold +0.060 ns in functional mode at fast (``scan_in[8]`` into
  ``u_link1/scan_in[0]``) and +0.073 ns in shift mode at fast;
* capacitance: 0 pins over, worst ``hold14077/X`` at 292.8 fF against 300;
  slew 0 pins over;
* DRC, routing, LVS, antenna, parasitics, levels and the rest pass, as in
  signoff-top-5.

Its figures are the top's rows of ``runs/signoff.csv``.

Release-3
---------

Release-3 ran ``make signoff`` from a clean clone of 8307fa2 (23:44 UTC),
with ``SIGNOFF_FLAGS="--release --record"``. Sign-off refuses that pair
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so the run's two sign-off steps stopped at once
while its flow went on. The ``--release`` runs of both levels were then made
in the same clone, on the files that its flow had built: the partition's on
8307fa2, the top's after a fast-forward to 7d64774, which adds only
signoff-top-6's record and a comment in the Makefile.

The clone sat beside the project's shared folder through a link made for
the run, so that the lock check compared the limits files (lock PASS at
both levels). The partition's ``--release`` run wrote to
``build/signoff/mvr_link_release``, and the folder was then renamed to
``build/signoff/mvr_link``, where the top's levels check and the hand-off
read it.

Results:

* Partition: the rebuild from synthesis gave link-route-16's views (equal
  checksums of the slow, fast and typical Liberty files) and its ECO log.
  ``signoff run --release``: **SIGNOFF PASS** (30 checks; frozen, rebuilt,
  levels and faults not applicable), record 16 of 16 figures within the
  bar. Setup +0.560 ns, hold +0.031 ns at fast, clock-pin slew 65 ps at
  typical, IR drop 0.030%.
* Top: the route stage left 3 router markers, Metal4 shorts of
  ``scan_out[35]`` to VSS at (2344.2, 2152.8 to 2156.0) um, where top-5's
  route stage left none with the stage's earlier FLOW lines equal; the ECO
  stage's two clean-up rounds rerouted the net and kept the markers, and
  the finishing ECO's routes left 0 (it resized 100 drivers and added 5
  hold buffers and 45 diodes). ``signoff run --release``: **SIGNOFF PASS**
  (31 checks; frozen, rebuilt and faults not applicable), record 20 of 20
  within the bar. Setup +0.285 ns at slow, hold +0.074 ns at fast in both
  modes, worst load 274.2 fF against 300, clock-pin slew 138 ps at
  typical, IR drop 0.074%, 52.26 mW at typical on the workload.
* Project checks of the same run: reset simulation, long reset sweep,
  scan simulation, the partition's clock check and the gate-enable timing
  pass; the top's clock check fails (P1 +0.360 ns, S3 0.822 ns, block
  0.913 ns, 7 clock pins over 150 ps at typical), flat timing fails in
  shift mode (-0.296 ns at fast on 115 endpoints, -0.030 ns at slow on 4,
  all inside the partitions at the link-to-core synchronisers).
* The stricter antenna deck on release-3's top GDS (about 10 minutes) marks the
  same 106 shapes with the same ratios as on top-5's.

Hand-off
~~~~~~~~

``make handoff HANDOFF_RUN=release-3`` in the same clone wrote every view of
both levels from release-3's final databases with its manifest. The first
attempt, at 7d64774, failed one read-back of 25: the pin tables of the
integration notes no longer matched the DEF, since they had not been written
again after an earlier floorplan change moved the pins. The tables were
written again from release-3's DEF files (``make handoff-doc``) and
committed (d0f3efb); at that commit, with a clean tree, all 25 read-backs
pass, and the timing read back from the hand-off netlist, SPEF and SDC lies
within 1.2 ps of sign-off's worst slack in every mode and corner at both
levels (tolerance 20 ps).

Release 1.0
~~~~~~~~~~~

Release 1.0 is the commit whose message begins "Release 1.0". Its flow,
constraints, RTL and checks are those of 8307fa2, from which release-3
built every file; the commits after 8307fa2 add records, documents, the
regenerated pin tables and a comment in the Makefile.

After the run, ``make link-check top-check`` (floorplan and scan checks on
each level's placed database, with their self-tests) and ``make ci-xbar``
ran in the same clone: both floorplan checks pass (partition starting
utilization 51.5%; partitions at x = 50.40, 1,050.24, 2,050.08 and
3,049.92 um; 5,235 scan registers on chains at the top) and the crossbar
bench gives 5.000 accesses per cycle.
