import unittest

import dpd_model as model
import make_cases
from dpd_model import InputWord, ObservationWord


def cell_bits(dac_cell, position):
    return (dac_cell >> (8 * position)) & 0xFF


def steady_words(count, samples=None):
    samples = samples or [0x1000 * lane for lane in range(model.LANES)]
    return [InputWord(list(samples), True, False) for _ in range(count)]


def numbered_observations(count, valid=True):
    # every residual holds its own sample number, so a misplaced lane shows directly
    return [
        ObservationWord([(model.LANES * word + lane) & 0xFFFF for lane in range(model.LANES)], valid)
        for word in range(count)
    ]


class LookupTest(unittest.TestCase):
    def test_positive_full_scale_sum(self):
        self.assertEqual(model.lookup_code(0x7FFF, 0x7FFF), 16383)

    def test_negative_full_scale_sum(self):
        self.assertEqual(model.lookup_code(0x8000, 0x8000), 0)

    def test_rounds_half_up(self):
        cases = {2: 1, -2: 0, 6: 2, -6: -1, 1: 0, -1: 0, 3: 1, -3: -1}
        for total, rounded in cases.items():
            with self.subTest(total=total):
                self.assertEqual(model.lookup_code(total & 0xFFFF, 0), rounded + model.MID_SCALE)

    def test_saturation_limits(self):
        self.assertEqual(model.lookup_code(32765, 0), 16383)
        self.assertEqual(model.lookup_code(32764, 0) - model.MID_SCALE, 8191)
        self.assertEqual(model.lookup_code(0x7FFF, 0), 16383)
        self.assertEqual(model.lookup_code(0x8000, 0), 0)
        self.assertEqual(model.lookup_code(0x8000, 0xFFFD), 0)
        self.assertEqual(model.lookup_code(0x8000 + 5, 0), 1)

    def test_correction_is_signed(self):
        self.assertEqual(model.lookup_code(400, 0xFFFF & -400), model.MID_SCALE)


class PatternFormerTest(unittest.TestCase):
    def test_msb_code_is_offset_binary(self):
        self.assertEqual(model.msb_code(0x0000), 16)
        self.assertEqual(model.msb_code(0x7FFF), 31)
        self.assertEqual(model.msb_code(0x8000), 0)
        self.assertEqual(model.msb_code(0xFFFF), 15)
        self.assertEqual(model.msb_code(0x0800), 17)

    def test_lane_zero_takes_lane_seven_of_previous_word(self):
        former = model.PatternFormer()
        first = former.form([0x0800 * lane for lane in range(model.LANES)], False)
        second = former.form([0x8000] * model.LANES, False)
        self.assertEqual(first[0], model.transition_index(16, 16))
        self.assertEqual(first[3], model.transition_index(18, 19))
        self.assertEqual(second[0], model.transition_index(23, 0))
        self.assertEqual(second[1], model.transition_index(0, 0))

    def test_code_after_mute_is_mid_scale(self):
        former = model.PatternFormer()
        former.form([0x7FFF] * model.LANES, False)
        muted = former.form([0x7FFF] * model.LANES, True)
        after = former.form([0x7FFF] * model.LANES, False)
        self.assertEqual(muted, [model.transition_index(31, 16)] + [model.transition_index(16, 16)] * 7)
        self.assertEqual(after[0], model.transition_index(16, 31))


class MapperTest(unittest.TestCase):
    def test_order_comes_from_the_cell_order_table(self):
        self.assertEqual(len(model.DAC_ORDER), model.CELLS)
        self.assertEqual(model.DAC_ORDER[0], "U15")
        self.assertEqual(model.DAC_ORDER[15], "B8")
        self.assertEqual(model.DAC_ORDER[19], "B0")
        self.assertEqual(model.DAC_ORDER[39], "U23")

    def test_mid_scale_turns_on_unary_cells_zero_to_fifteen(self):
        for position, name in enumerate(model.DAC_ORDER):
            on = name[0] == "U" and int(name[1:]) < 16
            with self.subTest(position=position, cell=name):
                self.assertEqual(cell_bits(model.MID_SCALE_CELLS, position), 0xFF if on else 0)

    def test_binary_bit_and_phase_position(self):
        codes = [0] * model.LANES
        codes[3] = 1
        self.assertEqual(model.map_cells(codes), 1 << (8 * 19 + 3))
        codes = [0] * model.LANES
        codes[6] = 1 << 8
        self.assertEqual(model.map_cells(codes), 1 << (8 * 15 + 6))

    def test_unary_thermometer(self):
        codes = [0] * model.LANES
        codes[0] = 1 << 9
        self.assertEqual(model.map_cells(codes), 1 << (8 * 1))
        self.assertEqual(model.map_cells([16383] * model.LANES), (1 << 320) - 1)
        self.assertEqual(model.map_cells([0] * model.LANES), 0)


