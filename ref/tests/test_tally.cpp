#include "check.h"

#include <memory>

using namespace vpu_ref;

namespace {

const std::vector<uint32_t> no_plane;

uint32_t origin(int x0, int y0) { return uint32_t(y0) << 16 | uint32_t(x0); }

// The border as distances to the rectangle's edges, so the model's inner
// rectangle is checked against a second form of the same rule
struct Border {
    int x0, y0, width, height, side, rows;    // as written, pixels and rows
    bool has(int pair, int row) const {
        int left = (x0 & ~1) / 2, pairs = (width & ~1) / 2;
        int from_left = pair - left, from_right = left + pairs - 1 - pair;
        int from_top = row - y0, from_bottom = y0 + height - 1 - row;
        if (from_left < 0 || from_right < 0 || from_top < 0 || from_bottom < 0) return false;
        return from_left < side || from_right < side || from_top < rows || from_bottom < rows;
    }
    LayerSettings settings(int h_active, int v_active) const {
        LayerSettings s(h_active, v_active);
        s.tally_origin = origin(x0, y0);
        s.tally_size = origin(width, height);
        s.tally_thickness = uint32_t(rows) << 16 | uint32_t(side);
        return s;
    }
};

int count_border(const LayerSettings& s, int pairs, int rows) {
    int count = 0;
    for (int row = 0; row < rows; ++row)
        for (int pair = 0; pair < pairs; ++pair) count += tally_border(s, pair, row);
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
    LayerSettings s(h, v);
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
    LayerSettings full;
    CHECK_EQ(full.tally_control, 0);
    CHECK_EQ(full.tally_origin, 0);
    CHECK_EQ(full.tally_size, 0x4380780);
    CHECK_EQ(full.tally_thickness, 0x100008);
    CHECK_EQ(full.tally_colour[0], 0x3F66F0);
    CHECK_EQ(full.tally_colour[1], 0xAD2A1A);
    CHECK_EQ(full.tally_colour[2], 0xDB108A);
    CHECK_EQ(LayerSettings(64, 16).tally_size, 0x100040);
    CHECK_EQ(LayerSettings(1280, 8).tally_size, 0x80500);
}

TEST_CASE(tally_reset_geometry_is_whole_frame) {
    // 8 pairs at each side and 16 rows at top and bottom of 960 x 1080 pairs
    LayerSettings full;
    CHECK_EQ(count_border(full, 960, 1080), 960 * 1080 - 944 * 1048);
    CHECK(tally_border(full, 0, 0));
    CHECK(tally_border(full, 959, 1079));
    CHECK(tally_border(full, 7, 500));
    CHECK(!tally_border(full, 8, 500));
    CHECK(tally_border(full, 952, 500));
    CHECK(!tally_border(full, 951, 500));
    CHECK(tally_border(full, 500, 15));
    CHECK(!tally_border(full, 500, 16));
    CHECK(tally_border(full, 500, 1064));
    CHECK(!tally_border(full, 500, 1063));
    CHECK(!tally_border(full, 960, 500));
    CHECK(!tally_border(full, 500, 1080));

    // 16 rows are half the CI frame, so the border fills it
    LayerSettings ci(64, 16);
    CHECK_EQ(count_border(ci, 32, 16), 32 * 16);
    CHECK(!tally_border(ci, 32, 0));
    CHECK(!tally_border(ci, 0, 16));
    LayerSettings tall(160, 272);
    CHECK_EQ(count_border(tall, 80, 272), 80 * 272 - 64 * 240);
}

TEST_CASE(tally_geometry_limits) {
    const int h = 160, v = 40, pairs = h / 2;
    struct Case {
        const char* name;
        Border border;
        int count;                          // pairs in the border, -1 to take the distance form alone
    } cases[] = {
        {"inside the frame", {20, 5, 40, 20, 3, 4}, 20 * 20 - 14 * 12},
        {"side of half the width", {20, 5, 40, 20, 10, 1}, 20 * 20},
        {"side one below half the width", {20, 5, 40, 20, 9, 1}, 20 * 20 - 2 * 18},
        {"side past half of an odd width", {20, 5, 18, 20, 5, 1}, 9 * 20},
        {"side below half of an odd width", {20, 5, 18, 20, 4, 1}, 9 * 20 - 1 * 18},
        {"rows of half the height", {20, 5, 40, 20, 1, 10}, 20 * 20},
        {"rows one below half the height", {20, 5, 40, 20, 1, 9}, 20 * 20 - 18 * 2},
        {"rows past half of an odd height", {20, 5, 40, 21, 1, 11}, 20 * 21},
        {"rows below half of an odd height", {20, 5, 40, 21, 1, 10}, 20 * 21 - 18 * 1},
        {"both thicknesses at the largest value", {20, 5, 40, 20, 2047, 2047}, 20 * 20},
        {"no side and no rows", {20, 5, 40, 20, 0, 0}, 0},
        {"no side", {20, 5, 40, 20, 0, 3}, 20 * 6},
        {"no rows", {20, 5, 40, 20, 3, 0}, 6 * 20},
        {"width 0", {20, 5, 0, 20, 3, 4}, 0},
        {"height 0", {20, 5, 40, 0, 3, 4}, 0},
        {"width 1 written, read as 0", {20, 5, 1, 20, 3, 4}, 0},
        {"width 2, one pair", {20, 5, 2, 20, 3, 4}, 20},
        {"height 1, one row", {20, 5, 40, 1, 3, 4}, 20},
        {"past the right edge", {140, 5, 60, 20, 3, 4}, 10 * 20 - 7 * 12},
        {"past the bottom edge", {20, 30, 40, 20, 3, 4}, 20 * 10 - 14 * 6},
        {"past the right and bottom edges", {140, 30, 60, 20, 3, 4}, 10 * 10 - 7 * 6},
        {"ending on the right edge", {120, 5, 40, 20, 3, 4}, 20 * 20 - 14 * 12},
        {"ending on the bottom edge", {20, 20, 40, 20, 3, 4}, 20 * 20 - 14 * 12},
        {"on the left and top edges", {0, 0, 40, 20, 3, 4}, 20 * 20 - 14 * 12},
        {"starting on the right edge", {160, 5, 40, 20, 3, 4}, 0},
        {"starting on the bottom edge", {20, 40, 40, 20, 3, 4}, 0},
        {"far past both edges", {4094, 2047, 4094, 2047, 2047, 2047}, 0},
        {"largest rectangle from the origin", {0, 0, 4094, 2047, 8, 16}, -1},
        {"largest rectangle, thin border", {0, 0, 4094, 2047, 1, 1}, pairs * 1 + 39 * 1},
        {"whole frame", {0, 0, 160, 40, 8, 16}, -1},
        {"odd origin written, read one pixel left", {21, 5, 40, 20, 3, 4}, 20 * 20 - 14 * 12},
        {"odd width written, read one pixel less", {20, 5, 41, 20, 3, 4}, 20 * 20 - 14 * 12},
        {"odd origin and width past the right edge", {135, 0, 31, 40, 40, 40}, 13 * 40},
        {"right edge past 2047 pairs", {80, 0, 4080, 40, 1, 1}, 40 + 2 * 39},
        {"bottom edge past row 2047", {0, 10, 40, 2040, 1, 1}, 20 + 2 * 29},
    };
    for (const auto& c : cases) {
        LayerSettings s = c.border.settings(h, v);
        int count = 0, differ = 0;
        for (int row = 0; row < v; ++row)
            for (int pair = 0; pair < pairs; ++pair) {
                bool in = tally_border(s, pair, row);
                count += in;
                if (in != c.border.has(pair, row) && differ++ < 2)
                    std::printf("  %s: pair %d row %d gives %d\n", c.name, pair, row, int(in));
            }
        if (c.count >= 0 && count != c.count) std::printf("  %s: %d pairs, expected %d\n", c.name, count, c.count);
        CHECK(differ == 0);
        CHECK(c.count < 0 || count == c.count);
    }

    // An odd X0 and WIDTH read as the even value below, pair for pair
    Border odd{21, 5, 41, 20, 3, 4}, even{20, 5, 40, 20, 3, 4};
    int differ = 0;
    for (int row = 0; row < v; ++row)
        for (int pair = 0; pair < pairs; ++pair)
            differ += tally_border(odd.settings(h, v), pair, row) != tally_border(even.settings(h, v), pair, row);
    CHECK_EQ(differ, 0);

    // Bits outside the fields are ignored
    LayerSettings plain = even.settings(h, v), noisy = plain;
    noisy.tally_origin |= 0xF800F000u;
    noisy.tally_size |= 0xF800F000u;
    noisy.tally_thickness |= 0xF800F800u;
    CHECK_EQ(count_border(noisy, pairs, v), count_border(plain, pairs, v));
    for (int row = 0; row < v; ++row)
        for (int pair = 0; pair < pairs; ++pair) CHECK(tally_border(noisy, pair, row) == tally_border(plain, pair, row));

}

// STATES, COLOURS AND THE MIX

TEST_CASE(tally_states_and_colours) {
    const int h = 64, v = 16;
    LayerMemories memories;
    Frame video(v, h / 2, pack_pair(0x50, 0x70, 0x60, 0x90));
    Border border{8, 2, 40, 10, 2, 3};
    const uint32_t colours[3] = {0xFF3C66F0u, 0x01AD2A1Au, 0x80DB108Au};    // bits 31:24 are ignored

    // Bits of TALLY_CONTROL above the state name nothing, bit 4 among them
    for (uint32_t high : {0u, 0x10u, 0xFFFFFFFCu})
        for (uint32_t state = 0; state < 4; ++state) {
            LayerSettings s = border.settings(h, v);
            for (int n = 0; n < 3; ++n) s.tally_colour[n] = colours[n];
            s.tally_control = state | high;
            Frame out = compose(video, s, memories, no_plane);
            int differ = 0;
            for (int row = 0; row < v; ++row)
                for (int pair = 0; pair < h / 2; ++pair) {
                    uint32_t want = video.at(row, pair);
                    if (state && border.has(pair, row)) want = painted(colours[state - 1]);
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
    Frame video(2, 128);
    for (int q = 0; q < 128; ++q)
        video.at(0, q) = video.at(1, q) = pack_pair(uint8_t(2 * q), uint8_t(2 * q), uint8_t(2 * q + 1), uint8_t(2 * q + 1));
    LayerSettings s(256, 2);
    s.tally_size = origin(256, 1);
    s.tally_control = 1;
    int border_wrong = 0, outside_wrong = 0;
    for (int t = 0; t < 256; ++t) {
        s.tally_colour[0] = uint32_t(t) * 0x010101u;
        Frame out = compose(video, s, memories, no_plane);
        for (int q = 0; q < 128; ++q)
            for (int lane = 0; lane < 2; ++lane) {
                int b = 2 * q + lane;
                for (int row = 0; row < 2; ++row) {
                    uint32_t pair = out.at(row, q);
                    int y = lane ? pair_y1(pair) : pair_y0(pair), c = lane ? pair_cr(pair) : pair_cb(pair);
                    int want = std::min(254, std::max(1, row == 0 ? blend_sample(t, b, 255) : b));
                    if (y != want || c != want) ++(row == 0 ? border_wrong : outside_wrong);
                }
            }
    }
    CHECK_EQ(border_wrong, 0);
    CHECK_EQ(outside_wrong, 0);
}

TEST_CASE(tally_clamp_after_border) {
    LayerMemories memories;
    LayerSettings s(4, 1);
    s.tally_size = origin(4, 1);

    // Opaque extremes of the border colour are clamped
    s.tally_control = 1;
    s.tally_colour[0] = 0x00FF00;
    CHECK_EQ(compose(Frame(1, 2, grey_pair(0x80)), s, memories, no_plane).at(0, 1), pack_pair(1, 254, 1, 1));

    s.tally_colour[0] = 0xFFFFFF;
    CHECK_EQ(compose(Frame(1, 2, 0), s, memories, no_plane).at(0, 0), pack_pair(254, 254, 254, 254));

    // Extremes below the border are clamped outside it and covered inside it
    s.tally_size = origin(2, 1);
    s.tally_colour[0] = 0x408020;
    Frame out = compose(Frame(1, 2, 0xFF00FF00u), s, memories, no_plane);
    CHECK_EQ(out.at(0, 0), pack_pair(0x40, 0x80, 0x40, 0x20));
    CHECK_EQ(out.at(0, 1), pack_pair(254, 1, 254, 1));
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
    Border border{10, 1, 40, 12, 3, 2};
    LayerSettings lit = s;
    lit.tally_origin = origin(10, 1);
    lit.tally_size = origin(40, 12);
    lit.tally_thickness = 0x20003;
    lit.tally_control = 2;
    Frame out = compose(video, lit, *memories, plane);
    int differ = 0;
    for (int row = 0; row < 16; ++row)
        for (int pair = 0; pair < 32; ++pair) {
            uint32_t want = border.has(pair, row) ? painted(0xAD2A1A) : below.at(row, pair);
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
            off.tally_origin = random.next() & 0x000F0007u;
            off.tally_size = random.next();
            off.tally_thickness = random.next() & 0x00030003u;
            for (auto& colour : off.tally_colour) colour = random.next();
            CHECK(compose(video, off, *memories, plane) == reset);
        }
    }
}
