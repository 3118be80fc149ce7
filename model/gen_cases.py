#!/usr/bin/env python3
"""Builds the synthetic scene and writes the test cases under tests/cases."""

import os

# Pin the linear algebra to two threads before numpy loads, which also keeps the factorizations repeatable.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import argparse
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import asd_model as model
from asd_model import BANDS, BACKGROUND, BASIS, DUMP_BITS, RESULT_BITS

SCENE_SEED = 1187
TARGETS = BASIS - BACKGROUND
PIXEL_MAX = (1 << model.PIXEL_BITS) - 1
COEFFICIENT_MAX = (1 << (model.COEFFICIENT_BITS - 1)) - 1
COMMAND = "python3 model/gen_cases.py"


# Scene

@dataclass
class Scene:
    covariance: np.ndarray
    lower: np.ndarray
    whitening: np.ndarray
    background: np.ndarray
    targets: np.ndarray
    basis: np.ndarray
    folded: np.ndarray
    scale: float
    coefficients: np.ndarray
    words: list
    mean_sets: np.ndarray
    means: list
    target_gain: np.ndarray


def smooth_spectra(rng, count, widths, features=4):
    axis = np.linspace(0.0, 1.0, BANDS)
    spectra = np.zeros((BANDS, count))
    for k in range(count):
        for _ in range(features):
            centre = rng.uniform(-0.1, 1.1)
            width = rng.uniform(*widths)
            spectra[:, k] += rng.uniform(-1.0, 1.0) * np.exp(-0.5 * ((axis - centre) / width) ** 2)
    return spectra


def build_scene(seed=SCENE_SEED):
    rng = np.random.default_rng(seed)

    # background covariance and its whitening factor
    factors = smooth_spectra(rng, 10, (0.05, 0.3)) * 400.0
    noise = 80.0 + 120.0 * rng.random(BANDS)
    covariance = factors @ factors.T + np.diag(noise ** 2)
    lower = np.linalg.cholesky(covariance)
    whitening = np.tril(np.linalg.solve(lower, np.eye(BANDS)))

    # endmembers in counts per unit abundance
    background = np.abs(smooth_spectra(rng, BACKGROUND, (0.05, 0.3))) * 1500.0 + 200.0
    targets = (np.abs(smooth_spectra(rng, TARGETS, (0.01, 0.05))) * 1500.0
               + np.abs(smooth_spectra(rng, TARGETS, (0.05, 0.3))) * 500.0)

    # whitened basis, background first, folded with the whitening factor
    basis, _ = np.linalg.qr(whitening @ np.hstack([background, targets]))
    folded = whitening.T @ basis

    # one scale for both parts, so z and p come out in the same units
    scale = COEFFICIENT_MAX / max(np.abs(whitening).max(), np.abs(folded).max())
    coefficients = np.vstack([np.tril(np.rint(whitening * scale)), np.rint(folded.T * scale)]).astype(np.int64)
    assert np.abs(coefficients).max() <= COEFFICIENT_MAX
    stream = model.coefficient_stream(coefficients[:BANDS], coefficients[BANDS:])
    words = model.pack_words(stream)

    # set 0 is the scene's mean, set 1 a brighter calibration that crosses mid-scale
    axis = np.linspace(0.0, 1.0, BANDS)
    mean = 17500.0 + 8500.0 * np.sin(2.0 * np.pi * (0.8 * axis + 0.1)) + 800.0 * np.cos(9.0 * axis)
    mean_sets = np.rint(np.vstack([mean, 1.75 * mean])).astype(np.int64)
    assert mean_sets.min() > 0 and mean_sets.max() <= PIXEL_MAX
    assert (mean_sets[1] > 33000).any() and (mean_sets[1] < 32000).any()

    # target abundance giving one whitened unit outside the background subspace
    outside = np.eye(BANDS) - basis[:, :BACKGROUND] @ basis[:, :BACKGROUND].T
    target_gain = 1.0 / np.linalg.norm(outside @ whitening @ targets, axis=0)

    return Scene(covariance, lower, whitening, background, targets, basis, folded, scale, coefficients,
                 words, mean_sets, [int(value) for value in mean_sets.ravel()], target_gain)


