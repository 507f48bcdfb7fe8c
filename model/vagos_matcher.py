# ============================================================================
# vagos_matcher.py
# Request rule, queue rank and wavefront matcher, D1 to D3
# ============================================================================
"""Matcher pieces of the dispatch pipeline.

Rows are the lanes of one group (lane 0 the oldest), columns the sixteen
write ports in rank order: queue rank 0 port 0, port 1, rank 1 port 0, ...
Wave w holds the cells (i, j) with i + j = w; waves 0 to 11 run in D2 and
waves 12 to 22 in D3 (waves 1 to 12 and 13 to 23 when counted from one).
"""

LANES = 8
QUEUES = 8
PORTS = 16
WAVES = LANES + PORTS - 1
D2_WAVES = 12


def rank_order(credit):
    """Queues by credit, most first, ties to the lower queue number."""
    return sorted(range(QUEUES), key=lambda q: (-credit[q], q))


def column_ports(order):
    """Write port w = 2q + p of each column."""
    return [2 * q + p for q in order for p in (0, 1)]


def port_requestable(credit, reserve, threshold, port):
    """Per-port rule: credit >= reserve + threshold + port + 1, 6-bit unsigned."""
    need = reserve + threshold + port + 1
    assert credit < 64 and need < 64
    return credit >= need


def run_waves(request, grant, taken, first, last):
    """Waves first..last in place; grant[i] is row i's column or None."""
    for wave in range(first, last + 1):
        winners = []
        for row in range(LANES):
            column = wave - row
            if column < 0 or column >= PORTS:
                continue
            if request[row][column] and grant[row] is None and not taken[column]:
                winners.append((row, column))

        # Cells of one wave share no row or column
        for row, column in winners:
            grant[row] = column
            taken[column] = True


def wavefront(request):
    grant = [None] * LANES
    taken = [False] * PORTS
    run_waves(request, grant, taken, 0, D2_WAVES - 1)
    run_waves(request, grant, taken, D2_WAVES, WAVES - 1)
    return grant


def greedy(request):
    """Sequential reference: each row in age order takes its first free column."""
    grant = [None] * LANES
    taken = [False] * PORTS
    for row in range(LANES):
        for column in range(PORTS):
            if request[row][column] and not taken[column]:
                grant[row] = column
                taken[column] = True
                break
    return grant
