#!/usr/bin/env python3
"""Unit tests of the reference model (python3 model/test_model.py)."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from glendive_model import (ACT_DELAY, CHAIN_POS, CTRL, REPORT, REPORT_TAG, RX_OVERRUNS,  # noqa: E402
                            SHADOW, STAGED, ACTIVE, STATUS, Glendive, clamp_staged, combine,
                            fold, mul, rnd, round_half_even, sat, signed, slice_rail, word_index)


def shadow_address(branch, tap, rail):
    return SHADOW + 4 * word_index(branch, tap, rail)


def ctrl(lms=0, pc=0, act=0, m=6, lms_step=0, pc_step=0):
    return lms | pc << 1 | act << 2 | m << 4 | lms_step << 8 | pc_step << 12


class Arithmetic(unittest.TestCase):

    def test_rnd(self):
        self.assertEqual(rnd(7, 0), 7)
        self.assertEqual(rnd(-7, 0), -7)
        self.assertEqual(rnd(2, 2), 1)
        self.assertEqual(rnd(-2, 2), 0)
        self.assertEqual(rnd(6, 2), 2)
        self.assertEqual(rnd(-6, 2), -1)
        self.assertEqual(rnd(5, 1), 3)
        self.assertEqual(rnd(-5, 1), -2)
        self.assertEqual(rnd(-3, 1), -1)
        self.assertEqual(rnd(1 << 19, 17), 4)
        self.assertEqual(rnd(-(1 << 19), 17), -4)

    def test_sat(self):
        self.assertEqual(sat(2048, 12), 2047)
        self.assertEqual(sat(-2049, 12), -2048)
        self.assertEqual(sat(-2048, 12), -2048)
        self.assertEqual(sat(1 << 19, 20), 524287)
        self.assertEqual(sat(-(1 << 19) - 1, 20), -524288)
        self.assertEqual(sat(1 << 23, 24), (1 << 23) - 1)

    def test_round_half_even_examples(self):
        self.assertEqual(round_half_even(384), 2)
        self.assertEqual(round_half_even(640), 2)
        self.assertEqual(round_half_even(-128), 0)

    def test_round_half_even_ties(self):
        self.assertEqual(round_half_even(128), 0)
        self.assertEqual(round_half_even(129), 1)
        self.assertEqual(round_half_even(127), 0)
        self.assertEqual(round_half_even(-384), -2)
        self.assertEqual(round_half_even(-640), -2)
        self.assertEqual(round_half_even(-129), -1)
        self.assertEqual(round_half_even(-127), 0)

    def test_combine_saturates(self):
        self.assertEqual(combine(2047 * 256 + 127), 2047)
        self.assertEqual(combine(2047 * 256 + 128), 2047)
        self.assertEqual(combine(2046 * 256 + 128), 2046)
        self.assertEqual(combine(-2048 * 256 - 128), -2048)
        self.assertEqual(combine(-2048 * 256 - 129), -2048)
        self.assertEqual(combine(2 * 16 * 2047 * 512), 2047)
        self.assertEqual(combine(-2 * 16 * 2047 * 512), -2048)

    def test_fold(self):
        self.assertEqual(fold(1023), 1023)
        self.assertEqual(fold(1024), -1024)
        self.assertEqual(fold(-1024), -1024)
        self.assertEqual(fold(-1025), 1023)
        self.assertEqual(fold(2047), -1)
        self.assertEqual(fold(-2048), 0)

    def test_slicer_examples(self):
        self.assertEqual(slice_rail(300, 2), (0b000000, 44, 16))
        self.assertEqual(slice_rail(-1, 2), (0b110000, 255, -16))

    def test_slicer_region_edges(self):
        for m in range(1, 7):
            h = 11 - m
            low_error, high_error = -(1 << (10 - m)), (1 << (10 - m)) - 1
            for region in range(-(1 << (m - 1)), 1 << (m - 1)):
                field = (region % (1 << m)) << (6 - m)
                centre = region * (1 << h) + (1 << (h - 1))
                bottom = region * (1 << h)
                top = bottom + (1 << h) - 1
                self.assertEqual(slice_rail(bottom, m), (field, low_error, centre // 16))
                self.assertEqual(slice_rail(top, m), (field, high_error, centre // 16))
                self.assertEqual(slice_rail(centre, m), (field, 0, centre // 16))
                self.assertEqual(centre % 16, 0)
                self.assertTrue(-64 <= centre // 16 <= 63)
            self.assertEqual(slice_rail(-1024, m)[0], (1 << (m - 1)) << (6 - m))
            self.assertEqual(slice_rail(1023, m)[0], ((1 << (m - 1)) - 1) << (6 - m))

    def test_product_limit_and_clamp(self):
        # the value -2048 would make one rail of the product 2^21 and wrap 22 bits
        self.assertEqual(mul((-2048, -2048), (-512, -512))[1], 1 << 21)
        self.assertEqual(mul((-2047, -2047), (-512, -512))[1], 2096128)
        self.assertEqual(clamp_staged(524287), 2047)
        self.assertEqual(clamp_staged(524160), 2047)
        self.assertEqual(clamp_staged(524159), 2047)
        self.assertEqual(clamp_staged(524031), 2047)
        self.assertEqual(clamp_staged(524031 - 128), 2046)
        self.assertEqual(clamp_staged(-524288), -2047)
        self.assertEqual(clamp_staged(-524161), -2047)
        self.assertEqual(clamp_staged(-524160), -2047)
        self.assertEqual(clamp_staged(-524033), -2047)
        self.assertEqual(clamp_staged(-524032 - 129), -2047)
        self.assertEqual(clamp_staged(-128), 0)
        self.assertEqual(clamp_staged(128), 1)

    def test_taps16_worst_sum(self):
        self.assertEqual(16 * 2 * 2047 * 512, 33538048)
        self.assertLess(16 * 2 * 2047 * 512, 1 << 25)
        self.assertLess(2 * 16 * 2 * 2047 * 512, 1 << 26)


class Harness:
    """Drives the model edge by edge from a reset with a few helpers."""

    def __init__(self, taps=8):
        self.model = Glendive(taps)

    def edge(self, **inputs):
        self.model.step(**inputs)
        return self.model.edge

    def write(self, address, data):
        return self.edge(write=(address, data))

    def idle(self, count):
        for _ in range(count):
            self.edge()

    def symbol(self, rx0=(0, 0), rx1=(0, 0)):
        return self.edge(rx_valid=1, rx0=rx0, rx1=rx1)

    def strobe(self):
        return self.edge(frm_in=1)

    def load_active(self, bank):
        """Writes the shadow bank and activates twice, so the FFE uses it."""
        taps = self.model.taps
        for branch in range(2):
            for tap in range(taps):
                for rail in range(2):
                    self.write(shadow_address(branch, tap, rail), bank[branch][tap][rail])
        self.write(CTRL, self.model.read(CTRL) | 4)
        for _ in range(2):
            self.strobe()
            self.idle(20)


class Timing(unittest.TestCase):

    def test_latency_and_output(self):
        bench = Harness()
        bank = [[(0, 0)] * 8 for _ in range(2)]
        bank[0][0] = (1024 * 256, 0)
        bench.load_active(bank)
        accepted = bench.symbol(rx0=(100, -3))
        for _ in range(15):
            bench.edge()
            self.assertEqual(bench.model.sym_valid, 0)
        bench.edge()
        self.assertEqual(bench.model.sym_valid, 1)
        self.assertEqual(bench.model.sym_events[-1][0], accepted + 16)
        self.assertEqual(bench.model.sym[:2], (400, -12))
        bench.edge()
        self.assertEqual(bench.model.sym_valid, 0)
        self.assertEqual(bench.model.sym[:2], (400, -12))

    def test_overrun_spacing(self):
        bench = Harness()
        bench.symbol()
        bench.symbol()
        bench.symbol()
        bench.symbol()
        bench.symbol()
        self.assertEqual(len(bench.model.samples[0]), 2)
        self.assertEqual(bench.model.read(RX_OVERRUNS), 3)
        self.assertEqual(bench.model.read(STATUS) & 1, 1)

    def test_overrun_clear_meets_event(self):
        bench = Harness()
        bench.symbol()
        bench.symbol()
        bench.edge(rx_valid=1, write=(STATUS, 1))
        self.assertEqual(bench.model.read(RX_OVERRUNS), 1)
        self.assertEqual(bench.model.read(STATUS) & 1, 1)
        bench.edge()
        self.assertEqual(bench.model.read(RX_OVERRUNS), 2)
        bench.write(STATUS, 1)
        self.assertEqual(bench.model.read(RX_OVERRUNS), 0)
        self.assertEqual(bench.model.read(STATUS) & 1, 0)

    def test_overrun_count_saturates(self):
        bench = Harness()
        bench.model.rx_overruns = 65534
        bench.symbol()
        bench.symbol()
        bench.symbol()
        self.assertEqual(bench.model.read(RX_OVERRUNS), 65535)

    def test_qam_field_clamps(self):
        bench = Harness()
        self.assertEqual(bench.model.read(CTRL) >> 4 & 7, 6)
        bench.write(CTRL, 0)
        self.assertEqual(bench.model.read(CTRL) >> 4 & 7, 1)
        bench.write(CTRL, 7 << 4)
        self.assertEqual(bench.model.read(CTRL) >> 4 & 7, 6)

    def test_unmapped(self):
        bench = Harness(taps=8)
        with self.assertRaises(KeyError):
            bench.model.read(shadow_address(0, 8, 0))
        with self.assertRaises(KeyError):
            bench.model.read(0x028)
        self.assertEqual(bench.model.read(0x000), 0x474C0108)


class Lms(unittest.TestCase):

    def setUp(self):
        # a unit main tap, LMS step 0, error known from the sample
        self.bench = Harness(taps=8)
        bank = [[(0, 0)] * 8 for _ in range(2)]
        bank[0][0] = (1024 * 256, 0)
        self.bench.load_active(bank)
        self.bench.write(CTRL, ctrl(lms=1, m=2))

    def test_update_edges(self):
        bench = self.bench
        accepted = bench.symbol(rx0=(80, 0), rx1=(7, -5))
        # y = 320, f = 320, c = 256, e = 64 on I, 0 - 256 on Q
        while bench.model.edge < accepted + 16:
            bench.edge()
        error = (64, -256)
        before = [list(c) for c in bench.model.shadow[0][:4]]
        for i in range(4):
            while bench.model.edge < accepted + 16 + 6 + i - 1:
                bench.edge()
            self.assertEqual(bench.model.shadow[0][i], before[i])
            bench.edge()
            x = (80, 0) if i == 0 else (0, 0)
            expected_i = before[i][0] - rnd(error[0] * x[0] + error[1] * x[1], 2)
            expected_q = before[i][1] - rnd(error[1] * x[0] - error[0] * x[1], 2)
            self.assertEqual(bench.model.shadow[0][i], [expected_i, expected_q])
        self.assertEqual(bench.model.group, 1)

    def test_pairing_with_later_symbols(self):
        bench = self.bench
        samples = [(10, 20), (30, -40), (-50, 60), (70, 80), (-90, -100), (11, 12), (13, -14)]
        for sample, gap in zip(samples, (4, 7, 5, 6, 4, 5, 4)):
            bench.symbol(rx0=sample)
            bench.idle(gap - 1)
        bench.idle(30)

        # error 0 updates group 0 with x[0], error 4 updates it again with x[4] to x[1]
        errors = [(slice_rail(fold(e[1]), 2)[1], slice_rail(fold(e[2]), 2)[1])
                  for e in bench.model.sym_events]
        expected = [[262144, 0], [0, 0], [0, 0], [0, 0]]
        for n in (0, 4):
            for tap in range(4):
                x = samples[n - tap] if n - tap >= 0 else (0, 0)
                e = errors[n]
                expected[tap][0] = sat(expected[tap][0] - rnd(e[0] * x[0] + e[1] * x[1], 2), 20)
                expected[tap][1] = sat(expected[tap][1] - rnd(e[1] * x[0] - e[0] * x[1], 2), 20)
        self.assertEqual(bench.model.shadow[0][:4], expected)

    def host_write_against_update(self, offset, i):
        bench = self.bench
        bench.write(CTRL, ctrl(m=2))
        for sample in ((20, 0), (30, 0), (40, 0)):
            bench.symbol(rx0=sample)
            bench.idle(3)
        bench.idle(20)
        bench.write(CTRL, ctrl(lms=1, m=2))
        accepted = bench.symbol(rx0=(80, 0))
        t = accepted + 16
        while bench.model.edge < t + offset - 1:
            bench.edge()
        bench.edge(write=(shadow_address(0, i, 0), 1000))
        self.assertEqual(bench.model.edge, t + offset)
        bench.idle(20)
        return bench.model.shadow[0][i]

    def test_host_write_window(self):
        # y = 320 on I and 0 on Q, so e = (64, -256), paired with x[3 - i]
        for i, x in enumerate((80, 40, 30, 20)):
            delta_i = rnd(64 * x, 2)
            delta_q = rnd(-256 * x, 2)
            for offset in range(0, 12):
                self.setUp()
                value = self.host_write_against_update(offset, i)
                if offset <= i:
                    expected = [1000 - delta_i, -delta_q]
                else:
                    expected = [1000, -delta_q]
                self.assertEqual(value, expected, (i, offset))

    def test_pointer_holds_while_disabled(self):
        bench = self.bench
        bench.write(CTRL, ctrl(m=2))
        bench.symbol(rx0=(80, 0))
        bench.idle(30)
        self.assertEqual(bench.model.group, 0)


class Postcursor(unittest.TestCase):

    def test_write_edge_and_history(self):
        bench = Harness(taps=8)
        bank = [[(0, 0)] * 8 for _ in range(2)]
        bank[0][0] = (1024 * 256, 0)
        bench.load_active(bank)
        bench.write(CTRL, ctrl(pc=1, m=2))
        # y = 4x, decisions of 768 (v = 48) then an error of 10 on I
        bench.symbol(rx0=(192, 0))
        bench.idle(3)
        second = bench.symbol(rx0=(194, 0))
        while bench.model.edge < second + 16 + 6:
            bench.edge()
        self.assertEqual(bench.model.accumulators[0], (0, 0))
        bench.edge()
        # e = (8, -256), v[n-1] = (48, 16)
        error, value = (8, -256), (48, 16)
        expected = (error[0] * value[0] + error[1] * value[1], error[1] * value[0] - error[0] * value[1])
        self.assertEqual(bench.model.accumulators[0], expected)
        self.assertEqual(bench.model.accumulators[1], (0, 0))

    def test_history_moves_while_disabled(self):
        bench = Harness(taps=8)
        bench.write(CTRL, ctrl(m=2))
        bench.symbol()
        bench.idle(20)
        self.assertEqual(bench.model.decisions[0], (16, 16))
        self.assertEqual(bench.model.accumulators[0], (0, 0))
        bench.write(CTRL, ctrl(pc=1, m=2))
        bench.symbol()
        bench.idle(30)
        # e = -256 on both rails against v = 16 on both rails
        self.assertEqual(bench.model.accumulators[0], (-8192, 0))
        self.assertEqual(bench.model.accumulators[1], (0, 0))

    def test_saturates(self):
        bench = Harness(taps=8)
        bench.model.accumulators = [(-(1 << 23) + 10, (1 << 23) - 10)] * 6
        bench.model.decisions = [(32, 32), (-32, 32), (0, 0), (0, 0), (0, 0), (0, 0)]
        bench.write(CTRL, ctrl(pc=1, m=1))
        bench.symbol()
        bench.idle(30)
        # y = 0 with a zero bank, so e = -512 on both rails
        self.assertEqual(bench.model.accumulators[0], (-(1 << 23), (1 << 23) - 10))
        self.assertEqual(bench.model.accumulators[1], (-(1 << 23) + 10, (1 << 23) - 1))
        self.assertEqual(bench.model.accumulators[2], (-(1 << 23) + 10, (1 << 23) - 10))
        self.assertEqual(bench.model.decisions[0], (32, 32))


class Activation(unittest.TestCase):

    def setUp(self):
        self.bench = Harness(taps=8)
        self.bench.write(SHADOW, 1000)
        self.bench.write(ACT_DELAY, 3)
        self.bench.write(CTRL, ctrl(act=1))

    def test_delay_and_staging(self):
        bench = self.bench
        strobe = bench.strobe()
        self.assertEqual(bench.model.read(STATUS) >> 2 & 1, 1)
        bench.idle(3)
        self.assertEqual(bench.model.act_count, 0)
        bench.edge()
        self.assertEqual(bench.model.edge, strobe + 4)
        self.assertEqual(bench.model.act_count, 1)
        self.assertEqual(bench.model.read(STAGED), 4)
        self.assertEqual(bench.model.read(ACTIVE), 0)
        self.assertEqual(bench.model.read(REPORT_TAG), 2)
        self.assertEqual(bench.model.read(STATUS), 1 << 16)

    def test_window_defers(self):
        for gap in range(0, 8):
            bench = Harness(taps=8)
            bench.write(ACT_DELAY, 3)
            bench.write(CTRL, ctrl(act=1))
            strobe = bench.strobe()
            bench.idle(gap)
            accepted = bench.symbol()
            bench.idle(12)
            activation = bench.model.activations[0][0]
            due = strobe + 4
            if accepted + 2 <= due <= accepted + 4:
                self.assertEqual(activation, accepted + 5)
            else:
                self.assertEqual(activation, due)

    def test_strobe_at_activation_edge_is_taken(self):
        bench = self.bench
        strobe = bench.strobe()
        bench.idle(3)
        second = bench.strobe()
        self.assertEqual(bench.model.activations[0][0], second)
        self.assertEqual(bench.model.read(STATUS) >> 2 & 1, 1)
        bench.idle(10)
        self.assertEqual(bench.model.act_count, 2)
        self.assertEqual(bench.model.activations[1][0], strobe + 8)
        # the second activation comes while the first report leaves
        self.assertEqual(bench.model.read(STATUS) & 6, 2)

    def test_two_places(self):
        bench = self.bench
        first = bench.strobe()
        bench.edge()
        bench.strobe()
        self.assertEqual(len(bench.model.queue), 2)
        bench.strobe()
        bench.strobe()
        bench.idle(10)
        self.assertEqual(bench.model.ignored_strobes, [first + 3])
        self.assertEqual([a[4] for a in bench.model.activations], [first, first + 2, first + 4])
        self.assertEqual([a[0] for a in bench.model.activations], [first + 4, first + 6, first + 8])
        self.assertEqual(bench.model.act_count, 3)

    def test_order_and_one_an_edge(self):
        bench = self.bench
        first = bench.strobe()
        # a symbol at first + 1 closes edges first + 3 to first + 5
        bench.edge(frm_in=1, rx_valid=1)
        bench.idle(10)
        self.assertEqual([a[3] for a in bench.model.activations], [first + 4, first + 5])
        self.assertEqual([a[0] for a in bench.model.activations], [first + 6, first + 7])

    def test_each_keeps_its_delay(self):
        bench = self.bench
        first = bench.strobe()
        bench.write(ACT_DELAY, 10)
        bench.strobe()
        bench.write(ACT_DELAY, 0)
        bench.idle(20)
        self.assertEqual([a[0] for a in bench.model.activations], [first + 4, first + 13])

    def test_pending_flag(self):
        bench = self.bench
        flags = []
        for index in range(10):
            bench.edge(frm_in=int(index in (0, 2)))
            flags.append(bench.model.read(STATUS) >> 2 & 1)
        # strobes at edges 0 and 2 activate at 4 and 6
        self.assertEqual(flags, [1, 1, 1, 1, 1, 1, 0, 0, 0, 0])

    def test_top_delay_at_closest_spacing(self):
        # every delay from 56 to 63 at spacings of 64 to 67, without symbols and with symbols every
        # fourth edge at each phase
        overlapped = 0
        for delay in range(56, 64):
            for spacing in range(64, 68):
                for phase in (None, 0, 1, 2, 3):
                    bench = Harness(taps=4)
                    bench.write(ACT_DELAY, delay)
                    bench.write(CTRL, ctrl(act=1))
                    strobes = []
                    for index in range(8 * spacing + delay + 8):
                        frm_in = int(index % spacing == 1 and len(strobes) < 8)
                        rx_valid = int(phase is not None and index % 4 == phase)
                        bench.edge(frm_in=frm_in, rx_valid=rx_valid)
                        if frm_in:
                            strobes.append(bench.model.edge)
                    activations = bench.model.activations
                    where = (delay, spacing, phase)
                    self.assertEqual([a[4] for a in activations], strobes, where)
                    self.assertEqual(bench.model.read(STATUS), 8 << 16, where)
                    for index, activation in enumerate(activations):
                        self.assertLessEqual(activation[3], activation[0])
                        self.assertLessEqual(activation[0], activation[3] + (0 if phase is None else 3))
                        if index > 0:
                            self.assertGreaterEqual(activation[0] - activations[index - 1][0], 61)
                        if index + 1 < 8 and activation[0] > strobes[index + 1]:
                            overlapped += 1
        self.assertGreater(overlapped, 0)

    def test_delay_sampled_with_strobe(self):
        bench = self.bench
        strobe = bench.strobe()
        bench.write(ACT_DELAY, 40)
        bench.idle(5)
        self.assertEqual(bench.model.activations[0][0], strobe + 4)

    def test_delay_write_at_strobe_edge(self):
        bench = self.bench
        strobe = bench.edge(frm_in=1, write=(ACT_DELAY, 40))
        bench.idle(5)
        self.assertEqual(bench.model.activations[0][0], strobe + 4)
        self.assertEqual(bench.model.read(ACT_DELAY), 40)

    def test_report_transfers_and_drop_at_last_transfer(self):
        bench = self.bench
        bench.write(CHAIN_POS, 9)
        strobe = bench.strobe()
        activation = strobe + 4
        bench.idle(4)
        transfers = []
        while len(transfers) < 7:
            bench.edge()
            if bench.model.rpt_out[0]:
                transfers.append((bench.model.edge,) + bench.model.rpt_out)
        self.assertEqual(transfers[0], (activation + 1, 1, 1, 9, 2))
        self.assertEqual(transfers[-1][0], activation + 7)
        self.assertEqual([t[2] for t in transfers], [1] + [0] * 6)
        bench.idle(10)
        self.assertFalse(bench.model.rpt_out[0])

        bench = Harness(taps=8)
        bench.write(ACT_DELAY, 0)
        bench.write(CTRL, ctrl(act=1))
        first = bench.strobe()
        bench.idle(2)
        bench.write(SHADOW, 1000)
        bench.idle(3)
        bench.strobe()
        bench.edge()
        self.assertEqual(bench.model.edge, first + 8)
        self.assertEqual(bench.model.rpt_events[-1][0], first + 8)
        self.assertEqual(bench.model.act_count, 2)
        self.assertEqual(bench.model.read(STATUS) & 2, 2)
        self.assertEqual(bench.model.read(REPORT_TAG), 2)
        self.assertEqual(bench.model.read(STAGED), 0)
        self.assertEqual(bench.model.read(ACTIVE), 0)

        bench = Harness(taps=8)
        bench.write(ACT_DELAY, 0)
        bench.write(CTRL, ctrl(act=1))
        first = bench.strobe()
        bench.idle(7)
        bench.strobe()
        bench.edge()
        self.assertEqual(bench.model.edge, first + 9)
        self.assertEqual(bench.model.read(STATUS) & 2, 0)
        self.assertEqual(bench.model.read(REPORT_TAG), 3)

    def test_forwarding_and_free_slots(self):
        bench = Harness(taps=8)
        bench.write(CHAIN_POS, 5)
        bench.write(ACT_DELAY, 0)
        bench.write(CTRL, ctrl(act=1))
        strobe = bench.edge(frm_in=1, rpt_in=(1, 1, 2, 0xFEDCABCD))
        self.assertEqual(bench.model.frm_out, 1)
        bench.edge(rpt_in=(1, 0, 2, 0x80001234))
        self.assertEqual(bench.model.rpt_out, (1, 1, 2, 0xFEDCABCD))
        self.assertEqual(bench.model.edge, strobe + 1)
        self.assertEqual(bench.model.act_count, 1)
        bench.edge()
        self.assertEqual(bench.model.rpt_out, (1, 0, 2, 0x80001234))
        bench.edge()
        self.assertEqual(bench.model.rpt_out, (1, 1, 5, 2))
        self.assertEqual(bench.model.frm_out, 0)

    def test_reset(self):
        bench = self.bench
        bench.strobe()
        bench.idle(5)
        bench.strobe()
        bench.edge(in_reset=True)
        self.assertEqual(bench.model.read(STATUS), 0)
        self.assertEqual(bench.model.read(SHADOW), 0)
        self.assertEqual(bench.model.read(CTRL), 6 << 4)
        self.assertEqual(bench.model.own_transfers, [])
        self.assertEqual(bench.model.queue, [])


class Extremes(unittest.TestCase):

    def test_taps16_worst_case(self):
        bench = Harness(taps=16)
        bank = [[(-524288, -524288)] * 16 for _ in range(2)]
        bench.load_active(bank)
        self.assertEqual(bench.model.active[1][15], (-2047, -2047))
        for _ in range(16):
            bench.symbol(rx0=(-512, -512), rx1=(-512, -512))
            bench.idle(3)
        bench.idle(20)
        self.assertEqual(bench.model.sym_events[-1][1:3], (0, 2047))
        for _ in range(16):
            bench.symbol(rx0=(511, 511), rx1=(511, 511))
            bench.idle(3)
        bench.idle(20)
        self.assertEqual(bench.model.sym_events[-1][1:3], (0, -2048))
        self.assertEqual(bench.model._ffe(31), (0, -2 * 16 * 2 * 2047 * 511))

    def test_lms_saturates_shadow(self):
        bench = Harness(taps=4)
        bench.write(shadow_address(0, 0, 0), 524000)
        bench.write(CTRL, ctrl(lms=1, m=1))
        bench.symbol(rx0=(511, 0))
        bench.idle(30)
        # y = 0 and e = -512 on both rails, so the update adds 65408 to each rail
        self.assertEqual(bench.model.shadow[0][0], [524287, 65408])
        self.assertEqual(bench.model.read(shadow_address(0, 0, 1)), 65408)
        self.assertEqual(signed(bench.model.read(shadow_address(0, 0, 0)), 20), 524287)

    def test_report_register_values(self):
        bench = Harness(taps=8)
        bench.model.accumulators = [(-(1 << 23), (1 << 23) - 1)] + [(255, -256)] * 5
        bench.write(CTRL, ctrl(act=1))
        bench.strobe()
        bench.idle(3)
        self.assertEqual(signed(bench.model.read(REPORT), 32), -32768)
        self.assertEqual(bench.model.read(REPORT + 4), 32767)
        self.assertEqual(bench.model.read(REPORT + 8), 0)
        self.assertEqual(signed(bench.model.read(REPORT + 12), 32), -1)
        bench.idle(8)
        self.assertEqual([event[3] for event in bench.model.rpt_events],
                         [2, 0x7FFF8000] + [0xFFFF0000] * 5)


if __name__ == "__main__":
    unittest.main(verbosity=1)
