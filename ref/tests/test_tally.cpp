#include "check.h"

#include <memory>

using namespace vpu_ref;

namespace {

const std::vector<uint32_t> no_plane;

uint32_t origin(int x0, int y0) { return uint32_t(y0) << 16 | uint32_t(x0); }

uint32_t thickness(int side, int depth) { return uint32_t(depth) << 16 | uint32_t(side); }

// The border as the distance of a pair to the nearest side and of a row to
// the nearest top or bottom edge, a second form of the rule for the model
struct Bars {
    int side, depth;                    // pairs, rows
    bool has(int pair, int row, int pairs, int rows) const {
        int across = std::min(pair, pairs - 1 - pair), down = std::min(row, rows - 1 - row);
        return across < side || down < depth;
    }
    LayerSettings settings() const {
        LayerSettings s;
        s.tally_thickness = thickness(side, depth);
        return s;
    }
};

int count_border(const LayerSettings& s, int pairs, int rows) {
    int count = 0;
    for (int row = 0; row < rows; ++row)
        for (int pair = 0; pair < pairs; ++pair) count += tally_border(s, pair, row, pairs, rows);
    return count;
}

uint32_t grey_pair(int y) { return pack_pair(uint8_t(y), 0x80, uint8_t(y), 0x80); }

// Pair of a lit border, opaque and clamped
uint32_t painted(uint32_t colour) {
    auto clamp = [](uint32_t sample) { return uint8_t(std::min(254u, std::max(1u, sample & 0xFF))); };
    return pack_pair(clamp(colour >> 16), clamp(colour >> 8), clamp(colour >> 16), clamp(colour));
}

uint64_t fnv(uint64_t hash, uint32_t word) {
    for (int i = 0; i < 4; ++i) {
        hash ^= (word >> (8 * i)) & 0xFF;
        hash *= 0x100000001B3ull;
    }
    return hash;
}

struct Random {
    uint32_t state;
    explicit Random(uint32_t seed) : state(seed * 2654435761u + 1) {}
    uint32_t next() {
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    }
    int range(int low, int high) { return low + int(next() % uint32_t(high - low + 1)); }
};

// Every layer below the tally on, with random registers and memories
LayerSettings random_layers(Random& random, LayerMemories& memories, std::vector<uint32_t>& plane, int h, int v) {
    LayerSettings s;
    s.key_control = 3;
    int low = random.range(1, 200);
    s.luma_key = uint32_t(random.range(1, 64)) << 16 | uint32_t(random.range(low, 254)) << 8 | uint32_t(low);
    s.chroma_key = random.next() & 0xFFFF;
    s.chroma_radius = uint32_t(random.range(0, 3000));
    s.chroma_gain = uint32_t(random.range(16, 1024));
    s.video_alpha = uint32_t(random.range(0, 255));
    s.blend_matte = random.next() & 0xFFFFFF;
    s.gfx_control = 1;
    s.gfx_alpha = uint32_t(random.range(0, 255));
    s.char_control = 1;
    s.char_origin = origin(random.range(0, h - 2) & ~1, random.range(0, v - 1));
    s.char_size = uint32_t(random.range(1, 4)) << 16 | uint32_t(random.range(1, h / 8));
    s.char_alpha = random.next() & 0xFFFF;
    for (auto& colour : s.char_colour) colour = random.next() & 0xFFFFFF;
    for (auto& entry : memories.palette) entry = random.next();
    for (auto& row : memories.font) row = uint8_t(random.next());
    for (auto& cell : memories.cells) cell = random.next() & 0x1FFFF;
    plane.assign(size_t(v) * Sizes(h, v).gfx_stride, 0);
    for (auto& word : plane) word = random.next();
    return s;
}

Frame random_video(Random& random, int h, int v) {
    Frame f(v, h / 2);
    for (auto& word : f.words) word = random.next();
    return f;
}

}  // namespace

