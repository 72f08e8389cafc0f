#pragma once

#include <cstdint>
#include <functional>
#include <string>
#include <utility>
#include <vector>

namespace vpu_ref {

// SIZES

struct Sizes {
    int h_active, v_active;
    int words;                // h_active / 2
    int line_stride;          // next power of two of words
    int slot_words;           // v_active * line_stride
    int hist_stride;          // next power of two of h_active / 8
    int hist_plane_words;     // (v_active / 2) * hist_stride
    int gfx_stride;           // next power of two of h_active / 4
    explicit Sizes(int h_active, int v_active);
};

int next_pow2(int value);

struct Raster {
    int h_active, v_active, h_total_out, v_total_out, v_start_out;
};
Raster raster_full();         // 1920, 1080, 2200, 1125, 42
Raster raster_ci();           // 64, 16, 96, 24, 5

// PICTURES

// Pixel pair word {Y0[31:24], Cb[23:16], Y1[15:8], Cr[7:0]}.
inline uint32_t pack_pair(uint8_t y0, uint8_t cb, uint8_t y1, uint8_t cr) {
    return (uint32_t(y0) << 24) | (uint32_t(cb) << 16) | (uint32_t(y1) << 8) | cr;
}
inline uint8_t pair_y0(uint32_t w) { return uint8_t(w >> 24); }
inline uint8_t pair_cb(uint32_t w) { return uint8_t(w >> 16); }
inline uint8_t pair_y1(uint32_t w) { return uint8_t(w >> 8); }
inline uint8_t pair_cr(uint32_t w) { return uint8_t(w); }

constexpr uint32_t BLACK_PAIR = 0x10801080u;

struct Field {
    int seq = 0;              // 16-bit field count since capture reset
    int parity = 0;           // F bit of the TRS, 0 for the top field
    bool progressive = false;
    bool error = false;
    int lines = 0;            // active lines written
    int words_per_line = 0;
    std::vector<uint32_t> words;  // lines * words_per_line pixel pairs
    uint32_t at(int line, int word) const { return words[size_t(line) * words_per_line + word]; }
};

struct Frame {
    int rows = 0, words_per_line = 0;
    std::vector<uint32_t> words;
    Frame() = default;
    Frame(int rows_, int words_per_line_, uint32_t fill = BLACK_PAIR)
        : rows(rows_), words_per_line(words_per_line_), words(size_t(rows_) * words_per_line_, fill) {}
    uint32_t& at(int row, int word) { return words[size_t(row) * words_per_line + word]; }
    uint32_t at(int row, int word) const { return words[size_t(row) * words_per_line + word]; }
    bool operator==(const Frame& other) const {
        return rows == other.rows && words_per_line == other.words_per_line && words == other.words;
    }
    bool operator!=(const Frame& other) const { return !(*this == other); }
};

// CAPTURE

// 10 to 8 bit rounding with saturation: min(254, max(1, (s + 2) >> 2)).
uint8_t round10(uint16_t s10);

// Capture FIFO word tags, bits 33:32 of a 34-bit word.
enum Tag : uint64_t { TAG_PIXEL = 0, TAG_START = 1, TAG_END = 2 };
inline uint64_t fifo_word(Tag tag, uint32_t data) { return (uint64_t(tag) << 32) | data; }

// One call of push() is one capture clock: Y in vin_data[19:10], C in vin_data[9:0].
// TRS is decoded from the Y channel. Field start is the first SAV with V = 0
// after any TRS with V = 1, field end is the first TRS with V = 1 after it.
// A TRS with bad protection bits is counted, marks the open field as error,
// and is otherwise ignored. Lines past v_active are dropped and mark the
// field as error without counting as line errors.
//
// Every valid EAV is timed in clocks from the valid EAV before it, saturating
// at 4095, and the first after a reset gives no length. The length taken at
// the EAV that closes a field's first active line is the field's length. An
// EAV that closes a later active line of that field with another length
// counts one line error and ends the field with its error bit. Blanking
// lines are timed but never compared, and a length of neither family is no
// error by itself.
class Capture {
public:
    explicit Capture(int h_active, int v_active, int line_60 = 2200, int line_50 = 2640);
    void reset();
    void push(uint16_t y10, uint16_t c10);

