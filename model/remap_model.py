"""Remap engine reference model."""

from dataclasses import dataclass, field

CHANNELS = 4
REGIONS = 2048
CHUNK_LINES = 16
HOT_SLOTS = 4
QUEUE_DEPTH = 16
SHIFT_MIN = 4
SHIFT_MAX = 19
COUNTER_MAX = (1 << 32) - 1
RENORMALIZE_STEP = 1 << 31
LINE_BITS = 512
LINE_MASK = (1 << LINE_BITS) - 1

OP_READ = 0
OP_WRITE = 1
OP_CONFIG = 2
OP_RESERVED = 3

SPACE_GLOBAL = 0
SPACE_STATUS = 1
SPACE_TABLE = 2
SPACE_COUNTER = 3

GLOBAL_REGION_SHIFT = 0
GLOBAL_SWAP_THRESHOLD = 1
GLOBAL_SWAP_ENABLE = 2
GLOBAL_STATUS = 3
GLOBAL_QUEUE_DEPTH = 4

STATUS_SWAP_COUNT = 0
STATUS_SWAP_STATE = 1
STATUS_SWAP_PAIR = 2
STATUS_HOT = 3
STATUS_HOT_COUNT = 4
STATUS_COLD = 5
STATUS_COLD_COUNT = 6
STATUS_FLAGS = 7

SHIFT_REFUSED = 1 << 0
ADDRESS_ERROR = 1 << 1
OPCODE_ERROR = 1 << 2
CONFIG_ERROR = 1 << 3

ACCESS_REFUSED = 1 << 0
SWAP_ABANDONED = 1 << 1

MEDIA_READ = 0
MEDIA_WRITE = 1


def request_word(opcode, address, reserved=0):
    """Build a 48-bit host_req word."""
    return (opcode << 46) | (reserved << 32) | (address & 0xFFFFFFFF)


def config_address(space, index, write=False, channel=0):
    """Build the 32-bit address of a configuration access."""
    return (int(write) << 15) | (index << 4) | (space << 2) | channel


def line_address(channel, region, offset, shift):
    """Build a host line address from its channel, logical region and offset."""
    return (((region << shift) | offset) << 2) | channel


def initial_line(channel, media_line):
    """Default media content: a value unique to each channel and media line."""
    return (channel << 40) | (media_line << 8) | 0xA5


class ProtocolError(Exception):
    """A media port rule was broken."""


@dataclass
class Response:
    """One line of read data, in request order. data is None where the specification leaves the value open."""

    tag: int
    data: object
    refused: bool = False


@dataclass
class MediaCommand:
    op: int
    line: int
    data: int
    source: str


@dataclass
class Swap:
    a: int
    b: int
    pa: int
    pb: int
    chunks: int
    chunk: int = 0


class HotTracker:
    """Four-slot frequent-region tracker over the host writes of one channel."""

    def __init__(self):
        self.slots = [None] * HOT_SLOTS

    def clear(self):
        self.slots = [None] * HOT_SLOTS

    def record(self, logical, physical):
        for slot in self.slots:
            if slot is not None and slot[0] == logical:
                slot[2] = min(slot[2] + 1, COUNTER_MAX)
                return

        for index, slot in enumerate(self.slots):
            if slot is None:
                self.slots[index] = [logical, physical, 1]
                return

        for index, slot in enumerate(self.slots):
            slot[2] -= 1
            if slot[2] == 0:
                self.slots[index] = None

    def hot(self):
        """Return (logical, physical, count) of the hot region, or None."""
        best = None
        for slot in self.slots:
            if slot is not None and (best is None or slot[2] > best[2]):
                best = slot
        return None if best is None else tuple(best)


