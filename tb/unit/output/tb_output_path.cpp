#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Voutput_path.h"
#include "Voutput_path___024root.h"
#include "verilated.h"

#ifndef H_ACTIVE
#define H_ACTIVE 64
#endif
#ifndef V_ACTIVE
#define V_ACTIVE 16
#endif
#ifndef H_TOTAL
#define H_TOTAL 96
#endif
#ifndef H_TOTAL_50
#define H_TOTAL_50 116
#endif
#ifndef V_TOTAL
#define V_TOTAL 24
#endif
#ifndef V_START
#define V_START 5
#endif
#ifndef FIFO_WORDS
#define FIFO_WORDS 1024
#endif

namespace {

// RASTER CONSTANTS

constexpr int kWords = H_ACTIVE / 2;
constexpr int kHalf = H_TOTAL / 2;
constexpr int kFrameClocks = kHalf * V_TOTAL;
constexpr int kHalf50 = H_TOTAL_50 / 2;

// 1080p60 is standard 0 and 1080p50 standard 1
int line_samples(int standard) { return standard ? H_TOTAL_50 : H_TOTAL; }
int half_line(int standard) { return standard ? kHalf50 : kHalf; }
int frame_clocks(int standard) { return half_line(standard) * V_TOTAL; }
int restart_lead(int standard) { return 1 + (256 + half_line(standard) - 1) / half_line(standard); }
constexpr int kLineStride = [] {
  int s = 1;
  while (s < kWords) s <<= 1;
  return s;
}();
constexpr uint32_t kSlotWords = uint32_t(V_ACTIVE) * kLineStride;
constexpr uint32_t kBlackPair = 0x10801080u;
constexpr int kFifoWords = FIFO_WORDS;
constexpr int kCmdDepth = 16;
constexpr int kMsgDepth = 4;

bool active_line(int line) { return line >= V_START && line < V_START + V_ACTIVE; }

uint16_t extend(uint8_t s) {
  if (s == 0x00) return 0x004;
  if (s == 0xFF) return 0x3FB;
  return uint16_t(s) << 2;
}

uint16_t xyz(bool v, bool h) {
  unsigned f = 0;
  return uint16_t((1u << 9) | (f << 8) | (v << 7) | (h << 6) | ((v ^ h) << 5) | ((f ^ h) << 4) |
                  ((f ^ v) << 3) | ((f ^ v ^ h) << 2));
}

// Reflected form of x^18 + x^5 + x^4 + 1, fed least significant bit first.
uint32_t crc_word(uint32_t crc, uint16_t word) {
  for (int i = 0; i < 10; i++) {
    bool feedback = ((crc ^ (word >> i)) & 1) != 0;
    crc >>= 1;
    if (feedback) crc ^= 0x23000;
  }
  return crc;
}

// FRAME CONTENTS

// Buffer b written for the g-th time holds this word at (row, word). Some
// samples are forced to 00 and FF to exercise the clamp, and no word is black
// so that an underflow can be told from data.
uint32_t content(int buffer, uint32_t gen, int row, int word) {
  uint32_t x = uint32_t(buffer) * 0x9E3779B1u ^ gen * 0x85EBCA77u ^ uint32_t(row) * 0xC2B2AE3Du ^
               uint32_t(word) * 0x27D4EB2Fu;
  x ^= x >> 15;
  x *= 0x2C1B3C6Du;
  x ^= x >> 12;
  if (word % 7 == 0) x &= 0x00FFFFFFu;
  if (word % 11 == 3) x |= 0x000000FFu;
  if (word % 13 == 5) x |= 0xFF000000u;
  if (x == kBlackPair) x ^= 0x00010000u;
  return x;
}

struct Samples {
  uint16_t y0, c0, y1, c1;
};

Samples pair_samples(uint32_t pair) {
  return {extend(pair >> 24), extend((pair >> 16) & 0xFF), extend((pair >> 8) & 0xFF),
          extend(pair & 0xFF)};
}

// CHECK BOOKKEEPING

struct Phase {
  std::string name;
  int failures = 0;
};

std::vector<Phase> phases;
int total_reports = 0;

void fail(const char* fmt, ...) __attribute__((format(printf, 1, 2)));
void fail(const char* fmt, ...) {
  if (phases.empty()) phases.push_back({"setup"});
  phases.back().failures++;
  if (total_reports++ < 40) {
    va_list args;
    va_start(args, fmt);
    std::printf("FAIL [%s] ", phases.back().name.c_str());
    std::vprintf(fmt, args);
    std::printf("\n");
    va_end(args);
  }
}

#define CHECK(cond, ...)            \
  do {                              \
    if (!(cond)) fail(__VA_ARGS__); \
  } while (0)

// TRIPLE-BUFFER REFERENCE

struct OwnerModel {
  bool shown_valid = false;
  int shown = 0;
  bool newest_valid = false;
  int newest = 0;

