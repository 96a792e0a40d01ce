import bisect

# OPCODES
WRITE_INDEX = 0x1
WRITE_BASE = 0x2
WRITE_DELTA = 0x3
WRITE_LINES = 0x4
WRITE_PREFIX = 0x5
SET_LAYER = 0x6
SET_DICT = 0x7
OPEN_OUTPUT = 0x8
RUN = 0x9
READ_LINES = 0xA
READ_PREFIX = 0xB
READ_STATUS = 0xC

BUFFER_OPCODES = (WRITE_LINES, WRITE_PREFIX, SET_DICT, OPEN_OUTPUT, RUN, READ_LINES, READ_PREFIX)

# DICTIONARY KINDS
ZERO = 0
CONSTANT = 1
SIGNED4 = 2
UNSIGNED4 = 3
HIGH4 = 4

FIELD_NIBBLES = {ZERO: 0, CONSTANT: 0, SIGNED4: 1, UNSIGNED4: 1, HIGH4: 1}
RAW_NIBBLES = 2                  # entry 3

# SIZES
LANES = 16
MAX_WINDOWS = 512
LINES = 256
STREAM_NIBBLES = LINES * 32
INDEX_ROWS = 1024
MASK128 = (1 << 128) - 1


class ModelError(Exception):
    """A scenario that the specification does not make deterministic, or that reads unwritten data."""


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def header(opcode, target=0, address=0, count=0, operands=0):
    return (opcode & 0xF) | (target & 0xF) << 4 | (address & 0xFFF) << 8 | (count & 0xFFF) << 20 | operands << 32


def step_term(enable, negative, shift_code):
    return (1 << 4 if enable else 0) | (1 << 3 if negative else 0) | shift_code


def pack_values(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFF) << (8 * lane)
    return word


def window_word(weights, acts, enables):
    word = 0
    for lane in range(LANES):
        if enables[lane]:
            word |= ((weights[lane] & 0xFF) | (acts[lane] & 0xFF) << 8 | 1 << 16) << (17 * lane)
    return word


def classify(value, dictionary):
    """Entry, field and nibble count for one value, as the compressor codes it."""
    byte = value & 0xFF
    best = (3, byte, RAW_NIBBLES)
    for entry, (kind, constant) in enumerate(dictionary):
        if kind == ZERO:
            match, field = byte == 0, 0
        elif kind == CONSTANT:
            match, field = byte == constant, 0
        elif kind == SIGNED4:
            match, field = -8 <= signed(byte, 8) <= 7, byte & 0xF
        elif kind == UNSIGNED4:
            match, field = byte <= 15, byte & 0xF
        else:
            match, field = byte & 0xF == 0, byte >> 4
        if match and FIELD_NIBBLES[kind] < best[2]:
            best = (entry, field, FIELD_NIBBLES[kind])
    return best


def decode_field(entry, field, dictionary):
    if entry == 3:
        return signed(field, 8)
    kind, constant = dictionary[entry]
    if kind == ZERO:
        return 0
    if kind == CONSTANT:
        return signed(constant, 8)
    if kind == SIGNED4:
        return signed(field, 4)
    if kind == UNSIGNED4:
        return field
    return signed(field << 4, 8)


def entry_nibbles(entry, dictionary):
    return RAW_NIBBLES if entry == 3 else FIELD_NIBBLES[dictionary[entry][0]]


def compress(values, dictionary):
    """Prefix word and payload nibbles of one window."""
    prefix_word = 0
    nibbles = []
    for lane, value in enumerate(values):
        entry, field, count = classify(value, dictionary)
        prefix_word |= entry << (2 * lane)
        for nibble in range(count):
            nibbles.append((field >> (4 * nibble)) & 0xF)
    return prefix_word, nibbles


def requantize(base_byte, delta_code, step0, step1):
    total = 0
    for step in (step0, step1):
        if bits(step, 4, 1):
            term = delta_code * (1 << bits(step, 0, 3))
            total += -term if bits(step, 3, 1) else term
    rounded = (total + 4) // 8
    return max(-128, min(127, base_byte + rounded))


