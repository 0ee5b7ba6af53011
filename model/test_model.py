import random
import unittest
from pathlib import Path

import fpb_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def grey(value):
    return model.pack((value, value, value))


def raw(pixels):
    return int((pixels + model.OFFSET_PIXELS) * 16)


def constant_mesh(u, v):
    return [[(raw(u), raw(v))] * model.MESH_VERTICES for _ in range(model.MESH_VERTICES)]


def identity_mesh(shift_u=0, shift_v=0):
    return [[(min(raw(128 * i + shift_u), 0xFFFF), min(raw(128 * j + shift_v), 0xFFFF))
             for i in range(model.MESH_VERTICES)] for j in range(model.MESH_VERTICES)]


def random_image(width, height, seed):
    rng = random.Random(seed)
    return [model.pack((rng.randrange(1024), rng.randrange(1024), rng.randrange(1024)))
            for _ in range(width * height)]


class PyramidTest(unittest.TestCase):
    def test_flat_image_gives_flat_levels(self):
        for value in (0, 1, 511, 1023):
            levels = model.pyramid([grey(value)] * (32 * 8), 32, 8)
            self.assertEqual([(level.width, level.height) for level in levels], [(32, 8), (16, 4), (8, 2)])
            for level in levels:
                self.assertEqual(set(level.pixels), {grey(value)})

    def test_impulse_in_corner(self):
        image = [0] * 64
        image[0] = model.pack((1000, 0, 0))
        level1 = model.pyramid(image, 8, 8)[1]

        # h(0, 0) = 11 * 1000 >> 1 = 5500, q = (11 * 5500 + 64) >> 7
        self.assertEqual(model.unpack(level1.at(0, 0)), (473, 0, 0))
        # h(0, 1) = 1000 >> 1 = 500, q = (11 * 500 + 64) >> 7
        self.assertEqual(model.unpack(level1.at(1, 0)), (43, 0, 0))
        # q(1, 0) = (5500 + 64) >> 7
        self.assertEqual(model.unpack(level1.at(0, 1)), (43, 0, 0))
        self.assertEqual(model.unpack(level1.at(1, 1)), (4, 0, 0))
        self.assertEqual(level1.at(2, 2), 0)

    def test_horizontal_sums_fit_13_bits(self):
        rows = model.horizontal_pass([grey(1023)] * (32 * 2), 32, 2)
        self.assertEqual(rows[0][0], (8184, 8184, 8184))


class CoordinateTest(unittest.TestCase):
    def test_level_coordinates_of_one_pixel(self):
        p = raw(1) << 14
        self.assertEqual(model.split_coordinate(model.level_coordinate(p, 0, 6), 6), (1, 0))
        self.assertEqual(model.split_coordinate(model.level_coordinate(p, 1, 6), 6), (0, 32))
        self.assertEqual(model.split_coordinate(model.level_coordinate(p, 2, 6), 6), (0, 16))

    def test_negative_coordinate_rounds_down(self):
        p = raw(-3.5) << 14
        self.assertEqual(model.split_coordinate(model.level_coordinate(p, 0, 6), 6), (-4, 32))

    def test_cell_edge_from_either_cell(self):
        rng = random.Random(3)
        mesh = [[(rng.randrange(65536), rng.randrange(65536)) for _ in range(32)] for _ in range(32)]
        for y in (0, 5, 127, 128, 300):
            cy, fy = y >> 7, y & 127
            left = []
            for k in range(2):
                a = mesh[cy][0][k] * (128 - fy) + mesh[cy + 1][0][k] * fy
                b = mesh[cy][1][k] * (128 - fy) + mesh[cy + 1][1][k] * fy
                left.append(a * 0 + b * 128)
            self.assertEqual(model.mesh_coordinate(mesh, 128, y), tuple(left))

    def test_mesh_words(self):
        mesh = identity_mesh()
        mesh[2][5] = (0x1234, 0xABCD)
        words = model.mesh_to_words(mesh)
        self.assertEqual((words[17] >> 32) & 0xFFFFFFFF, 0xABCD1234)
        self.assertEqual(model.mesh_from_words(words), mesh)