  int grant() const {
    for (int b = 0; b < 3; b++)
      if (!(newest_valid && newest == b) && !(shown_valid && shown == b)) return b;
    return -1;
  }
  bool done(int b) {
    bool dropped = newest_valid && newest != b;
    newest_valid = true;
    newest = b;
    return dropped;
  }
  bool frame_start() {
    if (!newest_valid) return false;
    shown_valid = true;
    shown = newest;
    newest_valid = false;
    return true;
  }
};

struct Counts {
  long shown = 0, repeated = 0, dropped = 0, underflows = 0, matte = 0;
};

// EXPECTED FRAME

struct Frame {
  bool matte = true;
  uint32_t matte_color = 0;
  int buffer = 0;
  uint32_t gen = 0;
  bool relaxed = false;  // underflow or port loss expected inside
};

// PORT MODEL

struct Command {
  uint32_t addr;
  int len;
  long ready_at;
};

struct Port {
  bool open = false;
  bool far_pulse = false;
  long reopen_at = -1;
  bool reopen_far = false;
  std::deque<Command> commands;
  std::deque<uint32_t> fifo;
  uint32_t burst_addr = 0;
  int burst_left = 0;
  long stall_until = 0;
  int max_rate = 2;

  int held() const {
    int n = int(fifo.size()) + burst_left;
    for (const auto& c : commands) n += c.len;
    return n;
  }
  void close(long now, long clocks, bool far) {
    open = false;
    commands.clear();
    fifo.clear();
    burst_left = 0;
    reopen_at = now + clocks;
    reopen_far = far;
  }
};

// SIMULATION

class Bench {
 public:
  Bench() : ctx(new VerilatedContext), top(new Voutput_path(ctx.get())), rng(12345) {
    top->rst_n = 0;
    top->por_n = 0;
    top->cfg_standard = 0;
    top->clk = 0;
    top->cfg_matte = 0x108080;
    top->cfg_loss_matte = 0;
    top->input_lost_async = 0;
    drive();
    top->eval();
  }

  ~Bench() { top->final(); }

  std::unique_ptr<VerilatedContext> ctx;
  std::unique_ptr<Voutput_path> top;
  std::mt19937 rng;
  long now = 0;

  // message FIFOs, core side
  std::deque<uint32_t> to_owner;
  std::deque<uint32_t> from_owner;
  bool messages_open = false;
  long messages_open_at = 0;

  Port port;
  OwnerModel owner;
  Counts expect, seen;
  uint32_t gen[3] = {0, 0, 0};

  // core model
  bool core_running = false;
  bool core_holds = false;
  int core_buffer = 0;
  long core_done_at = 0;
  bool core_request_sent = false;
  int write_min = kFrameClocks / 4, write_max = kFrameClocks * 5 / 2;
  std::deque<int> expected_grants;

  // frame expectations
  Frame latest;
  bool have_frame = false;
  bool loss_active = false;
  long black_words = 0;

  // black words of each row, one vector a frame, while collecting
  bool collect_rows = false;
  std::vector<std::vector<long>> rows_black;
  std::vector<std::pair<size_t, int>> restarts;  // frame in rows_black, restart line
  long frames_checked = 0;
  long lines_checked = 0;
  long status_check_at = -1;

  // decoder
  std::vector<uint16_t> y_line, c_line;
  bool synced = false;
  int last_line = 0;

  // standard taken at each frame start, and the decoded lines' own
  int standard = 0;                      // in use by the raster
  std::deque<int> frame_standards;       // taken at frame starts not yet decoded
  int line_standard = 0;                 // of the frame being decoded
  long last_frame_start = -1;
  int last_frame_standard = 0;
  bool fresh_sync = true;
  long frame_lengths_checked = 0;
  std::vector<std::pair<int, int>> leads;  // standard and lines of each restart

  // CORE SIDE

  void send(uint32_t message) {
    if (!messages_open) return;
    CHECK(to_owner.size() < kMsgDepth, "message FIFO overflow in the testbench");
    to_owner.push_back(message);
  }
  void send_request() { send(0x40000000u); }
  void send_done(int b) { send(0x50000000u | uint32_t(b)); }

  void core_step() {
    while (!from_owner.empty()) {
      uint32_t m = from_owner.front();
      from_owner.pop_front();
      CHECK((m >> 2) == (0x60000000u >> 2), "bad message to core %08x", m);
      int b = m & 3;
      core_holds = true;
      core_buffer = b;
      core_done_at = now + write_min + long(rng() % uint32_t(write_max - write_min + 1));
    }
    if (core_running && core_holds && now >= core_done_at && messages_open && to_owner.size() < 3) {
      // the buffer must be neither shown nor waiting to be shown while written
      CHECK(!(owner.shown_valid && owner.shown == core_buffer), "core wrote shown buffer %d", core_buffer);
      CHECK(!(owner.newest_valid && owner.newest == core_buffer), "core wrote newest buffer %d", core_buffer);
      gen[core_buffer]++;
      send_done(core_buffer);
      send_request();
      core_holds = false;
    }
  }

  // PINS

  void drive() {
    top->tb_in_rd_empty = !messages_open || to_owner.empty();
    top->tb_in_rd_data = to_owner.empty() ? 0 : to_owner.front();
    top->tb_in_r_open = messages_open;
    top->tb_in_r_far_reset = 0;
    top->tb_out_wr_full = !messages_open || from_owner.size() >= kMsgDepth;
    top->tb_out_w_open = messages_open;
    top->tb_out_w_far_reset = 0;
    top->fr_cmd_ready = port.open && port.commands.size() < kCmdDepth;
    top->fr_rd_valid = port.open && !port.fifo.empty();
    top->fr_rd_data = port.fifo.empty() ? 0 : port.fifo.front();
    top->fr_port_open = port.open;
    top->fr_far_reset = port.far_pulse;
  }

