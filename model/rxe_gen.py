#!/usr/bin/env python3
# ============================================================================
# rxe_gen.py : tables, packet streams and expected match records
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rxe_model import (Cluster, Tables, make_header, make_list_entry,
                       TARGET_HEADER, TARGET_LIST, TARGET_REACH, TARGET_SEED,
                       TARGET_FIRST, TARGET_LOOP, TARGET_ACCEPT,
                       TARGET_CLASSIFIER, LIST_ENTRIES)

COMMAND = "python3 model/rxe_gen.py"

# ----------------------------------------------------------------------------
# Packet flags, as read by the testbench
# ----------------------------------------------------------------------------
FLAG_VALID   = 0x01
FLAG_STRAY   = 0x02
FLAG_NO_EOP  = 0x04
FLAG_BARRIER = 0x08
FLAG_CLEAR   = 0x10
FLAG_RACE    = 0x20
FLAG_RELOAD  = 0x40

REPEAT_WINDOW_BYTES = 2560


# ============================================================================
# Rule sets
# ============================================================================

class RuleSet:

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.classes = [0] * 256
        self.tables = Tables()
        self.writes = []

    def set_class(self, characters, byte_class):
        for character in characters:
            self.classes[ord(character) if isinstance(character, str) else character] = byte_class

    def classes_of(self, text):
        return [self.classes[ord(character)] for character in text]

    def emit(self, target, index, data):
        self.tables.write(target, index, data)
        self.writes.append((target, index, data))

    def emit_classifier(self):
        for group in range(8):
            word = 0
            for member in range(32):
                word |= self.classes[32 * group + member] << (5 * member)
            self.emit(TARGET_CLASSIFIER, group, word)

    def emit_dfa(self, transitions, accepting, split_masks, state_ids,
                 list_start, extra_present=0.0):
        seed_index = {}
        free_indices = [5, 37, 63, 20, 1, 44, 12, 58]
        entries = {}
        cursor = list_start
        headers = {}
        for node, row in enumerate(transitions):
            counts = {}
            for target in row:
                counts[target] = counts.get(target, 0) + 1
            default = max(sorted(counts), key=lambda target: counts[target])
            present = [c for c in range(32)
                       if row[c] != default or self.random.random() < extra_present]
            bitmap = 0
            for c in present:
                bitmap |= 1 << c
            base = cursor % LIST_ENTRIES
            for position, c in enumerate(present):
                target = row[c]
                entries[(base + position) % LIST_ENTRIES] = make_list_entry(
                    state_ids[target], accepting[target])
            cursor += len(present)
            mask = split_masks[node]
            split_index = 0
            if mask:
                if mask not in seed_index:
                    seed_index[mask] = free_indices[len(seed_index)]
                split_index = seed_index[mask]
            headers[node] = make_header(bitmap, base, state_ids[default],
                                        accepting[default], mask != 0, split_index)

        for node in sorted(headers, key=lambda node: state_ids[node]):
            self.emit(TARGET_HEADER, state_ids[node], headers[node])

        rows = sorted({index >> 2 for index in entries})
        for row in rows:
            word = 0
            for slot in range(4):
                word |= entries.get(4 * row + slot, 0) << (16 * slot)
            self.emit(TARGET_LIST, row, word)

        for mask, index in seed_index.items():
            self.emit(TARGET_SEED, index, mask)


class TailChain:

    def __init__(self, start, elements):
        # elements: list of (class set, loops, accepts)
        self.start = start
        self.elements = elements

    def first_bit(self):
        return 1 << self.start


def emit_tails(rules, chains):
    first = 0
    loop = 0
    accept = 0
    reach = [0] * 32
    for chain in chains:
        first |= 1 << chain.start
        for step, (class_set, loops, accepts) in enumerate(chain.elements):
            position = chain.start + step
            if loops:
                loop |= 1 << position
            if accepts:
                accept |= 1 << position
            for byte_class in class_set:
                reach[byte_class] |= 1 << position
    used = sorted(set(rules.classes))
    for byte_class in used:
        rules.emit(TARGET_REACH, byte_class, reach[byte_class])
    rules.emit(TARGET_FIRST, 0, first)
    rules.emit(TARGET_LOOP, 0, loop)
    rules.emit(TARGET_ACCEPT, 0, accept)


