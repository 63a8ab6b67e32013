Buffer manager
==============

The buffer manager decides, for each source, which of its two frame-store
buffers the reader shows and which one the source's writer fills. It sits on
the ungated ``core_clk`` spine and keeps the only record of each front. The
reader asks it for the front at every window line and keeps no copy across
its clock gate. The four sources follow the rules below independently, so
this section describes one source.

Buffers and registers
---------------------

Each buffer is in one of four states.

========== ================================================================
State      Meaning
========== ================================================================
FREE       holds nothing that can be shown, and the writer may take it
WRITING    the writer fills it with the current window frame
COMPLETE   holds a whole good window frame that waits to be shown
SHOWN      holds the frame that the reader shows (the front)
========== ================================================================

The manager keeps these registers per source.

================= ===== ===== ==============================================================
Register          Width Reset Meaning
================= ===== ===== ==============================================================
``state[b]``      2 x 2 FREE  state of buffer b
``front``         1     1     buffer owned by the reader (the other one is the back)
``front_valid``   1     0     the front holds a frame (while low, the window shows background)
``bar``           1     0     no swap may happen
``drop``          1     0     the current source frame is being dropped
================= ===== ===== ==============================================================

The back is always the buffer that is not ``front``, and the writer owns it.
After ``core_rst_n`` the back is buffer 0 and both buffers are FREE.

Writer beats
------------

The manager takes each write beat of the source in the cycle in which the
crossbar grants it. The beats are those of the partition's ``wr_`` port.

============================= ================= ================================================
Beat                          Condition         Result
============================= ================= ================================================
first (``wr_first``)          back FREE         back becomes WRITING and takes the frame's beats
first                         back COMPLETE     ``drop`` is set and no beat of the frame is written
last, good (index 2399)       not dropped       back becomes COMPLETE, then swaps unless barred
last, bad (``wr_good`` low)   not dropped       back becomes FREE, and the beat is not written
last                          dropped           ``drop`` is cleared
first and last at once        any               no state changes
============================= ================= ================================================

A frame start can find the back COMPLETE only while the swap is barred. It
never finds the back WRITING or SHOWN, because beats come in whole frames and
a swap frees the old front.

Swap and bar
------------

A swap makes the COMPLETE back the front (SHOWN, ``front_valid`` high) and
makes the old front FREE, so it becomes the new back. The swap happens in
every cycle in which the back is COMPLETE and the swap is not barred. The
swap is barred in a cycle when ``bar`` was set in the cycle before and is not
released in this cycle.

``bar`` is set in the cycle in which the reader asks for the window's front
for its first displayed line of an output frame. It is set even when no front
is valid, so a window without a frame shows background for the whole output
frame. It is released in the cycle in which the reader ends that output frame
for the window, which is the later of these two cycles:

* the end of the window's last displayed line;
* the return of the last read of that line.

A flush of the reader (``pix_rst_n``, or any flush of the pixel FIFO) also
ends the output frame and releases the bar in that cycle.

This release differs from a release at the last read's return, which the
model disproved (see Counterexamples). A window that has no valid front makes
no reads, and a flush discards the reads in flight, so in both cases that
return never comes.

Reader requests
---------------

At output frame start the display settings are copied into the active set,
so the window's displayed lines are fixed for the whole output frame. A
window whose enable is off in the active set makes no request and sets no
bar in that output frame, and a COMPLETE back then swaps at once.

At the start of each displayed line the reader asks for the front and gets
``front`` and ``front_valid``. At 2x zoom each window line is shown on two
raster lines, and the reader may ask once per window line or once per raster
line. Every request of one output frame gets the answer of the first, because
the bar holds the front from the first request to the release. While
``front_valid`` is low the reader makes no reads and shows background.

After a flush the reader must not start the next output frame until every
read that it discarded has left the read pipeline (7 cycles). The raster
holds at line 480 until the flush handshake ends, which takes longer because
it passes two-stage synchronisers in both directions.

Events in one core cycle
------------------------

The manager evaluates one cycle in this order, and the outcome must be as if
it did, even where the RTL registers a step:

