#!/usr/bin/env python3
# ============================================================================
# rtx_model.py  Reference model: framing, RS code, interleaver
# ============================================================================

import argparse
import os
import random
import sys

GENERATOR = "model/rtx_model.py --cases tests/cases"

# ============================================================================
# GF(256) and Reed-Solomon encoder
# ============================================================================

FIELD_POLY = 0x11D

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def rs_generator(r):
    """Coefficients of prod_{i<r} (x + alpha^i), highest degree first."""
    poly = [1]
    for i in range(r):
        root = EXP[i]
        product = poly + [0]
        for k in range(len(poly)):
            product[k + 1] ^= gf_mul(poly[k], root)
        poly = product
    return poly


def rs_check_bytes(data, r):
    """Remainder of data(x) * x^r mod g(x), highest degree first."""
    if r == 0:
        return []
    generator = rs_generator(r)
    remainder = [0] * r
    for byte in data:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for k in range(r):
                remainder[k] ^= gf_mul(feedback, generator[k + 1])
    return remainder


def rs_syndromes(codeword, r):
    syndromes = []
    for i in range(r):
        value = 0
        for byte in codeword:
            value = gf_mul(value, EXP[i]) ^ byte
        syndromes.append(value)
    return syndromes


# ============================================================================
# DTU framing and line stream
# ============================================================================

HEADER_BYTES = 5


def frame_dtu(sid, timestamp, payload, q, k):
    size = q * k
    if len(payload) > size - HEADER_BYTES:
        raise ValueError("payload does not fit the DTU")
    header = [sid & 0xFF, (timestamp >> 8) & 0xFF, timestamp & 0xFF,
              (len(payload) >> 8) & 0xFF, len(payload) & 0xFF]
    return header + list(payload) + [0] * (size - HEADER_BYTES - len(payload))


def parse_dtu(dtu):
    length = (dtu[3] << 8) | dtu[4]
    return {"sid": dtu[0], "ts": (dtu[1] << 8) | dtu[2], "len": length,
            "payload": dtu[HEADER_BYTES:HEADER_BYTES + length],
            "idle": dtu[HEADER_BYTES + length:]}


def encode_dtu(dtu, n, r, q):
    """Q codewords of K data bytes followed by R check bytes."""
    k = n - r
    stream = []
    for index in range(q):
        data = dtu[index * k:(index + 1) * k]
        stream += data + rs_check_bytes(data, r)
    return stream


def timestamp(cycles_since_release):
    return (cycles_since_release >> 4) & 0xFFFF


# ============================================================================
# Interleaver from the VDSL2 delay rule
# ============================================================================

def branch_of_output(t, i, d):
    """Branch j whose byte leaves at time t: D*j = t (mod I)."""
    for j in range(i):
        if (d * j - t) % i == 0:
            return j
    raise ValueError("D and I are not coprime")


def interleave(stream, i, d):
    """Byte u of the input (branch u mod I) leaves at u + (D-1)(u mod I).

    Returns the source index of each output byte, None where no input
    byte has arrived yet (the hardware sends stale buffer contents there).
    """
    order = []
    for t in range(len(stream)):
        j = branch_of_output(t, i, d)
        source = t - (d - 1) * j
        order.append(source if source >= 0 else None)
    return order


def deinterleave(received, i, d):
    """Far end: input byte u is received at output position u + (D-1)(u mod I)."""
    recovered = []
    u = 0
    while True:
        position = u + (d - 1) * (u % i)
        if position >= len(received):
            return recovered
        recovered.append(received[position])
        u += 1


def derive_steps(i, d):
    """DINV, DSTEP and DWRAP register values for block length I and depth D."""
    if i == 1:
        return 0, 0, 0
    dinv = pow(d, -1, i)
    return dinv, (d - 1) * dinv, (d - 1) * i


