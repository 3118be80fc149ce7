"""Bit-exact reference model of the adaptive subspace detector."""

import argparse
import functools
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

BANDS = 128
BACKGROUND = 8
BASIS = 12
ROWS = BANDS + BASIS
WHITENING_LENGTH = BANDS * (BANDS + 1) // 2
STREAM_LENGTH = WHITENING_LENGTH + BASIS * BANDS
FIELDS = 4
WORDS = 2560
MACRO_WORDS = 512
MACROS = WORDS // MACRO_WORDS
LANES = 8

PIXEL_BITS = 16
COEFFICIENT_BITS = 16
PRODUCT_BITS = 32
ACCUMULATOR_BITS = 40
DUMP_BITS = 20
ENERGY_BITS = 48
RESULT_BITS = 15
THRESHOLD_BITS = 16

FILLER_WORD = 0x00000001
FLAG_BIT = 31
SATURATION_BIT = 30


# Fixed-point helpers

def round_half_up(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed_limits(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def clip(value, low, high):
    """Returns the value clipped to [low, high] and whether it was clipped."""
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


def clip_signed(value, bits):
    return clip(value, *signed_limits(bits))


def clip_unsigned(value, bits):
    return clip(value, 0, (1 << bits) - 1)


def fits_signed(value, bits):
    low, high = signed_limits(bits)
    return low <= value <= high


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Input stage

def difference(pixel, mean):
    assert 0 <= pixel < 1 << PIXEL_BITS and 0 <= mean < 1 << PIXEL_BITS
    return clip_signed(pixel - mean, PIXEL_BITS)


# Coefficient stream and memory

def last_column(row):
    return row if row < BANDS else BANDS - 1


@functools.lru_cache(maxsize=None)
def stream_schedule():
    """(row, column) of every coefficient of a group, in stream order."""
    schedule = []
    for row in range(ROWS):
        for column in range(last_column(row) + 1):
            schedule.append((row, column))
    assert len(schedule) == STREAM_LENGTH
    return tuple(schedule)


def stream_index(row, column):
    if row < BANDS:
        assert column <= row
        return row * (row + 1) // 2 + column
    return WHITENING_LENGTH + (row - BANDS) * BANDS + column


def stream_location(index):
    """Macro, macro address and field of coefficient `index` of the stream."""
    word = index // FIELDS
    assert word // MACRO_WORDS < MACROS
    return word // MACRO_WORDS, word % MACRO_WORDS, index % FIELDS


def coefficient_stream(whitening, basis):
    """Orders an integer whitening factor (128 x 128, lower part used) and folded basis (12 x 128)."""
    stream = []
    for row, column in stream_schedule():
        if row < BANDS:
            value = int(whitening[row][column])
        else:
            value = int(basis[row - BANDS][column])
        assert fits_signed(value, COEFFICIENT_BITS), (row, column, value)
        stream.append(value)
    return stream


def pack_words(stream):
    assert len(stream) == STREAM_LENGTH
    words = [0] * WORDS
    for index, value in enumerate(stream):
        words[index // FIELDS] |= to_unsigned(value, COEFFICIENT_BITS) << (COEFFICIENT_BITS * (index % FIELDS))
    return words


def unpack_stream(words):
    assert len(words) == WORDS
    stream = []
    for index in range(STREAM_LENGTH):
        word = words[index // FIELDS]
        stream.append(to_signed(word >> (COEFFICIENT_BITS * (index % FIELDS)), COEFFICIENT_BITS))
    return stream


# Registers

@dataclass(frozen=True)
class Settings:
    dump_shift: int
    res_shift: int
    thr_num: int
    thr_den: int
    mean_bank: int = 0

    def __post_init__(self):
        assert 0 <= self.dump_shift < 32 and 0 <= self.res_shift < 64
        assert 0 <= self.thr_num < 1 << THRESHOLD_BITS and 0 <= self.thr_den < 1 << THRESHOLD_BITS
        assert self.mean_bank in (0, 1)

    def shift_register(self):
        return self.dump_shift | self.res_shift << 8

    def threshold_register(self):
        return self.thr_num | self.thr_den << 16

    @classmethod
    def from_registers(cls, shift, threshold, mean_bank):
        return cls(shift & 0x1F, (shift >> 8) & 0x3F, threshold & 0xFFFF, (threshold >> 16) & 0xFFFF, mean_bank & 1)


# Lane, norm slice and compare unit

def lane_accumulate(stream, differences):
    """Row totals of one lane for one group, dumped at the end of every row."""
    totals = []
    accumulator = 0
    for (row, column), coefficient in zip(stream_schedule(), stream):
        product = coefficient * differences[column]
        assert fits_signed(product, PRODUCT_BITS)
        accumulator += product
        assert fits_signed(accumulator, ACCUMULATOR_BITS)
        if column == last_column(row):
            totals.append(accumulator)
            accumulator = 0
    return totals


@dataclass
class Energies:
    dumps: list
    dump_clipped: bool
    e_z: int
    e_b: int
    e_bt: int


def norm_energies(totals, dump_shift):
    dumps = []
    clipped_any = False
    e_z = 0
    projection = 0
    e_b = None
    for row, total in enumerate(totals):
        dump, clipped = clip_signed(round_half_up(total, dump_shift), DUMP_BITS)
        clipped_any |= clipped
        dumps.append(dump)
        square = dump * dump
        if row < BANDS:
            e_z += square
        else:
            projection += square
        assert e_z < 1 << ENERGY_BITS and projection < 1 << ENERGY_BITS
        if row == BANDS + BACKGROUND - 1:
            e_b = projection
    return Energies(dumps, clipped_any, e_z, e_b, projection)


def residual_fields(energies, res_shift):
    """Clamped residuals and their rounded 15-bit fields."""
    r_b = max(energies.e_z - energies.e_b, 0)
    r_bt = max(energies.e_z - energies.e_bt, 0)
    field_b, clipped_b = clip_unsigned(round_half_up(r_b, res_shift), RESULT_BITS)
    field_bt, clipped_bt = clip_unsigned(round_half_up(r_bt, res_shift), RESULT_BITS)
    return r_b, r_bt, field_b, field_bt, clipped_b or clipped_bt


def compare(field_b, field_bt, thr_num, thr_den):
    return field_b * thr_den > field_bt * thr_num


def result_word(flag, saturated, field_b, field_bt):
    assert 0 <= field_b < 1 << RESULT_BITS and 0 <= field_bt < 1 << RESULT_BITS
    return int(flag) << FLAG_BIT | int(saturated) << SATURATION_BIT | field_b << RESULT_BITS | field_bt


@dataclass
class PixelResult:
    word: int
    last: bool
    filler: bool = False
    differences: list = field(default_factory=list)
    input_clipped: bool = False
    energies: Energies = None
    r_b: int = 0
    r_bt: int = 0
    field_b: int = 0
    field_bt: int = 0
    field_clipped: bool = False
    flag: bool = False

    @property
    def saturated(self):
        return bool(self.word >> SATURATION_BIT & 1) and not self.filler


def pixel_result(differences, input_clipped, stream, settings, last=False, totals=None):
    if totals is None:
        totals = lane_accumulate(stream, differences)
    energies = norm_energies(totals, settings.dump_shift)
    r_b, r_bt, field_b, field_bt, field_clipped = residual_fields(energies, settings.res_shift)
    flag = compare(field_b, field_bt, settings.thr_num, settings.thr_den)
    saturated = input_clipped or energies.dump_clipped or field_clipped
    word = result_word(flag, saturated, field_b, field_bt)
    return PixelResult(word, last, False, list(differences), input_clipped, energies,
                       r_b, r_bt, field_b, field_bt, field_clipped, flag)


def filler_result():
    return PixelResult(FILLER_WORD, True, True)


# Stream level

@dataclass
class Slot:
    differences: list
    input_clipped: bool
    last: bool
    filler: bool


@dataclass
class Outcome:
    results: list
    dropped: int = 0
    waiting: int = 0
    framing_errors: int = 0
    groups: int = 0

    def words(self):
        return [(result.word, result.last) for result in self.results]


def split_slots(beats, means, mean_bank):
    """Cuts the beats into pixel slots. A TLAST before band 127 ends the slot as a framing error."""
    slots = []
    differences = []
    clipped_any = False
    for data, last in beats:
        band = len(differences)
        value, clipped = difference(data, means[BANDS * mean_bank + band])
        differences.append(value)
        clipped_any |= clipped
        if band == BANDS - 1 or last:
            slots.append(Slot(differences, clipped_any, bool(last), band != BANDS - 1))
            differences = []
            clipped_any = False
    assert not differences, "stream ends inside a pixel"
    return slots


def run_stream(beats, means, words, settings, lanes=LANES, end="idle"):
    """Expected results of a stream that starts at a line boundary with the block enabled.

    With end="disable" ENABLE is cleared right after the last beat, which must carry TLAST.
    """
    assert end in ("idle", "disable")
    assert len(means) == 2 * BANDS
    stream = unpack_stream(words)
    slots = split_slots(beats, means, settings.mean_bank)
    outcome = Outcome([])
    outcome.framing_errors = sum(slot.filler for slot in slots)
    complete = len(slots) - len(slots) % lanes
    for slot in slots[:complete]:
        if slot.filler:
            outcome.results.append(filler_result())
        else:
            outcome.results.append(pixel_result(slot.differences, slot.input_clipped, stream, settings, slot.last))
    outcome.groups = complete // lanes
    waiting = len(slots) - complete
    if end == "disable":
        assert not beats or beats[-1][1], "a disabled stream stops at a line boundary"
        outcome.dropped = waiting
        if waiting:
            outcome.results.append(filler_result())
    else:
        outcome.waiting = waiting
    return outcome


def float_statistic(differences, whitening, basis):
    """Floating-point ASD statistic r_b / r_bt of whitened residual energies."""
    z = whitening @ np.asarray(differences, dtype=float)
    projections = basis.T @ z
    e_z = z @ z
    r_b = e_z - projections[:BACKGROUND] @ projections[:BACKGROUND]
    r_bt = e_z - projections @ projections
    return r_b / r_bt


# Case files

def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def load_case(folder):
    folder = pathlib.Path(folder)
    words = read_hex(folder / "coef.hex")
    means = read_hex(folder / "mean.hex")
    shift, threshold, mean_bank = read_hex(folder / "config.hex")
    beats = [(value & 0xFFFF, value >> 16 & 1) for value in read_hex(folder / "pixels.hex")]
    results = [(value & 0xFFFFFFFF, value >> 32 & 1) for value in read_hex(folder / "results.hex")]
    sizes = read_hex(folder / "sizes.hex")
    return words, means, Settings.from_registers(shift, threshold, mean_bank), beats, results, sizes


def check_case(folder, lanes=LANES):
    """Reruns the model on a case folder. Returns a list of mismatches."""
    words, means, settings, beats, expected, sizes = load_case(folder)
    end = "disable" if sizes[2] else "idle"
    outcome = run_stream(beats, means, words, settings, lanes, end)
    problems = []
    if len(words) != WORDS or len(means) != 2 * BANDS:
        problems.append("memory image size")
    if sizes[:2] != [len(beats), len(expected)]:
        problems.append(f"sizes.hex {sizes} against {len(beats)} beats, {len(expected)} results")
    if outcome.dropped != sizes[2]:
        problems.append(f"dropped {outcome.dropped} against {sizes[2]}")
    got = outcome.words()
    if got != [(word, bool(last)) for word, last in expected]:
        first = next((n for n, pair in enumerate(zip(got, expected)) if pair[0] != (pair[1][0], bool(pair[1][1]))),
                     min(len(got), len(expected)))
        problems.append(f"results differ from result {first} ({len(got)} against {len(expected)})")
    return problems


# Self-test

def float_check(lanes):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
    import gen_cases

    scene = gen_cases.build_scene()
    cases = gen_cases.build_cases(scene, lanes)
    workload = cases["workload"]
    outcome = run_stream(workload.beats, scene.means, scene.words, workload.settings, lanes)
    # lane totals against the integer coefficient matrix, which checks the stream order and packing
    mismatches = 0
    for pixel, result in zip(workload.pixels, outcome.results):
        totals = lane_accumulate(unpack_stream(scene.words), result.differences)
        mismatches += totals != (scene.coefficients @ np.array(result.differences, dtype=np.int64)).tolist()
    print(f"lane totals differing from the integer matrix product: {mismatches} of {len(workload.pixels)} pixels")

    threshold = workload.settings.thr_num / workload.settings.thr_den
    print(f"threshold THR_NUM/THR_DEN = {workload.settings.thr_num}/{workload.settings.thr_den} = {threshold:.5f}")
    print(" pixel  float ratio  fixed ratio  relative error  float flag  fixed flag")
    errors = []
    disagreements = 0
    for number, (pixel, result) in enumerate(zip(workload.pixels, outcome.results)):
        differences = pixel.astype(float) - scene.mean_sets[workload.settings.mean_bank]
        reference = float_statistic(differences, scene.whitening, scene.basis)
        fixed = result.field_b / result.field_bt
        error = fixed / reference - 1
        errors.append(abs(error))
        float_flag = reference > threshold
        disagreements += float_flag != result.flag
        print(f" {number:5d}  {reference:11.5f}  {fixed:11.5f}  {error:+14.2e}  {int(float_flag):10d}  {int(result.flag):10d}")
    errors = np.array(errors)
    print(f"relative error of R_b/R_bt against the float statistic: max {errors.max():.2e}, mean {errors.mean():.2e}")
    # A pixel whose fields meet the threshold exactly is not flagged, while its float ratio may lie either side.
    print(f"flag disagreements with the float test: {disagreements} of {len(errors)}")
    return errors.max(), mismatches


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model against the float statistic and the case files.")
    parser.add_argument("--cases", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--max-error", type=float, default=2e-2)
    arguments = parser.parse_args()

    worst, mismatches = float_check(arguments.lanes)
    failed = worst > arguments.max_error or mismatches > 0

    folders = sorted(path for path in pathlib.Path(arguments.cases).iterdir() if (path / "results.hex").exists())
    if not folders:
        print(f"no cases under {arguments.cases}")
        failed = True
    for folder in folders:
        problems = check_case(folder, arguments.lanes)
        print(f"case {folder.name}: {'ok' if not problems else '; '.join(problems)}")
        failed |= bool(problems)

    print("MODEL SELF-TEST " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
