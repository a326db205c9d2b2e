#!/usr/bin/env python3
"""Cycle-level throughput model of the detection schedule on the frame workload."""

import argparse
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fde_model as fm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORKLOAD = os.path.join(ROOT, "tests", "cases", "workload")

# cycles from a grant to the next request of the same window: SRAM read, capture register,
# crossbar register, NPD products, compare and child select
PIPELINE = 6
SLOTS = 8
BANKS = 4
# a tree comes from one node store macro (15 words) while its leaves come from the leaf store
TREE_LOAD = 15 + 2
BITMAP_LATENCY = 2
START_OVERHEAD = 2 + 2 + TREE_LOAD
WAVES_AHEAD = 2
# landmark unit: node word read, pixel pair, compare; one node issue a cycle over the five trees
LANDMARK_NODE = 7
LANDMARK_LEAF = 3
TRACK_UPDATE = 23
RECORD_WORDS = 8


def pixel_word(x, y):
    return y % BANKS, (y >> 2) * 16 + (x >> 3)


class Window:
    __slots__ = ("index", "wave", "lane", "tree", "step", "ready", "busy", "paths", "stage")

    def __init__(self, index, stage, wave, lane):
        self.index = index
        self.stage = stage
        self.wave = wave
        self.lane = lane
        self.tree = 0
        self.step = 0
        self.ready = 0
        self.busy = False
        self.paths = None


class Evaluation:
    __slots__ = ("age", "lane", "window", "needs")

    def __init__(self, age, lane, window, needs):
        self.age = age
        self.lane = lane
        self.window = window
        self.needs = needs


class Job:
    __slots__ = ("stage", "wave", "tree", "remaining", "ready", "tree_id")

    def __init__(self, stage, wave, tree, count, tree_id):
        self.stage = stage
        self.wave = wave
        self.tree = tree
        self.remaining = count
        self.ready = None
        self.tree_id = tree_id