    bool has_field() const;
    Field pop_field();

    // Tagged capture FIFO words as the FIFO would carry them, kept only when
    // keep_words is set.
    bool keep_words = false;
    bool has_word() const;
    uint64_t pop_word();

    int trs_errors = 0, line_errors = 0, field_errors = 0, fields_started = 0;
    bool locked() const;      // a field has started since reset
    int line_length() const { return line_length_; }   // 0 until two EAVs were seen
    int line_family() const;                           // 0 neither, 1 line_60, 2 line_50
    uint32_t input_line() const;                       // INPUT_LINE, {family, 14'b0, length}
    int last_parity() const;
    bool last_progressive() const;

private:
    struct Sample { uint16_t y, c; };
    void trs(uint16_t xyz);
    void commit(const Sample& sample);
    void open_line();
    void close_line(int length, bool count_error = true);
    void start_field(int f);
    void end_field();

    int h_active_, v_active_;
    int line_60_, line_50_;
    long clock_ = 0, last_eav_clock_ = -1;
    int line_length_ = 0, field_length_ = -1;
    Sample pending_[3];
    int pending_count_ = 0;
    bool seen_blank_ = false, in_field_ = false, in_line_ = false, locked_ = false;
    bool field_error_ = false, progressive_ = false;
    int count_ = 0, lines_ = 0, seq_ = 0, parity_ = 0;
    std::vector<Sample> line_;
    Field open_;
    std::vector<Field> fields_;
    std::vector<uint64_t> words_;
    size_t field_head_ = 0, word_head_ = 0;
};

// DEINTERLACER

// One 4-bit value for each pixel of a field line, plane p holds
// (v_active / 2) * h_active entries, line i at i * h_active.
struct History {
    std::vector<uint8_t> plane[2];
    bool valid[2] = {false, false};
    History() = default;
    History(int h_active, int v_active);
    void clear_valid() { valid[0] = valid[1] = false; }
};

enum Mode { MODE_BYPASS = 0, MODE_FULL = 1, MODE_INTRA = 2 };

// DI_MODE values
enum DeintMode { DI_ADAPTIVE = 0, DI_WEAVE = 1, DI_INTRA = 2, DI_BLEND = 3 };

// Deinterlacer core registers as the host writes them, reset values by default.
struct DeintSettings {
    uint32_t mode = DI_ADAPTIVE;
    uint32_t weights = 0x4424;        // ws 3:0, wo 7:4, wl 11:8, wc 15:12
    uint32_t coring = 16;
    uint32_t gain = 160;
    uint32_t vtap = 72;
    uint32_t edge = 32;
};

// Returns the frame of v_active rows. A full job in adaptive or blend picture
// mode reads hist.plane[p] only when hist.valid[p] is set, writes the plane
// and then sets the flag. A full job in weave or intra mode and a bypass job
// clear both flags. An intra job leaves the history alone. f1 and f2 are used
// by full jobs only and may be null otherwise. Fields that differ in size
// throw std::invalid_argument. If directions is given, it receives the luma
// direction taken at every pixel of the frame, row by row, with 0 for the
// filter and for the rows of F0.
Frame deinterlace(int mode, const Field& f0, const Field* f1, const Field* f2, History& hist,
                  const DeintSettings& settings, std::vector<int8_t>* directions = nullptr);

// History plane line i packed as in channel A, pixel 8k + j in bits 4j+3:4j
// of word k, hist_stride words a line with the unused tail zero.
std::vector<uint32_t> pack_history(const History& hist, int parity, int h_active, int v_active);

// Job choice of the job sequencer from the READY fields.
struct ReadyField {
    int slot, seq, parity;
    bool progressive;
    int ord, epoch;
};
struct JobPlan {
    bool start = false;
    int mode = MODE_BYPASS;
    int f0 = -1, f1 = -1, f2 = -1;   // slots
};
// last_ord is the ord of the last job's F0, or -1 when no job ran since reset.
// ord is compared as a 16-bit count modulo 2^16.
JobPlan plan_job(const std::vector<ReadyField>& ready, int last_ord);

// Loss job on the slots of last, the last job that started, whose F0 had
// last_ord. No start when F0 is no longer READY with that ord. A full job
// needs F-1 and F-2 still READY with ord one and two below, and falls back
// to intra otherwise. Intra stays intra and bypass stays bypass.
JobPlan plan_loss_job(const std::vector<ReadyField>& ready, const JobPlan& last, int last_ord);

// Frame of a loss job. The history is taken as zero and nothing is written.
Frame deinterlace_loss(int mode, const Field& f0, const Field* f1, const Field* f2, const DeintSettings& settings);

// KEYER, LAYERS AND BLENDER

// Core registers of the keyer, blender, graphics plane, character window
// and tally border as the host writes them, reset values by default.
struct LayerSettings {
    uint32_t key_control = 0, luma_key = 0x100000, chroma_key = 0, chroma_radius = 0, chroma_gain = 0x100,
             video_alpha = 0xFF;
    uint32_t blend_matte = 0x108080, gfx_control = 0, gfx_alpha = 0xFF;
    uint32_t char_control = 0, char_origin = 0, char_size = 0, char_alpha = 0xFF00;
    uint32_t char_colour[16];            // every entry 0x108080
    uint32_t tally_control = 0, tally_thickness = 0x00100008;
    uint32_t tally_colour[3] = {0x3F66F0, 0xAD2A1A, 0xDB108A};  // program, preview, both
    LayerSettings();
};

struct LayerMemories {
    uint32_t palette[256] = {};          // {alpha, Y, Cb, Cr}
    uint8_t font[4096] = {};             // row v of code c at {c, v[3:0]}
    uint32_t cells[4096] = {};           // 17-bit words
};

// a' = a + (a >> 7), then (x * a' + 128) >> 8.
int scale_alpha(int x, int alpha);
// One sample of an upper layer over the result below, b + (((t - b) * a' + 128) >> 8).
int blend_sample(int top, int bottom, int alpha);
// Cb or Cr of a pair from two pixel colours and the pixels' own alphas.
int pair_chroma(int c0, int c1, int own0, int own1);

// Whether pair pair (pixels 2 * pair and 2 * pair + 1) of frame row row lies
// in one of the four bars of TALLY_THICKNESS, in a frame of pairs pairs
// (H_ACTIVE / 2) and rows rows, whatever the tally state. The far edges
// pairs - side and rows - depth may be negative.
bool tally_border(const LayerSettings& s, int pair, int row, int pairs, int rows);

// Keys, graphics plane, character window, tally border and blend of one job,
// all settings taken at the job start. gfx_plane is the selected plane as stored on
// channel A, row r word k at r * Sizes(2 * words, rows).gfx_stride + k, and
// may be empty while GFX_CONTROL bit 0 is clear. A plane too short for the
// frame throws std::invalid_argument.
Frame compose(const Frame& video, const LayerSettings& settings, const LayerMemories& memories,
              const std::vector<uint32_t>& gfx_plane);

// OUTPUT FORMATTER

uint16_t extend8(uint8_t s8);               // s8 << 2 clamped to 0x004 .. 0x3FB
uint16_t xyz_word(int f, int v, int h);
uint16_t ln0_word(int line);
uint16_t ln1_word(int line);
// SMPTE 292 CRC, x^18 + x^5 + x^4 + 1, fed least significant bit first.
// crc is the 18-bit register C[17:0]. Each data bit d enters as
// feedback = C[0] ^ d, C = C >> 1, and if feedback, C ^= 0x23000.
uint32_t crc18_update(uint32_t crc, uint16_t word10);
uint16_t cr0_word(uint32_t crc);            // {~C[8], C[8:0]}
uint16_t cr1_word(uint32_t crc);            // {~C[17], C[17:9]}

// Full raster of one output frame, v_total_out lines of h_total_out samples,
// line 1 first. A null frame gives the matte {8'b0, Y, Cb, Cr}. The SAV at
// the end of line L carries V of line L + 1, because it introduces that
// line's active samples; the EAV, LN and CRC of line L belong to line L.
std::vector<uint16_t> format_frame_y(const Frame* f, const Raster& r, uint32_t matte);
std::vector<uint16_t> format_frame_c(const Frame* f, const Raster& r, uint32_t matte);
// Both channels as the output ports carry them, one entry a clock:
// {vout_pix0, vout_pix1}, each 20 bits with Y in 19:10 and C in 9:0.
std::vector<std::pair<uint32_t, uint32_t>> format_frame(const Frame* f, const Raster& r, uint32_t matte);

// SOURCE

// BT.1120 input raster. Lines run from 1. Line L carries EAV, LN, CRC,
// blanking, SAV and then its h_active samples, F and V of line L in both TRS.
struct SourceFormat {
    int h_active, h_total, v_active, v_total;
    bool interlaced;
    int field1_first;         // first active line of field 1 (or of the frame)
    int field2_first;         // first active line of field 2
    int field2_f_line;        // first line with F = 1
};
SourceFormat source_1080i();  // SMPTE 274M, 2200 x 1125, active 21..560 and 584..1123
SourceFormat source_1080p();  // 2200 x 1125, active 42..1121
// Short rasters for CI, same order of events, h_total = h_active + 32.
SourceFormat source_short(bool interlaced, int h_active, int v_active);

// A pattern gives the 10-bit (Y, C) sample of pixel x on frame row row of
// picture n (n counts fields of interlaced input and frames of progressive).
// C of an even x is Cb and of an odd x is Cr.
using Pattern = std::function<std::pair<uint16_t, uint16_t>(int n, int row, int x)>;
Pattern pattern_bars();
Pattern pattern_ramp();
Pattern pattern_moving_box(int speed);
Pattern pattern_detail();     // static one-row vertical detail
Pattern pattern_noise(uint32_t seed);
Pattern pattern_flat(uint16_t y10, uint16_t c10);

// Samples of whole source frames from line 1, one entry a capture clock {Y, C}.
// Source frame m carries picture first + m, or pictures first + 2m (field 1,
// even rows) and first + 2m + 1 (field 2, odd rows) when interlaced.
std::vector<std::pair<uint16_t, uint16_t>> bt1120_source(const SourceFormat& fmt, const Pattern& pattern,
                                                         int frames, int first = 0);

// The frame the input pattern would give after capture and a bypass or
// perfect weave, for comparisons.
Frame pattern_frame(const Pattern& pattern, int n, int h_active, int v_active);
// The field capture would store from picture n of an interlaced pattern.
Field pattern_field(const Pattern& pattern, int n, int parity, int seq, int h_active, int v_active);

// FILES

// Text frame file: a line "vpuframe ROWS WORDS", then one row a line of
// 8-digit hex words. Fields use "vpufield ROWS WORDS SEQ PARITY PROG ERROR".
bool write_frame(const std::string& path, const Frame& f);
bool read_frame(const std::string& path, Frame& f);
bool write_field(const std::string& path, const Field& f);
bool read_field(const std::string& path, Field& f);
// Luma as a binary PGM, 2 * words_per_line by rows, for a quick look.
bool write_pgm(const std::string& path, const Frame& f);

}  // namespace vpu_ref
