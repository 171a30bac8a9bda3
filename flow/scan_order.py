#!/usr/bin/env python3
# Words: the flop file that flow/scan_stitch.tcl writes, the order file to
# write, the number of chains, the number of kicks for each chain and the
# number of processes.
import random
import sys
from collections import deque
from itertools import accumulate
from multiprocessing import Pool

# Lengths are in database units. A change of clock domain is priced far above
# any detour, so that every domain of a chain is entered once, and a chain
# must not end on a synchroniser's first stage.
LOCKUP = 5000000
FORBIDDEN = 10 ** 12
NEIGHBOURS = 10
CELL = 20000                       # grid of the candidate search


# FLOPS AND COSTS
# A stitch joins the scan input to the net that the flop before it drives,
# so it costs the distance from the scan input to the nearest pin of that
# net.
class Costs:
    def __init__(self, path):
        self.domain, self.first, self.scan, self.pins = [], [], [], []
        self.ends = {}
        for line in open(path):
            words = line.split()
            if words[0] == "end":
                self.ends[(int(words[1]), words[2])] = (int(words[3]), int(words[4]))
            elif words[0] == "flop":
                numbers = [int(word) for word in words[4:]]
                self.domain.append(words[2])
                self.first.append(words[3] == "1")
                self.scan.append((numbers[2], numbers[3]))
                self.pins.append([(numbers[0], numbers[1])] + list(zip(numbers[4::2], numbers[5::2])))
        self.flops = len(self.domain)
        self.memo = {}
        for chain in range(len(self.ends) // 2):
            for side in ("in", "out"):
                self.domain.append(None)
                self.first.append(False)
                self.scan.append(self.ends[(chain, side)])
                self.pins.append([self.ends[(chain, side)]])
        self.scan_out = {self.flops + 2 * chain + 1 for chain in range(len(self.ends) // 2)}

    def __call__(self, a, b):
        key = a * 1048576 + b
        cost = self.memo.get(key)
        if cost is None:
            x, y = self.scan[b]
            cost = min(abs(px - x) + abs(py - y) for px, py in self.pins[a])
            if self.domain[a] and self.domain[b] and self.domain[a] != self.domain[b]:
                cost += LOCKUP
            if self.first[a] and b in self.scan_out:
                cost += FORBIDDEN
            self.memo[key] = cost
        return cost

    def centre(self, n):
        (qx, qy), (sx, sy) = self.pins[n][0], self.scan[n]
        return (qx + sx) // 2, (qy + sy) // 2


# CANDIDATES
# The nearest few predecessors of every flop by stitch cost, found through a
# grid of the drivers' net pins, the flops that name it in turn, and both.
def neighbours(cost, nodes):
    grid = {}
    for a in nodes:
        for x, y in cost.pins[a]:
            grid.setdefault((x // CELL, y // CELL), set()).add(a)
    leading = {}
    for b in nodes:
        gx, gy = cost.scan[b][0] // CELL, cost.scan[b][1] // CELL
        reach = 1
        while True:
            found = set()
            for i in range(gx - reach, gx + reach + 1):
                for j in range(gy - reach, gy + reach + 1):
                    found |= grid.get((i, j), set())
            found.discard(b)
            if len(found) >= NEIGHBOURS + 4 or len(found) >= len(nodes) - 1:
                break
            reach += 1
        leading[b] = sorted(found, key=lambda a: (cost(a, b), a))[:NEIGHBOURS]
    trailing = {n: [] for n in nodes}
    for b in nodes:
        for a in leading[b]:
            trailing[a].append(b)
    near = {n: sorted(set(leading[n] + trailing[n])) for n in nodes}
    return leading, trailing, near


# STARTING TOUR
# Each clock domain of the chain in turn, in the order of its contents, is
# laid out as a U from the west: its upper half eastwards, then its lower
# half back, each in a serpentine of narrow columns. The local search then
# has only local faults to mend.
def starting_tour(cost, start, end, nodes):
    tour = [start]
    for domain in dict.fromkeys(cost.domain[n] for n in nodes):
        flops = sorted((n for n in nodes if cost.domain[n] == domain), key=lambda n: (cost.centre(n)[1], n))
        lower, upper = flops[:len(flops) // 2], flops[len(flops) // 2:]
        for half, east in ((upper, True), (lower, False)):
            def column(n):
                x, y = cost.centre(n)
                step = x // CELL if east else -(x // CELL)
                return step, y if step % 2 else -y, n
            tour += sorted(half, key=column)
    return tour + [end]


# TOUR
# The chain as a list from its scan-in end to its scan-out end, which stay in
# place, with the cost of every stitch in both directions and their running
# sums, so that a reversed stretch is priced at once.
class Tour:
    def __init__(self, cost, order):
        self.cost, self.order = cost, order
        self.place = {n: i for i, n in enumerate(order)}
        self.ahead = [cost(a, b) for a, b in zip(order, order[1:])]
        self.back = [cost(b, a) for a, b in zip(order, order[1:])]
        self.sum()

    def sum(self):
        self.ahead_sum = [0] + list(accumulate(self.ahead))
        self.back_sum = [0] + list(accumulate(self.back))

    def length(self):
        return self.ahead_sum[-1]

    def relink(self, stitches, low, high):
        order, cost = self.order, self.cost
        for i in stitches:
            self.ahead[i] = cost(order[i], order[i + 1])
            self.back[i] = cost(order[i + 1], order[i])
        for i in range(low, high + 1):
            self.place[order[i]] = i
        self.sum()

    def reverse(self, first, last):
        self.order[first:last + 1] = self.order[first:last + 1][::-1]
        ahead = self.ahead[first:last]
        self.ahead[first:last] = self.back[first:last][::-1]
        self.back[first:last] = ahead[::-1]
        self.relink((first - 1, last), first, last)

    # Positions first..last go between positions after and after + 1.
    def move(self, first, last, after, turn):
        order = self.order
        piece = order[first:last + 1]
        ahead, back = self.ahead[first:last], self.back[first:last]
        if turn:
            piece.reverse()
            ahead, back = back[::-1], ahead[::-1]
        if after < first:
            order[after + 1:last + 1] = piece + order[after + 1:first]
            self.ahead[after + 1:last] = ahead + [0] + self.ahead[after + 1:first - 1]
            self.back[after + 1:last] = back + [0] + self.back[after + 1:first - 1]
            self.relink((after, after + last - first + 1, last), after, last)
        else:
            order[first:after + 1] = order[last + 1:after + 1] + piece
            self.ahead[first - 1:after] = [0] + self.ahead[last + 1:after] + [0] + ahead
            self.back[first - 1:after] = [0] + self.back[last + 1:after] + [0] + back
            self.relink((first - 1, after - last + first - 1, after), first, after)


# 2-OPT
# A new stitch between a flop and one of its candidates, with the stretch
# between them reversed, either way round. Returns the flops whose stitches
# changed.
def two_opt(tour, n):
    cost, order, ahead, ahead_sum, back_sum = tour.cost, tour.order, tour.ahead, tour.ahead_sum, tour.back_sum
    i = tour.place[n]
    best, move = 0, None
    for c in near[n]:
        low, high = sorted((i, tour.place[c]))
        if high - low < 2:
            continue
        if high <= len(order) - 2:
            gain = (cost(order[low], order[high]) + cost(order[low + 1], order[high + 1]) - ahead[low] - ahead[high]
                    + back_sum[high] - back_sum[low + 1] - ahead_sum[high] + ahead_sum[low + 1])
            if gain < best:
                best, move = gain, (low + 1, high)
        if low >= 1:
            gain = (cost(order[low - 1], order[high - 1]) + cost(order[low], order[high]) - ahead[low - 1]
                    - ahead[high - 1] + back_sum[high - 1] - back_sum[low] - ahead_sum[high - 1] + ahead_sum[low])
            if gain < best:
                best, move = gain, (low, high - 1)
    if move is None:
        return []
    first, last = move
    touched = [order[first - 1], order[first], order[last], order[last + 1]]
    tour.reverse(first, last)
    return touched


# OR-OPT
# Up to five flops, starting at the given one, moved behind a candidate
# predecessor or ahead of a candidate successor, either way round.
def or_opt(tour, n, longest=5):
    cost, order, ahead, ahead_sum, back_sum, place = (tour.cost, tour.order, tour.ahead, tour.ahead_sum,
                                                      tour.back_sum, tour.place)
    i = place[n]
    best, move = 0, None
    for size in range(1, longest + 1):
        last = i + size - 1
        if i < 1 or last > len(order) - 2:
            break
        head, tail = order[i], order[last]
        removed = ahead[i - 1] + ahead[last] - cost(order[i - 1], order[last + 1])
        turned = back_sum[last] - back_sum[i] - ahead_sum[last] + ahead_sum[i]
        spots = ([(place[c], False) for c in predecessors[head]] + [(place[c] - 1, False) for c in successors[tail]]
                 + [(place[c], True) for c in predecessors[tail]] + [(place[c] - 1, True) for c in successors[head]])
        for after, turn in spots:
            if after < 0 or after > len(order) - 2 or i - 1 <= after <= last:
                continue
            if turn:
                gain = cost(order[after], tail) + cost(head, order[after + 1]) - ahead[after] - removed + turned
            else:
                gain = cost(order[after], head) + cost(tail, order[after + 1]) - ahead[after] - removed
            if gain < best:
                best, move = gain, (i, last, after, turn)
    if move is None:
        return []
    first, last, after, _ = move
    touched = [order[first - 1], order[first], order[last], order[last + 1], order[after], order[after + 1]]
    tour.move(*move)
    return touched


# LOCAL SEARCH
# Every flop given is tried, and again whenever one of its stitches changes.
def improve(tour, flops):
    waiting = deque(flops)
    queued = set(waiting)
    while waiting:
        n = waiting.popleft()
        queued.discard(n)
        for touched in two_opt(tour, n) + or_opt(tour, n):
            if touched not in queued:
                waiting.append(touched)
                queued.add(touched)


# KICKS
# Three neighbouring stretches of a short window change places, the flops at
# the new joints are searched again, and the result is kept if the chain got
# shorter. The draws are seeded by the chain number, so that a run repeats
# exactly.
def kick(tour, chain, kicks, window=48):
    draw = random.Random(chain)
    for _ in range(kicks):
        if len(tour.order) < window + 4:
            return
        saved = list(tour.order), list(tour.ahead), list(tour.back), tour.length()
        start = draw.randrange(0, len(tour.order) - window - 2)
        first, second, third = sorted(draw.sample(range(start + 2, start + window), 3))
        moved = third - second
        tour.move(second, third - 1, start, False)
        tour.move(moved + first, moved + second - 1, start + moved, False)
        joints = (start, start + moved, start + moved + second - first, third - 1)
        improve(tour, [tour.order[i + step] for i in joints for step in (0, 1)])
        if tour.length() >= saved[3]:
            tour.order[:], tour.ahead[:], tour.back[:] = saved[0], saved[1], saved[2]
            tour.place = {n: i for i, n in enumerate(tour.order)}
            tour.sum()


# CHAIN
def solve(job):
    global predecessors, successors, near
    chain, nodes, kicks = job
    start, end = cost.flops + 2 * chain, cost.flops + 2 * chain + 1
    predecessors, successors, near = neighbours(cost, nodes + [start, end])
    tour = Tour(cost, starting_tour(cost, start, end, nodes))
    started = wire(tour.order)
    improve(tour, tour.order)
    kick(tour, chain, kicks)
    return chain, tour.order[1:-1], started, wire(tour.order)


# CHAIN CONTENTS
# Lengths differ by at most one flop. The domains other than the largest fill
# the first chains, the larger first and each from west to east, and the
# chain that one of them leaves part full takes the flops of the largest
# domain nearest to its end. The rest of the largest domain is cut into
# horizontal bands from the top of the die down.
def contents(cost, chains):
    sizes = [cost.flops // chains + (chain < cost.flops % chains) for chain in range(chains)]
    members = {}
    for n in range(cost.flops):
        members.setdefault(cost.domain[n], []).append(n)
    domains = sorted(members, key=lambda domain: (-len(members[domain]), domain))
    core = domains[0]
    parts = []
    for domain in domains[1:]:
        for n in sorted(members[domain], key=lambda n: (cost.centre(n)[0], n)):
            if not parts or len(parts[-1]) == sizes[len(parts) - 1]:
                parts.append([])
            parts[-1].append(n)
    rest = members[core]
    if parts and len(parts[-1]) < sizes[len(parts) - 1]:
        tail = [n for n in parts[-1] if cost.domain[n] == cost.domain[parts[-1][-1]]]
        x = sum(cost.centre(n)[0] for n in tail) // len(tail)
        y = sum(cost.centre(n)[1] for n in tail) // len(tail)
        rest = sorted(rest, key=lambda n: (abs(cost.centre(n)[0] - x) + abs(cost.centre(n)[1] - y), n))
        room = sizes[len(parts) - 1] - len(parts[-1])
        parts[-1] += rest[:room]
        rest = rest[room:]
    rest = sorted(rest, key=lambda n: (-cost.centre(n)[1], n))
    for size in sizes[len(parts):]:
        parts.append(rest[:size])
        rest = rest[size:]
    return parts


def changes(order):
    return sum(1 for a, b in zip(order, order[1:]) if cost.domain[a] and cost.domain[b] and cost.domain[a] != cost.domain[b])


def wire(order):
    return sum(cost(a, b) for a, b in zip(order, order[1:])) - changes(order) * LOCKUP


if __name__ == "__main__":
    flop_file, order_file = sys.argv[1], sys.argv[2]
    chains, kicks, processes = (int(word) for word in sys.argv[3:6])
    cost = Costs(flop_file)
    parts = contents(cost, chains)

    # The scan pins keep the domain of the chain's first and last flops, which
    # the constraints give their clocks, so the tour may not turn a chain
    # round.
    for chain, part in enumerate(parts):
        cost.domain[cost.flops + 2 * chain] = cost.domain[part[0]]
        cost.domain[cost.flops + 2 * chain + 1] = cost.domain[part[-1]]
    with Pool(processes) as pool:
        results = sorted(pool.map(solve, [(chain, part, kicks) for chain, part in enumerate(parts)]))

    # The wire here runs from each scan input to the nearest pin of the net it
    # joins, as in the stitch cost.
    total_started = total_ordered = 0
    with open(order_file, "w") as out:
        for chain, order, started, ordered in results:
            print(f"chain {chain}: {len(order)} flops, {changes(order)} domain changes, "
                  f"{started / 1000:.0f} um of stitching from the starting tour, {ordered / 1000:.0f} um ordered")
            total_started += started
            total_ordered += ordered
            out.write(f"chain {chain} " + " ".join(str(n) for n in order) + "\n")
    print(f"scan order: {total_started / 1000:.0f} um of stitching from the starting tours, "
          f"{total_ordered / 1000:.0f} um ordered")
