import unittest

from frq_ref import (LOST, Answer, CoreReset, CsrWrite, FrqModel, LinkReset, Lost, Request, Stray,
                     STATUS_FABRIC_ERROR, STATUS_OK, STATUS_TIMED_OUT, line_pattern, load_events, result_json, run)

LINE = bytes(range(64))


class StreamOrder(unittest.TestCase):

    def test_youngest_first_returns_in_request_order(self):
        events = [Request(0, 2, 0, tag, fabric=(Answer(40 - 10 * tag),)) for tag in range(4)]
        result = run(events)
        self.assertEqual(result.stream_order(2, 0), [0, 1, 2, 3])
        self.assertEqual(result.counters["CPL_COUNT"], 4)
        self.assertEqual(result.counters["TAGS_USED"], 0)

    def test_write_overtakes_read(self):
        events = [
            Request(0, 2, 0, 10, fabric=(Answer(50),)),
            Request(0, 2, 0, 11, write=True, address=0x40, data=LINE, fabric=(Answer(2),)),
        ]
        result = run(events)
        self.assertEqual(result.stream_order(2, 0), [10, 11])
        self.assertTrue(result.completions[2][1].write)

    def test_streams_are_independent(self):
        events = [Request(0, 1, 0, 1, fabric=(Answer(60),)), Request(0, 1, 3, 2, fabric=(Answer(2),))]
        result = run(events)
        self.assertEqual([c.host_tag for c in result.completions[1]], [2, 1])

    def test_read_returns_written_line(self):
        events = [
            Request(0, 0, 0, 1, write=True, address=0x1000, data=LINE),
            Request(30, 0, 0, 2, address=0x1000),
            Request(30, 0, 1, 3, address=0x2000),
        ]
        result = run(events)
        data = {c.host_tag: c.data for c in result.completions[0]}
        self.assertEqual(data[2], LINE)
        self.assertEqual(data[3], line_pattern(0x2000))

    def test_admission_limit_holds_the_port(self):
        model = FrqModel(stream_qdepth=4)
        events = [Request(0, 0, 0, tag, fabric=(Answer(100),)) for tag in range(3)]
        events.append(Request(0, 0, 1, 9, fabric=(Answer(1),)))
        result = model.run(events)
        self.assertEqual([c.host_tag for c in result.completions[0]], [0, 1, 9, 2])


class TimeoutAndReissue(unittest.TestCase):

    def setUp(self):
        self.csr = [CsrWrite(0, "TIMEOUT", 4), CsrWrite(0, "RSP_BOUND", 2), CsrWrite(0, "RETRY_LIMIT", 2)]

    def test_lost_answer_is_reissued(self):
        events = self.csr + [Request(1, 0, 0, 7, fabric=(LOST, Answer(5)))]
        result = run(events)
        (completion,) = result.completions[0]
        self.assertEqual(completion.status, STATUS_OK)
        self.assertEqual(result.counters["REISSUE_COUNT"], 1)
        self.assertEqual(result.counters["TIMEOUT_COUNT"], 0)
        self.assertEqual(result.counters["TAGS_USED"], 0)
        first, second = result.fabric_requests
        self.assertEqual(first.tag, second.tag)
        self.assertFalse(first.reissue)
        self.assertTrue(second.reissue)
        self.assertEqual(second.time - first.time, 64)

    def test_timeout_below_the_bound_waits_for_the_bound(self):
        csr = [CsrWrite(0, "TIMEOUT", 2), CsrWrite(0, "RSP_BOUND", 6), CsrWrite(0, "RETRY_LIMIT", 2)]
        result = run(csr + [Request(1, 0, 0, 7, fabric=(LOST, Answer(5)))])
        first, second = result.fabric_requests
        self.assertTrue(second.reissue)
        self.assertEqual(second.time - first.time, 96)

    def test_retry_limit_gives_status_two_in_place(self):
        events = self.csr + [
            Request(1, 3, 5, 1, fabric=(LOST, LOST, LOST)),
            Request(1, 3, 5, 2, write=True, address=0x80, data=LINE),
        ]
        result = run(events)
        self.assertEqual(result.stream_order(3, 5), [1, 2])
        first, second = result.completions[3]
        self.assertEqual(first.status, STATUS_TIMED_OUT)
        self.assertEqual(first.data, bytes(64))
        self.assertEqual(second.status, STATUS_OK)
        self.assertEqual(result.counters["REISSUE_COUNT"], 2)
        self.assertEqual(result.counters["TIMEOUT_COUNT"], 1)
        err_log = result.counters["ERR_LOG"]
        self.assertEqual(err_log >> 31, 1)
        self.assertEqual((err_log >> 24) & 7, 3)
        self.assertEqual((err_log >> 16) & 7, 5)

    def test_late_answer_after_reissue_is_dropped(self):
        events = self.csr + [Request(1, 0, 0, 7, fabric=(Lost(), Answer(3)), late=((0, 66),))]
        result = run(events)
        self.assertEqual(len(result.completions[0]), 1)
        self.assertEqual(result.counters["STRAY_COUNT"], 2)

    def test_reissued_tags_return(self):
        events = self.csr + [CsrWrite(0, "POOL_CAP", 0x0001_0001)]
        events += [Request(1 + 200 * n, 0, 0, n, fabric=(LOST, Answer(3))) for n in range(20)]
        result = run(events)
        self.assertEqual(result.stream_order(0, 0), list(range(20)))
        self.assertEqual(result.counters["REISSUE_COUNT"], 20)
        self.assertEqual(result.counters["TAGS_USED"], 0)

    def test_reissued_write_is_performed_once(self):
        newer = bytes([0xAB]) * 64
        events = self.csr + [
            Request(1, 0, 0, 1, write=True, address=0x40, data=LINE, fabric=(Lost(performed=True, delay=2), Answer(3))),
            Request(10, 1, 0, 2, write=True, address=0x40, data=newer, fabric=(Answer(1),)),
            Request(200, 1, 0, 3, address=0x40),
        ]
        result = run(events)
        self.assertEqual(result.completions[1][-1].data, newer)

    def test_fabric_error_zeroes_read_data(self):
        result = run([Request(0, 4, 0, 1, fabric=(Answer(3, status=2),))])
        (completion,) = result.completions[4]
        self.assertEqual(completion.status, STATUS_FABRIC_ERROR)
        self.assertEqual(completion.data, bytes(64))