# Aho-Corasick automaton over byte classes
def build_automaton(patterns):
    children = [{}]
    outputs = [set()]
    for number, sequence in enumerate(patterns):
        node = 0
        for byte_class in sequence:
            if byte_class not in children[node]:
                children.append({})
                outputs.append(set())
                children[node][byte_class] = len(children) - 1
            node = children[node][byte_class]
        outputs[node].add(number)

    failure = [0] * len(children)
    transitions = [[0] * 32 for _ in children]
    order = []
    for byte_class in range(32):
        child = children[0].get(byte_class)
        if child is not None:
            transitions[0][byte_class] = child
            order.append(child)
    head = 0
    while head < len(order):
        node = order[head]
        head += 1
        outputs[node] |= outputs[failure[node]]
        for byte_class in range(32):
            child = children[node].get(byte_class)
            if child is not None:
                failure[child] = transitions[failure[node]][byte_class]
                transitions[node][byte_class] = child
                order.append(child)
            else:
                transitions[node][byte_class] = transitions[failure[node]][byte_class]
    return transitions, outputs


LOWER  = "abfghijklnopqrstuvwxyz"
UPPER  = "ABCDFHIJKLMNOPQRSUVWXYZ"
DIGITS = "0123456789"


def rules_a():
    rules = RuleSet("a", 101)
    rules.set_class(LOWER + "e", 9)
    rules.set_class(UPPER, 10)
    rules.set_class(DIGITS, 17)
    for character, byte_class in (("G", 1), ("E", 2), ("T", 3), ("/", 5),
                                  (".", 6), ("%", 7), ("c", 8), ("m", 11),
                                  ("d", 12), ("=", 14), (";", 15), ("\n", 16),
                                  ("!", 18), ("<", 21), ("-", 29), (" ", 31)):
        rules.set_class(character, byte_class)
    rules.emit_classifier()

    word = {9, 8, 11, 12, 17}
    url = {9, 8, 11, 12, 17, 5, 6, 14}
    chains = {
        "cmd": TailChain(0, [(word, True, False), ({15}, False, True)]),
        "hex": TailChain(2, [({7}, False, False), ({17}, False, False),
                             ({9}, False, True)]),
        "url": TailChain(5, [(url, True, False), ({31}, False, True)]),
        "comment": TailChain(184, [({29}, False, False), ({29}, False, False),
                                   ({9, 8, 11, 12}, True, True)]),
    }
    emit_tails(rules, chains.values())

    # pattern, head match, tails seeded
    heads = [
        ("GET /", True, ["url"]),
        ("cmd=", False, ["cmd"]),
        ("%2e", True, ["hex"]),
        ("../", True, []),
        ("<!", False, ["comment"]),
    ]
    sequences = [rules.classes_of(text) for text, _, _ in heads]
    transitions, outputs = build_automaton(sequences)
    accepting = [any(heads[number][1] for number in output) for output in outputs]
    split_masks = []
    for output in outputs:
        mask = 0
        for number in output:
            for chain in heads[number][2]:
                mask |= chains[chain].first_bit()
        split_masks.append(mask)
    state_ids = [0] + rules.random.sample(range(1, 512), len(transitions) - 1)
    rules.emit_dfa(transitions, accepting, split_masks, state_ids,
                   list_start=2040, extra_present=0.05)
    rules.state_ids = state_ids
    return rules


