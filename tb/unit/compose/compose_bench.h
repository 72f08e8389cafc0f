#pragma once

#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vcompositor.h"
#include "verilated.h"
#include "vpu_ref.h"

#ifndef H_ACTIVE
#define H_ACTIVE 64
#endif
#ifndef V_ACTIVE
#define V_ACTIVE 16
#endif

namespace compose_tb {

// RASTER AND MEMORY MAP

constexpr int kPairs = H_ACTIVE / 2;
constexpr int kFramePairs = kPairs * V_ACTIVE;
constexpr int kGfxWords = H_ACTIVE / 4;
constexpr int kCredit = 512;
constexpr int kCommandDepth = 16;
constexpr int kReadDepth = 512;

inline const vpu_ref::Sizes& sizes() {
  static const vpu_ref::Sizes s(H_ACTIVE, V_ACTIVE);
  return s;
}
inline uint32_t gfx_base() { return 8u * sizes().slot_words + 2u * sizes().hist_plane_words; }
inline uint32_t gfx_plane_words() { return uint32_t(V_ACTIVE) * sizes().gfx_stride; }
inline uint32_t plane_base(int g) { return gfx_base() + uint32_t(g) * gfx_plane_words(); }

// REGISTERS

enum Address : uint16_t {
  KEY_CONTROL = 0x100,
  LUMA_KEY = 0x101,
  CHROMA_KEY = 0x102,
  CHROMA_RADIUS = 0x103,
  CHROMA_GAIN = 0x104,
  VIDEO_ALPHA = 0x105,
  BLEND_MATTE = 0x200,
  GFX_CONTROL = 0x201,
  GFX_ALPHA = 0x202,
  PALETTE_ADDRESS = 0x203,
  PALETTE_DATA = 0x204,
  CHAR_CONTROL = 0x300,
  CHAR_ORIGIN = 0x301,
  CHAR_SIZE = 0x302,
  CHAR_ALPHA = 0x303,
  CELL_ADDRESS = 0x304,
  CELL_DATA = 0x305,
  FONT_ADDRESS = 0x306,
  FONT_DATA = 0x307,
  CHAR_COLOUR = 0x310,
  TALLY_CONTROL = 0x500,
  TALLY_RESERVED = 0x501,  // and 0x502
  TALLY_THICKNESS = 0x503,
  TALLY_PROGRAM = 0x504,
  TALLY_PREVIEW = 0x505,
  TALLY_BOTH = 0x506,
};

struct RegisterInfo {
  uint16_t address;
  const char* name;
  uint32_t reset;  // as read back
  uint32_t mask;   // bits that read back, 0 for write-only
};

inline const std::vector<RegisterInfo>& register_map() {
  static const std::vector<RegisterInfo> map = [] {
    std::vector<RegisterInfo> m = {
        {KEY_CONTROL, "KEY_CONTROL", 0x0, 0x3},
        {LUMA_KEY, "LUMA_KEY", 0x100000, 0xFFFFFF},
        {CHROMA_KEY, "CHROMA_KEY", 0x0, 0xFFFF},
        {CHROMA_RADIUS, "CHROMA_RADIUS", 0x0, 0x1FFFF},
        {CHROMA_GAIN, "CHROMA_GAIN", 0x100, 0xFFF},
        {VIDEO_ALPHA, "VIDEO_ALPHA", 0xFF, 0xFF},
        {BLEND_MATTE, "BLEND_MATTE", 0x108080, 0xFFFFFF},
        {GFX_CONTROL, "GFX_CONTROL", 0x0, 0x3},
        {GFX_ALPHA, "GFX_ALPHA", 0xFF, 0xFF},
        {PALETTE_ADDRESS, "PALETTE_ADDRESS", 0x0, 0xFF},
        {PALETTE_DATA, "PALETTE_DATA", 0x0, 0x0},
        {CHAR_CONTROL, "CHAR_CONTROL", 0x0, 0x1},
        {CHAR_ORIGIN, "CHAR_ORIGIN", 0x0, 0x07FF0FFE},
        {CHAR_SIZE, "CHAR_SIZE", 0x0, 0x00FF00FF},
        {CHAR_ALPHA, "CHAR_ALPHA", 0xFF00, 0xFFFF},
        {CELL_ADDRESS, "CELL_ADDRESS", 0x0, 0xFFF},
        {CELL_DATA, "CELL_DATA", 0x0, 0x0},
        {FONT_ADDRESS, "FONT_ADDRESS", 0x0, 0xFFF},
        {FONT_DATA, "FONT_DATA", 0x0, 0x0},
        {TALLY_CONTROL, "TALLY_CONTROL", 0x0, 0x3},
        {TALLY_RESERVED, "reserved 0x501", 0x0, 0x0},
        {TALLY_RESERVED + 1, "reserved 0x502", 0x0, 0x0},
        {TALLY_THICKNESS, "TALLY_THICKNESS", 0x0, 0x0},
        {TALLY_PROGRAM, "TALLY_PROGRAM", 0x0, 0x0},
        {TALLY_PREVIEW, "TALLY_PREVIEW", 0x0, 0x0},
        {TALLY_BOTH, "TALLY_BOTH", 0x0, 0x0},
    };
    static const char* colour_names[16] = {
        "CHAR_COLOUR0", "CHAR_COLOUR1", "CHAR_COLOUR2",  "CHAR_COLOUR3",  "CHAR_COLOUR4",  "CHAR_COLOUR5",
        "CHAR_COLOUR6", "CHAR_COLOUR7", "CHAR_COLOUR8",  "CHAR_COLOUR9",  "CHAR_COLOUR10", "CHAR_COLOUR11",
        "CHAR_COLOUR12", "CHAR_COLOUR13", "CHAR_COLOUR14", "CHAR_COLOUR15"};
    for (int i = 0; i < 16; i++) m.push_back({uint16_t(CHAR_COLOUR + i), colour_names[i], 0x108080, 0xFFFFFF});
    return m;
  }();
  return map;
}

inline const RegisterInfo* find_register(uint16_t address) {
  for (const auto& r : register_map())
    if (r.address == address) return &r;
  return nullptr;
}

// CASE BOOKKEEPING

struct Result {
  std::string name;
  int failures = 0;
  int reports = 0;
};

inline std::vector<Result>& results() {
  static std::vector<Result> r;
  return r;
}

inline void fail(const char* fmt, ...) __attribute__((format(printf, 1, 2)));
inline void fail(const char* fmt, ...) {
  if (results().empty()) results().push_back({"setup"});
  Result& r = results().back();
  r.failures++;
  if (r.reports++ < 12) {
    va_list args;
    va_start(args, fmt);
    std::printf("  [%s] ", r.name.c_str());
    std::vprintf(fmt, args);
    std::printf("\n");
    va_end(args);
  }
}

#define CHECK(cond, ...)            \
  do {                              \
    if (!(cond)) fail(__VA_ARGS__); \
  } while (0)

inline uint64_t fnv(uint64_t hash, uint64_t value) {
  for (int i = 0; i < 8; i++) {
    hash ^= (value >> (8 * i)) & 0xFF;
    hash *= 0x100000001B3ull;
  }
  return hash;
}

// JOB RECORD

// Layer state between two RAM or colour writes of one job.
struct Version {
  long edge;  // clock of the write that opened this version
  vpu_ref::LayerSettings settings;
  vpu_ref::LayerMemories memories;
};

struct Job {
  int index = 0;
  vpu_ref::Frame video;
  std::vector<Version> versions;
  bool gfx_on = false;
  int plane = 0;
  long start_edge = 0;
  bool aborted = false;
  bool done = false;
  std::vector<uint32_t> out;
  std::vector<long> admit_edge;
  std::vector<std::pair<uint32_t, int>> commands;  // expected, in order
  size_t commands_taken = 0;
  long pops = 0;
};

// PORT 4 MODEL

// Client side of a port bridge. Commands wait in a 16-entry FIFO, a read is
// granted only when the 512-word read FIFO has room for the whole burst, and
// words return in command order.
struct Port {
  struct Command {
    uint32_t addr;
    int len;
    long arrived;
    int job;  // index of the job that issued it, -1 for none
  };

