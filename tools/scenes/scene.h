// Street scene model
#pragma once
#include <cstdint>
#include <vector>

#include "common.h"

namespace scenes {

struct Color {
    float r = 0, g = 0, b = 0;
};

struct Vec3 {
    double x = 0, y = 0, z = 0;
};

struct Camera {
    int index = 0;
    int width = 0, height = 0;
    double x = 0, z = 0, mount = 0, yaw = 0, focal = 0, cx = 0, cy = 0;
    Color balance{1, 1, 1};

    Vec3 right() const;
    Vec3 forward() const;
    bool project(const Vec3& point, double* u, double* v, double* depth) const;
};

struct Building {
    double z0 = 0, z1 = 0, height = 0;
    double floor = 3.2, pitch = 2.0, window_width = 1.1, window_height = 1.5, sill = 0.9;
    Color wall, trim, glass, shop, sign;
    int style = 0;  // 0 brick, 1 render, 2 glass office
    uint64_t seed = 0;
};

enum class PropKind { kLamp, kSignPost, kBollard, kBin, kTree, kHydrant, kBench, kPlanter };

struct Prop {
    PropKind kind = PropKind::kLamp;
    double x = 0, z = 0, size = 1.0;
    Color color, accent;
    uint64_t seed = 0;
};

struct Vehicle {
    double x = 0, z = 0, length = 4.2, width = 1.8, height = 1.5, speed = 0;
    int direction = 1;  // +1 faces +Z
    bool van = false;
    Color body;
};

struct Walker {
    double x = 0, z = 0, heading = 0, speed = 0, stature = 1.75, build = 1.0, phase = 0, stride = 1.4;
    Color skin, hair, top, bottom, shoes, bag;
    int hair_style = 0;   // 0 short, 1 long, 2 bald
    int legwear = 0;      // 0 trousers, 1 shorts, 2 skirt
    bool long_sleeves = true;
    int carry = 0;        // 0 none, 1 backpack, 2 handbag
    bool hat = false;
};

struct Street {
    double road_width = 7.0, right_facade = 4.0, left_facade = -11.0, kerb_width = 0.25, tile = 0.6;
    std::vector<Building> right, left;
    Color asphalt, kerb, paving, paving_alt, marking;
    Color sky_top, sky_horizon;
    uint64_t seed = 0;
};

struct Lighting {
    Vec3 sun;              // unit vector towards the sun
    double sun_strength = 0.7, ambient = 0.45;
    double exposure = 1.0, drift_amplitude = 0.08, drift_period = 5.0, drift_phase = 0.0;
    double cloud_start = 0.0, cloud_length = 1.0, cloud_depth = 0.0;
};

struct SceneOptions {
    int camera = 0;
    int width = 1280, height = 720;
    double min_height = 128, max_height = 720;  // pedestrian heights in pixels at spawn
    int people_min = 6, people_max = 12;
};

struct Scene {
    Camera camera;
    Street street;
    Lighting lighting;
    std::vector<Prop> props;
    std::vector<Vehicle> vehicles;
    std::vector<Walker> walkers;
    uint64_t seed = 0;
};

struct Rendered {
    std::vector<uint8_t> y, c;
    std::vector<Truth> truth;
};

Scene make_scene(const SceneOptions& options, uint64_t seed);
void advance(Scene* scene, double seconds);
void render(const Scene& scene, double time, int frame, Rendered* out);

}  // namespace scenes
