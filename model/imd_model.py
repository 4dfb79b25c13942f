"""Bit-exact reference model of the Mataura-IMD inter mode decision."""

import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# sizes
CU_SIZE = 16
WINDOW_ROWS = 64
WINDOW_COLUMNS = 128
STRIP_COLUMNS = 16
STRIPS = WINDOW_COLUMNS // STRIP_COLUMNS
CU_WINDOW_ROW = 24
CU_WINDOW_COLUMN = 64
USABLE_FIRST_COLUMN = 16
FOOTPRINT = 23
FOOTPRINT_ROW = 21
FOOTPRINT_COLUMN = 61
RECORD_BEATS = 8
SOURCE_BEATS = 32
WHOLE_FILL_BEATS = 2 * STRIPS * WINDOW_ROWS
STRIP_FILL_BEATS = 2 * WINDOW_ROWS
DECISION_BEATS = 2
COST_SATURATION = 65535
LANES_SUPPORTED = (6, 7, 8)

FILTER_TAPS = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (-1, 4, -10, 57, 19, -7, 3, -1),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (-1, 3, -7, 19, 57, -10, 4, -1),
)

HADAMARD = np.array(
    [[1, 1, 1, 1],
     [1, -1, 1, -1],
     [1, 1, -1, -1],
     [1, -1, -1, 1]], dtype=np.int64)

# modes
FORWARD = 0
BACKWARD = 1
BI = 2
SYMMETRIC = 3
SKIP = 4
DIRECT = 5
DUAL = 6
NONE = 7
MODE_NAMES = ("forward", "backward", "bi", "symmetric", "skip", "direct", "dual", "none")

# partitions, their parts and their own rate bits
PARTITION_NAMES = ("2Nx2N", "2NxN", "Nx2N", "2NxnU", "2NxnD", "nLx2N", "nRx2N")
PARTITION_PARTS = ((0,), (1, 2), (3, 4), (5, 6), (7, 8), (9, 10), (11, 12))
PARTITION_BITS = (1, 3, 3, 5, 5, 5, 5)
VERTICAL_SPLITS = (2, 5, 6)

# blocks of each part as (rows of blocks, columns of blocks)
PART_BLOCKS = (
    ((0, 4), (0, 4)),
    ((0, 2), (0, 4)), ((2, 4), (0, 4)),
    ((0, 4), (0, 2)), ((0, 4), (2, 4)),
    ((0, 1), (0, 4)), ((1, 4), (0, 4)),
    ((0, 3), (0, 4)), ((3, 4), (0, 4)),
    ((0, 4), (0, 1)), ((0, 4), (1, 4)),
    ((0, 4), (0, 3)), ((0, 4), (3, 4)),
)
PARTS = len(PART_BLOCKS)

SYMMETRIC_OFFSETS = ((0, 0), (2, 0), (-2, 0), (0, 2), (0, -2), (1, 0), (-1, 0), (0, 1))

INDEPENDENT_NAMES = ("FWD", "BWD", "BI", "SKIP_L", "SKIP_T", "SKIP_TR", "DIRECT", "SKIP_MED")

# enable bits
ENABLE_FORWARD = 0
ENABLE_BACKWARD = 1
ENABLE_BI = 2
ENABLE_SYMMETRIC = 3
ENABLE_SKIP = 4
ENABLE_DIRECT = 5
ENABLE_SPLIT = 6
ENABLE_ASYMMETRIC = 7
ENABLE_DUAL = 8

# revisions, as the ID register's top byte
BASE_REVISION = 1
DUAL_REVISION = 2
REVISIONS = (BASE_REVISION, DUAL_REVISION)
ID_NAME = 0x494D44


def id_register(revision):
    if revision not in REVISIONS:
        raise ValueError(f"revision must be one of {REVISIONS}, not {revision}")
    return revision << 24 | ID_NAME


# 16-bit vector arithmetic

def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def clip16(value):
    return max(-0x8000, min(0x7FFF, value))


def pack_vector(vector):
    return (vector[0] & 0xFFFF) | ((vector[1] & 0xFFFF) << 16)


def unpack_vector(word):
    return (wrap16(word & 0xFFFF), wrap16((word >> 16) & 0xFFFF))