  bool open = true;
  bool far_pulse = false;
  long reopen_at = -1;
  bool reopen_far = false;     // pulse far_reset before reopening
  std::deque<Command> commands;
  std::deque<uint32_t> fifo;
  std::deque<int> fifo_job;
  uint32_t burst_addr = 0;
  int burst_left = 0;
  int burst_job = -1;
  long grant_at = -1;
  long stall_until = 0;

  // timing knobs
  int max_rate = 2;            // words a core clock, memory at 135 MHz against 54
  int latency_min = 4, latency_max = 40;
  int stall_permille = 0;      // arbiter busy with another port
  int stall_max = 60;
  int command_stall_permille = 0;
  bool command_stalled = false;

  int space_left() const { return kReadDepth - int(fifo.size()) - burst_left; }

  void clear() {
    commands.clear();
    fifo.clear();
    fifo_job.clear();
    burst_left = 0;
    grant_at = -1;
  }
  void close(long now, long clocks, bool far) {
    open = false;
    clear();
    reopen_at = now + clocks;
    reopen_far = far;
  }
};

// BENCH

class Bench {
 public:
  explicit Bench(uint32_t seed) : ctx(new VerilatedContext), top(new Vcompositor(ctx.get())), rng(seed) {
    top->clk = 0;
    top->rst_n = 0;
    top->test_en = 0;
    idle_inputs();
    top->eval();
    for (int g = 0; g < 2; g++) plane[g].assign(gfx_plane_words(), 0);
  }
  ~Bench() { top->final(); }

