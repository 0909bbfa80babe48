// Reference model runner
#include <sys/stat.h>

#include <cerrno>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "pdet/model.h"

namespace {

using namespace pdet;

const char kUsage[] =
    "usage: pdet_model --table FILE --threshold N --out DIR [--frames N] [--dumps all|lists|none]\n"
    "                  [--color Y,CB,CR] VIDEO [VIDEO]\n";

struct Options {
    std::string table;
    std::string out;
    std::vector<std::string> videos;
    int32_t threshold = 0;
    bool threshold_set = false;
    int frames = -1;
    std::string dumps = "all";
    std::array<uint8_t, 3> color{{63, 102, 240}};
};

[[noreturn]] void fail(const std::string& message) {
    std::fprintf(stderr, "pdet_model: %s\n", message.c_str());
    std::exit(1);
}

bool parse_int(const char* text, long long low, long long high, long long* value) {
    char* end = nullptr;
    const long long parsed = std::strtoll(text, &end, 0);
    if (end == text || *end != '\0' || parsed < low || parsed > high) return false;
    *value = parsed;
    return true;
}

Options parse(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        auto value = [&]() -> const char* {
            if (i + 1 >= argc) fail("missing value after " + arg);
            return argv[++i];
        };
        long long number = 0;
        if (arg == "--table") {
            options.table = value();
        } else if (arg == "--out") {
            options.out = value();
        } else if (arg == "--threshold") {
            if (!parse_int(value(), -(1LL << 27), (1LL << 27) - 1, &number)) fail("bad --threshold");
            options.threshold = static_cast<int32_t>(number);
            options.threshold_set = true;
        } else if (arg == "--frames") {
            if (!parse_int(value(), 0, 1 << 30, &number)) fail("bad --frames");
            options.frames = static_cast<int>(number);
        } else if (arg == "--dumps") {
            options.dumps = value();
            if (options.dumps != "all" && options.dumps != "lists" && options.dumps != "none") fail("bad --dumps");
        } else if (arg == "--color") {
            int y, cb, cr;
            char tail;
            if (std::sscanf(value(), "%d,%d,%d%c", &y, &cb, &cr, &tail) != 3 || y < 0 || y > 255 || cb < 0 ||
                cb > 255 || cr < 0 || cr > 255)
                fail("bad --color, expected Y,CB,CR");
            options.color = {static_cast<uint8_t>(y), static_cast<uint8_t>(cb), static_cast<uint8_t>(cr)};
        } else if (arg == "-h" || arg == "--help") {
            std::fputs(kUsage, stdout);
            std::exit(0);
        } else if (!arg.empty() && arg[0] == '-') {
            fail("unknown option " + arg);
        } else {
            options.videos.push_back(arg);
        }
    }
    if (options.table.empty() || options.out.empty() || !options.threshold_set || options.videos.empty() ||
        options.videos.size() > 2) {
        std::fputs(kUsage, stderr);
        std::exit(1);
    }
    return options;
}

void make_directory(const std::string& path) {
    if (mkdir(path.c_str(), 0777) != 0 && errno != EEXIST) fail(path + ": cannot create directory");
}

// Little-endian binary dump file
class Dump {
public:
    explicit Dump(const std::string& path) : path_(path), file_(std::fopen(path.c_str(), "wb")) {
        if (!file_) fail(path + ": cannot create");
    }
    ~Dump() {
        if (std::fclose(file_) != 0) fail(path_ + ": write failed");
    }
    void u16(uint32_t value) { bytes(value, 2); }
    void u32(uint32_t value) { bytes(value, 4); }
    void raw(const uint8_t* data, size_t size) {
        if (size && std::fwrite(data, 1, size, file_) != size) fail(path_ + ": write failed");
    }
private:
    void bytes(uint32_t value, int count) {
        uint8_t buffer[4];
        for (int i = 0; i < count; ++i) buffer[i] = static_cast<uint8_t>(value >> (8 * i));
        raw(buffer, count);
    }
    std::string path_;
    std::FILE* file_;
};

void dump_luv(const std::string& path, const LuvImage& image) {
    Dump dump(path);
    dump.u32(image.width);
    dump.u32(image.height);
    dump.raw(image.l.data(), image.l.size());
    dump.raw(image.u.data(), image.u.size());
    dump.raw(image.v.data(), image.v.size());
}