class DatapathTest(unittest.TestCase):
    def test_reset_state_is_mid_scale(self):
        datapath = model.Datapath()
        for cycle in range(7):
            with self.subTest(cycle=cycle):
                self.assertEqual(datapath.step([0x7FFF] * model.LANES), model.MID_SCALE_CELLS)
        self.assertEqual(datapath.step([0x7FFF] * model.LANES), (1 << 320) - 1)

    def test_latency_is_seven_cycles(self):
        datapath = model.Datapath()
        outputs = [datapath.step([0x7FFF if cycle == 3 else 0x8000] * model.LANES) for cycle in range(12)]
        self.assertEqual(outputs[10], (1 << 320) - 1)
        self.assertEqual(outputs[9], 0)
        self.assertEqual(outputs[11], 0)

    def test_invalid_word_is_zero_samples(self):
        tables = model.blank_tables()
        for lane in range(model.LANES):
            tables[lane][model.transition_index(16, 16)] = 40
        datapath = model.Datapath(tables)
        outputs = [datapath.step([0x7FFF] * model.LANES, valid=False) for _ in range(8)]
        self.assertEqual(outputs[7], model.map_cells([model.MID_SCALE + 10] * model.LANES))

    def test_mute_takes_precedence_and_bypasses_lookup(self):
        tables = model.blank_tables()
        for lane in range(model.LANES):
            tables[lane][model.transition_index(16, 16)] = 40
        datapath = model.Datapath(tables)
        outputs = [datapath.step([0x7FFF] * model.LANES, valid=False, mute=True) for _ in range(8)]
        self.assertEqual(outputs[7], model.MID_SCALE_CELLS)

    def test_lookup_reads_entry_of_its_index(self):
        tables = model.blank_tables()
        samples = [0x0800 * (lane + 1) for lane in range(model.LANES)]
        former = model.PatternFormer()
        indices = former.form(samples, False)
        for lane in range(model.LANES):
            tables[lane][indices[lane]] = 4 * (lane + 1)
            tables[lane][indices[lane] ^ 1] = 1000
        datapath = model.Datapath(tables)
        outputs = [datapath.step(samples) for _ in range(8)]
        expected = [model.lookup_code(samples[lane], 4 * (lane + 1)) for lane in range(model.LANES)]
        self.assertEqual(outputs[7], model.map_cells(expected))

    def test_cycle_model_matches_word_model(self):
        tables = model.blank_tables()
        for lane in range(model.LANES):
            for entry in range(model.ENTRIES):
                tables[lane][entry] = ((entry * 37 + lane * 11) % 257 - 128) & 0xFFFF
        words = []
        for cycle in range(40):
            samples = [(cycle * 4099 + lane * 7919) & 0xFFFF for lane in range(model.LANES)]
            words.append(InputWord(samples, cycle % 7 != 3, cycle % 11 == 5))
        datapath = model.Datapath(tables)
        outputs = [datapath.step(word.data, word.valid, word.mute) for word in words + steady_words(7)]
        expected = model.expected_codes(words, tables)
        for cycle, codes in enumerate(expected):
            with self.subTest(cycle=cycle):
                self.assertEqual(outputs[cycle + 7], model.map_cells(codes))

    def test_reset_clears_previous_code(self):
        tables = model.blank_tables()
        tables[0][model.transition_index(16, 30)] = 400
        tables[0][model.transition_index(0, 30)] = 0xFFFF & -400
        datapath = model.Datapath(tables)
        for _ in range(3):
            datapath.step([0x8000] * model.LANES)
        datapath.reset()
        outputs = [datapath.step([0x7000] * model.LANES) for _ in range(8)]
        expected = [model.lookup_code(0x7000, 400)] + [model.lookup_code(0x7000, 0)] * 7
        self.assertEqual(outputs[7], model.map_cells(expected))