  // One clock of the output domain.
  void tick() {
    drive();
    top->clk = 0;
    top->eval();

    auto* root = top->rootp;
    bool frame_start = root->output_path__DOT__frame_start;
    bool in_reset = !top->rst_n;
    bool msg_pop = top->tb_in_rd_en && !top->tb_in_rd_empty;
    bool msg_push = top->tb_out_wr_en && !top->tb_out_wr_full;
    uint32_t msg_in = top->tb_in_rd_data;
    uint32_t msg_out = top->tb_out_wr_data;
    bool issue = top->fr_cmd_valid && top->fr_cmd_ready;
    uint32_t cmd_addr = top->fr_cmd_addr;
    int cmd_len = top->fr_cmd_len;
    bool cmd_write = top->fr_cmd_write;
    bool pop = top->fr_rd_valid && top->fr_rd_ready;
    if (collect_rows && root->output_path__DOT__restart)
      restarts.push_back({rows_black.size(), int(root->output_path__DOT__restart_line)});
    if (root->output_path__DOT__restart)
      leads.push_back({standard, (int(root->output_path__DOT__restart_line) - int(top->probe_line) + 2048) % 2048});
    bool por = !top->por_n;
    int select = top->cfg_standard;

    top->clk = 1;
    top->eval();
    now++;

    // The formatter takes the register in the clock of every frame start,
    // which a reset holds, and only power-on returns it to 1080p60
    if (por) standard = 0;
    else if (frame_start) standard = select;
    if (!por && frame_start && !in_reset) {
      long length = now - 1 - last_frame_start;
      if (last_frame_start >= 0) {
        CHECK(length == frame_clocks(last_frame_standard), "frame of %ld clocks, expected %d", length,
              frame_clocks(last_frame_standard));
        frame_lengths_checked++;
      }
      last_frame_start = now - 1;
      last_frame_standard = standard;
      frame_standards.push_back(standard);
    }
    if (top->por_n)
      CHECK(top->status_standard == standard, "status standard %d, expected %d", top->status_standard, standard);

    // owner reference, in the order the design saw things
    if (!in_reset) {
      CHECK(!(msg_pop && frame_start), "message taken on a frame start");
      if (msg_pop) {
        to_owner.pop_front();
        if (msg_in == 0x40000000u) {
          expected_grants.push_back(owner.grant());
        } else if ((msg_in >> 2) == (0x50000000u >> 2) && (msg_in & 3) != 3) {
          if (owner.done(msg_in & 3)) expect.dropped++;
        }
      }
      if (msg_push) {
        CHECK(!expected_grants.empty(), "GRANT %08x without a REQUEST", msg_out);
        if (!expected_grants.empty()) {
          CHECK(msg_out == (0x60000000u | uint32_t(expected_grants.front())), "GRANT %08x, expected buffer %d",
                msg_out, expected_grants.front());
          expected_grants.pop_front();
        }
        from_owner.push_back(msg_out);
      }
      if (frame_start) on_frame_start();
    }

    // port model
    port.far_pulse = false;
    if (issue) {
      CHECK(!cmd_write, "write command from the frame reader");
      CHECK(cmd_len >= 1 && cmd_len <= 256, "burst length %d", cmd_len);
      CHECK((cmd_addr & ~0xFFu) == ((cmd_addr + cmd_len - 1) & ~0xFFu), "burst %06x+%d crosses a block", cmd_addr,
            cmd_len);
      CHECK(cmd_addr + cmd_len <= 3 * kSlotWords, "burst %06x outside the triple buffer", cmd_addr);
      port.commands.push_back({cmd_addr, cmd_len, now + 4 + long(rng() % 16)});
      CHECK(port.held() <= kFifoWords, "reader queued %d words, more than the read FIFO holds", port.held());
    }
    if (pop) port.fifo.pop_front();
    if (!port.open && port.reopen_at >= 0 && now >= port.reopen_at && top->rst_n) {
      port.open = true;
      port.far_pulse = port.reopen_far;
      port.reopen_at = -1;
    }
    if (port.open && now >= port.stall_until) {
      int rate = int(rng() % uint32_t(port.max_rate + 1));
      for (int i = 0; i < rate; i++) {
        if (port.burst_left == 0 && !port.commands.empty() && port.commands.front().ready_at <= now &&
            int(port.fifo.size()) + port.commands.front().len <= kFifoWords) {
          port.burst_addr = port.commands.front().addr;
          port.burst_left = port.commands.front().len;
          port.commands.pop_front();
        }
        if (port.burst_left == 0) break;
        port.fifo.push_back(memory(port.burst_addr));
        port.burst_addr++;
        port.burst_left--;
      }
    }

    if (!messages_open && top->rst_n && now >= messages_open_at) messages_open = true;

    core_step();
    observe();
  }