  std::unique_ptr<VerilatedContext> ctx;
  std::unique_ptr<Vcompositor> top;
  std::mt19937 rng;
  long now = 0;

  // register shadow
  vpu_ref::LayerSettings regs;
  vpu_ref::LayerMemories memories;
  uint32_t palette_address = 0, cell_address = 0, font_address = 0;

  // channel A graphics planes, GFX_STRIDE words a row
  std::vector<uint32_t> plane[2];

  // stimulus and sinks
  std::deque<uint32_t> source;
  long feed_from = 0;
  int in_gap_permille = 0;
  int out_stall_permille = 0;
  int out_burst_max = 1;       // length of a stall once started
  int out_stall_left = 0;
  long out_hold_until = 0;     // out_ready low until this clock
  bool feeding = false;
  bool offering = false;

  struct BusOp {
    bool write;
    uint16_t addr;
    uint32_t data;
  };
  std::deque<BusOp> bus;
  uint32_t read_value = 0;
  bool read_hit = false;

  Port port;
  std::unique_ptr<Job> job;
  std::unique_ptr<Job> draining;  // admitted in full, pairs still leaving behind the next job
  int jobs_started = 0;
  bool start_pending = false, abort_pending = false;
  bool after_abort = false;       // between job_abort and the next job_start
  bool after_far_reset = false;   // between a far reset and the next job_start

  struct Trigger {
    long pairs;  // admitted pairs of the current job
    std::function<void()> action;
    bool fired;
  };
  std::vector<Trigger> triggers;
  std::function<void()> idle_bus;  // fills the bus while a job runs

  long in_flight = 0, max_in_flight = 0;

  // probe observations
  bool watch_probes = false;
  std::vector<long> probe_admit_edges, in_edges, command_edges, probe_command_edges;
  std::vector<uint32_t> probe_fifo_pairs, probe_rows_at_admit;
  std::vector<int> probe_window_at_admit;
  std::vector<std::pair<long, uint8_t>> probe_alpha0;

  // layer_written on each bus write, and pulses on clocks without one
  bool log_layer_writes = false;
  std::vector<std::pair<uint16_t, bool>> layer_writes;
  long stray_layer_pulses = 0;

  uint64_t data_hash = 0xCBF29CE484222325ull;
  uint64_t timing_hash = 0xCBF29CE484222325ull;

  void idle_inputs() {
    top->job_start = 0;
    top->job_abort = 0;
    top->reg_wr = 0;
    top->reg_rd = 0;
    top->reg_addr = 0;
    top->reg_wdata = 0;
    top->in_valid = 0;
    top->in_data = 0;
    top->out_ready = 1;
    top->gfx_cmd_ready = 0;
    top->gfx_rd_valid = 0;
    top->gfx_rd_data = 0;
    top->gfx_port_open = 0;
    top->gfx_far_reset = 0;
  }

  bool chance(int permille) { return permille > 0 && int(rng() % 1000) < permille; }
  int uniform(int low, int high) { return low + int(rng() % uint32_t(high - low + 1)); }

  // SHADOW OF THE REGISTER FILE

