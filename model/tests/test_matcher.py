# ============================================================================
# test_matcher.py
# Wavefront against greedy, request rule, rank
# ============================================================================
import random

import vagos_matcher as matcher


def random_request(rng, density):
    return [[rng.random() < density for _ in range(matcher.PORTS)] for _ in range(matcher.LANES)]


def test_wavefront_equals_greedy_on_random_matrices():
    rng = random.Random(11)
    for trial in range(3000):
        request = random_request(rng, rng.choice((0.05, 0.15, 0.3, 0.6, 0.9)))
        assert matcher.wavefront(request) == matcher.greedy(request), trial


def test_wavefront_pairs_are_a_matching():
    rng = random.Random(12)
    for _ in range(500):
        request = random_request(rng, 0.4)
        grant = matcher.wavefront(request)
        columns = [column for column in grant if column is not None]
        assert len(columns) == len(set(columns))
        for row, column in enumerate(grant):
            if column is not None:
                assert request[row][column]


def test_older_lane_wins_a_conflict():
    request = [[False] * matcher.PORTS for _ in range(matcher.LANES)]
    for row in range(3):
        request[row][0] = True
        request[row][1] = True
    assert matcher.wavefront(request)[:3] == [0, 1, None]


def test_wave_split_matches_one_pass():
    rng = random.Random(13)
    for _ in range(300):
        request = random_request(rng, 0.5)
        grant = [None] * matcher.LANES
        taken = [False] * matcher.PORTS
        matcher.run_waves(request, grant, taken, 0, matcher.WAVES - 1)
        assert grant == matcher.wavefront(request)


def test_request_rule_per_port():
    # credit >= reserve + threshold + port + 1
    assert matcher.port_requestable(1, 0, 0, 0)
    assert not matcher.port_requestable(1, 0, 0, 1)
    assert matcher.port_requestable(2, 0, 0, 1)
    assert matcher.port_requestable(6, 5, 0, 0)
    assert not matcher.port_requestable(5, 5, 0, 0)
    assert matcher.port_requestable(28, 0, 27, 0)
    assert not matcher.port_requestable(28, 0, 28, 0)
    assert not matcher.port_requestable(28, 6, 31, 1)


def test_rank_by_credit_ties_to_lower_queue():
    assert matcher.rank_order([3, 5, 5, 0, 1, 9, 2, 5]) == [5, 1, 2, 7, 0, 6, 4, 3]
    assert matcher.column_ports([5, 1])[:4] == [10, 11, 2, 3]
