# Reference model of the link partition

"""Link stream generation and receiver model for mvr_link.

Public API, used by the partition's case generator and the top's model:

``Source(width, height, lines_per_frame, seed)``
    A camera picture whose payload words come from ``pixel_word``.
``container(source, ...)``
    One ADVB container as a list of (data, ctrl) link words.
``container_pieces(source, ...)``
    The same container in compact pieces (see ``expand``).
``window(words, x0, y0, span_code)``
    The first window frame that ``words`` start, as (2,400 words, good).
``Receiver``
    The receive profile of the interface, fed word by word; it gives every
    window frame (words, good flag, safe prefix, word limit, link cycles) and every
    configuration packet that the partition forwards.
``window_words(pixels, width, height, x0, y0, span_code)``
    The 2,400 window words of a picture held as bytes, line by line.
"""

import struct
import zlib

SYNC = 0x20
CODE_ERROR = 0x10
K_FIRST = 0x08
DATA_CTRL = SYNC
ORDERED_CTRL = SYNC | K_FIRST

IDLE = 0xBC95B5B5
SOFI3 = 0xBCB55656
SOFN3 = 0xBCB53636
EOFN = 0xBC95D5D5
EOFN_ALT = 0xBCB5D5D5
EOFT = 0xBC957575
EOFT_ALT = 0xBCB57575
UNKNOWN_ORDERED = 0xBCB5E6E6
EOF_NORMAL = (EOFN, EOFN_ALT)
EOF_TERMINATE = (EOFT, EOFT_ALT)

WINDOW_WIDTH = 160
WINDOW_HEIGHT = 120
WINDOW_WORDS = 2400
WORDS_PER_LINE = 20
HEADER_WORDS = 22
FC_HEADER_WORDS = 6
PACKET_TAG = 0x4D56
MAX_FRAME_BYTES = 2112
MASK32 = 0xFFFFFFFF

# Two idles separate FC frames, the fewest that a receiver sees from a
# transmitter that keeps the Fibre Channel minimum of six.
MIN_GAP = 2


def pixel_word(seed, index):
    """Payload word number ``index`` of the picture ``seed`` (a 32-bit hash)."""
    value = (seed * 0x9E3779B1 + index * 0x85EBCA77 + 0x165667B1) & MASK32
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK32
    value ^= value >> 12
    value = (value * 0x297A2D39) & MASK32
    value ^= value >> 15
    return value


def crc32_words(words):
    """CRC-32 of IEEE 802.3 over words, byte [31:24] of each first."""
    return zlib.crc32(struct.pack(">%dI" % len(words), *words)) & MASK32


def span_of(span_code):
    return 1 << span_code


class Source:
    """A picture of width x height 8-bit pixels sent with lines_per_frame lines per FC frame."""

    def __init__(self, width, height, lines_per_frame=1, seed=1):
        self.width = width
        self.height = height
        self.lines_per_frame = lines_per_frame
        self.seed = seed & 0xFFFF

    @property
    def frames(self):
        return self.height // self.lines_per_frame

    @property
    def frame_words(self):
        return self.width * self.lines_per_frame // 4

    def words(self, start, count):
        return [pixel_word(self.seed, index) for index in range(start, start + count)]

    def pixels(self):
        count = self.width * self.height // 4
        return bytearray(struct.pack(">%dI" % count, *self.words(0, count)))


def fc_header(seq_cnt, frame_number):
    return [0x44000F01, 0x00000F02, 0x61380000, 0x01000000 | (seq_cnt & 0xFFFF),
            0x1234FFFF, frame_number & MASK32]


def container_header(source, anc_bytes, fields=None):
    words = [pixel_word(0xC0DE ^ source.seed, index) for index in range(HEADER_WORDS)]
    words[7] = anc_bytes
    words[16] = (source.height << 16) | source.width
    words[17] = (words[17] & 0xFFFFFF00) | source.lines_per_frame
    for index, value in (fields or {}).items():
        words[index] = value & MASK32
    return words


def packet(registers, tag=PACKET_TAG, count=None, spare=0):
    """Configuration packet words: register list of (address, value)."""
    number = len(registers) if count is None else count
    words = [(tag << 16) | ((spare & 0xFFF) << 4) | (number & 0xF)]
    words += [((address & 0xFF) << 24) | (value & 0xFFFFFF) for address, value in registers]
    return words