class Channel:
    """One channel partition at transaction level.

    Every request takes effect completely when it is presented, in request
    order. A swap starts only when decide() is called and moves one chunk
    per call of advance_chunk(). A host request inside the active chunk
    first finishes that chunk, which is the outcome of the hold at the
    overlay stage. Swap commands are logged when their chunk finishes, so
    the log orders them after every host command placed before the chunk.
    """

    def __init__(self, number, initial=initial_line, log_commands=True):
        self.number = number
        self.initial = initial
        self.log_commands = log_commands
        self.media = {}
        self.commands = []
        self.reset()

    def reset(self):
        """Return to the state after reset and table initialization. The media keeps its content."""
        self.table = list(range(REGIONS))
        self.counters = [0] * REGIONS
        self.tracker = HotTracker()
        self.cold = None
        self.renormalize_pending = False
        self.swap = None
        self.swap_count = 0
        self.swap_pair = (0, 0)
        self.flags = 0
        self.locked = False
        self.completed_swaps = []
        self.abandoned_swaps = 0

    # media access
    def _media_read(self, line, source):
        data = self.media.get(line)
        if data is None:
            data = self.initial(self.number, line)
        if self.log_commands:
            self.commands.append(MediaCommand(MEDIA_READ, line, data, source))
        return data

    def _media_write(self, line, data, source):
        self.media[line] = data
        if self.log_commands:
            self.commands.append(MediaCommand(MEDIA_WRITE, line, data, source))

    def _count(self, physical):
        self.counters[physical] = min(self.counters[physical] + 1, COUNTER_MAX)

    def media_line(self, region, offset, shift):
        """Media line address of a host request, resolved against the swap in progress."""
        return (self._resolve(region, offset, shift) << shift) | offset

    def _resolve(self, region, offset, shift):
        swap = self.swap
        if swap is not None and region in (swap.a, swap.b):
            chunk = offset // CHUNK_LINES
            if chunk == swap.chunk:
                self.advance_chunk(shift)
                swap = self.swap
            if swap is not None:
                moved = chunk < swap.chunk
                if region == swap.a:
                    return swap.pb if moved else swap.pa
                return swap.pa if moved else swap.pb
        return self.table[region]

    # host requests
    def host_read(self, region, offset, shift):
        line = self.media_line(region, offset, shift)
        return self._media_read(line, "host")

    def host_write(self, region, offset, shift, data):
        line = self.media_line(region, offset, shift)
        physical = line >> shift
        self._count(physical)
        self.tracker.record(region, physical)
        self._media_write(line, data & LINE_MASK, "host")

    # wear leveling
    def sweep(self):
        """Run one complete cold sweep. Sweeps run only while no swap is active."""
        if self.swap is not None:
            return False

        if self.renormalize_pending:
            self.counters = [count - RENORMALIZE_STEP for count in self.counters]
            self.renormalize_pending = False

        minimum = min(self.counters)
        self.cold = (self.counters.index(minimum), minimum)
        if minimum >= RENORMALIZE_STEP:
            self.renormalize_pending = True
        return True

    def clear_trackers(self):
        self.tracker.clear()
        self.cold = None

    def decide(self, enable, threshold, shift):
        """Check the start conditions once and start or abandon a swap. Returns True when a swap starts."""
        if not enable or self.swap is not None:
            return False

        hot = self.tracker.hot()
        if hot is None or hot[2] < threshold:
            return False

        if self.cold is None:
            return False

        logical_a, physical_a, _ = hot
        physical_b, cold_count = self.cold
        if physical_a == physical_b:
            return False
        if not cold_count < self.counters[physical_a]:
            return False

        mapped = [region for region in range(REGIONS) if self.table[region] == physical_b]
        if not mapped:
            self.clear_trackers()
            self.flags |= SWAP_ABANDONED
            self.abandoned_swaps += 1
            return False

        chunks = (1 << shift) // CHUNK_LINES
        self.swap = Swap(logical_a, mapped[0], physical_a, physical_b, chunks)
        self.swap_pair = (logical_a, mapped[0])
        return True

    def advance_chunk(self, shift):
        """Copy the active chunk and make the next one active, or end the swap after the last."""
        swap = self.swap
        if swap is None:
            return False

        base = swap.chunk * CHUNK_LINES
        offsets = range(base, base + CHUNK_LINES)

        # read both halves into the copy buffer
        from_a = [self._media_read((swap.pa << shift) | offset, "swap") for offset in offsets]
        from_b = [self._media_read((swap.pb << shift) | offset, "swap") for offset in offsets]

        # write them crossed
        for offset, data in zip(offsets, from_a):
            self._media_write((swap.pb << shift) | offset, data, "swap")
            self._count(swap.pb)
        for offset, data in zip(offsets, from_b):
            self._media_write((swap.pa << shift) | offset, data, "swap")
            self._count(swap.pa)

        swap.chunk += 1
        if swap.chunk == swap.chunks:
            self._end_swap()
        return True

    def _end_swap(self):
        swap = self.swap
        self.table[swap.a] = swap.pb
        self.table[swap.b] = swap.pa
        self.swap_count = (self.swap_count + 1) & 0xFFFFFFFF
        self.completed_swaps.append((swap.a, swap.b, swap.pa, swap.pb))
        self.locked = True
        self.swap = None
        self.clear_trackers()

    def finish_swap(self, shift):
        while self.swap is not None:
            self.advance_chunk(shift)

    # configuration
    def status_value(self, index):
        """Value of a status register, or None where it is not specified."""
        if index == STATUS_SWAP_COUNT:
            return self.swap_count
        if index == STATUS_SWAP_STATE:
            if self.swap is None:
                return 0
            return 1 | (self.swap.chunk << 16)
        if index == STATUS_SWAP_PAIR:
            return self.swap_pair[0] | (self.swap_pair[1] << 16)
        if index in (STATUS_HOT, STATUS_HOT_COUNT):
            if self.swap is not None:
                return None
            hot = self.tracker.hot()
            if hot is None:
                return 0
            if index == STATUS_HOT:
                return hot[0] | (hot[1] << 16) | (1 << 31)
            return hot[2]
        if index in (STATUS_COLD, STATUS_COLD_COUNT):
            if self.swap is not None:
                return None
            if self.cold is None:
                return 0
            if index == STATUS_COLD:
                return self.cold[0] | (1 << 31)
            return self.cold[1]
        return self.flags

    def table_access_refused(self, enable):
        return bool(enable) or self.swap is not None

    def write_table(self, region, value):
        self.table[region] = value & (REGIONS - 1)
        self.locked = True
        self._forget_wear_choice()

    def write_counter(self, physical, value):
        self.counters[physical] = value & 0xFFFFFFFF
        self._forget_wear_choice()

    def _forget_wear_choice(self):
        # a pending renormalization is dropped too, because the written counter may be below the step
        self.clear_trackers()
        self.renormalize_pending = False


