# Top reference model

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mvr_model as link  # noqa: E402

CORE_NS = 11.42857
RX_NS = 18.82353
PIX_NS = 39.72195
LINE_CLOCKS = 800
FRAME_LINES = 525
ACTIVE_LINES = 480
ACTIVE_CLOCKS = 640

# Pipeline latency from a link word to the manager, and from a register commit
# or raster event to its user, is taken as anything from 0 to LATENCY_NS.
LATENCY_NS = 3000.0
# A flush after a reset release ends within FLUSH_NS.
FLUSH_NS = 3000.0

ORDERED = 0b101000
DATA = 0b100000
IDLE_WORD = (0xBC95B5B5, ORDERED)
NO_SYNC_WORD = (0x00000000, 0b000000)
EOFT_WORD = 0xBC957575

BACK = 0x01
CROP = 0x10
WIN = 0x20


class ModelError(Exception):
    pass


def interval(lo, hi=None):
    return (float(lo), float(lo if hi is None else hi))


def shift(iv, delta_lo, delta_hi=None):
    return (iv[0] + delta_lo, iv[1] + (delta_lo if delta_hi is None else delta_hi))


def before(a, b):
    return a[1] < b[0]


# Source pictures

class Picture(link.Source):
    """A camera picture with a marked column band that tells its frame number."""

    def __init__(self, source, frame, width, height, lines, marked=True):
        variant = frame % 4 if marked else 7
        super().__init__(width, height, lines, 0x100 * (source + 1) + variant)
        self.source = source
        self.variant = variant
        self.marked = marked

    def pixel(self, x, y):
        value = ((x * 7) ^ ((y % 16) * 29)) + 41 * self.source + (x >> 4)
        if self.marked and x < 8:
            value = 0x80 + 37 * self.variant + 11 * self.source + 3 * (y % 16) + x
        return value & 0xFF

    def words(self, start, count):
        out = []
        for index in range(start, start + count):
            x = (4 * index) % self.width
            y = (4 * index) // self.width
            out.append((self.pixel(x, y) << 24) | (self.pixel(x + 1, y) << 16)
                       | (self.pixel(x + 2, y) << 8) | self.pixel(x + 3, y))
        return out


def picture_words(picture, pieces):
    """Link words of container pieces, with payload words from the picture."""
    words = []
    for piece in pieces:
        if piece[0] == "p":
            words.extend((value, link.DATA_CTRL) for value in picture.words(piece[2], piece[3]))
        else:
            words.extend(link.expand([piece]))
    return words


# Configuration registers

def packet_words(writes):
    words = [(0x4D56 << 16) | len(writes)]
    for address, value in writes:
        words.append(((address & 0xFF) << 24) | (value & 0xFFFFFF))
    return words


def win_value(column, line, zoom, enable):
    return (column & 0x7F) | ((line & 0x1FF) << 7) | (int(zoom) << 16) | (int(enable) << 17)


def crop_value(x0, y0, code):
    return (x0 & 0x7FF) | ((y0 & 0x7FF) << 11) | ((code & 3) << 22)


def crop_fields(value):
    x0 = value & 0x7FF
    y0 = (value >> 11) & 0x7FF
    code = (value >> 22) & 3
    return x0, y0, code


def win_fields(value):
    return {"column": value & 0x7F, "line": (value >> 7) & 0x1FF,
            "zoom": (value >> 16) & 1, "enable": (value >> 17) & 1}


def reset_registers():
    registers = {BACK: 0}
    for n in range(4):
        registers[CROP + n] = 0
        registers[WIN + n] = 0
    return registers


def commit(registers, writes):
    state = dict(registers)
    for address, value in writes:
        if address in state:
            state[address] = value & 0xFFFFFF
    return state


def window_lines(win):
    if not win["enable"]:
        return None
    height = 240 if win["zoom"] else 120
    first = win["line"]
    last = min(first + height, ACTIVE_LINES) - 1
    if first > last:
        return None
    return first, last


# Display compositing

