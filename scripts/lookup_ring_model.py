#!/usr/bin/env python3
import argparse
import random
import sys

POSITIONS = 9
BANKS = 8
HOLD = 18
MIN_SPACING = 3
PENDING = 3              # booked lookups waiting to enter
BASE_LATENCY = 19        # entry bus and two laps
SEQUENCES = 16


# The state is kept in the position frame: busy[p] counts the cycles until the slot
# now at position p may be entered again (position 8 is the gap). An arrival in
# cycle t books, at once and in arrival order, the first slot that passes its start
# bank c in cycle t+1+d and is free from then on; that slot is now at position
# (c - 1 - d) mod 9. waiting holds, for every booked lookup, the cycles until its
# entry, and since the cycles since the last arrival.
def book(busy, cls):
    wait = 0
    while busy[(cls - 1 - wait) % POSITIONS] > wait + 1:
        wait += 1
    return wait


def step(state, arrival):
    """Advance one cycle. Returns (next_state, busy_slots, wait, waiting_now).

    wait is the booked wait of this cycle's arrival (None without one), and
    waiting_now the waiting places the cycle needs, the arrival's own included.
    """
    busy, waiting, since = state
    busy_slots = sum(1 for b in busy if b)
    still = [r - 1 for r in waiting if r > 0]
    wait = None
    next_busy = [0] * POSITIONS
    for p in range(POSITIONS):
        next_busy[(p + 1) % POSITIONS] = max(busy[p] - 1, 0)
    if arrival is not None:
        wait = book(busy, arrival)
        next_busy[(arrival - wait) % POSITIONS] = wait + HOLD
        still.append(wait)
    waiting_now = len(still)
    next_since = 1 if arrival is not None else min(since + 1, MIN_SPACING)
    return ((tuple(next_busy), tuple(sorted(still)), next_since), busy_slots, wait, waiting_now)


def reset_state():
    return ((0,) * POSITIONS, (), MIN_SPACING)


def arrivals(state):
    choices = [None]
    if state[2] >= MIN_SPACING:
        choices += list(range(BANKS))
    return choices


class Worst:
    """Worst figures seen, with the arrival history that produced the wait."""

    def __init__(self):
        self.wait = -1
        self.wait_history = None
        self.slots = 0
        self.waiting = 0

    def merge(self, other):
        if other.wait > self.wait:
            self.wait, self.wait_history = other.wait, other.wait_history
        self.slots = max(self.slots, other.slots)
        self.waiting = max(self.waiting, other.waiting)

    def note(self, slots, wait, waiting, history=None):
        self.slots = max(self.slots, slots)
        self.waiting = max(self.waiting, waiting)
        if wait is not None and wait > self.wait:
            self.wait = wait
            self.wait_history = history


def exhaustive(depth):
    """Every state reachable within depth cycles of reset, breadth first."""
    worst = Worst()
    seen = {reset_state()}
    frontier = [reset_state()]
    for _ in range(depth):
        following = []
        for state in frontier:
            for arrival in arrivals(state):
                nxt, slots, wait, waiting = step(state, arrival)
                worst.note(slots, wait, waiting)
                if nxt not in seen:
                    seen.add(nxt)
                    following.append(nxt)
        frontier = following
    return worst, len(seen)


def beam(width, cycles, objective, rng):
    """Keep the width most loaded states each cycle over every arrival choice.

    The objective "wait" favours the longest booked waits, "load" the most
    cycles of slot bookings ahead.
    """
    worst = Worst()
    nodes = {reset_state(): ()}
    for cycle in range(cycles):
        scored = {}
        for state, history in nodes.items():
            for arrival in arrivals(state):
                nxt, slots, wait, waiting = step(state, arrival)
                new_history = history if arrival is None else history + ((cycle, arrival),)
                worst.note(slots, wait, waiting, new_history)
                load = sum(nxt[0])
                if objective == "wait":
                    score = (3 * max(nxt[1], default=0) + 2 * len(nxt[1]) + load / 18, rng.random())
                else:
                    score = (load + 3 * len(nxt[1]), rng.random())
                if nxt not in scored or scored[nxt][0] < score:
                    scored[nxt] = (score, new_history)
        best = sorted(scored.items(), key=lambda item: item[1][0], reverse=True)[:width]
        nodes = {state: history for state, (_score, history) in best}
    return worst


def random_runs(count, cycles, rng):
    worst = Worst()
    for _ in range(count):
        state = reset_state()
        spacing = rng.choice([3, 3, 3, 4, 5])
        next_arrival = 0
        for cycle in range(cycles):
            arrival = None
            if cycle >= next_arrival:
                arrival = rng.randrange(BANKS)
                next_arrival = cycle + (MIN_SPACING if rng.random() < 0.8 else rng.randint(MIN_SPACING, 3 * spacing))
            state, slots, wait, waiting = step(state, arrival)
            worst.note(slots, wait, waiting)
    return worst


def schedule(history):
    """Entry and result cycles of every lookup of an arrival history, in arrival order.

    A lookup arriving in cycle t with wait d enters at its start bank in cycle
    t+1+d and leaves the ring HOLD cycles later. Results are released in
    arrival order, one a cycle.
    """
    by_cycle = dict(history)
    if len(by_cycle) != len(history):
        raise ValueError("two arrivals in one cycle")
    state = reset_state()
    entries = {}
    for cycle in range(history[-1][0] + 1):
        arrival = by_cycle.get(cycle)
        state, _slots, wait, _waiting = step(state, arrival)
        if wait is not None:
            entries[cycle] = cycle + 1 + wait
    rows = []
    released = None
    for arrived, cls in history:
        exit_cycle = entries[arrived] + HOLD
        released = exit_cycle if released is None else max(exit_cycle, released + 1)
        rows.append((arrived, cls, entries[arrived], released))
    return rows