@dataclass
class Registers:
    region_shift: int = 4
    swap_threshold: int = 4096
    swap_enable: int = 0
    status: int = 0


@dataclass
class Engine:
    """The remap engine at transaction level: host requests in, media commands and read data out.

    request() serves one host request completely, in request order, and
    appends its read data to returns. idle() stands for a gap in the host
    traffic long enough for every channel to finish an active swap, run its
    cold sweeps (two when a renormalization is due), start a swap if the
    conditions hold, finish it, and sweep again. Swaps start nowhere else,
    so a testbench that compares swap_count and swap_pair must leave such
    gaps and keep the hot count below swap_threshold elsewhere, or call
    the finer steps (sweep, decide, advance) where its own traffic has
    them.
    """

    initial: object = initial_line
    log_commands: bool = True
    registers: Registers = field(default_factory=Registers)
    channels: list = field(default_factory=list)
    returns: list = field(default_factory=list)

    def __post_init__(self):
        self.channels = [Channel(number, self.initial, self.log_commands) for number in range(CHANNELS)]

    def reset(self):
        """Apply rst_n. Registers, tables, counters and trackers return to their reset values; media lines keep theirs."""
        self.registers = Registers()
        for channel in self.channels:
            channel.reset()

    @property
    def shift(self):
        return self.registers.region_shift

    # address split
    def split(self, address):
        """Return (channel, region, offset), or None for an address error."""
        shift = self.shift
        channel = address & 3
        channel_line = (address >> 2) & 0x3FFFFFFF
        if channel_line >> (shift + 11):
            return None
        region = (channel_line >> shift) & (REGIONS - 1)
        offset = channel_line & ((1 << shift) - 1)
        return channel, region, offset

    # host port
    def request(self, word, tag=0, data=None):
        """Serve one host request. Writes and configuration writes take data (a 512-bit line). Returns a Response or None."""
        opcode = (word >> 46) & 3
        reserved = (word >> 32) & 0x3FFF
        address = word & 0xFFFFFFFF

        if opcode == OP_RESERVED:
            self.registers.status |= OPCODE_ERROR
            return None

        if opcode == OP_CONFIG:
            write = bool((address >> 15) & 1)
            if reserved:
                self.registers.status |= CONFIG_ERROR
                return self._respond(tag, 0, True) if not write else None
            if write:
                self._config_write(address, (data or 0) & 0xFFFFFFFF)
                return None
            value, refused = self._config_read(address)
            return self._respond(tag, value, refused)

        location = None if reserved else self.split(address)
        if location is None:
            self.registers.status |= ADDRESS_ERROR
            if opcode == OP_READ:
                return self._respond(tag, 0)
            return None

        channel, region, offset = location
        if opcode == OP_READ:
            return self._respond(tag, self.channels[channel].host_read(region, offset, self.shift))

        self.channels[channel].host_write(region, offset, self.shift, data or 0)
        return None

    def _respond(self, tag, data, refused=False):
        response = Response(tag, data, refused)
        self.returns.append(response)
        return response

    def read(self, address, tag=0):
        return self.request(request_word(OP_READ, address), tag)

    def write(self, address, data, tag=0):
        return self.request(request_word(OP_WRITE, address), tag, data)

    def config_read(self, space, index, channel=0, tag=0):
        return self.request(request_word(OP_CONFIG, config_address(space, index, False, channel)), tag)

    def config_write(self, space, index, value, channel=0, tag=0):
        return self.request(request_word(OP_CONFIG, config_address(space, index, True, channel)), tag, value)

    # configuration
    def _decode(self, address):
        """Return (space, index, channel), or None when the address is refused whatever the state."""
        channel = address & 3
        space = (address >> 2) & 3
        index = (address >> 4) & 0x7FF
        write = (address >> 15) & 1
        if address >> 16:
            return None
        if space == SPACE_GLOBAL:
            if channel != 0 or index > GLOBAL_QUEUE_DEPTH:
                return None
            if write and index == GLOBAL_QUEUE_DEPTH:
                return None
        if space == SPACE_STATUS:
            if index > STATUS_FLAGS:
                return None
            if write and index != STATUS_FLAGS:
                return None
        return space, index, channel

    def _config_read(self, address):
        decoded = self._decode(address)
        if decoded is None:
            self.registers.status |= CONFIG_ERROR
            return 0, True

        space, index, number = decoded
        registers = self.registers
        if space == SPACE_GLOBAL:
            values = [registers.region_shift, registers.swap_threshold, registers.swap_enable, registers.status, QUEUE_DEPTH]
            return values[index], False

        channel = self.channels[number]
        if space == SPACE_STATUS:
            return channel.status_value(index), False

        if channel.table_access_refused(registers.swap_enable):
            channel.flags |= ACCESS_REFUSED
            return 0, True
        if space == SPACE_TABLE:
            return channel.table[index], False
        return channel.counters[index], False

    def _config_write(self, address, value):
        decoded = self._decode(address)
        if decoded is None:
            self.registers.status |= CONFIG_ERROR
            return

        space, index, number = decoded
        registers = self.registers
        if space == SPACE_GLOBAL:
            if index == GLOBAL_REGION_SHIFT:
                self._write_region_shift(value)
            elif index == GLOBAL_SWAP_THRESHOLD:
                registers.swap_threshold = value
            elif index == GLOBAL_SWAP_ENABLE:
                registers.swap_enable = value & 1
            else:
                registers.status &= ~value & 0xF
            return

        channel = self.channels[number]
        if space == SPACE_STATUS:
            channel.flags &= ~value & 3
            return

        if channel.table_access_refused(registers.swap_enable):
            channel.flags |= ACCESS_REFUSED
            return
        if space == SPACE_TABLE:
            channel.write_table(index, value)
        else:
            channel.write_counter(index, value)

    def _write_region_shift(self, value):
        """Apply a region_shift write. Every earlier request has completed by now, which is the wait the specification asks for."""
        busy = any(channel.swap is not None or channel.locked for channel in self.channels)
        if self.registers.swap_enable or busy or not SHIFT_MIN <= value <= SHIFT_MAX:
            self.registers.status |= SHIFT_REFUSED
            return
        self.registers.region_shift = value

    # background work
    def sweep(self, channel):
        return self.channels[channel].sweep()

    def decide(self, channel):
        registers = self.registers
        return self.channels[channel].decide(registers.swap_enable, registers.swap_threshold, self.shift)

    def advance(self, channel, chunks=1):
        for _ in range(chunks):
            self.channels[channel].advance_chunk(self.shift)

    def idle(self, finish=True):
        """Let every channel use an idle gap. With finish=False a swap that starts is left active at chunk 0."""
        for number, channel in enumerate(self.channels):
            while True:
                channel.finish_swap(self.shift)
                channel.sweep()
                if channel.renormalize_pending:
                    channel.sweep()
                if not self.decide(number):
                    break
                if not finish:
                    break

    # media command timing
    @staticmethod
    def issue_schedule(operations):
        """Earliest clk_ca edges for a channel's commands in issue order: one a edge, reads two edges apart, writes likewise."""
        edges = []
        last = {MEDIA_READ: None, MEDIA_WRITE: None}
        edge = 0
        for operation in operations:
            if last[operation] is not None:
                edge = max(edge, last[operation] + 2)
            edges.append(edge)
            last[operation] = edge
            edge += 1
        return edges


