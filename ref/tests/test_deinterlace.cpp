#include "check.h"

#include <algorithm>
#include <stdexcept>

using namespace vpu_ref;

namespace {

Field make_field(int parity, std::vector<std::vector<uint32_t>> lines) {
    Field f;
    f.parity = parity;
    f.lines = int(lines.size());
    f.words_per_line = int(lines[0].size());
    for (const auto& line : lines) f.words.insert(f.words.end(), line.begin(), line.end());
    return f;
}

uint32_t grey(int y) { return pack_pair(uint8_t(y), 128, uint8_t(y), 128); }

// Field of flat grey lines, words pairs wide
Field flat_field(int parity, std::vector<int> luma, int words = 4) {
    std::vector<std::vector<uint32_t>> lines;
    for (int y : luma) lines.push_back(std::vector<uint32_t>(size_t(words), grey(y)));
    return make_field(parity, lines);
}

// Luma of eight pixels, chroma 128
std::vector<uint32_t> luma_line(std::vector<int> luma) {
    std::vector<uint32_t> line;
    for (size_t x = 0; x < luma.size(); x += 2) line.push_back(pack_pair(uint8_t(luma[x]), 128, uint8_t(luma[x + 1]), 128));
    return line;
}

int luma_at(const Frame& f, int row, int x) {
    uint32_t pair = f.at(row, x / 2);
    return x & 1 ? pair_y1(pair) : pair_y0(pair);
}

Field field_of(const Frame& frame, int parity) {
    Field f;
    f.parity = parity;
    f.lines = frame.rows / 2;
    f.words_per_line = frame.words_per_line;
    for (int i = 0; i < f.lines; ++i)
        for (int k = 0; k < frame.words_per_line; ++k) f.words.push_back(frame.at(2 * i + parity, k));
    return f;
}

DeintSettings with_mode(int mode) {
    DeintSettings settings;
    settings.mode = uint32_t(mode);
    return settings;
}

}  // namespace

// STATIC PICTURES AND THE MOTION SUM

TEST_CASE(deinterlace_static_gives_weave) {
    Frame picture = pattern_frame(pattern_noise(11), 0, 16, 6);
    for (int p = 0; p < 2; ++p) {
        Field f0 = field_of(picture, p), f1 = field_of(picture, 1 - p), f2 = field_of(picture, p);
        History hist(16, 6);
        Frame out = deinterlace(MODE_FULL, f0, &f1, &f2, hist, DeintSettings());
        CHECK(out == picture);
        CHECK(hist.valid[p]);
        CHECK(!hist.valid[1 - p]);
        for (auto value : hist.plane[p]) CHECK_EQ(value, 0);
    }
}

TEST_CASE(deinterlace_motion_sum) {
    // s = 20 on row 1: SY = 100, M = 25, e = 9, m4 = 6; a = 60, b = 80, w = 75, intra 70
    Field f0 = flat_field(0, {60, 80}, 1);
    Field f1 = flat_field(1, {75, 75}, 1);
    Field f2 = flat_field(0, {40, 80}, 1);
    History hist(2, 4);
    Frame out = deinterlace(MODE_FULL, f0, &f1, &f2, hist, DeintSettings());
    CHECK_EQ(out.at(0, 0), grey(60));
    CHECK_EQ(out.at(1, 0), grey(73));
    CHECK_EQ(out.at(2, 0), grey(80));
    CHECK_EQ(out.at(3, 0), grey(75));
    CHECK_EQ(hist.plane[0][0], 6);
    CHECK_EQ(hist.plane[0][1], 6);
    CHECK_EQ(hist.plane[0][2], 0);
}

