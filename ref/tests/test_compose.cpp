#include "check.h"

#include <memory>
#include <stdexcept>

using namespace vpu_ref;

namespace {

const std::vector<uint32_t> no_plane;

Frame flat_frame(int rows, int words, uint32_t pair) { return Frame(rows, words, pair); }

// Every cell shows code 1 in foreground index 1 unless set otherwise
std::unique_ptr<LayerMemories> char_memories() {
    auto memories = std::make_unique<LayerMemories>();
    for (int v = 0; v < 16; ++v) {
        memories->font[(1 << 4) | v] = 0xFF;
        memories->font[(2 << 4) | v] = 0x00;
        memories->font[(3 << 4) | v] = 0xA5;
        memories->font[(4 << 4) | v] = 0xE2;
    }
    for (auto& cell : memories->cells) cell = 0x1001;
    return memories;
}

LayerSettings char_settings(int x0, int y0, int columns, int rows) {
    LayerSettings settings;
    settings.char_control = 1;
    settings.char_origin = uint32_t(x0) | (uint32_t(y0) << 16);
    settings.char_size = uint32_t(columns) | (uint32_t(rows) << 16);
    settings.char_colour[1] = 0xEB3CC8;
    return settings;
}

// Pixels that take the character colour 0xEB3CC8 over a video of 0x50
int count_marked(const Frame& out, std::vector<std::pair<int, int>>* marked = nullptr) {
    int count = 0;
    for (int row = 0; row < out.rows; ++row)
        for (int q = 0; q < out.words_per_line; ++q) {
            uint32_t pair = out.at(row, q);
            for (int lane = 0; lane < 2; ++lane) {
                uint8_t y = lane ? pair_y1(pair) : pair_y0(pair);
                if (y == 0xEB) {
                    ++count;
                    if (marked) marked->push_back({row, 2 * q + lane});
                }
            }
        }
    return count;
}

}  // namespace

TEST_CASE(compose_reset_passes_video) {
    LayerSettings settings;
    for (auto colour : settings.char_colour) CHECK_EQ(colour, 0x108080);

    // Layer memories and plane full of values that would show if read
    auto memories = std::make_unique<LayerMemories>();
    for (int n = 0; n < 256; ++n) memories->palette[n] = 0xFF000000u | uint32_t(n * 0x010101);
    for (int n = 0; n < 4096; ++n) {
        memories->font[n] = uint8_t(n * 37);
        memories->cells[n] = uint32_t(n * 97) & 0x1FFFF;
    }
    std::vector<uint32_t> plane(size_t(16) * Sizes(64, 16).gfx_stride, 0x03020100u);

    for (uint32_t seed = 1; seed <= 3; ++seed) {
        Frame video = pattern_frame(pattern_noise(seed), int(seed), 64, 16);
        CHECK(compose(video, settings, *memories, no_plane) == video);
        CHECK(compose(video, settings, *memories, plane) == video);
    }
    Frame bars = pattern_frame(pattern_bars(), 0, 1920, 4);
    CHECK(compose(bars, settings, *memories, no_plane) == bars);
}

TEST_CASE(compose_alpha_products_exact) {
    for (int x = 0; x < 256; ++x) {
        CHECK_EQ(scale_alpha(x, 0), 0);
        CHECK_EQ(scale_alpha(x, 255), x);
    }
    CHECK_EQ(scale_alpha(128, 128), 65);
    CHECK_EQ(scale_alpha(255, 127), 127);
    CHECK_EQ(scale_alpha(255, 128), 128);

    int mismatches = 0;
    for (int t = 0; t < 256; ++t)
        for (int b = 0; b < 256; ++b)
            for (int a = 0; a < 256; ++a) {
                int expanded = a + (a >> 7);
                int two_products = (t * expanded + b * (256 - expanded) + 128) >> 8;
                if (blend_sample(t, b, a) != two_products) ++mismatches;
            }
    CHECK_EQ(mismatches, 0);
    CHECK_EQ(blend_sample(0, 255, 1), 254);
    CHECK_EQ(blend_sample(255, 0, 254), 254);
}