def add_vectors(first, second):
    return (wrap16(first[0] + second[0]), wrap16(first[1] + second[1]))


# window footprint

def footprint_corner(vector):
    """Window row and column of the top-left pixel of a vector's 23x23 footprint."""
    return FOOTPRINT_ROW + (vector[1] >> 2), FOOTPRINT_COLUMN + (vector[0] >> 2)


def inside(vector):
    row, column = footprint_corner(vector)
    return (USABLE_FIRST_COLUMN <= column and column + FOOTPRINT <= WINDOW_COLUMNS
            and 0 <= row and row + FOOTPRINT <= WINDOW_ROWS)


# interpolation

def filter_block(footprint, phase_x, phase_y):
    """Predicts a 16x16 block from a 23x23 footprint at the given quarter-pel phases.

    The two passes are summed exactly and rounded once, so the order of the passes does not matter.
    """
    samples = np.asarray(footprint, dtype=np.int64)
    if samples.shape != (FOOTPRINT, FOOTPRINT):
        raise ValueError(f"footprint must be {FOOTPRINT}x{FOOTPRINT}, not {samples.shape}")
    vertical_taps = FILTER_TAPS[phase_y]
    horizontal_taps = FILTER_TAPS[phase_x]
    vertical = sum(vertical_taps[i] * samples[i:i + CU_SIZE, :] for i in range(8))
    accumulator = sum(horizontal_taps[j] * vertical[:, j:j + CU_SIZE] for j in range(8))
    return np.clip((accumulator + 2048) >> 12, 0, 255)


def interpolate(window, vector):
    if not inside(vector):
        raise ValueError(f"vector {vector} leaves the usable window")
    row, column = footprint_corner(vector)
    footprint = np.asarray(window)[row:row + FOOTPRINT, column:column + FOOTPRINT]
    return filter_block(footprint, vector[0] & 3, vector[1] & 3)


def bi_average(first, second):
    return (np.asarray(first, dtype=np.int64) + np.asarray(second, dtype=np.int64) + 1) >> 1


# distortion

def satd4(residual):
    block = np.asarray(residual, dtype=np.int64)
    transformed = HADAMARD @ block @ HADAMARD
    return int((np.abs(transformed).sum() + 1) >> 1)


def block_satd(source, prediction):
    """Returns the 4x4 array of satd4 values of a CU, indexed [by][bx]."""
    residual = np.asarray(source, dtype=np.int64) - np.asarray(prediction, dtype=np.int64)
    blocks = residual.reshape(4, 4, 4, 4).transpose(0, 2, 1, 3)
    transformed = HADAMARD @ blocks @ HADAMARD
    return (np.abs(transformed).sum(axis=(2, 3)) + 1) >> 1


def part_satd(blocks):
    sums = []
    for (row_first, row_last), (column_first, column_last) in PART_BLOCKS:
        sums.append(int(blocks[row_first:row_last, column_first:column_last].sum()))
    return sums


# rate

def se(difference):
    k = 2 * difference - 1 if difference > 0 else -2 * difference
    return 2 * ((k + 1).bit_length() - 1) + 1


def vector_bits(vector, predictor):
    return se(vector[0] - predictor[0]) + se(vector[1] - predictor[1])


def rate(lam, bits):
    return (lam * bits + 8) >> 4


# distance scaling

def distance(value):
    return value if value else 1


def recip(value):
    if not 1 <= value <= 255:
        raise ValueError(f"reciprocal table covers distances 1 to 255, not {value}")
    return 16384 // value


def scale(value, numerator, denominator):
    # the shift floors the signed product, so halves round towards plus infinity
    return (value * numerator * recip(denominator) + 8192) >> 14


def scale_direct(value, numerator, denominator):
    magnitude = (recip(denominator) * (1 + abs(value) * numerator) - 1) >> 14
    return magnitude if value >= 0 else -magnitude


def scale_vector(vector, numerator, denominator):
    return (clip16(scale(vector[0], numerator, denominator)),
            clip16(scale(vector[1], numerator, denominator)))


def mirror_vector(vector, numerator, denominator):
    return (clip16(-scale(vector[0], numerator, denominator)),
            clip16(-scale(vector[1], numerator, denominator)))


