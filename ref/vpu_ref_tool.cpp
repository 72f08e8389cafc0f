#include "vpu_ref.h"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <string>

using namespace vpu_ref;

namespace {

int usage() {
    std::fprintf(stderr,
                 "usage: vpu_ref_tool run FORMAT PATTERN FRAMES DIR\n"
                 "         FORMAT 1080i, 1080p, short-i or short-p; PATTERN bars, ramp, box, detail or noise\n"
                 "       vpu_ref_tool pgm FRAME_FILE PGM_FILE\n"
                 "       vpu_ref_tool compare FRAME_FILE FRAME_FILE\n"
                 "       vpu_ref_tool loss PREFIX\n"
                 "         PREFIX.settings holds the job kind, DI_MODE, DI_WEIGHTS, DI_CORING, DI_GAIN,\n"
                 "         DI_VTAP and DI_EDGE, PREFIX.f0, .f1 and .f2 the fields and PREFIX.frame the frame\n");
    return 2;
}

bool pick_pattern(const std::string& name, Pattern& pattern) {
    if (name == "bars") pattern = pattern_bars();
    else if (name == "ramp") pattern = pattern_ramp();
    else if (name == "box") pattern = pattern_moving_box(4);
    else if (name == "detail") pattern = pattern_detail();
    else if (name == "noise") pattern = pattern_noise(1);
    else return false;
    return true;
}

// Capture the source, run a job on every field as F0 in arrival order and
// write fields, frames and luma pictures into dir.
int run(const std::string& format, const std::string& pattern_name, int frames, const std::string& dir) {
    SourceFormat fmt;
    if (format == "1080i") fmt = source_1080i();
    else if (format == "1080p") fmt = source_1080p();
    else if (format == "short-i") fmt = source_short(true, 64, 16);
    else if (format == "short-p") fmt = source_short(false, 64, 16);
    else return usage();
    Pattern pattern;
    if (!pick_pattern(pattern_name, pattern) || frames < 1) return usage();

    Capture capture(fmt.h_active, fmt.v_active);
    for (const auto& s : bt1120_source(fmt, pattern, frames)) capture.push(s.first, s.second);

    std::vector<Field> fields;
    History hist(fmt.h_active, fmt.v_active);
    char name[64];
    while (capture.has_field()) {
        fields.push_back(capture.pop_field());
        const Field& f0 = fields.back();
        size_t n = fields.size() - 1;
        std::snprintf(name, sizeof name, "/field%04zu.txt", n);
        if (!write_field(dir + name, f0)) {
            std::fprintf(stderr, "cannot write %s%s\n", dir.c_str(), name);
            return 1;
        }
        if (f0.error) continue;

        int mode = f0.progressive ? MODE_BYPASS : (n >= 2 ? MODE_FULL : MODE_INTRA);
        const Field* f1 = n >= 2 ? &fields[n - 1] : nullptr;
        const Field* f2 = n >= 2 ? &fields[n - 2] : nullptr;
        Frame frame = deinterlace(mode, f0, f1, f2, hist, DeintSettings());
        std::snprintf(name, sizeof name, "/frame%04zu", n);
        if (!write_frame(dir + name + ".txt", frame) || !write_pgm(dir + name + ".pgm", frame)) {
            std::fprintf(stderr, "cannot write %s%s\n", dir.c_str(), name);
            return 1;
        }
        std::printf("field %zu seq %d parity %d mode %d\n", n, f0.seq, f0.parity, mode);
    }
    std::printf("trs errors %d, line errors %d, field errors %d\n", capture.trs_errors, capture.line_errors,
                capture.field_errors);
    return 0;
}

int compare(const std::string& a_path, const std::string& b_path) {
    Frame a, b;
    if (!read_frame(a_path, a) || !read_frame(b_path, b)) {
        std::fprintf(stderr, "cannot read both frames\n");
        return 2;
    }
    if (a.rows != b.rows || a.words_per_line != b.words_per_line) {
        std::printf("sizes differ: %dx%d and %dx%d\n", a.rows, a.words_per_line, b.rows, b.words_per_line);
        return 1;
    }
    int differences = 0;
    for (int r = 0; r < a.rows; ++r)
        for (int k = 0; k < a.words_per_line; ++k)
            if (a.at(r, k) != b.at(r, k) && differences++ < 10)
                std::printf("row %d word %d: %08x %08x\n", r, k, a.at(r, k), b.at(r, k));
    std::printf("%d words differ\n", differences);
    return differences ? 1 : 0;
}

// Frame of a loss job against deinterlace_loss on the same fields and settings.
int loss(const std::string& prefix) {
    std::ifstream file(prefix + ".settings");
    int kind = -1;
    DeintSettings settings;
    Field f0, f1, f2;
    Frame frame;
    if (!(file >> kind >> settings.mode >> settings.weights >> settings.coring >> settings.gain >> settings.vtap >>
          settings.edge) ||
        kind < MODE_BYPASS || kind > MODE_INTRA) {
        std::fprintf(stderr, "cannot read %s.settings\n", prefix.c_str());
        return 2;
    }
    bool full = kind == MODE_FULL;
    if (!read_field(prefix + ".f0", f0) || (full && (!read_field(prefix + ".f1", f1) || !read_field(prefix + ".f2", f2))) ||
        !read_frame(prefix + ".frame", frame)) {
        std::fprintf(stderr, "cannot read the fields and frame of %s\n", prefix.c_str());
        return 2;
    }
    Frame want = deinterlace_loss(kind, f0, full ? &f1 : nullptr, full ? &f2 : nullptr, settings);
    if (want.rows != frame.rows || want.words_per_line != frame.words_per_line) {
        std::printf("sizes differ: %dx%d from the model, %dx%d from the unit\n", want.rows, want.words_per_line,
                    frame.rows, frame.words_per_line);
        return 1;
    }
    int differences = 0;
    for (int r = 0; r < frame.rows; ++r)
        for (int k = 0; k < frame.words_per_line; ++k)
            if (frame.at(r, k) != want.at(r, k) && differences++ < 4)
                std::printf("row %d word %d: %08x, deinterlace_loss gives %08x\n", r, k, frame.at(r, k), want.at(r, k));
    std::printf("%d words differ\n", differences);
    return differences ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc == 6 && !std::strcmp(argv[1], "run")) return run(argv[2], argv[3], std::atoi(argv[4]), argv[5]);
    if (argc == 4 && !std::strcmp(argv[1], "pgm")) {
        Frame f;
        if (!read_frame(argv[2], f) || !write_pgm(argv[3], f)) {
            std::fprintf(stderr, "cannot convert %s\n", argv[2]);
            return 1;
        }
        return 0;
    }
    if (argc == 4 && !std::strcmp(argv[1], "compare")) return compare(argv[2], argv[3]);
    if (argc == 3 && !std::strcmp(argv[1], "loss")) return loss(argv[2]);
    return usage();
}