TEST_CASE(compose_video_alpha_limits) {
    LayerMemories memories;
    Frame video = pattern_frame(pattern_noise(5), 0, 64, 8);
    LayerSettings settings;
    settings.blend_matte = 0x2A5F90;

    settings.video_alpha = 0;
    Frame out = compose(video, settings, memories, no_plane);
    CHECK(out == flat_frame(8, 32, pack_pair(0x2A, 0x5F, 0x2A, 0x90)));

    settings.video_alpha = 255;
    CHECK(compose(video, settings, memories, no_plane) == video);

    // Half way, with the chroma alpha equal to the pixel alpha
    settings.video_alpha = 128;
    out = compose(flat_frame(2, 2, pack_pair(200, 100, 100, 240)), settings, memories, no_plane);
    CHECK_EQ(out.at(1, 1), pack_pair(122, 98, 71, 192));
}

TEST_CASE(compose_graphics_alpha_limits) {
    auto memories = std::make_unique<LayerMemories>();
    memories->palette[7] = 0xFFC83264;
    memories->palette[9] = 0xFF5A3264;
    memories->palette[4] = 0x80F0F0F0;
    Sizes sizes(16, 4);
    std::vector<uint32_t> plane(size_t(4) * sizes.gfx_stride, 0);
    for (int row = 0; row < 4; ++row)
        for (int k = 0; k < 4; ++k) plane[size_t(row) * sizes.gfx_stride + k] = 0x09070907u;
    Frame video = pattern_frame(pattern_noise(8), 0, 16, 4);

    LayerSettings settings;
    settings.gfx_control = 1;
    Frame out = compose(video, settings, *memories, plane);
    CHECK(out == flat_frame(4, 8, pack_pair(0xC8, 0x32, 0x5A, 0x64)));

    settings.gfx_alpha = 0;
    CHECK(compose(video, settings, *memories, plane) == video);

    // Own alpha 128 under GFX_ALPHA 128 gives 65 on both pixels
    for (auto& word : plane) word = 0x04040404u;
    settings.gfx_alpha = 128;
    out = compose(flat_frame(4, 8, pack_pair(16, 128, 16, 128)), settings, *memories, plane);
    CHECK_EQ(out.at(2, 5), pack_pair(16 + ((224 * 65 + 128) >> 8), 128 + ((112 * 65 + 128) >> 8),
                                     16 + ((224 * 65 + 128) >> 8), 128 + ((112 * 65 + 128) >> 8)));

    // Disabled plane needs no plane data
    settings.gfx_control = 0;
    CHECK(compose(video, settings, *memories, no_plane) == video);

    settings.gfx_control = 1;
    bool thrown = false;
    try {
        compose(video, settings, *memories, std::vector<uint32_t>(plane.size() - sizes.gfx_stride));
    } catch (const std::invalid_argument&) {
        thrown = true;
    }
    CHECK(thrown);
}

TEST_CASE(compose_graphics_word_layout) {
    auto memories = std::make_unique<LayerMemories>();
    for (int n = 0; n < 256; ++n) memories->palette[n] = 0xFF008080u | (uint32_t(n) << 16);
    Sizes sizes(24, 4);
    CHECK_EQ(sizes.gfx_stride, 8);
    std::vector<uint32_t> plane(size_t(4) * sizes.gfx_stride, 0xEEEEEEEEu);
    for (int row = 0; row < 4; ++row)
        for (int k = 0; k < 6; ++k) {
            int base = 32 * row + 4 * k + 1;
            plane[size_t(row) * sizes.gfx_stride + k] =
                uint32_t(base) | uint32_t(base + 1) << 8 | uint32_t(base + 2) << 16 | uint32_t(base + 3) << 24;
        }
    LayerSettings settings;
    settings.gfx_control = 1;
    Frame out = compose(flat_frame(4, 12, BLACK_PAIR), settings, *memories, plane);
    for (int row = 0; row < 4; ++row)
        for (int q = 0; q < 6; ++q) {
            int even = 32 * row + 2 * q + 1;
            CHECK_EQ(out.at(row, q), pack_pair(uint8_t(even), 0x80, uint8_t(even + 1), 0x80));
        }
}

