Interface
=========

This page gives what is seen at the ports of ``mvr_top`` and ``mvr_link``, the
registers that configuration packets write, and the link protocol that each
partition accepts. You can verify the block from it alone. Where two requests
can meet on one address or resource, the outcome is stated, or the page says
that the order is free.

Clocks and resets
-----------------

============== ============ ===========================================================
Clock          Period       Domain
============== ============ ===========================================================
``core_clk``   11.42857 ns  top logic, banks, each partition's core side
``rx_clk_N``   18.82353 ns  link N side of partition N (partition port ``rx_clk``)
``pix_clk``    39.72195 ns  raster and the read side of the pixel FIFO
``scan_clk``   40.0 ns      every register, in shift mode only
============== ============ ===========================================================

The functional clocks are asynchronous to each other. Each domain has an
active-low reset that is asserted asynchronously and released through a
two-stage synchroniser in its own domain: ``core_rst_n``, ``rx_rst_n_N``
(partition ``rx_rst_n``) and ``pix_rst_n``.

Every reset must be held low for at least 160 ns, which is four periods of
``pix_clk``, the slowest functional clock. This lets every synchroniser that
samples a reset in another domain see it. No handshake needs a longer reset,
because each crossing completes its flush after the reset's release (see
Crossings).

Each register is cleared only by the reset of its own domain. A crossing
learns of a reset on the other side through a synchronised request and then
clears its own side synchronously. No raw reset clears a register of another
domain.

======================= =================================================================
Reset                   Effect when asserted alone
======================= =================================================================
``rx_rst_n_N``          Link N side of partition N returns to idle. The frame in flight
                        is ended bad at the core side. The partition's FIFO, frame
                        queue and configuration buffer are flushed. Link N writes
                        nothing until its next container start after the flush. The
                        top sends link N's crop settings again (see Crop settings).
``core_rst_n``          The top's core logic and every partition's core side return
                        to idle. Every buffer becomes FREE, so every window shows the
                        background until a new frame is complete. Committed and active
                        configuration return to their reset values. Every crossing is
                        flushed. Each link writes nothing until its next container
                        start after the flush. The raster restarts (see Raster).
``pix_rst_n``           The raster returns to line 480. The pixel FIFO is flushed and
                        the reader discards its current line and every read in flight.
                        Reader and raster restart together at the next output frame
                        start, which follows the flush.
======================= =================================================================

No port accepts a transfer while the logic behind it is in reset or its
crossing is being flushed. Link words that arrive meanwhile are ignored.
Because each reset is released through a two-stage synchroniser, an input
sampled at either of the first two edges of its clock after the reset pin
rises is ignored too. Output strobes (``wr_valid``, ``cfg_valid``,
``cfg_pending``) fall as soon as ``core_rst_n`` asserts, and ``crop_ack``
falls and ``wake_rx`` rises as soon as ``rx_rst_n`` asserts.

Crossings
---------

Each crossing between two domains (the link FIFO, the frame queue and the
configuration buffer of a partition, and the pixel FIFO of the top) has a
flush handshake with three flags, each passed through a two-stage
synchroniser: a request from the reading side, and a reset flag and an
acknowledge from the writing side. The writing side's pointers and toggles
change only on its clock and only while the reading side has stopped, so the
reading side never samples a pointer that a reset is changing.

1. The writing side's reset sets its reset flag at once. While the flag is
   set the writing side writes nothing.
2. The reading side raises its request when it sees the reset flag while it
   is running, and after its own reset. The raster requests from its reset
   on. A partition's core side requests after its release, once it has
   sampled the acknowledge low. From its reset or its request on, the
   reading side ignores the writing side's pointers, stops reading and
   clears its own side.
3. The writing side, once it sees the request, clears its pointers and
   toggles on its clock, clears its reset flag and raises its acknowledge.
4. The reading side drops its request once it sees the acknowledge.
5. The writing side drops its acknowledge once it sees the request low and it
   is out of reset.
6. The reading side runs again once it sees the acknowledge low.

The writing side's pointer, toggle and acknowledge registers, and its
synchroniser of the request, have no asynchronous reset.

The top's output frame toggle crosses from ``pix_clk`` to ``core_clk``,
against the pixel FIFO. The raster clears it from the second ``pix_clk``
edge after its request rises until the flush ends, and the core side takes
no change of it while the flush runs.

