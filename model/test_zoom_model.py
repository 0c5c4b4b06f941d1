import random
import unittest

import zoom_model as zm


def random_table(seed):
    generator = random.Random(seed)
    table = zm.Table()
    for bank in range(zm.BANKS):
        for word in range(zm.USED_WORDS):
            table.banks[bank][word] = generator.getrandbits(64)
    return table


def random_image(seed, height, width):
    generator = random.Random(seed)
    return [[generator.randrange(1024) for _ in range(width)] for _ in range(height)]


def output_image(quads, height, width):
    image = [[0] * (2 * width) for _ in range(2 * height)]
    for index, (data, _, _) in enumerate(quads):
        r, c = divmod(index, width)
        for q in range(4):
            image[2 * r + (q >> 1)][2 * c + (q & 1)] = (data >> (10 * q)) & 1023
    return image


def turn_left(image):
    height = len(image)
    width = len(image[0])
    return [[image[x][width - 1 - y] for x in range(height)] for y in range(width)]


class TableLayout(unittest.TestCase):
    def test_corners_in_distinct_banks(self):
        for cls in range(4):
            for i in range(8):
                for j in range(8):
                    for k in range(8):
                        banks = {zm.node_address(i + a, j + b, k + c, cls)[0]
                                 for a in range(2) for b in range(2) for c in range(2)}
                        self.assertEqual(len(banks), 8)

    def test_every_node_has_its_own_place(self):
        places = set()
        for cls in range(4):
            for a in range(zm.NODES):
                for b in range(zm.NODES):
                    for c in range(zm.NODES):
                        bank, word, half = zm.node_address(a, b, c, cls)
                        self.assertLess(word, zm.USED_WORDS)
                        places.add((bank, word, half))
        self.assertEqual(len(places), 4 * zm.NODES ** 3)

    def test_set_node_round_trip(self):
        table = zm.Table()
        table.set_node(3, 8, 0, 5, [-128, 127, -1, 7])
        self.assertEqual(table.node(3, 8, 0, 5), [-128, 127, -1, 7])
        self.assertEqual(table.node(2, 8, 0, 5), [0, 0, 0, 0])
        self.assertEqual(table.node(1, 8, 0, 5), [0, 0, 0, 0])


class Geometry(unittest.TestCase):
    def test_frame_size_clamps(self):
        self.assertEqual(zm.frame_geometry(0x04380780), (1920, 1080))
        self.assertEqual(zm.frame_geometry(0x00020003), (8, 8))
        self.assertEqual(zm.frame_geometry(0x1FFF1FFF), (4096, 4096))
        self.assertEqual(zm.frame_geometry(0xE009E00E), (14, 9))


class Interpolation(unittest.TestCase):
    def test_quantize_ends(self):
        self.assertEqual(zm.quantize(-1023), (0, 0))
        self.assertEqual(zm.quantize(1023), (7, (1 << zm.WEIGHT_BITS) - 1))
        self.assertEqual(zm.quantize(0), (4, 0))
        self.assertEqual(zm.quantize(-767), (1, 0))

    def test_zero_weight_returns_node(self):
        table = random_table(1)
        for d1, d2, d3 in [(0, 0, 0), (-767, 256, 512), (-1024 + 256 * 3, -1, 1023 - 255)]:
            for cls in range(4):
                i, fx = zm.quantize(d1)
                j, fy = zm.quantize(d2)
                k, fz = zm.quantize(d3)
                if fx or fy or fz:
                    continue
                expected = [4 * value for value in table.node(cls, i, j, k)]
                self.assertEqual(zm.interpolate(table, cls, d1, d2, d3), expected)

    def test_full_weight_reaches_upper_node(self):
        table = zm.Table()
        table.set_node(0, 5, 4, 4, [100, -100, 1, -1])
        step = 1 << (8 - zm.WEIGHT_BITS)
        d1 = 256 - step
        _, fx = zm.quantize(d1)
        scale = 1 << zm.WEIGHT_BITS
        got = zm.interpolate(table, 0, d1, 0, 0)
        expected = [(value * fx * scale * scale) >> (3 * zm.WEIGHT_BITS - 2) for value in [100, -100, 1, -1]]
        self.assertEqual(got, expected)

    def test_residual_range(self):
        table = zm.Table()
        for a in range(zm.NODES):
            for b in range(zm.NODES):
                for c in range(zm.NODES):
                    table.set_node(0, a, b, c, [127, -128, 127, -128])
        self.assertEqual(zm.interpolate(table, 0, 5, -300, 77), [508, -512, 508, -512])


