#!/usr/bin/env python3
"""Bench case generator"""

import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lcp_model as lcp  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIRECTORY = os.path.join(ROOT, "tests", "cases", "lcp_cam")

# Bench commands ride on reserved words, which the top never forwards.
COMMAND_IDLE = 1
COMMAND_DRAIN = 2
COMMAND_RING_WRITE = 3
COMMAND_COUNTS = 4
COMMAND_FIGURE_START = 5
COMMAND_FIGURE_END = 6
COMMAND_RESET = 7
COMMAND_RING_READ = 8

FIGURE_BURST = 0
FIGURE_BURST64 = 1
FIGURE_PITCH = {1: 2, 2: 3, 4: 4, 8: 5, 16: 6}
FIGURE_STREAM = 7

RESET_CYCLES = 50
CAMERA = 0


def command_word(opcode, argument=0):
    return lcp.KIND_RESERVED << 62 | (opcode & 0x3F) << 56 | (argument & ((1 << 56) - 1))


# Camera geometry

class Camera:
    """Pinhole camera with its matrix in the partition's fixed-point form."""

    def __init__(self, azimuth_degrees=0.0, focal=208.0, offset=(50, 0, 40), centre=(120.0, 64.0),
                 pitch_degrees=0.0, roll_degrees=0.0):
        azimuth = math.radians(azimuth_degrees)
        pitch = math.radians(pitch_degrees)
        roll = math.radians(roll_degrees)
        level = (math.cos(azimuth), math.sin(azimuth), 0.0)
        right = (math.sin(azimuth), -math.cos(azimuth), 0.0)

        # tilt the view up by the pitch, then turn the image about the view axis by the roll
        forward = tuple(level[k] * math.cos(pitch) + (0.0, 0.0, 1.0)[k] * math.sin(pitch) for k in range(3))
        down = tuple(level[k] * math.sin(pitch) + (0.0, 0.0, -1.0)[k] * math.cos(pitch) for k in range(3))
        self.forward = forward
        self.right = tuple(right[k] * math.cos(roll) + down[k] * math.sin(roll) for k in range(3))
        self.down = tuple(down[k] * math.cos(roll) - right[k] * math.sin(roll) for k in range(3))
        self.focal = focal
        self.centre = centre
        self.offset = offset
        self.matrix = self.build_matrix()

    def build_matrix(self):
        cx, cy = self.centre
        rows = []
        for axis, centre in ((self.right, cx), (self.down, cy)):
            coefficients = [round(256 * (self.focal * axis[k] + centre * self.forward[k])) for k in range(3)]
            translation = -sum(self.focal * axis[k] * self.offset[k] + centre * self.forward[k] * self.offset[k]
                               for k in range(3))
            rows.append(coefficients + [round(translation)])
        depth = [round(65536 * self.forward[k]) for k in range(3)]
        depth.append(round(-sum(self.forward[k] * self.offset[k] for k in range(3))))
        rows.append(depth)
        return rows

    def back_project(self, u, v, depth):
        cx, cy = self.centre
        lateral = (u - cx) * depth / self.focal
        vertical = (v - cy) * depth / self.focal
        return [self.offset[k] + depth * self.forward[k] + lateral * self.right[k] + vertical * self.down[k]
                for k in range(3)]

    def point_at(self, column, row, depth, generator, fraction=(0.5, 0.5)):
        """Integer coordinates that land on (column, row), or None."""
        target = self.back_project(column + fraction[0], row + fraction[1], depth)
        candidates = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for dz in (-1, 0, 1):
                    x = round(target[0]) + dx
                    y = round(target[1]) + dy
                    z = round(target[2]) + dz
                    pixel = lcp.project(self.matrix, x, y, z)
                    if pixel is not None and pixel[0] == column and pixel[1] == row:
                        candidates.append((abs(dx) + abs(dy) + abs(dz), x, y, z))
        if not candidates:
            return None
        candidates.sort()
        best = [c for c in candidates if c[0] == candidates[0][0]]
        _, x, y, z = generator.choice(best)
        return x, y, z