  uint32_t memory(uint32_t addr) {
    int b = int(addr / kSlotWords);
    uint32_t offset = addr % kSlotWords;
    int row = int(offset / kLineStride);
    int word = int(offset % kLineStride);
    if (b > 2 || word >= kWords) return 0xDEADBEEFu;
    return content(b, gen[b], row, word);
  }

  void on_frame_start() {
    bool took = owner.frame_start();
    bool lost = top->input_lost_async;
    bool matte = !owner.shown_valid || (lost && top->cfg_loss_matte);
    if (matte)
      expect.matte++;
    else if (took)
      expect.shown++;
    else
      expect.repeated++;
    latest = Frame{};
    latest.matte = matte;
    latest.matte_color = top->cfg_matte;
    latest.buffer = owner.shown;
    latest.gen = gen[owner.shown];
    latest.relaxed = !port.open;
    have_frame = true;
    status_check_at = now + 4;
  }

  // OUTPUT SIDE

  void observe() {
    seen.shown += top->ev_frames_shown;
    seen.repeated += top->ev_frames_repeated;
    seen.dropped += top->ev_frames_dropped;
    seen.underflows += top->ev_underflows;
    seen.matte += top->ev_matte_frames;

    if (now == status_check_at && top->rst_n) {
      auto* root = top->rootp;
      CHECK(root->output_path__DOT__shown_valid == owner.shown_valid, "shown valid %d, expected %d",
            root->output_path__DOT__shown_valid, owner.shown_valid);
      if (owner.shown_valid)
        CHECK(root->output_path__DOT__shown_index == owner.shown, "shown index %d, expected %d",
              root->output_path__DOT__shown_index, owner.shown);
      CHECK(root->output_path__DOT__frame_matte == latest.matte, "frame matte %d, expected %d",
            root->output_path__DOT__frame_matte, latest.matte);
      CHECK(top->status_shown_valid == owner.shown_valid, "status shown valid");
      CHECK(top->status_input_lost == top->input_lost_async, "status input lost");
    }

    uint32_t p0 = top->vout_pix0, p1 = top->vout_pix1;
    push_sample(p0 >> 10, p0 & 0x3FF);
    push_sample(p1 >> 10, p1 & 0x3FF);
  }

  void push_sample(uint16_t y, uint16_t c) {
    y_line.push_back(y);
    c_line.push_back(c);
    size_t n = y_line.size();
    if (n >= 4 && y_line[n - 4] == 0x3FF && y_line[n - 3] == 0 && y_line[n - 2] == 0 && (y & 0x240) == 0x200) {
      // SAV closes a line
      if (synced) check_line();
      else fresh_sync = true;
      synced = true;
      y_line.clear();
      c_line.clear();
    }
  }

