"""Synthetic frame, faces and trained model of the frame workload."""

import random
import types

import fde_model as fm

FRAME_WIDTH = 960
FRAME_HEIGHT = 540
TILE_X = 327
TILE_Y = 180
WINDOW_PIXELS = fm.WINDOW * fm.WINDOW

# landmarks of the drawn face in window coordinates: eyes, nose tip, mouth corners
FACE_LANDMARKS = ((6.5, 7.6), (13.5, 7.6), (10.0, 11.5), (6.3, 15.2), (13.7, 15.2))

# tile faces: window origin in the tile, sub-pixel offset, scale, brightness, move to the next frame
TILE_FACES = (
    ((14, 22), (0.2, -0.1), 1.00, 170, (1, 0)),
    ((62, 70), (-0.2, 0.1), 0.96, 145, (-2, 1)),
    ((90, 12), (0.1, 0.2), 1.04, 195, (1, 2)),
)
OTHER_FACES = 24

# cascade schedule: background pass rate aimed at, and trees allowed, per stage
STAGE_TARGETS = (0.5, 0.45, 0.4, 0.4, 0.35, 0.35, 0.3, 0.3, 0.0, 0.0, 0.0, 0.0)
STAGE_TREES = (2, 2, 3, 3, 3, 4, 4, 4, 4, 4, 4, 4)
DETECTOR_TREES = 33
ROUNDS = 3
SCORE_SCALE = 1024

POSITIVES = 400
NEGATIVES = 1200
POOL_RANDOM = 16000
FEATURE_CANDIDATES = 40
LANDMARK_SAMPLES = 300
LANDMARK_CANDIDATES = 40
LANDMARK_SHRINK = 0.8

SEED = 20240611


def exp_series(x):
    # plain arithmetic only, so every machine builds the same model
    term = 1.0
    total = 1.0
    for n in range(1, 16):
        term *= x / n
        total += term
    return total


def clip_byte(value):
    return max(0, min(255, int(value + 0.5)))


# background

