# Reference model self-test

import unittest

import xbar_ref as ref
from xbar_ref import WIDTH_X1, WIDTH_X2, WIDTH_X4


def scenario(name):
    return next(s for s in ref.builtin_scenarios() if s.name == name)


def counters_of(result, ports):
    """Observed counters equal to the low end of every range."""
    return {port: {name: low for name, (low, high) in result.counters[port].items()} for port in ports}


class Delivery(unittest.TestCase):

    def test_uncontended_packet_leaves_once(self):
        result = ref.run(scenario("uncontended"))
        self.assertEqual(result.outcome[(0, 0)], ref.DELIVERED)
        self.assertEqual(result.counters[0]["RX_PACKETS"], (1, 1))
        self.assertEqual(result.counters[5]["TX_PACKETS"], (1, 1))

    def test_drops_and_cut(self):
        test = scenario("drops")
        result = ref.run(test)
        self.assertEqual(result.outcome[(4, 0)], ref.INACTIVE_DESTINATION)
        self.assertEqual(result.errors[(4, 1)], 11)
        self.assertEqual(result.counters[4]["RX_DROPS"], (1, 1))
        self.assertEqual(result.counters[4]["ERRORS"], (1, 1))
        self.assertEqual(len(ref.expected_words(test.traffic[4][1])), ref.MAX_BEATS)

    def test_counters_wrap(self):
        packets = [ref.make_packet(0, index, index, 1, 0, 1) for index in range(0x10001)]
        result = ref.run(ref.Scenario("wrap", {0: packets}))
        self.assertEqual(result.counters[0]["RX_PACKETS"], (1, 1))

    def test_disabled_input_with_traffic_is_rejected(self):
        test = ref.Scenario("bad", {2: [ref.make_packet(2, 0, 0, 3, 0, 4)]}, disables=[(50, 2)])
        with self.assertRaises(ValueError):
            ref.run(test)


class Compare(unittest.TestCase):

    def setUp(self):
        self.test = scenario("contention")
        self.result = ref.run(self.test)
        self.counters = counters_of(self.result, range(ref.NUM_PORTS))

    def observed(self, keys):
        packets = {p.key: p for source in self.test.traffic for p in self.test.traffic[source]}
        return {7: [ref.expected_words(packets[key]) for key in keys]}

    def test_priority_may_pass(self):
        keys = [(1, 1), (2, 1), (3, 1), (1, 3), (2, 3), (3, 3),
                (3, 0), (2, 0), (1, 0), (1, 2), (2, 2), (3, 2)]
        self.assertEqual(ref.compare(self.test, self.result, self.observed(keys), self.counters), [])

    def test_order_within_a_flow_is_checked(self):
        keys = [(1, 2), (1, 0), (1, 1), (1, 3), (2, 0), (2, 1), (2, 2), (2, 3),
                (3, 0), (3, 1), (3, 2), (3, 3)]
        mismatches = ref.compare(self.test, self.result, self.observed(keys), self.counters)
        self.assertEqual(len(mismatches), 1)
        self.assertIn("out of order", mismatches[0])

    def test_missing_packet_and_counter_are_checked(self):
        keys = [(1, 0), (1, 1), (1, 2), (1, 3), (2, 0), (2, 1), (2, 2), (2, 3),
                (3, 0), (3, 1), (3, 2)]
        self.counters[7]["TX_PACKETS"] = 11
        mismatches = ref.compare(self.test, self.result, self.observed(keys), self.counters)
        self.assertEqual(len(mismatches), 2)

    def test_disable_balance(self):
        test = scenario("disable")
        result = ref.run(test)
        packets = {p.key: p for p in test.traffic[5] + test.traffic[6]}
        observed_tx = {12: [ref.expected_words(packets[(5, 0)])],
                       13: [ref.expected_words(packets[(6, index)]) for index in range(4)]}
        counters = counters_of(result, (5, 6, 12, 13))
        counters[5]["RX_DROPS"] = 3
        counters[12]["TX_PACKETS"] = 1
        self.assertEqual(ref.compare(test, result, observed_tx, counters), [])
        counters[12]["TX_DROPS"] = 1
        self.assertEqual(len(ref.compare(test, result, observed_tx, counters)), 1)


class Performance(unittest.TestCase):

    def test_head_latency(self):
        self.assertEqual(ref.head_latency(WIDTH_X4, WIDTH_X4), 11)
        self.assertEqual(ref.head_latency(WIDTH_X4, WIDTH_X1, 69), 11)
        self.assertEqual(ref.head_latency(WIDTH_X2, WIDTH_X4, 69), 11 + 68 * 2)
        self.assertEqual(ref.head_latency(WIDTH_X4, WIDTH_X4, iterations=3), 12)

    def test_output_rate(self):
        self.assertEqual(ref.output_rate(WIDTH_X4), 1.0)
        self.assertEqual(ref.output_rate(WIDTH_X2), 0.5)
        self.assertAlmostEqual(ref.output_rate(WIDTH_X4, [1, 1, 1, 0]), 0.75)
        self.assertAlmostEqual(ref.output_rate(WIDTH_X1, [1, 0]), 0.25)

    def test_permutation_line_rate(self):
        ports = [ref.Port() for _ in range(ref.NUM_PORTS)]
        mapping = {source: (source + 5) % ref.NUM_PORTS for source in range(ref.NUM_PORTS)}
        self.assertEqual(ref.permutation_throughput(mapping, ports), 16.0)

    # Keep one wrong expectation so that the suite shows it failing
    @unittest.expectedFailure
    def test_wrong_head_latency_fails(self):
        self.assertEqual(ref.head_latency(WIDTH_X4, WIDTH_X4), 10)


if __name__ == "__main__":
    unittest.main(verbosity=2)