// REGISTERS AND GEOMETRY

TEST_CASE(tally_reset_values) {
    LayerSettings s;
    CHECK_EQ(s.tally_control, 0);
    CHECK_EQ(s.tally_thickness, 0x100008);
    CHECK_EQ(s.tally_colour[0], 0x3F66F0);
    CHECK_EQ(s.tally_colour[1], 0xAD2A1A);
    CHECK_EQ(s.tally_colour[2], 0xDB108A);
}

TEST_CASE(tally_reset_geometry) {
    // 8 pairs at each side and 16 rows at top and bottom of 960 x 1080 pairs
    LayerSettings s;
    CHECK_EQ(count_border(s, 960, 1080), 960 * 1080 - 944 * 1048);
    CHECK(tally_border(s, 0, 0, 960, 1080));
    CHECK(tally_border(s, 959, 1079, 960, 1080));
    CHECK(tally_border(s, 959, 0, 960, 1080));
    CHECK(tally_border(s, 0, 1079, 960, 1080));
    CHECK(tally_border(s, 7, 500, 960, 1080));
    CHECK(!tally_border(s, 8, 500, 960, 1080));
    CHECK(tally_border(s, 952, 500, 960, 1080));
    CHECK(!tally_border(s, 951, 500, 960, 1080));
    CHECK(tally_border(s, 500, 15, 960, 1080));
    CHECK(!tally_border(s, 500, 16, 960, 1080));
    CHECK(tally_border(s, 500, 1064, 960, 1080));
    CHECK(!tally_border(s, 500, 1063, 960, 1080));

    // 16 rows are half the CI frame, so the border fills it
    CHECK_EQ(count_border(s, 32, 16), 32 * 16);
    CHECK_EQ(count_border(s, 80, 272), 80 * 272 - 64 * 240);
}

// Thickness 0, 1, one below half, half, one past half and 2047 on each
// axis, alone and together. Every row and column is counted against the
// closed form, and every pair against the distance form.
void check_limits(int pairs, int rows) {
    int sides[] = {0, 1, pairs / 2 - 1, pairs / 2, pairs / 2 + 1, 2047};
    int depths[] = {0, 1, rows / 2 - 1, rows / 2, rows / 2 + 1, 2047};
    int reported = 0;
    for (int side : sides)
        for (int depth : depths) {
            Bars bars{side, depth};
            LayerSettings s = bars.settings();
            int across = std::min(pairs, 2 * side), down = std::min(rows, 2 * depth);
            std::vector<int> in_column(size_t(pairs), 0);
            int total = 0, wrong = 0;
            for (int row = 0; row < rows; ++row) {
                bool in_rows = row < depth || rows - 1 - row < depth;
                int in_row = 0;
                for (int pair = 0; pair < pairs; ++pair) {
                    bool in = tally_border(s, pair, row, pairs, rows);
                    in_row += in;
                    in_column[size_t(pair)] += in;
                    if (in != bars.has(pair, row, pairs, rows) && wrong++ < 2 && reported < 8) {
                        ++reported;
                        std::printf("  %d x %d, side %d depth %d: pair %d row %d gives %d\n", pairs, rows, side,
                                    depth, pair, row, int(in));
                    }
                }
                total += in_row;
                if (in_row != (in_rows ? pairs : across) && reported < 8) {
                    ++reported;
                    std::printf("  %d x %d, side %d depth %d: row %d has %d pairs\n", pairs, rows, side, depth, row,
                                in_row);
                }
                CHECK_EQ(in_row, in_rows ? pairs : across);
            }
            for (int pair = 0; pair < pairs; ++pair) {
                bool in_side = pair < side || pairs - 1 - pair < side;
                CHECK_EQ(in_column[size_t(pair)], in_side ? rows : down);
            }
            CHECK_EQ(wrong, 0);
            CHECK_EQ(total, pairs * rows - (pairs - across) * (rows - down));
        }
}