def value_noise(width, height, cell, rng):
    columns = width // cell + 2
    rows = height // cell + 2
    grid = [[rng.random() for _ in range(columns)] for _ in range(rows)]
    weights = []
    for x in range(width):
        t = (x % cell) / cell
        weights.append((x // cell, t * t * (3 - 2 * t)))
    image = []
    for y in range(height):
        t = (y % cell) / cell
        t = t * t * (3 - 2 * t)
        top = grid[y // cell]
        bottom = grid[y // cell + 1]
        row = [top[i] + (bottom[i] - top[i]) * t for i in range(columns)]
        image.append([row[i] + (row[i + 1] - row[i]) * s for i, s in weights])
    return image


def draw_background(rng):
    coarse = value_noise(FRAME_WIDTH, FRAME_HEIGHT, 48, rng)
    fine = value_noise(FRAME_WIDTH, FRAME_HEIGHT, 6, rng)
    image = []
    for y in range(FRAME_HEIGHT):
        light = 0.85 + 0.3 * y / FRAME_HEIGHT
        image.append([(30 + 130 * coarse[y][x] + 45 * fine[y][x]) * light for x in range(FRAME_WIDTH)])

    # objects with hard edges
    for _ in range(160):
        x0, y0 = rng.randrange(FRAME_WIDTH), rng.randrange(FRAME_HEIGHT)
        w, h = rng.randrange(4, 60), rng.randrange(2, 40)
        offset = rng.uniform(-45, 45)
        for y in range(y0, min(y0 + h, FRAME_HEIGHT)):
            row = image[y]
            for x in range(x0, min(x0 + w, FRAME_WIDTH)):
                row[x] += offset

    # bright ovals and dark spots, the clutter that looks most like a face
    for _ in range(900):
        cx, cy = rng.uniform(0, FRAME_WIDTH), rng.uniform(0, FRAME_HEIGHT)
        rx, ry = rng.uniform(5, 11), rng.uniform(6, 12)
        shade(image, cx, cy, rx, ry, rng.uniform(1.1, 1.6))
        for _ in range(rng.randrange(1, 5)):
            shade(image, cx + rng.uniform(-rx, rx), cy + rng.uniform(-ry, ry),
                  rng.uniform(1, 4), rng.uniform(0.7, 2), rng.uniform(0.25, 0.7))
    for _ in range(5000):
        shade(image, rng.uniform(0, FRAME_WIDTH), rng.uniform(0, FRAME_HEIGHT),
              rng.uniform(1, 4), rng.uniform(0.7, 3), rng.uniform(0.3, 0.75))
    return image


def shade(image, cx, cy, rx, ry, factor):
    height, width = len(image), len(image[0])
    for y in range(max(0, int(cy - ry)), min(height, int(cy + ry) + 1)):
        row = image[y]
        for x in range(max(0, int(cx - rx)), min(width, int(cx + rx) + 1)):
            du, dv = (x + 0.5 - cx) / rx, (y + 0.5 - cy) / ry
            if du * du + dv * dv <= 1:
                row[x] = min(240.0, row[x] * factor)


# faces

class Look:
    """Per-face variation of the drawn pattern."""

    def __init__(self, rng, brightness):
        self.brightness = brightness
        self.eyes = rng.uniform(0.25, 0.6)
        self.brows = rng.uniform(0.4, 0.95)
        self.mouth = rng.uniform(0.3, 0.8)
        self.light = rng.uniform(-0.35, 0.35)
        self.width = rng.uniform(7.2, 8.6)


def face_value(u, v, look):
    du = (u - 10) / look.width
    dv = (v - 10.5) / 9.5
    radius = du * du + dv * dv
    if radius > 1:
        return None
    brightness = look.brightness * (1 + look.light * (u - 10) / 10)
    value = brightness * (1 - 0.18 * du * du)
    if 4.4 <= v <= 5.5 and (3.6 <= u <= 8.4 or 11.6 <= u <= 16.4):
        value = brightness * look.brows
    for ex in (6.5, 13.5):
        eu, ev = (u - ex) / 1.9, (v - 7.6) / 1.05
        if eu * eu + ev * ev <= 1:
            value = brightness * look.eyes
    if 9.3 <= u <= 10.7 and 8.6 <= v <= 10.8:
        value = brightness * 0.88
    nu, nv = (u - 10) / 1.3, (v - 11.5) / 0.9
    if nu * nu + nv * nv <= 1:
        value = min(250.0, brightness * 1.12)
    for nx in (8.9, 11.1):
        nu, nv = (u - nx) / 0.7, (v - 12.5) / 0.5
        if nu * nu + nv * nv <= 1:
            value = brightness * 0.55
    mu, mv = (u - 10) / 3.7, (v - 15.2) / 0.95
    if mu * mu + mv * mv <= 1:
        value = brightness * look.mouth
    alpha = 1.0 if radius < 0.8 else (1 - radius) / 0.2
    return value, alpha


def draw_face(image, cx, cy, scale, look):
    """Draws a face centred at (cx, cy); returns its landmarks in image coordinates."""
    height, width = len(image), len(image[0])
    reach = int(11 * scale) + 2
    for y in range(max(0, int(cy) - reach), min(height, int(cy) + reach)):
        row = image[y]
        v = (y + 0.5 - cy) / scale + 10
        for x in range(max(0, int(cx) - reach), min(width, int(cx) + reach)):
            u = (x + 0.5 - cx) / scale + 10
            shade = face_value(u, v, look)
            if shade is not None:
                value, alpha = shade
                row[x] = max(0.0, value) * alpha + row[x] * (1 - alpha)
    return [(cx + (u - 10) * scale, cy + (v - 10) * scale) for u, v in FACE_LANDMARKS]


def add_noise(image, rng, amplitude):
    pixels = bytearray()
    for row in image:
        pixels += bytes(clip_byte(value + (rng.random() + rng.random() - 1) * amplitude) for value in row)
    return pixels


def crop(image, x, y, width, height):
    return [row[x:x + width] for row in image[y:y + height]]


# the frame pair

class Face:
    def __init__(self, cx, cy, scale, look):
        self.cx = cx
        self.cy = cy
        self.scale = scale
        self.look = look
        self.landmarks = None

    def window(self):
        return int(self.cx - 10 + 0.5), int(self.cy - 10 + 0.5)


def place_faces(rng):
    faces = []
    for (wx, wy), (jx, jy), scale, brightness, _ in TILE_FACES:
        faces.append(Face(TILE_X + wx + 10 + jx, TILE_Y + wy + 10 + jy, scale, Look(rng, brightness)))
    while len(faces) < len(TILE_FACES) + OTHER_FACES:
        cx, cy = rng.uniform(16, FRAME_WIDTH - 16), rng.uniform(16, FRAME_HEIGHT - 16)
        if TILE_X - 14 < cx < TILE_X + 142 and TILE_Y - 14 < cy < TILE_Y + 142:
            continue
        if any(abs(cx - f.cx) < 26 and abs(cy - f.cy) < 26 for f in faces):
            continue
        faces.append(Face(cx, cy, rng.uniform(0.93, 1.07), Look(rng, rng.uniform(120, 205))))
    return faces


def moved_faces(faces, rng):
    moved = []
    for index, face in enumerate(faces):
        if index < len(TILE_FACES):
            dx, dy = TILE_FACES[index][4]
        else:
            dx, dy = rng.randrange(-2, 3), rng.randrange(-2, 3)
        moved.append(Face(face.cx + dx, face.cy + dy, face.scale, face.look))
    return moved


def render_frame(background, faces, rng):
    image = [row[:] for row in background]
    for face in faces:
        face.landmarks = draw_face(image, face.cx, face.cy, face.scale, face.look)
    return add_noise(image, rng, 10)


def tile_of(frame):
    pixels = bytearray()
    for y in range(TILE_Y, TILE_Y + fm.TILE_SIZE):
        pixels += frame[y * FRAME_WIDTH + TILE_X:y * FRAME_WIDTH + TILE_X + fm.TILE_SIZE]
    return pixels


def window_bytes(pixels, width, x, y):
    return b"".join(pixels[(y + r) * width + x:(y + r) * width + x + fm.WINDOW] for r in range(fm.WINDOW))


# detector training

def npd_bin(a, b):
    total = a + b
    if total == 0:
        return 16
    return ((128 * (a - b)) // total + 128) >> 3


def node_pass(window, node):
    x1, y1, x2, y2, lower, upper = node
    return fm.npd_pass(window[y1 * fm.WINDOW + x1], window[y2 * fm.WINDOW + x2], lower, upper)


def tree_score(window, tree):
    nodes, leaves = tree
    n = 0
    for _ in range(4):
        n = 2 * n + 1 + node_pass(window, nodes[n])
    return leaves[n - 15]


def best_split(windows, members, weight, signed_weight, rng):
    best = None
    best_score = -1.0
    for _ in range(FEATURE_CANDIDATES):
        x1, y1 = rng.randrange(fm.WINDOW), rng.randrange(fm.WINDOW)
        x2, y2 = rng.randrange(fm.WINDOW), rng.randrange(fm.WINDOW)
        if (x1, y1) == (x2, y2):
            continue
        i1, i2 = y1 * fm.WINDOW + x1, y2 * fm.WINDOW + x2
        mass = [0.0] * 33
        lean = [0.0] * 33
        for s in members:
            window = windows[s]
            b = npd_bin(window[i1], window[i2])
            mass[b] += weight[s]
            lean[b] += signed_weight[s]
        cumulative_mass = [0.0]
        cumulative_lean = [0.0]
        for b in range(33):
            cumulative_mass.append(cumulative_mass[-1] + mass[b])
            cumulative_lean.append(cumulative_lean[-1] + lean[b])
        total_mass, total_lean = cumulative_mass[-1], cumulative_lean[-1]
        for i in range(33):
            for j in range(i, 33):
                inside_mass = cumulative_mass[j + 1] - cumulative_mass[i]
                inside_lean = cumulative_lean[j + 1] - cumulative_lean[i]
                outside_mass = total_mass - inside_mass
                outside_lean = total_lean - inside_lean
                score = 0.0
                if inside_mass > 0:
                    score += inside_lean * inside_lean / inside_mass
                if outside_mass > 0:
                    score += outside_lean * outside_lean / outside_mass
                if score > best_score:
                    best_score = score
                    best = (x1, y1, x2, y2, -128 + 8 * i, min(127, 8 * j - 121))
    return best


def fit_detector_tree(windows, labels, weight, rng):
    signed_weight = [w * y for w, y in zip(weight, labels)]
    nodes = [None] * 15
    leaves = [0] * 16
    groups = {0: list(range(len(windows)))}
    for n in range(31):
        members = groups.pop(n)
        if n >= 15:
            mass = sum(weight[s] for s in members)
            lean = sum(signed_weight[s] for s in members)
            value = lean / mass if mass > 0 else 0.0
            leaves[n - 15] = int(value * SCORE_SCALE + SCORE_SCALE + 0.5) - SCORE_SCALE
            continue
        nodes[n] = best_split(windows, members, weight, signed_weight, rng)
        groups[2 * n + 1] = [s for s in members if not node_pass(windows[s], nodes[n])]
        groups[2 * n + 2] = [s for s in members if node_pass(windows[s], nodes[n])]
    return nodes, leaves


def stage_scores(windows, trees):
    scores = []
    for window in windows:
        total = 0
        for tree in trees:
            total = fm.sat16(total + tree_score(window, tree))
        scores.append(total)
    return scores


def train_stage(positives, negatives, target, tree_limit, rng):
    windows = positives + negatives
    labels = [1] * len(positives) + [-1] * len(negatives)
    weight = [0.5 / len(positives)] * len(positives) + [0.5 / len(negatives)] * len(negatives)
    trees = []
    scores = [0] * len(windows)
    while True:
        tree = fit_detector_tree(windows, labels, weight, rng)
        trees.append(tree)
        for s, window in enumerate(windows):
            value = tree_score(window, tree)
            scores[s] = fm.sat16(scores[s] + value)
            weight[s] *= exp_series(-labels[s] * value / SCORE_SCALE)
        total = sum(weight)
        weight = [w / total for w in weight]

        lowest_face = min(scores[:len(positives)])
        background = sorted(scores[len(positives):], reverse=True)
        allowed = int(target * len(background))
        # the lowest threshold that lets at most the allowed share of background pass
        if allowed >= len(background):
            threshold = background[-1]
        else:
            threshold = background[allowed] + 1
        if threshold <= lowest_face:
            return trees, threshold
        if len(trees) >= tree_limit:
            return trees, lowest_face


# landmark training

def landmark_read(patch, size, x, y):
    return patch[max(0, min(size - 1, y)) * size + max(0, min(size - 1, x))]


def fit_landmark_tree(samples, k, estimates, rng):
    nodes = [None] * 15
    leaves = [(0, 0)] * 16
    groups = {0: list(range(len(samples)))}
    residuals = []
    anchors = []
    for sample, points in zip(samples, estimates):
        x, y = points[k]
        tx, ty = sample["truth"][k]
        residuals.append((tx - x, ty - y))
        anchors.append((fm.anchor(x), fm.anchor(y)))

    def difference(s, node):
        patch, size = samples[s]["patch"], samples[s]["size"]
        ax, ay = anchors[s]
        dx1, dy1, dx2, dy2 = node[:4]
        return landmark_read(patch, size, ax + dx1, ay + dy1) - landmark_read(patch, size, ax + dx2, ay + dy2)

    for n in range(31):
        members = groups.pop(n)
        if n >= 15:
            if members:
                sx = sum(residuals[s][0] for s in members) / len(members)
                sy = sum(residuals[s][1] for s in members) / len(members)
            else:
                sx = sy = 0.0
            leaves[n - 15] = (max(-128, min(127, int(sx * LANDMARK_SHRINK + 128.5) - 128)),
                              max(-128, min(127, int(sy * LANDMARK_SHRINK + 128.5) - 128)))
            continue
        best = None
        best_score = -1.0
        for _ in range(LANDMARK_CANDIDATES):
            node = (rng.randrange(-6, 7), rng.randrange(-6, 7), rng.randrange(-6, 7), rng.randrange(-6, 7))
            if node[:2] == node[2:]:
                continue
            values = [difference(s, node) for s in members]
            ordered = sorted(values) if values else [0]
            for q in (0.2, 0.35, 0.5, 0.65, 0.8):
                threshold = max(-256, min(255, ordered[int(q * (len(ordered) - 1))]))
                sums = [[0.0, 0.0, 0], [0.0, 0.0, 0]]
                for s, value in zip(members, values):
                    side = sums[value > threshold]
                    side[0] += residuals[s][0]
                    side[1] += residuals[s][1]
                    side[2] += 1
                score = sum((sx * sx + sy * sy) / count for sx, sy, count in sums if count)
                if score > best_score:
                    best_score = score
                    best = node + (threshold,)
        if best is None:
            best = (0, 0, 1, 0, 0)
        nodes[n] = best
        groups[2 * n + 1] = [s for s in members if not difference(s, best) > best[4]]
        groups[2 * n + 2] = [s for s in members if difference(s, best) > best[4]]
    return nodes, leaves


def landmark_error(samples, estimates):
    total = 0.0
    for sample, points in zip(samples, estimates):
        for (tx, ty), (x, y) in zip(sample["truth"], points):
            total += ((tx - x) ** 2 + (ty - y) ** 2) ** 0.5 / 16
    return total / (len(samples) * fm.LANDMARKS)


# the whole workload

def background_crop(background, rng, size):
    x = rng.randrange(FRAME_WIDTH - size)
    y = rng.randrange(FRAME_HEIGHT - size)
    return crop(background, x, y, size, size)


def face_sample(background, rng, size, jitter):
    image = background_crop(background, rng, size)
    centre = size // 2
    cx = centre + rng.uniform(-jitter, jitter)
    cy = centre + rng.uniform(-jitter, jitter)
    landmarks = draw_face(image, cx, cy, rng.uniform(0.88, 1.12), Look(rng, rng.uniform(110, 210)))
    return add_noise(image, rng, 10), cx, cy, landmarks


def near_face(faces, x, y, reach=3):
    return any(abs(x - fx) <= reach and abs(y - fy) <= reach for fx, fy in (f.window() for f in faces))


def build(log=print):
    rng = random.Random(SEED)
    work = types.SimpleNamespace()
    background = draw_background(rng)
    work.faces = [place_faces(rng)]
    work.faces.append(moved_faces(work.faces[0], rng))
    work.frames = [render_frame(background, faces, rng) for faces in work.faces]
    work.tiles = [tile_of(frame) for frame in work.frames]

    # samples
    positives = []
    for _ in range(POSITIVES):
        patch, _, _, _ = face_sample(background, rng, fm.WINDOW, 0.6)
        positives.append(bytes(patch))
    for frame, faces in zip(work.frames, work.faces):
        for face in faces[:len(TILE_FACES)]:
            positives.append(window_bytes(frame, FRAME_WIDTH, *face.window()))

    pool = []
    pool_tile = []
    for number, (frame, faces) in enumerate(zip(work.frames, work.faces)):
        for i in range(fm.WINDOWS):
            wx, wy = fm.window_position(i)
            x, y = TILE_X + wx, TILE_Y + wy
            if not near_face(faces, x, y):
                pool.append(window_bytes(frame, FRAME_WIDTH, x, y))
                pool_tile.append(number)
    while len(pool) < 2 * fm.WINDOWS + POOL_RANDOM:
        number = rng.randrange(2)
        x = rng.randrange(FRAME_WIDTH - fm.WINDOW + 1)
        y = rng.randrange(FRAME_HEIGHT - fm.WINDOW + 1)
        if not near_face(work.faces[number], x, y):
            pool.append(window_bytes(work.frames[number], FRAME_WIDTH, x, y))
            pool_tile.append(None)

    # cascade
    stages = []
    alive = list(range(len(pool)))
    tree_count = 0
    for s, (target, limit) in enumerate(zip(STAGE_TARGETS, STAGE_TREES)):
        limit = min(limit, DETECTOR_TREES - tree_count)
        if limit <= 0 or not alive:
            break
        negatives = [pool[i] for i in (rng.sample(alive, NEGATIVES) if len(alive) > NEGATIVES else alive)]
        trees, threshold = train_stage(positives, negatives, target, limit, rng)
        tree_count += len(trees)
        scores = stage_scores([pool[i] for i in alive], trees)
        before = len(alive)
        alive = [i for i, score in zip(alive, scores) if score >= threshold]
        stages.append((trees, threshold))
        log("stage %d: %d trees, threshold %d, pool %d -> %d" % (s, len(trees), threshold, before, len(alive)))
        if not any(pool_tile[i] is not None for i in alive):
            break
    work.stages = stages

    # landmarks
    samples = []
    size = 64
    for _ in range(LANDMARK_SAMPLES):
        patch, cx, cy, landmarks = face_sample(background, rng, size, 0.5)
        ox = int(cx - 10 + 0.5) + rng.randrange(-1, 2)
        oy = int(cy - 10 + 0.5) + rng.randrange(-1, 2)
        truth = [(int(16 * x + 0.5), int(16 * y + 0.5)) for x, y in landmarks]
        samples.append(dict(patch=bytes(patch), size=size, origin=(ox, oy), truth=truth))
    mean_shape = []
    for k in range(fm.LANDMARKS):
        mx = sum(s["truth"][k][0] - 16 * s["origin"][0] for s in samples) / len(samples)
        my = sum(s["truth"][k][1] - 16 * s["origin"][1] for s in samples) / len(samples)
        mean_shape.append((int(mx + 0.5), int(my + 0.5)))
    estimates = [[(fm.saturate_coordinate(16 * s["origin"][0] + mx), fm.saturate_coordinate(16 * s["origin"][1] + my))
                  for mx, my in mean_shape] for s in samples]
    work.landmark_errors = [landmark_error(samples, estimates)]
    landmark_trees = []
    for r in range(ROUNDS):
        for k in range(fm.LANDMARKS):
            nodes, leaves = fit_landmark_tree(samples, k, estimates, rng)
            landmark_trees.append((nodes, leaves))
            for s, sample in enumerate(samples):
                x, y = estimates[s][k]
                ax, ay = fm.anchor(x), fm.anchor(y)
                n = 0
                for _ in range(4):
                    dx1, dy1, dx2, dy2, threshold = nodes[n]
                    p1 = landmark_read(sample["patch"], size, ax + dx1, ay + dy1)
                    p2 = landmark_read(sample["patch"], size, ax + dx2, ay + dy2)
                    n = 2 * n + 1 + fm.landmark_pass(p1, p2, threshold)
                dx, dy = leaves[n - 15]
                estimates[s][k] = (fm.saturate_coordinate(x + dx), fm.saturate_coordinate(y + dy))
        work.landmark_errors.append(landmark_error(samples, estimates))
    log("landmark error in pixels by round: " + ", ".join("%.2f" % e for e in work.landmark_errors))

    # model image
    image = fm.ModelImage()
    first = 0
    for s, (trees, threshold) in enumerate(stages):
        image.set_stage(s, threshold, first, len(trees))
        for nodes, leaves in trees:
            image.set_detector_tree(first, nodes, leaves)
            first += 1
    image.set_header(len(stages), ROUNDS, first)
    image.set_mean_shape(mean_shape)
    for t, (nodes, leaves) in enumerate(landmark_trees):
        image.set_landmark_tree(first + t, nodes, leaves)
    work.image = image
    return work


if __name__ == "__main__":
    import time
    begin = time.time()
    work = build()
    print("built in %.1f s" % (time.time() - begin))
