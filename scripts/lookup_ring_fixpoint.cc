#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

namespace {

constexpr int POSITIONS = 9;
constexpr int CLASSES = 8;
constexpr int NONE = CLASSES;            // no entry in that cycle
constexpr int VALUES = CLASSES + 1;
constexpr int MOST_WINDOW = 12;
constexpr int UNMARKED = 15;
constexpr uint32_t EMPTY = 0;
constexpr uint32_t LEAF = 1;

int hold = 18;
int spacing = 3;
int window = 8;
int budget = 14;
int tail_length = 17;

// HISTORY DIAGRAM
// A slot taken by a lookup of class c chosen j cycles ago sits at position
// c + j - 1 with hold - j + 1 cycles left, so the classes chosen in each of the
// last hold - 1 cycles give every slot's position and hold count. Level j of the
// diagram is the class chosen j cycles ago, or NONE. A slot with one cycle left
// is free for the choice and gone in the next cycle, so it is not kept.
struct Node {
  uint32_t child[VALUES];
};

// The nodes and the unique table are shared by the worker threads of a
// step. A node's number is taken before it is published in the unique table,
// so a child always has a lower number than its parent. Two threads that make
// the same node at once publish one of them, and the other stays unused until
// the next collection.
struct NodeStore {
  std::unique_ptr<Node[]> data;
  std::atomic<size_t> used{0};

