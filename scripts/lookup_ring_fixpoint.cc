#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <string>
#include <vector>

namespace {

// RING PARAMETERS
// Positions 0 to positions - 2 are banks, the last one is the gap.
int positions = 9;
int hold = 18;
int spacing = 3;
int places = 3;
int budget = 8;
bool progress = false;

int classes() { return positions - 1; }
int wait_limit() { return positions - 1; }

constexpr int MOST_POSITIONS = 9;
constexpr int BUSY_BITS = 5;

// STATE
// busy_for of every ring position and the cycles since the last arrival,
// saturating at the spacing. A waiting lookup with r cycles left is the slot
// holding hold + r, so the waiting places need no state of their own.
struct Ring {
  int busy[MOST_POSITIONS] = {};
  int since = 0;
};

Ring reset_ring()
{
  Ring ring;
  ring.since = spacing;
  return ring;
}

int modulo(int value) { return ((value % positions) + positions) % positions; }

// Smallest wait d whose slot is free when it reaches bank cls, or -1.
int first_fit(const Ring& ring, int cls)
{
  for (int d = 0; d <= wait_limit(); d++) {
    if (ring.busy[modulo(cls - 1 - d)] <= d + 1) {
      return d;
    }
  }
  return -1;
}

int waiting(const Ring& ring)
{
  int count = 0;
  for (int p = 0; p < positions; p++) {
    count += ring.busy[p] > hold ? 1 : 0;
  }
  return count;
}

struct Step {
  Ring next;
  int wait = -1;                 // booked wait of the arrival, -1 without one
  bool unfit = false;            // no slot within the wait limit
  bool crowded = false;          // no free waiting place
};

// One cycle with an arrival of class cls, or none when cls < 0.
Step step(const Ring& ring, int cls)
{
  Step result;
  int booked = -1;
  if (cls >= 0) {
    result.crowded = waiting(ring) >= places;
    result.wait = first_fit(ring, cls);
    result.unfit = result.wait < 0;
    if (result.wait >= 0) {
      booked = modulo(cls - 1 - result.wait);
    }
  }
  for (int p = 0; p < positions; p++) {
    int value = p == booked ? hold + result.wait : std::max(ring.busy[p] - 1, 0);
    result.next.busy[modulo(p + 1)] = value;
  }
  result.next.since = cls >= 0 ? 1 : std::min(ring.since + 1, spacing);
  return result;
}

// STATE TABLE
// Only states in which an arrival may come are kept, since the cycles between
// them have no choice. Each table word holds the
// ring, the choice that first reached it and its cycle, so the table alone
// gives a witness back to reset.
constexpr int RING_BITS = MOST_POSITIONS * BUSY_BITS;
constexpr int CHOICE_BITS = 4;
constexpr uint64_t RING_MASK = (uint64_t(1) << RING_BITS) - 1;
constexpr uint64_t VACANT = ~uint64_t(0);
constexpr int MOST_CYCLES = (1 << (64 - RING_BITS - CHOICE_BITS)) - 2;

// A count v at position p is tested against waits d in k cycles only where
// d + k + 1 < v, so when the last such test, d + k = v - 2, falls on the gap
// it never happens and v - 1 acts the same. Waiting lookups keep their counts,
// as the waiting places are read from them.
int effective(int p, int v)
{
  while (v >= 2 && v <= hold && modulo(p + v - 1) == positions - 1) {
    v--;
  }
  return v == 1 ? 0 : v;
}

uint64_t ring_key(const Ring& ring)
{
  uint64_t key = 0;
  for (int p = positions - 1; p >= 0; p--) {
    key = (key << BUSY_BITS) | static_cast<uint64_t>(effective(p, ring.busy[p]));
  }
  return key;
}

Ring ring_of(uint64_t word)
{
  Ring ring;
  ring.since = spacing;
  for (int p = 0; p < positions; p++) {
    ring.busy[p] = static_cast<int>((word >> (p * BUSY_BITS)) & ((1u << BUSY_BITS) - 1));
  }
  return ring;
}

int choice_of(uint64_t word) { return static_cast<int>((word >> RING_BITS) & 15) - 1; }
int cycle_of(uint64_t word) { return static_cast<int>(word >> (RING_BITS + CHOICE_BITS)); }

uint64_t word_of(uint64_t key, int choice, int cycle)
{
  return key | (static_cast<uint64_t>(choice + 1) << RING_BITS) |
         (static_cast<uint64_t>(cycle) << (RING_BITS + CHOICE_BITS));
}

uint64_t mix(uint64_t x)
{
  x ^= x >> 33;
  x *= 0xff51afd7ed558ccdULL;
  x ^= x >> 33;
  x *= 0xc4ceb9fe1a85ec53ULL;
  x ^= x >> 33;
  return x;
}

struct Table {
  std::vector<uint64_t> words;
  uint64_t mask = 0;
  size_t used = 0;