A link clock may start at any time, before or after the release of any
reset, and may stop, for example when the PHY loses lock. Each crossing
completes its own flush after the later of its two resets is released and
both of its clocks run, so the resets may be released in any order. The
acknowledge powers up at random and holds while the link clock is stopped,
which is why a partition's core side waits until it has sampled it low.
``core_clk`` and ``pix_clk`` both run during the power-up reset, so the
raster's request clears the pixel FIFO's acknowledge before any reset ends. While a
flush waits for ``rx_clk``, the core side sends nothing from that link. After
a link reset that the core side has already answered, with nothing left to
send, ``wake_rx`` falls within eight ``rx_clk`` edges of the reset's
release.

A frame or packet that was in flight when the flush began is discarded. After
a flush the link side of a partition starts writing at its next container
start, and the pixel side restarts the raster with an output frame start.

Top ports
---------

==================== === ======= ============ ==================================================
Port                 Dir Width   Clock        Description
==================== === ======= ============ ==================================================
``core_clk``         in  1                    core clock, 87.5 MHz
``core_rst_n``       in  1       async        core reset, active low
``rx_clk_N``         in  1                    link N recovered clock, 53.125 MHz (N = 0..3)
``rx_rst_n_N``       in  1       async        link N reset, active low
``rx_data_N``        in  32      ``rx_clk_N`` decoded link word, byte [31:24] first in time
``rx_ctrl_N``        in  6       ``rx_clk_N`` {sync, code error, K flag per byte [3:0]}
``pix_clk``          in  1                    display clock, 25.175 MHz
``pix_rst_n``        in  1       async        display reset, active low
``pix_data``         out 8       ``pix_clk``  pixel, 0 outside active pixels
``pix_line_valid``   out 1       ``pix_clk``  high on the 640 active pixels of a line
``pix_frame_valid``  out 1       ``pix_clk``  high on every clock of lines 0 to 479
``scan_clk``         in  1                    shift clock, shift mode only
``scan_mode``        in  1       static       selects ``scan_clk`` at every clock root
``scan_en``          in  1       ``scan_clk`` shift enable; opens every clock gate
``scan_in``          in  44      ``scan_clk`` chain inputs
``scan_out``         out 44      ``scan_clk`` chain outputs
==================== === ======= ============ ==================================================

``rx_ctrl_N`` bit 5 is the PHY's word sync, bit 4 its code error flag, and
bits 3 to 0 flag a K character in bytes [31:24], [23:16], [15:8] and [7:0].
Link words are sampled on the rising edge of ``rx_clk_N``; the PHY launches
them from that edge with 8.5 ns at most and 0 ns at least of delay. Pixel
outputs change on the rising edge of ``pix_clk`` and are registered.

Scan chains 0 to 31 are the partitions' chains (link N chain j is top chain
8N + j), chains 32 to 42 hold the top's ``core_clk`` registers and chain 43
its ``pix_clk`` registers. In functional mode ``scan_mode`` and ``scan_en``
are low.

Display timing
~~~~~~~~~~~~~~

Each line has 800 clocks and each output frame 525 lines. Clocks 0 to 639 of
lines 0 to 479 are active, and the pixel of column h of line y is on
``pix_data`` in the clock in which ``pix_line_valid`` is high for the
(h+1)-th time in that line. ``pix_frame_valid`` is high for all 800 clocks
of lines 0 to 479. Output frame start is the clock in which the raster passes
from line 479 to line 480.

Partition ports
---------------

``mvr_link`` has one parameter, ``SPAN_MAX`` (4 or 8, default 8). The top
instantiates it four times without override.

==================== === ======= ============ ==================================================
Port                 Dir Width   Clock        Description
==================== === ======= ============ ==================================================
``rx_clk``           in  1                    link clock
``rx_rst_n``         in  1       async        link reset
``rx_data``          in  32      ``rx_clk``   link word
``rx_ctrl``          in  6       ``rx_clk``   as ``rx_ctrl_N``
``core_clk``         in  1                    core clock (gated by the top)
``core_rst_n``       in  1       async        core reset
``wr_valid``         out 1       ``core_clk`` write beat
``wr_data``          out 64      ``core_clk`` eight pixels, pixel i in bits [8i+7:8i]
``wr_index``         out 12      ``core_clk`` word index in the window frame, 0 to 2399, and 2400
                                              on the bad last beat of a frame that fails after its
                                              last word
