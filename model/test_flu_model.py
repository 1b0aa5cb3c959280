"""Self-test of the reference model: python3 -m unittest test_flu_model"""

import unittest

import flu_model as m


def pipe_with(dest, reach, weights):
    pipe = m.Pipe(groups=len(weights))
    pipe.reach[dest] = reach
    pipe.weights[dest] = list(weights)
    return pipe


# dest 5 with 8 groups: links 0 to 7 in group 0 at weight 1, link 16 in group 1
# at weight 2, T = 10
EXAMPLE_REACH = 0xFF | (1 << 16)
EXAMPLE_WEIGHTS = [1, 2] + [0] * 6


class HeaderAndResult(unittest.TestCase):

    def test_header_round_trip(self):
        header = m.Header(dest=1023, hash=0xFFFF, mode=3, source=127, tag=0x1FFF)
        self.assertEqual(header.encode(), (1 << 48) - 1)
        self.assertEqual(m.Header.decode(header.encode()), header)
        self.assertEqual(m.Header(dest=1, hash=2, mode=1, source=3, tag=4).encode(),
                         1 | (2 << 10) | (1 << 26) | (3 << 28) | (4 << 35))

    def test_result_layout_and_parity(self):
        self.assertEqual(m.encode_result(tag=1, source=2, link=3, mode=0, status=0), 0x00304001)
        self.assertEqual(m.encode_result(tag=1, source=2, link=7, mode=0, status=0), 0x80704001)
        for word in (0x00304001, 0x80704001):
            self.assertEqual(m.parity_of(word), 0)

    def test_field_overflow_refused(self):
        with self.assertRaises(ValueError):
            m.Header(dest=1024).encode()


class Lookup(unittest.TestCase):

    def test_hash_mode(self):
        pipe = pipe_with(5, EXAMPLE_REACH, EXAMPLE_WEIGHTS)
        cases = {0x0000: 0, 0x8000: 5, 0xFFFF: 16, 0xCCCD: 16, 0xCCCC: 7}
        for flow_hash, link in cases.items():
            result = m.decode_result(pipe.lookup(m.Header(dest=5, hash=flow_hash).encode(), ~0))
            self.assertEqual((result["status"], result["link"]), (m.STATUS_OK, link), hex(flow_hash))
            self.assertTrue(result["parity_ok"])

    def test_link_up_mask(self):
        pipe = pipe_with(5, EXAMPLE_REACH, EXAMPLE_WEIGHTS)
        result = m.decode_result(pipe.lookup(m.Header(dest=5, hash=0).encode(), 1 << 16))
        self.assertEqual((result["status"], result["link"]), (m.STATUS_OK, 16))

    def test_no_route(self):
        pipe = pipe_with(5, EXAMPLE_REACH, EXAMPLE_WEIGHTS)
        header = m.Header(dest=5, hash=0x1234, source=9, tag=77).encode()
        for link_up in (0, 1 << 100):
            result = m.decode_result(pipe.lookup(header, link_up))
            self.assertEqual((result["status"], result["link"], result["tag"], result["source"]),
                             (m.STATUS_NO_ROUTE, 0, 77, 9))
        zero_weights = pipe_with(5, EXAMPLE_REACH, [0] * 8)
        result = m.decode_result(zero_weights.lookup(header, ~0))
        self.assertEqual(result["status"], m.STATUS_NO_ROUTE)

    def test_weight_zero_removes_group(self):
        pipe = pipe_with(5, EXAMPLE_REACH, [0, 2] + [0] * 6)
        for flow_hash in (0, 0x7FFF, 0xFFFF):
            result = m.decode_result(pipe.lookup(m.Header(dest=5, hash=flow_hash).encode(), ~0))
            self.assertEqual(result["link"], 16)

    def test_pointer_mode_advances_and_wraps(self):
        pipe = pipe_with(5, EXAMPLE_REACH, EXAMPLE_WEIGHTS)
        pipe.pointers[5] = 254
        links = []
        for _ in range(3):
            result = m.decode_result(pipe.lookup(m.Header(dest=5, mode=1).encode(), ~0))
            links.append(result["link"])
        # s = 254 * 10 >> 8 = 9, then 255 * 10 >> 8 = 9, then 0
        self.assertEqual(links, [16, 16, 0])
        self.assertEqual(pipe.pointers[5], 1)

    def test_pointer_advances_without_route(self):
        pipe = m.Pipe()
        pipe.lookup(m.Header(dest=3, mode=1).encode(), ~0)
        self.assertEqual(pipe.pointers[3], 1)

    def test_reserved_modes_change_nothing(self):
        pipe = pipe_with(5, EXAMPLE_REACH, EXAMPLE_WEIGHTS)
        for mode in (2, 3):
            result = m.decode_result(pipe.lookup(m.Header(dest=5, mode=mode).encode(), ~0))
            self.assertEqual((result["status"], result["link"], result["mode"]),
                             (m.STATUS_BAD_MODE, 0, mode))
        self.assertEqual(pipe.pointers[5], 0)

    def test_pointer_mode_skips_slots_above_256(self):
        # links 0 to 15 at weight 1 and 112 links at 15: T = 1,696, s = pointer x 6.625,
        # so group 0 is hit only at s = 0, 6 and 13
        pipe = pipe_with(7, m.ROW_MASK, [1] + [15] * 7)
        chosen = set()
        for _ in range(256):
            chosen.add(m.decode_result(pipe.lookup(m.Header(dest=7, mode=1).encode(), ~0))["link"])
        self.assertEqual(chosen & set(range(16)), {0, 6, 13})
        self.assertEqual(pipe.pointers[7], 0)


