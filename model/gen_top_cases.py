#!/usr/bin/env python3
"""Top bench case generator"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lcp_model as lcp  # noqa: E402
from gen_cases import Camera, Street, beam_rows  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIRECTORY = os.path.join(ROOT, "tests", "cases", "lcp_top")

# Bench commands ride on reserved words with a nonzero opcode, and the bench never sends them.
# A reserved word with opcode 0 is sent to the design like any other word.
COMMAND_RING_WRITE = 1
COMMAND_RING_READ = 2
COMMAND_FIGURE_START = 3
COMMAND_FIGURE_END = 4
COMMAND_SEGMENT_END = 5
COMMAND_DRAIN = 6
COMMAND_PADDING = 7

# What the bench does to the design at a segment end, as the model assumes it
EVENT_NONE = 0
EVENT_RESET = 1
EVENT_WINDOW_CLEAR = 2

CAMERA_SPACING_DEGREES = 45.0

# Points of the drain case that fall outside the window
DRAIN_DROPS = 2

# The point of the restart case that a second test must discard, and the padding that the top holds at its first
# run bit
RESTART_ROW = 35
RESTART_DEPTH = 7111
RESTART_PADDING = 8


def command_word(opcode, argument=0):
    return lcp.KIND_RESERVED << 62 | (opcode & 0x3F) << 56 | (argument & ((1 << 56) - 1))


def camera_geometry(camera):
    return Camera(azimuth_degrees=CAMERA_SPACING_DEGREES * camera)


def edge_coefficients(camera, right_margin, left_margin):
    """EDGE_A and EDGE_B of both half-planes of a wedge from azimuth - right_margin to azimuth + left_margin."""
    azimuth = CAMERA_SPACING_DEGREES * camera
    low = math.radians(azimuth - right_margin)
    high = math.radians(azimuth + left_margin)
    edges = [(-math.sin(low), math.cos(low)), (math.sin(high), -math.cos(high))]
    return [(round(127 * a), round(127 * b)) for a, b in edges]


class TopCase:
    def __init__(self, name, seed):
        self.name = name
        self.generator = random.Random(seed)
        self.top = lcp.Top()
        self.words = []
        self.packets = []
        self.segment = 0
        self.points = 0

    # stream words
    def send(self, word):
        self.words.append(word)
        for camera, packet in self.top.accept(word):
            self.packets.append((self.segment, packet))
        if lcp.word_kind(word) == lcp.KIND_POINT:
            self.points += 1

    def command(self, opcode, argument=0):
        self.words.append(command_word(opcode, argument))

    def load_matrix(self, camera):
        for word in lcp.matrix_words(camera, camera_geometry(camera).matrix):
            self.send(word)

    def point(self, camera, column, row, depth, tag=0, fraction=(0.5, 0.5), geometry=None):
        if geometry is None:
            geometry = camera_geometry(camera)
        coordinates = geometry.point_at(column, row, depth, self.generator, fraction)
        if coordinates is None:
            return False
        self.send(lcp.point_word(*coordinates, self.generator.randrange(256), tag))
        return True

    def single_point(self, camera, column, row, depth, geometry=None):
        """A point on (column, row) that the top sends to this camera alone."""
        if geometry is None:
            geometry = camera_geometry(camera)
        for fraction in ((0.5, 0.5), (0.25, 0.5), (0.75, 0.5), (0.5, 0.25), (0.5, 0.75)):
            coordinates = geometry.point_at(column, row, depth, self.generator, fraction)
            if coordinates is None:
                continue
            word = lcp.point_word(*coordinates, self.generator.randrange(256), 0)
            if self.top.route(word) == 1 << camera:
                self.send(word)
                return
        raise AssertionError(f"no point of camera {camera} at ({column}, {row}) routes to it alone")

    def culled_point(self):
        """A point that every camera culls, used as padding that the window never sees."""
        while True:
            x = self.generator.randrange(-40, 40)
            y = self.generator.randrange(-40, 40)
            z = self.generator.randrange(-200, -100)
            word = lcp.point_word(x, y, z, self.generator.randrange(256), 0)
            mask = self.top.route(word)
            if all(self.top.partitions[k].locate(word) is None for k in range(lcp.CAMERAS) if mask >> k & 1):
                self.send(word)
                return

    def marker(self, camera, column):
        self.send(lcp.marker_word(camera, column, self.generator.randrange(1 << 16)))

    # ring registers
    def ring_write(self, hop, address, data):
        self.command(COMMAND_RING_WRITE, hop << 16 | address << 8 | data)
        assert self.top.node(hop).write_register(address, data) == lcp.STATUS_DONE

    def ring_read(self, hop, address):
        status, data = self.top.node(hop).read_register(address)
        assert status == lcp.STATUS_DONE
        self.command(COMMAND_RING_READ, hop << 16 | address << 8 | data)

    def read_counts(self):
        self.command(COMMAND_DRAIN)
        self.ring_read(0, 0x02)
        self.ring_read(0, 0x03)
        for camera in range(lcp.CAMERAS):
            hop = lcp.ring_hop(camera)
            for address in (0x04, 0x05, 0x06, 0x07):
                self.ring_read(hop, address)

    def padding(self, count):
        self.command(COMMAND_PADDING)
        for _ in range(count):
            self.culled_point()

    def end_segment(self, event=EVENT_NONE):
        self.command(COMMAND_SEGMENT_END, event << 8 | self.segment)
        self.segment += 1
        if event == EVENT_RESET:
            self.top.reset()
        elif event == EVENT_WINDOW_CLEAR:
            self.top.mbist()

    def write(self, directory):
        banner = (f"// Generated from the reference model by python3 model/gen_top_cases.py; do not edit. "
                  f"Case {self.name}.\n")
        with open(os.path.join(directory, f"{self.name}_in.hex"), "w") as stream:
            stream.write(banner)
            stream.write(f"{len(self.words):016x}\n")
            for word in self.words:
                stream.write(f"{word:016x}\n")
        with open(os.path.join(directory, f"{self.name}_out.hex"), "w") as stream:
            stream.write(banner)
            stream.write(f"{len(self.packets):016x}\n")
            for segment, packet in self.packets:
                rows = [(row, word) for row, word in enumerate(packet[1:]) if word != lcp.EMPTY_WORD]
                stream.write(f"{segment:016x}\n{packet[0]:016x}\n{len(rows):016x}\n")
                for row, word in rows:
                    stream.write(f"{row:016x}\n{word:016x}\n")


# Traffic

def column_points(case, camera, street, column, rows, firings):
    items = []
    for firing in range(firings):
        fraction = ((firing + 0.5) / firings, 0.5)
        for row in rows:
            items.append((camera, column, row, street.depth(column, row), firing & 1, fraction))
    return items


def camera_columns(case, cameras, columns, rows, firings, first_column=0, final_gap=2):
    """Interleave the columns of several cameras word by word, each column followed by its marker."""
    streams = []
    for camera in cameras:
        street = Street(case.generator, first_column + columns + 4)
        stream = []
        for column in range(first_column, first_column + columns):
            stream.extend(("point", item) for item in column_points(case, camera, street, column, rows, firings))
            last = column == first_column + columns - 1
            stream.append(("marker", (camera, column + (final_gap if last else 1))))
        streams.append(stream)
    while any(streams):
        for stream in streams:
            if stream:
                kind, item = stream.pop(0)
                if kind == "marker":
                    case.marker(*item)
                else:
                    camera, column, row, depth, tag, fraction = item
                    assert case.point(camera, column, row, depth, tag, fraction)


def short_traffic(case, cameras, columns=3, rows_count=16):
    camera_columns(case, cameras, columns, beam_rows(rows_count), 1)


def waiting_pairs(case, camera):
    """Pairs that replay back to back from the fourth replay entry.

    Three points wait ahead of them for the slot of the second column to retire, so the pairs issue from
    entry 3 while the first column frees their own slot. Each pair is either one pixel twice in an odd bank,
    or one word address in an odd bank and then in the even bank below it. Depths lie close together so that
    no layer is see-through and a lost or misplaced depth shows in the packet.
    """
    generator = case.generator
    base = case.top.partitions[camera].next_retire
    case.marker(camera, base + 4)

    column = base + 16
    odd_rows = [r for r in range(8, lcp.ROWS, 3) if lcp.bank_of(column, r) % 2 == 1 and r % 8 != 0]
    generator.shuffle(odd_rows)
    used = set()
    pairs = []
    for row in odd_rows:
        if len(pairs) == 5:
            break
        second = row if len(pairs) % 2 == 1 else row - 1
        if used & {row - 2, row - 1, row, row + 1}:
            continue
        used |= {row - 1, row}
        pairs.append((row, second))
    assert len(pairs) == 5

    depth = generator.randrange(600, 1200)
    for row in generator.sample(range(0, lcp.ROWS, 16), 3):
        case.single_point(camera, column + 1, row, depth + generator.randrange(-10, 11))
    for row, second in pairs:
        case.single_point(camera, column, row, depth + generator.randrange(-10, 11))
        case.single_point(camera, column, second, depth + generator.randrange(-10, 11))
    case.marker(camera, base + 19)


def stalled_camera(case, camera, other, count=48):
    """One camera waits for a slot while another keeps taking words.

    The first camera's points wait for the column 16 below them to retire, which fills its replay queue and
    input FIFO. Every third word goes to the other camera, which has room all along, so only the first
    camera's credits may hold the stream.
    """
    generator = case.generator
    base = case.top.partitions[camera].next_retire
    other_base = case.top.partitions[other].next_retire
    street = Street(generator, base + 20)
    case.marker(camera, base + 3)

    rows = sorted(generator.sample(range(lcp.ROWS), count))
    for index, row in enumerate(rows):
        case.single_point(camera, base + 16, row, street.depth(base + 16, row))
        if index % 2 == 1:
            other_column = other_base + 1 + index % 4 // 2
            case.single_point(other, other_column, generator.randrange(lcp.ROWS), generator.randrange(300, 3000))
    case.marker(other, other_base + 4)
    case.marker(camera, base + 18)


def marker_run(case, camera, count=14):
    """Markers without points, one column apart, faster than the columns retire.

    Every slice is even but the last, so a column whose label changed after its marker would show an odd slice.
    """
    generator = case.generator
    base = case.top.partitions[camera].m_last
    slices = set()
    while len(slices) < count:
        slices.add(generator.randrange(1 << 16) & ~1)
    slices = sorted(slices, key=lambda _: generator.random())
    slices[-1] |= 1
    for index, slice_number in enumerate(slices):
        case.send(lcp.marker_word(camera, base + 1 + index, slice_number))


def saturated_pair(case, camera):
    """A point inside the image, then a point of the same column whose image row saturates far above the image.

    The second point must be culled, whatever the first left in the row registers.
    """
    generator = case.generator
    partition = case.top.partitions[camera]
    geometry = camera_geometry(camera)
    column = partition.window_base()
    case.single_point(camera, column, generator.randrange(lcp.ROWS), generator.randrange(300, 3000))

    for depth in range(20, 60):
        for height in range(400, 900, 50):
            lateral = (column + 0.5 - geometry.centre[0]) * depth / geometry.focal
            target = [geometry.offset[k] + depth * geometry.forward[k] + lateral * geometry.right[k]
                      - height * geometry.down[k] for k in range(3)]
            for dx in (0, -1, 1, -2, 2):
                for dy in (0, -1, 1, -2, 2):
                    x, y, z = round(target[0]) + dx, round(target[1]) + dy, round(target[2])
                    word = lcp.point_word(x, y, z, generator.randrange(256), 0)
                    if partition.locate(word) is not None or case.top.route(word) != 1 << camera:
                        continue
                    if image_axes(geometry.matrix, x, y, z) == (column, True):
                        case.send(word)
                        case.marker(camera, column + 2)
                        return
    raise AssertionError(f"no saturating point found for camera {camera} column {column}")


def reciprocal_parts(matrix, x, y, z):
    """Scaled image axes, reciprocal and depth of a point, in the partition's arithmetic, or None when culled."""
    accumulators = [sum(matrix[i][k] * (x, y, z)[k] for k in range(3)) + (matrix[i][3] << lcp.ROW_SHIFTS[i])
                    for i in range(3)]
    depth = accumulators[2] >> 16
    if depth < lcp.DEPTH_MIN or depth > lcp.DEPTH_MAX:
        return None
    shift = 16 - depth.bit_length()
    mantissa = depth << shift
    seed = lcp.RECIPROCAL[(mantissa >> 8) & 0x7F]
    reciprocal = seed + ((-(seed * (mantissa * seed - (1 << 31)))) >> 31)
    limit = 1 << 19
    scaled = [min(max(accumulators[a] >> (16 - shift), -limit), limit - 1) for a in (0, 1)]
    return scaled, reciprocal, depth


