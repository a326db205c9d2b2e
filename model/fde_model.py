#!/usr/bin/env python3
"""Bit-exact functional model of one Alchiba-FDE copy."""

import argparse
import sys

# sizes
TILE_SIZE = 128
TILE_WORDS = 2048
WINDOW = 20
POSITIONS = 109
WINDOWS = POSITIONS * POSITIONS
NODE_WORDS = 1024
LARGE_NODE_WORDS = 2048
NODE_HALF = 1024
LEAF_WORDS = 512
BITMAP_BASE = 838
BITMAP_WORDS = 186
TREE_BASE = 64
LOW_TREES = 48
UPPER_TREE_BASE = 1024
TRACKS = 16
MOTION_MAX = 511
MAX_FACES = 16
LANDMARKS = 5
COORDINATE_MAX = 2047

# beat types
HEAD = 0
BODY = 1
TAIL = 2
SINGLE = 3

# commands
COMMAND_TILE = 0
COMMAND_MODEL = 1
COMMAND_START = 2

# record kinds
KIND_FACE = 1
KIND_DONE = 2
KIND_ERROR = 3

# drop causes
CAUSE_BUSY = 1
CAUSE_BIST = 2
CAUSE_UNKNOWN = 4

# stimulus operations
OP_END = 0x00
OP_SEND = 0x01
OP_WAIT_DONE = 0x02
OP_IDLE = 0x03
# a whole BIST from an idle copy, bist_en lowered once bist_done is high (cases of release 1.6)
OP_BIST = 0x20

END_OF_EXPECT = 0xFFFFFFFF


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def clamp_pixel(value):
    return max(0, min(TILE_SIZE - 1, value))


def saturate_coordinate(value):
    return max(0, min(COORDINATE_MAX, value))


def anchor(coordinate):
    return (coordinate + 8) >> 4


def window_position(index):
    return index % POSITIONS, index // POSITIONS


def window_index(wx, wy):
    return wy * POSITIONS + wx


# node tests

def npd_pass(a, b, lower, upper):
    total = a + b
    if total == 0:
        return lower <= 0 <= upper
    difference = 128 * (a - b)
    return lower * total <= difference <= upper * total


def landmark_pass(p1, p2, threshold):
    return p1 - p2 > threshold


# field encoding

def encode_detector_node(x1, y1, x2, y2, lower, upper):
    return ((x1 & 31) | (y1 & 31) << 5 | (x2 & 31) << 10 | (y2 & 31) << 15
            | (lower & 0xFF) << 20 | (upper & 0xFF) << 28)


def decode_detector_node(word):
    return (word & 31, (word >> 5) & 31, (word >> 10) & 31, (word >> 15) & 31,
            signed(word >> 20, 8), signed(word >> 28, 8))


def encode_landmark_node(dx1, dy1, dx2, dy2, threshold):
    return ((dx1 & 31) | (dy1 & 31) << 5 | (dx2 & 31) << 10 | (dy2 & 31) << 15
            | (threshold & 0x1FF) << 20)


def decode_landmark_node(word):
    return (signed(word, 5), signed(word >> 5, 5), signed(word >> 10, 5),
            signed(word >> 15, 5), signed(word >> 20, 9))


def encode_header(stages, rounds, first_landmark_tree):
    return (stages & 15) | (rounds & 15) << 4 | (first_landmark_tree & 0xFF) << 8


def encode_stage(threshold, first_tree, tree_count):
    return (threshold & 0xFFFF) | (first_tree & 0xFF) << 16 | (tree_count & 0xFF) << 24


