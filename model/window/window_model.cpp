// Distributor window refill model

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr int LANES = 8;
constexpr int CAL_WORDS = 192;

struct Params {
  int num_vcg = 16;
  int window_words = 3;
  int lookahead = 8;       // read-ahead queue entries, in-flight reads included
  int fifo_depth = 8;
  int queue_latency = 4;   // Q_RD_LATENCY
  int announce = -1;       // encapsulator select to fifo_wr visible at the distributor
  int memory_write = -1;   // encapsulator select to the cycle whose end writes the memory
  int commit_delay = 0;    // extra cycles between the request stage and the window commit
  int skip = 0;            // fill beats after a realignment, derived below
  int calendars = 3000;
  int beats = 1200;
  unsigned seed = 1;
  bool verbose = false;
};

struct Lane {
  bool valid = false;
  int vcg = 0;
  int index = 0;
};

struct Entry {
  Lane lanes[LANES];
  std::vector<int> count;
  std::vector<bool> uncovered;
};

struct Decoded {
  bool valid = false;
  int lane_vcg[LANES];
  bool lane_valid[LANES];
  int lane_rank[LANES];
  std::vector<int> count;
};

struct Refill {
  bool valid = false;
  int vcg = 0;
  int slot = 0;
  long word = 0;
};

struct GatherBeat {
  bool valid = false;
  Lane lanes[LANES];
};

struct Result {
  long dry = 0;
  long underflow = 0;
  long overwrite = 0;
  long fifo_empty = 0;
  long late_word = 0;
  long beats_served = 0;
  long bytes = 0;
  int min_fifo = 1 << 30;
  std::string first_error;
};

using Calendar = std::vector<std::vector<int>>;  // [word][lane] = vcg or -1

class Model {
 public:
  Model(const Params& p, const Calendar& cal, std::mt19937& rng, double request_rate,
        int realign_every)
      : p_(p), cal_(cal), rng_(rng), rate_(request_rate), realign_every_(realign_every) {
    const int n = p_.num_vcg;
    window_bytes_ = p_.window_words * 8;
    occ_.assign(n, 0);
    cptr_.assign(n, 0);
    lptr_.assign(n, 0);
    wslot_.assign(n, 0);
    ahead_.assign(n, 0);
    fcnt_.assign(n, 0);
    ready_.assign(n, false);
    gathered_.assign(n, 0);
    fifo_read_.assign(n, 0);
    window_.assign(n, std::vector<long>(window_bytes_, -1));
    enc_occ_.assign(n, 0);
    enc_written_.assign(n, 0);
    write_time_.assign(n, std::vector<long>());
    skip_ = p_.skip;
    reader_beat_ = p_.skip;
    commit_pipe_.assign(p_.commit_delay, std::vector<int>(n, 0));
  }

  Result run(int beats) {
    long cycle = 0;
    long limit = 400 + static_cast<long>(beats) * 8;
    while (served_or_filled_ < beats + warm_ && cycle < limit) {
      step(cycle);
      cycle++;
    }
    return res_;
  }

 private:
  void error(const char* kind, long cycle, int vcg) {
    if (res_.first_error.empty()) {
      char text[160];
      std::snprintf(text, sizeof text, "%s at cycle %ld, VCG %d", kind, cycle, vcg);
      res_.first_error = text;
    }
  }

  bool all_ready() const {
    for (int v = 0; v < p_.num_vcg; v++) {
      if (!ready_[v]) return false;
    }
    return true;
  }

  int uncovered_first(int v) const {
    for (size_t j = 0; j < queue_.size(); j++) {
      if (queue_[j].uncovered[v]) return static_cast<int>(j);
    }
    return -1;
  }

  void restart() {
    queue_.clear();
    read1_valid_ = false;
    read2_valid_ = false;
    decoded_.valid = false;
    for (int v = 0; v < p_.num_vcg; v++) {
      lptr_[v] = cptr_[v];
      int offset = cptr_[v] & 7;
      ahead_[v] = (occ_[v] + offset) / 8 - (offset != 0 ? 1 : 0);
    }
    skip_ = p_.skip - 1;
    beat_ = 1;
    reader_beat_ = p_.skip;
  }