class BilinearTest(unittest.TestCase):
    # top = 10 * 48 + 21 * 16 = 816, bottom = 30 * 48 + 57 * 16 = 2352,
    # S = (816 * 24 + 2352 * 40 + 2048) >> 12 = 115712 >> 12 = 28 (27.75 before rounding)
    def test_two_by_two_by_hand(self):
        self.assertEqual(model.bilinear(10, 21, 30, 57, 16, 40, 6), 28)
        self.assertEqual(model.bilinear(10, 21, 30, 57, 64, 160, 8), 28)

    def test_two_by_two_through_the_mesh(self):
        image = [model.pack((10, 0, 0)), model.pack((21, 0, 0)), model.pack((30, 0, 0)), model.pack((57, 0, 0))]
        levels = [model.Level(2, 2, image)]
        mesh = constant_mesh(0.25, 0.625)
        for x, y in ((0, 0), (77, 3), (300, 200)):
            self.assertEqual(model.sample(levels, 0, mesh, x, y, 6), (28, 0, 0))

    def test_clamp_left_of_the_image(self):
        image = [model.pack((10, 0, 0)), model.pack((21, 0, 0)), model.pack((30, 0, 0)), model.pack((57, 0, 0))]
        levels = [model.Level(2, 2, image)]
        self.assertEqual(model.sample(levels, 0, constant_mesh(-3.5, 0), 9, 9, 6), (10, 0, 0))
        self.assertEqual(model.sample(levels, 0, constant_mesh(5.0, 7.0), 9, 9, 6), (57, 0, 0))


class WeightTest(unittest.TestCase):
    def setUp(self):
        self.scale = model.scale_for(64, 32, 6)

    def test_scale(self):
        self.assertEqual(self.scale, 1365)

    def test_at_gaze_and_edges(self):
        gaze = (100, 50)
        self.assertEqual(model.weight(100, 50, gaze, 64, self.scale, 6), 64)
        self.assertEqual(model.weight(101, 50, gaze, 64, self.scale, 6), 64)
        # (4096 - 1024) * 1365 >> 16 = 63.98
        self.assertEqual(model.weight(132, 50, gaze, 64, self.scale, 6), 63)
        # (4096 - 2304) * 1365 >> 16 = 37.32
        self.assertEqual(model.weight(100, 98, gaze, 64, self.scale, 6), 37)
        self.assertEqual(model.weight(164, 50, gaze, 64, self.scale, 6), 0)
        self.assertEqual(model.weight(100, 114, gaze, 64, self.scale, 6), 0)
        self.assertEqual(model.weight(200, 150, gaze, 64, self.scale, 6), 0)


class CollapseTest(unittest.TestCase):
    def test_up_on_three_by_three(self):
        values = [[0, 4, 9], [1, 6, 2], [7, 3, 5]]
        grid = [[(v, v, v) for v in row] for row in values]
        expected = {(0, 0): 0, (2, 2): 6, (4, 4): 5, (1, 0): 2, (1, 1): 3, (3, 1): 5, (4, 3): 4, (3, 3): 4}
        for (a, b), value in expected.items():
            self.assertEqual(model.up(grid, a, b), (value, value, value), (a, b))

    def test_identity_with_full_level0_weight_returns_the_image(self):
        image = random_image(256, 8, 5)
        levels = model.pyramid(image, 256, 8)
        cfg = model.EyeConfig(256, 4, (128, 2), 4095, 100, 0xFFFF, 1000)
        display = model.render_eye(levels, identity_mesh(), cfg, 6)
        self.assertEqual(display, image[:256 * 4])

    def test_flat_source_gives_flat_display(self):
        levels = model.pyramid([model.pack((700, 300, 5))] * (64 * 16), 64, 16)
        mesh = identity_mesh(-20.3, 3.7)
        cfg = model.EyeConfig(256, 8, (130, 4), 64, 160, model.scale_for(64, 32, 6), model.scale_for(160, 96, 6))
        self.assertEqual(set(model.render_eye(levels, mesh, cfg, 6)), {model.pack((700, 300, 5))})

    def test_display_beats(self):
        display = list(range(8))
        beats = model.display_beats(display, 4, 2)
        self.assertEqual(beats, [(2 << 32 | 0, 0, 1), (3 << 32 | 1, 1, 0), (6 << 32 | 4, 0, 0), (7 << 32 | 5, 1, 0)])