def direct_vectors(colocated, colocated_distance, parameters):
    """Forward and backward vectors of DIRECT from the co-located vector and the record's distance field."""
    denominator = distance(colocated_distance)
    forward = tuple(clip16(scale_direct(component, parameters.distance_forward, denominator))
                    for component in colocated)
    backward = tuple(clip16(-scale_direct(component, parameters.distance_backward, denominator))
                     for component in colocated)
    return forward, backward


def median3(first, second, third):
    return sorted((first, second, third))[1]


# stream formats

def pack_pixels(pixels):
    word = 0
    for index, pixel in enumerate(pixels):
        word |= (int(pixel) & 0xFF) << (8 * index)
    return word


def unpack_pixels(word, count):
    return [(word >> (8 * index)) & 0xFF for index in range(count)]


def pack_source(source):
    source = np.asarray(source)
    words = []
    for beat in range(SOURCE_BEATS):
        row, half = divmod(beat, 2)
        words.append(pack_pixels(source[row, 8 * half:8 * half + 8]))
    return words


def unpack_source(words):
    if len(words) != SOURCE_BEATS:
        raise ValueError(f"a source has {SOURCE_BEATS} beats, not {len(words)}")
    source = np.zeros((CU_SIZE, CU_SIZE), dtype=np.int64)
    for beat, word in enumerate(words):
        row, half = divmod(beat, 2)
        source[row, 8 * half:8 * half + 8] = unpack_pixels(word, 8)
    return source


def pack_fill(windows, whole):
    """Fill beats that bring a pair of logical windows (forward, backward) in, as a whole set or as the new strip."""
    words = []
    for window in windows:
        window = np.asarray(window)
        if whole:
            for strip in range(STRIPS):
                for row in range(WINDOW_ROWS):
                    words.append(pack_pixels(window[row, STRIP_COLUMNS * strip:STRIP_COLUMNS * (strip + 1)]))
        else:
            for row in range(WINDOW_ROWS):
                words.append(pack_pixels(window[row, WINDOW_COLUMNS - STRIP_COLUMNS:]))
    return words


def apply_fill(windows, words, whole):
    """Writes one fill set into the logical windows of the previous CU and returns those of the new CU."""
    expected = WHOLE_FILL_BEATS if whole else STRIP_FILL_BEATS
    if len(words) != expected:
        raise ValueError(f"fill set has {len(words)} beats, {expected} expected")
    beats = iter(words)
    updated = []
    for direction in range(2):
        if whole:
            window = np.zeros((WINDOW_ROWS, WINDOW_COLUMNS), dtype=np.int64)
            for strip in range(STRIPS):
                for row in range(WINDOW_ROWS):
                    columns = slice(STRIP_COLUMNS * strip, STRIP_COLUMNS * (strip + 1))
                    window[row, columns] = unpack_pixels(next(beats), STRIP_COLUMNS)
        else:
            if windows is None:
                raise ValueError("a strip fill needs a window from an earlier stripe start")
            window = np.empty_like(windows[direction])
            window[:, :WINDOW_COLUMNS - STRIP_COLUMNS] = windows[direction][:, STRIP_COLUMNS:]
            for row in range(WINDOW_ROWS):
                window[row, WINDOW_COLUMNS - STRIP_COLUMNS:] = unpack_pixels(next(beats), STRIP_COLUMNS)
        updated.append(window)
    return tuple(updated)


# parameter set and vector record

@dataclass(frozen=True)
class Parameters:
    lam: int = 16
    distance_forward: int = 1
    distance_backward: int = 1
    distance_forward2: int = 1
    enable: int = 0xFF

    @classmethod
    def from_registers(cls, lambda_register, distance_register, enable_register):
        return cls(
            lam=lambda_register & 0xFFFF,
            distance_forward=distance(distance_register & 0xFF),
            distance_backward=distance((distance_register >> 8) & 0xFF),
            distance_forward2=distance((distance_register >> 16) & 0xFF),
            enable=enable_register & 0x1FF,
        )

    def enabled(self, bit):
        return bool((self.enable >> bit) & 1)


