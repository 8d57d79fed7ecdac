"""Transaction-level reference model of the l2s_slice ports."""

from collections import deque

BANKS = 8
SECTORS = 256
SECTOR_BYTES = 32
EPOCHS = 8
MAX_CLOSED = 7
MAX_UNACKED = 256
FULL_MASK = (1 << SECTOR_BYTES) - 1

READ, WRITE, FILL, EVICT = 0, 1, 2, 3
OP_NAMES = {READ: "read", WRITE: "write", FILL: "fill", EVICT: "evict"}


def mask_bytes(mask):
    return [i for i in range(SECTOR_BYTES) if (mask >> i) & 1]


class Writeback:
    __slots__ = ("bank", "sector", "scope", "epoch", "mask", "data", "cause")

    def __init__(self, bank, sector, scope, epoch, mask, data, cause):
        self.bank = bank
        self.sector = sector
        self.scope = scope
        self.epoch = epoch
        self.mask = mask
        self.data = list(data)
        self.cause = cause

    @property
    def tag(self):
        return (self.scope, self.epoch)

    def __repr__(self):
        return (f"Writeback(bank={self.bank}, sector={self.sector}, tag={self.tag}, "
                f"mask={self.mask:08x}, cause={self.cause})")


class Sector:
    __slots__ = ("data", "dirty", "mask", "tag")

    def __init__(self):
        self.data = [None] * SECTOR_BYTES
        self.dirty = False
        self.mask = 0
        self.tag = (0, 0)


class ModelError(Exception):
    pass


