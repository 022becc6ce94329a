# ============================================================================
# fp32.py : lane operations and binary32 add, bit-exact
# ============================================================================
"""Bit-exact lane operations of the merge engine.

fadd follows the Tolima-MRG specification, section 3.5 (Floating-point add),
and lane_op follows section 3.4 (Lane operations). Both work on 32-bit
integers holding the operand bits and use integer arithmetic only.
"""

MASK32 = 0xFFFFFFFF
QUIET_NAN = 0x7FC00000

# Scaled magnitudes are integers in units of 2^-149.
SIGNIFICAND_BITS = 24
MIN_NORMAL = 1 << 23
OVERFLOW = 1 << 277


# ----------------------------------------------------------------------------
# Floating-point add
# ----------------------------------------------------------------------------

def _unpack(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    return sign, exponent, fraction


def _scaled(sign, exponent, fraction):
    if exponent == 0:
        return 0
    magnitude = ((1 << 23) | fraction) << (exponent - 1)
    return -magnitude if sign else magnitude


def _round_nearest_even(magnitude):
    excess = magnitude.bit_length() - SIGNIFICAND_BITS
    if excess <= 0:
        return magnitude
    kept = magnitude >> excess
    remainder = magnitude - (kept << excess)
    half = 1 << (excess - 1)
    if remainder > half or (remainder == half and kept & 1):
        kept += 1
    return kept << excess


def fadd(a_bits: int, b_bits: int) -> int:
    """Return the FADD result bits of two binary32 operand bit patterns."""
    sign_a, exponent_a, fraction_a = _unpack(a_bits)
    sign_b, exponent_b, fraction_b = _unpack(b_bits)

    # Specials
    nan_a = exponent_a == 0xFF and fraction_a != 0
    nan_b = exponent_b == 0xFF and fraction_b != 0
    inf_a = exponent_a == 0xFF and fraction_a == 0
    inf_b = exponent_b == 0xFF and fraction_b == 0
    if nan_a or nan_b or (inf_a and inf_b and sign_a != sign_b):
        return QUIET_NAN
    if inf_a:
        return a_bits & 0xFF800000
    if inf_b:
        return b_bits & 0xFF800000

    # Exact sum
    total = _scaled(sign_a, exponent_a, fraction_a) + _scaled(sign_b, exponent_b, fraction_b)
    if total == 0:
        return (sign_a & sign_b) << 31
    sign = 1 if total < 0 else 0

    # Rounded magnitude
    magnitude = _round_nearest_even(abs(total))
    if magnitude < MIN_NORMAL:
        return sign << 31
    if magnitude >= OVERFLOW:
        return (sign << 31) | 0x7F800000

    # Pack
    shift = magnitude.bit_length() - SIGNIFICAND_BITS
    significand = magnitude >> shift
    exponent = shift + 1
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


# ----------------------------------------------------------------------------
# Lane operations
# ----------------------------------------------------------------------------

def _signed(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def lane_op(operation: int, a: int, b: int, a_present: bool) -> int:
    """Return the lane result for operation code 0 to 7 on 32-bit operands.

    a_present is true when the A command was PushCurrent or PushMostRecent.
    Codes 5 to 7 act as ADD.
    """
    a &= MASK32
    b &= MASK32
    if operation == 1:
        return a if _signed(a) <= _signed(b) else b
    if operation == 2:
        return a if _signed(a) >= _signed(b) else b
    if operation == 3:
        return a if a_present else b
    if operation == 4:
        return fadd(a, b)
    return (a + b) & MASK32
