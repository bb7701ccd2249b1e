#!/usr/bin/env python3
# =============================================================================
# srt_model.py -- bit-true model of the radix-4 SRT divider
# =============================================================================

"""Reference results and a bit-true model of one VDIV divider.

The recurrence, the carry-save residual, digit selection from a few leading
bits and the correction of a negative remainder follow the "SRT division"
encyclopedia article (sections "Saved-carry addition" and "Both together").

Every function takes the element width in bits (8, 16, 32 or 64) and the
operation code of the issue port (0 DIVU, 1 DIV, 2 REMU, 3 REM).  Operands
and results are SEW-bit unsigned patterns.
"""

import argparse
import random
import sys

# -----------------------------------------------------------------------------
# Operations and widths
# -----------------------------------------------------------------------------

OP_DIVU = 0
OP_DIV = 1
OP_REMU = 2
OP_REM = 3

SEW_WIDTHS = (8, 16, 32, 64)

WORD_BITS = 64
WORD_MASK = (1 << WORD_BITS) - 1

# Residual in two's complement, sign weight -1 and 67 fraction bits.  The
# initial residual is the normalized dividend divided by 8 at most, which
# needs three bits below the divisor's 64.
FRACTION_BITS = 67
RESIDUAL_BITS = FRACTION_BITS + 1
RESIDUAL_MASK = (1 << RESIDUAL_BITS) - 1
DIVISOR_OFFSET = FRACTION_BITS - WORD_BITS

# Residual estimate: the top 7 bits of each carry-save word, which are the
# shifted residual 4w with 3 integer and 4 fraction bits.
ESTIMATE_BITS = 7
ESTIMATE_SHIFT = RESIDUAL_BITS - ESTIMATE_BITS
ESTIMATE_MASK = (1 << ESTIMATE_BITS) - 1
ESTIMATE_SCALE = 16

MAX_STEPS = 33
FINAL_CYCLES = 3
SETUP_CYCLES = 2


def sew_code(sew):
    return SEW_WIDTHS.index(sew)


def mask(width):
    return (1 << width) - 1


def to_signed(value, width):
    value &= mask(width)
    if value >> (width - 1):
        return value - (1 << width)
    return value


# -----------------------------------------------------------------------------
# Reference results
# -----------------------------------------------------------------------------

def reference(op, sew, dividend, divisor):
    """RISC-V vector divide result by plain integer arithmetic."""
    width_mask = mask(sew)
    signed = op in (OP_DIV, OP_REM)
    remainder_wanted = op in (OP_REMU, OP_REM)
    if signed:
        a = to_signed(dividend, sew)
        b = to_signed(divisor, sew)
    else:
        a = dividend & width_mask
        b = divisor & width_mask

    if b == 0:
        quotient = -1
        remainder = a
    elif signed and a == -(1 << (sew - 1)) and b == -1:
        quotient = a
        remainder = 0
    else:
        quotient = abs(a) // abs(b)
        if (a < 0) != (b < 0):
            quotient = -quotient
        remainder = a - quotient * b

    if remainder_wanted:
        return remainder & width_mask
    return quotient & width_mask


# -----------------------------------------------------------------------------
# Digit selection
# -----------------------------------------------------------------------------

# Smallest estimate, in sixteenths, that selects a digit of at least 2, 1, 0
# and -1, for each divisor interval [(8 + i)/16, (9 + i)/16).  The derivation
# is in the table test.
SELECTION_LIMITS = (
    (12, 4, -4, -13),
    (14, 4, -6, -15),
    (15, 4, -6, -16),
    (16, 4, -6, -18),
    (18, 6, -8, -20),
    (20, 6, -8, -20),
    (20, 8, -8, -22),
    (24, 8, -8, -24),
)


def estimate_value(estimate):
    """Signed value of a 7-bit estimate pattern, in sixteenths."""
    return to_signed(estimate, ESTIMATE_BITS)


def select_digit(estimate, divisor_bits):
    """Quotient digit for a 7-bit estimate pattern and 3 divisor bits."""
    value = estimate_value(estimate)
    limit_two, limit_one, limit_zero, limit_minus = SELECTION_LIMITS[divisor_bits]
    if value >= limit_two:
        return 2
    if value >= limit_one:
        return 1
    if value >= limit_zero:
        return 0
    if value >= limit_minus:
        return -1
    return -2