  void check_line() {
    lines_checked++;
    const int e = H_ACTIVE;
    if (int(y_line.size()) < e + 8) {
      fail("line after %d has %zu samples", last_line, y_line.size());
      synced = false;
      return;
    }

    // line number, and the length of the standard of its frame
    uint16_t ln0 = y_line[e + 4], ln1 = y_line[e + 5];
    int line = ((ln0 >> 2) & 0x7F) | (((ln1 >> 2) & 0xF) << 7);
    // The first line after a sync belongs to the newest frame start
    if (fresh_sync && !frame_standards.empty()) {
      line_standard = frame_standards.back();
      frame_standards.clear();
    } else if (line == 1 && !frame_standards.empty()) {
      line_standard = frame_standards.front();
      frame_standards.pop_front();
    }
    fresh_sync = false;
    const int h = int(y_line.size());
    CHECK(h == line_samples(line_standard), "line %d has %d samples, expected %d", line, h,
          line_samples(line_standard));
    if (h != line_samples(line_standard)) {
      synced = false;
      return;
    }
    CHECK(((ln0 >> 9) & 1) == (((ln0 >> 8) & 1) ^ 1) && (ln0 & 3) == 0, "LN0 %03x", ln0);
    CHECK((ln1 & 0x3C3) == 0x200, "LN1 %03x", ln1);
    if (last_line != 0) {
      int want = last_line == V_TOTAL ? 1 : last_line + 1;
      CHECK(line == want, "line %d follows line %d", line, last_line);
    }
    last_line = line;
    int next = line == V_TOTAL ? 1 : line + 1;

    for (int ch = 0; ch < 2; ch++) {
      const auto& s = ch ? c_line : y_line;
      const char* name = ch ? "C" : "Y";

      // timing references
      CHECK(s[e] == 0x3FF && s[e + 1] == 0 && s[e + 2] == 0, "%s EAV line %d", name, line);
      CHECK(s[e + 3] == xyz(!active_line(line), true), "%s EAV XYZ %03x line %d", name, s[e + 3], line);
      CHECK(s[h - 4] == 0x3FF && s[h - 3] == 0 && s[h - 2] == 0, "%s SAV line %d", name, line);
      CHECK(s[h - 1] == xyz(!active_line(next), false), "%s SAV XYZ %03x line %d", name, s[h - 1], line);
      CHECK(s[e + 4] == y_line[e + 4] && s[e + 5] == y_line[e + 5], "%s LN differs from Y", name);

      // CRC
      uint32_t crc = 0;
      for (int i = 0; i < e + 6; i++) crc = crc_word(crc, s[i]);
      uint16_t cr0 = uint16_t(((~crc >> 8) & 1) << 9 | (crc & 0x1FF));
      uint16_t cr1 = uint16_t(((~crc >> 17) & 1) << 9 | ((crc >> 9) & 0x1FF));
      CHECK(s[e + 6] == cr0 && s[e + 7] == cr1, "%s CRC %03x %03x, expected %03x %03x line %d", name, s[e + 6],
            s[e + 7], cr0, cr1, line);

      // blanking
      uint16_t blank = ch ? 0x200 : 0x040;
      for (int i = e + 8; i < h - 4; i++)
        CHECK(s[i] == blank, "%s blanking %03x at %d line %d", name, s[i], i, line);

      // reserved codes
      for (int i = 0; i < e; i++)
        CHECK(s[i] >= 0x004 && s[i] <= 0x3FB, "%s reserved code %03x at %d line %d", name, s[i], i, line);
    }

    // active samples
    if (!active_line(line)) {
      for (int i = 0; i < e; i++)
        CHECK(y_line[i] == 0x040 && c_line[i] == 0x200, "blanking line %d sample %d", line, i);
      return;
    }
    if (!have_frame) return;
    int row = line - V_START;
    std::vector<uint32_t> got(kWords);
    for (int w = 0; w < kWords; w++)
      got[w] = uint32_t(y_line[2 * w]) << 30 | uint32_t(c_line[2 * w]) << 20 | uint32_t(y_line[2 * w + 1]) << 10 |
               c_line[2 * w + 1];
    auto pack = [](uint32_t pair) {
      Samples s = pair_samples(pair);
      return uint32_t(s.y0) << 30 | uint32_t(s.c0) << 20 | uint32_t(s.y1) << 10 | s.c1;
    };
    if (row == 0) frames_checked++;
    if (collect_rows && row == 0 && !latest.matte) rows_black.emplace_back(V_ACTIVE, -1);
    long* row_black = collect_rows && !latest.matte && !rows_black.empty() ? &rows_black.back()[row] : nullptr;
    if (row_black) *row_black = 0;

    if (latest.matte) {
      uint32_t m = latest.matte_color;
      uint32_t want = pack((m >> 16) << 24 | ((m >> 8) & 0xFF) << 16 | (m >> 16) << 8 | (m & 0xFF));
      for (int w = 0; w < kWords; w++) CHECK(got[w] == want, "matte word %d line %d", w, line);
      return;
    }

    std::vector<uint32_t> want(kWords);
    for (int w = 0; w < kWords; w++) want[w] = pack(content(latest.buffer, latest.gen, row, w));
    if (!latest.relaxed) {
      for (int w = 0; w < kWords; w++)
        CHECK(got[w] == want[w], "buffer %d gen %u row %d word %d: %08x, expected %08x", latest.buffer,
              latest.gen, row, w, got[w], want[w]);
      return;
    }

    // Underflow or port loss: every word is its own or black
    uint32_t black = pack(kBlackPair);
    for (int w = 0; w < kWords; w++) {
      if (got[w] == black) {
        black_words++;
        if (row_black) ++*row_black;
        continue;
      }
      CHECK(got[w] == want[w], "buffer %d gen %u row %d word %d: %08x, neither its own %08x nor black",
            latest.buffer, latest.gen, row, w, got[w], want[w]);
    }
  }

  // TEST CONTROL

  void run(long clocks) {
    for (long i = 0; i < clocks; i++) tick();
  }

  void run_frames(int frames) { run(long(frames) * frame_clocks(standard)); }

  // Up to the clock of the next frame start, where the formatter takes the register
  void run_to_frame_start() {
    while (!top->rootp->output_path__DOT__frame_start) tick();
  }

  // Run to a given raster position of the next frame (clocks after frame start).
  void run_to_frame_offset(long offset) {
    while (!top->rootp->output_path__DOT__frame_start) tick();
    run(offset + 1);
  }

  // A standard given is written halfway through the reset
  void reset_output(long clocks, int standard_in_reset = -1) {
    top->rst_n = 0;
    messages_open = false;
    to_owner.clear();
    from_owner.clear();
    expected_grants.clear();
    port.close(now, clocks + 6, false);
    owner = OwnerModel{};
    have_frame = false;
    synced = false;
    last_line = 0;
    y_line.clear();
    c_line.clear();
    frame_standards.clear();
    last_frame_start = -1;
    run(clocks / 2);
    if (standard_in_reset >= 0) top->cfg_standard = standard_in_reset;
    run(clocks - clocks / 2);
    top->rst_n = 1;
    top->por_n = 1;
    messages_open_at = now + 4;
    port.reopen_at = now + 6;
  }

  void check_counts(const char* where) {
    run(4);  // let the event pulses of a frame start that just happened arrive
    CHECK(seen.shown == expect.shown, "%s: frames shown %ld, expected %ld", where, seen.shown, expect.shown);
    CHECK(seen.repeated == expect.repeated, "%s: frames repeated %ld, expected %ld", where, seen.repeated,
          expect.repeated);
    CHECK(seen.dropped == expect.dropped, "%s: frames dropped %ld, expected %ld", where, seen.dropped,
          expect.dropped);
    CHECK(seen.matte == expect.matte, "%s: matte frames %ld, expected %ld", where, seen.matte, expect.matte);
  }