``wr_first``         out 1       ``core_clk`` first beat of a window frame
``wr_last``          out 1       ``core_clk`` last beat of a window frame
``wr_good``          out 1       ``core_clk`` with ``wr_last``: the frame is good
``wr_credit``        in  1       ``core_clk`` one credit returned
``cfg_pending``      out 1       ``core_clk`` a checked configuration packet waits
``cfg_take``         in  1       ``core_clk`` start sending the packet
``cfg_valid``        out 1       ``core_clk`` packet word
``cfg_data``         out 32      ``core_clk`` packet word
``cfg_last``         out 1       ``core_clk`` last word of the packet
``cfg_good``         out 1       ``core_clk`` with ``cfg_last``: the packet is whole
``crop_req``         in  1       ``core_clk`` new crop settings stand (top register)
``crop_ack``         out 1       ``rx_clk``   settings taken (link register)
``crop_x0``          in  11      static       crop origin column
``crop_y0``          in  11      static       crop origin line
``crop_span``        in  2       static       span code, S = 2^code
``wake_rx``          out 1       ``rx_clk``   the link side has work for the core side
``scan_mode``        in  1       static       scan mode
``scan_en``          in  1       shift        shift enable
``scan_in``          in  8       shift        chains 0 to 6 on ``rx_clk``, chain 7 on ``core_clk``
``scan_out``         out 8       shift        tied low in the RTL
==================== === ======= ============ ==================================================

Every output is driven by a register. Every input is captured by a register
at the boundary, except clocks, resets, scan ports and the static crop
settings. ``crop_req`` enters a synchroniser in the link domain, and
``crop_ack`` and ``wake_rx`` are synchronised by the top.

Write beats
~~~~~~~~~~~

A beat is one cycle with ``wr_valid`` high. The partition holds a credit
count that is 4 after ``core_rst_n``, sends a beat only when the count is
above zero, subtracts one per beat and adds one for each cycle with
``wr_credit`` high. The top returns one credit for each beat, in a later
cycle. If credits come back more slowly than the window words arrive, the
FIFO (256 words) fills and the window frame in flight ends bad. A flush of the
link crossing leaves the count as it is, because the top can still hold beats
of that link and returns their credits later.

The beats of a window frame come in index order. The first has ``wr_first``
and index 0. A good frame has exactly 2,400 beats and its last beat has index
2399, ``wr_last`` and ``wr_good``. A frame that fails ends with one beat with
``wr_last`` high and ``wr_good`` low, at the next index. That beat's data is
zero, and the top need not write it. A frame can fail before its first word,
and its only beat then has ``wr_first`` and ``wr_last``.

The frame queue holds four window frames. A container that starts while
four window frames are still unread by the core side starts no window frame.
A bad window frame carries no words of window lines none of whose source
lines had arrived before the failure.

Word index k holds window line k div 20 and window columns 8·(k mod 20) to
8·(k mod 20) + 7.

Configuration packet transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``cfg_pending`` is high, the top may raise ``cfg_take`` for one cycle.
``cfg_pending`` falls in the next cycle. The partition then sends every word
of the packet in consecutive cycles with ``cfg_valid`` high, starting within
four cycles of ``cfg_take``, and marks the last with ``cfg_last``. The top
must accept a word in every cycle. ``cfg_good`` is high with ``cfg_last``
unless a flush cut the packet. A packet cut by a flush ends with a word that
has ``cfg_last`` high and ``cfg_good`` low, and the top discards the whole
packet. The partition holds one packet. A packet that passes its checks while
another is still held is discarded.

Crop settings
~~~~~~~~~~~~~

The top drives ``crop_x0``, ``crop_y0`` and ``crop_span`` from a held
register, changes them only while ``crop_req`` and the synchronised
``crop_ack`` are both low, and raises ``crop_req`` after changing them. At
its next container start with the synchronised ``crop_req`` high, the link
side takes the three settings and raises ``crop_ack``. The top drops
``crop_req`` once it sees ``crop_ack``, and the link side drops ``crop_ack``
once it has sampled ``crop_req`` low at two ``rx_clk`` edges.

A link reset returns the link's settings to x0 = 0, y0 = 0, S = 1. The top
sends its held settings again after every link reset, so the first container
after the reset already uses them. After ``core_rst_n`` the top sends every
link its reset settings (x0 = 0, y0 = 0, S = 1) in the same way.

A span code above log2(``SPAN_MAX``) is taken as log2(``SPAN_MAX``).

Wake flag
~~~~~~~~~

