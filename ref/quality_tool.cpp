#include "vpu_ref.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

using namespace vpu_ref;

namespace {

// FIRST DEINTERLACER

// Motion against F-2 alone, line average for intra, DI_THRESH as the only
// register. Kept here for comparison only.
Frame deinterlace_first_version(int mode, const Field& f0, const Field* f1, const Field* f2, History& hist,
                                int thresh) {
    int words = f0.words_per_line, h_active = 2 * words, half = f0.lines, p = f0.parity & 1;
    bool full = mode == MODE_FULL;
    Frame out(2 * half, words);
    if (full && hist.plane[p].size() < size_t(half) * h_active) hist.plane[p].assign(size_t(half) * h_active, 0);
    bool use_history = full && hist.valid[p];
    auto mix = [](int w, int intra, int k) { return (w * (16 - k) + intra * k + 8) >> 4; };

    for (int i = 0; i < half; ++i) {
        for (int k = 0; k < words; ++k) out.at(2 * i + p, k) = f0.at(i, k);
        int above = std::max(p == 0 ? i : i - 1, 0), below = std::min(p == 0 ? i + 1 : i, half - 1);
        int row = 2 * i + 1 - p;

        for (int k = 0; k < words; ++k) {
            uint32_t a = f0.at(above, k), b = f0.at(below, k);
            int shifts[4] = {24, 16, 8, 0};
            int intra[4], result[4], k_lane[2] = {16, 16};
            for (int n = 0; n < 4; ++n) intra[n] = (int(a >> shifts[n] & 0xFF) + int(b >> shifts[n] & 0xFF) + 1) >> 1;

            if (full) {
                uint32_t a2 = f2->at(above, k), b2 = f2->at(below, k);
                for (int lane = 0; lane < 2; ++lane) {
                    int shift = lane ? 8 : 24;
                    int m = std::max(std::abs(int(a >> shift & 0xFF) - int(a2 >> shift & 0xFF)),
                                     std::abs(int(b >> shift & 0xFF) - int(b2 >> shift & 0xFF)));
                    int m4 = std::min(15, std::max(0, m - thresh) >> 1);
                    size_t index = size_t(i) * h_active + 2 * k + lane;
                    int h = use_history ? hist.plane[p][index] : 0;
                    int hn = std::max(m4, std::max(h - 1, 0));
                    hist.plane[p][index] = uint8_t(hn);
                    k_lane[lane] = hn == 15 ? 16 : hn;
                }
            }
            int k_sample[4] = {k_lane[0], std::max(k_lane[0], k_lane[1]), k_lane[1], std::max(k_lane[0], k_lane[1])};
            uint32_t w = full ? f1->at(i, k) : 0;
            for (int n = 0; n < 4; ++n)
                result[n] = full ? mix(int(w >> shifts[n] & 0xFF), intra[n], k_sample[n]) : intra[n];
            out.at(row, k) = pack_pair(uint8_t(result[0]), uint8_t(result[1]), uint8_t(result[2]), uint8_t(result[3]));
        }
    }
    if (full) hist.valid[p] = true;
    return out;
}

// SEQUENCES

// 8-bit 4:2:2 YUV4MPEG2, planar, as the generator writes it
bool read_y4m(const std::string& path, std::vector<Frame>& frames) {
    std::ifstream file(path, std::ios::binary);
    std::string header;
    if (!std::getline(file, header) || header.compare(0, 10, "YUV4MPEG2 ") != 0) return false;
    int width = 0, height = 0;
    bool chroma_422 = false;
    std::istringstream fields(header.substr(10));
    std::string token;
    while (fields >> token) {
        if (token[0] == 'W') width = std::atoi(token.c_str() + 1);
        if (token[0] == 'H') height = std::atoi(token.c_str() + 1);
        if (token == "C422") chroma_422 = true;
    }
    if (width <= 0 || height <= 0 || width % 2 || height % 2 || !chroma_422) return false;

    int words = width / 2;
    std::vector<unsigned char> luma(size_t(width) * height), cb(size_t(words) * height), cr(size_t(words) * height);
    std::string marker;
    while (std::getline(file, marker)) {
        if (marker.compare(0, 5, "FRAME") != 0) return false;
        file.read(reinterpret_cast<char*>(luma.data()), std::streamsize(luma.size()));
        file.read(reinterpret_cast<char*>(cb.data()), std::streamsize(cb.size()));
        file.read(reinterpret_cast<char*>(cr.data()), std::streamsize(cr.size()));
        if (!file) return false;
        Frame frame(height, words);
        for (int row = 0; row < height; ++row)
            for (int k = 0; k < words; ++k) {
                size_t pixel = size_t(row) * width + 2 * k, pair = size_t(row) * words + k;
                frame.at(row, k) = pack_pair(luma[pixel], cb[pair], luma[pixel + 1], cr[pair]);
            }
        frames.push_back(std::move(frame));
    }
    return file.eof() && !frames.empty();
}

// Field n of a 1080i60-style source: the rows of parity n & 1 of frame n
Field field_from(const Frame& frame, int n) {
    Field f;
    f.seq = n & 0xFFFF;
    f.parity = n & 1;
    f.lines = frame.rows / 2;
    f.words_per_line = frame.words_per_line;
    for (int i = 0; i < f.lines; ++i)
        for (int k = 0; k < f.words_per_line; ++k) f.words.push_back(frame.at(2 * i + f.parity, k));
    return f;
}

// MEASURES

struct Score {
    double luma_error = 0, chroma_error = 0;
    long luma_count = 0, chroma_count = 0;
    long luma_combs = 0, chroma_combs = 0;
    void add(const Score& other) {
        luma_error += other.luma_error;
        chroma_error += other.chroma_error;
        luma_count += other.luma_count;
        chroma_count += other.chroma_count;
        luma_combs += other.luma_combs;
        chroma_combs += other.chroma_combs;
    }
};

double psnr(double error, long count) {
    if (count == 0) return 0;
    if (error == 0) return INFINITY;
    return 10 * std::log10(255.0 * 255.0 * double(count) / error);
}

std::string psnr_text(double error, long count) {
    char text[16];
    if (error == 0) return "exact";
    std::snprintf(text, sizeof text, "%.2f", psnr(error, count));
    return text;
}

int sample(const Frame& f, int row, int k, int n) { return int(f.at(row, k) >> (24 - 8 * n) & 0xFF); }

// A comb is a sample of a computed row more than COMB_MARGIN outside the range
// of the output rows above and below it, where the original lies inside its
// own neighbours' range, so a real one-row line is not counted.
constexpr int COMB_MARGIN = 16;

Score measure(const Frame& out, const Frame& original, int parity) {
    Score score;
    for (int row = 0; row < out.rows; ++row)
        for (int k = 0; k < out.words_per_line; ++k)
            for (int n = 0; n < 4; ++n) {
                int error = sample(out, row, k, n) - sample(original, row, k, n);
                bool luma = n % 2 == 0;
                (luma ? score.luma_error : score.chroma_error) += double(error) * error;
                ++(luma ? score.luma_count : score.chroma_count);

                if ((row & 1) == parity || row == 0 || row == out.rows - 1) continue;
                auto outside = [&](const Frame& f) {
                    int value = sample(f, row, k, n);
                    int above = sample(f, row - 1, k, n), below = sample(f, row + 1, k, n);
                    return std::max(value - std::max(above, below), std::min(above, below) - value);
                };
                if (outside(out) > COMB_MARGIN && outside(original) <= 0) ++(luma ? score.luma_combs : score.chroma_combs);
            }
    return score;
}

// DIRECTIONS

// Luma of the computed rows by the direction that the current version took
// there (0 is the filter), with the line average at the same samples.
struct DirectionCount {
    long samples = 0, errors = 0;
    double error = 0, line_average_error = 0;
};

constexpr int ERROR_MARGIN = 16;

void count_directions(const Frame& out, const Frame& original, int parity, const std::vector<int8_t>& directions,
                      DirectionCount counts[5]) {
    int h_active = 2 * out.words_per_line, half = out.rows / 2;
    auto luma = [](const Frame& f, int row, int x) { return sample(f, row, x >> 1, (x & 1) * 2); };
    for (int i = 0; i < half; ++i) {
        int above = std::max(parity == 0 ? i : i - 1, 0), below = std::min(parity == 0 ? i + 1 : i, half - 1);
        int row = 2 * i + 1 - parity;
        for (int x = 0; x < h_active; ++x) {
            int truth = luma(original, row, x);
            int error = luma(out, row, x) - truth;
            int average = (luma(out, 2 * above + parity, x) + luma(out, 2 * below + parity, x) + 1) >> 1;
            DirectionCount& count = counts[directions[size_t(row) * h_active + x] + 2];
            ++count.samples;
            count.errors += std::abs(error) > ERROR_MARGIN;
            count.error += double(error) * error;
            count.line_average_error += double(average - truth) * (average - truth);
        }
    }
}

// RUN

struct Result {
    std::vector<Score> first, current;
    DirectionCount directions[5];
};

Result run_sequence(const std::vector<Frame>& frames, bool intra_only, int settle) {
    Result result;
    int h_active = 2 * frames[0].words_per_line, v_active = frames[0].rows;
    History first_hist(h_active, v_active), current_hist(h_active, v_active);
    DeintSettings defaults;
    std::vector<Field> fields;
    std::vector<int8_t> directions;
    for (size_t n = 0; n < frames.size(); ++n) {
        fields.push_back(field_from(frames[n], int(n)));
        const Field& f0 = fields[n];
        int mode = n >= 2 && !intra_only ? MODE_FULL : MODE_INTRA;
        const Field* f1 = n >= 2 ? &fields[n - 1] : nullptr;
        const Field* f2 = n >= 2 ? &fields[n - 2] : nullptr;
        Frame first = deinterlace_first_version(mode, f0, f1, f2, first_hist, 8);
        Frame current = deinterlace(mode, f0, f1, f2, current_hist, defaults, &directions);
        result.first.push_back(measure(first, frames[n], f0.parity));
        result.current.push_back(measure(current, frames[n], f0.parity));
        if (int(n) >= settle) count_directions(current, frames[n], f0.parity, directions, result.directions);
    }
    return result;
}

int usage() {
    std::fprintf(stderr, "usage: vpu_quality [--frames] [--intra] [--directions] [--settle N] SEQUENCE.y4m ...\n");
    return 2;
}

}  // namespace