  // Every resynchronization restarts its lead of lines ahead for the standard in use
  void check_leads(const char* where) {
    for (auto [in_use, lines] : leads)
      CHECK(lines == restart_lead(in_use), "%s: restart %d lines ahead in standard %d, expected %d", where, lines,
            in_use, restart_lead(in_use));
    leads.clear();
  }

  void begin(const char* name) {
    phases.push_back({name});
    std::printf("-- %s\n", name);
  }
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Bench tb;

  // RESET AND MATTE

  tb.begin("reset shows matte");
  tb.run(5);
  tb.top->por_n = 1;
  tb.top->rst_n = 1;
  tb.messages_open_at = tb.now + 4;
  tb.port.reopen_at = tb.now + 6;
  tb.run_frames(3);
  CHECK(tb.seen.matte >= 3 && tb.seen.shown == 0, "no matte after reset");
  CHECK(tb.top->status_shown_valid == 0, "a buffer is shown after reset");
  tb.check_counts("reset");

  // FRAME ORDER

  tb.begin("frame order, repeats and drops");
  tb.core_running = true;
  tb.send_request();
  tb.run_frames(40);
  tb.check_counts("order");
  CHECK(tb.seen.shown > 5, "only %ld new frames shown", tb.seen.shown);
  CHECK(tb.seen.repeated > 3, "only %ld repeats", tb.seen.repeated);
  CHECK(tb.seen.dropped > 0, "no drops");
  CHECK(tb.seen.underflows == 0, "%ld underflows", tb.seen.underflows);

  tb.begin("fast core drops frames");
  tb.write_min = kFrameClocks / 12;
  tb.write_max = kFrameClocks / 3;
  long dropped_before = tb.seen.dropped;
  tb.run_frames(10);
  CHECK(tb.seen.dropped - dropped_before > 10, "only %ld drops", tb.seen.dropped - dropped_before);
  tb.check_counts("fast core");
  tb.write_min = kFrameClocks / 4;
  tb.write_max = kFrameClocks * 5 / 2;

  // MESSAGES

  tb.begin("request abandons writing buffer");
  // the core gives up its job and asks again
  tb.core_running = false;
  tb.run_frames(2);
  tb.core_holds = false;
  tb.send_request();
  tb.run(20);
  tb.send_request();
  tb.run(20);
  tb.send(0x70000000u);
  tb.send(0x50000003u);
  tb.send(0x40000001u);
  tb.run(20);
  CHECK(tb.expected_grants.empty(), "GRANT missing");
  tb.core_running = true;
  tb.run_frames(6);
  tb.check_counts("messages");

  // INPUT LOSS

  tb.begin("input loss with matte");
  tb.run_to_frame_offset(kFrameClocks / 2);
  tb.top->input_lost_async = 1;
  tb.top->cfg_loss_matte = 1;
  tb.top->cfg_matte = 0xFF00FF;
  long matte_before = tb.seen.matte;
  tb.run_frames(3);
  CHECK(tb.seen.matte - matte_before >= 2, "no matte while lost");
  CHECK(tb.top->status_input_lost == 1, "status does not show loss");
  tb.top->cfg_loss_matte = 0;
  tb.run_frames(2);
  tb.top->input_lost_async = 0;
  tb.top->cfg_matte = 0x108080;
  tb.run_frames(2);
  tb.check_counts("loss");

  // UNDERFLOW

  tb.begin("underflow and debt");
  long under_before = tb.seen.underflows;
  tb.black_words = 0;
  tb.run_to_frame_offset(0);
  tb.latest.relaxed = true;
  tb.port.stall_until = tb.now + (V_START - 1) * kHalf + kHalf + kWords / 2;
  tb.run_frames(1);
  tb.run_frames(2);
  long under = tb.seen.underflows - under_before;
  CHECK(under > kWords, "only %ld underflows", under);
  CHECK(under == tb.black_words, "%ld underflows counted, %ld black words seen", under, tb.black_words);
  tb.check_counts("underflow");

  // The port stalls from a frame start to three clocks into row 0. The late
  // words of row 0 are dropped while its pairs go out black, the blanking
  // clears the backlog, and row 1 starts complete without a resynchronization.
  tb.begin("stall shorter than the blanking");
  under_before = tb.seen.underflows;
  tb.black_words = 0;
  tb.port.max_rate = 3;
  tb.run_to_frame_offset(0);
  tb.collect_rows = true;
  tb.rows_black.clear();
  tb.restarts.clear();
  tb.latest.relaxed = true;
  tb.port.stall_until = tb.now + (V_START - 1) * kHalf + 3;
  tb.run_frames(1);
  tb.collect_rows = false;
  tb.port.max_rate = 2;
  under = tb.seen.underflows - under_before;
  CHECK(under == tb.black_words, "%ld underflows counted, %ld black words seen", under, tb.black_words);
  CHECK(tb.restarts.empty(), "resynchronized at line %d", tb.restarts.empty() ? 0 : tb.restarts.front().second);
  CHECK(!tb.rows_black.empty(), "no frame decoded");
  if (!tb.rows_black.empty()) {
    const auto& stalled = tb.rows_black[0];
    CHECK(stalled[0] == kWords, "row 0 has %ld black words", stalled[0]);
    for (int row = 1; row < V_ACTIVE; row++)
      CHECK(stalled[row] == 0, "row %d after the stall has %ld black words", row, stalled[row]);
  }
  tb.check_counts("stall shorter than the blanking");