def selection_table():
    """The full table, indexed [divisor bits][estimate pattern]."""
    return [[select_digit(estimate, divisor_bits)
             for estimate in range(1 << ESTIMATE_BITS)]
            for divisor_bits in range(8)]


# -----------------------------------------------------------------------------
# Step count
# -----------------------------------------------------------------------------

def step_count(dividend_magnitude, divisor_magnitude):
    """Radix-4 steps for two magnitudes.

    With n = bit length of the dividend less that of the divisor, plus one,
    the recurrence takes floor(n/2) + 1 steps, and none for n < 1 or a zero
    divisor.  A dividend below a divisor of the same bit length (n = 1)
    takes one step, which costs the same single recurrence cycle as none.
    """
    digits = dividend_magnitude.bit_length() - divisor_magnitude.bit_length() + 1
    if divisor_magnitude == 0 or digits < 1:
        return 0
    return digits // 2 + 1


def latency(steps):
    """Edges from the edge that takes an element to its first out_valid.

    The recurrence holds an element for one cycle even without a step.
    """
    return SETUP_CYCLES + max(steps, 1) + FINAL_CYCLES - 1


# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

def leading_zeros(value):
    return WORD_BITS - value.bit_length()


def setup(op, sew, dividend, divisor):
    """Prepared element, as the setup stage registers it."""
    signed = op & 1
    remainder_wanted = op >> 1
    keep = mask(sew)

    # first cycle: extend, magnitudes, leading zeros
    dividend_sign = signed & ((dividend >> (sew - 1)) & 1)
    divisor_sign = signed & ((divisor >> (sew - 1)) & 1)
    dividend_word = dividend & keep
    divisor_word = divisor & keep
    if dividend_sign:
        dividend_word |= WORD_MASK ^ keep
    if divisor_sign:
        divisor_word |= WORD_MASK ^ keep
    dividend_magnitude = (-dividend_word) & WORD_MASK if dividend_sign else dividend_word
    divisor_magnitude = (-divisor_word) & WORD_MASK if divisor_sign else divisor_word
    dividend_zeros = leading_zeros(dividend_magnitude)
    divisor_zeros = leading_zeros(divisor_magnitude)
    if remainder_wanted:
        negate = dividend_sign
    else:
        negate = dividend_sign ^ divisor_sign

    # second cycle: normalize, compare, steps, initial residual
    normalized_dividend = (dividend_magnitude << (dividend_zeros & 63)) & WORD_MASK
    normalized_divisor = (divisor_magnitude << (divisor_zeros & 63)) & WORD_MASK
    divide_by_zero = divisor_zeros == WORD_BITS
    bypass = divide_by_zero or dividend_zeros > divisor_zeros
    digits = (divisor_zeros - dividend_zeros + 1) & 0x7F
    if bypass:
        count = 0
        odd = True
        shift = dividend_zeros & 63
    else:
        count = digits >> 1
        odd = (dividend_zeros & 1) == (divisor_zeros & 1)
        shift = divisor_zeros & 63

    # w0 = x/4 for an odd digit count, x/8 for an even one, and x/4 for a
    # bypassed element, whose one cycle uses digit 0 and so gives back x
    if odd:
        residual = normalized_dividend << 1
    else:
        residual = normalized_dividend
    if bypass:
        estimate = 0
    else:
        estimate = residual >> ESTIMATE_SHIFT

    return {
        "residual": residual,
        "estimate": estimate,
        "divisor": normalized_divisor,
        "count": count,
        "shift": shift,
        "remainder_wanted": remainder_wanted,
        "negate": negate,
        "force_ones": divide_by_zero and not remainder_wanted,
        "sew": sew,
        "steps": 0 if bypass else count + 1,
        "bypass": bypass,
    }


# -----------------------------------------------------------------------------
# Recurrence
# -----------------------------------------------------------------------------