  void shadow_write(uint16_t addr, uint32_t data) {
    const RegisterInfo* info = find_register(addr);
    uint32_t value = info ? data & info->mask : 0;
    bool memory_change = false;
    switch (addr) {
      case KEY_CONTROL: regs.key_control = value; break;
      case LUMA_KEY: regs.luma_key = value; break;
      case CHROMA_KEY: regs.chroma_key = value; break;
      case CHROMA_RADIUS: regs.chroma_radius = value; break;
      case CHROMA_GAIN: regs.chroma_gain = value; break;
      case VIDEO_ALPHA: regs.video_alpha = value; break;
      case BLEND_MATTE: regs.blend_matte = value; break;
      case GFX_CONTROL: regs.gfx_control = value; break;
      case GFX_ALPHA: regs.gfx_alpha = value; break;
      case PALETTE_ADDRESS: palette_address = value; break;
      case PALETTE_DATA:
        memory_change = memories.palette[palette_address] != data;
        memories.palette[palette_address] = data;
        palette_address = (palette_address + 1) & 0xFF;
        break;
      case CHAR_CONTROL: regs.char_control = value; break;
      case CHAR_ORIGIN: regs.char_origin = value; break;
      case CHAR_SIZE: regs.char_size = value; break;
      case CHAR_ALPHA: regs.char_alpha = value; break;
      case CELL_ADDRESS: cell_address = value; break;
      case CELL_DATA:
        memory_change = memories.cells[cell_address] != (data & 0x1FFFF);
        memories.cells[cell_address] = data & 0x1FFFF;
        cell_address = (cell_address + 1) & 0xFFF;
        break;
      case FONT_ADDRESS: font_address = value; break;
      case FONT_DATA:
        memory_change = memories.font[font_address] != uint8_t(data);
        memories.font[font_address] = uint8_t(data);
        font_address = (font_address + 1) & 0xFFF;
        break;

      // The tally thickness and colours are write-only, so the shadow keeps
      // the word as written and the model applies the fields
      case TALLY_CONTROL: regs.tally_control = data; break;
      case TALLY_THICKNESS: regs.tally_thickness = data; break;
      case TALLY_PROGRAM: regs.tally_colour[0] = data; break;
      case TALLY_PREVIEW: regs.tally_colour[1] = data; break;
      case TALLY_BOTH: regs.tally_colour[2] = data; break;
      default:
        if (addr >= CHAR_COLOUR && addr < CHAR_COLOUR + 16) {
          memory_change = regs.char_colour[addr - CHAR_COLOUR] != value;
          regs.char_colour[addr - CHAR_COLOUR] = value;
        }
        break;
    }
    // RAMs and colours act at once, so a write inside a job that changes
    // one opens a new version
    if (memory_change && job && !job->done && !job->aborted) {
      Version v = job->versions.back();
      v.edge = now;
      v.memories = memories;
      for (int i = 0; i < 16; i++) v.settings.char_colour[i] = regs.char_colour[i];
      job->versions.push_back(v);
    }
  }

  void shadow_reset() {
    regs = vpu_ref::LayerSettings();
    palette_address = cell_address = font_address = 0;
  }

  // ONE CORE CLOCK

