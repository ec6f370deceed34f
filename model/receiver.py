import numpy as np

from longcode import complex_long_code, preamble_scrambling

DELAYS = 128
PHASES = 16
SIGNATURES = 16
OFFSETS = 16
ENERGY_MAX = 2**32 - 1
PATH_ENERGY_MAX = 2**15 - 1


def signature_chips(signature, length):
    """Sylvester Hadamard row repeated, (-1)^popcount(s & (i mod 16))."""
    index = np.arange(length) % 16
    parity = np.array([bin(signature & value).count("1") & 1 for value in range(16)])
    return 1 - 2 * parity[index]


def preamble_chips(code_number, signature, length):
    """C_pre,n,s(k) of TS 25.213, section 4.3.3, as complex values."""
    k = np.arange(length)
    rotation = np.exp(1j * (np.pi / 4 + np.pi * k / 2))
    return preamble_scrambling(code_number, length) * signature_chips(signature, length) * rotation


def dpcch_chips(code_number, symbols, bits):
    """DPCCH on Q, spread by C_256,0 and complex scrambled from chip 0."""
    length = 256 * symbols
    c1, v = complex_long_code(code_number, length)
    data = np.repeat(np.asarray(bits[:symbols]), 256)
    return 1j * data * c1 * (1 + 1j * v)


# PREAMBLE SEARCH

def rotate(sample_i, sample_q, chip):
    quadrant = chip % 4
    if quadrant == 0:
        return sample_i, sample_q
    if quadrant == 1:
        return sample_q, -sample_i
    if quadrant == 2:
        return -sample_i, -sample_q
    return -sample_q, sample_i


def accumulate(samples, code_number, coherent_chips):
    """Bank contents after the accumulation of one slot.

    samples holds the slot's samples from position 0, as int arrays of shape
    (positions, 2 antennas, 2) with I then Q. Returns acc[phase, antenna,
    delay, I/Q].
    """
    scrambling = preamble_scrambling(code_number, coherent_chips)
    acc = np.zeros((PHASES, 2, DELAYS, 2), dtype=np.int64)
    for chip in range(coherent_chips):
        window = samples[2 * chip:2 * chip + DELAYS]            # delay, antenna, I/Q
        rotated_i, rotated_q = rotate(window[:, :, 0], window[:, :, 1], chip)
        sign = scrambling[chip]
        phase = chip % PHASES
        acc[phase, :, :, 0] = np.clip(acc[phase, :, :, 0] + sign * rotated_i.T, -32768, 32767)
        acc[phase, :, :, 1] = np.clip(acc[phase, :, :, 1] + sign * rotated_q.T, -32768, 32767)
    return acc


def hadamard_matrix():
    matrix = np.empty((SIGNATURES, PHASES), dtype=np.int64)
    for signature in range(SIGNATURES):
        for phase in range(PHASES):
            matrix[signature, phase] = 1 - 2 * (bin(signature & phase).count("1") & 1)
    return matrix


def peak_search(acc, thresh):
    """Energies, mean and the slot's result from the bank contents."""
    transform = np.einsum("sp,padc->sadc", hadamard_matrix(), acc)   # 20-bit H
    shifted = transform >> 4
    energy_antenna = shifted[..., 0] ** 2 + shifted[..., 1] ** 2    # s, antenna, delay
    energy = np.minimum(energy_antenna[:, 0, :] + energy_antenna[:, 1, :], ENERGY_MAX)
    best_delay = np.argmax(energy, axis=1)                           # first maximum is the lower delay
    best_energy = energy[np.arange(SIGNATURES), best_delay]
    total = int(energy.sum())
    mean = total >> 11
    level = (mean * thresh) >> 4
    detected = [s for s in range(SIGNATURES) if int(best_energy[s]) > level]
    result = None
    if detected:
        signature = max(detected, key=lambda s: (int(best_energy[s]), -s))
        result = (signature, int(best_delay[signature]))
    return {
        "energy": energy,
        "best_delay": best_delay,
        "best_energy": best_energy,
        "total": total,
        "mean": mean,
        "level": level,
        "result": result,
    }


def detect(slot_samples, code_number, coherent_chips, thresh):
    acc = accumulate(slot_samples, code_number, coherent_chips)
    return peak_search(acc, thresh)


# DPCCH SEARCH

def dpcch_search(samples, start, code_number, symbols):
    """Energies of the 16 offsets of both antennas.

    samples is the stream as (positions, 2, 2). Chip i at offset o is the
    sample at start + 2i + o. Returns energy[antenna, offset].
    """
    chips = 256 * symbols
    c1, v = complex_long_code(code_number, chips)
    energy = np.zeros((2, OFFSETS), dtype=np.int64)
    for offset in range(OFFSETS):
        picked = samples[start + offset:start + offset + 2 * chips:2]   # chip, antenna, I/Q
        x_i = picked[:, :, 0]
        x_q = picked[:, :, 1]
        descrambled_i = c1[:, None] * (x_i + v[:, None] * x_q)
        descrambled_q = c1[:, None] * (x_q - v[:, None] * x_i)
        for symbol in range(symbols):
            span = slice(256 * symbol, 256 * symbol + 256)
            sum_i = descrambled_i[span].sum(axis=0)
            sum_q = descrambled_q[span].sum(axis=0)
            for antenna in range(2):
                value = int(energy[antenna, offset])
                value += (int(sum_i[antenna]) >> 4) ** 2 + (int(sum_q[antenna]) >> 4) ** 2
                energy[antenna, offset] = min(value, ENERGY_MAX)
    return energy


def pick_paths(energy, threshold):
    """Up to four paths per antenna, strongest first, lower offset on a tie."""
    paths = []
    for antenna in range(2):
        candidates = []
        for offset in range(OFFSETS):
            reported = min(int(energy[antenna, offset]) >> 12, PATH_ENERGY_MAX)
            if reported >= threshold:
                candidates.append((int(energy[antenna, offset]), offset, reported))
        candidates.sort(key=lambda item: (-item[0], item[1]))
        for _, offset, reported in candidates[:4]:
            paths.append((antenna, offset, reported))
    return paths


def path_order_is_robust(energy, threshold):
    """True when ordering by the reported 15-bit energy would give the same list."""
    for antenna in range(2):
        candidates = []
        for offset in range(OFFSETS):
            reported = min(int(energy[antenna, offset]) >> 12, PATH_ENERGY_MAX)
            if reported >= threshold:
                candidates.append((int(energy[antenna, offset]), offset, reported))
        by_full = sorted(candidates, key=lambda item: (-item[0], item[1]))[:5]
        by_reported = sorted(candidates, key=lambda item: (-item[2], item[1]))[:5]
        if [item[1] for item in by_full] != [item[1] for item in by_reported]:
            return False
        fields = [item[2] for item in by_full]
        if len(set(fields)) != len(fields):
            return False
    return True


def path_words(resource, preamble_delay, paths):
    """path_data words of one list."""
    words = []
    if not paths:
        return [(1 << 31) | (1 << 30) | (resource << 25)]
    for number, (antenna, offset, reported) in enumerate(paths):
        delay = (preamble_delay - 8 + offset) & 0x1FF
        last = 1 if number == len(paths) - 1 else 0
        words.append((last << 31) | (resource << 25) | (antenna << 24) | (delay << 15) | reported)
    return words