class Detector:
    def __init__(self, result, lanes, replay_entries):
        self.pixels = result.pixels
        self.cascade = result.cascade
        self.bitmaps = result.bitmaps
        self.lanes = lanes
        self.replay_entries = replay_entries
        self.stats = dict(words=0, requests=0, shared=0, lost=0)
        self.stage_end = [0] * len(self.cascade.stages)

    def paths(self, window):
        stage = self.cascade.stages[window.stage]
        wx, wy = fm.window_position(window.index)
        paths = []
        for tree in stage.trees:
            visited, _ = fm.detector_path(self.pixels, tree, wx, wy)
            steps = []
            for _, ax, ay, bx, by in visited:
                steps.append(frozenset((pixel_word(ax, ay), pixel_word(bx, by))))
            paths.append(steps)
        return paths

    def run(self):
        lanes = self.lanes
        stages = self.cascade.stages
        now = START_OVERHEAD

        # walker state
        stage_walk = 0
        word_walk = 0
        arriving = []
        queue = []
        wave_count = 0
        walk_done_stage = -1

        # bitmap word finality: windows of a stage still to be written, per word
        outstanding = [[0] * fm.BITMAP_WORDS for _ in stages]
        walked = [[False] * fm.BITMAP_WORDS for _ in stages]
        writes = {}

        jobs = []
        job_of = {}
        slots = [[] for _ in range(lanes)]
        pending_windows = [[] for _ in range(lanes)]
        waiting = [[] for _ in range(lanes)]
        finished_windows = 0
        total_windows = sum(sum(self.bitmaps[s - 1]) if s else fm.WINDOWS for s in range(len(stages)))
        buffers = [stages[0].first_tree, None]
        loader_free = now

        while finished_windows < total_windows:
            now += 1
            port_used = False

            # bitmap walk, one word a cycle, survivors two cycles later
            ahead = len(queue) + sum(len(p) for p in pending_windows)
            if stage_walk < len(stages) and ahead < WAVES_AHEAD * 8 * lanes:
                word = word_walk
                final = stage_walk == 0 or (walked[stage_walk - 1][word] and outstanding[stage_walk - 1][word] == 0
                                            and word not in writes)
                if final:
                    port_used = stage_walk > 0
                    if stage_walk == 0:
                        members = list(range(64 * word, min(64 * word + 64, fm.WINDOWS)))
                    else:
                        bitmap = self.bitmaps[stage_walk - 1]
                        members = [i for i in range(64 * word, min(64 * word + 64, fm.WINDOWS)) if bitmap[i]]
                    arriving.append((now + (BITMAP_LATENCY if stage_walk else 0), stage_walk, word, members))
                    word_walk += 1
                    if word_walk == fm.BITMAP_WORDS:
                        word_walk = 0
                        stage_walk += 1
            while arriving and arriving[0][0] <= now:
                _, stage, word, members = arriving.pop(0)
                walked[stage][word] = True
                outstanding[stage][word] += len(members)
                queue += [(stage, i) for i in members]
                if word == fm.BITMAP_WORDS - 1:
                    walk_done_stage = stage

            # waves never mix stages
            while queue:
                stage = queue[0][0]
                same = 0
                while same < len(queue) and same < 8 * lanes and queue[same][0] == stage:
                    same += 1
                if same < 8 * lanes and same == len(queue) and walk_done_stage < stage:
                    break
                members = queue[:same]
                del queue[:same]
                wave = wave_count
                wave_count += 1
                windows = [Window(i, stage, wave, k % lanes) for k, (_, i) in enumerate(members)]
                base = stages[stage].first_tree
                for t in range(stages[stage].tree_count):
                    job = Job(stage, wave, t, len(windows), base + t)
                    job_of[(wave, t)] = job
                    jobs.append(job)
                for window in windows:
                    pending_windows[window.lane].append(window)

            # windows take free slots in wave order
            for lane in range(lanes):
                while pending_windows[lane] and len(slots[lane]) < SLOTS:
                    window = pending_windows[lane].pop(0)
                    window.ready = now
                    slots[lane].append(window)

            # node file: the two oldest unfinished jobs, each in a buffer; a tree already held needs no load
            resident = jobs[:2]
            for job in resident:
                if job.ready is not None:
                    continue
                others = [j.tree_id for j in resident if j is not job]
                if job.tree_id in buffers:
                    job.ready = now
                else:
                    free = 0 if buffers[0] not in others else 1
                    buffers[free] = job.tree_id
                    job.ready = max(now, loader_free) + TREE_LOAD
                    loader_free = job.ready
            live = set((job.wave, job.tree) for job in resident if job.ready <= now)

            # issue, one new evaluation per lane
            fresh = []
            for lane in range(lanes):
                if len(waiting[lane]) >= self.replay_entries:
                    continue
                best = None
                for window in slots[lane]:
                    if (not window.busy and window.ready <= now and (window.wave, window.tree) in live
                            and (best is None or window.ready < best.ready)):
                        best = window
                if best is None:
                    continue
                if best.paths is None:
                    best.paths = self.paths(best)
                best.busy = True
                fresh.append(Evaluation(now, lane, best, set(best.paths[best.tree][best.step])))

            # arbiter: oldest first across all banks, one word per bank, shared by every request to it
            candidates = [e for lane in range(lanes) for e in waiting[lane]] + fresh
            candidates.sort(key=lambda e: (e.age, e.lane))
            grants = {}
            for evaluation in candidates:
                for bank, word in evaluation.needs:
                    if bank not in grants:
                        grants[bank] = word
            served = {}
            for evaluation in candidates:
                kept = set()
                for need in evaluation.needs:
                    if grants[need[0]] == need[1]:
                        served[need] = served.get(need, 0) + 1
                    else:
                        kept.add(need)
                if evaluation.needs and kept:
                    self.stats["lost"] += evaluation.age == now
                evaluation.needs = kept
            self.stats["words"] += len(grants)
            self.stats["requests"] += sum(served.values())
            self.stats["shared"] += sum(count - 1 for count in served.values())

            # one evaluation a lane enters the NPD stage, the others wait in replay entries
            for lane in range(lanes):
                mine = waiting[lane] + [e for e in fresh if e.lane == lane]
                mine.sort(key=lambda e: e.age)
                advancing = None
                for evaluation in mine:
                    if not evaluation.needs:
                        advancing = evaluation
                        break
                waiting[lane] = [e for e in mine if e is not advancing]
                if advancing is None:
                    continue
                window = advancing.window
                window.busy = False
                window.ready = now + PIPELINE
                window.step += 1
                if window.step < 4:
                    continue
                job = job_of[(window.wave, window.tree)]
                job.remaining -= 1
                if job.remaining == 0:
                    jobs.remove(job)
                window.step = 0
                window.tree += 1
                if window.tree < stages[window.stage].tree_count:
                    continue
                slots[lane].remove(window)
                finished_windows += 1
                self.stage_end[window.stage] = now
                word = window.index // 64
                writes.setdefault(word, []).append((now + PIPELINE, window.stage))

            # pass bits written through the mask, one word a cycle, after the walker's read
            if not port_used:
                for word in sorted(writes):
                    due = [entry for entry in writes[word] if entry[0] <= now]
                    if due:
                        for _, stage in due:
                            outstanding[stage][word] -= 1
                        remaining = [entry for entry in writes[word] if entry[0] > now]
                        if remaining:
                            writes[word] = remaining
                        else:
                            del writes[word]
                        break

        # last pass bits
        while writes:
            now += 1
            for word in sorted(writes):
                if min(entry[0] for entry in writes[word]) <= now:
                    writes[word] = [entry for entry in writes[word] if entry[0] > now]
                    if not writes[word]:
                        del writes[word]
                    break
        return now


