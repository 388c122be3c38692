"""Reference model of Ferrite-GLU as seen at its ports and registers."""

from dataclasses import dataclass, field

LANES = 8
BEATS = 4
SLOTS = 16
WINDOWS = 8
BANKS = 4
WORDS_PER_LINE = 8
WAITER_WORDS = 128
ID_VALUE = 0x474C5501


@dataclass(frozen=True)
class Window:
    base_line: int = 0
    limit: int = 0
    node_base: int = 0
    node_log2: int = 0
    block_log2: int = 0
    enable: bool = False


@dataclass(frozen=True)
class Translation:
    error: bool
    node: int = 0
    line: int = 0
    word: int = 0
    bank: int = 0


def bank_of(node, line):
    return (line & 3) ^ (node & 3)


def lookup_key(node, line):
    return (node << 24) | (line >> 2)


def translate(index, window):
    if not window.enable or index >= window.limit:
        return Translation(error=True)

    node_bits = min(window.node_log2, 8)
    block = index >> window.block_log2
    node = window.node_base + (block % (1 << node_bits))
    local = ((block >> node_bits) << window.block_log2) + (index % (1 << window.block_log2))
    address = window.base_line * 64 + local * 8

    # Carries out of the 8-bit node sum and the 32-bit address sum
    if node >= 1 << 8 or address >= 1 << 32:
        return Translation(error=True)

    line = address >> 6
    word = (address >> 3) & 7
    return Translation(False, node, line, word, bank_of(node, line))


@dataclass
class Beat:
    window: int
    indices: list


@dataclass
class Gather:
    slot: int
    beats: list


def translate_gather(gather, windows):
    """Translations in element order, element 8 * beat + lane."""
    result = []
    for beat in gather.beats:
        window = windows[beat.window]
        result.extend(translate(index, window) for index in beat.indices)
    return result


def error_masks(gather, windows):
    translations = translate_gather(gather, windows)
    masks = []
    for beat in range(BEATS):
        mask = 0
        for lane in range(LANES):
            if translations[beat * LANES + lane].error:
                mask |= 1 << lane
        masks.append(mask)
    return masks


def vector(gather, windows, lines):
    """The four output beats as (words, error mask), given the router's lines.

    lines maps (node, line) to the eight 64-bit words that the router returns.
    """
    translations = translate_gather(gather, windows)
    masks = error_masks(gather, windows)
    beats = []
    for beat in range(BEATS):
        words = []
        for lane in range(LANES):
            item = translations[beat * LANES + lane]
            if item.error:
                words.append(0)
            else:
                words.append(lines[(item.node, item.line)][item.word])
        beats.append((words, masks[beat]))
    return beats


def pack_words(words, width=64):
    value = 0
    for position, word in enumerate(words):
        value |= (word & ((1 << width) - 1)) << (width * position)
    return value


def gather_requests(gathers, windows):
    """Requests that gathers cause on an idle unit while every line stays in flight.

    Each line is requested once, in order of first use within its bank. The
    order between banks is free at the ports.
    """
    by_bank = {bank: [] for bank in range(BANKS)}
    seen = set()
    for gather in gathers:
        for item in translate_gather(gather, windows):
            if item.error or (item.node, item.line) in seen:
                continue
            seen.add((item.node, item.line))
            by_bank[item.bank].append((item.node, item.line))
    return by_bank


def waiter_words(entries):
    return WAITER_WORDS // entries


