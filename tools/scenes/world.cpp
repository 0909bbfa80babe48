// Street layout, cast and motion
#include <algorithm>
#include <cmath>

#include "scene.h"

namespace scenes {

namespace {

constexpr double kPi = 3.14159265358979323846;

Color rgb(double r, double g, double b) {
    return Color{static_cast<float>(r), static_cast<float>(g), static_cast<float>(b)};
}

Color jitter(Rng* rng, const Color& base, double amount) {
    return rgb(std::clamp(base.r * (1.0 + rng->uniform(-amount, amount)), 0.0, 1.0),
               std::clamp(base.g * (1.0 + rng->uniform(-amount, amount)), 0.0, 1.0),
               std::clamp(base.b * (1.0 + rng->uniform(-amount, amount)), 0.0, 1.0));
}

Color pick(Rng* rng, const std::vector<Color>& palette, double amount) {
    return jitter(rng, palette[static_cast<size_t>(rng->integer(0, static_cast<int>(palette.size()) - 1))],
                  amount);
}

const std::vector<Color>& wall_palette(int camera) {
    static const std::vector<Color> near = {rgb(0.62, 0.36, 0.28), rgb(0.70, 0.62, 0.50), rgb(0.55, 0.50, 0.46),
                                            rgb(0.80, 0.76, 0.66), rgb(0.48, 0.30, 0.25), rgb(0.74, 0.70, 0.72),
                                            rgb(0.66, 0.55, 0.38)};
    static const std::vector<Color> rear = {rgb(0.42, 0.44, 0.50), rgb(0.58, 0.60, 0.62), rgb(0.36, 0.40, 0.46),
                                            rgb(0.70, 0.72, 0.76), rgb(0.52, 0.46, 0.42), rgb(0.30, 0.34, 0.36),
                                            rgb(0.60, 0.52, 0.56)};
    return camera == 0 ? near : rear;
}

const std::vector<Color>& clothing_palette() {
    static const std::vector<Color> palette = {
        rgb(0.08, 0.08, 0.10), rgb(0.15, 0.18, 0.32), rgb(0.45, 0.45, 0.47), rgb(0.85, 0.85, 0.82),
        rgb(0.70, 0.12, 0.12), rgb(0.20, 0.35, 0.70), rgb(0.18, 0.42, 0.22), rgb(0.85, 0.70, 0.15),
        rgb(0.45, 0.30, 0.18), rgb(0.85, 0.55, 0.65), rgb(0.72, 0.64, 0.50), rgb(0.80, 0.90, 0.15),
        rgb(0.95, 0.45, 0.10), rgb(0.35, 0.20, 0.45), rgb(0.25, 0.25, 0.25), rgb(0.55, 0.75, 0.85)};
    return palette;
}

const std::vector<Color>& legwear_palette() {
    static const std::vector<Color> palette = {rgb(0.18, 0.24, 0.40), rgb(0.10, 0.10, 0.12), rgb(0.40, 0.40, 0.42),
                                               rgb(0.55, 0.50, 0.36), rgb(0.30, 0.22, 0.15), rgb(0.28, 0.36, 0.55),
                                               rgb(0.70, 0.68, 0.62), rgb(0.45, 0.15, 0.15)};
    return palette;
}

Camera make_camera(const SceneOptions& options, Rng* rng) {
    Camera camera;
    camera.index = options.camera;
    camera.width = options.width;
    camera.height = options.height;
    camera.cx = options.width / 2.0;
    if (options.camera == 0) {
        // Mount the near-side camera low, looking forward across the pavement
        camera.x = -1.2;
        camera.mount = 2.3;
        camera.yaw = (35.0 + rng->uniform(-4.0, 4.0)) * kPi / 180.0;
        camera.focal = 0.97 * options.height;
        camera.cy = 0.30 * options.height;
        camera.balance = rgb(1.06, 1.0, 0.90);
    } else {
        // Mount the rear camera high, looking down the street behind the bus
        camera.x = -1.8;
        camera.mount = 2.6;
        camera.yaw = (180.0 + rng->uniform(-6.0, 6.0)) * kPi / 180.0;
        camera.focal = 0.86 * options.height;
        camera.cy = 0.36 * options.height;
        camera.balance = rgb(0.93, 1.0, 1.10);
    }
    camera.balance = jitter(rng, camera.balance, 0.03);
    return camera;
}

std::vector<Building> make_row(Rng* rng, int camera, double from, double to) {
    std::vector<Building> row;
    double z = from;
    while (z < to) {
        Building building;
        building.z0 = z;
        building.z1 = z + rng->uniform(7.0, 22.0);
        building.style = rng->integer(0, 2);
        building.floor = rng->uniform(2.9, 3.6);
        building.height = building.floor * rng->integer(2, 7) + rng->uniform(0.3, 1.2);
        building.pitch = rng->uniform(1.6, 2.8);
        building.window_width = building.pitch * rng->uniform(0.40, 0.70);
        building.window_height = building.floor * rng->uniform(0.40, 0.58);
        building.sill = (building.floor - building.window_height) * rng->uniform(0.45, 0.65);
        building.wall = pick(rng, wall_palette(camera), 0.10);
        building.trim = jitter(rng, rgb(0.85, 0.84, 0.80), 0.08);
        building.glass = jitter(rng, building.style == 2 ? rgb(0.30, 0.42, 0.50) : rgb(0.16, 0.19, 0.22), 0.15);
        building.shop = jitter(rng, rgb(0.20, 0.24, 0.26), 0.2);
        building.sign = pick(rng, clothing_palette(), 0.1);
        building.seed = rng->next();
        row.push_back(building);
        z = building.z1;
    }
    return row;
}

Street make_street(Rng* rng, int camera) {
    Street street;
    street.road_width = rng->uniform(6.5, 9.0);
    street.right_facade = rng->uniform(3.2, 6.0);
    street.left_facade = -street.road_width - rng->uniform(2.8, 5.5);
    street.tile = rng->uniform(0.45, 0.9);
    street.asphalt = jitter(rng, camera == 0 ? rgb(0.30, 0.30, 0.31) : rgb(0.25, 0.26, 0.28), 0.12);
    street.kerb = jitter(rng, rgb(0.62, 0.61, 0.58), 0.08);
    street.paving = jitter(rng, camera == 0 ? rgb(0.58, 0.55, 0.50) : rgb(0.52, 0.53, 0.55), 0.12);
    street.paving_alt = jitter(rng, street.paving, 0.10);
    street.marking = rng->chance(0.5) ? rgb(0.88, 0.88, 0.85) : rgb(0.86, 0.72, 0.20);
    street.sky_top = jitter(rng, rgb(0.36, 0.54, 0.82), 0.15);
    street.sky_horizon = jitter(rng, rgb(0.80, 0.85, 0.90), 0.06);
    street.seed = rng->next();
    street.right = make_row(rng, camera, -260.0, 260.0);
    street.left = make_row(rng, camera, -260.0, 260.0);
    return street;
}

Lighting make_lighting(Rng* rng) {
    Lighting lighting;
    double azimuth = rng->uniform(0.0, 2.0 * kPi);
    double elevation = rng->uniform(20.0, 60.0) * kPi / 180.0;
    lighting.sun = Vec3{std::cos(elevation) * std::sin(azimuth), std::sin(elevation),
                        std::cos(elevation) * std::cos(azimuth)};
    bool overcast = rng->chance(0.25);
    lighting.sun_strength = overcast ? rng->uniform(0.05, 0.2) : rng->uniform(0.5, 0.85);
    lighting.ambient = overcast ? rng->uniform(0.7, 0.9) : rng->uniform(0.35, 0.55);
    lighting.exposure = rng->uniform(0.78, 1.18);
    lighting.drift_amplitude = rng->uniform(0.03, 0.12);
    lighting.drift_period = rng->uniform(2.0, 8.0);
    lighting.drift_phase = rng->uniform(0.0, 2.0 * kPi);
    lighting.cloud_start = rng->uniform(-1.0, 3.0);
    lighting.cloud_length = rng->uniform(0.5, 2.5);
    lighting.cloud_depth = overcast ? 0.0 : rng->uniform(0.0, 0.7);
    return lighting;
}

// Ground point for a camera-relative position
Vec3 ground_point(const Camera& camera, double lateral, double depth) {
    Vec3 right = camera.right(), forward = camera.forward();
    return Vec3{camera.x + right.x * lateral + forward.x * depth, 0.0, camera.z + right.z * lateral + forward.z * depth};
}

bool in_view(const Camera& camera, double x, double z, double margin) {
    double u, v, depth;
    if (!camera.project(Vec3{x, 0.0, z}, &u, &v, &depth) || depth < 1.0) return false;
    return u > -margin * camera.width && u < (1.0 + margin) * camera.width;
}

void place_props(Scene* scene, Rng* rng) {
    const Street& street = scene->street;
    const Camera& camera = scene->camera;

    // Scatter street furniture over the stretch the camera sees
    for (int side = 0; side < 2; ++side) {
        double kerb_edge = side == 0 ? 0.0 : -street.road_width;
        double facade = side == 0 ? street.right_facade : street.left_facade;
        double sign = side == 0 ? 1.0 : -1.0;
        double z = -120.0 + rng->uniform(0.0, 6.0);
        while (z < 120.0) {
            Prop prop;
            double roll = rng->uniform();
            if (roll < 0.22) {
                prop.kind = PropKind::kTree;
                prop.x = kerb_edge + sign * rng->uniform(0.8, 1.3);
                prop.size = rng->uniform(0.8, 1.3);
            } else if (roll < 0.40) {
                prop.kind = PropKind::kLamp;
                prop.x = kerb_edge + sign * 0.45;
                prop.size = rng->uniform(0.85, 1.15);
            } else if (roll < 0.55) {
                prop.kind = PropKind::kSignPost;
                prop.x = kerb_edge + sign * rng->uniform(0.35, 0.6);
                prop.size = rng->uniform(0.85, 1.2);
            } else if (roll < 0.68) {
                prop.kind = PropKind::kBollard;
                prop.x = kerb_edge + sign * 0.35;
                prop.size = rng->uniform(0.9, 1.1);
            } else if (roll < 0.78) {
                prop.kind = PropKind::kBin;
                prop.x = facade - sign * rng->uniform(0.4, 1.0);
                prop.size = rng->uniform(0.85, 1.2);
            } else if (roll < 0.85) {
                prop.kind = PropKind::kHydrant;
                prop.x = kerb_edge + sign * 0.5;
                prop.size = 1.0;
            } else if (roll < 0.93) {
                prop.kind = PropKind::kBench;
                prop.x = facade - sign * 0.6;
                prop.size = 1.0;
            } else {
                prop.kind = PropKind::kPlanter;
                prop.x = facade - sign * 0.7;
                prop.size = rng->uniform(0.8, 1.3);
            }
            prop.z = z;
            prop.color = pick(rng, {rgb(0.15, 0.16, 0.17), rgb(0.12, 0.25, 0.16), rgb(0.45, 0.46, 0.48),
                                    rgb(0.55, 0.12, 0.10), rgb(0.20, 0.22, 0.35)},
                              0.1);
            prop.accent = pick(rng, clothing_palette(), 0.1);
            prop.seed = rng->next();
            if (in_view(camera, prop.x, prop.z, 0.3)) scene->props.push_back(prop);
            z += rng->uniform(2.5, 9.0);
        }
    }

    // Park cars and vans along both kerbs, leaving gaps
    for (int side = 0; side < 2; ++side) {
        double z = -120.0 + rng->uniform(0.0, 8.0);
        while (z < 120.0) {
            Vehicle vehicle;
            vehicle.van = rng->chance(0.25);
            vehicle.length = vehicle.van ? rng->uniform(4.8, 6.0) : rng->uniform(3.8, 4.8);
            vehicle.width = vehicle.van ? rng->uniform(1.9, 2.1) : rng->uniform(1.7, 1.9);
            vehicle.height = vehicle.van ? rng->uniform(2.0, 2.6) : rng->uniform(1.35, 1.6);
            vehicle.direction = side == 0 ? 1 : -1;
            vehicle.x = side == 0 ? -0.35 - vehicle.width / 2.0 : -street.road_width + 0.35 + vehicle.width / 2.0;
            vehicle.z = z + vehicle.length / 2.0;
            vehicle.body = pick(rng, {rgb(0.75, 0.75, 0.76), rgb(0.10, 0.10, 0.11), rgb(0.55, 0.08, 0.08),
                                      rgb(0.12, 0.20, 0.45), rgb(0.90, 0.90, 0.88), rgb(0.35, 0.36, 0.38),
                                      rgb(0.20, 0.35, 0.25)},
                                0.08);
            bool skip = rng->chance(0.45);
            if (!skip && in_view(camera, vehicle.x, vehicle.z, 0.4)) {
                // Keep the kerb lane beside the camera clear
                double u, v, depth;
                camera.project(Vec3{vehicle.x, 0.0, vehicle.z}, &u, &v, &depth);
                if (depth > vehicle.length + 2.0) scene->vehicles.push_back(vehicle);
            }
            z += vehicle.length + rng->uniform(0.8, 10.0);
        }
    }

    // Add traffic in the far lane
    int traffic = rng->integer(0, 3);
    for (int i = 0; i < traffic; ++i) {
        Vehicle vehicle;
        vehicle.length = rng->uniform(3.8, 4.8);
        vehicle.width = rng->uniform(1.7, 1.9);
        vehicle.height = rng->uniform(1.35, 1.6);
        vehicle.direction = -1;
        vehicle.x = -street.road_width * 0.72;
        vehicle.z = rng->uniform(-60.0, 60.0);
        vehicle.speed = rng->uniform(4.0, 10.0);
        vehicle.body = pick(rng, {rgb(0.75, 0.75, 0.76), rgb(0.10, 0.10, 0.11), rgb(0.60, 0.60, 0.10)}, 0.1);
        double u, v, depth;
        if (camera.project(Vec3{vehicle.x, 0.0, vehicle.z}, &u, &v, &depth) && depth > 6.0)
            scene->vehicles.push_back(vehicle);
    }
}

bool clear_of_obstacles(const Scene& scene, double x, double z, double margin) {
    for (const auto& walker : scene.walkers)
        if (std::hypot(walker.x - x, walker.z - z) < 0.7) return false;
    for (const auto& prop : scene.props) {
        double radius = prop.kind == PropKind::kBench ? 1.0 : prop.kind == PropKind::kTree ? 0.5 : 0.35;
        if (std::hypot(prop.x - x, prop.z - z) < radius + margin) return false;
    }
    for (const auto& vehicle : scene.vehicles) {
        if (std::fabs(vehicle.x - x) < vehicle.width / 2.0 + margin &&
            std::fabs(vehicle.z - z) < vehicle.length / 2.0 + margin)
            return false;
    }
    return true;
}

Walker dress(Rng* rng, double stature) {
    Walker walker;
    walker.stature = stature;
    walker.build = rng->uniform(0.85, 1.2);
    walker.skin = pick(rng, {rgb(0.92, 0.76, 0.64), rgb(0.80, 0.60, 0.46), rgb(0.60, 0.42, 0.30),
                             rgb(0.40, 0.27, 0.19), rgb(0.28, 0.19, 0.14)},
                       0.05);
    walker.hair = pick(rng, {rgb(0.06, 0.05, 0.05), rgb(0.25, 0.16, 0.10), rgb(0.60, 0.45, 0.25),
                             rgb(0.70, 0.70, 0.68), rgb(0.45, 0.20, 0.10)},
                       0.1);
    walker.hair_style = rng->integer(0, 2) == 2 && rng->chance(0.4) ? 2 : rng->integer(0, 1);
    walker.top = pick(rng, clothing_palette(), 0.12);
    walker.bottom = pick(rng, legwear_palette(), 0.12);
    walker.shoes = pick(rng, {rgb(0.06, 0.06, 0.06), rgb(0.35, 0.22, 0.12), rgb(0.9, 0.9, 0.9)}, 0.1);
    walker.bag = pick(rng, clothing_palette(), 0.1);
    double roll = rng->uniform();
    walker.legwear = roll < 0.72 ? 0 : roll < 0.86 ? 1 : 2;
    walker.long_sleeves = rng->chance(0.6);
    roll = rng->uniform();
    walker.carry = roll < 0.6 ? 0 : roll < 0.85 ? 1 : 2;
    walker.hat = rng->chance(0.15);
    walker.stride = stature * rng->uniform(0.75, 0.9);
    walker.phase = rng->uniform();
    return walker;
}

void place_walkers(Scene* scene, const SceneOptions& options, Rng* rng) {
    const Camera& camera = scene->camera;
    const Street& street = scene->street;
    int count = rng->integer(options.people_min, options.people_max);
    int attempts = 0;
    while (static_cast<int>(scene->walkers.size()) < count && attempts < 4000) {
        ++attempts;
        double stature = rng->chance(0.1) ? rng->uniform(1.05, 1.45) : rng->uniform(1.52, 1.95);
        double pixels = options.min_height * std::exp(rng->uniform() * std::log(options.max_height / options.min_height));
        double depth = camera.focal * stature / pixels;
        double u = rng->uniform(-0.08, 1.08) * camera.width;
        double lateral = (u - camera.cx) * depth / camera.focal;
        Vec3 point = ground_point(camera, lateral, depth);

        // Keep to pavements, with a few on the road
        bool right_pavement = point.x > 0.25 && point.x < street.right_facade - 0.35;
        bool left_pavement = point.x < -street.road_width - 0.25 && point.x > street.left_facade + 0.35;
        bool road = point.x > -street.road_width && point.x < 0.0;
        if (!right_pavement && !left_pavement && !(road && rng->chance(0.25))) continue;
        if (!clear_of_obstacles(*scene, point.x, point.z, 0.3)) continue;

        // Keep people apart in the image at the start, so that groups form only as they walk
        double foot_u, foot_v, foot_depth;
        camera.project(point, &foot_u, &foot_v, &foot_depth);
        BoxF box{foot_u - 0.2 * pixels, foot_v - pixels, 0.4 * pixels, pixels};
        bool crowded = false;
        for (const auto& other : scene->walkers) {
            double u, v, d;
            camera.project(Vec3{other.x, 0.0, other.z}, &u, &v, &d);
            double tall = camera.focal * other.stature / d;
            if (iou(box, BoxF{u - 0.2 * tall, v - tall, 0.4 * tall, tall}) > 0.2) crowded = true;
        }
        if (crowded) continue;

        Walker walker = dress(rng, stature);
        walker.x = point.x;
        walker.z = point.z;
        if (road) {
            walker.heading = (rng->chance(0.5) ? 0.5 : -0.5) * kPi + rng->uniform(-0.3, 0.3);
        } else {
            walker.heading = (rng->chance(0.5) ? 0.0 : kPi) + rng->uniform(-0.25, 0.25);
        }
        if (rng->chance(0.18)) {
            walker.speed = 0.0;
            walker.heading = rng->uniform(0.0, 2.0 * kPi);
        } else {
            walker.speed = rng->uniform(0.9, 1.7);
        }
        scene->walkers.push_back(walker);
    }
}

}  // namespace

Vec3 Camera::right() const { return Vec3{std::cos(yaw), 0.0, -std::sin(yaw)}; }

Vec3 Camera::forward() const { return Vec3{std::sin(yaw), 0.0, std::cos(yaw)}; }

bool Camera::project(const Vec3& point, double* u, double* v, double* depth) const {
    Vec3 r = right(), f = forward();
    double dx = point.x - x, dy = point.y - mount, dz = point.z - z;
    double lateral = dx * r.x + dz * r.z;
    *depth = dx * f.x + dz * f.z;
    if (*depth <= 0.05) return false;
    *u = cx + focal * lateral / *depth;
    *v = cy - focal * dy / *depth;
    return true;
}

Scene make_scene(const SceneOptions& options, uint64_t seed) {
    Rng rng(seed);
    Scene scene;
    scene.seed = seed;
    scene.camera = make_camera(options, &rng);
    scene.street = make_street(&rng, options.camera);
    scene.lighting = make_lighting(&rng);
    place_props(&scene, &rng);
    place_walkers(&scene, options, &rng);
    return scene;
}

void advance(Scene* scene, double seconds) {
    for (auto& walker : scene->walkers) {
        double distance = walker.speed * seconds;
        walker.x += distance * std::sin(walker.heading);
        walker.z += distance * std::cos(walker.heading);
        walker.phase = std::fmod(walker.phase + distance / walker.stride, 1.0);
    }
    for (auto& vehicle : scene->vehicles) vehicle.z += vehicle.direction * vehicle.speed * seconds;
}

}  // namespace scenes