def landmark_cycles(result):
    pixels = result.pixels
    cascade = result.cascade
    cycles = fm.BITMAP_WORDS + BITMAP_LATENCY
    finish = cycles
    for fx, fy in result.faces:
        points = []
        for mx, my in cascade.mean_shape:
            points.append([fm.saturate_coordinate(16 * fx + mx), fm.saturate_coordinate(16 * fy + my)])
        for row in cascade.landmark_trees:
            ready = [cycles] * fm.LANDMARKS
            nodes = [0] * fm.LANDMARKS
            steps = [0] * fm.LANDMARKS
            anchors = [(fm.anchor(x), fm.anchor(y)) for x, y in points]
            issue = cycles
            while min(steps) < 4:
                for k in range(fm.LANDMARKS):
                    if steps[k] == 4 or ready[k] > issue:
                        continue
                    dx1, dy1, dx2, dy2, threshold = row[k].nodes[nodes[k]]
                    ax, ay = anchors[k]
                    x1, y1 = fm.clamp_pixel(ax + dx1), fm.clamp_pixel(ay + dy1)
                    x2, y2 = fm.clamp_pixel(ax + dx2), fm.clamp_pixel(ay + dy2)
                    first, second = pixel_word(x1, y1), pixel_word(x2, y2)
                    extra = 1 if first[0] == second[0] and first[1] != second[1] else 0
                    p1 = pixels[y1 * fm.TILE_SIZE + x1]
                    p2 = pixels[y2 * fm.TILE_SIZE + x2]
                    nodes[k] = 2 * nodes[k] + 1 + fm.landmark_pass(p1, p2, threshold)
                    steps[k] += 1
                    ready[k] = issue + LANDMARK_NODE + extra
                    issue += 1 + extra
                    break
                else:
                    issue += 1
            cycles = max(ready) + LANDMARK_LEAF
            for k in range(fm.LANDMARKS):
                dx, dy = row[k].leaves[nodes[k] - 15]
                points[k] = [fm.saturate_coordinate(points[k][0] + dx), fm.saturate_coordinate(points[k][1] + dy)]
        finish = cycles + TRACK_UPDATE + RECORD_WORDS
    return finish + RECORD_WORDS


def tile_results(case):
    info = fm.read_hex(os.path.join(case, "info.hex"))
    copy = fm.Copy(info[0])
    copy.run(fm.events_from_entries(fm.read_hex(os.path.join(case, "stim.hex"))))
    return copy.tiles


def measure(arguments):
    global PIPELINE
    case, tile, lanes, entries, PIPELINE = arguments
    result = tile_results(case)[tile]
    detector = Detector(result, lanes, entries)
    detection = detector.run()
    post = landmark_cycles(result)
    return dict(tile=tile, lanes=lanes, entries=entries, detection=detection, post=post,
                evaluations=result.evaluations, stats=detector.stats, stage_end=detector.stage_end)


def main():
    parser = argparse.ArgumentParser(description="Throughput of the detection schedule.")
    parser.add_argument("--case", default=WORKLOAD)
    parser.add_argument("--lanes", type=int, nargs="*", default=[3, 4, 5, 6])
    parser.add_argument("--entries", type=int, nargs="*", default=[1, 2],
                        help="replay entries per lane; 1 is a lane that stalls on every loss")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--pipeline", type=int, default=PIPELINE, help="cycles from a grant to the next request")
    parser.add_argument("--stages", action="store_true", help="print the cycle at which each stage ends")
    args = parser.parse_args()

    tiles = len(tile_results(args.case))
    work = [(args.case, t, lanes, entries, args.pipeline)
            for lanes in args.lanes for entries in args.entries for t in range(tiles)]
    with Pool(args.jobs) as pool:
        results = pool.map(measure, work)

    print("%-5s %-7s %-9s %-9s %-7s %-7s %-7s %-6s" % ("LANES", "replay", "cycles", "evals", "e/l/c",
                                                       "words", "shared", "lost"))
    for lanes in args.lanes:
        for entries in args.entries:
            runs = [r for r in results if r["lanes"] == lanes and r["entries"] == entries]
            cycles = sum(r["detection"] + r["post"] for r in runs)
            detection = sum(r["detection"] for r in runs)
            evaluations = sum(r["evaluations"] for r in runs)
            words = sum(r["stats"]["words"] for r in runs) / detection
            requests = sum(r["stats"]["requests"] for r in runs)
            shared = sum(r["stats"]["shared"] for r in runs) / max(1, requests)
            lost = sum(r["stats"]["lost"] for r in runs) / max(1, evaluations)
            label = "stall" if entries == 1 else "%d" % entries
            print("%-5d %-7s %-9d %-9d %-7.3f %-7.2f %-7.3f %-6.3f" % (
                lanes, label, cycles, evaluations, evaluations / (lanes * cycles), words, shared, lost))
            if args.stages:
                for r in runs:
                    print("      tile %d: stages end at %s, refinement and records %d cycles"
                          % (r["tile"], " ".join(str(c) for c in r["stage_end"]), r["post"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