TEST_CASE(deinterlace_windows_at_line_ends) {
    // s = 40 at the first and last pixel only: SY 120, 80, 40 inwards
    Field f0 = make_field(0, {{pack_pair(140, 128, 100, 128), grey(100), grey(100), pack_pair(100, 128, 140, 128)},
                              std::vector<uint32_t>(4, grey(100))});
    Field still = flat_field(1, {100, 100});
    Field before = flat_field(0, {100, 100});
    History hist(8, 4);
    deinterlace(MODE_FULL, f0, &still, &before, hist, DeintSettings());
    int expected[8] = {9, 3, 0, 0, 0, 0, 3, 9};
    for (int x = 0; x < 8; ++x) CHECK_EQ(hist.plane[0][size_t(x)], expected[x]);

    // Cb of the first pair only, so both of its pixels share one chroma window
    f0 = make_field(0, {{pack_pair(100, 168, 100, 128), grey(100), grey(100), grey(100)},
                        std::vector<uint32_t>(4, grey(100))});
    History chroma(8, 4);
    deinterlace(MODE_FULL, f0, &still, &before, chroma, DeintSettings());
    int expected_chroma[8] = {9, 9, 3, 3, 0, 0, 0, 0};
    for (int x = 0; x < 8; ++x) CHECK_EQ(chroma.plane[0][size_t(x)], expected_chroma[x]);

    // Cr counts like Cb
    f0 = make_field(0, {{pack_pair(100, 128, 100, 168), grey(100), grey(100), grey(100)},
                        std::vector<uint32_t>(4, grey(100))});
    History red(8, 4);
    Frame blend = deinterlace(MODE_FULL, f0, &still, &before, red, with_mode(DI_BLEND));
    for (int x = 0; x < 8; ++x) CHECK_EQ(red.plane[0][size_t(x)], expected_chroma[x]);
    CHECK_EQ(blend.at(1, 1), pack_pair(16 + 13 * 3, 128, 16 + 13 * 3, 128));

    // Blend picture shows each pixel's own k
    History own(8, 4);
    f0 = make_field(0, {{pack_pair(140, 128, 100, 128), grey(100), grey(100), pack_pair(100, 128, 140, 128)},
                        std::vector<uint32_t>(4, grey(100))});
    blend = deinterlace(MODE_FULL, f0, &still, &before, own, with_mode(DI_BLEND));
    CHECK_EQ(blend.at(1, 0), pack_pair(16 + 13 * 9, 128, 16 + 13 * 3, 128));
    CHECK_EQ(blend.at(1, 3), pack_pair(16 + 13 * 3, 128, 16 + 13 * 9, 128));
}

TEST_CASE(deinterlace_chroma_takes_larger_k) {
    // k is 9 for Y0 and 3 for Y1, chroma static; F-1 chroma lies between its F0 neighbours
    Field f0 = make_field(0, {{pack_pair(140, 100, 100, 150)}, {pack_pair(100, 120, 100, 170)}});
    Field f1 = make_field(1, {{pack_pair(120, 104, 100, 152)}, {pack_pair(100, 104, 100, 152)}});
    Field f2 = make_field(0, {{pack_pair(100, 100, 100, 150)}, {pack_pair(100, 120, 100, 170)}});
    History hist(2, 4);
    Frame out = deinterlace(MODE_FULL, f0, &f1, &f2, hist, DeintSettings());
    CHECK_EQ(hist.plane[0][0], 9);
    CHECK_EQ(hist.plane[0][1], 3);
    CHECK_EQ(out.at(1, 0), pack_pair(109, 107, 100, 157));
}

TEST_CASE(deinterlace_opposite_parity_protection) {
    // Thin static lines in F-1 at every missing row stay, because F0 equals F-2
    Frame picture = pattern_frame(pattern_detail(), 0, 16, 8);
    for (int p = 0; p < 2; ++p) {
        Field f0 = field_of(picture, p), f1 = field_of(picture, 1 - p);
        History hist(16, 8);
        CHECK(deinterlace(MODE_FULL, f0, &f1, &f0, hist, DeintSettings()) == picture);
        for (auto value : hist.plane[p]) CHECK_EQ(value, 0);
    }

    // With s = 8 (S = 640), the opposite term adds up to 2 S
    struct Case {
        int w, m4, out;
    } cases[] = {{100, 0, 100}, {120, 4, 115}, {150, 9, 122}, {250, 9, 166}};
    for (const auto& c : cases) {
        Field f0 = flat_field(0, {100, 100}), f1 = flat_field(1, {c.w, c.w}), f2 = flat_field(0, {108, 108});
        History hist(8, 4);
        Frame out = deinterlace(MODE_FULL, f0, &f1, &f2, hist, DeintSettings());
        CHECK_EQ(hist.plane[0][5], c.m4);
        CHECK_EQ(out.at(1, 2), grey(c.out));
    }
}

