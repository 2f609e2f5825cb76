from dataclasses import dataclass

BANK_ENTRIES = 256
FLAG_SLOTS = 4
COUNTER_MAX = 255
NO_REQUESTER = 31


@dataclass
class PopResult:
    data: int
    index: int
    user: bool


class CircularQueue:
    def __init__(self, memory, base, size):
        self.memory = memory
        self.base = base
        self.size = size
        self.head = 0
        self.count = 0
        self.flag_slots = [None] * FLAG_SLOTS
        self.overflow_index = None              # newest unindexed flagged entry
        self.overflow_sticky = False
        self.dropped_pushes = 0

    def full(self):
        return self.count == self.size

    def empty(self):
        return self.count == 0

    def push(self, data, flagged):
        if self.full():
            return False
        index = self.base + (self.head + self.count) % self.size
        self.memory[index] = data
        self.count += 1
        if flagged:
            self._record_flag(index)
        return True

    def _record_flag(self, index):
        # Every unflagged pop is marked while overflow_index is set, and it
        # follows the newest unindexed entry, so no unindexed entry leaves unmarked.
        if None in self.flag_slots:
            self.flag_slots[self.flag_slots.index(None)] = index
        else:
            self.overflow_index = index
            self.overflow_sticky = True

    def pop(self):
        if self.empty():
            return None
        index = self.base + self.head
        self.head = (self.head + 1) % self.size
        self.count -= 1
        user = self.overflow_index is not None or index in self.flag_slots
        if index in self.flag_slots:
            self.flag_slots[self.flag_slots.index(index)] = None
        if self.overflow_index == index:
            self.overflow_index = None
        return PopResult(self.memory[index], index, user)

    def drop(self):
        self.dropped_pushes = min(self.dropped_pushes + 1, COUNTER_MAX)

    # REGISTERS
    def flags_register(self):
        stored = FLAG_SLOTS - self.flag_slots.count(None)
        return stored | (int(self.overflow_sticky) << 3)

    def write_flags_register(self):
        self.overflow_sticky = False

    def level_register(self):
        return min(self.count, COUNTER_MAX)


class BankQueues:
    """Queues 2b (local 0) and 2b+1 (local 1) of one bank, split at a programmable entry."""

    def __init__(self, split=BANK_ENTRIES // 2, producers=(NO_REQUESTER,) * 2,
                 consumers=(NO_REQUESTER,) * 2):
        self.memory = [0] * BANK_ENTRIES
        self.reset(split, producers, consumers)

    def reset(self, split, producers, consumers):
        """State after reset with the given SPLIT, PRODUCER and CONSUMER registers."""
        if not 0 <= split < BANK_ENTRIES:
            raise ValueError("split must lie in 0 to 255")
        self.split = split
        self.producers = tuple(producers)
        self.consumers = tuple(consumers)
        self.queues = [CircularQueue(self.memory, 0, split),
                       CircularQueue(self.memory, split, BANK_ENTRIES - split)]

    def push(self, requester, queue, data, flagged=False):
        """Return "accepted", "full" (the push waits and is retried) or "dropped"."""
        target = self.queues[queue]
        if requester != self.producers[queue]:
            target.drop()
            return "dropped"
        return "accepted" if target.push(data, flagged) else "full"

    def pop(self, requester, queue):
        """Return a PopResult, or None for an empty response."""
        if requester != self.consumers[queue]:
            return None
        return self.queues[queue].pop()