TEST_CASE(compose_pair_rule_one_pixel_transparent) {
    CHECK_EQ(pair_chroma(40, 200, 0, 255), 200);
    CHECK_EQ(pair_chroma(40, 200, 255, 0), 40);
    CHECK_EQ(pair_chroma(40, 201, 1, 1), 121);
    CHECK_EQ(pair_chroma(40, 200, 0, 0), 200);

    auto memories = std::make_unique<LayerMemories>();
    memories->palette[1] = 0xFFC83264;    // opaque, Y 200, Cb 50, Cr 100
    memories->palette[2] = 0x001EDCE6;    // transparent, Y 30, Cb 220, Cr 230
    memories->palette[3] = 0xFF64C8B4;    // opaque, Y 100, Cb 200, Cr 180
    Sizes sizes(8, 2);
    std::vector<uint32_t> plane(size_t(2) * sizes.gfx_stride, 0);
    plane[0] = 0x01020201u;               // pair 0 opaque then clear, pair 1 clear then opaque
    plane[sizes.gfx_stride] = 0x03010301u;
    uint32_t video_pair = pack_pair(90, 150, 60, 20);
    LayerSettings settings;
    settings.gfx_control = 1;
    Frame out = compose(flat_frame(2, 4, video_pair), settings, *memories, plane);

    // Chroma alpha 128 carries the visible pixel's colour only
    uint8_t cb = uint8_t(150 + (((50 - 150) * 129 + 128) >> 8));
    uint8_t cr = uint8_t(20 + (((100 - 20) * 129 + 128) >> 8));
    CHECK_EQ(out.at(0, 0), pack_pair(200, cb, 60, cr));
    CHECK_EQ(out.at(0, 1), pack_pair(90, cb, 200, cr));
    CHECK_EQ(out.at(1, 0), pack_pair(200, 125, 100, 140));

    // The same rule in the character window, background cleared
    auto chars = char_memories();
    chars->cells[0] = 0x13103;            // code 3 (0xA5), fg 3, bg 1, background clear
    LayerSettings text = char_settings(0, 0, 1, 1);
    text.char_colour[3] = 0xC83264;
    text.char_colour[1] = 0x10F0F0;
    out = compose(flat_frame(16, 4, video_pair), text, *chars, no_plane);
    CHECK_EQ(out.at(0, 0), pack_pair(200, cb, 60, cr));   // bits 7, 6 of 0xA5
    CHECK_EQ(out.at(0, 1), pack_pair(200, cb, 60, cr));   // bits 5, 4
    CHECK_EQ(out.at(0, 2), pack_pair(90, cb, 200, cr));   // bits 3, 2
    CHECK_EQ(out.at(0, 3), pack_pair(90, cb, 200, cr));   // bits 1, 0
}

