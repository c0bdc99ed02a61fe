// Beam search of the lookup ring's cycle model for congestion.
//
// The model is that of scripts/lookup_ring_model.py and of the fixpoint
// search: the classes chosen in each of the last 17 cycles, where a lookup of
// class c is blocked when the one chosen j cycles ago has class c - j (mod 9);
// a window of 8 lookups in arrival order, from which the oldest one not blocked
// is chosen, the arrival of the cycle last; arrivals at least 3 cycles apart.
//
// Each cycle every state of the beam takes every arrival (none, or any class),
// and the WIDTH states with the most congestion are kept: the sum of the
// waiting lookups' ages, the slots taken and three times the lookups waiting,
// with a seeded random fraction to break ties. The model's own beam search
// (lookup_ring_model.py) keeps the states with the oldest lookup instead, and
// did not find what this one finds over more cycles.
//
// The search stops with a failure at the first wait above the budget, or an
// arrival that finds the window full, and writes the arrivals (cycle class)
// that lead to it from reset. It passes when it finds neither within CYCLES.
//
//   lookup_ring_beam WIDTH CYCLES SEED BUDGET WITNESS
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <unordered_map>
#include <utility>
#include <vector>

namespace {

constexpr int TAIL = 17;
constexpr int WINDOW = 8;
constexpr int SPACING = 3;
constexpr int NONE = 8;

struct State {
  int8_t tail[TAIL + 1];         // class chosen j cycles ago, or NONE
  int8_t classes[WINDOW + 2];    // waiting lookups in arrival order
  int8_t ages[WINDOW + 2];
  int8_t waiting;
  int8_t since;                  // cycles since the last arrival, at most SPACING
};

bool blocked(const State& state, int cls)
{
  for (int j = 1; j <= TAIL; j++) {
    if (state.tail[j] != NONE && (state.tail[j] + j) % 9 == cls) {
      return true;
    }
  }
  return false;
}

// One cycle with an arrival of class arrival (-1 for none). Returns the wait
// of the lookup chosen, or -1.
int step(const State& state, int arrival, State& next, bool& full)
{
  int classes[WINDOW + 2];
  int ages[WINDOW + 2];
  int count = state.waiting;
  for (int i = 0; i < count; i++) {
    classes[i] = state.classes[i];
    ages[i] = state.ages[i];
  }
  if (arrival >= 0) {
    classes[count] = arrival;
    ages[count] = 0;
    count++;
  }
  int chosen = -1;
  for (int i = 0; i < count && chosen < 0; i++) {
    if (!blocked(state, classes[i])) {
      chosen = i;
    }
  }
  next = state;
  next.tail[1] = chosen >= 0 ? classes[chosen] : NONE;
  for (int j = 2; j <= TAIL; j++) {
    next.tail[j] = state.tail[j - 1];
  }
  int kept = 0;
  for (int i = 0; i < count; i++) {
    if (i != chosen) {
      next.classes[kept] = classes[i];
      next.ages[kept] = ages[i] + 1;
      kept++;
    }
  }
  next.waiting = kept;
  full = kept > WINDOW;
  next.since = arrival >= 0 ? 1 : std::min(state.since + 1, SPACING);
  return chosen >= 0 ? ages[chosen] : -1;
}

uint64_t key(const State& state)
{
  uint64_t hash = 1469598103934665603ULL;
  auto mix = [&](uint64_t value) {
    hash ^= value;
    hash *= 1099511628211ULL;
  };
  for (int j = 1; j <= TAIL; j++) {
    mix(state.tail[j]);
  }
  mix(state.waiting);
  for (int i = 0; i < state.waiting; i++) {
    mix(state.classes[i]);
    mix(state.ages[i]);
  }
  mix(state.since);
  return hash;
}

double congestion(const State& state)
{
  int taken = 0;
  for (int j = 1; j <= TAIL; j++) {
    taken += state.tail[j] != NONE;
  }
  int ages = 0;
  for (int i = 0; i < state.waiting; i++) {
    ages += state.ages[i];
  }
  return ages + taken + 3 * state.waiting;
}

struct Kept {
  double score;
  State state;
  int parent;                    // index in the beam of the cycle before
  int arrival;
};

}  // namespace