  void tick() {
    if (bus.empty() && idle_bus && job && !job->done && !job->aborted) idle_bus();

    // drive
    bool bus_op = !bus.empty();
    BusOp op = bus_op ? bus.front() : BusOp{false, 0, 0};
    top->reg_wr = bus_op && op.write;
    top->reg_rd = bus_op && !op.write;
    top->reg_addr = bus_op ? op.addr : 0;
    top->reg_wdata = bus_op ? op.data : 0;

    top->job_start = start_pending;
    top->job_abort = abort_pending;

    // A pair once offered stays offered until it is taken
    bool offer = feeding && !abort_pending && !source.empty() && now >= feed_from &&
                 (offering || !chance(in_gap_permille));
    offering = offer;
    top->in_valid = offer;
    top->in_data = offer ? source.front() : 0;

    bool ready = true;
    if (now < out_hold_until) {
      ready = false;
    } else if (out_stall_left > 0) {
      out_stall_left--;
      ready = false;
    } else if (chance(out_stall_permille)) {
      out_stall_left = uniform(0, out_burst_max - 1);
      ready = false;
    }
    top->out_ready = ready;

    port.command_stalled = port.open && chance(port.command_stall_permille);
    top->gfx_cmd_ready = port.open && !port.command_stalled && int(port.commands.size()) < kCommandDepth;
    top->gfx_rd_valid = port.open && !port.fifo.empty();
    top->gfx_rd_data = port.fifo.empty() ? 0 : port.fifo.front();
    top->gfx_port_open = port.open;
    top->gfx_far_reset = port.far_pulse;

    top->clk = 0;
    top->eval();

    // sample before the edge
    bool in_taken = top->in_valid && top->in_ready;
    bool out_taken = top->out_valid && top->out_ready;
    uint32_t out_data = top->out_data;
    bool command_taken = top->gfx_cmd_valid && top->gfx_cmd_ready;
    uint32_t command_addr = top->gfx_cmd_addr;
    int command_len = top->gfx_cmd_len;
    bool pop = top->gfx_rd_valid && top->gfx_rd_ready;
    if (bus_op && !op.write) {
      read_value = top->reg_read_value;
      read_hit = top->reg_read_hit;
    }
    bool probe_admit = top->probe_admit;
    bool probe_fifo_write = top->probe_fifo_write;
    uint32_t probe_fifo_data = top->probe_fifo_data;
    uint32_t probe_row = top->probe_row;
    bool probe_in_window = top->probe_in_window;
    bool probe_command = top->probe_gfx_cmd_taken;
    uint8_t probe_alpha = top->probe_video_alpha0;
    if (log_layer_writes) {
      if (bus_op && op.write)
        layer_writes.push_back({op.addr, bool(top->layer_written)});
      else
        stray_layer_pulses += top->layer_written;
    }

    // nothing is accepted or offered while the unit is in reset
    if (!top->rst_n) {
      CHECK(!top->in_ready && !top->out_valid && !top->gfx_cmd_valid,
            "in reset at clock %ld: in_ready %d, out_valid %d, gfx_cmd_valid %d", now, top->in_ready, top->out_valid,
            top->gfx_cmd_valid);
    }

    top->clk = 1;
    top->eval();
    now++;

    // A job starts before anything else of its clock, so a register written
    // on the clock of job_start reaches the next job only. Pairs and
    // commands on the clock of job_abort still belong to the aborted job.
    bool aborting = abort_pending;
    if (start_pending) begin_job_at_edge();
    start_pending = abort_pending = false;

    // bus
    if (bus_op) {
      if (op.write) shadow_write(op.addr, op.data);
      bus.pop_front();
    }

    // video in
    if (in_taken) {
      offering = false;
      source.pop_front();
      if (job && !job->aborted) job->admit_edge.push_back(now);
      in_flight++;
      timing_hash = fnv(timing_hash, uint64_t(now) << 2 | 1);
      if (watch_probes) in_edges.push_back(now);
    }

    // video out
    if (out_taken) {
      timing_hash = fnv(timing_hash, uint64_t(now) << 2 | 2);
      if (after_abort) {
        fail("pair %08x leaves at clock %ld after job_abort, before the next job_start", out_data, now);
      } else if (Job* leaving = draining ? draining.get() : job.get(); !leaving || leaving->done) {
        fail("pair %08x leaves at clock %ld with no frame in progress", out_data, now);
      } else {
        leaving->out.push_back(out_data);
        in_flight--;
      }
      CHECK(in_flight >= 0, "more pairs out than admitted at clock %ld", now);
    }

    // A pair may leave on the clock another is admitted, so the credit is
    // checked after both
    max_in_flight = std::max(max_in_flight, in_flight);
    CHECK(in_flight <= kCredit, "%ld pairs in flight or in the output FIFO at clock %ld, more than %d", in_flight,
          now, kCredit);

    // port 4
    if (command_taken) {
      timing_hash = fnv(timing_hash, uint64_t(now) << 2 | 3);
      take_command(command_addr, command_len);
      if (watch_probes) command_edges.push_back(now);
    }
    if (pop) {
      int owner = port.fifo_job.front();
      port.fifo.pop_front();
      port.fifo_job.pop_front();
      if (job && owner == job->index) job->pops++;
    }
    advance_port();
    if (out_taken && draining && int(draining->out.size()) == kFramePairs) {
      finish_job(*draining, false);
      draining.reset();
    } else if (out_taken && job && !job->done && int(job->out.size()) == kFramePairs) {
      finish_job(*job, true);
    }

    // probes
    if (watch_probes) {
      if (probe_admit) {
        probe_admit_edges.push_back(now);
        probe_rows_at_admit.push_back(probe_row);
        probe_window_at_admit.push_back(probe_in_window);
      }
      if (probe_fifo_write) probe_fifo_pairs.push_back(probe_fifo_data);
      if (probe_command) probe_command_edges.push_back(now);
      probe_alpha0.push_back({now, probe_alpha});
    }

    if (aborting) abort_at_edge();

    // triggers on admitted pairs
    if (job && !job->aborted) {
      for (auto& t : triggers)
        if (!t.fired && long(job->admit_edge.size()) >= t.pairs) {
          t.fired = true;
          t.action();
        }
    }
  }