``wake_rx`` is high while the link side has a word or frame queue entry in
its FIFO that the core side has not read, a configuration packet that has
not been sent, or a flush in progress, and while the link side is in reset.
The top keeps the partition's ``core_clk`` running while the synchronised
``wake_rx`` is high, while ``rx_rst_n_N`` is low, while it holds a beat of
that link or owes it a credit, while a packet transfer with it is in
progress, and for 16 cycles after all of these end. The crop handshake needs
no core clock in the partition, because ``crop_req`` and ``crop_ack`` are
handled by its link side.

Link protocol
-------------

This is the receive profile (the interface control document) of each
partition. Each link carries ADVB containers in Fibre Channel frames, one
container per source frame. The PHY delivers one decoded 32-bit word per
``rx_clk`` cycle.

Ordered sets
~~~~~~~~~~~~

An ordered set is a word with K flags 1000 and byte [31:24] = 0xBC.

========= ===================== ===============================================
Name      Bytes [23:0]          Use
========= ===================== ===============================================
Idle      95 B5 B5              between frames
SOFi3     B5 56 56              first FC frame of a container
SOFn3     B5 36 36              every other FC frame
EOFn      95 D5 D5 or B5 D5 D5  end of an FC frame that is not the last
EOFt      95 75 75 or B5 75 75  end of the last FC frame of a container
========= ===================== ===============================================

Any other ordered set outside a frame is ignored like an idle. Inside a frame
an Idle, an unknown ordered set, a K flag in any other pattern, a word with
the code error flag, or a word with sync low aborts the FC frame, which then
counts as bad. Words after an abort are ignored until the next SOF. Data words
outside a frame are ignored. A word with the code error flag or with sync low
is never an ordered set, so a SOF that carries either opens no frame.

FC frame
~~~~~~~~

A frame is the SOF, six header words, the payload, one CRC word and the EOF.
The CRC word equals the CRC-32 of IEEE 802.3 (reflected polynomial
0xEDB88320, initial value and final XOR 0xFFFFFFFF) over the header and
payload bytes in the order in which they arrive, byte [31:24] of each word
first. In Python it is ``zlib.crc32(bytes)``.

Of the header only SEQ_CNT (header word 3, bits [15:0]) is read. Within a
container, the SOFi3 frame carries some value s, and the k-th frame to arrive
after the SOFi3 frame must carry s + k (modulo 2^16), so after a missing frame
every later frame of the container is bad. A video frame whose SEQ_CNT is not
the expected one writes none of its words to the window frame.

A frame is good when its CRC matches, its payload has the expected length,
its SEQ_CNT is the expected one, and it was not aborted. A frame that ends
without an EOF (a new SOF arrives first) is bad.

Container
~~~~~~~~~

The SOFi3 frame carries the container header (22 words) and then the
ancillary object. The receiver reads three header words.

============ ========== ========================================================
Header word  Bits       Field
============ ========== ========================================================
7            [31:0]     ancillary object size in bytes, a multiple of 4, 0 to 64
16           [15:0]     pixels per line W, a multiple of 8, 160 to 1280
16           [31:16]    lines per frame H, 120 to 1024
17           [7:0]      lines per FC frame L, 1 or 2. H must be a multiple of L.
============ ========== ========================================================

The other header words, and bits [31:8] of word 17, are ignored. The SOFi3
frame's payload must be 22 plus the ancillary size in words. A container
starts when its SOFi3 frame is good and its header fields are in range. A good
SOFi3 frame may end with EOFn or EOFt. A container whose SOFi3 frame is bad is
ignored until the next SOFi3.

The H / L video frames follow, each with SOFn3 and exactly W/4 · L payload
words, the last with EOFt. W·L must not exceed 2,112 bytes. Each word holds
four pixels, the first in bits [31:24]. Frame k after the SOFi3 frame (k =
1, 2, ...) carries source lines (k-1)·L to k·L - 1, so a pixel's line and
column follow from the frame's place in the sequence and the word's place in
the payload.

The container is truncated if a SOFi3 arrives before the last video frame's
EOFt, or an EOFt ends an earlier frame. A truncated container ends its
window frame bad. A container whose SOFi3 frame ends with EOFt starts and is
truncated at once. Its packet is forwarded and crop settings are taken as at
any container start, and its window frame is one beat with ``wr_first`` and
``wr_last`` high and ``wr_good`` low.

Window frame
~~~~~~~~~~~~

Each container start starts one window frame of 2,400 words. The crop
settings (x0, y0, S) in force at that container start apply to the whole
window frame. Window pixel (line i, column j), with i from 0 to 119 and j
from 0 to 159, is the rounded mean of source pixels at lines y0 + S·i to
y0 + S·i + S - 1 and columns x0 + S·j to x0 + S·j + S - 1:

  value = (sum + S²/2) div S²

