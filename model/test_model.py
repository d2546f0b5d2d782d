#!/usr/bin/env python3
# Reference model self-checks

import os
import sys

# Keep NumPy's BLAS pool to one thread. The model makes no BLAS calls.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import dfe_model as model


def check_farrow_dc_gain():
    level = 12000
    for ratio in (65536, 65537, 72089, 80000, 94444, 98304, 110000, 120000, 131071):
        outputs, _ = model.farrow_run([level] * 4000, ratio)
        settled = np.asarray(outputs[4:], dtype=np.float64)
        error = settled.mean() / level - 1
        print("    ratio %6d: %d outputs, mean gain error %.2e" % (ratio, len(outputs), error))
        if abs(len(outputs) - 4000 * 65536 / ratio) > 2:
            return "ratio %d gives %d outputs for 4000 inputs" % (ratio, len(outputs))
        if abs(error) > 1e-4:
            return "ratio %d has DC gain %.6f" % (ratio, 1 + error)
        if ratio == 65536 and not np.all(settled == level):
            return "ratio 65536 does not pass a constant unchanged"
    return None


def check_cic_unity():
    samples = np.random.default_rng(1).integers(-32768, 32768, 5000)
    outputs = model.cic(samples, 1)
    mismatches = np.flatnonzero(outputs != samples)
    print("    %d samples, %d mismatches" % (len(samples), len(mismatches)))
    if len(mismatches):
        return "sample %d: %d in, %d out" % (mismatches[0], samples[mismatches[0]], outputs[mismatches[0]])
    return None


def tone_gain(taps, frequency):
    index = np.arange(4000)
    amplitude = 16000
    tone = amplitude * np.exp(2j * np.pi * frequency * index)
    rails = [np.floor(tone.real + 0.5).astype(np.int64), np.floor(tone.imag + 0.5).astype(np.int64)]
    outputs = [model.halfband(rail, taps)[100:] for rail in rails]
    output = outputs[0] + 1j * outputs[1]
    reference = np.exp(2j * np.pi * frequency * (2 * np.arange(100, 100 + len(output)) + 1))
    return abs(np.mean(output * np.conj(reference))) / amplitude


def check_halfband_passband():
    for name, taps, edge, ripple in (("halfband 1", model.H1, 0.1, 0.1), ("halfband 2", model.H2, 0.15, 0.05)):
        worst = 0.0
        for frequency in np.linspace(-edge, edge, 21):
            error = 20 * np.log10(tone_gain(taps, frequency))
            worst = max(worst, abs(error))
        print("    %s: worst gain %.4f dB up to %.2f of the input rate" % (name, worst, edge))
        if worst > ripple:
            return "%s passband ripple %.4f dB exceeds %.2f dB" % (name, worst, ripple)
    return None


def check_arbitration():
    window = model.Window
    table = model.WindowTable(min_lead=2048, rf_lead=1024)
    requests = [
        (8192, window(0, 1, 20000, 2000, 2, 30000, 0x0A)),
        (8256, window(1, 1, 21000, 1000, 5, 40000, 0x0B)),
        (8320, window(1, 0, 22500, 500, 1, 22600, 0x0C)),
        (8384, window(0, 1, 30000, 1000, 4, 40000, 0x0D)),
        (8448, window(1, 1, 30500, 1000, 4, 40000, 0x0E)),
        (21400, window(1, 1, 23900, 300, 7, 33000, 0x0F)),
        (21500, window(0, 1, 21600, 100, 0, 40000, 0x10)),
    ]
    for now, request in requests:
        table.request(now, request)
    table.finish(1 << 40)

    found = []
    for item in table.log:
        if isinstance(item, model.Status):
            found.append(("status", item.time, item.code, item.path, item.tag, item.value))
        else:
            found.append(("rf", item.time, item.window.path, item.window.tag, item.window.start))
    expected = [
        ("status", 8256, model.STATUS_MOVED, 0, 0x0A, 22000),
        ("status", 8320, model.STATUS_REFUSED, 1, 0x0C, 22500),
        ("status", 8448, model.STATUS_MOVED, 1, 0x0E, 31000),
        ("rf", 19976, 1, 0x0B, 21000),
        ("rf", 20976, 0, 0x0A, 22000),
        ("status", 21400, model.STATUS_MOVED, 1, 0x0F, 24000),
        ("status", 21500, model.STATUS_LATE, 0, 0x10, 21600),
        ("rf", 22976, 1, 0x0F, 24000),
        ("rf", 28976, 0, 0x0D, 30000),
        ("rf", 29976, 1, 0x0E, 31000),
    ]
    found.sort(key=lambda item: item[1])
    print("    %d requests, %d status packets and RF requests" % (len(requests), len(found)))
    for index, item in enumerate(expected):
        if index >= len(found) or found[index] != item:
            return "item %d: expected %s, found %s" % (index, item, found[index] if index < len(found) else None)
    if len(found) != len(expected):
        return "%d items expected, %d found" % (len(expected), len(found))
    return None