class Slice:
    """Banks, release sequencer and memory as the ports see them.

    A write takes its stamp from the edge at which it was accepted, so callers
    that model timing pass real edges, and callers that only need data may pass
    any increasing count.
    """

    def __init__(self):
        self.banks = [[Sector() for _ in range(SECTORS)] for _ in range(BANKS)]
        self.memory = [[[None] * SECTOR_BYTES for _ in range(SECTORS)] for _ in range(BANKS)]
        self.reset()

    # core reset
    def reset(self):
        for bank in self.banks:
            for sector in bank:
                sector.dirty = False
                sector.mask = 0
                sector.tag = (0, 0)
        self.release_edges = ([], [])
        self.open_epoch = [0, 0]
        self.releases = deque()
        self.completed = []
        self.queues = [deque() for _ in range(BANKS)]
        self.in_flight = []
        self.unacked = {}
        self.dirty_count = {}
        self.queued_count = {}
        self.next_bank = 0
        self.counters = dict(reads=0, writes=0, fills=0, evicts=0, splits=0, walks=0, releases=0)
        self.errors = 0

    # epochs and stamps
    def stamp(self, scope, edge):
        closed = sum(1 for accepted in self.release_edges[scope] if accepted <= edge - 2)
        return closed % EPOCHS

    def closed_tags(self):
        return {(scope, epoch) for scope, epoch, _ in self.releases}

    def closed_count(self, scope):
        return sum(1 for release_scope, _, _ in self.releases if release_scope == scope)

    def release_ready(self):
        return self.closed_count(0) < MAX_CLOSED and self.closed_count(1) < MAX_CLOSED

    def release(self, scope, edge):
        if not self.release_ready():
            raise ModelError("release taken with seven closed epochs")
        epoch = self.open_epoch[scope]
        self.releases.append((scope, epoch, edge))
        self.release_edges[scope].append(edge)
        self.open_epoch[scope] = (epoch + 1) % EPOCHS
        self.counters["releases"] += 1
        return (scope, epoch)

    # per-tag counts
    def _count(self, table, tag, step):
        table[tag] = table.get(tag, 0) + step
        if table[tag] < 0:
            raise ModelError(f"count below zero for tag {tag}")

    def _create(self, bank, number, sector, cause):
        writeback = Writeback(bank, number, sector.tag[0], sector.tag[1], sector.mask,
                              sector.data, cause)
        self.queues[bank].append(writeback)
        self._count(self.dirty_count, sector.tag, -1)
        self._count(self.queued_count, sector.tag, +1)
        self.counters["walks" if cause == "walk" else "splits"] += 1
        return writeback

    # accesses
    def access(self, edge, op, bank, number, scope=0, be=0, wdata=None):
        sector = self.banks[bank][number]
        if op == READ:
            self.counters["reads"] += 1
            return list(sector.data)

        if op == EVICT:
            self.counters["evicts"] += 1
            if sector.dirty:
                self._create(bank, number, sector, "evict")
                sector.dirty = False
                sector.mask = 0
            return list(sector.data)

        if op == FILL:
            self.counters["fills"] += 1
            for byte in mask_bytes(be):
                if not (sector.dirty and (sector.mask >> byte) & 1):
                    sector.data[byte] = wdata[byte]
            return None

        self.counters["writes"] += 1
        tag = (scope, self.stamp(scope, edge))
        if sector.dirty and sector.tag != tag:
            self._create(bank, number, sector, "split")
            sector.dirty = False
            sector.mask = 0
        if not sector.dirty and be == 0:
            return None
        for byte in mask_bytes(be):
            sector.data[byte] = wdata[byte]
        if not sector.dirty:
            self._count(self.dirty_count, tag, +1)
        sector.dirty = True
        sector.mask |= be
        sector.tag = tag
        return None

    # drain walker
    def walk(self, bank):
        closed = self.closed_tags()
        for number, sector in enumerate(self.banks[bank]):
            if sector.dirty and sector.tag in closed:
                writeback = self._create(bank, number, sector, "walk")
                sector.dirty = False
                sector.mask = 0
                return writeback
        return None

    # writeback port, round robin over banks
    def send(self):
        if len(self.in_flight) >= MAX_UNACKED:
            return None
        for step in range(BANKS):
            bank = (self.next_bank + step) % BANKS
            if self.queues[bank]:
                writeback = self.queues[bank].popleft()
                self.next_bank = (bank + 1) % BANKS
                self._count(self.queued_count, writeback.tag, -1)
                self._count(self.unacked, (bank, writeback.tag), +1)
                self.in_flight.append(writeback)
                self.apply(writeback)
                return writeback
        return None

    # memory applies in port order
    def apply(self, writeback):
        image = self.memory[writeback.bank][writeback.sector]
        for byte in mask_bytes(writeback.mask):
            image[byte] = writeback.data[byte]

    def acknowledge(self, bank, scope, epoch):
        key = (bank, (scope, epoch))
        if self.unacked.get(key, 0) == 0:
            self.errors |= 1 << bank
            return False
        self.unacked[key] -= 1
        for index, writeback in enumerate(self.in_flight):
            if writeback.bank == bank and writeback.tag == (scope, epoch):
                del self.in_flight[index]
                break
        return True

    # completions in acceptance order
    def tag_idle(self, tag):
        if self.dirty_count.get(tag, 0) or self.queued_count.get(tag, 0):
            return False
        return all(self.unacked.get((bank, tag), 0) == 0 for bank in range(BANKS))

    def complete(self, edge):
        # writes accepted up to one edge after the release still carry its epoch
        done = []
        while self.releases:
            scope, epoch, accepted = self.releases[0]
            if edge < accepted + 2 or not self.tag_idle((scope, epoch)):
                break
            self.releases.popleft()
            self.completed.append((scope, epoch))
            done.append((scope, epoch))
        return done

    # whole drain with acknowledges in creation order
    def drain(self):
        while True:
            moved = False
            for bank in range(BANKS):
                while self.walk(bank) is not None:
                    moved = True
            while True:
                writeback = self.send()
                if writeback is None:
                    break
                moved = True
            for writeback in list(self.in_flight):
                self.acknowledge(writeback.bank, writeback.scope, writeback.epoch)
                moved = True
            self.complete(float("inf"))
            if not moved:
                return

    def epoch_register(self, scope):
        open_epoch = self.open_epoch[scope]
        pending = [epoch for release_scope, epoch, _ in self.releases if release_scope == scope]
        oldest = pending[0] if pending else open_epoch
        return open_epoch | (oldest << 8) | (len(pending) << 16)