// INTRA INTERPOLATION

TEST_CASE(deinterlace_diagonal_edges) {
    // A luma and chroma step that moves d pixels a frame row, on 32 pixels of 10 field lines
    for (int d = -2; d <= 2; ++d) {
        auto edge_at = [d](int i) { return 16 + 2 * d * (4 - i); };
        std::vector<std::vector<uint32_t>> lines;
        for (int i = 0; i < 10; ++i) {
            std::vector<uint32_t> line;
            for (int q = 0; q < 16; ++q) {
                int e = edge_at(i);
                bool left = 2 * q < e;
                line.push_back(pack_pair(2 * q < e ? 20 : 200, left ? 60 : 180, 2 * q + 1 < e ? 20 : 200,
                                         left ? 190 : 70));
            }
            lines.push_back(line);
        }
        Field f0 = make_field(0, lines);
        History hist(32, 20);
        Frame out = deinterlace(MODE_INTRA, f0, nullptr, nullptr, hist, DeintSettings());
        DeintSettings no_direction;
        no_direction.edge = 1023;
        Frame vertical_only = deinterlace(MODE_INTRA, f0, nullptr, nullptr, hist, no_direction);

        for (int i = 1; i <= 5; ++i) {
            int row = 2 * i + 1, centre = edge_at(i) - d;
            for (int x = 0; x < 32; ++x) CHECK_EQ(luma_at(out, row, x), x < centre ? 20 : 200);
            if (d != 0) CHECK(luma_at(vertical_only, row, centre) != 200 || luma_at(vertical_only, row, centre - 1) != 20);

            // Chroma follows -2 and 2 in whole samples and filters across -1 and 1
            for (int q = 0; q < 16; ++q) {
                int cb = 2 * q < centre ? 60 : 180, cr = 2 * q < centre ? 190 : 70;
                if ((d == 1 || d == -1) && q == centre >> 1) {
                    cb = 120;
                    cr = 130;
                }
                CHECK_EQ(pair_cb(out.at(row, q)), cb);
                CHECK_EQ(pair_cr(out.at(row, q)), cr);
            }
        }
    }
}

TEST_CASE(deinterlace_direction_ties_and_margin) {
    // Equal costs go in the order -1, 1, -2, 2, and both averages lie in range
    struct Case {
        std::vector<int> a, b;
        int x, chosen, other;
    } cases[] = {
        {{110, 20, 155, 65, 65, 200, 200, 200}, {200, 110, 20, 110, 200, 110, 110, 155}, 4, 88, 155},  // -1 over 1
        {{155, 110, 155, 20, 20, 155, 200, 110}, {65, 200, 20, 155, 65, 65, 110, 110}, 2, 110, 43},    // -2 over 2
        {{155, 155, 200, 20, 155, 110, 20, 155}, {200, 65, 110, 20, 20, 155, 110, 65}, 4, 65, 155},    // 1 over -2
        {{110, 110, 155, 155, 65, 20, 110, 65}, {155, 65, 110, 20, 200, 200, 65, 20}, 4, 178, 110},    // -1 over 2
    };
    for (const auto& c : cases) {
        Field f0 = make_field(0, {luma_line(c.a), luma_line(c.b)});
        History hist(8, 4);
        Frame out = deinterlace(MODE_INTRA, f0, nullptr, nullptr, hist, DeintSettings());
        CHECK_EQ(luma_at(out, 1, c.x), c.chosen);
        CHECK(c.chosen != c.other);
    }

    // Pixel 4 takes -1, so chroma of its pair takes the filter on 20, 100, 60, 200
    auto with_chroma = [](std::vector<int> luma, int cb) {
        std::vector<uint32_t> line = luma_line(luma);
        line[2] = (line[2] & 0xFF00FFFFu) | uint32_t(cb) << 16;
        return line;
    };
    Field column = make_field(0, {with_chroma(cases[0].a, 20), with_chroma(cases[0].a, 100),
                                  with_chroma(cases[0].b, 60), with_chroma(cases[0].b, 200)});
    History column_hist(8, 8);
    Frame filtered = deinterlace(MODE_INTRA, column, nullptr, nullptr, column_hist, DeintSettings());
    CHECK_EQ(luma_at(filtered, 3, 4), 88);
    CHECK_EQ(pair_cb(filtered.at(3, 2)), 76);

    // C(-1) = 135 against C(0) = 270, so a margin of 135 falls back to the filter
    Field f0 = make_field(0, {luma_line(cases[0].a), luma_line(cases[0].b)});
    for (int margin : {0, 134, 135, 1023}) {
        DeintSettings settings;
        settings.edge = uint32_t(margin);
        History hist(8, 4);
        Frame out = deinterlace(MODE_INTRA, f0, nullptr, nullptr, hist, settings);
        CHECK_EQ(luma_at(out, 1, 4), margin < 135 ? 88 : 133);
    }
}

