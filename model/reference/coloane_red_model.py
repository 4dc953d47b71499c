# =============================================================================
# coloane_red_model.py : bit-exact transaction model of Coloane-RED
# =============================================================================

FORMAT_FP32 = 0
FORMAT_FP16 = 1
FORMAT_BF16 = 2
FORMAT_RESERVED = 3

TYPE_CONTRIBUTION = 0
TYPE_WRITE = 1
TYPE_READ = 2
TYPE_RESERVED = 3

KIND_RESULT = 0
KIND_RETRY = 1
KIND_REJECT = 2
KIND_READ = 3

ADDRESS_EXPECT_COUNT = range(0x00, 0x08)
ADDRESS_FLUSH = 0x10
ADDRESS_RELEASE = 0x11
ADDRESS_RESULT_COUNT = 0x20
ADDRESS_RETRY_COUNT = 0x21
ADDRESS_REJECT_COUNT = 0x22
ADDRESS_OPEN_GROUPS = 0x23

SLOTS = 64
ELEMENTS = 32
SOURCES = 32
STAGING_BEATS = 12
EXPECT_RESET = 32

NAN32 = 0x7FC00000
NAN16 = 0x7E00
NANBF = 0x7FC0


# =============================================================================
# Floating point
# =============================================================================

def round_pack(sign, magnitude, exponent, exponent_bits, mantissa_bits):
    """Round magnitude * 2**exponent to nearest even, flushing subnormal results."""
    if magnitude == 0:
        return sign << (exponent_bits + mantissa_bits)
    bias = (1 << (exponent_bits - 1)) - 1
    exponent_min = 1 - bias
    exponent_max = bias
    top = magnitude.bit_length() - 1 + exponent
    quantum = max(top, exponent_min) - mantissa_bits
    shift = quantum - exponent
    if shift > 0:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and (significand & 1)):
            significand += 1
    else:
        significand = magnitude << (-shift)
    if significand >> (mantissa_bits + 1):
        significand >>= 1
        quantum += 1
    if significand < (1 << mantissa_bits):
        # IEEE result on the subnormal grid: flushed to zero of the same sign
        return sign << (exponent_bits + mantissa_bits)
    unbiased = quantum + mantissa_bits
    if unbiased > exponent_max:
        return (sign << (exponent_bits + mantissa_bits)) | (((1 << exponent_bits) - 1) << mantissa_bits)
    biased = unbiased + bias
    mantissa = significand - (1 << mantissa_bits)
    return (sign << (exponent_bits + mantissa_bits)) | (biased << mantissa_bits) | mantissa


def fp32_fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def fp32_is_nan(bits):
    return ((bits >> 23) & 0xFF) == 0xFF and (bits & 0x7FFFFF) != 0


def fp32_is_inf(bits):
    return (bits & 0x7FFFFFFF) == 0x7F800000


def widen(fmt, raw):
    if fmt == FORMAT_FP32:
        sign, exponent, mantissa = fp32_fields(raw & 0xFFFFFFFF)
        if exponent == 0:
            return sign << 31
        if exponent == 0xFF and mantissa:
            return NAN32
        return raw & 0xFFFFFFFF
    if fmt == FORMAT_FP16:
        sign = (raw >> 15) & 1
        exponent = (raw >> 10) & 0x1F
        mantissa = raw & 0x3FF
        if exponent == 0:
            return sign << 31
        if exponent == 0x1F:
            return NAN32 if mantissa else (sign << 31) | 0x7F800000
        return (sign << 31) | ((exponent - 15 + 127) << 23) | (mantissa << 13)
    if fmt == FORMAT_BF16:
        sign = (raw >> 15) & 1
        exponent = (raw >> 7) & 0xFF
        mantissa = raw & 0x7F
        if exponent == 0:
            return sign << 31
        if exponent == 0xFF and mantissa:
            return NAN32
        return (raw & 0xFFFF) << 16
    raise ValueError("no widening for format %d" % fmt)


def fp32_value(bits):
    """Signed integer in units of 2**-149 for a normal or zero FP32 word."""
    sign, exponent, mantissa = fp32_fields(bits)
    assert exponent != 0 or mantissa == 0, "subnormal operand reached the adder"
    if exponent == 0:
        return 0
    magnitude = ((1 << 23) | mantissa) << (exponent - 1)
    return -magnitude if sign else magnitude