class Classifier(unittest.TestCase):
    def test_flat_is_class_zero(self):
        window = [[512] * 5 for _ in range(5)]
        self.assertEqual(zm.classify(window, 0, 0), 0)
        self.assertEqual(zm.classify(window, 256, 64), 0)

    def test_vertical_edge_is_strong_and_coherent(self):
        window = [[0, 0, 1023, 1023, 1023] for _ in range(5)]
        self.assertEqual(zm.classify(window, 256, 64), 3)

    def test_weak_ramp_is_coherent(self):
        window = [[500, 503, 506, 509, 512] for _ in range(5)]
        self.assertEqual(zm.classify(window, 256, 64), 1)

    def test_rotation_invariant(self):
        generator = random.Random(5)
        for _ in range(200):
            window = [[generator.randrange(1024) for _ in range(5)] for _ in range(5)]
            strength = generator.randrange(1 << 16)
            coherence = generator.randrange(256)
            self.assertEqual(zm.classify(window, strength, coherence),
                             zm.classify(turn_left(window), strength, coherence))


class Frames(unittest.TestCase):
    def test_zero_table_gives_base_image(self):
        image = random_image(2, 8, 11)
        frame = zm.Frame(image)
        quads = zm.zoom_frame(image, zm.Table(), 256, 64)
        for index, (data, sof, eol) in enumerate(quads):
            r, c = divmod(index, 11)
            window = frame.window(r, c)
            for q in range(4):
                self.assertEqual((data >> (10 * q)) & 1023, zm.base_value(window, q >> 1, q & 1))
            self.assertEqual(sof, index == 0)
            self.assertEqual(eol, c == 10)

    def test_flat_image_keeps_its_level(self):
        image = [[300] * 8 for _ in range(8)]
        quads = zm.zoom_frame(image, zm.Table(), 256, 64)
        self.assertTrue(all(data == 300 * (1 + (1 << 10) + (1 << 20) + (1 << 30)) for data, _, _ in quads))

    def test_output_clips(self):
        table = zm.Table()
        for a in range(zm.NODES):
            for b in range(zm.NODES):
                for c in range(zm.NODES):
                    for cls in range(4):
                        table.set_node(cls, a, b, c, [127] * 4)
        quads = zm.zoom_frame([[1000] * 8 for _ in range(8)], table, 256, 64)
        self.assertTrue(all(data == (1 << 40) - 1 for data, _, _ in quads))
        for cls in range(4):
            for a in range(zm.NODES):
                for b in range(zm.NODES):
                    for c in range(zm.NODES):
                        table.set_node(cls, a, b, c, [-128] * 4)
        quads = zm.zoom_frame([[20] * 8 for _ in range(8)], table, 256, 64)
        self.assertTrue(all(data == 0 for data, _, _ in quads))

    def test_turned_image_gives_turned_output(self):
        table = random_table(3)
        image = random_image(4, 8, 8)
        turned = turn_left(image)
        first = output_image(zm.zoom_frame(image, table, 256, 64), 8, 8)
        second = output_image(zm.zoom_frame(turned, table, 256, 64), 8, 8)
        self.assertEqual(second, turn_left(first))

    def test_bypass_gives_base_image(self):
        table = random_table(6)
        image = random_image(7, 9, 12)
        frame = zm.Frame(image)
        normal = zm.zoom_frame(image, table, 256, 64)
        bypassed = zm.zoom_frame(image, table, 256, 64, bypass=True)
        self.assertNotEqual(normal, bypassed)
        for index, ((data, sof, eol), (_, normal_sof, normal_eol)) in enumerate(zip(bypassed, normal)):
            window = frame.window(*divmod(index, 12))
            for q in range(4):
                self.assertEqual((data >> (10 * q)) & 1023, zm.base_value(window, q >> 1, q & 1))
            self.assertEqual((sof, eol), (normal_sof, normal_eol))

    def test_bypass_ignores_table_and_thresholds(self):
        image = random_image(8, 8, 10)
        reference = zm.zoom_frame(image, zm.Table(), 256, 64)
        for seed, strength, coherence in [(10, 0, 0), (11, 65535, 255), (12, 300, 90)]:
            table = random_table(seed)
            self.assertEqual(zm.zoom_frame(image, table, strength, coherence, bypass=True), reference)

    def test_bypass_reads_the_same_words(self):
        table = random_table(13)
        image = random_image(14, 8, 8)
        normal = set()
        bypassed = set()
        zm.zoom_frame(image, table, 256, 64, normal)
        zm.zoom_frame(image, table, 256, 64, bypassed, bypass=True)
        self.assertEqual(normal, bypassed)

    def test_rotations_see_different_patches(self):
        generator = random.Random(9)
        window = [[generator.randrange(1024) for _ in range(5)] for _ in range(5)]
        differences = {zm.patch_differences(window, k) for k in range(4)}
        self.assertGreater(len(differences), 1)


if __name__ == "__main__":
    unittest.main()