TEST_CASE(compose_luma_key_band_and_slope) {
    // LKEY_LOW 50, LKEY_HIGH 100, slope 2; matte Y 16, Cb and Cr 1
    struct Case {
        int y, alpha, out_y, out_c;
    } cases[] = {
        {1, 98, 10, 98},     {49, 2, 16, 3},     {50, 0, 16, 1},     {75, 0, 16, 1},    {100, 0, 16, 1},
        {101, 2, 17, 3},     {150, 100, 68, 100}, {200, 200, 160, 200}, {254, 255, 254, 254},
    };
    LayerMemories memories;
    LayerSettings settings;
    settings.key_control = 1;
    settings.luma_key = 0x206432;
    settings.blend_matte = 0x100101;
    for (const auto& c : cases) {
        uint32_t pair = pack_pair(uint8_t(c.y), 254, uint8_t(c.y), 254);
        Frame out = compose(flat_frame(1, 1, pair), settings, memories, no_plane);
        CHECK_EQ(out.at(0, 0), pack_pair(uint8_t(c.out_y), uint8_t(c.out_c), uint8_t(c.out_y), uint8_t(c.out_c)));
    }

    // Each pixel keys alone, and the chroma alpha is the mean of the two
    Frame out = compose(flat_frame(1, 1, pack_pair(75, 254, 254, 254)), settings, memories, no_plane);
    CHECK_EQ(out.at(0, 0), pack_pair(16, 1 + ((253 * 129 + 128) >> 8), 254, 1 + ((253 * 129 + 128) >> 8)));

    // Slope 1.5 rounds the product of a distance of 1 up to 2
    settings.luma_key = 0x186432;
    for (int y : {49, 101}) {
        Frame slope = compose(flat_frame(1, 1, pack_pair(uint8_t(y), 254, uint8_t(y), 254)), settings, memories,
                              no_plane);
        CHECK_EQ(pair_cb(slope.at(0, 0)), 1 + ((253 * 2 + 128) >> 8));
    }

    // The key off gives 255 whatever the band
    settings.key_control = 0;
    CHECK_EQ(compose(flat_frame(1, 1, pack_pair(75, 20, 75, 30)), settings, memories, no_plane).at(0, 0),
             pack_pair(75, 20, 75, 30));
}

TEST_CASE(compose_chroma_key_radius) {
    // Key colour (128, 128), hard radius 20 and soft edge to about 30
    struct Case {
        int cb, cr, distance, alpha, out_y, out_cb;
    } cases[] = {
        {148, 128, 400, 0, 16, 1},     {148, 129, 401, 1, 17, 2},       {157, 135, 890, 251, 197, 155},
        {101, 115, 898, 255, 200, 101}, {128, 98, 900, 255, 200, 128},   {168, 128, 1600, 255, 200, 168},
        {254, 1, 32005, 255, 200, 254},
    };
    LayerMemories memories;
    LayerSettings settings;
    settings.key_control = 2;
    settings.chroma_key = 0x8080;
    settings.chroma_radius = 400;
    settings.chroma_gain = 131;
    settings.blend_matte = 0x100101;
    for (const auto& c : cases) {
        CHECK_EQ((c.cb - 128) * (c.cb - 128) + (c.cr - 128) * (c.cr - 128), c.distance);
        uint32_t pair = pack_pair(200, uint8_t(c.cb), 200, uint8_t(c.cr));
        Frame out = compose(flat_frame(1, 1, pair), settings, memories, no_plane);
        CHECK_EQ(pair_y0(out.at(0, 0)), c.out_y);
        CHECK_EQ(pair_y1(out.at(0, 0)), c.out_y);
        CHECK_EQ(pair_cb(out.at(0, 0)), c.out_cb);
    }

    // Both keys on multiply, and VIDEO_ALPHA scales the product
    settings.key_control = 3;
    settings.luma_key = 0x206432;
    settings.video_alpha = 128;
    Frame out = compose(flat_frame(1, 1, pack_pair(150, 157, 150, 135)), settings, memories, no_plane);
    int alpha = scale_alpha(scale_alpha(100, 251), 128);
    CHECK_EQ(alpha, 49);
    CHECK_EQ(pair_y0(out.at(0, 0)), 16 + ((134 * alpha + 128) >> 8));
}