# Case files

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.generator = random.Random(seed)
        self.partition = lcp.Partition()
        self.words = []
        self.packets = []
        self.points = 0

    def send(self, word):
        self.words.append(word)
        self.packets.extend(self.partition.accept(word))
        if lcp.word_kind(word) == lcp.KIND_POINT:
            self.points += 1

    def command(self, opcode, argument=0):
        self.words.append(command_word(opcode, argument))

    def load_matrix(self, matrix):
        for word in lcp.matrix_words(CAMERA, matrix):
            self.send(word)

    def point(self, camera, column, row, depth, intensity=None, tag=0, fraction=(0.5, 0.5)):
        coordinates = camera.point_at(column, row, depth, self.generator, fraction)
        if coordinates is None:
            return False
        if intensity is None:
            intensity = self.generator.randrange(256)
        word = lcp.point_word(*coordinates, intensity, tag)
        pixel = self.partition.locate(word)
        assert pixel is not None and pixel[:2] == (column, row), (column, row, pixel)
        self.send(word)
        return True

    def marker(self, column, slice_number=None, camera=CAMERA):
        if slice_number is None:
            slice_number = self.generator.randrange(1 << 16)
        self.send(lcp.marker_word(camera, column, slice_number))

    def idle(self, cycles):
        self.command(COMMAND_IDLE, cycles)

    def drain(self):
        self.command(COMMAND_DRAIN, len(self.packets))

    def ring_write(self, address, data):
        self.drain()
        self.command(COMMAND_RING_WRITE, address << 8 | data)
        self.partition.write_register(address, data)

    def ring_read(self, address):
        status, data = self.partition.read_register(address)
        assert status == lcp.STATUS_DONE
        self.command(COMMAND_RING_READ, address << 8 | data)

    def counts(self):
        self.drain()
        self.command(COMMAND_COUNTS, self.partition.drop_count << 16 | self.partition.cull_count)

    def figure_start(self, figure):
        self.command(COMMAND_FIGURE_START, figure)

    def figure_end(self, figure, minimum, packet_number):
        self.command(COMMAND_FIGURE_END, packet_number << 24 | minimum << 8 | figure)

    def reset(self):
        self.drain()
        self.command(COMMAND_RESET, RESET_CYCLES)
        self.partition.reset()

    def write(self, directory):
        banner = f"// Generated by model/gen_cases.py from the reference model; do not edit. Case {self.name}.\n"
        with open(os.path.join(directory, f"{self.name}_in.hex"), "w") as stream:
            stream.write(banner)
            stream.write(f"{len(self.words):016x}\n")
            for word in self.words:
                stream.write(f"{word:016x}\n")
        with open(os.path.join(directory, f"{self.name}_out.hex"), "w") as stream:
            stream.write(banner)
            stream.write(f"{len(self.packets):016x}\n")
            for packet in self.packets:
                rows = [(row, word) for row, word in enumerate(packet[1:]) if word != lcp.EMPTY_WORD]
                stream.write(f"{packet[0]:016x}\n{len(rows):016x}\n")
                for row, word in rows:
                    stream.write(f"{row:016x}\n{word:016x}\n")
        return len(self.words), len(self.packets)


# Scenes