def address_generator(count, i, d, length):
    """Address generator as the hardware keeps it, incrementally.

    Yields (write address or None for a bypass byte, read address or None,
    delay) for bytes t = 0 .. count-1.
    """
    dinv, dstep, dwrap = derive_steps(i, d)
    j = 0
    delay = 0
    for t in range(count):
        write = t % length
        if delay == 0:
            yield None, None, 0
        else:
            yield write, (write - delay) % length, delay
        j_next = j + dinv
        if j_next >= i:
            j_next -= i
            delay = (delay + dstep - dwrap) & 0xFFF
        else:
            delay = (delay + dstep) & 0xFFF
        j = j_next


def interleave_hardware(stream, i, d, length):
    """Circular buffer of L bytes driven by the address generator."""
    buffer = [None] * length
    output = []
    for t, (write, read, delay) in enumerate(address_generator(len(stream), i, d, length)):
        if write is None:
            output.append(stream[t])
        else:
            output.append(buffer[read])
            buffer[write] = stream[t]
    return output


# ============================================================================
# Bank mapping
# ============================================================================

def bank_map(line, address):
    """Bank, 9-bit bank word and byte lane of byte address a of line n."""
    low = address & 7
    middle = (address >> 3) & 7
    upper = (address >> 6) & 7
    top = (address >> 9) & 3
    bank = (low + middle + upper + top + (line & 7)) % 8
    word = ((line & 0xF) << 5) | ((address >> 6) & 0x1F)
    lane = (address >> 3) & 7
    return bank, word, lane


# ============================================================================
# Self-check
# ============================================================================

PROFILES = [
    # I, D, L
    (16, 67, 2048),
    (35, 12, 2048),
    (16, 137, 2041),
    (3, 2, 3),
    (2, 3, 3),
    (5, 1, 2048),
    (1, 1, 16),
    (255, 2, 2048),
    (8, 3, 64),
    (48, 43, 2048),
    (60, 7, 2048),
    (32, 5, 125),
]


def self_check():
    failures = 0

    # check bytes give zero syndromes
    generator = random.Random(7)
    for r in (2, 4, 8, 16):
        for n in (32, 64, 255):
            data = [generator.randrange(256) for _ in range(n - r)]
            word = data + rs_check_bytes(data, r)
            if any(rs_syndromes(word, r)):
                print(f"FAIL rs n={n} r={r}")
                failures += 1

    # both interleavers agree and the deinterleaver inverts them
    for i, d, length in PROFILES:
        count = (d - 1) * (i - 1) + 6 * i + 40
        stream = list(range(count))
        order = interleave(stream, i, d)
        hardware = interleave_hardware(stream, i, d, length)
        for t in range(count):
            if order[t] is not None and hardware[t] != order[t]:
                print(f"FAIL interleaver I={i} D={d} L={length} t={t}")
                failures += 1
                break
        recovered = deinterleave(order, i, d)
        if recovered != stream[:len(recovered)] or len(recovered) < count - (d - 1) * (i - 1):
            print(f"FAIL deinterleaver I={i} D={d}")
            failures += 1
        sent = sorted(x for x in order if x is not None)
        if len(sent) != len(set(sent)):
            print(f"FAIL duplicate output I={i} D={d}")
            failures += 1

    # the delay rule of the branch of byte t differs from the byte sent at t
    order = interleave(list(range(80)), 35, 12)
    if order[36] != 3:
        print("FAIL I=35 D=12 order")
        failures += 1

    # DTU framing round trip
    payload = [generator.randrange(256) for _ in range(40)]
    dtu = frame_dtu(0x81, 0x1234, payload, 2, 56)
    fields = parse_dtu(dtu)
    if fields["sid"] != 0x81 or fields["ts"] != 0x1234 or fields["payload"] != payload \
            or any(fields["idle"]):
        print("FAIL DTU framing")
        failures += 1

    # bank spread of one line's consecutive addresses
    banks = [bank_map(5, a)[0] for a in range(64)]
    if sorted(banks[:8]) != list(range(8)):
        print("FAIL bank map")
        failures += 1

    print("model self-check", "FAIL" if failures else "PASS")
    return failures == 0