  void run(long clocks) {
    for (long i = 0; i < clocks; i++) tick();
  }

  // PORT MODEL

  void take_command(uint32_t addr, int len) {
    CHECK(port.open, "command taken while the port is closed");
    CHECK(!after_abort, "port 4 command %06x+%d at clock %ld after job_abort, before the next job_start", addr, len,
          now);
    CHECK(!after_far_reset, "port 4 command %06x+%d at clock %ld after a far reset, before the next job_start", addr,
          len, now);
    CHECK(len >= 1 && len <= 256, "burst length %d", len);
    CHECK((addr >> 8) == ((addr + uint32_t(len) - 1) >> 8), "burst %06x+%d crosses a 256-word block", addr, len);
    if (job && !after_abort && !after_far_reset) {
      if (!job->gfx_on) {
        fail("port 4 command %06x+%d with the plane disabled", addr, len);
      } else if (job->commands_taken >= job->commands.size()) {
        fail("port 4 command %06x+%d past the last row of the plane", addr, len);
      } else {
        auto want = job->commands[job->commands_taken];
        CHECK(addr == want.first && len == want.second, "port 4 command %zu is %06x+%d, expected %06x+%d",
              job->commands_taken, addr, len, want.first, want.second);
      }
      job->commands_taken++;
    }
    int owner = job && !after_abort && !after_far_reset ? job->index : -1;
    port.commands.push_back({addr, len, now, owner});
  }

  uint32_t memory_word(uint32_t addr) {
    for (int g = 0; g < 2; g++)
      if (addr >= plane_base(g) && addr < plane_base(g) + gfx_plane_words()) return plane[g][addr - plane_base(g)];
    return 0xDEADBEEFu;
  }

  void advance_port() {
    port.far_pulse = false;
    if (!port.open && port.reopen_at >= 0) {
      if (now + 1 == port.reopen_at && port.reopen_far) {
        port.far_pulse = true;
        after_far_reset = true;
      } else if (now >= port.reopen_at) {
        port.open = true;
        port.reopen_at = -1;
      }
      return;
    }
    if (!port.open) return;
    if (now < port.stall_until) return;
    if (chance(port.stall_permille)) {
      port.stall_until = now + uniform(1, port.stall_max);
      return;
    }
    if (port.burst_left == 0 && !port.commands.empty()) {
      auto& head = port.commands.front();
      if (port.grant_at < 0 && port.space_left() >= head.len)
        port.grant_at = std::max(now, head.arrived) + uniform(port.latency_min, port.latency_max);
      if (port.grant_at >= 0 && now >= port.grant_at) {
        port.burst_addr = head.addr;
        port.burst_left = head.len;
        port.burst_job = head.job;
        port.commands.pop_front();
        port.grant_at = -1;
      }
    }
    int rate = uniform(0, port.max_rate);
    for (int i = 0; i < rate && port.burst_left > 0; i++) {
      port.fifo.push_back(memory_word(port.burst_addr));
      port.fifo_job.push_back(port.burst_job);
      port.burst_addr++;
      port.burst_left--;
    }
  }

  // JOBS

  static std::vector<std::pair<uint32_t, int>> plane_commands(int g) {
    std::vector<std::pair<uint32_t, int>> list;
    for (int r = 0; r < V_ACTIVE; r++) {
      uint32_t addr = plane_base(g) + uint32_t(r) * sizes().gfx_stride;
      uint32_t end = addr + kGfxWords;
      while (addr < end) {
        uint32_t block_end = (addr | 0xFF) + 1;
        uint32_t stop = std::min(end, block_end);
        list.push_back({addr, int(stop - addr)});
        addr = stop;
      }
    }
    return list;
  }

  // Pulses job_start on the next clock and feeds the frame from a few clocks later.
  void start_job(const vpu_ref::Frame& video, int first_pair_delay = -1) {
    CHECK(!job || job->done || job->aborted || (!draining && long(job->admit_edge.size()) == kFramePairs),
          "a job starts while the last one is still admitting pairs");
    pending_video = video;
    start_pending = true;
    feed_delay = first_pair_delay >= 0 ? first_pair_delay : uniform(1, 20);
    tick();
  }