def rules_c():
    rules = RuleSet("c", 303)
    rules.set_class(LOWER + "e", 9)
    rules.set_class(DIGITS, 17)
    for character, byte_class in ((".", 6), ("/", 5), ("c", 8), ("m", 11),
                                  ("d", 12), ("=", 14), (";", 15)):
        rules.set_class(character, byte_class)
    rules.emit_classifier()

    word = {9, 8, 11, 12, 17}
    chains = {"cmd": TailChain(40, [(word, True, False), ({15}, False, True)])}
    emit_tails(rules, chains.values())

    heads = [("../", True, []), ("cmd=", False, ["cmd"])]
    sequences = [rules.classes_of(text) for text, _, _ in heads]
    transitions, outputs = build_automaton(sequences)
    accepting = [any(heads[number][1] for number in output) for output in outputs]
    split_masks = []
    for output in outputs:
        mask = 0
        for number in output:
            for chain in heads[number][2]:
                mask |= chains[chain].first_bit()
        split_masks.append(mask)
    state_ids = [0] + rules.random.sample(range(1, 512), len(transitions) - 1)
    rules.emit_dfa(transitions, accepting, split_masks, state_ids, list_start=1024)
    rules.state_ids = state_ids
    return rules


def rules_b():
    rules = RuleSet("b", 202)
    rules.set_class("x", 3)
    rules.set_class("y", 30)
    rules.set_class("z", 16)
    rules.set_class(DIGITS, 7)
    rules.emit_classifier()

    chains = [TailChain(position, [({3}, True, True)]) for position in range(10)]
    for chain in chains[:5]:
        chain.elements[0][0].add(30)
    chains.append(TailChain(150, [({16}, False, False), ({16}, False, False),
                                  ({16}, False, False), ({7}, False, True)]))
    emit_tails(rules, chains)

    wide = 0
    for position in range(10):
        wide |= 1 << position
    masks = [wide, wide & 0x1F, 1 << 150]

    count = 12
    transitions = []
    accepting = []
    split_masks = []
    for node in range(count):
        transitions.append([rules.random.randrange(count) for _ in range(32)])
        accepting.append(rules.random.random() < 0.3)
        split_masks.append(rules.random.choice(masks) if rules.random.random() < 0.5 else 0)
    for node in range(count):
        default = rules.random.randrange(count)
        for byte_class in range(32):
            if byte_class not in (0, 3, 7, 16, 30) or rules.random.random() < 0.3:
                transitions[node][byte_class] = default
    state_ids = [0] + rules.random.sample(range(256, 512), count - 1)
    rules.emit_dfa(transitions, accepting, split_masks, state_ids,
                   list_start=700, extra_present=0.2)
    rules.state_ids = state_ids
    return rules


# ============================================================================
# Streams
# ============================================================================

class Stream:

    def __init__(self, name, rules):
        self.name = name
        self.rules = rules
        self.cluster = Cluster(rules.tables)
        self.packets = []
        self.records = []
        self.stream_bytes = 0

    def add(self, flow, data, flags=0):
        flags |= FLAG_VALID
        if flags & FLAG_RELOAD:
            raise ValueError("use reload()")
        if flags & FLAG_CLEAR:
            self.cluster.clear(flow)
        if not flags & FLAG_STRAY:
            self.records.extend(self.cluster.scan(flow, data))
            self.stream_bytes += len(data)
        if flags & FLAG_RACE:
            self.cluster.clear(flow)
        self.packets.append((flags, flow, bytes(data)))

    def reload(self, rules, flow, data):
        self.rules = rules
        self.cluster = Cluster(rules.tables)
        self.packets.append((FLAG_VALID | FLAG_RELOAD | FLAG_BARRIER, flow, bytes(data)))
        self.records.extend(self.cluster.scan(flow, data))
        self.stream_bytes += len(data)

    def trial(self, flow, data):
        saved = self.cluster.flows[flow].copy()
        records = self.cluster.scan(flow, data)
        self.cluster.flows[flow] = saved
        return records


def filler(generator, length, alphabet):
    return bytes(generator.choice(alphabet) for _ in range(length))


ALPHABET_A = (b"abfghijklnopqrstuvwxyz" * 3 + b"ABCKLMNRSUZ" + b"0123456789" * 2
              + b" \n,:_+*()[]\x00\x01\x7f\x80\xa5\xfe\xff")
TOKENS_A = [b"GET /", b"GET /index.html ", b"cmd=ls;", b"cmd=cat", b"%2e%2e",
            b"%2e", b"../", b"<!--ab", b"<!-x", b"GET", b"cmd=", b";", b"e%2"]