TEST_CASE(deinterlace_direction_outside_range) {
    // Beside a thin line, direction 2 pairs background on both lines and beats
    // the margin at pixels 4 and 5, but its average of 50 lies outside both
    // vertical ranges, so they take the filter (the line average here)
    auto with_cb = [](std::vector<int> luma, std::vector<int> cb) {
        std::vector<uint32_t> line = luma_line(luma);
        for (size_t q = 0; q < line.size(); ++q) line[q] = (line[q] & 0xFF00FFFFu) | uint32_t(cb[q]) << 16;
        return line;
    };
    Field thin = make_field(0, {with_cb({50, 50, 50, 88, 213, 101, 50, 50}, {128, 128, 60, 170}),
                                with_cb({50, 50, 50, 50, 81, 206, 108, 50}, {128, 150, 180, 128})});
    History hist(8, 4);
    std::vector<int8_t> directions;
    Frame out = deinterlace(MODE_INTRA, thin, nullptr, nullptr, hist, DeintSettings(), &directions);
    int expected[8] = {50, 50, 50, 69, 147, 154, 79, 50};
    for (int x = 0; x < 8; ++x) {
        CHECK_EQ(luma_at(out, 1, x), expected[x]);
        CHECK_EQ(directions[size_t(8 + x)], 0);
    }

    // Chroma of pair 2 therefore takes the filter, 120, and not direction 1, 160
    CHECK_EQ(pair_cb(out.at(1, 2)), 120);

    // The range is closed: a sharp edge at direction -1 gives averages equal
    // to one neighbour, and they are taken
    Field edge = make_field(0, {luma_line({20, 20, 20, 200, 200, 200, 200, 200}),
                                luma_line({20, 20, 20, 20, 20, 200, 200, 200})});
    out = deinterlace(MODE_INTRA, edge, nullptr, nullptr, hist, DeintSettings(), &directions);
    int expected_edge[8] = {20, 20, 20, 20, 200, 200, 200, 200};
    for (int x = 0; x < 8; ++x) CHECK_EQ(luma_at(out, 1, x), expected_edge[x]);
    for (int x = 2; x <= 5; ++x) CHECK_EQ(directions[size_t(8 + x)], -1);
    CHECK_EQ(directions[size_t(8 + 6)], 0);
}