def radix4_step(residual_sum, residual_carry, estimate, divisor, quotient,
                quotient_minus):
    """One step: selection, carry-save row, on-the-fly conversion."""
    divisor_bits = (divisor >> 60) & 7
    digit = select_digit(estimate, divisor_bits)

    one = (divisor << DIVISOR_OFFSET) & RESIDUAL_MASK
    two = (divisor << (DIVISOR_OFFSET + 1)) & RESIDUAL_MASK
    multiple = {0: 0, 1: one, 2: two}[abs(digit)]
    plus = 1 if digit > 0 else 0
    if plus:
        multiple ^= RESIDUAL_MASK

    shifted_sum = (residual_sum << 2) & RESIDUAL_MASK
    shifted_carry = (residual_carry << 2) & RESIDUAL_MASK
    new_sum = shifted_sum ^ shifted_carry ^ multiple
    majority = ((shifted_sum & shifted_carry) | (shifted_sum & multiple)
                | (shifted_carry & multiple))
    new_carry = ((majority << 1) | plus) & RESIDUAL_MASK

    if digit >= 0:
        new_quotient = (quotient << 2) | digit
    else:
        new_quotient = (quotient_minus << 2) | (4 + digit)
    if digit > 0:
        new_quotient_minus = (quotient << 2) | (digit - 1)
    else:
        new_quotient_minus = (quotient_minus << 2) | (3 + digit)

    return (new_sum, new_carry, new_quotient & WORD_MASK,
            new_quotient_minus & WORD_MASK, digit)


def residual_value(residual_sum, residual_carry):
    """Exact residual, in units of 2^-67."""
    return to_signed(residual_sum + residual_carry, RESIDUAL_BITS)


def recurrence(prepared, check=False):
    """Run the recurrence cycles of one element.

    Also returns the table entries used, as (divisor bits, estimate) pairs.
    """
    residual_sum = prepared["residual"]
    residual_carry = 0
    estimate = prepared["estimate"]
    divisor = prepared["divisor"]
    quotient = 0
    quotient_minus = WORD_MASK
    bound = 2 * (divisor << DIVISOR_OFFSET)
    cycles = prepared["count"] + 1
    cells = []

    for _ in range(cycles):
        cells.append(((divisor >> 60) & 7, estimate))
        (residual_sum, residual_carry, quotient, quotient_minus,
         digit) = radix4_step(residual_sum, residual_carry, estimate, divisor,
                              quotient, quotient_minus)
        estimate = ((residual_sum >> ESTIMATE_SHIFT)
                    + (residual_carry >> ESTIMATE_SHIFT)) & ESTIMATE_MASK
        if check and not prepared["bypass"]:
            value = residual_value(residual_sum, residual_carry)
            if 3 * abs(value) > bound:
                raise AssertionError("residual out of bound")

    return residual_sum, residual_carry, quotient, quotient_minus, cells


# -----------------------------------------------------------------------------
# Final stage
# -----------------------------------------------------------------------------

def final(prepared, residual_sum, residual_carry, quotient, quotient_minus):
    sew = prepared["sew"]

    # first cycle: residual add
    residual = (residual_sum + residual_carry) & RESIDUAL_MASK
    negative = residual >> FRACTION_BITS
    fraction = (residual >> DIVISOR_OFFSET) & WORD_MASK
    if residual & mask(DIVISOR_OFFSET):
        raise AssertionError("final residual has bits below the divisor")
    if prepared["remainder_wanted"]:
        operand = prepared["divisor"]
    elif negative:
        operand = quotient_minus
    else:
        operand = quotient

    # second cycle: correction and shift back
    if negative and prepared["remainder_wanted"]:
        corrected = (fraction + operand) & WORD_MASK
    else:
        corrected = fraction
    remainder = corrected >> prepared["shift"]
    result = remainder if prepared["remainder_wanted"] else operand

    # third cycle: sign, special results, width
    if prepared["negate"]:
        result = (-result) & WORD_MASK
    if prepared["force_ones"]:
        result = WORD_MASK
    return result & mask(sew)


def divide(op, sew, dividend, divisor, check=False):
    """Bit-true result and step count of one element."""
    prepared = setup(op, sew, dividend, divisor)
    residual_sum, residual_carry, quotient, quotient_minus, _ = recurrence(
        prepared, check)
    result = final(prepared, residual_sum, residual_carry, quotient,
                   quotient_minus)
    return result, prepared["steps"]


