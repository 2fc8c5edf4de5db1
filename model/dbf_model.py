"""Bit-exact reference model of the Bobwhite-DBF registers, tables and beam arithmetic."""

MASK32 = 0xFFFFFFFF

# register addresses
ID = 0x0000
CTRL = 0x0001
WIN_DELAY = 0x0002
WIN_LENGTH = 0x0003
GEOM = 0x0004
BANKS = 0x0005
STATUS = 0x0006
IRQ_MASK = 0x0007
BIST = 0x0008

# table bases
DEM_BASE = (0x1000, 0x1800)
ANG_BASE = (0x2000, 0x2100)
WGT_BASE = 0x4000

# CTRL bits
COMB_EN = 1
CORE_RESET = 2
RX_RESET = 4

# STATUS bits
RX_OVERFLOW = 1
STROBE_EARLY = 2
TABLE_ERR = 4
WEIGHT_ERR = 8
RECENTERED = 16
SATURATED = 32
WINDOW_OPEN = 256

ZERO_SAMPLE = ((0, 0),) * 8

# macro numbers, in the order of the BIST register's fail bits
ANG_MACRO = 4
WGT_MACRO = 6


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sample_word(elements):
    """Pack eight (I, Q) pairs into the 192-bit receive word, element 0 lowest."""
    word = 0
    for e, (i, q) in enumerate(elements):
        word |= (((i & 0xFFF) << 12) | (q & 0xFFF)) << (24 * e)
    return word


def unpack_sample(word):
    return tuple((signed(word >> (24 * e + 12), 12), signed(word >> (24 * e), 12)) for e in range(8))


def weight_word(wi, wq, spare=0):
    return ((spare & 0xFF) << 24) | ((wi & 0xFFF) << 12) | (wq & 0xFFF)


def output_word(vi, vq):
    return ((vi & 0xFFFF) << 16) | (vq & 0xFFFF)