def encode_mean_shape(points):
    words = [0, 0, 0]
    for k, (x, y) in enumerate(points):
        field = (x & 0xFFF) | (y & 0xFFF) << 12
        words[k // 2] |= field << (24 * (k % 2))
    return words


def encode_landmark_leaf(dx, dy):
    return (dx & 0xFF) | (dy & 0xFF) << 8


def pack_leaves(values):
    words = [0, 0, 0, 0]
    for j, value in enumerate(values):
        words[j // 4] |= (value & 0xFFFF) << (16 * (j % 4))
    return words


def tree_limit(node_words):
    return LOW_TREES if node_words <= NODE_HALF else LOW_TREES + (node_words - UPPER_TREE_BASE) // 16


# Trees from 48 on lie in the upper half of the 2,048-word node store of release 1.6.
def node_address(tree, node, node_words=NODE_WORDS):
    if node_words > NODE_HALF and tree >= LOW_TREES:
        return UPPER_TREE_BASE + 16 * (tree - LOW_TREES) + node
    return TREE_BASE + 16 * tree + node


def leaf_address(tree):
    return 4 * tree


# packets

def header_word(destination, command, fields=0):
    return (destination & 3) << 62 | (command & 7) << 59 | fields


def packet(header, body):
    if not body:
        return [(SINGLE, header)]
    beats = [(HEAD, header)]
    beats += [(BODY, word) for word in body[:-1]]
    beats.append((TAIL, body[-1]))
    return beats


def tile_write_packet(destination, address, words):
    return packet(header_word(destination, COMMAND_TILE, address & 0x7FF), words)


def model_write_packet(destination, address, words):
    return packet(header_word(destination, COMMAND_MODEL, address & 0x1FFF), words)


# Node word bit 10 goes in header bit 12, which a node store of 1,024 words ignores.
def node_write_packet(destination, address, words):
    return model_write_packet(destination, (address & 0x3FF) | (address >> 10 & 1) << 12, words)


def leaf_write_packet(destination, address, words):
    return model_write_packet(destination, 0x400 | (address & 0x1FF), words)


def start_fields(frame, x, y, level):
    return (frame & 0xFF) << 50 | (x & 0x3FF) << 40 | (y & 0x3FF) << 30 | (level & 7) << 27


def start_packet(destination, frame, x, y, level):
    return [(SINGLE, header_word(destination, COMMAND_START, start_fields(frame, x, y, level)))]


def tile_words(pixels):
    words = []
    for address in range(TILE_WORDS):
        row, colword = divmod(address, 16)
        base = row * TILE_SIZE + colword * 8
        value = 0
        for j in range(8):
            value |= pixels[base + j] << (8 * j)
        words.append(value)
    return words


def tile_packets(destination, pixels, words_per_packet=TILE_WORDS):
    words = tile_words(pixels)
    beats = []
    for address in range(0, TILE_WORDS, words_per_packet):
        beats.append(tile_write_packet(destination, address, words[address:address + words_per_packet]))
    return beats


# model image

class ModelImage:
    """Node and leaf store contents that a model load writes."""

    def __init__(self, node_words=NODE_WORDS):
        self.node_words = node_words
        self.nodes = {}
        self.leaves = {}

    def set_header(self, stages, rounds, first_landmark_tree):
        self.nodes[0] = encode_header(stages, rounds, first_landmark_tree)

    def set_mean_shape(self, points):
        for k, word in enumerate(encode_mean_shape(points)):
            self.nodes[1 + k] = word

    def set_stage(self, stage, threshold, first_tree, tree_count):
        self.nodes[4 + stage] = encode_stage(threshold, first_tree, tree_count)

    def set_detector_tree(self, tree, nodes, leaves):
        for n, fields in enumerate(nodes):
            self.nodes[node_address(tree, n, self.node_words)] = encode_detector_node(*fields)
        self.nodes[node_address(tree, 15, self.node_words)] = 0
        for j, word in enumerate(pack_leaves(leaves)):
            self.leaves[leaf_address(tree) + j] = word

    def set_landmark_tree(self, tree, nodes, leaves):
        for n, fields in enumerate(nodes):
            self.nodes[node_address(tree, n, self.node_words)] = encode_landmark_node(*fields)
        self.nodes[node_address(tree, 15, self.node_words)] = 0
        values = [encode_landmark_leaf(dx, dy) for dx, dy in leaves]
        for j, word in enumerate(pack_leaves(values)):
            self.leaves[leaf_address(tree) + j] = word

    def packets(self, destination):
        beats = []
        for store, contents in (("node", self.nodes), ("leaf", self.leaves)):
            for start, words in contiguous_runs(contents, NODE_HALF if store == "node" else LEAF_WORDS):
                if store == "node":
                    beats.append(node_write_packet(destination, start, words))
                else:
                    beats.append(leaf_write_packet(destination, start, words))
        return beats


# A write wraps inside its half of the node store, so a run ends at every multiple of 1,024 words.
def contiguous_runs(contents, block):
    runs = []
    for address in sorted(contents):
        if runs and runs[-1][0] + len(runs[-1][1]) == address and address % block:
            runs[-1][1].append(contents[address])
        else:
            runs.append((address, [contents[address]]))
    return runs


# detection

class Tree:
    __slots__ = ("nodes", "leaves")

    def __init__(self, nodes, leaves):
        self.nodes = nodes
        self.leaves = leaves


def read_detector_tree(node_store, leaf_store, tree):
    nodes = [decode_detector_node(node_store.read(node_address(tree, n, node_store.size))) for n in range(15)]
    leaves = []
    for j in range(16):
        word = leaf_store.read(leaf_address(tree) + j // 4)
        leaves.append(signed(word >> (16 * (j % 4)), 16))
    return Tree(nodes, leaves)


def read_landmark_tree(node_store, leaf_store, tree):
    nodes = [decode_landmark_node(node_store.read(node_address(tree, n, node_store.size))) for n in range(15)]
    leaves = []
    for j in range(16):
        word = leaf_store.read(leaf_address(tree) + j // 4)
        field = word >> (16 * (j % 4))
        leaves.append((signed(field, 8), signed(field >> 8, 8)))
    return Tree(nodes, leaves)


def detector_path(pixels, tree, wx, wy):
    """Nodes visited and leaf reached by window (wx, wy)."""
    visited = []
    n = 0
    for _ in range(4):
        x1, y1, x2, y2, lower, upper = tree.nodes[n]
        ax, ay = min(wx + x1, 127), min(wy + y1, 127)
        bx, by = min(wx + x2, 127), min(wy + y2, 127)
        visited.append((n, ax, ay, bx, by))
        n = 2 * n + 1 + npd_pass(pixels[ay * TILE_SIZE + ax], pixels[by * TILE_SIZE + bx], lower, upper)
    return visited, n - 15


def tree_leaf(pixels, tree, wx, wy):
    nodes = tree.nodes
    n = 0
    for _ in range(4):
        x1, y1, x2, y2, lower, upper = nodes[n]
        a = pixels[min(wy + y1, 127) * TILE_SIZE + min(wx + x1, 127)]
        b = pixels[min(wy + y2, 127) * TILE_SIZE + min(wx + x2, 127)]
        total = a + b
        if total == 0:
            passed = lower <= 0 <= upper
        else:
            difference = 128 * (a - b)
            passed = lower * total <= difference <= upper * total
        n = 2 * n + 1 + passed
    return tree.leaves[n - 15]


class Stage:
    __slots__ = ("threshold", "first_tree", "tree_count", "trees")

    def __init__(self, threshold, first_tree, tree_count, trees):
        self.threshold = threshold
        self.first_tree = first_tree
        self.tree_count = tree_count
        self.trees = trees


class Cascade:
    def __init__(self, node_store, leaf_store):
        header = node_store.read(0)
        self.stage_count = header & 15
        self.rounds = (header >> 4) & 15
        self.first_landmark_tree = (header >> 8) & 0xFF
        self.mean_shape = []
        for k in range(LANDMARKS):
            field = node_store.read(1 + k // 2) >> (24 * (k % 2))
            self.mean_shape.append((field & 0xFFF, (field >> 12) & 0xFFF))
        self.stages = []
        limit = tree_limit(node_store.size)
        for s in range(self.stage_count):
            word = node_store.read(4 + s)
            first = (word >> 16) & 0xFF
            count = (word >> 24) & 0xFF
            if first + count > limit:
                raise ModelError("stage %d runs past tree %d" % (s, limit - 1))
            trees = [read_detector_tree(node_store, leaf_store, first + i) for i in range(count)]
            self.stages.append(Stage(signed(word, 16), first, count, trees))
        self.landmark_trees = []
        if self.rounds and self.first_landmark_tree + LANDMARKS * self.rounds > limit:
            raise ModelError("landmark round %d runs past tree %d" % (self.rounds - 1, limit - 1))
        for r in range(self.rounds):
            row = []
            for k in range(LANDMARKS):
                row.append(read_landmark_tree(node_store, leaf_store, self.first_landmark_tree + 5 * r + k))
            self.landmark_trees.append(row)


def stage_sum(pixels, stage, wx, wy):
    total = 0
    for tree in stage.trees:
        total = sat16(total + tree_leaf(pixels, tree, wx, wy))
    return total


def detect(pixels, cascade):
    """Survivor bitmaps after each stage and detector node evaluations."""
    survivors = bytearray([1]) * WINDOWS
    bitmaps = []
    evaluations = 0
    for stage in cascade.stages:
        entering = [i for i in range(WINDOWS) if survivors[i]]
        evaluations += len(entering) * stage.tree_count * 4
        for i in entering:
            wx, wy = i % POSITIONS, i // POSITIONS
            survivors[i] = stage_sum(pixels, stage, wx, wy) >= stage.threshold
        bitmaps.append(bytes(survivors))
    return survivors, bitmaps, evaluations


# grouping

def group_survivors(survivors):
    faces = []
    dropped = 0
    for i in range(WINDOWS):
        if not survivors[i]:
            continue
        wx, wy = i % POSITIONS, i // POSITIONS
        if any(abs(wx - fx) < 10 and abs(wy - fy) < 10 for fx, fy in faces):
            continue
        if len(faces) < MAX_FACES:
            faces.append((wx, wy))
        else:
            dropped = min(dropped + 1, 255)
    return faces, dropped


# landmarks

def split_pair(x1, y1, x2, y2):
    """True when the two pixels lie in different words of one tile bank."""
    return y1 % 4 == y2 % 4 and (y1 >> 2, x1 >> 3) != (y2 >> 2, x2 >> 3)


def refine(pixels, cascade, fx, fy, reads=None):
    points = []
    for mx, my in cascade.mean_shape:
        points.append([saturate_coordinate(16 * fx + mx), saturate_coordinate(16 * fy + my)])
    for row in cascade.landmark_trees:
        for k, tree in enumerate(row):
            x, y = points[k]
            ax, ay = anchor(x), anchor(y)
            n = 0
            for _ in range(4):
                dx1, dy1, dx2, dy2, threshold = tree.nodes[n]
                x1, y1 = clamp_pixel(ax + dx1), clamp_pixel(ay + dy1)
                x2, y2 = clamp_pixel(ax + dx2), clamp_pixel(ay + dy2)
                if reads is not None:
                    reads.append((x1, y1, x2, y2))
                p1 = pixels[y1 * TILE_SIZE + x1]
                p2 = pixels[y2 * TILE_SIZE + x2]
                n = 2 * n + 1 + landmark_pass(p1, p2, threshold)
            dx, dy = tree.leaves[n - 15]
            points[k] = [saturate_coordinate(x + dx), saturate_coordinate(y + dy)]
    return [tuple(point) for point in points]


# tracks

def relative_landmarks(landmarks, wx, wy):
    """Landmarks from the window centre, signed Q7.4, as the track table stores them."""
    return [(x - 16 * (wx + 10), y - 16 * (wy + 10)) for x, y in landmarks]


def landmark_motion(old, new):
    total = sum(abs(x - ox) + abs(y - oy) for (x, y), (ox, oy) in zip(new, old))
    return min(total, MOTION_MAX)


class TrackEntry:
    __slots__ = ("valid", "level", "cx", "cy", "landmarks", "frame", "hits")

    def __init__(self):
        self.valid = False
        self.level = 0
        self.cx = 0
        self.cy = 0
        self.landmarks = None
        self.frame = 0
        self.hits = 0


class TrackTable:
    def __init__(self):
        self.entries = [TrackEntry() for _ in range(TRACKS)]

    def clear(self):
        for entry in self.entries:
            entry.valid = False

    def update(self, frame, level, cx, cy, landmarks):
        """Takes the relative landmarks and returns (entry index, new, hits, motion)."""
        for index, entry in enumerate(self.entries):
            if (entry.valid and entry.level == level
                    and abs(cx - entry.cx) <= 8 and abs(cy - entry.cy) <= 8):
                motion = landmark_motion(entry.landmarks, landmarks)
                entry.cx, entry.cy = cx, cy
                entry.landmarks = landmarks
                entry.frame = frame
                entry.hits = min(entry.hits + 1, 255)
                return index, 0, entry.hits, motion
        index = self.victim(frame)
        entry = self.entries[index]
        entry.valid = True
        entry.level = level
        entry.cx, entry.cy = cx, cy
        entry.landmarks = landmarks
        entry.frame = frame
        entry.hits = 1
        return index, 1, 1, 0

    def victim(self, frame):
        for index, entry in enumerate(self.entries):
            if not entry.valid:
                return index
        best = 0
        best_age = -1
        for index, entry in enumerate(self.entries):
            age = (frame - entry.frame) % 256
            if age > best_age:
                best, best_age = index, age
        return best


# records

class Record:
    def __init__(self, kind, payload, fields):
        self.kind = kind
        self.payload = payload
        self.fields = fields

    def words(self, copy_id):
        return [uplink_word(copy_id, index, value) for index, value in enumerate(self.payload)]

    def __repr__(self):
        return "Record(%d, %r)" % (self.kind, self.fields)


def uplink_word(copy_id, index, payload):
    return (copy_id & 3) << 30 | (index & 7) << 27 | (payload & 0x7FFFFFF)


def face_record(job, track, new, hits, cx, cy, landmarks, face_index, wx, wy, motion):
    payload = [
        KIND_FACE << 24 | (job.frame & 0xFF) << 16 | (job.level & 7) << 13 | track << 9 | new << 8 | hits,
        (cx & 0x7FF) | (cy & 0x7FF) << 11,
    ]
    for x, y in landmarks:
        payload.append(x | y << 12)
    payload.append(face_index | wx << 4 | wy << 11 | motion << 18)
    fields = dict(frame=job.frame, level=job.level, track=track, new=new, hits=hits, cx=cx, cy=cy,
                  landmarks=landmarks, index=face_index, wx=wx, wy=wy, motion=motion)
    return Record(KIND_FACE, payload, fields)


def done_record(job, faces, dropped, survivors, evaluations, landmark_evaluations, lanes):
    payload = [
        KIND_DONE << 24 | (job.frame & 0xFF) << 16 | (job.level & 7) << 13 | faces << 8 | dropped,
        (job.x & 0x3FF) | (job.y & 0x3FF) << 10 | (lanes & 7) << 20,
        survivors & 0x3FFF,
        evaluations & 0xFFFFFF,
        landmark_evaluations & 0xFFFFFF,
        0, 0, 0,
    ]
    fields = dict(frame=job.frame, level=job.level, faces=faces, dropped=dropped, x=job.x, y=job.y,
                  survivors=survivors, evaluations=evaluations, landmark_evaluations=landmark_evaluations)
    return Record(KIND_DONE, payload, fields)


def error_record(count, causes):
    payload = [KIND_ERROR << 24 | (causes & 7) << 16 | min(count, 65535), 0, 0, 0, 0, 0, 0, 0]
    return Record(KIND_ERROR, payload, dict(count=count, causes=causes))


# stores

class Store:
    def __init__(self, size, name, strict):
        self.size = size
        self.name = name
        self.strict = strict
        self.words = [None] * size

    def read(self, address):
        value = self.words[address % self.size]
        if value is None:
            if self.strict:
                raise ModelError("%s word %d read before it was written" % (self.name, address))
            return 0
        return value

    def write(self, address, value):
        self.words[address % self.size] = value & 0xFFFFFFFFFFFFFFFF

    def fill(self, value):
        self.words = [value] * self.size


class TileStore:
    def __init__(self):
        self.pixels = bytearray(TILE_SIZE * TILE_SIZE)
        self.written = bytearray(TILE_WORDS)

    def write(self, address, value):
        address %= TILE_WORDS
        row, colword = divmod(address, 16)
        base = row * TILE_SIZE + colword * 8
        for j in range(8):
            self.pixels[base + j] = (value >> (8 * j)) & 0xFF
        self.written[address] = 1

    def word(self, address):
        row, colword = divmod(address % TILE_WORDS, 16)
        base = row * TILE_SIZE + colword * 8
        return int.from_bytes(self.pixels[base:base + 8], "little")

    def fill(self, value):
        self.pixels = bytearray([value]) * (TILE_SIZE * TILE_SIZE)
        self.written = bytearray([1]) * TILE_WORDS

    def complete(self):
        return all(self.written)


# one copy

class Job:
    __slots__ = ("frame", "x", "y", "level")

    def __init__(self, frame, x, y, level):
        self.frame = frame
        self.x = x
        self.y = y
        self.level = level


class TileResult:
    def __init__(self, job, pixels, cascade, bitmaps, evaluations, faces, dropped, records):
        self.job = job
        self.pixels = pixels
        self.cascade = cascade
        self.bitmaps = bitmaps
        self.evaluations = evaluations
        self.faces = faces
        self.dropped = dropped
        self.records = records


class Copy:
    """One copy behind its down-link, fed beat by beat."""

    def __init__(self, copy_id, lanes=4, strict=True, node_words=NODE_WORDS):
        self.copy_id = copy_id
        self.lanes = lanes
        self.strict = strict
        self.tile = TileStore()
        self.node_store = Store(node_words, "node store", strict)
        self.leaf_store = Store(LEAF_WORDS, "leaf store", strict)
        self.tracks = TrackTable()
        self.records = []
        self.forwarded = []
        self.tiles = []
        self.drop_count = 0
        self.drop_causes = 0
        self.dropped_packets = []
        self.bist_level = False
        self.reset()

    def reset(self):
        self.forward = False
        self.target = None
        self.address = 0
        self.busy = False
        self.in_bist = False
        self.tracks.clear()
        if self.bist_level:
            self.enter_bist()

    # BIST

    def set_bist(self, level):
        rising = level and not self.bist_level
        self.bist_level = level
        if not level:
            self.in_bist = False
        elif rising and not self.busy:
            self.enter_bist()

    def enter_bist(self):
        # March C- ends on up(r0), so every word reads zero afterwards
        self.in_bist = True
        self.tile.fill(0)
        self.node_store.fill(0)
        self.leaf_store.fill(0)
        self.tracks.clear()

    # decoder

    def drop(self, cause, header):
        self.drop_count += 1
        self.drop_causes |= cause
        self.dropped_packets.append((cause, header))

    def beat(self, kind, data):
        if kind in (HEAD, SINGLE):
            self.header(kind, data)
            return
        # after reset, and after a tail, forward and target stay clear until the next header, so orphans vanish
        if self.forward:
            self.forwarded.append((kind, data))
        if self.target == "tile":
            self.tile.write(self.address, data)
            self.address = (self.address + 1) % TILE_WORDS
        elif self.target == "node":
            self.node_store.write(self.address, data)
            self.address = self.next_node_word(self.address)
        elif self.target == "leaf":
            self.leaf_store.write(self.address, data)
            self.address = (self.address + 1) % LEAF_WORDS
        if kind == TAIL:
            self.forward = False
            self.target = None

    def header(self, kind, data):
        destination = data >> 62
        command = (data >> 59) & 7
        self.forward = destination != self.copy_id
        self.target = None
        if self.forward:
            self.forwarded.append((kind, data))
        if kind == SINGLE:
            self.forward = False
        if destination != self.copy_id and destination != 3:
            return
        store = self.model_store(data)
        unknown = command not in (COMMAND_TILE, COMMAND_MODEL, COMMAND_START) or (command == COMMAND_MODEL and store > 1)
        causes = (CAUSE_BUSY if self.busy else 0) | (CAUSE_BIST if self.in_bist else 0) | (CAUSE_UNKNOWN if unknown else 0)
        if self.busy or self.in_bist:
            self.drop(causes, data)
        elif command == COMMAND_TILE:
            self.target = "tile"
            self.address = data & 0x7FF
        elif command == COMMAND_MODEL:
            if store == 0:
                self.target = "node"
                self.address = self.first_node_word(data)
            elif store == 1:
                self.target = "leaf"
                self.address = data & 0x1FF
            else:
                self.drop(CAUSE_UNKNOWN, data)
        elif command == COMMAND_START:
            job = Job((data >> 50) & 0xFF, (data >> 40) & 0x3FF, (data >> 30) & 0x3FF, (data >> 27) & 7)
            self.start(job)
        else:
            self.drop(CAUSE_UNKNOWN, data)

    # model write addresses

    def model_store(self, header):
        return (header >> 10) & 3

    def first_node_word(self, header):
        if self.node_store.size > NODE_HALF:
            return (header >> 12 & 1) << 10 | header & 0x3FF
        return header & 0x3FF

    # A node store write wraps inside its half of 1,024 words.
    def next_node_word(self, address):
        return address & ~(NODE_HALF - 1) | (address + 1) % NODE_HALF

    # tile processing

    def start(self, job):
        self.busy = True
        if self.strict and not self.tile.complete():
            raise ModelError("start with tile words that were never written")
        result = self.process(job)
        self.tiles.append(result)
        self.records.extend(result.records)

    def process(self, job):
        pixels = bytes(self.tile.pixels)
        cascade = Cascade(self.node_store, self.leaf_store)
        survivors, bitmaps, evaluations = detect(pixels, cascade)
        self.write_bitmap(survivors)
        faces, dropped = group_survivors(survivors)
        records = []
        for face_index, (fx, fy) in enumerate(faces):
            landmarks = refine(pixels, cascade, fx, fy)
            cx = (job.x + fx + 10) & 0x7FF
            cy = (job.y + fy + 10) & 0x7FF
            relative = relative_landmarks(landmarks, fx, fy)
            track, new, hits, motion = self.tracks.update(job.frame, job.level, cx, cy, relative)
            records.append(face_record(job, track, new, hits, cx, cy, landmarks, face_index, fx, fy, motion))
        landmark_evaluations = len(faces) * cascade.rounds * LANDMARKS * 4
        records.append(done_record(job, len(faces), dropped, sum(survivors), evaluations,
                                   landmark_evaluations, self.lanes))
        return TileResult(job, pixels, cascade, bitmaps, evaluations, faces, dropped, records)

    def write_bitmap(self, survivors):
        for word in range(BITMAP_WORDS):
            address = BITMAP_BASE + word
            value = self.node_store.words[address] or 0
            for bit in range(64):
                i = 64 * word + bit
                if i >= WINDOWS:
                    break
                value = value & ~(1 << bit) | survivors[i] << bit
            self.node_store.words[address] = value

    def tile_done(self):
        self.busy = False
        if self.bist_level and not self.in_bist:
            self.enter_bist()

    # stimulus

    def run(self, events):
        """Events: ("beat", type, data), ("wait_done", count), ("idle", cycles), ("reset",), ("bist", level)."""
        for event in events:
            name = event[0]
            if name == "beat":
                self.beat(event[1], event[2])
            elif name == "wait_done":
                done = sum(1 for record in self.records if record.kind == KIND_DONE)
                if done < event[1]:
                    raise ModelError("waiting for %d tile-done records, only %d can come" % (event[1], done))
                self.tile_done()
            elif name == "idle":
                pass
            elif name == "reset":
                self.reset()
            elif name == "bist":
                self.set_bist(bool(event[1]))
            else:
                raise ModelError("unknown event %r" % (event,))
        return self

    def own_words(self):
        words = []
        for record in self.records:
            words += record.words(self.copy_id)
        return words

    def evaluations(self):
        return sum(tile.evaluations for tile in self.tiles)


# stimulus files

def stim_entry(op, kind=0, data=0):
    return (op & 0xFF) << 72 | (kind & 3) << 64 | (data & 0xFFFFFFFFFFFFFFFF)


def events_from_entries(entries):
    events = []
    for entry in entries:
        op = entry >> 72
        kind = (entry >> 64) & 3
        data = entry & 0xFFFFFFFFFFFFFFFF
        if op == OP_END:
            break
        if op == OP_SEND:
            events.append(("beat", kind, data))
        elif op == OP_WAIT_DONE:
            events.append(("wait_done", data & 0xFFFF))
        elif op == OP_IDLE:
            events.append(("idle", data & 0xFFFFFFFF))
        elif op == OP_BIST:
            events += [("bist", 1), ("bist", 0)]
        else:
            raise ModelError("unknown stimulus op %#x" % op)
    return events


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def main():
    parser = argparse.ArgumentParser(description="Run the model on a bench case.")
    parser.add_argument("case", help="folder holding stim.hex, expect.hex and info.hex")
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--node-words", type=int, choices=(NODE_WORDS, LARGE_NODE_WORDS), default=NODE_WORDS,
                        help="node store size: 1,024 words up to release 1.5, 2,048 in release 1.6")
    parser.add_argument("--records", action="store_true", help="print every record")
    args = parser.parse_args()

    info = read_hex(args.case + "/info.hex")
    copy = Copy(info[0], args.lanes, node_words=args.node_words)
    copy.run(events_from_entries(read_hex(args.case + "/stim.hex")))

    words = copy.own_words()
    expect = read_hex(args.case + "/expect.hex")
    if expect and expect[-1] == END_OF_EXPECT:
        expect = expect[:-1]
    done = sum(1 for record in copy.records if record.kind == KIND_DONE)
    print("copy %d: %d records, %d tile-done, %d detector evaluations, %d dropped (causes %d), %d beats forwarded"
          % (copy.copy_id, len(copy.records), done, copy.evaluations(), copy.drop_count, copy.drop_causes,
             len(copy.forwarded)))
    if args.records:
        for record in copy.records:
            print(record)
    mismatches = []
    if words != expect:
        mismatches.append("up-link words")
    if info[1:4] != [done, copy.evaluations() & 0xFFFFFFFF, copy.drop_count]:
        mismatches.append("info")
    if mismatches:
        print("MISMATCH against the case files: " + ", ".join(mismatches))
        return 1
    print("case files agree with the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