class CaptureTest(unittest.TestCase):
    def test_residual_joins_two_observation_words(self):
        words = steady_words(300)
        observations = numbered_observations(300)
        result = model.capture(words, observations, 3)
        self.assertEqual(result.status, "done")
        for word in (0, 1, 100, 255):
            with self.subTest(word=word):
                residuals = result.residual_words[word]
                self.assertEqual(residuals[:5], observations[word].data[3:8])
                self.assertEqual(residuals[5:], observations[word + 1].data[0:3])

    def test_delay_splits_into_words_and_lanes(self):
        words = steady_words(800)
        observations = numbered_observations(800)
        for delay in (0, 8, 4095, 1234):
            result = model.capture(words, observations, delay)
            with self.subTest(delay=delay):
                self.assertEqual(result.status, "done")
                for word in (0, 255):
                    for lane in range(model.LANES):
                        self.assertEqual(result.residual_words[word][lane], 8 * word + lane + delay)

    def test_window_starts_at_first_valid_unmuted_word(self):
        words = [InputWord([0x7FFF] * 8, False, False), InputWord([0x7FFF] * 8, True, True)]
        words += steady_words(300, [0x8000] * 8)
        observations = numbered_observations(302)
        result = model.capture(words, observations, 0)
        self.assertEqual(result.start, 2)
        self.assertEqual(result.index_words[0][0], model.transition_index(16, 0))
        self.assertEqual(result.residual_words[0][0], 16)

    def test_armed_inside_a_burst_keeps_previous_code(self):
        words = steady_words(10, [0x7FFF] * 8) + steady_words(300, [0x8000] * 8)
        result = model.capture(words, numbered_observations(310), 0, armed_at=10)
        self.assertEqual(result.start, 10)
        self.assertEqual(result.index_words[0][0], model.transition_index(31, 0))

    def test_no_valid_word_stays_armed(self):
        words = [InputWord([0] * 8, False, False)] * 20
        self.assertEqual(model.capture(words, numbered_observations(20), 0).status, "armed")

    def test_short_stream_is_still_capturing(self):
        self.assertEqual(model.capture(steady_words(256), numbered_observations(256), 3).status, "capturing")
        self.assertEqual(model.capture(steady_words(256), numbered_observations(256), 0).status, "done")

    def test_duc_valid_checked_only_in_index_window(self):
        for number, status in ((255, "error"), (256, "done"), (0, "error")):
            words = steady_words(300)
            words[number] = InputWord(words[number].data, False, False)
            if number == 0:
                words.insert(0, InputWord([0] * 8, True, False))
                words = words[:300]
            result = model.capture(words, numbered_observations(300), 8)
            with self.subTest(number=number):
                self.assertEqual(result.status, status)

    def test_obs_valid_checked_only_in_residual_window(self):
        cases = ((7, 64 + 3, "done"), (8, 64 + 3, "error"), (264, 64 + 3, "error"), (265, 64 + 3, "done"),
                 (0, 0, "error"), (255, 0, "error"), (256, 0, "done"))
        for number, delay, status in cases:
            observations = numbered_observations(300)
            observations[number] = ObservationWord(observations[number].data, False)
            result = model.capture(steady_words(300), observations, delay)
            with self.subTest(number=number, delay=delay):
                self.assertEqual(result.status, status)

    def test_late_observation_stream(self):
        observations = numbered_observations(800, valid=False)
        for number in range(511, 800):
            observations[number] = ObservationWord(observations[number].data, True)
        result = model.capture(steady_words(800), observations, 4095)
        self.assertEqual(result.status, "done")
        self.assertEqual(result.last, 511 + 256)

    def test_mute_checked_to_last_residual_word(self):
        for number, status in ((100, "error"), (64 + 256, "error"), (64 + 257, "done")):
            words = steady_words(400)
            words[number] = InputWord(words[number].data, True, True)
            result = model.capture(words, numbered_observations(400), 8 * 64 + 1)
            with self.subTest(number=number):
                self.assertEqual(result.status, status)
                if status == "error":
                    self.assertEqual(result.error_word, number)

    def test_memory_word_layout(self):
        indices = [0x3FF, 0x001, 0x155, 0x2AA, 0x010, 0x200, 0x3E0, 0x01F]
        residuals = [0x8000, 0x7FFF, 0x0001, 0xFFFF, 0x1234, 0xABCD, 0x0F0F, 0xF0F0]
        self.assertEqual(model.pack_index_word(indices) >> 16 & 0xFFFF, 0x001)
        self.assertEqual(model.pack_index_word(indices) & 0xFC00FC00FC00FC00FC00FC00FC00FC00, 0)
        self.assertEqual(model.pack_residual_word(residuals) >> 112, 0xF0F0)
        index_words = [[0] * 8, indices]
        residual_words = [[0] * 8, residuals]
        self.assertEqual(model.read_capture_word(index_words, residual_words, 0x8010), 0x000103FF)
        self.assertEqual(model.read_capture_word(index_words, residual_words, 0x801C), 0x001F03E0)
        self.assertEqual(model.read_capture_word(index_words, residual_words, 0x9014), 0xFFFF0001)
        self.assertEqual(model.read_capture_word(index_words, residual_words, 0x9018), 0xABCD1234)