@dataclass
class Record:
    picture_start: bool = False
    stripe_start: bool = False
    top_has_forward: bool = False
    top_has_backward: bool = False
    top_right_has_forward: bool = False
    top_right_has_backward: bool = False
    colocated_present: bool = False
    forward_only: bool = False
    colocated_distance: int = 1
    me_forward: tuple = (0, 0)
    me_backward: tuple = (0, 0)
    predictor_forward: tuple = (0, 0)
    predictor_backward: tuple = (0, 0)
    top_forward: tuple = (0, 0)
    top_backward: tuple = (0, 0)
    top_right_forward: tuple = (0, 0)
    top_right_backward: tuple = (0, 0)
    colocated: tuple = (0, 0)

    def to_beats(self):
        flags = (int(self.picture_start) | int(self.stripe_start) << 1
                 | int(self.top_has_forward) << 2 | int(self.top_has_backward) << 3
                 | int(self.top_right_has_forward) << 4 | int(self.top_right_has_backward) << 5
                 | int(self.colocated_present) << 6 | int(self.forward_only) << 7
                 | (self.colocated_distance & 0xFF) << 8)

        def pair(first, second):
            return pack_vector(first) | pack_vector(second) << 32

        return [
            flags,
            pair(self.me_forward, self.me_backward),
            pair(self.predictor_forward, self.predictor_backward),
            pair(self.top_forward, self.top_backward),
            pair(self.top_right_forward, self.top_right_backward),
            pack_vector(self.colocated),
            0,
            0,
        ]

    @classmethod
    def from_beats(cls, words):
        if len(words) != RECORD_BEATS:
            raise ValueError(f"a record has {RECORD_BEATS} beats, not {len(words)}")
        flags = words[0]

        def low(word):
            return unpack_vector(word & 0xFFFFFFFF)

        def high(word):
            return unpack_vector((word >> 32) & 0xFFFFFFFF)

        return cls(
            picture_start=bool(flags & 1),
            stripe_start=bool(flags >> 1 & 1),
            top_has_forward=bool(flags >> 2 & 1),
            top_has_backward=bool(flags >> 3 & 1),
            top_right_has_forward=bool(flags >> 4 & 1),
            top_right_has_backward=bool(flags >> 5 & 1),
            colocated_present=bool(flags >> 6 & 1),
            forward_only=bool(flags >> 7 & 1),
            colocated_distance=(flags >> 8) & 0xFF,
            me_forward=low(words[1]),
            me_backward=high(words[1]),
            predictor_forward=low(words[2]),
            predictor_backward=high(words[2]),
            top_forward=low(words[3]),
            top_backward=high(words[3]),
            top_right_forward=low(words[4]),
            top_right_backward=high(words[4]),
            colocated=low(words[5]),
        )


def whole_fill_needed(record_word0, after_reset=False):
    return after_reset or bool(record_word0 & 3)


# candidates

@dataclass(frozen=True)
class Neighbor:
    use_forward: bool
    use_backward: bool
    forward: tuple = (0, 0)
    backward: tuple = (0, 0)


@dataclass(frozen=True)
class Candidate:
    name: str
    mode: int
    use_forward: bool
    use_backward: bool
    forward: tuple
    backward: tuple
    bits: int
    enabled: bool

    @property
    def valid(self):
        if not self.enabled or not (self.use_forward or self.use_backward):
            return False
        if self.use_forward and not inside(self.forward):
            return False
        if self.use_backward and not inside(self.backward):
            return False
        return True


def make_candidate(name, mode, forward, backward, bits, enabled):
    """Builds a candidate; a direction given as None is not used, and its vector reads as zero."""
    return Candidate(
        name=name,
        mode=mode,
        use_forward=forward is not None,
        use_backward=backward is not None,
        forward=forward if forward is not None else (0, 0),
        backward=backward if backward is not None else (0, 0),
        bits=bits,
        enabled=enabled,
    )


def skip_candidate(name, neighbor, enabled):
    if neighbor is None:
        return make_candidate(name, SKIP, None, None, 1, False)
    return make_candidate(
        name, SKIP,
        neighbor.forward if neighbor.use_forward else None,
        neighbor.backward if neighbor.use_backward else None,
        1, enabled)