class MediaDevice:
    """Media side of one channel port, one call of edge() per mN_dfi_clk rising edge.

    Commands are sampled only on edges that are also mN_ca_clk edges (every
    second edge from the first). A write stores its line after four beats
    with mN_wdata_valid high on the four edges that follow its command, and
    is discarded if a beat is missing. The device is not reset with the
    engine.
    """

    def __init__(self, initial=None):
        self.lines = {}
        self.initial = initial or (lambda line: 0)
        self.edge_count = 0
        self.last_edge = {MEDIA_READ: None, MEDIA_WRITE: None}
        self.write = None
        self.discarded = 0

    def edge(self, command=None, wdata_valid=False, wdata=0):
        """Apply one clk_dfi rising edge. command is (op, line) or None."""
        ca_edge = self.edge_count % 2 == 0
        ca_number = self.edge_count // 2

        # collect write beats
        if self.write is not None:
            line, beats = self.write
            if not wdata_valid:
                self.write = None
                self.discarded += 1
            else:
                beats.append(wdata & ((1 << 128) - 1))
                if len(beats) == 4:
                    self.lines[line] = sum(beat << (128 * index) for index, beat in enumerate(beats))
                    self.write = None

        # sample a command
        if command is not None:
            if not ca_edge:
                raise ProtocolError(f"command on dfi edge {self.edge_count}, which is not a ca edge")
            operation, line = command
            last = self.last_edge[operation]
            if last is not None and ca_number - last < 2:
                raise ProtocolError(f"two {'writes' if operation else 'reads'} one ca cycle apart at ca edge {ca_number}")
            self.last_edge[operation] = ca_number
            if operation == MEDIA_WRITE:
                if self.write is not None:
                    self.discarded += 1
                self.write = (line, [])

        self.edge_count += 1

    def read(self, line):
        return self.lines.get(line, self.initial(line))