void dump_cells(const std::string& path, const std::array<CellImage, kScales>& scales) {
    Dump dump(path);
    for (const CellImage& cells : scales) {
        dump.u32(cells.width);
        dump.u32(cells.height);
        dump.raw(cells.data.data(), cells.data.size());
    }
}

void dump_windows(const std::string& path, const std::vector<WindowResult>& windows) {
    Dump dump(path);
    dump.u32(static_cast<uint32_t>(windows.size()));
    for (const WindowResult& w : windows) {
        dump.u16(w.scale);
        dump.u16(w.row);
        dump.u16(w.col);
        dump.u16(w.exit_tree);
        dump.u32(static_cast<uint32_t>(w.score));
    }
}

void dump_candidates(const std::string& path, const CandidateList& candidates) {
    Dump dump(path);
    dump.u32(candidates.arrived);
    dump.u32(static_cast<uint32_t>(candidates.kept.size()));
    dump.u32(candidates.overflow ? 1 : 0);
    for (const Candidate& c : candidates.kept) {
        dump.u16(c.scale);
        dump.u16(c.row);
        dump.u16(c.col);
        dump.u16(0);
        dump.u32(static_cast<uint32_t>(c.score));
    }
}

void dump_list(const std::string& path, const DetectionList& list) {
    Dump dump(path);
    dump.u32(list.frame);
    dump.u32(static_cast<uint32_t>(list.status));
    dump.u32((list.candidate_overflow ? 1u : 0u) | (list.box_limit ? 2u : 0u));
    dump.u32(list.candidates);
    dump.u32(static_cast<uint32_t>(list.boxes.size()));
    for (const Box& box : list.boxes) {
        const std::array<uint8_t, 12> bytes = pack_box(box);
        dump.raw(bytes.data(), bytes.size());
    }
}

struct Camera {
    std::string video;
    VideoReader reader;
    VideoWriter writer;
    Geometry geometry;
    DetectionList previous;
    bool has_previous = false;
    std::string folder;
};

// Take the generated tables for the two standard sizes.
Geometry geometry_for(int width, int height) {
    if (width == tables::kFullWidth && height == tables::kFullHeight) return Geometry::full();
    if (width == tables::kCiWidth && height == tables::kCiHeight) return Geometry::ci();
    return Geometry::make(width, height);
}

struct FrameFigures {
    uint64_t windows = 0;
    uint64_t trees = 0;
};

}  // namespace

