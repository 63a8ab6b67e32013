Design review
=============

Before design work the plan was given, with the requirements alone, to
reviewers who had no part in it. Each worked concrete cases through the plan
and reported only faults that it could show. A second review did the same
for the plan as fixed. The table keeps every fault with its failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Rows R1 to R10 come from the first review and S1 to S6 from the second, and
rows P1 to P6 are faults found while the specification was written. Rows C1
to C9 come from a review of the constraints, clock scripts and closure stages
of the first full pass to GDS (runs signoff-link-3 and signoff-top-2), read
against the requirements and the run records. Their fix and test columns
give the state at commit 630f9b7. Rows D1 to D3 come from a review of the
signed-off layouts at commit 630f9b7, before release 1.1. Rows E1 to E3 are
faults of release 1.1's partition shown by directed inputs after the
release, with their repair.

Partition bench runs are named by their plusargs (``test=NAME``) in the
partition's design file, and top bench runs likewise in the top's. The
partition runs ``test=partial_rows``, ``test=sequence_gap`` and
``test=initial_eoft`` and the runs of the top's directed bench are extra
benches of the two sign-off configurations. The reset sweep of the
top is ``make reset-sweep``, and ``RESET_SWEEP=long`` runs all of its trials.
Runs named without ``test=`` are layout runs, recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - With swaps only at output frame start, a 60 Hz source on the
       59.94 Hz raster finds its back still being written at most frame
       starts, so the next frame is dropped and the display shows k, k,
       k + 2, k + 2 for seconds at a time.
     - serious
     - A COMPLETE back swaps at once unless the window's bar holds it, and a
       frame is COMPLETE as soon as its checks pass. The loss that remains
       with two copies is given in the Frame-rate conversion section of the
       specification.
     - ``make model`` (Murphi, buffer handshake), ``test=rate`` (top)
   * - R2
     - When the crop reaches past a 1,024-wide source at span 8, the
       partial-sum lanes turn 32 times a line instead of 40, and every later
       line adds into the wrong columns with no error shown.
     - serious
     - Each lane's length is set at container start to its columns inside
       the source, and pack supplies zero for the rest.
     - ``test=r2_sources`` (partition)
   * - R3
     - A core reset alone in mid-window leaves the link side writing the
       rest of the frame, and the core side, which counts words to find
       frames, never realigns. Every later frame is shown shifted with good
       status.
     - serious
     - A frame queue carries each frame's first-word position and status,
       and after a crossing flush the link side waits for its next
       container start.
     - ``test=reset_core``, ``test=sweep_core`` (partition),
       ``test=core_reset`` (top)
   * - R4
     - With the link idle and the core-side gate closed, a link reset
       clears the write pointer while the read pointer stays, and on wake
       the core side reads about 400 stale entries.
     - serious
     - The flush handshake of the Crossings section of the interface, with
       the far side's reset in the gate's wake term.
     - ``test=reset_rx``, ``test=sweep_rx`` (partition),
       ``test=link_reset`` (top, link 2 idle with its gate closed), and
       ``make reset-sweep``, which resets each side in each cycle of every
       pointer transfer and checks each pointer that the core side takes
   * - R5
     - With no window enabled the reader's gate is closed, so enabling a
       window takes effect at a frame start on which the reader has no
       clock edge. The reader keeps an old front, which the writer then
       fills.
     - serious
     - The manager, on the ungated spine, keeps the only record of each
       front, and the reader asks for it at every window line.
     - ``test=gate_enable`` (top)
   * - R6
     - Configuration applied word by word tears a move of a window across
       output frame start, and packets from two links interleave into a
       position that neither sent.
     - serious
     - Whole packets are staged and committed in one cycle, a packet cut by
       a reset is discarded, and the later commit stands.
     - ``test=cfg_packets`` (partition), ``test=config_conflict`` (top)
   * - R7
     - If output frame start were the first active line, the frame-start
       crossing, the swap, a 7-cycle read and the FIFO pointer crossing
       would make line 0 underrun.
     - serious
     - Output frame start is the end of line 479, so swaps and line 0's
       prefetch fall in vertical blanking.
     - ``test=workload`` (top, figure ``pixel_underruns``)
   * - R8
     - Enable registers clocked from the early root would miss the skew
       target by about 3 ns and fail hold by 1.3 to 2.9 ns where they meet
       leaf registers.
     - serious
     - Enable registers sit beside their gates but are clocked at the
       common latency L, which leaves 7.6 ns on the register-to-gate path.
     - the gate-enable timing check (``make gate-enable-timing``), which
       times every clock-gate enable of both levels at the slow and the
       fast corner on the final layouts; it passes on release-11 (top:
       117 enables, worst setup +0.350 ns at slow; partition: 58 enables,
       worst setup +4.748 ns at slow)
   * - R9
     - Timing the link inputs from the mean clock arrival hides a hold
       requirement of up to the rx tree's insertion on all 152 link inputs,
       so sign-off would pass while every link captured the wrong word.
     - serious
     - Link inputs and pixel outputs are budgeted from the clock pin, and
       the hold delay cells are counted in the partition's size.
     - ``signoff run --early`` (sdc, at both levels), and sign-off's hold
       on the routed layouts of release-11 at every corner in both modes
       (partition +0.043 ns at fast; the link inputs are held by their
       delay cells, see row D3)
   * - R10
     - In the first floorplan bank 4 ended 0.08 um outside the core and the
       bands filled the core height exactly, so snapping a macro to the row
       grid pushed row B out.
     - moderate
     - The bank pitch is about 838.8 um with origins on the grid, the die
       has slack in both directions, and the spine is about 440 um or more.
     - the macro check of the floorplan stage at both levels, and
       ``make link-check`` and ``make top-check``
   * - S1
     - A link reset that falls just before a core edge clears the core-side
       FIFO pointer and frame queue while the credit counter samples them.
       A credit is spent with no word sent, and after four such events the
       link never writes again.
     - serious
     - No raw reset clears another domain's registers. The flush handshake
       of the interface clears each side synchronously.
     - ``test=reset_edge``, ``test=reset_min`` (partition)
   * - S2
     - The reader fetches a window's first words in vertical blanking, a
       newer frame then swaps in because the raster is outside the window,
       and the writer overwrites the old front while its line 0 is still
       being read.
     - serious
     - The swap is barred from the reader's first-line front request until
       its last read of that output frame has returned.
     - ``make model`` (seeded fault ``bad_display_bar``),
       ``test=swap_prefetch`` (top)
   * - S3
     - A second crop setting committed while the first awaits its
       acknowledge is either lost or stalls the decoder, and with camera 0
       unplugged the acknowledge never comes, so all configuration hangs.
     - serious
     - Commits go to a pending register per link, which is copied to the
       held register when the handshake is idle. Commits never wait.
     - ``test=crop_handshake`` (partition), ``test=crop_twice`` (top,
       camera 3 unplugged)
   * - S4
     - A packet that moves a window in mid-frame cuts the window or starves
       the raster, because reader, raster and manager would each follow
       committed settings at different times.
     - serious
     - The display settings are copied into one active set at output frame
       start, and the three units use only that set.
     - ``make model`` (seeded fault ``bad_unlatched``),
       ``test=window_move`` (top)
   * - S5
     - A bit error in the SOF of one video line means the frame never
       opens, so nothing aborts. Later lines move up by one and the window
       frame is marked COMPLETE with a wrong picture.
     - serious
     - The partition checks that SEQ_CNT is continuous from the container's
       first frame. After a gap every later frame of the container fails
       that check, so a gap before the window's last line ends the window
       frame bad.
     - ``test=errors_container`` (damaged SOFn) and ``test=errors_frame``
       (wrong SEQ_CNT) (partition), ``test=errors`` (top)
   * - S6
     - After a pixel reset alone, the reader still pushes the rest of its
       old line into the emptied pixel FIFO, and every later line is shifted
       by those words.
     - serious
     - The pixel FIFO is flushed, the reader discards its line and its reads
       in flight, the first entry of line 0 is flagged, and the raster
       discards unflagged entries in vertical blanking.
     - ``test=pix_reset`` (top)
   * - P1
     - A writing side whose Gray pointer is cleared at the start of its reset
       changes several bits at once while the reading side still samples it.
       Before it sees the acknowledge, the core side can read stale entries
       and a stale frame status.
     - serious
     - The writing side's reset sets a reset flag at once and blocks every
       write. Its pointers, ready toggle and acknowledge have no reset, show
       an entry a cycle after it is written, and are cleared only while the
       reading side's request stands. The reading side stops using them in
       the cycle it sees the flag. The reset's minimum length is derived
       in the Minimum reset length section of the specification.
     - fixed. ``test=reset_rx``, ``test=sweep_rx``, ``test=reset_edge`` and
       ``test=reset_min`` (partition) and ``test=link_reset``,
       ``test=core_reset``, ``test=pix_reset`` and ``test=resets_together``
       (top) reset a writing side in mid-traffic and pass. They also pass
       on the RTL before the fix, because their checks accept any outcome
       for a window or output frame that a reset cuts, and an RTL
       synchroniser passes every bit of a link pointer in the same cycle.
       ``make reset-sweep`` covers the fault itself. Its monitors check
       that each pointer and toggle that a running reading side takes was
       held by the writing side in the last three reading edges, and that
       each pointer steps forward, with the RTL's synchroniser and with a
       model that takes a bit changing within 1 ns of an edge one edge
       late at random. The sweep passes on the RTL, and its self-test
       fails on a copy whose link pointers the link reset clears again.
   * - P2
     - If a regional gate's enable reset to closed, a partition's core side
       would get no clock after a core reset. Its reset would never release,
       it would never request its flush, and the link would never write
       again.
     - serious
     - Enable registers reset to open, and the 16-cycle hold runs from the
       release of ``core_rst_n``.
     - ``test=core_reset`` (top)
   * - P3
     - After a core reset the committed CROP n returns to its reset value
       while the link keeps its old crop, so the window shows a crop that
       no register holds.
     - moderate
     - The top raises ``crop_req`` with its held settings after every core
       reset, as after every link reset.
     - ``test=crop_core_reset`` (top directed bench): links 1 and 2 take a
       crop at x0 = 64 and at span 8, a core reset follows, and their next
       containers must be shown uncropped. The run fails on a copy of the
       RTL whose crop channel sends nothing after a core reset.
   * - P4
     - Output frame start reaches the core side as a toggle, and a reset of
       either side can move the toggle. Taken as a frame start in mid-frame,
       it would restart the reader and push a second flagged entry, which
       shifts the rest of the output frame.
     - moderate
     - The raster's toggle has no reset, so a pixel reset never flips it,
       and it is cleared from the second pixel clock of every flush. A
       change is taken one cycle late and only while the pixel FIFO's flush
       is idle, which covers a flip at the edge where a pixel reset asserts
       and the one change that the core-side synchroniser can show after a
       core reset.
     - ``test=pix_reset`` and ``test=resets_together`` (top), which do
       not choose the toggle's value, and ``make reset-sweep``, which
       resets each side in each cycle of the toggle's crossing, flip by
       flip, and fails if the core side takes an output frame start that
       the raster did not give. The four-state reset simulation (``make
       reset-sim``) shows the toggle known after reset.
   * - P5
     - A window at line 0 is barred from output frame start, 45 lines
       before it is shown. With the 60 Hz source of the worked example its
       half-rate stretch lasts 3.6 s at 1x and 7.4 s at 2x of every 16.8 s.
     - moderate
     - None. A third copy would need 960 more rows in every bank, and the
       banks have 128 spare. The loss is stated in the specification.
     - ``test=frame_start_bar`` (top directed bench): a frame that
       completes in the blanking after output frame start is shown one
       output frame later in windows at line 0 (1x and 2x) and at once in
       a window at line 300, and a frame that completes at line 440 is
       taken at once in all three.
   * - P6
     - The core side copies the active set a few core cycles after the
       raster's output frame start, through its synchroniser. A packet
       that commits between the two is in that copy, so it takes effect
       one output frame earlier than a literal reading of output frame
       start at the pixel port gives, and one that commits at the copy's
       edge goes into the next copy.
     - minor
     - None in the design. The interface gives that interval as the
       tolerance of the active-set copy.
     - the commit trials of ``make reset-sweep``, which time packets to
       commit within a few core cycles of the output frame start that
       ends a pixel flush. In the long sweep (six start states, 96 commit
       trials, 4,272 copies) the copy came at most four core cycles after
       the raster's output frame start, with the RTL's synchroniser and
       with the late-capture model, 23 packets committed between the two
       and were in the copy, and 10 committed at the copy's edge and went
       into the next one.
   * - C1
     - The partition takes no repair after global routing. Every
       incremental global route near the lower FIFO SRAM (a shift hold
       stage, ECO rounds, repair margins) left the detailed router with 175
       to 610 violations, so the final files come straight from the routed
       database, and a setup path of -3.93 ns runs through a net taken
       round the SRAM at 8.8 ns slew. The SRAMs stand on the west core
       edge, so the channel between them opens to the east only.
     - serious
     - Fixed in commit 4381f57 (run record link-route-stuck). The markers
       of a stuck ECO lay over the lower SRAM, on nets to the upper SRAM
       that each incremental route took across it. Both SRAM pin edges now
       face one band of logic, each SRAM carries a Metal2 to Metal4 routing
       obstruction stored in the database, and repair is back at global
       route, before detailed routing (shift hold) and in a scripted ECO.
     - route-13 and route-14, each of whose detailed routes ended at 0
       violations, and signoff-link-6 on route-14 (SIGNOFF PASS, setup
       +2.446 ns at slow). Link-final-s15 ended its detailed route and its
       ECO at 0 violations, and release-11's partition is SIGNOFF PASS with
       the same figures (setup +0.262 ns at slow).
   * - C2
     - The top's global-route stage clears every do-not-touch flag, so the
       ECO reroutes the core_clk trunk nets and leaves 23 of them open.
       Routing, LVS, parasitics, the clock check, flat timing and idle
       power then fail or stop on those nets.
     - serious
     - Fixed in commit 680be2a. Global routing no longer clears the
       do-not-touch flags, and the incremental repairs leave the trunk nets
       out. The opens that remained (35 on top-3b, 21 on top-4) came from
       the ECO's detailed routes, which rerouted parts of the trunk nets on
       the routed database and dropped segments at the ends of what they
       rerouted. The ECO now takes the trunk's wires off before each of its
       routes, and the router routes them afresh. The finishing and closing
       ECOs added since (8307fa2, 26fa34e) route through the same procedure
       (``route_eco`` in ``flow/common/incremental.tcl``).
     - top-5, whose extraction has every net whole, and its sign-off run
       signoff-top-5, whose routing, LVS and parasitics checks pass. On
       release-11 these checks pass again, and so do the clock check, flat
       timing and idle power on its extraction.
   * - C3
     - Tap padding times the trunks at the kit's clock wire resistance,
       while they are routed double-width on Metal5 and TopMetal1. Far taps
       come out about 0.1 ns early per segment, and taps P0 and P3, on
       nets that are not open, 0.23 ns early.
     - moderate
     - Fixed in commits dbb4f8b, ff1d38d and f80b9b5. The padding times
       the trunk at 1.27 ohm and 0.140 fF per um and the other long clock
       nets at 0.90 ohm and 0.173 fF per um, as release-3's slow extraction
       gave them (rc-calibration-release-3), and the runs over bank row A
       on TopMetal1 at that layer's figures from the kit's LEF. The
       trunk's rule stands on Metal5 only (e30e313). Each partition leg
       ends on a buffer in the rows above its core_clk pin and reaches the
       pin over the bank in the clock layers, where on top-8 the legs of P0
       and P3 had run down the bank gaps on Metal2.
       Each tap is padded to its plan less 0.18 ns, the mean offset by
       which top-12's extraction read the taps later than the stage's
       estimate (trunk-probe-1). That offset rests on one run's
       extraction, and no stage pads the taps again on the extracted
       wires.
     - clock-top-13, with every tap within -0.141 to +0.064 ns of plan
       (top-12 had +0.108 to +0.305 ns), and release-11, with all 16 taps
       within -0.138 to +0.051 ns
   * - C4
     - Taps are planned from each region's mean, and balancing only delays
       early leaves. The sinks outside the partitions spanned 0.73 ns with
       every tap within 0.09 ns of its plan, so a tap 0.08 ns late breaks
       the 0.8 ns block skew limit.
     - serious
     - Fixed in commit 77c5e19, with dbb4f8b. The clock tree stage plans
       each tap at the common latency less the middle of the insertion
       span below it, taken from the balanced tree of a region or from the
       timing view of a partition. It balances each region into a 0.35 ns
       window from its latest sink, so no sink is made earlier and the
       window bounds the region's span. On release-3 region S3 still
       spanned 0.822 ns, because the slew repair had moved a balancing
       delay cell's buffer away from the cell (s3-path-release-3). The
       repair now moves the two together (dbb4f8b).
     - checks-8 on top-8, the first full build whose regions and block
       passed (region S3 0.424 ns, block 0.582 ns), and release-11, with
       regions of 0.123 to 0.437 ns and a block skew of 0.628 ns
   * - C5
     - The partition's abstract carries no antenna data and no diode
       stands at the partition edge, so the top's antenna check sees no
       gate on the 28 core-side inputs of each partition, some of them
       driven 690 um across bank row A.
     - serious
     - Partly fixed in commit 4381f57. Global routing places a diode
       beside each partition input pin and, at the top, beside each gate
       that a partition output drives. The abstract still carries no
       antenna values, so the top's antenna check still does not see the
       partition inputs, and the edge diodes stand in for it. The stricter
       antenna deck has been run on the top's GDS since top-5. It read a
       gate over 220 inside a partition on top-5 to top-12 (904.9 at
       ``u_link2``'s ``cfg_take`` input buffer on top-5, 879.2 inside
       ``u_link1`` on top-12) and none from top-13 on, and the records
       give no cause for that change.
     - route-13 for the partition's diodes. Strict-antenna-release-11 finds
       no gate over 220 on the top's GDS and none over 200 inside a bank.
       One gate stands at 200.5, inside ``u_link2`` at a parser ``nor2``
       (traced by position), and why the deck finds it in that partition
       alone was not found.
   * - C6
     - No stage aims at the 150 ps clock-pin slew limit, which applies at
       the typical corner. The flow loads the slow and fast libraries only
       and sets no clock-path transition, and on the final layouts 27
       clock pins are over the limit, at up to 251 ps in the partition and
       337 ps at the top.
     - moderate
     - Fixed at the top in commit 77c5e19 and after. The top's trees take
       a slow-corner clock-path transition target of the typical limit
       over 0.65 (``flow/common/clock_slew.tcl``), and the tree stage
       buffers the clock pins whose typical slew, estimated from the slow
       corner's, is over 150 ps. Later commits give each partition's
       rx_clk pin a buffer beside its multiplexer (dbb4f8b), end each
       core_clk trunk leg on a buffer 12 um from the partition's pin
       (ff1d38d), buffer the local clock gates' pins over the limit ahead
       of balancing (f80b9b5), and buffer each group of pins that the
       extracted wires leave over 140 ps in the closing ECO (0ea16fe). The
       flow still times the slow and fast corners only. The partition's
       tree takes no target, and its worst pin was 64 ps on route-14
       (signoff-link-6) and is 66 ps on link-final-s15. The project's
       clock check reads the typical corner on the nominal extraction
       (77c5e19).
     - release-11, where sign-off's clocks check passes at 66 ps in the
       partition and 101 ps at the top and the project's clock check
       passes on every clock pin at the typical corner in both modes. The
       last top to miss was top-13, on one clock gate's pin at 192 ps
       (clock-top-13).
   * - C7
     - Setup is last repaired at global route, and the flow extracts
       nominal RC, about 11% below sign-off's slow corner, so top-1 reads
       +0.236 ns in the flow and -0.586 ns at sign-off.
     - serious
     - Fixed in commits 4381f57 and adca5b5. The ECO, the views and the
       final reports read parasitics per corner, the nominal extraction
       with its capacitance unit scaled by 1.12 and 0.88 as in sign-off's
       corner files, so the flow's slow file equals sign-off's below its
       header (route-13). Setup is repaired at global route with a 0.1 ns
       margin and again in the ECO, and at the top once more in the
       closing ECO, with a 0.10 ns margin on the finishing ECO's extracted
       wires (26fa34e).
     - release-11, with setup met in both modes at every corner at both
       levels (partition +0.262 ns, top +0.148 ns at slow). On top-17 the
       flow's extraction and sign-off read the same +0.168 ns
       (signoff-top-18).
   * - C8
     - The top's floorplan read a partition LEF older than the final one,
       so sign-off's macros check fails and two TopMetal1 routes short the
       partitions' straps.
     - serious
     - Fixed in commit 4381f57. The top's floorplan depends on a digest of
       the partition's LEF and timing views (``link_views.sha256`` in
       ``flow/flow.mk``), so a change of their content builds the top
       again, while a partition run that gives the same views leaves the
       top as it is.
     - signoff-top-5, release-3 and release-11, where the macros check
       passes and routing and LVS find no short at the partitions
   * - C9
     - Clock balancing inserts delay cells after scan stitching. This left
       lockup latch scan_lockup_40_3 no longer opened by the low phase of
       the clock of the flop before it, which the shift simulation, having
       no delays, cannot show.
     - serious
     - Fixed in commit 77c5e19. The top's clock tree stage moves each
       lockup latch beside the register that launches into it, so that the
       tree builder puts both on one leaf, and checks each latch against
       the built tree after balancing. A latch left on another leaf joins
       the register's leaf, and the stage fails if that leaf is full. The
       scan wire from each latch to the next register gets a buffer every
       600 um. ``make scan-sim`` shifts every chain of both levels at zero
       delay and again with the routed layouts' delays at the fast and the
       slow corner, written from each layout's own extraction of that
       corner (``scripts/scan_sdf.tcl`` and ``scripts/scan_sdf.py``;
       77c5e19, f645760). Icarus, which runs these simulations, ignores
       setup, hold and width checks and the constraints' derates, so they
       show a fault only where the delays let a wrong bit through.
     - the chain trace and the shift simulations with routed delays of
       ``make scan-sim``, which pass on release-11 (at the top first on
       checks-5). On top-11 the delay simulations caught the ``u_config``
       hold miss on chain 38 (checks-9).
   * - D1
     - On the top's worst setup path (``core_clk``, slow corner, +0.148 ns)
       a select net passes a chain of nine fanout buffers (``place7198``,
       an ``sg13g2_buf_2``, then ``place7197`` to ``place7190``, each an
       ``sg13g2_buf_1``), with a fanout of 6 to 8 at each, which take
       3.88 ns of the path (3.41 ns in the eight ``buf_1``). Placement's
       fanout repair builds such linear chains of the smallest buffer. The
       core reset is distributed the same way, with a ``buf_1`` stage
       driving 210.7 fF at 1.33 ns of slew and a ``mux2_1`` driving
       173.8 fF at 1.10 ns.
     - moderate
     - None in release 1.1; no change is made in this release.
     - release-11 (``make signoff`` at 630f9b7)
   * - D2
     - The core_clk port net, from the pin to the root multiplexer, has no
       buffer. It carries 210 fF at 0.345 ns of slew at the slow corner,
       and top-12's records put 0.124 ns of the taps' common offset on it
       (trunk-probe-1).
     - minor
     - None in release 1.1; no change is made in this release.
     - release-11 (``make signoff`` at 630f9b7)
   * - D3
     - The partition contains 626 ``sg13g2_dlygate4sd3_1`` hold cells, and
       link input ``rx_data[1]`` passes six of them (4.4 ns at the slow
       corner) on its way to its port register. The link inputs are timed
       from the rx_clk pin with a minimum input delay of 0 ns (-0.4 ns in
       the constraints, for the top's scan multiplexer on the clock),
       while the port registers capture at the full rx_clk insertion, and
       the hold repair makes up that insertion in delay cells.
     - minor
     - None in release 1.1; no change is made in this release.
     - release-11 (``make signoff`` at 630f9b7)
   * - E1
     - Power-up with ``rx_clk`` stopped, ``core_rst_n`` released and
       ``rx_rst_n`` released later (or before the clock starts): the flush
       acknowledge has no reset and powers up at random, so the core side
       can take a random high as the answer to its request and read link
       pointers, frame queue pointers and a ready toggle that no flush has
       cleared. Random write beats, window frames that no container started
       and packets with ``cfg_good`` high follow once the clock starts.
     - serious
     - The core side resets to a wait state and raises its request only
       once its synchroniser of the acknowledge, which resets high, shows
       it low. The link side's acknowledge follows the request from the
       second edge after the link reset's release, so one that powered up
       high falls there. The pixel FIFO keeps its request from reset,
       because ``core_clk`` and ``pix_clk`` both run during the power-up
       reset (Minimum reset length section of the specification).
     - the partition's power-up bench and the top's power-up run in the
       reset sweep (inputs A and B from random start states), ``make
       reset-sim``
   * - E2
     - A SOFn3 frame that never opens (its SOF replaced by an ordered set
       outside the profile) is followed by a frame whose SEQ_CNT is one
       ahead. The parser packed that frame into the missing frame's lines,
       so 20 words of source line 120 were written as window line 119
       before the bad last beat.
     - moderate
     - A video frame whose SEQ_CNT is not the expected one writes none of
       its words.
     - ``test=sequence_gap`` (partition, extra run), ``test=errors_frame``
       and ``test=errors_container`` with their bounds tightened
   * - E3
     - A good SOFi3 frame that ends with EOFt and carries no video frames
       never started its container, so its packet was dropped, a standing
       crop request was not taken and no window frame was sent.
     - moderate
     - A good SOFi3 frame starts its container whichever EOF ends it, and
       one ended by EOFt truncates the container in the next cycle.
     - ``test=initial_eoft`` (partition, extra run)