A source pixel outside the W x H source counts as zero. The partition
therefore sends exactly 2,400 words for every started window frame, zeros
for columns and lines that the source does not have, and the missing lines
at the end of the source frame at one word per ``rx_clk`` cycle. A container
that starts while that fill is still running ends the window frame bad.

A window frame is good when every FC frame that carries a source line of the
window (lines y0 to y0 + 120·S - 1 that lie inside the source) is good, no
such frame is missing from the sequence, and the container is not truncated
before the window's last line. A missing frame before the window's last line
ends the window frame bad. Any other error in frames that carry only lines
before or after the window leaves the window frame good. A window frame ends
as soon as its last word is packed, which can be long before the container
ends.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A packet stands at the start of the ancillary object.

======= ============ =====================================================
Word    Bits         Content
======= ============ =====================================================
0       [31:16]      0x4D56
0       [15:4]       0
0       [3:0]        N, the number of register words, 1 to 8
1 to N  [31:24]      register address
1 to N  [23:0]       register value
======= ============ =====================================================

The partition forwards a packet only if its container starts (the SOFi3
frame is good and the header fields are in range), word 0 is valid and the
ancillary object holds all N + 1 words. It forwards words 1 to
N. Words after the packet are ignored.

Registers
---------

Packets write these registers. An unknown address, and value bits above a
register's fields, are ignored. A packet is staged whole and committed in one
cycle after its last word, so every write of a packet takes effect together.
Where one packet writes a register twice, the later word stands. Where two
packets write one register, the packet committed later stands. The decoder
takes whole packets from the links in round-robin order, so the order between
links is free but a packet is never mixed with another.

============ ======== ======================================================= =======
Address      Name     Fields                                                  Reset
============ ======== ======================================================= =======
0x01         BACK     [7:0] background level                                  0
0x10 + n     CROP n   [10:0] x0, [21:11] y0, [23:22] span code of source n    0
0x20 + n     WIN n    [6:0] column in units of 8 pixels, [15:7] line,         0
                      [16] zoom 2x, [17] enable, of window n
============ ======== ======================================================= =======

A committed CROP n is passed to link n through the crop handshake. The
commit never waits for the handshake. If a newer value is committed while a
handshake is in progress, it is sent when that handshake ends, and the last
committed value always reaches the link.

BACK and every WIN n are copied into one active set at each output frame
start. Manager, reader and raster use only the active set for the whole
output frame, so a packet that commits in mid-frame takes effect at the next
output frame start. The core side sees output frame start up to four core
cycles late and copies the active set then, so a packet that commits in
those cycles still takes effect in the output frame that has just started.
Only a packet that commits in the cycle of the copy itself takes effect one
output frame later.

Display
-------

Window n shows source n. At 1x it covers 160 x 120 pixels from (8·column,
line), and at 2x it covers 320 x 240 pixels, each window pixel repeated in a
2 x 2 block. Parts beyond column 639 or line 479 are not shown. Where windows
overlap, the lowest window number is on top. Pixels that no enabled window
covers, and every pixel of a window with no complete frame yet, show the
background level.

Frame store
-----------

Word (source s, buffer b, line i, column c) with c from 0 to 19 lies in bank
(c + 3·s) mod 10 at row 240·(2·s + b) + 2·i + c div 10. Rows 1,920 to 2,047
are unused.

The buffer rules are given in the buffer manager section. In one core cycle
the crossbar serves, per bank, the reader first and then the writers in
round-robin order. The order between writers on one bank is free, and each
writer waits at most three cycles for a bank.

Pixel FIFO
~~~~~~~~~~

The reader sends the raster one entry for each 8-pixel group of each active
line, 80 a line, already zoomed, with the first entry of line 0 flagged as
the frame start. When the active set has no window enabled, the reader sends
no entries and stays idle, and the raster shows the background level for the
whole output frame from its own copy of the active BACK register. At the first clock of each group the raster takes the next
entry. If the FIFO is empty then, the group shows 0 and no entry is taken (an
underrun). During lines 480 to 524 the raster discards any entry that is not
flagged, so every output frame starts aligned.

Raster
~~~~~~

After ``pix_rst_n`` or ``core_rst_n``, and after any flush of the pixel FIFO,
the raster holds at the start of line 480, with both valid outputs low, until
the flush ends. It then gives an output frame start and runs.