def check_retune_split():
    sets = [[0] * 15 + [16384] for _ in range(32)]
    adc = [1000] * 1024
    settings = model.PathSettings(nco_freq=37 << 22)
    retune = model.Retune(14000, 37 << 22, 5)
    result = model.run_path(settings, adc, sets, 8, retunes=[retune], windows=[(14000, 14256)])
    packet = result.packets[7]
    print("    packet 7 starts at output %d with timestamp %d, erased %d to %d"
          % (packet.first, packet.stamp >> 16, packet.erase_first, packet.erase_last))
    if (packet.first, packet.stamp, packet.erase_first, packet.erase_last) != (438, 14031 << 16, 0, 7):
        return "packet 7 does not start at output 438 with samples 0 to 7 erased"
    if result.coef_sets[437] != 0 or result.coef_sets[438] != 5:
        return "coefficient set does not change at output 438"
    return None


def check_nco_fine_words():
    # Retune words with bits below 2^22 reach only the phase accumulator. The
    # mixer must match a sample by sample accumulation of the 32-bit phase,
    # whose top 10 bits address the sine table, across a change of word.
    rng = np.random.default_rng(3)
    samples = rng.integers(-2048, 2048, 3000)
    words = [37 << 22] * 1000 + [(122 << 22) | 0x08B96C] * 2000
    in_phase, quadrature = model.mix(samples, words)
    phase = 0
    for index, (sample, word) in enumerate(zip(samples.tolist(), words)):
        if index:
            phase = (phase + word) & model.MASK32
        address = phase >> 22
        sine = int(model.table_sine(address))
        cosine = int(model.table_sine((address + 256) & 1023))
        expected = (model.sat(model.rnd(sample * cosine, 11)), model.sat(model.rnd(-sample * sine, 11)))
        if (int(in_phase[index]), int(quadrature[index])) != expected:
            return "sample %d: mixer gives %s, the phase accumulation %s" % (index, (in_phase[index], quadrature[index]),
                                                                             expected)
    print("    3000 samples, word 0x%08x from sample 1000 on, match the accumulated phase" % words[-1])
    return None


def direct_halfband(rail, taps, index):
    total = sum(taps[i] * (rail[2 * index + 1 - i] if 2 * index + 1 - i >= 0 else 0) for i in range(len(taps)))
    return model.sat(model.rnd(total, 16))


def direct_cic(rail, factor, count):
    integrators = [0] * 5
    stages = [[0] * count for _ in range(6)]
    for position in range(count * factor):
        carry = int(rail[position])
        for stage in range(5):
            integrators[stage] = (integrators[stage] + carry) & model.MASK32
            carry = integrators[stage]
        if position % factor == factor - 1:
            stages[0][position // factor] = carry
    for stage in range(5):
        for index in range(count):
            previous = stages[stage][index - 1] if index else 0
            stages[stage + 1][index] = (stages[stage][index] - previous) & model.MASK32
    signed = [value - (1 << 32) if value >> 31 else value for value in stages[5]]
    return [model.sat(model.rnd(value, model.CIC_SHIFT[factor])) for value in signed]


def direct_fir(rail, decimation, row, index):
    def sample(position):
        return int(rail[position]) if position >= 0 else 0
    total = sum(row[i] * (sample(index * decimation + decimation - 1 - i)
                          + sample(index * decimation + decimation - 32 + i)) for i in range(16))
    return model.sat(model.rnd(total, 15))


def check_direct_formulas():
    rng = np.random.default_rng(2)
    rail = rng.integers(-32768, 32768, 800)
    halfband = model.halfband(rail, model.H2)
    if any(direct_halfband(rail, model.H2, index) != halfband[index] for index in range(len(halfband))):
        return "halfband differs from its formula"
    for factor in range(1, 9):
        if model.cic(rail, factor).tolist() != direct_cic(rail, factor, len(rail) // factor):
            return "CIC with R = %d differs from its formula" % factor
    row = rng.integers(-32768, 32768, 16).tolist()
    for decimation in (2, 4, 8):
        count = len(rail) // decimation
        vector = model.fir(rail, decimation, [row] * count)
        if any(direct_fir(rail, decimation, row, index) != vector[index] for index in range(count)):
            return "FIR with D = %d differs from its formula" % decimation
    print("    halfband 2, CIC R = 1 to 8 and FIR D = 2, 4, 8 on %d random samples" % len(rail))
    return None


CHECKS = [
    ("stages against their formulas", check_direct_formulas),
    ("farrow DC gain", check_farrow_dc_gain),
    ("CIC with R = 1", check_cic_unity),
    ("halfband passband", check_halfband_passband),
    ("window arbitration", check_arbitration),
    ("retune packet split", check_retune_split),
    ("NCO words below 2^22", check_nco_fine_words),
]


def main():
    failures = 0
    for name, check in CHECKS:
        print("check %s" % name)
        try:
            problem = check()
        except Exception as error:
            problem = "crashed: %r" % error
        if problem:
            failures += 1
            print("  FAIL: %s" % problem)
        else:
            print("  ok")
    print("%d of %d checks passed" % (len(CHECKS) - failures, len(CHECKS)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