  uint64_t* slot_of(uint64_t key)
  {
    uint64_t slot = mix(key) & mask;
    while (words[slot] != VACANT && (words[slot] & RING_MASK) != key) {
      slot = (slot + 1) & mask;
    }
    return &words[slot];
  }
};

// The ready state after one choice, with what the arrival found.
struct Move {
  Ring next;
  Step arrival;
  int cycles = 1;
  int most_waiting = 0;
};

Move move(const Ring& ring, int cls)
{
  Move result;
  result.arrival = step(ring, cls);
  result.next = result.arrival.next;
  result.most_waiting = waiting(result.next);
  while (result.next.since < spacing) {
    result.next = step(result.next, -1).next;
    result.cycles++;
  }
  return result;
}

// SEARCH
struct Event {
  uint64_t word = VACANT;        // state at the start of the arrival's cycle
  int cls = -1;
  int figure = -1;
};

struct Search {
  Table table;
  Event worst;
  Event late;
  Event unfit;
  Event crowded;
  int most_waiting = 0;
  int cycles = 0;
  bool closed = false;
  bool stopped = false;
  double seconds = 0;
};

// Arrivals (cycle, class) from reset up to and including the event's own. Each
// state's predecessor is found among the states first reached in the cycle its
// choice came from.
std::vector<std::pair<int, int>> witness(Search& search, const Event& event)
{
  std::vector<std::pair<int, int>> arrivals;
  arrivals.push_back({cycle_of(event.word), event.cls});
  uint64_t word = event.word;
  while (cycle_of(word) > 0) {
    int choice = choice_of(word);
    int length = choice < 0 ? 1 : spacing;
    int cycle = cycle_of(word) - length;
    uint64_t before = VACANT;
    for (uint64_t candidate : search.table.words) {
      if (candidate != VACANT && cycle_of(candidate) == cycle &&
          ring_key(move(ring_of(candidate), choice).next) == (word & RING_MASK)) {
        before = candidate;
        break;
      }
    }
    if (before == VACANT) {
      std::fprintf(stderr, "no predecessor found in cycle %d\n", cycle);
      std::exit(3);
    }
    if (choice >= 0) {
      arrivals.push_back({cycle, choice});
    }
    word = before;
  }
  std::reverse(arrivals.begin(), arrivals.end());
  return arrivals;
}

void write_witness(const std::string& path, const std::vector<std::pair<int, int>>& arrivals)
{
  std::ofstream out(path);
  for (const auto& [cycle, cls] : arrivals) {
    out << cycle << ' ' << cls << '\n';
  }
}

std::string describe(const std::vector<std::pair<int, int>>& arrivals)
{
  std::string text;
  for (const auto& [cycle, cls] : arrivals) {
    text += (text.empty() ? "" : " ") + std::to_string(cycle) + ':' + std::to_string(cls);
  }
  return text;
}

// Breadth first from reset by cycle: an idle cycle leads to the next cycle's
// states, an arrival to those spacing cycles on. The search ends when no
// cycle ahead holds a state, or at the first cycle with a wait above the
// budget, an arrival without a fitting slot or one without a waiting place.
void search_from_reset(Search& search, size_t table_slots, size_t most_frontier, double most_seconds)
{
  auto start = std::chrono::steady_clock::now();
  Table& table = search.table;
  table.words.assign(table_slots, VACANT);
  table.mask = table_slots - 1;
  size_t most_states = table_slots / 4 * 3;

  std::vector<std::vector<uint64_t>> ahead(spacing + 1);
  uint64_t reset = ring_key(reset_ring());
  *table.slot_of(reset) = word_of(reset, -1, 0);
  table.used = 1;
  ahead[0].push_back(reset);
  size_t frontier = 1;

  for (int cycle = 0;; cycle++) {
    std::vector<uint64_t> layer = std::move(ahead[cycle % (spacing + 1)]);
    ahead[cycle % (spacing + 1)].clear();
    frontier -= layer.size();
    for (uint64_t key : layer) {
      uint64_t word = *table.slot_of(key);
      if (cycle_of(word) != cycle) {
        continue;
      }
      Ring ring = ring_of(key);
      for (int cls = -1; cls < classes(); cls++) {
        Move next = move(ring, cls);
        search.most_waiting = std::max(search.most_waiting, next.most_waiting);
        Event here{word, cls, next.arrival.wait};
        if (cls >= 0) {
          if (next.arrival.unfit && search.unfit.cls < 0) {
            search.unfit = here;
          }
          if (next.arrival.crowded && search.crowded.cls < 0) {
            search.crowded = here;
          }
          if (next.arrival.wait > search.worst.figure) {
            search.worst = here;
          }
          if (next.arrival.wait > budget && search.late.cls < 0) {
            search.late = here;
          }
        }
        uint64_t next_key = ring_key(next.next);
        int next_cycle = cycle + next.cycles;
        uint64_t* slot = table.slot_of(next_key);
        if (*slot != VACANT && cycle_of(*slot) <= next_cycle) {
          continue;
        }
        if (*slot == VACANT) {
          table.used++;
        }
        *slot = word_of(next_key, cls, next_cycle);
        ahead[next_cycle % (spacing + 1)].push_back(next_key);
        frontier++;
        if (table.used >= most_states || frontier >= most_frontier || next_cycle > MOST_CYCLES) {
          search.stopped = true;
          search.cycles = cycle;
          search.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
          std::printf("RING FIXPOINT FAIL: out of memory in cycle %d with %zu states and %zu to expand\n", cycle,
                      table.used, frontier);
          return;
        }
      }
    }
    search.cycles = cycle;
    search.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    if (progress && cycle % 10 == 0) {
      std::printf("cycle %d: %zu states, %zu to expand, %.0f s\n", cycle, table.used, frontier, search.seconds);
      std::fflush(stdout);
    }
    if (search.late.cls >= 0 || search.unfit.cls >= 0 || search.crowded.cls >= 0) {
      return;
    }
    if (frontier == 0) {
      search.closed = true;
      return;
    }
    if (search.seconds > most_seconds) {
      search.stopped = true;
      std::printf("RING FIXPOINT FAIL: no fixpoint within %.0f s, stopped at cycle %d with %zu states\n",
                  most_seconds, cycle, table.used);
      return;
    }
  }
}

// BEAM SEARCH
// For rings whose fixpoint does not fit: arrivals every spacing cycles, and in
// each step only the width states with the most booked cycles are kept. It
// finds waits, it bounds none.
struct Beamed {
  uint64_t key;
  uint32_t parent;
  int8_t cls;
  int score;
};

int beam_search(int width, int steps, const std::string& witness_path)
{
  std::vector<std::vector<Beamed>> layers;
  layers.push_back({Beamed{ring_key(reset_ring()), 0, -1, 0}});
  int worst = -1;
  size_t worst_layer = 0;
  uint32_t worst_state = 0;
  int worst_class = -1;
  for (int step_number = 0; step_number < steps && worst <= budget; step_number++) {
    const std::vector<Beamed>& layer = layers.back();
    std::vector<Beamed> next;
    next.reserve(layer.size() * classes());
    for (uint32_t i = 0; i < layer.size(); i++) {
      Ring ring = ring_of(layer[i].key);
      for (int cls = 0; cls < classes(); cls++) {
        Move moved = move(ring, cls);
        if (moved.arrival.wait < 0 || moved.arrival.crowded || moved.arrival.wait > worst) {
          worst = moved.arrival.wait < 0 || moved.arrival.crowded ? budget + 1 : moved.arrival.wait;
          worst_layer = layers.size() - 1;
          worst_state = i;
          worst_class = cls;
        }
        int score = 0;
        for (int p = 0; p < positions; p++) {
          score += moved.next.busy[p];
        }
        next.push_back(Beamed{ring_key(moved.next), i, static_cast<int8_t>(cls), score});
      }
    }
    std::sort(next.begin(), next.end(), [](const Beamed& a, const Beamed& b) { return a.key < b.key; });
    next.erase(std::unique(next.begin(), next.end(), [](const Beamed& a, const Beamed& b) { return a.key == b.key; }),
               next.end());
    if (next.size() > static_cast<size_t>(width)) {
      std::nth_element(next.begin(), next.begin() + width, next.end(), [](const Beamed& a, const Beamed& b) {
        return a.score != b.score ? a.score > b.score : mix(a.key) < mix(b.key);
      });
      next.resize(width);
    }
    layers.push_back(std::move(next));
  }

  std::vector<std::pair<int, int>> arrivals;
  arrivals.push_back({static_cast<int>(worst_layer) * spacing, worst_class});
  uint32_t state = worst_state;
  for (size_t layer = worst_layer; layer > 0; layer--) {
    const Beamed& here = layers[layer][state];
    arrivals.push_back({static_cast<int>(layer - 1) * spacing, here.cls});
    state = here.parent;
  }
  std::reverse(arrivals.begin(), arrivals.end());
  if (!witness_path.empty()) {
    write_witness(witness_path, arrivals);
  }
  std::printf("beam of %d states over %zu arrivals: worst wait from arrival to entry %d cycles, found, not bounded\n",
              width, layers.size() - 1, worst);
  std::printf("%s: the lookup arriving in cycle %d waits %d cycles against a budget of %d; arrivals (cycle:class) %s\n",
              worst > budget ? "RING BEAM FAIL" : "RING BEAM", arrivals.back().first, worst, budget,
              describe(arrivals).c_str());
  return worst > budget ? 1 : 0;
}

// REPLAY
// Runs arrivals through the entry window as the RTL builds it, with its
// waiting places, so it checks the search's shortcut of reading the waiting
// lookups from busy_for. Entry cycles are those in which a bank's enter is high.
struct Place {
  bool valid = false;
  int wait = 0;
  int cls = 0;
  bool due = false;
  int arrived = 0;
};

struct Replay {
  std::map<int, int> entries;    // arrival cycle to entry cycle
  int worst = -1;
  int worst_arrival = -1;
  std::string error;
};

Replay replay(const std::map<int, int>& arrivals)
{
  Replay result;
  std::vector<int> busy(positions, 0);
  std::vector<Place> slots(places);
  int last = arrivals.empty() ? 0 : arrivals.rbegin()->first + wait_limit() + 2;
  int previous = -spacing;
  for (int cycle = 0; cycle <= last; cycle++) {
    std::vector<int> entering(classes(), 0);
    for (Place& place : slots) {
      if (place.due) {
        if (++entering[place.cls] > 1) {
          result.error = "two entries at bank " + std::to_string(place.cls) + " in cycle " + std::to_string(cycle);
          return result;
        }
        result.entries[place.arrived] = cycle;
      }
    }

    auto found = arrivals.find(cycle);
    int cls = found == arrivals.end() ? -1 : found->second;
    int booked = -1;
    int wait = -1;
    if (cls >= 0) {
      if (cycle - previous < spacing) {
        result.error = "arrival in cycle " + std::to_string(cycle) + " closer than " + std::to_string(spacing) +
                       " cycles to the one before";
        return result;
      }
      previous = cycle;
      for (int d = 0; d <= wait_limit() && wait < 0; d++) {
        if (busy[modulo(cls - 1 - d)] <= d + 1) {
          wait = d;
        }
      }
      if (wait < 0) {
        result.error = "no fitting slot for the arrival in cycle " + std::to_string(cycle);
        return result;
      }
      booked = modulo(cls - 1 - wait);
      if (wait > result.worst) {
        result.worst = wait;
        result.worst_arrival = cycle;
      }
    }

    int written = -1;
    for (int i = 0; i < places && cls >= 0 && written < 0; i++) {
      if (!slots[i].valid || slots[i].due) {
        written = i;
      }
    }
    if (cls >= 0 && written < 0) {
      result.error = "no free waiting place for the arrival in cycle " + std::to_string(cycle);
      return result;
    }
    for (int i = 0; i < places; i++) {
      Place& place = slots[i];
      if (i == written) {
        place = Place{true, wait, cls, wait == 0, cycle};
      } else if (place.due) {
        place.valid = false;
        place.due = false;
      } else {
        place.due = place.valid && place.wait == 1;
        place.wait = std::max(place.wait - 1, 0);
      }
    }
    std::vector<int> next(positions, 0);
    for (int p = 0; p < positions; p++) {
      next[modulo(p + 1)] = p == booked ? hold + wait : std::max(busy[p] - 1, 0);
    }
    busy = next;
  }
  if (result.entries.size() != arrivals.size()) {
    result.error = "a lookup never entered";
  }
  return result;
}

bool read_arrivals(const std::string& path, std::map<int, int>& arrivals, std::map<int, int>* expected)
{
  std::ifstream in(path);
  if (!in) {
    std::printf("cannot read %s\n", path.c_str());
    return false;
  }
  std::string line;
  while (std::getline(in, line)) {
    int numbers[4];
    int count = std::sscanf(line.c_str(), "%d %d %d %d", &numbers[0], &numbers[1], &numbers[2], &numbers[3]);
    if (count < 2 || numbers[1] < 0 || numbers[1] >= classes()) {
      continue;
    }
    arrivals[numbers[0]] = numbers[1];
    if (expected != nullptr && count >= 3) {
      (*expected)[numbers[0]] = numbers[2];
    }
  }
  return true;
}

// A case must give every lookup's entry cycle as the new rule makes it.
bool check_case(const std::string& path)
{
  std::map<int, int> arrivals;
  std::map<int, int> expected;
  if (!read_arrivals(path, arrivals, &expected)) {
    return false;
  }
  Replay run = replay(arrivals);
  if (!run.error.empty()) {
    std::printf("case %s: %s\n", path.c_str(), run.error.c_str());
    return false;
  }
  int wrong = 0;
  for (const auto& [cycle, entry] : expected) {
    wrong += run.entries[cycle] != entry ? 1 : 0;
  }
  std::printf("case %s: %zu lookups, %d enter in another cycle than the case gives\n", path.c_str(),
              expected.size(), wrong);
  return wrong == 0;
}

int option(int argc, char** argv, int& i)
{
  if (i + 1 >= argc) {
    std::fprintf(stderr, "%s needs a value\n", argv[i]);
    std::exit(2);
  }
  return std::atoi(argv[++i]);
}

}  // namespace