  void step(long cycle) {
    const int n = p_.num_vcg;

    // requests at the port
    bool port = false;
    if (all_ready_seen_) {
      std::uniform_real_distribution<double> uni(0.0, 1.0);
      port = uni(rng_) < rate_;
    } else if (all_ready()) {
      all_ready_seen_ = true;
      warm_ = served_or_filled_;
    }
    bool req2 = req1_;

    // realignment at a sync on an unpredicted beat
    bool realign = false;
    if (req2 && realign_every_ > 0 && all_ready_seen_) {
      std::uniform_int_distribution<int> pick(0, realign_every_ - 1);
      realign = pick(rng_) == 0;
    }

    // gather, two cycles after the commit
    GatherBeat gather = gather3_;
    if (gather.valid) {
      for (int i = 0; i < LANES; i++) {
        const Lane& lane = gather.lanes[i];
        if (!lane.valid) continue;
        long want = gathered_[lane.vcg];
        if (window_[lane.vcg][lane.index] != want) {
          res_.dry++;
          error("window dry at the gather", cycle, lane.vcg);
        }
        gathered_[lane.vcg]++;
        res_.bytes++;
      }
    }

    // commit at the request stage
    std::vector<int> commit(n, 0);
    bool pop = false;
    GatherBeat popped;
    if (req2) {
      served_or_filled_++;
      if (realign) {
        // the beat carries fill
      } else if (skip_ > 0) {
        skip_--;
        beat_++;
      } else if (queue_.empty()) {
        res_.underflow++;
        error("read-ahead empty at a request", cycle, -1);
        beat_++;
      } else {
        pop = true;
        const Entry& front = queue_[0];
        for (int v = 0; v < n; v++) {
          if (front.uncovered[v]) {
            res_.dry++;
            error("word not fetched before its beat", cycle, v);
          }
          commit[v] = front.count[v];
        }
        popped.valid = true;
        for (int i = 0; i < LANES; i++) popped.lanes[i] = front.lanes[i];
        res_.beats_served++;
        beat_++;
      }
    }

    // refill pick from registered state
    std::vector<bool> elig(n);
    for (int v = 0; v < n; v++) {
      elig[v] = occ_[v] <= window_bytes_ - 8 && fcnt_[v] > 0;
    }
    int pick = -1;
    for (size_t j = 0; j < queue_.size() && pick < 0; j++) {
      for (int v = 0; v < n; v++) {
        if (!elig[v]) continue;
        int first = uncovered_first(v);
        if (first >= 0 && first <= static_cast<int>(j)) {
          pick = v;
          break;
        }
      }
    }
    // beyond the read-ahead, fewer words fetched ahead of it comes first
    for (int level = 0; level < 4 && pick < 0; level++) {
      for (int v = 0; v < n; v++) {
        if (elig[v] && ahead_[v] <= level) {
          pick = v;
          break;
        }
      }
    }

    // FIFO level seen by the distributor
    for (int v = 0; v < n; v++) {
      if (ready_[v] && all_ready_seen_) {
        if (fcnt_[v] < res_.min_fifo) res_.min_fifo = fcnt_[v];
        if (fcnt_[v] == 0) {
          res_.fifo_empty++;
          error("VCG FIFO empty", cycle, v);
        }
      }
    }

    // encapsulator select, replacement first
    int event = read_event_;
    int serve = -1;
    if (event >= 0) {
      enc_occ_[event]--;
      serve = event;
    } else {
      for (int v = 0; v < n; v++) {
        if (enc_occ_[v] < p_.fifo_depth) {
          serve = v;
          break;
        }
      }
    }
    if (serve >= 0) {
      enc_occ_[serve]++;
      announce_.push_back({cycle + p_.announce, serve});
      write_time_[serve].push_back(cycle + p_.memory_write);
      enc_written_[serve]++;
    }

    // reader stage 3: pointers, byte index and new-word events
    bool insert = false;
    Entry fresh;
    std::vector<bool> event_new(n, false);
    if (decoded_.valid) {
      insert = true;
      fresh.count = decoded_.count;
      fresh.uncovered.assign(n, false);
      for (int i = 0; i < LANES; i++) {
        fresh.lanes[i].valid = decoded_.lane_valid[i];
        fresh.lanes[i].vcg = decoded_.lane_vcg[i];
        fresh.lanes[i].index = 0;
        if (decoded_.lane_valid[i]) {
          int v = decoded_.lane_vcg[i];
          fresh.lanes[i].index = (lptr_[v] + decoded_.lane_rank[i]) % window_bytes_;
        }
      }
      for (int v = 0; v < n; v++) {
        int c = decoded_.count[v];
        int offset = lptr_[v] & 7;
        event_new[v] = c > 0 && (offset == 0 || offset + c > 8);
      }
    }

    // cover events: the pick clears the earliest uncovered event of its VCG
    std::vector<int> ahead_next = ahead_;
    std::vector<bool> insert_uncovered(n, false);
    for (int v = 0; v < n; v++) {
      bool picked = pick == v;
      int first = uncovered_first(v);
      bool ev = insert && event_new[v];
      bool none_ahead = ahead_[v] == 0;
      if (picked && first >= 0) {
        queue_[first].uncovered[v] = false;
        if (ev) {
          if (none_ahead) insert_uncovered[v] = true;
          else ahead_next[v]--;
        }
      } else if (picked) {
        if (ev && none_ahead) {
          // the pick covers the new event
        } else if (ev) {
          // one fetched, one used
        } else {
          ahead_next[v]++;
        }
      } else if (ev) {
        if (none_ahead) insert_uncovered[v] = true;
        else ahead_next[v]--;
      }
    }

    // refill pipeline and window writes
    Refill land = refill2_;
    if (land.valid) {
      for (int b = 0; b < 8; b++) {
        int slot = land.slot * 8 + b;
        long old = window_[land.vcg][slot];
        if (old >= 0 && old >= gathered_[land.vcg]) {
          res_.overwrite++;
          error("refill overwrote an unread byte", cycle, land.vcg);
        }
        window_[land.vcg][slot] = land.word * 8 + b;
      }
    }
    refill2_ = refill1_;
    refill1_ = Refill();
    if (pick >= 0) {
      long word = fifo_read_[pick];
      if (static_cast<long>(write_time_[pick].size()) <= word ||
          write_time_[pick][word] > cycle) {
        res_.late_word++;
        error("FIFO word read before it was written", cycle, pick);
      }
      fifo_read_[pick]++;
      refill1_.valid = true;
      refill1_.vcg = pick;
      refill1_.slot = wslot_[pick];
      refill1_.word = word;
    }

    // reader stage 2: decode with readiness
    Decoded next_decoded;
    if (read2_valid_) {
      next_decoded.valid = true;
      next_decoded.count.assign(n, 0);
      const std::vector<int>& word = cal_[read2_word_];
      for (int i = 0; i < LANES; i++) {
        int v = word[i];
        bool valid = v >= 0 && v < n && ready_[v];
        next_decoded.lane_vcg[i] = v < 0 ? 0 : v;
        next_decoded.lane_valid[i] = valid;
        int rank = 0;
        for (int k = 0; k < i; k++) {
          if (next_decoded.lane_valid[k] && next_decoded.lane_vcg[k] == v) rank++;
        }
        next_decoded.lane_rank[i] = rank;
        if (valid) next_decoded.count[v]++;
      }
    }

    // reader stage 0: issue a calendar read while there is room
    int inflight = (read1_valid_ ? 1 : 0) + (read2_valid_ ? 1 : 0) + (decoded_.valid ? 1 : 0);
    bool issue = static_cast<int>(queue_.size()) + inflight < p_.lookahead;

    // registered updates
    if (pop) {
      queue_.erase(queue_.begin());
    }
    if (insert) {
      for (int v = 0; v < n; v++) {
        fresh.uncovered[v] = insert_uncovered[v];
        lptr_[v] = (lptr_[v] + decoded_.count[v]) % window_bytes_;
      }
      queue_.push_back(fresh);
      if (static_cast<int>(queue_.size()) > p_.lookahead) {
        error("read-ahead overflow", cycle, -1);
        res_.underflow++;
      }
    }
    ahead_ = ahead_next;
    decoded_ = next_decoded;
    read2_valid_ = read1_valid_;
    read2_word_ = read1_word_;
    read1_valid_ = issue;
    read1_word_ = reader_beat_ % CAL_WORDS;
    if (issue) reader_beat_++;

    commit_pipe_.push_back(commit);
    std::vector<int> applied = commit_pipe_.front();
    commit_pipe_.erase(commit_pipe_.begin());
    for (int v = 0; v < n; v++) {
      bool now_ready = occ_[v] == window_bytes_ && fcnt_[v] == p_.fifo_depth;
      occ_[v] -= applied[v];
      cptr_[v] = (cptr_[v] + applied[v]) % window_bytes_;
      if (pick == v) {
        occ_[v] += 8;
        fcnt_[v]--;
        wslot_[v] = (wslot_[v] + 1) % p_.window_words;
      }
      if (now_ready) ready_[v] = true;
    }
    for (size_t k = 0; k < announce_.size();) {
      if (announce_[k].first == cycle) {
        fcnt_[announce_[k].second]++;
        announce_.erase(announce_.begin() + static_cast<long>(k));
      } else {
        k++;
      }
    }
    read_event_ = pick;
    gather3_ = gather2_;
    gather2_ = pop ? popped : GatherBeat();
    req1_ = port;
    if (realign) restart();
  }