TEST_CASE(deinterlace_vertical_filter_taps) {
    // A3 90, A 100, B 60, B3 50 on missing row 3
    Field f0 = flat_field(0, {90, 100, 60, 50});
    struct Case {
        int inner, out;
    } cases[] = {{0, 70}, {64, 80}, {72, 81}, {127, 90}};
    for (const auto& c : cases) {
        DeintSettings settings;
        settings.vtap = uint32_t(c.inner);
        History hist(8, 8);
        CHECK_EQ(deinterlace(MODE_INTRA, f0, nullptr, nullptr, hist, settings).at(3, 1), grey(c.out));
    }

    // A negative filter sum is limited to the lower neighbour
    Field steep = flat_field(0, {250, 100, 60, 250});
    DeintSettings settings;
    settings.vtap = 127;
    History hist(8, 8);
    CHECK_EQ(deinterlace(MODE_INTRA, steep, nullptr, nullptr, hist, settings).at(3, 1), grey(60));
}

// EDGES OF THE PICTURE

TEST_CASE(deinterlace_first_and_last_rows) {
    Field f1_top = flat_field(1, {10, 10});
    Field f1_bottom = flat_field(0, {10, 10});
    Field top = flat_field(0, {60, 81}), bottom = flat_field(1, {60, 81});
    Field f2_top = flat_field(0, {200, 200}), f2_bottom = flat_field(1, {200, 200});

    // Parity 0, the last missing row has only line 1 above and below it
    History hist(8, 4);
    Frame out = deinterlace(MODE_FULL, top, &f1_top, &f2_top, hist, DeintSettings());
    CHECK_EQ(out.at(1, 0), grey(71));
    CHECK_EQ(out.at(3, 0), grey(81));

    // Parity 1, the first missing row has only line 0
    out = deinterlace(MODE_FULL, bottom, &f1_bottom, &f2_bottom, hist, DeintSettings());
    CHECK_EQ(out.at(0, 0), grey(60));
    CHECK_EQ(out.at(1, 0), grey(60));
    CHECK_EQ(out.at(2, 0), grey(71));
    CHECK_EQ(out.at(3, 0), grey(81));

    // Intra jobs, and weave, which takes F-1 there too
    CHECK_EQ(deinterlace(MODE_INTRA, bottom, nullptr, nullptr, hist, DeintSettings()).at(0, 3), grey(60));
    CHECK_EQ(deinterlace(MODE_INTRA, top, nullptr, nullptr, hist, DeintSettings()).at(3, 3), grey(81));
    out = deinterlace(MODE_FULL, bottom, &f1_bottom, &f2_bottom, hist, with_mode(DI_WEAVE));
    CHECK_EQ(out.at(0, 0), grey(10));
    CHECK_EQ(out.at(3, 0), grey(81));

    // A single-line field
    Field single = flat_field(1, {42});
    out = deinterlace(MODE_INTRA, single, nullptr, nullptr, hist, DeintSettings());
    CHECK(out == Frame(2, 4, grey(42)));
}

TEST_CASE(deinterlace_first_and_last_pixels) {
    // Directions past either end repeat the end pixel
    struct Case {
        std::vector<int> a, b, expected;
    } cases[] = {
        {{20, 20, 200, 200, 200, 200, 200, 200}, {200, 200, 200, 200, 200, 200, 200, 200},
         {200, 200, 200, 200, 200, 200, 200, 200}},
        {{200, 200, 200, 200, 200, 200, 20, 20}, {20, 20, 20, 20, 20, 20, 20, 20},
         {110, 110, 110, 110, 20, 20, 20, 20}},
        {{20, 20, 200, 200, 200, 200, 20, 20}, {200, 20, 20, 20, 20, 20, 20, 200},
         {20, 20, 20, 20, 110, 20, 20, 20}},
    };
    for (const auto& c : cases) {
        Field f0 = make_field(0, {luma_line(c.a), luma_line(c.b)});
        History hist(8, 4);
        Frame out = deinterlace(MODE_INTRA, f0, nullptr, nullptr, hist, DeintSettings());
        for (int x = 0; x < 8; ++x) CHECK_EQ(luma_at(out, 1, x), c.expected[size_t(x)]);
    }

    // One pair a line
    Field narrow = make_field(0, {{pack_pair(20, 60, 200, 90)}, {pack_pair(200, 100, 20, 30)}});
    History hist(2, 4);
    Frame out = deinterlace(MODE_INTRA, narrow, nullptr, nullptr, hist, DeintSettings());
    CHECK_EQ(out.at(1, 0), pack_pair(20, 80, 20, 60));
}