TEST_CASE(tally_thickness_limits_small) { check_limits(32, 16); }

TEST_CASE(tally_thickness_limits_full) { check_limits(960, 1080); }

TEST_CASE(tally_thickness_limits_odd) { check_limits(33, 15); }

TEST_CASE(tally_thickness_edges) {
    // One below half leaves the middle two pairs and two rows
    LayerSettings s;
    s.tally_thickness = thickness(479, 0);
    for (int pair = 0; pair < 960; ++pair) CHECK_EQ(tally_border(s, pair, 540, 960, 1080), pair != 479 && pair != 480);
    s.tally_thickness = thickness(0, 539);
    for (int row = 0; row < 1080; ++row) CHECK_EQ(tally_border(s, 480, row, 960, 1080), row != 539 && row != 540);

    // Half fills
    s.tally_thickness = thickness(480, 0);
    CHECK(tally_border(s, 479, 540, 960, 1080));
    CHECK(tally_border(s, 480, 540, 960, 1080));
    s.tally_thickness = thickness(0, 540);
    CHECK(tally_border(s, 0, 539, 960, 1080));
    CHECK(tally_border(s, 959, 540, 960, 1080));

    // Thickness 1 takes the outermost pair and row only
    s.tally_thickness = thickness(1, 1);
    CHECK(tally_border(s, 0, 540, 960, 1080));
    CHECK(!tally_border(s, 1, 540, 960, 1080));
    CHECK(tally_border(s, 959, 540, 960, 1080));
    CHECK(!tally_border(s, 958, 540, 960, 1080));
    CHECK(tally_border(s, 480, 0, 960, 1080));
    CHECK(!tally_border(s, 480, 1, 960, 1080));
    CHECK(tally_border(s, 480, 1079, 960, 1080));
    CHECK(!tally_border(s, 480, 1078, 960, 1080));

    // Thickness 0 draws nothing, the frame edges included
    s.tally_thickness = 0;
    CHECK(!tally_border(s, 0, 0, 960, 1080));
    CHECK(!tally_border(s, 959, 1079, 960, 1080));
    CHECK_EQ(count_border(s, 32, 16), 0);

    // 2047 on one axis fills whatever the other holds
    s.tally_thickness = thickness(2047, 0);
    CHECK(tally_border(s, 480, 540, 960, 1080));
    s.tally_thickness = thickness(0, 2047);
    CHECK(tally_border(s, 480, 540, 960, 1080));
}

TEST_CASE(tally_thickness_fields) {
    // Bits outside the two 11-bit fields are ignored
    for (uint32_t value : {0x00030005u, 0x00000000u, 0x07FF07FFu, 0x00090000u}) {
        LayerSettings plain, noisy;
        plain.tally_thickness = value;
        noisy.tally_thickness = value | 0xF800F800u;
        int differ = 0;
        for (int row = 0; row < 16; ++row)
            for (int pair = 0; pair < 32; ++pair)
                differ += tally_border(noisy, pair, row, 32, 16) != tally_border(plain, pair, row, 32, 16);
        CHECK_EQ(differ, 0);
    }

    // Side in bits 10:0 and depth in bits 26:16, not the other way round
    LayerSettings s;
    s.tally_thickness = thickness(3, 0);
    CHECK(tally_border(s, 2, 8, 32, 16));
    CHECK(!tally_border(s, 16, 2, 32, 16));
    s.tally_thickness = thickness(0, 3);
    CHECK(!tally_border(s, 2, 8, 32, 16));
    CHECK(tally_border(s, 16, 2, 32, 16));

    // Bit 10 of each field counts
    s.tally_thickness = thickness(1024, 0);
    CHECK(tally_border(s, 480, 540, 960, 1080));
    s.tally_thickness = thickness(0, 1024);
    CHECK(tally_border(s, 480, 540, 960, 1080));
}

// STATES, COLOURS AND THE MIX