  const Params& p_;
  const Calendar& cal_;
  std::mt19937& rng_;
  double rate_;
  int realign_every_;
  int window_bytes_ = 24;

  // window bytes hold their stream index, so a late or overwritten byte shows at the gather
  std::vector<int> occ_, cptr_, lptr_, wslot_, ahead_, fcnt_;
  std::vector<bool> ready_;
  std::vector<long> gathered_, fifo_read_;
  std::vector<std::vector<long>> window_;
  std::vector<int> enc_occ_;
  std::vector<long> enc_written_;
  std::vector<std::vector<long>> write_time_;
  std::vector<std::pair<long, int>> announce_;
  int read_event_ = -1;

  std::vector<std::vector<int>> commit_pipe_;
  std::vector<Entry> queue_;
  bool read1_valid_ = false;
  int read1_word_ = 0;
  bool read2_valid_ = false;
  int read2_word_ = 0;
  Decoded decoded_;
  long reader_beat_ = 0;
  long beat_ = 0;
  int skip_ = 0;

  bool req1_ = false;
  Refill refill1_, refill2_;
  GatherBeat gather2_, gather3_;
  long served_or_filled_ = 0;
  long warm_ = 1 << 30;
  bool all_ready_seen_ = false;
  Result res_;
};

Calendar empty_calendar() { return Calendar(CAL_WORDS, std::vector<int>(LANES, -1)); }