def beam_rows(count=64):
    """Rows of a lidar's beams, packed near the horizon and sparse at the edges."""
    rows = []
    for beam in range(count):
        position = (beam + 0.5) / count * 2.0 - 1.0
        rows.append(int(64 + 63.9 * math.copysign(abs(position) ** 1.5, position)))
    rows = sorted(set(rows))
    spare = [r for r in range(lcp.ROWS) if r not in rows]
    while len(rows) < count:
        rows.append(spare.pop(len(spare) // 2))
    return sorted(rows)


class Street:
    """Depth of a street scene: ground below the horizon, objects and buildings."""

    def __init__(self, generator, columns):
        self.generator = generator
        self.objects = []
        column = generator.randrange(0, 6)
        while column < columns:
            width = generator.randrange(2, 14)
            depth = generator.randrange(300, 1500)
            top = generator.randrange(30, 70)
            self.objects.append((column, column + width, top, depth))
            column += width + generator.randrange(3, 16)
        self.buildings = [generator.randrange(1500, 4000) for _ in range(columns // 8 + 2)]

    def depth(self, column, row):
        for first, last, top, depth in self.objects:
            if first <= column < last and row >= top:
                return depth + self.generator.randrange(-4, 5)
        if row > 66:
            return min(int(80 * 208 / (row - 64)), 6000) + self.generator.randrange(-3, 4)
        if self.generator.random() < 0.01:
            return self.generator.randrange(200, 600)
        return self.buildings[column // 8] + self.generator.randrange(-8, 9)


def lidar_column(case, camera, street, column, rows, firings):
    for firing in range(firings):
        fraction = ((firing + 0.5) / firings, 0.5)
        for row in rows:
            depth = street.depth(column, row)
            assert case.point(camera, column, row, depth, tag=firing & 1, fraction=fraction)


def lidar_burst(case, camera, street, first_column, columns, rows, firings, figure, minimum):
    """Columns with a marker after each, measured from the first point to the last release."""
    case.figure_start(figure)
    last = first_column + columns - 1
    for column in range(first_column, last + 1):
        lidar_column(case, camera, street, column, rows, firings)
        if column < last:
            case.marker(column + 1)
        else:
            # The final marker releases the last two columns, and the first of them ends the figure.
            released = len(case.packets)
            case.marker(column + 2)
    case.figure_end(figure, minimum, released + 1)
    case.drain()
    case.counts()


# Cases

def workload_case():
    case = Case("workload", seed=11)
    camera = Camera()
    case.load_matrix(camera.matrix)
    street = Street(case.generator, 40)
    lidar_burst(case, camera, street, 0, 32, beam_rows(64), 2, FIGURE_BURST, 800)
    return case


def burst64_case():
    case = Case("burst64", seed=12)
    camera = Camera()
    case.load_matrix(camera.matrix)
    street = Street(case.generator, 56)
    bound = 1000 * 64 // 129
    lidar_burst(case, camera, street, 0, 48, beam_rows(32), 2, FIGURE_BURST64, bound * 9 // 10)
    return case


def pitch_case():
    case = Case("pitch", seed=13)
    camera = Camera()
    for pitch in (1, 2, 4, 8, 16):
        if pitch != 1:
            case.reset()
        case.load_matrix(camera.matrix)
        street = Street(case.generator, 24)
        rows = [r for r in range(0, lcp.ROWS, pitch)]
        lidar_burst(case, camera, street, 0, 16, rows, pitch, FIGURE_PITCH[pitch], 800)
    return case


def stream_case():
    """Conflict-free points that rotate through the banks with no retire in between."""
    case = Case("stream", seed=14)
    camera = Camera()
    case.load_matrix(camera.matrix)
    pixels = {b: [(c, r) for c in range(lcp.WINDOW) for r in range(lcp.ROWS) if lcp.bank_of(c, r) == b]
              for b in range(lcp.BANKS)}
    case.figure_start(FIGURE_STREAM)
    for index in range(1024):
        column, row = case.generator.choice(pixels[index % lcp.BANKS])
        assert case.point(camera, column, row, case.generator.randrange(500, 4000))
    case.marker(lcp.WINDOW + 1)
    case.figure_end(FIGURE_STREAM, 950, 1)
    case.drain()
    case.counts()
    return case


def dual_case():
    """Dual returns behind a blocker in the same bank, idle and during a retire."""
    case = Case("dual", seed=15)
    camera = Camera()
    case.load_matrix(camera.matrix)
    street = Street(case.generator, 24)
    rows = beam_rows(64)
    generator = case.generator

    def pixel_in_bank(bank, columns, exclude):
        while True:
            column = generator.choice(columns)
            row = generator.randrange(lcp.ROWS)
            if lcp.bank_of(column, row) == bank and (column, row) not in exclude:
                return column, row

    def sweep(columns):
        for bank in range(lcp.BANKS):
            for gap in range(1, 8):
                target = pixel_in_bank(bank, columns, ())
                blocker = pixel_in_bank(bank, columns, (target,))
                assert case.point(camera, *blocker, generator.randrange(400, 3000))
                for _ in range(gap - 1):
                    filler = pixel_in_bank((bank + generator.randrange(1, 8)) % 8, columns, (target,))
                    assert case.point(camera, *filler, generator.randrange(400, 3000))
                first = generator.randrange(400, 2000)
                second = first + generator.choice((-1, 1)) * generator.randrange(0, 60)
                assert case.point(camera, *target, first, tag=1)
                assert case.point(camera, *target, second, tag=2)

    # sweep with the banks idle
    sweep([4, 5, 6])

    # fill columns 0 to 3, then sweep while they retire
    for column in range(4):
        lidar_column(case, camera, street, column, rows, 2)
    case.marker(4)
    sweep([4, 5, 6, 7])
    case.marker(8)
    sweep([8, 9])
    case.marker(12)
    case.drain()
    case.counts()
    return case


def scattered_column(case, camera, column, count, depth_range=(300, 5000), keep_clear=()):
    for _ in range(count):
        row = case.generator.randrange(lcp.ROWS)
        if row in keep_clear:
            continue
        case.point(camera, column, row, case.generator.randrange(*depth_range))


def out_of_view(case, generator):
    """Points behind the camera, outside its view or so close that the scaled axes saturate."""
    while True:
        word = out_of_view_word(generator)
        if case.partition.locate(word) is None:
            case.send(word)
            return


def out_of_view_word(generator):
    choice = generator.randrange(6)
    if choice == 0:
        x, y, z = -generator.randrange(100, 8000), generator.randrange(-8000, 8000), generator.randrange(-500, 500)
    elif choice == 1:
        x, y, z = generator.randrange(100, 2000), generator.randrange(3000, 8000), 0
    elif choice == 2:
        x, y, z = generator.randrange(0, 8), generator.randrange(-4, 4), generator.randrange(-4, 4)
    elif choice == 3:
        x, y, z = generator.randrange(70, 120), -generator.randrange(6000, 8000), 0
    elif choice == 4:
        x, y, z = generator.randrange(70, 120), 0, generator.randrange(6000, 8000)
    else:
        x, y, z = generator.randrange(70, 120), 0, -generator.randrange(6000, 8000)
    return lcp.point_word(x, y, z, generator.randrange(256), 0)


def frames_case():
    """Two whole frames over random SRAM contents, with drops, culls and register changes."""
    case = Case("frames", seed=16)
    generator = case.generator
    camera = Camera()
    case.load_matrix(camera.matrix)
    street = Street(generator, lcp.COLUMNS)
    rows = beam_rows(32)
    near_row = 77
    lane = (near_row - 1, near_row, near_row + 1)

    for frame in range(2):
        for column in range(lcp.COLUMNS):
            if 40 <= column < 46 or 200 <= column < 203:
                lidar_column(case, camera, street, column, rows, 1)
            else:
                scattered_column(case, camera, column, generator.randrange(0, 4), keep_clear=lane)

            # probe the window edges
            base = case.partition.window_base()
            if column % 37 == 5:
                for probe in (base - 1, base + lcp.WINDOW, base + lcp.WINDOW - 1, base):
                    row = generator.randrange(lcp.ROWS)
                    if 0 <= probe < lcp.COLUMNS and row not in lane:
                        case.point(camera, probe, row, generator.randrange(300, 5000))
            if column % 11 == 7:
                out_of_view(case, generator)

            # near point in the last column, far point in the same slot next frame
            if frame == 0 and column == lcp.COLUMNS - 1:
                assert case.point(camera, column, near_row, 250)
            if frame == 1 and column == 15:
                assert case.point(camera, column, near_row, 4000)

            # switch the matrix midway with points between its words
            if frame == 1 and column == 100:
                moved = Camera(offset=(30, 10, 40))
                words = lcp.matrix_words(CAMERA, moved.matrix)
                for word in words[:3]:
                    case.send(word)
                scattered_column(case, camera, column, 3, keep_clear=lane)
                case.send(words[3])
                camera = moved
                scattered_column(case, camera, column, 3, keep_clear=lane)

            # turn to a camera whose first eleven coefficients are all negative
            if frame == 1 and column == 150:
                camera = Camera(azimuth_degrees=195.0, pitch_degrees=-12.0, roll_degrees=90.0, offset=(40, -20, -30))
                case.load_matrix(camera.matrix)

            # change the filter between retires
            if frame == 1 and column == 120:
                case.ring_write(0x01, 0x0A)
                case.ring_write(0x02, 0x00)
                case.ring_write(0x03, 0x03)
                case.ring_read(0x01)
                case.ring_read(0x03)
            if frame == 1 and column == 180:
                case.ring_write(0x01, 0x00)
                case.ring_write(0x02, 0x01)
                case.ring_write(0x03, 0x09)

            if column == lcp.COLUMNS - 1:
                case.marker(lcp.FRAME_END)
            elif column % 5 != 3:
                case.marker(column + 1)
    case.counts()

    # check that the far point of the second frame stands alone
    far = case.packets[lcp.COLUMNS + 15]
    assert lcp.decode_marker(far[0])[1] == 15
    assert far[1 + near_row] == lcp.layers_word([4000, lcp.EMPTY_LAYER, lcp.EMPTY_LAYER, lcp.EMPTY_LAYER])
    return case


def traffic_case():
    """Medium traffic that the bench interrupts with resets."""
    case = Case("traffic", seed=17)
    camera = Camera()
    case.load_matrix(camera.matrix)
    street = Street(case.generator, 20)
    rows = beam_rows(48)
    for column in range(12):
        lidar_column(case, camera, street, column, rows, 2)
        case.marker(column + 1 if column < 11 else column + 2)
    case.drain()
    case.counts()
    return case


def backward_case():
    """Markers that repeat the last one or fall below it, with points around the window base."""
    case = Case("backward", seed=18)
    generator = case.generator
    camera = Camera()

    def points(columns):
        for column in columns:
            assert case.point(camera, column, generator.randrange(lcp.ROWS), generator.randrange(300, 5000))

    # keep every layer and fill no hole, so that each packet shows its points as inserted
    case.ring_write(0x01, 0xFF)
    case.ring_write(0x02, 0xFF)
    case.ring_write(0x03, 0x09)
    case.load_matrix(camera.matrix)

    # retire columns 0 to 8, then a marker below the last one
    points(range(0, 13))
    case.marker(10)
    case.drain()
    case.marker(5)

    # columns 4 to 8 have retired and are dropped, 9 and 10 retire at the marker for 12
    points(range(4, 20))
    case.idle(200)
    case.counts()
    assert case.partition.drop_count == 5
    case.marker(12)
    case.marker(lcp.FRAME_END)
    case.counts()
    assert len(case.packets) == lcp.COLUMNS

    # second frame, with repeated and falling markers between the points
    case.marker(0)
    points(range(0, 6))
    case.marker(4)
    case.marker(4)
    case.marker(2)
    points((2, 3, 18, 19))
    case.marker(1)
    case.marker(0)
    points(range(3, 19))
    case.marker(5)
    case.marker(20)
    case.marker(7)
    case.marker(19)
    points(range(17, 36))
    case.marker(20)
    case.marker(36)
    case.marker(35)
    points((34, 35, 50, 51))
    case.marker(lcp.FRAME_END)
    case.counts()
    assert len(case.packets) == 2 * lcp.COLUMNS and case.partition.drop_count == 12
    return case


STALE_ROW = 35


def restart_case():
    """Columns 0 to 3 in a cleared window, played after each restart of a memory test."""
    case = Case("restart", seed=19)
    camera = Camera()
    case.load_matrix(camera.matrix)
    street = Street(case.generator, 8)
    rows = [row for row in beam_rows(32) if row != STALE_ROW]
    for column in range(4):
        lidar_column(case, camera, street, column, rows, 1)
        case.marker(column + 1)
    case.marker(5)
    case.drain()
    return case


def stale_case():
    """A point and a marker that reach the partition during a stopped memory test and must leave no trace.

    The point is near enough to make its neighbours see-through, and the marker would retire columns 0 and 1
    early and drop the next points of those columns, so either word changes the restart case's packets.
    """
    case = Case("stale", seed=20)
    camera = Camera()
    coordinates = camera.point_at(0, STALE_ROW, 150, case.generator)
    point = lcp.point_word(*coordinates, 0x5A, 0)
    marker = lcp.marker_word(CAMERA, 3, 0x0BAD)
    case.words = [point, marker]

    # check that each word alone shows in the packets of the restart case
    restart = restart_case()
    for stale in ([point], [marker], [point, marker]):
        partition = lcp.Partition()
        partition.matrix = camera.matrix
        packets = []
        for word in stale + restart.words:
            if lcp.word_kind(word) != lcp.KIND_RESERVED:
                packets.extend(partition.accept(word))
        assert packets != restart.packets
    return case


REPLAY_ENTRIES = 11
FIFO_ENTRIES = 16
HELD_POINTS = 16
LATE_CREDITS = FIFO_ENTRIES - (HELD_POINTS - REPLAY_ENTRIES)


def held_drain_case():
    """A memory test whose run bit falls while a held packet keeps the drain open, with words on both sides.

    Ahead of the idle command, the marker for 2 starts column 0, whose packet the bench holds. The 16 points for
    column 16 behind it wait for column 0's slot, 11 in the replay queue and 5 in the input FIFO, so the drain
    starts with words to admit. Behind the command is a new frame, which the bench sends once the run bit has
    fallen. Its first 11 words take the credits that are left, so they wait in the FIFO until the held packet is
    released, and must be taken only after the window clear. The bench raises and drops the run bit at the idle
    command, so the case is never played as a stream.
    """
    case = Case("held_drain", seed=21)
    generator = case.generator
    camera = Camera()
    case.load_matrix(camera.matrix)
    street = Street(generator, 8)
    for column in range(3):
        lidar_column(case, camera, street, column, beam_rows(16), 1)
    case.marker(2)
    for row in generator.sample(range(lcp.ROWS), HELD_POINTS):
        assert case.point(camera, lcp.WINDOW, row, generator.randrange(300, 3000))
    assert len(case.packets) == 1
    case.idle(0)

    # new frame after the window clear
    split = len(case.words)
    old_window = copy.deepcopy(case.partition)
    case.partition.clear_window()
    for column in range(4):
        for row in generator.sample(range(lcp.ROWS), 3):
            assert case.point(camera, column, row, generator.randrange(300, 3000))
        case.marker(column + 1)
    case.marker(5)
    case.drain()
    case.counts()

    # check that the words sent before the release hold points and a marker, and that taking them into the old
    # window loses them
    early = case.words[split:split + LATE_CREDITS]
    assert {lcp.word_kind(word) for word in early} == {lcp.KIND_POINT, lcp.KIND_MARKER}
    for word in early:
        old_window.accept(word)
    old_window.clear_window()
    packets = []
    for word in case.words[split + LATE_CREDITS:]:
        if lcp.word_kind(word) != lcp.KIND_RESERVED:
            packets.extend(old_window.accept(word))
    assert packets != case.packets[1:]
    return case


def fall_edge_case():
    """Eight points and two markers that the bench sends from the edge after the partition samples its run bit low.

    The matrix words ahead of the idle command load before the memory test. The words behind it reach the partition
    on consecutive edges from the one after its run bit falls, during the March or during a held drain, so they all
    came after the write of 0 and must be taken into the cleared window. The first point alone changes the packets.
    """
    case = Case("fall_edge", seed=22)
    generator = case.generator
    camera = Camera()
    case.load_matrix(camera.matrix)
    case.idle(0)
    split = len(case.words)
    for column in (2, 0, 3, 1, 2, 0, 3, 1):
        assert case.point(camera, column, generator.randrange(lcp.ROWS), generator.randrange(300, 3000))
    case.marker(5)
    case.marker(240)
    case.drain()

    # check that losing the first point shows in the packets
    partition = lcp.Partition()
    partition.matrix = camera.matrix
    packets = []
    for word in case.words[split + 1:]:
        if lcp.word_kind(word) != lcp.KIND_RESERVED:
            packets.extend(partition.accept(word))
    assert packets != case.packets
    return case


CASES = (workload_case, burst64_case, pitch_case, stream_case, dual_case, frames_case, traffic_case, backward_case,
         restart_case, stale_case, held_drain_case, fall_edge_case)


def main():
    os.makedirs(CASE_DIRECTORY, exist_ok=True)
    for build in CASES:
        case = build()
        words, packets = case.write(CASE_DIRECTORY)
        print(f"gen_cases: {case.name}: {words} input words, {case.points} points, {packets} packets, "
              f"{case.partition.drop_count} dropped, {case.partition.cull_count} culled")


if __name__ == "__main__":
    main()