int main(int argc, char** argv) {
    bool per_frame = false, intra_only = false, by_direction = false;
    int settle = 15;
    std::vector<std::string> paths;
    for (int n = 1; n < argc; ++n) {
        if (!std::strcmp(argv[n], "--frames")) per_frame = true;
        else if (!std::strcmp(argv[n], "--intra")) intra_only = true;
        else if (!std::strcmp(argv[n], "--directions")) by_direction = true;
        else if (!std::strcmp(argv[n], "--settle") && n + 1 < argc) settle = std::atoi(argv[++n]);
        else if (argv[n][0] == '-') return usage();
        else paths.push_back(argv[n]);
    }
    if (paths.empty() || settle < 0) return usage();

    if (intra_only) std::printf("intra jobs only\n");
    std::printf("%-20s %6s | %-27s | %-27s\n", "sequence", "frames", "first version Y, C, combs",
                "new arithmetic Y, C, combs");
    int status = 0;
    for (const auto& path : paths) {
        std::vector<Frame> frames;
        if (!read_y4m(path, frames)) {
            std::fprintf(stderr, "cannot read %s as 8-bit 4:2:2 YUV4MPEG2\n", path.c_str());
            status = 1;
            continue;
        }
        if (int(frames.size()) <= settle) {
            std::fprintf(stderr, "%s has %zu frames, none after the first %d\n", path.c_str(), frames.size(), settle);
            status = 1;
            continue;
        }
        Result result = run_sequence(frames, intra_only, settle);

        std::string name = path.substr(path.find_last_of('/') + 1);
        name = name.substr(0, name.rfind('.'));
        if (per_frame)
            for (size_t n = 0; n < frames.size(); ++n) {
                const Score &first = result.first[n], &current = result.current[n];
                std::printf("  %-18s %6zu | %7s %7s %5ld %5ld | %7s %7s %5ld %5ld\n", name.c_str(), n,
                            psnr_text(first.luma_error, first.luma_count).c_str(),
                            psnr_text(first.chroma_error, first.chroma_count).c_str(), first.luma_combs,
                            first.chroma_combs, psnr_text(current.luma_error, current.luma_count).c_str(),
                            psnr_text(current.chroma_error, current.chroma_count).c_str(), current.luma_combs,
                            current.chroma_combs);
            }

        Score first, current;
        for (size_t n = size_t(settle); n < frames.size(); ++n) {
            first.add(result.first[n]);
            current.add(result.current[n]);
        }
        std::printf("%-20s %6zu | %7s %7s %5ld %5ld | %7s %7s %5ld %5ld\n", name.c_str(), frames.size() - settle,
                    psnr_text(first.luma_error, first.luma_count).c_str(),
                    psnr_text(first.chroma_error, first.chroma_count).c_str(), first.luma_combs, first.chroma_combs,
                    psnr_text(current.luma_error, current.luma_count).c_str(),
                    psnr_text(current.chroma_error, current.chroma_count).c_str(), current.luma_combs,
                    current.chroma_combs);

        if (by_direction) {
            std::printf("  %-18s %9s %9s %8s %14s %14s\n", "luma direction", "samples", "error>16", "share",
                        "squared error", "line average");
            double total = 0;
            for (const auto& count : result.directions) total += count.error;
            for (int d = -2; d <= 2; ++d) {
                const DirectionCount& count = result.directions[d + 2];
                std::printf("  %-18s %9ld %9ld %7.1f%% %14.0f %14.0f\n", d ? std::to_string(d).c_str() : "filter",
                            count.samples, count.errors, total > 0 ? 100 * count.error / total : 0.0, count.error,
                            count.line_average_error);
            }
        }
    }
    return status;
}