// REGISTERS AND MODES

TEST_CASE(deinterlace_registers_at_limits) {
    struct Case {
        uint32_t weights, coring, gain;
        int s, m4;
    } cases[] = {
        {0x0000, 16, 160, 200, 0},     // no weight, no motion
        {0xFFFF, 0, 255, 1, 15},       // S = 1125 from s = 1
        {0x4424, 4095, 160, 250, 0},   // M = 312 under the largest coring
        {0xFFFF, 4095, 160, 250, 15},  // M = 4394
        {0x4424, 16, 0, 200, 0},       // no gain
        {0x4424, 16, 255, 14, 1},      // e = 1
        {0x4424, 16, 255, 26, 15},     // e = 16
        {0x0F0F, 0, 255, 3, 15},       // luma same parity alone
        {0x0FF0, 0, 255, 3, 0},        // ws 0, so the opposite term is held at 0
        {0xF00F, 0, 255, 3, 0},        // wl 0 on a luma change
    };
    for (const auto& c : cases) {
        DeintSettings settings;
        settings.weights = c.weights;
        settings.coring = c.coring;
        settings.gain = c.gain;
        Field f0 = flat_field(0, {2, 2}), f1 = flat_field(1, {2, 2}), f2 = flat_field(0, {2 + c.s, 2 + c.s});
        History hist(8, 4);
        deinterlace(MODE_FULL, f0, &f1, &f2, hist, settings);
        CHECK_EQ(hist.plane[0][0], c.m4);
    }

    // Bits above each register's width are ignored
    Frame picture = pattern_frame(pattern_noise(4), 0, 32, 8);
    Frame moved = pattern_frame(pattern_noise(5), 0, 32, 8);
    Field f0 = field_of(picture, 0), f1 = field_of(moved, 1), f2 = field_of(moved, 0);
    DeintSettings wide;
    wide.mode = 4;
    wide.weights = 0x14424;
    wide.coring = 0x1010;
    wide.gain = 0x1A0;
    wide.vtap = 0xC8;
    wide.edge = 0x420;
    History plain(32, 8), masked(32, 8);
    CHECK(deinterlace(MODE_FULL, f0, &f1, &f2, masked, wide) ==
          deinterlace(MODE_FULL, f0, &f1, &f2, plain, DeintSettings()));
    CHECK(masked.plane[0] == plain.plane[0]);
}