Calendar one_vcg_everywhere(int vcg) {
  Calendar cal = empty_calendar();
  for (auto& word : cal) {
    for (int& entry : word) entry = vcg;
  }
  return cal;
}

Calendar full_word_bursts(std::mt19937& rng, int n) {
  Calendar cal = empty_calendar();
  std::uniform_int_distribution<int> other(1, n - 1);
  std::uniform_int_distribution<int> length(1, 24);
  std::uniform_int_distribution<int> gap(0, 12);
  int w = 0;
  while (w < CAL_WORDS) {
    int burst = length(rng);
    for (int k = 0; k < burst && w < CAL_WORDS; k++, w++) {
      for (int& entry : cal[w]) entry = 0;
    }
    int rest = gap(rng);
    for (int k = 0; k < rest && w < CAL_WORDS; k++, w++) {
      for (int& entry : cal[w]) entry = other(rng);
    }
  }
  return cal;
}

Calendar unequal_sizes(std::mt19937& rng, int n) {
  std::vector<int> slots;
  int total = CAL_WORDS * LANES;
  int weight_sum = n * (n + 1) / 2;
  for (int v = 0; v < n; v++) {
    int share = total * (v + 1) / weight_sum;
    for (int k = 0; k < share; k++) slots.push_back(v);
  }
  while (static_cast<int>(slots.size()) < total) slots.push_back(n - 1);
  std::shuffle(slots.begin(), slots.end(), rng);
  Calendar cal = empty_calendar();
  for (int t = 0; t < total; t++) cal[t / LANES][t % LANES] = slots[t];
  return cal;
}

