#!/usr/bin/env python3
"""Hand-computed checks of the reference model."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fde_model as fm

results = {"passed": 0, "failed": 0}


def same(got, want):
    return got == want


def check(name, got, want):
    if same(got, want):
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL %s: got %r, want %r" % (name, got, want))


def flat_pixels(value=100):
    return bytearray([value]) * (fm.TILE_SIZE * fm.TILE_SIZE)


def set_pixel(pixels, x, y, value):
    pixels[y * fm.TILE_SIZE + x] = value


def single_test_tree(x1, y1, x2, y2, lower, upper, pass_score, fail_score):
    # root decides, every deeper node compares a pixel with itself and passes
    always = (0, 0, 0, 0, 0, 0)
    nodes = [(x1, y1, x2, y2, lower, upper)] + [always] * 14
    leaves = [0] * 16
    leaves[15] = pass_score
    leaves[7] = fail_score
    return nodes, leaves


def constant_landmark_tree(dx, dy):
    nodes = [(0, 0, 0, 0, 0)] * 15
    return nodes, [(dx, dy)] * 16


def small_model(nodes, leaves, threshold=1, rounds=0, landmark_trees=()):
    image = fm.ModelImage()
    image.set_header(1, rounds, 1)
    image.set_mean_shape([(0, 0)] * 5)
    image.set_stage(0, threshold, 0, 1)
    image.set_detector_tree(0, nodes, leaves)
    for t, (landmark_nodes, landmark_leaves) in enumerate(landmark_trees):
        image.set_landmark_tree(1 + t, landmark_nodes, landmark_leaves)
    return image


def run_copy(copy_id, packets, extra=()):
    copy = fm.Copy(copy_id)
    events = []
    for beats in packets:
        events += [("beat", kind, data) for kind, data in beats]
    events += list(extra)
    return copy.run(events)


def cascade_of(image):
    copy = fm.Copy(1)
    for beats in image.packets(1):
        for kind, data in beats:
            copy.beat(kind, data)
    return fm.Cascade(copy.node_store, copy.leaf_store)


# NPD boundaries: a = 3, b = 1 gives 128*(a-b) = 256 and a+b = 4
check("npd lower equal", fm.npd_pass(3, 1, 64, 127), True)
check("npd lower above", fm.npd_pass(3, 1, 65, 127), False)
check("npd upper equal", fm.npd_pass(3, 1, -128, 64), True)
check("npd upper below", fm.npd_pass(3, 1, -128, 63), False)
check("npd negative feature", fm.npd_pass(1, 3, -64, -64), True)
check("npd negative feature below", fm.npd_pass(1, 3, -63, 127), False)
check("npd b zero never under 127", fm.npd_pass(5, 0, -128, 127), False)

# a+b = 0 reads as a zero feature
check("zero sum passes 0..0", fm.npd_pass(0, 0, 0, 0), True)
check("zero sum fails lower 1", fm.npd_pass(0, 0, 1, 127), False)
check("zero sum fails upper -1", fm.npd_pass(0, 0, -128, -1), False)
check("zero sum passes full range", fm.npd_pass(0, 0, -128, 127), True)

# zero sum through a whole tree: lower 1 must go left although 1*0 <= 0 <= 127*0 holds
pixels = flat_pixels(0)
nodes, leaves = single_test_tree(3, 3, 4, 4, 1, 127, 10, -10)
check("zero sum tree leaf", fm.tree_leaf(bytes(pixels), fm.Tree(nodes, leaves), 0, 0), -10)

# saturation after each addition
check("sat16 high", fm.sat16(32767 + 1), 32767)
check("sat16 low", fm.sat16(-32768 - 1), -32768)
check("sat16 inside", fm.sat16(-32768), -32768)
image = fm.ModelImage()
image.set_header(1, 0, 4)
image.set_mean_shape([(0, 0)] * 5)
image.set_stage(0, 12767, 0, 3)
for t, score in enumerate((20000, 20000, -20000)):
    image.set_detector_tree(t, *single_test_tree(0, 0, 0, 0, -128, 127, score, 0))
cascade = cascade_of(image)
check("saturated stage sum", fm.stage_sum(bytes(flat_pixels()), cascade.stages[0], 5, 5), 12767)
image.set_stage(0, 12768, 0, 3)
survivors, _, evaluations = fm.detect(bytes(flat_pixels()), cascade_of(image))
check("saturated sum below threshold", sum(survivors), 0)
check("three trees evaluations", evaluations, fm.WINDOWS * 3 * 4)
for t, score in enumerate((-20000, -20000, 20000)):
    image.set_detector_tree(t, *single_test_tree(0, 0, 0, 0, -128, 127, score, 0))
check("saturated negative sum", fm.stage_sum(bytes(flat_pixels()), cascade_of(image).stages[0], 0, 0), -12768)

# anchors round half up
check("anchor 1.5", fm.anchor(24), 2)
check("anchor 1.4375", fm.anchor(23), 1)
check("anchor 0.5", fm.anchor(8), 1)
check("anchor 0.4375", fm.anchor(7), 0)
check("anchor 127.9375", fm.anchor(2047), 128)

# pixel clamping and coordinate saturation
check("clamp below", fm.clamp_pixel(-3), 0)
check("clamp above", fm.clamp_pixel(130), 127)
check("saturate below", fm.saturate_coordinate(5 - 8), 0)
check("saturate above", fm.saturate_coordinate(2040 + 127), 2047)

# refinement at the tile corner: reads clamp, coordinates saturate
pixels = flat_pixels(50)
set_pixel(pixels, 0, 0, 200)
set_pixel(pixels, 127, 127, 200)
detector = single_test_tree(0, 0, 0, 0, -128, 127, 1, 0)
reader = ([(-16, -16, 1, 1, 100)] * 15, [(127, 127)] * 15 + [(-128, -128)])
image = small_model(*detector, 1, 2, [reader] * 5 + [constant_landmark_tree(-128, -128)] * 5)
image.set_mean_shape([(8, 8)] * 5)
# anchor (1, 1): p(-15, -15) reads p(0, 0) = 200, 200 - p(2, 2) > 100 on every node, leaf 15 takes 0.5 - 8 to 0
check("refine low side", fm.refine(bytes(pixels), cascade_of(image), 0, 0), [(0, 0)] * 5)
reader = ([(15, 15, -10, -10, 100)] * 15, [(-128, -128)] * 15 + [(127, 127)])
image = small_model(*detector, 1, 2, [reader] * 5 + [constant_landmark_tree(127, 127)] * 5)
image.set_mean_shape([(440, 440)] * 5)
cascade = cascade_of(image)
# start at 1600 + 440 = 2040, anchor 128: p(143, 143) reads p(127, 127) = 200 against p(118, 118) = 50
check("refine high side", fm.refine(bytes(pixels), cascade, 100, 100), [(2047, 2047)] * 5)
set_pixel(pixels, 127, 127, 50)
check("refine high side left leaf", fm.refine(bytes(pixels), cascade, 100, 100), [(2039, 2039)] * 5)

# grouping at distance 9 and 10
survivors = bytearray(fm.WINDOWS)
survivors[fm.window_index(0, 0)] = 1
survivors[fm.window_index(9, 0)] = 1
check("group distance 9", fm.group_survivors(survivors), ([(0, 0)], 0))
survivors[fm.window_index(9, 0)] = 0
survivors[fm.window_index(10, 0)] = 1
check("group distance 10", fm.group_survivors(survivors), ([(0, 0), (10, 0)], 0))
survivors = bytearray(fm.WINDOWS)
survivors[fm.window_index(20, 20)] = 1
survivors[fm.window_index(29, 29)] = 1
survivors[fm.window_index(11, 30)] = 1
check("group diagonal 9 and row 10", fm.group_survivors(survivors), ([(20, 20), (11, 30)], 0))

# 17th face is counted, later neighbours of a dropped face are counted too
survivors = bytearray(fm.WINDOWS)
for k in range(17):
    survivors[fm.window_index(10 * (k % 10), 20 * (k // 10))] = 1
survivors[fm.window_index(71, 20)] = 1
faces, dropped = fm.group_survivors(survivors)
check("16 faces accepted", len(faces), 16)
check("17th and its neighbour dropped", dropped, 2)

# track match at distance 8 and 9
still = [(0, 0)] * 5
table = fm.TrackTable()
check("first face new", table.update(5, 0, 100, 100, still), (0, 1, 1, 0))
check("match at 8", table.update(6, 0, 108, 92, still), (0, 0, 2, 0))
check("no match at 9", table.update(7, 0, 117, 92, still), (1, 1, 1, 0))
check("no match other level", table.update(7, 1, 108, 92, still), (2, 1, 1, 0))
check("hits after match", table.update(8, 0, 108, 92, still), (0, 0, 3, 0))

# age replacement: frame 3 against last frames 250 (age 9) at entries 4 and 9
table = fm.TrackTable()
for index in range(16):
    last = 250 if index in (4, 9) else 1
    table.update(last, 0, 40 * (index % 8), 40 * (index // 8) + 500, still)
check("oldest lowest index", table.update(3, 0, 2000, 2000, still), (4, 1, 1, 0))
check("next oldest", table.update(3, 0, 1900, 2000, still), (9, 1, 1, 0))
check("then lowest index among age 2", table.update(3, 0, 1800, 2000, still), (0, 1, 1, 0))
check("age zero last", table.victim(3), 1)

# landmarks relative to the window centre, Q7.4
check("relative at the window centre", fm.relative_landmarks([(16 * 30, 16 * 15)], 20, 5), [(0, 0)])
check("relative extremes", fm.relative_landmarks([(0, 2047)], 108, 0), [(-1888, 1887)])

# landmark motion: sum of absolute steps, saturated, 0 for a new face
table = fm.TrackTable()
first = [(10, -20), (0, 0), (-5, 5), (100, 100), (-1888, 1887)]
moved = [(13, -24), (-2, 1), (-5, 5), (100, 99), (-1888, 1887)]
check("motion of a new face", table.update(1, 0, 500, 500, first), (0, 1, 1, 0))
check("motion of a matched face", table.update(2, 0, 503, 498, moved), (0, 0, 2, 3 + 4 + 2 + 1 + 1))
check("motion against the stored landmarks", table.update(3, 0, 503, 498, first), (0, 0, 3, 11))
check("motion of an unchanged face", table.update(4, 0, 503, 498, first), (0, 0, 4, 0))
check("motion 511", fm.landmark_motion(still, [(255, -256)] + [(0, 0)] * 4), 511)
check("motion saturates", fm.landmark_motion(still, [(256, -256)] + [(0, 0)] * 4), 511)
check("motion at full range", fm.landmark_motion([(-1888, -1888)] * 5, [(1887, 1887)] * 5), 511)
check("motion below 511", fm.landmark_motion(still, [(255, -255)] + [(0, 0)] * 4), 510)
check("new face over an old entry", table.update(5, 1, 503, 498, moved), (1, 1, 1, 0))

# tile-done and face record words
job = fm.Job(11, 327, 180, 2)
record = fm.done_record(job, 3, 1, 40, 0x123456, 180, 4)
check("done word 0", record.payload[0], 2 << 24 | 11 << 16 | 2 << 13 | 3 << 8 | 1)
check("done word 1", record.payload[1], 327 | 180 << 10 | 4 << 20)
check("done tag", record.words(1)[3], 1 << 30 | 3 << 27 | 0x123456)
record = fm.face_record(job, 5, 1, 1, 347, 190, [(16, 32)] * 5, 2, 10, 0, 0)
check("face word 0", record.payload[0], 1 << 24 | 11 << 16 | 2 << 13 | 5 << 9 | 1 << 8 | 1)
check("face word 1", record.payload[1], 347 | 190 << 11)
check("face landmark", record.payload[2], 16 | 32 << 12)
check("face word 7", record.payload[7], 2 | 10 << 4)
check("face tag", record.words(2)[7], 2 << 30 | 7 << 27 | (2 | 10 << 4))
record = fm.face_record(job, 5, 0, 2, 347, 190, [(16, 32)] * 5, 2, 10, 3, 511)
check("face motion", record.payload[7], 2 | 10 << 4 | 3 << 11 | 511 << 18)
check("face motion fits the payload", record.words(2)[7] >> 27, 2 << 3 | 7)

# broadcast model write is claimed and forwarded
beats = fm.node_write_packet(3, 900, [7, 8])
copy = run_copy(1, [beats])
check("broadcast written", copy.node_store.words[900:902], [7, 8])
check("broadcast forwarded", copy.forwarded, beats)
copy = run_copy(2, [beats])
check("broadcast forwarded by copy 2", len(copy.forwarded), 3)

# other copy: forwarded, not claimed
beats = fm.leaf_write_packet(2, 10, [5])
copy = run_copy(1, [beats])
check("other copy forwarded", copy.forwarded, beats)
check("other copy not written", copy.leaf_store.words[10], None)
beats = fm.leaf_write_packet(1, 10, [5])
copy = run_copy(1, [beats])
check("own copy not forwarded", copy.forwarded, [])
check("own copy written", copy.leaf_store.words[10], 5)
check("leaf store wraps", run_copy(1, [fm.leaf_write_packet(1, 511, [1, 2])]).leaf_store.words[0], 2)
check("tile store wraps", run_copy(1, [fm.tile_write_packet(1, 2047, [1, 2])]).tile.word(0), 2)
check("leaf address bit 9 ignored",
      run_copy(1, [fm.model_write_packet(1, 0x400 | 0x200 | 3, [9])]).leaf_store.words[3], 9)

# orphan beats after reset
orphans = [(fm.BODY, 1), (fm.TAIL, 2)]
copy = run_copy(1, [orphans, fm.tile_write_packet(0, 0, [3])])
check("orphans not forwarded", copy.forwarded, fm.tile_write_packet(0, 0, [3]))
copy = fm.Copy(1)
copy.run([("beat", fm.HEAD, fm.header_word(0, fm.COMMAND_TILE)), ("reset",), ("beat", fm.BODY, 4),
          ("beat", fm.TAIL, 5)])
check("orphans after reset in packet", copy.forwarded, [(fm.HEAD, fm.header_word(0, fm.COMMAND_TILE))])

# reserved commands and stores are counted
copy = run_copy(1, [[(fm.SINGLE, fm.header_word(1, 5))], fm.model_write_packet(3, 0x800, [1]),
                    [(fm.SINGLE, fm.header_word(2, 7))]])
check("reserved counted", (copy.drop_count, copy.drop_causes), (2, fm.CAUSE_UNKNOWN))
check("reserved broadcast still forwarded", len(copy.forwarded), 3)

# start while busy, writes while busy, then idle again
pixels = flat_pixels(100)
set_pixel(pixels, 50, 60, 250)
nodes, leaves = single_test_tree(10, 10, 5, 5, 32, 127, 1, 0)
image = small_model(nodes, leaves, 1, 1, [constant_landmark_tree(16, -16)] * 5)
image.set_mean_shape([(16 * k, 32) for k in range(5)])
packets = image.packets(1) + fm.tile_packets(1, pixels, 512) + [fm.start_packet(1, 7, 109, 180, 0)]
busy = [fm.tile_write_packet(1, 0, [0]), fm.tile_write_packet(2, 0, [0]), fm.start_packet(1, 8, 0, 0, 0),
        fm.node_write_packet(1, 4, [0])]
copy = run_copy(1, packets + busy, [("wait_done", 1)] + [("beat", k, d) for k, d in fm.start_packet(1, 9, 0, 0, 0)])
faces = [record for record in copy.records if record.kind == fm.KIND_FACE]
check("one face found", [(r.fields["wx"], r.fields["wy"]) for r in faces[:1]], [(40, 50)])
check("busy drops", (copy.drop_count, copy.drop_causes), (3, fm.CAUSE_BUSY))
check("busy packet for copy 2 forwarded", copy.forwarded, fm.tile_write_packet(2, 0, [0]))
check("second start taken", len(copy.tiles), 2)
check("landmarks moved", faces[0].fields["landmarks"], [(16 * 40 + 16 * k + 16, 16 * 50 + 32 - 16) for k in range(5)])
check("centre", (faces[0].fields["cx"], faces[0].fields["cy"]), (109 + 50, 180 + 60))
check("track hits second tile", (faces[1].fields["new"], faces[1].fields["hits"]), (1, 1))
done = [record for record in copy.records if record.kind == fm.KIND_DONE]
check("survivors", done[0].fields["survivors"], 1)
check("evaluations", done[0].fields["evaluations"], fm.WINDOWS * 4)
check("landmark evaluations", done[0].fields["landmark_evaluations"], 20)

# BIST drops and clears
copy = fm.Copy(1)
copy.run([("bist", 1)] + [("beat", k, d) for k, d in fm.tile_write_packet(1, 0, [1])] + [("bist", 0)])
check("bist drop", (copy.drop_count, copy.drop_causes), (1, fm.CAUSE_BIST))
check("bist zeroes", copy.tile.word(0), 0)

# release 1.6: node store of 2,048 words, trees 48 to 111 in its upper half
LARGE = fm.LARGE_NODE_WORDS
check("tree 0 word", fm.node_address(0, 0, LARGE), 64)
check("tree 47 last word", fm.node_address(47, 15, LARGE), 831)
check("tree 48 word", fm.node_address(48, 0, LARGE), 1024)
check("tree 111 node 14", fm.node_address(111, 14, LARGE), 2046)
check("tree 48 in release 1.5", fm.node_address(48, 0), 832)
check("tree limits", (fm.tree_limit(fm.NODE_WORDS), fm.tree_limit(LARGE)), (48, 112))

# header bit 12 carries node word bit 10
check("node write header low half", fm.node_write_packet(1, 1020, [1])[0][1] & 0x1FFF, 1020)
check("node write header high half", fm.node_write_packet(1, 2044, [1])[0][1] & 0x1FFF, 0x1000 | 1020)
check("node write header of release 1.5 unchanged", fm.node_write_packet(1, 900, [1]), fm.model_write_packet(1, 900, [1]))


def run_large(packets, extra=()):
    copy = fm.Copy(1, node_words=LARGE)
    events = [("beat", kind, data) for beats in packets for kind, data in beats]
    return copy.run(events + list(extra))


# writes wrap inside the half that bit 12 selects
copy = run_large([fm.node_write_packet(1, 1020, list(range(1, 9)))])
check("low half words 1020 to 1023", copy.node_store.words[1020:1024], [1, 2, 3, 4])
check("low half wraps to 0", copy.node_store.words[0:4], [5, 6, 7, 8])
check("low half wrap leaves 1024 alone", copy.node_store.words[1024], None)
copy = run_large([fm.node_write_packet(1, 2044, list(range(1, 9)))])
check("high half words 2044 to 2047", copy.node_store.words[2044:2048], [1, 2, 3, 4])
check("high half wraps to 1024", copy.node_store.words[1024:1028], [5, 6, 7, 8])
check("high half wrap leaves 0 alone", copy.node_store.words[0], None)
copy = run_large([fm.model_write_packet(1, 0x1000 | 5, [3, 4])])
check("bit 12 selects the upper half", copy.node_store.words[1029:1031], [3, 4])
copy = fm.Copy(1).run([("beat", kind, data) for kind, data in fm.model_write_packet(1, 0x1000 | 1023, [3, 4])])
check("bit 12 ignored by 1,024 words", (copy.node_store.words[1023], copy.node_store.words[0]), (3, 4))

# bit 12 of a leaf store write is ignored, with bit 9
copy = run_large([fm.model_write_packet(1, 0x1000 | 0x400 | 0x200 | 447, [6, 7])])
check("leaf write with bit 12", (copy.leaf_store.words[447], copy.leaf_store.words[448]), (6, 7))
check("leaf write with bit 12 not dropped", copy.drop_count, 0)

# a model image splits its writes at word 1,024
check("runs split at 1,024", fm.contiguous_runs({1022: 1, 1023: 2, 1024: 3, 1025: 4}, fm.NODE_HALF),
      [(1022, [1, 2]), (1024, [3, 4])])
image = fm.ModelImage(LARGE)
image.set_detector_tree(47, *single_test_tree(0, 0, 0, 0, -128, 127, 1, 0))
image.set_detector_tree(48, *single_test_tree(0, 0, 0, 0, -128, 127, 1, 0))
headers = [beats[0][1] & 0x1FFF for beats in image.packets(1)]
check("image writes of trees 47 and 48", headers[:2], [816, 0x1000])

# 112 trees: one stage of 107 across word 1,024, then landmark trees 107 to 111
image = fm.ModelImage(LARGE)
image.set_header(1, 1, 107)
image.set_mean_shape([(160, 160)] * 5)
image.set_stage(0, 0, 0, 107)
for t in range(107):
    image.set_detector_tree(t, *single_test_tree(0, 0, 0, 0, -128, 127, t, -1))
for k in range(5):
    image.set_landmark_tree(107 + k, *constant_landmark_tree(k, -k))
copy = run_large(image.packets(1))
cascade = fm.Cascade(copy.node_store, copy.leaf_store)
check("stage of 107 trees", cascade.stages[0].tree_count, 107)
check("stage sum over trees 0 to 106", fm.stage_sum(bytes(flat_pixels()), cascade.stages[0], 3, 3), sum(range(107)))
check("landmark trees 107 to 111", fm.refine(bytes(flat_pixels()), cascade, 0, 0),
      [(160 + k, 160 - k) for k in range(5)])
check("tree 48 from word 1,024", copy.node_store.words[1024], fm.encode_detector_node(0, 0, 0, 0, -128, 127))


def refused(node_words, stage):
    store = fm.Store(node_words, "node store", False)
    store.write(0, fm.encode_header(1, 0, 0))
    store.write(4, stage)
    try:
        fm.Cascade(store, fm.Store(fm.LEAF_WORDS, "leaf store", False))
    except fm.ModelError:
        return True
    return False


check("stage past tree 111 refused", refused(LARGE, fm.encode_stage(0, 100, 13)), True)
check("stage up to tree 111 taken", refused(LARGE, fm.encode_stage(0, 100, 12)), False)
check("stage past tree 47 refused at 1,024 words", refused(fm.NODE_WORDS, fm.encode_stage(0, 40, 9)), True)

# BIST clears every word of both halves
copy = run_large([fm.node_write_packet(1, 2000, [5])], [("bist", 1), ("bist", 0)])
check("bist zeroes the upper half", (copy.node_store.size, copy.node_store.words[2000]), (2048, 0))

# the checker must reject a corrupted value
corrupted = fm.sat16(40000) + 1
if same(corrupted, 32767):
    results["failed"] += 1
    print("FAIL checker accepted a corrupted value")
else:
    results["passed"] += 1
    print("checker rejected the corrupted value %d against 32767, as it must" % corrupted)

print("%d passed, %d failed" % (results["passed"], results["failed"]))
sys.exit(1 if results["failed"] else 0)
