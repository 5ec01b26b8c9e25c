from collections import deque
from dataclasses import dataclass

MASK32 = 0xFFFF_FFFF
MASK22 = (1 << 22) - 1
CLAMP_SPAN = 1 << 20

STORE_ENTRIES = 1024
HEAP_KEYS = 1023
MISS_QUEUE_ENTRIES = 4
CHANNELS = 16
DIES = 128
CLASSES = 8
CREDIT_RESET = 8
CREDIT_MAX = 255
LATENESS_MAX = 0xFFFF
RECORD_USED = "used"

READ, PROGRAM, ERASE, RESERVED = 0, 1, 2, 3
CLASS_BASE = {READ: 0, RESERVED: 2, PROGRAM: 4, ERASE: 6}

REGISTER_RESET = {
    "TICK_DIV": 80,
    "MISS_THRESHOLD": 0,
    "SCRUB_INTERVAL": 4096,
    "DEFAULT_LATENCY": 100,
}


# SERIAL TIME

def wrap32(value):
    return value & MASK32


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def later(a, b):
    """True when a is later than b as 32-bit serial numbers."""
    return 1 <= ((a - b) & MASK32) < (1 << 31)


def serial_max(a, b):
    """The later of a and b. At an exact 2^31 tie neither is later and a is taken."""
    return b if later(b, a) else a


def key_later(a, b):
    """True when 22-bit key offset a is later than b."""
    return 1 <= ((a - b) & MASK22) < (1 << 21)


def key_offset(deadline, now):
    """Deadline clamped into [now, now + 2^20 - 1], modulo 2^22."""
    distance = signed32(deadline - now)
    distance = min(max(distance, 0), CLAMP_SPAN - 1)
    return (now + distance) & MASK22


def scrub_time(time, now):
    """A time whose distance to now has bits 31 and 30 unequal is set to now."""
    distance = (now - time) & MASK32
    if ((distance >> 31) & 1) != ((distance >> 30) & 1):
        return now
    return time


# DESCRIPTORS

def latency_class(operation, page):
    return CLASS_BASE[operation] + page


@dataclass
class Command:
    deadline: int
    tag: int
    die: int
    operation: int = READ
    page: int = 0
    size: int = 0
    address: int = 0

    @property
    def channel(self):
        return self.die >> 3

    @property
    def latency_class(self):
        return latency_class(self.operation, self.page)

    def pack(self):
        word = self.deadline & MASK32
        word |= (self.tag & 0xFFFF) << 32
        word |= (self.die & 0x7F) << 48
        word |= (self.operation & 0x3) << 55
        word |= (self.page & 0x1) << 57
        word |= (self.size & 0xFF) << 58
        word |= (self.address & 0x3FFF_FFFF) << 66
        return word

    @classmethod
    def unpack(cls, word):
        return cls(deadline=word & MASK32,
                   tag=(word >> 32) & 0xFFFF,
                   die=(word >> 48) & 0x7F,
                   operation=(word >> 55) & 0x3,
                   page=(word >> 57) & 0x1,
                   size=(word >> 58) & 0xFF,
                   address=(word >> 66) & 0x3FFF_FFFF)


def dispatch_word(command, prediction):
    low = command.pack() & ((1 << 96) - 1)
    return low | (wrap32(prediction) << 96)


def completion_word(die, latency_class_, actual):
    return (actual & 0x3F_FFFF) | ((latency_class_ & 0x7) << 22) | ((die & 0x7F) << 25)


def miss_word(tag, lateness):
    return (min(lateness, LATENESS_MAX) & 0xFFFF) | ((tag & 0xFFFF) << 16)


@dataclass
class Dispatch:
    command: Command
    prediction: int
    now: int
    warning: int = None

    @property
    def word(self):
        return dispatch_word(self.command, self.prediction)


# SCHEDULER