class Tables(unittest.TestCase):

    def test_groups_from_package(self):
        self.assertEqual(m.WEIGHT_GROUPS, m.package_value("WEIGHT_GROUPS"))
        self.assertEqual(m.Pipe().groups, m.WEIGHT_GROUPS)
        self.assertEqual([m.weight_macros(g) for g in (8, 16, 32)], [1, 2, 4])
        with self.assertRaises(ValueError):
            m.Pipe(groups=12)

    def test_locations(self):
        self.assertEqual(m.reach_location(0x2B7), (3, 0xAD))
        self.assertEqual(m.weight_location(0x2B7, 8), (0, 0xAD, 3))
        self.assertEqual(m.weight_location(0x2B7, 16), (1, 0xAD, 1))
        self.assertEqual(m.weight_location(0x2B7, 32), (3, 0xAD, 0))
        self.assertEqual(m.pointer_location(0x2B7), (0x56, 7))

    def test_weight_row_image(self):
        # 8 groups: destinations 4 to 7 share row 1 of the one weight macro
        pipe = m.Pipe(groups=8)
        pipe.weights[4] = [g for g in range(8)]
        pipe.weights[7] = [15 - g for g in range(8)]
        row = pipe.table_row(1, 7)
        self.assertEqual(row, pipe.table_row(1, 4))
        self.assertEqual(row, pipe.weight_macro_row(0, 1))
        self.assertEqual(row & 0xFFFFFFFF, 0x76543210)
        self.assertEqual((row >> 32) & 0xFFFFFFFF, 0x11111111)
        self.assertEqual(row >> 96, 0x89ABCDEF)
        fresh = m.Pipe(groups=8)
        fresh.write_table_row(1, 5, row)
        self.assertEqual(fresh.weights[4:8], pipe.weights[4:8])

    def test_weight_row_image_other_sizes(self):
        for groups in (16, 32):
            pipe = m.Pipe(groups=groups)
            pipe.weights[7] = [(3 * g) % 16 for g in range(groups)]
            macro, row_index, slot = m.weight_location(7, groups)
            row = pipe.table_row(1, 7)
            self.assertEqual(row, pipe.weight_macro_row(macro, row_index))
            self.assertEqual(m.unpack_weights(row >> (4 * groups * slot), groups), pipe.weights[7])
            fresh = m.Pipe(groups=groups)
            fresh.write_table_row(1, 7, row)
            self.assertEqual(fresh.weights[7], pipe.weights[7])

    def test_pointer_row_image(self):
        pipe = m.Pipe()
        pipe.write_table_row(2, 13, 0x0807060504030201)
        self.assertEqual(pipe.pointers[8:16], [1, 2, 3, 4, 5, 6, 7, 8])
        self.assertEqual(pipe.table_row(2, 9), 0x0807060504030201)

    def test_reach_is_read_only(self):
        with self.assertRaises(ValueError):
            m.Pipe().write_table_row(0, 1, 1)

    def test_initial_state(self):
        pipe = m.Pipe()
        self.assertEqual(pipe.table_row(1, 0), int("1" * 32, 16))
        self.assertEqual(pipe.table_row(2, 0), 0)


