Specification
=============

dolerite-mvr receives four ARINC 818 camera links, crops and box-averages
each picture to a 160 x 120 window, keeps two copies of every window in a
banked frame store, and scans a 640 x 480, 60 Hz mosaic out on the display
clock. It is built in IHP SG13G2 with an 87.5 MHz core clock as one top
level, ``mvr_top``, that holds four placements of one hardened partition,
``mvr_link``.

What is seen at the ports and registers is given in the
`Interface <interface.html>`_ page, and the swap rules of the frame store in
the `Buffer manager <buffer_manager.html>`_ page. This page gives the design
behind them, its clocks, resets, floorplan, power, budgets and scan.

========== ============ ============================== ==================================================
Level      Module       Instances                      Contents
========== ============ ============================== ==================================================
partition  ``mvr_link`` ``u_link0`` to ``u_link3``     one link: framing, CRC, ADVB parse, crop and
                                                       span, partial sums, packing, the two-port SRAM
                                                       FIFO and its core-side writer
top        ``mvr_top``  one                            four partitions, writer queues, crossbar, ten
                                                       banks, buffer manager, reader, raster,
                                                       configuration, clock roots and regional gates
========== ============ ============================== ==================================================

The partition is instantiated four times with no parameter override, so it
carries no link number. The top adds the source number where it is needed
(frame-store rows and bank offset, configuration target). Instance
``u_linkN`` serves link N.


Data flow
---------

Each camera's words arrive on its link clock ``rx_clk_N`` at one 32-bit word
per cycle. The link cannot be stalled, so no stage of the partition stalls.
The partition reduces the picture to window words of eight pixels and carries
them to the core clock through a two-port SRAM FIFO. On the core side each
partition sends its window words as write beats to a queue in the top. The
crossbar grants the queues access to the ten banks, the buffer manager tells
each writer which buffer to fill and the reader which buffer to show, and the
reader fetches the mosaic into the pixel FIFO, from which the raster shows it
on ``pix_clk``.

Link partition
~~~~~~~~~~~~~~

The stages below run on ``rx_clk`` unless noted.

===== ============== ==========================================================================
Stage Unit           Work
===== ============== ==========================================================================
1     input          port registers for ``rx_data`` and ``rx_ctrl``
2     framing        ordered-set decode (SOFi3, SOFn3, EOFn, EOFt, idle), frame state, CRC-32
                     at one word per cycle, payload length check, abort on a code error, a
                     stray K flag or loss of sync
3     ADVB parse     SEQ_CNT continuity from the container's first frame, container header,
                     ancillary object and its configuration packet, line and pixel position
                     of every video word
4     crop and span  crop window of 160·S by 120·S source pixels at (x0, y0), horizontal sum
                     of S pixels (S = 1, 2, 4 or 8), with a carry for groups split across words
5     partial sums   one window line of vertical sums in flops, as four lanes of 40 entries
                     (column modulo 4), each a rotating register that shifts when its next
                     column completes and is clock gated by lane
6     pack           rounded average (shift by 2·log2 S), eight pixels to one 64-bit word,
                     2,400 words for every started window frame