def edge_coordinate(coefficient, target, reciprocal, step):
    """A coordinate whose axis lands on pixel target, and on target + step if the reciprocal were off by step.

    The axis is (coefficient * k) >> 16 scaled by the reciprocal, as for a point at a depth of 0x8000 or more.
    Returns None when no such coordinate exists.
    """
    scale = 1 << 23
    if step < 0:
        low = -(-target * scale // reciprocal)
        high = (target * scale - 1) // (reciprocal - 1)
    else:
        low = -(-(target + 1) * scale // (reciprocal + 1))
        high = ((target + 1) * scale - 1) // reciprocal
    for axis in range(low, high + 1):
        k = -(-axis * 65536 // coefficient)
        if 1 <= k <= 8191 and coefficient * k >> 16 == axis:
            return k
    return None


def precision_sweep(case, depth_base, count, columns):
    """Points on pixel edges at depths from depth_base, each of which moves by a pixel if its reciprocal is one off.

    Column and row move in opposite directions, so every point shows an error of either sign. The matrix sets the
    depth to z + depth_base and the scaled image axes to x and 2y - 1, with no normalizing shift.
    """
    generator = case.generator
    matrix = [[65536, 0, 0, 0], [0, 131071, 0, 0], [0, 0, 65536, depth_base]]
    for camera in range(lcp.CAMERAS):
        for word in lcp.matrix_words(camera, matrix):
            case.send(word)
    placed = []
    while len(placed) < count:
        depth = generator.randrange(max(depth_base - 8192, 0x8000), min(depth_base + 8192, lcp.DEPTH_MAX + 1))
        mantissa = depth
        seed = lcp.RECIPROCAL[(mantissa >> 8) & 0x7F]
        reciprocal = seed + ((-(seed * (mantissa * seed - (1 << 31)))) >> 31)
        column = generator.choice(columns)
        row = generator.randrange(1, lcp.ROWS - 1)
        step = generator.choice((-1, 1))
        x = edge_coordinate(65536, column, reciprocal, step)
        y = edge_coordinate(131071, row, reciprocal, -step)
        if x is None or y is None:
            continue
        word = lcp.point_word(x, y, depth - depth_base, generator.randrange(256), 0)
        scaled, check, _ = reciprocal_parts(matrix, x, y, depth - depth_base)
        assert check == reciprocal and scaled == [x, 131071 * y >> 16]
        assert case.top.partitions[0].locate(word) == (column, row, depth)
        placed.append((column, word))
    for _, word in sorted(placed, key=lambda item: item[0]):
        case.send(word)


def image_axes(matrix, x, y, z):
    """Column of a point and whether its scaled image row saturates low, in the partition's arithmetic."""
    accumulators = [sum(matrix[i][k] * (x, y, z)[k] for k in range(3)) + (matrix[i][3] << lcp.ROW_SHIFTS[i])
                    for i in range(3)]
    depth = accumulators[2] >> 16
    if depth < lcp.DEPTH_MIN or depth > lcp.DEPTH_MAX:
        return None
    shift = 16 - depth.bit_length()
    mantissa = depth << shift
    seed = lcp.RECIPROCAL[(mantissa >> 8) & 0x7F]
    reciprocal = seed + ((-(seed * (mantissa * seed - (1 << 31)))) >> 31)
    scaled_column = min(max(accumulators[0] >> (16 - shift), -(1 << 19)), (1 << 19) - 1)
    return (scaled_column * reciprocal) >> 23, (accumulators[1] >> (16 - shift)) < -(1 << 19)


def drain_abort_traffic(case, camera):
    """A packet to hold on dep_tready, points waiting for its slot, and markers queued behind them.

    The four markers after the waiting points fill the marker queue, and the four after those wait in the
    input FIFO. They leave it only when the held column frees its slot, so the last of them is still in the
    projection pipeline when the rest of the partition falls quiet.
    """
    generator = case.generator
    street = Street(generator, 20)
    for column in range(2):
        for row in beam_rows(16):
            case.single_point(camera, column, row, street.depth(column, row))
    case.marker(camera, 2)
    for row in generator.sample(range(lcp.ROWS), 8):
        case.single_point(camera, 16, row, generator.randrange(300, 3000))
    for _ in range(4):
        case.marker(camera, 2)
    for column in (10, 20, 30, 40):
        case.marker(camera, column)


def held_columns(case, camera, geometry=None):
    """Two columns at the next retire position and a marker that retires both.

    The bench holds the first column's packet on dep_tready, so the second column is ready but cannot start
    and keeps its slot. Returns the column that then waits.
    """
    generator = case.generator
    base = case.top.partitions[camera].next_retire
    street = Street(generator, base + 20)
    for column in (base, base + 1):
        for row in beam_rows(16):
            case.single_point(camera, column, row, street.depth(column, row), geometry)
    case.marker(camera, base + 3)
    return base + 1


def blocked_points(case, camera):
    """More points for the held slot than the replay queue holds.

    The first 11 points fill the replay queue and the other 16 fill the input FIFO, whose head then waits for a
    replay entry that only a retire can free.
    """
    generator = case.generator
    waiting = held_columns(case, camera) + 16
    for row in generator.sample(range(lcp.ROWS), 27):
        case.single_point(camera, waiting, row, generator.randrange(300, 3000))


def blocked_markers(case, camera):
    """Points that fill the replay queue for the held slot, then markers behind them.

    The first four markers wait in the marker queue for the points ahead of them, and the other 16 fill the
    input FIFO, whose head then waits for a marker entry. Each marker would retire columns if it were taken
    after the window is cleared.
    """
    generator = case.generator
    held = held_columns(case, camera)
    for row in generator.sample(range(lcp.ROWS), 11):
        case.single_point(camera, held + 16, row, generator.randrange(300, 3000))
    for column in range(held + 3, held + 23):
        case.marker(camera, column)


def column_behind(case, camera):
    """A column whose marker arrives while the bench holds another camera's packet, so its own packet waits.

    Returns the column. The partition has started the column when a memory test is requested, so it drains
    until its packet can leave.
    """
    generator = case.generator
    base = case.top.partitions[camera].next_retire
    street = Street(generator, base + 20)
    for column in (base, base + 1):
        for row in beam_rows(16):
            case.single_point(camera, column, row, street.depth(column, row))
    case.marker(camera, base + 2)
    return base


def waiting_markers(case, camera, held, geometry):
    """Points that fill the replay queue for the held slot, then markers with the camera's own matrix among them.

    Everything before runs on the matrix of another geometry, so the traffic after the segment shows whether
    the matrix words that waited in the FIFO were loaded.
    """
    generator = case.generator
    for row in generator.sample(range(lcp.ROWS), 11):
        case.single_point(camera, held + 16, row, generator.randrange(300, 3000), geometry)
    for column in range(held + 3, held + 13):
        case.marker(camera, column)
    case.load_matrix(camera)
    for column in range(held + 13, held + 19):
        case.marker(camera, column)


def read_drop_count(case, camera):
    hop = lcp.ring_hop(camera)
    case.ring_read(hop, 0x04)
    case.ring_read(hop, 0x05)


def view_point(case, camera, column, row, depth, exact=False):
    """A point on (column, row) of the camera, at exactly this depth if asked. With every edge register at zero it
    goes to every camera."""
    for fraction in ((0.5, 0.5), (0.25, 0.5), (0.75, 0.5), (0.5, 0.25), (0.5, 0.75), (0.25, 0.25), (0.75, 0.75)):
        coordinates = camera_geometry(camera).point_at(column, row, depth, case.generator, fraction)
        if coordinates is None:
            continue
        word = lcp.point_word(*coordinates, case.generator.randrange(256), 0)
        if not exact or case.top.partitions[camera].locate(word) == (column, row, depth):
            case.send(word)
            return
    raise AssertionError(f"no point of camera {camera} lands on ({column}, {row}) at depth {depth}")


def spare_rows(count, generator):
    """Rows that short traffic leaves empty, with both neighbours empty too, so that no hole fill reaches them."""
    beams = set(beam_rows(16))
    rows = [r for r in range(1, lcp.ROWS - 1) if not beams & {r - 1, r, r + 1}]
    return generator.sample(rows, count)


def frame_end_traffic(case):
    """The frame end of the memory test timing case, in every camera.

    Columns 0 to 7 get two points a camera and a marker for the next column, then every camera gets the frame end
    and two points in each of the next frame's columns 0 to 15. Those wait for the slots of columns 224 to 239.
    """
    generator = case.generator
    for frame_columns, markers in ((8, True), (16, False)):
        for column in range(frame_columns):
            for camera in range(lcp.CAMERAS):
                for row in generator.sample(range(lcp.ROWS), 2):
                    view_point(case, camera, column, row, generator.randrange(300, 3000))
            if markers:
                for camera in range(lcp.CAMERAS):
                    case.marker(camera, column + 1)
        if markers:
            for camera in range(lcp.CAMERAS):
                case.marker(camera, lcp.FRAME_END)


def held_frame(case, held_camera):
    """A packet to hold on dep_tready, a started packet behind it in every other camera, and a full input FIFO.

    The held camera gets two columns and a marker that retires both, then every other camera gets two columns and a
    marker that retires the first. Last come 27 points for the held column's slot, which fill its replay entries
    and its input FIFO, so the next word waits in the top for a credit until the held packet has left. Returns the
    held column.
    """
    generator = case.generator
    base = case.top.partitions[held_camera].next_retire
    street = Street(generator, base + 20)
    for column in (base, base + 1):
        for row in beam_rows(16):
            view_point(case, held_camera, column, row, street.depth(column, row))
    case.marker(held_camera, base + 3)
    for camera in range(lcp.CAMERAS):
        if camera == held_camera:
            continue
        first = case.top.partitions[camera].next_retire
        street = Street(generator, first + 20)
        for column in (first, first + 1):
            for row in beam_rows(16):
                view_point(case, camera, column, row, street.depth(column, row))
        case.marker(camera, first + 2)
    for row in generator.sample(range(lcp.ROWS), 27):
        view_point(case, held_camera, base + 16, row, generator.randrange(300, 3000))
    return base


# Cases

def ingress_case():
    """Seven cameras with half-plane routing, one word a cycle."""
    case = TopCase("ingress", seed=21)
    generator = case.generator
    enabled = [k for k in range(lcp.CAMERAS) if k != 6]

    # routing registers: even cameras narrow, odd cameras wide
    case.ring_write(0, 0x01, sum(1 << k for k in enabled))
    for camera in range(lcp.CAMERAS):
        margins = (10, 35) if camera % 2 == 0 else (40, 40)
        for edge, (a, b) in enumerate(edge_coefficients(camera, *margins)):
            case.ring_write(0, 0x10 + 4 * camera + 2 * edge, a & 0xFF)
            case.ring_write(0, 0x11 + 4 * camera + 2 * edge, b & 0xFF)
    case.ring_read(0, 0x01)
    case.ring_read(0, 0x1D)

    # filter settings on two partitions, by hop
    case.ring_write(lcp.ring_hop(2), 0x01, 0x0A)
    case.ring_write(lcp.ring_hop(5), 0x03, 0x03)
    case.ring_read(lcp.ring_hop(2), 0x01)
    case.ring_read(lcp.ring_hop(5), 0x03)

    for camera in range(lcp.CAMERAS):
        case.load_matrix(camera)
    case.end_segment()

    # measured stream
    case.command(COMMAND_FIGURE_START)
    camera_columns(case, enabled, 4, beam_rows(32), 2)

    # points on an edge line, points in the disabled camera's view, reserved words
    for camera in (1, 4):
        for edge, (a, b) in enumerate(edge_coefficients(camera, 40, 40)):
            for scale in (3, 20, 60):
                case.send(lcp.point_word(b * scale, -a * scale, generator.randrange(-50, 50)))
                case.send(lcp.point_word(-b * scale, a * scale, generator.randrange(-50, 50)))
    for index in range(40):
        case.point(6, generator.randrange(100, 140), generator.randrange(lcp.ROWS), generator.randrange(300, 2000))
        if index % 8 == 0:
            case.send(lcp.KIND_RESERVED << 62 | generator.randrange(1 << 56))
    case.command(COMMAND_FIGURE_END)

    case.read_counts()
    case.end_segment()

    # replays from the fourth entry, in one camera
    case.ring_write(0, 0x01, 1 << 3)
    waiting_pairs(case, 3)
    case.command(COMMAND_DRAIN)
    case.end_segment()

    # one camera stalled while another keeps taking words
    case.ring_write(0, 0x01, 1 << 2 | 1 << 5)
    stalled_camera(case, 2, 5)
    case.end_segment()

    # a run of markers without points, and a row that saturates right behind a point in the image
    case.ring_write(0, 0x01, 1 << 1 | 1 << 5)
    for edge in range(2):
        case.ring_write(0, 0x10 + 4 * 5 + 2 * edge, 0)
        case.ring_write(0, 0x11 + 4 * 5 + 2 * edge, 0)
    marker_run(case, 1)
    saturated_pair(case, 5)
    case.end_segment()
    return case


def mbist_case():
    """Traffic into two memory tests, and out of them."""
    case = TopCase("mbist", seed=22)
    cameras = (0, 4)
    case.ring_write(0, 0x01, 0x11)
    for camera in cameras:
        case.load_matrix(camera)
    case.end_segment()

    # entry with a packet stalled on dep_tready
    camera_columns(case, cameras, 8, beam_rows(32), 1)
    case.padding(800)
    case.end_segment(EVENT_WINDOW_CLEAR)

    # exit, then entry with dep_tready high
    short_traffic(case, cameras, columns=5)
    case.end_segment()
    camera_columns(case, cameras, 4, beam_rows(24), 1, first_column=5)
    case.padding(800)
    case.end_segment(EVENT_WINDOW_CLEAR)

    short_traffic(case, cameras)
    case.end_segment()
    return case


def mbist_abort_case():
    """A memory test stopped midway through the March, with a new frame for every camera right behind the write of 0.

    The case follows the mbist case in the same run, which enables only cameras 0 and 4 and leaves their windows
    at column 3. So it enables every camera and loads every matrix, and the aborted test clears every window. Each
    camera has a wide wedge, which sends each point to its own camera and one neighbour, so all eight input FIFOs
    fill while the partitions clear their windows.
    """
    case = TopCase("mbist_abort", seed=32)
    case.ring_write(0, 0x01, 0xFF)
    for camera in range(lcp.CAMERAS):
        for edge, (a, b) in enumerate(edge_coefficients(camera, 40, 40)):
            case.ring_write(0, 0x10 + 4 * camera + 2 * edge, a & 0xFF)
            case.ring_write(0, 0x11 + 4 * camera + 2 * edge, b & 0xFF)
        case.load_matrix(camera)
    case.end_segment(EVENT_WINDOW_CLEAR)

    # Send three columns to every camera from column 0, each point to two cameras
    first = len(case.words)
    short_traffic(case, range(lcp.CAMERAS))
    for word in case.words[first:]:
        if lcp.word_kind(word) == lcp.KIND_POINT:
            assert bin(case.top.route(word)).count("1") == 2
    case.end_segment()
    return case


def tap_case():
    """Function before and after each aborted memory test."""
    case = TopCase("tap", seed=23)
    cameras = (0, 4)
    for camera in cameras:
        case.load_matrix(camera)
    short_traffic(case, cameras)
    case.end_segment(EVENT_WINDOW_CLEAR)
    short_traffic(case, cameras)
    case.end_segment(EVENT_WINDOW_CLEAR)

    # aborted while camera 3 drains behind a held packet
    case.ring_write(0, 0x01, 1 << 3)
    case.load_matrix(3)
    drain_abort_traffic(case, 3)
    case.end_segment(EVENT_WINDOW_CLEAR)

    case.ring_write(0, 0x01, 0xFF)
    short_traffic(case, cameras + (3,))
    case.end_segment()
    return case


def drain_case():
    """Two memory tests requested while camera 0's input FIFO waits behind a full replay queue or marker queue."""
    case = TopCase("drain", seed=26)
    generator = case.generator
    case.ring_write(0, 0x01, 0x01)
    case.load_matrix(0)

    # Two points beyond the window, so that DROP_COUNT starts from a value that a clear would change
    for row in generator.sample(range(lcp.ROWS), DRAIN_DROPS):
        case.single_point(0, 20, row, generator.randrange(300, 3000))
    blocked_points(case, 0)
    read_drop_count(case, 0)
    case.end_segment(EVENT_WINDOW_CLEAR)

    short_traffic(case, (0,))
    case.command(COMMAND_DRAIN)
    read_drop_count(case, 0)
    case.end_segment()

    blocked_markers(case, 0)
    case.end_segment(EVENT_WINDOW_CLEAR)

    short_traffic(case, (0,))
    case.command(COMMAND_DRAIN)
    read_drop_count(case, 0)
    case.end_segment()

    # Allow no other drop. The model inserts the points that wait through a test and the design discards them
    # uncounted, so the two agree only on the first two.
    assert case.top.partitions[0].drop_count == DRAIN_DROPS
    return case


def drain_abort_case():
    """Memory tests stopped by writing 0 while cameras 0 and 4 drain, each followed by a new frame."""
    case = TopCase("drain_abort", seed=27)
    generator = case.generator
    case.ring_write(0, 0x01, 0x11)
    for camera in (0, 4):
        for edge, (a, b) in enumerate(edge_coefficients(camera, 40, 40)):
            case.ring_write(0, 0x10 + 4 * camera + 2 * edge, a & 0xFF)
            case.ring_write(0, 0x11 + 4 * camera + 2 * edge, b & 0xFF)
        case.load_matrix(camera)
    for row in generator.sample(range(lcp.ROWS), DRAIN_DROPS):
        case.single_point(0, 20, row, generator.randrange(300, 3000))
    case.end_segment()

    # Points wait in camera 0's FIFO behind a full replay queue, as in the drain case
    held = held_columns(case, 0)
    column_behind(case, 4)
    for row in generator.sample(range(lcp.ROWS), 27):
        case.single_point(0, held + 16, row, generator.randrange(300, 3000))
    case.end_segment(EVENT_WINDOW_CLEAR)

    # Camera 4 first, whose words enter its FIFO right after the write while it still drains
    new_frame(case)

    # Markers and a matrix wait in camera 0's FIFO behind a full marker queue
    geometry = Camera(azimuth_degrees=8.0, pitch_degrees=4.0)
    for word in lcp.matrix_words(0, geometry.matrix):
        case.send(word)
    held = held_columns(case, 0, geometry)
    column_behind(case, 4)
    waiting_markers(case, 0, held, geometry)
    case.end_segment(EVENT_WINDOW_CLEAR)

    new_frame(case)

    # Fill the replay queue and the FIFO once more, which needs every credit back, then retire the waiting column
    blocked_points(case, 0)
    case.end_segment()
    case.marker(0, case.top.partitions[0].m_last + 16)
    case.command(COMMAND_DRAIN)
    read_drop_count(case, 0)
    case.end_segment()

    # The design discards the waiting words uncounted, so the model may drop no point after the first two
    assert case.top.partitions[0].drop_count == DRAIN_DROPS
    assert case.top.partitions[4].drop_count == 0
    return case


def new_frame(case):
    """Three columns of camera 4, then three of camera 0, from column 0."""
    for camera in (4, 0):
        assert case.top.partitions[camera].m_last == 0
        short_traffic(case, (camera,))
    case.command(COMMAND_DRAIN)
    read_drop_count(case, 0)
    read_drop_count(case, 4)
    case.end_segment()


def new_frame_points(case, camera, count=16):
    """One point in each of the first count columns of a new frame, which fill the input FIFO.

    The bench sends them while the partition drains after an aborted test, so they wait for the credits of the
    words that the drain discards, and then in the FIFO through the window clear.
    """
    generator = case.generator
    assert case.top.partitions[camera].m_last == 0
    for column in range(count):
        case.single_point(camera, column, generator.randrange(lcp.ROWS), generator.randrange(300, 3000))


def drain_rerun_case():
    """A memory test stopped by writing 0 while camera 0 drains, and requested again during its window clear."""
    case = TopCase("drain_rerun", seed=29)
    generator = case.generator
    case.ring_write(0, 0x01, 0x01)
    case.load_matrix(0)
    for row in generator.sample(range(lcp.ROWS), DRAIN_DROPS):
        case.single_point(0, 20, row, generator.randrange(300, 3000))
    case.end_segment()

    # Points wait in the FIFO behind a full replay queue, then the abort clears the window
    blocked_points(case, 0)
    case.end_segment(EVENT_WINDOW_CLEAR)

    # Words that arrive during the drain and the clear, then a full test
    new_frame_points(case, 0)
    case.end_segment(EVENT_WINDOW_CLEAR)

    short_traffic(case, (0,))
    case.command(COMMAND_DRAIN)
    read_drop_count(case, 0)
    case.end_segment()

    # Fill the replay queue and the FIFO again, which needs every credit back, then retire the waiting column
    blocked_points(case, 0)
    case.end_segment()
    case.marker(0, case.top.partitions[0].m_last + 16)
    case.command(COMMAND_DRAIN)
    read_drop_count(case, 0)
    case.end_segment()

    assert case.top.partitions[0].drop_count == DRAIN_DROPS
    return case


def precision_case():
    """Reciprocal and perspective over the whole depth range with no normalizing shift, in every camera."""
    case = TopCase("precision", seed=28)

    # Keep every layer and fill no hole, so that each depth shows where it landed
    for hop in range(1, lcp.PARTITION_HOPS + 1):
        case.ring_write(hop, 0x01, 0xFF)
        case.ring_write(hop, 0x02, 0xFF)
        case.ring_write(hop, 0x03, 0x09)
    columns = list(range(1, 15))
    precision_sweep(case, 40960, 512, columns)
    precision_sweep(case, 57343, 512, columns)
    for camera in range(lcp.CAMERAS):
        case.marker(camera, 16)
    case.command(COMMAND_DRAIN)
    case.end_segment()
    return case


def resets_case():
    """Traffic around each reset, every camera enabled, two with a matrix."""
    case = TopCase("resets", seed=24)
    cameras = (0, 4)

    # cut by rst_n
    for camera in range(lcp.CAMERAS):
        case.load_matrix(camera)
    camera_columns(case, cameras, 8, beam_rows(24), 1)
    case.end_segment(EVENT_RESET)

    # Presented at the release, runs through ring and TAP resets. Word 3 alone must meet a shadow
    # cleared by rst_n, which sends every point to pixel (0, 0) at half its z.
    for camera in range(lcp.CAMERAS):
        if camera not in cameras:
            case.send(lcp.matrix_word(camera, 3, [0, 32768, 0]))
    for _ in range(4):
        case.send(lcp.point_word(case.generator.randrange(-500, 500), case.generator.randrange(-500, 500),
                                 case.generator.randrange(200, 2000)))
    for camera in cameras:
        case.load_matrix(camera)
    camera_columns(case, cameras, 8, beam_rows(24), 1)
    for camera in range(lcp.CAMERAS):
        if camera not in cameras:
            case.marker(camera, 2)
    case.end_segment()

    # cut by all three resets
    camera_columns(case, cameras, 8, beam_rows(24), 1, first_column=8)
    case.end_segment(EVENT_RESET)

    # after the sweeps
    for camera in cameras:
        case.load_matrix(camera)
    short_traffic(case, cameras)
    case.end_segment()
    return case


def shared_view(case, geometry):
    """Every camera sees the same points through one matrix, and waits for slots with full replay queues."""
    generator = case.generator
    for camera in range(lcp.CAMERAS):
        for word in lcp.matrix_words(camera, geometry.matrix):
            case.send(word)
    street = Street(generator, 20)

    # two columns, then retire column 0 only
    for column in range(2):
        for row in beam_rows(16):
            assert case.point(0, column, row, street.depth(column, row), geometry=geometry)
    for camera in range(lcp.CAMERAS):
        case.marker(camera, 2)

    # Column 16 waits for slot 0 while column 0 retires. Each pair goes in back to back, so the
    # second issues behind the first when the slot frees: one pixel twice, or one word address
    # in two neighbouring banks.
    for pair in range(12):
        row = generator.randrange(lcp.ROWS)
        if pair % 2 == 0:
            second = row
        else:
            second = next(r for r in range(row & ~7, (row & ~7) + 8) if (r - row) % 8 != 0 and
                          abs(lcp.bank_of(16, r) - lcp.bank_of(16, row)) == 1 and
                          min(lcp.bank_of(16, r), lcp.bank_of(16, row)) % 2 == 0)
        for target in (row, second):
            assert case.point(0, 16, target, generator.randrange(300, 3000), geometry=geometry)

    # points so close that the scaled image axes saturate
    for _ in range(16):
        offset = geometry.offset
        x, y, z = (offset[k] + generator.randrange(-6, 7) for k in range(3))
        case.send(lcp.point_word(x, y, z, generator.randrange(256), 0))

    for camera in range(lcp.CAMERAS):
        case.marker(camera, 18)


def edge_sweep(case, points_per_edge, wide_parity=1):
    """Points close to both edge lines of every camera, with every matrix zero, so the counts show the routing."""
    generator = case.generator
    for camera in range(lcp.CAMERAS):
        for word in lcp.matrix_words(camera, [[0] * 4 for _ in range(3)]):
            case.send(word)
    for camera in range(lcp.CAMERAS):
        margins = (40, 40) if camera % 2 == wide_parity else (10, 35)
        for edge, (a, b) in enumerate(edge_coefficients(camera, *margins)):
            case.ring_write(0, 0x10 + 4 * camera + 2 * edge, a & 0xFF)
            case.ring_write(0, 0x11 + 4 * camera + 2 * edge, b & 0xFF)
    for camera in range(lcp.CAMERAS):
        for edge in range(2):
            a, b = case.top.edge_a[camera][edge], case.top.edge_b[camera][edge]
            sent = 0
            while sent < points_per_edge:
                radius = generator.randrange(100, 8000)
                x = round(radius * b / math.hypot(a, b)) + generator.randrange(-3, 4)
                y = round(-radius * a / math.hypot(a, b)) + generator.randrange(-3, 4)
                if abs(a * x + b * y) > 400 or max(abs(x), abs(y)) > 8191:
                    continue
                case.send(lcp.point_word(x, y, generator.randrange(-300, 300), generator.randrange(256), 0))
                sent += 1
    case.read_counts()


def ring_case():
    """Every camera with negative coefficients and full replay queues, function after the ring test, and
    routing at the edge lines."""
    case = TopCase("ring", seed=25)
    shared_view(case, Camera(azimuth_degrees=195.0, pitch_degrees=-12.0, roll_degrees=90.0, offset=(40, -20, -30)))
    case.end_segment()

    for camera in (3, 7):
        case.load_matrix(camera)
    case.ring_write(0, 0x01, 0x88)
    case.ring_write(lcp.ring_hop(3), 0x01, 0x14)
    camera_columns(case, (3, 7), 3, beam_rows(16), 1, first_column=20)
    case.end_segment()

    # sweep the edges of both wedge shapes, so that the coefficients take more Booth digits
    case.ring_write(0, 0x01, 0xFF)
    edge_sweep(case, 24, wide_parity=1)
    edge_sweep(case, 24, wide_parity=0)
    case.end_segment()
    return case


def drain_restart_case():
    """A run bit written 0 and then 1 again after the March has ended, and again while the top drains."""
    case = TopCase("drain_restart", seed=30)
    generator = case.generator
    for camera in range(lcp.CAMERAS):
        case.load_matrix(camera)
    case.end_segment(EVENT_WINDOW_CLEAR)

    # Words taken during the window clear of the first test, which the second test must discard
    rows = spare_rows(15, generator)
    view_point(case, 0, 0, RESTART_ROW, RESTART_DEPTH, exact=True)
    for index, row in enumerate(rows):
        view_point(case, 0, index % 2, row, generator.randrange(300, 3000))
    case.end_segment(EVENT_WINDOW_CLEAR)

    short_traffic(case, (0,))
    case.end_segment()
    first_column = next(packet for segment, packet in case.packets if segment == 2)
    assert first_column[0] >> 51 & 0xFF == 0 and first_column[1 + RESTART_ROW] == lcp.EMPTY_WORD

    # A held packet, a started packet in every other camera and a word waiting in the top for a credit
    held_frame(case, 0)
    case.padding(RESTART_PADDING)
    case.end_segment(EVENT_WINDOW_CLEAR)

    # Words that the top takes between the write of 0 and the write of 1, one point in column 0 of each camera and a
    # marker that would move camera 6's window
    rows = spare_rows(lcp.CAMERAS, generator)
    for camera in (6, 0, 1, 2, 3, 4, 5, 7):
        view_point(case, camera, 0, rows[camera], generator.randrange(300, 600))
        if camera == 6:
            case.marker(6, 7)
    case.end_segment(EVENT_WINDOW_CLEAR)

    # New traffic from column 0 in every camera
    short_traffic(case, range(lcp.CAMERAS))
    case.end_segment()
    return case


def mbist_frame_end_case():
    """A memory test requested right after a frame end, with dep_tready high and then low at random."""
    case = TopCase("mbist_frame_end", seed=31)
    for variant in range(2):
        for camera in range(lcp.CAMERAS):
            case.load_matrix(camera)
        case.end_segment()
        frame_end_traffic(case)
        case.end_segment(EVENT_WINDOW_CLEAR)
        camera_columns(case, range(lcp.CAMERAS), 1, beam_rows(8), 1)
        case.end_segment(EVENT_RESET if variant == 0 else EVENT_NONE)
    return case


CASES = (ingress_case, mbist_case, mbist_abort_case, tap_case, drain_case, drain_abort_case, drain_rerun_case,
         precision_case, resets_case, ring_case, drain_restart_case, mbist_frame_end_case)


def main():
    os.makedirs(CASE_DIRECTORY, exist_ok=True)
    for build in CASES:
        case = build()
        case.write(CASE_DIRECTORY)
        culls = [p.cull_count for p in case.top.partitions]
        drops = [p.drop_count for p in case.top.partitions]
        print(f"gen_top_cases: {case.name}: {len(case.words)} words, {case.points} points, "
              f"{len(case.packets)} packets, {case.segment} segments, unrouted {case.top.unrouted_count}, "
              f"culled {culls}, dropped {drops}")


if __name__ == "__main__":
    main()