Calendar clustered_at_end(std::mt19937& rng, int n) {
  Calendar cal = empty_calendar();
  std::uniform_int_distribution<int> other(1, n - 1);
  std::uniform_int_distribution<int> width(1, 7);
  for (auto& word : cal) {
    int w = width(rng);
    for (int i = 0; i < LANES; i++) word[i] = i >= LANES - w ? 0 : other(rng);
  }
  return cal;
}

Calendar aligned_single_lanes(int n) {
  Calendar cal = empty_calendar();
  for (auto& word : cal) {
    for (int i = 0; i < LANES; i++) word[i] = i % n;
  }
  return cal;
}

Calendar alternating_full_words(int n) {
  Calendar cal = empty_calendar();
  for (int w = 0; w < CAL_WORDS; w++) {
    for (int& entry : cal[w]) entry = (w / 2) % 2 == 0 ? 0 : 1 % n;
  }
  return cal;
}

Calendar random_calendar(std::mt19937& rng, int n) {
  Calendar cal = empty_calendar();
  std::uniform_int_distribution<int> groups(1, n);
  int used = groups(rng);
  std::uniform_real_distribution<double> uni(0.0, 1.0);
  double unassigned = uni(rng) < 0.5 ? 0.0 : uni(rng) * 0.5;
  std::uniform_int_distribution<int> vcg(0, used - 1);
  std::uniform_int_distribution<int> run(1, 16);
  int t = 0;
  bool runs = uni(rng) < 0.5;
  while (t < CAL_WORDS * LANES) {
    int v = uni(rng) < unassigned ? -1 : vcg(rng);
    int length = runs ? run(rng) : 1;
    for (int k = 0; k < length && t < CAL_WORDS * LANES; k++, t++) {
      cal[t / LANES][t % LANES] = v;
    }
  }
  return cal;
}

struct Case {
  std::string name;
  Calendar cal;
  double rate;
  int realign;
};

}  // namespace