class CorrelatorTest(unittest.TestCase):
    def test_residual_rounding_saturates(self):
        self.assertEqual(model.round_residual(0x7FFF), 127)
        self.assertEqual(model.round_residual(0x8000), -128)
        self.assertEqual(model.round_residual(0x7F80), 127)
        self.assertEqual(model.round_residual(0x7F7F), 127)

    def test_residual_rounds_half_up(self):
        cases = {128: 1, 127: 0, -128: 0, -129: -1, 383: 1, 384: 2, -384: -1, -385: -2, 0: 0, -1: 0}
        for residual, rounded in cases.items():
            with self.subTest(residual=residual):
                self.assertEqual(model.round_residual(residual & 0xFFFF), rounded)

    def test_rise_and_fall_masks(self):
        rising = model.rise_mask(model.transition_index(3, 7))
        self.assertEqual([cell for cell in range(31) if rising[cell]], [3, 4, 5, 6])
        self.assertFalse(any(model.fall_mask(model.transition_index(3, 7))))
        falling = model.fall_mask(model.transition_index(31, 0))
        self.assertEqual([cell for cell in range(31) if falling[cell]], list(range(31)))
        self.assertFalse(any(model.rise_mask(model.transition_index(12, 12))))
        self.assertFalse(any(model.fall_mask(model.transition_index(12, 12))))

    def test_phase_product_and_result_order(self):
        correlators = model.Correlators()
        correlators.cycle([
            (2, model.transition_index(3, 7), 10 * 256),
            (5, model.transition_index(9, 8), 0xFFFF & -3 * 256),
        ])
        results = correlators.results
        self.assertEqual(results[3:7], [10] * 4)
        self.assertEqual(results[31 + 8], -3)
        self.assertEqual(results[62 + 2], 40)
        self.assertEqual(results[62 + 5], 3)
        self.assertEqual(sum(1 for value in results if value), 7)

    def test_results_persist_across_snapshots(self):
        index_words = [[model.transition_index(0, 1)] * 8] * 256
        residual_words = [[256] * 8] * 256
        correlators = model.Correlators()
        correlators.run(index_words, residual_words)
        correlators.run(index_words, residual_words)
        self.assertEqual(correlators.results[0], 2 * 2048)
        self.assertEqual(correlators.results[62:], [2 * 256] * 8)

    def test_saturates_in_both_directions(self):
        # codes alternate 0 and 31, so odd lanes rise through every cell and even lanes fall
        index_words = [[model.transition_index(31, 0), model.transition_index(0, 31)] * 4] * 256
        residual_words = [[0x7FFF] * 8] * 256
        correlators = model.Correlators()
        for _ in range(9):
            correlators.run(index_words, residual_words)
        results = correlators.results
        self.assertEqual(results[62:], [model.ACCUMULATOR_MIN, model.ACCUMULATOR_MAX] * 4)
        self.assertEqual(results[0], 9 * 1024 * 127)

        near_limits = [model.ACCUMULATOR_MAX - 100] * 31 + [model.ACCUMULATOR_MIN + 100] * 31
        correlators.results = near_limits + [0] * 8
        correlators.run(index_words, [[0x8000] * 8] * 256)
        self.assertEqual(correlators.results[:31], [model.ACCUMULATOR_MAX - 100 - 1024 * 128] * 31)
        self.assertEqual(correlators.results[31:62], [model.ACCUMULATOR_MIN] * 31)
        correlators.results = [model.ACCUMULATOR_MAX - 100] * 62 + [0] * 8
        correlators.run(index_words, residual_words)
        self.assertEqual(correlators.results[:62], [model.ACCUMULATOR_MAX] * 62)

    def test_saturation_after_each_cycle_sum(self):
        correlators = model.Correlators()
        correlators.results[0] = model.ACCUMULATOR_MAX - 10
        rise = model.transition_index(0, 1)
        correlators.cycle([(0, rise, 0x7FFF), (1, rise, 0x8000)])
        self.assertEqual(correlators.results[0], model.ACCUMULATOR_MAX - 11)
        correlators.cycle([(0, rise, 0x7FFF)])
        correlators.cycle([(0, rise, 0x8000)])
        self.assertEqual(correlators.results[0], model.ACCUMULATOR_MAX - 128)

    def test_clear_wins_over_increment(self):
        index_words = [[model.transition_index(0, 1)] * 8] * 256
        residual_words = [[256] * 8] * 256
        correlators = model.Correlators()
        correlators.run(index_words, residual_words, clear_cycles={10})
        self.assertEqual(correlators.results[0], (256 - 11) * 8)

    def test_narrow_width_takes_consecutive_samples(self):
        correlators = model.Correlators(width=4)
        correlators.results[0] = model.ACCUMULATOR_MAX
        rise = model.transition_index(0, 1)
        index_words = [[rise] * 8]
        correlators.run(index_words, [[0x7FFF] * 4 + [0x8000] * 4])
        self.assertEqual(correlators.results[0], model.ACCUMULATOR_MAX - 512)


