#!/usr/bin/env python3
import argparse
import random
import sys

POSITIONS = 9
BANKS = 8
HOLD = 18
MIN_SPACING = 3
WINDOW = 8
BASE_LATENCY = 19        # entry bus and two laps


# The state is kept in the position frame: held[p] counts the cycles, from the
# current one on, that the slot at position p stays taken (position 8 is the
# gap). A lookup chosen in cycle t enters in t+1 and holds its slot for 18
# cycles, and an arrival may be chosen in its own cycle.
def step(state, arrival, in_order=False):
    """Advance one cycle. state = (held, window, since), window = ((class, age), ...).

    Returns the next state and the figures of this cycle:
    (next_state, busy_slots, busy_banks, chosen_wait, window_after).
    A window_after above WINDOW is an arrival that the RTL would lose.
    """
    held, window, since = state
    busy_slots = sum(1 for h in held if h)
    busy_banks = tuple(held[b] > 0 for b in range(BANKS))

    candidates = list(window)
    if arrival is not None:
        candidates.append((arrival, 0))
    chosen = None
    for i, (cls, _age) in enumerate(candidates):
        if held[(cls - 1) % POSITIONS] <= 1:
            chosen = i
            break
        if in_order:
            break
    next_held = [0] * POSITIONS
    for p in range(POSITIONS):
        next_held[(p + 1) % POSITIONS] = max(held[p] - 1, 0)
    chosen_wait = None
    if chosen is not None:
        cls, age = candidates.pop(chosen)
        assert next_held[cls] == 0
        next_held[cls] = HOLD
        chosen_wait = age
    next_window = tuple((cls, age + 1) for cls, age in candidates)
    next_since = 1 if arrival is not None else min(since + 1, MIN_SPACING)
    return ((tuple(next_held), next_window, next_since),
            busy_slots, busy_banks, chosen_wait, len(candidates))


RESET = ((0,) * POSITIONS, (), MIN_SPACING)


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
        self.window = 0
        self.write = 0

    def merge(self, other):
        if other.wait > self.wait:
            self.wait, self.wait_history = other.wait, other.wait_history
        self.slots = max(self.slots, other.slots)
        self.window = max(self.window, other.window)
        self.write = max(self.write, other.write)


def exhaustive(depth):
    """Every state reachable within depth cycles of reset, breadth first."""
    worst = Worst()
    seen = {RESET}
    frontier = [RESET]
    for _ in range(depth):
        following = []
        for state in frontier:
            for arrival in arrivals(state):
                nxt, slots, _banks, wait, win = step(state, arrival)
                worst.slots = max(worst.slots, slots)
                worst.window = max(worst.window, win)
                if wait is not None and wait > worst.wait:
                    worst.wait = wait
                if nxt not in seen:
                    seen.add(nxt)
                    following.append(nxt)
        frontier = following
    return worst, len(seen)


def run_bank_runs(runs, banks):
    return tuple(r + 1 if b else 0 for r, b in zip(runs, banks))


def beam(width, cycles, objective, rng):
    """Keep the width most stressed states each cycle over every arrival choice.

    Both objectives also reward taken slots and waiting lookups, which keeps
    states in the beam that lead to long waits a few cycles later.
    """
    worst = Worst()
    nodes = {RESET: ((0,) * BANKS, ())}
    for cycle in range(cycles):
        scored = {}
        for state, (runs, history) in nodes.items():
            for arrival in arrivals(state):
                nxt, slots, banks, wait, win = step(state, arrival)
                new_runs = run_bank_runs(runs, banks)
                new_history = history if arrival is None else history + ((cycle, arrival),)
                worst.slots = max(worst.slots, slots)
                worst.window = max(worst.window, win)
                worst.write = max(worst.write, max(new_runs))
                if wait is not None and wait > worst.wait:
                    worst.wait = wait
                    worst.wait_history = new_history
                taken = sum(1 for h in nxt[0] if h)
                if objective == "wait":
                    oldest = max((age for _c, age in nxt[1]), default=0)
                    score = (3 * oldest + taken + 2 * len(nxt[1]), rng.random())
                else:
                    score = (3 * max(new_runs) + taken + 2 * len(nxt[1]), rng.random())
                key = nxt if objective == "wait" else (nxt, new_runs)
                if key not in scored or scored[key][0] < score:
                    scored[key] = (score, nxt, new_runs, new_history)
        best = sorted(scored.values(), key=lambda item: item[0], reverse=True)[:width]
        nodes = {}
        for _score, nxt, runs, history in best:
            if nxt not in nodes:
                nodes[nxt] = (runs, history)
    return worst


