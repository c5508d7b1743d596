#!/usr/bin/env python3
"""Writes tests/cases/ref_vectors.hex, the decode, sample and lookup vectors
that the testbench checks its own reference package against."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import txs_model as m  # noqa: E402

DEFAULT_OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                           "..", "tests", "cases", "ref_vectors.hex")

# One 256-bit word a line, the type in bits 255:252; a sample takes four
# words in the order 2, 4, 5, 3.
#
#   type  fields
#   F     31:0 number of words that follow
#   1     248 qsel, 191:128 block, 127:0 decoded samples
#   2     243:116 descriptor, 115:92 u, 91:68 v, 67:36 wx wy cwx cwy
#   4     251:124 x0 x1 y0 y1 cx0 cx1 cy0 cy1 (16 bits each), 123:116 luma banks,
#         115:100 luma texel indices, 99:92 chroma banks, 91:76 chroma indices
#   5     251:104 luma tiles of positions 3 to 0, 103:0 chroma tiles
#   3     251:144 coefficients, 143:120 offsets, 119:24 texels Cr Cb Y, 23:0 RGB
#   6     248 sweep first, 243:116 descriptor, 115:92 u, 91:68 v,
#         7:0 misses (bit 2b luma, 2b + 1 chroma of bank b)
TYPE_COUNT = 0xF
TYPE_DECODE = 0x1
TYPE_SAMPLE_IN = 0x2
TYPE_SAMPLE_OUT = 0x3
TYPE_SAMPLE_FOOT = 0x4
TYPE_SAMPLE_TILES = 0x5
TYPE_LOOKUP = 0x6


def field(value, low, width):
    assert 0 <= value < (1 << width), (value, width)
    return value << low


def record(kind, body):
    assert body < (1 << 252)
    return kind << 252 | body


# Blocks

def pack_full(qp, dc, coefs):
    word = 1 << 63 | qp << 59 | dc << 51
    for (high, width), z in zip(m.COEF_FIELDS, coefs):
        word |= (z & ((1 << width) - 1)) << (high - width + 1)
    return word


def coef_limits():
    return [(-(1 << (width - 1)), (1 << (width - 1)) - 1) for _, width in m.COEF_FIELDS]


def decode_blocks(rng):
    blocks = []
    limits = coef_limits()

    # flat blocks, ignored bits random
    for value in (0, 1, 127, 128, 254, 255):
        blocks.append(rng.getrandbits(55) << 8 | value)
    for _ in range(40):
        blocks.append(rng.getrandbits(63))

    # extremes in every table entry
    for qp in range(16):
        blocks.append(pack_full(qp, 255, [hi for _, hi in limits]))
        blocks.append(pack_full(qp, 0, [lo for lo, _ in limits]))
        blocks.append(pack_full(qp, 255, [lo for lo, _ in limits]))
        blocks.append(pack_full(qp, 0, [hi for _, hi in limits]))
        blocks.append(pack_full(qp, 128, [lo if k % 2 else hi for k, (lo, hi) in enumerate(limits)]))
        blocks.append(pack_full(qp, 128, [hi if k % 2 else lo for k, (lo, hi) in enumerate(limits)]))

    # one coefficient alone at each limit
    for k, (lo, hi) in enumerate(limits):
        for z in (lo, hi):
            coefs = [0] * 13
            coefs[k] = z
            blocks.append(pack_full(15, rng.choice((0, 128, 255)), coefs))

    # random full blocks
    while len(blocks) < 300:
        blocks.append(1 << 63 | rng.getrandbits(63))
    return blocks


# Samples

def random_descriptor(rng):
    def pick(choices, width):
        return rng.choice(choices) if rng.random() < 0.5 else rng.getrandbits(width)

    return m.make_descriptor(
        luma_base=pick([0, (1 << 37) - 1, (1 << 37) - 5, 1 << 36], 37),
        luma_pitch=pick([0, 1, 2, (1 << 14) - 1], 14),
        width16_m1=pick([0, 1, 2, 4095, 4094], 12),
        height16_m1=pick([0, 1, 3, 4095], 12),
        chroma_base=pick([0, (1 << 26) - 1, (1 << 26) - 3], 26),
        chroma_pitch=pick([0, 1, (1 << 13) - 1], 13),
        wrap_u=rng.getrandbits(1),
        wrap_v=rng.getrandbits(1),
        qsel=rng.getrandbits(1),
        reserved=rng.getrandbits(11),
    )


def random_coordinate(rng, size):
    """A 16.8 coordinate, mostly near an edge of a plane of size texels."""
    edge = rng.choice((0, size, 2 * size, 1 << 16))
    choice = rng.random()
    if choice < 0.2:
        return rng.getrandbits(24)
    if choice < 0.3:
        return rng.choice((0, (1 << 24) - 1, 127, 128, 383, 384))
    coord = edge * 256 + rng.randint(-512, 512)
    return m.clamp(coord, 0, (1 << 24) - 1)


def random_texel(rng):
    return rng.choice((0, 255, rng.getrandbits(8), rng.getrandbits(8)))


def random_image(rng):
    image = [rng.getrandbits(8) for _ in range(256)]
    for i in range(9):
        if rng.random() < 0.3:
            coef = rng.choice((-2048, 2047, 0, 256, -256))
        else:
            coef = rng.randint(-2048, 2047)
        word = (coef & 0xFFF) | rng.getrandbits(4) << 12
        image[0x80 + 2 * i] = word & 0xFF
        image[0x81 + 2 * i] = word >> 8
    return image


def sample_records(rng):
    image = random_image(rng)
    desc_word = random_descriptor(rng)
    image[0:16] = list(desc_word.to_bytes(16, "little"))
    cfg = m.Config(image)
    desc = cfg.desc[0]
    u = random_coordinate(rng, desc.width)
    v = random_coordinate(rng, desc.height)
    fp = m.Footprint(desc, u, v)

    luma = [random_texel(rng) for _ in range(4)]
    cb = [random_texel(rng) for _ in range(4)]
    cr = [random_texel(rng) for _ in range(4)]
    red, green, blue = m.filter_and_convert(cfg, fp, luma, cb, cr)
    m.lookups(desc, fp)

    sample_in = (field(desc_word, 116, 128) | field(u, 92, 24) | field(v, 68, 24)
                 | field(fp.wx, 60, 8) | field(fp.wy, 52, 8)
                 | field(fp.cwx, 44, 8) | field(fp.cwy, 36, 8))

    coords = (fp.x0, fp.x1, fp.y0, fp.y1, fp.cx0, fp.cx1, fp.cy0, fp.cy1)
    foot = 0
    for i, c in enumerate(coords):
        foot |= field(c, 236 - 16 * i, 16)
    for p, (x, y) in enumerate(fp.luma_positions()):
        foot |= field(m.bank_of(x, y), 116 + 2 * p, 2) | field(m.texel_index(x, y), 100 + 4 * p, 4)
    for p, (x, y) in enumerate(fp.chroma_positions()):
        foot |= field(m.bank_of(x, y), 92 + 2 * p, 2) | field(m.texel_index(x, y), 76 + 4 * p, 4)

    tiles = 0
    for p, (x, y) in enumerate(fp.luma_positions()):
        tiles |= field(m.luma_tile(desc, x, y), 104 + 37 * p, 37)
    for p, (x, y) in enumerate(fp.chroma_positions()):
        tiles |= field(m.chroma_tile(desc, x, y), 26 * p, 26)

    sample_out = 0
    for i in range(9):
        sample_out |= field(cfg.coef[i] & 0xFFF, 144 + 12 * i, 12)
    for c in range(3):
        sample_out |= field(cfg.offset[c], 120 + 8 * c, 8)
    for p in range(4):
        sample_out |= (field(luma[p], 24 + 8 * p, 8) | field(cb[p], 56 + 8 * p, 8)
                       | field(cr[p], 88 + 8 * p, 8))
    sample_out |= red << 16 | green << 8 | blue

    return [record(TYPE_SAMPLE_IN, sample_in), record(TYPE_SAMPLE_FOOT, foot),
            record(TYPE_SAMPLE_TILES, tiles), record(TYPE_SAMPLE_OUT, sample_out)]


# Lookup sequences

def lookup_descriptors(rng):
    """Surfaces whose tile rows share sets, so that lookups evict each other."""
    descs = []
    for k in range(4):
        width = 16 * rng.randint(1, 4)
        descs.append(m.make_descriptor(
            luma_base=rng.getrandbits(37), luma_pitch=rng.choice((128, 256, 64)),
            width16_m1=width // 16 - 1, height16_m1=rng.randint(3, 15),
            chroma_base=rng.getrandbits(26), chroma_pitch=rng.choice((32, 64, 16)),
            wrap_u=rng.getrandbits(1), wrap_v=rng.getrandbits(1), qsel=0))
    return descs


def lookup_records(rng, count):
    points = []
    for word in lookup_descriptors(rng):
        desc = m.Descriptor(word)
        for _ in range(6):
            points.append((word, rng.randint(0, desc.width * 256 + 255), rng.randint(0, desc.height * 256 + 255)))
    cache = m.Cache()
    records = []
    for i in range(count):
        sweep = 1 if i > 0 and rng.random() < 0.02 else 0
        if sweep:
            cache.sweep()
        word, u, v = rng.choice(points)
        desc = m.Descriptor(word)
        mask = cache.sample(desc, m.Footprint(desc, u, v))
        records.append(record(TYPE_LOOKUP, field(sweep, 248, 1) | field(word, 116, 128)
                              | field(u, 92, 24) | field(v, 68, 24) | field(mask, 0, 8)))
    return records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--samples", type=int, default=300)
    parser.add_argument("--lookups", type=int, default=400)
    parser.add_argument("-o", "--output", default=DEFAULT_OUT)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    records = []
    for block in decode_blocks(rng):
        for qsel in (0, 1):
            decoded = m.samples_to_int(m.decode_block(block, qsel))
            records.append(record(TYPE_DECODE, field(qsel, 248, 1) | field(block, 128, 64) | decoded))
    for _ in range(args.samples):
        records.extend(sample_records(rng))
    records.extend(lookup_records(rng, args.lookups))

    with open(args.output, "w") as out:
        out.write("// Generated by model/make_vectors.py --seed %d --samples %d --lookups %d from model/txs_model.py.\n"
                  % (args.seed, args.samples, args.lookups))
        out.write("// Do not edit: run the script again instead.\n")
        out.write("%064x\n" % record(TYPE_COUNT, len(records)))
        for word in records:
            out.write("%064x\n" % word)
    print("%d records written to %s" % (len(records), os.path.normpath(args.output)))


if __name__ == "__main__":
    main()