class AddressMapTest(unittest.TestCase):
    def test_result_addresses(self):
        results = list(range(model.RESULTS))
        results[69] = -5
        self.assertEqual(model.result_address(0), 0x0100)
        self.assertEqual(model.result_address(31), 0x017C)
        self.assertEqual(model.result_address(62), 0x01F8)
        self.assertEqual(model.result_address(69), 0x0214)
        self.assertEqual(model.read_result_word(results, 0x0100 + 4 * 40), 40)
        self.assertEqual(model.read_result_word(results, 0x0214), 0xFFFFFFFB)
        self.assertEqual(model.read_result_word(results, 0x0218), 0)
        self.assertEqual(model.read_result_word(results, 0x02FC), 0)

    def test_table_word_layout(self):
        tables = model.blank_tables()
        address = model.table_address(3, 10)
        self.assertEqual(address, 0x4000 + 0x800 * 3 + 4 * 5)
        model.write_table_word(tables, address, 0xBEEF1234)
        self.assertEqual(tables[3][10], 0x1234)
        self.assertEqual(tables[3][11], 0xBEEF)
        self.assertEqual(model.table_sram_word(tables[3], 2), 0xBEEF1234 << 32)
        self.assertEqual(model.read_table_word(tables, 0x7FFC), 0)
        model.write_table_word(tables, 0x7FFC, 0x80017FFF)
        self.assertEqual(tables[7][1022:], [0x7FFF, 0x8001])

    def test_table_write_strobes(self):
        tables = model.blank_tables()
        address = model.table_address(0, 0)
        model.write_table_word(tables, address, 0x11223344)
        model.write_table_word(tables, address, 0xAABBCCDD, strobe=0b1100)
        self.assertEqual(model.read_table_word(tables, address), 0xAABB3344)
        model.write_table_word(tables, address, 0x55667788, strobe=0b0010)
        self.assertEqual(model.read_table_word(tables, address), 0xAABB7744)


