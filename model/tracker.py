"""Bit-exact model of the slot tracker's estimate, loop filter and coefficient update."""

import math

GROUPS = 46
CORDIC_ITERATIONS = 16
SCALED_BITS = 12
VECTOR_BITS = 15
LAG_MINIMUM = 1 << 10
SUM_MINIMUM = 1 << 11
INTEGRATOR_BITS = 23
FRACTION_BITS = 7
GAIN_OFF = 15

# TRK_GAIN fields: slope proportional, slope integral, phase proportional, phase integral
GAIN_RESET_VALUE = 0x0000_F2F2

# arctan(2^-i) in units of 2^-18 turn, rounded half up
ATAN = [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 18) + 0.5)
        for i in range(CORDIC_ITERATIONS)]


def magnitude(value):
    """Ones' complement magnitude: value for value >= 0, -1 - value below."""
    return value if value >= 0 else -1 - value


def wrap(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def cordic_iterate(x, y, z, vectoring):
    for i in range(CORDIC_ITERATIONS):
        if vectoring:
            up = y < 0
        else:
            up = z >= 0
        if up:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    return x, y, z


def rotate(a, b, angle):
    """Rotate (a, b) * 64 by angle (2^-18 turn, any integer) without gain correction."""
    offset = (angle + (1 << 15)) & 0x3FFFF
    quadrant = offset >> 16
    residual = (offset & 0xFFFF) - (1 << 15)
    x, y = a << 6, b << 6
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x
    x, y, _ = cordic_iterate(x, y, residual, vectoring=False)
    return x, y


def angle_of(real, imag):
    """Angle of (real, imag) in 2^-18 turn, as a signed 18-bit value."""
    bits = (magnitude(real) | magnitude(imag)).bit_length()
    shift = max(0, bits - VECTOR_BITS)
    x, y = (real >> shift) << 2, (imag >> shift) << 2
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 17
    _, _, z = cordic_iterate(x, y, z, vectoring=True)
    return wrap(z, 18)


def gain_fields(gain_word):
    return [(gain_word >> (4 * n)) & 0xF for n in range(4)]


def scaled_term(error, shift):
    return 0 if shift == GAIN_OFF else error >> shift


def loop_filter(error, integrator, proportional_shift, integral_shift):
    """One proportional-integral step; error is already in units of 2^-7 coefficient LSB."""
    integrator = saturate(integrator + scaled_term(error, integral_shift), INTEGRATOR_BITS)
    correction = (scaled_term(error, proportional_shift) + integrator) >> FRACTION_BITS
    return correction, integrator


def estimate(groups):
    """Return (lag_angle, phase_angle) in 2^-18 turn, or None when the slot gives no estimate."""
    written = [i != 0 or q != 0 for i, q in groups]
    pairs = [written[g] and written[g + 1] for g in range(GROUPS - 1)]
    if not any(pairs):
        return None

    # first pass: common block shift
    ored = 0
    for i, q in groups:
        ored |= magnitude(i) | magnitude(q)
    shift = max(0, ored.bit_length() - (SCALED_BITS - 1))
    scaled = [(i >> shift, q >> shift) for i, q in groups]

    # second pass: lag sum of adjacent written groups
    lag_real = lag_imag = 0
    for g in range(GROUPS - 1):
        if pairs[g]:
            a0, b0 = scaled[g]
            a1, b1 = scaled[g + 1]
            lag_real += a1 * a0 + b1 * b0
            lag_imag += b1 * a0 - a1 * b0
    if magnitude(lag_real) | magnitude(lag_imag) < LAG_MINIMUM:
        return None
    lag = angle_of(lag_real, lag_imag)

    # third pass: written groups derotated by the slope
    sum_real = sum_imag = 0
    for g in range(GROUPS):
        if written[g]:
            x, y = rotate(scaled[g][0], scaled[g][1], -lag * g)
            sum_real += x
            sum_imag += y
    if magnitude(sum_real) | magnitude(sum_imag) < SUM_MINIMUM:
        return None
    return lag, angle_of(sum_real, sum_imag)


def update(groups, gain_word, loop_word, loop_valid, coef_word):
    """Process one slot event of one stream.

    groups      list of 46 (I, Q) signed group sums read from the closed bank,
                (0, 0) for a group that was not written
    gain_word   TRK_GAIN register value
    loop_word   46-bit loop state of the stream, {phase integrator, slope integrator}
    loop_valid  valid bit of the loop state; when clear the state is taken as zero
    coef_word   the stream's COEF word as read over the coefficient bus just before the write

    Returns (result, new_coef_word, new_loop_word). result is "updated" when the tracker
    writes new_coef_word to COEF and new_loop_word to the loop state (and sets its valid bit),
    or "skipped" when the slot gives no estimate (fewer than two adjacent written groups, or
    a lag sum or derotated sum below its minimum). Nothing is written on a skip, and the
    returned words are then coef_word and the loop state as the tracker sees it (zero when
    loop_valid is clear). The slot event's own group count is not needed here: the hardware
    skips at once when it is below two, which gives the same result.
    """
    state = loop_word if loop_valid else 0
    result = estimate(groups)
    if result is None:
        return "skipped", coef_word, state
    lag, phase = result
    slope_p, slope_i, phase_p, phase_i = gain_fields(gain_word)

    # errors: slope in 2^-24 turn per subcarrier, phase at subcarrier 0 in 2^-18 turn
    slope_error = (57 * lag) >> 6
    phase_error = wrap(phase - (lag >> 1) + (lag >> 7), 18)

    slope_integrator = wrap(state, INTEGRATOR_BITS)
    phase_integrator = wrap(state >> INTEGRATOR_BITS, INTEGRATOR_BITS)
    slope_correction, slope_integrator = loop_filter(
        slope_error << FRACTION_BITS, slope_integrator, slope_p, slope_i)
    phase_correction, phase_integrator = loop_filter(
        phase_error << (FRACTION_BITS - 2), phase_integrator, phase_p, phase_i)

    slope = wrap(coef_word >> 16, 16)
    new_slope = saturate(slope - slope_correction, 16)
    new_phase = ((coef_word & 0xFFFF) - phase_correction) & 0xFFFF
    new_coef = ((new_slope & 0xFFFF) << 16) | new_phase
    mask = (1 << INTEGRATOR_BITS) - 1
    new_loop = ((phase_integrator & mask) << INTEGRATOR_BITS) | (slope_integrator & mask)
    return "updated", new_coef, new_loop
