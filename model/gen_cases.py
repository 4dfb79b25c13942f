"""Writes the seeded decision test cases into tests/cases.

Run from the repository root as ``python3 model/gen_cases.py [CASE ...]``; with no case named it writes them all.
"""

import argparse
import shutil
import sys
from collections import Counter
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

import imd_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SEED = 20240

# partition regions of the first prediction unit, as (rows, columns) of the CU
FIRST_UNIT = {
    1: (slice(0, 8), slice(0, 16)),
    2: (slice(0, 16), slice(0, 8)),
    3: (slice(0, 4), slice(0, 16)),
    4: (slice(0, 12), slice(0, 16)),
    5: (slice(0, 16), slice(0, 4)),
    6: (slice(0, 16), slice(0, 12)),
}


def texture(rng, height, width):
    """A reference picture: gradients, a few waves, hard-edged patches and noise."""
    y, x = np.mgrid[0:height, 0:width].astype(float)
    image = 70 + 80 * x / width + 40 * y / height
    for _ in range(5):
        period = rng.uniform(5, 40)
        angle = rng.uniform(0, np.pi)
        phase = rng.uniform(0, 2 * np.pi)
        amplitude = rng.uniform(6, 22)
        image += amplitude * np.sin(2 * np.pi * (x * np.cos(angle) + y * np.sin(angle)) / period + phase)
    for _ in range(width * height // 600):
        top, left = rng.integers(0, height), rng.integers(0, width)
        rows, columns = rng.integers(3, 24), rng.integers(3, 24)
        image[top:top + rows, left:left + columns] += rng.choice([-1, 1]) * rng.uniform(20, 50)
    image += rng.normal(0, 5, image.shape)
    return np.clip(np.rint(image), 0, 255).astype(np.int64)


def flat(height, width, value):
    return np.full((height, width), value, dtype=np.int64)


@dataclass
class Scene:
    """A picture's two reference pictures, its register values and its typical motion."""
    forward: np.ndarray
    backward: np.ndarray
    lam: int = 16
    distance_register: int = 0x010101
    enable: int = 0xFF
    motion: tuple = (0, 0)

    @property
    def parameters(self):
        return model.Parameters.from_registers(self.lam, self.distance_register, self.enable)

    def second(self, vector):
        parameters = self.parameters
        return model.scale_vector(vector, parameters.distance_forward2, parameters.distance_forward)

    def reference(self, direction):
        return self.forward if direction == 0 else self.backward

    def window(self, direction, column, row):
        picture = self.reference(direction)
        rows = np.clip(np.arange(row - model.CU_WINDOW_ROW, row - model.CU_WINDOW_ROW + model.WINDOW_ROWS),
                       0, picture.shape[0] - 1)
        columns = np.clip(np.arange(column - model.CU_WINDOW_COLUMN,
                                    column - model.CU_WINDOW_COLUMN + model.WINDOW_COLUMNS),
                          0, picture.shape[1] - 1)
        return picture[np.ix_(rows, columns)]

    def predict(self, direction, column, row, vector):
        # Footprints beyond the window are taken from the picture, so sources can sit just outside.
        picture = self.reference(direction)
        rows = np.clip(row - 3 + (vector[1] >> 2) + np.arange(model.FOOTPRINT), 0, picture.shape[0] - 1)
        columns = np.clip(column - 3 + (vector[0] >> 2) + np.arange(model.FOOTPRINT), 0, picture.shape[1] - 1)
        return model.filter_block(picture[np.ix_(rows, columns)], vector[0] & 3, vector[1] & 3)


@dataclass
class Context:
    scene: Scene
    column: int
    row: int
    left: object
    stripe_start: bool
    rng: np.random.Generator

    @property
    def parameters(self):
        return self.scene.parameters

    def prediction(self, forward=None, backward=None):
        parts = []
        if forward is not None:
            parts.append(self.scene.predict(0, self.column, self.row, forward))
        if backward is not None:
            parts.append(self.scene.predict(1, self.column, self.row, backward))
        return parts[0] if len(parts) == 1 else model.bi_average(*parts)

    def source(self, prediction, noise=2.0):
        noisy = prediction + self.rng.normal(0, noise, prediction.shape) if noise else prediction
        return np.clip(np.rint(noisy), 0, 255).astype(np.int64)

    def jitter(self, center, spread, integer=False):
        vector = (int(center[0] + self.rng.integers(-spread, spread + 1)),
                  int(center[1] + self.rng.integers(-spread, spread + 1)))
        return to_integer(vector) if integer else vector

    def away(self, vector, low=6, high=16):
        """A vector some quarter-pels off, so that it predicts worse than the one given."""
        signs = self.rng.choice([-1, 1], size=2)
        return (int(vector[0] + signs[0] * self.rng.integers(low, high)),
                int(vector[1] + signs[1] * self.rng.integers(low, high)))

    def mirror(self, vector):
        parameters = self.parameters
        return model.mirror_vector(vector, parameters.distance_backward, parameters.distance_forward)

    def second(self, vector):
        return self.scene.second(vector)

    def base_record(self, forward_truth, backward_truth):
        """A record whose vectors lie near the given motion without matching it."""
        rng = self.rng
        record = model.Record()
        record.me_forward = to_integer(self.away(forward_truth))
        record.me_backward = to_integer(self.away(backward_truth))
        record.predictor_forward = self.jitter(forward_truth, 6)
        record.predictor_backward = self.jitter(backward_truth, 6)
        record.top_has_forward = bool(rng.random() < 0.7)
        record.top_has_backward = bool(rng.random() < 0.5)
        record.top_forward = self.away(forward_truth)
        record.top_backward = self.away(backward_truth)
        record.top_right_has_forward = bool(rng.random() < 0.6)
        record.top_right_has_backward = bool(rng.random() < 0.4)
        record.top_right_forward = self.away(forward_truth)
        record.top_right_backward = self.away(backward_truth)
        record.colocated_present = bool(rng.random() < 0.5)
        record.colocated_distance = int(rng.integers(1, 5))
        record.colocated = self.away(forward_truth, 8, 24)
        return record


def to_integer(vector):
    return (int(4 * round(vector[0] / 4)), int(4 * round(vector[1] / 4)))


def inside_both(forward, backward):
    return (forward is None or model.inside(forward)) and (backward is None or model.inside(backward))


# scenarios: each returns the record (flags still clear) and the source of one CU

def forward_motion(context, integer=True):
    truth = context.jitter(context.scene.motion, 24, integer)
    record = context.base_record(truth, context.mirror(truth))
    record.me_forward = to_integer(truth)
    record.predictor_forward = context.jitter(truth, 4)
    return record, context.source(context.prediction(forward=truth))


def backward_motion(context, integer=True):
    truth = context.jitter(context.mirror(context.scene.motion), 24, integer)
    record = context.base_record(context.scene.motion, truth)
    record.me_backward = to_integer(truth)
    record.predictor_backward = context.jitter(truth, 4)
    return record, context.source(context.prediction(backward=truth))


def bi_motion(context):
    forward = context.jitter(context.scene.motion, 24, True)
    backward = context.jitter(context.mirror(context.scene.motion), 24, True)
    if backward == to_integer(context.mirror(forward)):
        backward = (backward[0] + 8, backward[1])
    record = context.base_record(forward, backward)
    record.me_forward, record.me_backward = forward, backward
    return record, context.source(context.prediction(forward, backward))


def symmetric_motion(context):
    forward = context.jitter(context.scene.motion, 20)
    backward = context.mirror(forward)
    if not inside_both(forward, backward):
        return forward_motion(context)
    record = context.base_record(forward, backward)
    record.me_forward = to_integer(forward)
    record.me_backward = to_integer(backward)
    record.predictor_forward = context.jitter(forward, 3)
    return record, context.source(context.prediction(forward, backward))


def skip_left(context):
    left = context.left
    if left is None or not (left.use_forward or left.use_backward):
        return symmetric_motion(context)
    forward = left.forward if left.use_forward else None
    backward = left.backward if left.use_backward else None
    record = context.base_record(left.forward, left.backward)
    record.me_forward = to_integer(context.away(left.forward, 4, 9))
    record.predictor_forward = context.jitter(left.forward, 8)
    return record, context.source(context.prediction(forward, backward))


def skip_above(context, top_right=False):
    rng = context.rng
    forward = context.jitter(context.scene.motion, 24)
    backward = context.jitter(context.mirror(context.scene.motion), 24)
    use = int(rng.integers(0, 3))
    use_forward, use_backward = use != 1, use != 0
    record = context.base_record(forward, backward)
    if top_right:
        record.top_right_has_forward, record.top_right_has_backward = use_forward, use_backward
        record.top_right_forward, record.top_right_backward = forward, backward
    else:
        record.top_has_forward, record.top_has_backward = use_forward, use_backward
        record.top_forward, record.top_backward = forward, backward
    prediction = context.prediction(forward if use_forward else None, backward if use_backward else None)
    return record, context.source(prediction)


def direct_motion(context):
    rng = context.rng
    for _ in range(20):
        colocated = context.jitter(context.scene.motion, 40)
        colocated_distance = int(rng.integers(0, 5))
        if inside_both(*model.direct_vectors(colocated, colocated_distance, context.parameters)):
            return direct_at(context, colocated, colocated_distance)
    return forward_motion(context)


def direct_at(context, colocated, colocated_distance):
    """DIRECT from the given co-located vector, with the source at its two vectors."""
    forward, backward = model.direct_vectors(colocated, colocated_distance, context.parameters)
    record = context.base_record(forward, backward)
    record.colocated_present = True
    record.colocated_distance = colocated_distance
    record.colocated = colocated
    return record, context.source(context.prediction(forward, backward))


def median_components(left, truth):
    """Top and top-right vectors whose median with left is truth, though none of the three equals it."""
    return ((truth[0], 2 * truth[1] - left[1]), (2 * truth[0] - left[0], truth[1]))


def skip_median(context):
    left = context.left
    if left is None or not (left.use_forward or left.use_backward):
        return bi_motion(context)

    def offset():
        return int(context.rng.choice([-1, 1]) * context.rng.integers(2, 9))

    forward = (left.forward[0] + offset(), left.forward[1] + offset()) if left.use_forward else None
    backward = (left.backward[0] + offset(), left.backward[1] + offset()) if left.use_backward else None
    if not inside_both(forward, backward):
        return bi_motion(context)
    record = context.base_record(forward or left.forward, backward or left.backward)
    record.top_has_forward = record.top_right_has_forward = left.use_forward
    record.top_has_backward = record.top_right_has_backward = left.use_backward
    if forward is not None:
        record.top_forward, record.top_right_forward = median_components(left.forward, forward)
    if backward is not None:
        record.top_backward, record.top_right_backward = median_components(left.backward, backward)
    return record, context.source(context.prediction(forward, backward))


def split_motion(context, partition):
    """Two motions meeting at the boundary of the given partition."""
    rng = context.rng
    first = context.jitter(context.scene.motion, 24, True)
    second = context.away(first, 8, 20)
    record = context.base_record(first, context.mirror(first))
    record.me_forward = first
    record.predictor_forward = context.jitter(first, 4)
    if rng.random() < 0.5:
        record.top_has_forward, record.top_has_backward = True, False
        record.top_forward = second
        second_prediction = context.prediction(forward=second)
    else:
        second_backward = context.jitter(context.mirror(context.scene.motion), 24, True)
        record.me_backward = second_backward
        record.predictor_backward = context.jitter(second_backward, 4)
        second_prediction = context.prediction(backward=second_backward)
    prediction = second_prediction.copy()
    rows, columns = FIRST_UNIT[partition]
    prediction[rows, columns] = context.prediction(forward=first)[rows, columns]
    return record, context.source(prediction)


def stripe_trap(context, previous):
    """A stripe start whose source follows the previous CU's decision, which a left candidate must not use."""
    if previous is None or not (previous.use_forward or previous.use_backward):
        return forward_motion(context)
    forward = previous.forward if previous.use_forward else None
    backward = previous.backward if previous.use_backward else None
    record = context.base_record(previous.forward, previous.backward)
    return record, context.source(context.prediction(forward, backward))


def all_invalid(context):
    record = model.Record()
    record.me_forward = (-200, 0)
    record.me_backward = (0, 90)
    record.predictor_forward = (-200, 0)
    record.predictor_backward = (0, 90)
    return record, context.source(context.prediction(forward=(0, 0)))


def limit_motion(context, direction, vector):
    """Content at a vector on or just past the usable window, with that vector from the motion estimator."""
    rng = context.rng
    record = context.base_record(context.scene.motion, context.mirror(context.scene.motion))
    record.top_has_forward = record.top_has_backward = False
    record.top_right_has_forward = record.top_right_has_backward = False
    record.colocated_present = False
    if direction == 0:
        record.me_forward = vector
        record.predictor_forward = context.jitter(vector, 4)
        record.me_backward = context.jitter(context.mirror(context.scene.motion), 8, True)
        prediction = context.prediction(forward=vector)
    else:
        record.me_backward = vector
        record.predictor_backward = context.jitter(vector, 4)
        record.me_forward = (vector[0] + 4 * int(rng.integers(2, 4)), vector[1])
        prediction = context.prediction(backward=vector)
    return record, context.source(prediction)


SCENARIOS = {
    "forward": forward_motion,
    "backward": backward_motion,
    "bi": bi_motion,
    "symmetric": symmetric_motion,
    "skip_left": skip_left,
    "skip_top": skip_above,
    "skip_top_right": lambda context: skip_above(context, top_right=True),
    "direct": direct_motion,
    "skip_median": skip_median,
    "forward_quarter": lambda context: forward_motion(context, integer=False),
    "backward_quarter": lambda context: backward_motion(context, integer=False),
}
for _partition in FIRST_UNIT:
    SCENARIOS[f"split_{model.PARTITION_NAMES[_partition]}"] = (
        lambda context, partition=_partition: split_motion(context, partition))


# dual-hypothesis scenarios, whose backward window holds the second forward reference

# points that the refinement reaches from an integer start in one or two moves
DUAL_REACH = ((0, 0), (2, 0), (-2, 0), (0, 2), (0, -2), (1, 0), (-1, 0), (0, 1), (2, 2), (-2, -2), (2, 1), (-2, 1))


def dual_truth(context, spread=12):
    """An integer start near the picture's motion and a point a few steps from it, with its second vector."""
    rng = context.rng
    for _ in range(20):
        start = to_integer(context.jitter(context.scene.motion, spread))
        offset = DUAL_REACH[int(rng.integers(len(DUAL_REACH)))]
        truth = (start[0] + offset[0], start[1] + offset[1])
        second = context.second(truth)
        if inside_both(truth, second):
            return start, truth, second
    return None


def dual_motion(context):
    found = dual_truth(context)
    if found is None:
        return forward_motion(context)
    start, truth, second = found
    record = context.base_record(truth, second)
    record.me_forward = start
    record.predictor_forward = context.jitter(truth, 4)
    return record, context.source(context.prediction(truth, second))


def dual_split(context, partition):
    """A dual-hypothesis PU beside a forward one, the dual PU taken at random from the two."""
    found = dual_truth(context)
    if found is None:
        return split_motion(context, partition)
    start, truth, second = found
    other = context.away(truth, 8, 20)
    record = context.base_record(truth, second)
    record.me_forward = start
    record.predictor_forward = context.jitter(truth, 4)
    record.top_has_forward, record.top_has_backward = True, False
    record.top_forward = other
    dual = context.prediction(truth, second)
    single = context.prediction(forward=other)
    rows, columns = FIRST_UNIT[partition]
    if context.rng.random() < 0.5:
        prediction = single.copy()
        prediction[rows, columns] = dual[rows, columns]
    else:
        prediction = dual.copy()
        prediction[rows, columns] = single[rows, columns]
    return record, context.source(prediction)


def dual_edge(context, point):
    """A dual step at the motion estimator's vector, with the source at that step and no neighbors."""
    second = context.second(point)
    record = context.base_record(point, second)
    record.me_forward = point
    record.predictor_forward = context.jitter(point, 4)
    record.top_has_forward = record.top_has_backward = False
    record.top_right_has_forward = record.top_right_has_backward = False
    record.colocated_present = False
    return record, context.source(context.prediction(point, second))


def dual_clip(context, point):
    """A point whose second vector clips, with the source at the point in the forward reference alone."""
    record = context.base_record(point, context.mirror(point))
    record.me_forward = point
    record.predictor_forward = context.jitter(point, 4)
    record.colocated_present = False
    return record, context.source(context.prediction(forward=point))


DUAL_SCENARIOS = {"dual": dual_motion}
for _partition in FIRST_UNIT:
    DUAL_SCENARIOS[f"dual_split_{model.PARTITION_NAMES[_partition]}"] = (
        lambda context, partition=_partition: dual_split(context, partition))


class CaseBuilder:
    """Collects the stimulus of one case and runs the model CU by CU as it goes."""

    def __init__(self, name, seed, lanes=8, throughput=False, revision=model.BASE_REVISION):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.engine = model.Engine(lanes, revision)
        self.lanes = lanes
        self.revision = revision
        self.throughput = throughput
        self.mvin, self.src, self.wfill, self.dec, self.pics, self.cu = [], [], [], [], [], []
        self.modes = Counter()
        self.partitions = Counter()
        self.scene = None
        self.previous = None
        self.picture_pending = False
        self.stripe_pending = False
        self.stripe_flag = True
        self.forward_only = False
        self.origin = (0, 0)
        self.position = 0
        self.listing = []
        self.labels = []

    @property
    def count(self):
        return len(self.cu)

    def picture(self, scene, stripe_flag=True, forward_only=False):
        self.scene = scene
        self.stripe_flag = stripe_flag
        self.forward_only = forward_only
        self.pics += [self.count, scene.lam, scene.distance_register, scene.enable]
        self.engine.commit(scene.lam, scene.distance_register, scene.enable)
        self.picture_pending = True

    def stripe(self, column, row):
        self.origin = (column, row)
        self.position = 0
        self.stripe_pending = True

    def context(self):
        column = self.origin[0] + model.CU_SIZE * self.position
        stripe_start = self.stripe_pending or self.picture_pending
        left = None if stripe_start else self.engine.left
        return Context(self.scene, column, self.origin[1], left, stripe_start, self.rng)

    def add(self, scenario, **options):
        context = self.context()
        if isinstance(scenario, str):
            label = scenario
            record, source = {**SCENARIOS, **DUAL_SCENARIOS}[scenario](context, **options)
        else:
            label = scenario.__name__
            record, source = scenario(context, **options)
        return self.add_record(context, record, source, label)

    def add_record(self, context, record, source, label=""):
        # a picture start may leave its own stripe flag clear, and still is a stripe start
        stripe_flag = self.stripe_flag if self.picture_pending else self.stripe_pending
        record = replace(record, picture_start=self.picture_pending, stripe_start=stripe_flag,
                         forward_only=self.forward_only)
        whole = record.picture_start or record.stripe_start
        windows = tuple(self.scene.window(direction, context.column, context.row) for direction in range(2))
        fill = model.pack_fill(windows, whole)
        record_words = record.to_beats()
        source_words = model.pack_source(source)

        self.cu.append(len(self.wfill) | int(whole) << 16 | int(record.picture_start) << 17)
        self.mvin += record_words
        self.src += source_words
        self.wfill += fill
        result = self.engine.run_cu(record_words, source_words, fill)

        # the windows rebuilt from the fill beats must be the picture's, in the usable columns
        for direction in range(2):
            usable = slice(model.USABLE_FIRST_COLUMN, model.WINDOW_COLUMNS)
            if not np.array_equal(self.engine.windows[direction][:, usable], windows[direction][:, usable]):
                raise AssertionError(f"{self.name}: CU {self.count - 1} window {direction} differs from its picture")

        self.dec += result.beats()
        self.labels.append(label)
        self.tally(result.decision, label)
        self.previous = result.decision.left_neighbor()
        self.picture_pending = False
        self.stripe_pending = False
        self.position += 1
        return result

    def tally(self, decision, label):
        self.partitions[model.PARTITION_NAMES[decision.partition] if not decision.none else "none"] += 1
        if decision.none:
            self.modes["none"] += 1
        for candidate, _ in decision.units:
            self.modes[model.MODE_NAMES[candidate.mode]] += 1
        self.listing.append(f"{len(self.listing):3d} {label:18s} {describe(decision)}")

    def meta(self):
        # word 8 is 0 when both revisions give the same decisions
        pictures = len(self.pics) // 4
        revision = 0 if self.revision == model.BASE_REVISION else self.revision
        return [self.count, pictures, len(self.mvin), len(self.src), len(self.wfill), len(self.dec),
                self.lanes, int(self.throughput), revision] + [0] * 7

    def relane(self, lanes):
        """Recomputes the decisions of the same stimulus at another LANES."""
        self.lanes = lanes
        case = {"meta": self.meta(), "pics": self.pics, "mvin": self.mvin, "src": self.src, "wfill": self.wfill,
                "cu": self.cu}
        self.dec, results = model.run_case(case)
        self.modes, self.partitions, self.listing = Counter(), Counter(), []
        for result, label in zip(results, self.labels):
            self.tally(result.decision, label)

    def write(self, folder):
        folder = Path(folder)
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        model.write_hex(folder / "meta.hex", self.meta(), 32)
        model.write_hex(folder / "pics.hex", self.pics, 32)
        model.write_hex(folder / "mvin.hex", self.mvin, 64)
        model.write_hex(folder / "src.hex", self.src, 64)
        model.write_hex(folder / "wfill.hex", self.wfill, 128)
        model.write_hex(folder / "dec.hex", self.dec, 96)
        model.write_hex(folder / "cu.hex", self.cu, 32)


def describe(decision):
    if decision.none:
        return "none"
    units = []
    for candidate, cost in decision.units:
        units.append(f"{candidate.name}{candidate.forward if candidate.use_forward else ''}"
                     f"{candidate.backward if candidate.use_backward else ''} {cost}")
    return f"{model.PARTITION_NAMES[decision.partition]}: " + ", ".join(units)


def textured_scene(rng, width, height, **settings):
    return Scene(texture(rng, height, width), texture(rng, height, width), **settings)


def random_motion(rng, spread=40):
    return (int(rng.integers(-spread, spread + 1)), int(rng.integers(-spread // 2, spread // 2 + 1)))


# cases

def smoke_case():
    builder = CaseBuilder("smoke", SEED + 1)
    rng = builder.rng
    builder.picture(textured_scene(rng, 160, 96, lam=16, motion=(10, -6)))
    builder.stripe(64, 32)
    for scenario in ("forward", "skip_left", "symmetric"):
        builder.add(scenario)
    return builder


WORKLOAD_ORDER = (
    "forward", "symmetric", "skip_left", "bi", "split_2NxN", "backward", "skip_top", "direct",
    "skip_median", "split_Nx2N", "split_2NxnU", "forward_quarter", "split_2NxnD", "skip_top_right",
    "split_nLx2N", "split_nRx2N", "backward_quarter",
)


# a B picture: mostly two-sided prediction and skips
WORKLOAD_WEIGHTS = {"symmetric": 3.0, "bi": 2.0, "direct": 2.0, "skip_left": 2.0, "skip_median": 1.5}


def workload_case():
    builder = CaseBuilder("workload", SEED + 2, throughput=True)
    rng = builder.rng
    count = 48
    builder.picture(textured_scene(rng, 16 * count, 96, lam=24, distance_register=0x010201, motion=(14, -5)))
    builder.stripe(0, 32)
    order = list(WORKLOAD_ORDER)
    rng.shuffle(order)
    names = list(SCENARIOS)
    weights = np.array([WORKLOAD_WEIGHTS.get(name, 1.0) for name in names])
    order += list(rng.choice(names, size=count - len(order), p=weights / weights.sum()))
    for index in range(count):
        # the motion drifts along the stripe, as a pan over moving texture
        builder.scene.motion = (14 + int(8 * np.sin(index / 7)), -5 + int(4 * np.cos(index / 5)))
        builder.add(str(order[index]))
    return builder


def release_case():
    """A long stripe of mixed content, for the runs that hold decisions back by a different time each CU."""
    builder = CaseBuilder("release", SEED + 5)
    rng = builder.rng
    count = 96
    builder.picture(textured_scene(rng, 16 * count, 96, lam=20, distance_register=0x010201, motion=(-10, 6)))
    builder.stripe(0, 32)
    names = list(SCENARIOS)
    for index in range(count):
        builder.scene.motion = (-10 + int(6 * np.sin(index / 9)), 6 + int(3 * np.cos(index / 6)))
        builder.add(str(rng.choice(names)))
    return builder


PICTURE_SETTINGS = (
    dict(lam=16, distance_register=0x010101, enable=0x0FF),
    dict(lam=40, distance_register=0x030102, enable=0x1BB),
    dict(lam=6, distance_register=0x000503, enable=0x0BF),
    dict(lam=28, distance_register=0x020000, enable=0x04D),
    dict(lam=12, distance_register=0x010402, enable=0x1F6),
)


def pictures_case():
    builder = CaseBuilder("pictures", SEED + 3)
    rng = builder.rng
    names = list(SCENARIOS)
    for settings in PICTURE_SETTINGS:
        builder.picture(textured_scene(rng, 192, 128, motion=random_motion(rng, 30), **settings))
        for row in (32, 64):
            builder.stripe(32, row)
            builder.add(stripe_trap, previous=builder.previous)
            for scenario in rng.choice(names, size=5):
                builder.add(str(scenario))
    return builder


LIMIT_VECTORS = (
    (-180, 5), (-181, 6), (179, -3), (180, 2),
    (7, -84), (-6, -85), (3, 83), (-2, 84),
)


def edges_case():
    builder = CaseBuilder("edges", SEED + 4)
    rng = builder.rng

    # vectors on and just past the usable window, in each direction and for each reference
    builder.picture(textured_scene(rng, 320, 128, lam=16, motion=(4, 2)))
    builder.stripe(96, 40)
    builder.add("forward")
    for direction in (0, 1):
        for vector in LIMIT_VECTORS:
            builder.add(limit_motion, direction=direction, vector=vector)

    # left neighbor after each kind of split
    builder.picture(textured_scene(rng, 288, 96, lam=16, motion=(-6, 4)))
    builder.stripe(64, 32)
    for partition in model.PARTITION_NAMES[1:]:
        builder.add(f"split_{partition}")
        builder.add("skip_left")

    # every mode disabled, then all vectors outside with no neighbors
    builder.picture(textured_scene(rng, 192, 96, lam=16, enable=0x000))
    builder.stripe(64, 32)
    builder.add("forward")
    builder.add("bi")
    builder.picture(textured_scene(rng, 192, 96, lam=16, enable=0x0FF))
    builder.stripe(64, 32)
    builder.add(all_invalid)
    builder.add(all_invalid)
    builder.add("forward")

    # zero distances, co-located distance zero, medians, ignored neighbor fields
    builder.picture(textured_scene(rng, 224, 96, lam=16, distance_register=0x000000, motion=(-12, 6)),
                    stripe_flag=False)
    builder.stripe(64, 32)
    builder.add("forward")
    builder.add(junk_fields, kind="direct")
    builder.add("skip_median")
    builder.add("symmetric")
    builder.add(junk_fields, kind="skip_median")
    builder.add(direct_zero_distance)
    builder.add("skip_median")

    # symmetric steps whose mirrored point leaves the window
    builder.picture(textured_scene(rng, 320, 96, lam=16, distance_register=0x000201, motion=(8, 0)))
    builder.stripe(96, 32)
    builder.add(mirror_limit)
    builder.add(mirror_limit)

    # unequal distances, large lambda, saturated costs, extreme predictors
    builder.picture(textured_scene(rng, 224, 96, lam=0xFFFF, distance_register=0x07FF03, enable=0x1FF,
                                   motion=(-20, 4)))
    builder.stripe(64, 32)
    builder.add(extreme_predictors)
    builder.add(scaling_clip)
    builder.add("symmetric")
    builder.add("direct")

    # ties on flat pictures
    flat_scene = dict(forward=flat(96, 192, 100), backward=flat(96, 192, 100))
    builder.picture(Scene(lam=0, enable=0x0FF, **flat_scene))
    builder.stripe(64, 32)
    builder.add(tie_record)
    builder.add(tie_record)
    builder.picture(Scene(lam=16, enable=0x0CF, **flat_scene))
    builder.stripe(64, 32)
    builder.add(tie_record)
    builder.picture(Scene(lam=0, enable=0x0C8, **flat_scene))
    builder.stripe(64, 32)
    builder.add(tie_record)

    # a symmetric step that ties with the center must not move it
    builder.picture(banded_scene(rng, rows=range(32 + 2, 32 + 18), enable=0x0C8, lam=16))
    builder.stripe(64, 32)
    builder.add(symmetric_center_tie)

    # skip against direct with the same vectors, and a partition tie
    builder.picture(textured_scene(rng, 192, 96, lam=20, distance_register=0x010201))
    builder.stripe(64, 32)
    builder.add(skip_direct_tie)
    builder.picture(banded_scene(rng))
    builder.stripe(64, 32)
    builder.add(partition_tie)

    # SKIP_MED with the top-right flag clear in one direction and a tempting field
    builder.picture(textured_scene(rng, 224, 96, lam=16, motion=(10, -4)))
    builder.stripe(64, 32)
    builder.add("forward")
    builder.add(skip_median_partial, direction=0)
    builder.add("backward")
    builder.add(skip_median_partial, direction=1)

    # Predictors far from the vectors, with skip and direct off, so that the rate decides. Each axis of a
    # coded vector meets every octave from 64 to 32767, and the lowest in both signs.
    builder.picture(textured_scene(rng, 352, 96, lam=48, enable=0x0CF, motion=(6, -3)))
    builder.stripe(64, 32)
    steps = [0, 0, 0, 0]
    for kind in FAR_KINDS:
        builder.add(far_predictors, kind=kind, differences=[far_difference(rng, step) for step in steps])
        for axis in range(4):
            steps[axis] += kind in FAR_CODED[axis // 2]
    for differences in FAR_SYMMETRIC:
        builder.add(far_predictors, kind="symmetric", differences=differences)

    # one-CU pictures that turn 2NxN and Nx2N, then the asymmetric partitions, off and on by turns, so
    # that each CU decides with a different set from the CU beside it
    for enable, scenario in SPLIT_TOGGLES:
        builder.picture(textured_scene(rng, 192, 96, lam=16, enable=enable, motion=(-8, 4)))
        builder.stripe(64, 32)
        builder.add(scenario)

    # Scaled vectors on halves, which round up, and DIRECT's own rounding at d_fwd 2 and d_bwd 3. The last
    # co-located vector puts DIRECT's backward x on -180, where rounding away from zero would give -181.
    builder.picture(textured_scene(rng, 256, 96, lam=16, distance_register=0x010302, motion=(-8, -8)))
    builder.stripe(64, 32)
    for point in SCALING_HALVES:
        builder.add(symmetric_at, point=point)
    for colocated, colocated_distance in SCALING_DIRECT:
        builder.add(direct_at, colocated=colocated, colocated_distance=colocated_distance)
    return builder


SCALING_HALVES = ((-4, -7), (6, -7), (-29, -11))
SCALING_DIRECT = (((5, -5), 2), ((13, -5), 6), ((241, -5), 4))


FAR_KINDS = ("bi", "forward", "bi", "backward") * 4
FAR_CODED = (("bi", "forward"), ("bi", "backward"))

# forward differences of the refinement's points, which stay in their octave over the steps' offsets
FAR_SYMMETRIC = ((100, -100), (-100, 100), (90, 96), (-96, -90), (1500, -9000), (-300, 20000))

SPLIT_TOGGLES = (
    (0x0BF, "split_2NxN"), (0x0FF, "split_Nx2N"), (0x0BF, "split_Nx2N"), (0x0FF, "split_2NxN"),
    (0x07F, "split_nLx2N"), (0x0FF, "split_2NxnU"), (0x07F, "split_2NxnD"), (0x0FF, "split_nRx2N"),
)


def far_difference(rng, step):
    """The difference for an axis's next coded vector, in octaves 6 to 14 by turns and of alternate sign."""
    octave = 6 + step % 9
    magnitude = int(rng.integers(1 << octave, 2 << octave))
    return magnitude if step % 2 == 0 else -magnitude


def far_predictors(context, kind, differences):
    """The scenario's content, with predictors at the given differences from the motion estimator's vectors."""
    record, source = SCENARIOS[kind](context)

    def predictor(vector, difference):
        return tuple(value - delta if -32768 <= value - delta <= 32767 else value + delta
                     for value, delta in zip(vector, difference))

    record.predictor_forward = predictor(record.me_forward, differences[:2])
    if len(differences) > 2:
        record.predictor_backward = predictor(record.me_backward, differences[2:])
    return record, source


def junk_fields(context, kind):
    """Fills the vector fields whose flags are clear, which the engine must ignore."""
    record, source = SCENARIOS[kind](context)
    if not record.top_has_forward:
        record.top_forward = (-3000, 1234)
    if not record.top_has_backward:
        record.top_backward = (77, -77)
    if not record.top_right_has_forward:
        record.top_right_forward = (5, 5)
    if not record.top_right_has_backward:
        record.top_right_backward = (-32768, 32767)
    if not record.colocated_present:
        record.colocated = (9, -9)
    return record, source


def skip_median_partial(context, direction):
    """A median that the top-right neighbor's stale field would complete, though its flag is clear.

    The left and top neighbors have the direction and the top-right one has not, so SKIP_MED gets no vector of
    it. Its field holds the vector that would make the median match the source, so an engine that read it
    would choose that median.
    """
    left = context.left
    used = (left.use_forward, left.use_backward)[direction] if left is not None else False
    if not used:
        return forward_motion(context) if direction == 0 else backward_motion(context)
    neighbor = (left.forward, left.backward)[direction]
    truth = (neighbor[0] + 6, neighbor[1] - 5)
    if not model.inside(truth):
        truth = (neighbor[0] - 6, neighbor[1] + 5)
    top, top_right = median_components(neighbor, truth)
    record = context.base_record(context.away(truth, 12, 20), context.away(truth, 12, 20))
    record.top_has_forward = record.top_has_backward = False
    record.top_right_has_forward = record.top_right_has_backward = False
    record.colocated_present = False
    if direction == 0:
        record.top_has_forward = True
        record.top_right_has_backward = left.use_backward
        record.top_forward, record.top_right_forward = top, top_right
        prediction = context.prediction(forward=truth)
    else:
        record.top_has_backward = True
        record.top_right_has_forward = left.use_forward
        record.top_backward, record.top_right_backward = top, top_right
        prediction = context.prediction(backward=truth)
    return record, context.source(prediction, noise=1.0)


def mirror_limit(context):
    truth = (90, 5)
    record = context.base_record(truth, context.mirror(truth))
    record.me_forward = (88, 4)
    record.predictor_forward = (88, 4)
    return record, context.source(context.prediction(truth, context.mirror(truth)))


def symmetric_at(context, point):
    """The first symmetric step at the motion estimator's vector, with the source at that step."""
    backward = context.mirror(point)
    record = context.base_record(point, backward)
    record.me_forward = point
    record.me_backward = to_integer(backward)
    record.predictor_forward = context.jitter(point, 3)
    return record, context.source(context.prediction(point, backward))


def direct_zero_distance(context):
    return direct_at(context, (-26, 13), 0)


def extreme_predictors(context):
    forward = (-40, 12)
    backward = (52, -8)
    record = context.base_record(forward, backward)
    record.me_forward, record.me_backward = forward, backward
    record.predictor_forward = (32767, -32768)
    record.predictor_backward = (-32768, 32767)
    record.top_has_forward = record.top_has_backward = False
    record.top_right_has_forward = record.top_right_has_backward = False
    record.colocated_present = False
    return record, context.source(context.prediction(forward, backward), noise=12.0)


def scaling_clip(context):
    record, source = direct_motion(context)
    record.colocated = (32767, -32768)
    record.colocated_distance = 1
    record.me_forward = (32766, 0)
    return record, source


def tie_record(context):
    record = model.Record()
    record.me_forward = (8, -4)
    record.me_backward = (-8, 4)
    record.predictor_forward = (8, -4)
    record.predictor_backward = (-8, 4)
    record.top_has_forward = True
    record.top_forward = (8, -4)
    record.top_right_has_forward = record.top_right_has_backward = True
    record.top_right_forward = (12, 0)
    record.top_right_backward = (-12, 0)
    record.colocated_present = True
    record.colocated = (4, 4)
    return record, context.source(context.prediction(forward=(0, 0)), noise=0)


def skip_direct_tie(context):
    colocated = (18, -9)
    forward, backward = model.direct_vectors(colocated, 3, context.parameters)
    record = context.base_record(forward, backward)
    record.colocated_present = True
    record.colocated_distance = 3
    record.colocated = colocated
    record.top_has_forward = record.top_has_backward = True
    record.top_forward, record.top_backward = forward, backward
    record.top_right_has_forward = record.top_right_has_backward = False
    return record, context.source(context.prediction(forward, backward))


def banded_scene(rng, rows=range(36, 40), enable=0x0D1, lam=0):
    """A textured forward reference with a band of rows that are constant along x."""
    forward = texture(rng, 96, 192)
    for row in rows:
        forward[row, :] = rng.integers(40, 220)
    if enable == 0x0D1:
        backward = texture(rng, 96, 192)
    else:
        backward = flat(96, 192, 128)
    return Scene(forward, backward, lam=lam, enable=enable)


def partition_tie(context):
    """Rows 0 to 7 at one vector and rows 8 to 15 at another, equal in rows 4 to 7, so 2NxN ties 2NxnU."""
    first, second = (0, 0), (4, 0)
    record = model.Record()
    record.me_forward = first
    record.top_has_forward = True
    record.top_forward = second
    prediction = context.prediction(forward=second)
    prediction[:8] = context.prediction(forward=first)[:8]
    return record, context.source(prediction, noise=0)


def symmetric_center_tie(context):
    """Step 2 ties with the center on the band, so a center that moved on the tie would reach the source at step 3.

    The source sits at (38, 10), which the steps reach only from a center of (38, 8).
    """
    record = model.Record()
    record.me_forward = (40, 8)
    record.predictor_forward = (39, 8)
    record.me_backward = (-40, -8)
    truth = (38, 10)
    return record, context.source(context.prediction(truth, context.mirror(truth)), noise=0)


def lanes_case(lanes):
    builder = CaseBuilder(f"lanes{lanes}", SEED + 10 + lanes, lanes=lanes)
    rng = builder.rng
    builder.picture(textured_scene(rng, 288, 96, lam=20, motion=(-8, 6)))
    builder.stripe(64, 32)
    for scenario in ("forward", "direct", "skip_median", "skip_left", "symmetric", "skip_median",
                     "direct", "skip_top_right", "bi", "split_2NxnD"):
        builder.add(scenario)
    return builder


# forward-only pictures: the estimator's vector refined by dual steps, spatial skips and splits
DUAL_WORKLOAD_ORDER = (
    "dual", "forward", "skip_left", "dual_split_2NxN", "skip_top", "dual_split_Nx2N", "skip_median",
    "forward_quarter", "dual_split_2NxnU", "skip_top_right", "dual_split_nRx2N", "split_2NxnD", "dual_split_nLx2N",
    "dual_split_2NxnD",
)
DUAL_WORKLOAD_WEIGHTS = {"dual": 6.0, "skip_left": 2.0, "skip_median": 1.5, "forward": 1.0, "forward_quarter": 0.5,
                         "skip_top": 1.0, "skip_top_right": 0.5, "dual_split_2NxN": 0.5, "dual_split_Nx2N": 0.5,
                         "dual_split_2NxnU": 0.3, "dual_split_2NxnD": 0.3, "dual_split_nLx2N": 0.3,
                         "dual_split_nRx2N": 0.3, "split_2NxnD": 0.3}

# software's usual set for forward-only pictures: backward, bi and direct off
DUAL_ENABLE = 0x1D9


def dual_workload_case():
    builder = CaseBuilder("dual_workload", SEED + 20, throughput=True, revision=model.DUAL_REVISION)
    rng = builder.rng
    count = 48
    builder.picture(textured_scene(rng, 16 * count, 96, lam=24, distance_register=0x020101, enable=DUAL_ENABLE,
                                   motion=(14, -5)), forward_only=True)
    builder.stripe(0, 32)
    order = list(DUAL_WORKLOAD_ORDER)
    rng.shuffle(order)
    names = list(DUAL_WORKLOAD_WEIGHTS)
    weights = np.array(list(DUAL_WORKLOAD_WEIGHTS.values()))
    order += list(rng.choice(names, size=count - len(order), p=weights / weights.sum()))
    for index in range(count):
        builder.scene.motion = (14 + int(8 * np.sin(index / 7)), -5 + int(4 * np.cos(index / 5)))
        builder.add(str(order[index]))
    return builder


# (settings, forward-only records)
DUAL_PICTURE_SETTINGS = (
    (dict(lam=16, distance_register=0x020101, enable=DUAL_ENABLE), True),
    (dict(lam=24, distance_register=0x050102, enable=0x1FF), True),
    (dict(lam=12, distance_register=0x030201, enable=0x1FF), False),
    (dict(lam=20, distance_register=0x040101, enable=0x0FF), True),
    (dict(lam=8, distance_register=0x000203, enable=0x1DD), True),
)


def dual_pictures_case():
    """Pictures that turn the dual mode on and off: on at ratios 2, 5/2 and 1/3, on in a picture that is not
    forward-only, and off in a forward-only picture."""
    builder = CaseBuilder("dual_pictures", SEED + 21, revision=model.DUAL_REVISION)
    rng = builder.rng
    names = list(SCENARIOS) + list(DUAL_SCENARIOS) + ["dual"] * 6
    for settings, forward_only in DUAL_PICTURE_SETTINGS:
        builder.picture(textured_scene(rng, 192, 128, motion=random_motion(rng, 16), **settings),
                        forward_only=forward_only)
        for row in (32, 64):
            builder.stripe(32, row)
            builder.add(stripe_trap, previous=builder.previous)
            for scenario in rng.choice(names, size=5):
                builder.add(str(scenario))
    return builder


def second_component_at(target, numerator, denominator):
    """The component of least magnitude whose second-vector component is exactly target.

    Halves round up, so a negative target's component need not be the negation of the positive one's.
    """
    sign = 1 if target >= 0 else -1
    for magnitude in range(0x8000):
        component = sign * magnitude
        if model.scale_vector((component, 0), numerator, denominator)[0] == target:
            return component
    raise ValueError(f"no component scales to {target} at {numerator}/{denominator}")


# second-vector components at the usable window's edges: inside, then one quarter-pel beyond
WINDOW_EDGES_X = (179, 180, -180, -181)
WINDOW_EDGES_Y = (83, 84, -84, -85)


def dual_edges_case():
    builder = CaseBuilder("dual_edges", SEED + 22, revision=model.DUAL_REVISION)
    rng = builder.rng

    # second vectors on and one step past each window edge, at d_fwd2 / d_fwd = 5 / 4
    builder.picture(textured_scene(rng, 320, 128, lam=16, distance_register=0x050104, enable=0x1FF,
                                   motion=(4, 2)), forward_only=True)
    builder.stripe(96, 40)
    builder.add("dual")
    for target in WINDOW_EDGES_X:
        builder.add(dual_edge, point=(second_component_at(target, 5, 4), int(rng.integers(-6, 7))))
    for target in WINDOW_EDGES_Y:
        builder.add(dual_edge, point=(int(rng.integers(-6, 7)), second_component_at(target, 5, 4)))

    # d_fwd2 much larger than d_fwd: the second vector clips, and only points near zero stay inside
    builder.picture(textured_scene(rng, 288, 96, lam=16, distance_register=0xFF0101, enable=0x1FF,
                                   motion=(0, 0)), forward_only=True)
    builder.stripe(64, 32)
    for point in ((150, 3), (-150, -3), (129, 40), (-129, -40), (179, 83), (-180, -84), (1, 0)):
        builder.add(dual_clip, point=point)
    builder.add(dual_edge, point=(0, 0))
    builder.add("skip_left")

    # zero distances read as 1, so the second vector equals the first
    builder.picture(textured_scene(rng, 224, 96, lam=16, distance_register=0x000000, enable=0x1FF,
                                   motion=(-10, 6)), forward_only=True)
    builder.stripe(64, 32)
    builder.add("dual")
    builder.add("dual")
    builder.add("skip_left")

    # a dual left neighbor after each kind of split, and its median
    builder.picture(textured_scene(rng, 288, 96, lam=16, distance_register=0x030102, enable=DUAL_ENABLE,
                                   motion=(-6, 4)), forward_only=True)
    builder.stripe(64, 32)
    for partition in model.PARTITION_NAMES[1:]:
        builder.add(f"dual_split_{partition}")
        builder.add("skip_left")
    builder.add("dual")
    builder.add("skip_median")

    # each CU follows its own record bit, so forward-only and other records can alternate
    builder.picture(textured_scene(rng, 224, 96, lam=16, distance_register=0x020101, enable=0x1FF,
                                   motion=(8, -4)), forward_only=True)
    builder.stripe(64, 32)
    for forward_only in (True, False, True, False, True):
        builder.forward_only = forward_only
        builder.add("dual")

    # symmetric steps off: every dual step is invalid
    builder.picture(textured_scene(rng, 192, 96, lam=16, distance_register=0x020101, enable=0x1F1,
                                   motion=(6, 2)), forward_only=True)
    builder.stripe(64, 32)
    builder.add("dual")
    builder.add("dual")

    # second components of -180.5 and -84.5, which round up onto the negative edges and stay inside
    for distance_register, axis, target in ((0x130102, 0, -180), (0x0D0102, 1, -84)):
        builder.picture(textured_scene(rng, 192, 96, lam=16, distance_register=distance_register, enable=0x1FF,
                                       motion=(0, 0)), forward_only=True)
        builder.stripe(64, 32)
        point = [int(rng.integers(-6, 7)), int(rng.integers(-6, 7))]
        point[axis] = second_component_at(target, distance_register >> 16, distance_register & 0xFF)
        builder.add(dual_edge, point=tuple(point))
    return builder


def lanes_variant(build, lanes):
    builder = build()
    builder.name = f"{builder.name}_lanes{lanes}"
    builder.relane(lanes)
    return builder


CASE_BUILDERS = {
    "smoke": smoke_case,
    "workload": workload_case,
    "pictures": pictures_case,
    "edges": edges_case,
    "release": release_case,
    "lanes6": lambda: lanes_case(6),
    "lanes7": lambda: lanes_case(7),
    "dual_workload": dual_workload_case,
    "dual_pictures": dual_pictures_case,
    "dual_edges": dual_edges_case,
    "workload_lanes6": lambda: lanes_variant(workload_case, 6),
    "workload_lanes7": lambda: lanes_variant(workload_case, 7),
    "pictures_lanes6": lambda: lanes_variant(pictures_case, 6),
    "pictures_lanes7": lambda: lanes_variant(pictures_case, 7),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=list(CASE_BUILDERS))
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--list", action="store_true", help="print every CU's scenario and decision")
    arguments = parser.parse_args()

    total_modes = Counter()
    total_partitions = Counter()
    dual = False
    for name in arguments.cases:
        builder = CASE_BUILDERS[name]()
        dual = dual or builder.revision != model.BASE_REVISION
        folder = arguments.out / name
        builder.write(folder)
        problems = model.check_case(folder)
        if problems:
            print(f"{name}: files disagree with the model: {problems[:3]}")
            return 1
        total_modes.update(builder.modes)
        total_partitions.update(builder.partitions)
        modes = " ".join(f"{mode}={builder.modes[mode]}" for mode in model.MODE_NAMES if builder.modes[mode])
        partitions = " ".join(f"{partition}={count}" for partition, count in sorted(builder.partitions.items()))
        print(f"{name}: {builder.count} CUs, {len(builder.wfill)} fill beats")
        print(f"  modes (per PU): {modes}")
        print(f"  partitions: {partitions}")
        if arguments.list:
            print("\n".join(builder.listing))
    missing = [mode for mode in model.MODE_NAMES if (dual or mode != "dual") and not total_modes[mode]]
    missing += [partition for partition in model.PARTITION_NAMES if not total_partitions[partition]]
    if missing:
        print(f"never chosen: {' '.join(missing)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