def independent_candidates(record, parameters, left, stripe_start):
    """The eight independent candidates of a CU in list order; left is None when there is no left neighbor."""
    top = Neighbor(record.top_has_forward, record.top_has_backward, record.top_forward, record.top_backward)
    top_right = Neighbor(record.top_right_has_forward, record.top_right_has_backward,
                         record.top_right_forward, record.top_right_backward)
    forward_bits = vector_bits(record.me_forward, record.predictor_forward)
    backward_bits = vector_bits(record.me_backward, record.predictor_backward)
    skip_enabled = parameters.enabled(ENABLE_SKIP)
    left_available = left is not None and not stripe_start

    direct_forward, direct_backward = direct_vectors(record.colocated, record.colocated_distance, parameters)

    # median of left, top and top-right per direction
    median = {}
    if left_available:
        for direction in ("forward", "backward"):
            use = "use_" + direction
            if getattr(left, use) and getattr(top, use) and getattr(top_right, use):
                vectors = [getattr(neighbor, direction) for neighbor in (left, top, top_right)]
                median[direction] = (median3(*(vector[0] for vector in vectors)),
                                     median3(*(vector[1] for vector in vectors)))

    return [
        make_candidate("FWD", FORWARD, record.me_forward, None, 2 + forward_bits,
                       parameters.enabled(ENABLE_FORWARD)),
        make_candidate("BWD", BACKWARD, None, record.me_backward, 2 + backward_bits,
                       parameters.enabled(ENABLE_BACKWARD)),
        make_candidate("BI", BI, record.me_forward, record.me_backward, 2 + forward_bits + backward_bits,
                       parameters.enabled(ENABLE_BI)),
        skip_candidate("SKIP_L", left if left_available else None, skip_enabled),
        skip_candidate("SKIP_T", top, skip_enabled),
        skip_candidate("SKIP_TR", top_right, skip_enabled),
        make_candidate("DIRECT", DIRECT, direct_forward, direct_backward, 1,
                       parameters.enabled(ENABLE_DIRECT) and record.colocated_present),
        make_candidate("SKIP_MED", SKIP, median.get("forward"), median.get("backward"), 1,
                       skip_enabled and left_available),
    ]


def symmetric_candidate(center, step, record, parameters):
    point = add_vectors(center, SYMMETRIC_OFFSETS[step])
    backward = mirror_vector(point, parameters.distance_backward, parameters.distance_forward)
    bits = 2 + vector_bits(point, record.predictor_forward)
    return make_candidate(f"SYM{step}", SYMMETRIC, point, backward, bits,
                          parameters.enabled(ENABLE_SYMMETRIC))


def dual_candidate(center, step, record, parameters):
    # the second vector keeps its sign, and only the first is coded
    point = add_vectors(center, SYMMETRIC_OFFSETS[step])
    second = scale_vector(point, parameters.distance_forward2, parameters.distance_forward)
    bits = 2 + vector_bits(point, record.predictor_forward)
    return make_candidate(f"DUAL{step}", DUAL, point, second, bits,
                          parameters.enabled(ENABLE_SYMMETRIC))


def dual_cu(record, parameters, revision):
    return revision >= DUAL_REVISION and parameters.enabled(ENABLE_DUAL) and record.forward_only


def candidate_costs(candidate, source, windows, parameters):
    """The 13 part costs of a valid candidate, or None for an invalid one."""
    if not candidate.valid:
        return None
    predictions = []
    if candidate.use_forward:
        predictions.append(interpolate(windows[0], candidate.forward))
    if candidate.use_backward:
        predictions.append(interpolate(windows[1], candidate.backward))
    prediction = predictions[0] if len(predictions) == 1 else bi_average(*predictions)
    candidate_rate = rate(parameters.lam, candidate.bits)
    return [value + candidate_rate for value in part_satd(block_satd(source, prediction))]


# decision

