"""Reference model of the Roseroot-TXS sampling arithmetic, bit for bit."""

LUMA_TILE_BITS = 37
CHROMA_TILE_BITS = 26

STEPS = (
    (1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 20, 24, 28, 32),
    (2, 4, 6, 8, 10, 12, 14, 16, 20, 24, 28, 32, 40, 48, 56, 64),
)

# frequency position (row, column) of coefficient k, k = 0 being DC
ZIGZAG = (
    (0, 0), (0, 1), (1, 0), (2, 0), (1, 1), (0, 2), (0, 3), (1, 2),
    (2, 1), (3, 0), (3, 1), (2, 2), (1, 3), (2, 3), (3, 2), (3, 3),
)

# (high bit, width) of coefficients z1 to z13
COEF_FIELDS = tuple(
    [(50 - 5 * i, 5) for i in range(3)]
    + [(35 - 4 * i, 4) for i in range(6)]
    + [(11 - 3 * i, 3) for i in range(4)]
)


def bits(value, high, width):
    return (value >> (high - width + 1)) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# Block decode

def unpack(block):
    """Returns (full, qp, dc, coefficients z1..z15) of a 64-bit block."""
    full = bits(block, 63, 1)
    qp = bits(block, 62, 4)
    dc = bits(block, 58, 8)
    coefs = [signed(bits(block, high, width), width) for high, width in COEF_FIELDS]
    return full, qp, dc, coefs + [0, 0]


def transform4(a, b, c, d):
    e = a + c
    f = a - c
    g = (b >> 1) - d
    h = b + (d >> 1)
    return (e + h, f + g, f - g, e - h)


def decode_block(block, qsel):
    """Returns the 16 samples of a block, sample (x, y) at index 4y + x."""
    full, qp, dc, coefs = unpack(block)
    if not full:
        return [block & 0xFF] * 16

    step = STEPS[qsel][qp]
    w = [[0] * 4 for _ in range(4)]
    w[0][0] = dc * 64
    for k in range(1, 16):
        r, c = ZIGZAG[k]
        w[r][c] = coefs[k - 1] * step

    rows = [list(transform4(*w[r])) for r in range(4)]
    out = [[0] * 4 for _ in range(4)]
    for x in range(4):
        column = transform4(rows[0][x], rows[1][x], rows[2][x], rows[3][x])
        for y in range(4):
            out[y][x] = column[y]

    return [clamp((out[i >> 2][i & 3] + 32) >> 6, 0, 255) for i in range(16)]


def samples_to_int(samples):
    return sum(s << (8 * i) for i, s in enumerate(samples))


# Registers

class Descriptor:
    def __init__(self, word):
        self.word = word
        self.luma_base = bits(word, 36, 37)
        self.luma_pitch = bits(word, 50, 14)
        self.width16_m1 = bits(word, 62, 12)
        self.height16_m1 = bits(word, 74, 12)
        self.chroma_base = bits(word, 100, 26)
        self.chroma_pitch = bits(word, 113, 13)
        self.wrap_u = bits(word, 114, 1)
        self.wrap_v = bits(word, 115, 1)
        self.qsel = bits(word, 116, 1)

    @property
    def width(self):
        return 16 * (self.width16_m1 + 1)

    @property
    def height(self):
        return 16 * (self.height16_m1 + 1)


def make_descriptor(luma_base=0, luma_pitch=0, width16_m1=0, height16_m1=0,
                    chroma_base=0, chroma_pitch=0, wrap_u=0, wrap_v=0, qsel=0,
                    reserved=0):
    word = (luma_base
            | luma_pitch << 37
            | width16_m1 << 51
            | height16_m1 << 63
            | chroma_base << 75
            | chroma_pitch << 101
            | wrap_u << 114
            | wrap_v << 115
            | qsel << 116
            | reserved << 117)
    return word


class Config:
    """Core-side configuration decoded from the 256-byte register image."""

    def __init__(self, image):
        def word(address, count):
            return int.from_bytes(bytes(image[address:address + count]), "little")

        self.desc = [Descriptor(word(16 * d, 16)) for d in range(8)]
        self.coef = [signed(word(0x80 + 2 * i, 2), 12) for i in range(9)]
        self.offset = [image[0x92], image[0x93], image[0x94]]
        self.window = word(0x98, 2) & 0x3FF


# Footprint

def fix_coordinate(x, n, wrap):
    if wrap:
        if x < 0:
            return n - 1
        if x >= n:
            x -= n
            if x >= n:
                x = n - 1
        return x
    return clamp(x, 0, n - 1)


def axis(coord, n, wrap):
    """Coordinate in 16.8 texels to (c0, c1, weight) inside a plane of n texels."""
    s = coord - 128
    c0 = s >> 8
    return fix_coordinate(c0, n, wrap), fix_coordinate(c0 + 1, n, wrap), s & 0xFF