class SaturationTest(unittest.TestCase):
    def saturating_tables(self):
        # entry {16, 16} of table 2 saturates a word of zero samples on its own
        tables = model.blank_tables()
        tables[2][model.transition_index(16, 16)] = 0x7FFE
        return tables

    def flags_after(self, datapath, words, clears=None):
        clears = clears or {}
        values = []
        for cycle, word in enumerate(words):
            datapath.step(word.data, word.valid, word.mute, clear=clears.get(cycle, 0))
            values.append(datapath.flags.read())
        return values

    def test_limits_of_the_rounded_sum(self):
        cases = [
            (0x7FFD, 0x0000, False), (0x7FFE, 0x0000, True), (0x7FFF, 0xFFFE, False), (0x7FFF, 0xFFFF, True),
            (0x8001, 0xFFFD, False), (0x8000, 0xFFFD, True), (0x8000, 0xFFFE, False), (0x8000, 0x0000, False),
            (0x0000, 0x7FFD, False), (0x0000, 0x7FFE, True), (0x0000, 0x8000, False),
            (0x7FFF, 0x7FFF, True), (0x8000, 0x8000, True),
        ]
        for sample, correction, saturates in cases:
            with self.subTest(sample=sample, correction=correction):
                self.assertEqual(model.lookup_saturates(sample, correction), saturates)

    def test_code_alone_does_not_show_saturation(self):
        self.assertEqual(model.lookup_code(0x7FFD, 0), model.lookup_code(0x7FFE, 0))
        self.assertEqual(model.lookup_code(0x8001, 0xFFFD), model.lookup_code(0x8000, 0xFFFD))

    def test_flag_loads_with_the_stage_5_code(self):
        datapath = model.Datapath()
        samples = [0x0800] * model.LANES
        samples[3] = 0x7FFF
        words = [InputWord(samples, True, False)] + steady_words(6, [0x0800] * model.LANES)
        self.assertEqual(self.flags_after(datapath, words), [0, 0, 0, 0, 0x08, 0x08, 0x08])

    def test_each_lane_and_sign(self):
        for lane in range(model.LANES):
            for value in (0x7FFF, 0x8000):
                samples = [0x0800] * model.LANES
                samples[lane] = value
                tables = model.blank_tables()
                for previous in (16, 17):
                    tables[lane][model.transition_index(previous, 0)] = 0xFFFD
                datapath = model.Datapath(tables)
                words = [InputWord(samples, True, False)] + steady_words(5, [0x0800] * model.LANES)
                with self.subTest(lane=lane, sample=value):
                    self.assertEqual(self.flags_after(datapath, words)[-1], 1 << lane)

    def test_flags_are_sticky(self):
        datapath = model.Datapath()
        words = [InputWord([0x7FFF] + [0x0800] * 7, True, False)] + steady_words(40, [0x0800] * model.LANES)
        self.assertEqual(self.flags_after(datapath, words)[4:], [0x01] * 37)

    def test_muted_word_sets_no_flag(self):
        datapath = model.Datapath(self.saturating_tables())
        words = [InputWord([0x7FFF] * 8, True, True), InputWord([0x8000] * 8, False, True)]
        words += [InputWord([0x7FFF] * 8, True, True)] * 6
        self.assertEqual(self.flags_after(datapath, words), [0] * 8)

    def test_invalid_word_saturates_by_correction_alone(self):
        tables = self.saturating_tables()
        words = [InputWord([0x7FFF] * 8, False, False)] * 6
        self.assertEqual(self.flags_after(model.Datapath(tables), words)[-1], 0x04)
        tables[2][model.transition_index(16, 16)] = 0x7FFD
        self.assertEqual(self.flags_after(model.Datapath(tables), words)[-1], 0)

    def test_clear_mask_follows_strobe_zero(self):
        self.assertEqual(model.saturation_clear_mask(0xFFFFFF04), 0x04)
        self.assertEqual(model.saturation_clear_mask(0x000000FF, strobe=0xE), 0)
        self.assertEqual(model.saturation_clear_mask(0x00000101, strobe=0x1), 0x01)

    def test_clear_leaves_other_bits(self):
        datapath = model.Datapath()
        words = [InputWord([0x7FFF] * 8, True, False)] + steady_words(6, [0x0800] * model.LANES)
        values = self.flags_after(datapath, words, clears={5: 0x10})
        self.assertEqual(values[4:], [0xFF, 0xEF, 0xEF])

    def test_saturation_at_the_clear_edge_wins(self):
        samples = [0x0800] * model.LANES
        samples[3] = 0x7FFF
        words = [InputWord(samples, True, False)] * 8
        datapath = model.Datapath()
        self.assertEqual(self.flags_after(datapath, words, clears={6: 0x08})[6], 0x08)

        words = [InputWord(samples, True, False)] + steady_words(7, [0x0800] * model.LANES)
        datapath = model.Datapath()
        self.assertEqual(self.flags_after(datapath, words, clears={6: 0x08})[6], 0)

    def test_clear_of_one_lane_and_saturation_of_another(self):
        first = [0x0800] * model.LANES
        first[3] = 0x7FFF
        second = [0x0800] * model.LANES
        second[6] = 0x7FFF
        words = [InputWord(first, True, False), InputWord(second, True, False)] + steady_words(5, [0x0800] * 8)
        values = self.flags_after(model.Datapath(), words, clears={5: 0x08})
        self.assertEqual(values[4:], [0x08, 0x40, 0x40])

    def test_core_reset_clears_and_control_reset_keeps(self):
        datapath = model.Datapath()
        words = [InputWord([0x8000, 0x7FFF] + [0x0800] * 6, True, False)] + steady_words(5, [0x0800] * 8)
        self.flags_after(datapath, words)
        self.assertEqual(datapath.flags.read(), 0x02)
        datapath.flags.reset(control=True)
        self.assertEqual(datapath.flags.read(), 0x02)
        datapath.reset()
        self.assertEqual(datapath.flags.read(), 0)

    def test_no_flag_until_first_word_after_reset_reaches_stage_5(self):
        datapath = model.Datapath()
        datapath.reset()
        values = self.flags_after(datapath, [InputWord([0x7FFF] * 8, True, False)] * 6)
        self.assertEqual(values, [0, 0, 0, 0, 0xFF, 0xFF])

    def test_cycle_model_matches_word_model(self):
        tables = model.blank_tables()
        for lane in range(model.LANES):
            for entry in range(model.ENTRIES):
                tables[lane][entry] = (entry * 613 + lane * 4001) & 0xFFFF
        words = []
        for cycle in range(60):
            samples = [(cycle * 40961 + lane * 7919) & 0xFFFF for lane in range(model.LANES)]
            words.append(InputWord(samples, cycle % 7 != 3, cycle % 11 == 5))
        expected = model.expected_saturation(words, tables)
        self.assertGreater(len(set(expected)), 8)

        # clearing every bit at every edge leaves exactly the word in stage 5
        everything = {cycle: 0xFF for cycle in range(len(words) + 4)}
        values = self.flags_after(model.Datapath(tables), words + steady_words(4, [0] * 8), everything)
        for cycle, saturated in enumerate(expected):
            with self.subTest(cycle=cycle):
                self.assertEqual(values[cycle + 4], saturated)