def expand(pieces):
    """Link words of compact pieces.

    Pieces are ('w', data, ctrl), ('p', seed, start, count) for payload words
    of a picture, ('i', count) for idles, and ('e', ...) or ('t', text),
    which take no link cycle.
    """
    words = []
    for piece in pieces:
        kind = piece[0]
        if kind == "w":
            words.append((piece[1], piece[2]))
        elif kind == "p":
            seed, start, count = piece[1:]
            words.extend((pixel_word(seed, index), DATA_CTRL) for index in range(start, start + count))
        elif kind == "i":
            words.extend([(IDLE, ORDERED_CTRL)] * piece[1])
    return words


def piece_length(piece):
    if piece[0] == "w":
        return 1
    if piece[0] == "p":
        return piece[3]
    if piece[0] == "i":
        return piece[1]
    return 0


def split_pieces(pieces, offset):
    """Split pieces at link word offset into (head, tail)."""
    head = []
    position = 0
    for number, piece in enumerate(pieces):
        length = piece_length(piece)
        if position + length <= offset:
            head.append(piece)
            position += length
            continue
        cut = offset - position
        tail = list(pieces[number + 1:])
        if cut == 0:
            return head, [piece] + tail
        if piece[0] == "p":
            seed, start, count = piece[1:]
            return head + [("p", seed, start, cut)], [("p", seed, start + cut, count - cut)] + tail
        return head + [("i", cut)], [("i", length - cut)] + tail
    return head, []


def insert_pieces(pieces, offset, extra):
    head, tail = split_pieces(pieces, offset)
    return head + list(extra) + tail


def pieces_length(pieces):
    return sum(piece_length(piece) for piece in pieces)


def _payload_pieces(source, start, count, marks):
    """Payload run with marked words: marks maps word number to (data, ctrl) or None."""
    pieces = []
    position = 0
    for word_number in sorted(marks):
        if word_number >= count:
            continue
        if word_number > position:
            pieces.append(("p", source.seed, start + position, word_number - position))
        data, ctrl = marks[word_number]
        pieces.append(("w", data, ctrl))
        position = word_number + 1
    if position < count:
        pieces.append(("p", source.seed, start + position, count - position))
    return pieces


def container_pieces(source, seq_start=0, anc=(), anc_bytes=None, errors=(), gap=MIN_GAP,
                     header_fields=None, end_gap=None):
    """One container as compact pieces.

    Errors are tuples naming an FC frame k (0 is the SOFi3 frame, 1 to H/L the
    video frames):
    ('crc', k) wrong CRC word; ('pixel', k, w) payload word w flipped;
    ('code', k, w) code error flag on payload word w; ('sync', k, w, n) sync low
    on n words from payload word w; ('cut', k, w) the container stops at
    payload word w of frame k (the next SOFi3 truncates it); ('eoft', k) frame
    k ends with EOFt; ('sof', k) frame k starts with an unknown ordered set,
    or with the ordered set word of ('sof', k, word);
    ('sofdata', k) its SOF loses the K flag; ('seq', k) wrong SEQ_CNT;
    ('short', k) one payload word missing; ('eofalt', k) the other EOF
    running disparity form.
    """
    anc = list(anc)
    if anc_bytes is None:
        anc_bytes = 4 * len(anc)
    by_frame = {}
    for error in errors:
        by_frame.setdefault(error[1], []).append(error)
    pieces = []
    frame_total = source.frames
    for frame in range(frame_total + 1):
        frame_errors = by_frame.get(frame, [])
        kinds = {error[0]: error for error in frame_errors}
        seq_cnt = seq_start + frame
        if "seq" in kinds:
            seq_cnt += 7
        header = fc_header(seq_cnt, frame)
        if frame == 0:
            payload_values = container_header(source, anc_bytes, header_fields) + anc
            payload_start = 0
        else:
            payload_start = (frame - 1) * source.frame_words
            payload_values = source.words(payload_start, source.frame_words)
        crc = crc32_words(header + payload_values)
        if "crc" in kinds:
            crc ^= 0x00000001
        marks = {}
        for error in frame_errors:
            if error[0] == "pixel":
                marks[error[2]] = (payload_values[error[2]] ^ 0x00010000, DATA_CTRL)
            elif error[0] == "code":
                marks[error[2]] = (payload_values[error[2]], DATA_CTRL | CODE_ERROR)
            elif error[0] == "sync":
                for word_number in range(error[2], error[2] + error[3]):
                    marks[word_number] = (payload_values[word_number], 0)
        count = len(payload_values)
        if "short" in kinds:
            count -= 1
        if "sof" in kinds:
            sof = ("w", kinds["sof"][2] if len(kinds["sof"]) > 2 else UNKNOWN_ORDERED, ORDERED_CTRL)
        elif "sofdata" in kinds:
            sof = ("w", SOFN3, DATA_CTRL)
        else:
            sof = ("w", SOFI3 if frame == 0 else SOFN3, ORDERED_CTRL)
        frame_pieces = [sof] + [("w", value, DATA_CTRL) for value in header]
        if frame == 0:
            for word_number, value in enumerate(payload_values[:count]):
                frame_pieces.append(("w",) + marks.get(word_number, (value, DATA_CTRL)))
        else:
            frame_pieces += _payload_pieces(source, payload_start, count, marks)
        if "cut" in kinds:
            keep = 1 + FC_HEADER_WORDS + kinds["cut"][2]
            head, _ = split_pieces(frame_pieces, keep)
            pieces += head
            return pieces
        frame_pieces.append(("w", crc, DATA_CTRL))
        if frame == frame_total or "eoft" in kinds:
            eof = EOFT_ALT if "eofalt" in kinds else EOFT
        else:
            eof = EOFN_ALT if "eofalt" in kinds else EOFN
        frame_pieces.append(("w", eof, ORDERED_CTRL))
        pieces += frame_pieces
        if frame < frame_total:
            pieces.append(("i", gap))
    pieces.append(("i", gap if end_gap is None else end_gap))
    return pieces