7     FIFO           two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` as one 256 x 64 FIFO, written on
                     ``rx_clk`` and read on ``core_clk``, with Gray pointers, and beside it a
                     4-entry frame queue in flops with each window frame's first-word position
                     and final status
8     core side      read-ahead register after the SRAM, write beats with word index, first
                     and last markers and status, credit counter (``core_clk``)
===== ============== ==========================================================================

The partial-sum registers are ``8 + 2·log2(SPAN_MAX)`` bits wide, 14 bits at
the planned ``SPAN_MAX`` of 8. At container start each lane's length is set
to the number of its columns that lie inside the source line, so each lane
turns exactly once per line even where the crop reaches past the source. The
pack stage supplies zero for columns and lines that the source does not
have, and after the source's last line it sends the missing lines at one word
per cycle.

A window frame is good only if every FC frame that carries one of its lines
passed its checks and no such frame is missing. Stage 3 catches a missing
frame from a gap in SEQ_CNT, because a frame whose SOF is damaged never opens
and so is never checked. The frame queue carries the status with the frame's
last word, so a frame boundary never rests on a word count alone.

Configuration packets are checked with their SOFi3 frame and are offered on
``cfg_`` only after that frame's CRC has passed. The configuration buffer
holds one packet.

Writer queues, crossbar and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each writer has a 4-entry queue in the spine where its bus arrives. The four
credits of the partition match the four entries, and the round trip from
queue to partition and back takes less than four cycles, so credits never
hold back a partition whose queue the crossbar drains every cycle.

The banks are ten ``RM_IHPSG13_1P_2048x64_c2_bm_bist``. Word (source s,
buffer b, line i, column c) lies in bank (c + 3·s) mod 10 at row
240·(2·s + b) + 2·i + c div 10. One window line of 20 words fills two rows
across all ten banks, consecutive words of a line fall on consecutive banks,
and the four sources are staggered by three banks. Rows 1,920 to 2,047 are
unused.

Per bank, the reader's request wins, then the writers in round-robin order.
Arbitration and the grant back to the queue complete in the cycle in which
the requests are presented, and the winner is captured in the bank's input
register. Four writes and one read complete in one cycle when they address
five different banks.

Buffer manager
~~~~~~~~~~~~~~

The manager keeps two buffers per source, the front for the reader and the
back for the writer, and the only record of each front. It sits on the
ungated spine. Its states, its swap bar and its model check are given in the
`Buffer manager <buffer_manager.html>`_ page. The bar holds a window's front
from the reader's first-line request of an output frame to the end of that
output frame for the window, so no output frame mixes two source frames.

Reader and raster
~~~~~~~~~~~~~~~~~

At output frame start BACK and every WIN n are copied into the active set,
which sits on the ungated spine like the manager, and the manager, reader and
raster use only that set for the whole output frame. The reader composes each active line as 80 entries of
eight pixels, already zoomed and with the background filled in, and writes
them into an 8-entry pixel FIFO (written on ``core_clk``, read on
``pix_clk``). The first entry of line 0 carries the frame-start flag. Window
x positions are on 8-pixel columns and y on any line, zoom is 1x or 2x, and
the lowest window number is on top. When no window is enabled in the active
set, the reader sends nothing and the raster shows the background level by
itself. The raster takes the background level and that blank flag from the
active set through a toggle of its own, which changes at each copy. The
raster takes a copy only while the pixel FIFO runs. The decoder clears the
toggle while the raster requests a flush, and the raster follows it then
without taking a copy, so the first copy after a flush comes with the output
frame start that ends the flush.

The raster runs 800 x 525 timing with 640 x 480 active and registered
outputs. Output frame start is the end of line 479, so the swap decisions and
line 0's prefetch fall in vertical blanking. The raster passes output frame
start to the core side as a toggle through a two-stage synchroniser on the
ungated ``core_clk``. The toggle has no reset, so a pixel reset never flips
it, and the raster holds it at 0 from the second ``pix_clk`` edge of every
flush. A change is taken one cycle late and only while the pixel FIFO's
flush is idle, so neither a flip at the edge where a pixel reset asserts,
nor the clear, nor the one change that the core-side synchroniser can show
after a core reset is taken for a frame start. The start copies the active set
and stays pending on the ungated spine until the reader takes it. A reader
that still runs a frame then gives it up, waits until its discarded reads
have left the read pipeline, and starts the new frame.

A bank read reaches the pixel FIFO in 7 core cycles at most when nothing
contends with it.

===== ==========================================================================
Cycle Stage
===== ==========================================================================
0     reader request register (bank, row)
1     arbitration, bank input register
2     SRAM samples the address
3     capture register at DOUT
4     pair select register between the two banks of a pair
5     spine collection register at the reader
6     pixel FIFO write
===== ==========================================================================

Configuration
~~~~~~~~~~~~~

A decoder takes one whole packet from one link before it serves the next,
with round robin between links. It stages the packet's words and commits
them all in one cycle after the last word. A packet cut short by a flush or a
reset is discarded. Where two links write one register, the packet committed
later stands.

Each link has two crop registers in the top. The commit always writes the
pending register, and never waits. Whenever the link's crop handshake is idle
and a newer committed value waits in the pending register, the top copies it
to the held register, which drives ``crop_x0``, ``crop_y0`` and ``crop_span``, and
raises ``crop_req``. The last committed value therefore always reaches the
link, and an unplugged camera that never acknowledges cannot stall the
decoder. The top also raises ``crop_req`` again after every link reset and
after every core reset, so the link and the committed register always agree
from the next container start on.


Frame-rate conversion
---------------------

At every output frame start each front is the newest complete frame of its
source. A source slower than the raster has its frames repeated, and a
source faster than the raster has a frame left unshown whenever two frames
complete within one output frame. Beyond that, two copies lose a frame as
follows.

Take a window's bar interval B, from the reader's first-line request to its
end of output frame, and a source's gap G, from the last word of one window
frame to the first word of the next. Source frame k + 1 is dropped when the
completion of frame k and the start of frame k + 1 both fall inside one bar
interval, because frame k waits in the back and frame k + 1 then has no
buffer. No frame is dropped when G is at least B. When G is less than B,
the frames are dropped while the gap's phase against the raster lies inside
the bar, and during that stretch every second source frame is dropped, so
the window shows k, k, k + 2, k + 2.

B is (n + a) raster lines of 31.778 us, where n is the number of displayed
lines (120 at 1x, 240 at 2x, fewer where the window passes line 479) and a is
how many lines early the reader makes its first-line request. For a window at
line 0 the request comes at output frame start, so a is 45. For any other
window it comes less than one line ahead, so a is 1. The gap's phase moves by
\|Ts - m·To\| per source frame, where Ts is the source period, To is the
output frame of 16.683 ms and m is Ts / To rounded, so a stretch lasts
(B - G) / \|Ts - m·To\| source frames.

A 60 Hz source against the 59.94 Hz raster moves by 0.01655 ms per frame and
comes back to the same phase every 16.8 s. The table takes a source whose
window frame fills 90% of its period, so G is 1.67 ms. Its figures follow from
the assumed G and are estimates.

================== ====== ========= ============================= ==================
Window             a      B         Half-rate stretch             Share of the time
================== ====== ========= ============================= ==================
1x, from line 1    1      3.85 ms   132 frames, 2.2 s in 16.8 s   13%
2x, from line 1    1      7.66 ms   362 frames, 6.0 s in 16.8 s   36%
1x, at line 0      45     5.24 ms   216 frames, 3.6 s in 16.8 s   21%
2x, at line 0      45     9.06 ms   446 frames, 7.4 s in 16.8 s   44%
================== ====== ========= ============================= ==================

A third copy would remove this loss but does not fit. Each copy of the four
windows takes 960 rows in every bank, and the banks have 2,048.


Clocks and modes
----------------

============= ============= ============ ==============================================
Clock         Period        Setup        Domain
                            uncertainty
============= ============= ============ ==============================================
``core_clk``  11.42857 ns   0.343 ns     top logic, banks, each partition's core side
``rx_clk_N``  18.82353 ns   0.565 ns     link side of partition N (port ``rx_clk``)
``pix_clk``   39.72195 ns   1.192 ns     raster and the read side of the pixel FIFO
``scan_clk``  40.0 ns       1.2 ns       every register, shift mode only
============= ============= ============ ==============================================

Hold uncertainty is 0.05 ns on every clock. The functional clocks are
asynchronous to each other. Targets apply at the slow corner (1.08 V, 125 C)
with 5% derates, and hold also at the fast corner.

====== ============== =========== ========================================================
Mode   ``scan_mode``  ``scan_en`` Clocks
====== ============== =========== ========================================================
func   0              0           every root passes its functional clock
shift  1              1           every root passes ``scan_clk`` and every gate is open
====== ============== =========== ========================================================

A clock-mux wrapper at each root selects ``scan_clk`` when ``scan_mode`` is
high. The ``core_clk`` mux is at the root in the spine centre, each
``rx_clk_N`` mux is next to its pin on the south edge, and the ``pix_clk``
mux is at its root at the spine's east end. The partition has no scan-clock
pin. Its ``rx_clk`` and ``core_clk`` pins carry ``scan_clk`` in shift mode,
and its shift constraints create ``scan_clk`` on both. Capture with
``scan_mode`` high and ``scan_en`` low is clocked by ``scan_clk`` but is not
a sign-off mode. In scan mode every reset synchroniser passes its pin reset
straight through, so the tester controls the resets.


Clock structure
---------------

The ``core_clk`` pin is at the centre of the north edge. The root (scan mux
and root buffer) sits in the spine centre, and the ten regional gates stand
next to it: one for each partition's core side, one for the reader and one
for each bank pair. Each gate is ``sg13g2_slgcp_1`` behind the clock-gate
wrapper. From each gate, and from the root for the ungated regions, a trunk
runs to its tap on Metal5 and TopMetal1. On Metal5 the trunk takes a
double-width, double-space rule (0.40 um lines at 0.42 um space). On
TopMetal1 it keeps the default 1.64 um line, eight times Metal5's, at the
default space: doubled there, a line and its spaces would take 9.8 um,
more than one 7.2 um global-routing cell, and the global router dropped
the rule on 53 of the 127 trunk nets (run top-3b), where the detailed
router then kept it and left nets open at their pins. The flow takes the
rule off any net that the global router drops it on, so that both routers
agree. The tree builder works only below the taps, and each gated branch
is balanced by buffers on its trunk.

The middle of every sink's insertion span is planned at one latency L,
4.0 ns at the slow corner. The clock tree stage derives each tap's planned
latency from the trees it has built: L less the middle of the insertion
span below the tap. For a region that span is measured on the balanced tree
below its tap. For a partition it is the span that the partition's slow
timing view gives its ``core_clk`` pin (its minimum and maximum clock tree
paths, 0.79 and 0.96 ns in the view read for this plan). The stage writes
the planned taps to ``trunk_plan.tcl`` in its build folder, and the taps are
measured against that file. ``flow/mvr_top/clock_plan.tcl`` holds L, the
region window and the padding tolerance, and names each tap's gate and pin.

The clock tree stage builds the trunk before the tree builder runs. It
places the root mux, a root buffer and the ten gates in the spine centre.
Each trunk starts with a ``sg13g2_buf_16`` launch buffer beside its gate (or
below the root for the ungated columns), so that the gate's weak output
drives a short wire only. A buffer follows every 400 um along the spine,
and a last buffer at the middle of the region's sinks is the tap. A
partition's trunk reaches the spine's edge above the partition and goes on
over bank row A to a last buffer in the rows that the floorplan leaves above
the partition's ``core_clk`` pin, 12 um from the pin. Those rows are blocked
to the placer until the clock tree stage places the buffer: left open on run
top-11, they took ``u_config`` registers 700 um from their clock leaves. The global router takes
a partition pin for a leaf sink and routes a net to it in the signal layers,
not the clock layers: in run release-3 the net from the spine to
``u_link1``'s pin went 1.5 mm round the bank on Metal3 and Metal4, and tap P1
came 0.36 ns late with 356 ps of slew at the pin at typical. Run top-8 drove
``u_link1``'s pin from a buffer in the east column, but the other three pins
straight from the spine's edge, and their legs went down the gaps between
the banks on Metal2 with Metal3 jogs, up to 1.2 mm of thin wire: the pins of
``u_link3`` and ``u_link0`` had 210 and 162 ps at typical, and taps P0 and P3
came 0.17 and 0.18 ns later than the flow's estimate. With the last buffer
above the pin, the long leg has no leaf sink and routes in the clock layers,
a vertical run on TopMetal1 over the bank, and the leaf net is 12 um long.
The clock tree stage estimates such a TopMetal1 run with that layer's
figures from the kit's technology LEF (0.0128 ohm and 0.110 fF per um), not
the trunk's. The port net from the ``core_clk`` pin to the root mux crosses
bank row B and is a trunk net too.

The stage pads each tap to its plan less 0.18 ns. On run top-12, padded to
the plan itself, the extracted wires gave every tap 0.11 to 0.28 ns later
than the stage's estimate (0.18 ns on the mean), and the clock check read
tap P1 0.305 ns late. A probe on that run's final files (the same
database, once with the extraction and once with the stage's estimate)
placed 0.124 ns of it ahead of the root buffer: with every other net routed,
the global router takes the port net down the gap west of bank pair 2 and
back along the spine, 1.7 mm against 0.94 mm of half perimeter, since the
clock nets of pair 2's region crowd TopMetal1 and Metal5 above the root;
routed alone, the same net and the four partition legs run straight. The
legs add 0.03 to 0.14 ns: each crosses bank row A through a gap between
banks, with 0.16 to 0.88 mm of Metal5, where the estimate has a straight
TopMetal1 run. An estimate from the global route read the taps further off
than the placement estimate did, so the stage keeps the placement estimate
and the measured offset, and the clock check judges each tap on the
extracted wires against its plan.

The tree builder works only on the nets below the taps. It times each gated
net on its own, so sinks on a tap's own tree arrive up to 1 ns before those
behind the region's local gates, and some leaves end far from their
sinks. After the tree is built, each gated tree's root buffer is moved
beside its gate, and clock pins over the slew limit get a leaf buffer
beside them (see below). Each region is then balanced from its latest sink:
every leaf driver whose latest sink is more than 0.35 ns ahead of the
region's latest gets a delay cell, until the region's span fits the
window. Balancing against the latest sink, rather than a percentile,
bounds the whole span, because no sink is ever made earlier. A delay cell
that serves part of a leaf's sinks gets a buffer of its own beside it, and
when the slew repair moves that buffer to the middle of its sinks, the
delay cell moves with it. In run release-3 the buffer of
``clk_balance_S3_294`` was moved and its delay cell left behind, driving
70 fF at 0.44 ns of slew, and its six registers came 0.35 ns after the rest
of region S3 (the region's 0.822 ns span).

Each tap is then padded with delay cells between its gate and its launch
buffer until it comes within 0.05 ns of its plan by the flow's estimate. A
correction that leaves its tap further from plan than before is undone, and
the tap keeps that state; before this rule one tap a run went back and
forth between two states for the last six rounds. The estimate gives the
long clock wires the resistance and capacitance per um that the slow
corner's extraction of run release-3 gave them, with the capacitance scaled
by 1.12 as sign-off reads it, because the kit's clock figures suit short
leaf nets only.

============================= ============== ================= ===================================
Wires                         Resistance     Capacitance       Source
============================= ============== ================= ===================================
trunk nets                    1.27 ohm/um    0.140 fF/um       114 trunk nets of release-3, 25.9 mm
tree nets of 400 um and more  0.90 ohm/um    0.173 fF/um       117 clock nets of release-3, 87.8 mm
shorter tree nets             2.49 ohm/um    0.145 fF/um       the kit's clock estimate
TopMetal1 runs over row A     0.0128 ohm/um  0.110 fF/um       the kit's technology LEF
============================= ============== ================= ===================================

The figures used before came from run top-1's nominal extraction (1.05 ohm
and 0.130 fF per um on the trunk), and with them every tap of release-3
measured 0.05 to 0.36 ns later than its padding estimate.

The block's skew bar of 0.8 ns must hold the widest region, the tap errors
of two taps and the partition's own spread. The budget below takes the two
worst taps at opposite errors.

========================================= ============ ==================================
Item                                      Budget       Basis
========================================= ============ ==================================
region span after balancing               0.35 ns      balancing window
partition span below its pin              0.18 ns      timing view, 0.79 to 0.96 ns
tap against plan, by the flow's estimate  +/- 0.05 ns  padding tolerance
estimate against extraction               +/- 0.08 ns  calibration on run top-1
partition read by the clock check         +0.11 ns     see below
two regions                               0.61 ns      0.35 + 2 x (0.05 + 0.08)
a region and a partition                  0.64 ns      0.175 + 0.09 + 0.11 + 2 x 0.13
========================================= ============ ==================================

Either pair leaves at least 0.16 ns of the 0.8 ns bar for the changes that
routing and the ECO bring. A region stays well inside its own bar of 0.6 ns,
and the latest sink is planned near 4.4 ns, inside the 5.1 ns insertion
limit. The partition's own clock check reads its sinks 0.90 to 1.08 ns below
the pin, on the routed partition that the views were written from. It
drives the pin from the SDC's driving cell, while the view counts from an
ideal edge, so the top's clock check, which adds those figures to the pin's
arrival, reads partition sinks about 0.11 ns later than the plan.

Clock slew at the typical corner must stay within 150 ps, while the flow
times the slow and fast corners only. In the kit's tables a chain of
``sg13g2_buf_4``, ``buf_8`` or ``buf_16`` stages, each driving 0.01 to
0.4 pF, settles at a typical transition 0.61 to 0.65 of its slow one, and
``sg13g2_slgcp_1`` and the delay cells average 0.62 to 0.65. The tree
is therefore built to a clock-path transition of 0.231 ns at the slow
corner (150 ps over 0.65). A wire's own share of a pin's slew does not
shrink at the typical corner, so each register, latch and macro clock pin
is judged by an estimate of its typical slew: the driver's slow transition
scaled by 0.65, with what the wire adds to it in quadrature. On run top-1's
extraction that estimate flagged 40 registers against the 39 over 150 ps at
typical, and missed none. A leaf buffer that feeds only clock pins and
stands away from them is moved to their middle, and other pins over the
limit get a buffer of their own beside them.

Every cell pin on the trunk gets an ``sg13g2_antennanp`` diode beside it when
the trunk is built, and each padding cell gets one as it is added. The
trunk nets are kept from repair through global routing and the ECO, and
``repair_antennas`` stops with ODB-0373 when it adds a diode to such a net
(in a test on run top-1's global routes), so they cannot take one later. A
partition's ``core_clk`` pin is driven from a buffer 12 um away and has no
antenna figures in the partition's abstract, so it has no diode at the top.

Each lockup latch is moved beside the register that launches into it before
the tree is built, so that the tree builder puts both on one leaf. After
balancing, a latch that lies on another leaf joins its register's leaf, and
its scan wire to the next register is repeated every 600 um. In run top-1
the tree builder gave the latch of chain 40, left halfway between its two
registers, a cloned gate of its own behind a balancing delay cell, and the
chain trace refused it.

=== ====== ===================================================
Tap Gate   Sinks
=== ====== ===================================================
P2  link 2 ``u_link2`` ``core_clk`` pin
P0  link 0 ``u_link0`` ``core_clk`` pin
P3  link 3 ``u_link3`` ``core_clk`` pin
P1  link 1 ``u_link1`` ``core_clk`` pin
R   reader reader and pixel FIFO write side
B0  pair 0 SRAM clocks of banks 0 and 5, capture, pair select
B1  pair 1 SRAM clocks of banks 1 and 6, capture, pair select
B2  pair 2 SRAM clocks of banks 2 and 7, capture, pair select
B3  pair 3 SRAM clocks of banks 3 and 8, capture, pair select
B4  pair 4 SRAM clocks of banks 4 and 9, capture, pair select
S0  none   crossbar and bank inputs of pair 0, queues above
S1  none   crossbar and bank inputs of pair 1, queues above
S2  none   crossbar and bank inputs of pair 2, queues above
S3  none   crossbar and bank inputs of pair 3, queues above
S4  none   crossbar and bank inputs of pair 4, queues above
C   none   manager, configuration, synchronisers, gate enables
=== ====== ===================================================

The planned and measured latency of each tap follow.

.. include:: trunk_taps.rst
   :start-line: 5

Column k of the spine lies under bank k, and each writer queue sits in the
column where its partition's north pins arrive. Every tap must come within
0.3 ns of its planned latency. Every register group below an ungated tap
(writer queues, crossbar and bank input registers, manager, configuration)
has its own local gate, because the idle ratio cannot be met otherwise.

Regional gates
~~~~~~~~~~~~~~

Every gate's enable is registered and reaches the gate in one cycle. The
enable register is placed beside its gate but clocked at L like every other
sink, because an early clock there would break the skew target and hold
where it meets leaf registers. It launches at about 4.0 ns, and its gate next
to the root captures at about 1.0 ns, so the register-to-gate path keeps
11.43 + 1.0 - 4.0 - 0.34 - 0.3 - 0.19 = 7.6 ns (period, gate latency,
launch, uncertainty, setup of the gate, derate). The wake logic before the
register is an ordinary leaf-to-leaf path.

Each wake term comes from logic that is not behind its gate.

========== ============================================================================
Gate       Opens while
========== ============================================================================
link N     as the Wake flag section of the interface states, including the
           synchronised ``wake_rx`` and ``rx_rst_n_N`` low, then 16 more cycles
reader     free space in the pixel FIFO during an output frame, an output frame start
           event, the pixel FIFO flush request, a read in flight, then 16 more cycles
pair k     a grant to bank k or k + 5 in this cycle, a read or write in flight there
========== ============================================================================

A grant in cycle 0 opens the pair gate for the SRAM's edge in cycle 2 and
its capture edge in cycle 3. A gate closes only when its region has nothing
in flight: no queued word, no credit owed, no configuration word pending and
no read outstanding. The enable registers reset to open and the 16-cycle
hold runs from the release of ``core_rst_n``, so every region is clocked
while its reset synchroniser releases and its crossings raise their flush
requests.

Link and pixel clocks
~~~~~~~~~~~~~~~~~~~~~

``rx_clk_N`` enters at the south edge under its partition, passes its scan
mux and a ``sg13g2_buf_16`` beside it, and is built inside the partition
(4.6 ns at most, skew 0.5 ns). The multiplexer's own ``sg13g2_mux2_2``
gave the partitions' ``rx_clk`` pins 225 to 237 ps of slew at typical in run
release-3, against 150 ps.

In shift mode both of a partition's clock pins carry ``scan_clk``, the
``rx_clk`` pin through the scan input of the link's multiplexer and the
``core_clk`` pin through the core root, its regional gate and the trunk, so
``rx_clk`` arrives first. On the top of run release-3 it led by 0.29 to
0.45 ns at the fast corner and 0.20 to 0.51 ns at the slow one, at the
pins, and flat timing found 114 of the partition's link-to-core
synchroniser first stages short of hold by up to 0.30 ns at the fast
corner, since the partition is closed with both pins together. Its
shift-mode constraints cannot carry the lead: sign-off takes a source
latency only on a clock, not on a port, and the specification's limits
give shift mode the one clock ``scan_clk``, so a second clock on the
``rx_clk`` pin has no limit. A latency range on ``scan_clk`` itself reaches
the paths between the two trees in both directions; at 0.5 ns it left 225
hold endpoints short on the partition's global routes (worst -0.641 ns,
total -87.9 ns), about four times the one-sided form's total, which took 76
delay cells, while a one-sided 0.8 ns lead took 378 and its detailed route
did not converge (run link-route-17). Balancing the two pins at the top
instead cannot serve both corners: in a what-if on release-3's flat timing
that slowed each multiplexer's scan input (an estimate, by cell derates),
the partition's own paths between the trees allowed a lead of only about
-0.02 to +0.15 ns at the fast corner and about -0.1 ns or more at the slow
one, while the multiplexers' scan feed and the core trunk are built from
cells that slow down differently from the fast to the slow corner. On run
top-8 the feed, ``scan_clk`` through placement repair buffers of size 1 and
2 (about 1 ns each at the slow corner), brought ``rx_clk`` after
``core_clk`` at the slow corner, and flat timing found 41 core-to-link
first stages short by up to 0.312 ns there, with the fast corner met.

The clock tree stage therefore builds that feed like the trunk
(``flow/mvr_top/scan_feed.tcl``). The multiplexers' scan inputs are taken
off placement's buffers, and a ``sg13g2_buf_16`` beside the root
multiplexer, on the same ``scan_clk`` net as the root's scan input, drives
a buffer at the spine's foot above the channel between the partitions
nearest the root. From there a 1.6 mm vertical run on TopMetal1 over bank
row A and down that channel reaches a hub buffer in the strip of rows below
the partitions, and one branch a multiplexer runs along the strip with a
buffer at most every 400 um, the last one beside the multiplexer. Delay
cells at the head of each branch pad it against the ``core_clk`` pin of the
same partition. The flow's sessions hold the functional constraints, so the
measurement sets ``scan_mode`` to 1 and puts a clock on the ``scan_clk``
port in place, and takes both away after it. On run top-8's flat timing, at
equal arrival on both pins, the paths into the ``rx_clk`` domain had about
0.055 ns of hold margin at fast and 0.23 ns at slow, and those into the
``core_clk`` domain about 0.126 ns at fast. Each branch is padded to the
state whose larger distance over the two corners from a target of
``rx_clk`` 0.11 ns before ``core_clk`` is smallest: the middle of the fast
window (0.04 ns before) and 0.07 ns for the estimate's offset, since on run
top-11 the extracted wires put the ``rx_clk`` pins about 0.06 ns (slow) and
0.08 ns (fast) later than the clock tree stage had estimated. On the placement of run
top-10 (an estimate) every ``rx_clk`` pin came 0.034 to 0.060 ns before its
``core_clk`` pin at the slow corner and 0.002 to 0.035 ns before it at the
fast one. Two earlier forms of the padding missed: with the trunk's wire
figures on the feed's TopMetal1 run, a trial on top-8's placement came
0.15 ns later at fast than at slow, since an estimate's wire delay does not
shrink at fast as the cells' delays do; and run top-9 composed the
shift-mode arrivals from functional-mode figures (the data delay from the
port to each multiplexer's scan input and the clock's delay from its
functional input to the pin), which on its global routes read the feed
0.07 ns early at slow, because the ``core_clk`` port's long net gives the
root multiplexer's functional input a slower slew than its scan input. The
link words are timed from the ``rx_clk`` pin, as the PHY launches them, so
the tree's insertion is a hold requirement on every link input. The tree is
kept short and the hold delay cells on the 38 link inputs are counted in the
partition's size. ``pix_clk`` is built in the spine's east end (2.7 ns at
most, skew 0.5 ns).

With links sending idles and no window enabled, only the roots, the ungated
trunks, each link's input and ordered-set detector, and the raster counters
are clocked.

Clock power
~~~~~~~~~~~

In the idle window most of the standard-cell power is clock tree that never
stops: 7.22 of 9.70 mW in run release-3, of which each partition's
``rx_clk`` tree drew 1.14 mW, nearly all in buffers of size 16 ahead of its
clock gates. Two steps of the clock tree stage cut that part at both
levels.

- The tree builder balances its macro and register trees with runs of its
  characterisation buffer, ``sg13g2_buf_16``, in series: 43 on ``rx_clk``
  in each partition of release-3, up to seven in a run. Each run of buffers
  that feed only the next buffer of the run is replaced by the delay cells
  whose nominal slow-corner delays come closest to the run's measured delay,
  placed beside the run's last buffer, which stays and drives the loads. A
  run whose cells miss by more than 50 ps is built once more with the delays
  scaled to what its cells gave. The top's trees have no such runs, since
  its trunk is padded by the stage itself.
- Each leaf buffer ahead of every clock gate, one whose loads are registers,
  latches, SRAMs or clock gates only, takes the smallest of ``sg13g2_buf_4``,
  ``buf_8`` and ``buf_16`` that keeps its loads within 120 ps at typical
  (clock pins, by the estimate above) and 0.20 ns at slow (the inputs of
  clock cells). At the typical corner a buffer of size 16 takes about
  0.08 pJ a transition inside and has 17 fF at its input, one of size 4
  0.02 pJ and 3.7 fF, and a leaf drives about 30 fF. The upper levels keep
  the builder's size, because with them resized as well a trial on the
  partition needed 514 balancing cells and left 0.55 ns of ``rx_clk`` skew
  at the tree stage. Buffers behind a gate keep the builder's size too.

In the partition of runs link-route-18 and link-final-s15 (the same
figures) the first step replaced 7 runs of 21 buffers on ``rx_clk`` by 11 delay cells and 2 runs of 8 buffers on
``core_clk`` by 4, and the second gave 42 leaf buffers size 4. The balancing
that follows then added 259 delay cells, nearly all behind the clock gates
(12 in release-3).


Resets
------

Each domain has an active-low reset, asserted asynchronously and released
through a two-stage synchroniser in its own domain: ``core_rst_n``,
``rx_rst_n_N`` (partition ``rx_rst_n``) and ``pix_rst_n``. What each reset
does at the ports, and the flush handshake of every crossing, are given in
the Clocks and resets and Crossings sections of the interface. A register is
cleared only by the reset of its own domain, and a crossing learns of a reset
on the other side through the flush handshake.

Each reset alone acts as follows inside the block.

.. list-table::
   :header-rows: 1
   :widths: 14 34 24 28

   * - Reset
     - Cleared
     - Left running
     - After release
   * - ``rx_rst_n_N``
     - the link side of partition N, its crop settings included (its
       crossing pointers and ready toggle hold until the flush clears them)
     - the core side, the top, the other links, the window's buffers (the
       front stays shown)
     - after the flush, link N writes from its next container start with the
       settings that the top sends again
   * - ``core_rst_n``
     - the top's core logic, every partition's core side, configuration,
       the manager (both buffers FREE), the reader
     - every link side, which keeps receiving and writes nothing, and the
       raster, which holds at line 480
     - every crossing flushes, each link writes from its next container
       start, windows show the background until a frame is complete, and the
       raster restarts
   * - ``pix_rst_n``
     - the raster and the read side of the pixel FIFO
     - the reader, the manager and every buffer
     - the reader discards its line and its reads in flight, and reader and
       raster restart at the next output frame start

Three rules inside the crossings keep a reset from reaching the other domain as
a corrupt value.

* A pointer or toggle that a running reading side samples never changes in
  more than one bit at a time, and never because of a reset. The writing
  side's pointers, toggles and acknowledge have no reset, and its reset
  blocks every write at once, so they hold through its reset. Each Gray
  pointer and ready toggle shows an entry one cycle after the entry is
  written, so a write that a reset cuts in its last cycle is never shown.
  The writing side clears them only while the reading side's request
  stands, and by then the reading side has stopped using them. The output
  frame toggle runs against the pixel FIFO, from the raster to the core
  side, so the raster clears it from the second ``pix_clk`` edge of its own
  request, by when the core side has seen the request and takes no change.
* The reading side clears its own pointers at its reset and when it raises
  its request, and that jump can reach the writing side before the request
  does. It can only make the FIFO look fuller or emptier than it is, and
  everything written before the flush is discarded. The link side's
  synchronisers of the core side's pointers and toggle have no reset, so a
  link reset never makes the FIFO, the frame queue or the packet buffer look
  free while the core side still reads them. The pixel FIFO's write side is reset together with the
  reader that uses its level.
* The quasi-static crop settings change only while the crop handshake is
  idle. The settings that a link may sample during a core reset belong to a
  window frame that the flush discards, and the settings sent again after the
  reset apply from the first container after the flush.

Crossings while one side is in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Crossing
     - Writing side in reset
     - Reading side in reset
   * - link FIFO and frame queue (rx to core)
     - Link N writes nothing and its pointers hold. Its reset flag wakes
       the core side, which stops reading in the cycle it sees the flag,
       ends the frame in flight with a bad last beat and requests. The link
       clears its pointers while the request stands, in reset or after it,
       and writes from its next container start after the flush.
     - The core side sends no beat, and requests after its release, once
       it has sampled the acknowledge low. The link side keeps filling the
       FIFO until it sees the request, then clears its pointers and
       acknowledges. It writes again from its next container
       start after the flush.
   * - configuration buffer (rx to core)
     - The ready toggle holds, so no packet is shown or withdrawn. A packet
       on ``cfg_`` ends with ``cfg_last`` high and ``cfg_good`` low, and
       ``cfg_pending`` stays low until the flush ends. The held packet is
       discarded.
     - The top's decoder drops its staged packet. The partition discards its
       held packet in the flush.
   * - crop handshake (core to rx and back)
     - ``crop_ack`` is low and the link returns to x0 = 0, y0 = 0, S = 1.
       The top sees ``rx_rst_n_N`` and raises ``crop_req`` again once the
       handshake is idle.
     - ``crop_req`` is low and the held settings return to their reset
       values. After release the top raises ``crop_req`` with them.
   * - wake flag (rx to core)
     - ``wake_rx`` is high, and stays high until the flush ends.
     - The top's synchroniser is cleared, and the gate is open by reset.
   * - pixel FIFO (core to pix)
     - The reader writes nothing and the write pointer holds. The raster
       sees the reset flag, stops taking entries, holds at line 480 and
       requests. The write side clears its pointer and acknowledges, and
       once the request has gone and the reset has ended it drops the
       acknowledge. The raster then gives output frame start.
     - The raster holds at line 480 with both valid outputs low, and
       requests at once. The reader stops when the FIFO is full, then
       discards its line and its reads in flight when it sees the request.
       Both restart at the output frame start that follows the flush.
   * - output frame start (pix to core)
     - The toggle has no reset, so the reset does not move it. A flip at the
       edge where the reset asserts is taken one cycle late, and the flush
       request has arrived by then, so no frame start is taken. From the
       second ``pix_clk`` edge of the flush the raster holds the toggle at
       0, and the core side, which has seen the request by then, ignores
       the change.
     - The core-side synchroniser is cleared, which can show one change
       after release, and the raster clears the toggle in the flush that
       the core reset starts. The flush covers both, so neither change is
       taken.
   * - display settings (core to pix)
     - The toggle has no reset, so the reset does not flip it, and the
       raster keeps its copy while it holds at line 480. The decoder clears
       the toggle while the flush request stands, and the raster follows it
       without taking a copy. The first copy after the flush, at the output
       frame start, gives it the reset settings.
     - The raster's copy returns to blank with background 0. The decoder
       clears the toggle while the flush request stands, the raster follows
       it without taking a copy, and the first copy after the flush, at the
       output frame start, gives it the active set.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

No handshake of the crossings needs a long reset. A writing side's reset
flag stays set after release until the flush has cleared its pointers, and a
reading side's request stays high until the writing side acknowledges. The
registers without reset power up at random and hold any value until the
writing side first sees a request, and the acknowledge is one of them.

A link clock may start at any time, so a partition's acknowledge can stand
at its power-up value, or high from before a link reset, when the core side
leaves its reset. The core side's synchroniser of the acknowledge therefore
resets high, and the core side raises its request only after its release,
once it has sampled the acknowledge low. The link side holds its acknowledge
through its reset and lets it follow the request from the second ``rx_clk``
edge after the release, so an acknowledge that powered up high falls there.
A random or held acknowledge then cannot end a flush that the link side has
not seen, and the flush clears the link side's registers without reset once
``rx_clk`` runs and the link reset has ended.

``core_clk`` and ``pix_clk`` both run during the power-up reset, and the
raster requests from its reset on. The write side then clears the pixel
FIFO's pointers, settings toggle and acknowledge, and the raster clears the
output frame toggle, while every reset is still held. The cases that set the
length are below, with t_su the setup time of the first synchroniser stage.

.. list-table::
   :header-rows: 1
   :widths: 22 46 20 12

   * - Reset and crossing
     - Far side must
     - Time
     - Need
   * - every reset at power-up, pixel FIFO
     - see the raster's request and clear the pointers, the settings toggle
       and the acknowledge, in four ``core_clk`` edges (one lost in the
       setup window, two synchroniser stages, the clear), on the spine and
       on the reader's clock, which its gate keeps running in reset
     - 3 · 11.43 ns + t_su
     - 35 ns
   * - every reset at power-up, output frame toggle
     - clear the toggle in three ``pix_clk`` edges after the raster stops
       (one lost in the setup window, the stop register, the clear)
     - 2 · 39.72 ns + t_su
     - 80 ns
   * - ``rx_rst_n_N``, top
     - capture the reset in the top's synchroniser (crop resend)
     - 11.43 ns + t_su
     - 12 ns
   * - ``rx_rst_n_N`` or ``core_rst_n`` alone, as the writing side
     - nothing, because the reset flag stands until the flush
     - 0
     - 0
   * - ``core_rst_n`` or ``pix_rst_n`` alone, as the reading side
     - nothing, because the raster's request stands until it is
       acknowledged, and a core side requests after its release
     - 0
     - 0

The largest need is 80 ns. The rule of the interface, four periods of
``pix_clk`` (158.9 ns rounded up to 160 ns), keeps a margin of two.
The same length applies to every reset, alone or together, and a test holds
each reset at exactly 160 ns.


Floorplan
---------

The outline is a 3:2 rectangle whose long south edge faces the I/O block.
Its width is set by the five bank columns and its height by the ratio. From
the south come the partitions, bank row A, the spine and bank row B.

Partition
~~~~~~~~~

The two FIFO SRAMs (702.83 x 136.97 um) hold the two halves of each FIFO
word. The link side writes port A of both, the core side reads port B of
both, and every pin of an SRAM lies on one long edge, with the write data
pins interleaved with the read data pins along the whole 703 um. Both sides
must therefore reach the full pin edge of both SRAMs, and no signal may
cross an SRAM, because Metal2 to Metal4 over an SRAM hold its supply pins
and Metal5 holds the straps that join them.

The SRAMs sit at the two ends of the core's west side with their pin edges
facing each other. The upper SRAM is R0 under the north edge, so its pins
face south, and the lower SRAM is MX on the south edge, so its pins face
north. Between the two pin edges lies a band of about 585 um that holds the
FIFO logic, the link side and the core side, and every net reaches both pin
rows from that band without entering a pocket. East of the SRAMs a corridor
of about 217 um holds the link pins on the south edge and the ``wr_``,
``cfg_``, ``crop_``, ``wake_``, core and scan pins on the north edge.

Two earlier arrangements failed at routing. With both SRAMs stacked in the
north-west corner and both pin rows in the 80 um channel between them, the
link side's nets crossed the lower SRAM on Metal4. With both SRAMs R0, the
upper SRAM's pins faced a channel open only to the east, so every net to
them either went round through that mouth or crossed the lower SRAM. The
first global route took the long way round, but each later incremental route
of a repair took nets straight across the lower SRAM, and the detailed
router could not clear the shorts to its supply pins. Every SRAM also
carries a routing obstruction on Metal2 to Metal4 over its body, outside a
15 um strip along its pin edge, which every global route sees.

Starting utilization is 52%, counted as synthesised cell area over the core
less macros and halos. The first synthesis of the partition gave
295,535 um² in 13,956 standard cells, so the rows had to offer 568,300 um².
The outline is 960.00 x 884.52 um (2,000 sites by 234 rows) with its core
10.08 um and 11.34 um inside. The synthesis of the frozen RTL gives
299,470 um² of cells. The core of 810,000 um² less about 228,500 um² of
SRAMs and halos (the SRAMs stand on the core's edges, so each has a halo
only on its inner sides) leaves about 581,500 um², which gives 51.5% in the
floorplan check.

Top
~~~

Bank k of row A has its origin at x = 50.40 + 838.56·k um (1,747 sites
apart, the plan's 838.8 um snapped to the site grid), and bank k + 5 of
row B stands above it, so the two face each other across the spine and form
pair k. The columns begin one 20 um halo inside the core (42 sites) and the
last bank ends at 4,189.12 um, one halo and 0.64 um short of the core edge.
The core is therefore about 4,180 um wide and the die, with 30 um margins
(30.24 um on the site grid), 4,240 um. The ratio makes the die 2,826.67 um
high. The figures below are those that the top's floorplan stage placed.

============== ==================== ==================================================================
Band           Height               Contents
============== ==================== ==================================================================
margin         30 um                core edge
partitions     884.52 um            ``u_link2``, ``u_link0``, ``u_link3``, ``u_link1`` from the west at
                                    x = 50.40, 1,050.24, 2,050.08 and 3,049.92 um with 39.84 um
                                    channels, then the pixel pins east of ``u_link1``
channel        41.58 um             partitions to row A, rounded up to whole rows; five rows
                                    100 um wide above each partition's ``core_clk`` pin, 10 um from
                                    the partition and the bank, for the trunk's last buffer
bank row A     626.7 um             banks 0 to 4, MX, pins on top facing the spine
spine          560.22 um            bank-pair logic under each bank's pin edge, crossbar, writer
                                    queues, manager, configuration, clock root and gates in the
                                    centre, reader and pix domain at the east end
bank row B     626.7 um             banks 5 to 9, R0, pins at the bottom facing the spine
margin         56.71 um             a 20 um halo, slack to the row grid, and the 30 um core margin
============== ==================== ==================================================================

The spine needs at least 440 um. Each bank's capture registers must lie
within 100 um of its DOUT pins (see Budgets), which takes a 100 um band under
row A and another over row B, and the central 240 um holds the crossbar, the
queues, the manager and the east-west buses. The partition band and the
spine share 1,444.74 um, so the partition could grow to about 1,000 um
high before the die must widen. The first synthesis of the top gives
340,700 um² in 13,083 standard cells, with the partitions and banks as
macros. The spine less its two bank halos offers 2.17 mm², so the top's
cells use about 16% of it and the spine height is set by the capture bands
and the routing, not by area.

============================ ========= ==============================================================
Channel or margin            Width     Reason
============================ ========= ==============================================================
between partitions           39.84 um  the plain-channel limit of 40 um on the site grid
partitions to row A          41.58 um  40 um rounded up to rows, where the writer buses turn north
between bank columns         54.08 um  838.56 less 784.48, two 20 um halos and 14.08 um of rows
macro halos                  20 um     SRAM pin escape and no cells against the macro edge
SRAM band (partition)        585 um    pin edge to pin edge, the logic between the two SRAMs
============================ ========= ==============================================================

Each partition sends about 165 signals north across row A (81 ``wr_``, 37
``cfg_``, 26 ``crop_``, ``wake_rx``, core clock and reset, 18 scan). They
cross on TopMetal1 over the banks, where every other 2.28 um track is free
(about 172 a bank), and on Metal2 and Metal4 in the gaps between banks. The
Metal5 straps over the banks reach TopMetal2 through TopMetal1 landings,
which take tracks as well. The tightest crossing is over banks 3 and 4, which
is why the pix domain sits at the spine's east end and only the pixel outputs,
``pix_clk`` and ``pix_rst_n`` cross row A.

Pins
~~~~

All wide interfaces are on the south edge in the I/O block's order. Each
link's pins sit under its own partition, so the partitions are placed in
that order and the interleave is resolved in the spine, where every writer
reaches every bank anyway.

====== ====================================================================================
Edge   Pins, from the west
====== ====================================================================================
south  link 2, link 0, link 3, link 1 (each ``rx_clk_N``, ``rx_rst_n_N``,
       ``rx_data_N[31:0]``, ``rx_ctrl_N[5:0]`` in the middle 60% of its partition's
       width), then ``pix_clk``, ``pix_rst_n``, ``pix_data[7:0]``, ``pix_line_valid``,
       ``pix_frame_valid`` from 20 um east of ``u_link1``
north  ``core_clk`` and ``core_rst_n`` within 20 um of the centre, with ``scan_clk``,
       ``scan_mode``, ``scan_en``, ``scan_in[43:0]`` and ``scan_out[43:0]`` from 40 to
       240 um east of it
====== ====================================================================================

North and south pins are on Metal4 in the partition and on Metal2 and
Metal4 at the top.


Power
-----

The supply is 1.2 V. The partition's grid is Metal1 rails fed by TopMetal1
straps (2.2 um wide, 50.16 um apart), which are its power pins. Over each
SRAM, Metal5 straps cross the SRAM's Metal4 supply pins and land on the
TopMetal1 straps.

The top adds Metal1 rails, TopMetal1 straps (2.2 um at 75.6 um) and TopMetal2
straps (4.5 um at 60 um) over the core, joined to the partitions' TopMetal1
pins, and a 4.5 um ring on TopMetal1 and TopMetal2. Each TopMetal2 pair
starts with VDD, and VSS follows 4 um further up, at an offset that puts one
pair across the rows above the partitions' ``core_clk`` pins: the core grid's
TopMetal1 straps there span only those rows (about 16 um), so each net's
strap meets its TopMetal2 line only inside them. With the pairs at 10 um and
VSS first, as before, the VDD straps of those rows were left unconnected
(the power-grid check of the grid stage failed on them). Over each bank, Metal5
straps (2.0 um at 25 um) cross its Metal4 supply pins and reach TopMetal2
through TopMetal1 landings. TopMetal2 is for power only.

The kit's TM2.bR asks for 5 um between TopMetal2 lines where one is wider
than 5 um and they run side by side for over 50 um. No TopMetal2 line of the
grid is wider than 4.5 um, so the rule never applies, and the widths and
spacings are measured on the final layout.

Static IR drop is 3% per rail, shared as 1.0% in the partition and 2.0% at
the top, because the two drops add (12 mV and 24 mV of the nominal supply).


Budgets
-------

=================== ============================================================================
Item                Budget
=================== ============================================================================
bank read           SRAM clock to DOUT is 9.05 to 9.18 ns at slow, 9.6 ns derated, against an
                    11.43 ns period. The capture register lies within 100 um of DOUT, and the
                    bank's clock pin is no later than its capture registers.
bank write hold     SRAM DIN hold is 1.06 ns slow and 0.41 ns fast, met by one to three delay
                    cells on each of about 780 bank input pins, counted in the top's size.
crossbar loop       Writer queue head to bank input register, and the grant back, each in one
                    cycle over up to 4.2 mm.
link input          8.5 ns input delay from the ``rx_clk`` pin (min 0.0), port register first,
                    hold delay cells counted in the partition's size.
pixel output        16 ns output delay to the ``pix_clk`` pin (min 0.0), output register last.
insertion           ``core_clk`` 5.1 ns at every sink, SRAM clock pins included, ``rx_clk``
                    4.6 ns, ``pix_clk`` 2.7 ns.
skew                ``core_clk`` 0.6 ns within a partition or region and 0.8 ns across the
                    block, ``rx_clk`` and ``pix_clk`` 0.5 ns.
taps                every tap within 0.3 ns of its planned latency.
idle power          standard-cell power idle at most 18% of full load, from the full-load and
                    idle windows of the top's sustained workload.
cells               about 16,000 per partition and 16,000 at the top in the plan, 13,956 and
                    13,083 in the first synthesis, at most 32,000 per level.
=================== ============================================================================


Scan
----

Scan is full, and every clock gate opens in shift mode. A chain never mixes
clock domains, holds at most 600 flops, and never ends on the first stage of
a synchroniser.

============ ========= ================== ==================================================
Level        Chains    Domain             Top chain
============ ========= ================== ==================================================
partition    0 to 6    ``rx_clk``         8·N + j for partition N, chain j
partition    7         ``core_clk``       8·N + 7
top          32 to 42  ``core_clk``       same
top          43        ``pix_clk``        same
============ ========= ================== ==================================================

The top's 44 chains have their own ``scan_in`` and ``scan_out`` pins.
Chains 0 to 31 pass through the partitions' ``scan_in`` and ``scan_out``
ports. The eleven core chains hold up to 6,600 flops and the seven link chains
of a partition up to 4,200. The first synthesis has 4,165 flops in a
partition and 5,197 in the top, within the 4,800 and 7,200 that their chains
hold. Their split between the domains is not yet counted.