  void begin_job_at_edge() {
    bool overlap = job && !job->done && !job->aborted;
    if (overlap) draining = std::move(job);
    job.reset(new Job);
    job->index = jobs_started++;
    job->video = pending_video;
    job->start_edge = now;
    Version v{now, regs, memories};
    job->versions.push_back(v);
    job->gfx_on = regs.gfx_control & 1;
    job->plane = (regs.gfx_control >> 1) & 1;
    if (job->gfx_on) job->commands = plane_commands(job->plane);
    after_abort = false;
    after_far_reset = false;
    if (!overlap) in_flight = 0;
    source.assign(job->video.words.begin(), job->video.words.end());
    feed_from = now + feed_delay - 1;
    feeding = true;
    triggers.clear();
  }

  void abort_job() {
    abort_pending = true;
    tick();
  }

  void abort_at_edge() {
    if (job) job->aborted = true;
    draining.reset();
    after_abort = true;
    feeding = false;
    offering = false;
    source.clear();
    in_flight = 0;
    triggers.clear();
  }

  // A frame that leaves behind a newer job shares the port and the credit
  // with it, so only the newest frame is checked for an idle port and an
  // empty pipeline.
  void finish_job(Job& j, bool newest) {
    j.done = true;
    if (newest) {
      feeding = false;
      CHECK(in_flight == 0, "%ld pairs still counted in flight at the end of the frame", in_flight);
    }
    check_frame(j, newest);
    for (uint32_t w : j.out) data_hash = fnv(data_hash, w);
  }

  // Runs the current job until its last pair has left, then a few idle clocks.
  bool finish(long limit = 0) {
    if (!job) return false;
    if (limit == 0) limit = 40L * kFramePairs + 20000;
    long start = now;
    while (!job->done && now - start < limit) tick();
    if (!job->done) {
      fail("time-out after %ld clocks: %zu of %d pairs out, %zu admitted, %zu of %zu commands, %ld words popped",
           limit, job->out.size(), kFramePairs, job->admit_edge.size(), job->commands_taken, job->commands.size(),
           job->pops);
      job->aborted = true;
      return false;
    }
    run(uniform(2, 30));
    return true;
  }

  bool run_frame(const vpu_ref::Frame& video, int first_pair_delay = -1) {
    start_job(video, first_pair_delay);
    return finish();
  }

  void at_pair(long pairs, std::function<void()> action) { triggers.push_back({pairs, std::move(action), false}); }

  // EXPECTED FRAME

  std::vector<uint32_t> expected(const Job& j, const Version& v) {
    std::vector<uint32_t> gfx;
    if (v.settings.gfx_control & 1) gfx = plane[(v.settings.gfx_control >> 1) & 1];
    return vpu_ref::compose(j.video, v.settings, v.memories, gfx).words;
  }

  // Each RAM or colour write of the job gives a window of pairs, from those
  // admitted well before the write to those admitted just after it, inside
  // which the frame must switch once from the old contents to the new.
  static constexpr long kWindowBefore = 40, kWindowAfter = 3;

  void check_frame(const Job& j, bool port_idle) {
    size_t n = size_t(kFramePairs);
    CHECK(j.out.size() == n, "frame %d has %zu pairs, expected %zu", j.index, j.out.size(), n);
    if (j.out.size() != n) return;
    if (j.gfx_on) {
      CHECK(!port_idle || (port.fifo.empty() && port.commands.empty() && port.burst_left == 0),
            "frame %d ends with %zu words and %zu commands left at port 4", j.index, port.fifo.size(),
            port.commands.size());
      CHECK(j.pops == long(V_ACTIVE) * kGfxWords, "frame %d popped %ld graphics words, expected %d", j.index, j.pops,
            V_ACTIVE * kGfxWords);
      CHECK(j.commands_taken == j.commands.size(), "frame %d took %zu port 4 commands, expected %zu", j.index,
            j.commands_taken, j.commands.size());
    } else {
      CHECK(j.pops == 0, "frame %d popped %ld graphics words with the plane disabled", j.index, j.pops);
    }

    std::vector<std::vector<uint32_t>> want;
    for (const auto& v : j.versions) want.push_back(expected(j, v));

    int mismatches = 0;
    auto compare = [&](size_t k, int v) {
      if (j.out[k] == want[size_t(v)][k]) return;
      if (mismatches++ < 4)
        fail("frame %d row %zu pair %zu: got %08x, expected %08x (input %08x, version %d)", j.index, k / kPairs,
             k % kPairs, j.out[k], want[size_t(v)][k], j.video.words[k], v);
    };
    auto count_admitted = [&](long edge) {
      return size_t(std::upper_bound(j.admit_edge.begin(), j.admit_edge.end(), edge) - j.admit_edge.begin());
    };

    size_t k = 0;
    for (size_t v = 1; v < j.versions.size(); v++) {
      size_t lo = std::max(k, count_admitted(j.versions[v].edge - kWindowBefore));
      size_t hi = std::max(lo, count_admitted(j.versions[v].edge + kWindowAfter));
      for (; k < lo; k++) compare(k, int(v - 1));
      bool split = false;
      for (size_t s = lo; s <= hi && !split; s++) {
        bool ok = true;
        for (size_t i = lo; i < hi && ok; i++) ok = j.out[i] == want[i < s ? v - 1 : v][i];
        split = ok;
      }
      if (!split) {
        mismatches++;
        fail("frame %d: pairs %zu to %zu around the write at clock %ld are neither old then new contents", j.index,
             lo, hi, j.versions[v].edge);
      }
      k = hi;
    }
    for (; k < n; k++) compare(k, int(j.versions.size() - 1));
    if (mismatches > 4) fail("frame %d: %d pairs differ", j.index, mismatches);
  }