class Messages(unittest.TestCase):

    def test_good_message(self):
        engine = m.Engine()
        column = (1 << 5) | (1 << 1000)
        applied = [engine.beat(*beat) for beat in m.message_beats(4, column)]
        self.assertEqual(applied[:7], [None] * 7)
        self.assertEqual(applied[7], (4, [(5, 1 << 4), (1000, 1 << 4)]))
        self.assertEqual(engine.reassembler.errors, 0)

    def test_unchanged_rows_not_sent(self):
        engine = m.Engine()
        engine.apply_message(4, 1 << 5)
        self.assertEqual(engine.apply_message(4, (1 << 5) | (1 << 6)), [(6, 1 << 4)])
        self.assertEqual(engine.apply_message(4, (1 << 5) | (1 << 6)), [])

    def test_software_write_always_sent(self):
        block = m.Block()
        block.message(4, 1 << 5)
        block.software_master_write(5, 0)
        self.assertEqual([pipe.reach[5] for pipe in block.pipes], [0] * 4)
        # link 4 reports 5 again: the master changed, so the row goes out
        block.message(4, 1 << 5)
        self.assertEqual([pipe.reach[5] for pipe in block.pipes], [1 << 4] * 4)
        self.assertEqual(block.engine.software_write(5, 1 << 4), [(5, 1 << 4)])

    def test_early_last_drops(self):
        reassembler = m.Reassembler()
        beats = m.message_beats(2, 0)
        for beat in beats[:3]:
            reassembler.beat(*beat)
        self.assertIsNone(reassembler.beat(2, True, 0))
        self.assertEqual(reassembler.errors, 1)
        results = [reassembler.beat(*beat) for beat in beats]
        self.assertEqual(results[7], (2, 0))

    def test_ninth_beat_drops_until_last(self):
        reassembler = m.Reassembler()
        for k in range(9):
            self.assertIsNone(reassembler.beat(2, False, 0))
        self.assertIsNone(reassembler.beat(2, True, 0))
        self.assertEqual(reassembler.errors, 1)
        results = [reassembler.beat(*beat) for beat in m.message_beats(2, 7)]
        self.assertEqual(results[7], (2, 7))

    def test_cut_message_then_good_one_is_kept(self):
        reassembler = m.Reassembler()
        for beat in m.message_beats(2, 0)[:5]:
            reassembler.beat(*beat)
        results = [reassembler.beat(*beat) for beat in m.message_beats(3, 1 << 130)]
        self.assertEqual(results[7], (3, 1 << 130))
        self.assertEqual(reassembler.errors, 1)

    def test_new_link_ends_discarding(self):
        reassembler = m.Reassembler()
        for _ in range(8):
            reassembler.beat(2, False, 0)
        results = [reassembler.beat(*beat) for beat in m.message_beats(3, 9)]
        self.assertEqual(results[7], (3, 9))
        self.assertEqual(reassembler.errors, 1)


class KeepaliveRule(unittest.TestCase):

    def test_down_until_first_message(self):
        keepalive = m.Keepalive(prescale=1, timeout=3)
        self.assertEqual(keepalive.link_up(m.ROW_MASK), 0)
        keepalive.restart(9)
        self.assertEqual(keepalive.link_up(m.ROW_MASK), 1 << 9)
        self.assertEqual(keepalive.link_up(0), 0)

    def test_timeout_in_ticks(self):
        keepalive = m.Keepalive(prescale=1, timeout=3)
        keepalive.restart(9)
        up = []
        for _ in range(8):
            keepalive.clock()
            up.append(keepalive.alive_mask() >> 9 & 1)
        # one tick every second cycle, down once the age reaches 3 at the sixth
        self.assertEqual(up, [1, 1, 1, 1, 1, 0, 0, 0])

    def test_lowest_timeout(self):
        self.assertEqual(m.lowest_timeout(interval_cycles=10_000, application_cycles=1_100, prescale=999),
                         152)


class Vectors(unittest.TestCase):
    """The generated vectors reach the cases the testbench relies on."""

    def test_coverage(self):
        import gen_vectors
        lines = gen_vectors.generate().splitlines()
        self.assertTrue(lines[0].startswith("//"))
        pipe = m.Pipe()
        link_up = None
        seen = set()
        lookups = 0
        for line in lines[1:]:
            self.assertEqual(len(line), gen_vectors.RECORD_DIGITS)
            kind, dest, data = int(line[0], 16), int(line[1:4], 16), int(line[4:], 16)
            if kind == 1:
                link_up = data
            elif kind == 2:
                pipe.reach[dest] = data
            elif kind == 3:
                pipe.weights[dest] = m.unpack_weights(data)
            elif kind == 4:
                pipe.pointers[dest] = data
            elif kind == 5:
                lookups += 1
                header = m.Header.decode(data >> 32)
                eligible = pipe.reach[header.dest] & link_up
                weights = pipe.weights[header.dest]
                total = sum(weights[i // m.LINKS_PER_GROUP] for i in range(m.LINKS) if eligible >> i & 1)
                pointer = pipe.pointers[header.dest]
                self.assertEqual(pipe.lookup(data >> 32, link_up), data & 0xFFFFFFFF)
                if header.mode in (2, 3):
                    seen.add(f"mode {header.mode}")
                    continue
                if total == 0:
                    seen.add("T = 0")
                if any(w == 0 for w in weights) and total:
                    seen.add("weight 0 group")
                if header.mode == 1 and total > 256:
                    seen.add("T > 256 in mode 1")
                if header.mode == 1 and pointer == 255:
                    seen.add("pointer wrap")
                if header.mode == 0 and header.hash in (0, 0xFFFF) and total:
                    seen.add(f"hash {header.hash:#x}")
            elif kind == 0xF:
                self.assertEqual(data, lookups)
        self.assertEqual(seen, {"mode 2", "mode 3", "T = 0", "weight 0 group", "T > 256 in mode 1",
                                "pointer wrap", "hash 0x0", "hash 0xffff"})
        self.assertGreaterEqual(lookups, 200)


if __name__ == "__main__":
    unittest.main()