  // The port stalls from a frame start to the middle of row 2, so row 1
  // starts behind and resynchronizes the fetch. The restart line and every
  // line after it must be complete, and so must the next frame.
  tb.begin("stall longer than a line");
  under_before = tb.seen.underflows;
  tb.black_words = 0;
  tb.run_to_frame_offset(0);
  tb.collect_rows = true;
  tb.rows_black.clear();
  tb.restarts.clear();
  tb.latest.relaxed = true;
  tb.port.stall_until = tb.now + (V_START + 1) * kHalf + kWords / 2;
  tb.run_frames(2);
  tb.collect_rows = false;
  under = tb.seen.underflows - under_before;
  CHECK(under == tb.black_words, "%ld underflows counted, %ld black words seen", under, tb.black_words);
  CHECK(tb.rows_black.size() >= 2, "only %zu frames decoded", tb.rows_black.size());
  CHECK(!tb.restarts.empty(), "no resynchronization");
  if (tb.rows_black.size() >= 2 && !tb.restarts.empty()) {
    const auto& stalled = tb.rows_black[0];
    CHECK(stalled[0] == kWords && stalled[1] == kWords, "rows 0 and 1 have %ld and %ld black words", stalled[0],
          stalled[1]);
    for (auto [frame, line] : tb.restarts) {
      CHECK(frame == 1 && line > V_START + 2, "restart at line %d in frame %zu of the collection", line, frame);
      for (int row = line - V_START; frame == 1 && row < V_ACTIVE; row++)
        CHECK(stalled[row] == 0, "row %d from the restart line %d on has %ld black words", row, line, stalled[row]);
    }
    for (int row = 0; row < V_ACTIVE; row++)
      CHECK(tb.rows_black[1][row] == 0, "row %d of the next frame has %ld black words", row, tb.rows_black[1][row]);
    std::printf("restart at line %d, black words by row:", tb.restarts.front().second);
    for (long n : stalled) std::printf(" %ld", n);
    std::printf("\n");
  }
  tb.check_leads("stall longer than a line");
  tb.check_counts("stall longer than a line");

  tb.begin("stall over a whole frame");
  under_before = tb.seen.underflows;
  tb.run_to_frame_offset(0);
  tb.latest.relaxed = true;
  tb.port.max_rate = 3;
  tb.port.stall_until = tb.now + kFrameClocks + 16;
  tb.run_frames(3);
  tb.port.max_rate = 2;
  CHECK(tb.seen.underflows - under_before >= long(V_ACTIVE) * kWords - kFifoWords,
        "only %ld underflows", tb.seen.underflows - under_before);
  tb.check_counts("long stall");

  // PORT LOSS

  tb.begin("far reset mid-frame");
  under_before = tb.seen.underflows;
  tb.run_to_frame_offset((V_START + 3) * kHalf + 5);
  tb.latest.relaxed = true;
  tb.port.close(tb.now, 30, true);
  tb.run_frames(3);
  CHECK(tb.seen.underflows == under_before, "%ld underflows counted after a far reset",
        tb.seen.underflows - under_before);
  tb.check_counts("far reset");

  tb.begin("port closed over a frame start");
  under_before = tb.seen.underflows;
  tb.run_to_frame_offset(kFrameClocks - 2 * kHalf);
  tb.latest.relaxed = true;
  tb.port.close(tb.now, kFrameClocks + kHalf * 4, true);
  tb.run_frames(4);
  CHECK(tb.seen.underflows == under_before, "underflows counted while the port was closed");
  tb.check_counts("port closed");

  // OUTPUT RESET

  tb.begin("output reset mid-frame");
  tb.run_to_frame_offset((V_START + 6) * kHalf + 9);
  tb.reset_output(7);
  long matte_at_reset = tb.seen.matte;
  Counts before = tb.seen;
  tb.run_frames(1);
  CHECK(tb.seen.matte > matte_at_reset, "no matte after an output reset");
  // the core keeps its buffer across the reset and sends DONE after the reopen
  if (!tb.core_holds) tb.send_request();
  tb.run_frames(8);
  CHECK(tb.seen.shown > before.shown, "nothing shown after an output reset");
  tb.check_counts("output reset");

  // CORE RESET

  tb.begin("core reset");
  tb.core_running = false;
  tb.messages_open = false;
  tb.to_owner.clear();
  tb.from_owner.clear();
  tb.expected_grants.clear();
  tb.run(50);
  tb.messages_open = true;
  tb.core_holds = false;
  tb.core_running = true;
  tb.send_request();
  tb.run_frames(8);
  tb.check_counts("core reset");

  // OUTPUT STANDARD

