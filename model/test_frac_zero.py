# Zero angle fraction: the sample of the record's own bin, and the read skip's test data

import dataclasses
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_frac_zero as generator
import halfbeak_model as model
from halfbeak_model import Record, Tables

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "frac_zero")


def random_tables(seed):
    rng = random.Random(seed)
    return Tables(lambda angle_bin, d_index, t_index: rng.randint(-32768, 32767))


def corner(angle_bin, frac, sign=0):
    return generator.corner_record(angle_bin, frac, sign)


def read_case(name):
    descriptors = generator.read_words(os.path.join(CASES, f"{name}_tiles.hex"))
    words = generator.read_words(os.path.join(CASES, f"{name}_records.hex"))
    tiles = []
    for number in range(descriptors[0]):
        first, count = descriptors[4 + 4 * number : 6 + 4 * number]
        tiles.append([Record.unpack(word) for word in words[first : first + count]])
    return tiles, descriptors


class ZeroFractionTest(unittest.TestCase):
    def test_every_bin_pair_gives_the_base_sample(self):
        tables = random_tables(1)
        for angle_bin, d_index, t_index in model.entries():
            sb = tables.sample(angle_bin, d_index, t_index)
            sb1 = tables.sample((angle_bin + 1) % model.BINS, d_index, t_index)
            self.assertEqual(model.interpolate(sb, sb1, 0), sb, (angle_bin, d_index, t_index))

    def test_full_scale_differences(self):
        for sb, sb1 in ((-32768, 32767), (32767, -32768), (0, -32768), (-1, 32767)):
            self.assertEqual(model.interpolate(sb, sb1, 0), sb)

    def test_bin_7_takes_its_own_sample_not_bin_0(self):
        tables = Tables(lambda angle_bin, d_index, t_index: 1000 * angle_bin + 16 * d_index + t_index)
        self.assertEqual(model.render_sums([corner(7, 0)], tables), [7000 + 16 * 15 + 15] * 64)
        self.assertEqual(model.render_sums([corner(7, 0, sign=1)], tables), [-(7000 + 16 * 15 + 15)] * 64)
        self.assertEqual(model.render_sums([corner(7, 1)], tables), [7255 - 27] * 64)

    # The base sample lies in the macro of the bin's parity, and the sample of the next bin,
    # which frac 0 does not need, in the other one.
    def test_base_sample_is_in_the_macro_of_its_parity(self):
        tables = random_tables(2)
        words = tables.to_words()
        for angle_bin, d_index, t_index in model.entries():
            word, _ = model.table_address(angle_bin, d_index, t_index)
            neighbour, _ = model.table_address((angle_bin + 1) % model.BINS, d_index, t_index)
            self.assertEqual(word // 256, angle_bin & 1)
            self.assertNotEqual(neighbour // 256, angle_bin & 1)
            self.assertEqual(model.lane_read(words, angle_bin, d_index, t_index)[0],
                             tables.sample(angle_bin, d_index, t_index))

    def test_tile_does_not_depend_on_the_unread_macro(self):
        rng = random.Random(3)
        tables = random_tables(4)
        for angle_bin in range(model.BINS):
            records = [generator.zero_record(rng, angle_bin) for _ in range(6)]
            words = tables.to_words()
            for word in range(256 * (1 - (angle_bin & 1)), 256 * (2 - (angle_bin & 1))):
                words[word] = rng.getrandbits(64)
            other = Tables.from_words(words)
            self.assertEqual(model.render_sums(records, other), model.render_sums(records, tables), angle_bin)
            blended = [dataclasses.replace(record, frac=1) for record in records]
            self.assertNotEqual(model.render_sums(blended, other), model.render_sums(blended, tables), angle_bin)

    def test_axis_and_diagonal_edges_have_frac_0(self):
        for angle_bin in range(model.BINS):
            record = model.record_from_geometry(2.5, 3.5, 45.0 * angle_bin)
            self.assertEqual((record.frac, record.bin), (0, angle_bin))


class ReviewCaseTest(unittest.TestCase):
    def setUp(self):
        self.tables = random_tables(5)
        for angle_bin, value in generator.REVIEW_SAMPLES.items():
            self.tables.set(angle_bin, *generator.CORNER, value)

    def test_numbers(self):
        self.assertEqual(model.render_sums([corner(2, 128)], self.tables), [600] * 64)
        self.assertEqual(model.render_sums([corner(5, 0)], self.tables), [200] * 64)
        self.assertEqual(model.render_sums([corner(6, 0)], self.tables), [300] * 64)

    def test_held_step_gives_700(self):
        tiles = [generator.Tile([corner(2, 128)]), generator.Tile([corner(5, 0)])]
        self.assertEqual(generator.render_held(tiles, self.tables)[1], [700] * 64)

    def test_held_step_is_not_the_model(self):
        tiles = [generator.Tile([corner(2, 128)]), generator.Tile([corner(6, 0), corner(1, 0)])]
        held = generator.render_held(tiles, self.tables)[1]
        self.assertNotEqual(held, model.render_sums(tiles[1].records, self.tables))


class CaseDataTest(unittest.TestCase):
    def test_render_case_is_the_generator_output(self):
        tables = generator.read_tables()
        sequence, _, _ = generator.render_sequence(random.Random(generator.SEED), tables)
        tiles, descriptors = read_case("render")
        self.assertEqual(tiles, [tile.records for tile in sequence.tiles])
        self.assertEqual(descriptors[7] & 0xFFFF, sequence.tiles[0].gain)
        steps = generator.read_words(os.path.join(CASES, "render_table_steps.hex"))
        self.assertEqual(steps[0], len(sequence.steps))
        for number, (kind, tile, word, data) in enumerate(sequence.steps):
            self.assertEqual(steps[1 + 2 * number : 3 + 2 * number], [kind << 48 | tile << 16 | word, data])

    def test_render_case_covers_every_bin_at_frac_0(self):
        tiles, _ = read_case("render")
        for angle_bin in range(model.BINS):
            self.assertTrue(any(tile and all(r.frac == 0 and r.bin == angle_bin for r in tile) for tile in tiles))

    def test_table_steps_are_in_tile_order(self):
        steps = generator.read_words(os.path.join(CASES, "render_table_steps.hex"))
        tiles = [steps[1 + 2 * number] >> 16 & 0xFFFFFFFF for number in range(steps[0])]
        self.assertEqual(tiles, sorted(tiles))
        self.assertLessEqual(steps[0], 256)

    def test_reset_runs_start_every_tile_with_frac_0(self):
        for name in ("reset_core", "reset_idle"):
            tiles, descriptors = read_case(name)
            self.assertEqual(descriptors[2], 1)
            starts = [tile[0] for tile in tiles if tile]
            self.assertTrue(starts)
            self.assertTrue(all(record.frac == 0 for record in starts), name)
            self.assertEqual({record.bin for record in starts}, {0, 1}, name)

    # Bins 0 and 1 are the only ones loaded, so an odd record must not read bin 2.
    def test_first_bins_runs_read_bins_0_and_1_only(self):
        for name in ("stalls", "reset_core", "reset_idle"):
            tiles, _ = read_case(name)
            for record in (record for tile in tiles for record in tile):
                self.assertTrue(record.bin == 0 or (record.bin == 1 and record.frac == 0), name)

    def test_stall_run_mixes_both_parities(self):
        tiles, _ = read_case("stalls")
        records = [record for tile in tiles for record in tile]
        zero = [record for record in records if record.frac == 0]
        self.assertGreater(len(zero), len(records) // 2)
        self.assertEqual({record.bin for record in zero}, {0, 1})
        self.assertTrue(any(record.frac for record in records))


if __name__ == "__main__":
    unittest.main()
