import numpy as np

from . import code

MAGNITUDE_CAP = 31
MAX_LIMIT = 12

_LANES = np.arange(code.Z)
_COLUMN = np.arange(code.COLUMNS)[None, :, None]
_CHECK_BITS = code.check_bits().reshape(code.CHECKS, code.COLUMNS)


def effective_limit(iter_limit):
    if iter_limit <= 0:
        return 1
    return min(iter_limit, MAX_LIMIT)


def pack_report(residual_errors, channel_errors, syndrome_weight, updates, converged):
    return (int(residual_errors)
            | int(channel_errors) << 11
            | int(syndrome_weight) << 22
            | int(updates) << 31
            | int(bool(converged)) << 37)


def unpack_report(word):
    return {
        "residual_errors": word & 0x7FF,
        "channel_errors": (word >> 11) & 0x7FF,
        "syndrome_weight": (word >> 22) & 0x1FF,
        "updates": (word >> 31) & 0x3F,
        "converged": (word >> 37) & 1,
    }


def sat(values):
    return np.clip(values, -127, 127)


def norm(magnitude):
    return magnitude - (magnitude >> 2)


class CheckNodes:
    """min1, min2, idx and sgn of the 64 units of one layer, per frame"""

    def __init__(self, q_new):
        m = np.minimum(np.abs(q_new), MAGNITUDE_CAP)
        negative = q_new < 0
        smallest = np.partition(m, 1, axis=1)
        self.min1 = smallest[:, 0, :]
        self.min2 = smallest[:, 1, :]
        # strict less-than keeps the first column holding the minimum
        self.idx = np.argmin(m, axis=1)
        self.sgn = np.bitwise_xor.reduce(negative, axis=1)
        self.signs = negative

    def message(self, signs):
        own = self.idx[:, None, :] == _COLUMN
        magnitude = np.where(own, norm(self.min2)[:, None, :], norm(self.min1)[:, None, :])
        negative = self.sgn[:, None, :] ^ signs
        return np.where(negative, -magnitude, magnitude).astype(np.int16)


def _rotate(words, source, target):
    index = code.rotation(source, target)
    return np.take_along_axis(words, np.broadcast_to(index, words.shape), axis=2)


def _natural(words, shifts):
    frames = words.shape[0]
    result = np.empty((frames, code.BITS), dtype=words.dtype)
    result[:, code.lane_bits(shifts).ravel()] = words.reshape(frames, -1)
    return result


def _syndrome(hard):
    return np.bitwise_xor.reduce(hard[:, _CHECK_BITS], axis=2)


def _passes(llr, iter_limit, rnew_after_shift=False):
    """state of every pass for a batch of frames, until all have stopped"""
    llr = np.asarray(llr, dtype=np.int16)
    if llr.ndim == 1:
        llr = llr[None, :]
    frames = llr.shape[0]
    last_pass = 4 * effective_limit(iter_limit)
    words = llr.reshape(frames, code.COLUMNS, code.Z)
    shifts_read = code.NATURAL
    results = [None] * code.LAYERS
    running = np.ones(frames, dtype=bool)

    for p in range(last_pass + 1):
        layer = p % code.LAYERS
        shifts = code.SHIFTS[layer]

        # posterior in the lane order of the pass before
        if p == 0:
            posterior = words
            rotated = _rotate(posterior, shifts_read, shifts)
        elif rnew_after_shift:
            # wrong lane order, kept to show that the decoding check catches it
            previous = results[(p - 1) % code.LAYERS]
            rotated = sat(_rotate(words, shifts_read, shifts) + previous.message(words < 0))
            posterior = _rotate(rotated, shifts, shifts_read)
        else:
            previous = results[(p - 1) % code.LAYERS]
            posterior = sat(words + previous.message(words < 0))
            rotated = _rotate(posterior, shifts_read, shifts)

        hard = (_natural(posterior, shifts_read) < 0).astype(np.uint8)
        syndrome = _syndrome(hard)
        bit_errors = hard.sum(axis=1)
        syndrome_weight = syndrome.sum(axis=1)
        stop = running & ((syndrome_weight == 0) | (p == last_pass))

        if p >= code.LAYERS:
            old = results[layer]
            q_new = sat(rotated - old.message(old.signs)).astype(np.int16)
        else:
            q_new = rotated.astype(np.int16)

        yield {
            "pass": p,
            "layer": layer,
            "posterior": _natural(posterior, shifts_read),
            "bit_errors": bit_errors,
            "syndrome": syndrome,
            "syndrome_weight": syndrome_weight,
            "stop": stop,
            "written": q_new,
        }

        running &= ~stop
        if not running.any():
            return
        results[layer] = CheckNodes(q_new)
        words = q_new
        shifts_read = shifts


def decode_batch(llr, iter_limit, rnew_after_shift=False):
    """report words of a batch of frames (frames x 1536 channel LLRs)"""
    llr = np.asarray(llr)
    if llr.ndim == 1:
        llr = llr[None, :]
    frames = llr.shape[0]
    channel = np.zeros(frames, dtype=np.int64)
    reports = [0] * frames
    for state in _passes(llr, iter_limit, rnew_after_shift):
        if state["pass"] == 0:
            channel = state["bit_errors"]
        for frame in np.nonzero(state["stop"])[0]:
            weight = int(state["syndrome_weight"][frame])
            reports[frame] = pack_report(state["bit_errors"][frame], channel[frame],
                                         weight, state["pass"], weight == 0)
    return reports


def decode(llr, iter_limit):
    """report word of one frame of 1,536 channel LLRs in natural order"""
    return decode_batch(np.asarray(llr)[None, :], iter_limit)[0]


def decode_passes(llr, iter_limit):
    """details of every pass of one frame

    posterior: the 1,536 posteriors of the pass in natural order
    syndrome: 256 parity bits, check r of layer L at 64 L + r
    written: the 24 x 64 words written by the pass, in its layer's lane order
    """
    details = []
    for state in _passes(np.asarray(llr)[None, :], iter_limit):
        details.append({
            "pass": state["pass"],
            "layer": state["layer"],
            "posterior": state["posterior"][0].astype(int),
            "bit_errors": int(state["bit_errors"][0]),
            "syndrome": state["syndrome"][0].astype(int),
            "syndrome_weight": int(state["syndrome_weight"][0]),
            "written": state["written"][0].astype(int),
            "stop": bool(state["stop"][0]),
        })
    return details