class Buffer:

    def __init__(self):
        self.lines = [None] * LINES
        self.prefix = [None] * (MAX_WINDOWS // 2)
        self.dictionary = [(ZERO, 0)] * 3

    def forget(self):
        self.lines = [None] * LINES
        self.prefix = [None] * (MAX_WINDOWS // 2)

    def forget_lines(self, lines):
        for line in lines:
            self.lines[line] = None

    def prefix_word(self, window):
        row = self.prefix[window // 2]
        if row is None:
            raise ModelError(f"prefix row {window // 2} read before it was written")
        return bits(row, 32 * (window % 2), 32)

    def nibble(self, position):
        line = self.lines[position // 32]
        if line is None:
            raise ModelError(f"line {position // 32} read before it was written")
        return bits(line, 4 * (position % 32), 4)


class Output:

    def __init__(self, buffer_number, count):
        self.buffer = buffer_number
        self.count = count
        self.accepted = 0
        self.position = 0
        self.stored = 0
        self.dropping = False
        self.even_word = 0
        self.touched = set()
        self.last_writeback = None
        self.half_lines = []          # per writeback: [line, half, nibble mask, nibbles] of each half-line it fills


class CbufModel:
    """State of the block, changed one packet or one writeback at a time in the order they take effect."""

    def __init__(self, prefix_pair=False):
        self.prefix_pair = prefix_pair    # a prefix row is written once for its two windows
        self.index = [None] * INDEX_ROWS
        self.base = [[None] * 256 for _ in range(4)]
        self.delta = [[None] * 64 for _ in range(4)]
        self.buffers = [Buffer(), Buffer()]
        self.reset_core()

    def reset_core(self):
        self.step0 = 0
        self.step1 = 0
        self.threshold = 0
        for buffer in self.buffers:
            buffer.dictionary = [(ZERO, 0)] * 3
        self.error = False
        self.overflow = False
        self.output = None
        self.last_buffer = 0
        self.last_stored = 0
        self.last_end = 0

    # STATUS

    def status(self):
        """The status word of an idle block; while busy only the error flag and the buffer bit are certain."""
        stored = self.output.stored if self.output else self.last_stored
        end = self.output.position if self.output else self.last_end
        return (int(self.error) | int(self.overflow) << 1 | self.last_buffer << 3 | stored << 16
                | (end // 32) << 32 | (end % 32) << 48)

    # REJECTION

    def rejected(self, beat, open_buffer):
        opcode = bits(beat, 0, 4)
        target = bits(beat, 4, 4)
        address = bits(beat, 8, 12)
        count = bits(beat, 20, 12)
        if opcode in BUFFER_OPCODES:
            if target > 1 or target == open_buffer:
                return True
        if opcode == WRITE_INDEX:
            return not 1 <= count <= 512 or address + count > 512
        if opcode in (WRITE_BASE, WRITE_LINES, WRITE_PREFIX):
            return not 1 <= count <= 256 or address + count > 256
        if opcode == WRITE_DELTA:
            return not 1 <= count <= 64 or address + count > 64
        if count != 0:
            return True
        if opcode == SET_LAYER:
            return False
        if opcode == SET_DICT:
            return any(bits(beat, 32 + 16 * entry, 3) > HIGH4 for entry in range(3))
        if opcode == OPEN_OUTPUT:
            return not 1 <= bits(beat, 32, 10) <= 512
        if opcode == RUN:
            windows = bits(beat, 32, 10)
            passes = bits(beat, 48, 11)
            base = bits(beat, 64, 10)
            return not 1 <= windows <= 512 or not 1 <= passes <= 1024 or base + passes * windows > 1024
        if opcode in (READ_LINES, READ_PREFIX):
            lines = bits(beat, 32, 9)
            return not 1 <= lines <= 256 or address + lines > 256
        if opcode == READ_STATUS:
            return False
        return True

    # WRITES

    def write(self, beats):
        opcode = bits(beats[0], 0, 4)
        target = bits(beats[0], 4, 4)
        address = bits(beats[0], 8, 12)
        for offset, beat in enumerate(beats[1:]):
            if opcode == WRITE_INDEX:
                self.index[2 * (address + offset)] = bits(beat, 0, 64)
                self.index[2 * (address + offset) + 1] = bits(beat, 64, 64)
            elif opcode == WRITE_BASE:
                for lane in range(4):
                    self.base[lane][address + offset] = bits(beat, 32 * lane, 32)
            elif opcode == WRITE_DELTA:
                for lane in range(4):
                    self.delta[lane][address + offset] = bits(beat, 16 * lane, 16)
            elif opcode == WRITE_LINES:
                self.buffers[target].lines[address + offset] = beat & MASK128
            else:
                self.buffers[target].prefix[address + offset] = bits(beat, 0, 64)

    def forget_written(self, beats, taken):
        """Mark what the first taken payload beats of a cut packet may have written as unknown."""
        opcode = bits(beats[0], 0, 4)
        target = bits(beats[0], 4, 4)
        address = bits(beats[0], 8, 12)
        for offset in range(max(0, taken - 1)):
            entry = address + offset
            if opcode == WRITE_INDEX and entry < 512:
                self.index[2 * entry] = None
                self.index[2 * entry + 1] = None
            elif opcode == WRITE_BASE and entry < 256:
                for lane in range(4):
                    self.base[lane][entry] = None
            elif opcode == WRITE_DELTA and entry < 64:
                for lane in range(4):
                    self.delta[lane][entry] = None
            elif opcode == WRITE_LINES and target < 2 and entry < 256:
                self.buffers[target].lines[entry] = None
            elif opcode == WRITE_PREFIX and target < 2 and entry < 256:
                self.buffers[target].prefix[entry] = None

    # READS

    def read_response(self, beat):
        opcode = bits(beat, 0, 4)
        target = bits(beat, 4, 4)
        address = bits(beat, 8, 12)
        count = bits(beat, 32, 9)
        buffer = self.buffers[target]
        payload = []
        for offset in range(count):
            if opcode == READ_LINES:
                line = buffer.lines[address + offset]
                if line is None:
                    raise ModelError(f"READ_LINES of unwritten line {address + offset} of buffer {target}")
                payload.append(line)
            else:
                row = buffer.prefix[address + offset]
                if row is None:
                    raise ModelError(f"READ_PREFIX of unwritten row {address + offset} of buffer {target}")
                payload.append(row)
        return payload

    # RUNS

    def weights(self, row):
        word = self.index[row]
        if word is None:
            raise ModelError(f"run reads unwritten index row {row}")
        result = []
        for lane in range(4):
            index_word = bits(word, 16 * lane, 16)
            base_entry = self.base[lane][bits(index_word, 0, 8)]
            delta_entry = self.delta[lane][bits(index_word, 8, 6)]
            if base_entry is None or delta_entry is None:
                raise ModelError(f"run reads an unwritten table entry through index row {row}")
            for k in range(4):
                result.append(requantize(signed(base_entry >> (8 * k), 8), signed(delta_entry >> (4 * k), 4),
                                         self.step0, self.step1))
        return result

    def activations(self, buffer_number, windows):
        buffer = self.buffers[buffer_number]
        position = 0
        result = []
        for window in range(windows):
            word = buffer.prefix_word(window)
            values = []
            for lane in range(LANES):
                entry = bits(word, 2 * lane, 2)
                field = 0
                for nibble in range(entry_nibbles(entry, buffer.dictionary)):
                    field |= buffer.nibble(position) << (4 * nibble)
                    position += 1
                values.append(decode_field(entry, field, buffer.dictionary))
            result.append(values)
        return result

    def run(self, beat):
        """Operand windows of a run in issue order, each with its pass and window; a pass marker is 0."""
        buffer_number = bits(beat, 4, 4)
        windows = bits(beat, 32, 10)
        passes = bits(beat, 48, 11)
        base = bits(beat, 64, 10)
        acts = self.activations(buffer_number, windows)
        issued = []
        for pass_number in range(passes):
            for window in range(windows):
                weights = self.weights(base + pass_number * windows + window)
                enables = [acts[window][lane] != 0 and abs(weights[lane]) >= self.threshold for lane in range(LANES)]
                if any(enables):
                    issued.append((window_word(weights, acts[window], enables), pass_number, window))
            issued.append((0, pass_number, None))
        return issued

    # OUTPUTS

    def open_output(self, buffer_number, count):
        self.output = Output(buffer_number, count)
        self.last_buffer = buffer_number

    def writeback(self, values):
        """Take one writeback into the open output; returns True once the output has all it was opened for."""
        output = self.output
        buffer = self.buffers[output.buffer]
        number = output.accepted
        output.accepted += 1
        prefix_word, nibbles = compress(values, buffer.dictionary)
        halves = []
        if not output.dropping:
            if number >= MAX_WINDOWS or output.position + len(nibbles) > STREAM_NIBBLES:
                output.dropping = True
                self.overflow = True
        if not output.dropping:
            if number % 2 == 0:
                output.even_word = prefix_word
                if not self.prefix_pair:
                    buffer.prefix[number // 2] = prefix_word
            else:
                buffer.prefix[number // 2] = output.even_word | prefix_word << 32
            for nibble in nibbles:
                line = output.position // 32
                if line not in output.touched:
                    output.touched.add(line)
                    buffer.lines[line] = 0
                shift = 4 * (output.position % 32)
                buffer.lines[line] = buffer.lines[line] & ~(0xF << shift) | nibble << shift
                half = (line, (output.position % 32) // 16)
                if not halves or tuple(halves[-1][:2]) != half:
                    halves.append([line, half[1], 0, 0])
                slot = output.position % 16
                halves[-1][2] |= 1 << slot
                halves[-1][3] |= nibble << (4 * slot)
                output.position += 1
            output.stored += 1
        output.half_lines.append(halves)
        return output.accepted == output.count

    def close_output(self):
        output = self.output
        if self.prefix_pair and output.stored % 2:
            self.buffers[output.buffer].prefix[output.stored // 2] = output.even_word
        self.last_stored = output.stored
        self.last_end = output.position
        self.output = None


class Event:

    def __init__(self, kind, value=0, flags=0, marks=None, note=""):
        self.kind = kind
        self.value = value
        self.flags = flags
        self.marks = marks or {}
        self.note = note


class Scenario:
    """A sequence of fill packets, writebacks, waits and resets, turned into the events that a bench plays and
    checks: fill beats, writebacks, expected operand windows and expected drain beats, in file order."""

    # event flags
    BUSY_STATUS = 1                   # drain: a status word read while the block may be busy
    GATED = 1                         # writeback: offered after every window before it
    LAST_WRITEBACK = 2                # writeback: the last one that its output was opened for
    RESET_ON_BEAT = 1                 # core reset: falls while the next fill beat is offered
    RESET_TIMED = 2                   # core reset: falls, lasts and is followed by fill at set times
    FIRST_EDGE = 1                    # timed core reset: the next fill beat is taken at the first NoC edge
    SECOND_EDGE = 2                   # timed core reset: the next fill beat is taken at the second NoC edge
    WRITEBACKS_WAIT = 1               # wait: writebacks past the output's count may still wait at the port
    HOLD_ENDS = 1                     # drain hold: ends by itself after its cycles rather than at a reset
    HOLD_RUNS = 2                     # timed drain hold: the windows up to its op mark are sent before it ends
    HOLD_STOPS = 4                    # timed drain hold: no window from its op mark on is sent while it lasts

    def __init__(self, prefix_pair=False):
        self.model = CbufModel(prefix_pair)
        self.events = []
        self.op_events = []           # event numbers of expected windows
        self.pending = []             # writebacks (event number, values) not yet taken by an output
        self.assumed_open = []        # (event number of a packet, output) that needs the output still open
        self.busy = False
        self.packets = 0
        self.runs = 0
        self.outputs_opened = 0
        self.rejected_packets = 0
        self.wb_halves = {}
        self.windows = 0
        self.markers = 0
        self.cut_output = None        # event of a core reset that cut an output still taking writebacks

    def _emit(self, kind, value=0, flags=0, marks=None, note=""):
        self.events.append(Event(kind, value, flags, marks, note))
        return len(self.events) - 1

    # WRITEBACKS

    def _feed(self):
        model = self.model
        while model.output is not None and self.pending and model.output.accepted < model.output.count:
            event, values = self.pending.pop(0)
            model.output.last_writeback = event
            if model.writeback(values):
                self.events[event].flags |= self.LAST_WRITEBACK
            self.wb_halves[event] = (model.output.buffer, model.output.half_lines[-1])
            self.events[event].note = f"output {self.outputs_opened} writeback {model.output.accepted - 1}"

    def writeback(self, values, gated=False):
        """Offer one writeback; a gated one is offered only after every window before it has been received."""
        if self.cut_output is not None:
            if not gated or not any(self.cut_output < number < len(self.events) for number in self.op_events):
                raise ModelError("a writeback after a core reset that cut an output still taking writebacks must be "
                                 "gated behind a window sent after the reset, or the bench offers it to that output")
            self.cut_output = None
        event = self._emit("wb", pack_values(values), self.GATED if gated else 0)
        self.pending.append((event, list(values)))
        self._feed()
        return event

    # CLOSING AN OUTPUT

    def _check_assumptions(self, output):
        gated = [number for number, event in enumerate(self.events)
                 if event.kind == "wb" and event.flags & self.GATED and number <= output.last_writeback]
        for packet_event, assumed in self.assumed_open:
            if assumed is not output:
                continue
            held = False
            for wb_event in gated:
                first_op = bisect.bisect_right(self.op_events, packet_event)
                if first_op < len(self.op_events) and self.op_events[first_op] < wb_event:
                    held = True
                    break
            if not held:
                raise ModelError(f"packet at event {packet_event} names buffer {output.buffer} that may have closed; "
                                 "gate a writeback of the output behind a later run, or wait for idle first")
        self.assumed_open = [item for item in self.assumed_open if item[1] is not output]

    def _close(self):
        model = self.model
        output = model.output
        if output.accepted < output.count:
            raise ModelError(f"output on buffer {output.buffer} has {output.accepted} of {output.count} writebacks")
        self._check_assumptions(output)
        model.close_output()

    # PACKETS

    def packet(self, beats, hold_after=None, hold_cycles=0, hold_ends=False, note=""):
        """Send one packet. hold_after stops the drain after that many beats of its response, until a reset; after
        a core reset the drain stays stopped for hold_cycles more NoC cycles. With hold_ends, the drain stops for
        hold_cycles NoC cycles from that beat on and no reset is needed."""
        beats = [beat & MASK128 for beat in beats]
        first = len(self.events)
        self.packets += 1
        for number, beat in enumerate(beats):
            self._emit("fill", beat, note=f"packet {self.packets} {note}".rstrip() if number == 0 else "")
        model = self.model
        beat = beats[0]
        opcode = bits(beat, 0, 4)
        target = bits(beat, 4, 4)
        count = bits(beat, 20, 12)
        if count != len(beats) - 1:
            raise ModelError("a packet must carry the payload beats that its header announces")
        open_buffer = model.output.buffer if model.output is not None else None
        if model.rejected(beat, open_buffer):
            model.error = True
            self.rejected_packets += 1
            if not model.rejected(beat, None):
                self.assumed_open.append((first, model.output))
            return []
        if opcode in (WRITE_INDEX, WRITE_BASE, WRITE_DELTA, WRITE_LINES, WRITE_PREFIX):
            model.write(beats)
        elif opcode == SET_LAYER:
            model.step0 = bits(beat, 32, 5)
            model.step1 = bits(beat, 40, 5)
            model.threshold = bits(beat, 48, 7)
        elif opcode == SET_DICT:
            model.buffers[target].dictionary = [(bits(beat, 32 + 16 * e, 3), bits(beat, 40 + 16 * e, 8))
                                                for e in range(3)]
        elif opcode == OPEN_OUTPUT:
            if model.output is not None:
                self._close()
            model.open_output(target, bits(beat, 32, 10))
            self.outputs_opened += 1
            self.busy = True
            self._feed()
        elif opcode == RUN:
            issued = model.run(beat)
            self.runs += 1
            for word, pass_number, window in issued:
                if window is None:
                    note = f"run {self.runs} pass {pass_number} marker"
                    self.markers += 1
                else:
                    note = f"run {self.runs} pass {pass_number} window {window}"
                    self.windows += 1
                self.op_events.append(self._emit("op", word, note=note))
            self.busy = True
            return issued
        elif opcode in (READ_LINES, READ_PREFIX, READ_STATUS):
            if opcode == READ_STATUS:
                flags = 0
                if self.busy:
                    if bits(beat, 4, 1):
                        raise ModelError("READ_STATUS that clears the flags while the block may be busy")
                    flags = self.BUSY_STATUS
                response = [header(READ_STATUS, target, bits(beat, 8, 12), 1), model.status()]
                if bits(beat, 4, 1):
                    model.error = False
                    model.overflow = False
            else:
                payload = model.read_response(beat)
                response = [bits(beat, 0, 20) | len(payload) << 20] + payload
                flags = 0
            for number, word in enumerate(response):
                if hold_after is not None and number == hold_after:
                    self._emit("drain_hold", hold_cycles, self.HOLD_ENDS if hold_ends else 0,
                               note=f"drain held in the response to packet {self.packets}")
                self._emit("drain", word, flags if number else 0,
                           note=f"response to packet {self.packets} beat {number}")
            return response
        return []

    # WAITS

    def wait_idle(self, writebacks_waiting=False):
        """Wait until the block is idle. With writebacks_waiting, writebacks beyond the closed output's count stay
        offered at the port for the next output to take."""
        if self.pending and not writebacks_waiting:
            raise ModelError(f"{len(self.pending)} writebacks are offered with no output to take them")
        if self.model.output is not None:
            self._close()
        self.busy = False
        self._emit("wait", flags=self.WRITEBACKS_WAIT if writebacks_waiting else 0)

    # RESETS

    def core_reset(self, cut=None, taken=0, op_mark=None, wb_mark=None, drain_mark=None, beat_delay_ps=None,
                   fall_ps=None, low_ps=None, gap_ps=0, edges=0):
        """Pulse core_rst_n once the marked window, writeback and drain beat (or drain hold) have been reached,
        after taken beats of the packet cut; the rest of cut follows the reset and must be discarded.

        The drain records keep the whole of every response. A response that has started on the drain port when
        the reset arrives is completed with zero beats, which the bench follows from its header, and responses
        that have not started are lost.

        With beat_delay_ps, the next fill beat is offered first and core_rst_n falls that many picoseconds after
        the preceding NoC edge, so the beat is taken at the first NoC edge of the reset and counts as taken after
        it. With fall_ps, core_rst_n falls that many picoseconds after the NoC edge that follows the marks, stays
        low for low_ps, and fill resumes at the first NoC edge at least gap_ps after the fall. edges, of
        FIRST_EDGE and SECOND_EDGE, makes the first and the second NoC edge after the fall take the next fill
        beats in order. Both edges count as after the reset. Beats taken at the edges of an earlier reset that
        still wait in the fill FIFO when this one falls are lost, and their packet is passed here as cut, with
        those beats as taken."""
        cut = cut or []
        for beat in cut[:taken]:
            self._emit("fill", beat)
        marks = {}
        if op_mark is not None:
            marks["op"] = op_mark
        if wb_mark is not None:
            marks["wb"] = wb_mark
        if drain_mark is not None:
            marks["drain"] = drain_mark
        if beat_delay_ps is not None:
            self._emit("reset_core", beat_delay_ps, self.RESET_ON_BEAT, marks,
                       note=f"core reset {beat_delay_ps} ps after a NoC edge, on the next fill beat")
        elif fall_ps is not None:
            named = [name for bit, name in ((self.FIRST_EDGE, "first"), (self.SECOND_EDGE, "second")) if edges & bit]
            note = f"core reset {fall_ps} ps after a NoC edge for {low_ps} ps, fill from {gap_ps} ps"
            if named:
                note += f", beats at the {' and '.join(named)} edge"
            self._emit("reset_core", fall_ps << 16 | low_ps << 32 | gap_ps << 48 | edges << 64, self.RESET_TIMED, marks,
                       note=note)
        else:
            self._emit("reset_core", marks=marks)
        model = self.model
        output = model.output
        if output is not None:
            waiting = output.accepted < output.count
            if waiting:
                self.cut_output = len(self.events) - 1
            # An untimed reset falls at least three cycles after the writeback that it marks, when that writeback's
            # prefix row has been written and its lines may not have been. With no writeback after the mark, the
            # rows of the stored windows are known.
            if waiting and fall_ps is None and wb_mark is not None and wb_mark == output.last_writeback:
                model.buffers[output.buffer].forget_lines(output.touched)
            else:
                model.buffers[output.buffer].forget()
        if cut:
            model.forget_written(cut, taken)
        self.pending = []
        self.assumed_open = []
        model.reset_core()
        self.busy = False
        for beat in cut[taken:]:
            self._emit("fill", beat)

    def noc_reset(self, cut=None, taken=0, hold=None, wb_mark=None, op_mark=None, drain_mark=None):
        """Pulse noc_rst_n once the drain has stopped at the hold or reached the marked beat, and the marked window
        and writeback have been reached, after taken beats of the packet cut."""
        cut = cut or []
        for beat in cut[:taken]:
            self._emit("fill", beat)
        marks = {}
        if hold is not None or drain_mark is not None:
            marks["drain"] = hold if hold is not None else drain_mark
        if wb_mark is not None:
            marks["wb"] = wb_mark
        if op_mark is not None:
            marks["op"] = op_mark
        self._emit("reset_noc", marks=marks)
        if cut:
            self.model.forget_written(cut, taken)

    def both_reset(self, fall_ps, core_low_ps, noc_low_ps):
        """Pull core_rst_n and noc_rst_n low together, fall_ps after a NoC edge, and release each after its own low
        time. The next fill beat is offered once both are high again."""
        if self.busy or self.pending:
            raise ModelError("a reset of both domains is played only while the block is idle")
        self._emit("reset_both", fall_ps << 16 | core_low_ps << 32 | noc_low_ps << 48,
                   note=f"core and NoC reset {fall_ps} ps after a NoC edge for {core_low_ps} and {noc_low_ps} ps")
        self.model.reset_core()

    def hold_runs(self, hold, op_mark):
        """Make a timed drain hold end only after the marked window has been sent, because the packets behind its
        response take effect while it lasts."""
        self.events[hold].flags |= self.HOLD_RUNS
        self.events[hold].marks["op"] = op_mark

    def hold_stops(self, hold, op_mark):
        """Let neither the marked window nor any after it be sent while a timed drain hold lasts, because its
        response holds the packets behind it."""
        self.events[hold].flags |= self.HOLD_STOPS
        self.events[hold].marks["op"] = op_mark

    def last_event(self, kind):
        for number in range(len(self.events) - 1, -1, -1):
            if self.events[number].kind == kind:
                return number
        raise ModelError(f"no {kind} event yet")

    def finish(self):
        self.wait_idle()
        self._emit("end")