@dataclass
class Decision:
    partition: int = 0
    units: list = field(default_factory=list)
    picture_start: bool = False

    @property
    def none(self):
        return not self.units

    def beats(self):
        picture = int(self.picture_start) << 5
        empty_second = picture | 1 << 3 | 1 << 4
        if self.none:
            return [picture | NONE << 6 | COST_SATURATION << 80, empty_second]
        words = []
        for index, (candidate, cost) in enumerate(self.units):
            words.append(
                self.partition | index << 3 | picture | candidate.mode << 6
                | int(candidate.use_forward) << 9 | int(candidate.use_backward) << 10
                | pack_vector(candidate.forward) << 16 | pack_vector(candidate.backward) << 48
                | min(cost, COST_SATURATION) << 80)
        if len(words) == 1:
            words.append(empty_second)
        return words

    def left_neighbor(self):
        if self.none:
            return Neighbor(False, False)
        candidate = self.units[1 if self.partition in VERTICAL_SPLITS else 0][0]
        return Neighbor(candidate.use_forward, candidate.use_backward, candidate.forward, candidate.backward)


def update_best(best, costs, candidate):
    # strictly lower cost replaces, so ties keep the earlier slot
    for part in range(PARTS):
        if best[part] is None or costs[part] < best[part][0]:
            best[part] = (costs[part], candidate)


def partition_totals(best, parameters):
    """Totals of the enabled partitions from the best cost of every part; best[p] is (cost, candidate)."""
    allowed = [0]
    if parameters.enabled(ENABLE_SPLIT):
        allowed += [1, 2]
    if parameters.enabled(ENABLE_ASYMMETRIC):
        allowed += [3, 4, 5, 6]
    totals = {}
    for partition in allowed:
        parts = PARTITION_PARTS[partition]
        totals[partition] = (sum(best[part][0] for part in parts)
                             + rate(parameters.lam, PARTITION_BITS[partition]))
    return totals


def choose_partition(best, parameters, picture_start):
    if best[0] is None:
        return Decision(picture_start=picture_start)
    totals = partition_totals(best, parameters)
    winner = min(totals, key=lambda partition: (totals[partition], partition))
    units = [(best[part][1], best[part][0]) for part in PARTITION_PARTS[winner]]
    return Decision(partition=winner, units=units, picture_start=picture_start)


@dataclass
class CuResult:
    decision: Decision
    slots: list

    def beats(self):
        return self.decision.beats()