TEST_CASE(tally_states_and_colours) {
    const int h = 64, v = 16;
    LayerMemories memories;
    Frame video(v, h / 2, pack_pair(0x50, 0x70, 0x60, 0x90));
    Bars bars{2, 3};
    const uint32_t colours[3] = {0xFF3C66F0u, 0x01AD2A1Au, 0x80DB108Au};    // bits 31:24 are ignored

    // Bits of TALLY_CONTROL above the state name nothing, bit 4 among them
    for (uint32_t high : {0u, 0x10u, 0xFFFFFFFCu})
        for (uint32_t state = 0; state < 4; ++state) {
            LayerSettings s = bars.settings();
            for (int n = 0; n < 3; ++n) s.tally_colour[n] = colours[n];
            s.tally_control = state | high;
            Frame out = compose(video, s, memories, no_plane);
            int differ = 0;
            for (int row = 0; row < v; ++row)
                for (int pair = 0; pair < h / 2; ++pair) {
                    uint32_t want = video.at(row, pair);
                    if (state && bars.has(pair, row, h / 2, v)) want = painted(colours[state - 1]);
                    if (out.at(row, pair) != want && differ++ < 2)
                        std::printf("  TALLY_CONTROL %08x, pair %d row %d: %08x, expected %08x\n", state | high, pair,
                                    row, out.at(row, pair), want);
                }
            CHECK_EQ(differ, 0);
        }

    // Reset colours at full size: program red, preview green, both yellow
    LayerSettings s;
    Frame grey(1080, 960, grey_pair(0x80));
    s.tally_control = 1;
    CHECK_EQ(compose(grey, s, memories, no_plane).at(0, 0), pack_pair(0x3F, 0x66, 0x3F, 0xF0));
    s.tally_control = 2;
    CHECK_EQ(compose(grey, s, memories, no_plane).at(1079, 959), pack_pair(0xAD, 0x2A, 0xAD, 0x1A));
    s.tally_control = 3;
    Frame out = compose(grey, s, memories, no_plane);
    CHECK_EQ(out.at(540, 7), pack_pair(0xDB, 0x10, 0xDB, 0x8A));
    CHECK_EQ(out.at(540, 8), grey_pair(0x80));
}

TEST_CASE(tally_opaque_every_sample_pair) {
    // Pair q carries b = 2q and 2q + 1 in luma and chroma, and the border
    // colour carries t in all three samples. The border gives t clamped,
    // which is blend_sample(t, b, 255), and the frame outside it gives b.
    LayerMemories memories;
    Frame video(3, 128);
    for (int q = 0; q < 128; ++q)
        for (int row = 0; row < 3; ++row)
            video.at(row, q) = pack_pair(uint8_t(2 * q), uint8_t(2 * q), uint8_t(2 * q + 1), uint8_t(2 * q + 1));
    LayerSettings s;
    s.tally_thickness = thickness(0, 1);
    s.tally_control = 1;
    int border_wrong = 0, outside_wrong = 0;
    for (int t = 0; t < 256; ++t) {
        s.tally_colour[0] = uint32_t(t) * 0x010101u;
        Frame out = compose(video, s, memories, no_plane);
        for (int q = 0; q < 128; ++q)
            for (int lane = 0; lane < 2; ++lane) {
                int b = 2 * q + lane;
                for (int row = 0; row < 3; ++row) {
                    uint32_t pair = out.at(row, q);
                    int y = lane ? pair_y1(pair) : pair_y0(pair), c = lane ? pair_cr(pair) : pair_cb(pair);
                    int want = std::min(254, std::max(1, row != 1 ? blend_sample(t, b, 255) : b));
                    if (y != want || c != want) ++(row != 1 ? border_wrong : outside_wrong);
                }
            }
    }
    CHECK_EQ(border_wrong, 0);
    CHECK_EQ(outside_wrong, 0);
}

