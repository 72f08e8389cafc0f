#include <cinttypes>
#include <cstring>

#include "compose_bench.h"

using namespace compose_tb;
using vpu_ref::Frame;
using vpu_ref::LayerMemories;
using vpu_ref::LayerSettings;

namespace {

// ARITHMETIC OF THE SPECIFICATION, FOR CHECKS THAT DO NOT USE THE MODEL

int scale(int x, int a) { return (x * (a + (a >> 7)) + 128) >> 8; }
int blend(int top, int bottom, int a) { return bottom + (((top - bottom) * (a + (a >> 7)) + 128) >> 8); }
int clamp_sample(int s) { return std::min(254, std::max(1, s)); }

uint32_t clamp_pair(uint32_t w) {
  return uint32_t(clamp_sample(w >> 24)) << 24 | uint32_t(clamp_sample((w >> 16) & 0xFF)) << 16 |
         uint32_t(clamp_sample((w >> 8) & 0xFF)) << 8 | uint32_t(clamp_sample(w & 0xFF));
}

uint32_t matte_pair(uint32_t matte) {
  uint32_t y = (matte >> 16) & 0xFF, cb = (matte >> 8) & 0xFF, cr = matte & 0xFF;
  return clamp_pair(y << 24 | cb << 16 | y << 8 | cr);
}

// av_0 of the keyer for one pair
int video_alpha0(const LayerSettings& s, uint32_t pair) {
  int y0 = pair >> 24, cb = (pair >> 16) & 0xFF, cr = pair & 0xFF;
  int kl = 255, kc = 255;
  if (s.key_control & 1) {
    int low = s.luma_key & 0xFF, high = (s.luma_key >> 8) & 0xFF, gain = (s.luma_key >> 16) & 0xFF;
    int d = std::max(0, std::max(low - y0, y0 - high));
    kl = std::min(255, (d * gain + 8) >> 4);
  }
  if (s.key_control & 2) {
    int kcb = (s.chroma_key >> 8) & 0xFF, kcr = s.chroma_key & 0xFF;
    long d2 = long(cb - kcb) * (cb - kcb) + long(cr - kcr) * (cr - kcr);
    long e = std::max(0L, d2 - long(s.chroma_radius));
    kc = int(std::min(255L, (e * long(s.chroma_gain) + 128) >> 8));
  }
  return scale(scale(kl, kc), s.video_alpha & 0xFF);
}

// Character window position of pair k, from CHAR_ORIGIN and CHAR_SIZE
bool in_window(const LayerSettings& s, long k) {
  int x = int(k % kPairs) * 2, r = int(k / kPairs);
  int x0 = s.char_origin & 0xFFE, y0 = (s.char_origin >> 16) & 0x7FF;
  int columns = s.char_size & 0xFF, rows = (s.char_size >> 16) & 0xFF;
  int u = x - x0, v = r - y0;
  return u >= 0 && u < 8 * columns && v >= 0 && v < 16 * rows;
}

// Tally border of pair k, from the distances to the nearest side and to the
// nearest top or bottom edge
bool in_border(const LayerSettings& s, long k) {
  int pair = int(k % kPairs), row = int(k / kPairs);
  int side = int(s.tally_thickness & 0x7FF), depth = int(s.tally_thickness >> 16 & 0x7FF);
  int across = std::min(pair, kPairs - 1 - pair), down = std::min(row, V_ACTIVE - 1 - row);
  return across < side || down < depth;
}

// Pair of a lit border, {Y, Cb, Y, Cr} of the state's colour, clamped
uint32_t border_pair(const LayerSettings& s) {
  int state = s.tally_control & 3;
  uint32_t colour = state ? s.tally_colour[state - 1] : 0;
  uint32_t y = colour >> 16 & 0xFF, cb = colour >> 8 & 0xFF, cr = colour & 0xFF;
  return clamp_pair(y << 24 | cb << 16 | y << 8 | cr);
}

LayerSettings with_tally(LayerSettings s, uint32_t control, int side, int rows) {
  s.tally_control = control;
  s.tally_thickness = uint32_t(rows) << 16 | uint32_t(side);
  return s;
}

// STIMULUS

struct Random {
  std::mt19937 rng;
  explicit Random(uint32_t seed) : rng(seed) {}
  int range(int low, int high) { return low + int(rng() % uint32_t(high - low + 1)); }
  uint32_t word() { return rng(); }

  Frame video(int low = 1, int high = 254) {
    Frame f(V_ACTIVE, kPairs);
    for (auto& w : f.words)
      w = vpu_ref::pack_pair(uint8_t(range(low, high)), uint8_t(range(low, high)), uint8_t(range(low, high)),
                             uint8_t(range(low, high)));
    return f;
  }

  // Palette alphas are a mix of transparent, opaque and in between
  void palette(uint32_t* entries) {
    for (int i = 0; i < 256; i++) {
      int kind = range(0, 3);
      uint32_t alpha = kind == 0 ? 0 : kind == 1 ? 255 : uint32_t(range(1, 254));
      entries[i] = alpha << 24 | (word() & 0xFFFFFF);
    }
  }

  void plane(std::vector<uint32_t>& words) {
    for (auto& w : words) w = word();
  }

  void font(uint8_t* rows) {
    for (int i = 0; i < 4096; i++) rows[i] = uint8_t(word());
  }

  void cells(uint32_t* cells) {
    for (int i = 0; i < 4096; i++) cells[i] = word() & 0x1FFFF;
  }

  void colours(uint32_t* colours) {
    for (int i = 0; i < 16; i++) colours[i] = word() & 0xFFFFFF;
  }

  // A window of at least one cell that starts inside the frame
  void window(LayerSettings& s) {
    int x0 = range(0, H_ACTIVE - 2) & ~1, y0 = range(0, V_ACTIVE - 1);
    int columns = range(1, std::max(1, H_ACTIVE / 8)), rows = range(1, std::max(1, V_ACTIVE / 16) + 1);
    s.char_origin = uint32_t(y0) << 16 | uint32_t(x0);
    s.char_size = uint32_t(rows) << 16 | uint32_t(columns);
  }