def draw_pixel(scene, rng, mean_bank, target=None, strength=0.0):
    deviation = scene.background @ rng.normal(0.0, 1.0, BACKGROUND) + scene.lower @ rng.standard_normal(BANDS)
    if target is not None:
        deviation += scene.targets[:, target] * strength * scene.target_gain[target]
    pixel = np.rint(scene.mean_sets[mean_bank] + deviation).astype(np.int64)
    assert pixel.min() >= 0 and pixel.max() <= PIXEL_MAX
    return pixel


def draw_scene_pixels(scene, rng, count, mean_bank, target_count, strengths=(2.0, 16.0)):
    """Background pixels with a few targets mixed in. Strength is in whitened units outside the background."""
    chosen = set(rng.choice(count, size=target_count, replace=False).tolist())
    pixels = []
    for number in range(count):
        if number in chosen:
            pixels.append(draw_pixel(scene, rng, mean_bank, int(rng.integers(TARGETS)), rng.uniform(*strengths)))
        else:
            pixels.append(draw_pixel(scene, rng, mean_bank))
    return pixels


# Cases

@dataclass
class Case:
    name: str
    pixels: list
    lasts: list
    settings: model.Settings = None
    truncated: dict = None
    end: str = "idle"
    beats: list = None
    outcome: model.Outcome = None
    means: list = None
    roles: dict = None


def line_ends(lengths):
    lasts = []
    for length in lengths:
        lasts += [False] * (length - 1) + [True]
    return lasts


def make_beats(case):
    truncated = case.truncated or {}
    beats = []
    for number, (pixel, last) in enumerate(zip(case.pixels, case.lasts)):
        bands = truncated.get(number, BANDS)
        for band in range(bands):
            beats.append((int(pixel[band]), int(last and band == bands - 1)))
    return beats


def pixel_totals(scene, stream, pixel, mean_bank):
    results = [model.difference(int(pixel[band]), scene.means[BANDS * mean_bank + band]) for band in range(BANDS)]
    differences = [value for value, _ in results]
    return model.lane_accumulate(stream, differences), any(clipped for _, clipped in results)


def peak_total(scene, stream, pixel, mean_bank):
    return max(abs(total) for total in pixel_totals(scene, stream, pixel, mean_bank)[0])


def smallest_dump_shift(totals):
    highest = max(max(row_totals) for row_totals in totals)
    lowest = min(min(row_totals) for row_totals in totals)
    for shift in range(32):
        if all(model.fits_signed(model.round_half_up(total, shift), DUMP_BITS) for total in (highest, lowest)):
            return shift
    raise ValueError("no dump shift fits")


def steer_row(scene, bank, row, total):
    """A pixel whose total on one row is `total`, with the other row totals as small as the pixel range allows.

    Least squares over the other rows, with the row total as a constraint. A band that leaves its range is
    held at its limit and the rest solved again.
    """
    coefficients = scene.coefficients.astype(float)
    others = np.delete(coefficients, row, axis=0)
    target = coefficients[row]
    mean = scene.mean_sets[bank]
    low = np.maximum(-mean, -(1 << (model.PIXEL_BITS - 1)))
    high = np.minimum(PIXEL_MAX - mean, (1 << (model.PIXEL_BITS - 1)) - 1)
    differences = np.zeros(BANDS)
    free = np.ones(BANDS, dtype=bool)
    while free.any():
        size = int(free.sum())
        system = np.zeros((size + 1, size + 1))
        system[:size, :size] = others[:, free].T @ others[:, free]
        system[:size, size] = target[free]
        system[size, :size] = target[free]
        held_totals = others[:, ~free] @ differences[~free]
        right = np.append(-others[:, free].T @ held_totals, total - target[~free] @ differences[~free])
        differences[free] = np.linalg.lstsq(system, right, rcond=None)[0][:size]
        outside = (differences < low) | (differences > high)
        if not outside.any():
            break
        differences = np.clip(differences, low, high)
        free &= ~outside
    return np.rint(mean + differences).astype(np.int64)


