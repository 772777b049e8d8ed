# ============================================================================
# rxe_model.py : reference model of the match cluster function
# ============================================================================

OFFSET_BITS  = 22
OFFSET_MASK  = (1 << OFFSET_BITS) - 1
LIST_ENTRIES = 2048
MASK_ALL     = (1 << 256) - 1

# ----------------------------------------------------------------------------
# Table targets
# ----------------------------------------------------------------------------
TARGET_HEADER     = 0
TARGET_LIST       = 1
TARGET_REACH      = 2
TARGET_SEED       = 3
TARGET_FIRST      = 4
TARGET_LOOP       = 5
TARGET_ACCEPT     = 6
TARGET_CLASSIFIER = 7

TARGET_WIDTH = {
    TARGET_HEADER: 64,
    TARGET_LIST: 64,
    TARGET_REACH: 256,
    TARGET_SEED: 256,
    TARGET_FIRST: 256,
    TARGET_LOOP: 256,
    TARGET_ACCEPT: 256,
    TARGET_CLASSIFIER: 160,
}


def popcount(value):
    return bin(value).count("1")


def make_header(bitmap, base, default, default_accepting, split, split_index):
    return ((bitmap & 0xFFFFFFFF)
            | (base & 0x7FF) << 32
            | (default & 0x1FF) << 43
            | (1 if default_accepting else 0) << 52
            | (1 if split else 0) << 53
            | (split_index & 0x3F) << 54)


def make_list_entry(state, accepting):
    return (state & 0x1FF) | (1 if accepting else 0) << 9


class Tables:

    def __init__(self):
        self.header = [0] * 512
        self.list_rows = [0] * 512
        self.reach = [0] * 32
        self.seed = [0] * 64
        self.first = 0
        self.loop = 0
        self.accept = 0
        self.classifier = [0] * 8

    def write(self, target, index, data):
        data &= (1 << TARGET_WIDTH[target]) - 1
        if target == TARGET_HEADER:
            self.header[index % 512] = data
        elif target == TARGET_LIST:
            self.list_rows[index % 512] = data
        elif target == TARGET_REACH:
            self.reach[index % 32] = data
        elif target == TARGET_SEED:
            self.seed[index % 64] = data
        elif target == TARGET_FIRST:
            self.first = data
        elif target == TARGET_LOOP:
            self.loop = data
        elif target == TARGET_ACCEPT:
            self.accept = data
        else:
            self.classifier[index % 8] = data

    def read(self, target, index):
        if target == TARGET_HEADER:
            return self.header[index % 512]
        if target == TARGET_LIST:
            return self.list_rows[index % 512]
        if target == TARGET_REACH:
            return self.reach[index % 32]
        if target == TARGET_SEED:
            return self.seed[index % 64]
        if target == TARGET_FIRST:
            return self.first
        if target == TARGET_LOOP:
            return self.loop
        if target == TARGET_ACCEPT:
            return self.accept
        return self.classifier[index % 8]

    def class_of(self, value):
        return (self.classifier[value >> 5] >> (5 * (value & 31))) & 31

    def list_entry(self, index):
        index %= LIST_ENTRIES
        return (self.list_rows[index >> 2] >> (16 * (index & 3))) & 0xFFFF

    def next_state(self, state, byte_class):
        header = self.header[state]
        bitmap = header & 0xFFFFFFFF
        if (bitmap >> byte_class) & 1:
            base = (header >> 32) & 0x7FF
            below = popcount(bitmap & ((1 << byte_class) - 1))
            entry = self.list_entry(base + below)
            return entry & 0x1FF, bool((entry >> 9) & 1)
        return (header >> 43) & 0x1FF, bool((header >> 52) & 1)

    def seed_of(self, state):
        header = self.header[state]
        if (header >> 53) & 1:
            return self.seed[(header >> 54) & 0x3F]
        return 0


class FlowState:

    def __init__(self, head=0, offset=0, active=0, valid=False):
        self.head = head
        self.offset = offset
        self.active = active
        self.valid = valid

    def copy(self):
        return FlowState(self.head, self.offset, self.active, self.valid)

    def context_word(self):
        return (self.active
                | self.head << 256
                | self.offset << 265
                | (1 if self.valid else 0) << 287)

    @staticmethod
    def from_context_word(word):
        if not (word >> 287) & 1:
            return FlowState()
        return FlowState(head=(word >> 256) & 0x1FF,
                         offset=(word >> 265) & OFFSET_MASK,
                         active=word & MASK_ALL,
                         valid=True)


class Record:

    def __init__(self, flow, kind, rule, offset):
        self.flow = flow
        self.kind = kind
        self.rule = rule
        self.offset = offset

    def pack(self):
        return (self.flow
                | self.kind << 9
                | self.rule << 10
                | self.offset << 19)

    def __eq__(self, other):
        return self.pack() == other.pack()

    def __repr__(self):
        kind = "tail" if self.kind else "head"
        return f"flow {self.flow} {kind} rule {self.rule} offset {self.offset}"


def scan_byte(tables, flow, state, value):
    byte_class = tables.class_of(value)
    seed = tables.seed_of(state.head)

    shifted = (state.active << 1) & MASK_ALL
    active = ((shifted & ~tables.first) | (state.active & tables.loop) | seed)
    active &= tables.reach[byte_class] & MASK_ALL

    head, accepting = tables.next_state(state.head, byte_class)

    records = []
    if accepting:
        records.append(Record(flow, 0, head, state.offset))
    hits = active & tables.accept
    position = 0
    while hits:
        if hits & 1:
            records.append(Record(flow, 1, position, state.offset))
        hits >>= 1
        position += 1

    state.head = head
    state.active = active
    state.offset = (state.offset + 1) & OFFSET_MASK
    state.valid = True
    return records


class Cluster:

    def __init__(self, tables):
        self.tables = tables
        self.flows = [FlowState() for _ in range(512)]

    def scan(self, flow, data):
        records = []
        state = self.flows[flow]
        for value in data:
            records.extend(scan_byte(self.tables, flow, state, value))
        return records

    def clear(self, flow):
        self.flows[flow] = FlowState()

    def clear_all(self):
        self.flows = [FlowState() for _ in range(512)]

    def preset(self, flow, word):
        self.flows[flow] = FlowState.from_context_word(word)