class FootprintTest(unittest.TestCase):
    def test_identity_chunk(self):
        levels = model.pyramid([0] * (256 * 8), 256, 8)
        rows = model.footprint(levels, identity_mesh(), 0, 0, 0, 128, 6)
        self.assertEqual(rows, {0: (0, 16), 1: (0, 16)})
        self.assertEqual(model.requests(rows, 0), [(0, 0, 16), (0, 16, 1), (1, 0, 16), (1, 16, 1)])
        self.assertTrue(model.slot_fits(rows, 0))

    def test_level0_run_ends_at_group_128(self):
        levels = model.pyramid([0] * (1120 * 8), 1120, 8)
        rows = model.footprint(levels, identity_mesh(960, 2), 0, 0, 0, 128, 6)
        self.assertEqual(rows[2], (120, 136))
        self.assertEqual([run for run in model.requests(rows, 0) if run[0] == 2], [(2, 120, 8), (2, 128, 9)])

    def test_slot_limits(self):
        self.assertFalse(model.slot_fits({r: (0, 0) for r in range(17)}, 1))
        self.assertTrue(model.slot_fits({0: (0, 15), 1: (0, 15)}, 1))
        self.assertFalse(model.slot_fits({0: (0, 15), 1: (0, 16)}, 2))
        self.assertTrue(model.slot_fits({0: (0, 31), 2: (0, 31), 1: (0, 63)}, 0))
        self.assertFalse(model.slot_fits({0: (0, 31), 2: (0, 32)}, 0))

    def test_steep_mesh_needs_the_clamp(self):
        mesh = [[(raw(0), min(raw(1000 * i), 0xFFFF)) for i in range(32)] for _ in range(32)]
        levels = [model.Level(32 >> level, 2048 >> level, None) for level in range(3)]
        self.assertEqual(model.piece_size(levels, mesh, 1, 0, 0, 6), 0)
        self.assertEqual(model.piece_size(levels, identity_mesh(), 1, 0, 0, 6), 128)


class PieceTest(unittest.TestCase):
    def setUp(self):
        self.levels = [model.Level(256 >> level, 64 >> level, None) for level in range(3)]

    def test_identity_chunk_is_one_piece(self):
        self.assertEqual(model.pieces(self.levels, identity_mesh(), 0, 0, 0, 6), [(0, 128)])

    def test_steep_cells_are_halved(self):
        # rows climb 40 source rows across cell 0 and fall 20 across cell 1; a slot holds 16 rows, so cell 0 takes
        # pieces of 32 pixels (10 rows and the neighbour) and cell 1 pieces of 64
        climbs = [0, 40, 20] + [20] * 29
        mesh = [[(raw(i * 64), raw(climbs[i] + 128 * j)) for i in range(32)] for j in range(32)]
        self.assertEqual(model.pieces(self.levels, mesh, 0, 0, 0, 6), [(0, 32), (32, 32), (64, 32), (96, 32)])
        self.assertEqual(model.pieces(self.levels, mesh, 0, 0, 128, 6), [(0, 64), (64, 64)])


class CaseTest(unittest.TestCase):
    def test_small_case_is_current(self):
        self.assertEqual(model.main(["check", str(CASES / "small")]), 0)

    def test_case_with_a_source_window_is_current(self):
        self.assertEqual(model.main(["check", str(CASES / "tall")]), 0)

    def test_package_weight_bits(self):
        self.assertIn(model.read_weight_bits(), range(5, 9))


if __name__ == "__main__":
    unittest.main()