  // HOST ACCESS

  void write(uint16_t addr, uint32_t data) { bus.push_back({true, addr, data}); }

  void flush_bus() {
    while (!bus.empty()) tick();
  }

  uint32_t read(uint16_t addr, bool& hit) {
    flush_bus();
    bus.push_back({false, addr, 0});
    tick();
    hit = read_hit;
    return read_value;
  }

  void load_palette(const uint32_t* entries) {
    write(PALETTE_ADDRESS, 0);
    for (int i = 0; i < 256; i++) write(PALETTE_DATA, entries[i]);
    flush_bus();
  }

  void load_font(const uint8_t* rows) {
    write(FONT_ADDRESS, 0);
    for (int i = 0; i < 4096; i++) write(FONT_DATA, rows[i]);
    flush_bus();
  }

  void load_cells(const uint32_t* cells) {
    write(CELL_ADDRESS, 0);
    for (int i = 0; i < 4096; i++) write(CELL_DATA, cells[i]);
    flush_bus();
  }

  void load_colours(const uint32_t* colours) {
    for (int i = 0; i < 16; i++) write(uint16_t(CHAR_COLOUR + i), colours[i]);
    flush_bus();
  }

  void load_settings(const vpu_ref::LayerSettings& s) {
    write(KEY_CONTROL, s.key_control);
    write(LUMA_KEY, s.luma_key);
    write(CHROMA_KEY, s.chroma_key);
    write(CHROMA_RADIUS, s.chroma_radius);
    write(CHROMA_GAIN, s.chroma_gain);
    write(VIDEO_ALPHA, s.video_alpha);
    write(BLEND_MATTE, s.blend_matte);
    write(GFX_CONTROL, s.gfx_control);
    write(GFX_ALPHA, s.gfx_alpha);
    write(CHAR_CONTROL, s.char_control);
    write(CHAR_ORIGIN, s.char_origin);
    write(CHAR_SIZE, s.char_size);
    write(CHAR_ALPHA, s.char_alpha);
    write_tally(s);
    load_colours(s.char_colour);
  }

  void write_tally(const vpu_ref::LayerSettings& s) {
    write(TALLY_CONTROL, s.tally_control);
    write(TALLY_THICKNESS, s.tally_thickness);
    write(TALLY_PROGRAM, s.tally_colour[0]);
    write(TALLY_PREVIEW, s.tally_colour[1]);
    write(TALLY_BOTH, s.tally_colour[2]);
  }

  // RESET

  // Core reset for the given clocks, in the middle of whatever runs. The
  // input keeps offering pairs and the output stays ready meanwhile.
  void hold_reset(int clocks) {
    top->rst_n = 0;
    bus.clear();
    job.reset();
    draining.reset();
    triggers.clear();
    idle_bus = nullptr;
    start_pending = abort_pending = false;
    after_abort = after_far_reset = false;
    in_flight = max_in_flight = 0;
    port = Port();
    port.close(now, clocks + 2, false);
    out_hold_until = 0;
    out_stall_left = 0;
    source.assign(64, 0x80808080u);
    feeding = true;
    feed_from = 0;
    run(clocks);
    feeding = false;
    offering = false;
    source.clear();
    top->rst_n = 1;
    shadow_reset();
  }

  void reset() {
    hold_reset(4);
    run(4);
  }

 private:
  vpu_ref::Frame pending_video;
  int feed_delay = 1;
};

}  // namespace compose_tb
