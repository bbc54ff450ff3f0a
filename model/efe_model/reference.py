from . import code, decoder, noise


def noise_pair(a, b, tables=noise.TABLES):
    ln, sq, sn = tables.ln, tables.sq, tables.sn
    u0 = (a << 16) | ((b >> 17) << 1) | 1
    u1 = b & 0xFFFF

    lz = 0
    while not (u0 >> (47 - lz)) & 1:
        lz += 1
    n = (u0 << lz) & ((1 << 48) - 1)
    x = (n >> 24) & ((1 << 23) - 1)
    i, d = x >> 17, x & 0x1FFFF
    lnm = ln[i] + (((ln[i + 1] - ln[i]) * d) >> 17)
    e = 2 * ((lz + 1) * ln[64] - lnm)

    z = 0
    while not (e >> (31 - z)) & 1:
        z += 1
    s = z >> 1
    w = (e << (2 * s)) & 0xFFFFFFFF
    j, t = w >> 26, (w >> 10) & 0xFFFF
    f = (sq[j] + (((sq[j + 1] - sq[j]) * t) >> 16)) >> (4 + s)

    def sine(v):
        k, o = v >> 9, v & 0x1FF
        return sn[k] + (((sn[k + 1] - sn[k]) * o) >> 9)

    q = u1 >> 14
    phi = ((u1 & 0x3FFF) << 1) | 1
    sv, cv = sine(phi), sine((1 << 15) - phi)
    cos_a, sin_a = {0: (cv, sv), 1: (-sv, cv), 2: (-cv, -sv), 3: (sv, -cv)}[q]
    x0 = (f * abs(cos_a)) >> 16
    x1 = (f * abs(sin_a)) >> 16
    return (-x0 if cos_a < 0 else x0), (-x1 if sin_a < 0 else x1)


def noise_llrs(seeds, offset, gain, count, tables=noise.TABLES):
    state_a = noise.load_seed(seeds[0:3])
    state_b = noise.load_seed(seeds[3:6])
    result = []
    while len(result) < count:
        state_a = noise.step(state_a)
        state_b = noise.step(state_b)
        for x in noise_pair(noise.output(state_a), noise.output(state_b), tables):
            y = offset * (1 << 16) + gain * x
            result.append(max(-31, min(31, (y + (1 << 23)) >> 24)))
    return result[:count]


def _sat(v):
    return max(-127, min(127, v))


def _norm(m):
    return m - (m >> 2)


def decode(llr, iter_limit, shifts=code.SHIFTS):
    """one frame, one column and one lane at a time"""
    z, columns = code.Z, code.COLUMNS
    limit = decoder.effective_limit(iter_limit)
    natural = [0] * columns

    # frame slot words, lane order of the layer last written
    words = [[int(llr[64 * c + r]) for r in range(z)] for c in range(columns)]
    order = natural
    units = [None] * 4
    edge_signs = [None] * 4
    channel_errors = None

    def message(layer, c, r, b):
        min1, min2, idx, sgn = units[layer][r]
        magnitude = _norm(min2 if idx == c else min1)
        return -magnitude if sgn ^ b else magnitude

    p = 0
    while True:
        layer = p % 4
        target = shifts[layer]
        cnu = [[31, 31, 0, 0] for _ in range(z)]
        signs = [[0] * z for _ in range(columns)]
        hard = [0] * code.BITS
        written = []
        for c in range(columns):
            q = words[c]
            if p == 0:
                posterior = list(q)
            else:
                previous = (p - 1) % 4
                posterior = [_sat(q[r] + message(previous, c, r, 1 if q[r] < 0 else 0))
                             for r in range(z)]
            for r in range(z):
                hard[64 * c + (r + order[c]) % z] = 1 if posterior[r] < 0 else 0
            rotated = [posterior[(r + target[c] - order[c]) % z] for r in range(z)]
            q_new = []
            for r in range(z):
                value = rotated[r]
                if p >= 4:
                    value = _sat(value - message(layer, c, r, edge_signs[layer][c][r]))
                q_new.append(value)
                m = min(abs(value), 31)
                b = 1 if value < 0 else 0
                unit = cnu[r]
                if m < unit[0]:
                    unit[1], unit[0], unit[2] = unit[0], m, c
                elif m < unit[1]:
                    unit[1] = m
                unit[3] ^= b
                signs[c][r] = b
            written.append(q_new)

        errors = sum(hard)
        if p == 0:
            channel_errors = errors
        weight = 0
        for check_layer in range(4):
            for r in range(z):
                parity = 0
                for c in range(columns):
                    parity ^= hard[64 * c + (r + shifts[check_layer][c]) % z]
                weight += parity
        if weight == 0 or p == 4 * limit:
            return decoder.pack_report(errors, channel_errors, weight, p, weight == 0)

        units[layer] = [tuple(u) for u in cnu]
        edge_signs[layer] = signs
        words = written
        order = target
        p += 1