TEST_CASE(tally_clamp_after_border) {
    LayerMemories memories;
    LayerSettings s;

    // Opaque extremes of the border colour are clamped
    s.tally_control = 1;
    s.tally_colour[0] = 0x00FF00;
    CHECK_EQ(compose(Frame(1, 2, grey_pair(0x80)), s, memories, no_plane).at(0, 1), pack_pair(1, 254, 1, 1));

    s.tally_colour[0] = 0xFFFFFF;
    CHECK_EQ(compose(Frame(1, 2, 0), s, memories, no_plane).at(0, 0), pack_pair(254, 254, 254, 254));

    // Extremes below the border are clamped outside it and covered inside it
    s.tally_thickness = thickness(1, 0);
    s.tally_colour[0] = 0x408020;
    Frame out = compose(Frame(1, 3, 0xFF00FF00u), s, memories, no_plane);
    CHECK_EQ(out.at(0, 0), pack_pair(0x40, 0x80, 0x40, 0x20));
    CHECK_EQ(out.at(0, 1), pack_pair(254, 1, 254, 1));
    CHECK_EQ(out.at(0, 2), pack_pair(0x40, 0x80, 0x40, 0x20));
}

TEST_CASE(tally_over_every_layer) {
    // The border lies above graphics and characters, and outside it the
    // four-layer frame is kept
    Random random(9);
    auto memories = std::make_unique<LayerMemories>();
    std::vector<uint32_t> plane;
    LayerSettings s = random_layers(random, *memories, plane, 64, 16);
    s.gfx_alpha = 0xFF;
    for (auto& entry : memories->palette) entry |= 0xFF000000u;
    s.char_origin = 0;
    s.char_size = 0x00010008;
    s.char_alpha = 0xFFFF;
    for (auto& cell : memories->cells) cell &= 0xFFFF;
    Frame video = random_video(random, 64, 16);
    Frame below = compose(video, s, *memories, plane);
    Bars bars{3, 2};
    LayerSettings lit = s;
    lit.tally_thickness = thickness(3, 2);
    lit.tally_control = 2;
    Frame out = compose(video, lit, *memories, plane);
    int differ = 0;
    for (int row = 0; row < 16; ++row)
        for (int pair = 0; pair < 32; ++pair) {
            uint32_t want = bars.has(pair, row, 32, 16) ? painted(0xAD2A1A) : below.at(row, pair);
            differ += out.at(row, pair) != want;
        }
    CHECK_EQ(differ, 0);
}

// TALLY OFF

// FNV-1a digests of compose() on these frames, taken from the four-layer
// model of release 1.0 (commit 2422481). Any tally registers with the state
// off must give the same frames.
TEST_CASE(tally_off_keeps_four_layer_frames) {
    const uint64_t release[4] = {0x5be908ce9d9fa8beull, 0xc0589f62c673a764ull, 0xdce59c697b48ab5eull,
                                 0xb7c7ff6204f7d577ull};
    for (uint32_t seed = 1; seed <= 4; ++seed) {
        Random random(seed);
        auto memories = std::make_unique<LayerMemories>();
        std::vector<uint32_t> plane;
        LayerSettings s = random_layers(random, *memories, plane, 160, 24);
        Frame video = random_video(random, 160, 24);
        Frame reset = compose(video, s, *memories, plane);
        uint64_t digest = 0xCBF29CE484222325ull;
        for (uint32_t word : reset.words) digest = fnv(digest, word);
        if (digest != release[seed - 1]) std::printf("  seed %u: digest %016llx\n", seed, (unsigned long long)digest);
        CHECK(digest == release[seed - 1]);

        for (int n = 0; n < 8; ++n) {
            LayerSettings off = s;
            off.tally_control = random.next() & ~3u;
            off.tally_thickness = random.next() & 0x00030003u;
            for (auto& colour : off.tally_colour) colour = random.next();
            CHECK(compose(video, off, *memories, plane) == reset);
        }
    }
}