TEST_CASE(deinterlace_modes) {
    Frame picture = pattern_frame(pattern_moving_box(6), 0, 64, 16);
    Frame earlier = pattern_frame(pattern_moving_box(6), 2, 64, 16);
    Frame between = pattern_frame(pattern_moving_box(6), 1, 64, 16);
    Field f0 = field_of(picture, 0), f1 = field_of(between, 1), f2 = field_of(earlier, 0);
    History fresh(64, 16);
    Frame intra = deinterlace(MODE_INTRA, f0, nullptr, nullptr, fresh, DeintSettings());

    History adaptive_hist(64, 16);
    Frame adaptive = deinterlace(MODE_FULL, f0, &f1, &f2, adaptive_hist, with_mode(DI_ADAPTIVE));
    int moving = 0;
    for (auto value : adaptive_hist.plane[0]) moving += value == 15;
    CHECK(moving > 0);

    for (int mode = 0; mode < 4; ++mode) {
        History hist(64, 16);
        hist.valid[1] = true;
        Frame out = deinterlace(MODE_FULL, f0, &f1, &f2, hist, with_mode(mode));
        for (int i = 0; i < 8; ++i)
            for (int q = 0; q < 32; ++q) {
                CHECK_EQ(out.at(2 * i, q), f0.at(i, q));
                uint32_t missing = out.at(2 * i + 1, q);
                size_t index = size_t(i) * 64 + 2 * q;
                int k0 = adaptive_hist.plane[0][index], k1 = adaptive_hist.plane[0][index + 1];
                k0 = k0 == 15 ? 16 : k0;
                k1 = k1 == 15 ? 16 : k1;
                if (mode == DI_ADAPTIVE) {
                    uint32_t w = f1.at(i, q), v = intra.at(2 * i + 1, q);
                    int kc = std::max(k0, k1);
                    auto mixed = [](int a, int b, int k) { return uint8_t((a * (16 - k) + b * k + 8) >> 4); };
                    CHECK_EQ(missing, pack_pair(mixed(pair_y0(w), pair_y0(v), k0), mixed(pair_cb(w), pair_cb(v), kc),
                                                mixed(pair_y1(w), pair_y1(v), k1), mixed(pair_cr(w), pair_cr(v), kc)));
                }
                if (mode == DI_WEAVE) CHECK_EQ(missing, f1.at(i, q));
                if (mode == DI_INTRA) CHECK_EQ(missing, intra.at(2 * i + 1, q));
                if (mode == DI_BLEND) CHECK_EQ(missing, pack_pair(uint8_t(16 + 13 * k0), 128, uint8_t(16 + 13 * k1), 128));
            }

        // Only adaptive and blend picture keep the history
        bool motion = mode == DI_ADAPTIVE || mode == DI_BLEND;
        CHECK_EQ(hist.valid[0], motion);
        CHECK_EQ(hist.valid[1], motion);
        int written = 0;
        for (auto value : hist.plane[0]) written += value != 0;
        if (motion) CHECK(hist.plane[0] == adaptive_hist.plane[0]);
        if (!motion) CHECK_EQ(written, 0);
    }

    // An intra job shows k = 16 in blend picture mode, and a bypass job copies F0
    History hist(64, 16);
    Frame blend = deinterlace(MODE_INTRA, f0, nullptr, nullptr, hist, with_mode(DI_BLEND));
    CHECK_EQ(blend.at(5, 7), pack_pair(224, 128, 224, 128));
    CHECK_EQ(blend.at(4, 7), f0.at(2, 7));
    CHECK(deinterlace(MODE_INTRA, f0, nullptr, nullptr, hist, with_mode(DI_WEAVE)) == intra);
    Field progressive = field_of(picture, 0);
    progressive.progressive = true;
    for (int mode = 0; mode < 4; ++mode)
        CHECK(deinterlace(MODE_BYPASS, progressive, nullptr, nullptr, hist, with_mode(mode)).words == progressive.words);
}

// HISTORY

TEST_CASE(deinterlace_history_decay) {
    Field f0 = flat_field(0, {60, 80}, 1);
    Field f1 = flat_field(1, {75, 75}, 1);
    Field moving = flat_field(0, {40, 80}, 1);
    History hist(2, 4);
    deinterlace(MODE_FULL, f0, &f1, &moving, hist, DeintSettings());
    CHECK_EQ(hist.plane[0][0], 6);

    // Static from here on, so k follows the stored value down by one a job
    int expected_luma[] = {73, 74};
    int expected_history[] = {5, 4};
    for (int job = 0; job < 2; ++job) {
        Frame out = deinterlace(MODE_FULL, f0, &f1, &f0, hist, DeintSettings());
        CHECK_EQ(pair_y0(out.at(1, 0)), expected_luma[job]);
        CHECK_EQ(hist.plane[0][0], expected_history[job]);
        CHECK_EQ(hist.plane[0][1], expected_history[job]);
    }

    // Blend picture mode reads and writes the same plane
    Frame out = deinterlace(MODE_FULL, f0, &f1, &f0, hist, with_mode(DI_BLEND));
    CHECK_EQ(out.at(1, 0), pack_pair(16 + 13 * 3, 128, 16 + 13 * 3, 128));
    CHECK_EQ(hist.plane[0][0], 3);
}