class Footprint:
    def __init__(self, desc, u, v):
        self.x0, self.x1, self.wx = axis(u, desc.width, desc.wrap_u)
        self.y0, self.y1, self.wy = axis(v, desc.height, desc.wrap_v)
        self.cx0, self.cx1, self.cwx = axis(u >> 1, desc.width // 2, desc.wrap_u)
        self.cy0, self.cy1, self.cwy = axis(v >> 1, desc.height // 2, desc.wrap_v)

    def luma_positions(self):
        return [(self.x0, self.y0), (self.x1, self.y0), (self.x0, self.y1), (self.x1, self.y1)]

    def chroma_positions(self):
        return [(self.cx0, self.cy0), (self.cx1, self.cy0), (self.cx0, self.cy1), (self.cx1, self.cy1)]


def bank_of(x, y):
    return ((y >> 2) & 1) << 1 | ((x >> 2) & 1)


def texel_index(x, y):
    return 4 * (y & 3) + (x & 3)


def luma_tile(desc, x, y):
    return (desc.luma_base + (y >> 3) * desc.luma_pitch + (x >> 3)) % (1 << LUMA_TILE_BITS)


def chroma_tile(desc, x, y):
    return (desc.chroma_base + (y >> 3) * desc.chroma_pitch + (x >> 3)) % (1 << CHROMA_TILE_BITS)


def luma_address(tile, bank):
    return tile << 2 | bank


def chroma_address(window, tile, bank):
    return window << 29 | tile << 3 | bank << 1


def lookups(desc, fp):
    """Bank steering: per bank, the luma and chroma tile looked up and the
    positions that each serves as {position: texel index}."""
    banks = [{"luma": None, "chroma": None, "luma_pos": {}, "chroma_pos": {}} for _ in range(4)]
    for plane, positions, tile_of in (
        ("luma", fp.luma_positions(), luma_tile),
        ("chroma", fp.chroma_positions(), chroma_tile),
    ):
        for p, (x, y) in enumerate(positions):
            bank = banks[bank_of(x, y)]
            tile = tile_of(desc, x, y)
            if bank[plane] is not None and bank[plane] != tile:
                raise AssertionError("two blocks of one footprint in one bank")
            bank[plane] = tile
            bank[plane + "_pos"][p] = texel_index(x, y)
    return banks


# Filter and colour conversion

def bilinear(t, wx, wy):
    h0 = t[0] * (256 - wx) + t[1] * wx
    h1 = t[2] * (256 - wx) + t[3] * wx
    return (h0 * (256 - wy) + h1 * wy + 32768) >> 16


def convert(cfg, y, cb, cr):
    d = (y - cfg.offset[0], cb - cfg.offset[1], cr - cfg.offset[2])
    out = []
    for r in range(3):
        s = sum(cfg.coef[3 * r + c] * d[c] for c in range(3)) + 128
        out.append(clamp(s >> 8, 0, 255))
    return out


def filter_and_convert(cfg, fp, luma, cb, cr):
    y = bilinear(luma, fp.wx, fp.wy)
    b = bilinear(cb, fp.cwx, fp.cwy)
    r = bilinear(cr, fp.cwx, fp.cwy)
    return convert(cfg, y, b, r)


def sample(cfg, request, fetch):
    """Result {tag, R, G, B} of a 64-bit request. fetch(plane, address, qsel)
    returns the 16 decoded samples of the block at a fill address."""
    tag = bits(request, 63, 8)
    v = bits(request, 50, 24)
    u = bits(request, 26, 24)
    desc = cfg.desc[bits(request, 2, 3)]
    fp = Footprint(desc, u, v)

    luma = []
    for x, y in fp.luma_positions():
        block = fetch(0, luma_address(luma_tile(desc, x, y), bank_of(x, y)), desc.qsel)
        luma.append(block[texel_index(x, y)])

    cb, cr = [], []
    for x, y in fp.chroma_positions():
        address = chroma_address(cfg.window, chroma_tile(desc, x, y), bank_of(x, y))
        cb.append(fetch(1, address, desc.qsel)[texel_index(x, y)])
        cr.append(fetch(1, address | 1, desc.qsel)[texel_index(x, y)])

    red, green, blue = filter_and_convert(cfg, fp, luma, cb, cr)
    return tag << 24 | red << 16 | green << 8 | blue


# Cache banks

class Cache:
    """Tags and not-recently-used bits of the four banks."""

    LUMA_SETS = 128
    CHROMA_SETS = 32

    def __init__(self):
        self.sweep()

    def sweep(self):
        self.tags = {
            "luma": [[[None, None] for _ in range(self.LUMA_SETS)] for _ in range(4)],
            "chroma": [[[None, None] for _ in range(self.CHROMA_SETS)] for _ in range(4)],
        }
        self.nru = {
            "luma": [[0] * self.LUMA_SETS for _ in range(4)],
            "chroma": [[0] * self.CHROMA_SETS for _ in range(4)],
        }

    def lookup(self, plane, bank, tile):
        """True on a hit; a miss allocates the victim way."""
        sets = len(self.tags[plane][bank])
        ways = self.tags[plane][bank][tile % sets]
        tag = tile // sets
        nru = self.nru[plane][bank]
        for way in (0, 1):
            if ways[way] == tag:
                nru[tile % sets] = 1 - way
                return True
        if ways[0] is None:
            victim = 0
        elif ways[1] is None:
            victim = 1
        else:
            victim = nru[tile % sets]
        ways[victim] = tag
        nru[tile % sets] = 1 - victim
        return False

    def sample(self, desc, fp):
        """Misses of one sample as a mask: bit 2b luma, bit 2b + 1 chroma of bank b."""
        banks = lookups(desc, fp)
        mask = 0
        for b in range(4):
            for i, plane in enumerate(("luma", "chroma")):
                if banks[b][plane] is not None and not self.lookup(plane, b, banks[b][plane]):
                    mask |= 1 << (2 * b + i)
        return mask