1. the reader's end of output frame, which releases the bar;
2. the writer's last beat, which makes the back COMPLETE or FREE;
3. the swap, if the back is COMPLETE and the swap is not barred;
4. the writer's first beat, which takes the back as it stands after the swap;
5. the front request, which is answered with the front after the swap and
   then, on a first line, sets the bar.

=========================================== ===================================================
Events in one cycle                         Outcome
=========================================== ===================================================
frame end good and first-line request       the frame swaps and is the answer, then the bar is set
frame end good and a later line's request   no swap, and the answer is the current front
frame start and a swap by the bar release   the frame takes the old front, now FREE, with no drop
bar release and frame end good              the frame swaps in that cycle
bar release and frame end bad               the back becomes FREE and nothing swaps
frame start and first-line request          the frame takes the back, which is FREE
=========================================== ===================================================

A reader that uses the answer only from the next cycle, or a writer queue
that holds a first beat one cycle after a swap, keeps these outcomes.

Frame loss with two copies
--------------------------

A frame that completes while the swap is barred waits in the back. Source
frame k + 1 is dropped exactly when the last beat of a good frame k and the
first beat of frame k + 1 both fall inside one barred interval, after the
cycle of the first-line request and before the cycle of the release. You can
compute the loss from two lengths:

* the bar length B, from the first-line request to the release, at most
  (n + a) lines of 31.778 us, where n is the number of displayed lines of the
  window (120 at 1x, 240 at 2x, fewer where the window passes line 479) and a
  is the number of lines by which the reader asks before the first displayed
  line;
* the source gap G, from the last beat of one window frame to the first beat
  of the next.

If G is at least B, no frame is ever dropped. If G is less than B, frames are
dropped while the gap's phase against the raster lies inside the bar
interval. During such a stretch every second source frame is dropped,
because the release frees the back for the next one, so a 60 Hz source is
shown as k, k, k + 2, k + 2. The gap moves against the raster by
\|Ts - m·To\| per source frame, where Ts is the source period, To is
16.683 ms and m is Ts / To rounded, so a stretch lasts about
(B - G) / \|Ts - m·To\| source frames.

For example, with a = 1 a window at 1x has B = 3.85 ms and at 2x
B = 7.66 ms. A 60 Hz source whose window frame takes 90% of its period has
G = 1.67 ms, and its gap moves by 0.0166 ms per frame, so it runs at half
rate for about 2.2 s (1x) or 6.0 s (2x) in every 16.8 s. These figures are
estimates that rest on the assumed G and a. A frame that completes inside
the bar interval is shown at the next output frame, so it is never lost.

Model check
-----------

The handshake is checked in Murphi with rumur, cycle by cycle, before its RTL
is written. ``make model`` runs ``model/murphi/run_model.sh``, which
generates the verifier, compiles it with ``cc -O2 -mcx16 -pthread`` in
``build/murphi`` and runs it on 4 threads. The script fails if rumur is
missing, if a step fails, if the verifier reports any error (a failed
assertion, invariant, liveness property or cover, or a deadlock), or if a run
takes more than 300 s. ``run_model.sh --selftest`` runs every seeded fault
(a patch ``faults/bad_*.patch`` applied to a copy of the model) on one thread and fails unless each one reports its listed
error.

The model has one source, its two buffers and one window. In each cycle one
writer beat (none, first, middle, last good, last bad, or first and last of a
failed frame) meets one reader step (none, output frame start with 0, 1 or 2
displayed lines, front request, read request, line end, read return, or
flush). Every pair that the two sides allow is a rule, so the window's lines
take every phase against the source frames. A window frame has 2 words, and
a second run enlarges it to 4 words and 4 lines. Idle fields are undefined,
and the words of a FREE buffer are undefined, so a read of one is an error.

==================== ==========================================================================
Check                What fails it
==================== ==========================================================================
ownership            the writer writes a buffer that is not WRITING, the front, or one the
                     reader holds (reads in flight or still to come); the reader reads a
                     buffer that is not the SHOWN front or that the writer owns
data                 a frame that did not end good is swapped in or read; a word read is
                     undefined or belongs to another source frame (frame tag modulo 4)
order                the first line's answer is not the buffer of the newest good frame, or is a
                     frame older than one shown before (a relative order flag per buffer)