int main(int argc, char** argv) {
    const Options options = parse(argc, argv);
    std::string error;

    // Load the table
    TreeTable table;
    if (!table.load(options.table, &error)) fail(error);

    // Open every camera's sequence and its output video
    make_directory(options.out);
    std::vector<std::unique_ptr<Camera>> cameras;
    for (const std::string& video : options.videos) {
        auto camera = std::make_unique<Camera>();
        camera->video = video;
        if (!camera->reader.open(video, &error)) fail(error);
        const VideoInfo& info = camera->reader.info();
        if (info.width % 16 || info.height % 16) fail(video + ": width and height must be multiples of 16");
        for (const auto& other : cameras)
            if (other->reader.info().camera == info.camera) fail(video + ": two sequences of camera " + std::to_string(info.camera));
        camera->geometry = geometry_for(info.width, info.height);
        camera->folder = options.out + "/cam" + std::to_string(info.camera);
        make_directory(camera->folder);
        const std::string output = options.out + "/cam" + std::to_string(info.camera) + ".yc";
        if (!camera->writer.open(output, info.width, info.height, info.camera, &error)) fail(error);
        int windows = 0;
        for (const auto& scale : camera->geometry.scales) windows += scale.windows;
        std::printf("camera %d: %s, %dx%d, %d frames, %d windows a frame\n", info.camera, video.c_str(), info.width,
                    info.height, info.frames, windows);
        cameras.push_back(std::move(camera));
    }

    const std::string summary_path = options.out + "/summary.txt";
    std::FILE* summary = std::fopen(summary_path.c_str(), "w");
    if (!summary) fail(summary_path + ": cannot create");
    std::fprintf(summary, "camera frame windows trees trees_per_window candidates_arrived candidates overflow boxes box_limit\n");

    // Run frame by frame, cameras in turn
    FrameFigures total;
    int frames_run = 0;
    for (int index = 0;; ++index) {
        if (options.frames >= 0 && index >= options.frames) break;
        bool any = false;
        for (auto& camera : cameras) {
            Frame frame;
            if (!camera->reader.read(&frame, &error)) {
                if (!error.empty()) fail(camera->video + ": " + error);
                continue;
            }
            any = true;
            const int id = camera->reader.info().camera;
            const auto start = std::chrono::steady_clock::now();

            // Run every stage
            Pyramid pyramid;
            compute_pyramid(frame, camera->geometry, &pyramid);
            std::vector<WindowResult> windows;
            score_all(pyramid, table, camera->geometry, &windows);
            CandidateList candidates;
            collect_candidates(windows, options.threshold, &candidates);
            DetectionList list;
            select_held_boxes(candidates, camera->geometry, &list);
            list.frame = static_cast<uint16_t>(index);

            // Count trees evaluated
            FrameFigures figures;
            figures.windows = windows.size();
            for (const WindowResult& w : windows) figures.trees += w.trees_evaluated();
            total.windows += figures.windows;
            total.trees += figures.trees;
            const double per_window = figures.windows ? static_cast<double>(figures.trees) / figures.windows : 0.0;

            // Write the dumps
            char name[32];
            std::snprintf(name, sizeof name, "/frame%04d", index);
            const std::string folder = camera->folder + name;
            make_directory(folder);
            if (options.dumps == "all") {
                for (int octave = 0; octave < 3; ++octave)
                    dump_luv(folder + "/luv" + std::to_string(octave) + ".bin", pyramid.octaves[octave]);
                dump_cells(folder + "/cells.bin", pyramid.cells);
                dump_cells(folder + "/smoothed.bin", pyramid.smoothed);
                dump_windows(folder + "/windows.bin", windows);
            }
            if (options.dumps != "none") {
                dump_candidates(folder + "/candidates.bin", candidates);
                dump_list(folder + "/list.bin", list);
            }
            const std::string frame_summary = folder + "/summary.txt";
            std::FILE* text = std::fopen(frame_summary.c_str(), "w");
            if (!text) fail(frame_summary + ": cannot create");
            std::fprintf(text,
                         "camera %d\nframe %d\nwindows %llu\ntrees %llu\ntrees_per_window %.4f\n"
                         "candidates_arrived %u\ncandidates %u\ncandidate_overflow %d\nboxes %zu\nbox_limit %d\n",
                         id, index, static_cast<unsigned long long>(figures.windows),
                         static_cast<unsigned long long>(figures.trees), per_window, candidates.arrived,
                         static_cast<unsigned>(list.candidates), list.candidate_overflow ? 1 : 0, list.boxes.size(),
                         list.box_limit ? 1 : 0);
            for (const Box& box : list.boxes)
                std::fprintf(text, "box %d %d %d %d %d %d\n", box.x, box.y, box.w, box.h, box.score, box.scale);
            std::fclose(text);
            std::fprintf(summary, "%d %d %llu %llu %.4f %u %u %d %zu %d\n", id, index,
                         static_cast<unsigned long long>(figures.windows), static_cast<unsigned long long>(figures.trees),
                         per_window, candidates.arrived, static_cast<unsigned>(list.candidates),
                         list.candidate_overflow ? 1 : 0, list.boxes.size(), list.box_limit ? 1 : 0);

            // Draw the previous frame's list on this frame
            Frame drawn = frame;
            if (camera->has_previous) draw_boxes(camera->previous, options.color, &drawn);
            if (!camera->writer.write(drawn, &error)) fail(error);
            camera->previous = list;
            camera->has_previous = true;

            const double seconds =
                std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
            std::printf("camera %d frame %d: %.2f trees/window, %u candidates, %zu boxes%s%s (%.2f s)\n", id, index,
                        per_window, candidates.arrived, list.boxes.size(), list.candidate_overflow ? ", overflow" : "",
                        list.box_limit ? ", box limit" : "", seconds);
            std::fflush(stdout);
        }
        if (!any) break;
        ++frames_run;
    }

    for (auto& camera : cameras)
        if (!camera->writer.close(&error)) fail(error);

    const double average = total.windows ? static_cast<double>(total.trees) / total.windows : 0.0;
    std::fprintf(summary, "average trees per window %.4f over %llu windows\n", average,
                 static_cast<unsigned long long>(total.windows));
    if (std::fclose(summary) != 0) fail(summary_path + ": write failed");
    std::printf("average trees per window %.4f over %llu windows in %d frames\n", average,
                static_cast<unsigned long long>(total.windows), frames_run);
    return 0;
}