def guarded_fits(total, dump_shift):
    """Whether the 22 bits from the guard bit up, read alone, give a dump in range."""
    guarded = model.to_signed(total << 1 >> dump_shift, DUMP_BITS + 2)
    return -(1 << DUMP_BITS) - 1 <= guarded <= (1 << DUMP_BITS) - 2


def wrapped_dump(total, dump_shift):
    """The dump that the 22 guarded bits alone would give."""
    return model.to_signed(model.round_half_up(total, dump_shift), DUMP_BITS)


def smallest_res_shift(totals, dump_shift):
    largest = 0
    for row_totals in totals:
        energies = model.norm_energies(row_totals, dump_shift)
        largest = max(largest, energies.e_z - energies.e_b)
    for shift in range(64):
        if model.round_half_up(largest, shift) < 1 << RESULT_BITS:
            return shift
    raise ValueError("no residual shift fits")


def tie_threshold(scene, stream, pixels, settings, low=1.15, high=1.4):
    """THR_NUM/THR_DEN equal to the field ratio of one pixel, so that pixel meets the threshold exactly."""
    for pixel in pixels:
        totals, _ = pixel_totals(scene, stream, pixel, settings.mean_bank)
        energies = model.norm_energies(totals, settings.dump_shift)
        _, _, field_b, field_bt, _ = model.residual_fields(energies, settings.res_shift)
        if field_bt and low <= field_b / field_bt <= high:
            multiple = ((1 << model.THRESHOLD_BITS) - 1) // field_b
            return field_b * multiple, field_bt * multiple
    raise ValueError("no pixel near the threshold")


def build_cases(scene, lanes=model.LANES):
    stream = model.unpack_stream(scene.words)
    cases = {}

    # pixels of the cases that run at the workload settings
    rng = np.random.default_rng(SCENE_SEED + 1)
    cases["workload"] = Case("workload", draw_scene_pixels(scene, rng, 48, 0, 12), line_ends([16, 16, 16]))
    rng = np.random.default_rng(SCENE_SEED + 2)
    cases["partial"] = Case("partial", draw_scene_pixels(scene, rng, 24, 1, 5), line_ends([13, 3, 8]))
    rng = np.random.default_rng(SCENE_SEED + 3)
    cases["framing"] = Case("framing", draw_scene_pixels(scene, rng, 16, 0, 3), line_ends([6, 10]),
                            truncated={5: 58})
    rng = np.random.default_rng(SCENE_SEED + 4)
    cases["short"] = Case("short", draw_scene_pixels(scene, rng, 11, 0, 3), line_ends([11]), end="disable")

    # shifts from every full pixel of those cases, threshold tied to one workload pixel
    banks = {"workload": 0, "partial": 1, "framing": 0, "short": 0}
    totals = []
    for name, bank in banks.items():
        for number, pixel in enumerate(cases[name].pixels):
            if number not in (cases[name].truncated or {}):
                totals.append(pixel_totals(scene, stream, pixel, bank)[0])
    dump_shift = smallest_dump_shift(totals)
    res_shift = smallest_res_shift(totals, dump_shift)
    trial = model.Settings(dump_shift, res_shift, 0, 0)
    thr_num, thr_den = tie_threshold(scene, stream, cases["workload"].pixels, trial)
    for name, bank in banks.items():
        cases[name].settings = model.Settings(dump_shift, res_shift, thr_num, thr_den, bank)

    cases["clip"] = build_clip_case(scene, stream)

    for case in cases.values():
        case.means = scene.means
        case.beats = make_beats(case)
        case.outcome = model.run_stream(case.beats, case.means, scene.words, case.settings, lanes, case.end)
    check_cases(cases, stream, lanes)
    return cases