def request_bounds(count, entries):
    """Fewest and most requests for one line that count lookups cause while it is in flight.

    An entry becomes FULL at 2W waiters and holds at most 2W + 1, so every
    entry but the last ends with 2W or 2W + 1 waiters.
    """
    if count == 0:
        return (0, 0)
    threshold = 2 * waiter_words(entries)
    capacity = threshold + 1
    return (-(-count // capacity), -(-count // threshold))


# Merge bank lookup

FREE = "FREE"
PENDING = "PENDING"
FULL = "FULL"
FILLED = "FILLED"


@dataclass
class Entry:
    state: str = FREE
    key: int = 0
    waiters: list = field(default_factory=list)


class MergeBank:
    """One bank's lookup array, cycle by cycle.

    Entry numbers follow the current design (lowest free entry first). They
    show at the ports only in rt_req_tag, and the interface leaves them free.
    """

    def __init__(self, entries=32):
        self.entries = [Entry() for _ in range(entries)]
        self.capacity = 2 * waiter_words(entries) + 1
        self.threshold = 2 * waiter_words(entries)
        self.requests = []

    def matching(self, key):
        for number, entry in enumerate(self.entries):
            if entry.state == PENDING and entry.key == key:
                return number
        return None

    def lookup(self, ports):
        """Look up one cycle's keys (port 0 first) as (key, waiter) pairs.

        Returns one outcome per port: ("join", entry), ("allocate", entry) or
        ("stall", None). Both free entries come from the state at the start of
        the cycle, and the array is written at the end of it.
        """
        free = [number for number, entry in enumerate(self.entries) if entry.state == FREE]
        outcomes = []
        allocated = {}
        for key, waiter in ports:
            number = self.matching(key)
            if number is None:
                number = allocated.get(key)
            if number is not None:
                outcomes.append(("join", number, key, waiter))
            elif free:
                number = free.pop(0)
                allocated[key] = number
                outcomes.append(("allocate", number, key, waiter))
            else:
                outcomes.append(("stall", None, key, waiter))

        # End of cycle writes
        for kind, number, key, waiter in outcomes:
            if kind == "stall":
                continue
            entry = self.entries[number]
            if kind == "allocate":
                self.entries[number] = entry = Entry(PENDING, key, [])
                self.requests.append(number)
            entry.waiters.append(waiter)
            if len(entry.waiters) > self.capacity:
                raise AssertionError(f"entry {number} overflows with {len(entry.waiters)} waiters")
            if len(entry.waiters) >= self.threshold:
                entry.state = FULL
        return [(kind, number) for kind, number, _, _ in outcomes]

    def fill(self, number):
        """Apply a response. Returns False when it is stray and dropped."""
        if number >= len(self.entries):
            return False
        entry = self.entries[number]
        if entry.state not in (PENDING, FULL):
            return False
        entry.state = FILLED
        return True

    def drain(self, number):
        entry = self.entries[number]
        if entry.state != FILLED:
            raise AssertionError(f"entry {number} drained in state {entry.state}")
        waiters = entry.waiters
        self.entries[number] = Entry()
        return waiters


# Registers

class Registers:
    """The APB register map with shadow and active window fields."""

    def __init__(self):
        self.shadow = [Window() for _ in range(WINDOWS)]
        self.active = [Window() for _ in range(WINDOWS)]
        self.status = 0

    def stray(self, bank):
        self.status |= 1 << bank

    @staticmethod
    def decode(address):
        if address in (0x000, 0x004):
            return ("global", address, None)
        if 0x100 <= address < 0x100 + 0x10 * WINDOWS and address % 4 == 0:
            return ("window", address & 0xF, (address - 0x100) >> 4)
        return None

    def read(self, address):
        """Returns (data, pslverr)."""
        target = self.decode(address)
        if target is None:
            return (0, True)
        kind, offset, number = target
        if kind == "global":
            return (ID_VALUE if offset == 0x000 else self.status, False)
        shadow = self.shadow[number]
        if offset == 0x0:
            return (shadow.base_line, False)
        if offset == 0x4:
            return (shadow.limit, False)
        if offset == 0x8:
            return (shadow.node_base | shadow.node_log2 << 8 | shadow.block_log2 << 16, False)
        return (int(self.active[number].enable), False)

    def write(self, address, data):
        """Returns pslverr."""
        target = self.decode(address)
        if target is None:
            return True
        kind, offset, number = target
        if kind == "global":
            if offset == 0x000:
                return True
            self.status &= ~(data & 0xF)
            return False
        shadow = self.shadow[number]
        if offset == 0x0:
            self.shadow[number] = _replace(shadow, base_line=data & 0x3FFFFFF)
        elif offset == 0x4:
            self.shadow[number] = _replace(shadow, limit=data & 0xFFFFFFFF)
        elif offset == 0x8:
            self.shadow[number] = _replace(
                shadow,
                node_base=data & 0xFF,
                node_log2=(data >> 8) & 0xF,
                block_log2=(data >> 16) & 0x1F,
            )
        else:
            self.active[number] = _replace(shadow, enable=bool(data & 1))
        return False


def _replace(window, **changes):
    values = dict(window.__dict__)
    values.update(changes)
    return Window(**values)