def read_rows(path):
    with open(path) as source:
        return [line.split() for line in source if line.strip() and not line.startswith("#")]


def case_history(kind, lookups, rng, witness=None):
    if kind == "witness":
        return [(int(row[0]), int(row[1])) for row in read_rows(witness)]
    if kind == "pattern":
        pattern = [0, 3, 6, 0, 4, 7, 2, 6, 1, 5, 0]
        return [(MIN_SPACING * i, pattern[i % len(pattern)]) for i in range(lookups)]
    history = []
    cycle = rng.randrange(4)
    for _ in range(lookups):
        history.append((cycle, rng.randrange(BANKS)))
        if kind == "full" or rng.random() < 0.7:
            cycle += MIN_SPACING
        else:
            cycle += rng.randint(MIN_SPACING, 4 * MIN_SPACING)
    return history


def main():
    global HOLD, MIN_SPACING
    parser = argparse.ArgumentParser(description="Worst waits of the lookup ring's slot booking.")
    parser.add_argument("--depth", type=int, default=14, help="cycles searched exhaustively from reset")
    parser.add_argument("--width", type=int, default=4000, help="states kept by the beam search")
    parser.add_argument("--cycles", type=int, default=200, help="cycles of each beam search")
    parser.add_argument("--random-runs", type=int, default=100)
    parser.add_argument("--random-cycles", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--witness", help="write the worst-wait arrivals (cycle class) to this file")
    parser.add_argument("--budget", type=int, default=8, help="largest wait allowed from arrival to entry")
    parser.add_argument("--hold", type=int, default=HOLD, help="cycles a lookup holds its slot")
    parser.add_argument("--spacing", type=int, default=MIN_SPACING, help="fewest cycles between arrivals")
    parser.add_argument("--case", help="write a testbench case (arrival class entry result) to this file and stop")
    parser.add_argument("--case-kind", choices=("random", "full", "pattern", "witness"), default="random")
    parser.add_argument("--case-from", help="arrival history (cycle class) for --case-kind witness")
    parser.add_argument("--lookups", type=int, default=400, help="lookups of a random or pattern case")
    args = parser.parse_args()
    HOLD, MIN_SPACING = args.hold, args.spacing
    rng = random.Random(args.seed)

    if args.case:
        rows = schedule(case_history(args.case_kind, args.lookups, rng, args.case_from))
        words = ["scripts/lookup_ring_model.py", "--case-kind", args.case_kind]
        if args.case_kind != "witness":
            words += ["--lookups", str(args.lookups), "--seed", str(args.seed)]
        if args.hold != 18 or args.spacing != 3:
            words += ["--hold", str(args.hold), "--spacing", str(args.spacing)]
        with open(args.case, "w") as out:
            out.write(f"# written by {' '.join(words)}: arrival class entry result\n")
            for row in rows:
                out.write(" ".join(str(value) for value in row) + "\n")
        waits = [entry - 1 - arrived for arrived, _cls, entry, _result in rows]
        print(f"{args.case}: {len(rows)} lookups, worst wait {max(waits)} cycles")
        return 0

    total = Worst()
    exact, states = exhaustive(args.depth)
    print(f"exhaustive to {args.depth} cycles from reset: {states} states, "
          f"wait {exact.wait}, slots {exact.slots}, waiting {exact.waiting}")
    total.merge(exact)

    for objective in ("wait", "load"):
        found = beam(args.width, args.cycles, objective, rng)
        print(f"beam search for {objective}, width {args.width}, {args.cycles} cycles: "
              f"wait {found.wait}, slots {found.slots}, waiting {found.waiting}")
        total.merge(found)

    found = random_runs(args.random_runs, args.random_cycles, rng)
    print(f"random search, {args.random_runs} runs of {args.random_cycles} cycles: "
          f"wait {found.wait}, slots {found.slots}, waiting {found.waiting}")
    total.merge(found)

    latency = BASE_LATENCY + total.wait
    outstanding = -(-latency // MIN_SPACING)
    print()
    print(f"worst wait from arrival to entry      {total.wait} cycles")
    print(f"worst lookup_valid to result_valid    {latency} cycles")
    print(f"worst slots busy                      {total.slots} of {POSITIONS}")
    print(f"worst lookups waiting                 {total.waiting} of {PENDING}")
    print(f"lookups outstanding at most           {outstanding} (sequence numbers {SEQUENCES})")
    if args.witness and total.wait_history:
        with open(args.witness, "w") as out:
            out.write(f"# written by scripts/lookup_ring_model.py, wait of {total.wait} cycles: arrival class\n")
            for cycle, cls in total.wait_history:
                out.write(f"{cycle} {cls}\n")
    print()
    failed = False
    if total.waiting > PENDING or outstanding > SEQUENCES:
        print(f"RING BOUND FAIL: {total.waiting} lookups waiting of {PENDING}, "
              f"{outstanding} lookups outstanding of {SEQUENCES}")
        failed = True
    if total.wait > args.budget:
        print(f"RING BOUND FAIL: wait of {total.wait} cycles found against a budget of {args.budget}")
        failed = True
    if failed:
        return 1
    # The searches find waits, they do not bound them; the bound is the written proof.
    print(f"RING BOUND PASS: no wait above {args.budget} cycles found (worst {total.wait}); "
          f"exhaustive only to {args.depth} cycles from reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