  tb.begin("standard taken in the clock of a frame start");
  tb.run_to_frame_start();
  tb.top->cfg_standard = 1;
  tb.run(4);
  CHECK(tb.top->status_standard == 1, "1080p50 written in the clock of a frame start is not in use");
  long lengths_before = tb.frame_lengths_checked;
  tb.run_frames(4);
  CHECK(tb.frame_lengths_checked - lengths_before >= 3, "only %ld frame lengths checked",
        tb.frame_lengths_checked - lengths_before);
  tb.check_counts("standard at a frame start");

  tb.begin("standard written a clock after a frame start");
  tb.run_to_frame_start();
  tb.run(1);
  tb.top->cfg_standard = 0;
  tb.run(4);
  CHECK(tb.top->status_standard == 1, "1080p60 taken a clock after its frame start");
  tb.run_to_frame_start();
  tb.run(1);
  CHECK(tb.top->status_standard == 0, "1080p60 not taken at the next frame start");
  tb.run_frames(3);
  tb.check_counts("standard a clock late");

  tb.begin("standard written in mid-frame");
  for (int code : {1, 0, 1}) {
    tb.run_to_frame_offset(frame_clocks(tb.standard) / 2 + 3);
    tb.top->cfg_standard = code;
    tb.run(frame_clocks(tb.standard) / 2 - 10);
    CHECK(tb.top->status_standard != code, "standard %d taken before the frame start", code);
    tb.run_to_frame_start();
    tb.run(1);
    CHECK(tb.top->status_standard == code, "standard %d not taken at the next frame start", code);
    tb.run_frames(2);
  }
  tb.check_counts("standard mid-frame");

  // The port stalls from a frame start to the middle of row 2 at 1080p50,
  // and the resynchronization must be complete from its restart line
  tb.begin("stall longer than a line at 1080p50");
  under_before = tb.seen.underflows;
  tb.black_words = 0;
  tb.leads.clear();
  tb.run_to_frame_offset(0);
  tb.collect_rows = true;
  tb.rows_black.clear();
  tb.restarts.clear();
  tb.latest.relaxed = true;
  tb.port.stall_until = tb.now + (V_START + 1) * kHalf50 + kWords / 2;
  tb.run_frames(2);
  tb.collect_rows = false;
  under = tb.seen.underflows - under_before;
  CHECK(under == tb.black_words, "%ld underflows counted, %ld black words seen", under, tb.black_words);
  CHECK(tb.rows_black.size() >= 2 && !tb.restarts.empty() && !tb.leads.empty(), "no resynchronization at 1080p50");
  if (tb.rows_black.size() >= 2 && !tb.restarts.empty()) {
    for (auto [frame, line] : tb.restarts)
      for (int row = line - V_START; frame == 1 && row >= 0 && row < V_ACTIVE; row++)
        CHECK(tb.rows_black[0][row] == 0, "row %d from the restart line %d on has %ld black words", row, line,
              tb.rows_black[0][row]);
    for (int row = 0; row < V_ACTIVE; row++)
      CHECK(tb.rows_black[1][row] == 0, "row %d of the next frame has %ld black words", row, tb.rows_black[1][row]);
    std::printf("restart at line %d, %d lines ahead\n", tb.restarts.front().second,
                tb.leads.empty() ? -1 : tb.leads.front().second);
  }
  tb.check_leads("stall longer than a line at 1080p50");
  tb.check_counts("stall at 1080p50");

  tb.begin("output reset keeps the standard");
  tb.run_to_frame_offset((V_START + 2) * kHalf50 + 5);
  tb.reset_output(9);
  CHECK(tb.top->status_standard == 1, "1080p50 lost in an output reset");
  if (!tb.core_holds) tb.send_request();
  tb.run_frames(4);
  tb.check_counts("reset at 1080p50");

  tb.begin("standard written in an output reset");
  tb.run_to_frame_offset((V_START + 2) * kHalf50 + 5);
  tb.reset_output(9, 0);
  tb.run(1);
  CHECK(tb.top->status_standard == 0, "1080p60 written in the reset is not in use after it");
  if (!tb.core_holds) tb.send_request();
  tb.run_frames(4);
  tb.check_counts("written in reset");

  tb.begin("power-on returns to 1080p60");
  tb.top->cfg_standard = 1;
  tb.run_frames(2);
  tb.run_to_frame_offset(kHalf50 * 3);
  tb.top->por_n = 0;
  tb.top->cfg_standard = 0;
  tb.run(1);
  CHECK(tb.top->status_standard == 0, "1080p50 kept in a power-on reset");
  tb.reset_output(9);
  tb.run(1);
  CHECK(tb.top->status_standard == 0, "1080p50 kept through power-on");
  if (!tb.core_holds) tb.send_request();
  tb.run_frames(4);
  tb.check_counts("power-on");

  // SUMMARY

  int passed = 0, failed = 0;
  for (const auto& p : phases) {
    std::printf("%-36s %s\n", p.name.c_str(), p.failures ? "FAIL" : "pass");
    (p.failures ? failed : passed)++;
  }
  std::printf("checked %ld lines, %ld active frames, %ld frame lengths, %ld underflows\n", tb.lines_checked,
              tb.frames_checked, tb.frame_lengths_checked, tb.seen.underflows);
  if (tb.lines_checked < 80 * V_TOTAL) {
    std::printf("FAIL too few lines decoded\n");
    failed++;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