def random_runs(count, cycles, rng):
    worst = Worst()
    for _ in range(count):
        state = RESET
        runs = (0,) * BANKS
        spacing = rng.choice([3, 3, 3, 4, 5])
        next_arrival = 0
        for cycle in range(cycles):
            arrival = None
            if cycle >= next_arrival:
                arrival = rng.randrange(BANKS)
                next_arrival = cycle + (MIN_SPACING if rng.random() < 0.8 else rng.randint(MIN_SPACING, 3 * spacing))
            state, slots, banks, wait, win = step(state, arrival)
            runs = run_bank_runs(runs, banks)
            worst.slots = max(worst.slots, slots)
            worst.window = max(worst.window, win)
            worst.write = max(worst.write, max(runs))
            if wait is not None:
                worst.wait = max(worst.wait, wait)
    return worst


def replay(history, cycles, in_order=False):
    """Waits of the lookups of one arrival history, in arrival order."""
    by_cycle = dict(history)
    state = RESET
    waits = []
    for cycle in range(cycles):
        state, _slots, _banks, wait, _win = step(state, by_cycle.get(cycle), in_order)
        if wait is not None:
            waits.append(wait)
    return waits, state


def schedule(history, in_order=False):
    """Entry and result cycles of every lookup of an arrival history, in arrival order.

    A lookup chosen in cycle t enters in t+1 and leaves the ring HOLD cycles
    later. Results are released in arrival order, one a cycle.
    """
    by_cycle = dict(history)
    pending = []
    entries = {}
    state = RESET
    cycle = 0
    while len(entries) < len(history):
        arrival = by_cycle.get(cycle)
        if arrival is not None:
            pending.append(cycle)
        state, _slots, _banks, wait, win = step(state, arrival, in_order)
        if win > WINDOW:
            raise ValueError(f"window overflow at cycle {cycle}")
        if wait is not None:
            arrived = cycle - wait
            pending.remove(arrived)
            entries[arrived] = cycle + 1
        cycle += 1
        if cycle > history[-1][0] + 64 * (len(history) + 1):
            raise ValueError("lookups never enter")
    rows = []
    released = None
    for arrived, cls in history:
        exit_cycle = entries[arrived] + HOLD
        released = exit_cycle if released is None else max(exit_cycle, released + 1)
        rows.append((arrived, cls, entries[arrived], released))
    return rows


def case_history(kind, lookups, rng, witness=None):
    if kind == "witness":
        with open(witness) as source:
            return [tuple(int(word) for word in line.split()[:2]) for line in source if line.strip()]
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


def write_case(path, rows):
    with open(path, "w") as out:
        for row in rows:
            out.write(" ".join(str(value) for value in row) + "\n")