TEST_CASE(compose_character_window_edges) {
    auto memories = char_memories();
    uint32_t video_pair = pack_pair(0x50, 0x80, 0x50, 0x80);
    Frame video = flat_frame(40, 32, video_pair);

    struct Case {
        int x0, y0, columns, rows;
        int left, right, top, bottom;     // pixels shown, right and bottom exclusive
    } cases[] = {
        {0, 0, 2, 1, 0, 16, 0, 16},       // top-left corner
        {56, 8, 2, 2, 56, 64, 8, 40},     // cut at the right edge
        {16, 32, 3, 2, 16, 40, 32, 40},   // cut at the bottom edge
        {48, 24, 4, 4, 48, 64, 24, 40},   // cut at both
        {0, 0, 9, 3, 0, 64, 0, 40},       // wider and taller than the frame
        {62, 39, 1, 1, 62, 64, 39, 40},   // one pixel pair in the last corner
        {64, 0, 4, 4, 0, 0, 0, 0},        // starts past the right edge
        {0, 40, 4, 4, 0, 0, 0, 0},        // starts past the bottom edge
        {8, 8, 0, 3, 0, 0, 0, 0},         // no columns
        {8, 8, 3, 0, 0, 0, 0, 0},         // no rows
        {4094, 2047, 255, 255, 0, 0, 0, 0},
    };
    for (const auto& c : cases) {
        Frame out = compose(video, char_settings(c.x0, c.y0, c.columns, c.rows), *memories, no_plane);
        int expected = (c.right - c.left) * (c.bottom - c.top);
        std::vector<std::pair<int, int>> marked;
        CHECK_EQ(count_marked(out, &marked), expected);
        for (const auto& pixel : marked) {
            CHECK(pixel.first >= c.top && pixel.first < c.bottom);
            CHECK(pixel.second >= c.left && pixel.second < c.right);
        }
    }

    // Bit 0 of CHAR_X0 reads as 0
    Frame odd = compose(video, char_settings(9, 0, 1, 1), *memories, no_plane);
    CHECK(odd == compose(video, char_settings(8, 0, 1, 1), *memories, no_plane));
    CHECK_EQ(odd.at(0, 3), video_pair);
    CHECK_EQ(odd.at(0, 4), pack_pair(0xEB, 0x3C, 0xEB, 0xC8));

    // The layer switched off shows nothing
    LayerSettings off = char_settings(0, 0, 8, 3);
    off.char_control = 0;
    CHECK(compose(video, off, *memories, no_plane) == video);
}

TEST_CASE(compose_character_cells_and_font) {
    auto memories = char_memories();
    LayerSettings settings = char_settings(8, 4, 3, 2);
    for (int n = 0; n < 16; ++n) settings.char_colour[n] = uint32_t(0x20 + 8 * n) << 16 | 0x8080;
    settings.char_alpha = 0xFFFF;
    for (int cell = 0; cell < 6; ++cell) memories->cells[cell] = uint32_t(4 | (cell + 1) << 12 | (cell + 8) << 8);
    memories->cells[4] |= 0x10000;
    Frame out = compose(flat_frame(40, 32, BLACK_PAIR), settings, *memories, no_plane);

    // Font row 0xE2 from the leftmost pixel, cell index row by row
    for (int cell = 0; cell < 6; ++cell) {
        int row = 4 + 16 * (cell / 3) + 7;
        for (int bit = 0; bit < 8; ++bit) {
            int x = 8 + 8 * (cell % 3) + bit;
            uint32_t pair = out.at(row, x / 2);
            int y = x & 1 ? pair_y1(pair) : pair_y0(pair);
            bool foreground = (0xE2 >> (7 - bit)) & 1;
            int expected = foreground ? 0x20 + 8 * (cell + 1) : 0x20 + 8 * (cell + 8);
            if (!foreground && cell == 4) expected = 0x10;
            CHECK_EQ(y, expected);
        }
    }

    // Background alpha byte and foreground alpha byte
    settings.char_alpha = 0xFF00;
    out = compose(flat_frame(40, 32, BLACK_PAIR), settings, *memories, no_plane);
    CHECK_EQ(pair_y0(out.at(4, 5)), 0x28);
    CHECK_EQ(pair_y1(out.at(4, 5)), 0x10);
}

