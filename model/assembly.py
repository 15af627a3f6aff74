"""Bit-accurate model of the covariance assembly blend, with message helpers."""

LAGS = 24
KERNEL_WORDS = 128
DELAY_BASE = 0
DOPPLER_BASE = 48
TABLE_WORDS = 12


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def beats_for(count):
    return (count + 1) // 2


# Elements and words

def split_word(word):
    """Return the two (I, Q) elements of a 64-bit word, element 2j first."""
    elements = []
    for half in range(2):
        bits = (word >> (32 * half)) & 0xFFFFFFFF
        elements.append((signed(bits, 16), signed(bits >> 16, 16)))
    return elements


def element_bits(element):
    i, q = element
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def pack_word(low, high=(0, 0)):
    return element_bits(low) | (element_bits(high) << 32)


def pack_elements(elements):
    """Pack a list of (I, Q) elements two to a word, padding with zero."""
    words = []
    for index in range(0, len(elements), 2):
        high = elements[index + 1] if index + 1 < len(elements) else (0, 0)
        words.append(pack_word(elements[index], high))
    return words


def unpack_words(words, count):
    elements = []
    for word in words:
        elements.extend(split_word(word))
    return elements[:count]


def pack_lag_table(lag_table):
    """The lag_table port value: element k in bits 32k+31:32k."""
    value = 0
    for index, element in enumerate(lag_table):
        value |= element_bits(element) << (32 * index)
    return value


# Header and CONFIG_c fields

def header_fields(header):
    return {
        "kind": header & 0x3,
        "config": (header >> 2) & 0x7,
        "lag_exponent": signed(header >> 8, 8),
        "sigma2": (header >> 16) & 0xFFFF,
    }


def config_fields(cfg):
    return {
        "n": cfg & 0x1F,
        "m": (cfg >> 5) & 0x1F,
        "cap": (cfg >> 10) & 0xF,
        "threshold": (cfg >> 14) & 0x3F,
        "weight": min((cfg >> 20) & 0x1F, 16),
        "delay_table": (cfg >> 25) & 0x3,
        "doppler_table": (cfg >> 27) & 0x3,
        "warm": (cfg >> 29) & 0x1,
    }


def make_config(n=24, m=16, cap=6, threshold=0, weight=16, delay_table=0,
                doppler_table=0, warm=1):
    return ((n & 0x1F) | ((m & 0x1F) << 5) | ((cap & 0xF) << 10)
            | ((threshold & 0x3F) << 14) | ((weight & 0x1F) << 20)
            | ((delay_table & 0x3) << 25) | ((doppler_table & 0x3) << 27)
            | ((warm & 0x1) << 29))


def make_header(kind=0, config=0, lag_exponent=0, sigma2=0):
    return ((kind & 0x3) | ((config & 0x7) << 2) | ((lag_exponent & 0xFF) << 8)
            | ((sigma2 & 0xFFFF) << 16))


# Blend

def model_term(delay, doppler):
    """Complex product of two kernel terms, rounded and saturated per component.

    The sum of the two products is formed exactly (33 bits in the RTL), so the
    corner (-1 - 1j) * (-1 - 1j) saturates instead of wrapping.
    """
    real = delay[0] * doppler[0] - delay[1] * doppler[1]
    imag = delay[0] * doppler[1] + delay[1] * doppler[0]
    return (sat16((real + (1 << 14)) >> 15), sat16((imag + (1 << 14)) >> 15))


def blend_component(measured, model, weight):
    return sat16((weight * measured + (16 - weight) * model + 8) >> 4)


def assemble(header, lag_beats, kernel_words, cfg):
    """Lag table (24 (I, Q) tuples) and lag exponent that a solve message yields."""
    fields = header_fields(header)
    config = config_fields(cfg)
    n = config["n"]
    if fields["kind"] != 0:
        raise ValueError("header kind %d is not a solve message" % fields["kind"])
    if not 1 <= n <= LAGS:
        raise ValueError("N = %d is outside 1..24" % n)
    if len(lag_beats) != beats_for(n):
        raise ValueError("%d lag beats for N = %d" % (len(lag_beats), n))
    if len(kernel_words) != KERNEL_WORDS:
        raise ValueError("%d kernel words, expected 128" % len(kernel_words))

    measured = unpack_words(lag_beats, n)
    delay_base = DELAY_BASE + TABLE_WORDS * config["delay_table"]
    doppler_base = DOPPLER_BASE + TABLE_WORDS * config["doppler_table"]
    delay = unpack_words(kernel_words[delay_base:delay_base + TABLE_WORDS], LAGS)
    doppler = unpack_words(kernel_words[doppler_base:doppler_base + TABLE_WORDS], LAGS)
    weight = config["weight"]

    lag_table = []
    for lag in range(LAGS):
        if lag >= n:
            lag_table.append((0, 0))
            continue
        model = model_term(delay[lag], doppler[lag])
        lag_table.append((blend_component(measured[lag][0], model[0], weight),
                          blend_component(measured[lag][1], model[1], weight)))

    lag_table[0] = (sat16(lag_table[0][0] + fields["sigma2"]), 0)
    return lag_table, fields["lag_exponent"]


# Message builders, as (data, last) beats

def solve_message(config, lag_exponent, sigma2, lags, b_exponents, b_vectors):
    """Beats of a solve message: header, lags, then each b_k with its exponent."""
    beats = [make_header(0, config, lag_exponent, sigma2)]
    beats += pack_elements(lags)
    for exponent, vector in zip(b_exponents, b_vectors):
        beats.append(exponent & 0xFF)
        beats += pack_elements(vector)
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def kernel_message(kernel_words):
    beats = [make_header(1)] + list(kernel_words)
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def message_length(n, m):
    return 1 + beats_for(n) + m * (1 + beats_for(n))