  Node& operator[](size_t id) { return data[id]; }
  size_t size() const { return used.load(std::memory_order_relaxed); }
  void reserve(size_t capacity) { data.reset(new Node[capacity]); }
  void resize(size_t size) { used.store(size); }
  void push_back(const Node& node) { data[used++] = node; }
};

NodeStore nodes;
std::atomic<uint32_t>* unique_slots = nullptr;
size_t unique_size = 0;
uint64_t unique_mask = 0;
size_t node_limit = 0;
std::vector<uint64_t> counts;
int threads = 1;

struct CacheEntry {
  uint64_t key;
  uint32_t value;
};

// Each worker thread keeps its own operation cache.
std::vector<std::vector<CacheEntry>> caches;
uint64_t cache_mask = 0;
thread_local int worker = 0;

void clear_caches()
{
  for (auto& cache : caches) {
    std::fill(cache.begin(), cache.end(), CacheEntry{0, 0});
  }
}

enum Operation : uint64_t { UNITE = 1, DIFFER = 2, FREE = 3, TRUNCATE = 4 };

struct OutOfMemory {};

uint64_t mix(uint64_t x)
{
  x ^= x >> 33;
  x *= 0xff51afd7ed558ccdULL;
  x ^= x >> 33;
  x *= 0xc4ceb9fe1a85ec53ULL;
  x ^= x >> 33;
  return x;
}

uint64_t node_hash(const Node& node)
{
  uint64_t hash = 0x9e3779b97f4a7c15ULL;
  for (uint32_t child : node.child) {
    hash = mix(hash ^ child);
  }
  return hash;
}

// The table has twice as many slots as the node limit, so it is never full.
void rebuild_unique()
{
  for (size_t slot = 0; slot < unique_size; slot++) {
    unique_slots[slot].store(0, std::memory_order_relaxed);
  }
  for (uint32_t id = 2; id < nodes.size(); id++) {
    uint64_t slot = node_hash(nodes[id]) & unique_mask;
    while (unique_slots[slot].load(std::memory_order_relaxed)) {
      slot = (slot + 1) & unique_mask;
    }
    unique_slots[slot].store(id, std::memory_order_relaxed);
  }
}

uint32_t make(const Node& node)
{
  bool empty = true;
  for (uint32_t child : node.child) {
    empty = empty && child == EMPTY;
  }
  if (empty) {
    return EMPTY;
  }
  uint64_t slot = node_hash(node) & unique_mask;
  uint32_t fresh = 0;
  while (true) {
    uint32_t id = unique_slots[slot].load(std::memory_order_acquire);
    if (id == 0) {
      if (fresh == 0) {
        size_t taken = nodes.used.fetch_add(1);
        if (taken >= node_limit) {
          throw OutOfMemory();
        }
        fresh = static_cast<uint32_t>(taken);
        nodes[fresh] = node;
      }
      uint32_t expected = 0;
      if (unique_slots[slot].compare_exchange_strong(expected, fresh, std::memory_order_acq_rel)) {
        return fresh;
      }
      id = expected;
    }
    if (std::memcmp(&nodes[id], &node, sizeof node) == 0) {
      return id;
    }
    slot = (slot + 1) & unique_mask;
  }
}

// Runs body(i) for i from 0 to count - 1 on the worker threads. A worker that
// runs out of nodes stops the others, and the caller then runs out as well.
template <typename Body>
void parallel_for(size_t count, Body body)
{
  if (threads <= 1 || count <= 1) {
    for (size_t i = 0; i < count; i++) {
      body(i);
    }
    return;
  }
  std::atomic<size_t> next{0};
  std::atomic<bool> failed{false};
  std::vector<std::thread> pool;
  for (int w = 0; w < threads; w++) {
    pool.emplace_back([&, w] {
      worker = w;
      try {
        for (size_t i = next++; i < count && !failed; i = next++) {
          body(i);
        }
      } catch (const OutOfMemory&) {
        failed = true;
      }
    });
  }
  for (std::thread& thread : pool) {
    thread.join();
  }
  if (failed) {
    throw OutOfMemory();
  }
}

uint64_t cache_key(Operation operation, uint64_t first, uint64_t second)
{
  return (static_cast<uint64_t>(operation) << 60) | (first << 30) | second;
}

bool cached(uint64_t key, uint32_t& value)
{
  const CacheEntry& entry = caches[worker][mix(key) & cache_mask];
  if (entry.key != key) {
    return false;
  }
  value = entry.value;
  return true;
}

uint32_t store(uint64_t key, uint32_t value)
{
  caches[worker][mix(key) & cache_mask] = {key, value};
  return value;
}

using Set = std::map<uint64_t, uint32_t>;

// GARBAGE COLLECTION
// Nodes are made bottom-up, so a child always has a lower number than its
// parent and the live nodes can be packed in place in their old order.
void collect(std::vector<Set*> roots)
{
  std::vector<uint32_t> renumber(nodes.size(), 0);
  std::vector<uint32_t> stack;
  for (Set* set : roots) {
    for (const auto& [key, tail] : *set) {
      stack.push_back(tail);
    }
  }
  while (!stack.empty()) {
    uint32_t node = stack.back();
    stack.pop_back();
    if (node <= LEAF || renumber[node]) {
      continue;
    }
    renumber[node] = 1;
    for (uint32_t child : nodes[node].child) {
      stack.push_back(child);
    }
  }
  renumber[LEAF] = LEAF;
  uint32_t kept = 2;
  for (uint32_t id = 2; id < nodes.size(); id++) {
    if (renumber[id]) {
      Node node = nodes[id];
      for (uint32_t& child : node.child) {
        child = renumber[child];
      }
      nodes[kept] = node;
      renumber[id] = kept++;
    }
  }
  nodes.resize(kept);
  for (Set* set : roots) {
    for (auto& [key, tail] : *set) {
      tail = renumber[tail];
    }
  }
  rebuild_unique();
  clear_caches();
  counts.clear();
}

// SET OPERATIONS
// Both operands of a binary operation lie at the same level.
uint32_t unite(uint32_t first, uint32_t second)
{
  if (first == second || second == EMPTY) {
    return first;
  }
  if (first == EMPTY) {
    return second;
  }
  if (first > second) {
    std::swap(first, second);
  }
  uint64_t key = cache_key(UNITE, first, second);
  uint32_t value;
  if (cached(key, value)) {
    return value;
  }
  const Node left = nodes[first];
  const Node right = nodes[second];
  Node result;
  for (int v = 0; v < VALUES; v++) {
    result.child[v] = unite(left.child[v], right.child[v]);
  }
  return store(key, make(result));
}

uint32_t differ(uint32_t first, uint32_t second)
{
  if (first == EMPTY || first == second) {
    return EMPTY;
  }
  if (second == EMPTY) {
    return first;
  }
  uint64_t key = cache_key(DIFFER, first, second);
  uint32_t value;
  if (cached(key, value)) {
    return value;
  }
  const Node left = nodes[first];
  const Node right = nodes[second];
  Node result;
  for (int v = 0; v < VALUES; v++) {
    result.child[v] = differ(left.child[v], right.child[v]);
  }
  return store(key, make(result));
}

// Class cls is blocked by the lookup chosen j cycles ago exactly when that
// lookup's class was cls - j (mod 9).
uint32_t free_for(uint32_t node, int cls, int level)
{
  if (node == EMPTY || level > tail_length) {
    return node;
  }
  uint64_t key = cache_key(FREE, node, static_cast<uint64_t>(cls * 64 + level));
  uint32_t value;
  if (cached(key, value)) {
    return value;
  }
  Node result = nodes[node];
  int blocking = ((cls - level) % POSITIONS + POSITIONS) % POSITIONS;
  if (blocking < CLASSES) {
    result.child[blocking] = EMPTY;
  }
  for (int v = 0; v < VALUES; v++) {
    result.child[v] = free_for(result.child[v], cls, level + 1);
  }
  return store(key, make(result));
}

uint32_t truncate(uint32_t node, int level)
{
  if (node == EMPTY) {
    return EMPTY;
  }
  if (level == tail_length) {
    return LEAF;
  }
  uint64_t key = cache_key(TRUNCATE, node, 0);
  uint32_t value;
  if (cached(key, value)) {
    return value;
  }
  Node result = nodes[node];
  for (int v = 0; v < VALUES; v++) {
    result.child[v] = truncate(result.child[v], level + 1);
  }
  return store(key, make(result));
}

uint32_t prepend(int entered, uint32_t node)
{
  if (node == EMPTY) {
    return EMPTY;
  }
  Node result;
  std::fill(std::begin(result.child), std::end(result.child), EMPTY);
  result.child[entered] = node;
  return make(result);
}

uint64_t count(uint32_t node)
{
  if (node <= LEAF) {
    return node;
  }
  if (counts.size() < nodes.size()) {
    counts.resize(nodes.size(), UINT64_MAX);
  }
  if (counts[node] != UINT64_MAX) {
    return counts[node];
  }
  uint64_t total = 0;
  for (int v = 0; v < VALUES; v++) {
    total += count(nodes[node].child[v]);
  }
  counts[node] = total;
  return total;
}

bool member(uint32_t node, const int* tail)
{
  for (int level = 1; level <= tail_length; level++) {
    node = nodes[node].child[tail[level]];
    if (node == EMPTY) {
      return false;
    }
  }
  return true;
}

void pick(uint32_t node, int* tail)
{
  for (int level = 1; level <= tail_length; level++) {
    int v = 0;
    while (nodes[node].child[v] == EMPTY) {
      v++;
    }
    tail[level] = v;
    node = nodes[node].child[v];
  }
}

// RING AND WINDOW
// The part of a state kept explicitly: cycles since the last arrival, the window's
// classes in arrival order and, for a tracked lookup, its place in the window
// and its age. The age of every other lookup is not kept, as it never decides a
// choice.
struct Top {
  int since = 0;
  int length = 0;
  int classes[MOST_WINDOW + 1] = {};
  int marked = UNMARKED;
  int age = 0;
};

uint64_t pack(const Top& top)
{
  uint64_t key = 0;
  for (int i = MOST_WINDOW - 1; i >= 0; i--) {
    key = key * 8 + (i < top.length ? top.classes[i] : 0);
  }
  key = key * 64 + top.age;
  key = key * 16 + top.marked;
  key = key * 16 + top.length;
  return key * 16 + top.since;
}

Top unpack(uint64_t key)
{
  Top top;
  top.since = key % 16;
  key /= 16;
  top.length = key % 16;
  key /= 16;
  top.marked = key % 16;
  key /= 16;
  top.age = key % 64;
  key /= 64;
  for (int i = 0; i < MOST_WINDOW; i++) {
    top.classes[i] = key % 8;
    key /= 8;
  }
  return top;
}

// Candidates of a cycle are the window in order and then the arrival.
int candidates_of(const Top& top, int arrival, int* candidates)
{
  int count = top.length;
  std::copy(top.classes, top.classes + top.length, candidates);
  if (arrival >= 0) {
    candidates[count++] = arrival;
  }
  return count;
}

// What follows one choice, where chosen is -1 when no candidate has a free
// slot. An arrival that waits in an unmarked state starts a tracked copy.
struct Outcome {
  Top plain;
  bool overflow = false;
  bool spawned = false;
  Top tracked;
  int wait = -1;                 // age of the tracked lookup when it is chosen
};

Outcome follow(const Top& top, int arrival, const int* candidates, int count, int chosen)
{
  Outcome outcome;
  Top next;
  next.since = arrival >= 0 ? 1 : std::min(top.since + 1, spacing);
  for (int i = 0; i < count; i++) {
    if (i != chosen) {
      next.classes[next.length++] = candidates[i];
    }
  }
  outcome.overflow = next.length > window;
  if (top.marked == UNMARKED) {
    outcome.plain = next;
    if (arrival >= 0 && chosen == count - 1) {
      outcome.wait = 0;
    } else if (arrival >= 0) {
      outcome.spawned = true;
      outcome.tracked = next;
      outcome.tracked.marked = next.length - 1;
      outcome.tracked.age = 1;
    }
  } else if (chosen == top.marked) {
    outcome.wait = top.age;
  } else {
    outcome.spawned = true;
    outcome.tracked = next;
    outcome.tracked.marked = top.marked - (chosen >= 0 && chosen < top.marked ? 1 : 0);
    outcome.tracked.age = top.age + 1;
  }
  return outcome;
}

int last_arrival(const Top& top)
{
  return top.since >= spacing ? CLASSES - 1 : -1;
}

// CONCRETE STATES
// Used to cross-check the model's cases and to walk a witness back to reset.
struct Concrete {
  Top top;
  int tail[24] = {};
};

Concrete reset_state()
{
  Concrete state;
  state.top.since = spacing;
  std::fill(std::begin(state.tail), std::end(state.tail), NONE);
  return state;
}

bool blocked(const int* tail, int cls)
{
  for (int level = 1; level <= tail_length; level++) {
    if (tail[level] != NONE && (tail[level] + level) % POSITIONS == cls) {
      return true;
    }
  }
  return false;
}

int choose(const int* tail, const int* candidates, int count)
{
  for (int i = 0; i < count; i++) {
    if (!blocked(tail, candidates[i])) {
      return i;
    }
  }
  return -1;
}

Concrete advance_tail(const Concrete& state, const Top& top, int entered)
{
  Concrete next;
  next.top = top;
  std::fill(std::begin(next.tail), std::end(next.tail), NONE);
  next.tail[1] = entered;
  for (int level = 2; level <= tail_length; level++) {
    next.tail[level] = state.tail[level - 1];
  }
  return next;
}

bool same(const Concrete& first, const Concrete& second)
{
  if (pack(first.top) != pack(second.top)) {
    return false;
  }
  for (int level = 1; level <= tail_length; level++) {
    if (first.tail[level] != second.tail[level]) {
      return false;
    }
  }
  return true;
}

// SEARCH
struct Event {
  int cycle = -1;                // cycle in which it happens
  Concrete state;                // state at the start of that cycle
  int arrival = -1;
  int figure = -1;
};

Event event_at(int cycle, uint64_t key, uint32_t part, int arrival, int figure)
{
  Event event;
  event.cycle = cycle;
  event.state.top = unpack(key);
  pick(part, event.state.tail);
  event.arrival = arrival;
  event.figure = figure;
  return event;
}

struct Search {
  std::vector<Set> layers;       // states first reached in each cycle from reset
  Set reached;
  Event worst;                   // earliest choice at the worst wait
  Event late;                    // earliest age above the budget
  Event overflow;                // earliest arrival that finds the window full
  int most_window = 0;
};

void note(Event& event, int cycle, uint64_t key, uint32_t part, int arrival, int figure)
{
  if (event.cycle < 0) {
    event = event_at(cycle, key, part, arrival, figure);
  }
}

void add(Set& set, const Top& top, uint32_t tail)
{
  uint32_t& slot = set[pack(top)];
  slot = unite(slot, tail);
}

// What one state of the layer finds with one arrival. The worker threads take
// these tasks in any order, and their findings are merged in the order of the
// tasks, which is the order in which one thread would have found them.
struct Found {
  Set next;
  Event worst;
  Event late;
  Event overflow;
  int most_window = 0;
};

void expand(Found& here, uint64_t key, uint32_t tail, int arrival, int cycle)
{
  Top top = unpack(key);
  int candidates[MOST_WINDOW + 2];
  int count = candidates_of(top, arrival, candidates);
  // The histories split by the first candidate with a free slot, and what
  // is left blocks every candidate.
  uint32_t rest = tail;
  for (int chosen = 0; chosen <= count && rest != EMPTY; chosen++) {
    uint32_t part = rest;
    if (chosen < count) {
      bool repeated = std::find(candidates, candidates + chosen, candidates[chosen]) != candidates + chosen;
      part = repeated ? EMPTY : free_for(rest, candidates[chosen], 1);
      if (part == EMPTY) {
        continue;
      }
      rest = differ(rest, part);
    }
    int index = chosen < count ? chosen : -1;
    Outcome outcome = follow(top, arrival, candidates, count, index);
    if (outcome.overflow) {
      if (top.marked == UNMARKED) {
        note(here.overflow, cycle, key, part, arrival, outcome.plain.length);
      }
      continue;
    }
    uint32_t following = prepend(index >= 0 ? candidates[index] : NONE, truncate(part, 1));
    if (top.marked == UNMARKED) {
      add(here.next, outcome.plain, following);
      here.most_window = std::max(here.most_window, outcome.plain.length);
    }
    if (outcome.wait > here.worst.figure) {
      here.worst = event_at(cycle, key, part, arrival, outcome.wait);
    }
    if (outcome.spawned) {
      if (outcome.tracked.age > budget) {
        note(here.late, cycle, key, part, arrival, outcome.tracked.age);
      } else {
        add(here.next, outcome.tracked, following);
      }
    }
  }
}

Set step(Search& search, const Set& layer, int cycle)
{
  struct Task {
    uint64_t key;
    uint32_t tail;
    int arrival;
  };
  std::vector<Task> tasks;
  for (const auto& [key, tail] : layer) {
    for (int arrival = -1; arrival <= last_arrival(unpack(key)); arrival++) {
      tasks.push_back({key, tail, arrival});
    }
  }
  std::vector<Found> found(tasks.size());
  parallel_for(tasks.size(), [&](size_t t) {
    expand(found[t], tasks[t].key, tasks[t].tail, tasks[t].arrival, cycle);
  });

  std::map<uint64_t, std::vector<uint32_t>> parts;
  for (Found& here : found) {
    if (search.overflow.cycle < 0 && here.overflow.cycle >= 0) {
      search.overflow = here.overflow;
    }
    if (search.late.cycle < 0 && here.late.cycle >= 0) {
      search.late = here.late;
    }
    if (here.worst.figure > search.worst.figure) {
      search.worst = here.worst;
    }
    search.most_window = std::max(search.most_window, here.most_window);
    for (const auto& [key, tail] : here.next) {
      parts[key].push_back(tail);
    }
  }
  Set next;
  std::vector<std::pair<uint32_t*, const std::vector<uint32_t>*>> unions;
  for (const auto& [key, list] : parts) {
    unions.push_back({&next[key], &list});
  }
  parallel_for(unions.size(), [&](size_t u) {
    uint32_t all = EMPTY;
    for (uint32_t tail : *unions[u].second) {
      all = unite(all, tail);
    }
    *unions[u].first = all;
  });
  return next;
}

// One state and arrival of the cycle before, found by trying every class that
// left the history and every arrival.
bool predecessor(const Search& search, int cycle, const Concrete& state, Concrete& before, int& arrival)
{
  for (const auto& [key, tail] : search.layers[cycle]) {
    Top top = unpack(key);
    bool plain_before = state.top.marked == UNMARKED || state.top.age == 1;
    if ((top.marked == UNMARKED) != plain_before || (!plain_before && top.age + 1 != state.top.age)) {
      continue;
    }
    Concrete candidate;
    candidate.top = top;
    for (int level = 1; level < tail_length; level++) {
      candidate.tail[level] = state.tail[level + 1];
    }
    for (int oldest = 0; oldest < VALUES; oldest++) {
      candidate.tail[tail_length] = oldest;
      if (!member(tail, candidate.tail)) {
        continue;
      }
      for (int tried = -1; tried <= last_arrival(top); tried++) {
        int candidates[MOST_WINDOW + 2];
        int count = candidates_of(top, tried, candidates);
        int chosen = choose(candidate.tail, candidates, count);
        Outcome outcome = follow(top, tried, candidates, count, chosen);
        int entered = chosen >= 0 ? candidates[chosen] : NONE;
        bool found = false;
        if (!outcome.overflow && state.top.marked == UNMARKED) {
          found = same(advance_tail(candidate, outcome.plain, entered), state);
        } else if (!outcome.overflow && outcome.spawned) {
          found = same(advance_tail(candidate, outcome.tracked, entered), state);
        }
        if (found) {
          before = candidate;
          arrival = tried;
          return true;
        }
      }
    }
  }
  return false;
}

// Arrivals (cycle, class) from reset up to and including the event's cycle.
std::vector<std::pair<int, int>> witness(const Search& search, const Event& event)
{
  std::vector<std::pair<int, int>> arrivals;
  if (event.arrival >= 0) {
    arrivals.push_back({event.cycle, event.arrival});
  }
  Concrete state = event.state;
  for (int cycle = event.cycle - 1; cycle >= 0; cycle--) {
    Concrete before;
    int arrival = -1;
    if (!predecessor(search, cycle, state, before, arrival)) {
      std::fprintf(stderr, "no predecessor found at cycle %d\n", cycle);
      std::exit(3);
    }
    if (arrival >= 0) {
      arrivals.push_back({cycle, arrival});
    }
    state = before;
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
  std::ostringstream text;
  for (size_t i = 0; i < arrivals.size(); i++) {
    text << (i ? " " : "") << arrivals[i].first << ':' << arrivals[i].second;
  }
  return text.str();
}

struct Totals {
  uint64_t states = 0;
  uint64_t tracked = 0;
  size_t keys = 0;
};

Totals totals(const Set& set)
{
  Totals result;
  for (const auto& [key, tail] : set) {
    uint64_t paths = count(tail);
    if (unpack(key).marked == UNMARKED) {
      result.states += paths;
      result.keys++;
    } else {
      result.tracked += paths;
    }
  }
  return result;
}

// What a search that stops early has covered, which bounds nothing.
void report_partial(const Search& search, int cycle, double seconds)
{
  Totals all = totals(search.reached);
  std::printf("searched %d cycles from reset: %llu states, %llu tracked lookup ages, %zu nodes, %.0f s\n", cycle,
              static_cast<unsigned long long>(all.states), static_cast<unsigned long long>(all.tracked),
              nodes.size(), seconds);
  std::printf("worst wait so far                     %d cycles\n", search.worst.figure);
}

// MODEL CASES
// Every lookup of a case must enter in the cycle the case gives.
bool check_case(const std::string& path)
{
  std::ifstream in(path);
  if (!in) {
    std::printf("cannot read %s\n", path.c_str());
    return false;
  }
  std::map<int, int> arrivals;
  std::vector<std::pair<int, int>> expected;
  int arrived, cls, entry, result;
  while (in >> arrived >> cls >> entry >> result) {
    arrivals[arrived] = cls;
    expected.push_back({arrived, entry});
  }
  std::map<int, int> entries;
  std::vector<int> waiting;
  Concrete state = reset_state();
  int last = expected.empty() ? 0 : expected.back().first + 64 * static_cast<int>(expected.size() + 1);
  for (int cycle = 0; cycle <= last && entries.size() < expected.size(); cycle++) {
    auto found = arrivals.find(cycle);
    int arrival = found == arrivals.end() ? -1 : found->second;
    if (arrival >= 0 && state.top.since < spacing) {
      std::printf("%s: arrival at cycle %d closer than %d cycles to the one before\n", path.c_str(), cycle, spacing);
      return false;
    }
    if (arrival >= 0) {
      waiting.push_back(cycle);
    }
    int candidates[MOST_WINDOW + 2];
    int count = candidates_of(state.top, arrival, candidates);
    int chosen = choose(state.tail, candidates, count);
    Outcome outcome = follow(state.top, arrival, candidates, count, chosen);
    if (outcome.overflow) {
      std::printf("%s: window overflow at cycle %d\n", path.c_str(), cycle);
      return false;
    }
    if (chosen >= 0) {
      entries[waiting[chosen]] = cycle + 1;
      waiting.erase(waiting.begin() + chosen);
    }
    state = advance_tail(state, outcome.plain, chosen >= 0 ? candidates[chosen] : NONE);
  }
  int wrong = 0;
  for (const auto& [cycle, entry_cycle] : expected) {
    if (entries.count(cycle) == 0 || entries[cycle] != entry_cycle) {
      wrong++;
    }
  }
  std::printf("case %s: %zu lookups, %d enter in another cycle than the case gives\n", path.c_str(),
              expected.size(), wrong);
  return wrong == 0;
}

struct Run {
  int cycle = 0;
  bool closed = false;
  bool stopped = false;          // out of memory or time
  double seconds = 0;
};

// Breadth first from reset until a cycle adds no state, a violation appears or
// the cycle limit is reached.
Run search_from_reset(Search& search, int depth, bool keep_layers, int memory_mb, int most_seconds)
{
  nodes.resize(2);
  rebuild_unique();
  clear_caches();
  counts.clear();

  Run run;
  auto start = std::chrono::steady_clock::now();
  Concrete reset = reset_state();
  uint32_t empty_ring = LEAF;
  for (int level = tail_length; level >= 1; level--) {
    empty_ring = prepend(NONE, empty_ring);
  }
  search.layers.push_back({{pack(reset.top), empty_ring}});
  search.reached = search.layers.back();
  size_t kept_nodes = 0;
  try {
    while (depth < 0 || run.cycle < depth) {
      Set following = step(search, search.layers.back(), run.cycle);
      run.cycle++;
      Set fresh;
      std::vector<std::pair<uint64_t, uint32_t>> reached_now(following.begin(), following.end());
      std::vector<uint32_t*> known(reached_now.size());
      for (size_t i = 0; i < reached_now.size(); i++) {
        known[i] = &search.reached[reached_now[i].first];
      }
      std::vector<uint32_t> added(reached_now.size(), EMPTY);
      parallel_for(reached_now.size(), [&](size_t i) {
        added[i] = differ(reached_now[i].second, *known[i]);
        if (added[i] != EMPTY) {
          *known[i] = unite(*known[i], added[i]);
        }
      });
      for (size_t i = 0; i < reached_now.size(); i++) {
        if (added[i] != EMPTY) {
          fresh[reached_now[i].first] = added[i];
        }
      }
      run.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
      if (search.late.cycle >= 0 || search.overflow.cycle >= 0) {
        break;
      }
      if (fresh.empty()) {
        run.closed = true;
        break;
      }
      if (!keep_layers && run.cycle % 10 == 0) {
        Totals now = totals(fresh);
        std::printf("cycle %d: %llu new states, %zu nodes, %.0f s\n", run.cycle,
                    static_cast<unsigned long long>(now.states), nodes.size(), run.seconds);
        std::fflush(stdout);
      }
      if (run.seconds > most_seconds) {
        report_partial(search, run.cycle, run.seconds);
        std::printf("RING FIXPOINT FAIL: no fixpoint within %d s, stopped at cycle %d\n", most_seconds, run.cycle);
        run.stopped = true;
        return run;
      }
      if (!keep_layers) {
        search.layers.clear();
      }
      search.layers.push_back(std::move(fresh));
      if (nodes.size() > 2 * kept_nodes + (size_t(4) << 20)) {
        std::vector<Set*> roots = {&search.reached};
        for (Set& layer : search.layers) {
          roots.push_back(&layer);
        }
        collect(roots);
        kept_nodes = nodes.size();
      }
    }
  } catch (const OutOfMemory&) {
    run.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    report_partial(search, run.cycle - 1, run.seconds);
    std::printf("RING FIXPOINT FAIL: out of its %d MB in cycle %d with %zu nodes%s\n", memory_mb, run.cycle,
                nodes.size(), keep_layers ? " while repeating the search for a witness" : "");
    run.stopped = true;
  }
  return run;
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
  int depth = -1;
  int memory_mb = 6000;
  int most_seconds = 1800;
  std::string witness_path;
  bool with_witness = true;
  std::vector<std::string> cases;
  for (int i = 1; i < argc; i++) {
    std::string name = argv[i];
    if (name == "--hold") {
      hold = option(argc, argv, i);
    } else if (name == "--spacing") {
      spacing = option(argc, argv, i);
    } else if (name == "--window") {
      window = option(argc, argv, i);
    } else if (name == "--budget") {
      budget = option(argc, argv, i);
    } else if (name == "--depth") {
      depth = option(argc, argv, i);
    } else if (name == "--memory-mb") {
      memory_mb = option(argc, argv, i);
    } else if (name == "--seconds") {
      most_seconds = option(argc, argv, i);
    } else if (name == "--threads") {
      threads = option(argc, argv, i);
    } else if (name == "--no-witness") {
      with_witness = false;
    } else if (name == "--witness" && i + 1 < argc) {
      witness_path = argv[++i];
    } else if (name == "--case" && i + 1 < argc) {
      cases.push_back(argv[++i]);
    } else {
      std::fprintf(stderr, "usage: %s [--hold N] [--spacing N] [--window N] [--budget N] [--depth N] "
                   "[--memory-mb N] [--seconds N] [--threads N] [--witness FILE] [--no-witness] [--case FILE]...\n", argv[0]);
      return 2;
    }
  }
  if (threads < 1 || threads > 64) {
    std::fprintf(stderr, "threads 1 to 64 only\n");
    return 2;
  }
  if (hold < 3 || hold > 23 || spacing < 1 || spacing > 15 || window < 1 || window > MOST_WINDOW - 1
      || budget < 0 || budget > 62) {
    std::fprintf(stderr, "hold 3 to 23, spacing 1 to 15, window 1 to %d and budget 0 to 62 only\n", MOST_WINDOW - 1);
    return 2;
  }
  tail_length = hold - 1;

  // MEMORY
  // Each node costs its children, two unique-table slots and a count.
  // Each worker thread has a cache of its own.
  size_t cache_entries = size_t(1) << (threads > 1 ? 22 : 23);
  caches.assign(threads, std::vector<CacheEntry>(cache_entries, CacheEntry{0, 0}));
  cache_mask = cache_entries - 1;
  size_t budget_bytes = size_t(memory_mb) << 20;
  size_t fixed_bytes = threads * cache_entries * sizeof(CacheEntry);
  node_limit = budget_bytes > fixed_bytes ? (budget_bytes - fixed_bytes) / (sizeof(Node) + 28) : 0;
  node_limit = std::min<size_t>(node_limit, size_t(1) << 30);
  nodes.reserve(node_limit);
  nodes.push_back(Node{});
  nodes.push_back(Node{});
  unique_size = size_t(1) << 20;
  while (unique_size < 2 * node_limit) {
    unique_size *= 2;
  }
  unique_mask = unique_size - 1;
  unique_slots = static_cast<std::atomic<uint32_t>*>(std::calloc(unique_size, sizeof(std::atomic<uint32_t>)));
  if (unique_slots == nullptr) {
    std::fprintf(stderr, "cannot allocate the unique table\n");
    return 2;
  }
  rebuild_unique();

  size_t cases_passed = 0;
  for (const std::string& path : cases) {
    cases_passed += check_case(path) ? 1 : 0;
  }
  if (!cases.empty()) {
    bool passed = cases_passed == cases.size();
    std::printf("RING FIXPOINT CASES %s: %zu of %zu cases match\n", passed ? "PASS" : "FAIL", cases_passed, cases.size());
    return passed ? 0 : 1;
  }

  // FIXPOINT FROM RESET
  // The first pass keeps only the states reached and the newest layer. A
  // witness needs every layer, so a second pass repeats the search up to the
  // witness's cycle and keeps them.
  Search search;
  Run run = search_from_reset(search, depth, false, memory_mb, most_seconds);
  if (run.stopped) {
    return 1;
  }
  int cycle = run.cycle;
  bool closed = run.closed;
  double seconds = run.seconds;
  auto witness_of = [&](Event Search::*kind) {
    Search again;
    Run repeat = search_from_reset(again, (search.*kind).cycle + 1, true, memory_mb, most_seconds);
    if (repeat.stopped || (again.*kind).cycle != (search.*kind).cycle) {
      std::printf("RING FIXPOINT FAIL: no witness, the repeated search did not reach the same event\n");
      std::exit(1);
    }
    return witness(again, again.*kind);
  };

  // REPORT
  search.layers.clear();
  collect({&search.reached});
  Totals all = totals(search.reached);
  std::printf("%s %d cycles from reset: %llu states of ring, window and last arrival "
              "(%zu of window and last arrival), %llu tracked lookup ages, %zu nodes, %.0f s\n",
              closed ? "fixpoint after" : "searched", closed ? cycle - 1 : cycle,
              static_cast<unsigned long long>(all.states), all.keys,
              static_cast<unsigned long long>(all.tracked), nodes.size(), seconds);
  std::printf("hold %d, spacing %d, window %d, budget %d\n", hold, spacing, window, budget);

  bool failed = false;
  if (search.overflow.cycle >= 0) {
    auto arrivals = witness_of(&Search::overflow);
    std::printf("RING FIXPOINT FAIL: the arrival in cycle %d finds %d lookups waiting in a window of %d; "
                "arrivals (cycle:class) %s\n", search.overflow.cycle, search.overflow.figure - 1, window,
                describe(arrivals).c_str());
    if (!witness_path.empty()) {
      write_witness(witness_path, arrivals);
    }
    failed = true;
  }
  if (search.late.cycle >= 0) {
    auto arrivals = witness_of(&Search::late);
    int arrived = search.late.cycle + 1 - search.late.figure;
    std::printf("RING FIXPOINT FAIL: the lookup arriving in cycle %d still waits at the start of cycle %d, %d cycles "
                "against a budget of %d; arrivals (cycle:class) %s\n", arrived, search.late.cycle + 1,
                search.late.figure, budget, describe(arrivals).c_str());
    if (!witness_path.empty() && search.overflow.cycle < 0) {
      write_witness(witness_path, arrivals);
    }
    failed = true;
  }
  if (failed) {
    return 1;
  }

  // The worst wait's witness repeats the search up to its cycle, which on the
  // real ring takes about as long again: --no-witness leaves it out.
  std::vector<std::pair<int, int>> arrivals;
  if (with_witness) {
    arrivals = witness_of(&Search::worst);
  }
  int arrived = search.worst.cycle - search.worst.figure;
  int latency = 1 + hold + search.worst.figure;
  std::printf("worst wait from arrival to entry      %d cycles (lookup arriving in cycle %d, chosen in cycle %d)\n",
              search.worst.figure, arrived, search.worst.cycle);
  std::printf("worst lookup_valid to result_valid    %d cycles\n", latency);
  std::printf("worst window occupancy                %d of %d\n", search.most_window, window);
  std::printf("lookups outstanding at most           %d (sequence numbers 16)\n", (latency + spacing - 1) / spacing);
  if (with_witness) {
    std::printf("shortest witness of the worst wait    %s\n", describe(arrivals).c_str());
  } else {
    std::printf("shortest witness of the worst wait    not searched (--no-witness)\n");
  }
  if (with_witness && !witness_path.empty()) {
    write_witness(witness_path, arrivals);
  }
  if (!closed) {
    std::printf("RING FIXPOINT FAIL: stopped at cycle %d before the fixpoint\n", cycle);
    return 1;
  }
  if ((latency + spacing - 1) / spacing > 16) {
    std::printf("RING FIXPOINT FAIL: more lookups outstanding than 16 sequence numbers\n");
    return 1;
  }
  std::printf("RING FIXPOINT PASS: no reachable wait above %d cycles (worst %d), no window overflow\n",
              budget, search.worst.figure);
  return 0;
}
