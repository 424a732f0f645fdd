#!/usr/bin/env python3
"""Ondesa-LCP reference model"""

import copy

COLUMNS = 240
ROWS = 128
WINDOW = 16
BANKS = 8
CAMERAS = 8
PARTITION_HOPS = 8

EMPTY_LAYER = 0xFFFF
EMPTY_WORD = 0xFFFF_FFFF_FFFF_FFFF
MASK64 = (1 << 64) - 1

KIND_POINT = 0
KIND_MATRIX = 1
KIND_MARKER = 2
KIND_RESERVED = 3

FRAME_END = 240
DEPTH_MIN = 16
DEPTH_MAX = 65534
ROW_SHIFTS = (8, 8, 16)

RING_READ = 0
RING_WRITE = 1
RING_READ_RESPONSE = 2
RING_WRITE_RESPONSE = 3
STATUS_DONE = 0
STATUS_IN_RESET = 1
STATUS_NO_REGISTER = 2


def field(word, msb, lsb):
    return (word >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unsigned(value, width):
    if value < -(1 << (width - 1)) or value >= (1 << width):
        raise ValueError(f"{value} does not fit in {width} bits")
    return value & ((1 << width) - 1)


# Input words

def word_kind(word):
    return field(word, 63, 62)


def point_word(x, y, z, intensity=0, tag=0):
    return (unsigned(x, 14)
            | unsigned(y, 14) << 14
            | unsigned(z, 14) << 28
            | (intensity & 0xFF) << 42
            | (tag & 0x3) << 50)


def decode_point(word):
    return (signed(field(word, 13, 0), 14),
            signed(field(word, 27, 14), 14),
            signed(field(word, 41, 28), 14),
            field(word, 49, 42),
            field(word, 51, 50))


def matrix_word(camera, index, coefficients):
    word = KIND_MATRIX << 62 | (camera & 7) << 59 | (index & 3) << 57
    for position, value in enumerate(coefficients):
        word |= unsigned(value, 18) << (18 * position)
    return word


def matrix_words(camera, matrix):
    """Four words that load the 3x4 matrix (a list of three rows of four)."""
    flat = [matrix[n // 4][n % 4] for n in range(12)]
    return [matrix_word(camera, k, flat[3 * k:3 * k + 3]) for k in range(4)]


def decode_matrix(word):
    coefficients = [signed(field(word, 18 * p + 17, 18 * p), 18) for p in range(3)]
    return field(word, 61, 59), field(word, 58, 57), coefficients


def marker_word(camera, column, slice_number):
    return KIND_MARKER << 62 | (camera & 7) << 59 | (column & 0xFF) << 51 | (slice_number & 0xFFFF) << 32


def decode_marker(word):
    return field(word, 61, 59), field(word, 58, 51), field(word, 47, 32)


def header_word(camera, column, slice_number):
    return marker_word(camera, column, slice_number)


# Projection

def _reciprocal_entry(index):
    c = 32768 + 256 * index + 128
    return ((1 << 31) + c // 2) // c


RECIPROCAL = [_reciprocal_entry(i) for i in range(128)]


def _saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def project(matrix, x, y, z):
    """Return (column, row, depth) of a point, or None when it is culled."""
    acc = [matrix[i][0] * x + matrix[i][1] * y + matrix[i][2] * z + (matrix[i][3] << ROW_SHIFTS[i])
           for i in range(3)]

    # depth and its range
    w = acc[2] >> 16
    if w < DEPTH_MIN or w > DEPTH_MAX:
        return None

    # normalize and look up
    s = 16 - w.bit_length()
    m = w << s
    y0 = RECIPROCAL[(m >> 8) & 0x7F]

    # refine by one Newton step
    delta = m * y0 - (1 << 31)
    y1 = y0 + ((-(y0 * delta)) >> 31)

    # scale and divide
    a_u = _saturate(acc[0] >> (16 - s), 20)
    a_v = _saturate(acc[1] >> (16 - s), 20)
    u = (a_u * y1) >> 23
    v = (a_v * y1) >> 23

    if u < 0 or u >= COLUMNS or v < 0 or v >= ROWS:
        return None
    return u, v, w


# Banks and words

def bank_of(column, row):
    return ((row & 7) + ((row >> 3) & 7) + ((row >> 6) & 1) + column) % BANKS


def address_of(column, row):
    return (column % WINDOW) << 4 | (row >> 3)


def word_layers(word):
    return [field(word, 16 * k + 15, 16 * k) for k in range(4)]


def layers_word(layers):
    word = 0
    for k, layer in enumerate(layers):
        word |= (layer & 0xFFFF) << (16 * k)
    return word


def insert_depth(word, depth):
    layers = word_layers(word)
    position = sum(1 for layer in layers if layer <= depth)
    if position == 4:
        return word
    layers = layers[:position] + [depth] + layers[position:3]
    return layers_word(layers)


# Retire filter

NEIGHBOUR_PAIRS = (((-1, 0), (1, 0)),
                   ((0, -1), (0, 1)),
                   ((-1, -1), (1, 1)),
                   ((1, -1), (-1, 1)))


def filter_pixel(own_word, nearest, fg_threshold, fill_min):
    """Output word of one pixel.

    nearest(dc, dr) gives the raw layer 0 of the neighbour at column offset dc
    and row offset dr, EMPTY_LAYER outside the grid.
    """
    near = min(nearest(dc, dr) for dc in (-1, 0, 1) for dr in (-1, 0, 1))
    limit = near + fg_threshold
    kept = [layer for layer in word_layers(own_word) if layer != EMPTY_LAYER and layer <= limit]
    if kept:
        return layers_word(kept + [EMPTY_LAYER] * (4 - len(kept)))

    # fill a hole from opposite neighbours
    filled = sum(1 for dc in (-1, 0, 1) for dr in (-1, 0, 1)
                 if (dc, dr) != (0, 0) and nearest(dc, dr) != EMPTY_LAYER)
    if filled < fill_min:
        return EMPTY_WORD
    for first, second in NEIGHBOUR_PAIRS:
        a = nearest(*first)
        b = nearest(*second)
        if a != EMPTY_LAYER and b != EMPTY_LAYER:
            return layers_word([(a + b + 1) >> 1, EMPTY_LAYER, EMPTY_LAYER, EMPTY_LAYER])
    return EMPTY_WORD


# Partition

PARTITION_REGISTERS = {
    0x00: "STATUS",
    0x01: "FG_THRESHOLD_LOW",
    0x02: "FG_THRESHOLD_HIGH",
    0x03: "FILL_MIN",
    0x04: "DROP_COUNT_LOW",
    0x05: "DROP_COUNT_HIGH",
    0x06: "CULL_COUNT_LOW",
    0x07: "CULL_COUNT_HIGH",
    0x08: "SCRATCH",
}


class Partition:
    """One camera partition, fed in arrival order.

    Insertions commute and a marker acts only after every earlier point, so
    applying every word at once in arrival order gives the partition's output.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.shadow = [0] * 12
        self.matrix = [[0] * 4 for _ in range(3)]
        self.fg_threshold = 0x0032
        self.fill_min = 5
        self.scratch = 0
        self.drop_count = 0
        self.cull_count = 0
        self.clear_window()

    def clear_window(self):
        self.grid = {}
        self.m_last = 0
        self.next_retire = 0
        self.line_buffer = [EMPTY_LAYER] * ROWS

    def mbist(self):
        """Window state after a memory test that started with no packet pending."""
        self.clear_window()

    # stored word of a pixel
    def word(self, column, row):
        if column < 0 or column >= COLUMNS or row < 0 or row >= ROWS:
            return EMPTY_WORD
        return self.grid.get(column, {}).get(row, EMPTY_WORD)

    def window_base(self):
        return max(self.m_last - 1, 0)

    def accept(self, word):
        """Apply one input word and return the packets it releases."""
        kind = word_kind(word)
        if kind == KIND_POINT:
            self.accept_point(word)
            return []
        if kind == KIND_MATRIX:
            _, index, coefficients = decode_matrix(word)
            self.shadow[3 * index:3 * index + 3] = coefficients
            if index == 3:
                self.matrix = [self.shadow[4 * i:4 * i + 4] for i in range(3)]
            return []
        if kind == KIND_MARKER:
            return self.accept_marker(word)
        return []

    def locate(self, word):
        """Pixel and depth of a point word, or None when it is culled."""
        x, y, z, _, _ = decode_point(word)
        return project(self.matrix, x, y, z)

    def judge(self, column):
        base = self.window_base()
        return base <= column < base + WINDOW

    def accept_point(self, word):
        pixel = self.locate(word)
        if pixel is None:
            self.cull_count = min(self.cull_count + 1, 0xFFFF)
            return "cull"
        column, row, depth = pixel
        if not self.judge(column):
            self.drop_count = min(self.drop_count + 1, 0xFFFF)
            return "drop"
        pixels = self.grid.setdefault(column, {})
        pixels[row] = insert_depth(pixels.get(row, EMPTY_WORD), depth)
        return "insert"

    def accept_marker(self, word):
        camera, column, slice_number = decode_marker(word)
        if column > FRAME_END:
            raise ValueError(f"marker column {column} is beyond the frame end")
        packets = []
        last = COLUMNS - 1 if column == FRAME_END else column - 2
        while self.next_retire <= last:
            packets.append(self.retire(self.next_retire, camera, slice_number))
            self.next_retire += 1
        # move the window forward only, so that its base stays at the next column to retire
        if column == FRAME_END:
            self.clear_window()
        elif column > self.m_last:
            self.m_last = column
        return packets

    def retire(self, column, camera, slice_number):
        own = [self.word(column, r) for r in range(ROWS)]
        right = [word_layers(self.word(column + 1, r))[0] for r in range(ROWS)]
        left = self.line_buffer
        middle = [word_layers(w)[0] for w in own]
        columns = (left, middle, right)

        def nearest_at(row):
            def nearest(dc, dr):
                r = row + dr
                if r < 0 or r >= ROWS:
                    return EMPTY_LAYER
                return columns[dc + 1][r]
            return nearest

        packet = [header_word(camera, column, slice_number)]
        for row in range(ROWS):
            packet.append(filter_pixel(own[row], nearest_at(row), self.fg_threshold, self.fill_min))

        # keep the raw nearest depths and free the slot
        self.line_buffer = middle
        self.grid.pop(column, None)
        return packet

    # register ring, core side
    def read_register(self, address):
        values = {
            0x00: 0x00,
            0x01: self.fg_threshold & 0xFF,
            0x02: self.fg_threshold >> 8,
            0x03: self.fill_min,
            0x04: self.drop_count & 0xFF,
            0x05: self.drop_count >> 8,
            0x06: self.cull_count & 0xFF,
            0x07: self.cull_count >> 8,
            0x08: self.scratch,
        }
        if address not in values:
            return STATUS_NO_REGISTER, 0
        return STATUS_DONE, values[address]

    def write_register(self, address, data):
        data &= 0xFF
        if address == 0x01:
            self.fg_threshold = (self.fg_threshold & 0xFF00) | data
        elif address == 0x02:
            self.fg_threshold = (self.fg_threshold & 0x00FF) | data << 8
        elif address == 0x03:
            self.fill_min = data
        elif address == 0x08:
            self.scratch = data
        elif address not in PARTITION_REGISTERS:
            return STATUS_NO_REGISTER
        return STATUS_DONE


# Top

def edge_passes(a, b, x, y):
    return a * x + b * y >= 0


class Top:
    """Routing at the top and the eight partitions behind it."""

    def __init__(self):
        self.partitions = [Partition() for _ in range(CAMERAS)]
        self.reset()

    def reset(self):
        self.camera_enable = 0xFF
        self.scratch = 0
        self.unrouted_count = 0
        self.edge_a = [[0, 0] for _ in range(CAMERAS)]
        self.edge_b = [[0, 0] for _ in range(CAMERAS)]
        for partition in self.partitions:
            partition.reset()

    def enabled(self, camera):
        return (self.camera_enable >> camera) & 1

    def route(self, word):
        """Destination mask of an input word."""
        kind = word_kind(word)
        if kind == KIND_POINT:
            x, y, _, _, _ = decode_point(word)
            mask = 0
            for camera in range(CAMERAS):
                if not self.enabled(camera):
                    continue
                if all(edge_passes(self.edge_a[camera][e], self.edge_b[camera][e], x, y) for e in (0, 1)):
                    mask |= 1 << camera
            return mask
        if kind in (KIND_MATRIX, KIND_MARKER):
            camera = field(word, 61, 59)
            return (1 << camera) if self.enabled(camera) else 0
        return 0

    def accept(self, word):
        """Apply one input word and return a list of (camera, packet)."""
        mask = self.route(word)
        kind = word_kind(word)
        if kind == KIND_RESERVED or (kind == KIND_POINT and mask == 0):
            self.unrouted_count = min(self.unrouted_count + 1, 0xFFFF)
        packets = []
        for camera in range(CAMERAS):
            if (mask >> camera) & 1:
                for packet in self.partitions[camera].accept(word):
                    packets.append((camera, packet))
        return packets

    def mbist(self):
        for partition in self.partitions:
            partition.mbist()

    def read_register(self, address):
        if address == 0x00:
            return STATUS_DONE, 0x00
        if address == 0x01:
            return STATUS_DONE, self.camera_enable
        if address == 0x02:
            return STATUS_DONE, self.unrouted_count & 0xFF
        if address == 0x03:
            return STATUS_DONE, self.unrouted_count >> 8
        if address == 0x04:
            return STATUS_DONE, self.scratch
        if 0x10 <= address < 0x30:
            camera, offset = divmod(address - 0x10, 4)
            edge, is_b = divmod(offset, 2)
            value = (self.edge_b if is_b else self.edge_a)[camera][edge]
            return STATUS_DONE, value & 0xFF
        return STATUS_NO_REGISTER, 0

    def write_register(self, address, data):
        data &= 0xFF
        if address == 0x01:
            self.camera_enable = data
        elif address == 0x04:
            self.scratch = data
        elif 0x10 <= address < 0x30:
            camera, offset = divmod(address - 0x10, 4)
            edge, is_b = divmod(offset, 2)
            (self.edge_b if is_b else self.edge_a)[camera][edge] = signed(data, 8)
        elif address not in (0x00, 0x02, 0x03):
            return STATUS_NO_REGISTER
        return STATUS_DONE

    def node(self, hop):
        return self if hop == 0 else self.partitions[ring_camera(hop)]


# Register ring

def ring_camera(hop):
    """Camera served by partition hop 1 to 8."""
    return hop - 1 if hop <= 4 else 12 - hop


def ring_hop(camera):
    return camera + 1 if camera < 4 else 12 - camera


def ring_header(hop, operation, status=0):
    return (hop & 0xF) | (operation & 3) << 4 | (status & 3) << 6


RESPONSE_HOP = 8


def decode_ring_header(header):
    return header & 0xF, (header >> 4) & 3, (header >> 6) & 3


def ring_access(node, operation, address, data, core_ready=True):
    """Response packet (header, address, data) as the node that takes a request sends it, with hop 8."""
    if not core_ready:
        response = RING_READ_RESPONSE if operation == RING_READ else RING_WRITE_RESPONSE
        return ring_header(RESPONSE_HOP, response, STATUS_IN_RESET), address, (0 if operation == RING_READ else data)
    if operation == RING_READ:
        status, value = node.read_register(address)
        return ring_header(RESPONSE_HOP, RING_READ_RESPONSE, status), address, value
    if operation == RING_WRITE:
        status = node.write_register(address, data)
        return ring_header(RESPONSE_HOP, RING_WRITE_RESPONSE, status), address, data
    raise ValueError("only requests are taken")


def ring_pass(header, address, data):
    """A packet as a node passes it on."""
    hop, operation, status = decode_ring_header(header)
    return ring_header((hop - 1) & 0xF, operation, status), address, data


def ring_request(top, header, address, data):
    """Packet at ring_out for a request that enters the top's ring_in."""
    hop, operation, _ = decode_ring_header(header)
    packet = (header, address, data)
    for node_hop in range(PARTITION_HOPS + 1):
        if hop == node_hop:
            packet = ring_access(top.node(node_hop), operation, address, data)
            for _ in range(PARTITION_HOPS - node_hop):
                packet = ring_pass(*packet)
            return packet
    for _ in range(PARTITION_HOPS + 1):
        packet = ring_pass(*packet)
    return packet


# Self test

def _self_test():
    import random
    generator = random.Random(1)

    # reciprocal accuracy
    for w in range(DEPTH_MIN, DEPTH_MAX + 1, 7):
        s = 16 - w.bit_length()
        m = w << s
        y0 = RECIPROCAL[(m >> 8) & 0x7F]
        y1 = y0 + ((-(y0 * (m * y0 - (1 << 31)))) >> 31)
        assert abs(y1 - (1 << 31) / m) < 2.0, (w, y1)
        assert y1 < (1 << 17)
    assert max(RECIPROCAL) < (1 << 16)

    # insertions commute
    for _ in range(2000):
        depths = [generator.randrange(0, 0xFFFF) for _ in range(generator.randrange(1, 7))]
        reference = EMPTY_WORD
        for depth in depths:
            reference = insert_depth(reference, depth)
        generator.shuffle(depths)
        shuffled = EMPTY_WORD
        for depth in depths:
            shuffled = insert_depth(shuffled, depth)
        assert reference == shuffled
        assert word_layers(reference)[:len(depths)] == sorted(depths)[:4][:len(depths)]

    # banks of rows 1, 2, 4, 8 and 16 apart
    for pitch in (1, 2, 4, 8, 16):
        banks = {bank_of(0, (k * pitch) % ROWS) for k in range(8)}
        assert len(banks) == BANKS, pitch

    # word round trips
    for camera in range(CAMERAS):
        assert ring_camera(ring_hop(camera)) == camera
    assert decode_point(point_word(-8192, 8191, -1, 200, 3)) == (-8192, 8191, -1, 200, 3)
    assert decode_marker(marker_word(5, 240, 0xBEEF)) == (5, 240, 0xBEEF)
    print("lcp_model self test passed")


if __name__ == "__main__":
    _self_test()