def fp32_add(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return NAN32
    if fp32_is_inf(a) and fp32_is_inf(b):
        return a if a == b else NAN32
    if fp32_is_inf(a):
        return a
    if fp32_is_inf(b):
        return b
    total = fp32_value(a) + fp32_value(b)
    if total == 0:
        # Exact zero: negative only for -0 + -0
        return 0x80000000 if (a >> 31) and (b >> 31) else 0
    sign = 1 if total < 0 else 0
    return round_pack(sign, abs(total), -149, 8, 23)


def narrow(fmt, bits):
    """Round a FP32 sum once to the group format."""
    if fmt == FORMAT_FP32:
        return NAN32 if fp32_is_nan(bits) else bits
    if fmt == FORMAT_FP16:
        exponent_bits, mantissa_bits, nan = 5, 10, NAN16
    elif fmt == FORMAT_BF16:
        exponent_bits, mantissa_bits, nan = 8, 7, NANBF
    else:
        raise ValueError("no rounding for format %d" % fmt)
    sign, exponent, mantissa = fp32_fields(bits)
    width = exponent_bits + mantissa_bits
    if fp32_is_nan(bits):
        return nan
    if exponent == 0xFF:
        return (sign << width) | (((1 << exponent_bits) - 1) << mantissa_bits)
    if exponent == 0:
        return sign << width
    return round_pack(sign, (1 << 23) | mantissa, exponent - 150, exponent_bits, mantissa_bits)


# =============================================================================
# Flit layout
# =============================================================================

def beats_per_flit(typ, fmt):
    if typ in (TYPE_WRITE, TYPE_READ):
        return 1
    return 2 if fmt in (FORMAT_FP16, FORMAT_BF16) else 4


def element_bits(fmt):
    return 32 if fmt == FORMAT_FP32 else 16


def unpack_elements(fmt, beats):
    width = element_bits(fmt)
    per_beat = 256 // width
    mask = (1 << width) - 1
    elements = []
    for i in range(ELEMENTS):
        beat = beats[i // per_beat]
        elements.append((beat >> (width * (i % per_beat))) & mask)
    return elements


def pack_elements(fmt, elements):
    width = element_bits(fmt)
    per_beat = 256 // width
    beats = [0] * (ELEMENTS // per_beat)
    for i, value in enumerate(elements):
        beats[i // per_beat] |= (value & ((1 << width) - 1)) << (width * (i % per_beat))
    return beats


def group_index(group):
    g = group & 0xFFFFFFFF
    return ((g & 0x3F) ^ ((g >> 6) & 0x3F) ^ ((g >> 12) & 0x3F)
            ^ ((g >> 18) & 0x3F) ^ ((g >> 24) & 0x3F) ^ ((g >> 30) & 0x3))


# =============================================================================
# Block state
# =============================================================================

class Flit:
    def __init__(self, group, source, fmt, count, typ, flit_id):
        self.group = group & 0xFFFFFFFF
        self.source = source & 0x1F
        self.fmt = fmt & 0x3
        self.count = count & 0x3F
        self.typ = typ & 0x3
        self.flit_id = flit_id
        self.beats = []
        self.needed = beats_per_flit(self.typ, self.fmt)

    def complete(self):
        return len(self.beats) == self.needed


class Egress:
    """One egress flit: header, beat data and the ingress flit it came from."""

    def __init__(self, kind, group, source, fmt, count, beats, origin):
        self.kind = kind
        self.group = group
        self.source = source
        self.fmt = fmt
        self.count = count
        self.beats = list(beats)
        self.origin = origin

    def __repr__(self):
        return "Egress(kind=%d group=%08x source=%d format=%d count=%d beats=%d origin=%d)" % (
            self.kind, self.group, self.source, self.fmt, self.count, len(self.beats), self.origin)


class Entry:
    def __init__(self):
        self.valid = False
        self.group = 0
        self.fmt = 0
        self.count = 0
        self.expected = 0
        self.bitmap = 0
        self.arrivals = 0
        self.sums = [0] * ELEMENTS


class Model:
    def __init__(self, release=False):
        self.release = release
        self.reset()

    def reset(self):
        self.table = [Entry() for _ in range(SLOTS)]
        self.expect_count = [EXPECT_RESET] * 8
        self.result_count = 0
        self.retry_count = 0
        self.reject_count = 0
        self.open_flit = None
        self.decisions = []

    # -------------------------------------------------------------------------
    # Framing
    # -------------------------------------------------------------------------

    def beat(self, first, data, group=0, source=0, fmt=0, count=0, typ=0, flit_id=0):
        """Present one accepted ingress beat; returns the egress flits it releases."""
        out = []
        if first:
            if self.open_flit is not None:
                cut = self.open_flit
                self.open_flit = None
                out.append(self.reject(cut, "cut short"))
            self.open_flit = Flit(group, source, fmt, count, typ, flit_id)
        elif self.open_flit is None:
            return out
        self.open_flit.beats.append(data & ((1 << 256) - 1))
        if self.open_flit.complete():
            flit = self.open_flit
            self.open_flit = None
            result = self.decide(flit)
            if result is not None:
                out.append(result)
        return out

    # -------------------------------------------------------------------------
    # Decisions
    # -------------------------------------------------------------------------

    def reject(self, flit, reason):
        self.reject_count = (self.reject_count + 1) & 0xFFFF
        self.decisions.append(reason)
        return Egress(KIND_REJECT, flit.group, flit.source, flit.fmt, flit.count, flit.beats, flit.flit_id)

    def retry(self, flit):
        self.retry_count = (self.retry_count + 1) & 0xFFFF
        self.decisions.append("conflict")
        return Egress(KIND_RETRY, flit.group, flit.source, flit.fmt, flit.count, flit.beats, flit.flit_id)

    def decide(self, flit):
        if flit.typ == TYPE_WRITE and self.release and flit.group == ADDRESS_RELEASE:
            self.discard(flit.beats[0] & 0xFFFFFFFF)
            return None
        if flit.typ == TYPE_WRITE:
            self.write(flit.group, flit.beats[0] & 0xFFFFFFFF)
            self.decisions.append("write")
            return None
        if flit.typ == TYPE_READ:
            self.decisions.append("read")
            return Egress(KIND_READ, flit.group, flit.source, 0, 1, [self.read(flit.group)], flit.flit_id)
        if flit.typ == TYPE_RESERVED:
            return self.reject(flit, "reserved type")
        if flit.fmt == FORMAT_RESERVED or flit.count == 0 or flit.count > ELEMENTS:
            return self.reject(flit, "bad header")

        entry = self.table[group_index(flit.group)]
        elements = [widen(flit.fmt, raw) for raw in unpack_elements(flit.fmt, flit.beats)]

        if not entry.valid:
            entry.valid = True
            entry.group = flit.group
            entry.fmt = flit.fmt
            entry.count = flit.count
            entry.expected = self.expect_count[flit.group >> 29]
            entry.bitmap = 1 << flit.source
            entry.arrivals = 1
            entry.sums = list(elements)
            self.decisions.append("allocate")
        elif entry.group != flit.group:
            return self.retry(flit)
        elif entry.fmt != flit.fmt or entry.count != flit.count:
            return self.reject(flit, "mismatch")
        elif entry.bitmap >> flit.source & 1:
            return self.reject(flit, "duplicate")
        else:
            entry.bitmap |= 1 << flit.source
            entry.arrivals += 1
            for i in range(entry.count):
                entry.sums[i] = fp32_add(entry.sums[i], elements[i])
            self.decisions.append("contribute")

        if entry.arrivals < entry.expected:
            return None
        entry.valid = False
        self.result_count = (self.result_count + 1) & 0xFFFF
        self.decisions.append("complete")
        values = [narrow(entry.fmt, entry.sums[i]) if i < entry.count else 0 for i in range(ELEMENTS)]
        return Egress(KIND_RESULT, entry.group, flit.source, entry.fmt, entry.count,
                      pack_elements(entry.fmt, values), flit.flit_id)

    # -------------------------------------------------------------------------
    # Configuration registers
    # -------------------------------------------------------------------------

    def write(self, address, value):
        if address in ADDRESS_EXPECT_COUNT:
            if 1 <= value <= ELEMENTS:
                self.expect_count[address] = value
        elif address == ADDRESS_FLUSH:
            for entry in self.table:
                entry.valid = False

    def discard(self, group):
        entry = self.table[group_index(group)]
        if entry.valid and entry.group == group:
            entry.valid = False
            self.decisions.append("release")
        else:
            self.decisions.append("release miss")

    def read(self, address):
        if address in ADDRESS_EXPECT_COUNT:
            return self.expect_count[address]
        if address == ADDRESS_RESULT_COUNT:
            return self.result_count
        if address == ADDRESS_RETRY_COUNT:
            return self.retry_count
        if address == ADDRESS_REJECT_COUNT:
            return self.reject_count
        if address == ADDRESS_OPEN_GROUPS:
            return sum(1 for entry in self.table if entry.valid)
        return 0

    def open_groups(self):
        return sum(1 for entry in self.table if entry.valid)


# =============================================================================
# Self-test of the arithmetic
# =============================================================================

def self_test(samples=200000, seed=7):
    import numpy as np
    rng = np.random.default_rng(seed)

    def flush32(bits):
        return widen(FORMAT_FP32, bits)

    def reference_add(a, b):
        with np.errstate(all="ignore"):
            s = (np.array([a], dtype=np.uint32).view(np.float32)
                 + np.array([b], dtype=np.uint32).view(np.float32))
        bits = int(s.view(np.uint32)[0])
        if fp32_is_nan(bits):
            return NAN32
        return flush32(bits)

    def reference_fp16(bits):
        with np.errstate(all="ignore"):
            h = np.array([bits], dtype=np.uint32).view(np.float32).astype(np.float16)
        half = int(h.view(np.uint16)[0])
        if (half >> 10) & 0x1F == 0x1F and half & 0x3FF:
            return NAN16
        if (half >> 10) & 0x1F == 0:
            return half & 0x8000
        return half

    def reference_bf16(bits):
        if fp32_is_nan(bits):
            return NANBF
        rounded = (bits + 0x7FFF + ((bits >> 16) & 1)) >> 16
        return rounded & 0xFFFF

    specials = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
                0xFFFFFFFF, 0x00800000, 0x80800000, 0x007FFFFF, 0x807FFFFF, 0x7F7FFFFF,
                0xFF7FFFFF, 0x3F800000, 0xBF800000, 0x00800001, 0x80800001, 0x01000000,
                0x33800000, 0x38800000, 0x387FE000, 0x387FF000, 0x387FFFFF, 0x477FE000,
                0x477FF000, 0x477FEFFF, 0x38FFE000, 0x33000001, 0x7F7FFF80, 0x7F7F8000]
    pool = specials + [int(x) for x in rng.integers(0, 1 << 32, 2000, dtype=np.uint64)]

    failures = 0
    for i in range(samples):
        if i < len(specials) ** 2:
            a, b = specials[i // len(specials)], specials[i % len(specials)]
        else:
            a = int(rng.choice(pool)) if rng.random() < 0.2 else int(rng.integers(0, 1 << 32))
            if rng.random() < 0.5:
                b = (a ^ 0x80000000) ^ int(rng.integers(0, 1 << int(rng.integers(1, 26))))
            else:
                b = int(rng.integers(0, 1 << 32))
        a, b = flush32(a), flush32(b)
        got, want = fp32_add(a, b), reference_add(a, b)
        if got != want:
            failures += 1
            if failures < 10:
                print("add %08x + %08x: model %08x numpy %08x" % (a, b, got, want))
        for fmt, reference in ((FORMAT_FP16, reference_fp16), (FORMAT_BF16, reference_bf16)):
            got, want = narrow(fmt, a), reference(a)
            if got != want:
                failures += 1
                if failures < 10:
                    print("narrow %d %08x: model %04x reference %04x" % (fmt, a, got, want))

    # Widening against numpy, every FP16 code
    for raw in range(1 << 16):
        h = np.array([raw], dtype=np.uint16).view(np.float16).astype(np.float32)
        want = int(h.view(np.uint32)[0])
        if (raw >> 10) & 0x1F == 0:
            want = (raw & 0x8000) << 16
        elif fp32_is_nan(want):
            want = NAN32
        if widen(FORMAT_FP16, raw) != want:
            failures += 1
        bf = widen(FORMAT_BF16, raw)
        expect_bf = raw << 16
        if (raw >> 7) & 0xFF == 0:
            expect_bf = (raw & 0x8000) << 16
        elif fp32_is_nan(expect_bf):
            expect_bf = NAN32
        if bf != expect_bf:
            failures += 1

    # Hand-picked cases
    cases = [
        (fp32_add(0x80000000, 0x80000000), 0x80000000),
        (fp32_add(0x80000000, 0x00000000), 0x00000000),
        (fp32_add(0x3F800000, 0xBF800000), 0x00000000),
        (fp32_add(0x7F800000, 0xFF800000), NAN32),
        (fp32_add(0x7F7FFFFF, 0x7F7FFFFF), 0x7F800000),
        (fp32_add(0x00800000, 0x80800001), 0x80000000),
        (fp32_add(0x00800001, 0x80800000), 0x00000000),
        (fp32_add(0x3F800000, 0x33800000), 0x3F800000),
        (fp32_add(0x3F800001, 0x33800000), 0x3F800002),
        (widen(FORMAT_FP32, 0x00000001), 0x00000000),
        (widen(FORMAT_FP32, 0x807FFFFF), 0x80000000),
        (widen(FORMAT_FP16, 0x03FF), 0x00000000),
        (widen(FORMAT_FP16, 0x83FF), 0x80000000),
        (widen(FORMAT_FP16, 0x7C01), NAN32),
        (widen(FORMAT_BF16, 0xFF81), NAN32),
        (widen(FORMAT_BF16, 0x807F), 0x80000000),
        (narrow(FORMAT_FP16, 0x477FF000), 0x7C00),
        (narrow(FORMAT_FP16, 0x477FEFFF), 0x7BFF),
        (narrow(FORMAT_FP16, 0x387FC000), 0x0000),
        (narrow(FORMAT_FP16, 0x387FE000), 0x0400),
        (narrow(FORMAT_FP16, 0x387FDFFF), 0x0000),
        (narrow(FORMAT_FP16, 0x387FF000), 0x0400),
        (narrow(FORMAT_FP16, 0xB87FF000), 0x8400),
        (narrow(FORMAT_FP16, 0xB87FDFFF), 0x8000),
        (narrow(FORMAT_FP16, 0xFFC00001), NAN16),
        (narrow(FORMAT_BF16, 0x7F7FFFFF), 0x7F80),
        (narrow(FORMAT_BF16, 0x3F808000), 0x3F80),
        (narrow(FORMAT_BF16, 0x3F818000), 0x3F82),
        (narrow(FORMAT_BF16, 0x7F800001), NANBF),
        (narrow(FORMAT_FP32, 0xFFFFFFFF), NAN32),
    ]
    for i, (got, want) in enumerate(cases):
        if got != want:
            failures += 1
            print("case %d: model %08x expected %08x" % (i, got, want))

    # Framing and decisions
    model = Model()
    elements = pack_elements(FORMAT_FP16, [0x3C00] * ELEMENTS)
    model.write(0, 2)
    assert model.beat(1, elements[0], 5, 1, FORMAT_FP16, 32, TYPE_CONTRIBUTION, 0) == []
    assert model.beat(0, elements[1]) == []
    out = model.beat(1, elements[0], 5, 1, FORMAT_FP16, 32, TYPE_CONTRIBUTION, 1)
    out += model.beat(0, elements[1])
    assert len(out) == 1 and out[0].kind == KIND_REJECT, out
    out = model.beat(1, elements[0], 5, 2, FORMAT_FP16, 32, TYPE_CONTRIBUTION, 2)
    assert out == []
    out = model.beat(1, 0, 0x22, 3, 0, 0, TYPE_READ, 3)
    assert [e.kind for e in out] == [KIND_REJECT, KIND_READ] and out[1].beats == [2], out
    model.beat(1, elements[0], 5, 2, FORMAT_FP16, 32, TYPE_CONTRIBUTION, 4)
    out = model.beat(0, elements[1])
    assert len(out) == 1 and out[0].kind == KIND_RESULT
    assert out[0].beats == pack_elements(FORMAT_FP16, [0x4000] * ELEMENTS)
    assert model.beat(0, 0) == []

    # Release
    for release, still_open in ((False, 1), (True, 0)):
        model = Model(release=release)
        model.beat(1, elements[0], 5, 1, FORMAT_FP16, 32, TYPE_CONTRIBUTION, 0)
        model.beat(0, elements[1])
        assert model.beat(1, 0x10, ADDRESS_RELEASE, 0, 0, 0, TYPE_WRITE, 1) == []
        assert model.beat(1, 5 | 7 << 32, ADDRESS_RELEASE, 0, 0, 0, TYPE_WRITE, 2) == []
        assert model.open_groups() == still_open and model.expect_count[5] == EXPECT_RESET
        out = model.beat(1, 5, ADDRESS_RELEASE, 0, 0, 0, TYPE_READ, 3)
        assert out[0].beats == [0]
    assert group_index(0xFFFFFFFF) == 0x3C
    assert group_index(0x80000000) == 0x02
    assert group_index(0x00000041) == 0x01 ^ 0x01

    print("model self-test: %d failures over %d samples" % (failures, samples))
    return failures


if __name__ == "__main__":
    import sys
    sys.exit(1 if self_test() else 0)