# ============================================================================
# Test case files
# ============================================================================

def write_hex(path, title, description, values, width):
    digits = width // 4
    with open(path, "w") as handle:
        handle.write(f"// {title}  {description}\n")
        handle.write(f"// generated by {GENERATOR}\n")
        for start in range(0, len(values), 16):
            handle.write(" ".join(f"{v:0{digits}x}" for v in values[start:start + 16]) + "\n")


def case_rs(folder):
    generator = random.Random(11)
    values = []
    for n, r in [(32, 16), (64, 8), (240, 16), (255, 16), (245, 16), (255, 2),
                 (40, 4), (33, 0), (128, 10), (255, 14), (47, 6), (200, 12)]:
        data = [generator.randrange(256) for _ in range(n - r)]
        if n == 240:
            data = [0] * (n - r)
            data[0] = 1
        values += [n, r] + data + rs_check_bytes(data, r)
    values += [0, 0]
    write_hex(os.path.join(folder, "rs_codewords.hex"), "rs_codewords.hex",
              "RS codewords: N, R, then N bytes", values, 8)


def case_profiles(folder):
    values = []
    for i, d, length in PROFILES:
        dinv, dstep, dwrap = derive_steps(i, d)
        values += [i, d, length, dinv, dstep, dwrap]
    values += [0] * 6
    write_hex(os.path.join(folder, "il_profiles.hex"), "il_profiles.hex",
              "interleaver I, D, L, DINV, DSTEP, DWRAP", values, 16)


def case_order(folder, i, d, length):
    count = (d - 1) * (i - 1) + 8 * i + 64
    order = interleave(list(range(count)), i, d)
    dinv, dstep, dwrap = derive_steps(i, d)
    values = [i, d, length, dinv, dstep, dwrap, count]
    values += [0xFFFF if x is None else x for x in order]
    name = f"il_order_i{i}_d{d}.hex"
    write_hex(os.path.join(folder, name), name,
              "interleaver source index per output byte", values, 16)
    return name


def case_dtu(folder):
    generator = random.Random(5)
    n, r, q = 64, 8, 2
    k = n - r
    values = [n, r, q, 3]
    expected = []
    for sid, length in [(0, q * k - HEADER_BYTES), (1, 17), (2, 0)]:
        payload = [generator.randrange(256) for _ in range(length)]
        ts = 0x0100 + 3 * sid
        dtu = frame_dtu(sid, ts, payload, q, k)
        values += encode_dtu(dtu, n, r, q)
        expected += [sid, ts >> 8, ts & 0xFF, length >> 8, length & 0xFF]
    values += expected
    write_hex(os.path.join(folder, "dtu_stream.hex"), "dtu_stream.hex",
              "N, R, Q, count, encoded DTUs, then each DTU's header", values, 8)


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    case_rs(folder)
    case_profiles(folder)
    names = [case_order(folder, i, d, length)
             for i, d, length in [(16, 67, 2048), (35, 12, 2048), (16, 137, 2041), (3, 2, 3)]]
    case_dtu(folder)
    print("wrote", ", ".join(["rs_codewords.hex", "il_profiles.hex"] + names + ["dtu_stream.hex"]))


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Cistus-RTX reference model")
    parser.add_argument("--check", action="store_true", help="run the model's self-check")
    parser.add_argument("--cases", metavar="FOLDER", help="write the test case files")
    parser.add_argument("--steps", nargs=2, type=int, metavar=("I", "D"),
                        help="print DINV, DSTEP and DWRAP")
    arguments = parser.parse_args()
    status = True
    if arguments.steps:
        i, d = arguments.steps
        print("DINV %d DSTEP %d DWRAP %d" % derive_steps(i, d))
    if arguments.check or not (arguments.cases or arguments.steps):
        status = self_check()
    if arguments.cases:
        write_cases(arguments.cases)
    return 0 if status else 1


if __name__ == "__main__":
    sys.exit(main())