  LayerSettings settings(bool keys, bool gfx, bool chars) {
    LayerSettings s;
    if (keys) {
      s.key_control = 3;
      int low = range(1, 200);
      s.luma_key = uint32_t(range(1, 64)) << 16 | uint32_t(range(low, 254)) << 8 | uint32_t(low);
      s.chroma_key = word() & 0xFFFF;
      s.chroma_radius = uint32_t(range(0, 3000));
      s.chroma_gain = uint32_t(range(16, 1024));
      s.video_alpha = uint32_t(range(0, 255));
      s.blend_matte = word() & 0xFFFFFF;
    }
    if (gfx) {
      s.gfx_control = 1 | uint32_t(range(0, 1)) << 1;
      s.gfx_alpha = uint32_t(range(0, 255));
    }
    if (chars) {
      s.char_control = 1;
      window(s);
      s.char_alpha = word() & 0xFFFF;
    }
    colours(s.char_colour);
    return s;
  }
};

// Loads random layer memories and both planes.
void load_random_layers(Bench& tb, Random& random) {
  uint32_t palette[256];
  random.palette(palette);
  tb.load_palette(palette);
  std::vector<uint8_t> font(4096);
  random.font(font.data());
  tb.load_font(font.data());
  std::vector<uint32_t> cells(4096);
  random.cells(cells.data());
  tb.load_cells(cells.data());
  random.plane(tb.plane[0]);
  random.plane(tb.plane[1]);
}

// The checks below follow the specification's arithmetic without the
// model. Each runs on the output and on the model's frame, so a failure
// names the side that departs from the specification.
struct Source {
  const char* label;
  std::vector<uint32_t> pairs;
};

std::vector<Source> sources(Bench& tb) {
  return {{"output", tb.job->out}, {"model", tb.expected(*tb.job, tb.job->versions[0])}};
}

void expect_unchanged(Bench& tb, const char* what) {
  const Job& j = *tb.job;
  for (const Source& src : sources(tb)) {
    int differ = 0;
    for (size_t k = 0; k < src.pairs.size(); k++)
      if (src.pairs[k] != j.video.words[k] && differ++ < 3)
        fail("%s, %s: pair %zu is %08x, input %08x", what, src.label, k, src.pairs[k], j.video.words[k]);
  }
}

void expect_everywhere(Bench& tb, uint32_t pair, const char* what) {
  for (const Source& src : sources(tb)) {
    int differ = 0;
    for (size_t k = 0; k < src.pairs.size(); k++)
      if (src.pairs[k] != pair && differ++ < 3)
        fail("%s, %s: pair %zu is %08x, expected %08x", what, src.label, k, src.pairs[k], pair);
  }
}

void expect_outside_window_unchanged(Bench& tb, const LayerSettings& s, const char* what) {
  const Job& j = *tb.job;
  for (const Source& src : sources(tb)) {
    int differ = 0;
    for (size_t k = 0; k < src.pairs.size(); k++)
      if (!in_window(s, long(k)) && src.pairs[k] != j.video.words[k] && differ++ < 3)
        fail("%s, %s: pair %zu outside the window is %08x, input %08x", what, src.label, k, src.pairs[k],
             j.video.words[k]);
  }
}

// Pairs in the border show the state's colour and the others the frame
// below, given as the input when the layers below are off or as the model's
// four-layer frame otherwise.
void expect_border(Bench& tb, const LayerSettings& s, const std::vector<uint32_t>& below, const char* what,
                   long* count = nullptr) {
  bool lit = (s.tally_control & 3) != 0;
  uint32_t painted = border_pair(s);
  for (const Source& src : sources(tb)) {
    int differ = 0;
    long inside = 0;
    for (size_t k = 0; k < src.pairs.size(); k++) {
      bool border = lit && in_border(s, long(k));
      inside += border;
      uint32_t want = border ? painted : below[k];
      if (src.pairs[k] != want && differ++ < 3)
        fail("%s, %s: row %zu pair %zu is %08x, expected %08x (%s)", what, src.label, k / kPairs, k % kPairs,
             src.pairs[k], want, border ? "border" : "outside");
    }
    if (count) *count = inside;
  }
}

std::vector<uint32_t> without_tally(Bench& tb) {
  const Version& v = tb.job->versions[0];
  LayerSettings off = v.settings;
  off.tally_control = 0;
  std::vector<uint32_t> gfx;
  if (off.gfx_control & 1) gfx = tb.plane[(off.gfx_control >> 1) & 1];
  return vpu_ref::compose(tb.job->video, off, v.memories, gfx).words;
}

// Random video in which no pair equals the given one
Frame video_without(Random& random, uint32_t pair) {
  Frame f = random.video();
  for (auto& w : f.words)
    while (w == pair) w = random.video().words[0];
  return f;
}

// Border pairs counted in every row and column, and the pairs on either side
// of each inner edge, from the four bars of the specification. The video
// must not hold the border pair, so every pair that shows it is painted.
void expect_bars(Bench& tb, const LayerSettings& s, const char* what) {
  const int pairs = kPairs, rows = V_ACTIVE;
  const int side = int(s.tally_thickness & 0x7FF), depth = int(s.tally_thickness >> 16 & 0x7FF);
  auto left = [&](int p) { return p < side; };
  auto right = [&](int p) { return p >= pairs - side; };
  auto top = [&](int r) { return r < depth; };
  auto bottom = [&](int r) { return r >= rows - depth; };
  const long side_pairs = std::min(pairs, 2 * side), bar_rows = std::min(rows, 2 * depth);
  const uint32_t painted = border_pair(s);
  CHECK((s.tally_control & 3) != 0, "%s: the bars are counted on a lit border only", what);

  for (const Source& src : sources(tb)) {
    auto shown = [&](int p, int r) { return src.pairs[size_t(r) * size_t(pairs) + size_t(p)] == painted; };
    int row_differ = 0, column_differ = 0;
    long total = 0;

    // rows
    for (int r = 0; r < rows; r++) {
      long count = 0;
      for (int p = 0; p < pairs; p++) count += shown(p, r);
      long want = top(r) || bottom(r) ? pairs : side_pairs;
      total += count;
      if (count != want && row_differ++ < 3)
        fail("%s, %s: row %d has %ld border pairs, expected %ld", what, src.label, r, count, want);
    }
    long want_total = long(pairs) * rows - (pairs - side_pairs) * (rows - bar_rows);
    CHECK(total == want_total, "%s, %s: %ld border pairs in the frame, expected %ld", what, src.label, total,
          want_total);

    // columns
    for (int p = 0; p < pairs; p++) {
      long count = 0;
      for (int r = 0; r < rows; r++) count += shown(p, r);
      long want = left(p) || right(p) ? rows : bar_rows;
      if (count != want && column_differ++ < 3)
        fail("%s, %s: pair column %d has %ld border pairs, expected %ld", what, src.label, p, count, want);
    }

    // inner edges, on a row clear of the top and bottom bars and a column
    // clear of the side bars
    auto edge = [&](int p, int r, bool inside, const char* name) {
      if (p < 0 || p >= pairs || r < 0 || r >= rows) return;
      if (shown(p, r) != inside)
        fail("%s, %s: %s, pair %d of row %d, is %s the border", what, src.label, name, p, r,
             inside ? "outside" : "inside");
    };
    if (depth < rows - depth) {
      int r = depth;
      if (side > 0) edge(side - 1, r, true, "last pair of the left bar");
      if (side < pairs - side) edge(side, r, false, "pair right of the left bar");
      if (side > 0) edge(pairs - side, r, true, "first pair of the right bar");
      if (pairs - side - 1 >= side) edge(pairs - side - 1, r, false, "pair left of the right bar");
    }
    if (side < pairs - side) {
      int p = side;
      if (depth > 0) edge(p, depth - 1, true, "last row of the top bar");
      if (depth < rows - depth) edge(p, depth, false, "row below the top bar");
      if (depth > 0) edge(p, rows - depth, true, "first row of the bottom bar");
      if (rows - depth - 1 >= depth) edge(p, rows - depth - 1, false, "row above the bottom bar");
    }
  }
}

// REGISTERS

void register_reset_values(Bench& tb, Random&) {
  tb.reset();
  for (int addr = 0; addr < 4096; addr++) {
    bool hit = false;
    uint32_t value = tb.read(uint16_t(addr), hit);
    const RegisterInfo* info = find_register(uint16_t(addr));
    if (info) {
      CHECK(hit, "%s (0x%03x) not hit", info->name, addr);
      CHECK(value == info->reset, "%s reads %08x after reset, expected %08x", info->name, value, info->reset);
    } else {
      CHECK(!hit, "address 0x%03x hit", addr);
      CHECK(value == 0, "address 0x%03x reads %08x", addr, value);
    }
  }
}

void register_write_read(Bench& tb, Random& random) {
  tb.reset();
  for (const auto& r : register_map()) {
    for (uint32_t pattern : {0xFFFFFFFFu, 0u, random.word()}) {
      tb.write(r.address, pattern);
      bool hit = false;
      uint32_t value = tb.read(r.address, hit);
      uint32_t want = pattern & r.mask;
      if (r.address == PALETTE_DATA || r.address == CELL_DATA || r.address == FONT_DATA) want = 0;
      CHECK(hit && value == want, "%s written %08x reads %08x, expected %08x", r.name, pattern, value, want);
    }
  }

  // address registers step after each data write and wrap at the memory size
  struct Step {
    uint16_t address, data;
    uint32_t last;
  };
  for (Step s : {Step{PALETTE_ADDRESS, PALETTE_DATA, 0xFF}, Step{CELL_ADDRESS, CELL_DATA, 0xFFF},
                 Step{FONT_ADDRESS, FONT_DATA, 0xFFF}}) {
    const char* name = find_register(s.address)->name;
    bool hit = false;
    tb.write(s.address, s.last - 1);
    tb.write(s.data, 0x12345);
    uint32_t value = tb.read(s.address, hit);
    CHECK(value == s.last, "%s reads %03x after one data write from %03x", name, value, s.last - 1);
    tb.write(s.data, 0x12345);
    value = tb.read(s.address, hit);
    CHECK(value == 0, "%s reads %03x after a data write at %03x, expected a wrap to 0", name, value, s.last);
    tb.write(s.data, 0x12345);
    tb.write(s.data, 0x12345);
    value = tb.read(s.address, hit);
    CHECK(value == 2, "%s reads %03x after two more data writes", name, value);
  }
}

// PASS-THROUGH AND SINGLE LAYERS

void blend_reset_passthrough(Bench& tb, Random& random) {
  tb.reset();
  tb.in_gap_permille = 200;
  tb.out_stall_permille = 100;

  Frame ramp(V_ACTIVE, kPairs), edges(V_ACTIVE, kPairs, 0);
  for (size_t k = 0; k < ramp.words.size(); k++) {
    int base = int(k % 254);
    ramp.words[k] = vpu_ref::pack_pair(uint8_t(1 + base), uint8_t(254 - base), uint8_t(1 + (base + 127) % 254),
                                       uint8_t(1 + (base * 7) % 254));
    uint32_t bits = random.word();
    for (int i = 0; i < 4; i++) edges.words[k] |= (bits >> i & 1 ? 0xFEu : 0x01u) << (8 * i);
  }
  for (const Frame& f : {random.video(), ramp, edges}) {
    LayerSettings defaults;
    Frame model = vpu_ref::compose(f, defaults, LayerMemories(), {});
    CHECK(model == f, "reference model does not return the input with every register at reset");
    if (tb.run_frame(f)) expect_unchanged(tb, "reset registers");
  }
}

void layers_loaded_while_disabled(Bench& tb, Random& random) {
  // Layer RAMs are loaded with every gate closed, then the layers are enabled
  tb.reset();
  load_random_layers(tb, random);
  LayerSettings on = random.settings(true, true, true);
  on.char_origin = 0;
  on.char_size = 0x00FF00FF;
  on.char_alpha = 0xFFC0;
  on.gfx_alpha = 0xFF;
  on.video_alpha = 0xFF;
  tb.load_colours(on.char_colour);

  if (tb.run_frame(random.video())) expect_unchanged(tb, "layers disabled");
  tb.load_settings(on);
  tb.run_frame(random.video());

  // reload while disabled, enable again
  tb.load_settings(LayerSettings());
  load_random_layers(tb, random);
  if (tb.run_frame(random.video())) expect_unchanged(tb, "layers disabled again");
  on.gfx_control ^= 2;
  tb.load_settings(on);
  tb.run_frame(random.video());
}

void all_layers_on(Bench& tb, Random& random) {
  tb.reset();
  tb.in_gap_permille = 100;
  tb.out_stall_permille = 50;
  for (int i = 0; i < 3; i++) {
    load_random_layers(tb, random);
    tb.load_settings(random.settings(true, true, true));
    tb.run_frame(random.video());
  }
}

void keyer_alone(Bench& tb, Random& random) {
  tb.reset();
  for (uint32_t keys : {1u, 2u, 3u}) {
    LayerSettings s = random.settings(true, false, false);
    s.key_control = keys;
    tb.load_settings(s);
    tb.run_frame(random.video());
  }
}

void graphics_alone(Bench& tb, Random& random) {
  tb.reset();
  load_random_layers(tb, random);
  for (int i = 0; i < 2; i++) {
    LayerSettings s = random.settings(false, true, false);
    tb.load_settings(s);
    tb.run_frame(random.video());
  }
}

void characters_alone(Bench& tb, Random& random) {
  tb.reset();
  load_random_layers(tb, random);
  for (int i = 0; i < 3; i++) {
    LayerSettings s = random.settings(false, false, true);
    tb.load_settings(s);
    if (tb.run_frame(random.video())) expect_outside_window_unchanged(tb, s, "characters alone");
  }
}

// KEYS

// Luma runs through every code along the frame, so both edges of the band
// and the soft slopes beside them are crossed.
Frame luma_ramp(Random& random) {
  Frame f(V_ACTIVE, kPairs);
  for (size_t k = 0; k < f.words.size(); k++)
    f.words[k] = vpu_ref::pack_pair(uint8_t(1 + (2 * k) % 254), uint8_t(random.range(1, 254)),
                                    uint8_t(1 + (2 * k + 1) % 254), uint8_t(random.range(1, 254)));
  return f;
}

void luma_key_band(Bench& tb, Random& random) {
  tb.reset();
  struct Band {
    int low, high, gain;
  };
  for (Band b : {Band{0x40, 0x90, 0x10}, Band{0x20, 0x21, 0x01}, Band{0x80, 0x80, 0xFF}, Band{1, 254, 0x40},
                 Band{0x90, 0x40, 0x08}, Band{0x40, 0x90, 0x00}}) {
    LayerSettings s;
    s.key_control = 1;
    s.luma_key = uint32_t(b.gain) << 16 | uint32_t(b.high) << 8 | uint32_t(b.low);
    s.blend_matte = random.word() & 0xFFFFFF;
    tb.load_settings(s);
    if (!tb.run_frame(luma_ramp(random))) continue;

    // keyed-out pixels show the matte's luma, pixels far outside the band the video
    const Job& j = *tb.job;
    for (const Source& src : sources(tb)) {
      int differ = 0;
      for (size_t k = 0; k < src.pairs.size(); k++)
        for (int lane = 0; lane < 2; lane++) {
          int shift = lane ? 8 : 24;
          int y = (j.video.words[k] >> shift) & 0xFF, got = (src.pairs[k] >> shift) & 0xFF;
          int d = std::max(0, std::max(b.low - y, y - b.high));
          int want = -1;
          if (d == 0 || b.gain == 0) want = clamp_sample((s.blend_matte >> 16) & 0xFF);
          if (d * b.gain >= 255 * 16) want = y;
          if (want >= 0 && got != want && differ++ < 3)
            fail("band %02x..%02x gain %02x, %s: Y %02x gives %02x, expected %02x", b.low, b.high, b.gain,
                 src.label, y, got, want);
        }
    }
  }
}

// Chroma at random offsets around the key colour.
Frame chroma_around(Random& random, int key_cb, int key_cr, int reach) {
  Frame f(V_ACTIVE, kPairs);
  for (size_t k = 0; k < f.words.size(); k++) {
    int cb = clamp_sample(key_cb + random.range(-reach, reach));
    int cr = clamp_sample(key_cr + random.range(-reach, reach));
    f.words[k] = vpu_ref::pack_pair(uint8_t(random.range(1, 254)), uint8_t(cb), uint8_t(random.range(1, 254)),
                                    uint8_t(cr));
  }
  return f;
}

void chroma_key_radius(Bench& tb, Random& random) {
  tb.reset();
  struct Key {
    int radius, gain, reach;
  };
  // the specification's example: keyed out within 20 codes, fully kept beyond 30
  for (Key key : {Key{400, 131, 40}, Key{0, 0xFFF, 6}, Key{0x1FFFF, 0xFFF, 127}, Key{900, 1, 60}}) {
    LayerSettings s;
    s.key_control = 2;
    s.chroma_key = 0x7090;
    s.chroma_radius = uint32_t(key.radius);
    s.chroma_gain = uint32_t(key.gain);
    s.blend_matte = 0x305070;
    tb.load_settings(s);
    if (!tb.run_frame(chroma_around(random, 0x70, 0x90, key.reach)) || key.radius != 400) continue;

    const Job& j = *tb.job;
    for (const Source& src : sources(tb)) {
      int differ = 0;
      for (size_t k = 0; k < src.pairs.size(); k++) {
        int cb = (j.video.words[k] >> 16) & 0xFF, cr = j.video.words[k] & 0xFF;
        int d2 = (cb - 0x70) * (cb - 0x70) + (cr - 0x90) * (cr - 0x90);
        uint32_t want = d2 <= 400 ? matte_pair(s.blend_matte) : d2 >= 900 ? j.video.words[k] : src.pairs[k];
        if (src.pairs[k] != want && differ++ < 3)
          fail("radius example, %s: Cb %02x Cr %02x (d2 %d) gives %08x, expected %08x", src.label, cb, cr, d2,
               src.pairs[k], want);
      }
    }
  }
}

void video_alpha_limits(Bench& tb, Random& random) {
  tb.reset();
  for (uint32_t alpha : {0u, 255u, 1u, 128u, 254u}) {
    LayerSettings s;
    s.video_alpha = alpha;
    s.blend_matte = random.word() & 0xFFFFFF;
    tb.load_settings(s);
    if (!tb.run_frame(random.video())) continue;
    if (alpha == 0) expect_everywhere(tb, matte_pair(s.blend_matte), "VIDEO_ALPHA 0");
    if (alpha == 255) expect_unchanged(tb, "VIDEO_ALPHA 255");
  }
}

// MATTE AND CLAMP

void matte_extremes(Bench& tb, Random& random) {
  tb.reset();
  for (uint32_t matte : {0x00FF00u, 0xFF00FFu, 0x000000u, 0xFFFFFFu}) {
    LayerSettings s;
    s.video_alpha = 0;
    s.blend_matte = matte;
    tb.load_settings(s);
    if (tb.run_frame(random.video())) expect_everywhere(tb, matte_pair(matte), "matte alone");
  }

  // half video over an extreme matte, with extreme samples in the video and the layers
  uint32_t palette[256];
  random.palette(palette);
  for (int i = 0; i < 256; i += 2) palette[i] = 0xFF000000u | (i & 4 ? 0x00FF00u : 0xFF00FFu);
  tb.load_palette(palette);
  random.plane(tb.plane[0]);
  std::vector<uint8_t> font(4096);
  random.font(font.data());
  tb.load_font(font.data());
  std::vector<uint32_t> cells(4096);
  random.cells(cells.data());
  tb.load_cells(cells.data());
  for (int i = 0; i < 2; i++) {
    LayerSettings s;
    s.video_alpha = 128;
    s.blend_matte = i ? 0xFF00FFu : 0x00FF00u;
    s.gfx_control = 1;
    s.gfx_alpha = 0xFF;
    s.char_control = 1;
    s.char_origin = 0x00000010;
    s.char_size = 0x00010002;
    s.char_alpha = 0xFFFF;
    for (int c = 0; c < 16; c++) s.char_colour[c] = c & 1 ? 0xFF00FFu : 0x00FF00u;
    tb.load_settings(s);
    if (!tb.run_frame(random.video(0, 255))) continue;
    for (const Source& src : sources(tb)) {
      int outside = 0;
      for (uint32_t w : src.pairs)
        if (w != clamp_pair(w) && outside++ < 3) fail("%s pair %08x has a sample outside 1 to 254", src.label, w);
    }
  }
}

// GRAPHICS PLANE

void gfx_palette_pair_rule(Bench& tb, Random& random) {
  tb.reset();
  uint32_t palette[256];
  random.palette(palette);
  for (int i = 0; i < 256; i++) palette[i] = (i & 1 ? 0xFF000000u : 0u) | (palette[i] & 0xFFFFFF);
  tb.load_palette(palette);

  // pixel pairs: transparent then opaque, opaque then transparent, both, neither
  for (auto& w : tb.plane[0]) {
    uint32_t index[4];
    for (int p = 0; p < 4; p++) index[p] = random.word() & 0xFE;
    int kinds = random.range(0, 15);
    for (int p = 0; p < 4; p++) index[p] |= (kinds >> p) & 1;
    w = index[0] | index[1] << 8 | index[2] << 16 | index[3] << 24;
  }
  LayerSettings s;
  s.gfx_control = 1;
  tb.load_settings(s);
  if (!tb.run_frame(random.video())) return;

  // a pair with one transparent pixel keeps the visible pixel's chroma
  const Job& j = *tb.job;
  for (const Source& src : sources(tb)) {
    int differ = 0;
    for (size_t k = 0; k < src.pairs.size(); k++) {
      uint32_t word = tb.plane[0][(k / kPairs) * sizes().gfx_stride + (k % kPairs) / 2];
      int shift = (k & 1) ? 16 : 0;
      uint32_t even = (word >> shift) & 0xFF, odd = (word >> (shift + 8)) & 0xFF;
      if (((even ^ odd) & 1) == 0) continue;
      uint32_t visible = palette[even & 1 ? even : odd];
      uint32_t video = j.video.words[k];
      int y0 = even & 1 ? int(visible >> 16 & 0xFF) : int(video >> 24);
      int y1 = odd & 1 ? int(visible >> 16 & 0xFF) : int(video >> 8 & 0xFF);
      int cb = blend(visible >> 8 & 0xFF, video >> 16 & 0xFF, 128);
      int cr = blend(visible & 0xFF, video & 0xFF, 128);
      uint32_t want = clamp_pair(uint32_t(y0) << 24 | uint32_t(cb) << 16 | uint32_t(y1) << 8 | uint32_t(cr));
      if (src.pairs[k] != want && differ++ < 3)
        fail("%s pair %zu with indices %02x %02x gives %08x, expected %08x", src.label, k, even, odd, src.pairs[k],
             want);
    }
  }
}

void gfx_both_planes(Bench& tb, Random& random) {
  tb.reset();
  load_random_layers(tb, random);
  for (uint32_t control : {1u, 3u}) {
    for (uint32_t alpha : {255u, 100u, 0u}) {
      LayerSettings s;
      s.gfx_control = control;
      s.gfx_alpha = alpha;
      tb.load_settings(s);
      if (tb.run_frame(random.video()) && alpha == 0) expect_unchanged(tb, "GFX_ALPHA 0");
    }
  }
}

void gfx_plane_switch_midjob(Bench& tb, Random& random) {
  tb.reset();
  load_random_layers(tb, random);
  tb.write(GFX_CONTROL, 1);
  tb.flush_bus();

  // plane 0 to plane 1, then off, then on again, each written during a job
  for (uint32_t next : {3u, 0u, 1u, 3u}) {
    tb.start_job(random.video());
    tb.at_pair(kFramePairs / 3, [&tb, next, &random] {
      tb.write(GFX_CONTROL, next);
      tb.write(GFX_ALPHA, uint32_t(random.range(0, 255)));
    });
    tb.finish();
  }
  tb.run_frame(random.video());
}

void layer_registers_at_job_start(Bench& tb, Random& random) {
  tb.reset();
  load_random_layers(tb, random);
  tb.load_settings(random.settings(true, true, true));
  for (int i = 0; i < 3; i++) {
    LayerSettings next = random.settings(i != 1, true, i != 2);
    tb.start_job(random.video());
    tb.at_pair(kFramePairs / 2, [&tb, next] {
      tb.write(KEY_CONTROL, next.key_control);
      tb.write(LUMA_KEY, next.luma_key);
      tb.write(CHROMA_KEY, next.chroma_key);
      tb.write(CHROMA_RADIUS, next.chroma_radius);
      tb.write(CHROMA_GAIN, next.chroma_gain);
      tb.write(VIDEO_ALPHA, next.video_alpha);
      tb.write(BLEND_MATTE, next.blend_matte);
      tb.write(GFX_ALPHA, next.gfx_alpha);
      tb.write(CHAR_CONTROL, next.char_control);
      tb.write(CHAR_ORIGIN, next.char_origin);
      tb.write(CHAR_SIZE, next.char_size);
      tb.write(CHAR_ALPHA, next.char_alpha);
    });
    tb.finish();
  }
  tb.run_frame(random.video());
}

// WRITES DURING A FRAME

// Spaced writes to the layer RAMs and colours while the frame runs. Each
// must show from close to its clock on, and no pair may carry anything but
// the old or the new contents.
void layer_ram_write_midframe(Bench& tb, Random& random) {
  tb.reset();
  load_random_layers(tb, random);
  const int common_index = 0x5A, common_code = 0x3C;
  for (size_t i = 0; i < tb.plane[0].size(); i += 2) tb.plane[0][i] = common_index * 0x01010101u;
  std::vector<uint32_t> cells(4096);
  random.cells(cells.data());
  for (int i = 0; i < 4096; i += 2) cells[i] = (cells[i] & ~0xFFu) | common_code;
  tb.load_cells(cells.data());

  LayerSettings s = random.settings(false, true, true);
  s.gfx_control = 1;
  s.gfx_alpha = 0xFF;
  s.char_origin = 0;
  s.char_size = 0x00FF00FF;
  s.char_alpha = 0xC080;
  tb.load_settings(s);

  int writes = std::min(8, std::max(3, kFramePairs / 100));
  for (int frame = 0; frame < 2; frame++) {
    tb.start_job(random.video());
    for (int n = 0; n < writes; n++) {
      long at = long(kFramePairs) * (n + 1) / (writes + 1);
      int kind = (n + frame) % 4;
      uint32_t value = random.word();
      tb.at_pair(at, [&tb, kind, value, at] {
        int row = int(at / kPairs);
        switch (kind) {
          case 0:
            tb.write(PALETTE_ADDRESS, common_index);
            tb.write(PALETTE_DATA, value);
            break;
          case 1:
            tb.write(FONT_ADDRESS, uint32_t(common_code) << 4 | uint32_t(row & 15));
            tb.write(FONT_DATA, value);
            break;
          case 2:
            tb.write(CELL_ADDRESS, uint32_t((row >> 4) * 255 + int(at % kPairs) / 4));
            tb.write(CELL_DATA, value);
            break;
          default:
            tb.write(uint16_t(CHAR_COLOUR + (value & 15)), value >> 8);
            break;
        }
      });
    }
    tb.finish();
  }
}

// Every pixel of the plane uses one palette entry, which is rewritten
// several times while the pairs stream through without a gap, so a write
// meets a read of the same entry on one clock.
void palette_write_read_collision(Bench& tb, Random& random) {
  tb.reset();
  const int entry = 0xA7;
  uint32_t palette[256];
  random.palette(palette);
  palette[entry] = 0xFF204060u;
  tb.load_palette(palette);
  for (auto& w : tb.plane[0]) w = entry * 0x01010101u;
  tb.port.latency_min = 1;
  tb.port.latency_max = 4;

  LayerSettings s;
  s.gfx_control = 1;
  tb.load_settings(s);
  int writes = std::min(8, std::max(3, kFramePairs / 100));
  for (int frame = 0; frame < 2; frame++) {
    tb.start_job(random.video(), 1);
    for (int n = 0; n < writes; n++) {
      long at = long(kFramePairs) * (n + 1) / (writes + 1);
      uint32_t value = 0xFF000000u | uint32_t(0x30 + 0x18 * n + frame) << 16 | (random.word() & 0xFFFF);
      tb.at_pair(at, [&tb, value] {
        tb.write(PALETTE_ADDRESS, entry);
        tb.write(PALETTE_DATA, value);
      });
    }
    tb.finish();
  }
}

// Every cell holds one code, and the font row of that code for the row being
// admitted is written again with its own value on every free bus clock, so
// reads meet writes of their entry whatever the pipeline delay. A one-column
// window does the same for the cell of each cell row. Spaced writes with new
// values run beside them.
void char_write_read_collision(Bench& tb, Random& random) {
  tb.reset();
  const int code = 0x77;
  std::vector<uint8_t> font(4096);
  random.font(font.data());
  tb.load_font(font.data());
  std::vector<uint32_t> cells(4096);
  for (int i = 0; i < 4096; i++) cells[i] = uint32_t(random.range(0, 255)) << 8 | code;
  tb.load_cells(cells.data());

  LayerSettings s;
  s.char_control = 1;
  s.char_alpha = 0xFFFF;
  random.colours(s.char_colour);
  int writes = std::min(8, std::max(3, kFramePairs / 100));
  for (int frame = 0; frame < 2; frame++) {
    s.char_size = frame == 0 ? 0x00FF00FF : 0x00FF0001;
    tb.load_settings(s);
    tb.start_job(random.video(), 1);
    tb.idle_bus = [&tb, frame] {
      long row = long(tb.job->admit_edge.size()) / kPairs;
      if (frame == 0) {
        uint32_t address = uint32_t(code) << 4 | uint32_t(row & 15);
        tb.write(FONT_ADDRESS, address);
        tb.write(FONT_DATA, tb.memories.font[address]);
      } else {
        uint32_t address = uint32_t(row >> 4);
        tb.write(CELL_ADDRESS, address);
        tb.write(CELL_DATA, tb.memories.cells[address]);
      }
    };
    for (int n = 0; n < writes; n++) {
      long at = long(kFramePairs) * (n + 1) / (writes + 1);
      uint32_t value = random.word();
      tb.at_pair(at, [&tb, frame, value, at] {
        int row = int(at / kPairs);
        if (frame == 0) {
          tb.write(FONT_ADDRESS, uint32_t(code) << 4 | uint32_t(row & 15));
          tb.write(FONT_DATA, value);
        } else {
          tb.write(CELL_ADDRESS, uint32_t(row >> 4));
          tb.write(CELL_DATA, (value & 0x1FF00u) | code);
        }
      });
    }
    tb.finish();
    tb.idle_bus = nullptr;
  }
}

// CHARACTER WINDOW

void char_window_edges(Bench& tb, Random& random) {
  tb.reset();
  load_random_layers(tb, random);
  struct Window {
    const char* name;
    int x0, y0, columns, rows;
  };
  const int h = H_ACTIVE, v = V_ACTIVE;
  const Window windows[] = {
      {"left edge", 0, 1, 2, 1},
      {"right edge, partly past it", h - 12, 2, 3, 1},
      {"ending on the right edge", h - 16, 0, 2, 1},
      {"top edge", 10, 0, 1, 1},
      {"bottom edge, partly past it", 4, v - 5, 2, 2},
      {"ending on the bottom edge", 6, std::max(0, v - 16), 3, 1},
      {"past the right edge", h, 0, 4, 2},
      {"far past the right edge", 4094, 0, 255, 255},
      {"past the bottom edge", 0, v, 4, 2},
      {"far past the bottom edge", 0, 2047, 255, 255},
      {"no columns", 2, 0, 0, 3},
      {"no rows", 2, 0, 5, 0},
      {"whole frame and beyond", 0, 0, 255, 255},
      {"odd origin written", 7, 3, 2, 1},
  };
  for (const Window& w : windows) {
    LayerSettings s;
    s.char_control = 1;
    s.char_origin = (uint32_t(w.y0) << 16 | uint32_t(w.x0)) & 0x07FF0FFEu;
    s.char_size = uint32_t(w.rows) << 16 | uint32_t(w.columns);
    s.char_alpha = uint32_t(random.range(128, 255)) << 8 | uint32_t(random.range(1, 255));
    random.colours(s.char_colour);
    tb.load_settings(s);
    tb.write(CHAR_ORIGIN, uint32_t(w.y0) << 16 | uint32_t(w.x0));
    tb.flush_bus();
    if (tb.run_frame(random.video())) expect_outside_window_unchanged(tb, s, w.name);
  }
}

// A window of 255 columns reaches cell address 4096 in its 17th cell row,
// where the address wraps to 0.
void char_cell_wrap(Bench& tb, Random& random) {
  tb.reset();
  std::vector<uint8_t> font(4096);
  random.font(font.data());
  const int unique = 0xE1;
  for (int r = 0; r < 16; r++) font[unique << 4 | r] = 0xFF;
  tb.load_font(font.data());
  std::vector<uint32_t> cells(4096);
  random.cells(cells.data());
  for (auto& c : cells)
    if ((c & 0xFF) == unique) c ^= 1;
  cells[0] = 0xF000u | unique;
  tb.load_cells(cells.data());

  LayerSettings s;
  s.char_control = 1;
  s.char_size = 0x00FF00FF;
  s.char_alpha = 0xFFFF;
  random.colours(s.char_colour);
  s.char_colour[15] = 0xE01050;
  tb.load_settings(s);
  if (!tb.run_frame(random.video())) return;

  // cell 0 shows at the top-left corner and again at cell row 16, column 16
  uint32_t want = clamp_pair(0xE010E050u);
  for (const Source& src : sources(tb)) {
    int differ = 0;
    for (int corner = 0; corner < 2; corner++)
      for (int r = 0; r < 16; r++)
        for (int p = 0; p < 4; p++) {
          size_t k = size_t(corner * 256 + r) * kPairs + size_t(corner * 64 + p);
          if (src.pairs[k] != want && differ++ < 3)
            fail("%s, cell row %d column %d, row %d pair %d: %08x, expected %08x from cell 0", src.label,
                 corner * 16, corner * 16, r, p, src.pairs[k], want);
        }
  }
}

// ABORT AND FAR RESET

void job_abort_midframe(Bench& tb, Random& random) {
  tb.reset();
  load_random_layers(tb, random);
  tb.port.latency_min = 20;
  tb.port.latency_max = 120;
  tb.out_stall_permille = 50;
  struct Abort {
    uint32_t gfx;
    long at;     // admitted pairs, -1 right after job_start
    int gap;     // clocks to the next job_start
    long hold;   // clocks of output held off from job_start
  };
  for (Abort a : {Abort{1, kFramePairs * 45 / 100, 8, 0}, Abort{3, -1, 8, 0}, Abort{0, kFramePairs * 7 / 10, 60, 0},
                  Abort{1, std::min(kFramePairs / 4, kCredit - 100), 30, 100000}, Abort{3, kFramePairs - 1, 5, 0}}) {
    LayerSettings s = random.settings(true, a.gfx != 0, true);
    s.gfx_control = a.gfx;
    tb.load_settings(s);
    tb.start_job(random.video());
    if (a.hold) tb.out_hold_until = tb.now + a.hold;
    if (a.at < 0) {
      tb.abort_job();
    } else {
      long limit = tb.now + 40L * kFramePairs + 20000;
      while (long(tb.job->admit_edge.size()) < a.at && tb.now < limit) tb.tick();
      CHECK(long(tb.job->admit_edge.size()) >= a.at, "only %zu pairs admitted before the abort",
            tb.job->admit_edge.size());
      if (a.hold) CHECK(tb.job->out.empty(), "pairs left while out_ready was held low");

      // the next job's registers go in before the abort, so the gap stays short
      tb.load_settings(random.settings(true, true, true));
      tb.abort_job();
    }
    tb.out_hold_until = 0;
    tb.run(a.gap);
    tb.run_frame(random.video());
  }
}

void far_reset_then_abort(Bench& tb, Random& random) {
  tb.reset();
  load_random_layers(tb, random);
  tb.port.latency_min = 10;
  tb.port.latency_max = 60;
  for (int i = 0; i < 2; i++) {
    tb.load_settings(random.settings(true, true, true));
    tb.start_job(random.video());
    tb.at_pair(kFramePairs * 2 / 5, [&tb] { tb.port.close(tb.now, 50, true); });
    long limit = tb.now + 40L * kFramePairs;
    while (!tb.after_far_reset && tb.now < limit) tb.tick();
    CHECK(tb.after_far_reset, "the port never closed");
    tb.run(30 + 200 * i);
    tb.abort_job();
    tb.run(12);
    tb.run_frame(random.video());
  }
}

void abort_during_close(Bench& tb, Random& random) {
  tb.reset();
  load_random_layers(tb, random);
  tb.port.latency_min = 10;
  tb.port.latency_max = 60;
  tb.load_settings(random.settings(true, true, true));
  tb.start_job(random.video());
  tb.at_pair(kFramePairs / 2, [&tb] { tb.port.close(tb.now, 80, true); });
  long limit = tb.now + 40L * kFramePairs;
  while (tb.port.open && tb.now < limit) tb.tick();
  CHECK(!tb.port.open, "the port never closed");
  tb.run(10);
  tb.abort_job();
  while (!tb.port.open && tb.now < limit) tb.tick();
  tb.run(10);
  tb.run_frame(random.video());
}

// A core reset in mid-frame with reads outstanding, a register access on the
// first clocks after the release, and a clean frame from the RAM contents
// loaded before the reset, which no reset clears.
void core_reset_midframe(Bench& tb, Random& random) {
  tb.reset();
  load_random_layers(tb, random);
  tb.port.latency_min = 20;
  tb.port.latency_max = 80;
  tb.load_settings(random.settings(true, true, true));
  for (int round = 0; round < 2; round++) {
    tb.start_job(random.video());
    long limit = tb.now + 40L * kFramePairs;
    while (long(tb.job->admit_edge.size()) < kFramePairs / 3 + round && tb.now < limit) tb.tick();
    tb.hold_reset(3 + round);

    bool hit = false;
    uint32_t value = tb.read(CHAR_ALPHA, hit);
    CHECK(hit && value == 0xFF00, "CHAR_ALPHA reads %08x on the first clock after reset", value);
    tb.write(KEY_CONTROL, 3);
    value = tb.read(KEY_CONTROL, hit);
    CHECK(value == 3, "KEY_CONTROL written on the second clock after reset reads %08x", value);

    tb.load_settings(random.settings(true, true, true));
    tb.run_frame(random.video());
  }
}

// BACK-PRESSURE AND CREDIT

void backpressure_random(Bench& tb, Random& random) {
  tb.reset();
  load_random_layers(tb, random);
  tb.in_gap_permille = 300;
  tb.out_stall_permille = 150;
  tb.out_burst_max = 60;
  tb.port.max_rate = 1;
  tb.port.stall_permille = 20;
  tb.port.command_stall_permille = 200;
  for (int i = 0; i < 3; i++) {
    tb.load_settings(random.settings(true, true, true));
    tb.run_frame(random.video());
  }
  std::printf("  [backpressure_random] at most %ld pairs in flight\n", tb.max_in_flight);
}

void output_fifo_credit(Bench& tb, Random& random) {
  tb.reset();
  load_random_layers(tb, random);
  tb.load_settings(random.settings(true, true, true));
  tb.start_job(random.video());
  tb.out_hold_until = tb.now + 4L * kCredit + 400;
  tb.run(4L * kCredit + 300);
  CHECK(tb.in_flight == kCredit, "%ld pairs admitted while the output was held, expected %d", tb.in_flight,
        kCredit);
  tb.finish();

  // repeated stalls of about the FIFO's length while the input never pauses
  tb.out_stall_permille = 5;
  tb.out_burst_max = 3 * kCredit;
  tb.run_frame(random.video(), 1);
  std::printf("  [output_fifo_credit] at most %ld pairs in flight\n", tb.max_in_flight);
}

// PROBES

void probes(Bench& tb, Random& random) {
  tb.reset();
  load_random_layers(tb, random);
  LayerSettings s = random.settings(true, true, true);
  s.gfx_control = 1;
  tb.load_settings(s);
  tb.in_gap_permille = 200;
  tb.out_stall_permille = 100;
  tb.watch_probes = true;
  tb.probe_admit_edges.clear();
  tb.in_edges.clear();
  tb.command_edges.clear();
  tb.probe_command_edges.clear();
  tb.probe_fifo_pairs.clear();
  tb.probe_rows_at_admit.clear();
  tb.probe_window_at_admit.clear();
  tb.probe_alpha0.clear();
  bool ran = tb.run_frame(random.video());
  tb.watch_probes = false;
  if (!ran) return;
  const Job& j = *tb.job;

  // A probe may come from a flop, so it can follow its event by one clock
  auto delay_of = [](const std::vector<long>& probe, const std::vector<long>& event) {
    for (long delay = 0; delay <= 1; delay++) {
      bool same = probe.size() == event.size();
      for (size_t i = 0; i < event.size() && same; i++) same = probe[i] == event[i] + delay;
      if (same) return int(delay);
    }
    return -1;
  };
  int admit_delay = delay_of(tb.probe_admit_edges, tb.in_edges);
  int command_delay = delay_of(tb.probe_command_edges, tb.command_edges);
  CHECK(admit_delay >= 0, "probe_admit pulses %zu times for %zu pairs admitted, or not on their clocks",
        tb.probe_admit_edges.size(), tb.in_edges.size());
  CHECK(command_delay >= 0, "probe_gfx_cmd_taken on %zu clocks for %zu commands taken, or not on their clocks",
        tb.probe_command_edges.size(), tb.command_edges.size());
  CHECK(!tb.command_edges.empty(), "no port 4 command in the probe frame");
  CHECK(tb.probe_fifo_pairs == j.out, "probe_fifo_data carries %zu pairs that differ from the output",
        tb.probe_fifo_pairs.size());
  int differ = 0;
  for (size_t k = 0; k < tb.probe_rows_at_admit.size() && k < size_t(kFramePairs); k++) {
    bool row_ok = tb.probe_rows_at_admit[k] == k / kPairs;
    bool window_ok = tb.probe_window_at_admit[k] == int(in_window(s, long(k)));
    if ((!row_ok || !window_ok) && differ++ < 3)
      fail("pair %zu admitted with probe_row %u, probe_in_window %d, expected %zu and %d", k,
           tb.probe_rows_at_admit[k], tb.probe_window_at_admit[k], k / kPairs, int(in_window(s, long(k))));
  }

  // av_0 appears a fixed number of clocks after admission
  std::vector<int> alpha_by_edge(size_t(tb.now + 64), -1);
  for (auto& sample : tb.probe_alpha0)
    if (sample.first < long(alpha_by_edge.size())) alpha_by_edge[size_t(sample.first)] = sample.second;
  int found = -1;
  for (int offset = 14; offset <= 15 && found < 0; offset++) {
    bool all = true;
    for (size_t k = 0; k < j.admit_edge.size() && all; k++) {
      long edge = j.admit_edge[k] + offset;
      all = edge < long(alpha_by_edge.size()) &&
            alpha_by_edge[size_t(edge)] == video_alpha0(j.versions[0].settings, j.video.words[k]);
    }
    if (all) found = offset;
  }
  CHECK(found >= 0, "probe_video_alpha0 does not follow av_0 of the admitted pairs at any fixed delay");
  std::printf("  [probes] probe_admit %d, probe_gfx_cmd_taken %d and probe_video_alpha0 %d clocks after their events\n",
              admit_delay, command_delay, found);
}

// TALLY BORDER

// After reset the border is 8 pairs and 16 rows thick.
void tally_reset_geometry(Bench& tb, Random& random) {
  tb.reset();
  for (uint32_t state : {1u, 2u, 3u}) {
    tb.write(TALLY_CONTROL, state);
    tb.flush_bus();
    LayerSettings s;
    s.tally_control = state;
    if (!tb.run_frame(video_without(random, border_pair(s)))) continue;
    long inside = 0;
    expect_border(tb, s, tb.job->video.words, "reset geometry", &inside);
    expect_bars(tb, s, "reset geometry");

    // reset colours of the interface document, as {Y, Cb, Y, Cr}
    const uint32_t reset_pairs[] = {0x3F663FF0, 0xAD2AAD1A, 0xDB10DB8A};
    CHECK(tb.job->out[0] == reset_pairs[state - 1], "state %u after reset shows %08x at pair 0, expected %08x", state,
          tb.job->out[0], reset_pairs[state - 1]);
    long pairs = kPairs, rows = V_ACTIVE;
    long inner = std::max(0L, pairs - 16) * std::max(0L, rows - 32);
    CHECK(inside == pairs * rows - inner, "reset geometry: %ld pairs in the border, expected %ld", inside,
          pairs * rows - inner);
  }
}

// Thickness limits on each axis alone and on both, up to the largest value
void tally_thickness(Bench& tb, Random& random) {
  tb.reset();
  struct Geometry {
    const char* name;
    int side, rows;
  };
  const int half_pairs = kPairs / 2, half_rows = V_ACTIVE / 2;
  const Geometry geometries[] = {
      {"reset thickness", 8, 16},
      {"thin border", 2, 1},
      {"no side and no rows", 0, 0},
      {"side of one pair", 1, 0},
      {"side just below half the width", half_pairs - 1, 0},
      {"side of half the width", half_pairs, 0},
      {"side just past half the width", half_pairs + 1, 0},
      {"largest side", 2047, 0},
      {"rows of one row", 0, 1},
      {"rows just below half the height", 0, half_rows - 1},
      {"rows of half the height", 0, half_rows},
      {"rows just past half the height", 0, half_rows + 1},
      {"largest rows", 0, 2047},
      {"both of one", 1, 1},
      {"both just below half", half_pairs - 1, half_rows - 1},
      {"both of half", half_pairs, half_rows},
      {"both just past half", half_pairs + 1, half_rows + 1},
      {"both largest", 2047, 2047},
  };
  for (const Geometry& g : geometries) {
    LayerSettings s = with_tally(LayerSettings(), uint32_t(random.range(1, 3)), g.side, g.rows);
    for (auto& colour : s.tally_colour) colour = random.word();
    tb.load_settings(s);
    if (!tb.run_frame(video_without(random, border_pair(s)))) continue;
    expect_border(tb, s, tb.job->video.words, g.name);
    expect_bars(tb, s, g.name);
  }
}

// Each state with its own colour over every other layer. The bits of
// TALLY_CONTROL above the state name nothing, bit 4 of the half mix that was
// left out among them, and neither do the colour bits above Y.
void tally_states_and_colours(Bench& tb, Random& random) {
  tb.reset();
  load_random_layers(tb, random);
  for (int round = 0; round < 8; round++) {
    uint32_t state = uint32_t(round % 4);
    LayerSettings s = random.settings(true, true, true);
    s = with_tally(s, state | (round >= 4 ? (random.word() & ~3u) | 0x10u : 0u), random.range(0, 6),
                   random.range(0, 4));
    for (auto& colour : s.tally_colour) colour = random.word();

    // samples of 0 and 255 in the first rounds, which the clamp after the border must catch
    if (round < 4) s.tally_colour[(round + 3) % 4 % 3] = round & 1 ? 0xFF00FFu : 0x00FF00u;
    tb.load_settings(s);
    if (!tb.run_frame(random.video())) continue;
    expect_border(tb, s, without_tally(tb), "state over every layer");
  }
}

// Tally writes during a job leave it alone and reach the next job.
void tally_write_during_job(Bench& tb, Random& random) {
  tb.reset();
  const uint32_t sequence[] = {1, 2, 0, 3, 3, 1};
  LayerSettings now = with_tally(LayerSettings(), 0, 2, 1);
  tb.load_settings(now);
  for (uint32_t state : sequence) {
    LayerSettings next = with_tally(now, state, random.range(1, 4), random.range(1, 3));
    for (auto& colour : next.tally_colour) colour = random.word();
    tb.start_job(random.video());
    tb.at_pair(kFramePairs / 2, [&tb, next] { tb.write_tally(next); });
    if (tb.finish()) expect_border(tb, now, tb.job->video.words, "job with a tally write in its middle");
    now = next;
  }
  if (tb.run_frame(random.video())) expect_border(tb, now, tb.job->video.words, "job after the last write");
}

// A tally write on the clock of job_start reaches only the next job, and one
// a clock earlier reaches the job that starts.
void tally_write_on_job_start_clock(Bench& tb, Random& random) {
  tb.reset();
  struct Step {
    uint16_t address;
    uint32_t value;
    bool same_clock;
  };
  const Step steps[] = {
      {TALLY_CONTROL, 1, true},  {TALLY_CONTROL, 2, false}, {TALLY_THICKNESS, uint32_t(V_ACTIVE / 4) << 16 | 3, true},
      {TALLY_CONTROL, 0, true},  {TALLY_CONTROL, 3, false}, {TALLY_PREVIEW, 0x204060, true},
      {TALLY_CONTROL, 2, true},  {TALLY_CONTROL, 0, false},
  };
  for (const Step& step : steps) {
    if (!step.same_clock) {
      tb.write(step.address, step.value);
      tb.tick();
    }
    tb.flush_bus();
    LayerSettings before = tb.regs;
    if (step.same_clock) tb.write(step.address, step.value);
    tb.start_job(random.video());
    CHECK(tb.bus.empty() && tb.job->start_edge == tb.now, "the write did not meet job_start on one clock");
    LayerSettings want = step.same_clock ? before : tb.regs;
    CHECK(tb.job->versions[0].settings.tally_control == want.tally_control &&
              tb.job->versions[0].settings.tally_thickness == want.tally_thickness,
          "the bench took the write of %03x on the wrong side of job_start", step.address);
    if (tb.finish()) expect_border(tb, want, tb.job->video.words, step.same_clock ? "write on the clock of job_start"
                                                                                   : "write a clock before job_start");
  }
  if (tb.run_frame(random.video())) expect_border(tb, tb.regs, tb.job->video.words, "job after the last write");
}

// The next job starts as soon as the last pair of a lit frame is admitted,
// with the output held so that the frame is still leaving. Tally writes on
// the clock of job_start and in the clocks before the new settings are
// applied reach neither the frame leaving nor the job that started.
void tally_write_before_apply(Bench& tb, Random& random) {
  tb.reset();
  LayerSettings first = with_tally(LayerSettings(), 1, 2, 1);
  tb.load_settings(first);
  for (int round = 0; round < 4; round++) {
    tb.start_job(random.video());
    long limit = tb.now + 40L * kFramePairs;
    while (long(tb.job->admit_edge.size()) < kFramePairs && tb.now < limit) tb.tick();
    if (round & 1) tb.out_hold_until = tb.now + 100;
    uint32_t state = uint32_t(round + 3) % 4, later = uint32_t(round + 1) % 4;

    // on the clock of job_start, then on each of the next clocks
    tb.write(TALLY_CONTROL, state);
    tb.start_job(random.video());
    CHECK(tb.draining != nullptr, "round %d: the next job did not start behind the frame", round);
    LayerSettings taken = tb.job->versions[0].settings;
    for (int n = 0; n < 6; n++) tb.write(TALLY_CONTROL, n & 1 ? later : state ^ 1);
    tb.write(TALLY_THICKNESS, uint32_t(V_ACTIVE / 4) << 16 | uint32_t(kPairs / 4));
    tb.write(TALLY_CONTROL, later);
    if (tb.finish()) expect_border(tb, taken, tb.job->video.words, "job started behind a lit frame");
    tb.out_hold_until = 0;
  }
  if (tb.run_frame(random.video())) expect_border(tb, tb.regs, tb.job->video.words, "job after the last writes");
}

// A lit job whose last pair lies in the border, then the state written off.
// The generator's gate closes with its last flag set, and the frames after
// it must show no border on either wrapper set.
void tally_gate_close_last_pair(Bench& tb, Random& random) {
  tb.reset();
  LayerSettings lit = with_tally(LayerSettings(), 1, 4, 8);
  CHECK(vpu_ref::tally_border(lit, kPairs - 1, V_ACTIVE - 1, kPairs, V_ACTIVE), "the last pair is not in the border");
  for (int round = 0; round < 2; round++) {
    tb.load_settings(lit);
    if (tb.run_frame(random.video())) expect_border(tb, lit, tb.job->video.words, "lit frame");
    tb.write(TALLY_CONTROL, 0);
    tb.flush_bus();
    for (int frame = 0; frame < 3; frame++)
      if (tb.run_frame(random.video())) expect_unchanged(tb, "frame after the state was written off");

    // the same with every other layer on, against the model
    load_random_layers(tb, random);
    LayerSettings layers = random.settings(true, true, true);
    layers.tally_thickness = lit.tally_thickness;
    layers.tally_control = 1;
    tb.load_settings(layers);
    if (tb.run_frame(random.video())) expect_border(tb, layers, without_tally(tb), "lit frame over every layer");
    tb.write(TALLY_CONTROL, 0);
    tb.flush_bus();
    if (tb.run_frame(random.video())) expect_border(tb, tb.regs, without_tally(tb), "layers after the state went off");
    tb.load_settings(LayerSettings());
  }
}

// Writes to the reserved 0x501 and 0x502 change no frame and are no job-start
// register writes, while 0x500 and 0x503 to 0x506 are.
void tally_reserved_writes(Bench& tb, Random& random) {
  tb.reset();
  tb.log_layer_writes = true;
  tb.layer_writes.clear();
  tb.stray_layer_pulses = 0;
  LayerSettings lit = with_tally(LayerSettings(), 3, 3, 2);
  for (auto& colour : lit.tally_colour) colour = random.word();
  tb.write_tally(lit);
  tb.flush_bus();
  if (tb.run_frame(random.video())) expect_border(tb, lit, tb.job->video.words, "lit before the reserved writes");

  // between jobs, then in mid-frame and on the clock of job_start
  const uint32_t values[] = {0xFFFFFFFFu, 0x00010001u, 0u, random.word()};
  for (uint32_t value : values) {
    tb.write(TALLY_RESERVED, value);
    tb.write(TALLY_RESERVED + 1, ~value);
    tb.flush_bus();
    if (tb.run_frame(random.video())) expect_border(tb, lit, tb.job->video.words, "job after a reserved write");

    tb.start_job(random.video());
    tb.at_pair(kFramePairs / 3, [&tb, value] {
      tb.write(TALLY_RESERVED, value);
      tb.write(TALLY_RESERVED + 1, value);
    });
    if (tb.finish()) expect_border(tb, lit, tb.job->video.words, "job with a reserved write in its middle");

    tb.write(value & 1 ? TALLY_RESERVED : uint16_t(TALLY_RESERVED + 1), value);
    tb.start_job(random.video());
    if (tb.finish()) expect_border(tb, lit, tb.job->video.words, "reserved write on the clock of job_start");
  }
  for (uint16_t addr : {uint16_t(TALLY_RESERVED), uint16_t(TALLY_RESERVED + 1)}) {
    bool hit = false;
    uint32_t value = tb.read(addr, hit);
    CHECK(hit && value == 0, "reserved 0x%03x reads %08x, hit %d, after the writes", addr, value, hit);
  }
  tb.write_tally(with_tally(lit, 0, 1, 1));
  tb.flush_bus();
  tb.log_layer_writes = false;

  // layer_written on the clock of each write
  int seen[7] = {};
  for (const auto& w : tb.layer_writes) {
    if (w.first < TALLY_CONTROL || w.first > TALLY_BOTH) continue;
    bool reserved = w.first == TALLY_RESERVED || w.first == TALLY_RESERVED + 1;
    seen[w.first - TALLY_CONTROL]++;
    CHECK(w.second != reserved, "a write to 0x%03x %s layer_written", w.first,
          reserved ? "pulses" : "does not pulse");
  }
  for (int i = 0; i < 7; i++) CHECK(seen[i] > 0, "no write to 0x%03x seen", TALLY_CONTROL + i);
  CHECK(tb.stray_layer_pulses == 0, "layer_written pulsed on %ld clocks without a bus write", tb.stray_layer_pulses);
}

// A core reset in the middle of a lit frame clears the state and restores
// the reset thickness and colours.
void tally_reset_while_lit(Bench& tb, Random& random) {
  tb.reset();
  LayerSettings lit = with_tally(LayerSettings(), 3, 1, 1);
  lit.tally_colour[1] = 0x112233;
  tb.load_settings(lit);
  tb.run_frame(random.video());
  tb.start_job(random.video());
  long limit = tb.now + 40L * kFramePairs;
  while (long(tb.job->admit_edge.size()) < kFramePairs / 2 && tb.now < limit) tb.tick();
  tb.hold_reset(3);

  bool hit = false;
  uint32_t value = tb.read(TALLY_CONTROL, hit);
  CHECK(hit && value == 0, "TALLY_CONTROL reads %08x on the first clock after reset", value);
  if (tb.run_frame(random.video())) expect_unchanged(tb, "frame after reset");
  tb.write(TALLY_CONTROL, 2);
  tb.flush_bus();
  if (tb.run_frame(random.video())) {
    LayerSettings preview;
    preview.tally_control = 2;
    expect_border(tb, preview, tb.job->video.words, "preview after reset");
  }
}

// CASE LIST

struct Case {
  const char* name;
  void (*body)(Bench&, Random&);
  bool applies;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint32_t seed = 1;
  std::string only;  // +case=NAME runs one case, for debugging
  for (int i = 1; i < argc; i++) {
    if (std::strncmp(argv[i], "+seed=", 6) == 0) seed = uint32_t(std::strtoul(argv[i] + 6, nullptr, 10));
    if (std::strncmp(argv[i], "+case=", 6) == 0) only = argv[i] + 6;
  }