class Scheduler:
    """Event-level model: every call takes effect at once, in call order, at the current now."""

    def __init__(self):
        self.reset()

    def reset(self):
        """Main reset followed by the sweep."""
        self.registers = dict(REGISTER_RESET)
        self.now = 0
        self.rate = [1] * CHANNELS
        self.credit = [CREDIT_RESET] * CHANNELS
        self.store = {}
        self.free_index = deque(range(STORE_ENTRIES))
        self.in_transit = deque()
        self.heap = []
        self.parked = [deque() for _ in range(CHANNELS)]
        self.parked_offset = {}
        self.record = [None] * CHANNELS
        self.miss_queue = deque()
        self.dispatched = []
        self.late = False
        self.counters = dict.fromkeys(
            ["accepted", "dispatched", "misses", "completions", "parked"], 0)
        self.sweep()

    def sweep(self):
        default = self.registers["DEFAULT_LATENCY"]
        self.lat = [[default] * CLASSES for _ in range(DIES)]
        self.vt = [self.now] * DIES
        self.bu = [self.now] * DIES

    # Time

    def set_now(self, value):
        self.now = wrap32(value)

    def advance(self, ticks=1):
        self.now = wrap32(self.now + ticks)

    # Registers

    def write_latency(self, die, latency_class_, value):
        self.lat[die][latency_class_] = value & 0xFFFF

    def write_credit(self, channel, value):
        self.credit[channel] = value & 0xFF

    def return_credit(self, channel):
        self.credit[channel] = min(self.credit[channel] + 1, CREDIT_MAX)

    def transfer(self, command):
        return (command.size * self.rate[command.channel]) & 0xFFFF

    def latency(self, command):
        return self.lat[command.die][command.latency_class]

    # Admission

    def can_accept(self):
        """cmd_ready: room in the store and the heap, counting keys on their way."""
        heap_room = len(self.heap) + len(self.in_transit) < HEAP_KEYS
        store_room = len(self.store) < STORE_ENTRIES
        return heap_room and store_room

    def accept(self, command):
        """Intake: store entry, virtual time and the key. Returns False while cmd_ready is low."""
        if not self.can_accept():
            return False
        index = self.free_index.popleft()
        self.store[index] = command
        self.counters["accepted"] += 1
        die = command.die
        self.vt[die] = wrap32(serial_max(self.now, self.vt[die])
                              + self.latency(command) + self.transfer(command))
        key = (key_offset(command.deadline, self.now), index)
        self.in_transit.append(key)
        return True

    def insert(self):
        """Moves the oldest accepted key into the heap; the command is then eligible."""
        if not self.in_transit:
            return False
        self.heap.append(self.in_transit.popleft())
        return True

    def insert_all(self):
        while self.insert():
            pass

    # Order

    def root(self):
        """The earliest key; equal offsets are ordered by store index here."""
        best = None
        for key in self.heap:
            if best is None or key_later(best[0], key[0]) or (best[0] == key[0] and key[1] < best[1]):
                best = key
        return best

    def check_late(self):
        root = self.root()
        if root is not None and CLAMP_SPAN <= ((self.now - root[0]) & MASK22) < (1 << 21):
            self.late = True

    def can_pop(self):
        return bool(self.heap) and len(self.miss_queue) < MISS_QUEUE_ENTRIES

    def pop(self):
        """Pops the root. It is dispatched at once, or appended to its channel's parked list."""
        if not self.can_pop():
            return None
        root = self.root()
        self.heap.remove(root)
        index = root[1]
        channel = self.store[index].channel
        if self.credit[channel] > 0 and not self.parked[channel]:
            return self._dispatch(index)
        self.park(channel, index, root[0])
        return None

    # Parked lists

    def park(self, channel, index, offset):
        """Appends to the list. The record keeps the earliest key parked since the list was empty."""
        queue = self.parked[channel]
        record = self.record[channel]
        if not queue:
            self.record[channel] = index
        elif record not in (None, RECORD_USED) and key_later(self.parked_offset[record], offset):
            self.record[channel] = index
        queue.append(index)
        self.parked_offset[index] = offset
        self.counters["parked"] += 1

    def next_parked(self, channel):
        """The record while no release has used it, otherwise the head."""
        if not self.parked[channel]:
            return None
        record = self.record[channel]
        if record in (None, RECORD_USED):
            return self.parked[channel][0]
        return record

    def release_parked(self, channel):
        """A channel with a credit sends one parked command ahead of new pops.

        A park in the leave cycle only appends in the RTL. Here it comes after the leave, and
        finds an empty list when the leave emptied it.
        """
        if self.credit[channel] == 0 or not self.parked[channel]:
            return None
        if len(self.miss_queue) >= MISS_QUEUE_ENTRIES:
            return None
        index = self.next_parked(channel)
        self.parked[channel].remove(index)
        del self.parked_offset[index]
        self.record[channel] = RECORD_USED if self.parked[channel] else None
        return self._dispatch(index)

    def release_all_parked(self):
        out = []
        for channel in range(CHANNELS):
            while True:
                item = self.release_parked(channel)
                if item is None:
                    break
                out.append(item)
        return out

    def run(self):
        """Inserts and pops until nothing more can move; returns the dispatches in order."""
        out = []
        self.insert_all()
        while True:
            out.extend(self.release_all_parked())
            if not self.can_pop():
                break
            item = self.pop()
            if item is not None:
                out.append(item)
        return out

    def _dispatch(self, index):
        command = self.store.pop(index)
        self.free_index.append(index)
        channel = command.channel
        self.credit[channel] -= 1
        die = command.die
        prediction = wrap32(serial_max(self.now, self.bu[die])
                            + self.latency(command) + self.transfer(command))
        self.bu[die] = prediction
        self.vt[die] = serial_max(self.vt[die], prediction)
        item = Dispatch(command, prediction, self.now)
        lateness = signed32(prediction - command.deadline)
        if lateness > self.registers["MISS_THRESHOLD"]:
            item.warning = miss_word(command.tag, lateness)
            self.miss_queue.append(item.warning)
            self.counters["misses"] += 1
        self.counters["dispatched"] += 1
        self.dispatched.append(item)
        return item

    def take_warnings(self, count=None):
        count = len(self.miss_queue) if count is None else count
        return [self.miss_queue.popleft() for _ in range(min(count, len(self.miss_queue)))]

    # Die state

    def complete(self, die, latency_class_, actual):
        correction = (actual & 0x3F_FFFF) - self.lat[die][latency_class_]
        self.bu[die] = serial_max(self.now, wrap32(self.bu[die] + correction))
        self.vt[die] = serial_max(self.now, wrap32(self.vt[die] + correction))
        self.counters["completions"] += 1

    def scrub(self, die):
        self.vt[die] = scrub_time(self.vt[die], self.now)
        self.bu[die] = scrub_time(self.bu[die], self.now)

    def scrub_all(self):
        for die in range(DIES):
            self.scrub(die)

    @property
    def parked_count(self):
        return sum(len(queue) for queue in self.parked)
