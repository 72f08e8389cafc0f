#include "vpu_ref.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <stdexcept>

namespace vpu_ref {

// SIZES

int next_pow2(int value) {
    int result = 1;
    while (result < value) result <<= 1;
    return result;
}

Sizes::Sizes(int h, int v)
    : h_active(h), v_active(v), words(h / 2), line_stride(next_pow2(h / 2)),
      slot_words(v * next_pow2(h / 2)), hist_stride(next_pow2(h / 8)),
      hist_plane_words((v / 2) * next_pow2(h / 8)), gfx_stride(next_pow2(h / 4)) {}

Raster raster_full() { return Raster{1920, 1080, 2200, 1125, 42}; }
Raster raster_ci() { return Raster{64, 16, 96, 24, 5}; }

// CAPTURE

uint8_t round10(uint16_t s10) {
    int s = (int(s10 & 0x3FF) + 2) >> 2;
    return uint8_t(std::min(254, std::max(1, s)));
}

Capture::Capture(int h_active, int v_active, int line_60, int line_50)
    : h_active_(h_active), v_active_(v_active), line_60_(line_60), line_50_(line_50) {
    reset();
}

void Capture::reset() {
    clock_ = 0;
    last_eav_clock_ = -1;
    line_length_ = 0;
    field_length_ = -1;
    pending_count_ = 0;
    seen_blank_ = in_field_ = in_line_ = locked_ = false;
    field_error_ = progressive_ = false;
    count_ = lines_ = seq_ = parity_ = 0;
    line_.clear();
    open_ = Field();
    fields_.clear();
    words_.clear();
    field_head_ = word_head_ = 0;
    trs_errors = line_errors = field_errors = fields_started = 0;
}

bool Capture::has_field() const { return field_head_ < fields_.size(); }

Field Capture::pop_field() {
    Field f = std::move(fields_.at(field_head_++));
    if (field_head_ == fields_.size()) {
        fields_.clear();
        field_head_ = 0;
    }
    return f;
}

bool Capture::has_word() const { return word_head_ < words_.size(); }

uint64_t Capture::pop_word() {
    uint64_t w = words_.at(word_head_++);
    if (word_head_ == words_.size()) {
        words_.clear();
        word_head_ = 0;
    }
    return w;
}

bool Capture::locked() const { return locked_; }
int Capture::line_family() const {
    if (line_length_ == 0) return 0;
    return line_length_ == line_60_ ? 1 : line_length_ == line_50_ ? 2 : 0;
}
uint32_t Capture::input_line() const { return (uint32_t(line_family()) << 16) | uint32_t(line_length_); }
int Capture::last_parity() const { return parity_; }
bool Capture::last_progressive() const { return progressive_; }

void Capture::push(uint16_t y10, uint16_t c10) {
    Sample now{uint16_t(y10 & 0x3FF), uint16_t(c10 & 0x3FF)};
    ++clock_;

    // The preamble is known only at its fourth word, so samples are held
    // three clocks before they count as active video.
    if (pending_count_ == 3 && pending_[0].y == 0x3FF && pending_[1].y == 0 && pending_[2].y == 0) {
        pending_count_ = 0;
        trs(now.y);
        return;
    }
    if (pending_count_ == 3) {
        commit(pending_[0]);
        pending_[0] = pending_[1];
        pending_[1] = pending_[2];
        pending_count_ = 2;
    }
    pending_[pending_count_++] = now;
}

void Capture::commit(const Sample& sample) {
    if (!in_line_) return;
    if (count_ < h_active_) line_.push_back(sample);
    ++count_;
}

void Capture::trs(uint16_t xyz) {
    int f = (xyz >> 8) & 1, v = (xyz >> 7) & 1, h = (xyz >> 6) & 1;
    int protection = ((v ^ h) << 3) | ((f ^ h) << 2) | ((f ^ v) << 1) | (f ^ v ^ h);
    if (!(xyz & 0x200) || ((xyz >> 2) & 0xF) != protection) {
        ++trs_errors;
        if (in_field_) field_error_ = true;
        // It may have been an EAV, so it ends an open line without a line
        // error, and the span across it is no line
        if (in_line_) close_line(-1, false);
        last_eav_clock_ = -1;
        return;
    }

    // Length of the line this EAV closes, -1 for none
    int length = -1;
    if (h) {
        if (last_eav_clock_ >= 0) {
            line_length_ = int(std::min<long>(clock_ - last_eav_clock_, 4095));
            length = line_length_;
        }
        last_eav_clock_ = clock_;
    }

    if (in_line_) close_line(length);

    if (v) {
        if (h && in_field_) end_field();
        seen_blank_ = true;
        return;
    }
    if (h) return;

    if (!in_field_) {
        if (!seen_blank_) return;
        start_field(f);
    }
    open_line();
}

void Capture::open_line() {
    in_line_ = true;
    count_ = 0;
    line_.clear();
}

void Capture::close_line(int length, bool count_error) {
    in_line_ = false;

    // Line length against the field's first active line
    bool length_bad = false;
    if (length >= 0 && lines_ < v_active_) {
        if (field_length_ < 0) field_length_ = length;
        else length_bad = length != field_length_;
    }
    if (length_bad) field_error_ = true;

    if ((count_ != h_active_ || length_bad) && count_error) ++line_errors;
    if (lines_ >= v_active_) {
        field_error_ = true;
        return;
    }

    // Pad a short line with black
    while (int(line_.size()) < h_active_) line_.push_back(Sample{0x040, 0x200});

    for (int k = 0; k < h_active_ / 2; ++k) {
        const Sample& even = line_[2 * k];
        const Sample& odd = line_[2 * k + 1];
        uint32_t pair = pack_pair(round10(even.y), round10(even.c), round10(odd.y), round10(odd.c));
        open_.words.push_back(pair);
        if (keep_words) words_.push_back(fifo_word(TAG_PIXEL, pair));
    }
    ++lines_;
}

void Capture::start_field(int f) {
    in_field_ = true;
    locked_ = true;
    field_error_ = false;
    field_length_ = -1;
    lines_ = 0;
    parity_ = f;
    open_ = Field();
    open_.seq = seq_;
    open_.parity = f;
    open_.words_per_line = h_active_ / 2;
    if (keep_words) words_.push_back(fifo_word(TAG_START, (uint32_t(seq_ & 0xFFFF) << 16) | uint32_t(f)));
    seq_ = (seq_ + 1) & 0xFFFF;
    ++fields_started;
}

void Capture::end_field() {
    in_field_ = false;
    bool progressive = lines_ == v_active_;
    bool error = field_error_ || (lines_ != v_active_ / 2 && lines_ != v_active_);
    progressive_ = progressive;
    open_.lines = lines_;
    open_.progressive = progressive;
    open_.error = error;
    if (error) ++field_errors;
    if (keep_words) {
        uint32_t data = (uint32_t(lines_ & 0xFFF) << 20) | (uint32_t(progressive) << 1) | uint32_t(error);
        words_.push_back(fifo_word(TAG_END, data));
    }
    fields_.push_back(std::move(open_));
    open_ = Field();
}

// DEINTERLACER

History::History(int h_active, int v_active) {
    for (auto& p : plane) p.assign(size_t(v_active / 2) * h_active, 0);
}

namespace {

// One field line as separate sample planes
struct Line {
    std::vector<int> y, cb, cr;
    int luma(int x) const { return y[size_t(std::min(std::max(x, 0), int(y.size()) - 1))]; }
    int chroma(const std::vector<int>& plane, int q) const {
        return plane[size_t(std::min(std::max(q, 0), int(plane.size()) - 1))];
    }
};

Line field_line(const Field& f, int i) {
    Line line;
    i = std::min(std::max(i, 0), f.lines - 1);
    for (int k = 0; k < f.words_per_line; ++k) {
        uint32_t pair = f.at(i, k);
        line.y.push_back(pair_y0(pair));
        line.y.push_back(pair_y1(pair));
        line.cb.push_back(pair_cb(pair));
        line.cr.push_back(pair_cr(pair));
    }
    return line;
}

int mix(int w, int intra, int k) { return (w * (16 - k) + intra * k + 8) >> 4; }

int same_parity(int a, int b, int a2, int b2) { return std::max(std::abs(a - a2), std::abs(b - b2)); }

int opposite_parity(int a, int b, int w) { return std::max({0, w - std::max(a, b), std::min(a, b) - w}); }

int limit_between(int value, int a, int b) { return std::min(std::max(value, std::min(a, b)), std::max(a, b)); }

int vertical_filter(int a3, int a, int b, int b3, int inner) {
    int outer = 64 - inner;
    return (inner * (a + b) + outer * (a3 + b3) + 64) >> 7;
}

int window_sum(const std::vector<int>& terms, int centre) {
    int last = int(terms.size()) - 1, sum = 0;
    for (int j = -2; j <= 2; ++j) sum += terms[size_t(std::min(std::max(centre + j, 0), last))];
    return sum;
}

}  // namespace

Frame deinterlace(int mode, const Field& f0, const Field* f1, const Field* f2, History& hist,
                  const DeintSettings& settings, std::vector<int8_t>* directions) {
    int words = f0.words_per_line;
    int h_active = 2 * words;

    if (mode == MODE_BYPASS) {
        Frame out(f0.lines, words);
        out.words = f0.words;
        if (directions) directions->assign(size_t(f0.lines) * h_active, 0);
        hist.clear_valid();
        return out;
    }

    int half = f0.lines;
    int p = f0.parity & 1;
    Frame out(2 * half, words);
    if (directions) directions->assign(size_t(2 * half) * h_active, 0);
    bool full = mode == MODE_FULL;
    if (half < 1 || words < 1 || size_t(half) * words != f0.words.size())
        throw std::invalid_argument("deinterlace: F0 size");
    if (full) {
        if (!f1 || !f2) throw std::invalid_argument("deinterlace: full job without F-1 and F-2");
        for (const Field* f : {f1, f2})
            if (f->lines != half || f->words_per_line != words || f->words.size() != f0.words.size())
                throw std::invalid_argument("deinterlace: F-1 or F-2 differs in size from F0");
    }

    // Job registers
    int di_mode = settings.mode & 3;
    int ws = settings.weights & 0xF, wo = (settings.weights >> 4) & 0xF;
    int wl = (settings.weights >> 8) & 0xF, wc = (settings.weights >> 12) & 0xF;
    int ksy = ws * wl, koy = wo * wl, ksc = ws * wc, koc = wo * wc;
    int coring = settings.coring & 0xFFF, gain = settings.gain & 0xFF;
    int inner = settings.vtap & 0x7F, edge = settings.edge & 0x3FF;

    bool motion = full && (di_mode == DI_ADAPTIVE || di_mode == DI_BLEND);
    if (full && !motion) hist.clear_valid();
    bool use_history = motion && hist.valid[p];
    if (motion && hist.plane[p].size() < size_t(half) * h_active) hist.plane[p].assign(size_t(half) * h_active, 0);

    for (int i = 0; i < half; ++i) {
        for (int k = 0; k < words; ++k) out.at(2 * i + p, k) = f0.at(i, k);

        int above = p == 0 ? i : i - 1;
        Line a3 = field_line(f0, above - 1), a = field_line(f0, above);
        Line b = field_line(f0, above + 1), b3 = field_line(f0, above + 2);
        int row = 2 * i + 1 - p;

        // Intra luma along the best direction
        std::vector<int> intra_y(h_active), direction(h_active, 0);
        for (int x = 0; x < h_active; ++x) {
            auto cost = [&](int d) {
                int sum = 0;
                for (int j = -1; j <= 1; ++j) sum += std::abs(a.luma(x + d + j) - b.luma(x - d + j));
                return sum;
            };
            int best = 0, best_cost = 0;
            for (int d : {-1, 1, -2, 2}) {
                int c = cost(d);
                if (best == 0 || c < best_cost) {
                    best = d;
                    best_cost = c;
                }
            }
            int v = (a.luma(x + best) + b.luma(x - best) + 1) >> 1;
            bool inside = v >= std::min(a.luma(x), b.luma(x)) && v <= std::max(a.luma(x), b.luma(x));
            if (best_cost + edge < cost(0) && inside)
                direction[size_t(x)] = best;
            else
                v = vertical_filter(a3.luma(x), a.luma(x), b.luma(x), b3.luma(x), inner);
            intra_y[size_t(x)] = limit_between(v, a.luma(x), b.luma(x));
        }
        if (directions)
            for (int x = 0; x < h_active; ++x) (*directions)[size_t(row) * h_active + x] = int8_t(direction[size_t(x)]);

        // Intra chroma, whole-sample directions only
        std::vector<int> intra_c[2];
        for (int c = 0; c < 2; ++c) {
            const std::vector<int>& ca = c ? a.cr : a.cb;
            const std::vector<int>& ca3 = c ? a3.cr : a3.cb;
            const std::vector<int>& cb = c ? b.cr : b.cb;
            const std::vector<int>& cb3 = c ? b3.cr : b3.cb;
            for (int q = 0; q < words; ++q) {
                int d = direction[size_t(2 * q)], v;
                if (d == -2 || d == 2) {
                    int dc = d / 2;
                    v = (a.chroma(ca, q + dc) + b.chroma(cb, q - dc) + 1) >> 1;
                } else {
                    v = vertical_filter(ca3[size_t(q)], ca[size_t(q)], cb[size_t(q)], cb3[size_t(q)], inner);
                }
                intra_c[c].push_back(limit_between(v, ca[size_t(q)], cb[size_t(q)]));
            }
        }

        // Blend factors
        std::vector<int> k_pixel(h_active, full ? 0 : 16);
        if (full && di_mode == DI_INTRA) std::fill(k_pixel.begin(), k_pixel.end(), 16);
        Line w, a2, b2;
        if (full) {
            w = field_line(*f1, i);
            a2 = field_line(*f2, above);
            b2 = field_line(*f2, above + 1);
        }
        if (motion) {
            std::vector<int> s(h_active), o(h_active), sc(words), oc(words);
            for (int x = 0; x < h_active; ++x) {
                size_t n = size_t(x);
                s[n] = same_parity(a.y[n], b.y[n], a2.y[n], b2.y[n]);
                o[n] = opposite_parity(a.y[n], b.y[n], w.y[n]);
            }
            for (int q = 0; q < words; ++q) {
                size_t n = size_t(q);
                sc[n] = same_parity(a.cb[n], b.cb[n], a2.cb[n], b2.cb[n]) + same_parity(a.cr[n], b.cr[n], a2.cr[n], b2.cr[n]);
                oc[n] = opposite_parity(a.cb[n], b.cb[n], w.cb[n]) + opposite_parity(a.cr[n], b.cr[n], w.cr[n]);
            }
            for (int x = 0; x < h_active; ++x) {
                int q = x >> 1;
                int same = ksy * window_sum(s, x) + ksc * window_sum(sc, q);
                int opposite = koy * window_sum(o, x) + koc * window_sum(oc, q);
                int sum = (same + std::min(opposite, 2 * same)) >> 6;
                int excess = std::max(0, sum - coring);
                int m4 = std::min(15, (excess * gain + 128) >> 8);

                size_t index = size_t(i) * h_active + x;
                int h = use_history ? hist.plane[p][index] : 0;
                int hn = std::max(m4, std::max(h - 1, 0));
                hist.plane[p][index] = uint8_t(hn);
                k_pixel[size_t(x)] = hn == 15 ? 16 : hn;
            }
        }

        // Mix, or the blend picture
        for (int q = 0; q < words; ++q) {
            int k0 = k_pixel[size_t(2 * q)], k1 = k_pixel[size_t(2 * q + 1)], kc = std::max(k0, k1);
            if (di_mode == DI_BLEND) {
                out.at(row, q) = pack_pair(uint8_t(16 + 13 * k0), 128, uint8_t(16 + 13 * k1), 128);
                continue;
            }
            int y0 = intra_y[size_t(2 * q)], y1 = intra_y[size_t(2 * q + 1)];
            int cb = intra_c[0][size_t(q)], cr = intra_c[1][size_t(q)];
            if (full) {
                y0 = mix(w.y[size_t(2 * q)], y0, k0);
                y1 = mix(w.y[size_t(2 * q + 1)], y1, k1);
                cb = mix(w.cb[size_t(q)], cb, kc);
                cr = mix(w.cr[size_t(q)], cr, kc);
            }
            out.at(row, q) = pack_pair(uint8_t(y0), uint8_t(cb), uint8_t(y1), uint8_t(cr));
        }
    }

    if (motion) hist.valid[p] = true;
    return out;
}

std::vector<uint32_t> pack_history(const History& hist, int parity, int h_active, int v_active) {
    Sizes sizes(h_active, v_active);
    std::vector<uint32_t> packed(size_t(sizes.hist_plane_words), 0);
    const auto& plane = hist.plane[parity & 1];
    for (int i = 0; i < v_active / 2; ++i)
        for (int x = 0; x < h_active; ++x) {
            uint32_t value = plane.empty() ? 0 : plane[size_t(i) * h_active + x] & 0xF;
            packed[size_t(i) * sizes.hist_stride + x / 8] |= value << (4 * (x % 8));
        }
    return packed;
}

namespace {

bool newer(int ord, int than) { return int16_t(uint16_t(ord - than)) > 0; }

}  // namespace

JobPlan plan_job(const std::vector<ReadyField>& ready, int last_ord) {
    JobPlan plan;
    const ReadyField* f0 = nullptr;
    for (const auto& f : ready)
        if (!f0 || newer(f.ord, f0->ord)) f0 = &f;
    if (!f0 || (last_ord >= 0 && !newer(f0->ord, last_ord))) return plan;

    plan.start = true;
    plan.f0 = f0->slot;
    if (f0->progressive) {
        plan.mode = MODE_BYPASS;
        return plan;
    }

    const ReadyField *f1 = nullptr, *f2 = nullptr;
    for (const auto& f : ready) {
        if (f.epoch != f0->epoch || f.progressive) continue;
        if (f.seq == ((f0->seq - 1) & 0xFFFF) && f.parity != f0->parity) f1 = &f;
        if (f.seq == ((f0->seq - 2) & 0xFFFF) && f.parity == f0->parity) f2 = &f;
    }
    if (f1 && f2) {
        plan.mode = MODE_FULL;
        plan.f1 = f1->slot;
        plan.f2 = f2->slot;
    } else {
        plan.mode = MODE_INTRA;
    }
    return plan;
}

JobPlan plan_loss_job(const std::vector<ReadyField>& ready, const JobPlan& last, int last_ord) {
    JobPlan plan;
    if (!last.start || last_ord < 0) return plan;
    auto still_ready = [&](int slot, int ord) {
        for (const auto& f : ready)
            if (f.slot == slot && ((f.ord - ord) & 0xFFFF) == 0) return true;
        return false;
    };
    if (!still_ready(last.f0, last_ord)) return plan;

    plan.start = true;
    plan.f0 = last.f0;
    plan.mode = last.mode;
    if (last.mode == MODE_FULL) {
        if (still_ready(last.f1, last_ord - 1) && still_ready(last.f2, last_ord - 2)) {
            plan.f1 = last.f1;
            plan.f2 = last.f2;
        } else {
            plan.mode = MODE_INTRA;
        }
    }
    return plan;
}

Frame deinterlace_loss(int mode, const Field& f0, const Field* f1, const Field* f2, const DeintSettings& settings) {
    History scratch;
    return deinterlace(mode, f0, f1, f2, scratch, settings);
}

// KEYER, LAYERS AND BLENDER

LayerSettings::LayerSettings() {
    for (auto& colour : char_colour) colour = 0x108080;
}

bool tally_border(const LayerSettings& s, int pair, int row, int pairs, int rows) {
    int side = int(s.tally_thickness & 0x7FF), depth = int(s.tally_thickness >> 16 & 0x7FF);
    bool left = pair < side, right = pair >= pairs - side;
    bool top = row < depth, bottom = row >= rows - depth;
    return left || right || top || bottom;
}

int scale_alpha(int x, int alpha) { return (x * (alpha + (alpha >> 7)) + 128) >> 8; }

int blend_sample(int top, int bottom, int alpha) {
    return bottom + (((top - bottom) * (alpha + (alpha >> 7)) + 128) >> 8);
}

int pair_chroma(int c0, int c1, int own0, int own1) {
    if (own0 == 0) return c1;
    if (own1 == 0) return c0;
    return (c0 + c1 + 1) >> 1;
}

namespace {

struct Layer {
    int y[2] = {0, 0}, cb = 0, cr = 0;
    int alpha[2] = {0, 0};
};

void blend_over(Layer& below, const Layer& top) {
    int chroma_alpha = (top.alpha[0] + top.alpha[1] + 1) >> 1;
    for (int lane = 0; lane < 2; ++lane) below.y[lane] = blend_sample(top.y[lane], below.y[lane], top.alpha[lane]);
    below.cb = blend_sample(top.cb, below.cb, chroma_alpha);
    below.cr = blend_sample(top.cr, below.cr, chroma_alpha);
}

int clamp_out(int sample) { return std::min(254, std::max(1, sample)); }

}  // namespace

Frame compose(const Frame& video, const LayerSettings& settings, const LayerMemories& memories,
              const std::vector<uint32_t>& gfx_plane) {
    int words = video.words_per_line;
    Sizes sizes(2 * words, video.rows);

    // Keyer registers
    bool luma_on = settings.key_control & 1, chroma_on = settings.key_control & 2;
    int luma_low = settings.luma_key & 0xFF, luma_high = (settings.luma_key >> 8) & 0xFF;
    int luma_gain = (settings.luma_key >> 16) & 0xFF;
    int key_cb = (settings.chroma_key >> 8) & 0xFF, key_cr = settings.chroma_key & 0xFF;
    int radius = int(settings.chroma_radius & 0x1FFFF), chroma_gain = int(settings.chroma_gain & 0xFFF);
    int video_alpha = settings.video_alpha & 0xFF;

    // Graphics registers
    bool gfx_on = settings.gfx_control & 1;
    int gfx_alpha = settings.gfx_alpha & 0xFF;
    size_t gfx_needed = video.rows ? size_t(video.rows - 1) * sizes.gfx_stride + (words + 1) / 2 : 0;
    if (gfx_on && gfx_plane.size() < gfx_needed) throw std::invalid_argument("graphics plane shorter than the frame");

    // Character window registers
    bool char_on = settings.char_control & 1;
    int char_x0 = settings.char_origin & 0xFFE, char_y0 = (settings.char_origin >> 16) & 0x7FF;
    int columns = settings.char_size & 0xFF, cell_rows = (settings.char_size >> 16) & 0xFF;
    int fg_alpha = (settings.char_alpha >> 8) & 0xFF, bg_alpha = settings.char_alpha & 0xFF;

    // Tally registers
    int tally_state = settings.tally_control & 3;
    uint32_t tally_colour = tally_state ? settings.tally_colour[tally_state - 1] & 0xFFFFFF : 0;

    Layer matte;
    matte.y[0] = matte.y[1] = (settings.blend_matte >> 16) & 0xFF;
    matte.cb = (settings.blend_matte >> 8) & 0xFF;
    matte.cr = settings.blend_matte & 0xFF;

    Frame out(video.rows, words);
    for (int row = 0; row < video.rows; ++row)
        for (int q = 0; q < words; ++q) {
            uint32_t pair = video.at(row, q);

            // Video and its key
            Layer layer_video;
            layer_video.y[0] = pair_y0(pair);
            layer_video.y[1] = pair_y1(pair);
            layer_video.cb = pair_cb(pair);
            layer_video.cr = pair_cr(pair);
            int chroma_key = 255;
            if (chroma_on) {
                int dcb = layer_video.cb - key_cb, dcr = layer_video.cr - key_cr;
                int excess = std::max(0, dcb * dcb + dcr * dcr - radius);
                chroma_key = std::min(255, (excess * chroma_gain + 128) >> 8);
            }
            for (int lane = 0; lane < 2; ++lane) {
                int luma = layer_video.y[lane];
                int luma_alpha = 255;
                if (luma_on) {
                    int distance = std::max({0, luma_low - luma, luma - luma_high});
                    luma_alpha = std::min(255, (distance * luma_gain + 8) >> 4);
                }
                layer_video.alpha[lane] = scale_alpha(scale_alpha(luma_alpha, chroma_key), video_alpha);
            }

            // Graphics plane
            Layer layer_gfx;
            if (gfx_on) {
                uint32_t word = gfx_plane[size_t(row) * sizes.gfx_stride + (q >> 1)];
                int shift = (q & 1) * 16;
                uint32_t even = memories.palette[(word >> shift) & 0xFF];
                uint32_t odd = memories.palette[(word >> (shift + 8)) & 0xFF];
                int own0 = int(even >> 24), own1 = int(odd >> 24);
                layer_gfx.y[0] = (even >> 16) & 0xFF;
                layer_gfx.y[1] = (odd >> 16) & 0xFF;
                layer_gfx.cb = pair_chroma((even >> 8) & 0xFF, (odd >> 8) & 0xFF, own0, own1);
                layer_gfx.cr = pair_chroma(even & 0xFF, odd & 0xFF, own0, own1);
                layer_gfx.alpha[0] = scale_alpha(own0, gfx_alpha);
                layer_gfx.alpha[1] = scale_alpha(own1, gfx_alpha);
            }

            // Character window
            Layer layer_char;
            int colour[2] = {0, 0};
            for (int lane = 0; lane < 2 && char_on; ++lane) {
                int u = 2 * q + lane - char_x0, v = row - char_y0;
                if (u < 0 || u >= 8 * columns || v < 0 || v >= 16 * cell_rows) continue;
                uint32_t cell = memories.cells[((v >> 4) * columns + (u >> 3)) & 4095] & 0x1FFFF;
                uint8_t font_row = memories.font[((cell & 0xFF) << 4) | (v & 15)];
                bool foreground = (font_row >> (7 - (u & 7))) & 1;
                int index = foreground ? (cell >> 12) & 0xF : (cell >> 8) & 0xF;
                colour[lane] = int(settings.char_colour[index] & 0xFFFFFF);
                layer_char.y[lane] = colour[lane] >> 16;
                if (foreground) layer_char.alpha[lane] = fg_alpha;
                else layer_char.alpha[lane] = (cell >> 16) & 1 ? 0 : bg_alpha;
            }
            layer_char.cb = pair_chroma((colour[0] >> 8) & 0xFF, (colour[1] >> 8) & 0xFF, layer_char.alpha[0],
                                        layer_char.alpha[1]);
            layer_char.cr = pair_chroma(colour[0] & 0xFF, colour[1] & 0xFF, layer_char.alpha[0], layer_char.alpha[1]);

            // Tally border
            Layer layer_tally;
            if (tally_state && tally_border(settings, q, row, words, video.rows)) {
                layer_tally.y[0] = layer_tally.y[1] = int(tally_colour >> 16);
                layer_tally.cb = int(tally_colour >> 8 & 0xFF);
                layer_tally.cr = int(tally_colour & 0xFF);
                layer_tally.alpha[0] = layer_tally.alpha[1] = 255;
            }

            // Blend from the matte up
            Layer result = matte;
            blend_over(result, layer_video);
            blend_over(result, layer_gfx);
            blend_over(result, layer_char);
            blend_over(result, layer_tally);
            out.at(row, q) = pack_pair(uint8_t(clamp_out(result.y[0])), uint8_t(clamp_out(result.cb)),
                                       uint8_t(clamp_out(result.y[1])), uint8_t(clamp_out(result.cr)));
        }
    return out;
}

// OUTPUT FORMATTER

uint16_t extend8(uint8_t s8) {
    int s = int(s8) << 2;
    return uint16_t(std::min(0x3FB, std::max(0x004, s)));
}

uint16_t xyz_word(int f, int v, int h) {
    f &= 1;
    v &= 1;
    h &= 1;
    return uint16_t((1 << 9) | (f << 8) | (v << 7) | (h << 6) | ((v ^ h) << 5) | ((f ^ h) << 4) | ((f ^ v) << 3) |
                    ((f ^ v ^ h) << 2));
}

uint16_t ln0_word(int line) { return uint16_t(((~line >> 6 & 1) << 9) | ((line & 0x7F) << 2)); }
uint16_t ln1_word(int line) { return uint16_t((1 << 9) | (((line >> 7) & 0xF) << 2)); }

uint32_t crc18_update(uint32_t crc, uint16_t word10) {
    for (int bit = 0; bit < 10; ++bit) {
        uint32_t feedback = (crc ^ (word10 >> bit)) & 1;
        crc >>= 1;
        if (feedback) crc ^= 0x23000;
    }
    return crc & 0x3FFFF;
}

uint16_t cr0_word(uint32_t crc) { return uint16_t(((~crc >> 8 & 1) << 9) | (crc & 0x1FF)); }
uint16_t cr1_word(uint32_t crc) { return uint16_t(((~crc >> 17 & 1) << 9) | ((crc >> 9) & 0x1FF)); }

namespace {

// One output frame on one channel. chroma selects the C channel.
std::vector<uint16_t> format_channel(const Frame* f, const Raster& r, uint32_t matte, bool chroma) {
    std::vector<uint16_t> out;
    out.reserve(size_t(r.h_total_out) * r.v_total_out);
    uint16_t blank = chroma ? 0x200 : 0x040;
    uint32_t matte_pair = pack_pair(uint8_t(matte >> 16), uint8_t(matte >> 8), uint8_t(matte >> 16), uint8_t(matte));
    auto active_line = [&](int line) { return line >= r.v_start_out && line < r.v_start_out + r.v_active; };

    for (int line = 1; line <= r.v_total_out; ++line) {
        size_t start = out.size();
        bool active = active_line(line);
        int row = line - r.v_start_out;

        for (int x = 0; x < r.h_active; ++x) {
            if (!active) {
                out.push_back(blank);
                continue;
            }
            uint32_t pair = f ? f->at(row, x / 2) : matte_pair;
            uint8_t sample = chroma ? (x % 2 ? pair_cr(pair) : pair_cb(pair)) : (x % 2 ? pair_y1(pair) : pair_y0(pair));
            out.push_back(extend8(sample));
        }

        int v = active ? 0 : 1;
        out.push_back(0x3FF);
        out.push_back(0x000);
        out.push_back(0x000);
        out.push_back(xyz_word(0, v, 1));
        out.push_back(ln0_word(line));
        out.push_back(ln1_word(line));

        uint32_t crc = 0;
        for (size_t i = start; i < out.size(); ++i) crc = crc18_update(crc, out[i]);
        out.push_back(cr0_word(crc));
        out.push_back(cr1_word(crc));

        while (int(out.size() - start) < r.h_total_out - 4) out.push_back(blank);

        int next = line == r.v_total_out ? 1 : line + 1;
        out.push_back(0x3FF);
        out.push_back(0x000);
        out.push_back(0x000);
        out.push_back(xyz_word(0, active_line(next) ? 0 : 1, 0));
    }
    return out;
}

}  // namespace

std::vector<uint16_t> format_frame_y(const Frame* f, const Raster& r, uint32_t matte) {
    return format_channel(f, r, matte, false);
}

std::vector<uint16_t> format_frame_c(const Frame* f, const Raster& r, uint32_t matte) {
    return format_channel(f, r, matte, true);
}

std::vector<std::pair<uint32_t, uint32_t>> format_frame(const Frame* f, const Raster& r, uint32_t matte) {
    auto y = format_frame_y(f, r, matte);
    auto c = format_frame_c(f, r, matte);
    std::vector<std::pair<uint32_t, uint32_t>> out(y.size() / 2);
    for (size_t n = 0; n < out.size(); ++n)
        out[n] = {(uint32_t(y[2 * n]) << 10) | c[2 * n], (uint32_t(y[2 * n + 1]) << 10) | c[2 * n + 1]};
    return out;
}

// SOURCE

SourceFormat source_1080i() { return SourceFormat{1920, 2200, 1080, 1125, true, 21, 584, 563}; }
SourceFormat source_1080p() { return SourceFormat{1920, 2200, 1080, 1125, false, 42, 0, 0}; }

SourceFormat source_short(bool interlaced, int h_active, int v_active) {
    // Short blanking, same order of TRS events as the full rasters
    if (!interlaced) return SourceFormat{h_active, h_active + 32, v_active, v_active + 8, false, 5, 0, 0};
    int half = v_active / 2;
    int field2_f_line = 3 + half + 2;
    return SourceFormat{h_active, h_active + 32, v_active, 2 * half + 10, true, 3, field2_f_line + 2, field2_f_line};
}

namespace {

uint16_t clamp_sample(int value) { return uint16_t(std::min(0x3FB, std::max(0x004, value))); }

uint32_t hash32(uint32_t x) {
    x ^= x >> 16;
    x *= 0x7feb352dU;
    x ^= x >> 15;
    x *= 0x846ca68bU;
    x ^= x >> 16;
    return x;
}

}  // namespace

Pattern pattern_bars() {
    return [](int, int, int x) -> std::pair<uint16_t, uint16_t> {
        static const uint16_t luma[8] = {940, 840, 702, 626, 450, 373, 235, 64};
        static const uint16_t blue[8] = {512, 64, 664, 200, 824, 360, 960, 512};
        static const uint16_t red[8] = {512, 576, 64, 128, 896, 960, 448, 512};
        int bar = (x / 8) % 8;
        return {luma[bar], x & 1 ? red[bar] : blue[bar]};
    };
}

Pattern pattern_ramp() {
    return [](int n, int row, int x) -> std::pair<uint16_t, uint16_t> {
        uint16_t y = clamp_sample(64 + (x * 3 + row * 5 + n * 7) % 877);
        uint16_t c = clamp_sample(64 + (x * 5 + row * 3 + n * 11 + (x & 1) * 300) % 897);
        return {y, c};
    };
}

Pattern pattern_moving_box(int speed) {
    return [speed](int n, int row, int x) -> std::pair<uint16_t, uint16_t> {
        int left = (n * speed) % 64;
        bool inside = x >= left && x < left + 16 && (row % 16) >= 4 && (row % 16) < 12;
        if (inside) return {uint16_t(900), uint16_t(x & 1 ? 700 : 300)};
        return {uint16_t(200 + (x % 8) * 8), uint16_t(512)};
    };
}

Pattern pattern_detail() {
    return [](int, int row, int x) -> std::pair<uint16_t, uint16_t> {
        return {uint16_t(row & 1 ? 64 : 940), uint16_t(x & 1 ? 400 : 600)};
    };
}

Pattern pattern_noise(uint32_t seed) {
    return [seed](int n, int row, int x) -> std::pair<uint16_t, uint16_t> {
        uint32_t h = hash32(seed ^ hash32(uint32_t(n) * 0x9E3779B1u ^ hash32(uint32_t(row) * 4099u + uint32_t(x))));
        return {uint16_t(4 + (h & 0xFFFF) % 1016), uint16_t(4 + (h >> 16) % 1016)};
    };
}

Pattern pattern_flat(uint16_t y10, uint16_t c10) {
    return [y10, c10](int, int, int) -> std::pair<uint16_t, uint16_t> { return {y10, c10}; };
}

std::vector<std::pair<uint16_t, uint16_t>> bt1120_source(const SourceFormat& fmt, const Pattern& pattern, int frames,
                                                         int first) {
    std::vector<std::pair<uint16_t, uint16_t>> out;
    out.reserve(size_t(fmt.h_total) * fmt.v_total * frames);
    int half = fmt.v_active / 2;
    uint32_t crc_y = 0, crc_c = 0;

    for (int m = 0; m < frames; ++m)
        for (int line = 1; line <= fmt.v_total; ++line) {
            int f = 0, v = 1, row = -1, picture = first + m;
            if (!fmt.interlaced) {
                if (line >= fmt.field1_first && line < fmt.field1_first + fmt.v_active) {
                    v = 0;
                    row = line - fmt.field1_first;
                }
            } else {
                f = line >= fmt.field2_f_line ? 1 : 0;
                if (line >= fmt.field1_first && line < fmt.field1_first + half) {
                    v = 0;
                    row = 2 * (line - fmt.field1_first);
                    picture = first + 2 * m;
                } else if (line >= fmt.field2_first && line < fmt.field2_first + half) {
                    v = 0;
                    row = 2 * (line - fmt.field2_first) + 1;
                    picture = first + 2 * m + 1;
                }
            }

            auto put = [&](uint16_t y, uint16_t c, bool crc) {
                out.emplace_back(y, c);
                if (crc) {
                    crc_y = crc18_update(crc_y, y);
                    crc_c = crc18_update(crc_c, c);
                }
            };

            // EAV, line number and CRC of the active samples before it
            uint16_t eav = xyz_word(f, v, 1);
            put(0x3FF, 0x3FF, true);
            put(0, 0, true);
            put(0, 0, true);
            put(eav, eav, true);
            put(ln0_word(line), ln0_word(line), true);
            put(ln1_word(line), ln1_word(line), true);
            out.emplace_back(cr0_word(crc_y), cr0_word(crc_c));
            out.emplace_back(cr1_word(crc_y), cr1_word(crc_c));

            for (int n = 0; n < fmt.h_total - fmt.h_active - 12; ++n) out.emplace_back(0x040, 0x200);

            uint16_t sav = xyz_word(f, v, 0);
            out.emplace_back(0x3FF, 0x3FF);
            out.emplace_back(0, 0);
            out.emplace_back(0, 0);
            out.emplace_back(sav, sav);

            crc_y = crc_c = 0;
            for (int x = 0; x < fmt.h_active; ++x) {
                if (row < 0)
                    put(0x040, 0x200, true);
                else {
                    auto sample = pattern(picture, row, x);
                    put(sample.first, sample.second, true);
                }
            }
        }
    return out;
}

Frame pattern_frame(const Pattern& pattern, int n, int h_active, int v_active) {
    Frame out(v_active, h_active / 2);
    for (int row = 0; row < v_active; ++row)
        for (int k = 0; k < h_active / 2; ++k) {
            auto even = pattern(n, row, 2 * k);
            auto odd = pattern(n, row, 2 * k + 1);
            out.at(row, k) = pack_pair(round10(even.first), round10(even.second), round10(odd.first), round10(odd.second));
        }
    return out;
}

Field pattern_field(const Pattern& pattern, int n, int parity, int seq, int h_active, int v_active) {
    Field out;
    out.seq = seq;
    out.parity = parity;
    out.lines = v_active / 2;
    out.words_per_line = h_active / 2;
    for (int i = 0; i < out.lines; ++i)
        for (int k = 0; k < h_active / 2; ++k) {
            auto even = pattern(n, 2 * i + parity, 2 * k);
            auto odd = pattern(n, 2 * i + parity, 2 * k + 1);
            out.words.push_back(pack_pair(round10(even.first), round10(even.second), round10(odd.first), round10(odd.second)));
        }
    return out;
}

// FILES

namespace {

bool write_words(std::ofstream& file, const std::vector<uint32_t>& words, int rows, int per_row) {
    char text[12];
    for (int r = 0; r < rows; ++r) {
        for (int k = 0; k < per_row; ++k) {
            std::snprintf(text, sizeof text, k ? " %08x" : "%08x", words[size_t(r) * per_row + k]);
            file << text;
        }
        file << '\n';
    }
    return bool(file);
}

bool read_words(std::istream& file, std::vector<uint32_t>& words, int rows, int per_row) {
    if (rows < 0 || per_row < 0) return false;
    words.assign(size_t(rows) * per_row, 0);
    for (auto& w : words) {
        std::string token;
        if (!(file >> token) || token.size() != 8) return false;
        char* end = nullptr;
        unsigned long value = std::strtoul(token.c_str(), &end, 16);
        if (*end) return false;
        w = uint32_t(value);
    }
    std::string extra;
    return !(file >> extra);
}

}  // namespace

bool write_frame(const std::string& path, const Frame& f) {
    std::ofstream file(path);
    if (!file) return false;
    file << "vpuframe " << f.rows << ' ' << f.words_per_line << '\n';
    return write_words(file, f.words, f.rows, f.words_per_line);
}

bool read_frame(const std::string& path, Frame& f) {
    std::ifstream file(path);
    std::string magic;
    if (!(file >> magic >> f.rows >> f.words_per_line) || magic != "vpuframe") return false;
    return read_words(file, f.words, f.rows, f.words_per_line);
}

bool write_field(const std::string& path, const Field& f) {
    std::ofstream file(path);
    if (!file) return false;
    file << "vpufield " << f.lines << ' ' << f.words_per_line << ' ' << f.seq << ' ' << f.parity << ' '
         << int(f.progressive) << ' ' << int(f.error) << '\n';
    return write_words(file, f.words, f.lines, f.words_per_line);
}

bool read_field(const std::string& path, Field& f) {
    std::ifstream file(path);
    std::string magic;
    int progressive = 0, error = 0;
    if (!(file >> magic >> f.lines >> f.words_per_line >> f.seq >> f.parity >> progressive >> error) ||
        magic != "vpufield")
        return false;
    f.progressive = progressive != 0;
    f.error = error != 0;
    return read_words(file, f.words, f.lines, f.words_per_line);
}

bool write_pgm(const std::string& path, const Frame& f) {
    std::ofstream file(path, std::ios::binary);
    if (!file) return false;
    file << "P5\n" << 2 * f.words_per_line << ' ' << f.rows << "\n255\n";
    for (uint32_t w : f.words) {
        file.put(char(pair_y0(w)));
        file.put(char(pair_y1(w)));
    }
    return bool(file);
}

}  // namespace vpu_ref