int main(int argc, char** argv) {
  Params p;
  for (int a = 1; a < argc; a++) {
    std::string arg = argv[a];
    auto value = [&](const char* key) -> const char* {
      size_t len = std::strlen(key);
      if (arg.compare(0, len, key) == 0) return arg.c_str() + len;
      return nullptr;
    };
    if (const char* v = value("--window-words=")) p.window_words = std::atoi(v);
    else if (const char* v = value("--lookahead=")) p.lookahead = std::atoi(v);
    else if (const char* v = value("--fifo-depth=")) p.fifo_depth = std::atoi(v);
    else if (const char* v = value("--num-vcg=")) p.num_vcg = std::atoi(v);
    else if (const char* v = value("--queue-latency=")) p.queue_latency = std::atoi(v);
    else if (const char* v = value("--announce=")) p.announce = std::atoi(v);
    else if (const char* v = value("--memory-write=")) p.memory_write = std::atoi(v);
    else if (const char* v = value("--calendars=")) p.calendars = std::atoi(v);
    else if (const char* v = value("--commit-delay=")) p.commit_delay = std::atoi(v);
    else if (const char* v = value("--beats=")) p.beats = std::atoi(v);
    else if (const char* v = value("--seed=")) p.seed = static_cast<unsigned>(std::atoi(v));
    else if (arg == "--verbose") p.verbose = true;
    else {
      std::fprintf(stderr, "unknown option %s\n", arg.c_str());
      return 2;
    }
  }
  p.skip = p.lookahead + 2;

  // The select registers its choice for the context stage, which issues the
  // queue read from a register. fifo_wr goes out as the queue data reaches the
  // merge stage, and the scramble stage writes the memory at the end of the
  // next cycle.
  if (p.announce < 0) p.announce = p.queue_latency + 2;
  if (p.memory_write < 0) p.memory_write = p.announce + 1;

  std::printf("window model: %d VCGs, window %d words, read-ahead %d, FIFO depth %d, "
              "queue latency %d, replacement announced %d cycles after the read\n",
              p.num_vcg, p.window_words, p.lookahead, p.fifo_depth, p.queue_latency, p.announce + 1);

  std::mt19937 rng(p.seed);
  std::vector<Case> cases;
  const double rates[] = {1.0, 0.9, 0.5};
  for (double rate : rates) {
    cases.push_back({"one VCG in every timeslot", one_vcg_everywhere(0), rate, 0});
    cases.push_back({"one VCG in every timeslot, last VCG", one_vcg_everywhere(p.num_vcg - 1),
                     rate, 0});
    cases.push_back({"single lanes in step", aligned_single_lanes(p.num_vcg), rate, 0});
    cases.push_back({"alternating full word pairs", alternating_full_words(p.num_vcg), rate, 0});
    for (int k = 0; k < 20; k++) {
      cases.push_back({"bursts of full words", full_word_bursts(rng, p.num_vcg), rate, 0});
      cases.push_back({"unequal VCG sizes", unequal_sizes(rng, p.num_vcg), rate, 0});
      cases.push_back({"lanes clustered at the word end", clustered_at_end(rng, p.num_vcg),
                       rate, 0});
    }
  }
  for (int k = 0; k < 20; k++) {
    cases.push_back({"bursts of full words, realigned", full_word_bursts(rng, p.num_vcg), 1.0,
                     300});
    cases.push_back({"one VCG in every timeslot, realigned", one_vcg_everywhere(0), 1.0, 200});
  }
  std::uniform_real_distribution<double> uni(0.0, 1.0);
  for (int k = 0; k < p.calendars; k++) {
    double rate = uni(rng) < 0.5 ? 1.0 : 0.3 + 0.7 * uni(rng);
    int realign = uni(rng) < 0.2 ? 400 : 0;
    cases.push_back({"random", random_calendar(rng, p.num_vcg), rate, realign});
  }

  long failed = 0;
  long bytes = 0;
  long beats = 0;
  int min_fifo = 1 << 30;
  std::string first;
  size_t progress = cases.size() / 10 + 1;
  for (size_t c = 0; c < cases.size(); c++) {
    std::mt19937 run_rng(p.seed * 7919u + static_cast<unsigned>(c));
    Model model(p, cases[c].cal, run_rng, cases[c].rate, cases[c].realign);
    Result r = model.run(p.beats);
    bytes += r.bytes;
    beats += r.beats_served;
    if (r.min_fifo < min_fifo) min_fifo = r.min_fifo;
    long faults = r.dry + r.underflow + r.overwrite + r.fifo_empty + r.late_word;
    if (r.beats_served == 0) {
      faults++;
      r.first_error = "no beat was served";
    }
    if (faults != 0) {
      failed++;
      if (first.empty()) {
        first = cases[c].name + " (rate " + std::to_string(cases[c].rate) + "): " + r.first_error;
      }
      if (p.verbose) {
        std::printf("  case %zu %s (rate %.2f, realign %d): dry %ld, underflow %ld, overwrite %ld, FIFO empty %ld, "
                    "late word %ld: %s\n",
                    c, cases[c].name.c_str(), cases[c].rate, cases[c].realign, r.dry, r.underflow, r.overwrite, r.fifo_empty,
                    r.late_word, r.first_error.c_str());
      }
    }
    if ((c + 1) % progress == 0) {
      std::printf("  %zu of %zu calendars run, %ld failed\n", c + 1, cases.size(), failed);
      std::fflush(stdout);
    }
  }

  std::printf("beats served %ld, bytes gathered %ld, lowest FIFO level of a ready VCG %d\n",
              beats, bytes, min_fifo);
  if (failed != 0) {
    std::printf("first fault: %s\n", first.c_str());
    std::printf("FAIL: %ld of %zu calendars ran a window or FIFO dry\n", failed, cases.size());
    return 1;
  }
  std::printf("PASS: %zu calendars, no window or FIFO ran dry\n", cases.size());
  return 0;
}