TOKENS_C = [b"../", b"cmd=ls;", b"cmd=cat", b"a/../b", b"cmd=x1;y"]


def payload_a(generator, length, token_rate, tokens=TOKENS_A):
    data = bytearray(filler(generator, length, ALPHABET_A))
    count = sum(1 for _ in range(length) if generator.random() < token_rate)
    for _ in range(count):
        token = generator.choice(tokens)
        if len(token) > length:
            continue
        where = generator.randrange(length - len(token) + 1)
        data[where:where + len(token)] = token
    return bytes(data)


# Plain filler is the fallback when every try with tokens exceeds the limit.
# A "../" that ends MARK_TAIL bytes before the packet end gives the packet's
# last record, which dates its scan without a record on its last byte.
MARK_TAIL = 5


def bounded_payload(stream, generator, flow, length, token_rate, limit):
    tail = b"abfghijklnopqrstuvwxyz"
    for attempt in range(220):
        if attempt < 20:
            data = bytearray(payload_a(generator, length, token_rate))
        else:
            data = bytearray(filler(generator, length, b"abfghijklnopqrstuvwxyz0123456789,"))
        data[-MARK_TAIL - 3:-MARK_TAIL] = b"../"
        data[-MARK_TAIL:] = filler(generator, MARK_TAIL, tail)
        records = stream.trial(flow, bytes(data))
        mark = (stream.cluster.flows[flow].offset + length - 1 - MARK_TAIL) % (1 << 22)
        if len(records) <= limit and records and records[-1].offset == mark:
            return bytes(data)
    raise RuntimeError("no payload within the record limit")


