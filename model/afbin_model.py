# Archerfish-BIN transaction-level model

from dataclasses import dataclass, field

import lane

NUM_VIEWPORTS = 8
NUM_RECORDS = 512
NUM_CHUNKS = 512
PENDING_SLOTS = 4
GUARD_RESET = 0x40800000

# APB map
CTRL = 0x000
STATUS = 0x004
GUARD_X = 0x008
GUARD_Y = 0x00C
PROBE_ID = 0x010
PROBE_CYCLES = 0x014
PRIMS = 0x020
PAIRS = 0x024
BEATS = 0x028
BATCHES = 0x02C
PLANE_BASE = 0x800
PLANE_LAST = 0x9FC

CTRL_ENABLE = 0x1
CTRL_FLUSH = 0x2
CTRL_COMMIT = 0x4

# rast_data flags
OUT_FIRST = 0x01
OUT_LAST = 0x02
OUT_EOB = 0x04
OUT_CONTINUED = 0x08
OUT_EMPTY = 0x10


class ModelError(Exception):
    """A stimulus that the block cannot take, or whose outcome depends on timing."""


@dataclass
class Primitive:
    vertices: tuple
    primitive_id: int
    mask: int
    flags: int

    def encode(self):
        value = 0
        for index, vertex in enumerate(self.vertices):
            for component, word in enumerate(vertex):
                value |= (word & 0xFFFFFFFF) << (128 * index + 32 * component)
        value |= (self.primitive_id & 0xFFFF) << 384
        value |= (self.mask & 0xFF) << 400
        value |= (self.flags & 0xFF) << 408
        return value

    @staticmethod
    def decode(value):
        vertices = tuple(tuple((value >> (128 * index + 32 * component)) & 0xFFFFFFFF
                               for component in range(4))
                         for index in range(3))
        return Primitive(vertices, (value >> 384) & 0xFFFF, (value >> 400) & 0xFF,
                         (value >> 408) & 0xFF)


def plane_writes(viewport, plane):
    """APB writes (address, data) that load one viewport's words 0 to 2 into the shadow buffer."""
    values = (plane.a, plane.b, plane.sx, plane.sy, plane.ox, plane.oy)
    return [(PLANE_BASE | viewport << 5 | index << 2, value) for index, value in enumerate(values)]


def encode_beat(record, bin_number, viewport, flags):
    return record | (bin_number << 256) | (viewport << 264) | (flags << 267)


def decode_beat(beat):
    return {
        "record": beat & ((1 << 256) - 1),
        "bin": (beat >> 256) & 0xFF,
        "viewport": (beat >> 264) & 0x7,
        "flags": (beat >> 267) & 0x1F,
    }


@dataclass
class Entry:
    extended: bool
    first_id: int


@dataclass
class BinList:
    """One bin's list as the writer keeps it: head chunk, tail chunk, pending IDs."""
    entries: list = field(default_factory=list)
    chunks: int = 1
    npending: int = 1


@dataclass
class Batch:
    ids_used: int = 0
    records: dict = field(default_factory=dict)
    lists: list = field(default_factory=lambda: [dict() for _ in range(NUM_VIEWPORTS)])
    chunks_used: list = field(default_factory=lambda: [0] * NUM_VIEWPORTS)
    pairs: int = 0


@dataclass
class ReleasedBatch:
    cause: str
    pairs: int
    ids_used: int
    chunks_used: list
    beats: list