TEST_CASE(compose_cell_address_wraps) {
    auto memories = char_memories();
    LayerSettings settings = char_settings(0, 0, 255, 17);
    for (int n = 0; n < 16; ++n) settings.char_colour[n] = uint32_t(0x20 + 8 * n) << 16 | 0x8080;
    for (auto& cell : memories->cells) cell = 0x1001;
    memories->cells[0] = 0x5001;
    memories->cells[1] = 0x6001;
    memories->cells[4095] = 0x7001;
    Frame out = compose(flat_frame(272, 80, BLACK_PAIR), settings, *memories, no_plane);

    // Cell row 16 starts at 4080, so columns 15, 16 and 17 read 4095, 0 and 1
    CHECK_EQ(pair_y0(out.at(256, 60)), 0x20 + 8 * 7);
    CHECK_EQ(pair_y0(out.at(256, 64)), 0x20 + 8 * 5);
    CHECK_EQ(pair_y0(out.at(271, 68)), 0x20 + 8 * 6);
    CHECK_EQ(pair_y0(out.at(256, 56)), 0x20 + 8 * 1);
    CHECK_EQ(pair_y0(out.at(0, 0)), 0x20 + 8 * 5);
}

TEST_CASE(compose_output_clamp) {
    LayerMemories memories;
    LayerSettings settings;
    settings.video_alpha = 0;
    settings.blend_matte = 0x00FF00;
    Frame out = compose(flat_frame(2, 2, pack_pair(100, 100, 100, 100)), settings, memories, no_plane);
    CHECK(out == flat_frame(2, 2, pack_pair(1, 254, 1, 1)));

    // Palette extremes through an opaque plane
    auto extremes = std::make_unique<LayerMemories>();
    extremes->palette[1] = 0xFFFF00FF;
    extremes->palette[2] = 0xFF00FF00;
    Sizes sizes(4, 1);
    std::vector<uint32_t> plane(size_t(sizes.gfx_stride), 0x02010201u);
    LayerSettings gfx;
    gfx.gfx_control = 1;
    out = compose(flat_frame(1, 2, pack_pair(100, 100, 100, 100)), gfx, *extremes, plane);
    CHECK_EQ(out.at(0, 0), pack_pair(254, 128, 1, 128));

    // Video outside 1 to 254 is clamped even in the reset state
    out = compose(flat_frame(1, 1, pack_pair(0, 255, 255, 0)), LayerSettings(), memories, no_plane);
    CHECK_EQ(out.at(0, 0), pack_pair(1, 254, 254, 1));
}

TEST_CASE(compose_layer_order) {
    auto memories = char_memories();
    memories->palette[5] = 0xFF606060;
    Sizes sizes(16, 16);
    std::vector<uint32_t> plane(size_t(16) * sizes.gfx_stride, 0x05050505u);
    LayerSettings settings = char_settings(0, 0, 1, 1);
    settings.gfx_control = 1;
    Frame out = compose(flat_frame(16, 8, BLACK_PAIR), settings, *memories, plane);
    CHECK_EQ(out.at(0, 0), pack_pair(0xEB, 0x3C, 0xEB, 0xC8));
    CHECK_EQ(out.at(0, 4), pack_pair(0x60, 0x60, 0x60, 0x60));

    // Half-transparent characters over opaque graphics
    settings.char_alpha = 0x8000;
    out = compose(flat_frame(16, 8, BLACK_PAIR), settings, *memories, plane);
    CHECK_EQ(pair_y0(out.at(3, 1)), 0x60 + (((0xEB - 0x60) * 129 + 128) >> 8));
    CHECK_EQ(pair_cb(out.at(3, 1)), 0x60 + (((0x3C - 0x60) * 129 + 128) >> 8));
}