TEST_CASE(deinterlace_invalid_history_reads_zero) {
    Field f0 = flat_field(0, {60, 80}, 1);
    Field f1 = flat_field(1, {75, 75}, 1);
    History hist(2, 4);
    for (auto& value : hist.plane[0]) value = 12;
    Frame out = deinterlace(MODE_FULL, f0, &f1, &f0, hist, DeintSettings());
    CHECK_EQ(out.at(1, 0), grey(75));
    for (auto value : hist.plane[0]) CHECK_EQ(value, 0);
    CHECK(hist.valid[0]);

    // The same plane read while valid: k = 11, intra 70
    for (auto& value : hist.plane[0]) value = 12;
    out = deinterlace(MODE_FULL, f0, &f1, &f0, hist, DeintSettings());
    CHECK_EQ(pair_y0(out.at(1, 0)), (75 * 5 + 70 * 11 + 8) >> 4);
}

TEST_CASE(deinterlace_history_flags) {
    Field f0 = flat_field(1, {60, 81});
    Field f1 = flat_field(0, {100, 100});
    Field f2 = flat_field(1, {1, 1});

    // Intra jobs leave both planes and flags
    History hist(8, 4);
    hist.valid[0] = hist.valid[1] = true;
    for (auto& value : hist.plane[1]) value = 7;
    deinterlace(MODE_INTRA, f0, nullptr, nullptr, hist, DeintSettings());
    CHECK(hist.valid[0] && hist.valid[1]);
    for (auto value : hist.plane[1]) CHECK_EQ(value, 7);

    // A full job writes its own plane only
    for (auto& value : hist.plane[0]) value = 9;
    deinterlace(MODE_FULL, f0, &f1, &f2, hist, DeintSettings());
    for (auto value : hist.plane[0]) CHECK_EQ(value, 9);
    CHECK_EQ(hist.plane[1][0], 15);
    CHECK(hist.valid[0] && hist.valid[1]);

    // Weave and intra only modes clear both flags and leave the planes
    for (int mode : {DI_WEAVE, DI_INTRA}) {
        History other(8, 4);
        other.valid[0] = other.valid[1] = true;
        for (auto& value : other.plane[1]) value = 7;
        deinterlace(MODE_FULL, f0, &f1, &f2, other, with_mode(mode));
        CHECK(!other.valid[0] && !other.valid[1]);
        for (auto value : other.plane[1]) CHECK_EQ(value, 7);
    }

    // A bypass job clears both
    Field progressive = flat_field(0, {1, 2, 3, 4});
    progressive.progressive = true;
    Frame out = deinterlace(MODE_BYPASS, progressive, nullptr, nullptr, hist, DeintSettings());
    CHECK_EQ(out.rows, 4);
    CHECK(out.words == progressive.words);
    CHECK(!hist.valid[0] && !hist.valid[1]);
}

TEST_CASE(history_packing) {
    History hist(16, 4);
    for (int i = 0; i < 2; ++i)
        for (int x = 0; x < 16; ++x) hist.plane[0][size_t(i) * 16 + x] = uint8_t((x + i) & 0xF);
    auto packed = pack_history(hist, 0, 16, 4);
    CHECK_EQ(packed.size(), 4);
    if (packed.size() != 4) return;
    CHECK_EQ(packed[0], 0x76543210u);
    CHECK_EQ(packed[1], 0xFEDCBA98u);
    CHECK_EQ(packed[2], 0x87654321u);
    CHECK_EQ(packed[3], 0x0FEDCBA9u);
}

TEST_CASE(deinterlace_rejects_bad_fields) {
    Field f0 = flat_field(0, {60, 81}, 1);
    Field short_field = flat_field(1, {100}, 1);
    History hist(2, 4);
    bool thrown = false;
    try {
        deinterlace(MODE_FULL, f0, nullptr, nullptr, hist, DeintSettings());
    } catch (const std::invalid_argument&) {
        thrown = true;
    }
    CHECK(thrown);
    thrown = false;
    try {
        deinterlace(MODE_FULL, f0, &short_field, &f0, hist, DeintSettings());
    } catch (const std::invalid_argument&) {
        thrown = true;
    }
    CHECK(thrown);
}