def evaluate_cu(record, source, windows, parameters, left, stripe_start, picture_start, lanes=8,
                revision=BASE_REVISION):
    """Runs the slots of one CU in order and returns its decision with a per-slot trace."""
    if lanes not in LANES_SUPPORTED:
        raise ValueError(f"LANES must be one of {LANES_SUPPORTED}, not {lanes}")
    independent = independent_candidates(record, parameters, left, stripe_start)[:lanes]
    refinement = dual_candidate if dual_cu(record, parameters, revision) else symmetric_candidate
    best = [None] * PARTS
    center = record.me_forward
    symmetric_best = None
    slots = []

    for slot in range(2 * lanes):
        if slot % 2 == 0:
            candidate = independent[slot // 2]
        else:
            candidate = refinement(center, slot // 2, record, parameters)
        costs = candidate_costs(candidate, source, windows, parameters)
        slots.append((candidate, costs))
        if costs is None:
            continue

        update_best(best, costs, candidate)
        if slot % 2 and (symmetric_best is None or costs[0] < symmetric_best):
            symmetric_best = costs[0]
            center = candidate.forward

    return CuResult(decision=choose_partition(best, parameters, picture_start), slots=slots)


class Engine:
    """Follows the engine through a sequence of CUs from the words that it takes on its ports."""

    def __init__(self, lanes=8, revision=BASE_REVISION):
        if lanes not in LANES_SUPPORTED:
            raise ValueError(f"LANES must be one of {LANES_SUPPORTED}, not {lanes}")
        self.lanes = lanes
        self.id_register = id_register(revision)
        self.revision = revision
        self.reset()

    def reset(self):
        self.current = None
        self.pending = None
        self.windows = None
        self.left = None
        self.after_reset = True

    def commit(self, lambda_register, distance_register, enable_register):
        self.pending = Parameters.from_registers(lambda_register, distance_register, enable_register)

    def fill_beats(self, record_word0):
        return WHOLE_FILL_BEATS if whole_fill_needed(record_word0, self.after_reset) else STRIP_FILL_BEATS

    def run_cu(self, record_words, source_words, fill_words):
        record = Record.from_beats(list(record_words))
        picture_start = record.picture_start or self.after_reset
        stripe_start = record.stripe_start or picture_start

        self.windows = apply_fill(self.windows, list(fill_words), stripe_start)

        # parameter set
        if picture_start:
            if self.pending is None:
                raise RuntimeError("picture start without a committed parameter set")
            self.current = self.pending
            self.pending = None
        if self.current is None:
            raise RuntimeError("CU without a parameter set")

        source = unpack_source(list(source_words))
        left = None if stripe_start else self.left
        result = evaluate_cu(record, source, self.windows, self.current, left, stripe_start,
                             picture_start, self.lanes, self.revision)
        self.left = result.decision.left_neighbor()
        self.after_reset = False
        return result


# case files

CASE_WIDTHS = {"meta": 32, "pics": 32, "mvin": 64, "src": 64, "wfill": 128, "dec": 96, "cu": 32}


def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip()]


def write_hex(path, words, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as stream:
        for word in words:
            if not 0 <= word < 1 << bits:
                raise ValueError(f"{word:#x} does not fit in {bits} bits")
            stream.write(f"{word:0{digits}x}\n")


def load_case(folder):
    folder = Path(folder)
    return {name: read_hex(folder / f"{name}.hex") for name in CASE_WIDTHS}


def case_revision(meta):
    """The revision that a case's decisions are for; 0 in meta[8] means that both revisions give them."""
    return meta[8] or BASE_REVISION


def run_case(case, start_cu=0, revision=None):
    """Expected decision beats of a case from CU start_cu on; a start after 0 replays after a core reset."""
    meta = case["meta"]
    count, pictures, lanes = meta[0], meta[1], meta[6]
    if revision is None:
        revision = case_revision(meta)
    commits = {}
    for picture in range(pictures):
        first, lambda_register, distance_register, enable_register = case["pics"][4 * picture:4 * picture + 4]
        commits[first] = (lambda_register, distance_register, enable_register)
    engine = Engine(lanes, revision)
    fill_index = case["cu"][start_cu] & 0xFFFF
    beats = []
    results = []

    for index in range(start_cu, count):
        if index in commits:
            engine.commit(*commits[index])
        record_words = case["mvin"][RECORD_BEATS * index:RECORD_BEATS * (index + 1)]
        fill_count = engine.fill_beats(record_words[0])
        fill_words = case["wfill"][fill_index:fill_index + fill_count]
        fill_index += fill_count
        source_words = case["src"][SOURCE_BEATS * index:SOURCE_BEATS * (index + 1)]
        result = engine.run_cu(record_words, source_words, fill_words)
        results.append(result)
        beats.extend(result.beats())
    return beats, results


def check_case(folder, revision=None):
    """Recomputes a case folder's decisions from its stimulus and returns a list of mismatch messages."""
    case = load_case(folder)
    meta = case["meta"]
    problems = []
    counts = {"mvin": 8 * meta[0], "src": 32 * meta[0], "wfill": meta[4], "dec": 2 * meta[0],
              "pics": 4 * meta[1], "cu": meta[0], "meta": 16}
    for name, expected in counts.items():
        if len(case[name]) != expected:
            problems.append(f"{name}.hex has {len(case[name])} words, {expected} expected")
    if meta[2] != 8 * meta[0] or meta[3] != 32 * meta[0] or meta[5] != 2 * meta[0]:
        problems.append("meta.hex counts disagree with the CU count")
    if meta[8] and meta[8] not in REVISIONS:
        problems.append(f"meta.hex names revision {meta[8]}, which does not exist")
    if problems:
        return problems
    beats, _ = run_case(case, revision=revision)
    for index, (got, expected) in enumerate(zip(beats, case["dec"])):
        if got != expected:
            problems.append(f"decision beat {index}: model {got:024x}, file {expected:024x}")
    return problems


def main(arguments):
    failed = 0
    for folder in arguments:
        problems = check_case(folder)
        print(f"{folder}: {'ok' if not problems else f'{len(problems)} problems'}")
        for problem in problems[:10]:
            print("  " + problem)
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