def build_clip_case(scene, stream):
    """Clipping at each step, with every cause alone in at least one pixel."""
    rng = np.random.default_rng(SCENE_SEED + 5)
    bank = 1
    mean = scene.mean_sets[bank]
    roles = {}
    pixels = draw_scene_pixels(scene, rng, 16, bank, 0)
    pixels[2] = draw_pixel(scene, rng, bank, 0, 12.0)
    pixels[10] = draw_pixel(scene, rng, bank, 2, 9.0)
    wraps = {0: 1, 15: -1}

    # input clips on the bands whose coefficients are smallest, to keep the dumps in range
    column_peak = np.abs(scene.coefficients).max(axis=0)
    low_bands = [band for band in np.argsort(column_peak) if mean[band] < 32000]
    high_bands = [band for band in np.argsort(column_peak) if mean[band] > 33000]
    pixels[1][low_bands[0]] = PIXEL_MAX
    pixels[3][high_bands[0]] = 0
    pixels[9][low_bands[1]] = PIXEL_MAX
    pixels[9][high_bands[1]] = 0
    roles.update({1: "input", 3: "input", 9: "input"})

    # noisy pixel over every band, kept below the input pixels' peak dump
    pattern = rng.choice([-1, 1], size=BANDS)
    input_peak = max(peak_total(scene, stream, pixels[n], bank) for n in (1, 3, 9))
    amplitude = 15000.0
    while True:
        pixels[6] = np.clip(mean + np.rint(pattern * amplitude), 0, PIXEL_MAX)
        if peak_total(scene, stream, pixels[6], bank) <= input_peak:
            break
        amplitude *= 0.9
    roles[6] = "field"
    dump_shift = smallest_dump_shift([pixel_totals(scene, stream, pixel, bank)[0]
                                      for n, pixel in enumerate(pixels) if n not in (4, 5, *wraps)])

    # pixels along the coefficient row with the largest sum, scaled so their dumps just clip on either side
    row = int(np.argmax(np.abs(scene.coefficients).sum(axis=1)))
    signs = np.sign(scene.coefficients[row])
    goal = 1.25 * (1 << (DUMP_BITS - 1 + dump_shift))
    for number, sign in ((4, 1), (5, -1)):
        amplitude = 15000.0
        for _ in range(4):
            pixels[number] = np.clip(mean + np.rint(sign * signs * amplitude), 0, PIXEL_MAX)
            amplitude *= goal / peak_total(scene, stream, pixels[number], bank)
        roles[number] = "dump"

    # Pixels 0 and 15 each clip one whitening row at 1.6 times 2^(20 + DUMP_SHIFT), above and below. The
    # guarded bits then read as in range, and the clip shows only in total bit 20 + DUMP_SHIFT against the
    # sign. The rows are tried in order of their largest other total, to keep every other dump in range.
    for number, sign in wraps.items():
        goal = sign * 1.6 * (1 << (DUMP_BITS + dump_shift))
        candidates = []
        for row in range(BANDS):
            candidate = steer_row(scene, bank, row, goal)
            others = np.delete(scene.coefficients @ (candidate - mean), row)
            candidates.append((np.abs(others).max(), row, candidate))
        for _, row, candidate in sorted(candidates, key=lambda entry: entry[:2]):
            totals, input_clipped = pixel_totals(scene, stream, candidate, bank)
            clipped = [n for n, total in enumerate(totals)
                       if not model.fits_signed(model.round_half_up(total, dump_shift), DUMP_BITS)]
            if not input_clipped and clipped == [row] and guarded_fits(totals[row], dump_shift):
                pixels[number] = candidate
                roles[number] = "wrap"
                break
        else:
            raise ValueError(f"no whitening row clips alone for pixel {number}")

    # The shift is raised to an even value, because the other cases all run an odd one.
    res_shift = smallest_res_shift([pixel_totals(scene, stream, pixel, bank)[0]
                                    for n, pixel in enumerate(pixels) if n != 6], dump_shift)
    res_shift += res_shift % 2
    settings = model.Settings(dump_shift, res_shift, 0, 0, bank)

    # Pixel 5 is nudged until r_bt lies just below a rounding step, so that a clip value one short of
    # -2^19 still changes R_bt. At this RES_SHIFT the 2^20 it adds to r_bt is otherwise lost in rounding.
    band = int(np.argsort(column_peak)[0])
    step = 1 << res_shift
    for _ in range(400):
        totals, _ = pixel_totals(scene, stream, pixels[5], bank)
        energies = model.norm_energies(totals, dump_shift)
        if (energies.e_z - energies.e_bt + step // 2) % step > step - (1 << DUMP_BITS):
            break
        pixels[5][band] += 1
    else:
        raise ValueError("no rounding step within reach of pixel 5")

    # pixels inside the basis, whose residuals clamp at zero
    for number, target in ((8, None), (12, 1)):
        for _ in range(200):
            abundance = rng.normal(0.0, 1.0, BACKGROUND)
            deviation = scene.background @ abundance
            if target is not None:
                deviation = deviation + scene.targets[:, target] * 4.0 * scene.target_gain[target]
            candidate = np.rint(mean + deviation).astype(np.int64)
            totals, _ = pixel_totals(scene, stream, candidate, bank)
            energies = model.norm_energies(totals, settings.dump_shift)
            clamps = energies.e_z < energies.e_bt if target is not None else energies.e_z < energies.e_b
            if clamps:
                pixels[number] = candidate
                roles[number] = "clamp"
                break
        else:
            raise ValueError("no clamping pixel found")

    thr_num, thr_den = 60000, 48000
    case = Case("clip", pixels, line_ends([8, 8]),
                model.Settings(settings.dump_shift, settings.res_shift, thr_num, thr_den, bank))
    case.roles = roles
    return case


def check_cases(cases, stream, lanes):
    """Holds every case to the property it was built for."""
    for name in ("workload", "partial", "framing", "short"):
        for result in cases[name].outcome.results:
            assert result.filler or not result.saturated, f"{name}: a pixel saturates"

    flags = [result.flag for result in cases["workload"].outcome.results]
    assert any(flags) and not all(flags), "workload: both flag values must occur"
    assert any(result.field_b * cases["workload"].settings.thr_den == result.field_bt * cases["workload"].settings.thr_num
               for result in cases["workload"].outcome.results), "workload: no pixel on the threshold"

    clip = cases["clip"]
    results = clip.outcome.results
    for number, role in clip.roles.items():
        if number >= len(results):
            continue
        result = results[number]
        causes = {"input": result.input_clipped, "dump": result.energies.dump_clipped,
                  "field": result.field_clipped}
        if role == "clamp":
            assert result.r_bt == 0 and not result.saturated, f"clip: pixel {number} does not clamp"
        else:
            cause = "dump" if role == "wrap" else role
            assert causes[cause] and sum(causes.values()) == 1, f"clip: pixel {number} {causes}"
    for number, result in enumerate(results):
        if number not in clip.roles or clip.roles[number] == "clamp":
            assert not result.saturated, f"clip: pixel {number} saturates"

    # dumps clipped above and below, each by a pixel whose only cause is the dump
    low, high = model.signed_limits(DUMP_BITS)
    sides = set()
    for number, role in clip.roles.items():
        if role != "dump" or number >= len(results):
            continue
        result = results[number]
        totals = model.lane_accumulate(stream, result.differences)
        rounded = [model.round_half_up(total, clip.settings.dump_shift) for total in totals]
        if max(rounded) > high:
            sides.add("above")
        if min(rounded) < low:
            sides.add("below")
            dumps = [low + 1 if value < low else dump for value, dump in zip(rounded, result.energies.dumps)]
            fields = model.residual_fields(model.norm_energies(dumps, 0), clip.settings.res_shift)[2:4]
            assert fields != (result.field_b, result.field_bt), f"clip: pixel {number} hides its clip value"
    if lanes == model.LANES:
        assert sides == {"above", "below"}, f"clip: dumps clip only {sorted(sides)}"

    # clips seen only in the top guarded bit, above and below, each changing both fields
    shift = clip.settings.dump_shift
    sides = set()
    for number, role in clip.roles.items():
        if role != "wrap" or number >= len(results):
            continue
        result = results[number]
        totals = model.lane_accumulate(stream, result.differences)
        clipped = [total for total in totals if not model.fits_signed(model.round_half_up(total, shift), DUMP_BITS)]
        assert len(clipped) == 1, f"clip: pixel {number} clips {len(clipped)} rows"
        total = clipped[0]
        assert guarded_fits(total, shift) and model.fits_signed(total, DUMP_BITS + 2 + shift), \
            f"clip: pixel {number} clips outside the top guarded bit"
        dumps = [wrapped_dump(total, shift) if value == total else dump
                 for value, dump in zip(totals, result.energies.dumps)]
        fields = model.residual_fields(model.norm_energies(dumps, 0), clip.settings.res_shift)[2:4]
        assert fields[0] != result.field_b and fields[1] != result.field_bt, f"clip: pixel {number} hides its clip"
        sides.add("above" if total > 0 else "below")
    if lanes == model.LANES:
        assert sides == {"above", "below"}, f"clip: guarded bits hide clips only {sorted(sides)}"
    assert clip.settings.res_shift % 2 != cases["workload"].settings.res_shift % 2, "clip: RES_SHIFT parity"

    if lanes == model.LANES:
        assert len(cases["short"].outcome.results) == 9 and cases["short"].outcome.dropped == 3
        assert [result.filler for result in cases["framing"].outcome.results].count(True) == 1


# Files

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(folder, case, scene, lanes):
    # Only the generated files are replaced, so that the workload's trace and its script stay
    folder.mkdir(parents=True, exist_ok=True)
    command = COMMAND if lanes == model.LANES else f"{COMMAND} --lanes {lanes}"
    (folder / "README.txt").write_text(f"Generated by {command} from the project root. Do not edit.\n")
    write_lines(folder / "coef.hex", scene.words, 16)
    write_lines(folder / "mean.hex", case.means, 4)
    write_lines(folder / "config.hex", [case.settings.shift_register(), case.settings.threshold_register(),
                                        case.settings.mean_bank], 8)
    write_lines(folder / "pixels.hex", [last << 16 | data for data, last in case.beats], 5)
    write_lines(folder / "results.hex", [int(last) << 32 | word for word, last in case.outcome.words()], 9)
    write_lines(folder / "sizes.hex", [len(case.beats), len(case.outcome.results), case.outcome.dropped], 8)


def summary(case):
    results = [result for result in case.outcome.results if not result.filler]
    flags = sum(result.flag for result in results)
    saturated = sum(result.saturated for result in results)
    fillers = len(case.outcome.results) - len(results)
    return (f"{case.name:9s} pixels {len(case.pixels):3d}  beats {len(case.beats):5d}  results {len(case.outcome.results):3d}"
            f"  flags {flags:2d}  saturated {saturated:2d}  fillers {fillers}  dropped {case.outcome.dropped}"
            f"  waiting {case.outcome.waiting}  DUMP_SHIFT {case.settings.dump_shift}  RES_SHIFT {case.settings.res_shift}"
            f"  THR {case.settings.thr_num}/{case.settings.thr_den}  MEAN_BANK {case.settings.mean_bank}")


def main():
    parser = argparse.ArgumentParser(description="Writes the test cases from a synthetic scene.")
    parser.add_argument("--lanes", type=int, default=model.LANES)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    arguments = parser.parse_args()

    scene = build_scene()
    check = scene.whitening @ scene.covariance @ scene.whitening.T - np.eye(BANDS)
    print(f"scene: scale {scene.scale:.1f}, |W Sigma W^T - I| max {np.abs(check).max():.1e}")
    cases = build_cases(scene, arguments.lanes)
    for name, case in cases.items():
        write_case(pathlib.Path(arguments.out) / name, case, scene, arguments.lanes)
        print(summary(case))
    return 0


if __name__ == "__main__":
    sys.exit(main())