  const bool credit_binds = kFramePairs > kCredit + kCredit / 4;
  const bool wrap_reachable = V_ACTIVE >= 17 * 16 && H_ACTIVE >= 17 * 8;
  const Case cases[] = {
      {"register_reset_values", register_reset_values, true},
      {"layers_loaded_while_disabled", layers_loaded_while_disabled, true},
      {"register_write_read", register_write_read, true},
      {"blend_reset_passthrough", blend_reset_passthrough, true},
      {"all_layers_on", all_layers_on, true},
      {"keyer_alone", keyer_alone, true},
      {"graphics_alone", graphics_alone, true},
      {"characters_alone", characters_alone, true},
      {"luma_key_band", luma_key_band, true},
      {"chroma_key_radius", chroma_key_radius, true},
      {"video_alpha_limits", video_alpha_limits, true},
      {"matte_extremes", matte_extremes, true},
      {"gfx_palette_pair_rule", gfx_palette_pair_rule, true},
      {"gfx_both_planes", gfx_both_planes, true},
      {"gfx_plane_switch_midjob", gfx_plane_switch_midjob, true},
      {"layer_registers_at_job_start", layer_registers_at_job_start, true},
      {"layer_ram_write_midframe", layer_ram_write_midframe, true},
      {"palette_write_read_collision", palette_write_read_collision, true},
      {"char_write_read_collision", char_write_read_collision, true},
      {"char_window_edges", char_window_edges, true},
      {"char_cell_wrap", char_cell_wrap, wrap_reachable},
      {"job_abort_midframe", job_abort_midframe, true},
      {"far_reset_then_abort", far_reset_then_abort, true},
      {"abort_during_close", abort_during_close, true},
      {"core_reset_midframe", core_reset_midframe, true},
      {"backpressure_random", backpressure_random, true},
      {"output_fifo_credit", output_fifo_credit, credit_binds},
      {"probes", probes, true},
      {"tally_reset_geometry", tally_reset_geometry, true},
      {"tally_thickness", tally_thickness, true},
      {"tally_states_and_colours", tally_states_and_colours, true},
      {"tally_write_during_job", tally_write_during_job, true},
      {"tally_write_on_job_start_clock", tally_write_on_job_start_clock, true},
      {"tally_write_before_apply", tally_write_before_apply, true},
      {"tally_gate_close_last_pair", tally_gate_close_last_pair, true},
      {"tally_reserved_writes", tally_reserved_writes, true},
      {"tally_reset_while_lit", tally_reset_while_lit, true},
  };

  Bench tb(seed);
  Random random(seed * 7919u + 17u);
  int passed = 0, failed = 0;
  results().push_back({"power_up_reset"});
  tb.reset();
  std::printf("%s power_up_reset\n", results().back().failures ? "FAIL" : "PASS");
  (results().back().failures ? failed : passed)++;
  for (const Case& c : cases) {
    if (!c.applies || (!only.empty() && only != c.name)) continue;
    results().push_back({c.name});
    tb.data_hash = tb.timing_hash = 0xCBF29CE484222325ull;
    c.body(tb, random);
    tb.in_gap_permille = tb.out_stall_permille = 0;
    tb.out_burst_max = 1;
    const Result& r = results().back();
    std::printf("%s %s\n", r.failures ? "FAIL" : "PASS", c.name);
    std::printf("HASH %s %016" PRIx64 " %016" PRIx64 "\n", c.name, tb.data_hash, tb.timing_hash);
    (r.failures ? failed : passed)++;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