def container(source, **options):
    """One container as a list of (data, ctrl) link words."""
    return expand(container_pieces(source, **options))


def window_words(pixels, width, height, x0, y0, span_code):
    """The 2,400 words of the window (x0, y0, S) over a width x height picture."""
    span = span_of(span_code)
    area = span * span
    half = area // 2
    columns = WINDOW_WIDTH * span
    first = min(max(x0, 0), width)
    last = min(x0 + columns, width)
    words = []
    for line in range(WINDOW_HEIGHT):
        sums = [0] * columns
        for row in range(span):
            y = y0 + span * line + row
            if y >= height or last <= first:
                continue
            segment = pixels[y * width + first:y * width + last]
            offset = first - x0
            for index, value in enumerate(segment):
                sums[offset + index] += value
        values = []
        for column in range(WINDOW_WIDTH):
            total = sum(sums[column * span:(column + 1) * span])
            values.append((total + half) // area)
        for group in range(WORDS_PER_LINE):
            words.append(int.from_bytes(bytes(values[group * 8:group * 8 + 8]), "little"))
    return words


def header_in_range(anc_bytes, width, height, lines):
    return (anc_bytes % 4 == 0 and 0 <= anc_bytes <= 64
            and width % 8 == 0 and 160 <= width <= 1280
            and 120 <= height <= 1024
            and lines in (1, 2)
            and width * lines <= MAX_FRAME_BYTES)


class WindowFrame:
    """One window frame as the receiver sees it."""

    def __init__(self, number, crop, sofi_cycle, start_cycle, width, height, lines):
        self.number = number
        self.crop = crop
        self.sofi_cycle = sofi_cycle
        self.start_cycle = start_cycle
        self.width = width
        self.height = height
        self.lines = lines
        self.end_cycle = None
        self.good = None
        self.safe = 0
        self.upper = WINDOW_WORDS
        self.words = None
        self.reason = ""
        self.reset_cut = False
        self.first_frame = None
        self.last_frame = None

    @property
    def span(self):
        return span_of(self.crop[2])


class Packet:
    def __init__(self, words, ready_cycle, container):
        self.words = words
        self.ready_cycle = ready_cycle
        self.container = container


class _Container:
    def __init__(self, window, seq, width, height, lines):
        self.window = window
        self.seq = seq
        self.width = width
        self.height = height
        self.lines = lines
        self.count = 0
        self.status = {}
        self.pixels = bytearray(width * height)
        self.fill_end = None
        self.lines_seen = 0
        self.sequence_wrong = set()

    @property
    def frames(self):
        return self.height // self.lines


class Receiver:
    """Receive profile of one link: framing, container parse and window frames.

    Call ``feed`` once per link word. ``set_crop`` gives the settings that the
    next container start takes. ``reset`` models the link side in reset or
    flushing: words up to ``until_cycle`` are ignored.
    """

    def __init__(self, crop=(0, 0, 0)):
        self.cycle = 0
        self.crop = crop
        self.windows = []
        self.packets = []
        self.ignore_until = -1
        self.frame = None
        self.active = None
        self.filling = None

    def set_crop(self, x0, y0, span_code):
        self.crop = (x0, y0, span_code)

    def reset(self, until_cycle):
        self.ignore_until = until_cycle
        self.frame = None
        if self.filling is not None:
            self._finish_fill(self.cycle)
        if self.active is not None:
            window = self.active.window
            if window.good is None:
                window.reset_cut = True
                self._end_window(self.active, False, self.cycle, "link reset")
            self.active = None

    def feed(self, data, ctrl):
        cycle = self.cycle
        self.cycle += 1
        if cycle <= self.ignore_until:
            return
        if self.filling is not None and cycle >= self.filling.fill_end:
            self._finish_fill(cycle)
        ordered = (ctrl & 0xF) == K_FIRST and (data >> 24) == 0xBC
        valid = (ctrl & SYNC) != 0 and (ctrl & CODE_ERROR) == 0
        if self.frame is not None:
            if not valid:
                self._end_frame(None, cycle, "abort")
            elif ordered:
                if data in EOF_NORMAL or data in EOF_TERMINATE:
                    self._end_frame(data, cycle, "")
                elif data in (SOFI3, SOFN3):
                    self._end_frame(None, cycle, "no EOF")
                    self._start_frame(data, cycle)
                else:
                    self._end_frame(None, cycle, "abort")
            elif ctrl & 0xF:
                self._end_frame(None, cycle, "abort")
            else:
                self.frame["words"].append(data)
        elif valid and ordered and data in (SOFI3, SOFN3):
            self._start_frame(data, cycle)

    def finish(self):
        """End the stream; idles are taken to follow, so a running fill completes."""
        if self.filling is not None:
            self._finish_fill(max(self.cycle, self.filling.fill_end))

    def _start_frame(self, sof, cycle):
        if sof == SOFI3 and self.active is not None:
            self._truncate(cycle, "SOFi3 before EOFt")
        self.frame = {"sof": sof, "words": [], "cycle": cycle}

    def _truncate(self, cycle, reason):
        container = self.active
        self.active = None
        window = container.window
        if window.good is None and container.fill_end is None:
            self._end_window(container, False, cycle, reason)

    def _end_frame(self, eof, cycle, reason):
        frame = self.frame
        self.frame = None
        words = frame["words"]
        crc_ok = len(words) > FC_HEADER_WORDS and crc32_words(words[:-1]) == words[-1]
        header = words[:FC_HEADER_WORDS]
        payload = words[FC_HEADER_WORDS:-1] if eof is not None else words[FC_HEADER_WORDS:]
        seq = header[3] & 0xFFFF if len(header) > 3 else None
        if frame["sof"] == SOFI3:
            self._end_sofi(frame, eof, crc_ok, payload, seq, cycle)
            return
        container = self.active
        if container is None:
            return
        container.count += 1
        place = container.count
        good = (eof is not None and crc_ok and len(payload) == container.width * container.lines // 4
                and seq == (container.seq + place) & 0xFFFF)
        if place <= container.frames:
            offset = (place - 1) * container.lines * container.width
            size = container.lines * container.width
            data = struct.pack(">%dI" % len(payload), *payload)[:size]
            container.pixels[offset:offset + len(data)] = data
        container.status[place] = good
        # count no line of a frame whose SEQ_CNT is wrong, since its place is unknown
        if seq is not None and seq != (container.seq + place) & 0xFFFF:
            container.sequence_wrong.add(place)
        elif place <= container.frames:
            received = min(len(payload), container.width * container.lines // 4)
            touched = min(container.lines, (4 * received + container.width - 1) // container.width)
            container.lines_seen = max(container.lines_seen, (place - 1) * container.lines + touched)
        window = container.window
        if window.good is None:
            self._check_window(container, place, cycle)
        if eof in EOF_TERMINATE:
            if place == container.frames:
                self._source_end(container, cycle)
            self.active = None
            if window.good is None and container.fill_end is None:
                self._end_window(container, False, cycle, "EOFt early")

    def _end_sofi(self, frame, eof, crc_ok, payload, seq, cycle):
        if eof is None or not crc_ok or len(payload) < HEADER_WORDS:
            return
        anc_bytes = payload[7]
        width = payload[16] & 0xFFFF
        height = payload[16] >> 16
        lines = payload[17] & 0xFF
        if not header_in_range(anc_bytes, width, height, lines):
            return
        if len(payload) != HEADER_WORDS + anc_bytes // 4:
            return
        if self.filling is not None:
            self._finish_fill(cycle)
        window = WindowFrame(len(self.windows), self.crop, frame["cycle"], cycle, width, height, lines)
        self.windows.append(window)
        container = _Container(window, seq, width, height, lines)
        self.active = container
        anc = payload[HEADER_WORDS:]
        if anc:
            tag = anc[0] >> 16
            number = anc[0] & 0xF
            spare = (anc[0] >> 4) & 0xFFF
            if tag == PACKET_TAG and spare == 0 and 1 <= number <= 8 and len(anc) >= number + 1:
                self.packets.append(Packet(anc[1:number + 1], cycle, window.number))
        x0, y0, span_code = window.crop
        span = span_of(span_code)
        if y0 >= height:
            window.first_frame = None
        else:
            window.first_frame = y0 // lines + 1
        last_line = y0 + WINDOW_HEIGHT * span - 1
        window.last_frame = last_line // lines + 1 if last_line < height else None

        # truncate at once a container whose SOFi3 frame ends with EOFt
        if eof in EOF_TERMINATE:
            self.active = None
            self._end_window(container, False, cycle, "EOFt on the SOFi3 frame")

    def _window_places(self, container, upto):
        window = container.window
        if window.first_frame is None:
            return []
        return list(range(window.first_frame, upto + 1))

    def _check_window(self, container, place, cycle):
        window = container.window
        if window.last_frame is not None and place >= window.last_frame:
            places = self._window_places(container, window.last_frame)
            good = all(container.status.get(number, False) for number in places)
            self._end_window(container, good, cycle, "" if good else "bad FC frame")

    def _source_end(self, container, cycle):
        window = container.window
        if window.good is not None:
            return
        span = window.span
        x0, y0, _ = window.crop
        complete = max(0, min(WINDOW_HEIGHT, (container.height - y0) // span)) if y0 < container.height else 0
        missing = WORDS_PER_LINE * (WINDOW_HEIGHT - complete)
        container.fill_end = cycle + missing
        container.fill_complete = complete
        self.filling = container

    def _finish_fill(self, cycle):
        container = self.filling
        self.filling = None
        window = container.window
        if cycle < container.fill_end:
            window.safe = WORDS_PER_LINE * container.fill_complete
            self._end_window(container, False, cycle, "container start during fill", keep_safe=True)
            return
        places = self._window_places(container, container.frames)
        good = all(container.status.get(number, False) for number in places)
        self._end_window(container, good, container.fill_end, "" if good else "bad FC frame")

    def _end_window(self, container, good, cycle, reason, keep_safe=False):
        window = container.window
        window.good = good
        window.end_cycle = cycle
        window.reason = reason
        x0, y0, span_code = window.crop
        window.words = window_words(container.pixels, container.width, container.height, x0, y0, span_code)
        if good:
            window.safe = WINDOW_WORDS
        elif not keep_safe:
            span = window.span
            places = self._window_places(container, container.frames)
            first_bad = None
            for number in places:
                if not container.status.get(number, False):
                    first_bad = number
                    break
            if first_bad is None:
                first_bad = container.count + 1
            line = (first_bad - 1) * container.lines
            safe_lines = max(0, min(WINDOW_HEIGHT, (line - y0) // span)) if line > y0 else 0
            window.safe = WORDS_PER_LINE * safe_lines
            # no window row can be sent before one of its lines has arrived
            arrived = first_bad - 1 if first_bad in container.sequence_wrong else first_bad
            seen = min(container.lines_seen, arrived * container.lines)
            rows = max(0, min(WINDOW_HEIGHT, (seen - y0 + span - 1) // span)) if seen > y0 else 0
            window.upper = WORDS_PER_LINE * rows


def window(words, x0=0, y0=0, span_code=0):
    """The first window frame that a list of (data, ctrl) words starts: (words, good)."""
    receiver = Receiver((x0, y0, span_code))
    for data, ctrl in words:
        receiver.feed(data, ctrl)
    receiver.finish()
    if not receiver.windows:
        return None, False
    frame = receiver.windows[0]
    return frame.words, bool(frame.good)