def compose_pixel(display, contents, h, v):
    for n in range(4):
        win = display["windows"][n]
        if not win["enable"]:
            continue
        zoom = win["zoom"]
        x0 = 8 * win["column"]
        y0 = win["line"]
        if not (x0 <= h < x0 + (320 if zoom else 160) and y0 <= v < y0 + (240 if zoom else 120)):
            continue
        key = win["content"]
        if key is None:
            return display["back"]
        i = (v - y0) >> zoom
        j = (h - x0) >> zoom
        word = contents[key][20 * i + j // 8]
        return (word >> (8 * (j % 8))) & 0xFF
    return display["back"]


# Link streams

class Container:
    """One container of a schedule; errors are those of the link model's container_pieces."""

    def __init__(self, width, height, lines, frame, writes=(), errors=(), marked=True, gap=link.MIN_GAP,
                 extra_anc=0):
        self.width = width
        self.height = height
        self.lines = lines
        self.frame = frame
        self.writes = list(writes)
        self.errors = [tuple(e) for e in errors]
        self.marked = marked
        self.gap = gap
        self.extra_anc = extra_anc

    def words(self, source, cache):
        key = (source, self.width, self.height, self.lines, self.frame % 4 if self.marked else -1,
               tuple(self.writes), tuple(self.errors), self.gap, self.extra_anc)
        if key not in cache:
            picture = Picture(source, self.frame, self.width, self.height, self.lines, self.marked)
            anc = (link.packet(self.writes) if self.writes else []) + [0] * self.extra_anc
            pieces = link.container_pieces(picture, anc=anc, errors=self.errors, gap=self.gap)
            cache[key] = picture_words(picture, pieces)
        return cache[key]


def frame_ends(words):
    """Offsets of the EOF word of every FC frame."""
    ends = []
    for index, (data, ctrl) in enumerate(words):
        if ctrl & 0xF == link.K_FIRST and (data in link.EOF_NORMAL or data in link.EOF_TERMINATE):
            ends.append(index)
    return ends


class Schedule:
    """What the bench does in one run, in the order it happens."""

    def __init__(self, name, pix_ns=PIX_NS, rx_ns=RX_NS):
        self.name = name
        self.pix_ns = pix_ns
        self.rx_ns = rx_ns
        self.release = {"core": 200.0, "rx": 200.0, "pix": 200.0}
        self.links = [[] for _ in range(4)]
        self.resets = []
        self.end = (1, 1, 0)
        self.markers = {}
        self.watchdog_ns = 0.0
        self.allow_branches = 8

    def wait(self, n, epoch, time_ns):
        self.links[n].append(("wait", epoch, float(time_ns)))

    def send(self, n, container):
        self.links[n].append(("container", container))

    def idle(self, n, count):
        self.links[n].append(("raw", [IDLE_WORD] * count))

    def raw(self, n, words):
        self.links[n].append(("raw", list(words)))

    def idle_word(self, n, word):
        self.links[n].append(("idleword", word))

    def reset(self, epoch, time_ns, which, length_ns=160.0):
        self.resets.append({"epoch": epoch, "time": float(time_ns), "which": set(which),
                            "length": float(length_ns)})

    def line_time(self, frame, line):
        return ((frame * FRAME_LINES + line) * LINE_CLOCKS) * self.pix_ns

    def frame_ns(self):
        return FRAME_LINES * LINE_CLOCKS * self.pix_ns


class Run:
    """Times of every event of a schedule, and the display it must give."""

    def __init__(self, schedule):
        self.s = schedule
        self.cache = {}
        self.notes = []
        self.anchors = {0: interval(0.0)}
        self.epoch_end = {}
        self.reset_times = []
        self._anchors()
        self.streams = [self._stream(n) for n in range(4)]
        self.containers = [c for stream in self.streams for c in stream["containers"]]
        for item in self.containers:
            item["start"] = self.time_of(item["link"], item["ends"][0])

    # raster and epochs

    def _anchors(self):
        s = self.s
        blank = (FRAME_LINES - ACTIVE_LINES) * LINE_CLOCKS * s.pix_ns
        start = max(s.release["core"], s.release["pix"])
        epoch = 1
        # Anchors are points: every event that a run checks against the raster is
        # scheduled from the same anchor, so only the flush time is estimated here.
        self.anchors[1] = interval(start + blank + FLUSH_NS / 2)
        for event in sorted(s.resets, key=lambda e: (e["epoch"], e["time"])):
            assert_time = shift(self.anchors[event["epoch"]], event["time"])
            release = shift(assert_time, event["length"])
            record = {"which": event["which"], "assert": assert_time, "release": release}
            self.reset_times.append(record)
            if event["which"] & {"core", "pix"}:
                self.epoch_end[epoch] = assert_time
                epoch += 1
                self.anchors[epoch] = shift(release, blank + FLUSH_NS / 2)
                record["epoch"] = epoch
        self.last_epoch = epoch

    def line_start(self, epoch, frame, line):
        return shift(self.anchors[epoch], self.s.line_time(frame, line))

    def frame_start(self, epoch, frame):
        if frame == 0:
            blank = (FRAME_LINES - ACTIVE_LINES) * LINE_CLOCKS * self.s.pix_ns
            return shift(self.anchors[epoch], -blank)
        return self.line_start(epoch, frame - 1, ACTIVE_LINES)

    def sample_time(self, epoch, frame):
        """Output frame start as the core side copies the active set."""
        ofs = self.frame_start(epoch, frame)
        return (ofs[0], ofs[1] + 300.0)

    def frames(self):
        out = []
        end_epoch, end_frame, end_line = self.s.end
        for epoch in range(1, self.last_epoch + 1):
            frame = 0
            while True:
                if epoch == end_epoch and (frame > end_frame or (frame == end_frame and end_line == 0)):
                    break
                if epoch > end_epoch:
                    break
                ofs = self.frame_start(epoch, frame)
                if epoch in self.epoch_end and not before(ofs, self.epoch_end[epoch]):
                    break
                out.append((epoch, frame))
                frame += 1
        return out

    # link words and their times

    def _stream(self, n):
        """Words of link n in order, as segments with their start time and cycle."""
        ops = []
        segments = []
        containers = []
        time = interval(0.0)
        cycle = 0
        for item in self.s.links[n]:
            if item[0] == "wait":
                target = shift(self.anchors[item[1]], item[2])
                ops.append(("wait", item[1], item[2]))
                if before(time, target):
                    gap = int(round((target[0] - time[0]) / self.s.rx_ns))
                    if gap:
                        segments.append({"cycle": cycle, "time": time, "words": None, "count": gap})
                        cycle += gap
                    time = shift(target, 0.0, self.s.rx_ns)
                elif not before(target, time):
                    raise ModelError("link %d: wait at epoch %d %.0f ns meets the stream" % (n, item[1], item[2]))
            elif item[0] == "idleword":
                ops.append(("idleword", item[1]))
            else:
                if time is None:
                    raise ModelError("link %d sends before its first wait" % n)
                if item[0] == "raw":
                    words = item[1]
                else:
                    words = item[1].words(n, self.cache)
                    ends = frame_ends(words)
                    containers.append({"link": n, "container": item[1], "cycle": cycle, "sof": time,
                                       "ends": [cycle + e for e in ends]})
                ops.append(("words", words))
                segments.append({"cycle": cycle, "time": time, "words": words, "count": len(words)})
                cycle += len(words)
                time = shift(time, len(words) * self.s.rx_ns)
        return {"ops": ops, "segments": segments, "containers": containers, "cycles": cycle}

    def time_of(self, n, cycle):
        for segment in reversed(self.streams[n]["segments"]):
            if segment["cycle"] <= cycle:
                return shift(segment["time"], (cycle - segment["cycle"]) * self.s.rx_ns)
        return interval(0.0)

    def cycle_at(self, n, time):
        for segment in reversed(self.streams[n]["segments"]):
            if segment["time"][0] <= time:
                return segment["cycle"] + int((time - segment["time"][0]) / self.s.rx_ns)
        return 0

    def link_resets(self, n):
        return [r for r in self.reset_times if ("rx%d" % n) in r["which"] or "core" in r["which"]]

    def receive(self, n, crops=None):
        """Feed link n's words to the link model, with its resets, and the crops if given."""
        receiver = link.Receiver()
        stream = self.streams[n]
        resets = []
        for record in self.link_resets(n):
            start = self.cycle_at(n, record["assert"][0])
            until = self.cycle_at(n, record["release"][1]) + 1
            resets.append((start, until))
        resets.sort()
        starts = dict((c["cycle"], c) for c in stream["containers"])
        cycle = 0
        for segment in stream["segments"]:
            words = segment["words"] or [IDLE_WORD] * segment["count"]
            for data, ctrl in words:
                while resets and resets[0][0] <= cycle:
                    receiver.reset(resets.pop(0)[1])
                if crops is not None and cycle in starts:
                    receiver.set_crop(*crops.get(id(starts[cycle]), (0, 0, 0)))
                receiver.feed(data, ctrl)
                cycle += 1
        receiver.finish()
        return receiver

    def _check_resets(self, n):
        """Every container SOF is clear of each reset and flush, or in the first cycle after it."""
        for record in self.link_resets(n):
            a = record["assert"]
            r = record["release"]
            for item in self.streams[n]["containers"]:
                sof = item["sof"]
                if before(sof, a) or before(shift(r, FLUSH_NS), sof):
                    continue
                if before(a, sof) and before(sof, shift(r, self.s.rx_ns + 1.0)):
                    continue
                raise ModelError("link %d container at %.0f ns meets a reset or flush" % (n, sof[0]))

    # configuration

    def packets(self):
        out = []
        for n in range(4):
            self._check_resets(n)
            receiver = self.receive(n)
            self.first_pass = getattr(self, "first_pass", {})
            self.first_pass[n] = receiver
            for packet in receiver.packets:
                time = shift(self.time_of(n, packet.ready_cycle), 0.0, LATENCY_NS)
                # A link reset that meets the transfer may cut it, and a cut
                # packet is discarded whole, so both outcomes stand.
                maybe = False
                for record in self.link_resets(n):
                    if not before(time, record["assert"]) and not before(record["assert"], time):
                        if "core" in record["which"]:
                            raise ModelError("link %d packet at %.0f ns meets a core reset" % (n, time[0]))
                        maybe = True
                        self.notes.append("link %d packet at %.0f ns is committed or cut by a link reset" % (n, time[0]))
                writes = [(w >> 24, w & 0xFFFFFF) for w in packet.words]
                out.append({"time": time, "link": n, "writes": writes, "maybe": maybe})
        out.sort(key=lambda p: p["time"][0])
        return out

    def config_branches(self):
        """Each branch: list of (time, registers, writes) after every change; writes is None for a core reset."""
        events = [("packet", p["time"], p) for p in self.packets()]
        for record in self.reset_times:
            if "core" in record["which"]:
                events.append(("clear", record["assert"], None))
        events.sort(key=lambda e: e[1][0])
        branches = [[(interval(-1.0), reset_registers(), [])]]
        index = 0
        while index < len(events):
            group = [events[index]]
            while index + len(group) < len(events) and not before(group[-1][1], events[index + len(group)][1]):
                group.append(events[index + len(group)])
            index += len(group)
            if len(group) > 1 and any(e[0] == "clear" for e in group):
                raise ModelError("a packet commit meets a core reset")
            if len(group) > 2:
                raise ModelError("three packets commit together")
            orders = [group]
            if any(e[0] == "packet" and e[2]["maybe"] for e in group):
                if len(group) > 1:
                    raise ModelError("a packet that a link reset may cut meets another commit")
                orders = [group, []]
            if len(group) == 2:
                orders = [group, group[::-1]]
                self.notes.append("packets of links %d and %d commit in either order"
                                  % (group[0][2]["link"], group[1][2]["link"]))
            grown = []
            for branch in branches:
                for order in orders:
                    history = list(branch)
                    for kind, time, packet in order:
                        if kind == "clear":
                            history.append((time, reset_registers(), None))
                        else:
                            history.append((time, commit(history[-1][1], packet["writes"]), packet["writes"]))
                    if len(group) == 2:
                        # only the state after both commits is ever sampled
                        span = (min(group[0][1][0], group[1][1][0]), max(group[0][1][1], group[1][1][1]))
                        first_writes = history[-2][2]
                        last = history[-1]
                        history[-2:] = [(span, last[1], first_writes + last[2])]
                    grown.append(history)
            branches = grown
        return branches

    @staticmethod
    def registers_at(history, time):
        state = history[0][1]
        for when, value, writes in history[1:]:
            if before(when, time):
                state = value
            elif not before(time, when):
                raise ModelError("a register commit meets an output frame start at %.0f ns" % time[0])
        return state

    # crop settings in force at each container start

    def crop_at_starts(self, history):
        crops = {}
        for n in range(4):
            events = []
            for when, state, writes in history[1:]:
                if writes is None:
                    events.append(("corereset", when, None))
                    continue
                values = [v for a, v in writes if a == CROP + n]
                for value in values:
                    events.append(("commit", when, value & 0xFFFFFF))
            # the release of the reset at power-up is a link reset too
            events.append(("rxreset", interval(self.s.release["rx"]), None))
            for record in self.reset_times:
                if ("rx%d" % n) in record["which"]:
                    events.append(("rxreset", record["release"], None))
            accepted = set(w.sofi_cycle for w in self.first_pass[n].windows)
            for item in self.containers:
                if item["link"] == n and item["cycle"] in accepted:
                    events.append(("start", item["start"], item))
            events.sort(key=lambda e: e[1][0])
            link_value = 0
            held = 0
            request = None
            pending = None
            uncertain = False
            for kind, when, value in events:
                if kind == "commit":
                    if request is None:
                        held = value
                        request = shift(when, 0.0, LATENCY_NS)
                    else:
                        pending = value
                elif kind == "rxreset":
                    link_value = 0
                    uncertain = False
                    if request is None:
                        request = shift(when, 0.0, LATENCY_NS)
                elif kind == "corereset":
                    held = 0
                    request = None
                    pending = None
                    if link_value != 0:
                        uncertain = True
                else:
                    if request is not None:
                        if before(request, when):
                            link_value = held
                            uncertain = False
                            request = None
                            if pending is not None:
                                held = pending
                                pending = None
                                request = shift(when, 0.0, LATENCY_NS)
                        elif request[0] < when[0]:
                            raise ModelError("link %d crop request meets a container start at %.0f ns" % (n, when[0]))
                    crops[id(value)] = None if uncertain and link_value != 0 else crop_fields(link_value)
        return crops

    # window frames of one source

    def window_frames(self, n, crops):
        receiver = self.receive(n, crops)
        items = dict((c["cycle"], c) for c in self.streams[n]["containers"])
        out = []
        for window in receiver.windows:
            item = items.get(window.sofi_cycle)
            if item is None:
                raise ModelError("link %d window frame at cycle %d has no container" % (n, window.sofi_cycle))
            if window.reset_cut or window.end_cycle is None:
                self.notes.append("link %d frame %d never ends (%s)" % (
                    n, item["container"].frame, "reset" if window.reset_cut else "container cut"))
                continue
            if crops.get(id(item), 0) is None:
                raise ModelError("link %d frame %d has an unknown crop after a core reset" % (n, item["container"].frame))
            first = getattr(window, "first_frame", None)
            if first is not None and first < len(item["ends"]):
                first_end = self.time_of(n, item["ends"][first])
            else:
                first_end = self.time_of(n, window.end_cycle)
            end = shift(self.time_of(n, window.end_cycle), 0.0, LATENCY_NS)
            for record in self.link_resets(n):
                if "core" in record["which"] and not before(end, record["assert"]) and not before(record["assert"], end):
                    raise ModelError("link %d frame %d ends at a core reset" % (n, item["container"].frame))
            out.append({"start": (self.time_of(n, window.start_cycle)[0], first_end[1] + LATENCY_NS),
                        "end": end, "good": bool(window.good), "key": (n, window.sofi_cycle),
                        "content": tuple(window.words), "frame": item["container"].frame})
        return out

    # bars of one window

    def bars(self, n, history):
        out = []
        quarter = 200 * self.s.pix_ns
        for epoch, frame in self.frames():
            ofs = self.frame_start(epoch, frame)
            win = win_fields(self.registers_at(history, self.sample_time(epoch, frame))[WIN + n])
            lines = window_lines(win)
            if lines is None:
                continue
            first, last = lines
            if first == 0:
                start = (ofs[0] - LATENCY_NS, self.line_start(epoch, frame, 0)[1] + LATENCY_NS)
            else:
                start = (self.line_start(epoch, frame, first - 1)[0] - LATENCY_NS,
                         self.line_start(epoch, frame, first)[1] + LATENCY_NS)
            end = (self.line_start(epoch, frame, last)[0] - quarter,
                   self.line_start(epoch, frame, last + 1)[1] + LATENCY_NS)
            cut = self.epoch_end.get(epoch)
            if cut is not None and not before(end, cut):
                if before(cut, start):
                    continue
                end = shift(cut, 0.0, LATENCY_NS)
            out.append({"key": (epoch, frame), "start": start, "end": end})
        return out

    # buffer manager of one source

    def manage(self, n, history, crops):
        frames = self.window_frames(n, crops)
        bars = self.bars(n, history)
        clears = [r["assert"] for r in self.reset_times if "core" in r["which"]]

        def bar_index(time):
            for k, bar in enumerate(bars):
                if not before(time, bar["start"]) and not before(bar["end"], time):
                    return k
            return None

        def first_bar_after(time):
            for k, bar in enumerate(bars):
                if before(time, bar["start"]):
                    return k
            return len(bars)

        def clear_between(a, b):
            return any(before(a, c) and before(c, b) for c in clears)

        # state: index, swaps [(affects_from_bar, time, key)], waiting (release time) or None
        branches = []
        stack = [(0, [], None, [])]
        while stack:
            index, swaps, waiting, choices = stack.pop()
            if index == len(frames):
                branches.append((swaps, choices))
                continue
            frame = frames[index]
            if waiting is not None and clear_between(waiting["since"], frame["start"]):
                waiting = None
            if waiting is not None:
                release = waiting["release"]
                if before(release, frame["start"]):
                    waiting = None
                elif before(frame["start"], release):
                    stack.append((index + 1, swaps, waiting, choices + ["drop %d" % index]))
                    continue
                else:
                    stack.append((index + 1, swaps, waiting, choices + ["drop %d" % index]))
                    stack.append((index, swaps, None, choices + ["take %d" % index]))
                    continue
            if not frame["good"]:
                stack.append((index + 1, swaps, None, choices))
                continue
            end = frame["end"]
            k = bar_index(end)
            if k is None:
                swap = (first_bar_after(end), end, frame["key"], end)
                stack.append((index + 1, swaps + [swap], None, choices))
                continue
            bar = bars[k]
            barred = (k + 1, bar["end"], frame["key"], end)
            wait = {"release": bar["end"], "since": end}
            if end[0] > bar["start"][1] and end[1] < bar["end"][0]:
                stack.append((index + 1, swaps + [barred], wait, choices))
            elif end[0] <= bar["start"][1]:
                free = (k, end, frame["key"], end)
                stack.append((index + 1, swaps + [barred], wait, choices + ["bar %d" % index]))
                stack.append((index + 1, swaps + [free], None, choices + ["free %d" % index]))
            else:
                late = (k + 1, (min(end[0], bar["end"][0]), max(end[1], bar["end"][1])), frame["key"], end)
                stack.append((index + 1, swaps + [late], wait, choices))
        out = []
        for swaps, choices in branches:
            shown = {}
            for k, bar in enumerate(bars):
                front = None
                for affects, time, key, done in swaps:
                    if affects > k:
                        continue
                    wiped = any(before(done, c) and before(c, bar["start"]) for c in clears)
                    front = None if wiped else key
                shown[bar["key"]] = front
            out.append((shown, choices))
        self.frame_index = getattr(self, "frame_index", {})
        for frame in frames:
            self.frame_index[frame["key"]] = frame
        return out

    # the display of every output frame, per branch

    def displays(self):
        results = []
        for history in self.config_branches():
            crops = self.crop_at_starts(history)
            per_source = [self.manage(n, history, crops) for n in range(4)]
            combos = [([], [])]
            for n in range(4):
                combos = [(shown + [s], why + [w]) for shown, why in combos for s, w in per_source[n]]
            for shown_list, why in combos:
                sequence = {}
                for epoch, frame in self.frames():
                    state = self.registers_at(history, self.sample_time(epoch, frame))
                    windows = []
                    for n in range(4):
                        win = win_fields(state[WIN + n])
                        key = shown_list[n].get((epoch, frame))
                        win["content"] = None if key is None else self.frame_index[key]["content"]
                        windows.append(win)
                    sequence[(epoch, frame)] = {"back": state[BACK], "windows": windows}
                results.append((sequence, why))
        unique = []
        for sequence, why in results:
            if not any(same_sequence(sequence, other) for other, _ in unique):
                unique.append((sequence, why))
        if len(unique) > self.s.allow_branches:
            raise ModelError("%d branches: %s" % (len(unique), [w for _, w in unique]))
        return unique


def same_sequence(a, b):
    if a.keys() != b.keys():
        return False
    for key in a:
        da = a[key]
        db = b[key]
        if da["back"] != db["back"]:
            return False
        for wa, wb in zip(da["windows"], db["windows"]):
            if (wa["enable"], wa["zoom"], wa["column"], wa["line"]) != (wb["enable"], wb["zoom"], wb["column"], wb["line"]):
                return False
            if wa["enable"] and wa["content"] != wb["content"]:
                return False
    return True