class ClippedTest(unittest.TestCase):
    def clipping_tables(self):
        # entry {16, 16} of table 2 saturates a word of zero samples on its own
        tables = model.blank_tables()
        tables[2][model.transition_index(16, 16)] = 0x7FFE
        return tables

    def with_word(self, words, number, samples=None, valid=True, mute=False):
        samples = samples or [0x0800] * model.LANES
        words[number] = InputWord(list(samples), valid, mute)

    def clipping_samples(self, lane=3, value=0x7FFF):
        samples = [0x0800] * model.LANES
        samples[lane] = value
        return samples

    def test_identification_and_status_bit(self):
        self.assertEqual(model.ID_VALUE, 0x50440210)
        self.assertEqual(model.status_word(done=True, clipped=True), 0x30)
        self.assertEqual(model.status_word(error=True, clipped=True), model.STATUS_ERROR | model.STATUS_CLIPPED)
        self.assertEqual(model.status_word(armed=True), model.STATUS_ARMED)

    def test_first_and_last_index_words_count(self):
        for number in (0, 255):
            words = steady_words(300)
            self.with_word(words, number, self.clipping_samples())
            result = model.capture(words, numbered_observations(300), 0, tables=self.clipping_tables())
            with self.subTest(number=number):
                self.assertEqual(result.status, "done")
                self.assertTrue(result.clipped)

    def test_words_outside_the_index_window_do_not_count(self):
        tables = self.clipping_tables()
        words = [InputWord([0x7FFF] * 8, True, True), InputWord([0] * 8, False, False)] + steady_words(300)
        result = model.capture(words, numbered_observations(302), 0, tables=tables)
        self.assertEqual(model.expected_saturation(words, tables)[:2], [0, 0x04])
        self.assertEqual(result.start, 2)
        self.assertFalse(result.clipped)

        words = steady_words(300)
        self.with_word(words, 256, self.clipping_samples(1))
        self.with_word(words, 257, self.clipping_samples(6, 0x8000))
        result = model.capture(words, numbered_observations(300), 16, tables=tables)
        self.assertEqual(result.status, "done")
        self.assertFalse(result.clipped)

    def test_error_word_does_not_count(self):
        # (delay, failing input word or None, failing observation word or None, error word)
        cases = ((8, None, 100, 100), (3, None, 101, 100), (3, None, 1, 0), (0, 50, None, 50))
        tables = self.clipping_tables()
        for delay, input_word, observation_word, error_word in cases:
            for saturating, clipped in ((error_word, False), (error_word - 1, True)):
                if saturating < 0:
                    continue
                words = steady_words(300)
                observations = numbered_observations(300)
                self.with_word(words, saturating, self.clipping_samples(5))
                if input_word is not None:
                    self.with_word(words, input_word, [0] * model.LANES, valid=False)
                if observation_word is not None:
                    observations[observation_word] = ObservationWord(observations[observation_word].data, False)
                result = model.capture(words, observations, delay, tables=tables)
                with self.subTest(delay=delay, error_word=error_word, saturating=saturating):
                    self.assertEqual(result.status, "error")
                    self.assertEqual(result.error_word, error_word)
                    self.assertEqual(result.clipped, clipped)

    def test_muted_word_never_counts(self):
        words = steady_words(300)
        self.with_word(words, 200, [0x7FFF] * model.LANES, mute=True)
        result = model.capture(words, numbered_observations(300), 0, tables=self.clipping_tables())
        self.assertEqual((result.status, result.error_word, result.clipped), ("error", 200, False))
        self.with_word(words, 199, self.clipping_samples())
        result = model.capture(words, numbered_observations(300), 0, tables=self.clipping_tables())
        self.assertTrue(result.clipped)

    def test_error_after_the_index_window_counts_every_word(self):
        words = steady_words(300)
        self.with_word(words, 255, self.clipping_samples())
        self.with_word(words, 257, mute=True)
        result = model.capture(words, numbered_observations(300), 16, tables=self.clipping_tables())
        self.assertEqual((result.status, result.error_word, result.clipped), ("error", 257, True))

    def test_accepted_arm_clears_and_wins_over_a_set(self):
        flag = model.ClippingFlag()
        flag.load(counted=True)
        self.assertTrue(flag.read())
        flag.load(counted=True, accepted_arm=True)
        self.assertFalse(flag.read())
        flag.load(counted=True)
        flag.load()
        self.assertTrue(flag.read())

    def test_core_reset_clears_and_control_reset_keeps(self):
        flag = model.ClippingFlag()
        flag.load(counted=True)
        flag.reset(control=True)
        self.assertTrue(flag.read())
        flag.reset(core=True)
        self.assertFalse(flag.read())

    def test_first_read_follows_the_aclk_phase(self):
        self.assertEqual(model.first_clipped_read(True), 6)
        self.assertEqual(model.first_clipped_read(False), 7)


class CaseFileTest(unittest.TestCase):
    def test_case_files_match_the_model(self):
        generated = {
            "lookup_cases.hex": make_cases.lookup_cases(),
            "residual_round_cases.hex": make_cases.residual_cases(),
        }
        for name, words in generated.items():
            with self.subTest(name=name):
                lines = (make_cases.cases / name).read_text().splitlines()
                self.assertEqual(lines[0], make_cases.header)
                self.assertEqual([line for line in lines if not line.startswith("//")], words)


if __name__ == "__main__":
    unittest.main()