same front           a later line's answer differs from the first line's
loss                 a frame is dropped while the swap is not barred
deadlock             a state with no move (stuttering detection); from every state the
                     writer can take a frame, a COMPLETE back can swap, the bar can clear
                     and the reader can end its output frame (liveness)
==================== ==========================================================================

Covers confirm that the runs reach a dropped frame, a swap at the release,
and each pair of the table of events in one cycle.

======================== ========= ============= ======= ========
Run                      States    Rules fired   Time    Result
======================== ========= ============= ======= ========
2 words, up to 2 lines   7,512     68,856        < 1 s   pass
4 words, up to 4 lines   79,024    762,416       3 s     pass
======================== ========= ============= ======= ========

The model leaves out the other three sources, the crossbar, bank conflicts,
the writer queues and credits, addresses and pixel values, raster timing
(any interleaving stands in for it, so no gap or bar length is assumed), and
the core and link resets (the start state is the core reset, and a link
reset is a bad last beat). It does not combine two reader steps in one cycle,
because the two reader steps that reach the manager, a request and the end of
an output frame, never fall in one cycle. It checks that the newest frame is
shown, not the loss rate, which the rule above gives.

Rumur's verifier exits with status 0 when it finds errors but fewer than its
error limit, so the script judges every run by the verifier's summary.

Counterexamples and bench cases
-------------------------------

The first row is the fault of a bar released at the last read's return,
which the release above replaces. The other rows are readings of the swap,
bar and request rules that the model disproves, and the rules above settle
each of them. Each seeded fault keeps its counterexample in the self-test,
and each becomes a case of the manager's unit bench or the top bench.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Seeded fault
     - Trace and effect
     - Rule
     - Bench case
   * - ``bad_clear_on_return``
     - The window is enabled before any frame is complete. Its first-line
       request finds no front and sets the bar, and the line ends with no
       read. No read ever returns, so the bar stays set, the first frame
       waits COMPLETE and every later frame is dropped. A flush with reads in
       flight does the same.
     - Release at the reader's end of output frame or at a flush.
     - Enable a window before its link sends a frame. Then assert
       ``pix_rst_n`` in mid-window with reads in flight. Both times the
       next good frame must be shown.
   * - ``bad_display_bar``
     - The bar follows the displayed lines. The reader asks for line 0 in
       vertical blanking and gets buffer 0, a frame ends in buffer 1 and
       swaps, and the next frame starts writing buffer 0 while the reader
       still reads it.
     - Bar set at the first-line request.
     - Window at line 0, with a frame ending between the line-0 request and
       line 0. No line of the output frame may mix two frames.
   * - ``bad_answer_first``
     - A frame ends in the cycle of the first-line request, and the answer is
       taken before the swap. The reader gets the old front, which the swap
       frees for the writer.
     - The answer follows the swap of its cycle.
     - Unit bench: last good beat in the cycle of the first-line request.
       The answer must be the new frame.
   * - ``bad_registered_swap``
     - A frame ends in the cycle of the bar release, and the swap is decided
       from the state before the cycle. The frame waits COMPLETE with the bar
       clear, the next output frame shows no frame or an older one, and the
       next frame start is dropped.
     - Swap on the state after the cycle's last beat and release.
     - Unit bench: last good beat in the release cycle. The frame must be
       the front at the next first-line request.
   * - ``bad_start_first``
     - A frame starts in the cycle of the release while the back is
       COMPLETE, and the start is decided before the swap. The frame is
       dropped although the swap frees a buffer in that cycle.
     - The first beat takes the back after the swap.
     - Unit bench: first beat in the release cycle with the back COMPLETE.
       The frame must be written and shown later.
   * - ``bad_end_shown``
     - A frame that ends bad is kept as COMPLETE and swapped in.
     - A bad end makes the back FREE.
     - Top bench: a CRC error in an FC frame that carries window lines. The
       window keeps its previous frame.
   * - ``bad_unlatched``
     - The manager judges the last displayed line from the committed
       settings, which a packet changes in mid-frame. The bar is released
       after line 0, a frame swaps, and line 1 gets the other buffer.
     - Manager and reader use only the active set.
     - Top bench: a packet that moves the window commits in mid-window. The
       output frame shows one source frame, and the move takes effect at the
       next output frame start.