class Chip:
    """Register-level state of the chip; the caller orders the calls in time."""

    def __init__(self, slots):
        self.slots = slots
        self.dem = [[None] * 4096 for _ in range(2)]
        self.ang = [[None] * 256 for _ in range(2)]
        self.wgt = [[None] * 1024 for _ in range(slots)]
        self.bist = None
        self.bist_mode = 0
        self.faults = []
        self.reset()

    # resets

    def reset(self):
        self.ctrl = 0
        self.win_delay = 0
        self.win_length = 0
        self.geom = 0
        self.irq_mask = 0
        self.dem_ready = 0
        self.ang_ready = 0
        self.tile_seen = 0
        self.dem_active = 0
        self.ang_active = 0
        self.status = 0
        self.core_reset()

    def core_reset(self):
        self.history = [ZERO_SAMPLE] * 8
        self.window = None
        self.count = 0

    def bist_run(self):
        for bank in self.dem:
            bank[:] = [0] * 4096
        for bank in self.ang:
            bank[:] = [0] * 256
        for table in self.wgt:
            table[:] = [0] * 1024
        self.bist = (self.bist or 0) | 1

    # stuck bits: (macro, macro address, bit, value)

    def stuck(self, macro, address, word):
        """A word read from a macro cell, with the stuck bits of that cell."""
        for m, a, bit, value in self.faults:
            if (m, a) == (macro, address):
                word = word & ~(1 << bit) | value << bit
        return word

    def unfaulted(self, macro, address):
        """Stop at a functional read of a stuck DEM or angle cell, whose effect is not modelled."""
        for m, a, bit, value in self.faults:
            if (m, a) == (macro, address):
                raise ValueError("functional read of the stuck cell %d of macro %d" % (address, macro))

    # register and table access

    def decode(self, addr):
        if addr < 0x100:
            return ("reg", addr)
        for bank, base in enumerate(DEM_BASE):
            if base <= addr < base + 0x800:
                return ("dem", bank, addr - base)
        for bank, base in enumerate(ANG_BASE):
            if base <= addr < base + 0x100:
                return ("ang", bank, addr - base)
        if WGT_BASE <= addr < WGT_BASE + 0x400 * self.slots:
            return ("wgt", (addr - WGT_BASE) >> 10, addr & 0x3FF)
        return ("none",)

    def table_writable(self, kind, bank):
        if kind == "dem":
            return bank != self.dem_active and not self.dem_ready
        return bank != self.ang_active and not self.ang_ready

    def write(self, addr, data):
        place = self.decode(addr)
        kind = place[0]
        if kind == "reg":
            self.write_register(addr, data)
        elif kind in ("dem", "ang"):
            if self.bist_mode:
                return
            _, bank, index = place
            if not self.table_writable(kind, bank):
                self.status |= TABLE_ERR
            elif kind == "dem":
                self.dem[bank][2 * index] = signed(data, 16)
                self.dem[bank][2 * index + 1] = signed(data >> 16, 16)
            else:
                self.ang[bank][index] = data
        elif kind == "wgt":
            if self.bist_mode:
                return
            _, slot, index = place
            if self.ctrl & COMB_EN:
                self.status |= WEIGHT_ERR
            else:
                self.wgt[slot][index] = data

    def write_register(self, addr, data):
        if addr == CTRL:
            self.ctrl = data & 7
        elif addr == WIN_DELAY:
            self.win_delay = data & 0xFFFF
        elif addr == WIN_LENGTH:
            self.win_length = data & 0xFFFF
        elif addr == GEOM:
            self.geom = data & 0x1FF7
        elif addr == BANKS:
            if data & 1:
                self.dem_ready = 1
            if data & 2:
                self.ang_ready = 1
        elif addr == STATUS:
            self.status &= ~(data & 0x3F)
        elif addr == IRQ_MASK:
            self.irq_mask = data & 0x3F

    def read(self, addr):
        """Return (value, mask) and set the error bit of a refused read."""
        value, mask, error = self.peek(addr)
        self.status |= error
        return value, mask

    def peek(self, addr):
        """Return (value, mask, error bit); mask clears the bits that the specification leaves open."""
        place = self.decode(addr)
        kind = place[0]
        if kind == "reg":
            return self.read_register(addr) + (0,)
        if kind in ("dem", "ang", "wgt") and self.bist_mode:
            return 0, 0, 0
        if kind == "dem":
            _, bank, index = place
            if bank == self.dem_active:
                return 0, MASK32, TABLE_ERR
            self.unfaulted(2 * bank + (index & 1), index >> 1)
            low, high = self.dem[bank][2 * index], self.dem[bank][2 * index + 1]
            value = ((high or 0) & 0xFFFF) << 16 | ((low or 0) & 0xFFFF)
            mask = (0 if high is None else 0xFFFF0000) | (0 if low is None else 0xFFFF)
            return value, mask, 0
        if kind == "ang":
            _, bank, index = place
            if bank == self.ang_active:
                return 0, MASK32, TABLE_ERR
            self.unfaulted(ANG_MACRO + bank, index)
            word = self.ang[bank][index]
            return (0, 0, 0) if word is None else (word, MASK32, 0)
        if kind == "wgt":
            _, slot, index = place
            if self.ctrl & COMB_EN:
                return 0, MASK32, WEIGHT_ERR
            word = self.wgt[slot][index]
            return (0, 0, 0) if word is None else (self.stuck(WGT_MACRO + slot, index, word), MASK32, 0)
        return 0, MASK32, 0

    def writable(self, addr):
        """True if a table write to addr would be performed now."""
        place = self.decode(addr)
        if place[0] in ("dem", "ang"):
            return not self.bist_mode and self.table_writable(place[0], place[1])
        if place[0] == "wgt":
            return not self.bist_mode and not self.ctrl & COMB_EN
        return False

    def read_register(self, addr):
        if addr == ID:
            return 0x0DBF0100 | self.slots, MASK32
        if addr == CTRL:
            return self.ctrl, MASK32
        if addr == WIN_DELAY:
            return self.win_delay, MASK32
        if addr == WIN_LENGTH:
            return self.win_length, MASK32
        if addr == GEOM:
            return self.geom, MASK32
        if addr == BANKS:
            return self.banks(), MASK32
        if addr == STATUS:
            return self.status, MASK32
        if addr == IRQ_MASK:
            return self.irq_mask, MASK32
        if addr == BIST:
            return (0, 0) if self.bist is None else (self.bist, MASK32)
        return 0, MASK32

    def banks(self):
        dem_pending = self.tile_seen & self.dem_ready
        return (self.dem_ready | self.ang_ready << 1 | self.tile_seen << 2 | dem_pending << 3
                | self.ang_ready << 4 | self.dem_active << 8 | self.ang_active << 9)

    def irq(self):
        return int(bool(self.status & self.irq_mask & 0x3F))

    # strobes and slots

    def tile_strobe(self):
        self.tile_seen = 1

    def window_busy(self, n):
        """True if a strobe attached to core sample n finds the window logic busy."""
        if self.window is None:
            return False
        a, delay, length = self.window
        return n < a + delay + length

    def accept_strobe(self):
        """Accept a pulse strobe at the current slot and apply the pending swaps."""
        a = self.count
        self.window = (a, max(self.win_delay, 2), self.win_length)
        if self.tile_seen and self.dem_ready:
            self.dem_active ^= 1
            self.dem_ready = 0
            self.tile_seen = 0
        if self.ang_ready:
            self.ang_active ^= 1
            self.ang_ready = 0

    def window_index(self, n):
        if self.window is None:
            return None
        a, delay, length = self.window
        r = n - a - delay
        return r if 0 <= r < length else None

    def slot(self, sample, strobe=False, comb_en=None):
        """Start the slot of the next sample; return (range index or None, output word or None, accepted)."""
        n = self.count
        if comb_en is None:
            comb_en = self.ctrl & COMB_EN
        accepted = None
        if strobe:
            if self.window_busy(n):
                self.status |= STROBE_EARLY
                accepted = False
            else:
                self.accept_strobe()
                accepted = True
        self.history = [sample] + self.history[:7]
        r = self.window_index(n)
        word = None
        if r is not None and comb_en:
            word = self.beam(r)
        if self.window is not None:
            a, delay, length = self.window
            last = a + delay + length - 1 if length else a + delay - 1
            if n >= last:
                self.window = None
        self.count += 1
        return r, word, accepted

    # geometry and combiner

    def geometry(self, r):
        angle = min(max(self.angle_sum(r), 0), 65535)
        angle_bin = angle >> 9
        first = (angle_bin * (9 - self.slots)) >> 7
        return angle_bin, first

    def angle_sum(self, r):
        """Angle of range index r before clamping."""
        shift = self.geom & 7
        post_shift = min((self.geom >> 4) & 15, 8)
        heights = self.dem[self.dem_active]
        i = min(r >> shift, 4095)
        i1 = min(i + 1, 4095)
        f = r & ((1 << shift) - 1)
        if heights[i] is None or heights[i1] is None:
            raise ValueError("height %d read before it was loaded" % i)
        for word in (i >> 1, i1 >> 1):
            self.unfaulted(2 * self.dem_active + (word & 1), word >> 1)
        h = heights[i] + (((heights[i1] - heights[i]) * f) >> shift)
        p = min(r >> post_shift, 255)
        word = self.ang[self.ang_active][p]
        self.unfaulted(ANG_MACRO + self.ang_active, p)
        if word is None:
            raise ValueError("angle post %d read before it was loaded" % p)
        base = word & 0xFFFF
        slope = signed(word >> 16, 16)
        return base + ((slope * h) >> 12)

    def beam(self, r):
        angle_bin, first = self.geometry(r)
        out_shift = (self.geom >> 8) & 31
        yi = yq = 0
        for k in range(self.slots):
            element = first + k
            for t in range(8):
                w = self.wgt[k][8 * angle_bin + t]
                if w is None:
                    raise ValueError("weight %d/%d/%d read before it was loaded" % (k, angle_bin, t))
                w = self.stuck(WGT_MACRO + k, 8 * angle_bin + t, w)
                wi = signed(w >> 12, 12)
                wq = signed(w, 12)
                xi, xq = self.history[t][element]
                yi += xi * wi - xq * wq
                yq += xi * wq + xq * wi
        values = []
        for y in (yi, yq):
            v = y if out_shift == 0 else (y + (1 << (out_shift - 1))) >> out_shift
            if v > 32767 or v < -32768:
                self.status |= SATURATED
            values.append(min(max(v, -32768), 32767))
        return output_word(*values)