def stream_workload(rules, packets, seed):
    generator = random.Random(seed)
    stream = Stream("workload", rules)
    last_end = {}
    position = 0
    for _ in range(packets):
        eligible = [flow for flow in range(512)
                    if position - last_end.get(flow, -REPEAT_WINDOW_BYTES) >= REPEAT_WINDOW_BYTES]
        flow = generator.choice(eligible)
        length = generator.randint(16, 64)
        data = bounded_payload(stream, generator, flow, length, 0.03, length // 16)
        stream.add(flow, data)
        position += length
        last_end[flow] = position
    return stream


def stream_long(rules, seed):
    generator = random.Random(seed)
    stream = Stream("long_packets", rules)
    sizes = [1500] * 2 + [576] * 2 + [40] * 8
    generator.shuffle(sizes)
    for size in sizes:
        flow = generator.choice([3, 4, 130, 131, 258, 389, 500, 511])
        stream.add(flow, payload_a(generator, size, 0.01))
    return stream


def stream_short(rules, seed):
    generator = random.Random(seed)
    stream = Stream("short_packets", rules)
    flows = generator.sample(range(512), 40)
    for number in range(700):
        flow = generator.choice(flows)
        if number % 97 == 50:
            stream.add(flow, filler(generator, generator.randint(1, 16), ALPHABET_A),
                       FLAG_STRAY)
            continue
        if number % 89 == 30:
            stream.add(flow, payload_a(generator, 32, 0.05), FLAG_NO_EOP)
            continue
        stream.add(flow, payload_a(generator, generator.randint(1, 4), 0.2))
    return stream


def stream_recurrence(rules, seed):
    generator = random.Random(seed)
    stream = Stream("recurrence", rules)
    flows = [10, 11, 12, 266]
    flow = flows[0]
    for _ in range(160):
        if generator.random() < 0.4:
            flow = generator.choice(flows)
        length = generator.randint(16, 64)
        stream.add(flow, payload_a(generator, length, 0.05))
    return stream


ALPHABET_B = b"xxxxxxxyyzz0123456789ab"


def stream_backpressure(rules, seed):
    generator = random.Random(seed)
    stream = Stream("backpressure", rules)
    flows = [20, 21, 22, 23, 150, 151]
    for _ in range(40):
        flow = generator.choice(flows)
        stream.add(flow, filler(generator, generator.randint(16, 64), ALPHABET_B))
    return stream


# Each round starts drained, and k blockers of 64 bytes take the first k
# contexts, so the tracked flow lands in lane k
def stream_order(rules, seed):
    generator = random.Random(seed)
    stream = Stream("order", rules)
    tracked = 301
    blockers = [40, 41, 42, 43]
    for round_number in range(16):
        lane = round_number % 4
        for number in range(lane):
            flags = FLAG_BARRIER if number == 0 else 0
            stream.add(blockers[number], payload_a(generator, 64, 0.05), flags)
        data = bytearray(payload_a(generator, 40, 0.0))
        data[0:5] = b"GET /"
        data[20:23] = b"../"
        data[37:40] = b"../"
        stream.add(tracked, bytes(data), FLAG_BARRIER if lane == 0 else 0)
    return stream


def offset_presets(rules, seed):
    generator = random.Random(seed)
    presets = []
    distances = [1, 2, 3, 5, 17, 40, 64, 100]
    for number, distance in enumerate(distances):
        flow = 100 + number
        head = generator.choice(rules.state_ids)
        active = 0
        for position in (0, 2, 5, 6, 184, 186):
            if generator.random() < 0.5:
                active |= 1 << position
        offset = (1 << 22) - distance
        word = active | head << 256 | offset << 265 | 1 << 287
        presets.append((flow, word))
    garbage = generator.getrandbits(287)
    presets.append((108, garbage))
    return presets


def stream_offset_wrap(rules, presets, seed):
    generator = random.Random(seed)
    stream = Stream("offset_wrap", rules)
    for flow, word in presets:
        stream.cluster.preset(flow, word)
    flows = [flow for flow, _ in presets]
    for _ in range(3):
        for flow in flows:
            stream.add(flow, payload_a(generator, generator.randint(40, 64), 0.15))
    return stream


def stream_table_load(rules, rules_next, seed):
    generator = random.Random(seed)
    stream = Stream("table_load", rules)
    flows = list(range(0, 31))
    for _ in range(80):
        flow = generator.choice(flows)
        stream.add(flow, payload_a(generator, generator.randint(16, 64), 0.05))
    stream.reload(rules_next, flows[0], filler(generator, 40, ALPHABET_B))
    for _ in range(30):
        flow = generator.choice(flows)
        stream.add(flow, filler(generator, generator.randint(16, 64), ALPHABET_B))
    return stream


def stream_plain(name, rules, seed, packets, flows):
    generator = random.Random(seed)
    stream = Stream(name, rules)
    for _ in range(packets):
        flow = generator.choice(flows)
        stream.add(flow, payload_a(generator, generator.randint(16, 64), 0.1, TOKENS_C))
    return stream


# The packet's only record is a head match at its last byte
def ends_in_match(stream, generator, flow, length):
    for _ in range(500):
        data = bytearray(filler(generator, length - 3, b"abfghijklnopqrstuvwxyz,"))
        data += b"../"
        records = stream.trial(flow, bytes(data))
        if len(records) == 1 and records[0].offset == (stream.cluster.flows[flow].offset
                                                       + length - 1) % (1 << 22):
            return bytes(data)
    raise RuntimeError("no packet ends in a single match")


def stream_flow_clear(rules, seed):
    generator = random.Random(seed)
    stream = Stream("flow_clear", rules)

    # stored flows
    stored = list(range(200, 208))
    for flow in stored:
        stream.add(flow, payload_a(generator, 40, 0.15))
    for number, flow in enumerate(stored):
        flags = FLAG_BARRIER if number == 0 else 0
        if number < 4:
            flags |= FLAG_CLEAR
        data = bytearray(payload_a(generator, 40, 0.1))
        data[0:3] = b"../"
        stream.add(flow, bytes(data), flags)

    # resident flows, clear racing the save
    for number in range(8):
        flow = 220 + number + (number & 1) * 256
        stream.add(flow, payload_a(generator, 48, 0.1), FLAG_BARRIER)
        stream.add(flow, ends_in_match(stream, generator, flow, 32),
                   FLAG_BARRIER | FLAG_RACE)
        data = bytearray(payload_a(generator, 24, 0.0))
        data[4:7] = b"../"
        stream.add(flow, bytes(data), FLAG_BARRIER)

    # a cleared flow with history, and a flow never used
    stream.add(240, payload_a(generator, 40, 0.2), FLAG_BARRIER)
    stream.add(240, payload_a(generator, 40, 0.2), FLAG_BARRIER | FLAG_CLEAR)
    stream.add(241, payload_a(generator, 40, 0.2), FLAG_CLEAR)
    return stream


# ============================================================================
# Files
# ============================================================================

def header_line(arguments):
    return f"// generated by {COMMAND} {arguments}".rstrip() + "\n"


def write_tables(folder, rules, arguments):
    path = os.path.join(folder, f"tables_{rules.name}.hex")
    with open(path, "w") as handle:
        handle.write(header_line(arguments))
        for target, index, data in rules.writes:
            word = 1 << 272 | target << 268 | index << 256 | data
            handle.write(f"{word:069x}\n")
    return path


def write_stream(folder, stream, arguments, with_records=True):
    packet_path = os.path.join(folder, f"{stream.name}_packets.hex")
    beat_path = os.path.join(folder, f"{stream.name}_beats.hex")
    record_path = os.path.join(folder, f"{stream.name}_records.hex")
    line = 0
    with open(packet_path, "w") as packets, open(beat_path, "w") as beats:
        packets.write(header_line(arguments))
        beats.write(header_line(arguments))
        for flags, flow, data in stream.packets:
            word = flags << 48 | flow << 32 | len(data) << 20 | line
            packets.write(f"{word:014x}\n")
            for start in range(0, len(data), 16):
                chunk = data[start:start + 16]
                value = int.from_bytes(chunk, "little")
                beats.write(f"{value:032x}\n")
                line += 1
    if with_records:
        with open(record_path, "w") as records:
            records.write(header_line(arguments))
            for record in stream.records:
                records.write(f"{(1 << 63) | record.pack():016x}\n")
    elif os.path.exists(record_path):
        os.remove(record_path)
    return packet_path


def write_presets(folder, name, presets, arguments):
    path = os.path.join(folder, f"{name}_flows.hex")
    with open(path, "w") as handle:
        handle.write(header_line(arguments))
        for flow, word in presets:
            handle.write(f"{(1 << 300) | flow << 288 | word:076x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--workload-packets", type=int, default=1200)
    parser.add_argument("--summary", action="store_true")
    options = parser.parse_args()
    arguments = ""
    if options.workload_packets != 1200:
        arguments += f" --workload-packets {options.workload_packets}"
    if options.out != "tests/cases":
        arguments += f" --out {options.out}"
    arguments = arguments.strip()
    os.makedirs(options.out, exist_ok=True)

    table_a = rules_a()
    table_b = rules_b()
    table_c = rules_c()
    for rules in (table_a, table_b, table_c):
        write_tables(options.out, rules, arguments)

    presets = offset_presets(table_a, 7)
    write_presets(options.out, "offset_wrap", presets, arguments)

    streams = [
        (stream_workload(table_a, options.workload_packets, 1), True),
        (stream_long(table_a, 2), True),
        (stream_short(table_a, 3), True),
        (stream_recurrence(table_a, 4), True),
        (stream_backpressure(table_b, 5), True),
        (stream_order(table_a, 6), True),
        (stream_offset_wrap(table_a, presets, 8), True),
        (stream_table_load(table_a, table_b, 9), True),
        (stream_plain("core_reset", table_c, 10, 160, list(range(60, 90))), False),
        (stream_plain("apb_reset", table_c, 11, 240, list(range(0, 512, 7))), True),
        (stream_flow_clear(table_a, 12), True),
    ]
    for stream, with_records in streams:
        write_stream(options.out, stream, arguments, with_records)
        if options.summary:
            print(f"{stream.name:14s} packets {len(stream.packets):5d} "
                  f"bytes {stream.stream_bytes:6d} records {len(stream.records):5d}")
    if options.summary:
        for rules in (table_a, table_b, table_c):
            print(f"tables_{rules.name}       writes {len(rules.writes)}")


if __name__ == "__main__":
    main()