int main(int argc, char** argv)
{
  int memory_mb = 6000;
  int most_seconds = 1800;
  bool hold_given = false;
  int beam_width = 0;
  int beam_steps = 200;
  std::string witness_path;
  std::string replay_path;
  std::vector<std::string> cases;
  for (int i = 1; i < argc; i++) {
    std::string name = argv[i];
    if (name == "--positions") {
      positions = option(argc, argv, i);
    } else if (name == "--hold") {
      hold = option(argc, argv, i);
      hold_given = true;
    } else if (name == "--spacing") {
      spacing = option(argc, argv, i);
    } else if (name == "--places") {
      places = option(argc, argv, i);
    } else if (name == "--budget") {
      budget = option(argc, argv, i);
    } else if (name == "--memory-mb") {
      memory_mb = option(argc, argv, i);
    } else if (name == "--seconds") {
      most_seconds = option(argc, argv, i);
    } else if (name == "--beam") {
      beam_width = option(argc, argv, i);
    } else if (name == "--steps") {
      beam_steps = option(argc, argv, i);
    } else if (name == "--progress") {
      progress = true;
    } else if (name == "--witness" && i + 1 < argc) {
      witness_path = argv[++i];
    } else if (name == "--replay" && i + 1 < argc) {
      replay_path = argv[++i];
    } else if (name == "--case" && i + 1 < argc) {
      cases.push_back(argv[++i]);
    } else {
      std::fprintf(stderr, "usage: %s [--positions N] [--hold N] [--spacing N] [--places N] [--budget N] "
                   "[--memory-mb N] [--seconds N] [--progress] [--beam WIDTH] [--steps N] [--witness FILE] [--replay FILE] [--case FILE]...\n", argv[0]);
      return 2;
    }
  }
  if (!hold_given) {
    hold = 2 * positions;
  }
  if (positions < 3 || positions > MOST_POSITIONS || hold < 2 || hold + wait_limit() >= (1 << BUSY_BITS)
      || spacing < 1 || spacing > 7 || places < 1 || budget < 0) {
    std::fprintf(stderr, "positions 3 to %d, hold plus %d below %d, spacing 1 to %d, places and budget positive only\n",
                 MOST_POSITIONS, wait_limit(), 1 << BUSY_BITS, 7);
    return 2;
  }

  if (!cases.empty()) {
    size_t passed = 0;
    for (const std::string& path : cases) {
      passed += check_case(path) ? 1 : 0;
    }
    bool all = passed == cases.size();
    std::printf("RING FIXPOINT CASES %s: %zu of %zu cases match\n", all ? "PASS" : "FAIL", passed, cases.size());
    return all ? 0 : 1;
  }

  if (beam_width > 0) {
    return beam_search(beam_width, beam_steps, witness_path);
  }

  if (!replay_path.empty()) {
    std::map<int, int> arrivals;
    if (!read_arrivals(replay_path, arrivals, nullptr)) {
      return 1;
    }
    Replay run = replay(arrivals);
    if (!run.error.empty()) {
      std::printf("RING REPLAY FAIL: %s\n", run.error.c_str());
      return 1;
    }
    std::printf("replay of %zu arrivals: the lookup arriving in cycle %d has the worst wait %d cycles\n",
                arrivals.size(), run.worst_arrival, run.worst);
    if (run.worst > budget) {
      std::printf("RING REPLAY FAIL: a wait of %d cycles against a budget of %d\n", run.worst, budget);
      return 1;
    }
    return 0;
  }

  // FIXPOINT FROM RESET
  // Three quarters of the memory go to the table, the rest to the states
  // still to be expanded.
  size_t memory = size_t(memory_mb) << 20;
  size_t table_slots = size_t(1) << 20;
  while (table_slots * 2 * sizeof(uint64_t) <= memory / 4 * 3) {
    table_slots *= 2;
  }
  size_t most_frontier = (memory - table_slots * sizeof(uint64_t)) / (2 * sizeof(uint64_t));
  Search search;
  search_from_reset(search, table_slots, most_frontier, most_seconds);
  if (search.stopped) {
    std::printf("searched %d cycles from reset: %zu states, worst wait so far %d cycles, %.1f s\n", search.cycles,
                search.table.used, search.worst.figure, search.seconds);
    return 1;
  }

  std::printf("%s %d cycles from reset: %zu states of ring bookings with an arrival allowed, %.1f s\n",
              search.closed ? "fixpoint after" : "searched", search.cycles, search.table.used, search.seconds);
  std::printf("positions %d, hold %d, spacing %d, waiting places %d, budget %d\n", positions, hold, spacing, places,
              budget);

  bool failed = false;
  auto fail = [&](const Event& event, const std::string& what) {
    auto arrivals = witness(search, event);
    std::printf("RING FIXPOINT FAIL: %s; arrivals (cycle:class) %s\n", what.c_str(), describe(arrivals).c_str());
    if (!failed && !witness_path.empty()) {
      write_witness(witness_path, arrivals);
    }
    failed = true;
  };
  if (search.unfit.cls >= 0) {
    fail(search.unfit, "the lookup arriving in cycle " + std::to_string(cycle_of(search.unfit.word)) +
                       " finds no slot within " + std::to_string(wait_limit()) + " cycles");
  }
  if (search.crowded.cls >= 0) {
    fail(search.crowded, "the lookup arriving in cycle " + std::to_string(cycle_of(search.crowded.word)) +
                         " finds all " + std::to_string(places) + " waiting places taken");
  }
  if (search.late.cls >= 0) {
    fail(search.late, "the lookup arriving in cycle " + std::to_string(cycle_of(search.late.word)) + " waits " +
                      std::to_string(search.late.figure) + " cycles against a budget of " + std::to_string(budget));
  }
  if (failed) {
    return 1;
  }

  auto arrivals = witness(search, search.worst);
  int latency = 1 + hold + search.worst.figure;
  std::printf("worst wait from arrival to entry      %d cycles (lookup arriving in cycle %d)\n", search.worst.figure,
              cycle_of(search.worst.word));
  std::printf("worst lookup_valid to ring exit       %d cycles\n", latency);
  std::printf("lookups waiting at once at most       %d of %d places\n", search.most_waiting, places);
  std::printf("lookups outstanding at most           %d (sequence numbers 16)\n", (latency + spacing - 1) / spacing);
  std::printf("shortest witness of the worst wait    %s\n", describe(arrivals).c_str());
  if (!witness_path.empty()) {
    write_witness(witness_path, arrivals);
  }
  if ((latency + spacing - 1) / spacing > 16) {
    std::printf("RING FIXPOINT FAIL: more lookups outstanding than 16 sequence numbers\n");
    return 1;
  }
  std::printf("RING FIXPOINT PASS: no reachable wait above %d cycles (worst %d), every arrival finds a slot "
              "and a waiting place\n", budget, search.worst.figure);
  return 0;
}
