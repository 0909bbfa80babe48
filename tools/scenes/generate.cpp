// Street scene generator
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <string>

#include "scene.h"

namespace {

void usage() {
    std::fprintf(stderr,
                 "usage: pdet_scenes --camera 0|1 --seed N --out PREFIX [--shots N] [--frames N]\n"
                 "                   [--interval SECONDS] [--width W] [--height H]\n"
                 "                   [--min-height PX] [--max-height PX] [--people MIN MAX]\n");
}

}  // namespace

int main(int argc, char** argv) {
    scenes::SceneOptions options;
    uint64_t seed = 1;
    std::string prefix;
    int shots = 1, frames = 30;
    double interval = 1.0 / 30.0;
    bool have_camera = false, have_seed = false;

    // Parse options
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&]() -> const char* {
            if (i + 1 >= argc) {
                std::fprintf(stderr, "pdet_scenes: %s needs a value\n", arg.c_str());
                std::exit(2);
            }
            return argv[++i];
        };
        if (arg == "--camera") {
            options.camera = std::atoi(value());
            have_camera = true;
        } else if (arg == "--seed") {
            seed = std::strtoull(value(), nullptr, 10);
            have_seed = true;
        } else if (arg == "--out") {
            prefix = value();
        } else if (arg == "--shots") {
            shots = std::atoi(value());
        } else if (arg == "--frames") {
            frames = std::atoi(value());
        } else if (arg == "--interval") {
            interval = std::atof(value());
        } else if (arg == "--width") {
            options.width = std::atoi(value());
        } else if (arg == "--height") {
            options.height = std::atoi(value());
        } else if (arg == "--min-height") {
            options.min_height = std::atof(value());
        } else if (arg == "--max-height") {
            options.max_height = std::atof(value());
        } else if (arg == "--people") {
            options.people_min = std::atoi(value());
            options.people_max = std::atoi(value());
        } else {
            usage();
            return 2;
        }
    }
    if (!have_camera || !have_seed || prefix.empty() || options.camera < 0 || options.camera > 1 || shots < 1 ||
        frames < 1 || interval <= 0 || options.min_height <= 0 || options.max_height < options.min_height ||
        options.people_min < 0 || options.people_max < options.people_min) {
        usage();
        return 2;
    }
    if (options.width < 16 || options.height < 16 || options.width % 16 || options.height % 16) {
        std::fprintf(stderr, "pdet_scenes: width and height must be multiples of 16\n");
        return 2;
    }

    std::ofstream video(prefix + ".yc", std::ios::binary);
    std::ofstream truth(prefix + ".gt");
    std::ofstream visibility(prefix + ".vis");
    if (!video || !truth || !visibility) {
        std::fprintf(stderr, "pdet_scenes: cannot write %s.*\n", prefix.c_str());
        return 1;
    }

    // Render every shot in turn
    std::vector<uint8_t> raw(2 * static_cast<size_t>(options.width) * options.height);
    long people = 0;
    for (int shot = 0; shot < shots; ++shot) {
        scenes::Scene scene = scenes::make_scene(options, scenes::mix_seed(seed, static_cast<uint64_t>(shot)));
        for (int index = 0; index < frames; ++index) {
            int frame = shot * frames + index;
            scenes::Rendered rendered;
            scenes::render(scene, index * interval, frame, &rendered);
            for (size_t i = 0; i < rendered.y.size(); ++i) {
                raw[2 * i] = rendered.y[i];
                raw[2 * i + 1] = rendered.c[i];
            }
            video.write(reinterpret_cast<const char*>(raw.data()), static_cast<std::streamsize>(raw.size()));
            for (const auto& t : rendered.truth) {
                truth << t.frame << ' ' << t.camera << ' ' << t.x << ' ' << t.y << ' ' << t.w << ' ' << t.h << '\n';
                visibility << t.visible << '\n';
            }
            people += static_cast<long>(rendered.truth.size());
            scenes::advance(&scene, interval);
        }
        std::printf("pdet_scenes: %s shot %d of %d, %zu walkers\n", prefix.c_str(), shot + 1, shots,
                    scene.walkers.size());
        std::fflush(stdout);
    }

    std::ofstream sidecar(prefix + ".txt");
    sidecar << options.width << ' ' << options.height << ' ' << shots * frames << ' ' << options.camera << '\n';
    if (!video || !truth || !visibility || !sidecar) {
        std::fprintf(stderr, "pdet_scenes: write failed for %s\n", prefix.c_str());
        return 1;
    }
    std::printf("pdet_scenes: %s done, %d frames, %ld truth boxes\n", prefix.c_str(), shots * frames, people);
    return 0;
}
