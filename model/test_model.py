import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import spe_model as model


def random_block(rng):
    w, h = rng.choice(model.SHAPES)
    coefs = [0] * (w * h)
    for j in rng.sample(range(16), rng.randint(0, 16)):
        style = rng.random()
        if style < 0.3:
            magnitude = rng.randint(1, 7)
        elif style < 0.9:
            magnitude = rng.randint(8, 4000)
        else:
            magnitude = rng.choice((32767, 32768))
        value = -magnitude if rng.random() < 0.5 else min(magnitude, 32767)
        coefs[(j // 4) * w + j % 4] = value
    for index in rng.sample(range(w * h), min(w * h, rng.randint(0, 12))):
        if index % w >= 4 or index // w >= 4:
            coefs[index] = rng.randint(-3000, 3000)
    trh, trv = rng.randint(0, 2), rng.randint(0, 2)
    positions = w + h
    if rng.random() < 0.1:
        avail = [False] * positions
    else:
        avail = [rng.random() < 0.85 for _ in range(positions)]
    d = [rng.randint(-2046, 2046) for _ in range(positions)]
    return w, h, coefs, trh, trv, d, avail


def brute_force(d, avail, r, tmpls, n, w, h):
    _, _, walk_bits, _ = model.groups(n, w, h)
    keys = []
    for hyp in range(1 << n):
        lane = [d[p] - r[p] + sum(t[p] for k, t in enumerate(tmpls) if hyp >> k & 1)
                for p in range(w + h)]
        cost = model.group_cost(lane, avail)
        g = hyp >> (walk_bits + 1)
        s = model.gray_index(hyp >> 1 & ((1 << walk_bits) - 1))
        keys.append(((cost, g, s, hyp & 1), hyp))
    return min(keys)


class Matrices(unittest.TestCase):

    def test_near_orthogonal(self):
        for tr in range(3):
            for size in model.SIZES:
                b = model.basis(tr, size)
                scale = 64 * 64 * size
                for i in range(size):
                    for j in range(size):
                        dot = sum(b[i][k] * b[j][k] for k in range(size))
                        target = scale if i == j else 0
                        self.assertLess(abs(dot - target), 0.01 * scale, (tr, size, i, j))

    def test_dst7_folds_from_first_row(self):
        for size in model.SIZES:
            b = model.basis(1, size)
            values = [0] + b[0]
            period = 2 * size + 1
            for k in range(size):
                for n in range(size):
                    angle = (2 * k + 1) * (n + 1) % (2 * period)
                    sign = 1
                    if angle > period:
                        angle -= period
                        sign = -1
                    if angle > size:
                        angle = period - angle
                    self.assertEqual(b[k][n], sign * values[angle], (size, k, n))

    def test_dct8_mirrors_dst7(self):
        for size in model.SIZES:
            dst7 = model.basis(1, size)
            dct8 = model.basis(2, size)
            for k in range(size):
                for n in range(size):
                    self.assertEqual(dct8[k][n], (-1) ** k * dst7[k][size - 1 - n], (size, k, n))

    def test_illegal_type_is_dct2(self):
        self.assertIs(model.basis(3, 8), model.basis(0, 8))


class Walk(unittest.TestCase):

    def test_every_hypothesis_once(self):
        for w, h in model.SHAPES:
            for n in range(1, model.max_candidates(w, h) + 1):
                count, _, _, slot = model.groups(n, w, h)
                self.assertLessEqual(count * (w + h), model.LANES)
                self.assertLessEqual(count, 1 << (n - 1))
                zeros = [[0] * (w + h) for _ in range(n)]
                seen = []
                for s, g, _, _ in model.walk_costs([0] * (w + h), [True] * (w + h),
                                                   [0] * (w + h), zeros, n, w, h):
                    seen.append(model.hypothesis(g, s, 0, n, w, h))
                    seen.append(model.hypothesis(g, s, 1, n, w, h))
                self.assertEqual(sorted(seen), list(range(1 << n)), (w, h, n))

    def test_walk_matches_brute_force(self):
        rng = random.Random(7)
        ties = 0
        for _ in range(600):
            w, h, coefs, trh, trv, d, avail = random_block(rng)
            n, mask, cands = model.select_candidates(coefs, w, h)
            r = model.residual(coefs, w, h, trh, trv, mask)
            tmpls = model.templates(cands, w, h, trh, trv)

            for s, g, walked, twin in model.walk_costs(d, avail, r, tmpls, n, w, h):
                for flip, cost in ((0, walked), (1, twin)):
                    hyp = model.hypothesis(g, s, flip, n, w, h)
                    lane = [d[p] - r[p] + sum(t[p] for k, t in enumerate(tmpls) if hyp >> k & 1)
                            for p in range(w + h)]
                    self.assertEqual(cost, model.group_cost(lane, avail))

            signs, cost = model.predict(d, avail, r, tmpls, n, w, h)
            if n == 0:
                self.assertEqual((signs, cost), (0, 0))
                continue
            (best_cost, _, _, _), best = brute_force(d, avail, r, tmpls, n, w, h)
            self.assertEqual((signs, cost), (best, best_cost), (w, h, n))
            costs = [c for _, _, a, b in model.walk_costs(d, avail, r, tmpls, n, w, h) for c in (a, b)]
            ties += costs.count(best_cost) > 1
        self.assertGreater(ties, 50)


class Selection(unittest.TestCase):

    def test_equal_magnitudes_take_lower_index(self):
        coefs = [0] * 64
        for j in range(16):
            coefs[(j // 4) * 8 + j % 4] = 5 if j % 2 else -5
        n, mask, cands = model.select_candidates(coefs, 8, 8)
        self.assertEqual((n, mask), (8, 0x00FF))
        self.assertEqual(cands[0], (0, 5))

    def test_four_by_four_keeps_four(self):
        coefs = list(range(1, 17))
        n, mask, _ = model.select_candidates(coefs, 4, 4)
        self.assertEqual((n, mask), (4, 0xF000))

    def test_sign_word_fields(self):
        word = model.sign_word(0xA, 3, 0x0013, 0b101)
        self.assertEqual(word, 0xA0013305)


class Budget(unittest.TestCase):

    def test_store_cycles_at_max_candidates(self):
        table = {(4, 4): 8, (4, 8): 42, (8, 4): 42, (4, 16): 73, (16, 4): 73, (4, 32): 136,
                 (32, 4): 136, (8, 8): 42, (8, 16): 73, (16, 8): 73, (8, 32): 136,
                 (32, 8): 136, (16, 16): 73, (16, 32): 136, (32, 16): 136, (32, 32): 136}
        for (w, h), cycles in table.items():
            self.assertEqual(model.store_cycles(w, h, model.max_candidates(w, h)), cycles, (w, h))

    def test_mac_cycles(self):
        for size, cycles in ((4, 6), (8, 16), (16, 64), (32, 256)):
            self.assertEqual(model.mac_cycles(size, size), cycles)
            self.assertEqual(model.mac_cycles(size, size, 8), 2 * cycles)
        self.assertEqual(model.admission_cost(8, 8), 44)


class Admission(unittest.TestCase):

    def test_idle_engine_admits_every_shape(self):
        for w, h in model.SHAPES:
            self.assertTrue(model.admit(0, None, 0, w, h), (w, h))

    def test_eight_by_eight_behind_a_full_walk(self):
        # the walk ahead alone: its reads plus the block's own template writes
        limit = 40
        edge = model.FRONT[(8, 8)] - model.WALK_GAP - 8 + limit
        self.assertTrue(model.admit(edge, None, limit, 8, 8))
        self.assertFalse(model.admit(edge + 1, None, limit, 8, 8))

    def test_front_block_not_yet_taken(self):
        front = model.Front(32, 32, 8)
        held = model.RANK_WAIT + model.mac_time(32, 32)
        self.assertEqual(model.front_bound(0, front), held)
        ahead = held + model.walk_reads(32, 32, 8) + model.WALK_GAP
        limit = ahead - (model.FRONT[(8, 8)] - model.WALK_GAP - 8)
        self.assertTrue(model.admit(0, front, limit, 8, 8))
        self.assertFalse(model.admit(0, front, limit - 1, 8, 8))
        # once its units are done, the front block's boundary words and its walk remain
        front.mac_left, front.template_left = 0, 0
        ahead = 16 + model.FETCH_WAIT + model.walk_reads(32, 32, 8) + model.WALK_GAP
        limit = ahead - (model.FRONT[(8, 8)] - model.WALK_GAP - 8)
        self.assertTrue(model.admit(0, front, limit, 8, 8))
        self.assertFalse(model.admit(0, front, limit - 1, 8, 8))

    def test_rtl_figures(self):
        import re
        root = Path(__file__).resolve().parent.parent
        text = (root / "rtl" / "spe_coef_intake.sv").read_text()
        for name, value in (("MAC_PIPE", model.MAC_PIPE), ("TMPL_PIPE", model.TEMPLATE_PIPE),
                            ("WALK_GAP", model.WALK_GAP), ("RANK_WAIT", model.RANK_WAIT),
                            ("FETCH_WAIT", model.FETCH_WAIT), ("SETTLE", model.SETTLE)):
            found = re.search(rf"localparam int {name} = (\d+);", text)
            self.assertIsNotNone(found, name)
            self.assertEqual(int(found.group(1)), value, name)
        body = text[text.index("function automatic int shape_front"):]
        body = body[:body.index("endfunction")]
        values = [int(v) for v in re.findall(r"return (\d+);", body)]
        expected = [model.FRONT[(4 << lw, 4 << lh)] for lh in range(4) for lw in range(4)]
        self.assertEqual(values, expected)


class Neighbors(unittest.TestCase):

    def test_wrap_and_ignored_bits(self):
        store = model.NeighborStore()
        store.write(model.neighbor_write(0, 0, 1023, [(1, 0), (2, 0), (3, 0), (4, 0)]))
        store.write(model.neighbor_write(0, 0, 0, [(5, 0), (6, 0), (7, 0), (8, 0)]))
        above, _ = store.fetch(0, 1023, 0, 8, 4)
        self.assertEqual(above, [2, 4, 6, 8, 10, 12, 14, 16])

        store.write(model.neighbor_write(1, 0, 512 + 3, [(0x4001, 0xFC00)] * 4))
        above, _ = store.fetch(1, 3, 0, 4, 4)
        self.assertEqual(above, [2] * 4)

        store.write(model.neighbor_write(2, 1, 16 + 15, [(10, 20)] * 4))
        store.write(model.neighbor_write(2, 1, 0, [(30, 20)] * 4))
        _, left = store.fetch(2, 0, 15, 4, 8)
        self.assertEqual(left, [0] * 4 + [40] * 4)

    def test_illegal_component_ignored(self):
        store = model.NeighborStore()
        self.assertIsNone(store.write(model.neighbor_write(3, 0, 5, [(9, 0)] * 4)))
        self.assertEqual((store.line, store.left, store.errors), ({}, {}, 1))


class Registers(unittest.TestCase):

    def test_interface_table(self):
        import re
        root = Path(__file__).resolve().parent.parent
        text = (root / "doc" / "interface.rst").read_text()
        section = text[text.index("Registers\n~~~~~~~~~"):]
        rows = re.findall(r"^(\d+) +``(\w+)`` +(RO|RW) +(0x[0-9a-fA-F_]+|\d+) ", section, re.M)
        documented = tuple((int(a), name, access == "RW", int(value.replace("_", ""), 0))
                           for a, name, access, value in rows)
        self.assertEqual(documented, model.REGISTERS)

    def test_bench_revision(self):
        import re
        root = Path(__file__).resolve().parent.parent
        for bench in ("majorca_spe_tb.sv", "ring_node_model.sv"):
            text = (root / "tb" / bench).read_text()
            value = re.search(r"REVISION_VALUE += 32'h([0-9a-f_]+);", text)
            self.assertIsNotNone(value, bench)
            self.assertEqual(int(value.group(1).replace("_", ""), 16), model.REGISTERS[6][3], bench)

    def test_responses(self):
        self.assertEqual(model.register_access(6, False), 1)
        self.assertEqual(model.register_access(6, True), 3)
        self.assertEqual(model.register_access(5, True), 1)
        self.assertEqual(model.register_access(7, False), 3)


class CaseFiles(unittest.TestCase):

    def test_committed_files_match_generator(self):
        import tempfile
        import gen_cases
        with tempfile.TemporaryDirectory() as scratch:
            for path, _, _ in gen_cases.write_cases(scratch):
                committed = gen_cases.CASES_DIR / path.name
                self.assertTrue(committed.exists(), committed)
                self.assertEqual(committed.read_text(), path.read_text(), path.name)


if __name__ == "__main__":
    unittest.main()