int main(int argc, char** argv)
{
  if (argc != 6) {
    std::fprintf(stderr, "usage: %s WIDTH CYCLES SEED BUDGET WITNESS\n", argv[0]);
    return 2;
  }
  int width = std::atoi(argv[1]);
  int cycles = std::atoi(argv[2]);
  std::mt19937_64 random(std::strtoull(argv[3], nullptr, 10));
  int budget = std::atoi(argv[4]);
  const char* witness = argv[5];

  State reset{};
  std::fill(std::begin(reset.tail), std::end(reset.tail), NONE);
  reset.since = SPACING;
  std::vector<State> beam = {reset};
  // trail[c][i]: the parent and arrival of state i of the beam at the start of cycle c
  std::vector<std::vector<std::pair<int, int>>> trail = {{{-1, -1}}};
  int worst = -1;
  for (int cycle = 0; cycle < cycles; cycle++) {
    std::unordered_map<uint64_t, Kept> next;
    next.reserve(beam.size() * 10);
    for (int index = 0; index < static_cast<int>(beam.size()); index++) {
      const State& state = beam[index];
      for (int arrival = -1; arrival < 8; arrival++) {
        if (arrival >= 0 && state.since < SPACING) {
          continue;
        }
        State following;
        bool full = false;
        int wait = step(state, arrival, following, full);
        if (wait > worst) {
          worst = wait;
          std::printf("cycle %d: wait %d\n", cycle, wait);
        }
        if (wait > budget || full) {
          std::vector<std::pair<int, int>> arrivals;
          if (arrival >= 0) {
            arrivals.push_back({cycle, arrival});
          }
          int at = index;
          for (int c = cycle; c > 0; c--) {
            auto [parent, before] = trail[c][at];
            if (before >= 0) {
              arrivals.push_back({c - 1, before});
            }
            at = parent;
          }
          std::reverse(arrivals.begin(), arrivals.end());
          FILE* out = std::fopen(witness, "w");
          if (out == nullptr) {
            std::fprintf(stderr, "cannot write %s\n", witness);
            return 2;
          }
          for (auto [at_cycle, cls] : arrivals) {
            std::fprintf(out, "%d %d\n", at_cycle, cls);
          }
          std::fclose(out);
          std::printf("RING BEAM FAIL: %s in cycle %d after %zu arrivals from reset (budget %d); arrivals in %s\n",
                      full ? "an arrival finds the window full" : "a lookup waits past the budget", cycle,
                      arrivals.size(), budget, witness);
          return 1;
        }
        double score = congestion(following) + static_cast<double>(random() % 1000) / 1000.0;
        uint64_t id = key(following);
        auto found = next.find(id);
        if (found == next.end() || found->second.score < score) {
          next[id] = Kept{score, following, index, arrival};
        }
      }
    }
    std::vector<Kept> kept;
    kept.reserve(next.size());
    for (auto& [id, entry] : next) {
      kept.push_back(entry);
    }
    if (static_cast<int>(kept.size()) > width) {
      std::nth_element(kept.begin(), kept.begin() + width, kept.end(),
                       [](const Kept& a, const Kept& b) { return a.score > b.score; });
      kept.resize(width);
    }
    beam.clear();
    std::vector<std::pair<int, int>> links;
    for (const Kept& entry : kept) {
      beam.push_back(entry.state);
      links.push_back({entry.parent, entry.arrival});
    }
    trail.push_back(std::move(links));
  }
  std::printf("RING BEAM PASS: worst wait %d within %d cycles, no full window\n", worst, cycles);
  return 0;
}