class TagsAndStrays(unittest.TestCase):

    def test_pool_cap_serializes_but_completes(self):
        events = [CsrWrite(0, "POOL_CAP", 0x0001_0001)]
        events += [Request(1, port, 0, port) for port in range(8)]
        result = run(events)
        self.assertEqual(sum(len(c) for c in result.completions.values()), 8)
        self.assertEqual(result.counters["REQ_COUNT"], 8)

    def test_stray_beats_are_counted(self):
        events = [Stray(0, 0, 17), Stray(0, 1, 3, write=True)]
        self.assertEqual(run(events).counters["STRAY_COUNT"], 3)

    def test_counter_write_clears(self):
        events = [Request(0, 0, 0, 1), CsrWrite(100, "CPL_COUNT", 0)]
        self.assertEqual(run(events).counters["CPL_COUNT"], 0)


class Resets(unittest.TestCase):

    def test_link_reset_drops_old_completions(self):
        events = [
            Request(0, 5, 0, 1, fabric=(Answer(100),)),
            Request(0, 5, 1, 2, fabric=(Answer(100),)),
            LinkReset(20, 5),
            Request(200, 5, 0, 1),
        ]
        result = run(events)
        self.assertEqual([c.host_tag for c in result.completions[5]], [1])
        self.assertEqual(result.completions[5][0].time > 200, True)
        self.assertEqual(result.counters["CPL_COUNT"], 3)

    def test_second_link_reset_keeps_old_requests_stale(self):
        csr = [CsrWrite(0, "TIMEOUT", 4), CsrWrite(0, "RSP_BOUND", 2), CsrWrite(0, "RETRY_LIMIT", 1)]
        events = csr + [
            Request(1, 3, 0, 1, fabric=(LOST, Answer(20))),
            LinkReset(10, 3),
            LinkReset(30, 3),
        ]
        result = run(events)
        self.assertEqual(result.completions[3], [])
        self.assertEqual([reason for reason, _ in result.dropped], ["stale"])

    def test_request_during_credit_hold_is_refused(self):
        events = [Request(0, 0, 0, 1, fabric=(Answer(100),)), LinkReset(5, 0), Request(6, 0, 0, 2)]
        with self.assertRaises(Exception):
            run(events)

    def test_core_reset_loses_requests_in_flight(self):
        events = [
            Request(0, 0, 0, 1, fabric=(Answer(100),)),
            CoreReset(20),
            Request(30, 0, 0, 2),
        ]
        result = run(events)
        self.assertEqual([c.host_tag for c in result.completions[0]], [2])
        self.assertEqual(result.counters["REQ_COUNT"], 1)
        self.assertEqual(result.dropped[0][0], "core reset")


class Scenario(unittest.TestCase):

    def test_json_scenario(self):
        items = [
            {"type": "csr_write", "time": 0, "name": "TIMEOUT", "value": 4},
            {"type": "csr_write", "time": 0, "name": "RSP_BOUND", "value": 2},
            {"type": "request", "time": 1, "port": 6, "stream": 2, "host_tag": 0x1234,
             "fabric": [{"lost": True}, {"delay": 5}]},
            {"type": "request", "time": 1, "port": 6, "stream": 2, "host_tag": 0x1235, "write": True,
             "address": 128, "data": "ab" * 64},
        ]
        output = result_json(run(load_events(items)))
        self.assertEqual([c["host_tag"] for c in output["completions"]["6"]], [0x1234, 0x1235])
        self.assertEqual([r["reissue"] for r in output["fabric_requests"]], [False, False, True])
        self.assertEqual(output["counters"]["REISSUE_COUNT"], 1)


if __name__ == "__main__":
    unittest.main()