# -----------------------------------------------------------------------------
# Operands for tests
# -----------------------------------------------------------------------------

def corner_operands(sew):
    """Directed dividend and divisor pairs for one width."""
    top = mask(sew)
    most_negative = 1 << (sew - 1)
    most_positive = most_negative - 1
    minus_one = top
    pairs = [
        (top, 1),
        (most_negative, 1),
        (most_negative, minus_one),
        (most_negative, 0),
        (top, 0),
        (0, 0),
        (1, 0),
        (most_positive, 0),
        (0, 1),
        (0, top),
        (0, most_negative),
        (top, top),
        (most_positive, most_positive),
        (most_negative, most_negative),
        (most_positive, most_positive + 1),
        (top - 1, top),
        (1, 2),
        (most_positive, most_negative),
        (most_negative, most_positive),
        (top, 2),
        (top, 3),
        (minus_one, 1),
        (1, minus_one),
        (most_positive, 1),
        (most_negative + 1, minus_one),
        (most_negative, 2),
    ]
    return pairs


def random_operand(rng, sew, length=None):
    """A random operand of a given or random bit length."""
    if length is None:
        length = rng.randint(0, sew)
    value = rng.getrandbits(length) if length else 0
    if length:
        value |= 1 << (length - 1)
    if rng.random() < 0.25:
        value = (-value) & mask(sew)
    return value


def random_pair(rng, sew):
    choice = rng.random()
    if choice < 0.15:
        return rng.getrandbits(sew), rng.getrandbits(sew)
    if choice < 0.25:
        value = rng.getrandbits(sew)
        return value, (value + rng.choice((-1, 0, 1))) & mask(sew)
    if choice < 0.7:
        length = rng.randint(1, sew)
        return (random_operand(rng, sew, length),
                random_operand(rng, sew, rng.randint(1, length)))
    return random_operand(rng, sew), random_operand(rng, sew)


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def self_test(count, seed):
    rng = random.Random(seed)
    failures = 0
    checked = 0

    def compare(op, sew, dividend, divisor):
        nonlocal failures, checked
        expected = reference(op, sew, dividend, divisor)
        try:
            result, steps = divide(op, sew, dividend, divisor, check=True)
        except AssertionError as error:
            result, steps = None, str(error)
        signed = op in (OP_DIV, OP_REM)
        if signed:
            magnitudes = (abs(to_signed(dividend, sew)), abs(to_signed(divisor, sew)))
        else:
            magnitudes = (dividend & mask(sew), divisor & mask(sew))
        checked += 1
        if result != expected or steps != step_count(*magnitudes):
            failures += 1
            if failures <= 20:
                print(f"FAIL op {op} sew {sew} {dividend:#x} / {divisor:#x}: "
                      f"model {result} steps {steps}, reference {expected:#x}")

    for sew in SEW_WIDTHS:
        for op in (OP_DIVU, OP_DIV, OP_REMU, OP_REM):
            for dividend, divisor in corner_operands(sew):
                compare(op, sew, dividend, divisor)
                garbage = rng.getrandbits(WORD_BITS) & ~mask(sew)
                compare(op, sew, dividend | garbage, divisor | garbage)
            for _ in range(200):
                dividend, divisor = random_pair(rng, sew)
                compare(op, sew, dividend, divisor)

    for _ in range(count):
        sew = rng.choice(SEW_WIDTHS)
        op = rng.randrange(4)
        dividend, divisor = random_pair(rng, sew)
        compare(op, sew, dividend, divisor)

    # full-width quotients take the most steps
    for op in (OP_DIVU, OP_REMU):
        result, steps = divide(op, 64, WORD_MASK, 1)
        checked += 1
        if steps != MAX_STEPS or latency(steps) != 37:
            failures += 1
            print(f"FAIL full-width steps {steps}, latency {latency(steps)}")

    return checked - failures, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--count", type=int, default=200000,
                        help="random elements beyond the directed ones")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    passed, failed = self_test(arguments.count, arguments.seed)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