class AfbinModel:

    def __init__(self):
        self.tables = [[[None] * 8 for _ in range(NUM_VIEWPORTS)] for _ in range(2)]
        self.beats = []
        self.released = []
        self.last_pairs = []
        self.reset_apb()
        self.reset_core()

    # resets

    def reset_core(self):
        self.active = 0
        self.tables_valid = False
        self.batch = Batch()
        self.counters = {PRIMS: 0, PAIRS: 0, BEATS: 0, BATCHES: 0}
        self.probe_armed = False
        self.probe_tag = False
        self.probe_valid = False
        self.reset_crossing()

    def reset_apb(self):
        self.enable = False
        self.guard_x = GUARD_RESET
        self.guard_y = GUARD_RESET
        self.probe_id = 0
        self.probe_armed = False
        self.probe_tag = False
        self.probe_valid = False
        self.reset_crossing()

    def reset_crossing(self):
        # Either reset drops a commit in flight and makes the buffer index unknown to APB.
        self.commit_pending = False
        self.index_known = False

    # APB

    def apb_write(self, address, data):
        """Returns pslverr."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if PLANE_BASE <= address <= PLANE_LAST:
            if self.commit_pending or not self.index_known:
                return True
            self.write_plane(address, data)
            return False
        if address == CTRL:
            self.enable = bool(data & CTRL_ENABLE)
            if data & CTRL_FLUSH:
                self.flush()
            if data & CTRL_COMMIT and not self.commit_pending:
                self.request_commit()
        elif address == GUARD_X:
            self.guard_x = data
        elif address == GUARD_Y:
            self.guard_y = data
        elif address == PROBE_ID:
            self.probe_id = data & 0xFFFF
            self.probe_armed = True
            self.probe_tag = False
            self.probe_valid = False
        return False

    def apb_read(self, address):
        address &= 0xFFC
        if self.commit_pending and address == STATUS:
            raise ModelError("STATUS read while a commit is in flight depends on timing")
        if address == CTRL:
            return int(self.enable)
        if address == STATUS:
            value = (self.active
                     | int(self.tables_valid) << 1
                     | int(self.commit_pending) << 2
                     | int(self.index_known) << 3
                     | int(self.enable) << 4)
            self.index_known = True
            return value
        if address == GUARD_X:
            return self.guard_x
        if address == GUARD_Y:
            return self.guard_y
        if address == PROBE_ID:
            return self.probe_id
        if address == PROBE_CYCLES:
            return int(self.probe_valid) << 31
        if address in self.counters:
            return self.counters[address] & 0xFFFFFFFF
        return 0

    def write_plane(self, address, data):
        offset = address - PLANE_BASE
        viewport = (offset >> 5) & 0x7
        word = (offset >> 3) & 0x3
        half = (offset >> 2) & 0x1
        self.tables[1 - self.active][viewport][2 * word + half] = data

    def request_commit(self):
        # The bench issues a commit only while the block is idle, so the replicator is already
        # between primitives and the swap is immediate. Pending clears when the bench waits (C).
        self.commit_pending = True
        self.active = 1 - self.active
        self.tables_valid = True

    def complete_commit(self):
        if not self.commit_pending:
            raise ModelError("no commit in flight")
        self.commit_pending = False

    def plane(self, buffer_index, viewport):
        words = self.tables[buffer_index][viewport]
        if any(word is None for word in words[:6]):
            raise ModelError("viewport %d of buffer %d read before it was written"
                             % (viewport, buffer_index))
        return lane.Plane(*words[:6])

    # geometry input

    def geo_ready(self):
        return self.enable and self.tables_valid

    def accept(self, primitive):
        if not self.geo_ready():
            raise ModelError("primitive offered while geo_ready is low")
        self.counters[PRIMS] += 1
        self.last_pairs = []
        tagged = self.probe_armed and not self.probe_tag and primitive.primitive_id == self.probe_id
        if tagged:
            self.probe_tag = True
        self.replicate(primitive, tagged)

    def flush(self):
        self.replicate(Primitive(((0, 0, 0, 0),) * 3, 0, 0, lane.FLAG_EOB), False, cause="flush")

    # replicator and lanes

    def replicate(self, primitive, tagged, cause="eob"):
        eob = bool(primitive.flags & lane.FLAG_EOB)
        viewports = [v for v in range(NUM_VIEWPORTS) if primitive.mask >> v & 1]
        if not viewports:
            token = lane.null_token(0, eob, "mask")
            self.last_pairs.append(token)
            self.admit(token, tagged, cause)
            return
        for viewport in viewports:
            result = lane.setup_pair(primitive.vertices, self.plane(self.active, viewport),
                                     self.guard_x, self.guard_y, primitive.flags,
                                     primitive.primitive_id, viewport,
                                     eob and viewport == viewports[-1])
            self.last_pairs.append(result)
            self.admit(result, tagged, cause)

    # admission and writers

    def admit(self, result, tagged, cause):
        if result.kind != "null":
            batch = self.batch
            viewport = result.viewport
            if batch.ids_used + result.need > NUM_RECORDS:
                self.close("record_full")
            elif batch.chunks_used[viewport] + result.reserve > NUM_CHUNKS:
                self.close("pool_short")
            self.place(result)
            if tagged and result.hits:
                self.probe_valid = True
        if result.eob:
            self.close(cause)

    def place(self, result):
        batch = self.batch
        first_id = batch.ids_used
        for offset, record in enumerate(result.records):
            batch.records[first_id + offset] = record
        batch.ids_used += result.need
        batch.pairs += 1
        self.counters[PAIRS] += 1
        entry = Entry(result.kind == "extended", first_id)
        for bin_number in result.hits:
            self.append(result.viewport, bin_number, entry)

    def append(self, viewport, bin_number, entry):
        lists = self.batch.lists[viewport]
        bin_list = lists.get(bin_number)
        if bin_list is None:
            lists[bin_number] = BinList(entries=[entry])
            self.batch.chunks_used[viewport] += 1
        elif bin_list.npending < PENDING_SLOTS:
            bin_list.entries.append(entry)
            bin_list.npending += 1
        else:
            bin_list.entries.append(entry)
            bin_list.npending = 0
            bin_list.chunks += 1
            self.batch.chunks_used[viewport] += 1
        if self.batch.chunks_used[viewport] > NUM_CHUNKS:
            raise AssertionError("chunk pool of viewport %d overflowed" % viewport)

    # release

    def close(self, cause):
        batch = self.batch
        beats = []
        for viewport in range(NUM_VIEWPORTS):
            lists = batch.lists[viewport]
            for bin_number in sorted(lists):
                bin_beats = []
                for entry in lists[bin_number].entries:
                    if entry.extended:
                        bin_beats.append([batch.records[entry.first_id], OUT_CONTINUED])
                        bin_beats.append([batch.records[entry.first_id + 1], 0])
                    else:
                        bin_beats.append([batch.records[entry.first_id], 0])
                bin_beats[0][1] |= OUT_FIRST
                bin_beats[-1][1] |= OUT_LAST
                beats.extend((record, bin_number, viewport, flags) for record, flags in bin_beats)
        if beats:
            record, bin_number, viewport, flags = beats[-1]
            beats[-1] = (record, bin_number, viewport, flags | OUT_EOB)
        else:
            beats.append((0, 0, 0, OUT_EOB | OUT_EMPTY))

        encoded = [encode_beat(*beat) for beat in beats]
        self.beats.extend(encoded)
        self.released.append(ReleasedBatch(cause, batch.pairs, batch.ids_used,
                                           list(batch.chunks_used), encoded))
        self.counters[BEATS] += len(encoded)
        self.counters[BATCHES] += 1
        self.batch = Batch()