def main():
    global HOLD, WINDOW, MIN_SPACING, RESET
    parser = argparse.ArgumentParser(description="Worst waits of the lookup ring and its window.")
    parser.add_argument("--depth", type=int, default=14, help="cycles searched exhaustively from reset")
    parser.add_argument("--width", type=int, default=4000, help="states kept by the beam search")
    parser.add_argument("--cycles", type=int, default=200, help="cycles of each beam search")
    parser.add_argument("--random-runs", type=int, default=100)
    parser.add_argument("--random-cycles", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--witness", help="write the worst-wait arrivals (cycle class) to this file")
    parser.add_argument("--budget", type=int, default=14, help="largest wait allowed from arrival to entry choice")
    parser.add_argument("--hold", type=int, default=HOLD, help="cycles a lookup holds its slot")
    parser.add_argument("--window", type=int, default=WINDOW, help="entries of the entry window")
    parser.add_argument("--spacing", type=int, default=MIN_SPACING, help="fewest cycles between arrivals")
    parser.add_argument("--case", help="write a testbench case (arrival class entry result) to this file and stop")
    parser.add_argument("--case-kind", choices=("random", "full", "pattern", "witness"), default="random")
    parser.add_argument("--case-from", help="arrival history (cycle class) for --case-kind witness")
    parser.add_argument("--lookups", type=int, default=400, help="lookups of a random or pattern case")
    args = parser.parse_args()
    HOLD, WINDOW, MIN_SPACING = args.hold, args.window, args.spacing
    RESET = ((0,) * POSITIONS, (), MIN_SPACING)
    rng = random.Random(args.seed)

    if args.case:
        rows = schedule(case_history(args.case_kind, args.lookups, rng, args.case_from))
        write_case(args.case, rows)
        waits = [entry - 1 - arrived for arrived, _cls, entry, _result in rows]
        print(f"{args.case}: {len(rows)} lookups, worst wait {max(waits)} cycles")
        return 0

    total = Worst()
    exact, states = exhaustive(args.depth)
    print(f"exhaustive to {args.depth} cycles from reset: {states} states, "
          f"wait {exact.wait}, slots {exact.slots}, window {exact.window}")
    total.merge(exact)

    for objective in ("wait", "write"):
        found = beam(args.width, args.cycles, objective, rng)
        print(f"beam search for {objective}, width {args.width}, {args.cycles} cycles: "
              f"wait {found.wait}, slots {found.slots}, window {found.window}, write {found.write}")
        total.merge(found)

    found = random_runs(args.random_runs, args.random_cycles, rng)
    print(f"random search, {args.random_runs} runs of {args.random_cycles} cycles: "
          f"wait {found.wait}, slots {found.slots}, window {found.window}, write {found.write}")
    total.merge(found)

    # in-order entry on the repeating class pattern, for comparison
    pattern = [0, 3, 6, 0, 4, 7, 2, 6, 1, 5, 0]
    history = tuple((MIN_SPACING * i, pattern[i % len(pattern)]) for i in range(400))
    in_order, _ = replay(history, MIN_SPACING * 400, in_order=True)
    window, _ = replay(history, MIN_SPACING * 400)
    print(f"pattern {pattern} every {MIN_SPACING} cycles: in-order wait "
          f"{in_order[len(in_order) // 4]} after {len(in_order) // 4} lookups, "
          f"{in_order[-1]} after {len(in_order)}; window wait at most {max(window)}")

    latency = BASE_LATENCY + total.wait
    outstanding = -(-latency // MIN_SPACING)
    print()
    print(f"worst wait from arrival to entry      {total.wait} cycles")
    print(f"worst lookup_valid to result_valid    {latency} cycles")
    print(f"worst slots busy                      {total.slots} of {POSITIONS}")
    print(f"worst window occupancy                {total.window} of {WINDOW}")
    print(f"worst wait of a table write           {total.write} cycles")
    print(f"lookups outstanding at most           {outstanding} (sequence numbers 16)")
    if args.witness and total.wait_history:
        with open(args.witness, "w") as out:
            for cycle, cls in total.wait_history:
                out.write(f"{cycle} {cls}\n")
    print()
    failed = False
    if total.window > WINDOW or outstanding > 16:
        print(f"RING BOUND FAIL: window occupancy {total.window} of {WINDOW}, {outstanding} lookups outstanding of 16")
        failed = True
    if total.wait > args.budget:
        print(f"RING BOUND FAIL: wait of {total.wait} cycles found against a budget of {args.budget}")
        failed = True
    if failed:
        return 1
    # The searches find waits, they do not bound them.
    print(f"RING BOUND PASS: no wait above {args.budget} cycles found (worst {total.wait}); "
          f"exhaustive only to {args.depth} cycles from reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
